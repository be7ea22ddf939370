`verilator_config
// The package holds every shared constant, and no single module reads all of them
lint_off -rule UNUSEDPARAM -file "*arlb_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*arlb_pkg.sv"
