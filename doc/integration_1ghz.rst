Sabarmati-REE 1 GHz grade integration notes
===========================================

The 1 GHz grade of Sabarmati-REE is the release's block clocked at 1,000 ps instead of 1,120 ps.
It is built from the same RTL and keeps the L-shaped outline, the top's pins, the notch pin order, both partition outlines, the bump sites and the supply mesh of the release.
Synthesis and every layout were run again at 1,000 ps, and the views are new.
``make GRADE=1ghz grade-pins-check`` finds the top's outline (367.2 by 183.6 um), its 291 pins with their layers and shapes, the order of the 65 and 9 pins on the two inner edges of the notch, and the outlines of both partitions the same as the release's.

What the chip team connects is therefore unchanged, and these notes give only what differs at 1,000 ps.
The pin order at the notch, the bump sites, the reset and scan connections, the formats of the hand-off views and the assumptions about the top are those of *Sabarmati-REE integration notes*, sections "Buffer-manager pins at the notch", "Power pins and bump sites", "Reset and scan connections", "Hand-off views" and "Top-level expectations of the partitions".
Port functions and record formats are those of *Sabarmati-REE interface*.

In the grade's whole sign-off runs on the layouts of this hand-off, ``context_slice``, ``granule_manager`` and the ECO's granule manager pass.
The top fails in both designs on one DRC rule alone (M4.W.3, with 3,784 markers in the 141 windows that the deck ran on), and every other check passes, its levels check included.
The release's top is open on the same rule, which the project lists as a fault of the sign-off command.
The top's DRC reads the memories inside the partitions as empty cells, so that each supply via on a memory's M4 pin bar stands alone.
The project's own check holds every one of the 3,784 markers to a memory supply bar inside a partition, in both designs.
The README gives the grade's status.

Figures in these notes come from ``make GRADE=1ghz handoff`` at commit ed90e67 unless a figure names another run.
That command writes the frozen design's views to ``build/1ghz/handoff/frozen`` and the ECO design's to ``build/1ghz/handoff/eco``, and lists their sources in ``sources.txt`` in each.
Where a figure differs between the two designs, both are given.

Ports and edges
---------------

Input and output delays are taken from the rising edge of ``clk`` at the mean arrival at the block's registers, as in the release.
The time left inside the block is 1,000 ps less the 34 ps setup uncertainty and the outside delay.
The delays stand in ``constraints/sabarmati_ree_1ghz.func.sdc``, and the grade's sign-off configuration of the top checks the same figures.

.. list-table::
   :header-rows: 1

   * - Ports
     - Neighbor
     - Delay outside
     - Left inside
     - Release, outside
   * - ``desc_valid``, ``desc_ready``, ``desc_data``
     - parser
     - 450 ps
     - 516 ps
     - 504 ps
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - chip reset and scan
     - 450 ps
     - 516 ps
     - 504 ps
   * - ``bm_tx_valid``, ``bm_tx_data``, ``bm_rx_valid``, ``bm_rx_data``
     - buffer manager
     - 400 ps
     - 566 ps
     - 448 ps
   * - ``stat_valid``, ``stat_ready``, ``stat_data``
     - policy block
     - 550 ps
     - 416 ps
     - 616 ps

Each port stays on the edge given in the release's notes.
The shift mode keeps the release's 10 ns period and its delays of 504, 448 and 616 ps (``constraints/sabarmati_ree_1ghz.shift.sdc``).
As in the release, every input has a minimum delay of 0, and every port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF.

Partition budgets
-----------------

The partition budgets are derived from the specification's section "Budgets" with the period at 1,000 ps.
A path between two partitions has 1,000 - 34 = 966 ps after setup uncertainty, and 50 ps of it are kept for skew and OCV between the partition trees.
The remaining 916 ps go a quarter to each partition and half to the top's wires and buffers.
Each partition therefore keeps 229 ps inside and gives 1,000 - 34 - 229 = 737 ps to the outside of every port.
The shift mode keeps the release's split of its 10 ns period.

