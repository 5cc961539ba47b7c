Sabarmati-REE integration notes
===============================

Sabarmati-REE is delivered as one hard block per 200GbE port, eight to a chip.
The block is L-shaped, and its notch in the northeast corner holds the port's packet buffer controller.
The parser lies to the west, the buffer manager in the notch and the policy block to the south.
Port functions and record formats are given in *Sabarmati-REE interface*, and the design itself in *Sabarmati-REE*.

Inside the block, four copies of the ``context_slice`` partition and one ``granule_manager`` partition are placed in the top ``sabarmati_ree``.
The views listed under `Hand-off views`_ have been built for the frozen design and for the ECO design, and the block has not been signed off.
In the whole sign-off runs on the layouts of 826aef5, ``context_slice`` and ``granule_manager`` pass, and the top is open on one DRC row of the sign-off command alone, with its levels check passing, as the README records.
The ECO's granule manager passes as well, and the ECO's top is open on the same row.

Figures in these notes come from ``make handoff`` on the layouts of 826aef5 (commit 0372a64) unless a figure names another run.
That command writes the frozen design's views to ``build/handoff/frozen`` and the ECO design's to ``build/handoff/eco``, and lists their sources in ``sources.txt`` in each.
Where a figure differs between the two designs, both are given.

Ports and edges
---------------

Input and output delays are taken from the rising edge of ``clk`` as it reaches the block's registers, at their mean arrival.
The project's SDC expresses this with a reference pin, a register whose clock arrives nearest that mean, which it finds with the sign-off command's helper script (``/opt/signoff/sdc.tcl``, procedure ``at_mean_arrival``).
The hand-off SDC of each mode is written by the timer from the final layout (``flow/write_sdc.tcl``), with that register's clock pin written out as ``-reference_pin``, so it needs no helper script.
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
     - 504 ps
     - 582 ps
   * - west
     - ``desc_valid``, ``desc_ready``, ``desc_data``
     - parser
     - 504 ps
     - 582 ps
   * - west, below the descriptor bus
     - ``scan_en``, ``scan_in``, ``scan_out``
     - chip scan
     - 504 ps
     - 582 ps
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

The same delays hold in the shift mode, whose period is 10 ns.
Every input has a minimum delay of 0, so the neighbors' flops may change their outputs right at the clock edge.
Every port of the block is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF in the block's SDC.
A weaker driver or a larger load at the chip level must be checked against the block's timing views.

Buffer-manager pins at the notch
--------------------------------

The ``bm_`` pins on the two inner edges of the notch follow the buffer manager's pin order.
The project writes that order itself in the notch pin order file (``flow/sabarmati_ree/notch_pin_order.txt``), which the pin stage of the flow reads and which is delivered with the hand-off views.
On each side the pins are listed from the inner corner of the notch outwards.

.. list-table::
   :header-rows: 1

   * - Notch edge
     - Pins, from the inner corner
     - Layer
     - Centres
     - Pitch
   * - south-facing, y = 91.8 um
     - ``bm_tx_valid``, then ``bm_tx_data[0]`` to ``bm_tx_data[63]``
     - M5
     - x = 293.340 to 348.300 um
     - 0.816 or 0.864 um, above the granule manager's own pins
   * - west-facing, x = 238.68 um
     - ``bm_rx_valid``, then ``bm_rx_data[0]`` to ``bm_rx_data[7]``
     - M4
     - y = 92.988 to 94.524 um
     - 0.192 um

Each pin is 0.024 um wide and 0.084 um deep, on a track of its layer.
Its outer end lies 0.072 um inside the notch edge, which is the spacing of M4 and M5 to wide metal.
The router treats the notch as an obstruction wider than any wire, and a pin that reached the edge was a short to it (see the run record *Notch pins*).
No metal of the block lies in that strip on M4 or M5, and the top's LEF abstract leaves it open, so the buffer manager's wires reach the pins across it.
The exact pin shapes are those of the top's LEF abstract.
The chip team should check the order against the buffer manager's abstract before the two blocks are abutted, because a change to that order moves pins of this block.

Power pins and bump sites
-------------------------

The block's supply pins are the straps of its M9 mesh, ``VDD`` and ``VSS``, each 2 um wide on a 6.25 um pitch, with the two rails interleaved.
The mesh is fed from bumps, and the block's static IR drop has been judged with the bump pads below as the only sources.
Each pad is 16 um square and covers the M9 straps of its rail beneath it.
The pads lie on a 50 um pitch for each rail, with the VSS columns halfway between the VDD columns, and a site is used where its whole pad lies inside the L.

