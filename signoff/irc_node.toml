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
sdc = ["constraints/irc_node_func.sdc", "constraints/irc_node_chain_in.sdc"]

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
from_ns = "power_window_start_ns"
to_ns = "power_window_end_ns"

# Power goal at full load: release 1.0.1's 34.64 mW less 10% of its standard-cell power (18.515 mW); 15 mW are
# the five SRAMs at 3 mW each
[[goal]]
figure = "power_mw"
max = 32.8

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
scheme = "synchroniser"
from = ["u_cfg_cdc.command_ack", "u_cfg_cdc.command_request", "u_cfg_cdc.status_ack", "u_cfg_cdc.status_request"]
reason = "four-phase request and acknowledge of the configuration crossing, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.payload", "u_cfg_cdc.payload_kind"]
to = ["u_cfg_cdc.u_core_payload.q"]
reason = "command word held stable from the request until the acknowledge; the core captures it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.u_status_held.q"]
to = ["u_cfg_cdc.u_ring_status.q"]
reason = "status snapshot held stable from the core's acknowledge until the ring side drops its request, a core reset included; the ring side copies it on the synchronized acknowledge"
