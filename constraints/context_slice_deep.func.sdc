set period 1120
set setup_uncertainty 34
set hold_uncertainty 8

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]

# scan_en is low in functional mode, so the scan flops take their functional data and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have typical views only, so they take twice the derate of the cells
set memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# crossing budget
# a crossing runs from a flop in one partition to a flop in another, and what is left of the cycle after
# uncertainty and the skew between the two partition trees goes a quarter to each partition and half to the top
set tree_skew 50
set crossing [expr {$period - $setup_uncertainty - $tree_skew}]
set inside [expr {$crossing / 4}]
set outside [expr {$period - $setup_uncertainty - $inside}]

source /opt/signoff/sdc.tcl
set clock_edge [at_mean_arrival clk]

# descriptors from the dispatcher
set_input_delay -max $outside {*}$clock_edge [get_ports {req_valid req_data[*]}]
set_output_delay -max $outside {*}$clock_edge [get_ports req_credit]

# configuration
set_input_delay -max $outside {*}$clock_edge [get_ports {cfg_tick[*] cfg_offset[*] cfg_crowd_level[*]}]

# allocation requests and grants
set_output_delay -max $outside {*}$clock_edge [get_ports {alloc_valid alloc_data[*]}]
set_input_delay -max $outside {*}$clock_edge [get_ports {alloc_credit grant_valid grant_data[*]}]

# links and splices
set_output_delay -max $outside {*}$clock_edge [get_ports {link_valid link_data[*]}]
set_input_delay -max $outside {*}$clock_edge [get_ports link_credit]

# root report and eviction
set_output_delay -max $outside {*}$clock_edge [get_ports {oldest_valid oldest_key[*] oldest_crowded victim_valid victim_data[*]}]
set_input_delay -max $outside {*}$clock_edge [get_ports evict_valid]

# reset and scan
set_input_delay -max $outside {*}$clock_edge [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay -max $outside {*}$clock_edge [get_ports {scan_out[*]}]

# hold
# the far end of every port is a flop in another partition or in the top, whose output can change right at the edge
set_input_delay -min 0 {*}$clock_edge [all_inputs -no_clocks]
set_output_delay -min 0 {*}$clock_edge [all_outputs]
