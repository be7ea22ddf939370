# SPARE REGIONS
# The open areas of the core between and beside the macros, as {name x1 y1 x2 y2} in um. The pair channels
# are numbered west to east, lane 0 first.
proc spare_regions {lane0_banks lane1_banks sequence_banks halo} {
  set core [[ord::get_db_block] getCoreArea]
  lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { microns $value }] \
    core_left core_bottom core_right core_top

  set lane0 [lsort -command compare_macro_x [find_macros fakeram_256x64 $lane0_banks]]
  set lane1 [lsort -command compare_macro_x [find_macros fakeram_256x64 $lane1_banks]]
  set sequence [lsort -command compare_macro_x [find_macros fakeregfile_128x64 $sequence_banks]]
  if {[llength $lane0] != 6 || [llength $lane1] != 6 || [llength $sequence] != 8} {
    error "spares: expected 6, 6 and 8 banks, found [llength $lane0], [llength $lane1] and [llength $sequence]"
  }
  lassign [macro_extent $lane0] path_left lane0_bottom path_right lane0_top
  lassign [macro_extent $lane1] - lane1_bottom - lane1_top
  lassign [macro_extent [lrange $sequence 0 3]] sequence_left - west_column_right sequence_top
  lassign [macro_extent [lrange $sequence 4 7]] east_column_left - sequence_right -

  set regions {}
  lappend regions [list intake $core_left $core_bottom [expr {$path_left - $halo}] $core_top]
  lappend regions [list band [expr {$path_left - $halo}] [expr {$lane0_top + $halo}] \
    [expr {$sequence_left - $halo}] [expr {$lane1_bottom - $halo}]]
  set channel 0
  foreach row [list $lane0 $lane1] {
    foreach {west east} $row {
      lassign [macro_extent [list $west]] - bottom west_right top
      lassign [macro_extent [list $east]] east_left - - -
      lappend regions [list channel$channel [expr {$west_right + $halo}] $bottom [expr {$east_left - $halo}] $top]
      incr channel
    }
  }
  lappend regions [list sequence [expr {$west_column_right + $halo}] $core_bottom \
    [expr {$east_column_left - $halo}] [expr {$sequence_top + $halo}]]
  lappend regions [list link [expr {$path_left - $halo}] [expr {min($lane1_top, $sequence_top) + $halo}] \
    $core_right $core_top]
  lappend regions [list output [expr {$sequence_right + $halo}] $core_bottom $core_right \
    [expr {$sequence_top + $halo}]]
  return $regions
}

proc macro_extent {insts} {
  set boxes [lmap inst $insts { $inst getBBox }]
  lmap value [list [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] \
                   [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] \
                   [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] \
                   [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]] { microns $value }
}

proc compare_macro_x {a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}

# SPARE SITES
# Each region gets lines of sites along its long side, evenly spread both ways. Lines and sites per line
# are the fewest whose product keeps every point of the region within reach of a site (x plus y): half the
# line spacing plus half the site pitch. Returns {cluster x y} in um.
proc spare_sites {regions reach} {
  set sites {}
  foreach region $regions {
    lassign $region name x1 y1 x2 y2
    set across [expr {min($x2 - $x1, $y2 - $y1)}]
    set along [expr {max($x2 - $x1, $y2 - $y1)}]
    set best {}
    for {set lines 1} {$lines <= 4} {incr lines} {
      set left [expr {$reach - $across / (2.0 * $lines)}]
      if {$left <= 0} continue
      set count [expr {int(ceil($along / (2.0 * $left)))}]
      if {$best eq {} || $lines * $count < [lindex $best 0] * [lindex $best 1]} {
        set best [list $lines $count]
      }
    }
    if {$best eq {}} {
      error [format "spares: region %s is %.2f um across, too wide for a reach of %.1f um" $name $across $reach]
    }
    lassign $best lines count
    set multiple [expr {$lines * $count > 1}]
    set index 0
    for {set line 0} {$line < $lines} {incr line} {
      for {set step 0} {$step < $count} {incr step} {
        set a [expr {($step + 0.5) * $along / $count}]
        set b [expr {($line + 0.5) * $across / $lines}]
        if {$x2 - $x1 >= $y2 - $y1} {
          set point [list [expr {$x1 + $a}] [expr {$y1 + $b}]]
        } else {
          set point [list [expr {$x1 + $b}] [expr {$y1 + $a}]]
        }
        set cluster [expr {$multiple ? "$name$index" : $name}]
        lappend sites [list $cluster {*}$point]
        incr index
      }
    }
    puts [format "spares: %-9s %7.2f x %6.2f um, %d x %d sites, farthest point %.2f um" $name \
      [expr {$x2 - $x1}] [expr {$y2 - $y1}] $lines $count \
      [expr {$across / (2.0 * $lines) + $along / (2.0 * $count)}]]
  }
  return $sites
}

