lassign $argv tech_tcl sdc out_dir top
set rtl_files [lrange $argv 4 end]
source $tech_tcl
file mkdir $out_dir

set_thread_count 8

# LIBRARIES
# Cells first, macros last: the first file sets the time unit.
read_liberty -dont_use $dont_use_cells {*}$lib_files(SS)
read_lef -tech $tech_lef
read_lef -library {*}$cell_lefs {*}$macro_lefs

# REGISTER RULES
# Keep every register under its source name and polarity, so that the netlist pairs with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_slang -top $top {*}$rtl_files
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# CLOCK GATING
# Inferred gates use the same cell as the wrappers. Their SE pins are tied here and joined to scan_en
# by the scan swap.
set_clock_gating -auto -cells ICGx1_ASAP7_75t_R -min_bits 8

synthesize -stages $out_dir/stages

# NETLIST AND REPORTS
write_netlist $out_dir/arlb.v
write_hints $out_dir/hints
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
