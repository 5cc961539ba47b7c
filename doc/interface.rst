Sabarmati-REE interface
=======================

Sabarmati-REE is seen from outside through one clock, one reset, three streams and the scan ports.
Every stream is sampled on the rising edge of ``clk``.
A transfer on a valid/ready stream takes place in a cycle in which both signals are high.
A descriptor that has not been taken may be withdrawn or changed, since only what is offered in a cycle with ``desc_ready`` high is taken.
Once ``stat_valid`` is high, it and ``stat_data`` stay unchanged until the record is taken.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - clock, 893 MHz
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``desc_valid``
     - in
     - 1
     - a descriptor is offered
   * - ``desc_ready``
     - out
     - 1
     - the descriptor is taken in this cycle if ``desc_valid`` is high
   * - ``desc_data``
     - in
     - 128
     - descriptor
   * - ``bm_tx_valid``
     - out
     - 1
     - a grant or refusal record for the buffer manager
   * - ``bm_tx_data``
     - out
     - 64
     - the record
   * - ``bm_rx_valid``
     - in
     - 1
     - a credit return from the buffer manager
   * - ``bm_rx_data``
     - in
     - 8
     - number of credits returned
   * - ``stat_valid``
     - out
     - 1
     - a victim or counter record is offered
   * - ``stat_ready``
     - in
     - 1
     - the policy block takes the record
   * - ``stat_data``
     - out
     - 32
     - the record
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 24
     - scan chain inputs
   * - ``scan_out``
     - out
     - 24
     - scan chain outputs

Descriptors
-----------

The kind of a descriptor stands in ``desc_data[127:126]``.

.. list-table::
   :header-rows: 1

   * - Kind
     - Code
     - Fields
   * - fragment
     - 0
     - key ``[95:0]``, source ``[105:96]``, class ``[108:106]``, fragment identifier ``[124:109]``
   * - release
     - 1
     - key ``[95:0]``, source ``[105:96]``
   * - configuration write
     - 2
     - register address ``[39:32]``, data ``[31:0]``
   * - counter read
     - 3
     - counter address ``[39:32]``

Bits not listed are ignored.
A fragment descriptor announces one fragment that the buffer manager holds, and asks for one granule for it.
A release names a flow whose datagram has been completed downstream.
Configuration writes and counter reads are handled in stream order at the input, but they act on units that fragments reach later.
A write acts on its unit a few cycles after its handshake, as section "Configuration registers" gives for each register, so a fragment taken just before it can still be judged under the new value, and one taken just after it under the old.
A counter read is answered by the granule manager when the read reaches it (see Counters).

Flow hash
---------

The 96-bit key ``k`` and the 64-bit seed ``s`` give a slice, a table index and a key tag.
All operations are on bit vectors, ``rotl(x, n)`` rotates a 32-bit word left by ``n`` bits, and ``^``, ``&`` are bitwise.

.. code-block:: text

   mix(x) = x ^ (rotl(x, 5) & rotl(x, 11))
   a = k[31:0]  ^ s[31:0]
   b = k[63:32] ^ s[63:32]
   c = k[95:64] ^ s[31:0] ^ s[63:32]
   f = mix(a) ^ rotl(mix(b), 8) ^ rotl(mix(c), 16)
   h = mix(f) ^ rotl(f, 16)
   slice = h[1:0]
   index = h[9:2]
   tag   = h[25:10]

The first stage computes ``f`` and the second ``h``.
Each key word is mixed before the fold, so keys that agree in the XOR of their words do not collide for every seed.
A flow is identified by its slice, index, tag and source.
Two keys with equal hash fields and equal sources are the same flow.

Buffer-manager records
----------------------

Exactly one record is sent on ``bm_tx`` for every fragment descriptor that is taken, a grant or a refusal.
Records of fragments that go to different slices can leave in any order.
Records of fragments of one slice leave in descriptor order.

