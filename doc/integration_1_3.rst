Sabarmati-REE 1.3 integration notes
===================================

Release 1.3 of Sabarmati-REE is release 1.2's function, with its spare islands, on a compact outline for a denser
die: a bounding box of 347.76 by 173.88 um (60,468 um2) against 367.2 by 183.6 um (67,418 um2), 10.3% less.
It runs at the release's 1,120 ps, keeps the L on a 2:1 box with the notch at 0.35W by 0.5H in the northeast,
and keeps the top's 291 pins on the same edges, layers and shapes, in the same order on every edge and on both
sides of the notch.
The pins' places along the edges and the notch's corner move, and so do the bump sites of ``VSS``.

Port functions and record formats are those of *Sabarmati-REE interface*, with its section "Specification 1.2".
The port budgets, the partition budgets, the reset and scan connections, the formats of the hand-off views and the
assumptions about the top are those of *Sabarmati-REE integration notes*; the spare cells are those of
*Sabarmati-REE 1.2 integration notes*, section "Spare cells", with the counts below.
How the outline was derived is in *Sabarmati-REE*, section "Compact outline".

Figures in these notes come from ``make VARIANT=compact handoff`` and ``make VARIANT=compact pin-positions`` at
commit 033424c unless a figure names another run.
The first writes every level's views to ``build/compact/handoff/compact`` and lists their sources in
``sources.txt`` there.

Outline and notch
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0 to 1.2
     - Release 1.3
   * - bounding box
     - 367.20 x 183.60 um, 67,418 um2
     - 347.76 x 173.88 um, 60,468 um2
   * - area of the L
     - 55,620 um2
     - 49,887 um2
   * - notch
     - 128.52 x 91.80 um
     - 121.716 x 86.94 um
   * - notch's inner corner
     - 238.680, 91.800
     - 226.044, 86.940
   * - ``u_slice0`` .. ``u_slice3``
     - 94.34 x 67.50 um
     - 93.96 x 67.23 um
   * - ``u_granule``
     - 131.38 x 75.87 um, lower left at 233.568, 2.304
     - 131.38 x 75.87 um, lower left at 213.984, 2.304

The buffer controller's tile is the notch, so it shrinks to 121.716 by 86.94 um with its southwest corner at
226.044, 86.94 of the block.

What the buffer controller must move
------------------------------------

- Its outline: to the notch above, 6.804 um narrower and 4.86 um lower.
- Its 65 pins facing the notch's south side (``bm_tx_*``): every one moves by the same 19.584 um west in the
  block's coordinates, which is 6.948 um nearer the notch's inner corner, since the granule manager, whose grant pins
  they stand over, moved 19.584 um west while the notch's corner moved 12.636 um.
  The order and the pitch are unchanged.
- Its 9 pins facing the notch's west side (``bm_rx_*``): every one moves 4.848 um down with the notch's corner, and
  stands where it stood from the corner (0.012 um higher, on the M4 track grid).
- Nothing else at the notch changes: layers (M5 on the south side, M4 on the west side), shapes and the order of
  *Sabarmati-REE integration notes*, section "Notch pins", hold.

Pins on the outer edges
-----------------------

The west edge keeps its groups in the release's order, bottom to top: scan, reset, clock, descriptor stream.
With the ingress column gone, the descriptor stream is gathered along the spine's mouth, from 74.9 to 103.4 um,
and the scan pins stand beside ``u_slice2``, from 17.9 to 66.4 um; reset and clock stand at 71.3 and 73.0 um.
The status stream on the south edge stays centred under the channel between ``u_slice2`` and ``u_slice3`` and moves
19.1 um west with it.
The chip's routing to these pins must follow them; the order on each edge is the release's.

The tables below give every signal pin's position on each edge, beside the release's.

.. include:: integration_1_3_pins.rst

Power pins and bump sites
-------------------------

The supply pins are the M9 mesh's straps, as at the release, and the bump sites follow the release's rule: pads of
16 um on a 50 um pitch for each rail, the ``VSS`` columns halfway between the ``VDD`` columns, and a site used where
its whole pad lies inside the L.

.. list-table::
   :header-rows: 1

   * - Rail
     - Pad centres in x (um)
     - Pad centres in y (um)
     - Sites
   * - ``VDD``
     - 34, 84, 134, 184
     - 15, 65, 115, 165
     - 16
   * - ``VDD``
     - 234, 284, 334
     - 15, 65
     - 6
   * - ``VSS``
     - 9, 59, 109, 159, 209
     - 15, 65, 115, 165
     - 20
   * - ``VSS``
     - 259, 309
     - 15, 65
     - 4

