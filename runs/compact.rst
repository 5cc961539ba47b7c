Compact outline
===============

Release 1.3 lays release 1.2's function and spare plan on a bounding box of at most 60,676 um2, still 2:1, with
the notch at 0.35W by 0.5H, at every target of the requirements.
This record gives the plan, each layout attempt with its congestion and timing, the outline chosen, and the
compact design against release 1.2's base.
The build is ``make VARIANT=compact`` under ``build/compact``; the other shape tried is
``make VARIANT=compact COMPACT_SHAPE=column`` under ``build/compact-column``.
Figures name the commit whose files made them.

Plan
----

The derivation is in *Sabarmati-REE*, section "Compact outline".
In short: the south row binds the release's outline, so the height is the largest on the 0.54 um step whose 2:1
box fits the goal (173.88 um, box 347.76 by 173.88 um, 60,468 um2), and the ingress column gives up its width.
Expected before the first layout, from the outline script and the 1.2 base's runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Expected
     - Reason
   * - bounding box
     - 60,468 um2, 2.000:1
     - H = 173.88 um
   * - partitions
     - slices about 94 x 67 um, granule manager 131.38 x 75.87 um
     - each sized at 54% from its own netlist; the granule manager's width is its macro row
   * - spine
     - about 35 um
     - H less the margins and two slice rows
   * - south row
     - fits with under 1 um to spare
     - margin, slices, both channels at their least widths, granule manager
   * - cells
     - as the 1.2 base, with the 24 gates of specification 1.2 synthesized in place of spares
     - same source and spare plan
   * - top setup after the tree
     - +50 to +100 ps, as the 1.2 base's +72.7 ps
     - the crossings are as long as at the release in the south row and shorter in the spine
   * - VSS drop at the top
     - above the base's 1.37%, under 2.0%
     - VSS loses its east bump column (DR16)

Attempts
--------

Each shape was laid out to the clock tree and judged at placement (ideal clocks) and at global route before any
detailed route.
The congestion maps come from ``make VARIANT=compact compact-shapes``, which routes each top's clock-tree DEF
globally with the flow's layers and adjustment and measures the routing congestion of three regions, leaving out
the gcells over partitions (where the top has M7 alone): the spine, the status channel between ``u_slice2`` and
``u_slice3``, and the channel between ``u_slice3`` and the granule manager that the slice lanes take.
Crossing paths are the worst setup path of each kind at the placed top (``flow/sabarmati_ree/crossings.tcl``).
The layout tool's own global-route overflow lines are excerpted in ``tools/logs/global_route_overflow.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 base (367.2 x 183.6 um)
     - compact, no column
     - compact, 6.48 um column
   * - slice outline
     - 94.34 x 67.50 um (frozen)
     - 93.96 x 67.23 um
     - 91.42 x 69.12 um (aspect 0.742)
   * - spine
     - 44.05 um
     - 34.91 um
     - 31.10 um
   * - spine congestion, mean / 95th percentile
     - 50.6% / 75.0%
     - 53.1% / 83.3%
     - 56.5% / 88.6%
   * - granule manager channel, mean / 95th percentile / worst
     - 48.3% / 94.4% / 100%
     - 45.3% / 83.8% / 88.9%
     - 45.6% / 86.5% / 97.3%
   * - status channel, mean / 95th percentile / worst
     - 38.2% / 100% / 100%
     - 35.9% / 51.4% / 54.3%
     - 34.9% / 45.9% / 51.4%
   * - layout tool: first-pass overflow, tracks on gcell edges
     - 1,733 on 693
     - 7,308 on 3,444
     - 5,022 on 2,780
   * - layout tool: edges over the adjusted capacity at the end (all with free tracks)
     - 0
     - 1
     - 4
   * - setup at placement, worst (ideal clocks)
     - -53.2 ps (``scan_in[17]`` to ``u_granule``)
     - +93.4 ps (the same path)
     - +90.2 ps (``u_granule`` to ``scan_out[17]``)
   * - setup after the tree / at global route
     - +72.7 / +66.3 ps
     - +56.3 / +94.3 ps
     - +84.2 / +72.4 ps
   * - hold at FF after the tree
     - +20.0 ps
     - +20.1 ps
     - +20.1 ps
   * - spare islands at the top
     - 18 (4 over the plan)
     - 14
     - 14

Worst crossing paths at placement, setup slack in ps:

