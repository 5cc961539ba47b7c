Per-source ceiling ECO
======================

The per-source ceiling of *Sabarmati-REE interface*, section "Per-source ceiling", was laid as an ECO on the granule manager's frozen final database, the one of the whole sign-off runs on the layouts of 826aef5 (``runs/closure.rst``).
The RTL change is ``eco/rtl.patch`` (grant pipeline and statistics bank) and the bench change is ``eco/bench.patch`` (the ceiling run and the checks of cause 5).
The slice is untouched, and the top keeps its routed database and netlist over the granule manager's new views and GDS.
The frozen figures are those of ``runs/signoff/granule_manager.txt`` and ``runs/signoff/sabarmati_ree.txt``, and the ECO's come from ``make eco`` at 0372a64 and the runs below.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run signoff/granule_manager_eco.toml -j 4 --record --out build/signoff-eco/granule_manager``
     - SIGNOFF PASS (``runs/signoff/granule_manager_eco.txt``)
   * - ``signoff run signoff/sabarmati_ree_eco.toml -j 4 --record --out build/signoff-eco/sabarmati_ree``, whose levels check reads the slice's frozen run and the run above
     - SIGNOFF OPEN on the nested-memory M4.W.3 ``tool:`` row alone (``runs/signoff/sabarmati_ree_eco.txt``)
   * - ``make eco-own-checks``
     - every item passes: scan shift, reset, SLVT share, clock slew, flat timing, the abstract's outline and pins, the top's DEF against the frozen one, and the nested memory pins
   * - ``make eco-equivalence``
     - the final netlist proved equal to the patched RTL

How the ECO stage works
-----------------------

``flow/eco/patch.py`` simulates the routed database (dumped by ``flow/eco/dump.tcl``) and the resynthesized netlist
on the same patterns, drawn from register, memory and port names, with bit densities from 1/64 to 63/64 so that wide
equality compares are met.
A register, clock gate or memory input whose value differs is a changed point.
The new netlist's logic in front of each changed point is copied into the database, down to nets whose values
the database already has (or their complement, through one inverter).
The patched design is simulated again on fresh patterns, and a point that still differs is rebuilt.

``flow/eco/apply.tcl`` then works on the database as follows.

#. The patch's cells and nets are added and connected, and logic left without a load is swept back to the
   registers.
#. Each new cell starts at the mean of its neighbours, fill within 3 um gives way, and ``detailed_placement`` runs
   with every cell of the start LOCKED, which are set back to PLACED after it.
#. New registers take the nearest leaf of the ungated clock tree, the new clock gate stands among its 24 registers
   on the clock net of the nearest frozen gate with that gate's buffer, and the 36 new flops are threaded into scan
   chain 1 between the two flops nearest to them.
#. Slew, capacitance, setup and hold are repaired with the frozen level's margins, with every start cell and every
   untouched net ``dont_touch``.
#. The wires of every net whose pins changed are destroyed inside an incremental global route, and
   ``detailed_route`` wires them again. Fill and supplies follow.

``flow/finish.tcl`` and ``flow/views.tcl`` then write the final layout and views as for the frozen level.

Cells
-----

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
   * - compare points
     - 3,282, of which 112 rewired and 37 added (36 flops and 1 clock gate for ``returned_granule``, ``returned_valid`` and counter 8)
   * - patch logic, new flops and clock gate
     - 404
   * - repair on the nets that the patch touched
     - 13 slew buffers, 154 setup buffers and 6 hold buffers, and 282 of the patch's own cells resized
   * - added in all, as sign-off's frozen check counts them
     - 593
   * - swept
     - 273, the frozen read mux of the counters and the lane answers' data logic
   * - frozen cells resized or moved
     - 0 and 0
   * - fill removed and placed again
     - 661 and 632

The largest share of the patch is the lane answers (48 bits, whose granted flag and granule now follow the ceiling) and the counter read mux (24 bits), which synthesis rebuilt whole.
Those cells feed registers at the west edge, 80 um from the free rows above the quota macros, so they are placed beside their loads.
The new flops hang on 52 leaves of the ungated clock tree, the new clock gate stands among its registers on the leaf of the nearest frozen gate, and the 36 flops are threaded into scan chain 1.

Runs that decided the stage
---------------------------