Every ``VDD`` site of the release stays inside the compact L.
``VSS`` loses its east column at x = 359 um, beside the granule manager, so it has 24 sites against 26.
The feed points are the sign-off power sources in ``signoff/sabarmati_ree_compact.bumps.toml``, written by the top's
grid stage.
The whole sign-off runs on the layouts of 033424c measured 1.36% on ``VDD`` and 1.54% on ``VSS`` at the top, against
the 2.0% share, 0.56% in a slice and 0.15% in the granule manager.
With the release's grid, ``VSS`` read 2.14% at the granule manager, and the compact grid differs from the release's
in two ways (*Sabarmati-REE*, section "Compact outline"): its M9 straps, still 2 um wide on a 6.25 um pitch, are
shifted so that a ``VSS`` strap centre stands on every ``VSS`` bump centre, which puts three ``VSS`` straps under each
``VSS`` pad; and the M7 landing stripes over the partitions stand on a 2.4 um pitch.
The supply pins are therefore the release's straps at new places: ``VSS`` straps centred at 2.75 + 6.25k um and
``VDD`` straps at 5.875 + 6.25k um, each 2 um wide.
A chip that feeds the block elsewhere or through fewer bumps must judge the drop again.

Spare cells
-----------

The islands have release 1.2's mix and rules, and each keeps 6 um from every pin of its level, out of the rows
where the port buffers stand.
Each level's list of spare cells, with kind, place and state, is in the hand-off as ``LEVEL_spares.tsv``.

.. list-table::
   :header-rows: 1

   * - Level
     - Islands
     - Spare cells
     - Share of the level's cells
     - Farthest register from an island
   * - ``context_slice``
     - 29
     - 348
     - 1.94%
     - 12.4 um
   * - ``granule_manager``
     - 18
     - 216
     - 1.92%
     - 14.9 um
   * - ``sabarmati_ree``
     - 14
     - 168
     - 1.94%
     - 22.4 um

Clock latency
-------------

Latency is derived as in the release's notes, section "Clock latency", from the hand-off views.

.. list-table::
   :header-rows: 1

   * - Corner
     - Top's registers, mean
     - Top's registers, skew
   * - SS
     - 397.9
     - 10.2
   * - TT
     - 280.6
     - 8.0
   * - FF
     - 213.4
     - 9.2

.. list-table::
   :header-rows: 1

   * - Instance
     - SS at pin
     - SS total
     - SS offset
     - FF total
     - FF offset
   * - ``u_slice0``, ``u_slice2``
     - 169.4, 169.4
     - 374.3, 374.3
     - -23.6, -23.5
     - 209.8, 209.8
     - -3.6, -3.6
   * - ``u_slice1``, ``u_slice3``
     - 166.2, 166.3
     - 371.1, 371.2
     - -26.8, -26.7
     - 208.1, 208.1
     - -5.4, -5.3
   * - ``u_granule``
     - 143.6
     - 371.6
     - -26.2
     - 211.2
     - -2.2

Each partition's own tree, from its views at SS: the slice's registers see 204.9 ps of mean latency and 30.5 ps of
skew, and the granule manager's 228.0 ps and 28.5 ps.
The granule manager's whole sign-off run reads 27.1 ps of skew and 250.8 ps of insertion delay at SS.

Hold at the partition inputs
----------------------------

The smallest hold margin that the top's views give at a partition's input at FF is 7.2 ps, at
``u_slice2/scan_in[3]``, which the compact outline brought next to the scan pins; the views are written without a
driving cell on the ports.
With the specification's driver on ``scan_in``, the top's whole sign-off run reads +40.8 ps on ``u_slice2``'s scan
inputs in the shift mode at FF.
The other partition inputs have 24.0 ps (``u_granule/bm_rx_data[3]``) to 36.9 ps at FF in the views.
The granule manager's own hold at its input ports is +6.2 ps (``cfg_valid``, FF) in its whole sign-off run, against
+11.4 ps in release 1.2's base; the top leaves at least 24.0 ps at that partition's inputs in its views, and flat
timing across the levels reads +15.2 ps of hold at FF.
