# The worst setup path of each kind of crossing at the placed top, at the slow corner with ideal clocks and
# placement parasitics, over the partitions' views: slices to the granule manager and back, each partition to
# and from the top's own logic, and the ports to and from the partitions and the logic.
source flow/common.tcl
read_db $::env(INPUT_DB)
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set slices [get_cells {u_slice0 u_slice1 u_slice2 u_slice3}]
set granule [get_cells u_granule]
set partitions [get_cells {u_slice? u_granule}]
set logic [get_cells -hierarchical -filter "is_sequential == true" u_top_logic.*]
set kinds [list \
  "slice to granule manager" $slices $granule \
  "granule manager to slice" $granule $slices \
  "partition to top logic" $partitions $logic \
  "top logic to partition" $logic $partitions \
  "input port to partition" [all_inputs -no_clocks] $partitions \
  "partition to output port" $partitions [all_outputs] \
  "input port to top logic" [all_inputs -no_clocks] $logic \
  "top logic to output port" $logic [all_outputs]]

set out [open $::env(OUTPUT) w]
puts $out "kind\tslack_ps\tarrival_ps\tstart\tend"
foreach {kind from to} $kinds {
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    error "no timed path for $kind"
  }
  set path [lindex $paths 0]
  puts $out [format "%s\t%.1f\t%.1f\t%s\t%s" $kind [get_property $path slack] [get_property $path arrival] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out
