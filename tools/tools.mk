SYNTH   := gatesyn
PNR     := laypnr
SIM     := poppy
EQUIV   := eqcheck
THREADS ?= 8

# Synthesis: tools/synth.tcl TECH_TCL SDC OUT_DIR TOP FILES...
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# Place and route: one Tcl script a stage, from the repository root
PNR_RUN = $(PNR) -exit -no_init -threads $(THREADS)

# Checks that only the place and route tool has, sourced by scripts from $PNR_CHECKS
PNR_CHECKS = tools/pnr_checks.tcl

# Equivalence: tools/equiv.sh NETLIST NAME [--scan]
EQUIV_RUN = tools/equiv.sh

# KLayout's Python, for the GDS checks
PYTHON_EXE ?= /opt/eda/bin/python3
