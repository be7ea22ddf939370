# RVT TWINS
# An LVT cell and its RVT twin differ only in the implant, so the swap needs no new wires. The twin is
# checked against the LEF anyway, pin by pin, before it is used.
proc rvt_twin {master} {
  global rvt_twins
  set name [$master getName]
  if {[info exists rvt_twins($name)]} {
    return $rvt_twins($name)
  }
  set rvt_twins($name) ""
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} twin_name]} {
    return ""
  }
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return ""
  }
  foreach mterm [$master getMTerms] {
    set twin_mterm [$twin findMTerm [$mterm getName]]
    if {$twin_mterm eq "NULL" || [pin_shape $mterm] ne [pin_shape $twin_mterm]} {
      return ""
    }
  }
  set rvt_twins($name) $twin
}

proc pin_shape {mterm} {
  set box [$mterm getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Cells of the clock network keep their flavour, because the tree was balanced with them.
proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc setup_slack {inst} {
  set slack 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack ne "" && $pin_slack < $slack} {
      set slack $pin_slack
    }
  }
  return $slack
}

proc rvt_share {} {
  lassign [count_threshold_flavours] rvt lvt other
  expr {double($rvt) / max($rvt + $lvt + $other, 1)}
}

# SWAP BY SLACK
# LVT cells go to RVT, those with the most setup slack first, in rounds, until the RVT share reaches
# share_min or no cell has room. A swapped cell whose slack then falls below slack_floor goes back
# and is not tried again. Returns the number of cells that stay swapped.
proc swap_to_rvt {share_min slack_floor round_size} {
  set tried {}
  set kept 0
  while {[rvt_share] < $share_min} {
    lassign [count_threshold_flavours] rvt lvt other
    set needed [expr {int(ceil($share_min * ($rvt + $lvt + $other))) - $rvt}]

    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {[dict exists $tried [$inst getName]]} continue
      if {[rvt_twin $master] eq "" || [on_clock_net $inst]} continue
      set slack [setup_slack $inst]
      if {$slack <= $slack_floor} continue
      lappend candidates [list $slack $inst]
    }
    if {[llength $candidates] == 0} {
      puts "vt: no LVT cell has room left"
      break
    }

    set batch [lrange [lsort -real -decreasing -index 0 $candidates] 0 [expr {min($needed, $round_size) - 1}]]
    foreach entry $batch {
      set inst [lindex $entry 1]
      dict set tried [$inst getName] [$inst getMaster]
      replace_cell [$inst getName] [[rvt_twin [$inst getMaster]] getName]
    }
    set reverted 0
    foreach entry $batch {
      set inst [lindex $entry 1]
      if {[setup_slack $inst] < $slack_floor} {
        replace_cell [$inst getName] [[dict get $tried [$inst getName]] getName]
        incr reverted
      }
    }
    incr kept [expr {[llength $batch] - $reverted}]
    puts [format "vt: %d swapped, %d taken back, RVT share %.1f%%, setup WNS %.1f ps" \
      [llength $batch] $reverted [expr {100 * [rvt_share]}] [worst_slack -max]]
  }
  return $kept
}
