source flow/arlb/setup.tcl

read_libraries SS
read_db $flow_dir/4_cts.odb
set ::clock_tree_built 1
setup_timing $sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# GLOBAL ROUTE
global_route -congestion_report_file $report_dir/5_route.congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $report_dir/5_route.drc.rpt -verbose 0
filler_placement $fill_cells
check_placement

# The database and DEF are written before extraction, which drops the router's patches.
save_stage 5_route
set drc_report [open $report_dir/5_route.drc.rpt]
set violations [regexp -all {violation type} [read $drc_report]]
close $drc_report
if {$violations > 0} {
  error "route: $violations router violations left, see $report_dir/5_route.drc.rpt"
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_stage 5_route
