Sabarmati-REE
=============

Sabarmati-REE holds the reassembly contexts of one 200GbE port and keeps the port's fragment buffer from running out.
Each fragment descriptor from the parser is hashed to one of four context slices, and each slice tracks up to 255 partial datagrams.
The granule manager grants one buffer granule to every accepted fragment and sends the grant to the buffer manager.
When free granules run short, when a context grows too old, or when a slice fills up, the oldest context is evicted.
Its granule chain is spliced back onto the free list and a victim record is sent to the policy block.
Contexts opened by a source that was over its class quota are keyed as older, so they are evicted first.

What is seen at the ports and in the configuration registers is specified in *Sabarmati-REE interface*.

The design is implemented in ASAP7 as a top level with two kinds of hardened partition.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Estimated cells
     - Synthesized cells at RTL freeze
     - Size setting of sign-off
     - SRAM macros
   * - top
     - ``sabarmati_ree``
     - 1
     - 12,000
     - 3,188
     - 7,000
     - none
   * - partition
     - ``context_slice``
     - 4 (``u_slice0`` to ``u_slice3``)
     - 20,000 each
     - 13,351 each
     - 27,000
     - 3 each
   * - partition
     - ``granule_manager``
     - 1 (``u_granule``)
     - 19,000
     - 7,152
     - 15,000
     - 12

The requirements estimated about 51,000 unique cells and 111,000 placed cells, with 24 macros.
The frozen RTL, with the descriptor queue depth at its largest accepted value of 15 and every unit and memory at full size, synthesizes to 13,351, 7,152 and 3,188 cells (synthesis at commit 15a1c7b), which is 63,744 placed cells with the four slices.
The estimates were missed, and the planned sizes are now these synthesized counts.
The size setting of sign-off is twice each count, and bounds its size check only.
The design is neither padded nor cut to meet an estimate.
The four slices are one netlist and one layout.
No slice has a parameter override or an index of its own, and the top adds the slice number to whatever a slice returns.

Clock, reset and modes
----------------------

The design has one clock, ``clk``, and uses its rising edge only.
The clock gives three memory slots per minimum-size frame.
A 200GbE port carries at most 297.6 Mpps of 64-byte frames, and 297.6 Mpps x 3 = 892.9 MHz, which is taken as 893 MHz with a period of 1.12 ns.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - Period
   * - ``func``
     - 0
     - 1.12 ns
   * - ``shift``
     - 1
     - 10 ns (100 MHz)

Setup is closed at SS, 0.63 V and 100 C with 5% OCV, and hold is checked at FF as well.
Clock uncertainty is 34 ps for setup and 8 ps for hold.
The design is full scan with mux-scan flops (SDFH).
Each partition has four chains and the top has four, so 24 chains reach ``scan_in`` and ``scan_out``.
Clock gates are ICGx1 cells behind a wrapper, with their scan enable tied to ``scan_en``.

Reset
~~~~~

``rst_n`` is active low and synchronous to ``clk``.
It is registered once at the top and again at the input of each partition.
The top logic therefore enters and leaves reset one cycle after the pin, and the partitions two cycles after it.

Reset clears the control registers at every level: valid flags, state machines, credit counters, pointers, the tick, configuration registers and statistics counters.
Data registers and memories are not reset.
When a level leaves reset it clears its memories in a sweep of 256 cycles.

.. list-table::
   :header-rows: 1

   * - Level
     - Cleared by the sweep
   * - context slice
     - valid flags of the context table, heap entries
   * - granule manager
     - free list threaded through all 2,048 granules, quota counters

The sweep takes 256 cycles because no swept memory has more than 256 words per macro, and all macros of a level are written in parallel.
``desc_ready`` stays low until every level has finished its sweep.
The cycle in which it rises is not specified, and a testbench must wait for it.

``rst_n`` must be held low for at least 8 cycles.
That covers both reset register stages and a pipeline of six stages behind a reset valid flag, so that later stages without a reset of their own have been flushed with idle cycles when their level leaves reset.
No pipeline that relies on this flush may be longer than six stages.

No port accepts a transfer while the logic behind it is in reset.
Because of the reset register stages, the ports follow ``rst_n`` with the delays below, counted from the first cycle in which ``rst_n`` is low or high at the pin.

.. list-table::
   :header-rows: 1

   * - Port
     - Logic behind it
     - Held low or ignored from
     - Transfers again
   * - ``desc_ready``
     - top
     - third cycle of reset
     - after every sweep
   * - ``stat_valid``
     - top
     - third cycle of reset
     - with the first record after the sweeps
   * - ``bm_tx_valid``
     - granule manager
     - fourth cycle of reset
     - with the first record after the sweeps
   * - ``bm_rx_valid``
     - granule manager
     - third cycle of reset
     - third cycle in which ``rst_n`` is high

A transfer in the cycles before a level enters reset is lost with the rest of that level's state.

Data flow and latency
---------------------

Fragment, release and configuration descriptors share the input stream.
A release names a flow whose datagram has been completed downstream.
It frees the flow's context as an eviction does, but sends no victim record.

The grant of an uncontended fragment follows the cycles below.
Cycle 1 is the cycle in which ``desc_valid`` and ``desc_ready`` are both high.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Level
     - Stage
   * - 1
     - top
     - descriptor at the west edge pins, taken into the input register
   * - 2
     - top
     - input register, kind decode, hash stage 1 (key folded with the configured seed)
   * - 3
     - top
     - hash register, hash stage 2, slice select
   * - 4
     - top
     - dispatch register, driving ``req_``
   * - 5
     - slice
     - crossing captured at the slice's pins, queue write
   * - 6
     - slice
     - queue head, context table address
   * - 7
     - slice
     - table read, tag and source compare
   * - 8
     - slice
     - allocation request register, driving ``alloc_``
   * - 9
     - granule manager
     - crossing captured in the request lane, arbitration, quota macro address
   * - 10
     - granule manager
     - quota read against the class limit and the ceiling
   * - 11
     - granule manager
     - grant register, ``bm_tx_valid`` high at the notch pins

The grant latency is the cycle number in which ``bm_tx_valid`` carries the grant.
It is 11 and must not exceed 12.
The quota read lies ahead of the grant so that a per-source ceiling can refuse there later without a new stage.

Every crossing between levels is a single stage.
The source partition drives its pin from a flop, the top carries the net through its channels with wire and buffers only, and the destination partition captures it in a flop at its pin.
Every stream between levels is flow-controlled by credits, so that no ready signal crosses a channel combinationally.

.. list-table::
   :header-rows: 1

   * - Stream
     - From, to
     - Width
     - Content
     - Credits after reset
   * - ``req_``
     - top, slice
     - 54
     - release flag, fragment identifier, class, source, tag, index
     - ``QUEUE_DEPTH``
   * - ``alloc_``
     - slice, granule manager
     - 42
     - notice flag, cause, opening flag, fragment identifier, class, source, index
     - 4
   * - ``grant_``
     - granule manager, slice
     - 13
     - over-quota flag, granted flag, granule
     - answers ``alloc_`` in order
   * - ``link_``
     - slice, granule manager
     - 42
     - a link (from, to) or a splice (head, tail, count, source, release flag)
     - 4
   * - ``oldest_``
     - slice, top
     - 16
     - root valid, root key, crowded flag
     - level, no credits
   * - ``evict_``, ``victim_``
     - top, slice, and back
     - 1, 26
     - eviction command, answered by the index, source and granule count of the victim
     - no credits
   * - ``cfg_``
     - top, partitions
     - several
     - configuration writes and counter reads to the granule manager, tick, quota offset and crowd level to the slices
     - registered ``cfg_ready``
   * - ``free_count``
     - granule manager, top
     - 12
     - free granules, 0 to 2,048
     - level, no credits

The flow hash gives each descriptor a slice, an 8-bit table index and a 16-bit key tag, as defined in *Sabarmati-REE interface*, section "Flow hash".
A fragment can be refused for the four causes listed there in section "Refusals".
The slice decides the first three at its table read and the granule manager decides an empty free list at its quota read.
A refusal found in the slice is still sent to the granule manager as a notice on ``alloc_``.
This keeps the records of one slice in descriptor order on ``bm_tx`` and keeps all counters in one place.
A refused fragment changes no table, heap, chain or quota state.

