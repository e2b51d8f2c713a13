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

# Memories with the project's own simulation models. Their Liberty files are
# run-time copies without the kit's placeholder internal power (make
# macro-libs), so that macro power is the specification's estimate alone.
[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]
lib   = { slow = "build/macro_libs/fakeregfile_128x64.lib", typical = "build/macro_libs/fakeregfile_128x64.lib", fast = "build/macro_libs/fakeregfile_128x64.lib" }

# The allocator's memory, needed only where the bench simulates the top
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]
lib   = { slow = "build/macro_libs/fakeram_256x64.lib", typical = "build/macro_libs/fakeram_256x64.lib", fast = "build/macro_libs/fakeram_256x64.lib" }

# The specification's test_mode marks the test modes for the chip's test
# controller and is read by no logic of the block
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "a static test mode marker that the block's logic does not read"

# Scan chains
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by placement after synthesis, and the RTL ties scan_out low"

# Slice bench at the partition's own ports, for the event registers and
# write-back across a reset, which the allocator's clear hides from the top's
# ports. It counts for mutants and coverage, and not at a release run.
[[extra_bench]]
top      = "tp_slice_tb"
files    = ["tb/tp_slice_tb.sv"]
plusargs = ["+test=slice_resets"]

# Power on the sustained workload, between the figures that the bench prints
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
corner   = "TT"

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
output_ns = [-0.060, 0.60]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4
[[timing.port]]
name      = "stat_*"
output_ns = [-0.060, 0.60]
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
# The top's H-tree tap buffer drives the partition's clock pin, modelled by
# the strongest mid-size buffer
[[timing.port]]
name      = "clk"
driver    = "BUFx8_ASAP7_75t_L"
load_ff   = 4