.. list-table::
   :header-rows: 1

   * - Bits
     - Grant
     - Refusal
   * - ``[63:62]``
     - 1
     - 2
   * - ``[61:59]``
     - 0
     - cause
   * - ``[58:43]``
     - fragment identifier
     - fragment identifier
   * - ``[42:41]``
     - slice
     - slice
   * - ``[40:33]``
     - table index
     - table index
   * - ``[32:23]``
     - source
     - source
   * - ``[22]``
     - 1 when the fragment opened its context
     - 0
   * - ``[21:11]``
     - granules the source held before this grant
     - granules the source held, for cause 4, else 0
   * - ``[10:0]``
     - granule
     - 0

The held count is read from the source's quota counter and saturates at 2,047.
Each record takes one credit.
The credit count is zero after reset, and the buffer manager returns its initial credits with ``bm_rx_valid`` once reset has ended.
Credits returned before the third cycle in which ``rst_n`` is high are ignored, because the reset is registered twice on its way to the granule manager.
A cycle with ``bm_rx_valid`` high adds ``bm_rx_data`` to the count, which saturates at 511.
A credit return is applied to the count up to three cycles after it is sampled, so how many credits a return lost to saturation depends on the records sent meanwhile.
No record is sent while the count is zero.
While the count stays at zero, grants wait in the granule manager, its request queues fill, and the slices and then ``desc_ready`` stop.

Refusals
--------

A fragment is refused, with no grant, in the cases below.
A refused fragment changes no table, heap, chain or quota state, and is counted.

.. list-table::
   :header-rows: 1

   * - Cause
     - Code
     - Condition
   * - index conflict
     - 1
     - its index holds a live context of another tag or another source
   * - slice full
     - 2
     - it would open a context while the slice's live and reserved contexts number 255
   * - context full
     - 3
     - its context holds 255 granules, counting grants still in flight
   * - free list empty
     - 4
     - no granule is free when its request reaches the granule manager
   * - per-source ceiling
     - 5
     - reserved for the per-source ceiling, and never sent by this design

An index is reserved from the lookup of a fragment that would open a context until that fragment's grant or no-grant.
While it is reserved, a later descriptor of that index waits at the head of the slice's queue, with every descriptor behind it, and it is looked up again after the grant or no-grant.
So if the opening fragment is refused for an empty free list, the next fragment of the flow opens the context.

Status records
--------------

A victim record is sent for every eviction, and a counter record for every counter read.
A release sends no record.

.. list-table::
   :header-rows: 1

   * - Bits
     - Victim record
     - Counter record
   * - ``[31:30]``
     - 0
     - 1
   * - ``[29:28]``
     - slice
     - counter address ``[5:4]``
   * - ``[27:24]``
     - table index ``[7:4]``
     - counter address ``[3:0]``
   * - ``[23:20]``
     - table index ``[3:0]``
     - counter value ``[23:20]``
   * - ``[19:10]``
     - source
     - counter value ``[19:10]``
   * - ``[9:2]``
     - granule count
     - counter value ``[9:2]``
   * - ``[1:0]``
     - cause: 0 free-count pressure, 1 age, 2 crowded slice
     - counter value ``[1:0]``

Configuration registers
-----------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset value
     - Function
   * - 0x00
     - seed low
     - 32
     - 0
     - seed bits 31 to 0
   * - 0x01
     - seed high
     - 32
     - 0
     - seed bits 63 to 32
   * - 0x02
     - low threshold
     - 12
     - 64
     - pressure starts when the free count is below this
   * - 0x03
     - high threshold
     - 12
     - 128
     - pressure ends when the free count is at or above this
   * - 0x04
     - age timeout
     - 13
     - 4000
     - a context whose key is this many ticks old or older is evicted
   * - 0x05
     - tick period
     - 16
     - 256
     - cycles per tick, 0 counts as 1, taking effect when the running tick ends (see below)
   * - 0x06
     - quota offset
     - 13
     - 1000
     - ticks taken off the key of a context opened by an over-quota source, at most the age timeout
   * - 0x07
     - crowd level
     - 8
     - 240
     - a slice with this many live contexts or more is crowded
   * - 0x10 to 0x17
     - class limit
     - 12
     - 256
     - a fragment of class 0 to 7 is over quota when its source already holds this many granules or more

A write acts on its unit this many cycles after the cycle of its handshake at the port, and a fragment taken in the window before then can be judged under either value.

