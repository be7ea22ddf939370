source flow/arlb/setup.tcl

set flow_dir $::env(ECO_DIR)
set report_dir $flow_dir/reports
file mkdir $flow_dir $report_dir
set prefix eco_pm_
set gate_flavour R
set mask_bits 6

read_corners {SS FF}
read_db build/flow/arlb/6_final.odb
set ::clock_tree_built 1
setup_timing $sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
read_spef -corner SS build/flow/arlb/6_final.spef
read_spef -corner FF build/flow/arlb/6_final.spef
set block [ord::get_db_block]
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts "eco: before the change, setup [format %.1f $setup_before] ps, hold [format %.1f $hold_before] ps"

# Fillers give way to the new cells. The global router records every change from here on, and each net
# whose pins change loses its wire before routing.
remove_fillers
set before [net_signatures]
set original_places {}
foreach inst [$block getInsts] {
  dict set original_places [$inst getName] [$inst getLocation]
}
set instances_before [llength [$block getInsts]]
global_route -start_incremental

# QUERIES ON THE 1.0 DATABASE
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: instance $name not found"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set net [[[find_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $inst_name/$pin is not connected"
  }
  return $net
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name not found"
  }
  return $net
}

# NETLIST EDITS
set new_cells {}
set cut_list {}

proc new_net {name} {
  global prefix
  set net [odb::dbNet_create [ord::get_db_block] $prefix$name]
  if {$net eq "NULL"} {
    error "eco: net $prefix$name exists"
  }
  return $net
}

# A gate of the fixed prefix, its output on a new net of its name and _out. A netlist reader refuses a
# cell and a net of one name.
proc gate {cell name inputs {output Y}} {
  global prefix gate_flavour new_cells
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$gate_flavour]
  if {$master eq "NULL"} {
    error "eco: no master $cell"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $prefix$name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set net [new_net ${name}_out]
  [$inst findITerm $output] connect $net
  lappend new_cells $inst
  return $net
}

# Cuts a register's D pin from its net and returns that net, which keeps its other loads.
proc cut_data_pin {inst_name reason} {
  global cut_list
  set iterm [[find_inst $inst_name] findITerm D]
  set net [$iterm getNet]
  $iterm disconnect
  lappend cut_list [list [$net getName] "$inst_name/D" $reason]
  return $net
}

proc drive_data_pin {inst_name net} {
  [[find_inst $inst_name] findITerm D] connect $net
}

# Moves a net's driver onto a new net and returns that net. The old net keeps its loads and is driven again.
proc cut_driver {net name reason} {
  global cut_list
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    error "eco: net [$net getName] has no driver"
  }
  set old [new_net $name]
  $driver disconnect
  $driver connect $old
  lappend cut_list [list [$net getName] "[[$driver getInst] getName]/[[$driver getMTerm] getName]" $reason]
  return $old
}

# Connects a new gate's output pin to an existing net.
proc drive_net {inst_name pin net} {
  global prefix
  set inst [find_inst $prefix$inst_name]
  set iterm [$inst findITerm $pin]
  set own [$iterm getNet]
  $iterm disconnect
  odb::dbNet_destroy $own
  $iterm connect $net
}

# HEAD OF THE INTAKE
# The head entry's registers hold the descriptor that issues. Their QN pins give the inverted bits.
proc head_bit_n {bit} {
  pin_net "u_intake.entry\[$bit\]\$_DFFE_PP_" QN
}

set zero_bits {23 22 21 20 19 18 17 16 15 14 13 12 11 10 9 8 5 4}
set one_bits {7 6}
set zero_nets {}
foreach bit $zero_bits {
  lappend zero_nets [head_bit_n $bit]
}
set low_a [gate AND5x1 address_low_a [list A [lindex $zero_nets 0] B [lindex $zero_nets 1] C [lindex $zero_nets 2] \
  D [lindex $zero_nets 3] E [lindex $zero_nets 4]]]
set low_b [gate AND5x1 address_low_b [list A [lindex $zero_nets 5] B [lindex $zero_nets 6] C [lindex $zero_nets 7] \
  D [lindex $zero_nets 8] E [lindex $zero_nets 9]]]
set low_c [gate AND4x1 address_low_c [list A [lindex $zero_nets 10] B [lindex $zero_nets 11] C [lindex $zero_nets 12] \
  D [lindex $zero_nets 13]]]
set low_d [gate AND4x1 address_low_d [list A [lindex $zero_nets 14] B [lindex $zero_nets 15] C [lindex $zero_nets 16] \
  D [lindex $zero_nets 17]]]
