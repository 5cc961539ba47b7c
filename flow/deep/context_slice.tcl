# settings of release 1.4's deep-context derivative: the compact outline's slice, sized again from this netlist at
# 54%, with the derivative's four memories
source flow/compact/context_slice.tcl

# floorplan
# The core is wider than the release's 0.70, so that the top's south row and its slice rows with the spine need
# about the same height. At 0.678 they need 196.68 and 196.32 um, which puts the top one 0.54 um step under its
# height at 0.67 and three under that at 0.70.
set aspect_ratio 0.678

# macros
# The two table macros share their address, write data and enables, so they face each other across one
# channel, where each shared net crosses straight on M4, and the word buffer stands at its mouth. The heap's
# register files stand back to back with the table, level 8 facing a channel of its own and level 7 facing
# the heap logic to the east.
set macro_start west
set least_channel 8.0
set macro_columns {
  {MY 0 *u_table.u_low.*}
  {R0 channel *u_table.u_high.*}
  {MY 0.54 *u_level8.*}
  {MY channel *u_level7.*}
}

# spare islands
# 2% of the derivative's 25,650 placed cells in islands of 12, with the release's focus
set spare_islands 42

# final layout
set abstract_macros {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64}