Context slice
-------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - descriptor queue
     - ``QUEUE_DEPTH`` entries, planned at 12 and accepted from 8 to 15, credits returned to the top
   * - table port scheduler
     - 3-cycle frame of slots L, W and M on the single-port context table
   * - word buffer
     - 8 table words keyed by index, through which every table access passes
   * - context pipeline
     - lookup, allocation request, grant return, table update, index interlocks
   * - heap
     - 255 entries, one level step per cycle
   * - victim unit
     - root report to the top, eviction command, victim read, splice request

Throughput does not depend on ``QUEUE_DEPTH``.

Context table
~~~~~~~~~~~~~

The context table is a 256x64 single-port macro with one word per index.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
   * - key tag
     - 16
   * - source
     - 10
   * - chain head granule
     - 11
   * - chain tail granule
     - 11
   * - granule count
     - 8
   * - heap position
     - 8

The valid flag of each index is held in a flop, so an invalidation takes no table slot.
The macro has no write mask, and every change of a field rewrites the whole word.

The table port runs in frames of three cycles.
Slot L reads the word for the next queued descriptor, slot W writes one completed update, and slot M serves victim reads and heap-position writes.
An idle L or W slot is given to M.
A descriptor that reaches an idle slice starts a frame at once, so an uncontended lookup never waits for its slot.

Every read and write passes through the word buffer, which merges field updates.
A whole-word write therefore always carries the latest value of every field, and a position write needs no read when its word is held in the buffer.

Context pipeline
~~~~~~~~~~~~~~~~

A lookup finds the flow when its index is valid and both the tag and the source match.
A valid index with another tag or another source is an index conflict, for fragments and releases alike.

A fragment of an invalid index opens a context.
It is refused when the slice's live and reserved contexts already number 255.
Otherwise its index is reserved from the lookup until its grant or no-grant returns.
Later descriptors of a reserved index wait in the queue and are looked up again after the grant or no-grant.

A fragment of a live context is refused when the granule count in the table plus the allocation requests of that context still awaiting their grant reach 255.
The count in flight is kept through the word buffer.

Grants return in request order.
A second fragment of a context whose previous grant has not yet been written takes its chain tail from the word buffer rather than from its own stale read.
Each grant sends a link from the old tail to the new granule on the slice's ``link_`` stream.
An opening grant inserts the context into the heap.

An eviction or a release of an index first blocks new lookups of that index.
It waits until no descriptor of that index lies between lookup and table update, and then reads the word through the buffer.
Link and splice requests leave the slice on one ordered stream, so the last link of a chain is written before the chain is spliced.
A release of an index that is already being evicted finds it invalid and does nothing.

The slice pipeline model (see *Protocol models*) needed these rules, and the RTL follows them.

* A word buffer entry holds the merged word of its index while any access to it is in flight, and it is written back in a W slot before it is given up.
* An eviction or a release starts only while the heap is idle, and it takes the context's heap position from the buffered word.
* A fragment that is still in the queue when an eviction takes its index is looked up after the eviction and opens a new context. An eviction is therefore not ordered with the descriptor stream, while a release is.
* A link that reaches the granule manager after its chain has been retired is still written, because the link and splice stream of a slice is in order.
* A request waits in the granule manager rather than being refused while the free list or the prefetch queue still holds a granule.

Heap
~~~~

The heap is a binary min-heap of 23-bit entries: a valid flag (1 bit), the key (14 bits) and the context index (8 bits).

.. list-table::
   :header-rows: 1

   * - Levels
     - Entries
     - Storage
     - Word
   * - 0 to 5
     - 63
     - flops
     - one entry
   * - 6
     - 64
     - ``fakeregfile_32x46``, 32 words
     - one child pair, 2 x 23 = 46 bits
   * - 7
     - 128
     - ``fakeregfile_64x64``, 64 words
     - one child pair, 46 of 64 bits used

The heap holds 63 + 64 + 128 = 255 entries, which is why a slice keeps at most 255 contexts although the table has 256 indexes.
A level step reads one child-pair word, compares both children and the parent in parallel, and selects, all in one cycle.
The 63 entries held in flops are found by a parallel match on the context index.
The heap position in the table word is kept exact only for entries in levels 6 and 7, so a sift writes at most three table words.
Each slice runs one heap operation at a time.

A key is the tick at which the opening fragment was granted, less the quota offset when the grant found the source over its class limit.
The top passes the slices the smaller of the quota offset and the age timeout as that offset.
Keys are compared modulo 2^14, and key ``a`` is older than key ``b`` when bit 13 of ``a - b`` is set.
This order holds only while every live key lies within 2^13 ticks of every other, and since no key is newer than the tick, it holds while no live key is more than 8,191 ticks old.

The tick does not advance while a key that the slices report is at least the age timeout old, as *Sabarmati-REE interface*, section "Eviction", states.
The compare is made with the tick as it will stand after an increment already under way, and a withdrawn report keeps its last key, which is no younger than the root that follows it.
A reported key therefore never grows older than the timeout.
Two kinds of live key are not reported.
A key behind a root is younger than the root.
A key whose insert has not yet reached the root started at most the clamped offset behind the tick, plus 2 ticks by which the slices' copy of the tick can lag.
An insert that has waited through a delete goes next, so an insert waits for at most the 7 inserts ahead of it in the insert queue and one delete before each of them and before itself.
With its own, that is 16 heap operations, each of at most 10 cycles of steps and 6 M slots (18 cycles) of position writes, so a key reaches the root within 448 cycles, and the report's registers add 3 more, 451 ticks at most even at a tick a cycle.
The programming limit of *Sabarmati-REE interface*, section "Configuration registers", keeps the age timeout plus the quota offset below 8,192 ticks, so the clamped offset is at most 4,095 ticks.
No live key is then older than the larger of the timeout and 4,095 + 2 + 451 = 4,548 ticks, which is inside the bound.

Slot budget
~~~~~~~~~~~

Twelve cycles give four frames, and so four slots each of L, W and M.
A descriptor uses one L slot and one W slot.
A victim needs one read and up to two heap-position writes in M slots, and a position write costs a read and a write unless its word is in the buffer, so a victim takes up to 5 slots.

.. list-table::
   :header-rows: 1

   * - Traffic in one slice per 12 cycles
     - Descriptor slots
     - Slots left for M
   * - keys spread by the hash, one descriptor on average
     - 2
     - 10
   * - every key in this slice, four descriptors
     - 8
     - 4

With keys spread by the keyed hash, each slice sees one descriptor every 12 cycles on average and keeps three frames in four for heap and victim work.
When every flow falls in one slice and every victim comes from it, 8 + 5 = 13 slots are needed in 12 cycles, so victims retire less often than once every 12 cycles.
The structure is not changed for this case because the heap position must live in the table word.
The throughput targets are measured with keys spread by the hash, and the configurable seed keeps an outside source from steering its flows into one slice.
The rate reached in the single-slice case is recorded under `Results`_.
This case is DR7 in *Sabarmati-REE design review*.

Granule manager
---------------

The buffer is divided into 2,048 granules with 11-bit numbers.
Granule ``g`` is described in link bank ``g[2:0]`` at word ``g[10:3]``, so consecutive granules lie in different banks.
The descriptor is the granule's next pointer, in the low 11 bits of its word in one of the eight 256x32 link banks, and the other 21 bits are written as zero.

The plan also kept the owning slice and the context index in each descriptor.
Nothing reads either field, because a chain is found from its head in the context table and a pop reads only the next pointer.
Both were therefore dropped after RTL freeze, together with the context index in the slice's link entry, which takes 64 flops out of each slice.
The link word keeps its width of 42 bits, and no port changed.

The free list has a head, a tail and a count.
After reset it holds every granule in ascending order, from head 0 to tail 2,047.
Four granules are popped ahead into a prefetch queue, which counts as an owner of its granules.
One controller orders pops and splices and updates head, tail and count in one register stage.

