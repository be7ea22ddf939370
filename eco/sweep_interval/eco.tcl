source flow/arlb/setup.tcl

set flow_dir $::env(ECO_DIR)
set report_dir $flow_dir/reports
set base_dir $::env(BASE_DIR)
file mkdir $flow_dir $report_dir
set reset_bits {2 3}
set revision_bits {0}
set spare_pattern spare_*      ;# instance names of the spare cells
set spare_distance_max 20.0    ;# um from the register, Manhattan

read_corners {SS FF}
read_db $base_dir/6_final.odb
set ::clock_tree_built 1
setup_timing $sdc
set_propagated_clock [all_clocks]
read_spef -corner SS $base_dir/6_final.spef
read_spef -corner FF $base_dir/6_final.spef
set block [ord::get_db_block]

# QUERIES ON THE 1.3 DATABASE
proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

# Names are compared by prefix without escapes, since the register names carry the synthesis suffix.
proc find_one_inst {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [plain_name $inst]] == 0} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] instances begin with $prefix"
  }
  lindex $found 0
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc pin_name {iterm} {
  return "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

# Follows a net back through buffers and inverters to the core reset synchronizer. Returns the number of
# inversions, or -1 where the net does not come from it.
proc reset_parity {net} {
  set inversions 0
  for {set step 0} {$step < 20} {incr step} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return -1 }
    set inst [$driver getInst]
    if {[string first u_core_reset.rst_sync_n [plain_name $inst]] == 0} {
      return $inversions
    }
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      return -1
    }
    set net [[$inst findITerm A] getNet]
  }
  return -1
}

# A free spare matches the name pattern, has every input on a tie cell's net and its output open.
proc is_free_spare {inst} {
  if {![string match $::spare_pattern [plain_name $inst]]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} { return 0 }
      continue
    }
    if {$net eq "NULL"} { return 0 }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} { return 0 }
  }
  return 1
}

set used_spares {}
proc nearest_spare {master_pattern target} {
  global used_spares
  set best {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $master_pattern [[$inst getMaster] getName]]} continue
    if {[lsearch -exact $used_spares $inst] >= 0 || ![is_free_spare $inst]} continue
    set d [distance $inst $target]
    if {$best eq {} || $d < [lindex $best 0]} { set best [list $d $inst] }
  }
  if {$best eq {}} {
    error "eco: no free spare $master_pattern named $::spare_pattern left"
  }
  lassign $best d inst
  if {[microns $d] > $::spare_distance_max} {
    error "eco: the nearest free $master_pattern for [plain_name $target] is [plain_name $inst],\
      [microns $d] um away, more than $::spare_distance_max um"
  }
  lappend used_spares $inst
  $inst setDoNotTouch 0
  puts "eco: spare [plain_name $inst] for [plain_name $target], [microns $d] um away"
  return $inst
}

# RESET VALUE REGISTERS
# Each bit's D is rst_n AND the next value, a gate shared with other registers. The register takes an OR of
# that gate and the inverted reset instead, so that it loads 1 in reset.
set flops {}
foreach bit $reset_bits {
  set flop [find_one_inst "u_config.sweep_interval\[$bit\]"]
  set data_net [[$flop findITerm D] getNet]
  set gate [driver_of $data_net]
  if {$gate eq "NULL" || ![string match AND2* [[[$gate getInst] getMaster] getName]]} {
    error "eco: [pin_name [$flop findITerm D]] is not driven by an AND2"
  }
  set reset_net {}
  foreach pin {A B} {
    set net [[[$gate getInst] findITerm $pin] getNet]
    set parity [reset_parity $net]
    if {$parity >= 0 && $parity % 2 == 1} { set reset_net $net }
  }
  if {$reset_net eq {}} {
    error "eco: no input of [plain_name [$gate getInst]] carries rst_n"
  }
  dict set flops $bit [list $flop $data_net $reset_net]
  puts "eco: bit $bit [plain_name $flop] D [$data_net getName] reset [$reset_net getName]"
}

