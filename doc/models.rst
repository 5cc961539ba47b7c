Protocol models
===============

Two Murphi models check the protocols of Sabarmati-REE ahead of the RTL and alongside it.
The granule ownership model covers the messages between the slices and the granule manager, and who owns each granule.
The slice pipeline model runs the context slice's table pipeline cycle by cycle.
Both are checked with Rumur.

``make model`` (or ``make -f mk/model.mk model`` on its own) turns each model into a C checker, compiles it with ``-O2 -mcx16`` and runs it with four threads.
The target fails when a property fails, when a cover point is never reached, or when a checker runs for more than five minutes.
It stops with a message if ``rumur`` is missing, which comes with the Debian package ``rumur``.
Checkers and their logs are written to ``build/murphi/``.
The models are not run in CI.

Both models start from the state after the reset sweep.
Fields that no one reads in a state are undefined there (an idle queue entry, the link word of a granted granule, a table word whose buffered copy has changed).
This keeps the state count down, and Rumur reports any read of an undefined value as an error, so the runs also show that no stale data is used.

Granule ownership model
-----------------------

The model contains the link banks, the free-list controller with its head, tail and count, the prefetch queue, and two slices with their chains.
A slice sends allocation requests, receives grants and refusals in request order, and sends link and splice requests on one ordered stream.
Eviction and release are a single action here, because both send the same splice.
Each message is one atomic step, and the pop of the free-list head takes two steps (the read of the head word is issued, then returns), so that splices can come between them.
Granules and slices are scalarsets, so symmetry reduction applies.

.. list-table::
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - granules
     - 2,048
     - 4
   * - slices
     - 4
     - 2
   * - contexts per slice
     - 255
     - 2
   * - prefetch queue entries
     - 4
     - 2
   * - allocation requests in flight per slice
     - 4
     - 2
   * - link and splice requests in flight per slice
     - 4
     - 2

Every granule has a reference owner: the free list, the prefetch queue, a grant in flight to one slice, a chain of one context, or a spliced chain on its way back.
The checks are listed below.

.. list-table::
   :header-rows: 1

   * - Check
     - How
   * - every granule has exactly one owner, and none is lost
     - invariant: the count of each owner matches its structure, and every open chain walks from head to tail over its own granules, through links still queued on the stream
   * - free list
     - invariant: the list walks from head to tail over exactly ``free_count`` granules, all owned by the free list
   * - link before splice
     - assertion: a splice that reaches the controller walks from head to tail through written links only
   * - pop and splice
     - assertion: no word is written while a pop read of it is in flight, and no splice writes the word being popped
   * - unexpected messages
     - error: a grant for a context in the wrong state, a grant of a granule not granted to the slice, a link between granules that the slice does not own, a link from a granule that is not a chain tail, or a splice of a chain the slice does not own
   * - no deadlock
     - liveness: from every state, all granules can return to the free list, and Rumur's deadlock check finds no state whose every step leaves it unchanged

The model leaves out the following: cycle timing, bank conflicts and the crossbar arbiters (with four granules each granule has a bank of its own, and a bank access is atomic), the quota counters and class limits, the buffer-manager credits, and the refusals that a slice makes without asking the granule manager.

The model required the following decisions.

* A pop of the last granule reads no word. A splice that meets it is applied after it, onto the empty list, and loads head and tail without a write.
* While the read of the head word is in flight, the head is unknown and no second pop starts. A splice can still write the tail word, because the list then holds at least one more granule, so the tail cannot be the word being read.
* A prefetch entry is not granted before its pop read has returned.
* A request is refused for an empty free list only when both the prefetch queue and the free list are empty. If the prefetch queue is empty while the free list still holds granules, the request waits.
* The stream of a slice is served strictly in order. A link is written to its bank before the next entry is taken, so a splice cannot pass a link ahead of it.
* A link can arrive after its chain has been retired, with the splice behind it on the stream. The granule manager must still write it, so an owner check on a link must accept a chain that is being freed.
* A granted granule's link word is undefined until the granule is linked, and the word of a chain tail is not read.

Slice pipeline model
--------------------

