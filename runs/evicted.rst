Count of evicted contexts
=========================

Release 1.5 fixes counter 0x07 (contexts evicted) inside the granule manager of the compact outline and of the ECO
design.
The mechanism and the bound of the hold are in *Sabarmati-REE*, section "Count of evicted contexts".
The fixed designs are built by ``make VARIANT=compact_fix`` (under ``build/compact_fix``) and ``make
VARIANT=eco_fix`` (under ``build/eco_fix``), the RTL change is ``eco/evicted/rtl.patch`` and the bench change
``eco/evicted/bench.patch``.

The fault on the released RTL
-----------------------------

The fault was shown first.
A sweep of seeds 1 to 400 of the release's random run (``make VARIANT=compact_fix evicted-sweep`` and the same for
``eco_fix``) gave the same result on both released RTLs.

.. code-block:: text

   evicted-sweep released: 398 pass, 2 fail, 0 without a verdict, of 400 seeds
     322 FAIL ERROR cycle 13790 counters: counter 7 read at cycle 13404 and answered at cycle 13413 reads 239, outside 240 to 247
     260 FAIL ERROR cycle 8766 victims: victim 39e9ac04 is younger by at least 2 ticks than the context at slice 3 index 128

Seed 322 is the fault.
Seed 260 is a fault of the release's bench, whose tick bound after a period write is too tight; the derivative's
bench had corrected it, and the fixed designs' bench carries that correction.
The backlog run, which queues release splices ahead of an eviction splice in all four lanes and reads 0x07 in the
cycle after the last victim record, fails on both released RTLs with
``counter 7 read at cycle 1754 and answered at cycle 1763 reads 0, outside 4 to 8``.
Every new run fails on the released RTL (``make VARIANT=... bench-evicted-on-released``), each on the counter bound
except the flood, which fails its own check that the read is held.

Bench of the fixed designs
--------------------------

The fixed designs' bench keeps every release run and adds the new runs in one run (``evicted``), since sign-off takes
twelve runs a design, with the release's seeds 2 and 9 joined to seeds 322, 260 and 102 in one random run.
Every answer of 0x07 is bound to 89 cycles, counted from its read or from the answer before it, whichever is later,
and over cycles in which ``stat_ready`` is high.

.. list-table::
   :header-rows: 1

   * - Target, both designs
     - Result
   * - ``bench-evicted``
     - 13 of 13 runs pass; the longest answer of 0x07 is 62 cycles in ``evicted``, 16 in the random run
   * - ``bench-evicted-on-released``
     - 9 of 9 runs fail on the released RTL
   * - ``evicted-sweep``, fixed RTL
     - seeds 1 to 400 pass
   * - ``bench-evicted-faults``
     - 9 of 9 planted faults caught
   * - ``evicted-mutants``
     - 34 of 35 targeted mutants caught
   * - ``evicted-intake`` (DR23)
     - descriptor interval 1.53 with a read of 0x07 every 16 descriptors, on the fixed and the released RTL; 1.55
       without reads

The flood run lets old flows of all four slices time out while 160 releases arrive at full rate; the fix answers its
held read after 35 cycles while the stream runs on for 479, and a copy whose hold waits for lanes free of eviction
splices answers after 554.
The deep-lane run keeps four eviction splices in one lane for 253 cycles, seen by a probe outside the bench, and
catches a copy with a 2-bit snapshot count.
The surviving mutant leaves the pin register's word out of the snapshot.
That word entered its lane in the read's own cycle, so its victim record leaves after the read was taken and the
bound does not need it counted; no check drawn from the interface can tell the two apart.

Spares and stage
----------------

The count of the change against the compact's spares (``make VARIANT=compact_fix evicted-spare-count``) was written
before the stage was chosen:

.. code-block:: text

   Registers: 13 needed, 17 spare flops in reach of the groups, 11 within reach of the registers' own places: do not fit
   Logic: 314 cells needed, each at least one spare gate, 153 spare gates in reach: do not fit
   granule_manager_compact_fix: the change does not fit the spares in reach

Both changes were therefore laid by the project's ECO stage (``flow/eco/apply.tcl``) on the released final database,
with each new register on the clock leaf of its nearest register of the start.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``granule_manager_compact_fix``
     - ``granule_manager_eco_fix``
   * - patch against the start
     - 327 cells, 25 nets rewired
     - 315 cells, 25 nets rewired
   * - cells added and removed (fill apart)
     - 343 and 150
     - 341 and 141
   * - fill added and removed
     - 362 and 376
     - 308 and 431
   * - nets routed again
     - 717
     - 686
   * - cells of the start moved or resized
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - worst new path, setup at SS and hold at FF
     - +111.5 ps, +27.1 ps (364 pins)
     - +52.7 ps, +27.8 ps (362 pins)

Every new pin's worst paths are in ``build/VARIANT/evicted/granule_manager/paths_SS.tsv`` and ``paths_FF.tsv``
(``make VARIANT=... evicted-paths``).
The ECO design's flat setup fell from +33.5 to +29.5 ps, on the 24-bit counter increment that the new read select
now loads.

