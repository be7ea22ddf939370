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

# Setup is closed at SS and hold at SS and FF, so the stages after the tree load both corners.
proc read_corners {corners} {
  global lib_files timing_corners
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $lib_files($corner) {
      read_liberty -corner $corner $lib
    }
  }
  set timing_corners $corners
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

# LINK READY CLEAR
# rst_link_n clears the link ready flops through a gate and their clear arc, which the SDC cannot bound
# within the limits, so the layout times that path itself: it traces clear arcs, cuts those of the reset
# synchronizers, whose outputs come later, and aims the pin-to-port path at 400 ps at SS. The bound adds
# back the pin's input delay of 400, counted from a mean clk_link arrival of at least 108.1 ps, and the
# readies' output delay of 560. scripts/reset_window checks the final layout against the 450 ps window.
proc time_ready_clear {} {
  set ::sta_preset_clear_arcs_enabled 1
  set synchronizers [get_cells -filter "ref_name =~ DFFASRHQN*" \
    {u_core_reset.* u_link_rx.u_core_reset_link.* u_link_rx.u_port_reset_link.*}]
  set_disable_timing -from RESETN -to QN $synchronizers
  set_max_delay -ignore_clock_latency [expr {108.1 + 400 + 560 + 400}] -from [get_ports rst_link_n] \
    -to [get_ports {lnk_cong_ready lnk_ack_ready}]
}

# STAGE OUTPUT
proc save_stage {name} {
  global flow_dir
  write_db $flow_dir/$name.odb
  write_def $flow_dir/$name.def
}

proc report_stage {name {figures {}}} {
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
  puts $summary "hold_tns_ps [format %.1f [total_negative_slack -min]]"
  if {[info exists ::timing_corners]} {
    foreach corner $::timing_corners {
      puts $summary "setup_wns_ps_$corner [format %.1f [worst_slack -max -corner $corner]]"
      puts $summary "hold_wns_ps_$corner [format %.1f [worst_slack -min -corner $corner]]"
      puts $summary "hold_tns_ps_$corner [format %.1f [total_negative_slack -min -corner $corner]]"
    }
  }
  puts $summary "slew_violations [sta::max_slew_violation_count]"
  puts $summary "capacitance_violations [sta::max_capacitance_violation_count]"
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  puts $summary "cell_area_um2 [format %.1f [std_cell_area]]"
  puts $summary "utilization_pct [format %.1f [expr {100 * ([std_cell_area] + [macro_area]) / $core_area}]]"
  puts $summary "instances [llength [[ord::get_db_block] getInsts]]"
  lassign [count_threshold_flavours] rvt lvt other
  set cells [expr {$rvt + $lvt + $other}]
  puts $summary "std_cells $cells"
  puts $summary "rvt_cells $rvt"
  puts $summary "lvt_cells $lvt"
  puts $summary "other_vt_cells $other"
  puts $summary "rvt_pct [format %.1f [expr {100.0 * $rvt / max($cells, 1)}]]"
  puts $summary "spare_cells [count_spare_cells]"
  foreach {key value} $figures {
    puts $summary "$key $value"
  }
  close $summary
  set summary [open $report_dir/$name.summary.rpt]
  puts [read $summary]
  close $summary
}

# THRESHOLD VOLTAGE
# Standard cells by flavour, without fill, decap, taps and spares, which carry no logic of the function.
proc count_threshold_flavours {} {
  set rvt 0
  set lvt 0
  set other 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} continue
    if {[string match $::spare_pattern [$inst getName]]} continue
    switch -glob [$master getName] {
      *_ASAP7_75t_R { incr rvt }
      *_ASAP7_75t_L { incr lvt }
      default { incr other }
    }
  }
  list $rvt $lvt $other
}

proc physical_only {master} {
  expr {[$master getType] in {CORE_SPACER CORE_WELLTAP}}
}

# ROUTING CHECKS
proc count_report_markers {file_name} {
  set report [open $file_name]
  set count [regexp -all {violation type} [read $report]]
  close $report
  return $count
}

# Signal nets with two or more terminals and no wire at all.
proc unrouted_nets {} {
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  return $unrouted
}

# EXTRACTION
# The timer takes extracted parasitics only through a SPEF file.
proc load_extracted_parasitics {name} {
  global flow_dir platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $flow_dir/$name.spef
  if {[info exists ::timing_corners]} {
    foreach corner $::timing_corners {
      read_spef -corner $corner $flow_dir/$name.spef
    }
  } else {
    read_spef $flow_dir/$name.spef
  }
}

# AREA
# Taps count, fill and decap do not.
proc std_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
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
  $inst setPlacementStatus FIRM
}

proc microns {dbu_value} {
  expr {double($dbu_value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}
