# VIEWS
proc read_views {corner} {
  global tech_lef cell_lefs macro_lefs lib_files
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib $lib_files($corner) {
    read_liberty $lib
  }
}

proc read_libraries {corner} {
  global lib_files
  foreach lib $lib_files($corner) {
    read_liberty $lib
  }
}

# TIMING SETUP
proc setup_timing {sdc} {
  global platform_dir dont_use_cells
  read_sdc $sdc
  source $platform_dir/setRC.tcl

  # The platform leaves M8 and M9 without resistance, which stops the drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  set_dont_use $dont_use_cells
}

# STAGE OUTPUT
proc save_stage {name} {
  global flow_dir
  write_db $flow_dir/$name.odb
  write_def $flow_dir/$name.def
}

proc report_stage {name} {
  global report_dir
  file mkdir $report_dir
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/$name.setup.rpt
  report_checks -path_delay max -group_path_count 50 -sort_by_slack -format end -digits 1 > $report_dir/$name.endpoints.rpt
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $report_dir/$name.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/$name.electrical.rpt
  set summary [open $report_dir/$name.summary.rpt w]
  puts $summary "stage $name"
  puts $summary "setup_wns_ps [format %.1f [worst_slack -max]]"
  puts $summary "setup_tns_ps [format %.1f [total_negative_slack -max]]"
  puts $summary "hold_wns_ps [format %.1f [worst_slack -min]]"
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  puts $summary "cell_area_um2 [format %.1f [std_cell_area]]"
  puts $summary "utilization_pct [format %.1f [expr {100 * ([std_cell_area] + [macro_area]) / $core_area}]]"
  puts $summary "instances [llength [[ord::get_db_block] getInsts]]"
  close $summary
  set summary [open $report_dir/$name.summary.rpt]
  puts [read $summary]
  close $summary
}

# AREA
proc std_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  expr {$area / $dbu / $dbu}
}

proc macro_area {} {
  set area 0.0
  foreach inst [find_macros *] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  expr {$area / $dbu / $dbu}
}

# MACRO QUERIES
proc find_macros {master_pattern {name_patterns *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {![string match $master_pattern [$master getName]]} continue
    if {![matches_any [$inst getName] $name_patterns]} continue
    lappend found $inst
  }
  lsort -command compare_inst_names $found
}

# Names are matched without the escapes that the database keeps in bus-like names.
proc matches_any {name patterns} {
  set name [string map {\\ {}} $name]
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc compare_inst_names {a b} {
  string compare [$a getName] [$b getName]
}

# Places a macro by its lower-left corner in microns. place_macro moves it onto the routing tracks,
# so that its pins have access points, which a plain setLocation does not.
proc place_macro_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  clear_pins_of_tracks $inst M5
  $inst setPlacementStatus FIRM
}

# A vertical track that crosses a pin on the macro edge draws a via into the pin, and the via's M4 end
# breaks the end-of-line rule against the macro's own supply rail 48 nm inside. The macro is moved
# half a track outwards, so that its pins lie between tracks and are reached from the side.
proc clear_pins_of_tracks {inst layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  lassign [$grid getGridPatternX 0] origin count step
  set pin ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} { set pin $iterm; break }
  }
  set box [$pin getBBox]
  set first [expr {$origin + int(ceil(double([$box xMin] - $origin) / $step)) * $step}]
  if {$first > [$box xMax]} return
  set inst_box [$inst getBBox]
  set shift [expr {$step / 2}]
  if {[$box xMin] - [$inst_box xMin] < [$inst_box xMax] - [$box xMax]} {
    set shift [expr {-$shift}]
  }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $shift}] $y
}

proc microns {dbu_value} {
  expr {double($dbu_value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}
