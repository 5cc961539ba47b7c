Mended designs, release 1.7
===========================

Release 1.7 brings one slice's victim rate back to its recorded figure with the victim record held after its
splice, drops release 1.5's held read of 0x07 from the mended designs, carries the whole mend into the 1 GHz
grade (``1ghz_mend``) and the deep-context derivative (``deep_mend``), and lays all four mended designs out again.
The mechanisms are in *Sabarmati-REE*, section "Mended eviction path", and the rules at the ports in
*Sabarmati-REE interface*, sections "Eviction" and "Count of evicted contexts".

One slice's victims
-------------------

Release 1.6 held each victim record in its slice until the granule manager's lane had taken the eviction's
splice, and victim select started no other eviction of a slice until that record arrived.
Each eviction of a slice then waited out the previous splice's trip through the lane and the credit's return, so
a flood of new flows of one slice retired a victim every 18.4 cycles, against the 14.66 that the specification
records.

The top now starts a second age or crowding eviction of a slice once the slice's report has dropped after the
pick and come back, the victim unit starts it as soon as the first record has left, and the slice reports its
next root in the cycle after the splice's acceptance.
Faster evictions took more of the heap, and the full insert queue then held back every fragment at the lookup,
refused ones included; the heap now takes two inserts after a delete while six or more wait.

The figures below are the slice_flood run of the mended bench (four draws of keys, crowd level 16, 480
buffer-manager credits each returned 3 cycles after its record; descriptor and victim intervals between the
2,000th and the 7,000th descriptor taken), ``make VARIANT=eco_mend bench-mend`` at a9d28de, the same with
``bench-mend-on-1.6`` and ``bench-mend-on-released``; ``compact_mend`` gives the same figures.
The scratch rows are copies of the RTL of commit 86fb315 with the single change named, run with the bench of
b91637d.

.. list-table::
   :header-rows: 1

   * - RTL
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - release 1.5 (``eco_fix``)
     - 3.03 / 14.61
     - 3.03 / 14.71
     - 3.02 / 14.68
     - 3.02 / 14.66
   * - release 1.6
     - 3.01 / 18.43
     - 3.00 / 18.46
     - 3.01 / 18.45
     - 3.01 / 18.39
   * - second eviction only (scratch)
     - 3.01 / 14.65
     - 3.02 / 14.70
     - 3.01 / 14.69
     - 3.02 / 14.65
   * - with the command started in its arrival cycle (86fb315)
     - 3.13 / 14.33
     - 3.13 / 14.37
     - 3.14 / 14.35
     - 3.23 / 14.39
   * - with the early report in place of that start (scratch)
     - 3.07 / 14.35
     - 3.20 / 14.29
     - 3.19 / 14.34
     - 3.13 / 14.32
   * - release 1.7 (early report, two inserts a delete)
     - 3.04 / 14.39
     - 3.03 / 14.40
     - 3.04 / 14.45
     - 3.05 / 14.47

Each cell gives cycles a descriptor and cycles a victim; the bench fails a draw above 3.10 or 14.66.
The same copies on the bench's older flood, which falls back to free slots of any slice, gave 1.50 cycles a
descriptor for the second eviction alone and 4 to 8 for the two faster rows, since slice 0's full insert queue
then held back most of the stream; release 1.7 gives 1.50 to 1.57.
The bench's own single_slice run gives 14.52 cycles a victim and 3.10 a descriptor on release 1.7 (18.60 on
release 1.6), and workload 3.66 a victim (4.72 on release 1.6).

The held read of 0x07
---------------------

