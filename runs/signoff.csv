name,figure,value
arlb,bench_cycles,8333
arlb,bench_decisions_per_cycle,1.86
arlb,bench_latency_cycles,7
arlb,cell_area_um2,10420.6
arlb,core_area_um2,32215.5
arlb,die_area_um2,33002.3
arlb,excepted_endpoints,1564
arlb,exceptions,10
arlb,hold_slack_ns,0.005117
arlb,max_delays_ns,0.909
arlb,period_ns,0.909
arlb,power_mw,87.4
arlb,setup_slack_ns,0.015293
arlb,synth_cells,54764
arlb,timed_endpoints,60308
arlb,wire_length_um,602454
arlb_sweep_interval,bench_cycles,8333
arlb_sweep_interval,bench_decisions_per_cycle,1.86
arlb_sweep_interval,bench_latency_cycles,7
arlb_sweep_interval,cell_area_um2,10434.6
arlb_sweep_interval,core_area_um2,32215.5
arlb_sweep_interval,die_area_um2,33002.3
arlb_sweep_interval,excepted_endpoints,1244
arlb_sweep_interval,exceptions,10
arlb_sweep_interval,hold_slack_ns,0.006422
arlb_sweep_interval,max_delays_ns,0.909
arlb_sweep_interval,period_ns,0.909
arlb_sweep_interval,power_mw,87.5463
arlb_sweep_interval,setup_slack_ns,0.01959
arlb_sweep_interval,synth_cells,53758
arlb_sweep_interval,timed_endpoints,59874
arlb_sweep_interval,wire_length_um,622956
