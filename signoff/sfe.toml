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

[[mode]]
name = "shift"
sdc = ["flow/sfe_shift.sdc"]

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
