First testbench run
===================

The testbench, written from the interface specification, was run on the first integrated RTL.
Six of ten runs failed in both simulators.
The failures fell into seven faults, of which four were in the design and three were in the specification's wording.

.. list-table::
   :header-rows: 1

   * - Fault
     - Seen as
     - Cause
     - Fix
   * - A
     - counter 1 reads 12 where 24 were expected, right behind 24 fragments
     - a counter read reaches the granule manager before the fragments ahead of it
     - the interface now gives the range a read may return, and the bench checks it
   * - B
     - six 200-granule contexts evicted in 15 cycles where one lifted the free count over the high threshold
     - pressure evictions ran in all slices at once while the free count lagged their splices
     - at most two slices in flight under pressure, and an 8-cycle settle window after each victim record
   * - C
     - a context evicted for age about 20 cycles after it opened
     - the root report rose one cycle before an insert into an empty heap had written the root key
     - the root report stays low while the insert's sift reaches the root
   * - D
     - age victims of different slices out of global age order
     - several slices evict at once
     - the interface now lets records of different slices leave in any order
   * - E
     - victims within a slice apparently not the oldest
     - the bench ordered victims by opening cycle, and contexts opened within one tick share a key (inferred from the records, not traced cycle by cycle)
     - bench compares keys, not opening cycles
   * - F
     - a phantom record ``0x30000000``
     - an eviction reached a slice whose last context had just been released
     - the slice answers with a count of 0 and the top pushes no record
   * - G
     - in four-state runs, a flood with no victims
     - the unknown root key of fault C latched an unknown eviction in the top
     - fixed with C, and the top's registers without reset no longer reach a control decision before they are written

After these fixes, at commit 9c54fde, all eleven runs pass in Verilator.
The workload run gives ``descriptor_interval`` 1.55 and ``victim_interval`` 3.70, the latency run ``grant_latency`` 11, and the single-slice characterization 3.10 cycles per descriptor and 14.66 cycles per victim.
