set corner $::env(CORNER)
set mode $::env(MODE)
set top $::env(TOP)

foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $top

read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# parasitics of the top, then of each partition copy under its instance
read_spef $::env(TOP_SPEF)
foreach entry $::env(PARTITION_SPEFS) {
  lassign [split $entry :] instance spef
  if {![llength [get_cells -quiet $instance]]} {
    error "no instance $instance in $top"
  }
  read_spef -path $instance $spef
}

with_output_to_variable units {report_units}
if {![regexp {time\s+1ps} $units]} {
  error "the libraries do not give time in ps"
}

# every net with a load must carry parasitics. Outputs that drive nothing, such as unused memory read bits
# and adder carries, have no wire to extract.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "no parasitic annotation summary"
}
set unannotated 0
set dangling 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[string first / $name] < 0} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    error "unannotated driver $name is not a pin"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    puts "no parasitics on the loaded net of $name"
    incr unannotated
  } else {
    incr dangling
  }
}

# worst paths between registers and memories of any level
# Paths from and to the top's ports are left out, because the top's own sign-off holds them to the port
# budgets, and the port delays there are counted from the mean arrival at the top's own registers.
set failed 0
foreach check {setup hold} {
  set kind [expr {$check eq "setup" ? "max" : "min"}]
  set paths [find_timing_paths -path_delay $kind -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack]
  set worst ""
  foreach path $paths {
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    if {[string first / $from] >= 0 && [string first / $to] >= 0} {
      set worst $path
      break
    }
  }
  if {$worst eq ""} {
    error "no $check path between registers among the [llength $paths] worst"
  }
  set slack [get_property $worst slack]
  report_checks -from [get_property $worst startpoint] -to [get_property $worst endpoint] -path_delay $kind \
    -format full_clock_expanded -digits 1 -fields {slew cap fanout}
  set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
  if {$slack < 0} {
    set failed 1
  }
  puts [format "%s flat %s %s %s: %.1f ps from %s to %s %s" $top $corner $mode $check $slack $from $to $verdict]
}
# on request, every endpoint that misses setup, with its worst path's start, for a record of the paths by class
if {[info exists ::env(ENDPOINTS)]} {
  set out [open $::env(ENDPOINTS) w]
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    puts $out [format "%.1f\t%s\t%s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $out
}
set verdict [expr {$unannotated == 0 ? "PASS" : "FAIL"}]
puts [format "%s flat %s %s parasitics: %d loaded nets without parasitics, %d outputs that drive nothing %s" \
  $top $corner $mode $unannotated $dangling $verdict]
if {$failed || $unannotated} {
  exit 1
}
