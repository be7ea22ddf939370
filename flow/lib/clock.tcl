# MACRO CLOCK PINS
# The tree builder would give the SRAMs a branch of their own, clocked well before the registers.
# Their clock pins leave the root net for the tree build. Afterwards each gets a buffer of its own,
# beside the nearest register leaf buffer and fed from the same net, so that it is clocked with
# those registers. Pins behind a clock gate stay, since the gate is a sink of the tree like a register.
proc detach_macro_clocks {pin_names} {
  set detached {}
  foreach inst [find_macros *] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni $pin_names} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [driven_by_gate $net]} continue
      $iterm disconnect
      lappend detached [list $iterm [$net getName]]
    }
  }
  puts "clock: [llength $detached] macro clock pins detached"
  return $detached
}

proc driven_by_gate {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc attach_macro_clocks {detached} {
  set leaves [register_leaf_nets]
  foreach entry $detached {
    lassign $entry iterm root_name
    lassign [iterm_center $iterm] x y
    set best ""
    set best_distance 0
    foreach {net leaf_x leaf_y} $leaves {
      if {[[tree_root $net] getName] ne $root_name} continue
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "clock: no register leaf for [[$iterm getInst] getName]"
    }
    set leaf_buffer [leaf_driver $best]
    set parent [[$leaf_buffer findITerm A] getNet]
    set block [ord::get_db_block]
    set index [incr ::macro_clock_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::macro_clock_buffer] "clkbuf_macro_$index"]
    set net [odb::dbNet_create $block "clknet_macro_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation {*}[beside_pin $iterm]
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s gets a buffer beside %s, %.1f um away" [[$iterm getInst] getName] \
      [$leaf_buffer getName] [microns $best_distance]]
  }
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
}

# A point just outside the macro halo, level with the pin. detailed_placement legalizes it.
proc beside_pin {iterm} {
  set box [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set gap [expr {round(($::macro_halo + 0.5) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
    set x [expr {[$box xMin] - $gap}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }
  list $x [$pin yMin]
}

# Nets of the tree whose loads are register clock pins, with their driver's place.
proc register_leaf_nets {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[string match {SDF*} [[[$iterm getInst] getMaster] getName]] ||
                [string match {DFF*} [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$driver eq "" || $registers == 0} continue
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [iterm_center $driver] x y
    lappend leaves $net $x $y
  }
  return $leaves
}

# The net at the top of the buffers above a tree net.
proc tree_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc iterm_center {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ROOT DELAY
# Buffers between a clock port and its tree, one at a time, while the mean arrival at the registers is
# more than half a buffer's delay before the aim (the first buffer: more than the tolerance). A tree that
# is already late is left as it is.
proc align_clock_arrival {clock aim tolerance corner buffer} {
  set block [ord::get_db_block]
  set added 0
  set step [expr {2.0 * $tolerance}]
  while 1 {
    estimate_parasitics -placement
    set mean [mean_clock_arrival $clock $corner]
    if {$added > 0} {
      set step [expr {$mean - $last}]
    }
    if {$aim - $mean <= $step / 2} break
    if {$added >= 8} {
      error [format "clock: %s still %.1f ps before its aim after %d root buffers" $clock [expr {$aim - $mean}] $added]
    }
    set port_net [[$block findBTerm $clock] getNet]
    set index [incr added]
    insert_buffer -net [$port_net getName] -buffer_cell $buffer -buffer_name clkdelay_${clock}_$index \
      -net_name clkdelay_${clock}_$index
    set last $mean
  }
  puts [format "clock: %s mean arrival %.1f ps at %s after %d root buffers, aim %.1f ps" $clock $mean \
    $corner $added $aim]
  return $added
}