The first patch took a start net for a net of the fix wherever their simulated values agreed over 16,384
patterns, and one net that differed only in rarer cases was taken, which sign-off's equivalence check found on 24
bits of ``cfg_read_data``.
With 65,536 patterns, and a search over 60 more seeds, no such match remains, and the final netlists are proved
equivalent to the patched RTL.
The patch's nets and cells take the prefix ``evicted``, since the ECO design's database already holds the ceiling's
``eco`` names.

Sign-off
--------

The four levels had whole runs with ``--record`` on the working files that db097d5 to 5eb0a61 then committed,
while the bench was still gaining its flood and deep-lane runs; ``make VARIANT=eco_fix evicted-signoff-runs`` was
then run end to end once more, with the record check passing.
The clean run of the release commit repeats all four on the committed files (``runs/release_1_5.rst``).
Excerpts are in ``runs/signoff/*_compact_fix.txt`` and ``*_eco_fix.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 compact
     - ``compact_fix``
     - ECO design
     - ``eco_fix``
   * - granule manager verdict
     - PASS
     - PASS
     - PASS
     - PASS
   * - granule manager setup at SS, hold at FF
     - +33.9, +6.2 ps
     - +33.0, +7.4 ps
     - +29.8, +9.5 ps
     - +29.4, +10.0 ps
   * - granule manager input-port hold at FF
     - +6.2 ps
     - +7.4 ps (``cfg_valid``)
     - +9.5 ps
     - +10.0 ps
   * - granule manager skew, sign-off and SS view
     - 27.1, 28.5 ps
     - 28.3, 28.9 ps
     - 84.5, 85.6 ps
     - 84.4, 85.3 ps
   * - granule manager IR drop, VDD and VSS
     - 0.140, 0.150%
     - 0.140, 0.150%
     - 0.161, 0.185%
     - 0.161, 0.185%
   * - granule manager power
     - 62.99 mW
     - 63.02 mW
     - 62.95 mW
     - 62.98 mW
   * - granule manager SLVT share
     - 2.5%
     - 2.6%
     - 1.8%
     - 2.0%
   * - granule manager clock-pin slew at TT
     - 25.5 ps
     - 33.2 ps
     - 32.1 ps
     - 32.1 ps
   * - top verdict
     - OPEN, M4.W.3 row
     - OPEN, M4.W.3 row (2,711 markers)
     - OPEN, M4.W.3 row
     - OPEN, M4.W.3 row (3,892 markers)
   * - top setup at SS, hold at FF
     - +120.6, +17.7 ps
     - +120.6, +17.7 ps
     - +125.1, +16.6 ps
     - +125.6, +16.6 ps
   * - top IR drop, VDD and VSS
     - 1.363, 1.536%
     - 1.363, 1.537%
     - 1.575, 1.365%
     - 1.576, 1.366%
   * - top power
     - 166.26 mW
     - 166.28 mW
     - 166.23 mW
     - 166.25 mW
   * - flat timing, setup at SS and hold at FF
     - +53.9, +15.2 ps
     - +53.9, +15.2 ps
     - +33.5, +15.1 ps
     - +29.5, +15.1 ps
   * - descriptor interval, victim interval, grant latency
     - 1.55, 3.7, 11
     - 1.55, 3.7, 11
     - 1.55, 3.7, 11
     - 1.55, 3.7, 11
   * - mutants at the top, all and control
     - 28 of 30, 20 of 20
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - coverage at the top, lines and branches
     - 99.3%, 99.3%
     - 99.3%, 99.3%
     - 99.3%, 99.3%
     - 99.3%, 99.3%

The frozen check passes at both granule managers on ports, outline, pins, pin order, placement and clock tree, with
the stage's own list of swept cells and new registers excepted, and at both tops on ports, netlist and clock tree.
Each top's final DEF equals its start's byte for byte (own check), and the top's markers are those of its start,
all on memory supply bars.
The project's own checks pass on both fixed designs (68 result lines each), and each fails on its planted fault.

The compact granule manager's skew rose by 1.2 ps at sign-off (0.4 ps in the slow view), because 12 of the 13 new
registers took one clock leaf, whose sinks rose from 17 to 29.
A copy that put at most three new registers on a leaf lowered that leaf's slew from 48.0 to 40.5 ps but raised the
view's skew to 29.4 ps, so the stage keeps the nearest register's leaf.
The ECO design's skew did not rise.

Sign-off's own mutant draws left, in the granule manager, the released-bit test of ``eviction_take`` stuck at 1 and,
at the top, the occupancy test of a lane's stored entries stuck at 0; both ran on the bench before its last
version, and both copies fail the final bench's ``evicted`` run on the counter bound.

Open
----

* Both fixed tops stay SIGNOFF OPEN on the nested memories' M4.W.3 ``tool:`` row, tried again with signoff 1.6d,
  as their starts do.
* The hold's bound of 64 cycles of slot time plus the link writes ahead is derived, not reached: the longest hold
  measured is 60 to 62 cycles, and the bench's bound leaves out cycles in which ``stat_ready`` is low.
* Whether the deep-lane run still reaches four eviction splices in one lane is seen only by a probe outside the bench
  and by the 2-bit copy being caught.
* The patch matches nets by simulated value, which the equivalence proof of the final netlist covers and nothing
  else confirms.
* A fixed design's sign-off on cores other than the default builds its start again, since a stage's digest holds its
  cores; the DEFs come out the same, at the cost of minutes.
