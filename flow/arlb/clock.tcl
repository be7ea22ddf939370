source flow/arlb/setup.tcl

read_corners {SS FF}
read_db $flow_dir/3_place.odb
setup_timing $sdc
time_ready_clear
set_routing_layers -signal $signal_layers

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5 and M6, and M5 has 19.
set_wire_rc -clock -layer M5

# TREE
set detached [detach_macro_clocks $macro_clock_pins]
# The tree builder avoids fixed cells, and with the spare clusters fixed the core tree took a level more
# than 1.1's (seven to eight buffers). The spares are released for the build, and put back and fixed
# before the legalization below, because the builder's own legalization moves a few of them.
set spare_places [release_spare_cells $spare_pattern]
# The libraries' own slew aim gave the core tree a level more than 1.1's, 20 ps later.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -max_slew $clock_max_slew
restore_spare_cells $spare_places
attach_macro_clocks $detached
set_propagated_clock [all_clocks]

# ARRIVAL OF 1.1
# The port registers keep the block's common latency, so a tree that comes out early is delayed at its
# root, and all its registers move together.
set ::clock_tree_built 1
foreach {clock aim} $clock_arrival_aim {
  align_clock_arrival $clock $aim $clock_arrival_tolerance SS $clock_delay_buffer
}

# PORT BUDGETS AFTER THE TREE
# The SDC is read again, so that the port delays count from the tree's mean arrival.
read_sdc $sdc
time_ready_clear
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
  report_arrival -scene SS $pin >> $report_dir/4_cts.latency.rpt
}
foreach clock {clk_core clk_link} {
  puts [format "clock: %s mean arrival %.1f ps at SS" $clock [mean_clock_arrival $clock SS]]
}
report_stage 4_cts
save_stage 4_cts
