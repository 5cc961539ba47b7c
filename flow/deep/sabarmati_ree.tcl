# settings of release 1.4's deep-context derivative: release 1.3's arrangement on an outline derived from the
# derivative's partitions
source flow/compact/sabarmati_ree.tcl

# floorplan
# The height is the least on the 0.54 um step at which every row fits, as the outline script derives it from the
# partitions' views (slice 117.45 x 81.0 um, granule manager 131.382 x 75.87 um). The south row needs 196.68 um
# and binds, against 196.32 for the slice rows and spine, 194.21 for the north row beside the notch and 164.70
# for the granule manager under the notch. That gives 197.10 x 394.20 um, a notch of 137.97 x 98.55 um, channels
# of 10.85, 10.85 and 11.57 um and a spine of 30.55 um. At this width the bump sites keep 8 VDD columns (26
# sites) and 8 VSS columns (26 sites), and the east VSS column at x = 409 um is lost. The next height that keeps
# it, 208.98 x 417.96 um (30 VSS sites), read 1.60% VDD and 1.48% VSS at the grid stage, or 1.41% and 1.59%
# with the partitions kept at this outline's places, against 1.32% and 1.49% here, so it buys no margin on the
# worse rail for a box 12.4% larger.
unset die_height

# another die height, weighed beside the derived one (make VARIANT=deep DEEP_HEIGHT=H)
if {[info exists ::env(DEEP_HEIGHT)] && $::env(DEEP_HEIGHT) ne ""} {
  set die_height $::env(DEEP_HEIGHT)
}

# The spine lies wholly above the granule manager, so every slice lane went down the channel beside it. Raised
# to the notch clearance, its upper lane pins face the spine.
set granule_under_notch 1

# pins
# West edge, bottom to top as fractions of the height, in the release's order: scan beside the south-west
# slice, then reset, the clock and the descriptor stream at the spine's mouth.
set pin_groups {
  {west 0.100 0.405 {scan_en scan_in scan_out}}
  {west 0.425 0.435 {rst_n}}
  {west 0.435 0.445 {clk}}
  {west 0.450 0.575 {desc_valid desc_ready desc_data}}
}

# placement
# The granule manager's scan inputs enter on the west edge, about 330 um of wire away, and with slew buffers
# alone they were up to 183 ps short at placement.
set place_setup_repair 1

# power grid
# The M9 straps start from the core's west edge at any width, so the release's offset still puts a VSS strap
# centre on every VSS bump centre.
set m9_offset 0.5895

# The notch's south side stands at 98.55 um. With the release's M8 offset a VSS strap ended 0.65 um below it,
# which the router reads as a spacing fault to the notch's blockage; from 0.54 um the strap below the notch ends
# at 97.45 um, 1.1 um away, and the next one starts above it.
set m8_offset 0.54

# With the granule manager raised, a top M6 strap ended 0.12 um from its west edge across two lane pins, which
# the router could reach only by touching it. A halo of 1 um stops the top's own straps clear of every partition.
set partition_grid_halo 1.0

# final layout
set abstract_macros {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x32}
