source flow/arlb/setup.tcl

read_corners {SS FF}
read_db $flow_dir/4_cts.odb
set ::clock_tree_built 1
setup_timing $sdc
time_ready_clear
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# GLOBAL ROUTE
# The congestion report is written only where edges overflow.
set congestion_report $report_dir/5_route.congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

set overflow_edges 0
if {[file exists $congestion_report]} {
  set overflow_edges [count_report_markers $congestion_report]
}

# DETAILED ROUTE
set drc_report $report_dir/5_route.drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 0
if {![file exists $drc_report]} {
  error "route: the router wrote no violation report"
}
set violations [count_report_markers $drc_report]
set unrouted [unrouted_nets]
set wiring [open $report_dir/5_route.unrouted.rpt w]
puts $wiring [join $unrouted \n]
close $wiring

# The database and DEF are written before extraction, which drops the router's patches.
save_stage 5_route
write_verilog $flow_dir/5_route.v
load_extracted_parasitics 5_route
report_stage 5_route [list overflow_edges $overflow_edges router_violations $violations unrouted_nets [llength $unrouted]]