.. list-table::
   :header-rows: 1

   * - Budget
     - Grade, 1,000 ps
     - Release, 1,120 ps
   * - cycle after setup uncertainty
     - 966 ps
     - 1,086 ps
   * - skew and OCV between partition trees
     - 50 ps
     - 50 ps
   * - source partition, flop to pin
     - 229 ps
     - 259 ps
   * - top wires and buffers
     - 458 ps
     - 518 ps
   * - destination partition, pin to flop
     - 229 ps
     - 259 ps
   * - outside every partition port, ``func``
     - 737 ps
     - 827 ps
   * - inside and outside, ``shift``
     - 2,479 and 7,487 ps
     - 2,479 and 7,487 ps

``constraints/context_slice_1ghz.func.sdc`` and ``constraints/granule_manager_1ghz.func.sdc`` derive these delays from the period, and the grade's sign-off configurations of both partitions and of the ECO's granule manager check every port at 0.737 ns.
The ports are grouped as in the release's section "Partition budgets", and every group takes the same 737 ps.

A path from the buffer manager to the granule manager passes through the top as well.
Its 400 ps outside the block and the granule manager's 229 ps leave the top about 337 ps from its notch pin to the granule manager's pin, less the amount by which the granule manager's registers are clocked earlier than the top's (10.4 ps at SS in the frozen design, 8.5 ps in the ECO design).

Clock latency
-------------

The block has one clock domain at 1 GHz and the scan shift mode at 100 MHz.
Its clock trees are built from the ``clk`` pin as in the release, one for the top and one in each partition.

Latency is derived as in the release's notes (section "Clock latency").
It is the mean of the early and late arrival of the rising edge, in ps from the ``clk`` pin, with the corner's cell libraries, each partition's timing view of that corner and the top's extraction, and with no driving cell on ``clk``.
The flow's own final report of the grade's top, which keeps the SDC's ``BUFx2_ASAP7_75t_R`` on ``clk``, reads 17.1 ps more at SS and 7.7 ps more at FF (``build/1ghz/sabarmati_ree/final/summary.txt``).

.. list-table::
   :header-rows: 1

   * - Corner
     - Top's registers, mean
     - Top's registers, skew
   * - SS, 0.63 V, 100 C
     - 393.3
     - 10.9
   * - TT, 0.70 V, 25 C
     - 281.0
     - 9.1
   * - FF, 0.77 V, 0 C
     - 216.3
     - 7.9

A partition's latency is the top's arrival at its clock pin plus the mean latency of its own registers, from its view of the same corner.
The offset is that latency less the mean of the top's registers.
The top's tree is the same in both designs, so only the granule manager's figures differ.

.. list-table::
   :header-rows: 1

   * - Instance
     - SS at pin
     - SS total
     - SS offset
     - TT total
     - TT offset
     - FF total
     - FF offset
   * - ``u_slice0``
     - 152.3
     - 361.2
     - -32.1
     - 264.0
     - -17.0
     - 207.9
     - -8.3
   * - ``u_slice1``
     - 174.6
     - 383.5
     - -9.8
     - 278.0
     - -3.1
     - 217.1
     - +0.8
   * - ``u_slice2``
     - 152.3
     - 361.2
     - -32.1
     - 264.1
     - -16.9
     - 208.0
     - -8.3
   * - ``u_slice3``
     - 173.5
     - 382.4
     - -10.8
     - 278.1
     - -2.9
     - 217.8
     - +1.6
   * - ``u_granule``, frozen
     - 151.9
     - 382.9
     - -10.4
     - 280.0
     - -1.0
     - 220.8
     - +4.5
   * - ``u_granule``, ECO
     - 151.9
     - 384.8
     - -8.5
     - 281.3
     - +0.3
     - 221.7
     - +5.4

The grade's top tree reaches the clock pins of the east slices (``u_slice1`` and ``u_slice3``) 21 to 22 ps later at SS than those of the west slices, whereas the release's tree reached all four within 0.4 ps.
The east slices and the granule manager are therefore clocked within 1.1 ps of each other at SS in the frozen design (2.4 ps in the ECO design).

