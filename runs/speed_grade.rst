1 GHz speed grade
=================

The 1 GHz grade is the release's design at a 1,000 ps cycle: the same RTL, bench and cycle figures, the same
top outline, pins and notch pin order, and the same partition outlines. Its constraints are the release's with
the period at 1,000 ps and the top's port budgets at 450 ps (``desc_*``), 400 ps (``bm_*``) and 550 ps
(``stat_*``). It is built with ``make GRADE=1ghz``, under ``build/1ghz``, from the settings in ``flow/1ghz``, which
read the release's settings first and then change what this record gives reasons for.

Budgets at 1,000 ps
-------------------

A crossing between two partitions leaves 916 ps after the 34 ps setup uncertainty and 50 ps of skew between the
partition trees. A quarter of it, 229 ps, is each partition's share, so a partition port has 737 ps outside it
(1,000 - 34 - 229). The top keeps the other half and the skew. At 1.12 ns these figures were 259 and 827 ps.

Baseline
--------

``make GRADE=1ghz grade-baseline`` times the release's final databases (layouts of 826aef5) at 1,000 ps with the
grade's constraints: each level by the sign-off command's timing checks (``--only timing``), and the whole design
flat by the flat timing script, both modes at SS and FF. ``flow/path_classes.py`` sorts the endpoints that miss
setup by class. The generated table is ``runs/speed_grade_baseline.txt``. Func mode at SS:

.. list-table::
   :header-rows: 1

   * - Class
     - context_slice
     - granule_manager
     - sabarmati_ree
     - flat
   * - statistics counter increment
     - none
     - 4, -58.4 ps
     - none
     - 5, -70.7 ps
   * - crossings through the top
     - none
     - none
     - none (worst +114.8 ps)
     - none
   * - partition ports against the crossing budget
     - none
     - 1, -1.6 ps
     - none
     - not judged flat
   * - memory paths and the heap step
     - 404, -54.4 ps
     - none
     - none
     - 3,152, -64.8 ps
   * - other internal logic
     - 27, -52.3 ps
     - 32, -48.8 ps
     - none (worst +7.9 ps)
     - 169, -63.3 ps

Hold does not depend on the period, and stays as recorded at 1.12 ns (FF: slice +14.9 ps, granule manager
+8.1 ps, top +16.6 ps, flat +15.4 ps). Shift mode meets setup by 8.9 ns. The top's own run fails only the minimum
period of the granule manager's view (1,071 ps), which is that partition's internal worst path.

The flat figures are 10 to 16 ps worse than each partition's own run on the same paths, because the flat script
reads the partitions' view extraction and the partition copies' clock arrivals from the top's tree.

Plan
----

Every class is met at 1.12 ns by logic that synthesis and repair sized for 1,120 ps, almost all RVT (the release's
final netlists hold 1.2% SLVT and 3.1% LVT in the slice, 0.1% and 4.0% in the granule manager). The misses are 5
to 7% of the period and spread over many endpoints in the slice, so the grade starts with the whole flow at
1,000 ps rather than with repairs of the release's databases.

Statistics counter increment
  The worst path runs through 22 two-input gates of a ripple carry from ``value[0]`` to ``value[23]`` of counter 3.
  Synthesis built a ripple carry because it met 1,120 ps. Synthesis at 1,000 ps is expected to build a faster
  carry. Repair may then swap the remaining gates of the chain to LVT or SLVT.

Memory paths and the heap step
  The paths end at the register files' read enable, address and write data, and at the table's address. They have
  11 to 14 levels of RVT logic, then the memory's 50 ps setup under the 10% derate of a typical-only view. The
  memories already face their logic, so placement stays. The fix is synthesis and repair at 1,000 ps, with swaps
  to LVT and SLVT only where a path needs them, inside the 35% SLVT share. The 20 ps setup margin of the
  partitions stays, since the flat run reads these paths 10 ps worse.

