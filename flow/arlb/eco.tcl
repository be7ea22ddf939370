source flow/arlb/setup.tcl

read_corners {SS FF}
read_db $flow_dir/6_1_vt.odb
set ::clock_tree_built 1
setup_timing $sdc
time_ready_clear
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
load_extracted_parasitics 6_2_eco

# REPAIR
set misses [timing_misses]
set rerouted 0
if {[llength $misses] == 0} {
  puts "eco: no setup, hold, slew or load miss, nothing to repair"
} else {
  puts "eco: repairing [join $misses {, }]"
  set before [net_signatures]
  global_route -start_incremental
  repair_design
  repair_timing -setup
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement -verbose

  set changed [changed_nets $before]
  foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set rerouted [llength $changed]
  puts "eco: $rerouted nets routed again"
  global_route -end_incremental
}

# DETAILED ROUTE
# Without edits the router only checks the wires and reports what it finds.
set drc_report $report_dir/6_2_eco.drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 0
if {![file exists $drc_report]} {
  error "eco: the router wrote no violation report"
}
set violations [count_report_markers $drc_report]
set unrouted [unrouted_nets]

save_stage 6_2_eco
load_extracted_parasitics 6_2_eco
report_stage 6_2_eco [list rerouted_nets $rerouted router_violations $violations unrouted_nets [llength $unrouted]]
