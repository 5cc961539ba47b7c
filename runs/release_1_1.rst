Release 1.1 sign-off from clean checkouts
=========================================

Release 1.1 adds the 1 GHz grade to release 1.0 and leaves 1.0's configurations, layouts and records as they were.
Both grades were signed off from clean clones with an empty build folder and an empty home, each rebuilding every level from its sources.
The two runs shared the machine, four threads a sign-off run and two runs side by side in each.

Release 1.0 at 2b14950
----------------------

``make signoff THREADS=4`` in a clean clone of 2b14950 shows that 1.0 still builds and signs off as recorded after the grade's changes.
Between 48e9f21 and 2b14950 the grade added its own files (limits, configurations, constraints, settings, design descriptions and make rules), moved the pending list to ``tb/pending``, gave the flat timing script an optional list of failing endpoints, and gave the ECO stage a setting for its clock leaves that the release does not set.
No file under ``rtl``, ``tb`` (but the pending list) or ``tests`` changed, and no release configuration, constraint or setting.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup (SS)
     - Hold (FF)
     - IR drop
   * - ``context_slice``
     - SIGNOFF PASS
     - +51.1 ps
     - +14.9 ps
     - 0.56%
   * - ``granule_manager``
     - SIGNOFF PASS
     - +28.4 ps
     - +8.1 ps
     - 0.17%
   * - ``sabarmati_ree``
     - SIGNOFF OPEN on ``drc:rule/M4.W.3`` (``tool:`` row)
     - +116.3 ps
     - +16.6 ps
     - 1.57%
   * - ``granule_manager_eco``
     - SIGNOFF PASS
     - +29.8 ps
     - +9.5 ps
     - 0.19%
   * - ``sabarmati_ree_eco``
     - SIGNOFF OPEN on ``drc:rule/M4.W.3`` (``tool:`` row)
     - +125.1 ps
     - +16.6 ps
     - 1.58%

Sign-off's record check passed in all five runs, so every recorded figure of 1.0 came out again.
The final DEFs of both partitions, the top and the ECO's granule manager are byte for byte those of the release's build.
The project's own checks on both designs passed, 151 items and none failing, and the ECO's final netlist was proved equal to the patched RTL.
``make signoff`` ended with exit status 0 after 110 minutes.

1 GHz grade at 3954d32
----------------------

``make GRADE=1ghz signoff THREADS=4`` in a clean clone of 3954d32 built every level of the grade from its sources, the grade's ECO on its final databases and, for the abstract check, the release's views, then ran the sign-off command on the five grade configurations, the project's own checks on both grade designs, the ECO's equivalence proof and the abstract check.
The commits after a747c9a, whose layouts the recorded runs judged, change records, documents, make rules and the pending list, and no RTL, constraint, setting or design description of a level.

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

Sign-off's record check passed in all five runs, against the rows that the runs at a747c9a recorded, and the final DEFs of every level and of the ECO are byte for byte those of that build.
With the tops' ``tool:`` rows listed, both tops are OPEN on that row alone, where the recorded runs, made before the rows were listed, read FAIL on it.
The project's own checks passed on both grade designs (157 items, none failing), the nested memory pins among them (3,784 of 3,784 markers on memory supply bars in each top), and so did the check of the grade's abstracts against the release's.

The ECO's equivalence step failed in this run: its make rule named the release's ECO design description, whose patched sources a build of the grade alone does not make, and the synthesis of the reference stopped on the missing files.
The rule now names the grade's description (401b856), and ``make GRADE=1ghz eco-equivalence`` in the same clean build then proved the grade's ECO netlist equal to the patched RTL.
``make GRADE=1ghz signoff`` ended with exit status 2 for that step alone, after 104 minutes.
The whole run was not repeated after the fix.
