name,figure,value
arlb,bench_cycles,8332
arlb,bench_decisions_per_cycle,1.85
arlb,bench_latency_cycles,7
arlb,cell_area_um2,10319.9
arlb,core_area_um2,32215.5
arlb,die_area_um2,33002.3
arlb,excepted_endpoints,1244
arlb,exceptions,10
arlb,hold_slack_ns,0.006838
arlb,max_delays_ns,0.909
arlb,period_ns,0.909
arlb,power_mw,87.5513
arlb,setup_slack_ns,0.024095
arlb,synth_cells,53807
arlb,timed_endpoints,59874
arlb,wire_length_um,612415
