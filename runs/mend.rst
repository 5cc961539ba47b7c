Mended eviction path
====================

Release 1.6 mends three faults of the eviction path in the slice, the granule manager and the top, and lays both
designs of release 1.5 out again at every level with the mend in their RTL.
The mechanism and the span bound are in *Sabarmati-REE*, section "Mended eviction path", and the rules that the
policy block sees in *Sabarmati-REE interface*, section "Eviction".
``make VARIANT=eco_mend`` builds the ECO design under ``build/eco_mend`` as release 1.2's base was laid out, and
``make VARIANT=compact_mend`` the compact outline under ``build/compact_mend`` as release 1.3's; the RTL change is
``eco/mend/rtl.patch`` and the bench change ``eco/mend/bench.patch``, both over release 1.5's source.

The faults on release 1.5's RTL
-------------------------------

The faults were shown first, with the mended bench on release 1.5's RTL of both designs
(``make VARIANT=eco_mend bench-mend-on-released``, the same for ``compact_mend``).
Each new run fails there with the first errors below, and passes on the mended RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - First error on release 1.5's RTL (``eco_fix``)
     - First error on release 1.5's RTL (``compact_fix``)
   * - ``give_back``
     - fragment 34817 at slice 1 index 153 got refusal 4 (free list empty), the model expects a grant
     - the same
   * - ``key_span``
     - age victim 2a1e2c05 is at most 48 ticks old, the timeout is 8191
     - age victim 1d87f805 evicted while the context at slice 3 index 52 (source 512, opened at cycle 1047) with a key
       surely older was live
   * - ``pressure_splices``
     - fragment 34782 of source 305, taken 1 cycle after the victim record at cycle 5855, reports 64 granules held,
       the source can hold at most 0; 6 pressure victims where at most 4 are allowed
     - counter 0 read at cycle 5797, right after a victim record, reads 96, and with every victim chain back at least
       102 are free

On release 1.5's RTL the report's burst leaves contexts live past the timeout at idle, because the waiting keys
passed 2^13 ticks and a newer key became the root; the mended RTL evicts every one of them in key order.

The mend
--------