* A splice onto an empty list loads head and tail from the victim's chain and writes no word.
* A pop of the last granule reads no successor, and a splice that meets it is applied after it.
* Any other splice writes the victim's head into the word of the free tail and moves the tail to the victim's tail.

Allocation, link and splice requests of the four slices reach the eight banks through a crossbar at the west boundary, with a round-robin arbiter per bank.

The held-granule counters of the 1,024 sources lie in four 256x32 quota macros.
Source ``s`` is counted in macro ``s[9:8]`` at word ``s[7:0]``.
Each counter is read and written once per grant and once per splice, with a bypass for back-to-back use of one source.
The eight class limits are held in registers here.
A grant carries an over-quota flag back to the slice, which the slice uses when it keys a new context.

The granule manager sends one record per fragment on the buffer-manager link under the link's credits, as set out in *Sabarmati-REE interface*, section "Buffer-manager records".
It also holds the statistics counters and reports ``free_count`` to the top.
Refusal cause 5 and counter address 0x08 are reserved for a per-source ceiling that is planned as a later change.
Free placement room is left beside the quota macros for it.

Per-source ceiling
~~~~~~~~~~~~~~~~~~

The per-source ceiling of *Sabarmati-REE interface*, section "Per-source ceiling", is built as an ECO of the frozen design.
The frozen RTL stays as it is, and the change is a patch that the build applies to a copy of it.
Only the grant pipeline and the statistics bank of the granule manager change, and the slices and the top are not touched.

At the quota read (cycle 10) the held count that the class-limit comparison uses is also compared as ``held[11:1] >= limit``.
For a whole count this is ``held >= 2 x limit``, with no doubled limit to form or to wrap.
A request at its ceiling clears the stage's granted flag, so the record, the answer to the slice, the quota write-back, the bypass and the counters all see a refusal with cause 5.
The comparison ends in the same grant register as the class-limit comparison, so the grant path keeps its cycles.

A granule is popped into the stage at arbitration (cycle 9), one cycle ahead of the comparison, so a refused request gives its granule back.
A request arbitrated in that same cycle takes the given-back granule in place of the prefetch queue's head, and is granted it even when the prefetch queue is empty.
Otherwise the granule waits in a one-entry register ahead of the prefetch queue for the next grant.
Grants therefore keep the order of the free list.
The new paths run from the quota macros' read data through the comparison to the stage's granule select and granted flag, to the one-entry register and to the prefetch queue's read pointer.

Counter 8 joins the statistics bank with a clock gate of its own, as counters 1 to 7 have.
The ECO's layout, cells and sign-off runs are recorded in ``runs/eco.rst``.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ingress
     - input register, kind decode, configuration writes and counter reads
   * - flow hash
     - two-stage keyed hash, slice select
   * - dispatcher
     - one credit counter and output register per slice
   * - victim select
     - modular minimum of the four root keys, free-count pressure, age timeout, crowding
   * - status
     - 32-bit victim and counter records, FIFO towards the south edge

An eviction is due for one of three causes.

.. list-table::
   :header-rows: 1

   * - Cause
     - Condition
     - Context evicted
   * - pressure
     - the free count has fallen below the low threshold and has not yet come back to the high threshold
     - oldest of the four slices
   * - age
     - the oldest context of the four slices has reached the age timeout
     - that context
   * - crowding
     - a slice holds at least the crowd level of live contexts
     - oldest of that slice

Pressure and age take precedence over crowding.
Crowding is needed because a flood of one-fragment flows can fill every slice while half the buffer is still free, which raises no pressure.

Back-pressure on the status stream stops evictions and never stops fragment intake.
Under a full buffer, fragments are therefore refused rather than stalled.
A counter read waits in the input register until the status FIFO has room for its record, and the descriptor stream waits behind it.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Role
     - Macro
     - Count
     - Port use
     - Power
   * - context table 256x64
     - ``fakeram_256x64``
     - 1 per slice, 4
     - single port, slots L, W and M
     - 2.5 mW
   * - heap level 6, 32x46
     - ``fakeregfile_32x46``
     - 1 per slice, 4
     - 1R1W, a read and a write each cycle
     - 4 mW
   * - heap level 7, 64x64
     - ``fakeregfile_64x64``
     - 1 per slice, 4
     - 1R1W, 18 bits of each word unused
     - 4 mW
   * - link bank 256x32
     - ``fakeram7_256x32``
     - 8
     - single port
     - 2.5 mW
   * - quota counters 256x32
     - ``fakeram7_256x32``
     - 4
     - single port
     - 2.5 mW

Every macro is instantiated through a wrapper module.
The macros' Liberty views are characterized at the typical corner only and are used with a 10% derate.
Every timing figure on an SRAM path is therefore an estimate.
The register files come with no layout and with a simulation model whose ports do not match, so the project writes its own models and the GDS merge accepts them as abstracts.

Floorplan and clocking
----------------------

The outline is an L on a 2:1 bounding box of width W and height H.
Its northeast corner, 0.35W by 0.5H, belongs to the port's packet buffer controller.
The first estimate is H = 196 um and W = 392 um, which makes the notch 137.2 um by 98 um and leaves the granule manager a short arm of the same size below it.
The estimate was sized so that the granule manager fits that arm at 54% utilization.
The outline is derived again from the first synthesis, and the table under `Budgets`_ keeps the figures it rests on.

.. code-block:: text

        H +-------+---------------------+---------------------+. . . . . . . . . . . . . . . . .
          |       | u_slice0 (MX)       | u_slice1 (MX)       |                                .
          |       | pins south          | pins south          |  packet buffer controller      .
          |ingress+= spine: dispatch, victim select, status ==+--------------------------------+
          |       | u_slice2 (R0)       | u_slice3 (R0)       | u_granule                      |
          |       | pins north          | pins north          | slice pins west, bm pins north |
        0 +-------+---------------------+---------------------+--------------------------------+
          0                                                 0.65W                              W

The ingress column on the west edge holds the input register, the configuration registers and the hash, next to the descriptor pins.
The spine between the two slice rows carries dispatch east and the slice buses to the granule manager's northwest corner.
It also holds victim select and the status FIFO, whose output runs south in the channel between ``u_slice2`` and ``u_slice3``.
The north row is mirrored (MX) so that the pins of every slice face the spine.
The granule manager takes the slice buses on the upper part of its west edge and faces its grant pins to the notch.
Its twelve macros stand in one row on its south edge, with the quota banks at the east end.
Plain channels between partitions are at most 12 um wide.

.. list-table::
   :header-rows: 1

   * - Layers
     - Use
   * - M1 to M6
     - partition signals and partition grid, with rails, M5 and M6 straps and supply pins on M6
   * - M7
     - top signals, the only top layer over a partition
   * - M8, M9
     - top power mesh, fed at bump sites on a 50 um pitch

M7 is vertical, so every horizontal top wire runs in the spine or in a channel.
The top mesh reaches the M6 supply pins of each partition through M7 landing stripes, which cross the east-to-west pins in both slice orientations.
Their tracks are taken from the top's signal budget.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps of each rail
   * - M9
     - 2 um on a 6.25 um pitch, fed at 16 um bump pads on a 50 um pitch for each rail
   * - M8
     - 2 um on a 6.25 um pitch
   * - M7 over a partition
     - 0.544 um on a 3.6 um pitch
   * - M7 elsewhere
     - 0.544 um on a 10.8 um pitch

M8 and M9 have 0.4 ohm a square and no strap may be wider than 2 um, so both are near-solid and carry no signals.
The VSS bump columns stand 25 um east of the VDD columns, and both rails have three columns over the granule manager, whose 62.9 mW is the largest load.
Each partition's memories carry dense M5 straps (0.216 um on a 1.2 um pitch), because the register files' few M4 supply bars would otherwise meet the cell grid's straps once each.

Each partition builds its own clock tree.
SRAM clock pins load 25 fF each, and a register file has two.
They are sinks of the partition tree from the start, on leaves sized for that load, and are balanced with the registers or given a written offset.
The top's tree drives the five partition clock pins and the top's own registers, and balances them against the insertion delay that each partition's timing view reports.

