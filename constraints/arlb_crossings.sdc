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
# the ready flops, whose setup is included, and the readies low at the pins. A pin's input delay of 400 counts from the
# mean clock arrival, and the ports' output delay is 560, so the bounds add these back. With both
# corners of the flow loaded, the slow corner's arrival is taken, and before the tree it is zero.
set reset_window 300
if {[catch {mean_clock_arrival clk_core} core_mean] && [catch {mean_clock_arrival clk_core SS} core_mean]} {
  set core_mean 0.0
}
if {[catch {mean_clock_arrival clk_link} link_mean] && [catch {mean_clock_arrival clk_link SS} link_mean]} {
  set link_mean 0.0
}
set_max_delay -ignore_clock_latency [expr {$core_mean + 400 + $reset_window}] -from [get_ports rst_core_n] \
  -to [get_pins {u_link_rx.u_*_fifo.wr_gray*/D u_link_rx.*_ready_held*/D}]
set_max_delay -ignore_clock_latency [expr {$link_mean + 400 + $reset_window}] -from [get_ports rst_link_n] \
  -to [get_pins {u_link_rx.u_*_fifo.wr_gray*/D u_link_rx.*_ready_held*/D}]
set_max_delay -ignore_clock_latency [expr {$core_mean + 400 + 560 + $reset_window}] -from [get_ports rst_core_n] \
  -to [get_ports {lnk_cong_ready lnk_ack_ready}]
set_max_delay -ignore_clock_latency [expr {$link_mean + 400 + 560 + $reset_window}] -from [get_ports rst_link_n] \
  -to [get_ports {lnk_cong_ready lnk_ack_ready}]
