source flow/arlb/setup.tcl

read_libraries SS
read_db $flow_dir/3_place.odb
setup_timing $sdc
set_routing_layers -signal $signal_layers

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5 and M6, and M5 has 19.
set_wire_rc -clock -layer M5

# TREE
set detached [detach_macro_clocks $macro_clock_pins]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
attach_macro_clocks $detached
set_propagated_clock [all_clocks]

# PORT BUDGETS AFTER THE TREE
# The SDC is read again, so that the port delays count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $report_dir/4_cts.skew.rpt
report_clock_latency > $report_dir/4_cts.latency.rpt
foreach pin [get_pins -of_objects [get_cells -filter "is_memory"] -filter "is_clock"] {
  report_arrival $pin >> $report_dir/4_cts.latency.rpt
}
foreach clock {clk_core clk_link} {
  puts [format "clock: %s mean arrival %.1f ps" $clock [mean_clock_arrival $clock]]
}
report_stage 4_cts
save_stage 4_cts
