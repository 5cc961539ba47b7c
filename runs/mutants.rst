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
     - both fields are written and never read back, and only the next pointer is read
     - none, the fields were removed (finding R1 of the design review), and the mutants with them
   * - grant-data load enable stuck at 1
     - the data also reloads in cycles without a grant, which the slice ignores
     - none, the interface now defines grant data only in a cycle with its grant, so no port can show it
   * - round robin of banks 6 and 0 prefers its last winner again
     - every request is still served, link words of different slices never share a word, and the interface left the order between slices free
     - the interface now bounds how long a link waits at its bank, and run ``link_banks`` of the granule manager's own bench checks that bound
   * - reset sweep threads granule 5 to 262 in bank 5
     - the list still holds all 2,048 granules, only in another order, which the interface did not state
     - the interface now states the reset order, and the testbench checks granted granules against it
   * - class limits 3 and 7 follow the data or miss the reset (control draw)
     - no case wrote a limit before a reset
     - ``every limit`` in the reset run

After finding R1 and the link-bank bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two slices met on one link bank in 0 to 2 cycles of a top-level run, so no run could show an arbiter that serves one slice twice.
A top-level check of the arbiters would need a reference into the granule manager, and sign-off's design check refuses that bench:

.. code-block:: text

   fail bench/inside: 1 places where the bench reaches inside the design: tb/sabarmati_tb.sv:35 dut.u_granule

At the top's ports a late link shows only as a few cycles of delay, which no check can tell from normal contention.
The bound is therefore checked at the granule manager's own ports, where each lane's link credit shows when its link was written.
The granule manager's bench (``tb/granule_manager_tb.sv``, run ``link_banks``) allocates all 2,048 granules in blocks of eight a lane, so that every lane holds 64 granules of every bank, and links them into chains of 128.
It then sends the links bank by bank in eleven rounds (all four lanes, each three, each two), eight links a lane a round, and keeps every lane's queue full.
From the links in flight and the credits it rebuilds each cycle's requests at every bank and fails when a bank writes a second link of one lane while a link of another lane waits there.
It also fails when a bank with a waiting link writes none, or more than one.
Finally the chains are spliced back one at a time, and the 2,048 granules must be granted again in chain order, which checks every link that was written.

The run met contention at every bank, counted in cycles with two, three and four lanes waiting at once.

.. list-table::
   :header-rows: 1

   * - Bank
     - Two lanes
     - Three lanes
     - Four lanes
     - Longest wait
   * - 0
     - 96
     - 90
     - 58
     - 4 cycles
   * - 1 to 5
     - 97
     - 91
     - 55
     - 4 cycles
   * - 6
     - 97
     - 91
     - 55
     - 4 cycles
   * - 7
     - 97
     - 91
     - 39
     - 4 cycles

Both round-robin survivors were rebuilt by hand on a copy of the RTL, limited to their one arbiter, and the run fails on each in both simulators:

.. code-block:: text

   bank 6, grant[1] stuck at 1 in above_grant[3]:
   ERROR at cycle 6188: bank 6 wrote a second link of lane 3 while a link of lane 0 waited since cycle 6184
   bank 0, above_grant[2] stuck at 1:
   ERROR at cycle 4645: bank 0 wrote a second link of lane 2 while a link of lane 0 waited since cycle 4642

The granule manager's function checks were then run again at 82413a7:

.. code-block:: text

   signoff run signoff/granule_manager.toml -j 4 --only lock,design,bench,mutants --out build/signoff-gm-function

   PASS  mutants      2 of 2 items passed, 264 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 22 (all): rtl/granule/granule_grant_pipeline.sv:300: 'record && !stage.notice' stuck at 1, in the logic of u_grant.grant_data

.. list-table::
   :header-rows: 1

   * - Draw
     - 74c573c, whole run
     - 82413a7, function run
   * - all modules
     - 25 of 30
     - 29 of 30 (96.7%)
   * - control logic
     - 20 of 20
     - 20 of 20
   * - all modules, top-level bench alone
     - 25 of 30
     - 27 of 30 (90.0%)

The fix of R1 removed the code of survivors 6 and 28, and the draw took two other mutants in their place, which the top-level runs catch.
The granule manager's bench catches survivors 13 and 25.
Survivor 22 remains, and no port can show it, because it changes ``grant_data`` only in cycles without ``grant_valid``.

Not covered: sign-off counts the granule manager's bench for its mutants only.
Its bench and gate-level checks, and every check of the top, run the top-level bench alone.
At a release only that bench counts, and it catches 27 of 30 there.

Weaknesses found
----------------

* The four-state simulator ends with exit code 0 when the testbench prints ``BENCH FAIL``, so every check reads the last line of the log.
* Victim order across slices was checked only through the oldest-in-slice bound. Closed: a pressure or age victim is now also held against every other slice that had no victim record, release or possibly older opening from 8 cycles before its decision window until every eviction decided in that window has sent its record, and such a slice must hold no context certainly older (or as old, for a lower slice). ``slice order`` and ``slice ties`` in the eviction run evict one context at a time across four slices. A victim select with its compare reversed fails this check in the pressure and slice order cases, and one that sends ties to the higher slice fails the model's expectations in ``slice ties``, since the ports bound keys only to a few ticks.
* Two slices rarely meet on one link bank in the top-level runs (0 to 2 cycles a run at banks 6 and 0), so the banks' arbitration is checked only by the granule manager's own bench.
* The link words' owning-slice and index fields cost area and could never be tested through the ports. Closed: the fields and their write logic were removed after RTL freeze (review finding R1).
* The order check of granted granules stopped at the first possible splice, so some runs checked only four grants. Closed: every grant of every run is now checked against the free list, the reset order followed by each returned chain whole and in its grant order. A free list that splices a chain at its head fails all eleven runs. Two chains that the ports do not order (releases of different slices, or crowding victims) are still accepted in either order, and under a saturated input the other slices' late records leave tens of granules of slack, so a fault that swaps such chains shows only where it breaks the reset order or a chain.
* The interface's wording of a class limit left open whether the count is compared before or after the new granule. Closed: the interface and the reference model now compare the count held before it, so a source holding exactly its limit opens an over-quota context, and ``quota boundary`` in the eviction run fails when the compare is moved by one granule either way.
