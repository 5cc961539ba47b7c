Sabarmati-REE design review
===========================

Before design work started, the plan of Sabarmati-REE was reviewed by readers who had no part in it and were given only the requirements and the plan.
They worked concrete cases through it in three passes: ordinary operation, limits with errors and mode changes, and the budgets.
Each fault below was shown with a failing case, and the plan was fixed for every one of them.
The pass on limits reported four faults and its report ended there, so any further finding of that pass is not recorded.

Runs named below are runs of the top-level testbench, selected by ``+test=NAME``.
The two models are described in *Protocol models*.
Results are those of the runs in the README's table of targets, at the commit it names.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 14 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Result
   * - DR1
     - high
     - A fragment of the oldest context reads the table in slot L, and before its W update the victim read of that context takes slot M and splices the chain.
       The W write then leaves the context live but out of the heap, with granules owned twice, and a release racing the eviction splices the chain a second time and loops the free list.
     - An eviction or release blocks new lookups of its index, waits until no descriptor of that index is between lookup and update, and then reads through the word buffer.
       Link and splice requests of a slice share one ordered stream.
     - slice pipeline model, run eviction
     - model passes, eviction passes
   * - DR2
     - high
     - The table macro has no write mask.
       When a sift moves a context's heap position while a fragment of it is between L and W, either W writes back the old position and a later release deletes another context's heap entry, or the position write drops the new tail and count.
       Each position write also needs a read as well as the write.
     - An 8-word buffer keyed by index, through which every L, W and M access passes and which merges fields.
       Valid flags are held in flops, so an invalidation needs no slot.
     - slice pipeline model, run eviction
     - model passes, eviction passes
   * - DR3
     - high
     - With one granule on the free list, the prefetch reads its next pointer while a splice writes the spliced head into the same word.
       The pop takes the stale pointer as the new head, the spliced chain is lost and later pops grant granules of a live chain.
       On an empty list the splice overwrites a link of a live chain.
     - One controller orders pops and splices.
       A splice onto an empty list loads head and tail without a write, and a splice that meets the pop of the last granule is applied after it.
       The prefetch queue is an owner of its granules.
     - granule ownership model with lists of zero and one granule, run freelist
     - model passes, freelist passes
   * - DR4
     - high
     - A datagram of 128 minimum-size fragments wraps a 7-bit granule count to 0.
       Its splice returns 128 granules but adds nothing to the free count and takes nothing from the quota, and sixteen such datagrams strand every granule.
     - The count is 8 bits wide and the 256th granule of a context is refused and counted.
     - run refusals, with a datagram of more than 255 fragments
     - refusals passes
   * - DR5
     - medium
     - A flood of one-granule flows never raises pressure, a slice fills all 256 indexes, and the 256th live context is inserted past level 7, where the word address wraps onto entries 128 and 129.
     - A new context is refused and counted while the slice's live and reserved contexts number 255.
     - run refusals, filling one slice to 255 contexts without pressure
     - refusals passes
   * - DR6
     - medium
     - With a timeout of 4,000 ticks, an offset of 2,000 ticks and ``stat_ready`` held low, a timed-out context cannot be evicted, and from tick 8,193 a new key sorts older than the oldest and the heap order becomes cyclic.
       A counter read that meets a full status FIFO loses its record.
     - The tick holds while a due eviction waits on the status stream.
       A counter read waits in the input register until the FIFO has room.
     - run backpressure
     - backpressure passes
   * - DR7
     - medium
     - With every flow and every victim in one slice, four descriptors take 8 of the 12 table slots and a victim needs up to 5 more, so victims retire less often than once every 12 cycles.
     - None in the structure, because the heap position must stay in the table word.
       The targets are measured with keys spread by the keyed hash, and the rate reached with one slice is recorded in *Sabarmati-REE*, section "Results".
     - runs workload and single_slice
     - single_slice: 3.10 cycles per descriptor, 14.66 per victim (recorded, not a target)
   * - DR8
     - medium
     - A 25/50/25 split of 1,086 ps uses the whole period, while a crossing sees about 225 ps of clock path that the two partition trees do not share.
       OCV alone costs at least 22 ps there, so flat timing fails while every level meets its budget.
     - 50 ps is set aside for skew and OCV between the trees, leaving 259, 518 and 259 ps.
     - flat timing check across all three levels (``make flat-timing-check``)
     - passes in both modes at SS and FF: worst setup +48.8 ps and worst hold +14.4 ps, both inside a slice
   * - DR9
     - medium
     - A macro clock pin loads 25 fF, as much as about 52 flop clock pins.
       Hung on a leaf after the tree is built, a register file's 50 fF raises the clock slew at the typical corner from 18 to 78 ps, beyond the clock slew limit, and adds about 44 ps of skew at the slow corner.
     - Macro clock pins are sinks of the partition tree from the start, on leaves sized for them, and are balanced or given a written offset.
     - the partition's clock checks in sign-off
     - clocks passes at both partitions; memory clock pins lie 13 ps before to 6 ps after the register mean at SS
   * - DR10
     - medium
     - Vias join adjacent layers only, and M7 over a partition was given to signals alone, so the mesh on M8 and M9 reaches no partition.
       At 2% of 0.7 V, the granule manager's macros alone need about 50 stacked cut pairs from M8 down to M6 per rail.
     - M7 landing stripes over each partition, in a grid of their own on a 3.6 um pitch, meeting the M6 supply pins of both slice orientations, on tracks taken from the top's signal budget.
     - the top's grid and IR-drop checks in sign-off
     - grid passes; IR drop at the top 1.57% (VDD) and 1.36% (VSS) against 2.0%, in the whole top run at 74c573c
   * - DR11
     - medium
     - An uncontended descriptor can wait up to two cycles for slot L, which turns the planned 10-cycle grant latency into 12 with nothing spare.
     - A descriptor that reaches an idle slice starts a frame at once.
     - run latency, figure ``grant_latency``
     - latency passes, grant_latency 11

