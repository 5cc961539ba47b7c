set period 10000
set setup_uncertainty 34
set hold_uncertainty 8

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]

# scan_en is high in shift mode, so every scan flop takes its chain input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories show only when the partitions are timed flat, and with typical views alone they take twice
# the derate of the cells
set memories [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_64x64 */fakeregfile_128x64 */fakeram7_256x32}]
if {[llength $memories]} {
  set_timing_derate -early 0.90 -cell_delay $memories
  set_timing_derate -late 1.10 -cell_delay $memories
}

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clock_edge [at_mean_arrival clk]

# descriptor and configuration stream, west edge
set descriptor_outside 504
set_input_delay -max $descriptor_outside {*}$clock_edge [get_ports {desc_valid desc_data[*]}]
set_output_delay -max $descriptor_outside {*}$clock_edge [get_ports desc_ready]

# reset and scan enter on the west edge beside the descriptor stream and are registered at their pins,
# so they take that stream's budget
set_input_delay -max $descriptor_outside {*}$clock_edge [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay -max $descriptor_outside {*}$clock_edge [get_ports {scan_out[*]}]

# buffer-manager link, notch
set link_outside 448
set_output_delay -max $link_outside {*}$clock_edge [get_ports {bm_tx_valid bm_tx_data[*]}]
set_input_delay -max $link_outside {*}$clock_edge [get_ports {bm_rx_valid bm_rx_data[*]}]

# victim and status stream, south edge
set status_outside 616
set_output_delay -max $status_outside {*}$clock_edge [get_ports {stat_valid stat_data[*]}]
set_input_delay -max $status_outside {*}$clock_edge [get_ports stat_ready]

# hold
# the neighbours' flops can change their outputs right at the edge
set_input_delay -min 0 {*}$clock_edge [all_inputs -no_clocks]
set_output_delay -min 0 {*}$clock_edge [all_outputs]
