# ============================================================================
# tp_alloc.toml  Sign-off configuration of the allocator partition
# ============================================================================
include = "signoff/tp_alloc.limits.toml"
design  = "designs/tp_alloc.json"
patience = 2

[files]
synth = "build/tp_alloc/1_synth.v"
odb   = "build/tp_alloc/final.odb"
gds   = "build/tp_alloc/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/tp_alloc.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tp_alloc.sdc"]

# Memories with the project's own simulation models
[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]
