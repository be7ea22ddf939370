include = ["signoff/arlb.limits.toml", "signoff/arlb_common.toml"]
design = "design.json"
patience = 3

# The layout stage that is judged; an earlier one can be named with -D stage=5_route while the flow is open.
[vars]
stage = "6_final"

[files]
synth = "build/synth/arlb.v"
def = "build/flow/arlb/$stage.def"
gds = "build/flow/arlb/$stage.gds"