The model contains one slice, one transition per clock cycle.
It has the 3-cycle frame of slots L, W and M on the single-port table, the valid flops, the word buffer, the descriptor queue, allocation requests with their grants or no-grants in request order, the victim unit and the heap unit.
All units decide on the registers as they stand at the start of the cycle, and only one table access is made per cycle.
Descriptors and eviction commands from the top arrive between cycles.
The granule manager may answer a request in any later cycle, with a grant or a no-grant.
The heap order is left free, so any context in the heap can be the root, and a heap operation can move any context into the flop levels or to any free position in levels 6 and 7.

The table word is reduced to two fields.
The granule count stands for the chain head, tail and count, which change together, and the heap position is kept as it is.
Tag and source are set when a context opens and never change while it lives, so they are left out.

.. list-table::
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - table indexes
     - 256
     - 3
   * - word buffer words
     - 8
     - 2
   * - descriptor queue entries
     - 15
     - 1
   * - allocation credits
     - 4
     - 2
   * - granules per context
     - 255
     - 3
   * - live and reserved contexts per slice
     - 255
     - 2
   * - heap positions with a table field (levels 6 and 7)
     - 192
     - 2
   * - position writes per heap operation
     - up to 3
     - 1

The smallest sizes at which two indexes compete for the word buffer are three indexes and two words.
The queue depth of 1 and the single position write per heap operation keep the run under five minutes.
With two position writes per operation the run took 243 s, and with two queue entries it did not finish within 15 minutes.

.. list-table::
   :header-rows: 1

   * - Check
     - How
   * - every whole-word write carries the latest value of every field
     - assertion at every table write, against reference values updated at each merge
   * - a word read back from the table is current
     - assertion at every fill, and invariant over buffer and table
   * - a context evicted or released has no fragment between lookup and update
     - assertion at the victim or release read: no pending fragment, reservation, insert or outstanding request of the index
   * - no grant lands in a freed context
     - assertion at every grant merge
   * - no chain is spliced twice
     - assertion at the victim or release read
   * - the heap position taken by a delete is current
     - assertion at the delete
   * - counts never exceed their limits
     - invariant: granule count plus grants in flight at most 3, live plus reserved contexts at most 2
   * - no deadlock
     - liveness: from every state, the queue, the requests, the victim unit, the heap and every unwritten word can all drain

The model leaves out the following: the heap's keys, sift order and level timing, the tick and the age and pressure rules, victim selection at the top, eviction commands that find the slice empty, status back-pressure, tag and source fields with the index-conflict refusal, granule identities and link requests (the granule ownership model has them), the latency of the granule manager, the reset sweep, descriptors queued behind a waiting head, and heap operations that write more than one position.

The model required the following decisions.

* Every table access passes through the word buffer. A field update is merged into the buffered word and marks it, and a later write slot writes the whole word as the buffer then holds it. A merge in the cycle of the word's write leaves the word marked.
* A word stays in the buffer while it has a fragment between lookup and update, a pending opening or an unwritten change. Any other word can be replaced. The count of fragments in flight is kept in the buffered word.
* A lookup of an index that is not buffered reads the table into a free word. If no word is free, the lookup waits.
* The queue head waits without a lookup while its index is reserved by a pending opening or held by the victim unit. The queue stays in order, so descriptors behind it wait too. After the grant or no-grant the head is looked up again.
* An index is busy while it has a fragment between lookup and update, a pending opening, or a heap insert that has not finished. An eviction or release waits until its index is not busy.
* A victim read or release read is made only while the heap unit is idle, and the delete starts in the same cycle on the heap position just read. No word is kept for a waiting delete, and no heap move can make that position stale.
* The victim read takes an M slot (or an idle L or W slot), and the release read takes its L slot. The two therefore cannot decide in the same cycle, and whichever comes second finds the context invalid.
* An opening's heap insert starts when the heap is idle, after the table update.
* A heap move into the flop levels writes nothing, and the table field of that context is not read again until a move back into levels 6 or 7 writes it.
* An idle slice holds its frame at slot L, so a descriptor that reaches it is looked up in the next cycle.

