# YARDANG-MBP, functional modes (ps, fF)

# Core period of the grade: 847 ps in the mode func, 800 ps in func_1250. Everything else that
# follows the period is derived from it below, so the two grades share every other line.
if {[info exists ::env(MBP_CORE_PERIOD)]} {
  set core_period $::env(MBP_CORE_PERIOD)
} else {
  set core_period 847
}
set half_period [expr {round($core_period / 2.0)}]

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ahb_hclk -period 2500 [get_ports ahb_hclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan shift is off in functional mode, so the scan enable is held low.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [get_ports upd_ready]
set_load 10 [get_ports {pub_valid pub_data[*]}]
set_load 5 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_load 5 [get_ports scan_out[*]]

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

# Update stream
set upd_inputs [get_ports {upd_valid upd_data[*]}]
set_input_delay {*}$core_edge -max 340 $upd_inputs
set_input_delay {*}$core_edge -min 0 $upd_inputs
set_output_delay {*}$core_edge -max 340 [get_ports upd_ready]
set_output_delay {*}$core_edge -min 0 [get_ports upd_ready]

# Publish stream
set pub_outputs [get_ports {pub_valid pub_data[*]}]
set_input_delay {*}$core_edge -max 425 [get_ports pub_ready]
set_input_delay {*}$core_edge -min 0 [get_ports pub_ready]
set_output_delay {*}$core_edge -max 425 $pub_outputs
set_output_delay {*}$core_edge -min 0 $pub_outputs

# AHB-Lite
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric_edge -max 1100 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0 $ahb_inputs
set_output_delay {*}$fabric_edge -max 1100 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0 $ahb_outputs

# Test
set test_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_edge -max $half_period $test_inputs
set_input_delay {*}$core_edge -min 0 $test_inputs
set_output_delay {*}$core_edge -max $half_period [get_ports scan_out[*]]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out[*]]

# Reset
set_input_delay {*}$core_edge -max $half_period [get_ports core_rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports core_rst_n]
# core_rst_n is asynchronous and reaches only its two-flop synchronizer. One core period from the
# outside takes the place of its setup check. The bound ignores the latency at the synchronizer,
# while the input delay counts from the reference register's late arrival, so the first stage gets
# the half period less the insertion delay. Its hold check has no meaning.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
set_false_path -hold -from [get_ports core_rst_n]

# Crossing
# The two clocks are asynchronous. Each path between them ends in a two-flop synchronizer, or in a
# register that loads held address or data only after the synchronized request or acknowledge, two
# receiving cycles later at the least. One core period bounds those paths with a cycle to spare.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_hclk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks core_clk] $core_period
# The clocks have no fixed phase, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
# ahb_hresetn also reaches the core synchronizer of the crossing. Its bound there is the crossing's
# one core period on top of the AHB-Lite input budget of 1100 ps, which the path counts from.
set hresetn_bound [expr {1100 + $core_period}]
set_max_delay -ignore_clock_latency -from [get_ports ahb_hresetn] -to [get_clocks core_clk] $hresetn_bound
