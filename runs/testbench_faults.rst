Testbench checks on hand-made faults
====================================

A review of the testbench found three checks that let a fault through (R2 to R4 in *Sabarmati-REE design review*).
The quota compare was open in the interface, victim order across slices was held only within each slice, and the order of granted granules was checked only until the first possible splice.
The fixes are a settled reading of the class limit with a boundary case, a check of each pressure or age victim against the roots of the other slices with two cases, and a check of every grant against the free list through every splice.

Each fix was tried on hand-made faults, built on copies of the RTL in the build folder and run through all eleven runs in the four-state simulator, once with the testbench of 8f28612 and once with that of 1bee942.

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs failing at 8f28612
     - Runs failing at 1bee942
     - First error at 1bee942
   * - quota read compares ``held > limit``
     - none
     - eviction
     - ``quota boundary``: the victim is younger by at least 489 ticks than the context opened at its source's limit
   * - quota read compares ``held + 1 >= limit``
     - none
     - eviction
     - ``quota boundary``: the context opened one granule below the limit goes first, at least 25 ticks younger than three others of its slice
   * - victim select compare reversed
     - eviction, freelist, random seed 2
     - the same three
     - model expectations, then the new check: victim chosen while a quiet slice held a context at least 98 ticks older
   * - victim select sends ties to the higher slice
     - none
     - eviction
     - ``slice ties``: expected victim of slice 0 not sent
   * - free list splices a returned chain at its head
     - freelist, random seeds 2 and 9
     - all eleven
     - free-list order, such as a chain granted while 1,980 granules of the reset order were still to come (basic run)
   * - as above, but only while the list holds fewer than 100 granules
     - random seeds 2 and 9
     - eviction, freelist, random seeds 2 and 9
     - free-list order in eviction and freelist, the quota and counter checks in the random runs

The failures at 8f28612 came from the model's victim expectations, the age bound and the counter and quota checks, and none of them from an order check.

The sign-off command's ``lock``, ``design`` and ``bench`` checks pass at 1bee942 on all three levels, with the same figures as at 74c573c.
The eleven runs take 18.0 s in Verilator, against 16.8 s at 8f28612, and the eviction run grows from 84,116 to 89,604 cycles.

Not checked
-----------

* The ports bound a key only to a few ticks, so the cross-slice check finds a younger victim but not a tie sent to the higher slice. Only the model's expectations in ``slice ties`` cover the tie rule.
* Chains that the ports do not order, such as the releases of two slices or two crowding victims, are accepted in either order. Under a saturated input the fragments of other slices that wait for their records leave tens of granules of slack, so the last fault above passes seven runs, the workload and single-slice runs among them.
* A release's chain reached the free list up to 89 cycles after the testbench applied the release (eviction run), and a crowding victim's chain up to 20 cycles after its victim record (backpressure run), measured by a probe of the free list in a copy of the testbench. Neither is given a bound.
