# floorplan
# the core as the RTL freeze gave it at 54%, held from then on
set core_size {127.062 71.550}
set utilization 0.54
set aspect_ratio 0.70
set core_margin 2.16
set macro_halo 2.0

# macros
# one row on the south edge, link banks from the west and the quota banks at the east end under the grant
# logic, each pair of macros facing one routing channel and the pairs standing back to back
set macro_edge south
set macro_start fill
set least_channel 4.0
# back-to-back and stacked macros keep the router's M4 spacing apart
set macro_stack_gap 0.54
set macro_columns {
  {MY 0 *gen_bank?0?*}
  {R0 channel *gen_bank?1?*}
  {MY 0.54 *gen_bank?2?*}
  {R0 channel *gen_bank?3?*}
  {MY 0.54 *gen_bank?4?*}
  {R0 channel *gen_bank?5?*}
  {MY 0.54 *gen_bank?6?*}
  {R0 channel *gen_bank?7?*}
  {MY 0.54 *gen_quota?0?*}
  {R0 channel *gen_quota?1?*}
  {MY 0.54 *gen_quota?2?*}
  {R0 channel *gen_quota?3?*}
}

# pins
# slice lanes on the west edge above the macro row, then configuration, clock, reset and scan lower on the
# west edge on M6 over the first link bank, and the buffer-manager link on the north edge facing the notch
set lane_ports {alloc_valid 1 alloc_data 42 alloc_credit 1 grant_valid 1 grant_data 13 link_valid 1 link_data 42 link_credit 1}
set lanes {}
foreach lane {0 1 2 3} {
  foreach {port width} $lane_ports {
    set low [expr {$lane * $width}]
    lappend lanes "$port\[[expr {$low + $width - 1}]:$low\]"
  }
}
set pin_groups [list \
  [list west 0.62 0.99 $lanes {M4 M6}] \
  [list west 0.04 0.54 {cfg_valid cfg_write cfg_addr cfg_data cfg_read_valid cfg_read_data cfg_ready free_count clk rst_n scan_en scan_in scan_out} M6] \
  [list north 0.45 0.95 {bm_tx_valid bm_tx_data bm_rx_valid bm_rx_data}] \
]

# power grid
# The top reaches the granule manager's 62.9 mW through its M6 supply pins, and the solver takes that current
# at the middle of each pin, so the pins are twice the slice's width.
set supply_pin_width 0.576

# scan
set scan_side west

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
set abstract_macros fakeram7_256x32