# REVISION TIE PAIRS
set revision {}
foreach bit $revision_bits {
  set high [find_one_inst "u_config.u_metal_revision.g_bit\[$bit\].u_high"]
  set low [find_one_inst "u_config.u_metal_revision.g_bit\[$bit\].u_low"]
  set high_net [[$high findITerm H] getNet]
  set low_net [[$low findITerm L] getNet]
  if {[llength [loads_of $high_net]] != 0 || [llength [loads_of $low_net]] == 0} {
    error "eco: revision bit $bit is not on its low net"
  }
  dict set revision $bit [list $high_net $low_net]
}

# SLACK BEFORE THE CHANGE
proc report_touched {label nets} {
  foreach net $nets {
    set name [$net getName]
    set sta_net [get_nets -quiet $name]
    if {$sta_net eq ""} {
      puts "eco: $label $name not found by the timer"
      continue
    }
    set setup [report_slack_through $sta_net max]
    set hold [report_slack_through $sta_net min]
    puts "eco: $label $name setup $setup ps hold $hold ps"
  }
}

proc report_slack_through {net delay} {
  set paths [find_timing_paths -through $net -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} { return "none" }
  format %.1f [get_property [lindex $paths 0] slack]
}

set timed_nets {}
dict for {bit entry} $flops {
  lassign $entry flop data_net reset_net
  lappend timed_nets $data_net $reset_net [[$flop findITerm QN] getNet]
}
set timed_nets [lsort -unique $timed_nets]
report_touched before $timed_nets

# NETLIST EDITS
# The base marks spares, tie nets and revision pairs dont_touch, which odb enforces on every pin change.
# The mark is cleared on the cells and nets that are edited here. DEF does not carry it, so the ECO's
# later stages do not see it either way.
set changes {}
proc record {net change iterm} {
  global changes
  lappend changes [list [$net getName] $change [$iterm getInst] [[$iterm getMTerm] getName]]
}

proc cut_tie {inst pin} {
  set iterm [$inst findITerm $pin]
  [$iterm getNet] setDoNotTouch 0
  record [$iterm getNet] lost $iterm
  $iterm disconnect
  return $iterm
}

proc join_net {net iterm change} {
  $iterm connect $net
  record $net $change $iterm
}

set first [lindex [dict get $flops [lindex $reset_bits 0]] 0]
set inverter [nearest_spare INVx*_ASAP7_75t_R $first]
set reset_net [lindex [dict get $flops [lindex $reset_bits 0]] 2]
set in_reset [odb::dbNet_create $block eco_si_in_reset]
join_net $reset_net [cut_tie $inverter A] gained
join_net $in_reset [$inverter findITerm Y] new

dict for {bit entry} $flops {
  lassign $entry flop data_net
  set gate [nearest_spare OR2x*_ASAP7_75t_R $flop]
  set d_pin [$flop findITerm D]
  record $data_net lost $d_pin
  $d_pin disconnect
  join_net $data_net [cut_tie $gate A] gained
  join_net $in_reset [cut_tie $gate B] new
  set out [odb::dbNet_create $block eco_si_reset_value_$bit]
  join_net $out [$gate findITerm Y] new
  join_net $out $d_pin new
}

dict for {bit nets} $revision {
  lassign $nets high_net low_net
  $high_net setDoNotTouch 0
  $low_net setDoNotTouch 0
  foreach iterm [loads_of $low_net] {
    record $low_net lost $iterm
    $iterm disconnect
    join_net $high_net $iterm gained
  }
}

set file [open $report_dir/eco_changes.tsv w]
foreach change $changes {
  lassign $change net kind inst pin
  puts $file "$net\t$kind\t[$inst getName]\t$pin"
}
close $file
write_def $flow_dir/eco_1_edit.def
puts "eco: [llength $changes] pin changes, [llength $used_spares] spares used"
