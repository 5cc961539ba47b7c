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
# KLayout reads the DEF with the LEFs of the cells and of the routed partitions, then puts in each cell's
# own layout and each partition's GDS, whose copies of the cells are left out. The memories inside the
# partitions stay empty abstracts.
set technology [open $::env(PLATFORM_DIR)/KLayout/asap7.lyt]
set lyt [read $technology]
close $technology
set lefs [lmap lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(PARTITION_LEFS)] {file normalize $lef}]
regsub {<lef-files>.*</lef-files>} $lyt "<lef-files>[join $lefs {</lef-files><lef-files>}]</lef-files>" lyt
set technology [open $stage_dir/$level.lyt w]
puts -nonewline $technology $lyt
close $technology

set ::env(GDS_ALLOW_EMPTY) "^([join $abstract_macros |])\$"
exec -ignorestderr klayout -zz -rd design_name=$level -rd in_def=$stage_dir/$level.def \
  -rd cell_files=[join $::env(CELL_GDS)] -rd block_files=[join $::env(PARTITION_GDS)] \
  -rd tech_file=$stage_dir/$level.lyt -rd out_file=$stage_dir/$level.gds -r flow/merge_gds.py >@ stdout

# timing on extracted wires
# the one set of rules serves both corners, but each corner reads the SPEF for itself
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/$level.spef
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/$level.spef
}
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 50 -fields {slew cap fanout} -digits 1 > $stage_dir/setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 50 -digits 1 > $stage_dir/hold_$corner.rpt
}
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
set_case_analysis 0 [get_ports scan_en]
report_clock_skew -include_internal_latency > $stage_dir/skew.rpt
report_clock_latency > $stage_dir/latency.rpt
report_design_area

# clock figures
# A partition pin's latency is the top's arrival there plus the partition's own mean latency from its
# views. Latency is the mean of early and late arrival, as the port budgets count it.
set partition_pins [get_pins {u_slice*/clk u_granule/clk}]
set partition_names [lmap pin $partition_pins {get_full_name $pin}]
set register_pins {}
foreach pin [all_registers -clock_pins] {
  if {[get_full_name $pin] ni $partition_names} {
    lappend register_pins $pin
  }
}

proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 2 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc inner_latency {cell corner} {
  set views [dict create slow SS fast FF]
  foreach dir $::env(PARTITION_VIEWS) {
    if {[file tail [file dirname $dir]] ne $cell} continue
    set figures [open $dir/clock_[dict get $views $corner].txt]
    regexp -line {^latency_mean_ps ([-0-9.]+)} [read $figures] -> latency
    close $figures
    return $latency
  }
  error "no clock figures for $cell"
}

set summary [open $stage_dir/summary.txt w]
foreach corner {slow fast} {
  set arrivals [lmap pin $register_pins {clock_arrival $pin $corner}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $summary [format "%s_latency_mean_ps %.1f" $corner $mean]
  puts $summary [format "%s_skew_ps %.1f" $corner [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
  foreach pin $partition_pins {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set at_pin [clock_arrival $pin $corner]
    set total [expr {$at_pin + [inner_latency $cell $corner]}]
    puts $summary [format "%s_partition_clock_ps %s %.1f %.1f %.1f" $corner [get_full_name $pin] $at_pin $total [expr {$total - $mean}]]
  }

  foreach {check side} {setup max hold min} {
    set worst [get_property [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1] slack]
    set ends [find_timing_paths -scenes $corner -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
    puts $summary [format "%s_%s_wns_ps %.1f" $corner $check $worst]
    puts $summary [format "%s_%s_tns_ps %.1f" $corner $check [tcl::mathop::+ 0 {*}[lmap end $ends {get_property $end slack}]]]
  }
}
puts $summary "router_violations $router_violations"
close $summary
