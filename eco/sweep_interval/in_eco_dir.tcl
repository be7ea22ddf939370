# The flow's setup names the 1.3 layout folder. The script in FLOW_SCRIPT is run with that folder switched
# to the ECO's as soon as the setup has been read.
rename source source_file

proc source {file args} {
  uplevel 1 [list source_file {*}$args $file]
  if {$file eq "flow/arlb/setup.tcl"} {
    uplevel #0 {
      set flow_dir $::env(ECO_DIR)
      set report_dir $flow_dir/reports
      file mkdir $flow_dir $report_dir
    }
  }
}

source $::env(FLOW_SCRIPT)
