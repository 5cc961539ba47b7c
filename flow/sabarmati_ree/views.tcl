set corner $::env(CORNER)

# constraints of the view
# the port driver is left out, because the timing model would count it into every arc
set source [open $::env(SDC)]
set view_sdc $::env(STAGE_DIR)/$::env(LEVEL)_$corner.sdc
file mkdir [file dirname $view_sdc]
set copy [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $copy $line
  }
}
close $source
close $copy
set ::env(SDC) $view_sdc

source flow/common.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/${level}_$corner.spef
read_spef $stage_dir/${level}_$corner.spef

# views
write_timing_model -library_name ${level}_$corner -cell_name $level $stage_dir/${level}_$corner.lib
# the abstract closes the whole bounding box, the notch too, until its obstructions are cut to the L
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/${level}_box.lef
}

# clock figures
# A partition's latency is the top's arrival at its clock pin plus the mean latency inside it, from the
# partition's view of the same corner. Latency is the mean of early and late arrival.
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 2 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc inner_latency {cell} {
  global corner
  foreach dir $::env(PARTITION_VIEWS) {
    if {[file tail [file dirname $dir]] ne $cell} continue
    set figures [open $dir/clock_$corner.txt]
    regexp -line {^latency_mean_ps ([-0-9.]+)} [read $figures] -> latency
    close $figures
    return $latency
  }
  error "no clock figures for $cell"
}

set partition_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partition_pins [get_pins [$inst getName]/clk]
  }
}
set partition_names [lmap pin $partition_pins {get_full_name $pin}]
set times {}
foreach pin [all_registers -clock_pins] {
  if {[get_full_name $pin] ni $partition_names} {
    lappend times [clock_arrival $pin]
  }
}
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

set figures [open $stage_dir/clock_$corner.txt w]
puts $figures [format "latency_min_ps %.1f" [tcl::mathfunc::min {*}$times]]
puts $figures [format "latency_mean_ps %.1f" $mean]
puts $figures [format "latency_max_ps %.1f" [tcl::mathfunc::max {*}$times]]
puts $figures [format "skew_ps %.1f" [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
foreach pin $partition_pins {
  set at_pin [clock_arrival $pin]
  set total [expr {$at_pin + [inner_latency [get_property [get_cells -of_objects $pin] ref_name]]}]
  puts $figures [format "partition_clock_ps %s %.1f %.1f %.1f" [get_full_name $pin] $at_pin $total [expr {$total - $mean}]]
}

# earliest data at each partition's inputs
# A partition's SDC takes its inputs' minimum delay as 0 from the mean clock arrival at its registers. The
# figure is how much later than that the earliest value reaches one of its input pins here.
foreach clock_pin $partition_pins {
  set cell [get_cells -of_objects $clock_pin]
  set registers [expr {[clock_arrival $clock_pin] + [inner_latency [get_property $cell ref_name]]}]
  set earliest {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_full_name $pin] eq [get_full_name $clock_pin]} continue
    with_output_to_variable text {report_arrival -digits 2 $pin}
    if {![regexp {\(clk \^\) r (\S+) f (\S+)} $text -> rise fall]} continue
    foreach value [list [lindex [split $rise :] 0] [lindex [split $fall :] 0]] {
      if {[string is double -strict $value] && ($earliest eq "" || $value < [lindex $earliest 0])} {
        set earliest [list $value [get_full_name $pin]]
      }
    }
  }
  lassign $earliest value name
  puts $figures [format "partition_input_min_ps %s %.1f %s" [get_full_name $cell] [expr {$value - $registers}] $name]
}
close $figures
