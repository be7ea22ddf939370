source build/tech/tech.tcl

set flow_dir $::env(ECO_DIR)
set report_dir $flow_dir/reports
set route_layers M2-M4

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $flow_dir/eco_2_pruned.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# CHANGED NETS
set gained {}
set lost {}
set file [open $report_dir/eco_changes.tsv]
foreach line [split [string trim [read $file]] \n] {
  lassign [split $line \t] name kind inst pin
  if {$kind eq "lost"} {
    lappend lost $name
  } else {
    dict lappend gained $name [[$block findInst $inst] findITerm $pin]
  }
}
close $file

set stubs {}
set file [open $report_dir/eco_pruned.tsv]
foreach line [split [string trim [read $file]] \n] {
  lassign [split $line \t] name kind place
  if {$kind eq "stub"} { dict lappend stubs $name $place }
}
close $file

proc open_layer {layer} {
  expr {[$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 4}
}

# A path's first point stands on the layer below its via, which draws nothing there.
proc open_wire {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set segment 0
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} { return 1 }
    switch $op {
      0 - 2 - 3 {
        set segment 0
      }
      1 {
        set segment 1
      }
      4 - 5 {
        if {$segment && ![open_layer [$decoder getLayer]]} { return 0 }
        set segment 1
      }
      8 {
        if {![open_layer [$decoder getLayer]]} { return 0 }
      }
      6 - 7 {
        set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        if {[[$via getTopLayer] getRoutingLevel] > 4} { return 0 }
      }
    }
  }
}