The first form of the tick hold held the tick on every reported due key with the registered compare of release
1.5.
Reasoning on it found the cases of *Sabarmati-REE design review*, section "Mended eviction path" (DR24 to DR26),
and the mend that was laid out takes all of them in: the compare one increment ahead, the stand-in key of a
withdrawn report, the clamp of the offset, and the insert's turn after a delete.
A tick floor of 8 cycles, which would also have covered the registered compare, was tried in simulation first and
left out, because it changes the tick for periods below 8, and the release's directed cases run at periods of 1
and 2 (the heap-sift case then failed the model's order of victims).

A first form of the slice change cleared the held record when a release splice was accepted after the eviction's,
and the evicted run stalled on the four missing records; the record is now set only by an eviction's splice.

Bench
-----

The mended bench keeps release 1.5's runs and checks, and the evicted run takes the new directed runs, so the
design files keep twelve runs (19.3 s on one core for eco_mend, 21.9 s for compact_mend).
It reads nothing inside the design.

.. list-table::
   :header-rows: 1

   * - Target
     - ``eco_mend``
     - ``compact_mend``
   * - ``bench-mend``
     - 12 of 12 runs pass
     - 12 of 12 runs pass
   * - ``bench-mend-on-released``
     - 4 of 4 runs fail on release 1.5's RTL
     - 4 of 4 runs fail on release 1.5's RTL
   * - ``mend-sweep``, seeds 1 to 200
     - 200 pass
     - 200 pass
   * - ``bench-mend-faults``
     - 8 of 9 planted faults caught
     - not run
   * - ``mend-mutants``
     - 18 of 26 targeted mutants caught
     - not run

The planted fault that is not caught, ``hold_before_advance``, compares with the tick before the increment under
way instead of after it.
It lets one extra tick pass at the start of a hold at a tick a cycle, and the ports place a key only to within two
ticks.
The eight surviving mutants are that fault in two more forms (``limit_without_advance``, ``limit_next_same``), the
stand-in key of a withdrawn report in five forms, which change nothing at the ports because the tick runs only
when the next root is not yet due, and a record released without the lane's credit (``taken_without_credit``),
whose record reaches the status FIFO early while the held count and the free count already include the chain by
the time a probe can follow it.
``mk/mend_bench.mk`` lists each with its reason, and a survivor that it does not list fails the target.

A probe outside the bench, over the twelve runs, ``mend``, ``workload_reads``, ``evicted_deep`` and seeds 1 to
200 of both designs (430 runs), measured the record's timing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Worst
   * - splice take to the victim record at the port, ``stat_ready`` high
     - 11 cycles
   * - splice take to the record's entry into the status FIFO
     - 5 cycles
   * - free count and held count include the chain
     - at least 1 cycle before the record enters the status FIFO, 5 before the port

Layouts
-------

Both designs were laid out once, from the mended RTL, by the settings of release 1.2's base and release 1.3's
compact outline, with no change of settings.
Each level's final layout, from the flow's own timing at the commit of the clean run below:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (SS)
     - Hold (FF)
     - Router violations
     - Start's final layout, setup and hold
   * - ``context_slice_eco_mend``
     - +41.0 ps
     - +18.1 ps
     - 0
     - +50.6, +16.3 ps (release 1.2's base)
   * - ``granule_manager_eco_mend``
     - +16.6 ps
     - +16.6 ps
     - 0
     - +39.8, +9.5 ps
   * - ``sabarmati_ree_eco_mend``
     - +127.3 ps
     - +20.0 ps
     - 0
     - +73.7, +18.4 ps
   * - ``context_slice_compact_mend``
     - +41.6 ps
     - +14.9 ps
     - 0
     - +53.9, +16.1 ps (release 1.3's compact outline)
   * - ``granule_manager_compact_mend``
     - +40.9 ps
     - +7.9 ps
     - 0
     - +32.1, +11.0 ps
   * - ``sabarmati_ree_compact_mend``
     - +92.3 ps
     - +18.5 ps
     - 0
     - +121.1, +18.6 ps

The eco_mend granule manager's worst setup path at the flow's own timing is an input port into its pin register, at
the partition budget of 827 ps; sign-off times it at every corner with the port budgets of its configuration.
The final DEFs of the clean run are byte for byte those of the working build, laid out with the same cores and
threads.

The eco_mend granule manager fills its frozen outline to 54.7% at the floorplan (1,241.5 um2 of cells), against
53.6% for release 1.2's base (1,215.2 um2), since it carries release 1.5's fix of the evicted count and the mend
on the release's outline; the own floorplan check accepts 54% and fails on it.

Sign-off
--------

The runs below are the whole runs of the sign-off command from a clean checkout of fe201bb, with an empty build
folder and an empty home, four threads a run: ``make THREADS=4 release-databases``, then ``make VARIANT=eco_mend
THREADS=4 SIGNOFF_RECORD=--record signoff`` and the same for ``compact_mend`` side by side, each running its two
partitions side by side and then its top.
The four partition runs took about 70 minutes each and the tops about 75, on a machine shared by the four.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup (SS)
     - Hold (FF)
     - IR drop
   * - ``context_slice_eco_mend``
     - SIGNOFF PASS
     - +44.7 ps
     - +17.6 ps
     - 0.56%
   * - ``granule_manager_eco_mend``
     - SIGNOFF PASS
     - +21.5 ps
     - +12.8 ps
     - 0.162%
   * - ``sabarmati_ree_eco_mend``
     - SIGNOFF FAIL on ``mutants`` (25 of 30), OPEN on ``drc:rule/M4.W.3`` (``tool:`` row, 3,784 markers); levels,
       frozen and goals passing
     - +138.3 ps
     - +19.0 ps
     - 1.574% (VDD), 1.364% (VSS)
   * - ``context_slice_compact_mend``
     - SIGNOFF PASS
     - +48.3 ps
     - +11.8 ps
     - 0.56%
   * - ``granule_manager_compact_mend``
     - SIGNOFF PASS
     - +38.1 ps
     - +5.9 ps
     - 0.161%
   * - ``sabarmati_ree_compact_mend``
     - SIGNOFF FAIL on ``mutants`` (25 of 30), OPEN on ``drc:rule/M4.W.3`` (``tool:`` row, 2,933 markers); levels,
       frozen and goals passing
     - +101.7 ps
     - +15.7 ps
     - 1.369% (VDD), 1.510% (VSS)

The mutants of the two tops are the same draw and leave the same five survivors.

.. code-block:: text

   survivor 4: granule_lane_queue.sv:125: '(POINTER_W + 1)'(entry_offset[entry]) < count' stuck at 0
   survivor 6: victim_select.sv:193: bit 1 of a constant inverted in 'settle[s]'
   survivor 21: top_logic.sv:157: u_top_logic.u_config.quota_offset[9] stuck at 0 in
                '(quota_offset > age_timeout) ? age_timeout : quota_offset'
   survivor 28: dispatcher.sv:57: u_top_logic.u_dispatcher.swept[2] stuck at 1
   survivor 30: register_file_32x46.sv:12: u_slice1.u_heap.u_level6.read_enable stuck at 1

Survivor 4 empties the lanes' counts of queued eviction splices, so release 1.5's held read of 0x07 is never held;
since a record now follows its splice's take, the counter's bound no longer needs the hold, and the bench checks
the bound.
Survivor 6 lengthens the settle window after a victim record from 5 to 7 cycles; the free count already includes
the chain before the record, so pressure picks the same victims.
Survivor 21 drops bit 9 of the offset before the clamp, and no run programs an offset with bit 9 set below the
timeout.
Release 1.5's tops caught 27 of 30 with their draw.

The own checks of both builds, from the same make targets, pass and fail on their planted faults as the README
states, with the eco_mend granule manager's floorplan utilization (54.7% against 54%) the one failing check.

What was not run or is open
---------------------------

* Both mended tops FAIL sign-off's mutants check, 25 of 30 caught against 27 needed; the survivors are listed
  above with their reasons.
* Both mended tops stay OPEN on the nested memories' M4.W.3 ``tool:`` row, tried again with signoff 1.6d, with
  the own nested-pins check standing in.
* The mended ECO design's granule manager fills its frozen outline to 54.7% at the floorplan, over the plan's 54%,
  since release 1.5's fix and the mend add cells on release 1.0's outline; its own floorplan check fails, and is
  kept.
* One planted fault and eight targeted mutants are not seen at the ports: one extra tick at the start of a hold,
  the stand-in key of a withdrawn report, and a record released without the lane's credit.
  Each is listed with its reason in ``mk/mend_bench.mk``.
* The bench checks the span of live keys through its effects at the ports (age deadlines and age order), not at
  every cycle, so a key one tick past the timeout is not seen.
* The reference model keeps the old tick, and the directed cases allow a victim up to 128 cycles after a drain.
* Release 1.5's held read of 0x07 stays in the mended designs, where it is no longer needed for the counter's
  bound, and can still delay a read by up to 43 cycles over a plain read (measured).
* The span bound (4,548 ticks), the release-chain times (332 and 352 cycles) and the eviction's 160 cycles are
  derived; the longest measured were 239 and 79 cycles.
* The 1 GHz grade and the deep-context derivative have no mended design, and every earlier design keeps the
  faults, as the README lists.