Second reading
--------------

A second reading of the fixed plan found four more faults.
Their fixes are part of *Sabarmati-REE* and of *Sabarmati-REE interface*.

.. list-table::
   :header-rows: 1
   :widths: 4 8 36 30 14 8

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Result
   * - 1
     - high
     - The 255-granule check of a context read only the count in the table.
       Several fragments of a context at 254 granules could all pass while their grants were in flight, and the 8-bit count wrapped.
     - Allocation requests of the context that still await their grant count in the check.
     - run refusals
     - refusals passes
   * - 2
     - high
     - A second fragment of a new flow could be appended to its context while the opening fragment was still waiting, and when the opening fragment was refused for an empty free list, the second one took a stale tail.
     - The opening lookup reserves the index until the grant or no-grant.
       Later lookups of that index wait in the queue and are done again afterwards.
     - run freelist
     - freelist passes
   * - 3
     - medium
     - A flood of one-fragment flows fills every slice to 255 contexts with 1,020 granules held and half the buffer still free.
       Neither pressure nor age evicts, and every new flow is refused until the timeout.
     - Crowding is a third cause of eviction.
       A slice at its crowd level has its oldest context evicted, after pressure and age.
     - run eviction
     - eviction passes
   * - 4
     - medium
     - Two sources whose flows hash to the same index and tag shared one context.
       Granules granted to the second source were returned from the first source's quota counter, which could wrap, and the second source's counter never came back down.
     - A lookup compares the source as well as the tag, for fragments and releases.
       A mismatch is refused as an index conflict, or ignored for a release.
     - run refusals
     - refusals passes

After RTL freeze
----------------