# CLUSTERS
# The cells of a cluster are set down in two rows around the site, and detailed placement legalizes them
# with the design. Every input goes to the cluster's tie-low cell, and no output is connected.
proc insert_spare_cluster {cluster x y mix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set low_master [$db findMaster TIELOx1_ASAP7_75t_R]
  set low_cell [odb::dbInst_create $block $low_master spare_${cluster}_tielo_0]
  set low_net [odb::dbNet_create $block spare_${cluster}_low]
  [$low_cell findITerm L] connect $low_net

  set cells [list $low_cell]
  set counts [dict create]
  foreach {size count} $mix {
    set master [$db findMaster ${size}_ASAP7_75t_R]
    if {$master eq "NULL"} {
      error "spares: no cell ${size}_ASAP7_75t_R"
    }
    regexp {^([A-Z0-9]+?)x} $size -> function
    set kind [string tolower $function]
    if {$kind eq "tielo"} continue
    for {set copy 0} {$copy < $count} {incr copy} {
      set number [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
      dict set counts $kind [expr {$number + 1}]
      set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_$number]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} {
          $iterm connect $low_net
        }
      }
      lappend cells $inst
    }
  }
  $low_net setDoNotTouch 1

  # The flop is left free of dont_touch, because the tree builder stops on a dont_touch flop (ODB-0370).
  # Its clock pin is tied low, so it is no sink of the tree, and repair finds no path through it.
  foreach inst $cells {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  lay_out_cells $cells $x $y
  return $cells
}

# Two rows of cells side by side, centred on x, the lower one in the row that holds y.
proc lay_out_cells {cells x y} {
  set total 0
  foreach inst $cells {
    incr total [[$inst getMaster] getWidth]
  }
  set rows [list [] []]
  set width 0
  foreach inst $cells {
    set line [expr {$width < $total / 2 ? 0 : 1}]
    lset rows $line [concat [lindex $rows $line] $inst]
    incr width [[$inst getMaster] getWidth]
  }
  set row [row_at $x $y]
  set row_box [$row getBBox]
  set row_height [$row_box dy]
  foreach line {0 1} {
    set y_line [expr {[$row_box yMin] + $line * $row_height}]
    set line_row [row_at $x [microns [expr {$y_line + $row_height / 2}]]]
    if {$line_row eq "NULL"} {
      set y_line [expr {[$row_box yMin] - $row_height}]
      set line_row [row_at $x [microns [expr {$y_line + $row_height / 2}]]]
    }
    set line_width 0
    foreach inst [lindex $rows $line] {
      incr line_width [[$inst getMaster] getWidth]
    }
    set site_width [[$line_row getSite] getWidth]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set x_line [expr {round($x * $dbu) - $line_width / 2}]
    set x_line [expr {[[$line_row getBBox] xMin] + (($x_line - [[$line_row getBBox] xMin]) / $site_width) * $site_width}]
    foreach inst [lindex $rows $line] {
      $inst setOrient [$line_row getOrient]
      $inst setLocation $x_line [[$line_row getBBox] yMin]
      $inst setPlacementStatus PLACED
      incr x_line [[$inst getMaster] getWidth]
    }
  }
}

# The row that holds a point in um, or the nearest one level with it.
proc row_at {x y} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set best NULL
  set best_distance 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} continue
    set distance [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x > [$box xMax] ? $x - [$box xMax] : 0)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  return $best
}

proc insert_spare_cells {sites mix} {
  set count 0
  foreach site $sites {
    lassign $site cluster x y
    set cells [insert_spare_cluster $cluster $x $y $mix]
    join_region $cells $x $y
    incr count [llength $cells]
  }
  puts "spares: [llength $sites] clusters, $count cells"
}