.. list-table::
   :header-rows: 1

   * - Register
     - Acts after
     - Fragments judged under the new value
   * - seed
     - 2 cycles, at hash stage 1
     - exactly those taken after the write
   * - low and high threshold
     - 2 cycles, in the pressure decision
     - not applicable
   * - age timeout
     - 3 cycles in the age compare, 4 cycles in the offset that the slices take off
     - not applicable
   * - tick period
     - at the first end of a period from 2 cycles on, so a period that ends 0 or 1 cycles after the write runs the old period once more
     - not applicable
   * - quota offset
     - 4 cycles, in the slices; a key takes the offset when its opening grant returns, 11 cycles after the fragment's handshake uncontended
     - those taken up to 7 cycles before the write, and every later one
   * - crowd level
     - 3 cycles in the slices, 6 cycles in victim select
     - not applicable
   * - class limit
     - 4 cycles, in the granule manager; the quota comparison falls 9 cycles after the fragment's handshake uncontended
     - those taken up to 5 cycles before the write, and every later one

The free count that the thresholds are compared with includes the granules popped ahead into the granule manager's prefetch queue.
A class limit is compared with the count that the source held before the fragment's own granule, which is the count that the grant record carries in bits 21 to 11.
A source that holds exactly its limit is therefore over quota for its next fragment, and one that holds one granule less is not.
The age timeout plus the quota offset must stay below 8,192 ticks (2^13), so that the span of live keys never passes half the key range.
A write sets as many low bits of the register as the Bits column gives, and the higher data bits are ignored.
Writes to other addresses are ignored.

Counters
--------

Counters are 24 bits wide, wrap, and are cleared by reset.
A counter read sends one counter record.
With the status FIFO empty and ``stat_ready`` high, the record is offered at ``stat_valid`` 9 cycles after the read's handshake.
Each record ahead of it in the status FIFO adds a cycle, and so does each cycle in which ``stat_ready`` holds it or a record ahead of it at the port.
A read waits in the input register, with ``desc_ready`` low, while no slot of the status FIFO is free and until the record of the read ahead of it has entered the FIFO, so back-to-back reads are answered 6 cycles apart.
In release 1.5's fixed designs a read of 0x07 can also be held, as section "Count of evicted contexts" gives.
The value counts at least every event whose record (buffer-manager or victim record) left the ports before the read descriptor was taken, and at most the events up to the cycle in which the counter record is written.
So a read that closely follows fragments may not yet count them, and a settled count is read once the records of the earlier fragments have arrived.

.. list-table::
   :header-rows: 1

   * - Address
     - Counter
   * - 0x00
     - reserved, reads zero
   * - 0x01
     - granules granted
   * - 0x02
     - refusals for an index conflict
   * - 0x03
     - refusals for a full slice
   * - 0x04
     - refusals for a full context
   * - 0x05
     - refusals for an empty free list
   * - 0x06
     - contexts released
   * - 0x07
     - contexts evicted
   * - 0x08
     - refusals at the per-source ceiling, reads zero in this design

Other addresses read zero.

Eviction
--------

Each slice reports the key of its oldest context.
Keys are 14-bit ticks compared modulo 2^14: key ``a`` is older than ``b`` when bit 13 of ``a - b`` is set.
A context's key is the tick at which its opening fragment was granted, less the quota offset, or the age timeout where that is smaller, when its source already held at least its class limit before that grant.

An eviction is due when any of these holds.

* Pressure: the free count fell below the low threshold, and has not yet reached the high threshold.
  The oldest context of the four slices is evicted.
* Age: the oldest context of the four slices is at least the age timeout old.
  That context is evicted.
* Crowding: a slice holds at least the crowd level of live contexts.
  That slice's oldest context is evicted.

