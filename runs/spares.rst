Spare cells and the metal-only change (release 1.2)
===================================================

Release 1.2 is the ECO design of release 1.0 (the release's RTL with the per-source ceiling) laid out again with
spare cells at every level, so that a later fix can be made in metal alone. It keeps the release's limits, clock,
constraints, floorplans, partition outlines, top pins and notch pin order. It is built with
``make VARIANT=spare`` under ``build/spare``, from the settings in ``flow/spare``, which read the release's
settings first. Specification 1.2 (see the interface specification, section Specification 1.2) is then laid
on the base's spares by a scripted metal-only stage.

Spare plan
----------

The plan's figures were set in ``flow/spare`` before the base was laid out, and the islands are made from them
at the first global placement.

Each island is one run of twelve cells in one row, abutted, placed and fixed ahead of the timing-driven
placement:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use in a change
   * - TIELOx1, TIEHIx1
     - 1 each
     - every gate input of the island stands on the tie-low net, and either tie can hold an input that a change
       leaves constant
   * - INVx1
     - 2
     - polarity, and the select of a mux
   * - NAND2x1
     - 2
     - decode and any two-input function with an inverter
   * - NOR2x1
     - 1
     - decode
   * - AOI21x1, OAI21x1
     - 1 each
     - an AND-OR or OR-AND term in one cell, on true or complemented signals
   * - AO22x1
     - 1
     - the mux form, and with tie-high inputs an OR2 or an AND-OR in one cell
   * - XOR2x2
     - 1
     - a counter bit, a compare or a parity
   * - SDFHx1
     - 1
     - a pipeline stage or a state bit

These are the design's own kinds at the sizes it uses most. The run is 4.9 um long. Gates and tie cells are
dont_touch, and their outputs are open. The flop has D on the tie-low net, its clock on the level's clock net,
so that the tree builder clocks it with the registers around it, and SE on the scan enable.

Spare flops join the scan chains. A flop that a later change takes is then one that every shift test has run
through, its QN drives the next flop's scan input instead of floating, and the scan shift check flushes every
chain with the spares in place. The chains grow by one flop per island, which the stitching spreads over them
by location.

About 2% of each level's cells are spares, counted against the release's final cells (fill, decap and tap
cells aside):

.. list-table::
   :header-rows: 1

   * - Level
     - Release cells
     - Islands
     - Spare cells
     - Focus islands
   * - context_slice
     - 17,538
     - 29
     - 348 (2.0%)
     - context pipeline 4, victim unit 2
   * - granule_manager
     - 10,753
     - 18
     - 216 (2.0%)
     - registers block (configuration decode and statistics bank) 6, grant pipeline 3
   * - sabarmati_ree
     - 8,082
     - 14
     - 168 (2.1%)
     - ingress column 2, configuration registers 2, status stream 2, dispatcher and victim select on the
       spine 1 each

The focus islands go first, spread over the registers of their unit by farthest-point picks and a few rounds of
moving each centre to the mean of its registers. The rest cover every register of the level in the same way.
If they leave a register more than 24 um from an island centre, islands are added until none is, and the
surplus is reported. The plan holds every register within 30 um of an island; 24 um at placement leaves
room for the island's run and for the cells that the tree and repair add later. An island takes the free run
of sites nearest its centre, clear of tap cells, macros with 2 um around them and other islands.

The focus follows the logic most likely to change. In the granule manager these are the configuration
decode and the statistics bank, whose counters and read mux a new counter or a changed register would touch,
and the grant pipeline, where the quota and ceiling rules sit. At the top they are the ingress column and
the configuration registers (descriptor decode and register fields), the status stream (record formats) and
the spine, where the dispatcher and victim select carry the eviction rules. The slice's focus is its context
pipeline and victim unit.

Base layouts
------------

The base levels were synthesized whole from the ECO design's source (``make VARIANT=spare``) and laid out from the
release's floorplans and outlines, with the release's settings and the islands above.
The first layout of each level met its targets, and no setting was changed for it.
At the top the 14 planned islands left registers in the ingress column and the long channels more than 24 um
from an island centre, and the placement added four, so the top holds 18 islands.

``make VARIANT=spare spares-check-all`` on the final layouts (``checks/spares.py``):

.. list-table::
   :header-rows: 1

   * - Level
     - Islands
     - Spare cells
     - Share of the level's cells
     - Farthest register from an island
   * - context_slice
     - 29
     - 348
     - 1.96% of 17,786
     - 13.8 um
   * - granule_manager
     - 18
     - 216
     - 1.92% of 11,262
     - 15.8 um
   * - sabarmati_ree
     - 18
     - 216
     - 2.53% of 8,528
     - 22.8 um

Every island holds the planned mix and is one abutted run in one row.
The check failed, as it must, on copies of the granule manager's DEF with one island taken out, with the islands
around one island taken out (154 registers then lay up to 62.8 um from an island), with one NAND2 turned into a
NOR2, and with one inverter taken out (``make VARIANT=spare spares-check-all-fault``).

The spare flops are in the chains: the scan shift check flushed every chain of every level with them in place.
The sign-off command's frozen check found the pins, the pin order and the outline of each base level equal to
those of the release's final layout.
