# YARDANG-MBP base revision: limits from the specification

kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the corrected estimate of 38,500 at DEPTH 10
cells = 77000

[limits]
ir_drop_pct = 3

# Signals on M1 to M7, M8 and M9 for power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power estimates, mW per instance
[power.macro_mw]
fakeram_256x64 = 1.2
fakeram_256x128 = 2.0
fakeram7_256x32 = 0.8

# Clocks in functional mode: the core at 1.18 GHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.847
uncertainty_ns = [0.008, 0.025]

# The 1.25 GHz speed grade, from release 1.4: the same layout with the core at 800 ps
[[timing.clock]]
name = "core_clk"
modes = ["func_1250"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.025]

# The fabric clock at 400 MHz in both grades
[[timing.clock]]
name = "ahb_hclk"
modes = ["func", "func_1250"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.025]

# Scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Scan capture of full scan: scan_en low, the tester's 100 MHz clock on both clock ports
[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Update stream, abutting the feed normalizer (the same budget in both grades)
[[timing.port]]
name = "upd_*"
modes = ["func", "func_1250"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

# Publish stream, packetizer across the die (the same budget in both grades)
[[timing.port]]
name = "pub_*"
modes = ["func", "func_1250"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# AHB-Lite on the fabric clock
[[timing.port]]
name = "ahb_*"
modes = ["func", "func_1250"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Test and other ports in functional mode: half the core period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.424]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func_1250"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Every port in scan capture
[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput and latency, from the testbench's workload run
[[goal]]
figure = "bench_same_side_updates_per_cycle"
min = 1.0

[[goal]]
figure = "bench_new_side_updates_per_cycle"
min = 0.5

[[goal]]
figure = "bench_spread_jobs_per_cycle"
min = 0.5

[[goal]]
figure = "bench_outright_latency_cycles"
max = 8

[[goal]]
figure = "bench_implied_latency_cycles"
max = 12

[[goal]]
figure = "bench_implied_latency_step_cycles"
max = 2

# Outline frozen at the RTL freeze: die 236.52 x 157.68 um at 58% utilization, 1.5:1
[[goal]]
figure = "die_area_um2"
max = 37294.5
