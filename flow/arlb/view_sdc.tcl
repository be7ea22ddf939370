source flow/arlb/setup.tcl

set mode $::env(VIEW_MODE)
set view_dir $flow_dir/views

# With one corner loaded the written driving cells name no library, so the file reads at every corner.
# The budgets' reference register is chosen at SS, after the parasitics are read.
read_libraries SS
read_db $flow_dir/6_final.odb
read_spef $view_dir/arlb_SS.spef
set ::clock_tree_built 1
setup_timing constraints/arlb_$mode.sdc
set_propagated_clock [all_clocks]

# CONSTRAINTS
# Written after the tree, so every budget names its reference register and the file sources nothing.
write_sdc -digits 4 $view_dir/arlb_$mode.sdc

set summary [open $report_dir/views_sdc_$mode.rpt w]
puts $summary "sdc constraints/arlb_$mode.sdc"
puts $summary "setup_wns_ps_SS [format %.1f [worst_slack -max]]"
puts $summary "hold_wns_ps_SS [format %.1f [worst_slack -min]]"
close $summary
