source build/tech/tech.tcl
source flow/lib/common.tcl

set max_insertion 380.0
set max_skew 60.0
set clocks {clk_core clk_link}
set macro_clock_pins {clk rclk wclk}
set sdc constraints/arlb_func.sdc

# Lines go to the log and to the report file, which make shows.
set report_file build/checks/clock_report.txt
if {[info exists env(REPORT)]} { set report_file $env(REPORT) }
file mkdir [file dirname $report_file]
close [open $report_file w]

proc say {text} {
  puts $text
  set report [open $::report_file a]
  puts $report $text
  close $report
}

proc fail_now {text} {
  say "clock_report: FAIL $text"
  exit 1
}

proc late_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} { fail_now "no clock arrival at [get_full_name $pin]" }
  return $arrival
}

# LAYOUT
if {[info exists env(LAYOUT)]} {
  set layout $env(LAYOUT)
} else {
  set layout ""
  foreach stage {6_final 5_route 4_cts} {
    if {[file exists build/flow/arlb/$stage.odb]} {
      set layout build/flow/arlb/$stage.odb
      break
    }
  }
}
if {$layout eq ""} {
  fail_now "no clocked layout (set LAYOUT to a 4_cts or later database or DEF)"
}
if {![file exists $layout]} {
  fail_now "no layout $layout"
}

# The limits hold at SS. Another corner (CORNER=FF) is reported for the chip's tree and judged alike.
set corner SS
if {[info exists env(CORNER)]} { set corner $env(CORNER) }

# RELEASE 1.1 ARRIVALS
# The chip's tree is balanced to release 1.1, so the mean arrival at the port registers, and the sign-off
# mean that the port budgets count from, stay within max_shift of it at SS and FF.
set max_shift 10.0

# Port registers, measured by this script on the release 1.1 layout
set port_reference(SS,clk_core) 234.3
set port_reference(SS,clk_link) 122.4
set port_reference(FF,clk_core) 138.7
set port_reference(FF,clk_link) 69.0

# Sign-off's figures from the release 1.1 integration notes. Sign-off extracts the layout afresh, and its
# extraction puts clk_core about 1.5 ps later than the flow's SPEF does at both corners (228.7 against
# 227.2 ps at SS on the 1.1 layout), so the budgets line starts about 1.5 ps low.
set budget_reference(SS,clk_core) 228.7
set budget_reference(SS,clk_link) 118.1
set budget_reference(FF,clk_core) 137.4
set budget_reference(FF,clk_link) 67.1

foreach clock $clocks {
  if {![info exists port_reference($corner,$clock)] || ![info exists budget_reference($corner,$clock)]} {
    fail_now "no release 1.1 arrival of $clock at corner $corner"
  }
}

# ARRIVAL_REFERENCE="clk_core 250.0" replaces the port register reference of a clock at this corner.
if {[info exists env(ARRIVAL_REFERENCE)]} {
  foreach {clock value} $env(ARRIVAL_REFERENCE) {
    if {$clock ni $clocks || ![string is double -strict $value]} {
      fail_now "ARRIVAL_REFERENCE takes clock and picosecond pairs, not '$env(ARRIVAL_REFERENCE)'"
    }
    set port_reference($corner,$clock) $value
  }
}

read_libraries $corner
if {[file extension $layout] eq ".def"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  if {[catch {read_def $layout} message]} { fail_now "$layout: $message" }
} elseif {[catch {read_db $layout} message]} {
  fail_now "$layout: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} { fail_now "$layout holds no design" }

# TIMING
set ::clock_tree_built 1
setup_timing $sdc
set_propagated_clock [all_clocks]

# PARASITICS
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef [file rootname $layout].spef
if {[info exists env(SPEF)]} {
  set spef $env(SPEF)
}
if {[file exists $spef]} {
  if {[catch {read_spef $spef} message]} { fail_now "$spef: $message" }
  set parasitics "SPEF $spef"
} elseif {[info exists env(SPEF)]} {
  fail_now "no SPEF $spef"
} elseif {$routed} {
  # The timer takes extracted parasitics only through a SPEF file.
  set spef build/checks/[file rootname [file tail $layout]].spef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set parasitics "extracted from the routed wires into $spef"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# BUDGET REFERENCE
# The port budgets count from the sign-off helper's mean, which the SDC sources. It takes the SDC's derates,
# so it is read before they are set to 1.0.
foreach clock $clocks {
  if {[catch {mean_clock_arrival $clock $corner} mean] || ![string is double -strict $mean] || $mean <= 0} {
    fail_now "no mean arrival of $clock from the sign-off helper ($mean)"
  }
  set budget_mean($clock) $mean
}

# The tree is measured without the OCV derates, which belong to the timing sign-off.
foreach early_late {-early -late} {
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate $early_late $kind 1.0
  }
  set_timing_derate $early_late -cell_delay 1.0 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
}

# CLOCK TREE
# A clock port that still drives its sinks directly has no tree.
foreach clock $clocks {
  set net [[$block findBTerm $clock] getNet]
  set fanout [llength [$net getITerms]]
  if {$fanout > 8} { fail_now "no tree below $clock, whose port drives $fanout pins" }
}

set falling [all_registers -fall_clock [all_clocks] -edge_triggered]
if {[llength $falling] > 0} {
  fail_now "[llength $falling] registers on a falling edge, such as [get_full_name [lindex $falling 0]], are not measured"
}

# SINKS
# Every sink is taken at the late arrival of its rising edge.
set macros [get_cells -filter "is_memory"]
set macro_count [llength [find_macros *]]
if {[llength $macros] != $macro_count} {
  fail_now "[llength $macros] macros have a timing view, $macro_count are placed"
}
set macro_pins {}
foreach cell $macros {
  foreach name $macro_clock_pins {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {[llength $pin]} { lappend macro_pins [get_full_name $pin] }
  }
}

set owner [dict create]
foreach clock $clocks {
  foreach group {flops macros} { set arrivals($clock,$group) {} }
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_memory]} continue
    set name [get_full_name $pin]
    if {[dict exists $owner $name]} {
      fail_now "$name is reached by [dict get $owner $name] and $clock"
    }
    dict set owner $name $clock
    lappend arrivals($clock,flops) [list [late_arrival $pin] $name]
  }
}

