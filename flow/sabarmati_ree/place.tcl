source flow/common.tcl
read_db $::env(INPUT_DB)
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

# over the partitions only M7 is open to the top
set_routing_layers -signal M2-M7 -clock M2-M7

# the partitions stay where the floorplan put them; a first placement orders the top's own chains
global_placement -density $place_density
if {[info exists spare_mix]} {
  source flow/spares.tcl
}
source flow/sabarmati_ree/scan_chains.tcl

# scan_en is freed from its case analysis while ports and nets are buffered, so that it gets a port buffer
# and a tree like any input; timing-driven placement still sees it held
unset_case_analysis [get_ports scan_en]
buffer_ports
set_case_analysis 0 [get_ports scan_en]

global_placement -timing_driven -routability_driven -density $place_density -skip_initial_place

estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# A settings file may repair setup here too. Where port-to-partition wires cross the whole die, the buffers that
# repair_design leaves on them are sized for slew alone.
if {[info exists place_setup_repair] && $place_setup_repair} {
  repair_timing -setup -setup_margin $setup_margin
}

detailed_placement
check_placement -verbose
optimize_mirroring

# timing at the slow corner against the partitions' views, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $stage_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
check_setup -verbose > $stage_dir/check_setup.rpt
report_wns
report_tns
report_design_area

# worst path of each crossing through the top's channels
set slices [get_cells u_slice*]
set crossings [list \
  "dispatch to slices" [get_cells u_top_logic*] $slices \
  "slices to granule manager" $slices [get_cells u_granule] \
  "granule manager to slices" [get_cells u_granule] $slices \
  "slices to victim select" $slices [get_cells u_top_logic*] \
  "configuration to granule manager" [get_cells u_top_logic*] [get_cells u_granule] \
  "granule manager to top" [get_cells u_granule] [get_cells u_top_logic*] \
]
set report [open $stage_dir/crossings.rpt w]
foreach {name from to} $crossings {
  set path [lindex [find_timing_paths -from $from -to $to -group_path_count 1] 0]
  if {$path eq ""} {
    puts $report [format "%-34s no path" $name]
    continue
  }
  puts $report [format "%-34s %8.1f ps  %s" $name [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $report

# figures: the top's own cells in its rows, and partitions and cells over the L-shaped core
source $::env(OUTLINE)
set core_area 0.0
foreach {x0 y0} [lrange $core_polygon 0 end-2] {x1 y1} [lrange $core_polygon 2 end] {
  set core_area [expr {$core_area + $x0 * $y1 - $x1 * $y0}]
}
lassign [lrange $core_polygon end-1 end] x0 y0
lassign [lrange $core_polygon 0 1] x1 y1
set core_area [expr {abs($core_area + $x0 * $y1 - $x1 * $y0) / 2}]

set block [ord::get_db_block]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set cell_area 0.0
set partition_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set partition_area [expr {$partition_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
set summary [open $stage_dir/summary.txt w]
puts $summary [format "cells %d" $cells]
puts $summary [format "core_um2 %.1f" $core_area]
puts $summary [format "row_utilization_pct %.1f" [expr {100 * $cell_area / $row_area}]]
puts $summary [format "core_utilization_pct %.1f" [expr {100 * ($cell_area + $partition_area) / $core_area}]]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
close $summary

# an unconstrained endpoint, an illegal placement or a cell without supply stops the flow here
check_supplies
if {[file size $stage_dir/check_setup.rpt]} {
  error "constraints are incomplete, see $stage_dir/check_setup.rpt"
}

save_stage
write_verilog $stage_dir/$level.v
