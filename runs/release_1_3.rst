Release 1.3 sign-off from a clean checkout
==========================================

Release 1.3 adds the compact outline and leaves the configurations, layouts and records of 1.0, 1.1 and 1.2 as
they were.
The run below started from a clean clone with an empty build folder and an empty home, rebuilding every level from
its sources, four threads a sign-off run.

Release 1.3 at d44c7da
----------------------

``make VARIANT=compact THREADS=4 signoff`` in a clean clone of d44c7da first built the final layouts of every
earlier release by its own rules (1.0 and its ECO, the 1 GHz grade and its ECO, 1.2's base and its metal-only
change), since the compact levels' pin-order checks start from the release's final layouts and the run ends by
comparing all of them with ``runs/release_defs.sha256``.
It then built release 1.2's patched RTL and bench copies, the three compact levels from synthesis to GDS and
views, ran the sign-off command on both partitions side by side and then on the top, and then the project's own
checks, the spare check, the abstract check against the release's top, every planted fault of those checks and
of the outline script, and the check of the earlier releases' final DEFs.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup (SS)
     - Hold (FF)
     - IR drop
   * - ``context_slice_compact``
     - SIGNOFF PASS, record check passing (22 items)
     - +53.5 ps
     - +16.5 ps
     - 0.56%
   * - ``granule_manager_compact``
     - SIGNOFF PASS, record check passing (22 items)
     - +33.9 ps
     - +6.2 ps
     - 0.15%
   * - ``sabarmati_ree_compact``
     - SIGNOFF OPEN on ``drc:rule/M4.W.3`` (``tool:`` row), 2,711 markers in 126 of 630 windows; record check
       passing (23 items), goals passing (60,469 um2, ratio 2.000), pin order as the release's
     - +120.6 ps
     - +17.7 ps
     - 1.36% (VDD), 1.54% (VSS)

Sign-off's record check passed in all three runs, so every figure recorded in ``runs/signoff.csv`` came out
again.
The compact levels' final DEFs are byte for byte those of the recorded build, and the final DEFs of 1.0, 1.1 and
1.2 (fifteen, with both ECOs and the metal-only change) are those of ``runs/release_defs.sha256``, whose record
matches the DEFs of the earlier releases' clean runs.
The log holds 116 result lines ending in PASS, from the own checks (the nested-pins check finding all 2,711
markers on memory supply bars, flat timing +53.9 ps of setup at SS and +15.2 ps of hold at FF), the spare checks,
the abstract check, the outline script's fault and the DEF check.
Its 15 lines ending in FAIL are each a planted fault's expected failure, each followed by the line that names it,
and the faults target passed.
``make VARIANT=compact signoff`` ended with exit status 0 after 4,583 s (76 minutes), while the clean CI run below
shared the machine.

CI
--

``bash .ci/run`` in a clean clone of d44c7da, with an empty home, passed in 3,595 s (60 minutes), beside the
sign-off run above.
It now also covers 1.3: sign-off's ``lock``, ``design`` and ``bench`` checks of the three compact levels, each level
through placement with ``signoff run --early``, the compact bump sources against the grid, the abstract check with
its two bad copies and the outline script's fault.
