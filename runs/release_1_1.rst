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