Pressure and age take precedence over crowding, and age over pressure in the cause that the record gives.
The cause is decided on the roots that the slices last reported, and the record gives the cause for which the eviction was started.
The slice then evicts its root as it stands when the eviction starts.
A slice's crowded flag counts a new context from its grant, some cycles before the context's heap insert reaches the root.
So a context that opens with a key already past the timeout, in a slice that it makes crowded, can be evicted under the crowding cause, or under pressure with cause 0.
The oldest context is chosen among the slices that can take an eviction, and ties go to the lower slice.
For age and crowding, a slice can take an eviction when it has none in flight, or when it has one in flight and has reported its root again since that eviction reached it.
So up to two evictions per slice can be in flight, and the slice starts the second once the first one's record has left.
For age and crowding an eviction is in flight until its victim record (or its empty answer) enters the status FIFO.
An eviction is started only when the status FIFO has room for its record.
The status FIFO holds 8 records besides the one offered at the port, and an eviction or a counter read takes its slot when it starts.
Under pressure at most two slices have an eviction in flight, and for this limit and for the choice of the oldest an eviction counts as in flight until 8 cycles after its victim record (or its empty answer) reaches the top's status logic, two cycles before the record enters the status FIFO.
The cycles count from there and not from the record's transfer at the port, which ``stat_ready`` can delay.
Crowding evictions wait while pressure is on.
So pressure can evict one context more than the high threshold needs.
Victim records of one slice leave in the order of their evictions, and records of different slices in any order.
An eviction whose reported root was released in the few cycles between the report and the command sends no record, whether or not the slice is empty, and victim select then chooses again from a fresh report.
The tick does not advance while any slice's oldest context is at least the age timeout old, whether or not that slice has an eviction in flight.
While a slice's report is withdrawn, for an eviction in flight or for up to 8 cycles after the report drops out, the last key that the slice reported counts in its place.
Nor does the tick advance while a due eviction waits for room in the status FIFO.
So a backlog of due contexts, or back-pressure on ``stat_ready``, stops the ages of the live contexts, and no live key grows older than the age timeout or the clamped offset.
Fragment intake never waits for the status stream.

The evicted context's chain is returned to the free list, its source's held count is reduced by its granule count, and a victim record is sent.
The slice sends the record once the granule manager has taken the eviction's splice from its link lane.
By the cycle in which the record leaves the slice, the free count includes the chain and the source's held count is reduced, so both do at least 5 cycles before the record can be offered at the port.
An eviction has no bound on its time from the decision to its record at the port.
It waits for the grants of its context's fragments that have been looked up, which wait for the buffer manager's credits, and its record waits for ``stat_ready``.
While an eviction is pending, its slice looks up no release, so at most one release of the slice goes ahead of it.
With no record waiting for a buffer-manager credit, ``stat_ready`` high and the granule manager's grant lanes and link banks taking the slice's requests as they arrive, the record of an eviction started with none of its slice in flight is at the port within 379 cycles of the decision, and a second eviction's within 375 cycles of the first one's record.
A release of a live flow does the same, without a record.
A release that names no live flow does nothing.
A release is handled in descriptor order, so every fragment of its flow taken before it is granted, refused or linked first, and the chain returned includes them.
An eviction is not in descriptor order.
It waits for the fragments of its context that have been looked up, and the chain and the victim record's granule count include them.
A fragment of that flow taken before the victim record but not yet looked up can be served either way: in the evicted context, counted in the record, or after the eviction, in a new context that it opens.

Reset
-----

``rst_n`` is synchronous and active low.
It clears every control register at every level.
It must be held low for at least 8 cycles.
After it rises, each level clears its memories in a sweep of 256 cycles: the context tables' valid bits and heap words, the free list threaded through all 2,048 granules, and the quota counters.
The sweep threads the free list in granule order, with granule 0 at the head and 2,047 at the tail, so until the first splice the granules are granted in ascending order.
``desc_ready`` stays low until every sweep has finished.
``desc_ready`` and ``stat_valid`` are low from the third cycle of reset, and ``bm_tx_valid`` from the fourth, until the sweep has ended.
Configuration registers return to their reset values.

Ordering
--------

Where two requests meet on one resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Resource
     - Outcome
   * - one context
     - descriptors of one index are served in descriptor order, and an eviction of the context waits until every fragment of it that has been looked up has its grant or refusal
   * - one table word
     - every write carries the latest value of every field, and the order of lookups, updates and heap-position writes is free
   * - one link bank
     - a link that waits at its bank (see Granule manager streams) is written before the bank writes a second link of any other slice, so it is among the next four links that the bank writes.
       While a link waits and the free-list controller, which goes first, leaves the bank free, the bank writes one link a cycle.
       The order between slices is otherwise free.
   * - one quota word
     - grants and splices of one source are applied in the order they reach the granule manager
   * - free list head and tail
     - one controller orders pops and splices, and the order of a pop and a splice that meet is free

