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
