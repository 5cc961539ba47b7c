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

# checks
check_placement -verbose
check_supplies
drt::check_drc -output_file $stage_dir/drc.rpt
set report [open $stage_dir/drc.rpt]
set router_violations [regexp -all -line {^violation type} [read $report]]
close $report

# final layout
# written ahead of extraction, which drops the router's patches
save_stage
write_verilog $stage_dir/$level.v

# stream
# KLayout reads the DEF with the platform's layer map and the LEFs, then puts each cell's own layout in.
# The memories ship no layout and stay empty abstracts. The LEF paths are written in full, since KLayout takes
# relative ones from the DEF's folder and would lose the vias without an error.
set technology [open $::env(PLATFORM_DIR)/KLayout/asap7.lyt]
set lyt [read $technology]
close $technology
set lefs [lmap lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MEMORY_LEFS)] {file normalize $lef}]
regsub {<lef-files>.*</lef-files>} $lyt "<lef-files>[join $lefs {</lef-files><lef-files>}]</lef-files>" lyt
set technology [open $stage_dir/$level.lyt w]
puts -nonewline $technology $lyt
close $technology

set ::env(GDS_ALLOW_EMPTY) "^([join $abstract_macros |])\$"
set flow_home [file dirname [file dirname $::env(PLATFORM_DIR)]]
exec -ignorestderr klayout -zz -rd design_name=$level -rd in_def=$stage_dir/$level.def \
  -rd in_files=$::env(CELL_GDS) -rd seal_file= -rd layer_map= -rd tech_file=$stage_dir/$level.lyt \
  -rd out_file=$stage_dir/$level.gds -r $flow_home/util/def2stream.py >@ stdout

# timing on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/$level.spef
read_spef $stage_dir/$level.spef
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 50 -fields {slew cap fanout} -digits 1 > $stage_dir/setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 50 -digits 1 > $stage_dir/hold_$corner.rpt
}
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
set_case_analysis 0 [get_ports scan_en]
report_clock_skew > $stage_dir/skew.rpt
report_clock_latency > $stage_dir/latency.rpt
report_design_area

set summary [open $stage_dir/summary.txt w]
foreach corner {slow fast} {
  foreach {check side} {setup max hold min} {
    set worst [get_property [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1] slack]
    set ends [find_timing_paths -scenes $corner -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
    puts $summary [format "%s_%s_wns_ps %.1f" $corner $check $worst]
    puts $summary [format "%s_%s_tns_ps %.1f" $corner $check [tcl::mathop::+ 0 {*}[lmap end $ends {get_property $end slack}]]]
  }
}
puts $summary "router_violations $router_violations"
close $summary