Granules are granted in the order of the free list.
A returned chain is appended whole to its tail, in the order in which its granules were granted, so after the reset order each returned chain is granted as one run in that order.
The chains of one slice's evictions reach the free list in the order of its victim records, and a pressure victim's chain is there by the time that section Eviction gives.
The chains of one slice's releases reach the free list in descriptor order, since the slice hands its releases and evictions to its link lane one at a time and the lane is kept in order.
While no record waits for a buffer-manager credit, a release's chain is on the free list within 352 cycles of its descriptor's handshake: up to 21 splices of its slice, its own included, and one eviction splice, each waiting at most 16 cycles for its lane's turn at the splice slot.
The order between chains of different slices, such as the releases of two slices, is free.

Granule manager streams
-----------------------

The granule manager is a hardened partition, and each slice reaches it through one lane of the streams below.
They are specified here for the granule manager's own testbench, which drives them directly.
Lane ``n`` uses bit ``n`` of each valid and credit bus and bits ``[n*W+W-1:n*W]`` of each data bus, where ``W`` is the width in the table.

.. list-table::
   :header-rows: 1

   * - Stream
     - Direction
     - W
     - Flow control
   * - ``alloc_valid``, ``alloc_data``
     - in
     - 42
     - a pulse on ``alloc_credit`` for each request taken
   * - ``grant_valid``, ``grant_data``
     - out
     - 13
     - none, a lane's requests are answered in order
   * - ``link_valid``, ``link_data``
     - in
     - 42
     - a pulse on ``link_credit`` for each link or splice taken

Once the sweep after reset has ended, ``cfg_ready`` rises and each lane receives four credits of each kind, one a cycle.
A lane holds up to four entries of each input stream in order.
An entry can be taken from the cycle after it is sampled, and its credit pulse comes in the cycle after it is taken.

.. list-table::
   :header-rows: 1

   * - Word
     - Fields
   * - request
     - notice ``[41]``, cause ``[40:38]``, opening ``[37]``, fragment identifier ``[36:21]``, class ``[20:18]``, source ``[17:8]``, table index ``[7:0]``
   * - grant
     - over quota ``[12]``, granted ``[11]``, granule ``[10:0]``
   * - link
     - 0 ``[41]``, zero ``[40:22]``, to ``[21:11]``, from ``[10:0]``
   * - splice
     - 1 ``[41]``, released ``[40]``, source ``[39:30]``, granule count ``[29:22]``, tail ``[21:11]``, head ``[10:0]``

A request is answered by one buffer-manager record, and also by one grant on its lane unless it carries the notice flag of a refusal found in the slice.
The granted flag of a grant is 0 when the free list was empty, and the over-quota flag is 1 when the source already held at least its class limit.
``grant_data`` is defined only in a cycle in which the lane's ``grant_valid`` is high.
In other cycles it can change, whether or not another lane has a grant, and the slice ignores it.

A link makes ``to`` the successor of granule ``from``, and the successor is all that the granule manager keeps of a link.
The link at the head of a lane waits for the link bank of its ``from`` granule, ``from[2:0]``, with the bound that the Ordering table gives for one link bank.
A splice appends the chain from ``head`` to ``tail`` to the free list and takes its granule count off the source's held count.
Links and splices of one lane are applied in the order they were sent.

Per-source ceiling
------------------

The late change adds a hard ceiling on the granules that one source may hold.
It is built as an ECO of the frozen design, and this section describes the ECO design.
The frozen design sends no refusal with cause 5 and reads counter 0x08 as zero, as the sections above state.
Everything else above holds for the ECO design unchanged.

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen design
     - ECO design
   * - refusal cause 5
     - never sent
     - the fragment's source is at its ceiling
   * - counter 0x08 (``STAT_CEILING``)
     - reads zero
     - refusals at the ceiling