Counter 0x07 counts an eviction when the slot takes its splice, and the held record now follows that take, so
release 1.5's held read (a read of 0x07 that met eviction splices in the lanes waited for them) no longer
changes any answer.
The mended source leaves it out, with release 1.5's bench kept and its hold checks replaced in the mended bench by
checks that every answer of 0x07 comes within a plain read's time and counts every eviction whose record left
before the read.
That also brought the ECO design's granule manager under the plan's 54% at the floorplan, which no setting of the
layout could do, since the figure is the synthesized cells over the frozen outline's rows.
Attempts, in scratch layouts of the granule manager at 200f18e (setup and hold at the flow's global route):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cells
     - At the floorplan
     - Setup / hold
   * - as built
     - 1,241.5 um2
     - 54.7%
     - +20.2 / +20.0 ps
   * - synthesis at high effort, area goal
     - 1,238.1 um2
     - 54.6%
     - +22.6 / +15.5 ps
   * - the held read's count registered per lane, same function
     - 1,238.4 um2
     - 54.6%
     - +21.9 / -0.3 ps
   * - held read left out
     - 1,216.1 um2
     - 53.6%
     - +22.3 / +20.0 ps

The growth over release 1.2's base (1,215.2 um2) came from release 1.5's fix: 20.2 um2 in the registers block for
the per-lane snapshot counts and the held answer, 5.1 um2 in the four lane queues; the mend itself adds 1.6 um2.

The derivative and the grade
----------------------------

``deep_mend`` carries the mend in the derivative's own copies of the grant pipeline, heap, context slice, top
logic and status logic (``eco/mend/deep_rtl.patch``) and its bench (``eco/mend/deep_bench.patch``), with the
directed runs sized for 511 contexts a slice.
Its heap takes two inserts after a delete while six or more wait, as the other mended designs' heaps do.
Without that turn the single-slice flood of new flows held the derivative's intake to 5.06 to 5.32 cycles a
descriptor against the release's 3.12 to 3.22; with it, the saturated single_slice run's victims come every
15.97 cycles against the release's 15.29, which stays a listed miss (``make VARIANT=deep_mend
bench-deep-mend-saturated``, run apart from the design file, fails on it).
The figures are the derivative's bench runs at the commit of this record, and the scratch row the same RTL with
one insert after each delete.

.. list-table::
   :header-rows: 1

   * - Derivative's heap
     - slice_flood, descriptor / victim
     - single_slice victims
     - workload victims
   * - release 1.4
     - 3.12-3.22 / 15.10-15.17
     - 15.29
     - 8.96
   * - one insert a delete (scratch)
     - 5.06-5.32 / 14.68-14.72
     - 15.21
     - 11.44
   * - two inserts a delete while six wait (built)
     - 3.04-3.07 / 14.96-15.08
     - 15.97
     - 11.44

The four-slice flood's 11.44 cycles a victim is inside the limit of 12 but slower than the release's 8.96; the
held record lengthens every eviction of the derivative, whose nine-level heap takes longer per eviction, and the
second eviction of a slice does not cover pressure, which still waits for each record.

