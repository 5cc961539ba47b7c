Release 1.5 sign-off from a clean checkout
==========================================

Release 1.5 adds the fixed count of evicted contexts on two released designs, ``compact_fix`` and ``eco_fix``, and
leaves the configurations, layouts and records of 1.0 to 1.4 as they were.
The run below started from a clean clone with an empty build folder and an empty home, rebuilding every level from
its sources, four threads a sign-off run.

Release 1.5 at ed1eb49
----------------------

``make THREADS=4 evicted-release`` in a clean clone of ed1eb49 first built the final layouts of every earlier
release by its own rules (1.0 and its ECO, the 1 GHz grade and its ECO, 1.2's base and its metal-only change, 1.3's
compact outline, 1.4's derivative), since both fixed designs start from released layouts.
It then ran ``make VARIANT=compact_fix signoff`` and ``make VARIANT=eco_fix signoff`` side by side, on cores of their
own.
Each synthesized its fixed granule manager, counted the change against the start's spares, laid it by the ECO stage
on the start's final database, finished its top again over the new views, ran the sign-off command on the fixed
granule manager beside the start's slice and then on the top, and ended with the own checks, their planted faults
and the equivalence proof.
The run ended by comparing the final DEFs of 1.0 to 1.4 with ``runs/release_defs.sha256``.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup (SS)
     - Hold (FF)
     - IR drop
   * - ``context_slice_compact``, the compact start's slice
     - SIGNOFF PASS, record check passing
     - +53.5 ps
     - +16.5 ps
     - 0.56%
   * - ``granule_manager_compact_fix``
     - SIGNOFF PASS, record check passing, frozen check and goals passing
     - +33.0 ps
     - +7.4 ps
     - 0.15%
   * - ``sabarmati_ree_compact_fix``
     - SIGNOFF OPEN on ``drc:rule/M4.W.3`` (``tool:`` row), 2,711 markers; record, levels, frozen and goals checks
       passing
     - +120.6 ps
     - +17.7 ps
     - 1.537%
   * - ``context_slice``, the ECO design's slice
     - SIGNOFF PASS, record check passing
     - +51.1 ps
     - +14.9 ps
     - 0.56%
   * - ``granule_manager_eco_fix``
     - SIGNOFF PASS, record check passing, frozen check and goals passing
     - +29.4 ps
     - +10.0 ps
     - 0.185%
   * - ``sabarmati_ree_eco_fix``
     - SIGNOFF OPEN on ``drc:rule/M4.W.3`` (``tool:`` row), 3,892 markers; record, levels, frozen and goals checks
       passing
     - +125.6 ps
     - +16.6 ps
     - 1.576%

Sign-off's record check passed in every run, so every figure recorded in ``runs/signoff.csv`` came out again.
The final DEFs of both fixed granule managers and both fixed tops are byte for byte those of the recorded build, laid
there with five threads and here with four, and each fixed top's final DEF is its start's.
For each fixed design the log holds 68 result lines ending in PASS from the own checks (scan shift, reset, SLVT
share, bench figures, clock slew, flat timing, the abstract check, the top's DEF identity and the nested pins), and 9
lines ending in FAIL, each a planted fault's expected failure following the line that names it; both equivalence
proofs end EQUIVALENT.
The closing check found all 21 final DEFs of 1.0 to 1.4 as ``runs/release_defs.sha256`` records them.
Each fixed design's start is built again on the fixed design's cores, since a stage's digest holds its cores, and once more on the default cores by that closing check; the DEFs came out the same each time.
``make evicted-release`` ended with exit status 0 after 9,029 s (150 minutes), while the clean
CI run below shared the machine for its first hour.

A first clean run, of 41e30d4, stopped short: the compact start's slice run read release 1.2's patched sources,
which its make rule did not build, and failed its design and bench checks on a missing file.
Commit ed1eb49 builds them first, and the whole run above was repeated from an empty build.
Commits after ed1eb49 touch documents and records only.

CI
--

``bash .ci/run`` in a clean clone of 41e30d4, with an empty build and an empty home, passed in 6,338 s (106
minutes) while the release runs shared the machine.
It covers release 1.5 by building each fixed design's start, its ECO stage, and sign-off's ``lock``, ``design``,
``bench`` and ``frozen`` checks of the fixed granule managers and ``lock`` and ``design`` of the fixed tops.
Commits after 41e30d4 change only the rule of the start's slice run, which CI does not use, and documents and
records.
