source flow/common.tcl
read_db $::env(INPUT_DB)
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

# first placement, for the chain order
global_placement -density $place_density
if {[info exists spare_mix]} {
  source flow/spares.tcl
}
source flow/scan_chains.tcl

# port buffers
# scan_en is freed from its case analysis while ports and nets are buffered, so that it gets a port
# buffer and a tree like other inputs. Placement still sees it held.
unset_case_analysis [get_ports scan_en]
buffer_ports
set_case_analysis 0 [get_ports scan_en]

# placement
global_placement -timing_driven -routability_driven -density $place_density -skip_initial_place

estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
optimize_mirroring

# timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 50 -fields {slew cap fanout} -digits 1 > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $stage_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
check_setup -verbose > $stage_dir/check_setup.rpt
report_wns
report_tns
report_design_area

# figures
set block [ord::get_db_block]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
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
puts $summary [format "core_utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
close $summary

# an unconstrained endpoint or a cell without supply stops the flow here
check_supplies
if {[file size $stage_dir/check_setup.rpt]} {
  error "constraints are incomplete, see $stage_dir/check_setup.rpt"
}

save_stage
write_verilog $stage_dir/$level.v
