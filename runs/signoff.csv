name,figure,value
tnc_branch,bench_cycles_per_sample,15
tnc_branch,bench_latency_cycles,8
tnc_branch,bench_restart_excess_samples,0
tnc_branch,cell_area_um2,528395
tnc_branch,core_area_um2,1.30283e+06
tnc_branch,die_area_um2,1.33054e+06
tnc_branch,excepted_endpoints,6452
tnc_branch,exceptions,10
tnc_branch,hold_slack_ns,0.008325
tnc_branch,max_delays_ns,8.68
tnc_branch,period_ns,8.68
tnc_branch,power_mw,32.9754
tnc_branch,setup_slack_ns,-0.582172
tnc_branch,synth_cells,32455
tnc_branch,timed_endpoints,19396
tnc_branch,wire_length_um,1.823e+06
