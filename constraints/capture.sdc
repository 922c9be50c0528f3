# YARDANG-MBP, scan capture mode (ps, fF)

# Clocks
# The tester's 100 MHz clock reaches both clock ports. ATPG pulses core_clk and ahb_hclk in separate
# capture patterns, never together, so the two clocks are timed as in the functional mode.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ahb_hclk -period 10000 [get_ports ahb_hclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Every scan flop takes D in a capture cycle, so the scan enable is held low.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so their derate is doubled.
set macros [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set fabric_edge [at_mean_arrival ahb_hclk]

# Core ports
set core_inputs [get_ports {upd_valid upd_data[*] pub_ready scan_en scan_in[*]}]
set core_outputs [get_ports {upd_ready pub_valid pub_data[*] scan_out[*]}]
set_input_delay {*}$core_edge -max 3000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 3000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# AHB-Lite
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric_edge -max 3000 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0 $ahb_inputs
set_output_delay {*}$fabric_edge -max 3000 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0 $ahb_outputs

# Reset
set_input_delay {*}$core_edge -max 3000 [get_ports core_rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports core_rst_n]
# core_rst_n stays asynchronous in capture. One tester period from the outside takes the place of
# its setup check, and its hold check has no meaning.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 10000
set_false_path -hold -from [get_ports core_rst_n]

# Crossing
# A capture pattern pulses one clock only, so a path between the clocks starts at a register or port
# that holds the value shifted or applied before, and does not change at the capturing edge. As in
# the functional mode, such a path is bounded at one period of the capturing clock, here the
# tester's, and its hold check has no meaning.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_hclk] 10000
set_max_delay -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks core_clk] 10000
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
# ahb_hresetn stays asynchronous to the core in capture, as core_rst_n does. One tester period
# bounds its way into the core synchronizer of the crossing, and its hold check there has no meaning.
set_max_delay -ignore_clock_latency -from [get_ports ahb_hresetn] -to [get_clocks core_clk] 10000
set_false_path -hold -from [get_ports ahb_hresetn] -to [get_clocks core_clk]