Results
-------

Both models were run with ``make model`` on four threads.
Times include the liveness pass.

.. list-table::
   :header-rows: 1

   * - Model
     - State size
     - States
     - Rules fired
     - Time
     - Result
   * - granule ownership
     - 260 bits
     - 463,436
     - 2,259,789
     - 35 s
     - no error, all 6 cover points reached
   * - slice pipeline
     - 133 bits
     - 1,273,000
     - 5,411,991
     - 102 s
     - no error, all 12 cover points reached

Findings
--------

Eviction against fragments already taken in
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice pipeline model contradicts *Sabarmati-REE interface*, sections "Eviction" and "Ordering".
Those sections say that an eviction waits until every fragment taken in before it has its grant or refusal, and that the returned chain includes them.
The eviction set out in *Sabarmati-REE*, section "Context pipeline", only waits for fragments between lookup and update.
A fragment still in the slice queue is held back by the blocked index and looked up after the victim read.
The shortest trace is shown below, with flow F at index 0.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Slot
     - Event
   * - 1
     - L
     - fragment A of F is looked up and reserves index 0
   * - 2
     - none
     - the grant of A returns and F is live with one granule, while the idle frame returns to slot L
   * - 3
     - L
     - the heap insert of F starts and the idle L slot writes the word of F
   * - 4
     - W
     - fragment B of F has entered the queue and waits for an L slot, and the insert ends
   * - 5
     - M
     - the eviction command for F, taken after cycle 4, blocks index 0, and the victim read splices the chain of one granule and frees the index
   * - 6
     - L
     - B is looked up, finds index 0 free, and opens a new context of F

Fragment B was taken in before the eviction but is neither in the returned chain nor refused.
Fragments still in the top's pipeline or in the crossing to the slice behave the same way, so the slice cannot keep the rule alone.
A release keeps the rule, because it travels in the descriptor stream behind those fragments.

The proposed change is in the specification, not the RTL.
A fragment of an evicted flow that is taken in before its victim record is sent may be served before the eviction, and then counted in the record's granule count.
It may also be served after the eviction, as a fragment of a new context of the flow (the first such grant has bit 22 set).
Which of the two happens is free, and refusals follow the usual rules in both cases.
The ``eviction`` run of the testbench covers this case.
It streams fragments to the flow being evicted, accepts either outcome, and checks it against the granule count of the victim record.
The model keeps the case as a cover point.

Found against a first version of the model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the first version, a freed context kept its buffered word until its heap delete could start.
Two counterexamples came from that version, and they led to the decision that a victim or release read waits for an idle heap.

* A victim read of index 2 took an idle L slot in the cycle in which the running heap operation moved index 2 into level 6 or 7. The merged position marked the freed word for a write (assertion "write of a word with no context").
* With a one-word buffer, index 0 held the only word while waiting for its delete. The running insert needed a table read to move index 1 into level 6 or 7 and found no free word, so neither could go on. With two or more words and at most one waiting delete this cannot happen, so it is a fault of that version and not of the planned sizes.

*Sabarmati-REE* does not say when a delete gets its heap position, so the decision should be added to its section "Context pipeline".

Cases covered by the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Apart from the findings above, every check passed.
The hazards DR1 to DR5 of *Sabarmati-REE design review* are reached as cover points and pass every check.
Each is also run on the RTL by the testbench run shown below.

.. list-table::
   :header-rows: 1

   * - Case
     - Model
     - Run
   * - a fragment queued before an eviction opens a new context
     - slice pipeline
     - ``eviction``
   * - an eviction of a context with a fragment in flight (DR1)
     - slice pipeline
     - ``eviction``
   * - a release queued behind an eviction of its context finds it freed (DR1)
     - slice pipeline
     - ``eviction``
   * - a position write to a word with a fragment in flight or an unwritten update (DR2)
     - slice pipeline
     - ``eviction``
   * - a field merged in the cycle its word is written (DR2)
     - slice pipeline
     - ``random``
   * - a splice onto a free list of zero or one granule, with or without its pop in flight (DR3)
     - granule ownership
     - ``freelist``
   * - a pop of the last granule with a splice waiting (DR3)
     - granule ownership
     - ``freelist``
   * - a refusal for an empty free list, and an opening refused while a fragment of its index waits
     - both
     - ``freelist``
   * - a link that arrives after its chain was retired
     - granule ownership
     - ``eviction``
   * - a refusal for a full context, counting grants in flight (DR4)
     - slice pipeline
     - ``refusals``
   * - a refusal for a full slice, counting reserved contexts (DR5)
     - slice pipeline
     - ``refusals``

