source flow/arlb/setup.tcl

read_libraries SS
read_db $flow_dir/2_floorplan.odb
setup_timing $sdc
time_ready_clear
set_routing_layers -signal $signal_layers

# PORT BUFFERS
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
stitch_scan_chains clk_core 0 $scan_chains_core
stitch_scan_chains clk_link $scan_chains_core $scan_chains_link

# SPARE CELLS
# Inserted after the chains are stitched, so that no spare flop joins a chain.
set spare_sites [spare_sites [spare_regions $lane0_banks $lane1_banks $sequence_banks $macro_halo] $spare_reach]
insert_spare_cells $spare_sites $spare_mix
place_tie_pairs $revision_ties

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
set_spare_status $spare_pattern FIRM
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
