source build/tech/tech.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set eco_dir $::env(ECO_DIR)
read_def $eco_dir/6_final.def
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# CHANGED NETS AND CELLS
# Selection names are patterns, so an escaped bracket of a bus bit becomes two single-character wildcards.
set nets {}
set cells {}
set file [open $eco_dir/reports/eco_changes.tsv]
foreach line [split [string trim [read $file]] \n] {
  lassign [split $line \t] net kind inst
  dict set nets [string map {\\[ ?? \\] ??} $net] [expr {$kind eq "new"}]
  dict set cells [string map {\\[ ?? \\] ??} $inst] 1
}
close $file

# AREA
set boxes {}
set file [open $eco_dir/reports/eco_changed_wires.txt]
foreach line [split [string trim [read $file]] \n] {
  lappend boxes [lrange $line 1 4]
}
close $file
set margin 2.0
set area [list [expr {[tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] - $margin}] \
               [expr {[tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] - $margin}] \
               [expr {[tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] + $margin}] \
               [expr {[tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]] + $margin}]]

# CHANGED WIRES
# Only M2 to M4 and their vias can differ from 1.3, so the other layers and the unchanged nets are hidden.
# New nets are highlight 0, nets that gained or lost pins highlight 1, and the cells on them highlight 2.
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
foreach layer {M1 M5 M6 M7 M8 M9 Pad V4 V5 V6 V7 V8 V9} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Misc/Scale bar" visible true
dict for {net new} $nets {
  select -type Net -name $net -highlight [expr {$new ? 0 : 1}]
}
foreach inst [dict keys $cells] {
  select -type Inst -name $inst -highlight 2
}
save_image -area $area -resolution 0.01 $eco_dir/eco_wires.png

# WHOLE DIE
# The 1.3.1 layout at full size: macros, the spare clusters, the three spares in use and the changed nets.
set die [[ord::get_db_block] getDieArea]
set die_area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
gui::clear_highlights -1
gui::clear_selections
gui::set_display_controls "Layers/*" visible true
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad V1 V2 V3 V4 V5 V6 V7 V8 V9} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
select -type Inst -name "*u_macro" -highlight 3
select -type Inst -name "spare_*" -highlight 0
foreach inst [dict keys $cells] {
  select -type Inst -name $inst -highlight 2
}
dict for {net new} $nets {
  select -type Net -name $net -highlight 1
}
save_image -area $die_area -resolution 0.1 $eco_dir/routed_1_3_1.png
save_image -area $die_area -resolution 0.35 $eco_dir/routed_1_3_1_small.png
