# Opens, dead ends, rings and loose joints, from metal alone.
proc wiring_faults {} {
  check_wiring -verbose
}
