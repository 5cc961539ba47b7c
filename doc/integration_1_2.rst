Sabarmati-REE 1.2 integration notes
===================================

Release 1.2 of Sabarmati-REE is the ECO design of release 1.0, with the per-source ceiling, laid out again with
spare cells at every level, and then changed to specification 1.2 in metal alone.
It runs at the release's 1,120 ps and keeps the L-shaped outline, the top's 291 pins and their layers and shapes,
the notch pin order, both partition outlines, the bump sites and the supply mesh of release 1.0.
The sign-off command's frozen check holds the pins, the pin order and the outline of each level of the base to the
release's final layout, and those of the changed design to the base.

What the chip team connects is therefore unchanged, and these notes give only what differs in 1.2.
The port budgets, the partition budgets, the pin order at the notch, the bump sites, the reset and scan
connections, the formats of the hand-off views and the assumptions about the top are those of *Sabarmati-REE
integration notes*.
Port functions and record formats are those of *Sabarmati-REE interface*, with its section "Specification 1.2"
for the two changes.

Figures in these notes come from ``make VARIANT=spare handoff`` at commit 1e1c0eb unless a figure names another
run.
That command writes the base's views to ``build/spare/handoff/base`` and the changed design's to
``build/spare/handoff/metal``, and lists their sources in ``sources.txt`` in each.

Two designs
-----------

.. list-table::
   :header-rows: 1

   * - Design
     - Function
     - Layout
   * - base
     - the ECO design of 1.0: counter 0x00 reads zero, the thresholds reset to 64 and 128
     - every level laid out with spare islands
   * - changed design (metal)
     - specification 1.2: counter 0x00 reads the free count, the thresholds reset to 96 and 192
     - the base's cells, fill and cell placements unchanged, with 22 spares of the granule manager and 2 of the
       top connected in metal
   
The changed design is the one to integrate.
Its front-end layers are those of the base, so a chip that has taped out the base needs new metal and via masks
only.
Software that programs the thresholds after reset sees no difference between the two designs, and software that
relies on the reset values must take 96 and 192.

Spare cells
-----------

Each level holds islands of twelve cells: one TIELOx1 and one TIEHIx1, two INVx1, two NAND2x1, one NOR2x1, one
AOI21x1, one OAI21x1, one AO22x1, one XOR2x2 and one SDFHx1, abutted in one row.

.. list-table::
   :header-rows: 1

   * - Level
     - Islands
     - Spare cells
     - Farthest register from an island
   * - ``context_slice``
     - 29
     - 348
     - 13.8 um
   * - ``granule_manager``
     - 18
     - 216
     - 15.8 um
   * - ``sabarmati_ree``
     - 18
     - 216
     - 22.8 um

Every gate input of a free spare stands on its island's tie-low net (``spare_iNNN_lo``), and every gate output is
open; the tie-high net (``spare_iNNN_hi``) has no load until a change takes it.
Gates and tie cells are dont_touch.
Each spare flop is clocked from its level's clock tree among the registers around it, has D on the tie-low net
and SE on the scan enable, and stands in a scan chain, so the chains of release 1.2 are longer than 1.0's by the
number of islands of each level.
A test program written for release 1.0's chains does not apply to 1.2.
The chain order of each level is in its ``scan_chains.txt`` of the place stage, as in release 1.0.

Each level's hand-off folder holds ``LEVEL_spares.tsv``, written by ``flow/spare_list.py`` from the final DEF: the
island, instance, cell, kind, place and orientation of every spare, whether it is free or used, and the nets of a
used one.
In the changed design the granule manager's list shows the 22 spares of the counter read as used, and the top's
the 2 spares of the threshold resets; a tie cell counts as used while it drives a spare's input.
A later metal-only change takes its spares from these lists.

Clock latency
-------------

Latency is derived as in the release's notes, section "Clock latency", from the hand-off views.
The two designs give the same top figures within 0.1 ps, since the change touches no clock net.

.. list-table::
   :header-rows: 1

   * - Corner
     - Top's registers, mean
     - Top's registers, skew
   * - SS
     - 381.0
     - 18.4
   * - TT
     - 274.5
     - 17.2
   * - FF
     - 212.6
     - 16.4

.. list-table::
   :header-rows: 1

   * - Instance
     - SS at pin
     - SS total
     - SS offset
     - FF total
     - FF offset
   * - ``u_slice0``, ``u_slice2``
     - 151.2, 151.3
     - 358.8, 358.9
     - -22.2, -22.1
     - 207.6, 207.7
     - -5.0, -4.9
   * - ``u_slice1``, ``u_slice3``
     - 145.8, 145.4
     - 353.4, 353.0
     - -27.6, -28.0
     - 202.0, 201.6
     - -10.7, -11.0
   * - ``u_granule``
     - 148.3
     - 366.7
     - -14.3
     - 211.0
     - -1.7

Each partition's own tree, from its views at SS: the slice's registers see 207.6 ps of mean latency and 33.8 ps
of skew, and the granule manager's 218.4 ps and 33.2 ps (32.8 ps in the changed design).
With every spare flop on the tree, the granule manager's skew is 33.2 ps, against 85.6 ps in the 1.0 ECO design,
whose ECO hung its new registers on the nearest clock leaf.

Hold at the partition inputs
----------------------------

The smallest hold margin that the top leaves at a partition's input, from its views at FF, is 39.4 ps at the
granule manager (``link_data[154]``), 25.3 to 53.1 ps at the slices.
The granule manager's own hold at its input ports is +11.4 ps in the base and +11.7 ps in the changed design
(whole sign-off runs), against +9.5 ps in the 1.0 ECO design.
