source flow/arlb/setup.tcl

# One corner a session: with several loaded, the fast view takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set view_dir $flow_dir/views
file mkdir $view_dir

read_libraries $corner
read_db $flow_dir/6_final.odb
set ::clock_tree_built 1

# The views are written from the SDC without its driving cells, which would be counted into every arc.
# The copy sits beside a copy of the files it sources.
set view_sdc $view_dir/arlb_views.sdc
foreach sourced [glob [file dirname $sdc]/*.sdc] {
  file copy -force $sourced $view_dir
}
set source [open $sdc]
set copy [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy
setup_timing $view_sdc
set_propagated_clock [all_clocks]
read_spef $flow_dir/6_final.spef

write_timing_model -library_name arlb_$corner $view_dir/arlb_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef $view_dir/arlb.lef
}
