source flow/arlb/setup.tcl

set flow_dir $::env(ECO_DIR)
set report_dir $flow_dir/reports

read_corners {SS FF}
read_db $flow_dir/pm_4_repair.odb
set ::clock_tree_built 1
setup_timing $sdc
set_propagated_clock [all_clocks]

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected] > 0} {
  error "final: [llength $unconnected] supply pins unconnected, first [lindex $unconnected 0]"
}

# ANTENNAS
set antenna_violations [check_antennas -report_file $report_dir/6_final.antenna.rpt]

# OUTPUTS
save_stage 6_final
write_verilog $flow_dir/6_final.v
load_extracted_parasitics 6_final
report_stage 6_final [list antenna_violations $antenna_violations]
