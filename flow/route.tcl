# the corners are named before any Liberty is read, so common.tcl is given no libraries
define_corners slow fast
source flow/common.tcl
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose

# repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin

# scan_en is freed from its case analysis here too, since its buffer tree is held to the slew limit in both
# modes and the timer takes a held net for ideal
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental

# timing on the global routes
estimate_parasitics -global_routing
set summary [open $stage_dir/summary.txt w]
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $stage_dir/setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 20 -digits 1 > $stage_dir/hold_$corner.rpt
  foreach {check side} {setup max hold min} {
    set worst [get_property [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1] slack]
    set ends [find_timing_paths -scenes $corner -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
    puts $summary [format "%s_%s_wns_ps %.1f" $corner $check $worst]
    puts $summary [format "%s_%s_tns_ps %.1f" $corner $check [tcl::mathop::+ 0 {*}[lmap end $ends {get_property $end slack}]]]
  }
}
close $summary

# antennas
# the kit's LEF has no antenna rules, so the check finds nothing unless they are added
if {[check_antennas -report_file $stage_dir/antenna.rpt] > 0} {
  repair_antennas -jumper_only
}

# fill
# the rows are filled ahead of detailed routing, so that the router sees the decaps' M1
filler_placement $fill_cells
global_connect
check_placement -verbose

# detailed route
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
check_antennas -report_file $stage_dir/antenna.rpt

set summary [open $stage_dir/summary.txt a]
puts $summary "router_violations [detailed_route_num_drvs]"
close $summary

check_supplies
save_stage
