Mended derivative and grade, release 1.8
========================================

Release 1.8 changes one rule of the mended derivative's heap, so that its saturated single-slice run retires
victims as often as the derivative records, and signs off ``deep_mend`` and ``1ghz_mend`` at every level with
whole runs of the sign-off command.
At the reset crowd level the same rule holds back one slice's intake under a flood of new flows, which stays open.
The rule is in *Sabarmati-REE*, section "Mended derivative", and the eviction's time at the ports in
*Sabarmati-REE interface*, sections "Eviction" and "Deep-context derivative".

The derivative's insert turns
-----------------------------

Release 1.7 gave the derivative's nine-level heap two inserts after a delete while six or more inserts waited,
which kept one slice's intake under a flood of new flows.
The saturated single-slice run drives slice 0 past the reset crowd level of 480, next to a full heap.
A scratch monitor of the heap (outside the tree) showed the flood's first 750 cycles with 34, 23 and 18 inserts
against 12, 14 and 16 deletes a 250-cycle window, the heap rising from 479 to 500 entries, and both rules then
settling at 16 to 17 deletes and as many inserts a window.
The second insert only filled the slice toward 511 while the crowding eviction waited, and the victims came
every 15.97 cycles against the recorded 15.29.
With one insert after every delete the floods of new flows, whose heap grows from a few entries to about 400,
spent their rate window with the insert queue at 7 of 8 and the heap growing only as fast as it was evicted.

The heap now takes the second turn only while it holds fewer than 448 entries.
Every threshold from 416 to 480 entries gave the same figures; thresholds on the queue (3, 7 or 8 waiting inserts)
left the saturated run at 15.97 to 16.12 or the floods at 5.06 to 5.32.

