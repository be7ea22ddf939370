source flow/arlb/setup.tcl

read_corners {SS FF}
read_db $flow_dir/5_route.odb
set ::clock_tree_built 1
setup_timing $sdc
time_ready_clear
set_propagated_clock [all_clocks]
load_extracted_parasitics 6_1_vt

# SWAP
puts [format "vt: RVT share %.1f%% before the swap" [expr {100 * [rvt_share]}]]
set swapped [swap_to_rvt $rvt_share_min $vt_slack_floor $vt_round_size]
puts [format "vt: %d cells swapped to RVT, share %.1f%%" $swapped [expr {100 * [rvt_share]}]]

save_stage 6_1_vt
report_stage 6_1_vt [list swapped_to_rvt $swapped]