Budgets
-------

A register-to-register path has 1,120 - 34 = 1,086 ps after setup uncertainty.
A crossing between two partitions sees about 225 ps of clock path that the two trees do not share (an estimate), and 5% OCV on both sides of it costs about 22 ps.
A margin of 50 ps is therefore set aside for OCV and skew between the trees, which leaves 1,036 ps.
That is split 25%, 50% and 25%.

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
   * - source partition, flop to pin
     - 259 ps
   * - top wires and buffers
     - 518 ps
   * - destination partition, pin to flop
     - 259 ps
   * - clock skew and OCV between partition trees
     - 50 ps
   * - static IR drop inside a partition
     - 1.0%
   * - static IR drop from the bumps to a partition's supply pins
     - 2.0%
   * - SLVT cells at each level
     - at most 35%, with flops and clock buffers in RVT
   * - placement utilization of each partition at the floorplan
     - 54%

The partition budgets are written for each partition from this split.
The drops of the two levels add, so their shares make up the 3% limit per rail.
The top takes the larger share because its current runs from the bumps through M9, M8 and the M7 stripes before it reaches any partition.
The macro load used for static IR drop is 2.5 mW per single-port macro and 4 mW per 1R1W macro, so each slice carries 10.5 mW of macros and the granule manager 30 mW.

Outline at RTL freeze
---------------------

The outline is derived from the synthesized areas of the frozen RTL with each partition at 54% utilization.
From RTL freeze on, the cores and the top's height are fixed numbers in the floorplan settings (``core_size`` of each partition, ``die_height`` of the top), so that a later netlist moves neither an outline nor a pin.
The die areas are goals of sign-off: 6,368 um2 for ``context_slice``, 9,968 um2 for ``granule_manager`` and 67,418 um2 for the bounding box of ``sabarmati_ree``.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimated cells
     - Synthesized cells
     - Standard-cell area
     - Macro area
     - Core at 54%
     - Outline
   * - ``context_slice``
     - 20,000
     - 13,351
     - 2,221 um2
     - 1,039 um2 (table 702, level 6 102, level 7 234)
     - 90.02 x 63.18 um
     - 94.34 x 67.50 um
   * - ``granule_manager``
     - 19,000
     - 7,152
     - 1,213 um2
     - 4,213 um2 (12 of 351)
     - 127.06 x 71.55 um
     - 131.38 x 75.87 um
   * - ``sabarmati_ree``
     - 12,000
     - 3,188
     - 577 um2
     - none
     - 53,259 um2 of L core
     - 367.2 x 183.6 um L, 55,620 um2

The bounding box is exactly 2:1, and the notch of 128.52 by 91.8 um takes 0.35 of the width and 0.5 of the height.
The slices lie in two rows, the north row mirrored, with channels of 10.93 um between the slices and 11.65 um to the granule manager.
The ingress column is 20.16 um wide and the spine 44.05 um high.
The top's own cells fill 4.1% of its free rows.

Compact outline
---------------

Release 1.3 lays the same function (specification 1.2, with its spare islands) on a die whose floorplan gives each engine a tile at most 0.9 of the release's.
The bounding box may hold at most 60,676 um2, still 2:1, with the notch at 0.35W by 0.5H in the northeast and every pin on the edge, layer and shape it has at the release, in the same order.
The area comes from the floorplan's shape, not from density: each partition still starts at 54% at the floorplan, and plain channels stay at most 12 um.
The settings are in ``flow/compact``, over those of release 1.2's base, and the outline is checked by the same script as at the release.

What binds the release's outline is its south row.
Margin, ingress column, two slices, two channels, the granule manager and margin fill 366.7 um of the 367.2 um width, while the height has slack: the spine is 44.05 um against the 30 um it needs.
A lower box therefore has to take its width from that row.

