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

# Ports outside the modes of their budgets
# The specification budgets the functional ports in func and the test ports in
# shift. The constraints keep each port's own budget in the other mode too, and
# this entry holds every port there to at least the least of them, 400 ps.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Hardened partitions, from their own flow's views
[[macro]]
name = "tp_slice"

[[macro]]
name = "tp_alloc"
