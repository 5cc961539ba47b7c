Release 1.0 sign-off from a clean checkout
==========================================

``make signoff THREADS=4`` ran in a clean clone of commit 0372a64, with an empty build folder and an empty home, and rebuilt every level from its sources: synthesis, the layout of both partitions and the top, the partitions' views, the ECO on the frozen final databases, then the sign-off command on all five configurations, the project's own checks on both designs and the ECO's equivalence proof.
The commits after 0372a64 change documents, records, the rule of ``make handoff`` and the order of CI's ECO check; ``git diff --stat 0372a64`` lists no file under ``rtl``, ``tb``, ``constraints``, ``flow``, ``eco``, ``signoff``, ``designs``, ``tests``, ``model``, ``checks`` or ``tools``, and under ``mk`` only ``eco.mk`` and ``handoff.mk``.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup (SS)
     - Hold (FF)
     - IR drop
     - Mutants
   * - ``context_slice``
     - SIGNOFF PASS
     - +51.1 ps
     - +14.9 ps
     - 0.56%
     - 28 of 30, 17 of 20
   * - ``granule_manager``
     - SIGNOFF PASS
     - +28.4 ps
     - +8.1 ps
     - 0.17%
     - 29 of 30, 20 of 20
   * - ``sabarmati_ree``
     - SIGNOFF OPEN on ``drc:rule/M4.W.3`` (``tool:`` row), 3,892 markers
     - +116.3 ps
     - +16.6 ps
     - 1.57%
     - 28 of 30, 20 of 20
   * - ``granule_manager_eco``
     - SIGNOFF PASS
     - +29.8 ps
     - +9.5 ps
     - 0.19%
     - 29 of 30, 20 of 20
   * - ``sabarmati_ree_eco``
     - SIGNOFF FAIL on ``record`` alone at 0372a64, and OPEN on ``drc:rule/M4.W.3`` (``tool:`` row), 3,892 markers; after a pull to 55c93f0, which adds that row, the same run in the same build gives SIGNOFF OPEN on the drc row alone, with the record check passing
     - +125.1 ps
     - +16.6 ps
     - 1.58%
     - 28 of 30, 20 of 20

Every figure of the first four runs that ``runs/signoff.csv`` records equals the recorded one, and sign-off's own record check passed in each of them.
The ECO top's record check failed at 0372a64 with ``runs/signoff.csv has no row for sabarmati_ree_eco``, because that run's figures were recorded in the next commit, and its figures equal those recorded there.
The figures of the README's tables are those of these runs.

The final DEFs of both partitions, the top and the ECO's granule manager are byte for byte those of the build that made the records.
The project's own checks on both designs passed, 151 items, none failing: scan shift through every chain, four-state reset, SLVT share (1.2%, 0.1% and 2.1%, ECO granule manager 1.8%), floorplan, bench figures, clock-path slew, flat timing (frozen +49.3 ps setup at SS and +15.4 ps hold at FF, ECO +33.5 and +15.2 ps), the nested memory pins (3,892 of 3,892 markers on memory supply bars), the ECO's abstract (outline and all 575 pins unchanged) and the ECO top's DEF against the frozen one.
The ECO's final netlist was proved equal to the patched RTL.
``make signoff`` ended with exit status 2 for the ECO top's record check alone, after 113 minutes on four threads a run, two runs side by side.
The ECO top's run was then repeated alone, ``make eco-signoff-sabarmati_ree`` in the same clean build after a pull to 55c93f0, whose changes since 0372a64 are records, documents and the two make rules named above: SIGNOFF OPEN on ``drc:rule/M4.W.3`` alone, 30 checks passing, the record check among them.
