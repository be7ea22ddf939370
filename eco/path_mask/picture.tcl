source build/tech/tech.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set eco_dir $::env(ECO_DIR)
read_def $eco_dir/6_final.def

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]

# ECO CELLS
# The wiring and the 1.0 cells would hide the new cells, so only the macros, the new gates (highlight 0),
# the mask registers (highlight 1) and the nets of the new gates are drawn.
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
select -type Inst -name "eco_pm_*" -highlight 0
select -type Inst -name "u_config.path_mask*" -highlight 1
select -type Inst -name "*u_macro" -highlight 2
select -type Net -name "eco_pm_*" -highlight 3
save_image -area $area -resolution 0.1 $eco_dir/eco_cells.png

# The same view around the new cells, so that each cell can be seen
set boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match eco_pm_* [$inst getName]] || [string match u_config.path_mask* [$inst getName]]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set margin [expr {10 * $dbu}]
set x_min [expr {[tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] - $margin}]
set y_min [expr {[tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] - $margin}]
set x_max [expr {[tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] + $margin}]
set y_max [expr {[tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]] + $margin}]
set zoom [lmap value [list $x_min $y_min $x_max $y_max] { expr {double($value) / $dbu} }]
save_image -area $zoom -resolution 0.04 $eco_dir/eco_cells_zoom.png