Ceiling comparison
~~~~~~~~~~~~~~~~~~

A fragment request that reaches the quota read in the granule manager is refused with cause 5 when

.. code-block:: text

   held >= 2 x limit[class]

``held`` is the source's quota counter before the new granule, which is the count that the class-limit comparison uses and that the record's held field reports.
A source holding exactly its class limit is over quota, and a source holding exactly twice its limit is at its ceiling.
With limit ``L`` the fragment that finds ``2L - 1`` granules held is granted, and the one that finds ``2L`` is refused.
``2 x limit`` is formed on 13 bits, so it reaches 8,190 at the largest limit of 4,095 and never wraps.
A held count cannot exceed 2,048, so limits from 1,025 to 4,095 never refuse.
A limit of 0 refuses every fragment request of its class.

The ceiling is decided at the quota read, beside the class-limit comparison, and adds no cycle to the grant path.
A fragment that the slice refuses for causes 1 to 3 keeps that cause and is not compared.
The ceiling comes ahead of the free list, so a fragment at its ceiling is refused with cause 5 also when no granule is free.
A configuration write of a class limit acts on fragments as described in section "Descriptors".

Refusal at the ceiling
~~~~~~~~~~~~~~~~~~~~~~

A ceiling refusal changes no table, heap, chain or quota state, and it takes no granule.
The granule that the refused fragment would have been given goes to the next grant, which can be the request arbitrated in the cycle of the refusal, so until the first splice after a reset the granules are still granted in ascending order.
Until that grant takes it, the granule is not counted in the free count, which can therefore read one low meanwhile, as it does for a granule in flight to a grant.
It is counted in counter 0x08.

The buffer manager receives a refusal record with cause 5.
Its held field (``[21:11]``) carries the count that the comparison read, saturated at 2,047, as for cause 4.

The slice receives the same no-grant answer that it receives for an empty free list, and handles it in the same way.
An opening fragment that is refused at the ceiling leaves its index unreserved, so the next fragment of the flow that is granted opens the context.
A refused fragment of a live context leaves the context's chain and count as they were.

Counter 0x08
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Counter
     - Width
     - Reset value
     - Counts
   * - 0x08
     - refusals at the per-source ceiling
     - 24
     - 0
     - one for every refusal record with cause 5

The counter wraps and is cleared by reset, as every counter is.
A counter read of address 0x08 sends one counter record with that address and the count, within the bounds given in section "Counters".
Configuration address 0x08 is not a register, and writes to it are ignored.

Order with splices of the same source
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Grants, refusals and splices of one source meet on its quota word, and are applied in the order in which they reach the granule manager.

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - a splice and a fragment of the source wait for the quota read in the same cycle
     - the splice is taken first, and the fragment is compared with the count after the splice
   * - a fragment is read in the cycle after a grant or splice of the same source
     - it is compared with the count that the grant or splice writes back, taken from the bypass
   * - a splice or fragment follows a ceiling refusal of the same source
     - it reads the unchanged count, because the refusal writes nothing back
   * - a release or eviction of the source precedes the fragment in descriptor order
     - the fragment may be compared with the count from before the release's splice, because the splice reaches the granule manager on the slice's link stream later, within the time that section "Ordering" gives

So a fragment that closely follows a release of its own source can still be refused at the ceiling, and one that follows the settled count after the release's records is compared with the lowered count.

Specification 1.2
-----------------

Specification 1.2 is the interface of release 1.2.
Release 1.2 is the ECO design of section "Per-source ceiling" with two changes: counter address 0x00 reads the free count, and the two pressure thresholds have new reset values.
Every other section above holds for release 1.2 unchanged.
Where the sections above differ from this one, they describe releases 1.0 and 1.1.

.. list-table::
   :header-rows: 1

   * - Item
     - Releases 1.0 and 1.1
     - Release 1.2
   * - counter 0x00
     - reserved, reads zero
     - free count
   * - reset value of the low threshold (0x02)
     - 64
     - 96
   * - reset value of the high threshold (0x03)
     - 128
     - 192

Free count read
~~~~~~~~~~~~~~~