Deep-context derivative
-----------------------

The reference model at the transaction level describes the deep-context derivative when it is built as ``Engine(ceiling=True, specification_1_2=True, deep=True)``.
Its slices hold 511 contexts on 512 indexes, and its crowd level keeps 10 bits of a write and resets to 480.
The flow hash is split and both records are packed as *Sabarmati-REE interface*, section "Deep-context derivative", gives.
``Engine.locate`` returns the slice, index and tag of a key, and ``Engine.record`` packs an outcome as the buffer-manager record of its mode.
``decode_status_record`` and ``decode_buffer_manager_record`` take a ``deep`` argument for the derivative's formats.
Without ``deep`` the model is unchanged, and ``python3 -m model.cases --check`` still compares the release's programs byte for byte.
The self-test (``python3 -m model.selftest``) runs its hash, refusal, heap, crowding, record and random-traffic checks at the derivative's sizes as well.

Directed programs
~~~~~~~~~~~~~~~~~

``python3 -m model.cases --deep`` writes the derivative's programs to ``tests/cases/deep``, and ``--check --deep`` compares them instead.
``make model-check`` runs the self-test and both comparisons.
Each program is release 1.2's program of the same name, built in the derivative's mode with every key drawn again under the derivative's hash.
The format is the release's, with two differences.
The expect word of a send carries index bit 8 in bit 18, above the slice in bits 17 and 16 and index bits 7 to 0 in bits 15 to 8, so the release's fields keep their places.
An expected victim is the derivative's victim record.
Threshold writes that end an eviction case restore the reset values of 96 and 192.

.. list-table::
   :header-rows: 1

   * - Program
     - Lines
     - Difference from release 1.2's program
   * - ``basic``
     - 175
     - the crowd level write of the configuration case is 400
   * - ``refusals``
     - 1,153
     - the slice-full case fills slice 0 to 511 contexts with the crowd level at 511, and the refused openings fall on index 511
   * - ``eviction_ceiling``
     - 11,850
     - The heap sifts open 300 contexts and then stay between 80 and 400, so sifts reach level 8. The flop release opens 136 contexts and places index 0x12C, which differs from the released 0x2C in bit 8 alone, at node 126. Half of the heap-delete pairs differ in bit 8, and some fixed indexes of the ordering cases move to the upper half.
   * - ``freelist_ceiling``
     - 11,307
     - keys only
   * - ``backpressure``
     - 1,213
     - the crowd level write of the status-hold case is 480
   * - ``reset``
     - 443
     - keys only
   * - ``ceiling``
     - 2,708
     - keys only
   * - ``capacity``
     - 1,092
     - the derivative's own, below

The capacity program runs the tick at one a cycle, with an age timeout of 8,000 ticks and a quota offset of 0, so keys rise with every opening and no context ages during the run.

.. list-table::
   :header-rows: 1

   * - Case
     - Descriptors
     - Expected
   * - ``slice full``
     - crowd level 512, one opening on every index of slice 2 but 511 in random order, three openings of other flows on index 511, one more fragment of the first flow, counter reads 0x03 and 0x01
     - 511 openings, three refusals for a full slice (cause 2), one grant, no victim
   * - ``crowded at 480``
     - crowd level 480, then one opening on index 511 and a counter read of 0x07
     - 32 victims of a crowded slice in key order, leaving 479 contexts, then one more victim after the opening
   * - ``crowd reset``
     - a reset, then 490 openings on distinct indexes of slice 1 with the crowd level left at its reset value
     - 11 victims of a crowded slice in key order, leaving 479 contexts