Other internal logic
  In the slice, ``u_buffer.lookup_stage_entry`` fans out to the pending bits, and in the granule manager
  ``u_free_list.head_pending`` fans out to the link queues' clock-gate enables and early heads. Both are
  high-fanout nets ahead of deep logic. Synthesis and repair at 1,000 ps are the fix, with buffering and gate
  cloning.

Partition ports
  The budget split stays a quarter for each partition and half for the top, as at 1.12 ns (229 ps inside). The one
  miss (1.6 ps) is at the granule manager's ``alloc_data`` input, and repair at the new budget covers it. The
  partition pins stay where they are.

Crossings through the top
  The top meets 1,000 ps with the release's layout: its crossings by +114.8 ps, its ports by +50.3 ps and its own
  logic by +7.9 ps. Its pins, notch pin order, channels, repeater layers and clock tree stay. It is synthesized
  and laid out again at 1,000 ps on the grade's partition views.

Clock
  Tree settings, latency and skew targets stay as in the release. The per-source ceiling ECO on the grade hangs
  each new register on the leaf of its nearest frozen register, so that the granule manager's skew stays near
  its frozen level.

Threshold voltage
  Synthesis and repair keep all three flavours, as in the release, and the SLVT check holds every level to 35%.
  Flops and clock buffers stay RVT.

Layouts
-------

Every level of the grade was laid out from the release's floorplans, with the outlines as fixed numbers in the
release's settings, and the top on the grade's partition views. The first run of the whole flow at 1,000 ps met
setup and hold at every level by the flow's own extraction, so the plan's first step was also its last for
timing. The flow took about two minutes a level on four threads.

.. list-table:: Flow figures, release at 1,120 ps against the grade at 1,000 ps (final stage, slow corner setup, fast corner hold, ps)
   :header-rows: 1

   * - Level
     - Placed cells
     - SLVT at placement
     - Setup
     - Hold
   * - context_slice
     - 15,393 / 15,503
     - 4.2% / 10.0%
     - +42.5 / +21.8
     - +15.4 / +12.3
   * - granule_manager
     - 8,577 / 8,602
     - 0.3% / 6.4%
     - +40.5 / +20.4
     - +6.6 / +0.3
   * - sabarmati_ree
     - 
     - 
     - +116.1 / +82.6
     - +17.2 / +17.4

Synthesis at 1,000 ps gave nearly the same cell count (7,030 against 7,019 in the granule manager) and took the
cells of the critical cones from the faster flavours. Placement holds 10.0% SLVT in the slice and 6.4% in the
granule manager. The tree is built as in the release, and the slow corner's skew came out at 16.4 ps in the slice
and 20.4 ps in the granule manager (23.5 and 33.0 ps in the release).

Each class after the layout
---------------------------

Worst setup slack of each class, func mode at SS, by the sign-off command's timing checks (``--only timing``) on
the grade's final layouts, against the baseline (``flow/path_classes.py --below 1000``):

.. list-table::
   :header-rows: 1

   * - Class
     - Baseline
     - Grade
   * - statistics counter increment (granule manager)
     - -58.4 ps
     - +138.3 ps
   * - memory paths and the heap step (slice, granule manager)
     - -54.4, +29.6 ps
     - +47.1, +107.0 ps
   * - other internal logic (slice, granule manager, top)
     - -52.3, -48.8, +7.9 ps
     - +73.1, +95.2, +125.4 ps
   * - partition ports (slice, granule manager)
     - +21.1, -1.6 ps
     - +22.4, +16.8 ps
   * - crossings at the top
     - +114.8 ps
     - +234.9 ps
   * - top ports
     - +50.3 ps
     - +86.7 ps

Statistics counter increment
  Synthesis at 1,000 ps mapped the same 24-stage carry with faster cells: its estimate of the arrival at
  ``gen_counter[3].value[23]`` fell from 1,095 ps to 929 ps. The path now has 138 ps to spare.

