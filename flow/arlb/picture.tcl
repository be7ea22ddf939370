source build/tech/tech.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set stage $::env(PICTURE_STAGE)
read_def build/flow/arlb/$stage.def

# The offscreen viewer has no window size, so the area is given.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]

gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
if {$stage eq "3_place"} {
  save_image -area $area -resolution 0.1 build/flow/arlb/placed.png
} else {
  # Fill and taps would cover the wires.
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -area $area -resolution 0.1 build/flow/arlb/routed.png
}