set ones [gate NOR2x1 address_ones [list A [head_bit_n 7] B [head_bit_n 6]]]
set address [gate AND5x1 address [list A $low_a B $low_b C $low_c D $low_d E $ones]]

# Kinds 1 (config write) and 2 (config read) from the kind bits [1:0].
set kind0_n [head_bit_n 0]
set kind1_n [head_bit_n 1]
set kind0 [gate INVx1 kind0 [list A $kind0_n]]
set kind1 [gate INVx1 kind1 [list A $kind1_n]]
set kind_write [gate AND2x2 kind_write [list A $kind0 B $kind1_n]]
set kind_read [gate AND2x2 kind_read [list A $kind1 B $kind0_n]]
set kind_config [gate XOR2x1 kind_config [list A $kind0_n B $kind1_n]]

set mask_read [gate AND2x2 mask_read [list A $address B $kind_read]]
set mask_config [gate AND2x2 mask_config [list A $address B $kind_config]]
set mask_config_n [gate NAND2x1 mask_config_n [list A $address B $kind_config]]

# The issue register loads the issue decision, gated by the synchronized reset.
set issue [pin_net "u_intake.recent_issue\[0\]\$_DFF_P_" D]
set mask_address_write [gate AND2x2 mask_address_write [list A $address B $kind_write]]
set write [gate AND2x2 write [list A $mask_address_write B $issue]]
set write_n [gate INVx1 write_n [list A $write]]

# MASK REGISTERS
# The names are those of the patched copy's synthesis. Each is a scan flop with a plain multiplexer and a
# synchronous clear, on an ungated clock leaf chosen after placement.
set registers {}
set file [open $::env(PATCHED_REGISTERS)]
foreach line [split [read $file] \n] {
  set fields [split $line \t]
  if {[regexp {^u_config\.path_mask\[(\d+)\]$} [lindex $fields 0] -> bit]} {
    dict set registers $bit [lindex $fields 2]
  }
}
close $file
if {[dict size $registers] != $mask_bits} {
  error "eco: the patched netlist has [dict size $registers] path mask registers, not $mask_bits"
}

# The synchronizer's QN is high in reset. The gate keeps its instance name reset, which the 1.1 layout has.
set in_reset [pin_net "u_core_reset.rst_sync_n\$_DFF_PN0_" QN]
set out_of_reset [gate INVx1 reset [list A $in_reset]]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$gate_flavour]
set mask_flops {}
for {set bit 0} {$bit < $mask_bits} {incr bit} {
  # The database keeps the brackets of register names escaped, as the netlist reader stored them. A name
  # stored plainly would not match the parasitics that sign-off writes for it.
  set name [string map {[ \\[ ] \\]} [dict get $registers $bit]]
  set flop [odb::dbInst_create $block $scan_master $name]
  if {$flop eq "NULL"} {
    error "eco: instance $name exists"
  }
  lappend new_cells $flop
  lappend mask_flops $flop
  set mask_n($bit) [new_net mask_n_$bit]
  [$flop findITerm QN] connect $mask_n($bit)
  set mask($bit) [gate INVx1 mask_$bit [list A $mask_n($bit)]]
  set data [gate INVx1 data_$bit [list A [head_bit_n [expr {32 + $bit}]]]]
  set next [gate AO22x1 next_$bit [list A1 $write A2 $data B1 $write_n B2 $mask($bit)]]
  set flop_data [gate AND2x2 flop_data_$bit [list A $next B $out_of_reset]]
  [$flop findITerm D] connect $flop_data
}

# LANES
# A route descriptor's candidate loses its valid bit where its path is masked. A config read keeps the
# stored bit, because s2_route is low for it. The sequence request needs a remaining candidate.
for {set lane 0} {$lane < 2} {incr lane} {
  set unit "g_lane\[$lane\].u_lane"
  set route_n [pin_net "$unit.s2_route\$_DFF_P_" QN]
  set valid {}
  for {set path 0} {$path < $mask_bits} {incr path} {
    set register "$unit.candidate\[$path\]\[15\]\$_DFF_P_"
    set old [cut_data_pin $register "lane $lane candidate $path valid"]
    set new [gate OA21x2 lane${lane}_valid_$path [list A1 $route_n A2 $mask_n($path) B $old]]
    drive_data_pin $register $new
    lappend valid $new
  }
  set any_low [gate OR3x1 lane${lane}_any_low [list A [lindex $valid 0] B [lindex $valid 1] C [lindex $valid 2]]]
  set any_high [gate OR3x1 lane${lane}_any_high [list A [lindex $valid 3] B [lindex $valid 4] C [lindex $valid 5]]]
  set register "$unit.req_valid\$_DFF_P_"
  set old [cut_data_pin $register "lane $lane sequence request"]
  drive_data_pin $register [gate OA21x2 lane${lane}_request [list A1 $any_low A2 $any_high B $old]]
}

