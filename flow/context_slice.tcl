# floorplan
# the core as the RTL freeze gave it at 54%, held from then on
set core_size {90.018 63.180}
set utilization 0.54
set aspect_ratio 0.70
set core_margin 2.16
set macro_halo 2.0

# macros
# the table and the heap levels stand back to back on the south edge, away from the pins, with the table
# facing the context pipeline to the west and the heap levels facing the heap logic to the east
set macro_edge south
set macro_start 0.42
set least_channel 4.0
# back-to-back and stacked macros keep the router's M4 spacing apart
set macro_stack_gap 0.54
set macro_columns {
  {R0 0 *u_table*}
  {MY 0.54 {*u_level7* *u_level6*}}
}

# pins
# all on the north edge, which faces the spine in both slice rows
set pin_groups {
  {north 0.03 0.33 {req_valid req_data req_credit cfg_tick cfg_offset cfg_crowd_level}}
  {north 0.38 0.62 {clk rst_n scan_en scan_in scan_out oldest_valid oldest_key oldest_crowded evict_valid victim_valid victim_data}}
  {north 0.66 0.97 {alloc_valid alloc_data alloc_credit grant_valid grant_data link_valid link_data link_credit}}
}

# power grid
set supply_pin_width 0.288

# scan
set scan_side north

# placement
set place_density 0.65

# clock tree
# RVT buffers like the flops, with the widest at the root
set cts_root_buffer BUFx16f_ASAP7_75t_R
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}

# timing repair
# hold read about 7 ps better on the flow's own extraction than at sign-off, and flat timing loses a few ps
# more inside a partition, so the hold margin is 20 ps
set setup_margin 20
set hold_margin 20
set slew_margin 20
set cap_margin 10

# routing
# nothing is routed above M6, which holds the supply pins and lies under the top's M7. M1 carries the
# rails and the cells' own pins.
set signal_layers M2-M6
set clock_layers M4-M6
set routing_adjustment 0.25

# every row is filled, and a gap beside a low-Vt cell needs a filler of the same implant
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# final layout
# the memories ship no layout, so the GDS holds them as empty abstracts
set abstract_macros {fakeram_256x64 fakeregfile_32x46 fakeregfile_64x64}
