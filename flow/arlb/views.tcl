source flow/arlb/setup.tcl

# One mode and one corner a session: with several corners loaded, the fast view takes the slow clock-to-output.
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set view_dir $flow_dir/views

read_libraries $corner
read_db $flow_dir/6_final.odb
read_spef $view_dir/arlb_$corner.spef
set ::clock_tree_built 1

# CONSTRAINTS WITHOUT DRIVERS
# The model is written from the mode's SDC without its driving cells, which would be counted into every
# arc. The copy sits beside copies of the files that it sources.
set work_dir $flow_dir/objects/views_${mode}_$corner
file mkdir $work_dir
foreach sdc_file [glob constraints/*.sdc] {
  file copy -force $sdc_file $work_dir
}
set mode_sdc constraints/arlb_$mode.sdc
set driverless_sdc $work_dir/[file tail $mode_sdc]
set source [open $mode_sdc]
set copy [open $driverless_sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy
setup_timing $driverless_sdc
set_propagated_clock [all_clocks]

# TIMING MODEL
write_timing_model -library_name arlb_${mode}_$corner $view_dir/arlb_${mode}_$corner.lib
