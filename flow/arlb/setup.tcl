# DESIGN
set design arlb
set flow_dir build/flow/arlb
set report_dir $flow_dir/reports
set netlist build/synth/arlb.v
set sdc constraints/arlb_func.sdc
file mkdir $flow_dir $report_dir

source build/tech/tech.tcl
source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/floorplan.tcl
source flow/lib/clock.tcl
source flow/lib/vt.tcl
source flow/lib/eco.tcl
source flow/lib/spares.tcl

# FLOORPLAN
set utilization 0.62
set aspect 1.3
set frozen_core {204.66 157.41}  ;# um, the outline that 62% gave the netlist at RTL freeze
set core_margin 1.08           ;# die edge to core, room for the pins
set macro_halo 1.08            ;# rows are cut this far around every macro
set pair_channel 10.152        ;# between the pins of a facing path bank pair
set seq_channel 19.008         ;# between the two sequence bank columns
set link_strip 12.15           ;# above lane 1's banks, for the link FIFOs and table writer
set output_strip 8.1           ;# east of the sequence banks, for the output registers
set seq_gap 2.16               ;# two halos, so that no row is left between the path rows and the sequence banks
set intake_strip_min 5.4
set pin_order flow/arlb/pin_order.tcl
set lane0_banks {u_bank_l0_p* g_lane?0?.g_bank*}
set lane1_banks {u_bank_l1_p* g_lane?1?.g_bank*}
set sequence_banks {u_seq.*}
set link_strip_cells {u_link_rx.u_cong_fifo.*}

# LAYERS
set signal_layers M2-M7        ;# M1 carries cell pins only
set pin_layer_horizontal M4
set pin_layer_vertical M5
set macro_pin_layer M4
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# SCAN
set scan_chains_core 16
set scan_chains_link 1
set scan_excluded {*.meta*}   ;# first synchronizer stages stay plain flops

# PLACEMENT
set place_density 0.62

# SPARE CELLS
# Every cluster holds this mix of RVT cells. Sites are spread so that no point of a region is more than
# spare_reach from one, which leaves 3 um of the 30 um rule for legalization.
set spare_mix {INVx1 3 INVx2 1 NAND2x1 3 NOR2x1 2 AOI21x1 1 OAI21x1 1 AOI22x1 1 XOR2x2 1 AND2x2 1 OR2x2 1 BUFx2 1 BUFx4 1 SDFHx1 1 TIEHIx1 1 TIELOx1 1}
set spare_reach 27.0           ;# um, x plus y
set spare_pattern spare_*
set revision_ties {u_config.u_metal_revision.g_bit?*?.u_low}

# CLOCK TREE
# With the spares in, the core tree came out 8 ps past its arrival aim, which a root delay cannot take
# back, and the intake registers 11 ps late against 1.1. A BUFx24 at the root and over the long upper
# wires gives paths of five to seven buffers. On the 1.4 netlist the slew aim moves the mean arrival by
# up to 16 ps without a trend (50 to 55 ps on one placement: 252.2, 257.8, 250.7, 265.0, 254.1 and 266.6 ps
# after tree synthesis), and 52 ps gives the earliest tree.
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 50          ;# ps, against the 60 ps limit
set clock_max_slew 52          ;# ps at the register pins
set macro_clock_pins {clk rclk wclk}
set macro_clock_buffer BUFx12f_ASAP7_75t_L  ;# a macro clock pin loads about ten flops' worth
set hold_margin 10             ;# ps

# CLOCK ARRIVAL
# The chip's tree is balanced to the mean arrival of 1.1 at the registers, 228.7 ps for clk_core and
# 118.1 ps for clk_link at SS. The aims below are that plus what routing and extraction took off the mean
# after this stage in the first 1.2 trials (16.4 and 4.7 ps).
set clock_arrival_aim {clk_core 245.1 clk_link 122.8}
set clock_arrival_tolerance 4  ;# ps
set clock_delay_buffer BUFx6f_ASAP7_75t_L  ;# about 8 ps at the link root

# ROUTING
set clock_layers M4-M7
# M6 is the only horizontal layer over the macros, and the nets to the sequence unit and the
# output strip all cross the sequence columns on it. M6 and M7 therefore get their full capacity.
set layer_adjustments {M2-M5 0.25 M6-M7 0.0}
# The filler beside a cell takes its implant, so both flavours are given.
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}

# THRESHOLD VOLTAGE
set rvt_share_min 0.35         ;# of standard cells, fill, decap and taps aside
set vt_slack_floor 15          ;# ps of setup slack that a swapped cell keeps
set vt_round_size 2000