# HELD WIRES
# A net that lost pins keeps wire over them, which can shut the new pins in. Where all of its wire is on
# M2 to M4, it stays an ordinary net that the router may rework. Every other net that has wire becomes
# special, its wire copied shape by shape into special wire, so that the
# router neither moves nor completes it. The copies are ROUTED, because FIXED wires stall the detailed
# router.
proc hold_wire {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  set rule NULL
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    switch $op {
      0 - 1 - 2 - 3 {
        set previous {}
        if {$op == 0} { set rule NULL }
      }
      11 {
        set rule [$decoder getRule]
      }
      4 - 5 {
        set layer [$decoder getLayer]
        set width [expr {$rule eq "NULL" ? [$layer getWidth] : [$rule getWidth]}]
        if {$op == 5} {
          lassign [$decoder getPoint_ext] x y extension
        } else {
          lassign [$decoder getPoint] x y
          set extension [expr {$width / 2}]
        }
        if {$previous ne {}} {
          lassign $previous px py pextension
          set half [expr {$width / 2}]
          if {$py == $y} {
            odb::dbSBox_create $swire $layer [expr {min($px, $x) - ($px < $x ? $pextension : $extension)}] \
              [expr {$y - $half}] [expr {max($px, $x) + ($px < $x ? $extension : $pextension)}] [expr {$y + $half}] NONE
          } else {
            odb::dbSBox_create $swire $layer [expr {$x - $half}] \
              [expr {min($py, $y) - ($py < $y ? $pextension : $extension)}] [expr {$x + $half}] \
              [expr {max($py, $y) + ($py < $y ? $extension : $pextension)}] NONE
          }
        }
        set previous [list $x $y $extension]
      }
      6 - 7 {
        set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $previous x y
        odb::dbSBox_create $swire $via $x $y NONE
      }
      8 {
        lassign [$decoder getRect] x1 y1 x2 y2
        lassign $previous x y
        odb::dbSBox_create $swire [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] \
          [expr {$y + $y2}] NONE
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
}

set start [clock seconds]
set held 0
set routed {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[$net getName] in $lost && [open_wire $net]} {
    lappend routed $net
    continue
  }
  hold_wire $net
  incr held
}
puts "eco: $held nets held in [expr {[clock seconds] - $start}] s"

# ATTACH POINTS
# A held net that gains a pin is reached through a temporary pin of a temporary net. The pin is cut into
# one of the net's own M2 or M3 segments near the new pins, and the held copy of that segment gets a gap
# around it, so that the pin does not short to it. Only the temporary net's wire is spliced back, and it
# ends on the pin, inside the untouched segment.
set attach_layers {M2 M3}
set attach_pin 96     ;# nm along the segment, two M4 tracks for a VIA34
set attach_gap 72     ;# nm each side, the via's overhang plus end-to-end spacing
set attach_step 12

proc rect_overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc layer_rects {swire layer} {
  set rects {}
  foreach sbox [$swire getWires] {
    if {[$sbox isVia]} {
      set via [$sbox getTechVia]
      if {$via eq "NULL"} { set via [$sbox getBlockVia] }
      lassign [$sbox getViaXY] x y
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne $layer} continue
        lappend rects [list $sbox [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    } elseif {[$sbox getTechLayer] eq $layer} {
      lappend rects [list $sbox [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
  return $rects
}

# Returns {distance sbox layer along lo hi} for the best place on the net's held segments: the cut
# from lo to hi along the segment, with the pin in its middle.
proc attach_place {net x y} {
  global tech attach_layers attach_pin attach_gap attach_step
  set cut [expr {$attach_pin + 2 * $attach_gap}]
  set best {}
  foreach swire [$net getSWires] {
    foreach name $attach_layers {
      set layer [$tech findLayer $name]
      set rects [layer_rects $swire $layer]
      foreach entry $rects {
        lassign $entry sbox x1 y1 x2 y2
        if {[$sbox isVia]} continue
        set vertical [expr {$y2 - $y1 > $x2 - $x1}]
        if {$vertical} {
          set lo $y1; set hi $y2; set across [expr {($x1 + $x2) / 2}]; set aim $y
        } else {
          set lo $x1; set hi $x2; set across [expr {($y1 + $y2) / 2}]; set aim $x
        }
        # The ends keep a minimum-length piece each, so the held copy raises no area fault.
        set first [expr {$lo + 2 * $attach_gap}]
        set last [expr {$hi - 2 * $attach_gap - $cut}]
        for {set at $first} {$at <= $last} {incr at $attach_step} {
          set region [expr {$vertical ? [list $x1 $at $x2 [expr {$at + $cut}]] :
                                        [list $at $y1 [expr {$at + $cut}] $y2]}]
          set clear 1
          foreach other $rects {
            if {[lindex $other 0] eq $sbox} continue
            if {[rect_overlap $region [lrange $other 1 4]]} { set clear 0; break }
          }
          if {!$clear} continue
          set middle [expr {$at + $cut / 2}]
          set distance [expr {abs($middle - $aim) + ($vertical ? abs($across - $x) : abs($across - $y))}]
          if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $sbox $layer $vertical $at [expr {$at + $cut}]]
          }
        }
      }
    }
  }
  return $best
}

# A stub left by the cut below a held via is the attach point. The pin is the via's bottom enclosure, and
# the via and the patches over it leave the held copy. The final wire keeps them, so wherever the router
# ends inside the pin, it ends on metal of the net.
proc attach_stub {net layer_name x y} {
  set layer [$::tech findLayer $layer_name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getTechVia]
      if {$via eq "NULL"} { set via [$sbox getBlockVia] }
      if {[$sbox getViaXY] ne [list $x $y] || [$via getBottomLayer] ne $layer} continue
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          set pin_box [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
      odb::dbSBox_destroy $sbox
      lassign $pin_box px1 py1 px2 py2
      foreach entry [layer_rects $swire $layer] {
        lassign $entry other ox1 oy1 ox2 oy2
        if {![$other isVia] && $ox1 <= $px2 && $px1 <= $ox2 && $oy1 <= $py2 && $py1 <= $oy2} {
          odb::dbSBox_destroy $other
        }
      }
      return $pin_box
    }
  }
  error "eco: [$net getName] has no held via on $layer_name at $x $y"
}

set attached {}
dict for {name iterms} $gained {
  set net [$block findNet $name]
  if {![$net isSpecial]} {
    if {$net ni $routed} { lappend routed $net }
    continue
  }
  if {[dict exists $stubs $name]} {
    if {[llength [dict get $stubs $name]] != 1} {
      error "eco: $name has [llength [dict get $stubs $name]] stubs, only one can be attached"
    }
    lassign [lindex [dict get $stubs $name] 0] layer_name stub_x stub_y
    set layer [$tech findLayer $layer_name]
    set pin_box [attach_stub $net $layer_name $stub_x $stub_y]
    set distance 0
    foreach iterm $iterms {
      set box [[$iterm getInst] getBBox]
      set distance [expr {max($distance, abs(([$box xMin] + [$box xMax]) / 2 - $stub_x) +
                                         abs(([$box yMin] + [$box yMax]) / 2 - $stub_y))}]
    }
  } else {
    set xs {}
    set ys {}
    foreach iterm $iterms {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set place [attach_place $net $x $y]
    if {$place eq {}} {
      error "eco: $name has no M2 or M3 segment long enough for a temporary pin"
    }
    lassign $place distance sbox layer vertical lo hi
    set swire [$sbox getSWire]
    set x1 [$sbox xMin]; set y1 [$sbox yMin]; set x2 [$sbox xMax]; set y2 [$sbox yMax]
    odb::dbSBox_destroy $sbox
    set pin_lo [expr {$lo + $attach_gap}]
    set pin_hi [expr {$hi - $attach_gap}]
    if {$vertical} {
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $lo NONE
      odb::dbSBox_create $swire $layer $x1 $hi $x2 $y2 NONE
      set pin_box [list $x1 $pin_lo $x2 $pin_hi]
    } else {
      odb::dbSBox_create $swire $layer $x1 $y1 $lo $y2 NONE
      odb::dbSBox_create $swire $layer $hi $y1 $x2 $y2 NONE
      set pin_box [list $pin_lo $y1 $pin_hi $y2]
    }
  }

  set temporary [odb::dbNet_create $block eco_attach_[llength $attached]]
  set bterm [odb::dbBTerm_create $temporary [$temporary getName]]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$pin_box
  $bpin setPlacementStatus FIRM
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $temporary
  }
  lappend attached [list $name [$temporary getName] [$layer getName] $pin_box]
  lappend routed $temporary
  puts "eco: $name reached by [$temporary getName] at [$layer getName] $pin_box,\
    [format %.3f [expr {$distance / 1000.0}]] um from its new pins"
}

# ROUTE
set_routing_layers -signal $route_layers
global_route -verbose
set drc_report $report_dir/eco_3_route.drc.rpt
file delete $drc_report
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -output_drc $drc_report -verbose 1
if {![file exists $drc_report]} {
  error "eco: the router wrote no violation report"
}
set file [open $drc_report]
set violations [regexp -all {violation type} [read $file]]
close $file

set unrouted {}
foreach net $routed {
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
write_def $flow_dir/eco_3_route.def

# The list names each routed net and the net in the routing DEF whose wire it takes.
set file [open $report_dir/eco_routed_nets.txt w]
foreach net $routed {
  if {[string match eco_attach_* [$net getName]]} continue
  puts $file "[$net getName]\t[$net getName]"
}
foreach entry $attached {
  lassign $entry name temporary layer pin_box
  puts $file "$name\t$temporary"
}
close $file
puts "eco: [llength $routed] nets routed, router violations $violations, unrouted [llength $unrouted]"
if {$violations > 0 || [llength $unrouted] > 0} {
  error "eco: routing left $violations violations and unrouted nets: $unrouted"
}