One further fault was found in the frozen RTL, and its fix is a change after RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 4 8 36 30 14 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Result
   * - R1
     - low
     - Every link write stores the owning slice, the context index and an owned flag beside the next pointer in the link bank, and each slice carries the index through its eight-entry link FIFO.
       No logic reads these fields, because a pop reads only the next pointer and a chain is found from its head in the context table.
       So 64 flops in each slice and the field logic of all eight banks serve no function, and a fault in them can never be seen at a port.
     - The bank word holds the next pointer alone, with the upper 21 bits written as zero, and the slice's link entry drops the index.
       The link word keeps its 42 bits and the 256x32 banks stay, so no port or pin moves.
     - every testbench run, and sign-off's design, bench and mutant checks of the granule manager, at 82413a7
     - all runs pass, and 29 of 30 and 20 of 20 mutants are caught.
       The whole sign-off runs of both partitions on the rebuilt layouts of 826aef5 pass, the structure check included.

Testbench review
----------------

A review of the testbench and the documents against the specification found the faults below.
Runs named are those of the top-level testbench, and results are those of the sign-off bench check at commit 1bee942, with the hand-made faults of *Testbench checks on hand-made faults*.

.. list-table::
   :header-rows: 1
   :widths: 4 8 36 30 14 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Result
   * - R2
     - medium
     - A class limit was the number of granules a source "may hold before it is over quota", which leaves open whether a source holding exactly its limit is over quota for its next fragment.
       The granule manager compares the count held before the new granule, while the reference model kept both readings, so no case told them apart, and a quota read that compares ``held > limit`` passed every run.
     - The interface, the reference model and the testbench compare the count held before the fragment's own granule, each in one function that the planned per-source ceiling can reuse.
     - run eviction, case ``quota boundary``
     - passes; the compare moved by one granule either way fails
   * - R3
     - medium
     - Victim order across slices was held only through the oldest-in-slice bound, so a victim select that sends ties to the higher slice passed every run.
     - Each pressure or age victim is held against every other slice that had no victim record, release or possibly older opening from 8 cycles before its decision window until every eviction decided in that window has sent its record.
       Such a slice must hold no context certainly older, or as old in a lower slice.
       Two cases evict one context at a time across four slices, with distinct keys and with one shared key.
     - run eviction, cases ``slice order`` and ``slice ties``
     - passes; a reversed compare fails the check, and ties sent to the higher slice fail the model's expectations
   * - R4
     - medium
     - The order of granted granules was checked only until the first possible splice, so the latency run and one random run checked four grants, and a free list that splices a returned chain at its head failed only 3 of 11 runs, none of them on an order check.
     - Every grant is checked against the free list: the reset order, then each returned chain whole and in its grant order, in the order that the reset, a slice's records, its victim records or a pressure victim's return fix.
       The order between chains that the ports do not fix is free, and the interface now says so.
     - every run
     - passes, with every grant checked; the head splice fails all eleven runs
   * - R5
     - low
     - The section "Results" of *Sabarmati-REE* said that none of the runs had been done, above a table of measured figures.
     - Each figure names the testbench run and the sign-off run that printed it.
     - *Sabarmati-REE*, section "Results"
     - the same five figures at 74c573c and 1bee942

Compact outline
---------------

The plan of release 1.3, a derivative on a bounding box at most 0.9 of the release's, was reviewed before its layout work.
The review found the faults below; their fixes are part of *Sabarmati-REE*, section "Compact outline", and of the compact outline's settings.
Results are those of the whole sign-off runs and own checks of the compact build recorded in *Runs*, section "Compact outline".