.. list-table::
   :header-rows: 1

   * - Item
     - Release
     - Compact
     - Reason
   * - height H
     - 183.60 um
     - 173.88 um
     - the largest height on the 0.54 um step (two rows, so that both sides of the notch fall on rows and sites) whose 2:1 box is within 60,676 um2: 2H\ :sup:`2` <= 60,676 gives H <= 174.18 um
   * - width W
     - 367.20 um
     - 347.76 um
     - 2H
   * - bounding box
     - 67,418 um2
     - 60,468 um2
     - 10.3% less; the L itself holds 49,887 um2
   * - notch
     - 128.52 x 91.80 um
     - 121.72 x 86.94 um
     - 0.35W by 0.5H
   * - slice outline
     - 94.34 x 67.50 um (core frozen at RTL freeze)
     - 93.96 x 67.23 um
     - core 89.64 x 62.91 um, sized again from this netlist at 54% and the release's aspect ratio of 0.70; 53.8% of the rows outside the macros and halos at the floorplan
   * - granule manager outline
     - 131.38 x 75.87 um
     - 131.38 x 75.87 um
     - the width is the macro row: twelve 351 um2 macros, back to back in pairs 0.54 um apart (the macro spacing record's least gap that clears the M4 spacing rule), and six pin channels of 4 um, each facing two macros' M4 pins with room for their hold buffers; the macros stay in one row, since two rows do not fit under the notch. The channels were not closed further, since the row fits at their least width. The height comes from the area at 54%: 53.6% at the floorplan
   * - ingress column
     - 20.16 um
     - 1.44 um, no cells
     - given up (see below); what is left is the south row's rounding
   * - slice channels
     - 10.93 um
     - 10.87 um
     - the release's 10.8 um least width on the partition step of 0.144 um: the status stream comes down the south one, and its 34 pins need about 6.4 um
   * - granule manager channel
     - 11.65 um
     - 11.59 um
     - the release's 11.52 um least width on the partition step, since about 390 slice-lane wires come down it at 69% of its tracks
   * - spine
     - 44.05 um
     - 34.91 um
     - H less two margins and two slice rows (173.88 - 4.32 - 134.46 = 35.10 um), less the north row's snap onto the 0.192 um step of the M4 and M6 tracks
   * - room under the notch
     - 13.63 um
     - 8.77 um
     - the granule manager's north edge to the notch, at least 4.32 um
   * - south row
     - 366.7 of 367.2 um
     - 347.5 of 347.76 um
     - margin 2.16, column 1.44, slices 2 x 93.96, channels 10.87 and 11.59, granule manager 131.38, margin fill to the east

At 173.88 um the south row leaves 212.1 um for the ingress column, both slices and both channels, against 231.5 um at the release.
Reshaping the slices alone does not close it: taller and narrower slices push the spine toward 24 um, below the floors of a row of ingress cells (about 15 um), the status pins between ``u_slice2`` and ``u_slice3`` (6.34 um) and the granule manager's channel.
So the ingress column gives up its width.
Its logic (input register, configuration registers and hash) stands in the west end of the spine, and the descriptor pins are gathered on the west edge along the spine's mouth, in their present order.
The west edge keeps its groups in the release's order, bottom to top: scan from 0.100 to 0.385 of the height beside ``u_slice2``, reset at 0.41, the clock at 0.42, and the descriptor stream from 0.430 to 0.595, which is 74.8 to 103.5 um, inside the spine from 69.5 to 104.4 um.
Each island of spares keeps 6 um from every pin, out of the rows where the port buffers stand.

The row allows one other shape: a routing column of about 6 um with narrower slices of about 91.5 by 69 um and a spine near 31 um.
Both shapes were laid out to the clock tree and judged by global-route congestion of the spine, the status channel and the granule manager's channel, and by the worst crossing paths at placement, beside release 1.2's base (*Runs*, section "Compact outline").
The shape without a column is taken: its spine and granule manager channel are the less congested of the two, and both shapes meet timing at placement with margin.

.. code-block:: text

        H +---------------------+---------------------+. . . . . . . . . . . . . . . . .
          | u_slice0 (MX)       | u_slice1 (MX)       |                                .
          | pins south          | pins south          |  packet buffer controller      .
     desc += ingress, dispatch, victim select, status =+--------------------------------+
          | u_slice2 (R0)       | u_slice3 (R0)       | u_granule                      |
          | pins north          | pins north          | slice pins west, bm pins north |
        0 +---------------------+---------------------+--------------------------------+
          0                                         0.65W                              W

The bump sites keep the release's rule, so every VDD site lies inside the compact L, while VSS loses its column at the east end beside the granule manager (24 sites against 26).
With the release's grid, the first whole sign-off run of the compact top read a VSS drop of 2.14% at the granule manager, over the 2.0% share.
The mesh straps could not simply be packed closer: the deck wants 1 um beside any long M8 or M9 strap, so no pitch of 2 um straps covers more than a third of a layer for each rail, and straps under 0.5 um wide, which the router allows 0.04 um apart, break that rule.
What the compact grid changes is where the current enters and how it reaches the partitions:

* The M9 straps are shifted so that a VSS strap centre stands on every VSS bump centre (the pitch of 6.25 um divides the bump pitch of 50 um), and each VSS pad lands on three VSS straps instead of two; VDD pads keep two.
* Over the partitions the M7 landing stripes stand on a 2.4 um pitch instead of 3.6 um. They stay 0.544 um wide, the widest in the router's width table for M7, since the deck also caps M7 at 640 nm and forbids even multiples of 32 nm.

.. list-table::
   :header-rows: 1

   * - Grid of the compact top
     - VDD drop
     - VSS drop
     - Deck and router
   * - release's grid
     - 1.59%
     - 2.14%
     - clean
   * - 2 um straps on a 5.0 um pitch
     - 1.31%
     - 1.72%
     - 203 router spacing markers on M8 and M9
   * - 0.49 um straps on a 1.06 um pitch
     - 1.36%
     - 1.68%
     - router clean, but 1,537 markers of M8 and M9 spacing rules in the deck's sampled windows
   * - 2 um straps on a 6.0 um pitch
     - 1.52%
     - 1.98%
     - clean by construction (1.0 um apart)
   * - M7 stripes of 0.76 um
     - 1.44%
     - 2.04%
     - clean by construction
   * - 2 um straps on a 6.0 um pitch and M7 stripes of 0.76 um
     - 1.40%
     - 1.86%
     - clean by construction
   * - M9 straps on the VSS bump centres
     - 1.62%
     - 1.92%
     - clean by construction
   * - M9 straps on the VSS bump centres, M7 stripes of 0.76 um
     - 1.45%
     - 1.77%
     - 266 markers of the deck's M7.W.2 (640 nm at most) in a whole run
   * - M9 straps on the VSS bump centres, M7 stripes of 0.64 um on 3.6 um
     - 1.51%
     - 1.81%
     - 640 nm is an even multiple of 32 nm (M7.W.3), and wider than the router's width table
   * - M9 straps on the VSS bump centres, M7 stripes of 0.64 um on 3.28 um
     - 1.26%
     - 1.51%
     - as above
   * - M9 straps on the VSS bump centres, M7 stripes of 0.544 um on 2.88 um
     - 1.49%
     - 1.74%
     - clean by construction
   * - chosen: M9 straps on the VSS bump centres, M7 stripes of 0.544 um on 2.4 um
     - 1.36%
     - 1.54%
     - router clean; the deck in the whole run

The drops are those of sign-off's IR check on each layout (*Runs*, section "Compact outline").

Deep-context derivative
-----------------------

Release 1.4 is a derivative for ports that face floods of small fragments from many flows.
Each slice holds up to 511 live contexts instead of 255.
The granule pool (2,048), the quota counters (1,024 sources), the clock, the ports, the budgets and every target of the requirements are those of release 1.0.
The function is that of specification 1.2 (the per-source ceiling, counter 0x00 and the 1.2 thresholds) with the descriptor queue at 15 and release 1.2's spare plan, widened as described here.
The levels are ``context_slice_deep``, ``granule_manager_deep`` and ``sabarmati_ree_deep``, built by ``make VARIANT=deep``.
The derivative's source is release 1.2's, with the files of ``deep/rtl`` and ``deep/tb`` laid over a copy, so every earlier configuration elaborates as before.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Role
     - Macro
     - Per slice
     - Port use
     - Power
   * - context table 512x64
     - two ``fakeram_256x64``, index bit 8 selects the macro
     - 2
     - one single-port table, one access per slot L, W or M, the other macro's enable low
     - 2.5 mW each
   * - heap level 7, 128 entries
     - ``fakeregfile_64x64``, one child pair per word
     - 1
     - 1R1W, 16 bits of each word unused
     - 4 mW
   * - heap level 8, 256 entries
     - ``fakeregfile_128x64``, one child pair per word
     - 1
     - 1R1W, 16 bits of each word unused
     - 4 mW
   * - link banks and quota counters
     - twelve ``fakeram7_256x32`` in the granule manager, as at 1.0
     - none
     - as at 1.0
     - 2.5 mW each

The derivative holds 28 macros: four in each slice and twelve in the granule manager.
A slice's memories draw 13 mW against 10.5 mW at the release.
``fakeregfile_128x64`` has a model of the project's own, written as for the other register files.

Widths
~~~~~~

The hash still gives 26 bits, split into the slice, a 9-bit table index and a 15-bit key tag, as given in *Sabarmati-REE interface*, section "Deep-context derivative".
The table word stays 64 bits, and the heap entry grows to 24 bits.

.. list-table::
   :header-rows: 1

   * - Field
     - Release
     - Derivative
   * - table index
     - 8
     - 9
   * - key tag
     - 16
     - 15
   * - table word: tag, source, chain head, chain tail, granule count, heap position
     - 16, 10, 11, 11, 8, 8
     - 15, 10, 11, 11, 8, 9
   * - heap entry: valid, key, context index
     - 1, 14, 8 (23 bits)
     - 1, 14, 9 (24 bits)
   * - live and reserved contexts of a slice
     - 0 to 255
     - 0 to 511
   * - crowd level, register 0x07
     - 8 bits, reset 240
     - 10 bits, reset 480
   * - ``alloc_`` and ``victim_`` streams
     - 42 and 26 bits
     - 43 and 27 bits

The ``req_`` stream keeps its 54 bits, since the index gains the bit that the tag loses.

Heap
~~~~

.. list-table::
   :header-rows: 1

   * - Levels
     - Entries
     - Storage
     - Word
   * - 0 to 6
     - 127
     - flops
     - one entry
   * - 7
     - 128
     - ``fakeregfile_64x64``, 64 words
     - one child pair, 2 x 24 = 48 of 64 bits used
   * - 8
     - 256
     - ``fakeregfile_128x64``, 128 words
     - one child pair, 48 of 64 bits used

The heap holds 127 + 128 + 256 = 511 entries.
A slice is full at 511 live and reserved contexts, with 512 valid flops, so the fragment that would open the 512th context is refused for a full slice (cause 2).
The context-full rule (255 granules) is unchanged.

A level step still takes one cycle: it reads one child pair, compares both children and the parent, and selects.
The child pair of a level 5 node lies in level 6, in flops, so that step selects one of 64 flop pairs of 48 bits in the same cycle as the compares.
The 127 entries held in flops are found by a parallel match on the 9-bit context index.
Levels 7 and 8 keep exact table positions, so a sift still writes at most three table words.
A sift takes up to nine level steps.
The reset sweep still takes 256 cycles, because no swept memory has more than 256 words per macro, and the heap register files of 64 and 128 words are cleared within it.

Context table
~~~~~~~~~~~~~

The two macros of the table share one address, data and write-enable path, and index bit 8 selects the macro whose enable is raised.
The other macro stays idle, so the table still serves one access per slot and the slot frame of L, W and M is the release's.
Read data is chosen by the registered index bit 8 in the cycle after the read.
The macro select falls in cycle 6 of the grant path, with the table address, so the grant latency stays that of the release (11 cycles).

Crowd level
~~~~~~~~~~~

A slice is crowded while its live contexts are at or above the crowd level.
The level is 10 bits in the derivative, in register 0x07, in the configuration field to the slices and in each slice's compare, and it resets to 480, the release's 240 of 255 scaled to 511.
A value of 512 or more turns crowding off, since no slice holds more than 511 contexts.
An 8-bit level as at 1.0 would hold every slice near 240 contexts from reset, which is DR17 in *Sabarmati-REE design review*.

Records
~~~~~~~

Both records that leave the block carry the table index and are packed to the bit.
In each, the two-bit kind field holds only two values, so the derivative gives one of its bits to index bit 8 and keeps every other field at its place and width.
In the buffer-manager record bit 63 carries index bit 8 and bit 62 tells a grant (1) from a refusal (0).
In the status record bit 31 carries index bit 8 of a victim record, because bit 30 tells victim records from counter records (DR19).
The pin count, names, edges, layers and order are the release's.

Counter of evicted contexts
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative counts evicted contexts (counter 0x07) at the top, as each victim record enters the status FIFO, and the top answers a read of 0x07 from that count.
The granule manager counted an eviction when its splice slot took the splice, which under a burst from four slices could come up to 12 cycles after the victim record had left the port, below the lower bound of *Sabarmati-REE interface*, section "Counters".
The earlier releases keep the granule manager's count.

RTL freeze
~~~~~~~~~~

The derivative's RTL is frozen at commit 95c7fdd, after its bench, mutants and coverage passed and every level met timing at placement.
A later change needs a reason from a report, a review or a failing test.

Planned sizes
~~~~~~~~~~~~~

The plan, from the release's synthesis, gives a slice of about 20,000 cells (64 more heap entries in flops with their select and match, 256 more valid flops and a 64-pair select of 48 bits), a granule manager of about 7,100 and a top of about 3,300, so about 90,000 placed cells in all levels.
Each partition is sized at 54% from its own netlist, and a slice grows from about 6,300 to about 10,000 um2.

The first synthesis gave 18,963 cells for the slice, 7,193 for the granule manager and 3,319 for the top, within 5% of the plan at each level, so the planned sizes stand as synthesized sizes.
Placed, with the scan flops, the clock trees, the repair buffers and the spare islands, the levels hold 25,648, 11,306 and 9,433 cells (fill, decap and tap cells left out), 123,331 in all, where the plan's 90,000 counted synthesized cells; the planned figure for placed cells is therefore about 123,000.
A slice's die came to 9,513 um2 at 54%.

Slice floorplan
~~~~~~~~~~~~~~~

The slice is sized at 54% from its own netlist, to a core of 113.13 x 76.68 um (a die of 117.45 x 81.0 um), with an aspect ratio of 0.678.
Its pins keep the release's north edge and groups, which face the spine in both slice rows.
The four macros stand in one row on the south edge, from the west.
The two table macros share their address, write data and enables, so they face each other across one channel of 8 um (mirrored and unmirrored), where each shared net crosses straight on M4, and the word buffer stands at the channel's mouth.
The level 8 register file stands back to back with the table and faces a channel of its own, and level 7 faces the heap logic to the east.
The aspect ratio is chosen with the top's rows: at 0.70 the slices would raise the top to 199.26 um, at 0.67 the south row and the slice rows bind together.
Release 1.2's spare plan gives 42 islands of 12 cells, 2% of the slice's placed cells, where the release's 29 islands would cover only 1.4%.

Outline
~~~~~~~

The outline keeps release 1.3's arrangement: no ingress column, its logic in the west end of the spine, and the descriptor pins at the spine's mouth in the release's order.
Its height is the least on the 0.54 um step at which every row fits, as the outline script derives it from the partitions' views (slice 117.45 x 81.0 um, granule manager 131.38 x 75.87 um).

.. list-table::
   :header-rows: 1

   * - Need
     - Height
   * - south row across the box: margins, two slices, both channels at their least widths, the granule manager, on the partition step
     - 196.68 um, binding
   * - both slice rows with the spine
     - 196.32 um
   * - north row beside the notch, within 0.65W
     - 194.21 um
   * - granule manager under the notch
     - 164.70 um

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - Derivative
   * - height H and width W
     - 173.88 x 347.76 um
     - 197.10 x 394.20 um
   * - bounding box
     - 60,468 um2
     - 77,697 um2 (the L holds 64,100 um2)
   * - notch
     - 121.72 x 86.94 um
     - 137.97 x 98.55 um
   * - channels
     - 10.87 and 11.59 um
     - 10.85 and 11.57 um
   * - spine
     - 34.91 um
     - 30.55 um
   * - granule manager
     - on the south margin
     - raised to 4.44 um under the notch, from 18.24 to 94.11 um

The plan's estimate of about 416 x 208 um assumed slices of about 10,000 um2; they came to 9,513 um2.
The spine lies wholly above the granule manager, so with the granule manager on the south margin every slice lane went down the channel beside it, whose 95th percentile of global-route congestion was then 94.6%.
Raised to the notch, its upper lane pins face the spine, and that figure falls to 78.4% at the same height, for 0.10 points more VSS drop.
The west edge keeps its groups in the release's order, bottom to top: scan from 0.100 to 0.405 of the height, reset at 0.43, the clock at 0.44, and the descriptor stream from 0.450 to 0.575, inside the spine's mouth.

Bump sites keep the release's rule: 16 um pads on a 50 um pitch, a site kept only where its pad lies wholly on the die.
At W = 394.20 um the sites keep 8 VDD columns (26 sites) and 8 VSS columns (26 sites), and the east VSS column, whose pads span 401 to 417 um, is lost.
The next height step that keeps it, H = 208.98 um and W = 417.96 um, keeps 26 VDD and 30 VSS sites.
Both candidates were weighed by an IR estimate at the grid stage with release 1.3's grid, the bump pads' feed points and the partitions' power (31.4 mW a slice, 63.0 mW for the granule manager), in an analysis that reads 1.36% VDD and 1.54% VSS on release 1.3's compact top, as sign-off did there.

.. list-table::
   :header-rows: 1

   * - Candidate
     - VDD drop
     - VSS drop
   * - H = 197.10 um, derived
     - 1.32%
     - 1.49%, at the granule manager
   * - H = 208.98 um, partitions as the outline script places them
     - 1.60%
     - 1.48%
   * - H = 208.98 um, partitions at the derived outline's places
     - 1.41%
     - 1.59%

The larger box gains no margin on the worse rail for 12.4% more area, so the derived height stands (DR18).
Release 1.3's grid is carried over: the M9 straps start from the core's west edge at every width, so the release's offset still puts a VSS strap centre on every VSS bump centre, and the M7 landing stripes stand on 2.4 um over the partitions.

Mended derivative
~~~~~~~~~~~~~~~~~

The mended derivative (``deep_mend``) carries the whole mend of section `Mended eviction path`_ in its own copies of the grant pipeline, heap, context slice, top logic and status logic, on the derivative's frozen outlines and pins and under its limits.
Its heap takes two inserts after a delete while six or more wait and it holds fewer than 448 entries, and one insert after a delete otherwise.
Within 64 entries of a full heap a second insert would only bring the slice nearer to full while the crowding eviction that makes room waits, which is where the saturated single-slice run stands, past the reset crowd level of 480: its victims come every 15.21 cycles against the derivative's recorded 15.29.
At a crowd level of 16, and after a prefill at 160, a flood of new flows in one slice keeps the heap below 448 entries, where two inserts a delete keep the slice's intake at 3.04 to 3.07 cycles a descriptor.
At the reset crowd level the same flood holds the heap at about 481 entries: one insert goes after each delete, the insert queue stays full, and it holds back at the lookup the fragments that an index conflict would refuse, so the slice takes a descriptor every 4.54 to 6.65 cycles where release 1.4's derivative takes one every 3.00 (four draws of keys; a miss).
The heap can take in more of such a flood only with inserts ahead of its deletes, which slows the saturated run's victims in the same way: of the rules tried in place of the size term, those that take the flood at 3.01 to 3.02 cycles give 15.53 to 15.97 cycles a victim, and the one that keeps 15.28 takes the flood at 3.08 to 3.15 (``runs/deep_mend_turn_rules.txt``).
With nine level steps a heap operation takes at most 11 cycles of steps and 18 of position writes, so by the count of the context slice's section "Heap" a key reaches the root within 464 cycles, and no live key is older than the larger of the timeout and 4,095 + 2 + 467 = 4,564 ticks.
By the count of section `Second eviction of a slice`_ with 29 cycles an operation, an eviction's record is at the port within 3 + 24 + 11 x 29 + 19 + 26 = 391 cycles of the decision, and a second eviction's within 387 cycles of the first one's record.
The count keeps two insert turns, which the heap gives below 448 entries.

Count of evicted contexts
-------------------------

Counter 0x07 counts an eviction when the granule manager's splice slot takes the eviction splice.
The slot takes one splice at a time, release splices and eviction splices alike, and each takes it two cycles or more.
In releases 1.0 to 1.3 a read of 0x07 was answered from the counter as it stood when the read reached the granule manager.
When release splices are queued ahead of eviction splices in the link lanes, the slot falls behind the victim records, and such a read can miss evictions whose records have already left the status port.
That breaks the lower bound of *Sabarmati-REE interface*, section "Counters".
A burst of evictions alone does not show it, because four eviction splices taken two cycles apart are all counted before a read taken after their last record reaches the counter.
Release 1.4 counts evictions at its top, which the released designs cannot take without changing the top's netlist.
Release 1.5 fixes the count inside the granule manager of two released designs, the compact outline (``compact_fix``) and the ECO design with its per-source ceiling (``eco_fix``), and leaves every pin, outline and the slice netlist as released.

The fault on the released RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fault was shown on the released RTL of both designs before the fix was judged, with the release's bench and with the fixed designs' bench.
Both designs gave the same first error in every run.

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - First error on the released RTL
   * - random, seed 322
     - release's
     - counter 7 read at cycle 13404 and answered at cycle 13413 reads 239, outside 240 to 247
   * - backlog (release splices ahead of an eviction splice in all four lanes, read in the cycle after the last victim record)
     - fixed designs'
     - counter 7 read at cycle 1754 and answered at cycle 1763 reads 0, outside 4 to 8
   * - seeds 1 to 400
     - release's
     - seed 322 as above; seed 260 fails the bench's own tick bound after a period write, which the derivative's bench corrected and the fixed designs' bench carries

With the fix, seeds 1 to 400 of the fixed designs' bench pass on both designs.

Read path against the lag
~~~~~~~~~~~~~~~~~~~~~~~~~

A slice sends its victim record only in the cycle after its link stream has accepted the eviction splice, and the splice reaches the granule manager's lane two cycles after that acceptance.
The record then passes the top's status FIFO and leaves the status port four cycles or more after the splice entered the lane.
A read descriptor taken after the record has left reaches the granule manager's request register three cycles later.
By then the splice has been in its lane for seven cycles or more, so it has either been taken by the slot, and counted, or it is still queued.
A read therefore meets the bound when it counts every eviction splice that is queued in the lanes on its arrival.

Held read
~~~~~~~~~

Each link lane reports the number of eviction splices in its queue and its pin register (0 to 4, since a lane holds at most its four credits).
A read of 0x07 that finds none is answered at once from the counter, with the timing of every other counter read.
A read that finds any is held.
Its snapshot is the lanes' counts, less the splice that the slot takes in the same cycle, one 3-bit count per lane.
Each eviction splice that the slot takes from a lane afterwards counts that lane's snapshot down until it reaches zero.
The read is answered from counter 0x07 in the cycle after the last snapshot count reaches zero, so the counter already holds those evictions.

Because the lanes are first-in, first-out, the splices taken from a lane while its count is above zero are exactly those of the snapshot.
Splices that arrive during the hold queue behind them and do not lengthen it, so the hold is bounded under a flood of evictions from all four slices.
The slot takes a splice at least every four cycles, since the quota bank can make it wait two cycles and the free list one, and it is free a cycle after both parts are done.
Up to the last splice of the snapshot the slot takes at most 16 splices, three ahead of it in its own lane and, round-robin, three of each other lane between its takes.
The hold is therefore at most 64 cycles of slot time, plus the link writes ahead of that splice in its lane.
The bench holds every answer of 0x07 to 80 cycles more than a plain read's 9 cycles, counted from the read's descriptor or from the answer before it, whichever is later, over cycles in which ``stat_ready`` is high.
The longest answer of 0x07 in its runs takes 62 cycles so counted.
A wait for the lanes to empty would not be bounded in that way, and a fixed wait on every read of 0x07 would stall intake behind the read even with empty lanes (DR23).

The held read keeps its selection of counter 0x07 in a flag of its own.
The request register reloads every cycle, and configuration writes leave the ingress without waiting for an outstanding read, so a class-limit write can reach the granule manager during the hold.
That write takes effect as it arrives, and the held read is still answered from counter 0x07 (DR21).
The top keeps one read outstanding and holds the next read in its input register, so reads stay in order and no second read reaches the granule manager during a hold.
The status FIFO keeps a slot for the counter record while the read is outstanding, and the hold depends only on the slot's progress through splices already in the lanes, so it cannot wait on the status port.

Reset clears the held flag and the read's answer, so no stale record follows a reset.
The snapshot counts have no reset and follow the lanes, which reset empty.
The 13 new registers are scan flops, threaded into one of the granule manager's chains by the layout's ECO stage, and the project's scan-shift check shifts through them.
They sit on the free-running clock with no gate, so the scan enable reaches them as it reaches every other register, and a test ends in a reset that clears the held read.
Reads of counters other than 0x07 keep their timing, and the counters count the same events as before.

The reference model has no cycles and answers each read with the count of the evictions ahead of it, the lower end of the bound.
The fix makes the RTL meet that end, so the model's counter reads do not change.

Both designs
~~~~~~~~~~~~

The RTL change is one patch (``eco/evicted/rtl.patch``) of three granule manager files, applied after the released patches of each design.
``make VARIANT=compact_fix`` applies it to release 1.3's source and ``make VARIANT=eco_fix`` to the ECO design's source, each to a copy, so every earlier configuration elaborates as before.
Before a stage was chosen, the change was counted against the spares in reach of its logic, from the patch of each fixed netlist against its start's final database.

.. list-table::
   :header-rows: 1

   * - Design
     - Change
     - Spares within 30 um of the lanes, the splice slot or the counter read
     - Stage
   * - ``granule_manager_compact_fix``
     - 13 registers, 314 logic cells (220 of kinds that the islands lack)
     - 17 of the 18 islands: 17 flops, 153 gates; 11 registers find a spare flop within 30 um of their own places
     - ECO stage
   * - ``granule_manager_eco_fix``
     - 13 registers, 302 logic cells (217 of kinds that the islands lack)
     - none, since the ECO design has no spare cells
     - ECO stage

Most of the logic is the counter read's 24-bit select, which the patch lays again whole because the fan-in of its registers changed, and the snapshot's count of each lane's four entries and pin register.
The change therefore does not fit the compact's spares, and a metal-only change is ruled out.
Both changes are laid by the project's ECO stage on the released final database of each granule manager, as the per-source ceiling was, and are judged by the ceiling ECO's frozen list (ports, outline, pins, pin order, placement of the start's cells, clock tree).
The slice netlist and layout, both partitions' outlines and pins, and each top's routed database stay as released, and each top is finished again over its new granule manager's views and GDS.
The layouts, new paths and sign-off runs are recorded in ``runs/evicted.rst``.

Mended eviction path
--------------------

Release 1.6 mends three faults of the eviction path that the earlier releases share, and lays the two designs of release 1.5 out again with the mend in their RTL.
``eco_mend`` is the ECO design with its per-source ceiling and the fixed count of evicted contexts, laid out as release 1.2's base (the release's floorplans, pins and limits, with spare islands).
``compact_mend`` is release 1.3's function with the same fix, laid out as release 1.3's compact outline.
The RTL change is one patch (``eco/mend/rtl.patch``) over release 1.5's source of each design, applied to a copy, so every earlier configuration elaborates as before.

.. list-table::
   :header-rows: 1

   * - Fault
     - Level
     - Change
   * - the request arbitrated in the cycle of a ceiling refusal is refused for an empty free list when the prefetch queue is empty, although the refusal gives a granule back
     - granule manager
     - the grant pipeline's take includes the given-back granule
   * - live keys can grow older than 2^13 ticks while due contexts wait, since the tick held only for a due eviction without room in the status FIFO
     - top, slice
     - the tick holds while any reported key is due, a withdrawn report keeps its last key, the compare looks one increment ahead, the offset is clamped to the age timeout, and a queued insert goes next after a delete
   * - a victim record leaves the slice when its link stream accepts the eviction splice, and the splice can then wait behind up to 16 splices at the slot, so pressure sees the freed chain late and evicts more contexts than needed
     - slice
     - the slice holds the record until the granule manager's lane has taken the splice

Given-back granule
~~~~~~~~~~~~~~~~~~

A ceiling refusal gives its granule back in the cycle in which the next request is arbitrated, as section "Per-source ceiling" describes.
The grant pipeline marked that request granted only if the prefetch queue or the one-entry register held a granule, so with both empty it was refused with cause 4 while the given-back granule went to the one-entry register.
The take now includes the give-back, so the request is granted that granule.
The new term lies on the path from the quota macros' read data through the ceiling comparison to the stage's granted flag and to the one-entry register, which sign-off times at every corner.

Tick hold
~~~~~~~~~

An eviction takes several cycles, and a slice starts at most one at a time, so when more contexts fall due than the slices can evict, the due contexts wait.
The tick kept running meanwhile, so the waiting keys grew older without bound, and once one passed 2^13 ticks a newer key compared as older, became its slice's root and stopped age eviction there.
The tick now waits while any key that the slices report is due, whether or not its slice has an eviction in flight, and the context slice's section "Heap" derives the bound on every live key.
The compare that decides the hold is made in the cycle before the increment that it would stop, on the registered root keys and on limits kept in step with the tick, so no reported key passes the timeout by even one tick.
When a report drops out, for an eviction in flight or for the heap's rewrite of its root (at most 2 cycles), the last key reported stands in for 7 cycles more or until the eviction's record arrives.
The increment is registered as before, so the compare adds a 14-bit subtraction and a four-way OR ahead of the tick counter's enable.

The offset that the slices take off an over-quota key is the smaller of the quota offset and the age timeout, registered at the top.
A larger offset made a key that was due at once in any case, so the clamp changes only the order among such keys.
The heap gave deletes the first turn, so a run of releases could hold a queued insert back for as long as the slice had contexts to delete.
An insert that has waited through a delete now goes next, which bounds the wait to 16 heap operations.

Victim record after the splice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The granule manager's link lane hands back a credit for each entry it lets go, in the order of its entries.
When a slice's link stream accepts an eviction splice, it counts the credits owed up to and including the splice's own, and tells the victim unit once the last of them is back.
The victim unit holds the record and its data until then.
It goes on with releases meanwhile.
The record therefore follows the slot's take of the splice, so the settle window of 8 cycles after the record covers the free count as section Eviction of the interface states, and the source's held count and counter 0x07 already include the eviction when the record leaves.
A longer fixed settle window would also have covered the free count, at the cost of every pressure eviction, and the wait depends on the splices ahead in the lanes.
Counter 0x07 counts an eviction at the slot's take of its splice, which the record now follows, so the mended designs leave out release 1.5's held read of 0x07, and a plain read counts every eviction whose record has left.

Second eviction of a slice
~~~~~~~~~~~~~~~~~~~~~~~~~~

With the record held, each eviction of a slice would otherwise wait out the previous splice's trip through the lane and the credit's return.
For age and crowding the top therefore starts a second eviction of a slice once the slice has reported its root again after the first, without waiting for the first record.
The slice withdraws its report from the cycle after a command reaches it until the eviction has spliced its chain, and victim select ignores a drop of the report in the three cycles after its pick, which the drop needs to reach the compare stage, so a report seen after the drop is the root that the eviction left.
The status logic keeps the second eviction's cause behind the first, and pressure still chooses only slices with no eviction in flight.
The victim unit takes the second command while the first record is held and starts it when that record has left.
An empty answer leaves at least 6 cycles after the slice's previous record, so the status logic has taken each record before the next replaces it at its input.
The slice reports its next root in the cycle after the splice's acceptance, with the crowded flag already counting the evicted context out.

A full insert queue holds back every fragment at the lookup, refused ones included, and one slice's evictions now take more of its heap.
With six or more inserts queued, two inserts therefore go after each delete, which still puts at most one delete ahead of each insert, as section "Heap" counts.
The single-slice figures under `Results`_ are those of the mended designs with both changes.

The bound of *Sabarmati-REE interface*, section "Eviction", on an eviction's time is counted from the cycle of victim select's pick register.
The slice's pin register and the victim unit's start take 3 cycles, and a release looked up in that time goes ahead of the eviction.
A release's delete waits while its index is still in the insert queue, so the release can wait for the heap operation under way (an earlier release's delete, up to 23 more cycles), for up to 8 queued inserts with its own, and then for its own delete and two insert turns, 11 heap operations of at most 28 cycles each.
From its delete's acceptance the eviction takes 19 cycles to its record at the port (the table read and the drain of a grant in flight, the splice, the lane's take, the credit's return and the status logic), and up to 26 more behind 8 queued links, three other lanes' splices and three other slices' records.
That gives 3 + 23 + 11 x 28 + 19 + 26 = 379 cycles.
A second eviction is picked at least 4 cycles before the first record reaches the port, and the same chain follows, so its record comes within 375 cycles of the first one's.
The count takes the slice's last grant and links as served on arrival, since the grant lanes' arbitration among slices and the free-list controller's turns at the link banks have no bound of their own.

