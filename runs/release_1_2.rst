Release 1.2 sign-off from clean checkouts
=========================================

Release 1.2 adds the base with spare cells and its metal-only change, and leaves the configurations, layouts and
records of 1.0 and 1.1 as they were.
Both runs below started from clean clones with an empty build folder and an empty home, each rebuilding every
level from its sources, four threads a sign-off run.

Release 1.2 at 5e13229
----------------------

``make VARIANT=spare THREADS=4 signoff`` in a clean clone of 5e13229 built the release's final layouts (the start of
the base's frozen checks), the base at every level, the patched RTL and bench of specification 1.2, the reference
synthesis, and the metal-only stage of the granule manager and then of the top.
It then ran the sign-off command on the two base partitions beside the changed granule manager and on both tops,
the own checks and spare checks of both designs, and the changed granule manager's equivalence proof.
A first clean run of 228d69e stopped at the sign-off runs, since no rule made the base's and the change's patched
bench copies that the configurations name; 5e13229 adds those rules, and this run started again from an empty
build.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup (SS)
     - Hold (FF)
     - IR drop
   * - ``context_slice_spare``
     - SIGNOFF PASS
     - +49.4 ps
     - +14.5 ps
     - 0.56%
   * - ``granule_manager_spare``
     - SIGNOFF PASS
     - +34.1 ps
     - +11.4 ps
     - 0.17%
   * - ``sabarmati_ree_spare``
     - SIGNOFF OPEN on ``drc:rule/M4.W.3`` (``tool:`` row), 3,784 markers
     - +73.8 ps
     - +17.0 ps
     - 1.57%
   * - ``granule_manager_metal``
     - SIGNOFF PASS; 0 cells added, removed, resized or moved, 74 nets rerouted
     - +32.4 ps
     - +11.7 ps
     - 0.17%
   * - ``sabarmati_ree_metal``
     - SIGNOFF OPEN on ``drc:rule/M4.W.3`` (``tool:`` row), 3,784 markers; 0 cells added, removed, resized or
       moved, 10 nets rerouted
     - +77.6 ps
     - +17.0 ps
     - 1.57%

Sign-off's record check passed in all five runs, so every recorded figure came out again.
The final DEFs of the three base levels and of the changed granule manager and top are byte for byte those of the
recorded build, and so are the release 1.0 final DEFs that the run built for the frozen checks.
The own checks, the spare checks and the metal-only design's own checks gave 166 lines ending in PASS and none in
FAIL, and the changed granule manager's final netlist was proved equivalent to the patched RTL.
``make VARIANT=spare signoff`` ended with exit status 0 after 71 minutes.

CI
--

``bash .ci/run`` in a clean clone of 5e13229, with an empty home, passed in 54 minutes while the machine ran the
sign-off of 1.2 beside it.

1 GHz grade at a87a8bb
----------------------

``make GRADE=1ghz signoff THREADS=4`` was run again in a clean clone of a87a8bb, since 1.1's clean run stopped at
the ECO equivalence step on a make rule that 401b856 fixed.
Between d201f16 and a87a8bb, release 1.2 added its own files, made ``VARIANT`` the name of a build variant (a grade
sets it), gave the place stages a hook for spare islands that runs only where the settings define them, and
made the own checks' file lists and faults take their design file from the variant.
After those edits the 1.0 and 1.1 final DEFs of the working build came out byte for byte as before.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup (SS)
     - Hold (FF)
     - IR drop
   * - ``context_slice_1ghz``
     - SIGNOFF PASS
     - +22.4 ps
     - +14.3 ps
     - 0.63%
   * - ``granule_manager_1ghz``
     - SIGNOFF PASS
     - +16.8 ps
     - +1.3 ps
     - 0.18%
   * - ``sabarmati_ree_1ghz``
     - SIGNOFF OPEN on ``drc:rule/M4.W.3`` (``tool:`` row), 3,784 markers
     - +86.7 ps
     - +17.4 ps
     - 1.76%
   * - ``granule_manager_1ghz_eco``
     - SIGNOFF PASS
     - +19.6 ps
     - +2.2 ps
     - 0.18%
   * - ``sabarmati_ree_1ghz_eco``
     - SIGNOFF OPEN on ``drc:rule/M4.W.3`` (``tool:`` row), 3,784 markers
     - +86.7 ps
     - +17.4 ps
     - 1.76%

Sign-off's record check passed in all five runs.
The final DEFs of the grade's three levels and of its ECO's granule manager and top are byte for byte those of
the recorded build.
The own checks of both grade designs gave 157 lines ending in PASS and none in FAIL, the abstract check passed, and
the ECO's final netlist was proved equal to the patched RTL.
``make GRADE=1ghz signoff`` ended with exit status 0 after 123 minutes, sharing the machine with the sign-off runs
of 1.2.

The commits after a87a8bb change release 1.2's own make rules, the hand-off rules (a variable for a changed top,
which 1.0 and 1.1 leave at its default) and documents.
``make -n GRADE=1ghz THREADS=4 signoff`` in that built clone printed the same 928 lines at a87a8bb and at 5e13229, so
at 5e13229 no stage of the grade would be rebuilt and every sign-off and own-check command is the same; the whole
run was not repeated at 5e13229.