# A write clock pin has check arcs only, so macros are found by their pins rather than as registers.
foreach name $macro_pins {
  set pin [get_pins $name]
  set reaching [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {[llength $reaching] != 1 || [lindex $reaching 0] ni $clocks} {
    fail_now "macro clock pin $name is reached by [llength $reaching] clocks ($reaching)"
  }
  lappend arrivals([lindex $reaching 0],macros) [list [late_arrival $pin] $name]
}

# PORT REGISTERS
# A port register is a flop that captures a data input or launches a data output, through the port
# buffer and any logic before it. Clock, reset and scan ports are left out, and so are the clock gates and
# macros that an input reaches.
set flop_pins [dict create]
foreach clock $clocks {
  foreach entry $arrivals($clock,flops) {
    lassign $entry arrival name
    dict set flop_pins [get_full_name [[get_pins $name] instance]] [list $clock $arrival $name]
  }
}

set data_inputs {}
foreach port [all_inputs] {
  if {![regexp {^(clk_|rst_|scan_)} [get_full_name $port]]} { lappend data_inputs $port }
}
set data_outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} { lappend data_outputs $port }
}
if {[llength $data_inputs] == 0 || [llength $data_outputs] == 0} {
  fail_now "[llength $data_inputs] data inputs and [llength $data_outputs] data outputs found"
}

set port_flops [dict create]
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
               [get_fanin -to $data_outputs -startpoints_only -flat]] {
  set instance [get_full_name [$pin instance]]
  if {[dict exists $flop_pins $instance]} {
    dict set port_flops $instance [dict get $flop_pins $instance]
  }
}
foreach clock $clocks { set arrivals($clock,ports) {} }
dict for {instance entry} $port_flops {
  lassign $entry clock arrival name
  lappend arrivals($clock,ports) [list $arrival $name]
}

# REPORT
say "clock_report: $layout, $corner, propagated clocks, $parasitics"
say [format "  %-9s %-7s %6s %8s %8s %8s %8s" clock group sinks min max mean skew]
set failures {}
foreach clock $clocks {
  foreach group {flops macros all} {
    if {$group eq "all"} {
      set list [concat $arrivals($clock,flops) $arrivals($clock,macros)]
    } else {
      set list $arrivals($clock,$group)
    }
    if {[llength $list] == 0} {
      if {$group eq "flops"} { lappend failures "$clock reaches no flop" }
      continue
    }
    set sorted [lsort -real -index 0 $list]
    lassign [lindex $sorted 0] low low_pin
    lassign [lindex $sorted end] high high_pin
    set sum 0.0
    foreach entry $list { set sum [expr {$sum + [lindex $entry 0]}] }
    set skew [expr {$high - $low}]
    say [format "  %-9s %-7s %6d %8.1f %8.1f %8.1f %8.1f" $clock $group [llength $list] $low $high \
      [expr {$sum / [llength $list]}] $skew]
    if {$group ne "all"} {
      say "      earliest $low_pin"
      say "      latest   $high_pin"
    }
    if {$high > $max_insertion} {
      lappend failures [format "%s %s insertion %.1f ps over %.0f ps at %s" $clock $group $high $max_insertion $high_pin]
    }
    if {$skew > $max_skew} {
      lappend failures [format "%s %s skew %.1f ps over %.0f ps (%s to %s)" $clock $group $skew $max_skew \
        $low_pin $high_pin]
    }
  }
}
say "  limits: insertion $max_insertion ps, skew $max_skew ps, for flops, macros and both together"

# Mean arrival against release 1.1
say ""
say "  mean arrival against release 1.1 at $corner"
say "  ports: late arrival at the port registers"
say "  budgets: the sign-off mean with the SDC's derates, which the port budgets count from"
say [format "  %-9s %-7s %6s %8s %8s %8s  %s" clock group sinks mean 1.1 change result]
foreach clock $clocks {
  set count [llength $arrivals($clock,ports)]
  set rows {}
  if {$count == 0} {
    say [format "  %-9s %-7s %6d %8s %8.1f %8s  %s" $clock ports 0 - $port_reference($corner,$clock) - FAIL]
    lappend failures "$clock reaches no port register"
  } else {
    set sum 0.0
    foreach entry $arrivals($clock,ports) { set sum [expr {$sum + [lindex $entry 0]}] }
    lappend rows [list ports $count [expr {$sum / $count}] $port_reference($corner,$clock) "port registers"]
  }
  lappend rows [list budgets - $budget_mean($clock) $budget_reference($corner,$clock) "budget reference"]
  foreach row $rows {
    lassign $row group sinks mean reference label
    set change [expr {$mean - $reference}]
    set result PASS
    if {abs($change) > $max_shift} {
      set result FAIL
      lappend failures [format "%s %s mean %.1f ps is %+.1f ps from %.1f ps of release 1.1, over %.0f ps" \
        $clock $label $mean $change $reference $max_shift]
    }
    say [format "  %-9s %-7s %6s %8.1f %8.1f %+8.1f  %s" $clock $group $sinks $mean $reference $change $result]
  }
}
say "  limit: $max_shift ps from release 1.1"

foreach failure $failures {
  say "clock_report: FAIL $failure"
}
if {[llength $failures] > 0} { exit 1 }
say "clock_report: PASS"
