source flow/arlb/setup.tcl

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set view_dir $flow_dir/views
set view_sdc $view_dir/arlb_$mode.sdc

# SOURCED FILES
set sdc_file [open $view_sdc]
set sourced [regexp -all -line {^\s*source\M} [read $sdc_file]]
close $sdc_file
if {$sourced > 0} {
  error "view_sdc_check: $view_sdc has $sourced source lines"
}

read_libraries $corner
read_db $flow_dir/6_final.odb
read_spef $view_dir/arlb_$corner.spef

# NAMES THAT MATCH NOTHING
# Reading an SDC only warns about a name that matches nothing, so each query is wrapped to count them.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set unmatched {}
foreach query $queries {
  rename $query ${query}_unchecked
  proc $query {args} [string map [list QUERY $query] {
    set found [QUERY_unchecked {*}$args]
    if {[llength $found] == 0} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $view_sdc
foreach query $queries {
  rename $query {}
  rename ${query}_unchecked $query
}
if {[llength $unmatched] > 0} {
  error "view_sdc_check: [llength $unmatched] queries in $view_sdc match nothing, such as [lindex $unmatched 0]"
}

# TIMING
set report_file $report_dir/views_sdc_${mode}_$corner.rpt
set summary [open $report_file w]
puts $summary "sdc $view_sdc"
puts $summary "unmatched_queries 0"
puts $summary "setup_wns_ps_$corner [format %.1f [worst_slack -max]]"
puts $summary "hold_wns_ps_$corner [format %.1f [worst_slack -min]]"
close $summary
report_checks -path_delay max -group_path_count 1 -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 1 -digits 1 >> $report_file