The derivative's slice fills its frozen outline to 54.2% at the floorplan against the plan's 54% (54.0% at the
derivative's RTL freeze, with no headroom).
Synthesis draws the same function into cells that differ by some 2% from one text change to the next (the
slice of 08e0f85, one heap rule away, came to 5,114.5 um2 and 54.7%), and the mend's registers and terms come to
about 1% of the slice.
Attempts, synthesizing the slice of the commit of this record alone:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - At the floorplan
   * - as built
     - 5,083.0 um2
     - 54.2%
   * - area goal (keeps the balanced build, which is smaller)
     - 5,083.0 um2
     - 54.2%
   * - high effort
     - 5,071.9 um2
     - 54.1%
   * - high effort, area goal, best of 8 draws
     - 5,068.4 um2
     - 54.04%

None reaches 54%, and the layout keeps the derivative's synthesis settings; the miss stays listed.

``1ghz_mend`` builds eco_mend's source byte for byte and lays it out by the grade's settings, constraints and
limits on the grade's outlines and pins, without spare islands.
Its top's clock tree leaves BUFx4 out of the buffer list: with it, one spine net ran 207 um and a leaf buffer's
clock pin read 72.0 ps at TT against the 60 ps limit; without it the worst pin reads 43.0 ps.

The grade's slice, synthesized at 1.0 ns, fills its frozen outline to 54.5% at the floorplan against the plan's
54% (53.4% for eco_mend's slice of the same source at 1.12 ns).
Attempts, synthesizing the grade's slice of 2a77356 alone:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - At the floorplan
   * - as built
     - 3,249.2 um2
     - 54.5%
   * - area goal
     - 3,245.3 um2
     - 54.4%
   * - high effort
     - 3,220.8 um2
     - 54.02%
   * - high effort, area goal, best of 8 draws
     - 3,222.4 um2
     - 54.05%

Sign-off
--------

The whole runs were made from clean checkouts with an empty build folder and an empty home, four threads a run:
a9d28de for ``eco_mend`` and ``compact_mend`` and 2a77356 for ``deep_mend`` and ``1ghz_mend`` (2a77356 changes
only the derivative's heap and bench and files outside the build), each with ``make THREADS=4 release-databases``
and ``SIGNOFF_RECORD=--record`` on the levels' sign-off targets.
Each sign-off run builds its benches in the simulator's compiler, whose largest units take 11 to 13 GB; with four
partition runs, two layouts and scratch runs side by side, memory ran out three times and the kernel killed a
compile of the ECO design's granule manager (coverage, then gatesim), of its slice (gatesim) and of the compact
top (coverage).
Those levels were run again from the same checkouts, with at most three or four sign-off runs at once and a
watcher that holds the third large compile until memory is back; the derivative's first partition runs were
stopped for memory and run again.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup / hold
     - Notes
   * - context_slice_eco_mend
     - SIGNOFF PASS
     - +35.2 / +17.6 ps
     - second run; 28 of 30 mutants
   * - granule_manager_eco_mend
     - SIGNOFF PASS
     - +55.4 / +5.5 ps
     - second run; 29 of 30 mutants
   * - sabarmati_ree_eco_mend
     - SIGNOFF OPEN on the M4.W.3 tool row
     - +145.6 / +13.1 ps
     - 27 of 30 and 20 of 20 mutants, coverage 99.3% and 99.4%, IR 1.57% and 1.36%, 3,778 markers
   * - context_slice_compact_mend
     - SIGNOFF PASS
     - +27.9 / +17.1 ps
     - 28 of 30 mutants
   * - granule_manager_compact_mend
     - SIGNOFF PASS
     - +27.8 / +7.8 ps
     - 29 of 30 mutants
   * - sabarmati_ree_compact_mend
     - SIGNOFF OPEN on the M4.W.3 tool row
     - +128.4 / +16.7 ps
     - second run; 27 of 30 and 20 of 20 mutants, coverage 99.3% and 99.4%, IR 1.362% and 1.532%, 2,689 markers
   * - granule_manager_deep_mend
     - SIGNOFF PASS
     - +41.9 / +7.3 ps
     - 27 of 30 mutants
   * - context_slice_deep_mend
     - stopped unfinished
     - +33.8 / +17.8 ps (slack check alone)
     - stopped at 02:37 so that the ECO top's run could finish in the session
   * - sabarmati_ree_deep_mend
     - not run
     - +91.1 / +17.4 ps (slack check alone)
     - the session ended first
   * - granule_manager_1ghz_mend
     - stopped unfinished
     - +26.1 / +2.1 ps (slack check alone)
     - stopped with the derivative's slice run
   * - context_slice_1ghz_mend, sabarmati_ree_1ghz_mend
     - not run
     - +37.4 / +8.5 and +80.4 / +17.6 ps (slack check alone)
     - the session ended first

What was not run or is open
---------------------------

* The derivative's slice and top and the grade's three levels have no whole run that finished; the derivative's
  slice run and the grade's granule manager run were stopped unfinished for the ECO top's.
* Both mended tops are OPEN on the nested memories' M4.W.3 tool row.
* The grade's and the derivative's slices miss the plan's 54% at the floorplan, and the derivative's saturated
  single-slice run misses its recorded 15.29 cycles a victim (15.97); both listed.
* No CI run of this commit was made in the session; its time is estimated from release 1.6's (103 minutes) and
  the two targets added (16 and about 6 minutes measured in the worktrees).