These runs were made on the frozen database of 74c573c while the stage was written (commits a5e2b53 to 7794df1 of the ECO's development), and their figures belong to that database.

With every new cell held to the free rows above the quota macros, the lane answers' logic drove wires of 26 fF to
the west edge, and the nets it shared with the frozen logic reached 490 ps of slew:

.. code-block:: text

   placed: setup -420.0 ps, hold -52.8 ps
   [INFO RSZ-0051] Resized 1829 instances: 678 up, 0 up match, 254 down, 897 VT

Repair then resized 1,829 cells and moved 2,995.
The cells now start beside their neighbours, and the start is LOCKED and ``dont_touch`` through repair.

The first whole sign-off run of the ECO failed on two checks.

.. code-block:: text

   fail slew/func/SS: 33 pins over; worst eco_cell_223/C1 0.3298 ns (at most 0.32)
   fail registers: 3 of 2556 registers' next states differ from the synthesised netlist: u_grant.returned_granule[1],
     u_grant.returned_granule[3], u_grant.returned_valid

The slew came from shared nets with new loads, which only timing repair had looked at, and ``repair_design`` now
runs first.
The three registers had been hung on the nearest ``clknet_leaf_*`` net, which was a leaf below a frozen clock gate,
so they were clocked under that gate's enable.
A simulation of the next states cannot see that, and the equivalence check did.
New registers now take only leaves that the clock port reaches through buffers, and the same check passes, as does
the project's equivalence proof of the final netlist against the patched RTL.

The own clock-slew check then read 108.8 ps at the typical corner on the new gate's output, which drove a wire to
its buffer among the registers.
The gate now stands among its registers, and the worst clock pin reads 48.1 ps.

Repair that could buffer any net padded hold on 59 frozen paths, and the granule manager's setup at sign-off fell
from +47.9 to +24.8 ps on a frozen port path through a new hold buffer.
Repair now buffers only nets that the patch touched, which took the added cells from 620 to 478 and the hold
buffers from 59 to 4.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen (826aef5)
     - ECO
   * - setup, granule manager, SS
     - +28.4 ps
     - +29.8 ps
   * - hold, granule manager, FF
     - +8.1 ps
     - +9.5 ps
   * - static IR drop, granule manager
     - 0.17%
     - 0.19%
   * - static IR drop, top (VDD, VSS)
     - 1.57%, 1.36%
     - 1.58%, 1.37%
   * - power, granule manager (workload)
     - 62.87 mW
     - 62.95 mW
   * - power, top (workload)
     - 166.14 mW
     - 166.22 mW
   * - cell area, granule manager
     - 1,711.7 um2
     - 1,750.4 um2
   * - synthesized cells, granule manager
     - 7,007
     - 7,131
   * - SLVT share, granule manager
     - 0.1%
     - 1.8%
   * - clock-pin slew at TT, granule manager
     - 44.0 ps
     - 46.8 ps
   * - flat timing, SS setup and FF hold, func
     - +49.3 ps, +15.4 ps
     - +33.5 ps, +15.2 ps
   * - top, SS setup and FF hold (on the partitions' views)
     - +116.3 ps, +16.6 ps
     - +125.1 ps, +16.6 ps
   * - grant latency, descriptor and victim intervals
     - 11, 1.55, 3.70
     - 11, 1.55, 3.70
   * - mutants, granule manager
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - coverage of lines and branches, granule manager
     - 100%, 100%
     - 100%, 100%

The flat setup path that lost 16 ps is the 24-bit counter increment of the statistics bank, which the patch's read mux now loads.

Rerouted
--------

The ECO stage destroyed and routed again the wires of the 824 nets whose pins changed, and ``detailed_route`` ended with 0 violations.
Sign-off's frozen check counts 1,456 nets whose wiring differs from the start, since the router also moves neighbouring wires.
The top was not routed again: its final DEF is the frozen one byte for byte (``make eco-own-checks``).

Sign-off lines
--------------

.. code-block:: text

   granule_manager_eco
   PASS   frozen       7 of 7 items passed
   PASS   equiv        6 of 6 items passed
   PASS   slack        36 of 36 items passed
   PASS   mutants      2 of 2 items passed
   PASS   goals        4 of 4 items passed
   SIGNOFF PASS granule_manager_eco: 29 passed

   sabarmati_ree_eco
   PASS   frozen       3 of 3 items passed
   PASS   levels       2 of 2 items passed
   PASS   ir           2 of 2 items passed
   OPEN   drc          3 of 4 items passed
            fail rule/M4.W.3: 3892 of 'M4 vertical width may not be an even integer multiple of its minimum width'
   SIGNOFF OPEN sabarmati_ree_eco (not signed off): 29 passed; open: drc

The 3,892 markers are those of the frozen top, all on the M4 supply bars of the memories inside the partitions (own check in ``make eco-own-checks``), and stand in ``signoff/pending`` as a ``tool:`` row.

Not checked
-----------

The ECO top's DRC ran on the default draw of 141 of 703 windows only; the two further draws were run on the frozen top, whose layout the ECO top shares outside the granule manager.

The new flops hang on leaves of the ungated clock tree, and the earliest of them is clocked at 157.1 ps at SS, where the frozen level's earliest register was clocked at 202.0 ps.
The granule manager's clock skew at SS rises from 38.1 to 85.6 ps for it (``clock_SS.txt`` of the ECO's views).
Setup and hold still pass with the margins above, and no limit bounds a partition's skew.
A trial of the stage that hung each new register on the clock leaf of the nearest frozen register kept the skew at 37.5 ps in the views, and was not taken into this release, whose sign-off runs had ended.