# STATUS OF LANE 0
# A config write or read of 0x0000C leaves with status 2 or 3. The 1.0 decode gives it 5.
set unit "g_lane\[0\].u_lane"
set status2 [cut_data_pin "$unit.s1_status\[2\]\$_DFF_P_" "lane 0 status bit 2"]
set status1 [cut_data_pin "$unit.s1_status\[1\]\$_DFF_P_" "lane 0 status bit 1"]
set status0 [cut_data_pin "$unit.s1_status\[0\]\$_DFF_P_" "lane 0 status bit 0"]
drive_data_pin "$unit.s1_status\[2\]\$_DFF_P_" [gate AND2x2 status_2 [list A $status2 B $mask_config_n]]
drive_data_pin "$unit.s1_status\[1\]\$_DFF_P_" [gate OR2x2 status_1 [list A $status1 B $mask_config]]
drive_data_pin "$unit.s1_status\[0\]\$_DFF_P_" \
  [gate AO22x1 status_0 [list A1 $mask_config A2 $kind_read B1 $mask_config_n B2 $status0]]

# READ DATA
# In 1.0 a read of 0x0000C stores zero, so the mask bit is ORed into the stored read data.
set file [open $::env(CUTS)]
set located 0
foreach line [split [read $file] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  lassign $line bit net_name sense
  if {$sense ne "true"} {
    error "eco: read data bit $bit is inverted on $net_name, which this script does not handle"
  }
  set net [find_net $net_name]
  set old [cut_driver $net read_old_$bit "read data bit $bit"]
  gate AO21x1 read_$bit [list A1 $mask_read A2 $mask($bit) B $old]
  drive_net read_$bit Y $net
  incr located
}
close $file
if {$located != $mask_bits} {
  error "eco: $located read data nets located, not $mask_bits"
}

puts "eco: [llength $new_cells] cells added, [llength $cut_list] nets cut"
save_stage pm_1_edit

# PLACEMENT
# Each new cell starts at the centre of the cells it connects to, and the placer then legalizes the new
# cells alone, with the 1.0 cells locked.
set statuses {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0} continue
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] in {PLACED}} {
    $inst setPlacementStatus LOCKED
  }
}

proc neighbour_centre {inst placed} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![dict exists $placed $other_inst]} continue
      lassign [dict get $placed $other_inst] other_x other_y
      incr x $other_x
      incr y $other_y
      incr count
    }
  }
  if {$count == 0} { return {} }
  list [expr {$x / $count}] [expr {$y / $count}]
}

set placed {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0} {
    dict set placed $inst [$inst getLocation]
  }
}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_cells {
    set centre [neighbour_centre $inst $placed]
    if {$centre ne {}} {
      dict set placed $inst $centre
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $placed $inst]} {
    error "eco: [$inst getName] has no placed neighbour"
  }
  lassign [dict get $placed $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose

foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0} continue
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
  }
}

# CLOCK AND SCAN
# The clock pin goes to the leaf of the core tree that clocks the nearest ungated flop. Each new flop joins
# one of the six shortest core chains, after the chain flop nearest to it, so the core chains stay within
# one flop of each other.
proc nearest_core_leaf {flop} {
  lassign [$flop getLocation] x y
  set best {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || $inst eq $flop} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} continue
    set driver ""
    foreach iterm [$clock getITerms] {
      if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
    }
    if {![string match clkbuf_*_clk_core $driver]} continue
    lassign [$inst getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $clock]
    }
  }
  if {$best eq {}} {
    error "eco: no ungated core clock leaf for [$flop getName]"
  }
  lindex $best 1
}

# The chain is traced back from its scan_out port through the port buffer and hold buffers. Each element
# is a flop with the pin through which the chain leaves it.
proc trace_chain {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set next_pin NULL
  set flops {}
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} {
      if {[llength [$net getBTerms]] > 0} break
      error "eco: chain $index ends on an undriven net [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set flops [linsert $flops 0 [list $inst $next_pin]]
      set next_pin [$inst findITerm SI]
      set net [$next_pin getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set input NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set input $iterm }
      }
      if {$next_pin eq "NULL"} { set next_pin $input }
      set net [$input getNet]
    } else {
      error "eco: chain $index passes $master [$inst getName]"
    }
  }
  return $flops
}