A counter read of address 0x00 sends one counter record whose value is the free count, zero-extended from 12 to 24 bits.
The free count is the figure that the pressure thresholds are compared with, the granules on the free list plus those popped ahead into the prefetch queue.
It ranges from 0 to 2,048 and does not wrap.
It is sampled in one cycle between the cycle in which the read descriptor is taken and the cycle in which the counter record is written.
The read changes no state.

A granule leaves the free count when it is popped from the prefetch queue for a request, and returns to it when the splice of its chain reaches the free list.
So the free count leaves out the granules of live contexts, those of requests between the prefetch queue and their grant, and those of released or evicted contexts whose splice has not yet arrived.
It also leaves out a granule given back by a ceiling refusal until the next grant takes it (see "Refusal at the ceiling").
A victim's chain can be back before its victim record has left the status port.
A released chain can be back before the records of fragments of other flows that its slice took ahead of the release.

In the bounds below, ``H`` is the number of granules of live contexts as the records show them: a grant adds its granule to its context, a victim record frees its context, and a release frees its context once every fragment of its slice taken before the release has its record.
The streams are idle once no descriptor has been taken for 332 cycles, in which no record has waited for a buffer-manager credit and ``stat_ready`` has been high.
By then the chain of every context that ``H`` no longer counts is on the free list.
The figure covers the 82 releases that the input and the slices can hold (15 in each slice's queue, one in its victim unit and 4 in its link lane), taken by the splice slot at its slowest rate of one every 4 cycles, and 4 cycles for the last to reach the free count.

.. list-table::
   :header-rows: 1

   * - State in the sampling window
     - Value
   * - after the sweep of a reset, before the first grant
     - 2,048
   * - every granule held by a context
     - 0
   * - lower bound, idle streams
     - 2,048 - ``H``, less one while a granule given back at the ceiling waits
   * - lower bound, traffic
     - as for idle streams, less one for each fragment taken and not yet answered, and less the granules of every context freed since the streams were last idle
   * - upper bound
     - 2,048 - ``H``, plus the granules of the contexts whose release has been taken but that ``H`` still counts, and of the victims whose records leave after the read descriptor is taken

A read of 0x00 can meet pops, grants and splices in its sampling window.
The value is the count of one cycle of the window, so whether it includes each of them is free.

Pressure thresholds at reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset sets the low threshold to 96 and the high threshold to 192.
With these values and no configuration write, pressure starts when the free count falls to 95 and ends when it reaches 192.
A write of either threshold acts as section "Configuration registers" gives, and a reset returns both to 96 and 192.

When every live context lies in one slice, pressure evicts one context at a time, because pressure chooses only among slices without an eviction in flight.
Each decision then sees the chain of the eviction before it, and the last pressure victim is the one whose chain lifts the free count to the high threshold or above.
So with contexts of one granule each in one slice, pressure from the reset values ends at a free count of exactly 192.

Reference model
~~~~~~~~~~~~~~~

The reference model describes release 1.2 when it is built as ``Engine(ceiling=True, specification_1_2=True)``.
In that mode a counter read of 0x00 returns the model's free count, which between transactions is 2,048 less the granules of live contexts, and a reset sets the thresholds to 96 and 192.
Without ``specification_1_2`` the model is the design of the sections above, and address 0x00 reads zero.
The directed programs of the testbench come out of the model in this mode as they do for the ECO design, except that in the pressure case of the eviction program one drain, with the victims it expects and the release after it, comes earlier.
Those victims are the same, so release 1.2 is tested with the ECO design's programs.

Deep-context derivative
-----------------------

Release 1.4 is a derivative whose slices hold up to 511 contexts each.
It has the ports, pins, streams, budgets and function of specification 1.2, with the differences below.
Everything not named here is as in the sections above, except that release 1.4 keeps the eviction path of the releases before the mend, whose faults the README lists; the mended derivative (``deep_mend``) follows sections "Eviction" and "Per-source ceiling" as they stand.
Its heap has nine levels, each heap operation counts 29 cycles, and in the mended derivative the record is at the port within 391 cycles of the decision, and a second eviction's within 387 cycles of the first one's record, under the conditions of section "Eviction".

Flow hash and refusals
~~~~~~~~~~~~~~~~~~~~~~

The hash ``h`` is computed as in section "Flow hash" and split as follows.

.. code-block:: text

   slice = h[1:0]
   index = h[10:2]
   tag   = h[25:11]

A fragment that would open a context is refused for a full slice (cause 2) when the slice's live and reserved contexts number 511.
The other refusal rules are unchanged.

Buffer-manager records
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Grant
     - Refusal
   * - ``[63]``
     - table index ``[8]``
     - table index ``[8]``
   * - ``[62]``
     - 1
     - 0
   * - ``[61:59]``
     - 0
     - cause
   * - ``[58:43]``
     - fragment identifier
     - fragment identifier
   * - ``[42:41]``
     - slice
     - slice
   * - ``[40:33]``
     - table index ``[7:0]``
     - table index ``[7:0]``
   * - ``[32:23]``
     - source
     - source
   * - ``[22]``
     - 1 when the fragment opened its context
     - 0
   * - ``[21:11]``
     - granules the source held before this grant
     - granules the source held, for cause 4, else 0
   * - ``[10:0]``
     - granule
     - 0

Status records
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Victim record
     - Counter record
   * - ``[31]``
     - table index ``[8]``
     - 0
   * - ``[30]``
     - 0
     - 1
   * - ``[29:28]``
     - slice
     - counter address ``[5:4]``
   * - ``[27:24]``
     - table index ``[7:4]``
     - counter address ``[3:0]``
   * - ``[23:20]``
     - table index ``[3:0]``
     - counter value ``[23:20]``
   * - ``[19:10]``
     - source
     - counter value ``[19:10]``
   * - ``[9:2]``
     - granule count
     - counter value ``[9:2]``
   * - ``[1:0]``
     - cause: 0 free-count pressure, 1 age, 2 crowded slice
     - counter value ``[1:0]``

Bit 30 alone tells a victim record from a counter record.
At release 1.0 a record with bit 31 set is never sent, so a decoder of the release that tests both kind bits takes a victim record of an index from 256 to 511 for an unknown kind.

Crowd level
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset value
     - Function
   * - 0x07
     - crowd level
     - 10
     - 480
     - a slice with this many live contexts or more is crowded; 512 or more turns crowding off

What the buffer manager and the policy block decode differently
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The buffer manager tells a grant from a refusal by bit 62 alone and takes the table index from bits 63 and 40 to 33.
The policy block tells a victim record from a counter record by bit 30 alone and takes the table index of a victim from bits 31 and 27 to 20.
A flow is identified by its slice, its 9-bit index, its 15-bit tag and its source, so a record of the derivative names a flow that the release's 8-bit index cannot.
Software that writes the crowd level writes 10 bits, and a write of 240 that suited the release crowds a slice at less than half of its contexts.

Reference model
~~~~~~~~~~~~~~~

The reference model describes the derivative when it is built as ``Engine(ceiling=True, specification_1_2=True, deep=True)``: 511 contexts a slice, the 9-bit index and 15-bit tag, the 10-bit crowd level with its reset value of 480, and both record formats above.

Count of evicted contexts
-------------------------

Release 1.5 fixes counter 0x07 in the granule manager of two released designs, the compact outline and the ECO design with its per-source ceiling.
Every port, record format, register and counter bound of those designs is as above.
Releases 1.0 to 1.3 can answer a read of 0x07 with fewer evictions than section Counters allows, when release splices hold the granule manager's splice slot behind the victim records.

In the fixed designs a read of 0x07 that meets eviction splices still queued in the granule manager is answered once they have been counted.
Its counter record can then leave up to 80 cycles later than section "Counters" gives for a plain read.
A counter read that follows waits in the input register behind it, as before, and its own time counts from that answer.
Configuration writes that follow the read take effect during the wait.
Reads of other counters, and reads of 0x07 with no eviction splice queued, are answered with the timing of releases 1.0 to 1.3.
The mended designs have no such hold.
Their victim record leaves only after the slot has taken its splice, which counts the eviction, so a read of 0x07 has the timing of every other counter read and counts every eviction whose record left before the read was taken.
