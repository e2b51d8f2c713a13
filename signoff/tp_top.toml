# ============================================================================
# tp_top.toml  Sign-off configuration of the top level
# ============================================================================
include = "signoff/tp_top.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/tp_top/1_synth.v"
odb   = "build/tp_top/final.odb"
gds   = "build/tp_top/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/tp_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tp_top.sdc"]

# Memories with the project's own simulation models
[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]
