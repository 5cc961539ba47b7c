Sabarmati-REE 1.5 integration notes
===================================

Release 1.5 fixes counter 0x07 (contexts evicted) in two released designs: the compact outline of release 1.3
(``compact_fix``) and the ECO design of release 1.0 with its per-source ceiling (``eco_fix``).
In releases 1.0 to 1.3 a read of 0x07 could count fewer evictions than *Sabarmati-REE interface*, section
"Counters", allows, when release splices held the granule manager's splice slot behind the victim records.
The fix changes the granule manager's logic alone, laid by the ECO stage on each design's released layout.
The mechanism is in *Sabarmati-REE*, section "Count of evicted contexts", and the runs in *Runs*, section "Count of
evicted contexts".

Figures in these notes come from ``make VARIANT=compact_fix handoff`` and ``make VARIANT=eco_fix handoff`` at commit
519ef5d, which write every level's views to ``build/VARIANT/handoff/VARIANT`` and list their sources in
``sources.txt`` there.

What the policy block sees
--------------------------

Port functions, record formats, registers and counter bounds are unchanged.
A read of 0x07 that meets eviction splices still queued in the granule manager is answered once they have been
counted, up to 80 cycles later than the 9 cycles of a plain read, not counting cycles in which ``stat_ready`` holds
the status port.
The longest such answer in the fixed designs' bench took 62 cycles.
Its counter record then counts every eviction whose victim record left before the read descriptor was taken.
The next counter read waits behind it in the input register as before, and fragments behind that read wait with it,
so software that polls 0x07 back to back sees the polls spaced by the hold.
Configuration writes that follow the read take effect during the hold.
Reads of every other counter, and reads of 0x07 with no eviction splice queued, keep the timing of releases 1.0 to
1.3.

With a read of 0x07 every 16 descriptors, the workload's descriptor interval is 1.53 cycles on the fixed and on the
released RTL.

What is unchanged
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - ``compact_fix``
     - ``eco_fix``
   * - top netlist, routed database and final DEF
     - release 1.3's, byte for byte
     - the ECO design's, byte for byte
   * - top outline, pins, pin order, bump sites, LEF abstract
     - release 1.3's
     - release 1.0's
   * - context slice netlist, layout, views and GDS
     - release 1.3's
     - release 1.0's
   * - granule manager outline, pins and LEF abstract
     - release 1.3's, the LEF byte for byte
     - the ECO design's, the LEF byte for byte
   * - port budgets, partition budgets, reset and scan connections, SDC
     - those of *Sabarmati-REE integration notes*
     - those of *Sabarmati-REE integration notes*
   * - spare cells
     - release 1.3's islands, none taken by the fix
     - none

What changes
------------

Only the granule manager's netlist, GDS, Liberty views, extraction and clock figures are new, and the top's merged
GDS and its views written again over them.

.. list-table::
   :header-rows: 1

   * - Granule manager figure, slow view
     - 1.3 compact
     - ``compact_fix``
     - ECO design
     - ``eco_fix``
   * - mean clock latency
     - 228.0 ps
     - 228.8 ps
     - 221.4 ps
     - 222.0 ps
   * - skew
     - 28.5 ps
     - 28.9 ps
     - 85.6 ps
     - 85.3 ps
   * - cells added by the fix, swept from the start
     - 
     - 343, 150
     - 
     - 341, 141
   * - power at TT (whole sign-off run)
     - 62.99 mW
     - 63.02 mW
     - 62.95 mW
     - 62.98 mW

A top that integrates a fixed design takes its granule manager's new views together and keeps everything else of
the start.
Which design to take follows from the outline: ``compact_fix`` for the compact die of release 1.3, ``eco_fix`` for
the release's outline at 893 MHz.
The 1 GHz grade and its ECO, and release 1.2's base and its metal-only change, carry the fault and have no fixed
design.
Release 1.4's derivative counts evictions at its top and does not carry it.