.. list-table::
   :header-rows: 1
   :widths: 4 8 36 30 14 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Result
   * - DR12
     - high
     - At 173.88 um of height the south row leaves about 212 um for the ingress column, both slices and both channels, against 231.5 um at the release.
       Narrower and taller slices push the spine toward 24 um, and the floors of the ingress rows (about 15 um), the status pins between ``u_slice2`` and ``u_slice3`` (6.34 um) and the granule manager's channel then exceed what is left.
     - The ingress column gives up its width: its logic stands in the west end of the spine, beside the descriptor pins, which are gathered on the west edge at the spine's mouth in their present order.
       The slice keeps the release's shape, sized again at 54%, and both channels keep their least widths; the spine is 34.9 um.
     - the outline's derivation in *Sabarmati-REE*; the outline script's faults at the chosen height; global-route congestion of the spine before detailed routing
     - the outline script stops at 173.88 um with the release's column (south row 183.27 um) and passes without it (173.19 um); the compact top routed with no edge short of tracks, 0 router violations, and its spine at 53.2% mean congestion against 50.6% in the 1.2 base
   * - DR13
     - high
     - About 390 wires come down the channel between ``u_slice3`` and ``u_granule`` at 69% of its tracks in 11.65 um.
       Taller south slices or a narrower channel add wires or take tracks, past the 12 um limit at the same use.
     - The channel keeps the release's least width of 11.52 um (11.59 um on the partition step).
       The granule manager's other pins may move to its north edge, between its northwest corner and the notch wall, if the channel runs short.
     - global-route overflow and the congestion picture of that channel
     - channel 11.59 um; at global route 45.2% mean and 81.1% at the 95th percentile against 48.3% and 94.4% in the 1.2 base; no pin moved to the north edge
   * - DR14
     - medium
     - A bounding box of 60,676 um2 that is not 2:1 meets the area goal.
     - The top's limits hold the ratio of die width to die height between 1.999 and 2.001; the project's floorplan check holds each partition at 54%.
     - sign-off's goals check; the floorplan own check; the abstract check
     - goals pass at the top: 60,469 um2, ratio 2.000; floorplan check 53.8% and 53.6%; abstract check passes and fails on a stretched notch
   * - DR15
     - medium
     - A shift constraint with a non-zero minimum delay on ``scan_in`` would hide hold at FF.
     - No change: the specification's port delays are the functional interface's, and the compact top's configuration keeps the ``*`` port entry in ``shift`` with a minimum delay of 0 after the locked entries.
     - the compact top's sign-off configuration; its sdc and slack checks
     - the compact top's ``*`` entry in ``shift`` has input and output minimum 0; sdc and slack checks pass, hold in ``shift`` at FF +17.7 ps at the top
   * - DR16
     - low
     - By the release's site rule every VDD bump site stays inside the compact L, while VSS loses its east column beside the granule manager; the plan named the wrong rail as the one at risk.
     - The VSS drop is the one to watch.
     - the top's IR-drop check on both rails
     - VSS read 2.14% with the release's grid; with the compact grid (VSS straps under the pads' centres, closer M7 landing stripes) 1.54% VSS and 1.36% VDD

Deep-context derivative
-----------------------

The plan of release 1.4, a derivative with 511 contexts a slice, was given one reading on ordinary operation, limits and budgets before its RTL was written.
The reading found the faults below; their fixes are part of *Sabarmati-REE*, section "Deep-context derivative", and of *Sabarmati-REE interface*, section "Deep-context derivative".
Results are those of the derivative's bench and whole sign-off runs recorded in *Runs*, section "Deep-context derivative".

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Result
   * - DR17
     - high
     - With the release's 8-bit crowd level and its reset value of 240, a slice whose live contexts reach it is crowded and evicts whenever pressure is off, so from reset each slice is trimmed to about 240 of its 511 contexts.
       The largest value that can be written is 255, and 480 written to an 8-bit field sets 224.
     - The crowd level is 10 bits in register 0x07, in the field to the slices and in the slice's compare, with a reset value of 480; a value above 511 turns crowding off.
       The capacity test writes 512 before it opens contexts.
     - the capacity run's ``slice_contexts`` figure, bound at 511 in the top's limits; the crowding run at the reset value
     - the capacity run prints ``slice_contexts`` 511 and refuses the 512th opening for a full slice; from reset, 500 openings in one slice evict exactly the first 21 contexts for crowding and leave 479; a copy with the release's reset value of 240 fails the capacity run
   * - DR18
     - medium
     - Bump pads are 16 um on a 50 um pitch and a site is kept only where its pad lies wholly on the die.
       At a width of 416 um the east VSS column (pads at 401 to 417 um) is lost, as at 1.3, where the first whole run read 2.14% of VSS drop at the granule manager against its 2.0% share, and the granule manager's east end stands farther from the next VSS column than at 1.3.
     - Release 1.3's grid is carried over; the outline's derivation lists the bump columns each candidate width keeps and weighs the next height step that keeps the east VSS column against the VSS drop at the granule manager.
     - the top's IR-drop check on both rails, and an IR estimate at the floorplan stage before detailed routing
     - the derived outline is 394.20 x 197.10 um with 26 VSS sites; at the grid stage 1.32% VDD and 1.49% VSS against 1.60% and 1.48% (or 1.41% and 1.59%) at 208.98 um, so the derived height stands; the whole top run reads 1.41% VDD and 1.46% VSS, both at the granule manager
   * - DR19
     - low
     - The status record's kind field is bits 31 and 30, and bit 30 tells a victim record from a counter record, so index bit 8 in bit 30 would make a victim of an odd upper index read as a counter record.
     - A victim record of the derivative carries index bit 8 in bit 31.
     - the interface's record tables of the derivative; the bench's record checks on indexes 256 to 511
     - the capacity run checks 1,010 grants, 6 refusals and 27 victims of indexes 256 to 511; copies with index bit 8 in bit 30 of a victim record, or bit 63 of the buffer-manager record held at 0, fail it

