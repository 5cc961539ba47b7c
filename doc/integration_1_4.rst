Sabarmati-REE 1.4 integration notes
===================================

Release 1.4 of Sabarmati-REE is a deep-context derivative: each slice holds up to 511 live contexts instead of
255, on a 512-word context table and a 511-entry heap, with specification 1.2's function, its spare islands, the
release's 1,120 ps clock, ports, budgets and pins.
It keeps release 1.3's arrangement of the L (no ingress column, the descriptor pins at the spine's mouth) on a
2:1 box of 394.20 by 197.10 um with the notch at 0.35W by 0.5H in the northeast, and the top's 291 pins on the same
edges, layers and shapes as the release's, in the same order on every edge and on both sides of the notch.

Port functions and record formats are those of *Sabarmati-REE interface*, with its sections "Specification 1.2"
and "Deep-context derivative".
The port budgets, the partition budgets, the reset and scan connections, the formats of the hand-off views and the
assumptions about the top are those of *Sabarmati-REE integration notes*; the spare cells are those of
*Sabarmati-REE 1.2 integration notes*, section "Spare cells", with the counts below.
How the outline was derived is in *Sabarmati-REE*, section "Deep-context derivative".

Figures in these notes come from the whole sign-off runs and own checks of the deep levels at commit a840f3f and from
``make VARIANT=deep deep-pin-positions``, unless a figure names another run.
``make VARIANT=deep handoff`` writes every level's views to ``build/deep/handoff/deep`` and lists their sources in
``sources.txt`` there.

What the buffer manager and the policy block decode differently
----------------------------------------------------------------

Two records that leave the block carry the table index, which grows from 8 to 9 bits.
Both stay packed to the bit: in each, the two-bit kind field held only two values at release 1.0, so one of its bits
now carries index bit 8 and every other field keeps its place and width.

.. list-table::
   :header-rows: 1

   * - Record, bits
     - Release 1.0 to 1.3
     - Release 1.4
   * - buffer-manager record ``[63:62]``
     - kind: 1 grant, 2 refusal
     - ``[63]`` index bit 8, ``[62]`` 1 for a grant and 0 for a refusal
   * - buffer-manager record ``[40:33]``
     - table index
     - table index bits 7 to 0
   * - status record ``[31:30]``
     - kind: 0 victim, 1 counter
     - ``[31]`` index bit 8 of a victim (0 in a counter record), ``[30]`` 0 for a victim and 1 for a counter record
   * - status record ``[27:20]``
     - table index of a victim
     - table index bits 7 to 0 of a victim

* The buffer manager must tell a grant from a refusal by bit 62 alone, and take the table index from bits 63 and
  40 to 33. A decoder of the release that tests both kind bits reads every record of an index from 256 to 511 as an
  unknown kind.
* The policy block must tell a victim record from a counter record by bit 30 alone, and take a victim's table
  index from bits 31 and 27 to 20.
* A flow is named by its slice, its 9-bit index, its 15-bit tag and its source, so the hash's split of ``h`` is
  ``index = h[10:2]`` and ``tag = h[25:11]`` (*Sabarmati-REE interface*, section "Deep-context derivative").

Crowd level
-----------

.. list-table::
   :header-rows: 1

   * - Register
     - Release 1.0 to 1.3
     - Release 1.4
   * - 0x07, crowd level
     - 8 bits, reset 240
     - 10 bits, reset 480; 512 or more turns crowding off

Software writes 10 bits.
A write of 240, which suited the release, crowds a slice at less than half of its contexts, and a write of 480 to the
release's 8-bit field sets 224.
A slice is full at 511 live and reserved contexts, and the 512th opening is refused for a full slice (cause 2).

