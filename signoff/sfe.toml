# Hoopoe-SFE sign-off configuration
include = "signoff/sfe.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/sfe/1_2_yosys.v"
odb = "build/sfe/6_final.odb"
gds = "build/sfe/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/sfe_func.sdc"]
vars = { SFE_CORE_PERIOD_PS = "937.5" }

[[mode]]
name = "shift"
sdc = ["flow/sfe_shift.sdc"]
vars = { SFE_CORE_PERIOD_PS = "937.5" }

# Memories
[[macro]]
name = "fakeram_256x128"

# Scan: the flow swaps every flop for a scan flop after synthesis and stitches
# the chains by location after placement, so the netlist of files.synth has
# neither. The scan ports stand in the RTL with their outputs tied low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after synthesis and the chains are stitched by location after placement"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.core_ack_q", "u_ring_node.request_q", "u_ring_node.snapshot_ack_q", "u_ring_node.snapshot_request_q"]
reason = "command request and acknowledge, and status snapshot request and acknowledge, each a level into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously at its port and enters its own domain through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.kind_q", "u_ring_node.increment_data", "u_ring_node.increment_address", "u_ring_node.start_rounds", "u_ring_node.start_log_length"]
reason = "command fields held steady by the ring node from the request's rise until the acknowledge returns, and read by the core only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_status_q"]
reason = "status held steady by the core from the snapshot request's toggle until the ring acknowledges it, and captured by the ring only when the synchronized request toggles"

# Constant outputs
[[allow]]
what = "constant_output"
names = ["east_leaf_tag[37]", "east_leaf_tag[38]", "east_leaf_tag[39]"]
reason = "the tag's round field is eight bits wide and a job has at most 30 rounds, so its top three bits are always zero"