Each partition's own tree, from its views:

.. list-table::
   :header-rows: 1

   * - Partition
     - Corner
     - Mean latency
     - Skew
     - Largest clock-pin slew
     - Memory clock pins against the mean
   * - ``context_slice``
     - SS
     - 208.9
     - 18.4
     - 36.9
     - +5.1 to +13.9
   * - ``context_slice``
     - TT
     - 149.2
     - 14.5
     - 25.4
     - +3.2 to +11.7
   * - ``context_slice``
     - FF
     - 115.5
     - 14.0
     - 20.3
     - +1.8 to +9.7
   * - ``granule_manager``, frozen
     - SS
     - 231.0
     - 19.7
     - 38.6
     - +5.4 to +13.5
   * - ``granule_manager``, frozen
     - TT
     - 164.1
     - 18.8
     - 27.0
     - +3.0 to +12.5
   * - ``granule_manager``, frozen
     - FF
     - 126.4
     - 17.5
     - 22.1
     - +0.7 to +11.3
   * - ``granule_manager``, ECO
     - SS
     - 232.9
     - 20.9
     - 41.7
     - +4.7 to +12.6
   * - ``granule_manager``, ECO
     - TT
     - 165.4
     - 18.7
     - 28.2
     - +2.5 to +12.0
   * - ``granule_manager``, ECO
     - FF
     - 127.3
     - 17.4
     - 22.6
     - +0.3 to +11.0

