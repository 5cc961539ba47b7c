Notch pins
==========

The routed top kept 148 router markers after its last routing iteration, all of them at the 74 buffer-manager pins on the two inner edges of the notch.
Each pin had one end-of-line spacing marker and one short against an obstruction without a name, 9 of each on M4 at the west-facing edge and 65 of each on M5 at the south-facing edge.
Sign-off's routing check passed with these markers in place (whole run at 74c573c), but the layout broke the rule.
Two entries of the route stage's report (``make sabarmati_ree-final`` at 8f28612):

.. code-block:: text

   violation type: Lef58SpacingEndOfLine
           srcs: net:bm_rx_valid obstruction:
           bbox = (238.6800, 92.9360) - (238.6800, 93.0400) on Layer M4
   violation type: Short
           srcs: net:bm_rx_valid obstruction:
           bbox = (238.6790, 92.9760) - (238.6810, 93.0000) on Layer M4

Cause
-----

An L-shaped die is held in the database as its bounding box with an obstruction over the notch on every layer.
The notch pins ended flush with the notch edges, so each pin's outer end touched that obstruction, and being 24 nm wide it was an end of line with no space in front of it.
The same 74 + 74 markers came from a check of the clock-tree database, which has no signal wire at all, so they stand on the pin shapes alone and no routing setting could remove them.
The pins are on their tracks, and their layer, length and access were not the cause.

The obstruction is wider than any wire, so the spacing table of M4 and M5 asks 0.072 um between it and a pin, against 0.024 um to a wire of minimum width.
The router's check on the clock-tree database, with only the notch pins moved, confirmed it:

.. list-table::
   :header-rows: 1

   * - Notch pins (M4 and M5)
     - Markers at the notch pins
   * - 0.084 um long, ending at the notch edge (as placed)
     - 74 end-of-line, 74 short
   * - 0.300 um long, ending at the notch edge
     - 74 end-of-line, 74 short
   * - 0.072 um wide, ending at the notch edge
     - 74 short, 74 width
   * - ending 0.024 um short of the edge
     - 74 metal spacing
   * - ending 0.048 um short of the edge
     - 74 metal spacing
   * - ending 0.072 um short of the edge
     - none

Fix
---

The top's pin placement now ends every notch pin its layer's spacing to wide metal short of the notch edge, and reads that spacing from the technology LEF (0.072 um on M4 and on M5).
The pins keep their tracks, their size and the order of the notch pin order file, and only move 0.072 um away from the notch.
The layout check counts a pin within that spacing of a notch edge as on that edge, and still finds a pin further away on no edge.
The top's LEF abstract leaves the 0.072 um strip along the notch open on M4 and M5, so that the buffer manager's wires can reach the pins.

Results
-------

Both runs routed the same synthesized netlist of the top (SHA-256 2a1190fb...4392c5d).
Before is ``make sabarmati_ree-final`` at 8f28612, after is the same command at 33f3e0f, figures from the final stage's summary.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - router markers after detailed routing
     - 148
     - 0
   * - setup WNS, SS (ps)
     - +107.0
     - +142.7
   * - hold WNS, FF (ps)
     - +18.2
     - +14.8
   * - mean clock latency of the top's registers, SS (ps)
     - 395.5
     - 403.7
   * - layout check, pin sides and notch pin order (``make layout-check``)
     - pass
     - pass

The pin move changed placement and the clock tree, which accounts for the changes in slack.
The flat timing check (``make flat-timing-check`` at 2d1a94d) gave the same worst paths as at 74c573c, setup +48.8 ps at SS and hold +14.4 ps at FF, both inside ``u_slice0`` and ``u_slice2``.

Not checked
-----------

The whole sign-off run of the top has not been repeated on this layout, so the top's figures in the README still name the run at 74c573c.
A run of its placement, routing, LVS, slack, clocks and electrical checks is recorded in `Hand-off views <handoff_views.rst>`_.
The DRC deck has not been run on the new top GDS.