.. list-table::
   :header-rows: 1

   * - Rail
     - Pad centres in x (um)
     - Pad centres in y (um)
     - Sites
   * - ``VDD``
     - 34, 84, 134, 184
     - 15, 65, 115, 165
     - 16
   * - ``VDD``
     - 234, 284, 334
     - 15, 65
     - 6
   * - ``VSS``
     - 9, 59, 109, 159, 209
     - 15, 65, 115, 165
     - 20
   * - ``VSS``
     - 259, 309, 359
     - 15, 65
     - 6

The sites are written by the top's grid stage (``build/sabarmati_ree/grid/bump_sites.txt``), and their feed points are the sign-off power sources in ``signoff/sabarmati_ree.bumps.toml``.
The specification's limit of 3% static IR drop per rail is shared out as 2.0% from the bumps to a partition's supply pins and 1.0% inside a partition.
The whole sign-off runs on the layouts of 826aef5 measured 1.57% on ``VDD`` and 1.36% on ``VSS`` at the top, 0.56% in a slice and 0.17% in the granule manager, with each memory's power taken from the specification.
The ECO's whole sign-off runs (its stage of 0372a64 on those layouts) measured 1.58% on ``VDD`` and 1.37% on ``VSS`` at the top and 0.19% in the granule manager.
A chip that feeds the block elsewhere or through fewer bumps must judge the drop again.

Clocking and reset
------------------

The block has one clock domain at 893 MHz and a scan shift mode at 100 MHz.
It builds its own clock trees from the ``clk`` pin: the top's tree drives the top's registers and the clock pins of the five partitions, and each partition's own tree starts at its clock pin.

``rst_n`` must be synchronous to ``clk``, because the block contains no reset synchronizer.
Its minimum length, the delays at each port and the sweep that follows it are given in *Sabarmati-REE*, section "Reset".
The parser must expect ``desc_ready`` to stay low for the whole sweep.
The buffer manager must return its initial credits no earlier than the cycle given there for ``bm_rx_valid``.

Clock latency
~~~~~~~~~~~~~

Latency is the mean of the early and late arrival of the rising edge, in ps from the ``clk`` pin, with the corner's cell libraries, each partition's timing view of that corner and the top's extraction.
The views are written without the driving cell on ``clk``, as a chip tree drives the pin.
The flow's own final report, which keeps the SDC's ``BUFx2_ASAP7_75t_R`` on ``clk``, reads 15.0 ps more at SS and 7.0 ps more at FF.

.. list-table::
   :header-rows: 1

   * - Corner
     - Top's registers, mean
     - Top's registers, skew
   * - SS, 0.63 V, 100 C
     - 381.4
     - 12.5
   * - TT, 0.70 V, 25 C
     - 272.7
     - 10.0
   * - FF, 0.77 V, 0 C
     - 209.8
     - 8.7

A partition's latency is the top's arrival at its clock pin plus the mean latency of its own registers, from its view of the same corner.
The offset is that latency less the mean of the top's registers.
The top's tree is the same in both designs, so only the granule manager's figures differ.

.. list-table::
   :header-rows: 1

   * - Instance
     - SS at pin
     - SS total
     - SS offset
     - TT total
     - TT offset
     - FF total
     - FF offset
   * - ``u_slice0``
     - 142.0
     - 348.6
     - -32.9
     - 253.0
     - -19.7
     - 198.1
     - -11.7
   * - ``u_slice1``
     - 141.8
     - 348.4
     - -33.0
     - 252.4
     - -20.3
     - 197.4
     - -12.4
   * - ``u_slice2``
     - 142.0
     - 348.6
     - -32.9
     - 253.0
     - -19.7
     - 198.1
     - -11.7
   * - ``u_slice3``
     - 141.6
     - 348.2
     - -33.3
     - 252.2
     - -20.5
     - 197.1
     - -12.7
   * - ``u_granule``, frozen
     - 147.4
     - 366.2
     - -15.3
     - 268.5
     - -4.2
     - 211.9
     - +2.1
   * - ``u_granule``, ECO
     - 147.4
     - 368.8
     - -12.7
     - 270.3
     - -2.4
     - 213.3
     - +3.5

