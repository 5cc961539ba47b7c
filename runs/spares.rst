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

Sign-off of the base
--------------------

Whole runs of ``signoff run`` on the base's final layouts (commit 1e1c0eb for the partitions, cfa6c56 for the
top), in both modes at SS and FF, recorded with ``--record`` and excerpted in ``runs/signoff/*_spare.txt``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, worst
     - Hold, worst
   * - ``context_slice_spare``
     - SIGNOFF PASS
     - +49.4 ps
     - +14.5 ps
   * - ``granule_manager_spare``
     - SIGNOFF PASS
     - +34.1 ps
     - +11.4 ps
   * - ``sabarmati_ree_spare``
     - DRC rule M4.W.3 alone fails, before its tool row was listed
     - +73.8 ps
     - +17.0 ps

The top's DRC ran on 141 of the die's 703 windows and found 3,784 markers of rule M4.W.3, the same count as at the
1 GHz grade's top, and no other rule.
``make VARIANT=spare nested-pins-check`` finds every one of them on an M4 supply bar of a memory inside a
partition, the fault of the command that the release's tops list as a ``tool:`` row.
The command was tried again on this rule with these runs, and gave the same markers.
The rule stands as a ``tool:`` row for this top and for the changed top in ``tb/pending``.

The granule manager's clock skew at SS is 33.2 ps in its views (33.5 ps in the sign-off run), against 85.6 ps in
the 1.0 ECO design, whose ECO hung its new registers on the nearest clock leaf; here every register, the spare
flops among them, is on the tree from the start.
Its hold at its input ports, the thinnest hold of the level, is +11.4 ps (``alloc_valid[0]``), against +8.1 ps in
1.0's frozen design and +9.5 ps in its ECO design.

The top's setup fell from +125.1 ps in the 1.0 ECO design to +73.8 ps.
Its worst path runs from ``stat_ready``, whose budget outside is 616 ps, to the status FIFO's read pointer, and now
passes a slew buffer and two more repair buffers: island 12, one of the status stream's focus islands, stands in
the channel row at y = 71.0 um where the release placed that port's input buffer.
The path meets its target, and the plan was left as it is.

``make VARIANT=spare own-checks`` passes on the base: the scan shift check through all 24 chains with the spare
flops in them, the four-state reset, the SLVT share (1.1, 1.2 and 1.9%), the floorplan, the bench figures, the
clock-path slew (at most 49.3 ps at TT) and flat timing (setup +44.3 ps at SS, hold +17.5 ps at FF, both modes).
Every own check failed on its planted fault in this build (``make VARIANT=spare own-checks-faults``).

The change
----------

Specification 1.2 (the interface, section "Specification 1.2") was written before its RTL.
The reference model has a mode for it, and ``model/selftest.py`` checks that mode, which failed once on a model with
the high threshold at 193 and once with the read masked to 11 bits.
The RTL is ``eco/metal/rtl.patch`` over the ceiling's patch: address 0x00 of the granule manager's counter read
selects the free list's ``free_count`` register, zero-extended, into the same ``cfg_read_data`` register, and the two
reset values of the top's threshold registers change.
No register is added.

The bench changes are ``eco/metal/bench.patch`` over the ECO bench.
The reset run reads 0x00 after the sweep (2,048), after the first grant (2,047), 57 times under back-to-back load
against bounds from the bench's own model of the free list, and at an empty list, and checks that pressure starts
at 95 free granules and ends at exactly 192 from the reset values with no configuration write.
The random runs read 0x00 37 and 38 times amid traffic.
On the base RTL the new checks fail (``make VARIANT=spare bench-metal-on-base``: the reset run and the random run
with seed 2 both stop on counter 0x00 reading 0), and on the patched RTL every run passes.
``make VARIANT=spare metal-mutants`` plants 40 mutants in the changed logic (the address decode, free-count bits
stuck or inverted, the count without the prefetch queue, each reset value off by one bit or left at 64 and 128),
and the bench catches all 40.

The metal-only stage
--------------------

``flow/metal/apply.tcl`` runs on the base's final database of a level.
The change of each level stands as a list of gates in ``flow/metal/LEVEL.tcl``, whose inputs name registers,
their complements, the net on a pin of the base or the output of another gate.
The script maps each gate onto the free spare of its kind nearest to the registers and pins it joins, takes each
signal from the net of the right polarity nearest to that spare, lifts dont_touch while it reconnects the spare,
and routes the touched nets again with every other wire kept.
It then stops if any cell of the base was added, removed, resized, moved or turned.
The granule manager was changed first, its views written, and the top changed over them; the slice was not rebuilt.

The granule manager's change takes 22 spares: ten gates decode a read of address 0 from the request registers, and
each of the 12 low bits of ``cfg_read_data`` takes the OR of its old D and the selected free-count bit, in an AO22
with one input tied high (even bits, on the true values) or an OAI21 on the complements (odd bits).
74 nets were routed again.
The top's change takes two AO22 spares, each ORing the clear (the complement of the top's registered reset) into
the D of bit 5 of the low threshold and bit 6 of the high threshold, and reroutes 10 nets.

Each spare used, with the worst path through its output on the final layout's extraction
(``make VARIANT=spare metal-paths``, setup at SS and hold at FF, one corner a session):

.. list-table::
   :header-rows: 1

   * - Gate
     - Spare
     - Island
     - From its logic
     - Setup, SS
     - Hold, FF
   * - ``address_01`` (NAND2)
     - ``spare_i005_03``
     - 5
     - 5.3 um
     - +348.6 ps
     - +153.9 ps
   * - ``address_23`` (NAND2)
     - ``spare_i002_04``
     - 2
     - 1.9 um
     - +360.2 ps
     - +152.3 ps
   * - ``address_45`` (NAND2)
     - ``spare_i002_03``
     - 2
     - 6.4 um
     - +401.2 ps
     - +143.8 ps
   * - ``address_67`` (NAND2)
     - ``spare_i003_03``
     - 3
     - 11.6 um
     - +360.3 ps
     - +155.9 ps
   * - ``address_low_zero`` (NOR2)
     - ``spare_i003_05``
     - 3
     - 5.1 um
     - +348.6 ps
     - +152.3 ps
   * - ``address_high_zero`` (NOR2)
     - ``spare_i002_05``
     - 2
     - 4.9 um
     - +360.3 ps
     - +143.8 ps
   * - ``address_nonzero`` (NAND2)
     - ``spare_i003_04``
     - 3
     - 5.2 um
     - +348.6 ps
     - +143.8 ps
   * - ``read_zero`` (NOR2)
     - ``spare_i017_05``
     - 17
     - 11.3 um
     - +348.6 ps
     - +107.6 ps
   * - ``select_n`` (NAND2)
     - ``spare_i017_03``
     - 17
     - 8.8 um
     - +348.6 ps
     - +103.7 ps
   * - ``select`` (INV)
     - ``spare_i017_02``
     - 17
     - 0.2 um
     - +348.6 ps
     - +161.3 ps
   * - ``count_0`` (AO22)
     - ``spare_i002_08``
     - 2
     - 4.0 um
     - +373.8 ps
     - +55.3 ps
   * - ``count_1`` (OAI21)
     - ``spare_i002_07``
     - 2
     - 4.7 um
     - +414.0 ps
     - +36.9 ps
   * - ``count_2`` (AO22)
     - ``spare_i003_08``
     - 3
     - 4.2 um
     - +360.2 ps
     - +63.1 ps
   * - ``count_3`` (OAI21)
     - ``spare_i003_07``
     - 3
     - 3.9 um
     - +403.4 ps
     - +49.4 ps
   * - ``count_4`` (AO22)
     - ``spare_i005_08``
     - 5
     - 10.6 um
     - +374.7 ps
     - +51.6 ps
   * - ``count_5`` (OAI21)
     - ``spare_i005_07``
     - 5
     - 10.5 um
     - +428.1 ps
     - +52.8 ps
   * - ``count_6`` (AO22)
     - ``spare_i017_08``
     - 17
     - 12.7 um
     - +345.6 ps
     - +72.7 ps
   * - ``count_7`` (OAI21)
     - ``spare_i017_07``
     - 17
     - 10.8 um
     - +391.2 ps
     - +56.4 ps
   * - ``count_8`` (AO22)
     - ``spare_i008_08``
     - 8
     - 15.3 um
     - +361.4 ps
     - +80.9 ps
   * - ``count_9`` (OAI21)
     - ``spare_i000_07``
     - 0
     - 12.7 um
     - +407.5 ps
     - +54.5 ps
   * - ``count_10`` (AO22)
     - ``spare_i000_08``
     - 0
     - 16.6 um
     - +338.1 ps
     - +60.2 ps
   * - ``count_11`` (OAI21)
     - ``spare_i008_07``
     - 8
     - 14.9 um
     - +403.0 ps
     - +53.0 ps
   * - top: ``low_threshold_5`` (AO22)
     - ``spare_i006_08``
     - 6
     - 8.9 um
     - +641.5 ps
     - +95.2 ps
   * - top: ``high_threshold_6`` (AO22)
     - ``spare_i003_08``
     - 3
     - 8.7 um
     - +611.5 ps
     - +85.8 ps

The distance is from the spare's centre to the mean place of the registers and gates it joins, along x and y.
Every new path meets setup by more than 330 ps; the thinnest hold is +36.9 ps, from the free-count register to bit 1
of the read register.
The spares near the change closed timing, so the plan needed no change.
The islands that the change drew on (0, 2, 3, 5, 8 and 17 of the granule manager) are the focus islands of its
registers block and their neighbours.

On the flow's own extraction the granule manager's worst setup moved from +39.8 to +23.2 ps, on the
``free_count[11]`` output port, whose register now also drives an OAI21 14.9 um away.
Sign-off reads the level at +32.4 ps against the base's +34.1 ps.

Sign-off of the change
----------------------

Whole runs on the changed layouts (commit 1e1c0eb for the granule manager, cfa6c56 for the top), excerpted in
``runs/signoff/*_metal.txt``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, worst
     - Hold, worst
     - Frozen check against the base
   * - ``granule_manager_metal``
     - SIGNOFF PASS
     - +32.4 ps
     - +11.7 ps
     - base layers, pins, pin order and outline kept; 0 cells added, removed, resized or moved; 74 nets rerouted
   * - ``sabarmati_ree_metal``
     - DRC rule M4.W.3 alone fails, before its tool row was listed (3,784 markers, all on nested memory supply bars)
     - +77.6 ps
     - +17.0 ps
     - base layers, pins, pin order and outline kept; 0 cells added, removed, resized or moved; 10 nets rerouted

The sign-off command's equiv check passed at both levels against the patched RTL synthesized again by each
level's own script, with the threshold registers under their new names (``q[5]$_SDFF_PP1_`` where the layout
keeps ``q[5]$_SDFF_PP0_``).
The project's proof (``make VARIANT=spare metal-equivalence``) found the changed granule manager's final netlist
equivalent to the patched RTL, and found the base's final netlist not equivalent to it.
``make VARIANT=spare metal-own-checks`` passes on the changed design with the same figures as the base: flat timing
+44.3 ps setup at SS and +17.5 ps hold at FF in both modes, scan shift through all 24 chains, reset, SLVT share,
bench figures, clock-path slew and the nested memory pins.
``make VARIANT=spare metal-spares-check`` finds every island with its mix in both changed levels.

Cost of the spares
------------------

``make VARIANT=spare spare-cost`` (``runs/spare_cost.txt``) compares the whole runs of the 1.0 ECO design with the
base's:

.. list-table::
   :header-rows: 1

   * - Level
     - Placed cells
     - Cell area
     - Utilisation (sign-off)
     - Leakage
     - Power on the workload
     - Setup
     - Hold
   * - context_slice
     - 17,538 to 17,786 (+1.4%)
     - 2,902.8 to 2,928.7 um2 (+0.9%)
     - 69.8 to 70.3%
     - 0.392 mW, unchanged
     - 25.39 mW, unchanged
     - +51.1 to +49.4 ps
     - +14.9 to +14.5 ps
   * - granule_manager
     - 11,073 to 11,262 (+1.7%)
     - 1,750.4 to 1,774.0 um2 (+1.3%)
     - 170.8 to 171.5%
     - 1.551 to 1.550 mW
     - 62.95 to 62.94 mW
     - +29.8 to +34.1 ps
     - +9.5 to +11.4 ps
   * - sabarmati_ree
     - 8,082 to 8,528 (+5.5%)
     - 1,110.8 to 1,136.0 um2 (+2.3%)
     - 56.3%, unchanged
     - 0.006 to 0.005 mW
     - 166.22 to 166.26 mW
     - +125.1 to +73.8 ps
     - +16.6 to +17.0 ps

The sign-off command's utilisation figure of the granule manager reads above 100% in both designs, as at 1.0.
Spare gates do not switch, and their leakage at TT lies below the last digit of the figures, so power and leakage
barely move.
The granule manager's ECO design is compared because it holds the same RTL; its slice is the frozen slice.

Attempts that failed
--------------------

* The first spare placement set the islands' status to FIXED, which the layout tool's database refused (it takes
  FIRM, which the DEF writes as FIXED).
* The first runs of the metal-only stage stopped on dont_touch (ODB-0370) when a spare's input was reconnected, then
  on a variable of the anchor search that overwrote the gate's kind, and then on gates whose inputs all had several
  nets of the right polarity, for which the anchor was empty. The script now lifts dont_touch while it reconnects,
  and anchors every gate on the registers it reads.
* The first whole runs of the base partitions failed the design check, since their design files named
  ``mk/spare.mk`` before it was written. The slice's run also lost its output folder when a second run was started
  in it. Both were run again whole, with ``--record``.
* A clean checkout of ffff9ee stopped at once, because the Makefile included ``mk/spare.mk`` before it was
  committed.

Open
----

* The ``tool:`` rows of both tops of 1.2, as at 1.0 and 1.1. The recorded runs of the two tops read FAIL on that rule
  because they ran before the rows were listed.
* The top's DRC ran on one draw of 141 of its 703 windows in each design's whole run. A second draw on the changed
  top (``signoff run signoff/sabarmati_ree_metal.toml --only drc --seed 1``, excerpt
  ``runs/signoff/sabarmati_ree_metal_drc_seed1.txt``) found 4,017 markers, all M4.W.3, which the nested-pins check
  finds on memory supply bars inside the partitions; it reads OPEN on the tool row. At most 282 windows of the
  changed top have been checked by the deck.
* The eviction program of the testbench is the ECO design's. Under the 1.2 model one drain in its pressure case comes
  earlier, with the same victims, so the program was not generated again.
* The bounds of the 0x00 read under load are wide in the random runs (tens of granules); its low bits are tested by
  the exact reads of the reset run.
* The top holds four islands more than planned (2.53% of its cells), since its registers lie along long, narrow
  channels.