Memory paths and the heap step
  The worst path is now the heap's ``read_pair`` into the level 6 register file's read address, at +47.1 ps.
  The slice's final netlist holds 11.6% SLVT and 6.0% LVT cells, against 1.2% and 3.1% in the release.

Partition ports
  The partitions' input paths, a port buffer and a register against the 229 ps share, are now the closest at
  each partition (+22.4 ps at ``cfg_offset[3]`` in the slice, +16.8 ps at ``bm_rx_valid`` in the granule
  manager). The top meets them from outside with room (crossings +234.9 ps).

Crossings and top ports
  The top's closest path at the baseline was its own tick counter into the victim stage's age limit (+7.9 ps).
  Synthesis at 1,000 ps gave it +125.4 ps. Crossings gained from the grade's faster partition views, and the top's
  ports kept +86.7 ps under the shorter budgets.

A failed attempt at the granule manager's hold
----------------------------------------------

The granule manager's worst hold at FF is on its configuration inputs (``cfg_addr[1]`` to
``u_registers.request_address[1]``, +0.3 ps by the flow, +1.3 ps at sign-off), whose capture registers are clocked
26 ps after the partition's mean. The tree stage's log shows hold repair stopping at its buffer cap:

.. code-block:: text

   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 1762 buffers, because its limit is 1788.

A run with the cap raised to 35% of the cells (``-max_buffer_percent``) put in 2,745 hold buffers at the tree
stage and 277 at global route, and ended at -3.2 ps on ``cfg_data[8]`` with 4.3 ps of negative slack in all, so the
cap was not what limited these ports. The change was taken back, and the release's partitions rebuilt with
their final DEFs unchanged. The grade keeps +1.3 ps there, which the top covers from outside: its views read the
earliest input of the granule manager 38.3 ps after that partition's mean clock at FF, and flat timing holds
every path across the levels by +17.4 ps.

Per-source ceiling on the grade
-------------------------------

``make GRADE=1ghz eco`` lays the release's ceiling patch on the grade's signed-off granule manager with the same
stage as the release's ECO. The grade's ECO settings hang each new register on the clock leaf of the nearest
register of the start, among the leaves that the clock port reaches through buffers alone, where the release's
ECO took the nearest leaf buffer.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release ECO
     - Grade ECO
   * - cells added, swept
     - 593, 273
     - 512, 271
   * - cells of the start moved or resized
     - 0, 0
     - 0, 0
   * - nets routed again
     - 824
     - 848
   * - granule manager skew at SS, before and after (views)
     - 38.1 to 85.6 ps
     - 19.7 to 20.9 ps
   * - granule manager setup at SS, hold at FF (sign-off)
     - +29.8, +9.5 ps
     - +19.6, +2.2 ps
   * - outline and 575 pins of the abstract
     - unchanged
     - unchanged
   * - top's final DEF against the frozen one
     - the same
     - the same
   * - grant latency
     - 11 cycles
     - 11 cycles

The frozen check of the grade's ECO run passes on the grade's final DEF as its start, and the final netlist is
proved equal to the patched RTL (``make GRADE=1ghz eco-equivalence``). The release's ECO keeps its own leaf choice
and its skew of 85.6 ps, and its final DEF is byte for byte what it was.

Sign-off at 1,000 ps
--------------------

Whole runs of the sign-off command on the layouts and sources of a747c9a, both modes at SS, TT and FF, figures
in ``runs/signoff.csv`` and excerpts in ``runs/signoff/``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, SS
     - Hold, FF
     - IR drop
     - Mutants
   * - ``context_slice_1ghz``
     - PASS
     - +22.4 ps
     - +14.3 ps
     - 0.63%
     - 28 of 30, 17 of 20
   * - ``granule_manager_1ghz``
     - PASS
     - +16.8 ps
     - +1.3 ps
     - 0.18%
     - 29 of 30, 20 of 20
   * - ``granule_manager_1ghz_eco``
     - PASS
     - +19.6 ps
     - +2.2 ps
     - 0.18%
     - 29 of 30, 20 of 20
   * - ``sabarmati_ree_1ghz``
     - FAIL on DRC M4.W.3 alone
     - +86.7 ps
     - +17.4 ps
     - 1.76%
     - 28 of 30, 20 of 20
   * - ``sabarmati_ree_1ghz_eco``
     - FAIL on DRC M4.W.3 alone
     - +86.7 ps
     - +17.4 ps
     - 1.76%
     - 28 of 30, 20 of 20

