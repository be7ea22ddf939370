name,figure,value
arlb,bench_cycles,5981
arlb,bench_decisions_per_cycle,1.85
arlb,bench_latency_cycles,7
arlb,cell_area_um2,10114.3
arlb,core_area_um2,32215.5
arlb,die_area_um2,33002.3
arlb,excepted_endpoints,1244
arlb,exceptions,10
arlb,hold_slack_ns,0.009088
arlb,max_delays_ns,0.952
arlb,period_ns,0.952
arlb,power_mw,84.4006
arlb,setup_slack_ns,0.03065
arlb,synth_cells,53565
arlb,timed_endpoints,59850
arlb,wire_length_um,575764
arlb_path_mask,bench_cycles,8270
arlb_path_mask,bench_decisions_per_cycle,1.85
arlb_path_mask,bench_latency_cycles,7
arlb_path_mask,cell_area_um2,10122.5
arlb_path_mask,core_area_um2,32215.5
arlb_path_mask,die_area_um2,33002.3
arlb_path_mask,excepted_endpoints,1244
arlb_path_mask,exceptions,10
arlb_path_mask,hold_slack_ns,0.009088
arlb_path_mask,max_delays_ns,0.952
arlb_path_mask,period_ns,0.952
arlb_path_mask,power_mw,84.6598
arlb_path_mask,setup_slack_ns,0.030658
arlb_path_mask,synth_cells,53751
arlb_path_mask,timed_endpoints,59874
arlb_path_mask,wire_length_um,578225
