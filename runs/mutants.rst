Surviving mutants
=================

The sign-off mutant check draws 30 mutants (and 20 in a control draw) over a level's RTL and runs the testbench on each.
At the top it caught 25 of 30 (26 needed), and at the granule manager 24 of 30.
Each survivor was rebuilt by hand on a copy of the RTL, limited to its one instance, and run through the eleven testbench runs in both simulators.

Top
---

.. list-table::
   :header-rows: 1

   * - Survivor
     - Finding
     - Case added
   * - heap index match, flop node 62 of ``u_slice0``
     - the heap-delete case filled only about 40 entries, so node 62 never held one
     - ``flop release`` in the eviction run, 72 contexts with rising keys in every slice
   * - settle-window constant of slice 2
     - seen only when slice 2 is the pressure victim and also the next candidate
     - ``settle window`` in the eviction run
   * - class-limit write decode (control draw)
     - over-quota contexts were spread over slices, and victim order is checked within a slice
     - ``limit order`` in the eviction run
   * - word buffer lookup claim of ``u_slice1`` (control draw)
     - the heap-sift case ran in slice 0 alone
     - ``DR2 heap sifts`` now runs in every slice
   * - bank 1 arbiter writes ``winner_lane``
     - the lane only reaches the link word's owning-slice field, which nothing reads
     - none, no port can show it
   * - ``swept[2]`` of the dispatcher stuck at 1
     - all four slices leave reset together and sweep alike, so ``swept[2]`` rises with the others
     - none, no port can show it
   * - level-6 register file read enable stuck at 1
     - its data is used only in the cycle after a read, so extra reads change nothing that is used
     - none, no port can show it

Granule manager
---------------

.. list-table::
   :header-rows: 1

   * - Survivor
     - Finding
     - Case added
   * - link word of bank 6 (owning slice) and of bank 0 (context index)
     - both fields are written and never read back; only the next pointer is read
     - none, no port can show it
   * - grant-data load enable stuck at 1
     - the data also reloads in cycles without a grant, which the slice ignores
     - none, no port can show it
   * - round robin of banks 6 and 0 prefers its last winner again
     - every request is still served, link words of different slices never share a word, and the interface leaves the order between slices free
     - none, no port can show it
   * - reset sweep threads granule 5 to 262 in bank 5
     - the list still holds all 2,048 granules, only in another order, which the interface did not state
     - the interface now states the reset order, and the testbench checks granted granules against it
   * - class limits 3 and 7 follow the data or miss the reset (control draw)
     - no case wrote a limit before a reset
     - ``every limit`` in the reset run

Weaknesses found
----------------

* The four-state simulator ends with exit code 0 when the testbench prints ``BENCH FAIL``, so every check reads the last line of the log.
* Victim order across slices was checked only through the oldest-in-slice bound. Closed: a pressure or age victim is now also held against every other slice that had no victim record, release or possibly older opening from 8 cycles before its decision window until every eviction decided in that window has sent its record, and such a slice must hold no context certainly older (or as old, for a lower slice). ``slice order`` and ``slice ties`` in the eviction run evict one context at a time across four slices. A victim select with its compare reversed fails this check in the pressure and slice order cases, and one that sends ties to the higher slice fails the model's expectations in ``slice ties``, since the ports bound keys only to a few ticks.
* Two slices rarely meet on one link bank: a probe counted 0 to 2 such cycles a run at banks 6 and 0.
* The link words' owning-slice and index fields cost area and can never be tested through the ports.
* The order check of granted granules stopped at the first possible splice, so some runs checked only four grants. Closed: every grant of every run is now checked against the free list, the reset order followed by each returned chain whole and in its grant order. A free list that splices a chain at its head fails all eleven runs. Two chains that the ports do not order (releases of different slices, or crowding victims) are still accepted in either order, and under a saturated input the other slices' late records leave tens of granules of slack, so a fault that swaps such chains shows only where it breaks the reset order or a chain.
* The interface's wording of a class limit left open whether the count is compared before or after the new granule. Closed: the interface and the reference model now compare the count held before it, so a source holding exactly its limit opens an over-quota context, and ``quota boundary`` in the eviction run fails when the compare is moved by one granule either way.
