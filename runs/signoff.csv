name,figure,value
plumet_tnc,bench_clk_dsp_cycles,45699
plumet_tnc,bench_cycles_per_sample,15
plumet_tnc,bench_latency_cycles,8
plumet_tnc,bench_restart_excess_samples,0
plumet_tnc,bench_restart_excess_samples_b0,0
plumet_tnc,bench_restart_excess_samples_b1,0
plumet_tnc,bench_restart_excess_samples_b2,0
plumet_tnc,bench_restart_excess_samples_b3,0
plumet_tnc,bench_restart_window_differences_b0,0
plumet_tnc,bench_restart_window_differences_b1,0
plumet_tnc,bench_restart_window_differences_b2,0
plumet_tnc,bench_restart_window_differences_b3,0
plumet_tnc,bench_restarts_b0,0
plumet_tnc,bench_restarts_b1,0
plumet_tnc,bench_restarts_b2,0
plumet_tnc,bench_restarts_b3,0
plumet_tnc,bench_samples_compared_b0,2568
plumet_tnc,bench_samples_compared_b1,2568
plumet_tnc,bench_samples_compared_b2,2568
plumet_tnc,bench_samples_compared_b3,2568
plumet_tnc,bench_traffic_cycles,41181
plumet_tnc,cell_area_um2,599485
plumet_tnc,core_area_um2,6.31754e+06
plumet_tnc,die_area_um2,6.3932e+06
plumet_tnc,excepted_endpoints,85660
plumet_tnc,exceptions,15
plumet_tnc,hold_slack_ns,0.017296
plumet_tnc,max_delays_ns,54.68
plumet_tnc,period_ns,8.68
plumet_tnc,power_mw,161.005
plumet_tnc,setup_slack_ns,0.346476
plumet_tnc,synth_cells,17792
plumet_tnc,timed_endpoints,38464
plumet_tnc,wire_length_um,3.18135e+06
tnc_branch,bench_clk_dsp_cycles,45699
tnc_branch,bench_cycles_per_sample,15
tnc_branch,bench_latency_cycles,8
tnc_branch,bench_restart_excess_samples,0
tnc_branch,bench_restart_excess_samples_b0,0
tnc_branch,bench_restart_excess_samples_b1,0
tnc_branch,bench_restart_excess_samples_b2,0
tnc_branch,bench_restart_excess_samples_b3,0
tnc_branch,bench_restart_window_differences_b0,0
tnc_branch,bench_restart_window_differences_b1,0
tnc_branch,bench_restart_window_differences_b2,0
tnc_branch,bench_restart_window_differences_b3,0
tnc_branch,bench_restarts_b0,0
tnc_branch,bench_restarts_b1,0
tnc_branch,bench_restarts_b2,0
tnc_branch,bench_restarts_b3,0
tnc_branch,bench_samples_compared_b0,2568
tnc_branch,bench_samples_compared_b1,2568
tnc_branch,bench_samples_compared_b2,2568
tnc_branch,bench_samples_compared_b3,2568
tnc_branch,bench_traffic_cycles,41181
tnc_branch,cell_area_um2,534515
tnc_branch,core_area_um2,1.30322e+06
tnc_branch,die_area_um2,1.33094e+06
tnc_branch,excepted_endpoints,18962
tnc_branch,exceptions,12
tnc_branch,hold_slack_ns,0.030297
tnc_branch,max_delays_ns,51.36
tnc_branch,period_ns,8.68
tnc_branch,power_mw,33.2065
tnc_branch,setup_slack_ns,0.405962
tnc_branch,synth_cells,32455
tnc_branch,timed_endpoints,19394
tnc_branch,wire_length_um,1.78584e+06
