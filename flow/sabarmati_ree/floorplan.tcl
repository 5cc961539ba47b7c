source flow/common.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(PARTITION_LEFS)] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $level

# L-shaped die and core from the partitions' views
source $stage_dir/outline.tcl
initialize_floorplan -site asap7sc7p5t -die_area $die_polygon -core_area $core_polygon
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

save_stage
