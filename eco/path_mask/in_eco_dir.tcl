# Runs one of the 1.0 flow scripts, named in FLOW_SCRIPT, on the ECO's layout folder. The script's own
# setup names the 1.0 folder, so the folder is switched as soon as that setup has been read.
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