The figures are the derivative's bench, ``single_slice`` of the design file at 35f281c, in the simulator, on
copies of the RTL with the change named (release 1.4 is the derivative's released RTL).
The refill draws first fill slice 0 with 8,000 descriptors over 400 flows at a crowd level of 160, then flood it
as the flood draws do; each cell gives cycles a descriptor and cycles a victim between the 2,000th and the
7,000th descriptor taken.

.. list-table::
   :header-rows: 1

   * - Heap
     - Saturated run, descriptor / victim
     - Flood draws 1 to 4
     - Refill draws 5 and 6
   * - release 1.4 (no insert turn)
     - 3.11 / 15.29
     - 3.17 / 15.10, 3.12 / 15.14, 3.22 / 15.11, 3.12 / 15.17
     - 3.22 / 15.15, 3.35 / 15.17
   * - one insert a delete (scratch)
     - 3.11 / 15.21
     - 5.06 / 14.71, 5.32 / 14.70, 5.22 / 14.72, 5.25 / 14.68
     - 4.33 / 14.99, 4.47 / 14.92
   * - release 1.7 (two while six wait)
     - 3.11 / 15.97
     - 3.07 / 15.08, 3.06 / 15.02, 3.05 / 14.96, 3.04 / 14.98
     - 3.06 / 15.00, 3.06 / 15.04
   * - release 1.8 (two while six wait below 448 entries)
     - 3.11 / 15.21
     - 3.07 / 15.08, 3.06 / 15.02, 3.05 / 14.96, 3.04 / 14.98
     - 3.06 / 15.00, 3.06 / 15.04

The bench fails a flood or refill draw above 3.11 cycles a descriptor or 15.29 a victim, and the saturated run
above 15.29 a victim.
The refill's draws leave the program's random state as they found it, so the saturated run keeps the keys of its
recorded figure.
Two planted faults of the heap are caught (``make VARIANT=deep_mend bench-deep-mend-faults``, 14 of 15): one insert
turn (5.06 cycles a descriptor in the first flood draw) and release 1.7's rule (15.97 a victim).

Other seeds of the saturated run, the same bench:

.. list-table::
   :header-rows: 1

   * - Seed
     - release 1.4
     - release 1.7
     - release 1.8
   * - 2
     - 15.34
     - 16.14
     - 15.29 (15.291, over the bound)
   * - 3
     - 15.24
     - 16.13
     - 15.15
   * - 4
     - 15.28
     - 16.26
     - 15.28
   * - 5
     - 15.33
     - 16.14
     - 15.26

On every seed release 1.8 retires victims at least as often as release 1.4 on the same keys; at seed 2 it passes
the recorded 15.29 by 0.001 cycles, since the bound is release 1.4's figure at seed 1.

The flood at the reset crowd level
----------------------------------

The flood draws above write a crowd level of 16, and the saturated run measures victims, not intake.
``slice_reset_flood`` (``eco/mend/deep_bench.patch``, at 407b724) floods slice 0 from a reset with the crowd level
left at its reset value of 480: every class limit at 4,095, 480 buffer-manager credits each returned 3 cycles after
its record, ``stat_ready`` high, and 8,000 descriptors back to back, each the only fragment of a new flow whose key
hashes to slice 0, at an index that holds no live context and is none of the 64 used last, where 64 draws find one.
It gives cycles a descriptor and a victim between the 2,000th and the 7,000th descriptor taken, for seeds 7 to 10.
``make VARIANT=deep_mend bench-deep-mend-reset-flood`` runs it on the mended RTL and on release 1.4's and compares
the draws:

.. list-table::
   :header-rows: 1

   * - Seed
     - release 1.4, descriptor / victim
     - release 1.8, descriptor / victim
   * - 7
     - 3.00 / 15.10
     - 5.94 / 15.25
   * - 8
     - 3.00 / 15.08
     - 6.65 / 15.23
   * - 9
     - 3.00 / 15.10
     - 4.54 / 15.23
   * - 10
     - 3.00 / 15.06
     - 4.87 / 15.26

The target fails on the source as built, a listed miss, and stays out of the design file and CI.
The same scratch monitor of the heap, on a draw of this flood with other keys (seed 101), showed both heaps busy in every cycle but those
that wait for position writes, with about one delete and one insert every 15 cycles.
Release 1.4's heap gives a waiting delete the first turn, and release 1.4's victim unit leaves a gap now and then in
which a second insert goes: its heap rose from 481 to 500 entries over the first 7,000 cycles and its insert queue
fell to about two, so most descriptors met a live index and were refused at once.
The mended victim unit asks for the next delete as soon as the heap is free, so above 448 entries exactly one insert
goes after each delete: the heap stayed at 481 entries, the queue at 7 or 8, and the full queue held back at the
lookup the fragments that an index conflict would have refused, about two in three.

Turn rules studied
------------------

``make VARIANT=deep_mend deep-mend-turn-rules`` (at 407b724) writes seven other rules into copies of the mended RTL
with ``eco/mend/turn_rules.py`` and runs the saturated run and the reset-level flood on each, and on release 1.4's
RTL; ``runs/deep_mend_turn_rules.txt`` is its table:

.. list-table::
   :header-rows: 1

   * - Rule
     - Saturated run, victim
     - Reset-level flood, seeds 7 to 10
   * - release 1.4's RTL
     - 15.29
     - 3.00, 3.00, 3.00, 3.00
   * - as built (two while six wait, below 448 entries)
     - 15.21
     - 5.94, 6.65, 4.54, 4.87
   * - a waiting delete first, the mended victim unit
     - 15.04
     - 9.91, 9.89, 9.79, 9.91
   * - two while six wait, at any size (release 1.7)
     - 15.97
     - 3.02, 3.01, 3.01, 3.01
   * - below 488 entries
     - 15.49
     - 3.47, 3.53, 3.94, 3.31
   * - below 496 entries
     - 15.86
     - 3.01, 3.01, 3.01, 3.02
   * - as built, and every 16th delete at any size
     - 15.53
     - 3.01, 3.01, 3.02, 3.01
   * - as built, and every 64th delete at any size
     - 15.28
     - 3.15, 3.08, 3.01, 3.14
   * - as built, and at any size while refused lookups lead opening ones
     - 15.94
     - 3.01, 3.01, 3.01, 3.01

Both runs are the same case, a flood of new flows into slice 0 at the reset crowd level: the saturated run
measures the victims while the heap first passes 480 entries, and the reset-level flood the intake after it.
The intake comes back only once the heap holds enough of the slice's indexes that most new keys meet a live one,
and the heap grows past its victims only with inserts taken ahead of deletes, which is what slows the victims.
No rule tried keeps both 15.29 cycles a victim and release 1.4's 3.00 a descriptor; the source is laid out and
signed off as built, and the flood at the reset crowd level is open.

The eviction's time
-------------------

The interface gave 188 cycles from an eviction's decision to its record for the mended designs.
Counted term by term from the RTL, a release's delete waits while its own index is still in the insert queue, so
the one release that can go ahead of the eviction may wait behind an earlier release's delete, up to 8 queued
inserts and then its own delete and two insert turns.
At the specification's 28 cycles a heap operation that comes to 379 cycles (375 for a second eviction), and to
391 and 387 with the derivative's 29.
A scratch bench of that case, outside the tree, measured at most 106 cycles on ``eco_mend`` and 117 on
``deep_mend``, with heap operations of 10 and 11 cycles, since every position found a free word-buffer entry.
The grant lanes' arbitration among slices and the free-list controller's turns at the link banks are not
bounded, and the interface's condition says so.

Sign-off
--------

``make VARIANT=1ghz_mend SIGNOFF_RECORD=--record signoff`` ran from a clean checkout of 75da876 over the build
folder of 2a77356's clean checkout, whose stages are redone when their inputs' content changes, so the grade took
release 1.7's layouts unchanged.
``make VARIANT=deep_mend SIGNOFF_RECORD=--record signoff`` ran from a clean checkout of 35f281c over the same
folder, which laid the derivative's slice and top out again from the changed heap, and again from a clean checkout
of 407b724 with an empty build folder on another machine, which laid out release 1.4's derivative and every level
of the mended derivative from the source.
The two derivative runs gave the same layouts (the routed picture byte for byte), the same verdicts and the same
recorded figures and excerpts; ``runs/signoff/*_deep_mend.txt`` are 407b724's.
A first derivative run at edbe40c failed to build the bench in the sign-off compiler, which refused the refill
loop's variable named after the draw function; 35f281c renames it.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS, hold at FF
     - Other figures
   * - ``context_slice_1ghz_mend``
     - SIGNOFF PASS
     - +37.4, +8.5 ps
     - 28 of 30 mutants, IR drop 0.63%
   * - ``granule_manager_1ghz_mend``
     - SIGNOFF PASS
     - +26.1, +2.1 ps
     - 29 of 30 mutants, IR drop 0.18%
   * - ``sabarmati_ree_1ghz_mend``
     - SIGNOFF OPEN, the M4.W.3 ``tool:`` row alone (3,892 markers)
     - +80.4, +17.6 ps
     - 27 of 30 and 20 of 20 mutants, coverage 99.34% and 99.36%, IR drop 1.76% and 1.53%
   * - ``context_slice_deep_mend``
     - SIGNOFF PASS
     - +31.6, +15.7 ps
     - 28 of 30 mutants, IR drop 0.29%
   * - ``granule_manager_deep_mend``
     - SIGNOFF PASS
     - +41.9, +7.3 ps
     - 27 of 30 mutants, IR drop 0.19%
   * - ``sabarmati_ree_deep_mend``
     - SIGNOFF OPEN, the M4.W.3 ``tool:`` row alone (3,621 markers)
     - +123.2, +16.5 ps
     - 27 of 30 and 20 of 20 mutants, coverage 99.35% and 99.38%, IR drop 1.41% and 1.46%

The own checks of both builds pass but for the slices' floorplan utilization (54.5% and 54.2%), and each fails on
its planted fault; the nested-pins check puts every M4.W.3 marker of both tops on the supply bars of memories
inside partitions; the derivative's spare checks and abstract check pass, and fail on their bad copies.
At 407b724, ``bench-deep-mend`` passes its twelve runs, ``bench-deep-mend-faults`` catches 14 of 15 planted faults
(``hold_before_advance`` unseen at the ports), and ``bench-deep-mend-on-released`` fails each of its six runs on
release 1.4's RTL as it must.

What was not run or is open
---------------------------

* The flood at the reset crowd level is a miss of the derivative as built (above); no rule was found that keeps it
  and the saturated run's victims.
* Both tops stay OPEN on the M4.W.3 ``tool:`` row, with the own nested-pins check standing in.
* The slices' floorplan utilization misses the plan's 54% (54.2% and 54.5%), with release 1.7's three synthesis
  attempts.
* The release-chain time of 352 cycles was not derived again.
* The scratch monitor of the heap is not in the tree; its figures above are named as such.
