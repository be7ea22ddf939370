# PATH BANK ROW
# Six banks as three facing pairs from x_left: the first of each pair is mirrored, so that its pins
# (all on the left edge in the LEF) face its partner across the channel. Returns the channel boxes.
proc place_bank_row {banks x_left y channel gap} {
  if {[llength $banks] != 6} {
    error "floorplan: expected 6 banks in a row, found [llength $banks]"
  }
  set width [microns [[[lindex $banks 0] getMaster] getWidth]]
  set height [microns [[[lindex $banks 0] getMaster] getHeight]]
  set channels {}
  set x $x_left
  foreach {west east} $banks {
    place_macro_at $west $x $y MY
    set east_x [expr {$x + $width + $channel}]
    place_macro_at $east $east_x $y R0
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    lappend channels [lmap value [list [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]] {
      microns $value
    }]
    set x [expr {$east_x + $width + $gap}]
  }
  return $channels
}

proc row_width {bank_width channel gap} {
  expr {6 * $bank_width + 3 * $channel + 2 * $gap}
}

# SEQUENCE BANK COLUMNS
# Two stacked columns, the west one mirrored so that both face the channel between them.
proc place_bank_columns {banks x_west y_bottom channel spacing} {
  set width [microns [[[lindex $banks 0] getMaster] getWidth]]
  set height [microns [[[lindex $banks 0] getMaster] getHeight]]
  set per_column [expr {[llength $banks] / 2}]
  set x_east [expr {$x_west + $width + $channel}]
  set index 0
  foreach bank $banks {
    set row [expr {$index % $per_column}]
    set y [expr {$y_bottom + $row * ($height + $spacing)}]
    if {$index < $per_column} {
      place_macro_at $bank $x_west $y MY
    } else {
      place_macro_at $bank $x_east $y R0
    }
    incr index
  }
}

# SOFT BLOCKAGES
proc add_soft_blockage {box} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
  set blockage [odb::dbBlockage_create [ord::get_db_block] $x1 $y1 $x2 $y2]
  $blockage setSoft
  return $blockage
}

# PLACEMENT REGIONS
# The named cells must be placed inside the box. Other cells may be placed there too.
proc add_region {name box patterns} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[matches_any [$inst getName] $patterns]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "floorplan: no cell matches $patterns for region $name"
  }
  puts [format "floorplan: region %s holds %d cells in %.2f %.2f %.2f %.2f" $name $members {*}$box]
  return $region
}

# TAPS
# tapcell leaves short row segments beside macros without a tap. Each such segment gets one in its middle.
proc add_missing_taps {tap_master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $tap_master_name]
  set tapped {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_master_name} continue
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
  }
  set added 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set found 0
    if {[dict exists $tapped $y]} {
      foreach x [dict get $tapped $y] {
        if {$x >= [$box xMin] && $x < [$box xMax]} { set found 1; break }
      }
    }
    if {$found} continue
    set site_width [[$row getSite] getWidth]
    set sites [expr {([$box xMax] - [$box xMin]) / $site_width}]
    if {$sites * $site_width < [$master getWidth]} continue
    set x [expr {[$box xMin] + ($sites / 2) * $site_width}]
    if {$x + [$master getWidth] > [$box xMax]} { set x [expr {[$box xMax] - [$master getWidth]}] }
    set tap [odb::dbInst_create $block $master "TAP_ROW_[incr added]"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x $y
    $tap setPlacementStatus FIXED
  }
  puts "floorplan: $added taps added in short rows"
  return $added
}

# PINS
# Expands {name[a:b]} to its bits, in the order written.
proc expand_ports {words} {
  set names {}
  foreach word $words {
    if {[regexp {^(.*)\[(\d+):(\d+)\]$} $word -> base first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend names "$base\[$bit\]"
      }
    } else {
      lappend names $word
    }
  }
  return $names
}

# Spreads each group of the pin order evenly over its span of the edge, on the layer's tracks.
# West and east run bottom to top, north and south west to east.
proc place_pin_order {groups horizontal_layer vertical_layer} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set lx [microns [$die xMin]]
  set ly [microns [$die yMin]]
  set ux [microns [$die xMax]]
  set uy [microns [$die yMax]]
  set placed {}
  foreach group $groups {
    lassign $group side from to
    set names [expand_ports [lrange $group 3 end]]
    set count [llength $names]
    if {$side in {west east}} {
      set start [expr {$ly + $from * ($uy - $ly)}]
      set span [expr {($to - $from) * ($uy - $ly)}]
      set layer $horizontal_layer
      set size {0.24 0.024}
    } else {
      set start [expr {$lx + $from * ($ux - $lx)}]
      set span [expr {($to - $from) * ($ux - $lx)}]
      set layer $vertical_layer
      set size {0.024 0.24}
    }
    set index 0
    foreach name $names {
      if {[$block findBTerm $name] eq "NULL"} {
        error "pins: $name is in the pin order but not a port"
      }
      set along [expr {$start + ($index + 0.5) * $span / $count}]
      set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
      switch $side {
        west  { set location [list $lx $along] }
        east  { set location [list $ux $along] }
        south { set location [list $along $ly] }
        north { set location [list $along $uy] }
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
      lappend placed $name
      incr index
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} {
      error "pins: port [$bterm getName] has no place in the pin order"
    }
  }
  puts "pins: [llength $placed] placed from the pin order"
}

# PIN EDGE VIAS
# The macro pins are 24 nm stubs on the edge, and the register file's M4 rails start 48 nm inside it.
# A via dropped onto a pin from above has an M4 pad 46 nm long, which reaches the rails or crowds the
# one M5 track in front of the pins. A cut obstruction over the pin edge leaves the router only planar
# access on the pin layer. It reaches from the macro's own obstruction to one pitch of the upper layer
# outside the edge.
proc block_pin_vias {inst pin_layer_name} {
  set tech [ord::get_db_tech]
  set cut_layer [[$tech findLayer $pin_layer_name] getUpperLayer]
  set upper_layer [$cut_layer getUpperLayer]
  set reach [$upper_layer getPitch]
  set depth [expr {[$tech getDbUnitsPerMicron] / 10}]
  set inst_box [$inst getBBox]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    lappend pins [$iterm getBBox]
  }
  if {[llength $pins] == 0} {
    error "floorplan: [$inst getName] has no signal pins"
  }
  set x_low [tcl::mathfunc::min {*}[lmap box $pins { $box xMin }]]
  set x_high [tcl::mathfunc::max {*}[lmap box $pins { $box xMax }]]
  set y_low [tcl::mathfunc::min {*}[lmap box $pins { $box yMin }]]
  set y_high [tcl::mathfunc::max {*}[lmap box $pins { $box yMax }]]
  if {$x_low == [$inst_box xMin] && $x_high - $x_low < $depth} {
    set x1 [expr {$x_low - $reach}]
    set x2 [expr {$x_low + $depth}]
  } elseif {$x_high == [$inst_box xMax] && $x_high - $x_low < $depth} {
    set x1 [expr {$x_high - $depth}]
    set x2 [expr {$x_high + $reach}]
  } else {
    error "floorplan: the pins of [$inst getName] are not on one side edge"
  }
  odb::dbObstruction_create [ord::get_db_block] $cut_layer $x1 [expr {$y_low - $reach}] $x2 [expr {$y_high + $reach}]
}
