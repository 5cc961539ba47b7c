define_corners slow fast
source flow/common.tcl
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

read_db $::env(INPUT_DB)
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# supplies of the cells added from here on
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
check_supplies

# clock tree
# The partitions' clock pins are sinks that carry their own insertion delay from the timing views, so the
# tree reaches them early by that much and the top's registers late.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew
set_propagated_clock [all_clocks]
report_cts -out_file $stage_dir/cts.rpt

# repair after the tree
# the port budgets count from the registers' mean clock arrival, which the SDC finds once the tree is built
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# timing
estimate_parasitics -placement
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $stage_dir/setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 20 -digits 1 > $stage_dir/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_clock_skew -include_internal_latency > $stage_dir/skew.rpt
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
close $summary

check_supplies
save_stage
