# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_link -period 10000 [get_ports clk_link]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_link]
set_clock_uncertainty -hold 8 [get_clocks clk_link]

# MODE
# Scan shift: every scan flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {lnk_cong_ready lnk_ack_ready}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set link_arrival [at_mean_arrival clk_link]

# Chains 0 to 15 shift on clk_core, chain 16 on clk_link
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat {desc_valid* desc_data* dec_ready*} $core_scan_in]]
set core_outputs [get_ports [concat {desc_ready dec_valid* dec_data*} $core_scan_out]]
set link_inputs [get_ports {lnk_cong_valid lnk_cong_data* lnk_ack_valid lnk_ack_data* scan_in[16]}]
set link_outputs [get_ports {lnk_cong_ready lnk_ack_ready scan_out[16]}]

set_input_delay {*}$core_arrival -max 4000 $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max 4000 $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs
set_input_delay {*}$link_arrival -max 4000 $link_inputs
set_input_delay {*}$link_arrival -min 0 $link_inputs
set_output_delay {*}$link_arrival -max 4000 $link_outputs
set_output_delay {*}$link_arrival -min 0 $link_outputs

# The reset pins keep their functional delay, because the crossing bound below covers all their paths
# and a 4 ns delay would exceed it.
set_input_delay {*}$core_arrival -max 400 [get_ports rst_core_n]
set_input_delay {*}$core_arrival -min 0 [get_ports rst_core_n]
set_input_delay {*}$link_arrival -max 400 [get_ports rst_link_n]
set_input_delay {*}$link_arrival -min 0 [get_ports rst_link_n]

# CROSSINGS
source [file join [file dirname [info script]] arlb_crossings.sdc]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, which stands in at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