Outline and notch
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - Release 1.4
   * - bounding box
     - 347.76 x 173.88 um, 60,468 um2
     - 394.20 x 197.10 um, 77,697 um2
   * - area of the L
     - 49,887 um2
     - 64,100 um2
   * - notch
     - 121.716 x 86.94 um
     - 137.97 x 98.55 um
   * - notch's inner corner
     - 226.044, 86.940
     - 256.230, 98.550
   * - ``u_slice0`` .. ``u_slice3``
     - 93.96 x 67.23 um
     - 117.45 x 81.0 um
   * - ``u_granule``
     - 131.38 x 75.87 um, lower left at 213.984, 2.304
     - 131.38 x 75.87 um, lower left at 260.352, 18.240

The buffer controller's tile is the notch, so it grows to 137.97 by 98.55 um with its southwest corner at 256.23,
98.55 of the block.
Its pins on the notch's south side (``bm_tx_*``, M5) and west side (``bm_rx_*``, M4) keep the release's order,
layers and shapes, and move with the notch and the granule manager beneath it; the tables below give their places.

Pins on the outer edges
-----------------------

The west edge keeps its groups in the release's order, bottom to top: scan from 0.100 to 0.405 of the height,
reset at 0.43, the clock at 0.44, and the descriptor stream from 0.450 to 0.575, at the spine's mouth.
The status stream on the south edge stays centred under the channel between ``u_slice2`` and ``u_slice3``.
The chip's routing to these pins must follow them; the order on each edge is the release's.
The tables below give the outline's corners and every signal pin's position on each edge, beside the release's.

.. include:: integration_1_4_pins.rst

Power pins and bump sites
-------------------------

The supply pins are the M9 mesh's straps, as at release 1.3, and the bump sites follow the release's rule: pads of
16 um on a 50 um pitch for each rail, the ``VSS`` columns halfway between the ``VDD`` columns, and a site used where
its whole pad lies inside the L.

.. list-table::
   :header-rows: 1

   * - Rail
     - Pad centres in x (um)
     - Pad centres in y (um)
     - Sites
   * - ``VDD``
     - 34, 84, 134, 184, 234
     - 15, 65, 115, 165
     - 20
   * - ``VDD``
     - 284, 334, 384
     - 15, 65
     - 6
   * - ``VSS``
     - 9, 59, 109, 159, 209
     - 15, 65, 115, 165
     - 20
   * - ``VSS``
     - 259, 309, 359
     - 15, 65
     - 6

At a width of 394.20 um the east ``VSS`` column at x = 409 um, whose pads would span 401 to 417 um, is lost, as at
release 1.3, so each rail has 26 sites.
The feed points are the sign-off power sources in ``signoff/sabarmati_ree_deep.bumps.toml``, written by the top's
grid stage.
The M9 straps are 2 um wide on a 6.25 um pitch, ``VSS`` centred at 2.75 + 6.25k um and ``VDD`` at 5.875 + 6.25k um,
so that a ``VSS`` strap centre stands on every ``VSS`` bump centre; the M8 straps start 0.54 um above the core's
south edge, so that none ends within 1.1 um of the notch.
The whole sign-off run of the top measured 1.41% on ``VDD`` and 1.46% on ``VSS``, both at the granule manager,
against the 2.0% share, with 0.29% in a slice and 0.18% in the granule manager against their 1.0%.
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
     - Share of the level's cells
   * - ``context_slice``
     - 42
     - 1.97%
   * - ``granule_manager``
     - 18
     - 1.91%
   * - ``sabarmati_ree``
     - 17
     - 2.16%

Clocks and timing at the boundary
---------------------------------

The whole sign-off runs read these clock figures at SS.

.. list-table::
   :header-rows: 1

   * - Level
     - Insertion delay
     - Skew
   * - ``context_slice``
     - 252.8 ps
     - 34.3 ps
   * - ``granule_manager``
     - 243.2 ps
     - 38.1 ps
   * - ``sabarmati_ree``, registers of the top
     - 434.8 ps
     - 23.6 ps

The partitions' hold at their own ports in their whole runs is +17.0 ps (slice) and +9.1 ps (granule manager) at
FF, and flat timing across the levels reads +38.4 ps of setup at SS and +16.3 ps of hold at FF.