Each partition's own tree, from its views:

.. list-table::
   :header-rows: 1

   * - Partition
     - Corner
     - Mean latency
     - Skew
     - Largest clock-pin slew
     - Memory clock pins against the mean
   * - ``context_slice``
     - SS
     - 206.6
     - 32.1
     - 38.0
     - -3.7 to +7.3
   * - ``context_slice``
     - FF
     - 112.8
     - 16.0
     - 21.8
     - -2.5 to +1.1
   * - ``granule_manager``, frozen
     - SS
     - 218.8
     - 38.1
     - 38.8
     - -10.2 to +7.6
   * - ``granule_manager``, frozen
     - FF
     - 119.7
     - 21.5
     - 22.5
     - -5.3 to +6.5
   * - ``granule_manager``, ECO
     - SS
     - 221.4
     - 85.6
     - 46.6
     - -10.5 to +10.3
   * - ``granule_manager``, ECO
     - FF
     - 121.1
     - 44.2
     - 26.1
     - -4.6 to +5.4

The ECO widens the granule manager's skew, since its earliest register is now clocked at 157.1 ps at SS, against 202.0 ps in the frozen design.
The flow's final report of the ECO names a new register (``u_grant.returned_granule[8]``) as the earliest.
The memories' arrival figures rest on their typical-only views and are estimates.
The chip tree should balance ``clk`` against the mean latency of the top's registers, because the port budgets are taken from it.

