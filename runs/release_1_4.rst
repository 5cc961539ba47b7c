Release 1.4 sign-off from a clean checkout
==========================================

Release 1.4 adds the deep-context derivative and leaves the configurations, layouts and records of 1.0 to 1.3 as
they were.
The run below started from a clean clone with an empty build folder and an empty home, rebuilding every level from
its sources, four threads a sign-off run.

Release 1.4 at 78607ed
----------------------

``make VARIANT=deep THREADS=4 signoff`` in a clean clone of 78607ed first built release 1.2's patched copies
and the derivative's source (``deep/`` laid over them), the three deep levels from synthesis to GDS and views, and
the final layouts of every earlier release by its own rules (1.0 and its ECO, the 1 GHz grade and its ECO, 1.2's
base and its metal-only change, 1.3's compact outline), since the deep top's pin-order check starts from the
release's final layout and the run ends by comparing all of them with ``runs/release_defs.sha256``.
It then ran the sign-off command on both partitions side by side and then on the top, and then the project's own
checks, the spare check, the abstract check against the release's top, every planted fault of those checks, and the
check of the earlier releases' final DEFs.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup (SS)
     - Hold (FF)
     - IR drop
   * - ``context_slice_deep``
     - SIGNOFF PASS, record check passing (24 items)
     - +28.9 ps
     - +17.0 ps
     - 0.29%
   * - ``granule_manager_deep``
     - SIGNOFF PASS, record check passing (24 items)
     - +23.8 ps
     - +9.1 ps
     - 0.18%
   * - ``sabarmati_ree_deep``
     - SIGNOFF OPEN on ``drc:rule/M4.W.3`` (``tool:`` row), 3,621 markers; record check passing (25 items), goals
       passing (``bench_slice_contexts`` 511, ratio 2.000), pin order as the release's
     - +100.7 ps
     - +18.4 ps
     - 1.41% (VDD), 1.46% (VSS)

Sign-off's record check passed in all three runs, so every figure recorded in ``runs/signoff.csv`` came out
again.
The deep levels' final DEFs are byte for byte those of the recorded build, and the final DEFs of 1.0 to 1.3
(eighteen, with both ECOs, the metal-only change and the compact outline) are those of ``runs/release_defs.sha256``,
although the shared layout scripts gained the derivative's settings, each off for the earlier releases.
The log holds 117 result lines ending in PASS, from the own checks (the nested-pins check finding all 3,621 markers
on memory supply bars, flat timing +38.4 ps of setup at SS and +16.3 ps of hold at FF), the spare checks, the
abstract check and the DEF check.
Its 15 lines ending in FAIL are each a planted fault's expected failure, each following the line that names it,
and the faults target passed.
``make VARIANT=deep signoff`` ended with exit status 0 after 6,879 s (115 minutes), while the clean CI run below
shared the machine.
Commits after 78607ed touch documents and records only.

CI
--

``bash .ci/run``'s command (``make ci THREADS=4``, with each level's layout pinned to cores apart from the sign-off
run's) in a clean clone of 90f2f94, with an empty home, passed in 5,421 s (90 minutes), beside the sign-off run
above.
It now also covers 1.4: the reference model's checks of the derivative's programs, sign-off's ``lock``, ``design``
and ``bench`` checks of the three deep levels with ``mutants`` and ``coverage`` at the deep top, the check that the
design files list the build's sources, each level through placement with ``signoff run --early``, and the deep
bump sources against the grid.
The deep part took about 30 of the 90 minutes; CI stays under its 180-minute limit and over its 20-minute aim.
