source flow/arlb/setup.tcl

# NETLIST
read_views SS
read_verilog $netlist
link_design $design

# SCAN SWAP
# The flops are rebuilt before the SDC is read, so that no exception loses the instances it names.
swap_scan_flops $scan_excluded
connect_gate_test_enables
setup_timing $sdc

# OUTLINE
# The core holds the cells after the scan swap plus the macros at the target utilization.
set cell_area [std_cell_area]
set macro_total [macro_area]
set core_area [expr {($cell_area + $macro_total) / $utilization}]
set core_height [expr {round(sqrt($core_area / $aspect) / 0.27) * 0.27}]
set core_width [expr {round($core_height * $aspect / 0.054) * 0.054}]

# The outline is held at its RTL freeze size from then on.
puts [format "floorplan: outline at %.0f%% would be %.3f x %.3f um" [expr {100 * $utilization}] $core_width $core_height]
lassign $frozen_core core_width core_height
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
  $cell_area $macro_total $core_width $core_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

# SEQUENCE BANKS
set seq_banks [find_macros fakeregfile_128x64 $sequence_banks]
if {[llength $seq_banks] != 8} {
  error "floorplan: expected 8 sequence banks, found [llength $seq_banks]"
}
set seq_master [[lindex $seq_banks 0] getMaster]
set seq_width [microns [$seq_master getWidth]]
set seq_west [expr {$core_right - $output_strip - 2 * $seq_width - $seq_channel}]
place_bank_columns $seq_banks $seq_west $core_bottom $seq_channel [expr {2 * $macro_halo}]

# PATH BANKS
# Lane 0 along the south edge, lane 1 along the north edge below the link strip. Back-to-back banks of
# neighbouring pairs stand two halos apart, so that no row is left between them.
set lane0_macros [find_macros fakeram_256x64 $lane0_banks]
set lane1_macros [find_macros fakeram_256x64 $lane1_banks]
set bank_master [[lindex $lane0_macros 0] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set pair_gap [expr {2 * $macro_halo}]
set path_row_width [row_width $bank_width $pair_channel $pair_gap]
set path_row_right [expr {$seq_west - $seq_gap}]
set path_row_left [expr {$path_row_right - $path_row_width}]
set intake_strip [expr {$path_row_left - $core_left}]
puts [format "floorplan: path rows %.2f um wide, intake strip %.2f um" $path_row_width $intake_strip]
if {$intake_strip < $intake_strip_min} {
  error [format "floorplan: outline too narrow, the intake strip is %.2f um" $intake_strip]
}

set lane0_channels [place_bank_row $lane0_macros $path_row_left $core_bottom $pair_channel $pair_gap]
set lane1_y [expr {$core_top - $link_strip - $bank_height}]
set lane1_channels [place_bank_row $lane1_macros $path_row_left $lane1_y $pair_channel $pair_gap]

# CHANNEL BLOCKAGES
# Soft blockages keep unrelated logic out of the pair channels during global placement. Repair and
# legalization may still put buffers there, next to the bank pins.
foreach channel [concat $lane0_channels $lane1_channels] {
  add_soft_blockage $channel
}

# LINK STRIP
# The congestion FIFO is held in the link strip, west of the middle, beside its pins and the ack FIFO.
# Left free, the placer pulls it 90 um from the clk_link pin towards both lanes' forwarding compare, and
# the link tree then needs a level more than 1.1's. Its reads cross into clk_core under a one-period bound,
# which still leaves over 150 ps with the longer wires to lane 0.
set link_strip_box [list $path_row_left [expr {$lane1_y + $bank_height + $macro_halo}] \
  [expr {$core_left + $core_width / 2}] $core_top]
add_region link_strip $link_strip_box $link_strip_cells

# PIN ACCESS
foreach inst [find_macros *] {
  block_pin_vias $inst $macro_pin_layer
}

# PINS
source $pin_order
place_pin_order $pin_groups $pin_layer_horizontal $pin_layer_vertical

# ROWS AND TAPS
set_routing_layers -signal $signal_layers
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
add_missing_taps $tap_cell

# POWER GRID
source flow/arlb/power_grid.tcl

# SAVE
foreach inst [find_macros *] {
  $inst setPlacementStatus FIRM
}
report_stage 2_floorplan
save_stage 2_floorplan
