# settings of release 1.3's compact outline: release 1.2's base top on a box of 347.76 by 173.88 um. The
# derivation of each figure is in the specification, section "Compact outline".
source flow/spare/sabarmati_ree.tcl

# The south row binds the release's outline. Here the ingress column gives up its width, and its logic stands
# in the west end of the spine beside the descriptor pins.
set die_height 173.88
set ingress_width 0.0

# West edge, bottom to top as fractions of the height, in the release's order: scan beside the south-west
# slice, then reset, the clock and the descriptor stream at the spine's mouth (from 0.400 to 0.601 of the
# height with the slices of this netlist).
set pin_groups {
  {west 0.100 0.385 {scan_en scan_in scan_out}}
  {west 0.405 0.415 {rst_n}}
  {west 0.415 0.425 {clk}}
  {west 0.430 0.595 {desc_valid desc_ready desc_data}}
}

# islands keep this far from every pin, out of the rows where the port buffers stand
set spare_pin_clearance 6.0

# The compact L keeps every VDD bump site but loses the VSS column at x = 359 um, beside the granule manager, and
# with the release's grid the VSS drop at the granule manager read 2.14% against 2.0%. M8 and M9 keep their 2 um
# straps on a 6.25 um pitch: the deck wants 1 um beside any long strap, so no pitch of them covers more of a
# layer. Instead the M9 straps move so that a VSS strap centre falls on every VSS bump centre
# (2.16 + 0.5895 + 6.25k = 9 + 50j um), and each VSS pad lands on three VSS straps instead of two; VDD pads
# keep two. Over the partitions the M7 landing stripes come closer, on a 2.4 um pitch instead of 3.6 um: at
# 0.544 um they are as wide as the router's width table and the deck allow.
set m9_offset 0.5895
set m7_partition_pitch 2.4

# another shape of the floorplan, tried beside this one (make VARIANT=compact COMPACT_SHAPE=NAME)
if {[info exists ::env(COMPACT_SHAPE)] && $::env(COMPACT_SHAPE) ne ""} {
  set shape_level sabarmati_ree
  source flow/compact/shape_$::env(COMPACT_SHAPE).tcl
}
