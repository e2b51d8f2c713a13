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

# Port budgets at the partition boundary, as derived in the floorplan plan
[[timing.port]]
name      = "evt_*"
input_ns  = [0.0, 0.57]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4
[[timing.port]]
name      = "cfg_*"
input_ns  = [-0.005, 0.57]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4
[[timing.port]]
name      = "reg_*"
input_ns  = [-0.005, 0.57]
output_ns = [-0.045, 0.60]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4
[[timing.port]]
name      = "quota_*"
input_ns  = [-0.005, 0.57]
output_ns = [-0.045, 0.60]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4
[[timing.port]]
name      = "rst_n"
input_ns  = [-0.005, 0.57]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [-0.005, 0.57]
output_ns = [-0.045, 0.57]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [-0.005, 5.0]
output_ns = [-0.045, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4
[[timing.port]]
name      = "test_mode"
input_ns  = [-0.005, 0.57]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4
[[timing.port]]
name      = "clk"
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4