Count of evicted contexts
-------------------------

The plan of release 1.5, which fixes the count of evicted contexts inside the granule manager of two released designs, was given one reading before its RTL change was written.
The reading found the faults below; their fixes are part of *Sabarmati-REE*, section "Count of evicted contexts".
Results are those of the fixed designs' benches and whole sign-off runs recorded in *Runs*, section "Count of evicted contexts".

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Result
   * - DR20
     - high
     - The planned tests pass on the released RTL.
       Four slices that have their eviction splices accepted in cycle c put them in the lanes at c+2, and the slot, free two cycles after each take, has counted all four by c+9, while their records leave the status port from c+6 to c+9 and a read taken at c+10 reads the counter at c+13.
       The released RTL passes that test, and so would a fix whose wait is too short.
     - A directed test queues release splices ahead of an eviction splice in all four lanes, so that the slot falls behind, and a sweep of seeds on the released bench looks for failing seeds; both must fail on the released RTL of both designs before the fix is judged.
     - the backlog run and the failing seeds, with their first errors on the released RTL
     - on both released RTLs the backlog run reads 0 where at least 4 evictions had left, and seed 322 of seeds 1 to 400 of the release's bench reads 239 where 240 had left; both pass with the fix, as do seeds 1 to 400 of the fixed designs' bench
   * - DR21
     - high
     - A read of 0x07 taken at t0 reaches the granule manager at t0+3, and the ingress takes the next descriptor at t0+2, so a class-limit write can reach the granule manager during the hold.
       The request register reloads every cycle, so a held read answered through it would read the write's address; freezing the register would lose the write.
     - Writes may overtake a held read, since the counter bounds allow later events.
       The held read keeps its selection of counter 0x07 in a flag of its own, and class-limit writes take effect as they arrive.
     - reads of 0x07 behind class-limit writes, with the limits read back through their effect on grants
     - the held read's answer comes from counter 0x07 with class-limit writes arriving during the hold, whose limits then act on the next grants; copies that answer from the address register or lose the writes fail the run
   * - DR22
     - medium
     - If the compact's change falls back to the ECO stage, cells are added and fill is moved, so the metal-only frozen list on the base layers fails by construction.
       The plan also overstated the spares: the granule manager's 18 islands hold one flop and nine gates each, six of them around the statistics bank and none at the lanes or the splice slot, where a snapshot needs about 13 flops.
     - The spare count is corrected.
       The cells needed are counted against the spares in reach before the stage is chosen, and a fallback starts from the compact's final database under the ceiling ECO's frozen list (ports, outline, pins, pin order, placement of the start's cells, clock tree).
     - the count recorded before the stage was chosen; the frozen check of the chosen list in the fixed granule manager's whole run
     - 13 registers and 314 logic cells against 17 flops and 153 gates of the compact's islands within 30 um, so both changes are laid by the ECO stage; the frozen check passes at both granule managers with no cell of the start moved or resized
   * - DR23
     - low
     - A wait of the lag bound on every read of 0x07 holds later descriptors in the input register, so intake stops even with empty lanes, and reads of other counters lose their timing.
     - A snapshot of the queued eviction splices; a read waits only while one is queued.
     - the descriptor interval of a workload with periodic reads of 0x07, beside the release's
     - descriptor interval 1.53 with a read of 0x07 every 16 descriptors on the fixed and the released RTL, 1.55 without reads; plain reads of other counters are answered 9 cycles after their descriptor, as before

Mended eviction path
--------------------

The mend of release 1.6 was worked through against the span bound and the timing of victim records before its layouts were judged.
The cases below were found in that reading and in the first runs of the new bench; their fixes are part of *Sabarmati-REE*, section "Mended eviction path".
Results are those of the mended designs' bench and whole sign-off runs recorded in *Runs*, section "Mended eviction path".

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Result
   * - DR24
     - high
     - A hold on the reported due roots alone still lets the tick step.
       The hold is registered and the compare reads a registered tick, so at a tick a cycle up to four increments are under way before the hold acts, and while a slice's report is withdrawn for an eviction or for the rewrite of its root, the root that follows is not compared.
       With the age timeout at 8,191 and the offset at 0, a key can then pass 8,191 ticks by a few ticks.
     - The hold is decided in the cycle before the increment that it stops, on limits kept in step with the tick and one increment ahead, and a withdrawn report keeps its last key for the eviction in flight or 7 cycles more.
     - key_span at a tick a cycle and at 16 cycles; planted faults that compare with the registered tick or drop the stand-in key
     - key_span passes at both tick periods on both mended designs and fails on release 1.5's RTL; the planted fault that drops the stand-in key is caught, while the one that compares with the tick before the increment under way lets one tick pass that the ports cannot place, and is listed
   * - DR25
     - high
     - A new over-quota key is not reported until its insert reaches the root, and the heap gave deletes the first turn, so a run of releases in one slice could hold a queued insert back for thousands of cycles.
       With the age timeout at 1 and the offset at 8,190, that key ages unseen past 8,191 ticks.
     - The slices take off at most the age timeout as the offset, and an insert that has waited through a delete goes next, so a key reaches the root within 16 heap operations (448 cycles) and no live key passes 4,548 ticks or the timeout.
     - key_span's section at timeout 1 and offset 8,190; a planted fault without the clamp
     - the section at timeout 1 and offset 8,190 passes; a copy without the clamp leaves a context past the timeout at idle and is caught
   * - DR26
     - medium
     - Stretching the settle window after a victim record to cover the splice slot's queue (80 cycles covers the reported case) slows every pressure eviction, and the queue ahead of an eviction splice depends on the other lanes.
     - The slice holds the record until the granule manager's lane has taken the splice, which its link stream sees from the lane's credits, so the window of 8 cycles after the record covers the free count again.
     - pressure_splices and the splice check of every run; planted faults that send the record at acceptance or miscount the credits owed
     - pressure_splices passes with at most one victim more than needed and fails on release 1.5's RTL (6 victims of 64 granules); copies that send the record at acceptance or count one credit too few or too many are caught; the workload's victim interval is 4.72 cycles against 3.70 before (limit 12)
   * - DR27
     - high
     - With the record held until the lane has taken its splice, victim select starts no other eviction of a slice until that record arrives, so each eviction of a slice waits out the previous splice's trip through the lane and the credit's return.
       A flood of new flows in one slice retires a victim every 18.4 cycles, against the 14.66 that the specification records.
     - For age and crowding a second eviction of a slice starts once the slice has reported its root again after the first, the victim unit starts it when the first record has left, and the slice reports its next root in the cycle after the splice's acceptance, with the crowded flag counting the clear.
     - slice_flood (four draws) in single_slice and mend, crowd_edge; planted faults without the second eviction, with the crowded flag before the clear, with the renewed report unguarded, and with the second cause written over the first
     - 14.39 to 14.47 cycles a victim and 3.03 to 3.05 a descriptor on both mended designs, against 18.39 to 18.46 on release 1.6's RTL, which fails; every planted fault is caught
   * - DR28
     - medium
     - Faster evictions take more of a slice's heap, and a full insert queue holds back every fragment at the lookup, refused ones included, so one slice's intake falls to 3.07 to 3.23 cycles a descriptor under its flood of new flows, and to 4 to 8 where the flood falls back to other slices.
     - With six or more inserts queued, the heap takes two inserts after a delete, which still puts at most one delete ahead of each insert.
     - slice_flood's descriptor bound of 3.10; a planted fault with one insert turn
     - 3.03 to 3.05 cycles a descriptor; the fault gives 3.20 and is caught; in the derivative the same rule slows the saturated single-slice run's victims to 15.97 cycles against 15.29, a listed miss
   * - DR29
     - medium
     - Release 1.5's held read of 0x07 waits for eviction splices queued in the lanes, which the held record already follows, and its counters leave the ECO design's granule manager at 54.7% of its frozen outline.
     - The mended designs leave the held read out, so a read of 0x07 has plain-read timing and counts every eviction whose record left before it.
     - the evicted run's reads of 0x07, held to a plain read's time and to every eviction whose record had left
     - every answer within its bound on both mended designs; release 1.6's RTL misses 20 of them; the granule manager at 53.6%
   * - DR30
     - medium
     - The derivative's saturated single-slice run drives the slice past its reset crowd level of 480, next to a full heap, where a second insert after each delete fills the slice toward 511 while the crowding eviction waits: its victims come every 15.97 cycles against the recorded 15.29.
       With one insert after each delete, the nine-level heap instead holds one slice's intake to 5.06 to 5.32 cycles a descriptor under a flood of new flows (release 1.4: 3.12 to 3.22).
     - The derivative's heap takes the second insert turn only while it holds fewer than 448 entries.
     - single_slice, held to 15.29 cycles a victim, with the four flood draws and two draws that flood a slice already holding hundreds of contexts; planted faults with one insert turn and with the second turn also near a full heap
     - 15.21 cycles a victim; the floods give 3.04 to 3.07 cycles a descriptor and 14.96 to 15.08 a victim, the refills 3.06 and 15.00 to 15.04, against release 1.4's 3.12 to 3.35 and 15.10 to 15.17; both faults are caught; at the reset crowd level the rule holds back one slice's intake (DR32)
   * - DR31
     - medium
     - With two evictions of a slice in flight, a second eviction's cause can be written over the first one's while its record waits, and a slice's busy flag read from another slice's settle window passes the old spacing check, which held pressure victims to at most 22 cycles apart; both survived the tops' mutants.
     - crowd_edge ends with an age record and a crowding record picked while both are in flight and checks each cause, and the pressure spacing is held to exactly 22 cycles.
     - crowd_edge and pressure_spacing; planted faults with the cause written over and with the settle window of slice s^2 or s^1
     - every planted fault caught on every mended design; the compact top catches 27 of 30 mutants
   * - DR32
     - medium
     - At the reset crowd level of 480 a flood of new flows in one slice holds the derivative's heap at about 481 entries, past the 448 of DR30's rule, so one insert goes after each delete and the full insert queue holds back fragments that an index conflict would refuse: the slice takes a descriptor every 4.54 to 6.65 cycles, where release 1.4's derivative takes one every 3.00.
     - None; open. Seven other turn rules were run in place of the size term, and none keeps both the saturated run's 15.29 cycles a victim and this flood's 3.00 cycles a descriptor (``runs/deep_mend_turn_rules.txt``).
     - slice_reset_flood, four draws, compared draw by draw with release 1.4's RTL (``bench-deep-mend-reset-flood``, outside the design file and CI)
     - fails on the source as built: 5.94, 6.65, 4.54 and 4.87 cycles a descriptor against 3.00 on each draw
