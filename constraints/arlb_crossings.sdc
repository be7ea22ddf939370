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

# Reset pins: asserted at any time, released into each domain through its reset synchronizer. The same
# bound holds rst_link_n's assertion through the push gate to the Gray write pointers and the ready
# flops' D pins. With the pin's input delay of 400 counted from a mean clk_link arrival of at least
# 108.1 ps at SS (1.1's less the 10 ps that release 1.2 allows), these paths take at most 400.9 ps.
set_max_delay -ignore_clock_latency 909 -from [get_ports {rst_core_n rst_link_n}]
# Same pins: assertion is asynchronous, so there is no removal relation to hold
set_false_path -hold -from [get_ports {rst_core_n rst_link_n}]
