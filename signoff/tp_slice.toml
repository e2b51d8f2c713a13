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

# Port budgets at the partition boundary, as derived in the floorplan plan
[[timing.port]]
name      = "rec_in*"
input_ns  = [-0.005, 0.57]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4
[[timing.port]]
name      = "cfg_*"
input_ns  = [-0.005, 0.57]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4
[[timing.port]]
name      = "rst_n"
input_ns  = [-0.005, 0.57]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4
[[timing.port]]
name      = "rec_out*"
output_ns = [-0.045, 0.60]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4
[[timing.port]]
name      = "stat_*"
output_ns = [-0.045, 0.60]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4
[[timing.port]]
name      = "evt_*"
output_ns = [-0.040, 0.60]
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
