include = ["signoff/arlb.limits.toml", "signoff/arlb_common.toml"]
design = "build/eco/sweep_interval/src/design.json"
patience = 3

# Release 1.3.1 is the metal-only ECO on the routed 1.3 layout. The design is the patched copy, and the
# layout is the ECO's.
[files]
synth = "build/eco/sweep_interval/synth/arlb.v"
def = "build/eco/sweep_interval/layout/6_final.def"
gds = "build/eco/sweep_interval/layout/6_final.gds"

# FROZEN
# The start is the released 1.3 final DEF.
[frozen]
start = "build/flow/arlb/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M1", "M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "ports, pins, pin order and outline: 1.3.1 is a drop-in for 1.3; placement and base layers: a metal-only change uses spares that 1.3 placed, fill included; clock tree: no sink or buffer of 1.3 changes; layers: only M2 to M4 and V1 to V3 are new masks, so M1, M5 to M9 and V4 to V8 keep every wire, via and fill shape"

# GOALS
# A metal-only change adds, removes, moves and resizes no cell. The spares that it uses were placed in 1.3.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
