# Global-route congestion of the top after its clock tree: the placed top is routed globally with the flow's
# layers and adjustment, and the viewer's routing-congestion map is written as a table of gcells and drawn
# over the spine and channels. The viewer is started without a window.
source $::env(SETTINGS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(PARTITION_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $::env(OUT_DIR)/congestion.rpt -allow_congestion -verbose

proc draw {} {
  gui::dump_heatmap Routing $::env(OUT_DIR)/congestion.csv
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -width 1600 $::env(IMAGE)
}
gui::show draw false