Results
-------

The top-level testbench prints a ``FIGURE`` line for each measured figure.
``descriptor_interval`` is the number of cycles per accepted descriptor with the input saturated and keys spread by the hash.
``victim_interval`` is the number of cycles per retired victim under a flood.
``grant_latency`` is the largest uncontended grant latency.
The single-slice run measures the first two with every key in one slice, and its figures are recorded here and are not bound by a target.
Each result names the testbench run and the sign-off run whose bench check printed it, and *Runs* lists those sign-off runs.
The bench check at commit 1bee942, after the testbench review in *Sabarmati-REE design review*, printed the same five figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Target
     - Result
   * - ``descriptor_interval``
     - workload, sign-off bench at 74c573c
     - at most 3.0
     - 1.55
   * - ``victim_interval``
     - workload, sign-off bench at 74c573c
     - at most 12.0
     - 3.70
   * - ``grant_latency``
     - latency, sign-off bench at 74c573c
     - at most 12
     - 11
   * - ``descriptor_interval``, one slice
     - single_slice, sign-off bench at 74c573c
     - recorded only
     - 3.10
   * - ``victim_interval``, one slice
     - single_slice, sign-off bench at 74c573c
     - recorded only
     - 14.66

The mended designs' bench holds one slice's victims to the recorded 14.66 cycles in the single-slice run, and adds a flood of new flows, every one hashed to slice 0, in four draws of keys (crowd level 16, 480 buffer-manager credits each returned 3 cycles after its record), which it holds to 3.10 cycles a descriptor and 14.66 a victim between the 2,000th and the 7,000th descriptor taken.
The sign-off bench of the whole runs at a9d28de printed, for ``eco_mend`` and ``compact_mend`` alike:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Result
   * - ``descriptor_interval``, ``victim_interval``, ``grant_latency``
     - workload, latency
     - 1.55, 3.66, 11
   * - ``descriptor_interval``, ``victim_interval``, one slice
     - single_slice
     - 3.10, 14.52
   * - descriptor and victim intervals, flood of new flows, draws 1 to 4
     - single_slice (slice_flood)
     - 3.04 / 14.39, 3.03 / 14.40, 3.04 / 14.45, 3.05 / 14.47

Granule ownership among the free list, the prefetch queue, the chains and the grants in flight is covered by one model.
The slice pipeline with its word buffer, evictions, releases and heap-position writes is covered by another.
Both are described in *Protocol models*, with their results and what they leave out.
