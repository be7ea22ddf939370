# SCAN SWAP
# scan_replace fails on ASAP7, so each DFFHQN is rebuilt as the SDFH of the same size and flavour.
# SDFH stores the same value on QN while SE is low.
proc swap_scan_flops {excluded} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_([RL])$} $master_name -> size flavour]} continue
    set name [$inst getName]
    if {[matches_any $name $excluded]} {
      incr kept
      continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_${flavour}]
    set connections {}
    foreach pin {D CLK QN} {
      lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped, $kept left plain"
  return $swapped
}

# Inferred clock gates come with SE tied low. Their registers shift only if SE follows scan_en.
proc connect_gate_test_enables {} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set joined 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_pin [$inst findITerm SE]
    if {[$test_pin getNet] eq $scan_enable} continue
    $test_pin disconnect
    $test_pin connect $scan_enable
    incr joined
  }
  puts "scan: $joined clock gates joined to scan_en"
}

# STITCHING
# Chains are cut from the placed flops of one clock: flops are sorted into vertical bands of equal count,
# and each band is walked bottom to top.
proc stitch_scan_chains {clock first_chain chain_count} {
  set block [ord::get_db_block]
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set from [expr {$chain * $total / $chain_count}]
    set to [expr {($chain + 1) * $total / $chain_count - 1}]
    set band [lsort -integer -index 1 [lrange $flops $from $to]]
    set port [expr {$first_chain + $chain}]
    set previous [port_net $block "scan_in\[$port\]"]
    foreach entry $band {
      set inst [lindex $entry 2]
      [$inst findITerm SI] connect $previous
      set previous [output_net $block $inst QN]
    }
    connect_output_port $block "scan_out\[$port\]" $previous
    puts "scan: chain $port on $clock holds [llength $band] flops"
  }
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties scan_out low, and the port buffer drives the port from the tie cell. The chain's last flop
# takes the buffer's input, so the port keeps its buffer, and the tie cell goes.
proc connect_output_port {block name net} {
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  set buffer NULL
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
      }
    }
  }
  if {$buffer eq "NULL"} {
    error "scan: $name has no port buffer"
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { set input $iterm }
  }
  set tie_net [$input getNet]
  $input disconnect
  $input connect $net
  if {$tie_net eq "NULL" || [llength [$tie_net getBTerms]] > 0} return
  set loads 0
  set drivers {}
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} return
  odb::dbNet_destroy $tie_net
  foreach inst $drivers {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}

# COUNT
proc count_scan_flops {} {
  set scan 0
  set plain 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} { incr scan }
    if {[string match DFFHQN* $master_name]} { incr plain }
  }
  list $scan $plain
}
