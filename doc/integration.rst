Sabarmati-REE integration notes
===============================

Sabarmati-REE is delivered as one hard block per 200GbE port, eight to a chip.
The block is L-shaped, and its notch in the northeast corner holds the port's packet buffer controller.
The parser lies to the west, the buffer manager in the notch and the policy block to the south.
Port functions and record formats are given in *Sabarmati-REE interface*, and the design itself in *Sabarmati-REE*.

None of the views below has been built yet, and the block has not been signed off.

Ports and edges
---------------

Input and output delays are taken from the rising edge of ``clk`` at the block's pins.
The time left inside the block is 1,120 ps less the 34 ps setup uncertainty and the outside delay.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Neighbor
     - Delay outside
     - Left inside
   * - west, middle
     - ``clk``
     - chip clock tree
     - 
     - 
   * - west
     - ``rst_n``
     - chip reset
     - 
     - 
   * - west
     - ``desc_valid``, ``desc_ready``, ``desc_data``
     - parser
     - 504 ps
     - 582 ps
   * - west, below the descriptor bus
     - ``scan_en``, ``scan_in``, ``scan_out``
     - chip scan
     - 
     - 
   * - notch, south-facing edge
     - ``bm_tx_valid``, ``bm_tx_data``
     - buffer manager
     - 448 ps
     - 638 ps
   * - notch, west-facing edge near the inner corner
     - ``bm_rx_valid``, ``bm_rx_data``
     - buffer manager
     - 448 ps
     - 638 ps
   * - south
     - ``stat_valid``, ``stat_ready``, ``stat_data``
     - policy block
     - 616 ps
     - 470 ps

Every port of the block is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF in the block's SDC.
A weaker driver or a larger load at the chip level must be checked against the block's timing views.
The scan ports are used in the shift mode only and have no functional timing.

The ``bm_`` pins on the two inner edges of the notch follow the buffer manager's pin order.
The project writes that order itself as the notch pin order file, which the floorplan stage of the flow produces and which is delivered with the hand-off views.
The chip team should check it against the buffer manager's abstract before the two blocks are abutted, because a change to that order moves pins of this block.

Clocking and reset
------------------

The block has one clock domain at 893 MHz and a scan shift mode at 100 MHz.
It builds its own clock trees from the ``clk`` pin, and the insertion delay from that pin is given in its Liberty views for the chip tree to balance against.

``rst_n`` must be synchronous to ``clk``, because the block contains no reset synchronizer.
It is registered at the top of the block and again in each partition.
Its minimum length, the delays at each port and the sweep that follows it are given in *Sabarmati-REE*, section "Reset".
The parser must expect ``desc_ready`` to stay low for the whole sweep.
The buffer manager must return its initial credits no earlier than the cycle given there for ``bm_rx_valid``.

Buffer-manager link
-------------------

The block sends exactly one record on ``bm_tx`` for every fragment descriptor it takes, a grant or a refusal, and each record takes one credit.
The credit count is zero after reset.
The buffer manager returns credits with ``bm_rx_valid``, and ``bm_rx_data`` gives how many are returned in that cycle.
The count saturates at 511, so the block must never be given more than 511 credits at a time.
No record is sent while the count is zero.

The buffer manager should return enough credits to cover its own round trip at one record every three cycles.
With fewer, grants wait in the granule manager, its request queues fill, and the slices and then ``desc_ready`` stop.
Refusals need credits as well, so a stalled link stops descriptor intake whatever the state of the buffer.

Status stream
-------------

Holding ``stat_ready`` low stops evictions but never stops fragment intake.
While evictions are held, the free list can run empty, and fragments are then refused rather than stalled.
A counter read on the descriptor stream waits until the status FIFO has room for its record, and descriptors behind it wait too.
The policy block should therefore keep ``stat_ready`` high in normal operation.

Hand-off views
--------------

The Makefile builds the views for the top and for both partitions.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - layout of the top with both partitions merged, and of each partition
   * - LEF
     - abstract with the L-shaped outline, pins, routing obstructions and supply pins
   * - Liberty
     - one timing view per corner, SS at 0.63 V and 100 C, and FF
   * - netlist
     - gate-level Verilog, with the partitions as instances in the top
   * - SPEF
     - parasitics of each level, per corner
   * - SDC
     - constraints of the ``func`` and ``shift`` modes
   * - partition budgets
     - port budgets of each partition
   * - notch pin order file
     - order of the ``bm_`` pins along the notch

The register files have no layout of their own and stand in the GDS as abstracts, so the chip's GDS merge must accept them in the same way.
The SRAM macros are modelled at the typical corner only with a 10% derate, so every timing figure on an SRAM path in the Liberty views is an estimate.

The per-source ceiling is a change after sign-off, made as an ECO inside the granule manager.
It keeps the outlines and pins of both partitions and of the top, so its views replace the earlier ones without changes at the chip level.
The ECO's views are built by ``make eco`` in ``build/eco`` beside those of the frozen design, and the top's netlist and routed database are the frozen design's.
The buffer manager sees refusal records with cause 5 from the ECO design on, and the policy block can read counter 0x08.

Top-level expectations of the partitions
----------------------------------------

The partitions are hardened against the following assumptions about the top.
A chip team that places the partitions itself must meet them.

* The top's clock tree drives the five partition clock pins and balances them against each partition's insertion delay.
* ``rst_n`` reaches each partition from a register in the top, and the partition registers it once more.
* Each partition port is driven or captured by a flop at the partition pin, and the top joins two partitions with wire and buffers only, within its share of the crossing budget.
* Plain channels between partitions are at most 12 um wide, and the top routes over a partition on M7 only.
* The top's power mesh on M8 and M9 is fed at bump sites on a 50 um pitch and reaches each partition's M6 supply pins through M7 landing stripes over the partition, in both slice orientations.
* The supply at a partition's pins stays within the top's share of the static IR-drop limit.
* The north-row slices are placed mirrored (MX) and the south-row slices unmirrored (R0), so that their pins face the spine.
* ``scan_en`` reaches every partition, and each partition's four scan chains are joined to the top's scan ports.

The budgets and layers behind these figures are derived in *Sabarmati-REE*, sections "Floorplan and clocking" and "Budgets".