Reset and scan connections
~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` is registered once in the top, and that register drives the ``rst_n`` pin of every partition, which registers it again.
The top's logic therefore follows the pin one cycle later and the partitions two cycles later.
``scan_en`` reaches every partition through the top's input buffer and repeaters.
In the ``func`` mode it must be held low, and in the ``shift`` mode high.

The 24 scan chains run from ``scan_in[N]`` to ``scan_out[N]`` through one level each.

.. list-table::
   :header-rows: 1

   * - Bits
     - Chains of
     - Flops per chain
   * - 3 to 0
     - ``u_slice0``
     - 1,030 or 1,031
   * - 7 to 4
     - ``u_slice1``
     - 1,030 or 1,031
   * - 11 to 8
     - ``u_slice2``
     - 1,030 or 1,031
   * - 15 to 12
     - ``u_slice3``
     - 1,030 or 1,031
   * - 19 to 16
     - ``u_granule``
     - 630, and 666 on bit 17 in the ECO design
   * - 23 to 20
     - top
     - 326 or 327

The scan flops have an inverting output only, so a chain inverts its data once at every flop.
The order and polarity of every flop are written by each level's placement stage (``build/LEVEL/place/scan_chains.txt``), and the project's scan shift check runs every chain in both.
The ECO threads its 36 new flops into the granule manager's chain 1, whose order is written by the ECO stage (``build/eco/granule_manager/route/scan_chains.txt``).
Memories are not on the chains.

Partition budgets
-----------------

Each partition is hardened against port budgets derived from the specification's section "Budgets".
A path between two partitions has 1,120 - 34 = 1,086 ps after setup uncertainty, of which 50 ps are kept for skew and OCV between the partition trees.
The remaining 1,036 ps go 25% to the source partition, 50% to the top's wires and buffers and 25% to the destination partition.
Each partition therefore keeps 259 ps inside and gives 1,120 - 34 - 259 = 827 ps to the outside of every port.
The shift mode splits its 10,000 ps period the same way, so a partition keeps 2,479 ps and gives 7,487 ps to the outside.
Like the block's, these delays are taken from the mean clock arrival at the partition's own registers, every input has a minimum delay of 0, and every port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - Partition
     - Ports
     - Direction
     - Far end
     - Outside, func
     - Outside, shift
   * - ``context_slice``
     - ``req_valid``, ``req_data[53:0]``; ``req_credit``
     - in; out
     - dispatcher in the top
     - 827 ps
     - 7,487 ps
   * - ``context_slice``
     - ``cfg_tick[13:0]``, ``cfg_offset[12:0]``, ``cfg_crowd_level[7:0]``
     - in
     - configuration registers in the top
     - 827 ps
     - 7,487 ps
   * - ``context_slice``
     - ``alloc_valid``, ``alloc_data[41:0]``, ``link_valid``, ``link_data[41:0]``; ``alloc_credit``, ``grant_valid``, ``grant_data[12:0]``, ``link_credit``
     - out; in
     - granule manager
     - 827 ps
     - 7,487 ps
   * - ``context_slice``
     - ``oldest_valid``, ``oldest_key[13:0]``, ``oldest_crowded``, ``victim_valid``, ``victim_data[25:0]``; ``evict_valid``
     - out; in
     - victim select in the top
     - 827 ps
     - 7,487 ps
   * - ``context_slice``
     - ``rst_n``, ``scan_en``, ``scan_in[3:0]``; ``scan_out[3:0]``
     - in; out
     - top
     - 827 ps
     - 7,487 ps
   * - ``granule_manager``
     - ``alloc_valid[3:0]``, ``alloc_data[167:0]``, ``link_valid[3:0]``, ``link_data[167:0]``; ``alloc_credit[3:0]``, ``grant_valid[3:0]``, ``grant_data[51:0]``, ``link_credit[3:0]``
     - in; out
     - the four slices, one lane each
     - 827 ps
     - 7,487 ps
   * - ``granule_manager``
     - ``cfg_valid``, ``cfg_write``, ``cfg_addr[7:0]``, ``cfg_data[31:0]``; ``cfg_read_valid``, ``cfg_read_data[23:0]``, ``cfg_ready``, ``free_count[11:0]``
     - in; out
     - configuration registers and dispatcher in the top
     - 827 ps
     - 7,487 ps
   * - ``granule_manager``
     - ``bm_rx_valid``, ``bm_rx_data[7:0]``; ``bm_tx_valid``, ``bm_tx_data[63:0]``
     - in; out
     - buffer manager, through the top's notch pins
     - 827 ps
     - 7,487 ps
   * - ``granule_manager``
     - ``rst_n``, ``scan_en``, ``scan_in[3:0]``; ``scan_out[3:0]``
     - in; out
     - top
     - 827 ps
     - 7,487 ps

The constraints stand in ``constraints/context_slice.func.sdc`` and ``constraints/granule_manager.func.sdc``, with a ``shift`` file beside each.
A path from the buffer manager to the granule manager passes through the top as well.
Its 448 ps outside the block and the granule manager's 259 ps leave the top about 379 ps from its notch pin to the granule manager's pin, less the amount by which the granule manager's registers are clocked earlier than the top's (15.3 ps at SS in the frozen design, 12.7 ps in the ECO design).

Hold at the partition inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A partition's inputs have a minimum delay of 0 from the mean clock arrival at its own registers.
The partition has closed hold on that assumption, so it holds only if no new value reaches an input pin before that arrival.
For the granule manager, the top must therefore deliver every change of ``alloc_``, ``link_``, ``cfg_`` and ``bm_rx_`` inputs, and of ``rst_n`` and ``scan_in``, no earlier than the granule manager's registers are clocked.
The far end may be a slice, whose registers are clocked up to 18.0 ps earlier than the granule manager's at SS (20.6 ps in the ECO design), a register of the top, or the block's own ``bm_rx_`` pins, whose neighbor may change them at the top's mean clock arrival.
A slice or a top register meets the assumption as long as its clock-to-output delay and the wire and buffers after it are longer than the amount by which it is clocked earlier.
At SS and TT the top's mean clock arrival, from which the ``bm_rx_`` pins are timed, lies later than the granule manager's.
At FF the granule manager's registers are clocked 2.1 ps after it (3.5 ps in the ECO design), and the ``bm_rx_`` pins meet the assumption there because the top's input buffers and wires from the notch take longer than that, as the figures below show.

The earliest value at each partition's inputs, measured with the partitions' views of each corner, arrives this long after the partition's mean register clock:

.. list-table::
   :header-rows: 1

   * - Instance
     - SS
     - TT
     - FF
     - Earliest input at FF
   * - ``u_granule``, frozen
     - +66.8
     - +39.8
     - +25.6
     - ``bm_rx_data[2]``
   * - ``u_granule``, ECO
     - +64.2
     - +38.0
     - +24.2
     - ``bm_rx_data[2]``
   * - ``u_slice0``
     - +94.9
     - +61.0
     - +40.6
     - ``req_data[42]``
   * - ``u_slice1``
     - +104.4
     - +66.8
     - +44.3
     - ``req_data[30]``
   * - ``u_slice2``
     - +78.9
     - +50.2
     - +34.5
     - ``scan_in[1]``
   * - ``u_slice3``
     - +125.0
     - +85.1
     - +57.1
     - ``req_valid``

Every figure is positive, so the assumption holds in this top for both designs.
A top or chip that changes the clock tree, moves a partition or shortens a path into one must measure these figures again, which ``make sabarmati_ree-views`` writes to ``build/sabarmati_ree/views/clock_CORNER.txt``.
The flat timing check, which times the paths across the levels with every level's extraction, found hold met by 15.4 ps at FF on a path inside ``u_slice3`` and setup met by 49.3 ps at SS on a path inside ``u_granule`` (``make flat-timing-check`` on the layouts of 826aef5).
On the ECO design it found setup met by 33.5 ps at SS and hold met by 15.2 ps at FF, both on paths inside ``u_granule`` (``make eco-own-checks`` on the ECO database of 0372a64).

Hand-off views
--------------

``make handoff`` builds the views of every level in ``build/handoff/frozen``, one folder for each level, checks every GDS for cells defined more than once, and writes a manifest of SHA-256 digests (``manifest.sha256``).

.. list-table::
   :header-rows: 1

   * - View
     - Files of each level
     - Content
   * - GDS
     - ``LEVEL.gds``
     - layout; the top's holds both partitions, and every cell is defined once
   * - LEF
     - ``LEVEL.lef``
     - abstract with pins, supply pins and obstructions; the top's obstructions cover the L alone
   * - Liberty
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing model of each corner, each written in a session of its own
   * - netlist
     - ``LEVEL.v``
     - final gate-level Verilog, the partitions as instances in the top
   * - SPEF
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - extraction of each level for each corner
   * - SDC
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of the two modes as the timer reads them on the final layout, with propagated clocks
   * - clock figures
     - ``clock_SS.txt``, ``clock_TT.txt``, ``clock_FF.txt``
     - the latency figures of these notes
   * - notch pin order
     - ``notch_pin_order.txt``, with the top
     - order of the ``bm_`` pins along the notch

The LEF's size is the bounding box of the L, 367.2 by 183.6 um, since LEF gives no other outline and the technology has no overlap layer.
Its obstructions leave the notch free, and a chip placer must be told that the notch belongs to the buffer controller.
The kit's extraction rules have one corner, so the three SPEF files of a level differ only by rounding.
Each Liberty view is written with the SDC of the ``func`` mode less its ``set_driving_cell`` line, because the timing model would count the driver into every arc.

The memories have no layout.
Their cells (``fakeram_256x64``, ``fakeregfile_32x46``, ``fakeregfile_64x64`` and ``fakeram7_256x32``) are placed in the GDS without a definition, and the chip's GDS merge must supply them or accept them in the same way.
Their Liberty views are characterized at the typical corner only and are used with a 10% derate at SS and FF, so every figure that rests on a memory is an estimate.
That covers the partitions' slack on paths into and out of the memories, the memory clock-pin figures above, the memories' share of the power and IR drop, which takes the specification's figure for each macro, and any arc of a partition's timing view that passes through a memory.

``make handoff`` builds the ECO design's hand-off in ``build/handoff/eco`` beside the frozen one in ``build/handoff/frozen``.
``make handoff-variant handoff_variant=NAME handoff_granule_final=DIR handoff_granule_views=DIR`` takes the granule manager's netlist and GDS from the first folder (or from ``handoff_granule_gds``) and its LEF, Liberty, SPEF and clock figures from the second.
It streams the top's GDS again over that granule manager, writes the top's views again against its views, and puts the result in ``build/handoff/NAME``.
The frozen top's layout is used as it is, so the variant must keep the granule manager's outline and pins.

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
* No new value reaches a partition input before the mean clock arrival at that partition's registers.
* Plain channels between partitions are at most 12 um wide, and the top routes over a partition on M7 only.
* The top's power mesh on M8 and M9 is fed at bump sites on a 50 um pitch and reaches each partition's M6 supply pins through M7 landing stripes over the partition, in both slice orientations.
* The supply at a partition's pins stays within the top's share of the static IR-drop limit.
* The north-row slices are placed mirrored (MX) and the south-row slices unmirrored (R0), so that their pins face the spine.
* ``scan_en`` reaches every partition, and each partition's four scan chains are joined to the top's scan ports.

The budgets and layers behind these figures are derived in *Sabarmati-REE*, sections "Floorplan and clocking" and "Budgets".
