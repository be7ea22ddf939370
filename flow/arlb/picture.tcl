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

  # SPARE CLUSTERS
  # The other cells are hidden, so that the clusters and the revision tie pairs stand out beside the macros.
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  select -type Inst -name "spare_*" -highlight 0
  select -type Inst -name "u_config.u_metal_revision.*" -highlight 1
  save_image -area $area -resolution 0.1 build/flow/arlb/spares.png
} else {
  # UPPER WIRING OVER THE MACROS
  # Cells and the lower layers would cover everything, so only the macros (highlighted), the channels
  # between them and the M6 and M7 signal wiring are drawn.
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  foreach layer {M1 M2 M3 M4 M5 M8 M9 Pad V1 V2 V3 V4 V5 V6 V7 V8 V9} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  select -type Inst -name "*u_macro" -highlight 0
  save_image -area $area -resolution 0.1 build/flow/arlb/routed.png
  save_image -area $area -resolution 0.35 build/flow/arlb/routed_small.png
}