.. list-table::
   :header-rows: 1

   * - Kind
     - 1.2 base
     - compact, no column
     - compact, column
   * - slice to granule manager
     - +421.6
     - +450.3
     - +450.9
   * - granule manager to slice
     - +483.9
     - +357.4
     - +373.1
   * - partition to top logic
     - +495.1
     - +341.9
     - +319.8
   * - top logic to partition
     - +380.7
     - +449.3
     - +431.3
   * - input port to partition
     - -53.2
     - +93.4
     - +105.8
   * - partition to output port
     - +108.4
     - +105.8
     - +90.2
   * - input port to top logic
     - +124.3
     - +119.2
     - +138.9
   * - top logic to output port
     - +205.9
     - +255.3
     - +254.8

The shape without a column was chosen.
Its spine and granule manager channel are less congested at the end of global routing, by both the congestion
map and the layout tool's count of edges over capacity, and its setup at global route is 22 ps better.
The column shape's narrower and taller slices cost the spine 3.8 um, and the slice lanes then crowd it.
The column shape's first pass overflowed less, since its 6.48 um column gives the west end of the spine more
tracks, but the router cleared both, and the first pass does not bind.
Both shapes met timing at every stage shown, so timing did not decide.
The status channel, whose 95th percentile reached 100% in the base beside a spare island, is at 51% in both
compact shapes, since islands now keep 6 um from every pin.

Stops on the way, each with its cause and what changed:

- The first compact placement of the top stopped in the spare stage: no row had room for an island.
  The new clearance around pins also took in the supply terminals, whose pins cover the whole mesh.
  The clearance now skips supply terminals (``flow/spares.tcl``), and the next placement put 14 islands, none over
  the plan.
- The first sign-off runs of the partitions were stopped after a minute: the patched copies of the bench had not
  been made, so the design check could not read them.
  ``compact-signoff`` now depends on both patched copies, and the runs were started again whole.

No attempt missed the area goal, so no fallback outline was laid out.

Power grid
----------

The first whole sign-off run of the compact top, on the layout of 52c1416 with the release's grid, passed every
check but IR drop and DRC (the nested-memory markers of M4.W.3, 2,942 of them): VSS read 2.14% at the granule
manager, over its 2.0% share, with VDD at 1.59%.
The cause is the one the plan named (DR16): VSS lost its bump column at x = 359 um, so the granule manager's
current reaches VSS pads at x = 259 and 309 um only, over the M8 and M9 straps.
Each trial below is a top layout built with its settings in a scratch build folder and judged by sign-off's IR
check alone (``--only ir``), over the same partitions; the feed points come from each layout's own grid stage.