Every memory clock pin of the grade is clocked later than the mean of its partition's registers, at every corner.
The grade's ECO hangs each new register on the clock leaf of its nearest register of the frozen design, so the granule manager's skew at SS rises only from 19.7 to 20.9 ps (the release's ECO raised it from 38.1 to 85.6 ps).
The chip tree should balance ``clk`` against the mean latency of the top's registers, because the port budgets are taken from it.

Hold at the partition inputs
----------------------------

A partition's inputs have a minimum delay of 0 from the mean clock arrival at its own registers, and the top must deliver no new value to an input pin before that arrival, as the release's notes explain (section "Hold at the partition inputs").
The grade's top views measure this margin in the same way, with the partitions' views of each corner.
The earliest value at each partition's inputs arrives this long after the partition's mean register clock:

.. list-table::
   :header-rows: 1

   * - Instance
     - SS
     - TT
     - FF
     - Earliest input at FF
   * - ``u_granule``, frozen
     - +91.5
     - +62.4
     - +38.3
     - ``bm_rx_valid``
   * - ``u_granule``, ECO
     - +89.6
     - +61.1
     - +37.4
     - ``bm_rx_valid``
   * - ``u_slice0``
     - +81.1
     - +52.8
     - +34.2
     - ``scan_in[1]``
   * - ``u_slice1``
     - +81.0
     - +50.7
     - +31.7
     - ``req_data[38]``
   * - ``u_slice2``
     - +78.9
     - +47.7
     - +27.7
     - ``scan_in[1]``
   * - ``u_slice3``
     - +79.5
     - +55.0
     - +35.4
     - ``req_valid``

Every figure is positive, so the assumption holds in the grade's top for both designs.
At SS the west slices' registers are clocked 21.7 ps earlier than the granule manager's (23.6 ps in the ECO design).
The granule manager's registers are clocked after the top's mean at FF (by 4.5 ps, and 5.4 ps in the ECO design) and, in the ECO design, at TT (by 0.3 ps).
The ``bm_rx_`` pins, which the buffer manager may change at the top's mean arrival, still reach the granule manager 38.3 ps after its registers at FF (37.4 ps in the ECO design), because of the top's input buffers and wires from the notch.
At SS and TT the granule manager's earliest input is ``link_data[157]`` from a slice.
A top or chip that changes the clock tree, moves a partition or shortens a path into one must measure these figures again, which ``make GRADE=1ghz sabarmati_ree-views`` writes to ``build/1ghz/sabarmati_ree/views/clock_CORNER.txt``.

The grade's flat timing check, which times the paths across the levels with every level's extraction, was run among the grade's own checks on the frozen design's final layouts (logs in ``build/1ghz/own-checks/flat``).
It found setup met by 33.8 ps at SS on a path inside ``u_slice1``, from the heap's ``read_pair`` register to the read address of the level 6 register file, and hold met by 17.4 ps at FF on a path inside the top's logic.
On the ECO design the same check (``make GRADE=1ghz eco-own-checks``) found setup met by 33.8 ps at SS and hold by 17.4 ps at FF, on the same paths.

Power and IR drop
-----------------

The specification's limit of 3% static IR drop per rail is shared out as in the release, 2.0% from the bumps to a partition's supply pins and 1.0% inside a partition, and the block is fed at the release's bump sites.
The grade's sign-off configurations take 2.8 mW for each single-port macro and 4.5 mW for each 1R1W macro, which are the specification's 2.5 and 4 mW scaled to the faster clock.
Power is the sign-off command's figure at TT on the testbench's workload run in the ``func`` mode at 1 ns, with activity from a run without cell delays, so glitch power is left out.
The top counts each partition with the power from that partition's run.

.. list-table::
   :header-rows: 1

   * - Level
     - Static IR drop, VDD
     - Static IR drop, VSS
     - Limit
     - Power at TT
   * - ``context_slice``
     - 0.58%
     - 0.63%
     - 1.0%
     - 28.5 mW
   * - ``granule_manager``, frozen
     - 0.18%
     - 0.17%
     - 1.0%
     - 70.3 mW
   * - ``granule_manager``, ECO
     - 0.18%
     - 0.17%
     - 1.0%
     - 70.4 mW
   * - ``sabarmati_ree``, frozen
     - 1.76%
     - 1.53%
     - 2.0%
     - 186.3 mW
   * - ``sabarmati_ree``, ECO
     - 1.76%
     - 1.53%
     - 2.0%
     - 186.4 mW

These figures come from the grade's whole sign-off runs on the layouts of this hand-off.
A chip that feeds the block elsewhere or through fewer bumps must judge the drop again.

What rests on typical-only memory views
---------------------------------------

The memories have no layout and the same typical-only Liberty views as in the release, used with a 10% derate at SS and FF.
Every figure of the grade that rests on a memory is therefore an estimate, as the release's notes state in the section "Hand-off views".
In the grade this covers the following figures:

* the partitions' slack on paths into and out of the memories, which includes the flat check's closest setup path above
* the memory clock-pin offsets in the table of each partition's own tree
* the memories' share of the power and of the IR drop, which takes the grade's figure for each macro
* every arc of a partition's timing view that passes through a memory

Hand-off
--------

``make GRADE=1ghz handoff`` builds the frozen design's views in ``build/1ghz/handoff/frozen``, runs ``make GRADE=1ghz eco`` and builds the ECO design's views in ``build/1ghz/handoff/eco``.
Each folder holds one folder for each level with the files of the release's section "Hand-off views", and a manifest of SHA-256 digests (``manifest.sha256``).
Every GDS of both designs passed the hand-off's check for cells defined more than once, with the four memory cells (``fakeram_256x64``, ``fakeregfile_32x46``, ``fakeregfile_64x64`` and ``fakeram7_256x32``) placed without a layout.
The ECO's top is the frozen top's layout and netlist, with its GDS streamed again over the ECO's granule manager and its views written again against that granule manager's views.

Every scan chain has the length given in the release's notes, in both designs, and the project's scan shift check passes all 24 chains of the frozen design in the grade's own checks.
The flops are in a new order, however, so scan patterns must take the order and polarity from the grade's files (``build/1ghz/LEVEL/place/scan_chains.txt``, and ``build/1ghz/eco/granule_manager/route/scan_chains.txt`` for the ECO's granule manager).
