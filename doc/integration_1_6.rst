Sabarmati-REE 1.6 integration notes
===================================

Release 1.6 mends three faults of the eviction path and lays the two designs of release 1.5 out again at every
level: the ECO design with its per-source ceiling on the release's outline (``eco_mend``), and release 1.3's
function on the compact outline (``compact_mend``).
The mechanism is in *Sabarmati-REE*, section "Mended eviction path", the rules in *Sabarmati-REE interface*,
sections "Eviction" and "Configuration registers", and the runs in *Runs*, section "Mended eviction path".

What the policy block sees
--------------------------

Port functions, record formats, registers and counter bounds are those of release 1.5, with these changes of
timing and order.

.. list-table::
   :header-rows: 1

   * - Item
     - Releases 1.0 to 1.5
     - Release 1.6
   * - a fragment arbitrated in the cycle of a ceiling refusal, with the prefetch queue empty
     - refused with cause 4
     - granted the granule that the refusal gave back
   * - the tick while due contexts wait to be evicted
     - runs on, so waiting keys grow older without bound
     - waits, so every age victim is at most the age timeout old by the tick and age victims leave in key order
   * - the quota offset taken off an over-quota key
     - the quota offset
     - the smaller of the quota offset and the age timeout
   * - a victim record against its chain
     - can leave before its chain is on the free list, by up to 16 splices at the splice slot
     - leaves after the chain is back: the free count and the source's held count include it at least 5 cycles
       before the record is offered at the port
   * - pressure victims
     - can exceed by several the one more than the high threshold needs
     - at most one more than the high threshold needs
   * - a victim record after its eviction splice's take
     - not bound
     - at the port within 11 cycles measured with ``stat_ready`` high
   * - the workload's victim interval under a flood
     - 3.70 cycles
     - 4.72 cycles (limit 12)

Software that measures ages in wall time must allow for the tick's waits: while a backlog of due contexts is
evicted, or while ``stat_ready`` holds a due eviction, the tick stands still.
A read of 0x07 can still be held as in release 1.5, now only for evictions whose records have not yet left.

What is unchanged
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - ``eco_mend``
     - ``compact_mend``
   * - top outline, pins, pin order and bump sites
     - release 1.0's, held by sign-off's frozen check of outline, pins and pin order
     - release 1.3's compact outline; pin order held to release 1.0's by sign-off's frozen check
   * - partition outlines and pins
     - release 1.0's, held by the frozen check
     - release 1.3's compact partitions, from the same settings
   * - port budgets, partition budgets, reset and scan connections, SDC
     - those of *Sabarmati-REE integration notes*
     - those of *Sabarmati-REE integration notes*
   * - spare cells
     - release 1.2's plan at every level
     - release 1.2's plan at every level

Every level's netlist, layout, views and GDS are new, and the hand-off of each design is written by
``make VARIANT=eco_mend handoff`` and ``make VARIANT=compact_mend handoff``.
