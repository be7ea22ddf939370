source flow/arlb/setup.tcl

read_libraries SS
read_db $flow_dir/2_floorplan.odb
setup_timing $sdc
set_routing_layers -signal $signal_layers

# PORT BUFFERS
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
stitch_scan_chains clk_core 0 $scan_chains_core
stitch_scan_chains clk_link $scan_chains_core $scan_chains_link

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
