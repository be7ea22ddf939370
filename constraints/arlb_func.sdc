# CLOCKS
create_clock -name clk_core -period 909 [get_ports clk_core]
create_clock -name clk_link -period 1111 [get_ports clk_link]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_link]
set_clock_uncertainty -hold 8 [get_clocks clk_link]

# MODE
# Functional mode: scan_en is held low, so no shift path is timed against the functional clocks
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {lnk_cong_ready lnk_ack_ready}]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers, because the chip balances this block and
# its neighbours to one latency.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set link_arrival [at_mean_arrival clk_link]

# Transmit engine, west
set_input_delay {*}$core_arrival -max 400 [get_ports {desc_valid* desc_data*}]
set_input_delay {*}$core_arrival -min 0 [get_ports {desc_valid* desc_data*}]
set_output_delay {*}$core_arrival -max 400 [get_ports desc_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports desc_ready]

# Packet builder, east
set_input_delay {*}$core_arrival -max 420 [get_ports dec_ready*]
set_input_delay {*}$core_arrival -min 0 [get_ports dec_ready*]
set_output_delay {*}$core_arrival -max 420 [get_ports {dec_valid* dec_data*}]
set_output_delay {*}$core_arrival -min 0 [get_ports {dec_valid* dec_data*}]

# Fabric receive side, north
set_input_delay {*}$link_arrival -max 560 [get_ports {lnk_cong_valid lnk_cong_data* lnk_ack_valid lnk_ack_data*}]
set_input_delay {*}$link_arrival -min 0 [get_ports {lnk_cong_valid lnk_cong_data* lnk_ack_valid lnk_ack_data*}]
set_output_delay {*}$link_arrival -max 560 [get_ports {lnk_cong_ready lnk_ack_ready}]
set_output_delay {*}$link_arrival -min 0 [get_ports {lnk_cong_ready lnk_ack_ready}]

# Resets
set_input_delay {*}$core_arrival -max 400 [get_ports rst_core_n]
set_input_delay {*}$core_arrival -min 0 [get_ports rst_core_n]
set_input_delay {*}$link_arrival -max 400 [get_ports rst_link_n]
set_input_delay {*}$link_arrival -min 0 [get_ports rst_link_n]

# Scan, chains 0 to 15 on clk_core and chain 16 on clk_link
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_arrival -max 400 [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$core_arrival -min 0 [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$core_arrival -max 400 [get_ports $core_scan_out]
set_output_delay {*}$core_arrival -min 0 [get_ports $core_scan_out]
set_input_delay {*}$link_arrival -max 400 [get_ports {scan_in[16]}]
set_input_delay {*}$link_arrival -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$link_arrival -max 400 [get_ports {scan_out[16]}]
set_output_delay {*}$link_arrival -min 0 [get_ports {scan_out[16]}]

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
