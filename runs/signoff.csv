name,figure,value
yardang_mbp,bench_implied_latency_cycles,11
yardang_mbp,bench_implied_latency_step_cycles,2
yardang_mbp,bench_new_side_updates_per_cycle,0.5
yardang_mbp,bench_outright_latency_cycles,5
yardang_mbp,bench_same_side_updates_per_cycle,1
yardang_mbp,bench_spread_jobs_per_cycle,0.5
yardang_mbp,cell_area_um2,7780.31
yardang_mbp,core_area_um2,36279.7
yardang_mbp,die_area_um2,37294.5
yardang_mbp,excepted_endpoints,660
yardang_mbp,exceptions,25
yardang_mbp,hold_slack_ns,0.00636
yardang_mbp,max_delays_ns,15.494
yardang_mbp,period_ns,0.847
yardang_mbp,power_mw,56.599
yardang_mbp,setup_slack_ns,0.028202
yardang_mbp,synth_cells,38697
yardang_mbp,timed_endpoints,104670
yardang_mbp,wire_length_um,625067
yardang_mbp_final,bench_implied_latency_cycles,11
yardang_mbp_final,bench_implied_latency_step_cycles,2
yardang_mbp_final,bench_new_side_updates_per_cycle,0.5
yardang_mbp_final,bench_outright_latency_cycles,5
yardang_mbp_final,bench_same_side_updates_per_cycle,1
yardang_mbp_final,bench_spread_jobs_per_cycle,0.5
yardang_mbp_final,cell_area_um2,8366.7
yardang_mbp_final,core_area_um2,36279.7
yardang_mbp_final,die_area_um2,37294.5
yardang_mbp_final,excepted_endpoints,660
yardang_mbp_final,exceptions,25
yardang_mbp_final,hold_slack_ns,0.007598
yardang_mbp_final,max_delays_ns,15.494
yardang_mbp_final,period_ns,0.847
yardang_mbp_final,power_mw,56.5492
yardang_mbp_final,setup_slack_ns,0.02103
yardang_mbp_final,synth_cells,41465
yardang_mbp_final,timed_endpoints,113548
yardang_mbp_final,wire_length_um,633024
