# ============================================================================
# tp_slice.toml  Sign-off configuration of the tag slice partition
# ============================================================================
include = "signoff/tp_slice.limits.toml"
design  = "designs/tp_slice.json"
patience = 2

[files]
synth = "build/tp_slice/1_synth.v"
odb   = "build/tp_slice/final.odb"
gds   = "build/tp_slice/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/tp_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tp_slice.sdc"]

# Memories with the project's own simulation models
[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# The allocator's memory, needed only where the bench simulates the top
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]
