First top sign-off
==================

The first whole sign-off run of ``sabarmati_ree`` (at commit 1cd0bb3, on the partitions of commit cffe782) passed 26 checks, among them bench, coverage, gate simulation, equivalence, slack, clocks, power and IR drop, and failed two.

.. code-block:: text

   FAIL  drc     rule/M4.W.3: 3784 of 'M4 vertical width may not be an even integer multiple of its minimum width'
                 at (235.92, 14.50) in sabarmati_ree ... stock blocks have none
                 rule/M7.W.2: 51 of 'Max. horizontal width of M7 : 640nm' at (238.37, 40.91) ...
   FAIL  levels  granule_manager: build/signoff/granule_manager/report.json says FAIL
   OPEN  mutants 83.333 % (at least 85), 25 of 30 caught

The M4.W.3 markers lay on the granule manager's memories.
Their cells were empty in the GDS, so each supply via on a 96 nm M4 pin bar stood alone at the top, and the deck reads a lone 96 nm shape as an even multiple of the 48 nm minimum width.
The partitions' own runs draw a black box's LEF pins, where the vias merge into the bars, so they passed.
The memory cells were then given the pin shapes of their LEF in the GDS, which failed twice.
With every pin drawn, the granule manager's DRC found the LEF's own geometry (signal pins 24 nm wide, 24 nm from the supply bars: M4.W.5 and M4.S.2).
With the supply pins alone, both partitions' LVS found 320 opens, since a memory cell with any layout is no longer a black box and its signal pins had no shape.
(A first version also wrote the shapes in 1 nm units, which became the unit of the merged GDS and failed LVS on every standard cell.)
The memories are empty abstracts again, as the partitions' runs need.
The top's markers are a fault of the command, which draws LEF pins only for its own level's black boxes, so they stand in ``signoff/pending`` with a reason starting ``tool:``.
``checks/nested_pins.py`` stands in: it places every memory's supply bars through the partition and top placements and requires every M4.W.3 marker of the top to lie on one.
On this run all 3,784 markers lay on the 1,996 bars, and a marker planted away from them fails it.

The M7.W.2 markers were the 1.088 um landing stripes over the granule manager, which M7's 0.64 um limit forbids.
They had been widened because the granule manager's own run gives it 62.9 mW, not the 50 mW of the first solves.
With 0.544 um stripes its drop read 1.90% and 2.04% in a solve, since the solver takes a partition's current at the middle of each of its M6 supply pins.
Doubling the width of the granule manager's M6 pins to 0.576 um brought the solve to 1.58% and 1.37% with 0.544 um stripes over every partition.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - M4.W.3 markers in the windows read
     - 3,784
     - see the run table
   * - M7.W.2 markers
     - 51
     - see the run table
   * - IR drop at the top, sign-off (VDD, VSS)
     - 1.55%, 1.20% with 1.088 um stripes
     - 1.58%, 1.37% in a solve with 0.544 um stripes and wider pins

The levels check fails while the granule manager's own run fails, which it does on mutants alone.
The deck ran on 141 of the top's 703 windows, drawn at random, so the DRC result covers those windows only.

The whole run at 74c573c, after these fixes and with both partitions' runs on the same GDS, ended SIGNOFF OPEN.
Its DRC found 3,778 M4.W.3 markers, all on the 1,996 supply bars of the nested memories by ``make nested-pins-check``, and no other rule.
Its levels check is open because the granule manager's run is open on mutants, and its own mutant check caught 27 of 30.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (1cd0bb3)
     - Run at 74c573c
   * - setup slack, SS
     - +119.6 ps
     - +105.1 ps
   * - hold slack, FF
     - +13.3 ps
     - +15.6 ps
   * - IR drop, VDD and VSS
     - 1.55%, 1.20%
     - 1.57%, 1.36%
   * - deck markers judged
     - 3,835
     - 3,778, all on nested memory pins
   * - mutants
     - 25 of 30
     - 27 of 30