.. list-table::
   :header-rows: 1

   * - Trial
     - VDD
     - VSS
     - Deck and router
     - Outcome
   * - M8 and M9: 2 um straps on 5.0 um
     - 1.31%
     - 1.72%
     - 203 router spacing markers (wide metal needs 1 um)
     - dropped
   * - M8 and M9: 2 um straps on 4.5 um
     - 1.25%
     - 1.56%
     - 226 router spacing markers
     - dropped
   * - M8 and M9: 0.49 um straps on 1.06 um
     - 1.36%
     - 1.68%
     - router clean; a whole run at 94f4e9b found 1,537 markers of the deck's M8.S.6, M8.S.8, M9.S.6 and M9.S.8
       (1 um beside any long strap) in its sampled windows, which sign-off does not judge since stock blocks break
       them too
     - laid out and signed off once, then dropped, since the deck's rules are broken
   * - M8 and M9: 0.45 um straps on 1.10 um
     - 1.43%
     - 1.78%
     - router clean, same deck rules broken
     - dropped
   * - M8 and M9: 2 um straps on 6.0 um
     - 1.52%
     - 1.98%
     - 1.0 um apart, at the deck's limit
     - too little margin
   * - M7 stripes of 0.76 um
     - 1.44%
     - 2.04%
     - 1.04 um apart
     - too little alone
   * - 6.0 um M8 and M9 pitch and M7 of 0.76 um
     - 1.40%
     - 1.86%
     - at the deck's limit on M8 and M9
     - not taken
   * - M9 straps on the VSS bump centres
     - 1.62%
     - 1.92%
     - release's widths and pitch
     - too little alone
   * - M9 straps on the VSS bump centres and M7 stripes of 0.76 um
     - 1.45%
     - 1.77%
     - release's widths and pitch on M8 and M9; the whole run at 6965840 found 266 markers of the deck's M7.W.2
       (M7 at most 640 nm wide)
     - laid out and signed off once, then dropped
   * - M9 straps on the VSS bump centres, M7 stripes of 0.64 um on 3.6 um
     - 1.51%
     - 1.81%
     - 640 nm is an even multiple of 32 nm (the deck's M7.W.3) and wider than the router's width table for M7,
       whose widest is 0.544 um
     - dropped
   * - M9 straps on the VSS bump centres, M7 stripes of 0.64 um on 3.28 um
     - 1.26%
     - 1.51%
     - as above
     - dropped
   * - M9 straps on the VSS bump centres, M7 stripes of 0.544 um on 2.88 um
     - 1.49%
     - 1.74%
     - M7 at the width table's widest
     - less margin than the next
   * - M9 straps on the VSS bump centres, M7 stripes of 0.544 um on 2.4 um over the partitions
     - 1.36%
     - 1.54%
     - release's widths on M7, M8 and M9
     - chosen (commit 033424c)

With the bump pitch of 50 um a multiple of the strap pitch of 6.25 um, every VSS pad of 16 um covers three VSS
straps once a strap centre stands on the pad's centre, where the release's offset gave each pad two.
The VDD pads, 25 um from the VSS pads, then fall between two VDD straps and keep two.
The feed points of the sign-off's power sources grow from 304 to 456 for VSS and stay at 288 for VDD.

The final compact top at 033424c, with this grid, before detailed routing: setup +104.8 ps at placement,
+77.2 ps after the tree and +97.1 ps at global route, hold +20.0 ps at FF, 14 islands with the farthest register
18.5 um from an island's centre, and the layout tool's global route ending with 2 edges over the adjusted capacity
(all with free tracks, ``tools/logs/global_route_overflow.txt``).
The congestion map (``doc/images/sabarmati_ree_compact_congestion.png``) reads the spine at 53.2% mean and 83.3%
at the 95th percentile, the granule manager channel at 45.2% and 81.1% (worst 97.3%), and the status channel at
36.0% and 48.6%.
Its worst crossing paths at placement are within 5 ps of the first layout's, except ``partition to top logic``
(+423.6 ps), which gained 82 ps.

Final outline
-------------

.. code-block:: text

   height 173.880 um, set by the south row across the box (173.187 um)
     slice rows and spine: 168.780 um
     granule manager under the notch: 164.700 um
     north row beside the notch: 158.068 um
     south row across the box: 173.187 um
   width 347.760 um, width over height 2.0000
   notch 121.716 x 86.940 um, 0.3500 of the width and 0.5000 of the height
   die 49886.5 um2, core 47651.7 um2
   partitions (instance, orientation, lower left, upper right):
     u_slice0   MX     3.600  104.448   97.560  171.678
     u_slice1   MX   108.432  104.448  202.392  171.678
     u_slice2   R0     3.600    2.304   97.560   69.534
     u_slice3   R0   108.432    2.304  202.392   69.534
     u_granule  R0   213.984    2.304  345.366   78.174
   channels:
     u_slice0 to u_slice1: 10.872 um
     u_slice2 to u_slice3: 10.872 um
     u_slice3 to u_granule: 11.592 um
   ingress column 1.440 um wide
   spine 34.914 um high, from 69.534 to 104.448
   room under the notch 8.766 um, beside the notch wall 23.652 um
   top standard cells 577.5 um2 in 8746.8 um2 of free rows (6.6%)

This is the outline script's summary (``build/compact/sabarmati_ree/floorplan/outline.txt``) at commit 52c1416.
The pictures are ``doc/images/sabarmati_ree_compact_routed.png`` (the routed top),
``doc/images/context_slice_compact_placed.png`` and ``doc/images/granule_manager_compact_placed.png`` (the
partitions placed), ``doc/images/sabarmati_ree_compact_placed.png``, and the global-route congestion of each top:
``doc/images/sabarmati_ree_compact_congestion.png``, ``sabarmati_ree_compact_column_congestion.png`` and
``sabarmati_ree_spare_congestion.png``.
In the congestion pictures the partitions read as full, since the top has only M7 over them.

Sign-off
--------

Whole runs of the sign-off command on the compact layouts, recorded with ``--record`` in ``runs/signoff.csv`` and
excerpted in ``runs/signoff/*_compact.txt``.
The partitions' layouts are those of 52c1416, which no later commit changed; their recorded runs were made at
033424c into ``build/compact/signoff-record`` and gave every figure of their first runs again, which the top's
levels check read.
The top's layout is that of 033424c.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold
     - Other figures
   * - ``context_slice_compact``
     - SIGNOFF PASS
     - +53.5 ps
     - +16.5 ps (FF)
     - 93.96 x 67.23 um, 17,938 placed cells, IR 0.56%, skew 30.9 ps
   * - ``granule_manager_compact``
     - SIGNOFF PASS
     - +33.9 ps
     - +6.2 ps (FF, ``cfg_valid``)
     - 131.38 x 75.87 um, 11,261 placed cells, IR 0.15%, skew 27.1 ps and insertion delay 250.8 ps at SS
   * - ``sabarmati_ree_compact``
     - SIGNOFF OPEN on ``drc:rule/M4.W.3`` alone, a ``tool:`` row
     - +120.6 ps
     - +17.7 ps (FF, both modes)
     - 60,469 um2, ratio 2.000, pin order as the release's (0 changes), IR 1.36% VDD and 1.54% VSS, 8,675 placed
       cells, 63,627 in all levels, mutants 28 of 30 and 20 of 20

The top's DRC ran on 126 of the die's 630 windows and found 2,711 markers of M4.W.3 and none of any other judged
rule; ``make VARIANT=compact nested-pins-check`` finds every one on an M4 supply bar of a memory inside a partition,
the fault of the command that the release's tops list as a ``tool:`` row.
The row was tried again with these runs (sign-off 1.6d) and gave the same markers, and stands for
``sabarmati_ree_compact`` in ``tb/pending``.
Among the rules that sign-off does not judge because stock blocks break them too, V7.M8.AUX.2 counts 142,506 markers
against 107,591 in the 1.2 base's run, since the M7 landing stripes over the partitions are closer and carry more
V7 vias; no M7, M8 or M9 width or spacing rule has a marker.

``make VARIANT=compact own-checks`` passes on the final layouts (81 result lines, none failing): scan shift through
all 24 chains with the spare flops in them, the four-state reset, the SLVT share (0.8, 2.5 and 1.8%), the floorplan
(53.8% and 53.6% at the floorplan, channels of 10.87 to 11.59 um, the outline 2.000:1 with the notch at 0.350W by
0.500H), the bench figures (1.55, 3.70, 11), the clock-path slew at TT (at most 42.9 ps), flat timing (setup
+53.9 ps at SS, hold +15.2 ps at FF, both modes) and the nested memory pins.
``make VARIANT=compact compact-faults`` sees each of them fail on its planted fault in this build, and the spare
check, the outline script at the compact height with the release's ingress column, and the abstract check with
two pins swapped and with a stretched notch fail as well.
``make VARIANT=compact spares-check-all`` passes: 29, 18 and 14 islands, 1.94, 1.92 and 1.94% of the cells, the
farthest register 12.4, 14.9 and 22.4 um from an island.
``make VARIANT=compact compact-abstract-check`` passes on the compact top's abstract against the release's.

Granule manager and top, measured
---------------------------------

* The granule manager's clock skew at SS is 27.1 ps in its sign-off run (28.5 ps in its views), against 33.5 ps in
  the 1.2 base, and its insertion delay 250.8 ps (228.0 ps mean latency in its views).
* Its hold at its input ports is +6.2 ps at FF (``cfg_valid``), against +11.4 ps in the 1.2 base. It meets its
  target and is the thinnest hold of the level; the top leaves at least 24.0 ps at that partition's inputs in its
  views, and flat timing reads +15.2 ps of hold at FF across the levels. It is listed as open below.
* The top keeps every VDD bump site (22) and has 24 VSS sites against 26; its IR drop is 1.36% on VDD and 1.54% on
  VSS at the 2.0% share.
* The compact top's configuration keeps the ``*`` port entry in ``shift`` with minimum delays of 0 after the
  locked entries (DR15); hold in ``shift`` at FF is +17.7 ps.

Compact against the 1.2 base
----------------------------

``make VARIANT=compact compact-table`` (``flow/compact_table.py``) writes ``runs/compact_table.txt`` from both
builds' whole sign-off runs and own checks; the 1.2 base's top run is the recorded one, which read FAIL on M4.W.3
before its row was listed.

.. literalinclude:: compact_table.txt
   :language: text

The box is 10.3% smaller, with every target held.
The partitions keep their cell counts and sizes within a row; the top gains 147 placed cells (+1.7%), mostly
repair and port buffers, and loses four islands, since the plan's 14 now reach every register.
The top's setup rose from +73.8 to +120.6 ps with the status stream's port buffers clear of islands.
The spine is 21% lower and 5% more congested at the 95th percentile, and the granule manager channel and status
channel less so; power and leakage are unchanged to the figures' digits.

Open
----

* The top's tool row for M4.W.3, and its DRC coverage: one draw of 126 of 630 windows in the whole run.
* The granule manager's thin input-port hold (+6.2 ps).
* The VSS drop's margin at the top is 0.46 points of the 2.0% share, after the grid was changed for it.