The tops ran while the pending list still held the grade's general row (``*_1ghz*:*``), which matched neither
configuration, since a pending key takes a wildcard in its name and item and not in its check. Every marker of
both tops' DRC is M4.W.3 on the supply bars of memories inside the partitions (3,784 of 3,784,
``make GRADE=1ghz nested-pins-check`` and ``make GRADE=1ghz eco-own-checks``), the fault of the command that the
release's tops list. Those markers now stand as ``tool:`` rows for both grade tops, and the grade's general row
is gone. The clean-checkout run of the grade (``runs/release_1_1.rst``) judged the tops with those rows in place, and both
were OPEN on them alone.

The project's own checks pass on both grade designs: scan shift through all 24 chains, four-state reset, SLVT
share, floorplan, bench figures (grant latency 11, descriptor interval 1.55, victim interval 3.70), clock-pin
slew (at most 52.9 ps at TT), flat timing (frozen and ECO: +33.8 ps setup at SS, +17.4 ps hold at FF, both modes),
the nested memory pins, the ECO's abstract and the ECO top's DEF, and the grade's abstracts against the
release's (``make GRADE=1ghz grade-pins-check``). Each of these checks fails on its planted fault in the grade's
build (``make GRADE=1ghz own-checks-faults``, ``make GRADE=1ghz grade-pins-check-fault``).

Cost
----

``make GRADE=1ghz grade-cost`` writes ``runs/speed_grade_cost.txt`` from both grades' whole runs. Power is the
sign-off command's figure at TT on the bench's workload, which runs at each grade's own period.

.. list-table::
   :header-rows: 1

   * - Level
     - Power
     - Leakage
     - Cells
     - Cell area
     - LVT, SLVT
     - IR drop
   * - context_slice
     - 25.39 to 28.51 mW
     - 0.392 to 0.413 mW
     - 17,538 to 17,986
     - +1.1%
     - 3.1, 1.2% to 6.0, 11.6%
     - 0.56 to 0.63%
   * - granule_manager
     - 62.87 to 70.33 mW
     - 1.549 to 1.559 mW
     - 10,753 to 11,452
     - +3.6%
     - 4.0, 0.1% to 5.4, 8.3%
     - 0.17 to 0.18%
   * - sabarmati_ree
     - 166.14 to 186.30 mW
     - 0.006 to 0.005 mW
     - 8,082 to 7,753
     - -3.3%
     - 1.8, 2.1% to 2.7, 1.9%
     - 1.57 to 1.76%

Most of the 12% more power is the memories' share, which the grade's limits scale with the clock (2.8 and 4.5 mW
a macro against 2.5 and 4.0): 2.74 of the slice's 3.12 mW more, and 7.07 of the granule manager's 7.46 mW. The
clock trees take 15.7% and 17.7% more. Leakage rose 5.5% in the slice and 0.7% in the granule manager, with the
added LVT and SLVT cells. The top's figure counts the partitions by their own runs.

Not checked
-----------

The top's DRC ran on one draw of 141 of its 703 windows in each grade run. A second draw on the frozen grade's
top (``--seed 1``, ``runs/signoff/sabarmati_ree_1ghz_drc_seed1.txt``) found 4,017 markers, all M4.W.3 on the supply
bars of memories inside the partitions, and no other rule. The memories' timing views are typical only, so every figure that rests on them is an estimate.
