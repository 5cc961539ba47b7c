Runs
====

Each row is one run of a level's flow or of its checks, at the commit named.
Slack is at the slow corner for setup and at the fast corner for hold, in ps, from the flow's own timing unless the row says sign-off.
Placement rows use ideal clocks, and later rows propagated clocks with extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Record
   * - 4613a8c
     - context_slice
     - placement
     - +103.4
     - 0
     - not run
     - not run
     - not run
     - core 89.37 x 62.64 um
     - `Trial placement <trial_placement.rst>`_
   * - 4613a8c
     - granule_manager
     - placement
     - +87.1
     - 0
     - not run
     - not run
     - not run
     - core 124.36 x 73.17 um
     - `Trial placement <trial_placement.rst>`_
   * - 4613a8c
     - sabarmati_ree
     - placement
     - +98.8
     - 0
     - +26.9
     - not run
     - not run
     - 362.88 x 181.44 um L
     - `Trial placement <trial_placement.rst>`_
   * - 9ea45e9
     - sabarmati_ree
     - testbench, 10 runs
     - 
     - 
     - 
     - 
     - 
     - 
     - `First testbench run <first_bench.rst>`_
   * - 4c28914
     - context_slice
     - routed, GDS, whole sign-off
     - +28.7 (sign-off)
     - 0
     - +16.2 (sign-off)
     - 966 to 4 tracks
     - 0 router, 0 judged by sign-off
     - cells 2,921 um2 of hold buffers
     - `First back end <first_back_end.rst>`_
   * - 4c28914
     - granule_manager
     - routed, GDS, partial sign-off
     - +50.7 (sign-off)
     - 0
     - +5.9 (sign-off)
     - 2,151 to 1 track
     - 0 router
     - 
     - `First back end <first_back_end.rst>`_
   * - 57f3c15
     - context_slice
     - routed, GDS
     - +49.8
     - 0
     - +11.9
     - 44 to 3 tracks
     - 0 router
     - placed 3,693 um2 at 65%
     - `Macro spacing <macro_spacing.rst>`_
   * - 57f3c15
     - granule_manager
     - routed, GDS
     - +41.8
     - 0
     - +11.2
     - 11 to 2 tracks
     - 0 router
     - placed 5,701 um2 at 63%
     - `Macro spacing <macro_spacing.rst>`_
   * - 9c54fde
     - sabarmati_ree
     - placement
     - +56.8
     - 0
     - 
     - 
     - 
     - 53,259 um2 core, 68.5% with partitions
     - 
   * - 175e27f
     - sabarmati_ree
     - routed, GDS
     - +110
     - 0
     - +13.9
     - 
     - 148 router markers at the notch pins
     - L 367.2 x 183.6 um
     - 
   * - cffe782
     - context_slice
     - routed, GDS, whole sign-off run: SIGNOFF PASS
     - +31.1 (sign-off)
     - 0
     - +14.4 (sign-off)
     - 
     - 0 router, 0 deck
     - core 5,687 um2
     - `Power grid <power_grid.rst>`_
   * - cffe782
     - granule_manager
     - routed, GDS, whole sign-off run: FAIL on mutants
     - +41.8 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 
     - 0 router, 0 deck
     - core 3,499 um2 of rows
     - `Power grid <power_grid.rst>`_
   * - 1cd0bb3
     - sabarmati_ree
     - routed, GDS, whole sign-off run: FAIL on drc and levels, mutants open
     - +119.6 (sign-off)
     - 0
     - +13.3 (sign-off)
     - 
     - 3,835 deck markers
     - L 367.2 x 183.6 um
     - `First top sign-off <top_signoff.rst>`_
   * - 74c573c
     - context_slice
     - routed, GDS, whole sign-off run: SIGNOFF PASS
     - +31.1 (sign-off)
     - 0
     - +14.4 (sign-off)
     - 
     - 0 router, 0 deck
     - core 5,687 um2
     - `Power grid <power_grid.rst>`_, ``signoff/context_slice.txt``
   * - 74c573c
     - granule_manager
     - routed, GDS, whole sign-off run: SIGNOFF OPEN on mutants
     - +47.9 (sign-off)
     - 0
     - +5.0 (sign-off)
     - 
     - 0 router, 0 deck
     - core 3,499 um2 of rows
     - `Surviving mutants <mutants.rst>`_, ``signoff/granule_manager.txt``
   * - 74c573c
     - sabarmati_ree
     - routed, GDS, whole sign-off run: SIGNOFF OPEN on drc (tool row) and levels
     - +105.1 (sign-off)
     - 0
     - +15.6 (sign-off)
     - 
     - 3,778 deck markers, all on nested memory pins
     - L 367.2 x 183.6 um
     - `First top sign-off <top_signoff.rst>`_, ``signoff/sabarmati_ree.txt``
   * - 82413a7
     - granule_manager
     - sign-off's lock, design, bench and mutant checks: all pass, 29 of 30 and 20 of 20 mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - `Surviving mutants <mutants.rst>`_
   * - 1bee942
     - all three
     - sign-off lock, design and bench checks: PASS
     - 
     - 
     - 
     - 
     - 
     - 
     - `Testbench checks on hand-made faults <testbench_faults.rst>`_
   * - 33f3e0f
     - sabarmati_ree
     - routed, GDS
     - +142.7
     - 0
     - +14.8
     - 
     - 0 router markers, 148 before
     - L 367.2 x 183.6 um
     - `Notch pins <notch_pins.rst>`_
   * - 2d1a94d
     - sabarmati_ree
     - routed, GDS, hand-off views, partial sign-off runs: placement, routing, lvs, slack, clocks and electrical pass, drc open on the tool row
     - +149.0 (sign-off)
     - 0
     - +14.4 (sign-off)
     - 
     - 0 router, 3,784 deck markers, all on nested memory pins
     - L 367.2 x 183.6 um
     - `Hand-off views <handoff_views.rst>`_
   * - 826aef5
     - context_slice
     - routed, GDS, whole sign-off run: SIGNOFF PASS
     - +51.1 (sign-off)
     - 0
     - +14.9 (sign-off)
     - 
     - 0 router, 0 deck markers
     - 94.34 x 67.50 um
     - `Closure of the frozen design <closure.rst>`_, ``signoff/context_slice.txt``
   * - 826aef5
     - granule_manager
     - routed, GDS, whole sign-off run: SIGNOFF PASS, 29 of 30 and 20 of 20 mutants
     - +28.4 (sign-off)
     - 0
     - +8.1 (sign-off)
     - 
     - 0 router, 0 deck markers
     - 131.38 x 75.87 um
     - `Closure of the frozen design <closure.rst>`_, ``signoff/granule_manager.txt``
   * - 826aef5
     - sabarmati_ree
     - routed, GDS, whole sign-off run: SIGNOFF OPEN on the drc tool row alone, levels passing; drc with two further draws
     - +116.3 (sign-off)
     - 0
     - +16.6 (sign-off)
     - 
     - 0 router; 3,892, 4,017 and 3,556 deck markers in three draws, all M4.W.3 on nested memory pins
     - L 367.2 x 183.6 um
     - `Closure of the frozen design <closure.rst>`_, ``signoff/sabarmati_ree.txt``
   * - 0372a64
     - granule_manager, ECO
     - ECO stage on the frozen routed database, whole sign-off run: SIGNOFF PASS, 593 cells added, 0 frozen cells moved or resized
     - +29.8 (sign-off)
     - 0
     - +9.5 (sign-off)
     - 
     - 0 router, 0 deck markers
     - 131.38 x 75.87 um, unchanged
     - `Per-source ceiling ECO <eco.rst>`_, ``signoff/granule_manager_eco.txt``
   * - 0372a64
     - sabarmati_ree, ECO
     - the frozen top over the ECO's granule manager, whole sign-off run: SIGNOFF OPEN on the drc tool row alone
     - +125.1 (sign-off)
     - 0
     - +16.6 (sign-off)
     - 
     - 0 router; 3,892 deck markers, all M4.W.3 on nested memory pins
     - L 367.2 x 183.6 um, unchanged
     - `Per-source ceiling ECO <eco.rst>`_, ``signoff/sabarmati_ree_eco.txt``
   * - 0372a64
     - all five configurations
     - clean checkout, ``make signoff``: every level rebuilt, partitions and ECO granule manager SIGNOFF PASS, both tops OPEN on the drc tool row, own checks and ECO equivalence passing; the ECO top's record check failed for want of its row, committed next
     - as recorded
     - 0
     - as recorded
     - 
     - final DEFs byte for byte as recorded
     - unchanged
     - `Release 1.0 sign-off from a clean checkout <release.rst>`_
   * - 826aef5 (timed at 1b2ec5c)
     - all levels, flat
     - the release's final databases timed at 1.0 ns with the 1 GHz grade's constraints (baseline)
     - -54.4, -58.4, +7.9 (sign-off timing); -70.7 flat
     - -10.86 ns, -0.74 ns, 0
     - +14.9, +8.1, +16.6
     - 
     - 
     - unchanged
     - `1 GHz speed grade <speed_grade.rst>`_, ``runs/speed_grade_baseline.txt``
   * - a747c9a
     - context_slice, 1 GHz
     - routed, GDS, whole sign-off run: SIGNOFF PASS
     - +22.4 (sign-off)
     - 0
     - +14.3 (sign-off)
     - 
     - 0 router, 0 deck markers
     - 94.34 x 67.50 um, unchanged
     - `1 GHz speed grade <speed_grade.rst>`_, ``signoff/context_slice_1ghz.txt``
   * - a747c9a
     - granule_manager, 1 GHz
     - routed, GDS, whole sign-off run: SIGNOFF PASS
     - +16.8 (sign-off)
     - 0
     - +1.3 (sign-off)
     - 
     - 0 router, 0 deck markers
     - 131.38 x 75.87 um, unchanged
     - `1 GHz speed grade <speed_grade.rst>`_, ``signoff/granule_manager_1ghz.txt``
   * - a747c9a
     - granule_manager, 1 GHz ECO
     - ECO stage on the grade's routed database, whole sign-off run: SIGNOFF PASS, 512 cells added, 0 frozen cells moved or resized
     - +19.6 (sign-off)
     - 0
     - +2.2 (sign-off)
     - 
     - 0 router, 0 deck markers
     - 131.38 x 75.87 um, unchanged
     - `1 GHz speed grade <speed_grade.rst>`_, ``signoff/granule_manager_1ghz_eco.txt``
   * - a747c9a
     - sabarmati_ree, 1 GHz and its ECO
     - routed, GDS, whole sign-off runs: DRC rule M4.W.3 alone fails, before its tool rows were listed
     - +86.7 (sign-off)
     - 0
     - +17.4 (sign-off)
     - 
     - 0 router; 3,784 deck markers, all M4.W.3 on nested memory pins
     - L 367.2 x 183.6 um, unchanged
     - `1 GHz speed grade <speed_grade.rst>`_, ``signoff/sabarmati_ree_1ghz.txt``, ``signoff/sabarmati_ree_1ghz_eco.txt``
   * - 2b14950
     - all five configurations of 1.0
     - clean checkout, ``make signoff``: partitions and ECO granule manager SIGNOFF PASS, both tops OPEN on the drc tool row, own checks and ECO equivalence passing, exit 0
     - as recorded
     - 0
     - as recorded
     - 
     - final DEFs byte for byte as recorded
     - unchanged
     - `Release 1.1 sign-off from clean checkouts <release_1_1.rst>`_
   * - 3954d32
     - all five configurations of the 1 GHz grade
     - clean checkout, ``make GRADE=1ghz signoff``: partitions and ECO granule manager SIGNOFF PASS, both tops OPEN on the drc tool rows, own checks and abstract check passing; the ECO equivalence step failed on a make rule, fixed in 401b856 and passing in the same build
     - as recorded
     - 0
     - as recorded
     - 
     - final DEFs byte for byte as recorded
     - unchanged
     - `Release 1.1 sign-off from clean checkouts <release_1_1.rst>`_
   * - 1e1c0eb
     - context_slice, 1.2 base
     - routed with 29 spare islands, GDS, whole sign-off run: SIGNOFF PASS
     - +49.4 (sign-off)
     - 0
     - +14.5 (sign-off)
     - 
     - 0 router, 0 deck markers
     - 94.34 x 67.50 um, pins and outline as 1.0's
     - `Spare cells and the metal-only change <spares.rst>`_, ``signoff/context_slice_spare.txt``
   * - 1e1c0eb
     - granule_manager, 1.2 base
     - routed with 18 spare islands, GDS, whole sign-off run: SIGNOFF PASS
     - +34.1 (sign-off)
     - 0
     - +11.4 (sign-off)
     - 
     - 0 router, 0 deck markers
     - 131.38 x 75.87 um, pins and outline as 1.0's
     - `Spare cells and the metal-only change <spares.rst>`_, ``signoff/granule_manager_spare.txt``
   * - 1e1c0eb
     - granule_manager, 1.2 metal-only change
     - metal-only stage on the base's routed database, whole sign-off run: SIGNOFF PASS, 0 cells added, removed, resized or moved, 74 nets rerouted
     - +32.4 (sign-off)
     - 0
     - +11.7 (sign-off)
     - 
     - 0 router, 0 deck markers
     - unchanged, base layers kept
     - `Spare cells and the metal-only change <spares.rst>`_, ``signoff/granule_manager_metal.txt``
   * - cfa6c56
     - sabarmati_ree, 1.2 base
     - routed with 18 spare islands, GDS, whole sign-off run: DRC rule M4.W.3 alone fails, before its tool row was listed
     - +73.8 (sign-off)
     - 0
     - +17.0 (sign-off)
     - 
     - 0 router; 3,784 deck markers, all M4.W.3 on nested memory pins
     - L 367.2 x 183.6 um, pins and pin order as 1.0's
     - `Spare cells and the metal-only change <spares.rst>`_, ``signoff/sabarmati_ree_spare.txt``
   * - cfa6c56
     - sabarmati_ree, 1.2 metal-only change
     - metal-only stage on the base top over the changed granule manager, whole sign-off run: DRC rule M4.W.3 alone fails, before its tool row was listed; 0 cells added, removed, resized or moved, 10 nets rerouted
     - +77.6 (sign-off)
     - 0
     - +17.0 (sign-off)
     - 
     - 0 router; 3,784 deck markers, all M4.W.3 on nested memory pins
     - unchanged, base layers kept
     - `Spare cells and the metal-only change <spares.rst>`_, ``signoff/sabarmati_ree_metal.txt``
   * - 5e13229
     - all five configurations of 1.2
     - clean checkout, ``make VARIANT=spare signoff``: base partitions and changed granule manager SIGNOFF PASS, both tops OPEN on the drc tool rows, own and spare checks and the change's equivalence passing, exit 0
     - as recorded
     - 0
     - as recorded
     - 
     - final DEFs byte for byte as recorded, 1.0's too
     - unchanged
     - `Release 1.2 sign-off from clean checkouts <release_1_2.rst>`_
   * - a87a8bb
     - all five configurations of the 1 GHz grade
     - clean checkout, ``make GRADE=1ghz signoff``: partitions and ECO granule manager SIGNOFF PASS, both tops OPEN on the drc tool rows, own checks, abstract check and ECO equivalence passing, exit 0
     - as recorded
     - 0
     - as recorded
     - 
     - final DEFs byte for byte as recorded
     - unchanged
     - `Release 1.2 sign-off from clean checkouts <release_1_2.rst>`_
   * - 52c1416
     - sabarmati_ree, compact, two shapes beside the 1.2 base
     - placement and global route of the shape without an ingress column and of the 6.48 um column with narrower slices
     - +93.4 and +90.2 at placement; +94.3 and +72.4 at global route
     - 0
     - +20.1 (after the tree)
     - 1 and 4 edges over the adjusted capacity, with free tracks
     - not run
     - L 347.76 x 173.88 um, spine 34.91 and 31.10 um
     - `Compact outline <compact.rst>`_, section "Attempts"
   * - 52c1416
     - context_slice, compact
     - routed with 29 spare islands, GDS, whole sign-off run: SIGNOFF PASS (recorded again at 033424c with every figure the same)
     - +53.5 (sign-off)
     - 0
     - +16.5 (sign-off)
     - 
     - 0 router, 0 deck markers
     - 93.96 x 67.23 um, sized at 54%
     - `Compact outline <compact.rst>`_, ``signoff/context_slice_compact.txt``
   * - 52c1416
     - granule_manager, compact
     - routed with 18 spare islands, GDS, whole sign-off run: SIGNOFF PASS (recorded again at 033424c with every figure the same)
     - +33.9 (sign-off)
     - 0
     - +6.2 (sign-off)
     - 
     - 0 router, 0 deck markers
     - 131.38 x 75.87 um, sized at 54%
     - `Compact outline <compact.rst>`_, ``signoff/granule_manager_compact.txt``
   * - 52c1416
     - sabarmati_ree, compact, release's grid
     - routed, GDS, whole sign-off run: IR drop on VSS 2.14% and M4.W.3 fail
     - +107.3 (sign-off)
     - 0
     - +18.7 (sign-off)
     - 
     - 0 router; 2,942 deck markers, all M4.W.3
     - L 347.76 x 173.88 um, 60,469 um2
     - `Compact outline <compact.rst>`_, section "Power grid"
   * - 94f4e9b
     - sabarmati_ree, compact, 0.49 um mesh
     - routed, GDS, whole sign-off run: M4.W.3 alone fails; 1,537 markers of M8 and M9 spacing rules that sign-off does not judge
     - +107.7 (sign-off)
     - 0
     - +18.9 (sign-off)
     - 
     - 0 router; 2,711 M4.W.3
     - unchanged
     - `Compact outline <compact.rst>`_, section "Power grid"
   * - 6965840
     - sabarmati_ree, compact, M7 of 0.76 um
     - routed, GDS, whole sign-off run: M7.W.2 (266 markers) and M4.W.3 fail
     - +118.0 (sign-off)
     - 0
     - +17.1 (sign-off)
     - 
     - 0 router; 266 M7.W.2, 2,711 M4.W.3
     - unchanged
     - `Compact outline <compact.rst>`_, section "Power grid"
   * - 033424c
     - sabarmati_ree, compact
     - routed, GDS, whole sign-off run: SIGNOFF OPEN on the M4.W.3 tool row alone
     - +120.6 (sign-off)
     - 0
     - +17.7 (sign-off)
     - 
     - 0 router; 2,711 deck markers, all M4.W.3 on nested memory pins
     - L 347.76 x 173.88 um, 60,469 um2, ratio 2.000, pin order as 1.0's
     - `Compact outline <compact.rst>`_, ``signoff/sabarmati_ree_compact.txt``
   * - d44c7da
     - all three compact levels
     - clean checkout, ``make VARIANT=compact signoff``: partitions SIGNOFF PASS, top OPEN on the drc tool row, record checks, own, spare and abstract checks and every planted fault passing, exit 0
     - as recorded
     - 0
     - as recorded
     - 
     - compact final DEFs byte for byte as recorded; 1.0, 1.1 and 1.2 final DEFs as recorded
     - unchanged
     - `Release 1.3 sign-off from a clean checkout <release_1_3.rst>`_
   * - 95c7fdd
     - all three deep levels
     - synthesis, placement and trial route with the clock at 1.12 ns
     - +37.4, +64.7, +100.9 at placement; slice +30.0, granule manager +31.5 routed
     - 0
     - +17.7, +7.8 (routed partitions)
     - 0 gcells over capacity; 8,487 tracks of first-route overflow at the top
     - 0 router in the partitions, 2 at the top
     - slice 117.45 x 81.0 um, granule manager 131.38 x 75.87 um, L 394.20 x 197.10 um
     - `Deep-context derivative <deep.rst>`_, section "Trial layout"
   * - 105fffe
     - sabarmati_ree, deep
     - routed: 2 router violations left, final stage stopped in extraction (RCX-0577)
     - +85.1
     - 0
     - +19.7
     - 
     - 2 M6 shorts at the granule manager's lane pins, 5 M8 spacing faults under the notch
     - unchanged
     - `Deep-context derivative <deep.rst>`_, section "Layout and closure"
   * - 7c4f9a7
     - context_slice, deep
     - routed with 42 spare islands, GDS, whole sign-off run: SIGNOFF PASS, recorded
     - +28.9 (sign-off)
     - 0
     - +17.0 (sign-off)
     - 
     - 0 router, 0 deck markers
     - 117.45 x 81.0 um, sized at 54%
     - `Deep-context derivative <deep.rst>`_, ``signoff/context_slice_deep.txt``
   * - 7c4f9a7
     - granule_manager, deep
     - routed with 18 spare islands, GDS, whole sign-off run: SIGNOFF PASS, recorded
     - +23.8 (sign-off)
     - 0
     - +9.1 (sign-off)
     - 
     - 0 router, 0 deck markers
     - 131.38 x 75.87 um, sized at 54%
     - `Deep-context derivative <deep.rst>`_, ``signoff/granule_manager_deep.txt``
   * - a840f3f
     - sabarmati_ree, deep
     - routed, GDS, whole sign-off run: SIGNOFF OPEN on the M4.W.3 tool row alone, recorded
     - +100.7 (sign-off)
     - 0
     - +18.4 (sign-off)
     - 
     - 0 router; 3,621 deck markers, all M4.W.3 on nested memory pins
     - L 394.20 x 197.10 um, 77,697 um2, ratio 2.000, pin order as 1.0's
     - `Deep-context derivative <deep.rst>`_, ``signoff/sabarmati_ree_deep.txt``
   * - 78607ed
     - all three deep levels
     - clean checkout, ``make VARIANT=deep signoff``: partitions SIGNOFF PASS, top OPEN on the drc tool row, record checks, own, spare and abstract checks and every planted fault passing, exit 0
     - as recorded
     - 0
     - as recorded
     - 
     - deep final DEFs byte for byte as recorded; 1.0 to 1.3 final DEFs as recorded
     - unchanged
     - `Release 1.4 sign-off from a clean checkout <release_1_4.rst>`_
   * - 5eb0a61
     - granule_manager, compact_fix
     - ECO stage on release 1.3's final database (343 cells added, 150 swept, none of the start moved), GDS, whole sign-off run: SIGNOFF PASS, recorded
     - +33.0 (sign-off)
     - 0
     - +7.4 (sign-off)
     - 
     - 0 router, 0 deck markers
     - the compact's outline and pins, unchanged
     - `Count of evicted contexts <evicted.rst>`_, ``signoff/granule_manager_compact_fix.txt``
   * - 5eb0a61
     - sabarmati_ree, compact_fix
     - release 1.3's routed top finished over the fixed granule manager, whole sign-off run: SIGNOFF OPEN on the M4.W.3 tool row alone, recorded
     - +120.6 (sign-off)
     - 0
     - +17.7 (sign-off)
     - 
     - 0 router; 2,711 deck markers, all M4.W.3 on nested memory pins; final DEF equal to 1.3's
     - unchanged
     - `Count of evicted contexts <evicted.rst>`_, ``signoff/sabarmati_ree_compact_fix.txt``
   * - 5eb0a61
     - granule_manager, eco_fix
     - ECO stage on the ECO design's final database (341 cells added, 141 swept, none of the start moved), GDS, whole sign-off run: SIGNOFF PASS, recorded
     - +29.4 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 
     - 0 router, 0 deck markers
     - the release's outline and pins, unchanged
     - `Count of evicted contexts <evicted.rst>`_, ``signoff/granule_manager_eco_fix.txt``
   * - 5eb0a61
     - sabarmati_ree, eco_fix
     - the ECO design's routed top finished over the fixed granule manager, whole sign-off run: SIGNOFF OPEN on the M4.W.3 tool row alone, recorded
     - +125.6 (sign-off)
     - 0
     - +16.6 (sign-off)
     - 
     - 0 router; 3,892 deck markers, all M4.W.3 on nested memory pins; final DEF equal to the ECO top's
     - unchanged
     - `Count of evicted contexts <evicted.rst>`_, ``signoff/sabarmati_ree_eco_fix.txt``
   * - ed1eb49
     - every level of both fixed designs
     - clean checkout, ``make evicted-release``: both fixed granule managers SIGNOFF PASS, both fixed tops OPEN on the drc tool row, both starts' slices PASS, record checks, own checks and every planted fault passing, equivalence proved, exit 0
     - as recorded
     - 0
     - as recorded
     - 
     - fixed final DEFs byte for byte as recorded; 1.0 to 1.4 final DEFs as recorded
     - unchanged
     - `Release 1.5 sign-off from a clean checkout <release_1_5.rst>`_
   * - fe201bb
     - context_slice, eco_mend
     - every stage from the mended RTL, GDS, whole sign-off run: SIGNOFF PASS, recorded
     - +44.7 (sign-off)
     - 0
     - +17.6 (sign-off)
     - 
     - 0 router, 0 deck markers
     - the release's outline and pins, held by the frozen check
     - `Mended eviction path <mend.rst>`_, ``signoff/context_slice_eco_mend_1_6.txt``
   * - fe201bb
     - granule_manager, eco_mend
     - every stage from the mended RTL, GDS, whole sign-off run: SIGNOFF PASS, recorded
     - +21.5 (sign-off)
     - 0
     - +12.8 (sign-off)
     - 
     - 0 router, 0 deck markers
     - the release's outline and pins, held by the frozen check; 54.7% at the floorplan
     - `Mended eviction path <mend.rst>`_, ``signoff/granule_manager_eco_mend_1_6.txt``
   * - fe201bb
     - sabarmati_ree, eco_mend
     - every stage over the mended partitions' views, merged GDS, whole sign-off run: SIGNOFF FAIL on mutants (25 of 30), OPEN on the M4.W.3 tool row, recorded
     - +138.3 (sign-off)
     - 0
     - +19.0 (sign-off)
     - 
     - 0 router; 3,784 deck markers, all M4.W.3 on nested memory pins
     - the release's outline, pins and pin order, held by the frozen check
     - `Mended eviction path <mend.rst>`_, ``signoff/sabarmati_ree_eco_mend_1_6.txt``
   * - fe201bb
     - context_slice, compact_mend
     - every stage from the mended RTL, GDS, whole sign-off run: SIGNOFF PASS, recorded
     - +48.3 (sign-off)
     - 0
     - +11.8 (sign-off)
     - 
     - 0 router, 0 deck markers
     - the compact slice's, from the same settings
     - `Mended eviction path <mend.rst>`_, ``signoff/context_slice_compact_mend_1_6.txt``
   * - fe201bb
     - granule_manager, compact_mend
     - every stage from the mended RTL, GDS, whole sign-off run: SIGNOFF PASS, recorded
     - +38.1 (sign-off)
     - 0
     - +5.9 (sign-off)
     - 
     - 0 router, 0 deck markers
     - the compact granule manager's, from the same settings
     - `Mended eviction path <mend.rst>`_, ``signoff/granule_manager_compact_mend_1_6.txt``
   * - fe201bb
     - sabarmati_ree, compact_mend
     - every stage over the mended partitions' views, merged GDS, whole sign-off run: SIGNOFF FAIL on mutants (25 of 30), OPEN on the M4.W.3 tool row, recorded
     - +101.7 (sign-off)
     - 0
     - +15.7 (sign-off)
     - 
     - 0 router; 2,933 deck markers, all M4.W.3 on nested memory pins
     - the compact outline; pin order held to the release's
     - `Mended eviction path <mend.rst>`_, ``signoff/sabarmati_ree_compact_mend_1_6.txt``
   * - a9d28de
     - context_slice, eco_mend
     - every stage from the mended RTL, GDS, whole sign-off run (second): SIGNOFF PASS, recorded
     - +35.2 (sign-off)
     - 0
     - +17.6 (sign-off)
     - 
     - 0 router, 0 deck markers
     - the release's outline and pins, held by the frozen check
     - `Mended designs, release 1.7 <mend_1_7.rst>`_, ``signoff/context_slice_eco_mend.txt``
   * - a9d28de
     - granule_manager, eco_mend
     - every stage from the mended RTL without the held read, GDS, whole sign-off run (second): SIGNOFF PASS, recorded
     - +55.4 (sign-off)
     - 0
     - +5.5 (sign-off)
     - 
     - 0 router, 0 deck markers
     - the release's outline and pins, 53.6% at the floorplan
     - `Mended designs, release 1.7 <mend_1_7.rst>`_, ``signoff/granule_manager_eco_mend.txt``
   * - a9d28de
     - context_slice, compact_mend
     - every stage from the mended RTL, GDS, whole sign-off run: SIGNOFF PASS, recorded
     - +27.9 (sign-off)
     - 0
     - +17.1 (sign-off)
     - 
     - 0 router, 0 deck markers
     - the compact slice's outline
     - `Mended designs, release 1.7 <mend_1_7.rst>`_, ``signoff/context_slice_compact_mend.txt``
   * - a9d28de
     - granule_manager, compact_mend
     - every stage from the mended RTL without the held read, GDS, whole sign-off run: SIGNOFF PASS, recorded
     - +27.8 (sign-off)
     - 0
     - +7.8 (sign-off)
     - 
     - 0 router, 0 deck markers
     - the compact granule manager's, 53.7% at the floorplan
     - `Mended designs, release 1.7 <mend_1_7.rst>`_, ``signoff/granule_manager_compact_mend.txt``
   * - a9d28de
     - sabarmati_ree, compact_mend
     - every stage over the mended partitions' views, merged GDS, whole sign-off run (second): SIGNOFF OPEN on the M4.W.3 tool row, 27 of 30 mutants, recorded
     - +128.4 (sign-off)
     - 0
     - +16.7 (sign-off)
     - 
     - 0 router; 2,689 deck markers, all M4.W.3 on nested memory pins
     - the compact outline; pin order held to the release's
     - `Mended designs, release 1.7 <mend_1_7.rst>`_, ``signoff/sabarmati_ree_compact_mend.txt``
   * - 2a77356
     - granule_manager, deep_mend
     - every stage from the mended derivative's RTL, GDS, whole sign-off run: SIGNOFF PASS, recorded
     - +41.9 (sign-off)
     - 0
     - +7.3 (sign-off)
     - 
     - 0 router, 0 deck markers
     - the derivative's outline and pins, 53.4% at the floorplan
     - `Mended designs, release 1.7 <mend_1_7.rst>`_, ``signoff/granule_manager_deep_mend_1_7.txt``
   * - a9d28de
     - sabarmati_ree, eco_mend
     - every stage over the mended partitions' views, merged GDS, whole sign-off run (second): SIGNOFF OPEN on the M4.W.3 tool row, 27 of 30 mutants, recorded
     - +145.6 (sign-off)
     - 0
     - +13.1 (sign-off)
     - 
     - 0 router; 3,778 deck markers, all M4.W.3 on nested memory pins
     - the release's outline and pins, held by the frozen check
     - `Mended designs, release 1.7 <mend_1_7.rst>`_, ``signoff/sabarmati_ree_eco_mend.txt``
   * - 75da876
     - context_slice, 1ghz_mend
     - the grade's layout of eco_mend's source, whole sign-off run: SIGNOFF PASS, recorded
     - +37.4 (sign-off)
     - 0
     - +8.5 (sign-off)
     - 
     - 0 router, 0 deck markers
     - the grade's outline and pins; 54.5% at the floorplan
     - `Mended derivative and grade, release 1.8 <mend_1_8.rst>`_, ``signoff/context_slice_1ghz_mend.txt``
   * - 75da876
     - granule_manager, 1ghz_mend
     - the grade's layout of eco_mend's source, whole sign-off run: SIGNOFF PASS, recorded
     - +26.1 (sign-off)
     - 0
     - +2.1 (sign-off)
     - 
     - 0 router, 0 deck markers
     - the grade's outline and pins, 53.7% at the floorplan
     - `Mended derivative and grade, release 1.8 <mend_1_8.rst>`_, ``signoff/granule_manager_1ghz_mend.txt``
   * - 75da876
     - sabarmati_ree, 1ghz_mend
     - the grade's top over its mended partitions, merged GDS, whole sign-off run: SIGNOFF OPEN on the M4.W.3 tool row, 27 of 30 mutants, recorded
     - +80.4 (sign-off)
     - 0
     - +17.6 (sign-off)
     - 
     - 0 router; 3,892 deck markers, all M4.W.3 on nested memory pins
     - the grade's outline and pins, held by the grade's pins check
     - `Mended derivative and grade, release 1.8 <mend_1_8.rst>`_, ``signoff/sabarmati_ree_1ghz_mend.txt``
   * - 35f281c
     - context_slice, deep_mend
     - every stage from the derivative's RTL with the heap's turn rule of 1.8, GDS, whole sign-off run: SIGNOFF PASS, recorded
     - +31.6 (sign-off)
     - 0
     - +15.7 (sign-off)
     - 
     - 0 router, 0 deck markers
     - the derivative's outline and pins; 54.2% at the floorplan
     - `Mended derivative and grade, release 1.8 <mend_1_8.rst>`_, the excerpt of 407b724's run, the same
   * - 35f281c
     - granule_manager, deep_mend
     - the layout of 2a77356 (unchanged inputs), whole sign-off run: SIGNOFF PASS, recorded
     - +41.9 (sign-off)
     - 0
     - +7.3 (sign-off)
     - 
     - 0 router, 0 deck markers
     - the derivative's outline and pins, 53.4% at the floorplan
     - `Mended derivative and grade, release 1.8 <mend_1_8.rst>`_, the excerpt of 407b724's run, the same
   * - 35f281c
     - sabarmati_ree, deep_mend
     - every stage over the mended partitions' views, merged GDS, whole sign-off run: SIGNOFF OPEN on the M4.W.3 tool row, 27 of 30 mutants, recorded
     - +123.2 (sign-off)
     - 0
     - +16.5 (sign-off)
     - 
     - 0 router; 3,621 deck markers, all M4.W.3 on nested memory pins
     - the derivative's outline and pins, abstracts byte for byte
     - `Mended derivative and grade, release 1.8 <mend_1_8.rst>`_, the excerpt of 407b724's run, the same
   * - 407b724
     - context_slice, deep_mend
     - every stage from an empty build folder, the RTL of 35f281c, GDS, whole sign-off run: SIGNOFF PASS, recorded, the same layout and figures as 35f281c's
     - +31.6 (sign-off)
     - 0
     - +15.7 (sign-off)
     - 
     - 0 router, 0 deck markers
     - the derivative's outline and pins; 54.2% at the floorplan
     - `Mended derivative and grade, release 1.8 <mend_1_8.rst>`_, ``signoff/context_slice_deep_mend.txt``
   * - 407b724
     - granule_manager, deep_mend
     - every stage from an empty build folder, whole sign-off run: SIGNOFF PASS, recorded, the same figures as 35f281c's
     - +41.9 (sign-off)
     - 0
     - +7.3 (sign-off)
     - 
     - 0 router, 0 deck markers
     - the derivative's outline and pins, 53.4% at the floorplan
     - `Mended derivative and grade, release 1.8 <mend_1_8.rst>`_, ``signoff/granule_manager_deep_mend.txt``
   * - 407b724
     - sabarmati_ree, deep_mend
     - every stage from an empty build folder over the mended partitions' views, merged GDS, whole sign-off run: SIGNOFF OPEN on the M4.W.3 tool row, 27 of 30 mutants, recorded, the same figures as 35f281c's
     - +123.2 (sign-off)
     - 0
     - +16.5 (sign-off)
     - 
     - 0 router; 3,621 deck markers, all M4.W.3 on nested memory pins
     - the derivative's outline and pins, abstracts byte for byte
     - `Mended derivative and grade, release 1.8 <mend_1_8.rst>`_, ``signoff/sabarmati_ree_deep_mend.txt``