set chain_lengths {}
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
  set chain_flops($chain) [trace_chain $chain]
  lappend chain_lengths [list $chain [llength $chain_flops($chain)]]
}
set shortest [lrange [lsort -integer -index 1 [lsort -integer -index 0 $chain_lengths]] 0 [expr {$mask_bits - 1}]]

set scan_enable [[$block findBTerm scan_en] getNet]
set scan_report {}
foreach flop $mask_flops entry $shortest {
  lassign $entry chain length
  [$flop findITerm CLK] connect [nearest_core_leaf $flop]

  # Nearest chain flop, and the pin that takes its scan data onwards
  lassign [$flop getLocation] x y
  set best {}
  set position 0
  foreach element $chain_flops($chain) {
    lassign $element inst onward
    lassign [$inst getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $inst $position]
    }
    incr position
  }
  lassign $best distance after index
  set onward [lindex $chain_flops($chain) $index 1]
  if {$onward eq "NULL"} {
    # The last flop: its scan data leaves through the port buffer.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} { set onward $iterm }
    }
  }
  set shift_net [$onward getNet]
  $onward disconnect
  $onward connect $mask_n([lsearch -exact $mask_flops $flop])
  [$flop findITerm SI] connect $shift_net
  [$flop findITerm SE] connect [[[lindex $chain_flops($chain) $index 0] findITerm SE] getNet]
  lappend scan_report [list [$flop getName] $chain [expr {$length + 1}] [$after getName] [expr {$index + 1}]]
}

set file [open $report_dir/pm_scan.txt w]
foreach entry $chain_lengths {
  lassign $entry chain length
  set added 0
  foreach report $scan_report {
    if {[lindex $report 1] == $chain} { set added 1 }
  }
  set total [expr {$length + $added}]
  puts $file "chain $chain length $total added $added polarity [expr {$total % 2 ? {inverted} : {true}}]"
}
foreach report $scan_report {
  lassign $report name chain length after position
  puts $file "flop $name chain $chain after $after position $position"
}
close $file

set file [open $report_dir/pm_cuts.txt w]
foreach cut $cut_list {
  lassign $cut net pin reason
  puts $file "$net\t$pin\t$reason"
}
close $file

set file [open $report_dir/pm_cells.txt w]
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $file "[$inst getName]\t[[$inst getMaster] getName]\t[microns $x]\t[microns $y]"
}
close $file
save_stage pm_2_place

# ROUTE
proc route_changes {before stage} {
  global report_dir
  set changed [changed_nets $before]
  foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set drc_report $report_dir/$stage.drc.rpt
  file delete $drc_report
  detailed_route -output_drc $drc_report -verbose 0
  if {![file exists $drc_report]} {
    error "eco: the router wrote no violation report"
  }
  return $changed
}

set rerouted [route_changes $before pm_3_route]
save_stage pm_3_route
load_extracted_parasitics pm_3_route
puts "eco: routed, [llength $rerouted] nets routed again, setup [format %.1f [worst_slack -max]] ps, \
  hold [format %.1f [worst_slack -min]] ps"

# REPAIR
# Before the change the block had no setup, hold, slew or load miss, so every miss now lies on a touched
# net, and the repair works on those alone.
set misses [timing_misses]
set repaired {}
if {[llength $misses] == 0} {
  puts "eco: no setup, hold, slew or load miss after routing"
} else {
  puts "eco: repairing [join $misses {, }]"
  set before_repair [net_signatures]
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement -verbose
  set repaired [route_changes $before_repair pm_4_repair]
  foreach net $repaired {
    if {[lsearch -exact $rerouted $net] < 0} { lappend rerouted $net }
  }
}
save_stage pm_4_repair
load_extracted_parasitics pm_4_repair

set drc_report $report_dir/[expr {[llength $misses] ? {pm_4_repair} : {pm_3_route}}].drc.rpt
set violations [count_report_markers $drc_report]
set unrouted [unrouted_nets]

# MOVED CELLS
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $original_places $name] && [dict get $original_places $name] ne [$inst getLocation]} {
    incr moved
  }
}
set added [expr {[llength [$block getInsts]] - $instances_before}]
report_stage pm_4_repair [list cells_added $added cells_moved $moved rerouted_nets [llength $rerouted] \
  router_violations $violations unrouted_nets [llength $unrouted] \
  setup_wns_ps_before [format %.1f $setup_before] hold_wns_ps_before [format %.1f $hold_before]]
