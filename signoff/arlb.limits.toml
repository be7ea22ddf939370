kind = "block"
kit = "asap7"
cells = 150000                   # ceiling: twice the 75,000-cell estimate

[limits]
ir_drop_pct = 3                  # static drop on each rail

[routing]
top_layer = "M7"                 # signals on M1 to M7
top_supply_layer = "M9"          # M8 and M9 carry supplies only

[timing]
max_delay_ns = 0.909             # crossings and asynchronous inputs, within one core period

# CLOCKS

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.909                # 1.10 GHz speed grade at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_link"]
modes = ["func"]
period_ns = 1.111                # 900 MHz, asynchronous to clk_core
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0                 # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_link"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# PORTS

[[timing.port]]
name = ["desc_*"]                # transmit engine, west edge
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["dec_*"]                 # packet builder, east edge
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["lnk_*"]                 # fabric receive side across a channel, north edge
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]                     # clocks, resets and scan ports in functional mode
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]                     # every port in scan shift
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# GOALS

[[goal]]
figure = "bench_decisions_per_cycle"   # two lanes, one congestion update every 32 cycles
min = 1.8

[[goal]]
figure = "bench_latency_cycles"        # acceptance to decorated output, without contention
max = 8

[[goal]]
figure = "die_area_um2"                # outline fixed at RTL freeze: die 206.82 x 159.57 um, 1.3:1 at 62%
max = 33003
