include = ["signoff/arlb.limits.toml", "signoff/arlb_common.toml"]
design = "build/eco/path_mask/src/design.json"
patience = 3

# Release 1.1 is the path mask ECO on the released 1.0 layout. The design is the patched copy that
# make path_mask writes, and the layout is the ECO's.
[files]
synth = "build/eco/path_mask/synth/arlb.v"
def = "build/eco/path_mask/layout/6_final.def"
gds = "build/eco/path_mask/layout/6_final.gds"

# FROZEN
# The start is the released final DEF.
[frozen]
start = "build/flow/arlb/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_config.path_mask*"]
reason = "ports, pins, pin order and outline: the chip integrates 1.1 in the place of 1.0 without change; placement: no 1.0 cell moves or goes, fill aside; clock tree: the 1.0 tree stays, except the six new mask registers, which join existing leaves"

# GOALS
# Bounds from the planned change in the specification, section Path mask (release 1.1): about 100 new
# cells, no 1.0 cell moved, and the touched nets routed again.
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 20

[[goal]]
figure = "nets_rerouted"
max = 400
