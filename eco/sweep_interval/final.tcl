source flow/arlb/setup.tcl
source $::env(PNR_CHECKS)

set flow_dir $::env(ECO_DIR)
set report_dir $flow_dir/reports

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_corners {SS FF}
read_def $flow_dir/eco_4_splice.def
set ::clock_tree_built 1
setup_timing $sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# WIRING
set wiring_faults [wiring_faults]
set unrouted [unrouted_nets]
if {$wiring_faults > 0 || [llength $unrouted] > 0} {
  error "final: $wiring_faults wiring faults, [llength $unrouted] unrouted nets: [lrange $unrouted 0 9]"
}

# DESIGN RULES AROUND THE CHANGE
# The check covers the wire of every changed net with a margin. Outside it the layout is the start's.
set margin 2000
set changed {}
set file [open $report_dir/eco_changes.tsv]
foreach line [split [string trim [read $file]] \n] {
  dict set changed [lindex [split $line \t] 0] 1
}
close $file
set area {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op != 4 && $op != 5} continue
    lassign [$decoder getPoint] x y
    if {$area eq {}} {
      set area [list $x $y $x $y]
    } else {
      lassign $area x1 y1 x2 y2
      set area [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] [expr {max($x2, $x)}] [expr {max($y2, $y)}]]
    }
  }
}
lassign $area x1 y1 x2 y2
set area [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
set drc_report $report_dir/6_final.drc.rpt
drt::check_drc -output_file $drc_report -box $area
set drc_violations [count_report_markers $drc_report]
puts "final: $drc_violations design rule violations in [lmap value $area {microns $value}] um"
if {$drc_violations > 0} {
  error "final: $drc_violations design rule violations, see $drc_report"
}

# ANTENNAS
# The technology LEF has no antenna rules, so the check is run for the record.
set antenna_violations [check_antennas -report_file $report_dir/6_final.antenna.rpt]

# OUTPUTS
save_stage 6_final
write_verilog $flow_dir/6_final.v
load_extracted_parasitics 6_final
report_stage 6_final [list wiring_faults $wiring_faults unrouted_nets [llength $unrouted] \
  drc_violations $drc_violations antenna_violations $antenna_violations]

# SLACK AFTER THE CHANGE
foreach name [lsort [dict keys $changed]] {
  set net [get_nets -quiet $name]
  set slacks {}
  foreach delay {max min} {
    set paths [find_timing_paths -through $net -path_delay $delay -group_path_count 1]
    lappend slacks [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
  }
  puts "final: after $name setup [lindex $slacks 0] ps hold [lindex $slacks 1] ps"
}
