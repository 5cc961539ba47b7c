# floorplan
# The outline is an L on a 2:1 box, and the notch takes 35% of the width and half of the height.
# Each figure below is a least value, and the fixed height must leave room for all of them.
set core_margin 2.16
# the height of the 2:1 box as the RTL freeze gave it, held from then on
set die_height 183.6
set notch_width 0.35
set notch_height 0.50
set ingress_width 20.0
set slice_channel 10.8
set granule_channel 11.52
set spine_height 30.0
set notch_clearance 4.32
set notch_wall_clearance 4.32

# partitions as {instance cell orientation}, with the north row mirrored so that every slice faces the spine
set partitions {
  {u_slice0 context_slice MX}
  {u_slice1 context_slice MX}
  {u_slice2 context_slice R0}
  {u_slice3 context_slice R0}
  {u_granule granule_manager R0}
}

# A partition's origin is kept on the M3 to M6 track grids, so that its pins stay on the top's tracks.
set partition_step_x 0.144
set partition_step_y 0.192

# rows keep this far from a partition, and row pieces too short for taps are dropped
set partition_halo 1.08
set least_row 14.0

# pins
# west edge, bottom to top as fractions of the height: scan, then reset and the clock in the middle,
# then the descriptor stream beside the ingress column
set pin_groups {
  {west 0.150 0.450 {scan_en scan_in scan_out}}
  {west 0.470 0.490 {rst_n}}
  {west 0.490 0.510 {clk}}
  {west 0.530 0.850 {desc_valid desc_ready desc_data}}
}

# status stream on the south edge, under the channel between u_slice2 and u_slice3
set status_pins {stat_valid stat_ready stat_data}
set status_channel {u_slice2 u_slice3}

# notch pins in the buffer manager's order, with the credit returns starting this far above the inner corner
set notch_pin_order flow/sabarmati_ree/notch_pin_order.txt
set notch_corner_offset 1.2
set pin_pitch 0.192

# power grid
# M8 and M9 form the mesh, fed at bump sites on a 50 um pitch for each rail, with the VSS columns half a
# pitch east of the VDD columns. Each bump is a 16 um pad over the M9 straps beneath it. M9 is thin here
# (0.4 ohm a square), so both mesh layers are near-solid 2 um straps. M7 stripes at 3.6 um over the
# partitions carry the mesh down to their M6 supply pins, and at 10.8 um elsewhere to the top's own rows.
set bump_pitch 50.0
set bump_pad 16.0
set bump_origin {VDD {34.0 15.0} VSS {9.0 15.0}}
set m9_width 2.0
set m9_pitch 6.25
set m8_width 2.0
set m8_pitch 6.25
set m7_width 0.544
set m7_pitch 10.8
set m7_partition_pitch 3.6
set m7_partition_offset 3.0
set m6_width 0.288
set m6_pitch 10.8
set m5_width 0.12
set m5_pitch 10.8

# placement
set place_density 0.60
set scan_chain_ports {20 21 22 23}

# clock tree
# RVT buffers like the partitions' trees, with the widest at the root. The skew bound holds the tree
# builder to a balanced tree, which it would otherwise trade for slack.
set cts_root_buffer BUFx16f_ASAP7_75t_R
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set cts_max_skew 30

# timing repair
set setup_margin 20
set hold_margin 20
set slew_margin 20
set cap_margin 10

# routing
# The partitions' abstracts close M1 to M6 over their whole outline, so over a partition the top routes on
# M7 alone and its horizontal wires keep to the spine and the channels. M8 and M9 carry the mesh.
set signal_layers M2-M7
set clock_layers M4-M7
set routing_adjustment 0.25

# fill
# every row is filled, and a gap beside a low-Vt cell needs a filler of the same implant
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# final layout
# the memories inside the partitions ship no layout, so the GDS holds them as empty abstracts
set abstract_macros {fakeram_256x64 fakeregfile_32x46 fakeregfile_64x64 fakeram7_256x32}
