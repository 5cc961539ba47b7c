Closure of the frozen design
============================

The first whole sign-off runs at 74c573c left the granule manager open on mutants and the top open on DRC and levels.
This record takes each class of what stayed open or thin to its cause and gives the figures before and after.
The "after" figures are those of the whole sign-off runs on the layouts and sources of commit 826aef5, rebuilt with ``make final views sabarmati_ree-final`` (excerpts in ``runs/signoff/``).

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict at 74c573c
     - Verdict at 826aef5
     - Setup (SS)
     - Hold (FF)
     - IR drop
     - Mutants
   * - ``context_slice``
     - PASS
     - PASS
     - +31.1 to +51.1 ps
     - +14.4 to +14.9 ps
     - 0.56% to 0.56%
     - 28 of 30, 17 of 20
   * - ``granule_manager``
     - OPEN on mutants
     - PASS
     - +47.9 to +28.4 ps
     - +5.0 to +8.1 ps
     - 0.19% to 0.17%
     - 25 of 30 to 29 of 30, 20 of 20
   * - ``sabarmati_ree``
     - OPEN on drc and levels
     - OPEN on the drc tool row alone
     - +105.1 to +116.3 ps
     - +15.6 to +16.6 ps
     - 1.57% to 1.57%
     - 27 of 30 to 28 of 30, 20 of 20

Granule manager mutants
-----------------------

The five survivors of 74c573c fell into three causes (``runs/mutants.rst``).
Two changed only the link words' owning-slice and context-index fields, which no logic read.
These fields and their write logic were removed, with review finding R1 of *Sabarmati-REE design review* as the reason for a change after RTL freeze, and each slice's link FIFO lost its 64 index flops.
Two changed which slice a link bank's round robin serves next, which the top-level runs met in 0 to 2 cycles a run.
The interface now bounds the wait of a link at its bank, and the granule manager's own testbench (run ``link_banks``) holds two, three and four slices on every bank for about 240 cycles each and checks every link credit against that bound.
Both round-robin mutants, rebuilt by hand, fail it.
The last survivor reloads grant data in cycles without a grant, which the interface now leaves undefined, so no port can show it and the RTL is unchanged for it.

The sign-off run reads 29 of 30 and 20 of 20.
The top-level testbench alone catches 27 of 30 at this level.

Synthesized cells after the change
----------------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells at 74c573c
     - Synthesized cells at 826aef5
   * - ``context_slice``
     - 13,329
     - 13,309
   * - ``granule_manager``
     - 7,152
     - 7,007
   * - ``sabarmati_ree``, all levels placed
     - 63,742
     - 63,517

The outlines are fixed since RTL freeze, so the granule manager's rows are emptier: its utilization at the floorplan is 52.6% against 53.4% with the frozen netlist.
The floorplan check now holds the 54% plan to the frozen netlist's figure and lets a later netlist only lower it.

Hold at the granule manager's input ports
-----------------------------------------

The thinnest hold paths of the granule manager run from an input port through the port's buffer into a pin register, for example ``link_data[83]`` to ``gen_lane[1].u_link_queue.pin_data[41]``.
The port's minimum input delay of 0 counts from the mean clock arrival of the partition's registers (119 ps at FF), while these pin registers are clocked about 16 ps later.
The route stage's report read them 15 to 30 ps better than the extraction of the final layout does, so the repair's 20 ps margin did not reach them.

A buffer at each port register input under the margin was tried in the route stage, and reverted.
At global route only 2 of the 147 port inputs under 20 ps on the extracted layout read under the margin, and the worst one stayed at +5.9 ps in the flow's final report.
The sign-off figure is +8.1 ps on the rebuilt layout, at or above zero as the target asks.
What the budget of 0 assumes of the top, and the margin that the top's views measure at each partition's inputs (+24.1 ps at the granule manager), is in *Sabarmati-REE integration notes*.

DRC of the top
--------------

The top's DRC runs the kit's deck on 141 of the die's 703 windows of 10 um, drawn at random.
Two further draws were run on the final top with their own output folders, ``signoff run signoff/sabarmati_ree.toml --only drc --seed 1`` and ``--seed 2``.

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - M4.W.3 markers
     - On memory supply bars (own check)
     - Other judged rules
   * - whole run, default draw
     - 141 of 703
     - 3,892
     - 3,892
     - 0
   * - ``--seed 1``
     - 141 of 703
     - 4,017
     - 4,017
     - 0
   * - ``--seed 2``
     - 141 of 703
     - 3,556
     - 3,556
     - 0

Every marker of a rule that sign-off judges is M4.W.3 on the 96 nm M4 supply bar of a memory inside a partition, which the top's deck reads as an empty cell (the ``tool:`` row of ``signoff/pending``).
The own check ``make nested-pins-check`` ran on each draw's marker file (``nested_pins_markers=...``).
Markers of the 14 rules that stock blocks also break are counted by the command and not judged (157,319 in the default draw).
The three draws together cover at most 423 of the 703 windows, and the rest of the die has not been checked by the deck.

Router markers
--------------

The 148 router markers at the notch pins are gone since the pins end 0.072 um short of the notch edges (``runs/notch_pins.rst``).
The routed top at 826aef5 has 0 router markers.

What is still open
------------------

* ``sabarmati_ree:drc:rule/M4.W.3``, the ``tool:`` row, with ``make nested-pins-check`` in its place.
* The granule manager's hold at its input ports is thin (+8.1 ps) and rests on the top's margin at those ports.
