source build/tech/tech.tcl
source flow/lib/common.tcl

# The Interface leaves a link transfer at a clk_link edge less than this after rst_link_n falls outside its
# rules. From such an edge on, no write-side flop may see a push and both link readies must be low.
set window 450.0
if {[info exists env(WINDOW_PS)]} { set window $env(WINDOW_PS) }
set sdc constraints/arlb_func.sdc
set corner SS

set report_file build/checks/reset_window.txt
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
  say "reset_window: FAIL $text"
  exit 1
}

# LAYOUT
set layout build/flow/arlb/6_final.odb
if {[info exists env(LAYOUT)]} { set layout $env(LAYOUT) }
set spef [file rootname $layout].spef
if {[info exists env(SPEF)]} { set spef $env(SPEF) }
foreach file [list $layout $spef $sdc] {
  if {![file exists $file]} { fail_now "no $file" }
}

read_libraries $corner
read_db $layout
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef
say "reset_window: $layout, $corner, SPEF $spef, window [format %.1f $window] ps after rst_link_n falls"

# Each path is timed from the pin's own arrival, so the input delay and the clock arrival it counts
# from drop out. A bound of its own on each group gives the endpoint's setup as the bound less the
# required time.
set pin [get_ports rst_link_n]
set bound 100000.0

proc worst_path {ends what with_setup} {
  set paths [find_timing_paths -from $::pin -to $ends -path_delay max -group_path_count 1000 \
    -endpoint_path_count 1]
  if {[llength $paths] == 0} { fail_now "no path from rst_link_n to $what" }
  set worst -1.0
  set worst_end ""
  foreach path $paths {
    set points [get_property $path points]
    set launch [get_property [lindex $points 0] arrival]
    set arrival [get_property $path arrival]
    set required [get_property $path required]
    foreach value [list $launch $arrival $required] {
      if {![string is double -strict $value]} { fail_now "unreadable time '$value' on a path to $what" }
    }
    set taken [expr {$arrival - $launch}]
    if {$with_setup} {
      set taken [expr {$taken + $::bound - $required}]
    }
    if {$taken > $worst} {
      set worst $taken
      set worst_end [get_full_name [get_property $path endpoint]]
    }
  }
  return [list $worst $worst_end [llength $paths]]
}

# PUSH GATE
# The pin closes the pushes through a gate. Setup is counted, clock insertion is not.
set push_flops [get_cells {u_link_rx.u_*_fifo.wr_gray* u_link_rx.lnk_*_ready*}]
set push_ends {}
foreach flop $push_flops {
  set data [get_pins -of_objects $flop -filter "lib_pin_name == D"]
  if {[llength $data] == 1} { lappend push_ends $data }
}
if {[llength $push_ends] != 10} { fail_now "[llength $push_ends] D pins of Gray write pointers and ready flops, 10 expected" }
set_max_delay -ignore_clock_latency $bound -from $pin -to $push_ends
lassign [worst_path $push_ends "the write-side D pins" 1] push_worst push_end push_count

# READY CLEAR
# The pin clears the ready flops through a gate and their clear arc, which sign-off does not trace. The
# synchronizers' own clear arcs are cut, because their output reaches the ready flops only after the pin.
set sta_preset_clear_arcs_enabled 1
set_disable_timing [get_cells {u_link_rx.u_port_reset_link.* u_link_rx.u_core_reset_link.*}]
set ready_ports [get_ports {lnk_cong_ready lnk_ack_ready}]
set_max_delay -ignore_clock_latency $bound -from $pin -to $ready_ports
lassign [worst_path $ready_ports "the ready ports" 0] ready_worst ready_end ready_count

# RESULT
say [format "  %-34s %6s %9s  %s" path ends "time(ps)" "latest end"]
say [format "  %-34s %6d %9.1f  %s" "rst_link_n to push D, with setup" $push_count $push_worst $push_end]
say [format "  %-34s %6d %9.1f  %s" "rst_link_n to ready pins" $ready_count $ready_worst $ready_end]
set failed 0
foreach {name value} [list "the pushes close" $push_worst "the readies fall" $ready_worst] {
  if {$value > $window} {
    say [format "reset_window: FAIL %s %.1f ps after rst_link_n falls, over %.1f ps" $name $value $window]
    set failed 1
  }
}
if {$failed} { exit 1 }
say "reset_window: PASS"
