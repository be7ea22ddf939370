include = "signoff/arlb.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/arlb.v"
def = "build/flow/arlb/6_final.def"
gds = "build/flow/arlb/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/arlb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/arlb_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_link_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released into its clock domain through a reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_rx.u_cong_fifo.wr_gray*", "u_link_rx.u_ack_fifo.wr_gray*", "u_link_rx.u_cong_fifo.rd_gray*", "u_link_rx.u_ack_fifo.rd_gray*"]
reason = "Gray-coded FIFO pointers into two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_link_rx.u_cong_fifo.words*", "u_link_rx.u_ack_fifo.words*"]
reason = "FIFO words, read by the core only once the synchronized write pointer covers them"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement, which rewires scan_out"

# POWER
[power]
mode = "func"

[power.macro_mw]
fakeram_256x64 = 0.05        # 2.95 mW by its Liberty at full rate, counted at 3 mW