# Legalization keeps other cells out of a placement region, so a cluster whose site lies in one joins
# its group. Otherwise the link strip's clusters are pushed into the pair channels below it.
proc join_region {cells x y} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} continue
      set group [$block findGroup [$region getName]]
      if {$group eq "NULL"} {
        error "spares: region [$region getName] has no group of the same name"
      }
      foreach inst $cells {
        $group addInst $inst
      }
      return $group
    }
  }
  return NULL
}

# After legalization the spares are fixed (FIRM), so that later legalization leaves them where they are.
proc set_spare_status {pattern status} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $inst setPlacementStatus $status
      incr count
    }
  }
  puts "spares: $count cells $status"
}

# The tree builder keeps its cells clear of fixed cells. Releasing the spares for the build returns their
# places, and restoring them puts each back, fixed, so that the next legalization clears them.
proc release_spare_cells {pattern} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend places $inst [$inst getLocation] [$inst getOrient]
      $inst setPlacementStatus PLACED
    }
  }
  return $places
}

proc restore_spare_cells {places} {
  set moved 0
  foreach {inst location orient} $places {
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { incr moved }
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
  }
  puts "spares: [expr {[llength $places] / 3}] cells restored, $moved had moved"
}

proc count_spare_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::spare_pattern [$inst getName]]} { incr count }
  }
  return $count
}

# REVISION TIE PAIRS
# Each metal revision bit has a tie-high and a tie-low cell. They are placed side by side at the cell that
# reads the bit, and fixed before legalization, so that the design is legalized around them and the bit
# can be moved to either cell in the wiring.
proc place_tie_pairs {low_pattern} {
  set block [ord::get_db_block]
  set occupied [fixed_spans]
  set pairs 0
  foreach low [$block getInsts] {
    if {![matches_any [$low getName] $low_pattern]} continue
    set high [$block findInst [regsub {u_low$} [$low getName] u_high]]
    if {$high eq "NULL"} {
      error "spares: [$low getName] has no tie-high partner"
    }
    lassign [load_centre [list $low $high]] x y
    set width [expr {[[$low getMaster] getWidth] + [[$high getMaster] getWidth]}]
    lassign [free_span $occupied $x $y $width] row x_left
    dict lappend occupied [[$row getBBox] yMin] [list $x_left [expr {$x_left + $width}]]
    foreach inst [list $low $high] {
      $inst setOrient [$row getOrient]
      $inst setLocation $x_left [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} { $net setDoNotTouch 1 }
      }
      incr x_left [[$inst getMaster] getWidth]
    }
    incr pairs
  }
  if {$pairs == 0} {
    error "spares: no cell matches $low_pattern"
  }
  puts "spares: $pairs revision tie pairs placed"
}

# The mean place of the cells that the given cells drive, in um.
proc load_centre {drivers} {
  set xs {}
  set ys {}
  foreach driver $drivers {
    foreach iterm [$driver getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
      foreach load [$net getITerms] {
        if {[$load getInst] eq $driver} continue
        lassign [iterm_center $load] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    error "spares: [[lindex $drivers 0] getName] drives nothing"
  }
  list [microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
       [microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Spans of fixed cells (taps and pairs already placed) by row.
proc fixed_spans {} {
  set spans [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $spans
}

# The nearest free span of the given width in dbu, in the row at the point or the rows beside it,
# on the site grid. Returns the row and the span's left edge.
proc free_span {occupied x y width} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set home [row_at $x $y]
  set row_height [[$home getBBox] dy]
  foreach offset {0 1 -1 2 -2 3 -3} {
    set row [row_at $x [expr {$y + $offset * double($row_height) / $dbu}]]
    if {$row eq "NULL"} continue
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set spans [expr {[dict exists $occupied [$box yMin]] ? [dict get $occupied [$box yMin]] : {}}]
    set start [expr {[$box xMin] + ((round($x * $dbu) - $width / 2 - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step < 40} {incr step} {
      foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} continue
        set clear 1
        foreach span $spans {
          lassign $span left right
          if {$candidate < $right && $left < $candidate + $width} { set clear 0; break }
        }
        if {$clear} { return [list $row $candidate] }
      }
    }
  }
  error [format "spares: no free span near %.2f %.2f um" $x $y]
}
