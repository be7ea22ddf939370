# CROSSINGS
# Every crossing between clk_core and clk_link is bounded to one core period, counted without clock
# latency, and has no hold check. Gray coding and the synchronizers make the transfer safe, and the
# bound keeps the skew between bits of a pointer below one period.

# Write pointer into the core: Gray code, two-flop synchronizer
set_max_delay -ignore_clock_latency 909 -from [get_clocks clk_link] -to [get_pins {*_fifo.u_wr_gray_sync.meta*/D}]
# Same crossing: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_link] -to [get_pins {*_fifo.u_wr_gray_sync.meta*/D}]

# Read pointer into the link side: Gray code, two-flop synchronizer
set_max_delay -ignore_clock_latency 909 -from [get_clocks clk_core] -to [get_pins {*_fifo.u_rd_gray_sync.meta*/D}]
# Same crossing: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_pins {*_fifo.u_rd_gray_sync.meta*/D}]

# FIFO words read by the core: stable while the synchronized write pointer covers them
set_max_delay -ignore_clock_latency 909 -from [get_cells {*_fifo.words*}] -to [get_clocks clk_core]
# Same crossing: no hold relation between asynchronous clocks
set_false_path -hold -from [get_cells {*_fifo.words*}] -to [get_clocks clk_core]

# Reset pins, release: into each domain through its reset synchronizer
set_max_delay -ignore_clock_latency 909 -from [get_ports {rst_core_n rst_link_n}]
# Same pins: assertion is asynchronous, so there is no removal relation to hold
set_false_path -hold -from [get_ports {rst_core_n rst_link_n}]

# Reset pins, assertion: both pins close the link readies and the FIFO pushes through one gate. A
# link edge more than reset_window after either pin falls sees no push at the Gray write pointers or
# the ready flops, whose setup is included, and the readies low at the pins. The pins' input delay of 400
# counts from the mean clock arrival, which release 1.2 holds within 10 ps of 1.1's (228.7 ps for
# clk_core and 118.1 ps for clk_link at SS), and the readies' output delay is the mode's. The bounds add
# these back with the earliest arrival allowed, so that a later tree only tightens them.
set reset_window 350
set core_arrival_min 218.7
set link_arrival_min 108.1
set_max_delay -ignore_clock_latency [expr {$core_arrival_min + 400 + $reset_window}] -from [get_ports rst_core_n] \
  -to [get_pins {u_link_rx.u_*_fifo.wr_gray*/D u_link_rx.*_ready_held*/D}]
set_max_delay -ignore_clock_latency [expr {$link_arrival_min + 400 + $reset_window}] -from [get_ports rst_link_n] \
  -to [get_pins {u_link_rx.u_*_fifo.wr_gray*/D u_link_rx.*_ready_held*/D}]
set_max_delay -ignore_clock_latency [expr {$core_arrival_min + 400 + $link_ready_output_delay + $reset_window}] \
  -from [get_ports rst_core_n] -to [get_ports {lnk_cong_ready lnk_ack_ready}]
set_max_delay -ignore_clock_latency [expr {$link_arrival_min + 400 + $link_ready_output_delay + $reset_window}] \
  -from [get_ports rst_link_n] -to [get_ports {lnk_cong_ready lnk_ack_ready}]
