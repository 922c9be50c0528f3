name,figure,value
yardang_mbp,bench_implied_latency_cycles,11
yardang_mbp,bench_implied_latency_step_cycles,2
yardang_mbp,bench_new_side_updates_per_cycle,0.5
yardang_mbp,bench_outright_latency_cycles,5
yardang_mbp,bench_same_side_updates_per_cycle,1
yardang_mbp,bench_spread_jobs_per_cycle,0.5
yardang_mbp,cell_area_um2,7915.1
yardang_mbp,core_area_um2,36279.7
yardang_mbp,die_area_um2,37294.5
yardang_mbp,excepted_endpoints,325
yardang_mbp,exceptions,17
yardang_mbp,hold_slack_ns,0.005822
yardang_mbp,max_delays_ns,12.794
yardang_mbp,period_ns,0.847
yardang_mbp,power_mw,145.628
yardang_mbp,setup_slack_ns,0.058366
yardang_mbp,synth_cells,38458
yardang_mbp,timed_endpoints,46352
yardang_mbp,wire_length_um,608182
