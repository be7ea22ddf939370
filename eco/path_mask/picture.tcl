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
