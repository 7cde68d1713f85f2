include = "signoff/irc_node.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/irc_node/1_synth.v"
odb = "build/irc_node/6_final.odb"
gds = "build/irc_node/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/irc_node_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/irc_node_shift.sdc"]

# MEMORIES
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched on the placed database; the RTL ties scan_out low"

# POWER
[power]
workload = "test=workload"

# CLOCK BRANCH OF THE CHAIN OUTPUT
[[timing.offset]]
name = ["u_chain.chain_out_data_q*", "u_chain.chain_out_valid_q*"]
reason = "chain_out is timed from the clock pin with 350 ps inside the block; its 49 registers hang on a short ungated branch at the east-edge clk pin, ahead of the balanced tree"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through two-flop synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so in shift the resets are plain inputs held inactive"
