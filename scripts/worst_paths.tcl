source build/tech/tech.tcl
source flow/lib/common.tcl

# One corner and one mode a session, on the sign-off run's parasitics of that corner.
set corner $env(CORNER)
set mode $env(MODE)
set layout $env(LAYOUT)
set spef $env(SPEF)
set report_file $env(REPORT)
foreach file [list $layout $spef constraints/arlb_$mode.sdc] {
  if {![file exists $file]} {
    puts "worst_paths: FAIL no $file"
    exit 1
  }
}

read_libraries $corner
read_db $layout
set ::clock_tree_built 1
read_sdc constraints/arlb_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# GROUPS
set macros [get_cells -filter "is_memory"]
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input && !is_clock"]
set core_flops [all_registers -edge_triggered -clock clk_core -cells]
set link_flops [all_registers -edge_triggered -clock clk_link -cells]
set flops_only {}
foreach cell [concat $core_flops $link_flops] {
  if {![get_property $cell is_memory]} { lappend flops_only $cell }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact {clk_core clk_link} [get_name $port]] < 0} { lappend data_inputs $port }
}

proc core_only {cells} {
  set kept {}
  foreach cell $cells {
    if {![get_property $cell is_memory]} { lappend kept $cell }
  }
  return $kept
}

set groups [list \
  "clk_core to clk_core, flop to flop" [list -from [core_only $core_flops] -to [core_only $core_flops]] \
  "clk_link to clk_link" [list -from [core_only $link_flops] -to [core_only $link_flops]] \
  "clk_link to clk_core crossings" [list -from $link_flops -to $core_flops] \
  "clk_core to clk_link crossings" [list -from $core_flops -to $link_flops] \
  "inputs to registers" [list -from $data_inputs] \
  "registers to outputs" [list -to [all_outputs]] \
  "from a macro output" [list -through $macro_outputs] \
  "into a macro input" [list -to $macro_inputs] \
]

# REPORT
set report [open $report_file w]
puts $report "worst paths, mode $mode, corner $corner, layout $layout, parasitics $spef"
foreach side {max min} {
  puts $report ""
  puts $report [expr {$side eq "max" ? "SETUP" : "HOLD"}]
  foreach {name arguments} $groups {
    set paths [find_timing_paths -path_delay $side {*}$arguments -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      puts $report [format "  %-34s no path" $name]
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts $report [format "  %-34s %8.1f ps  %s -> %s" $name $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $report

# Full worst paths of each group follow in the log.
foreach side {max min} {
  foreach {name arguments} $groups {
    puts "PATH GROUP: $name ($side)"
    report_checks -path_delay $side {*}$arguments -group_path_count 1 -fields {slew cap fanout} -digits 1
  }
}
