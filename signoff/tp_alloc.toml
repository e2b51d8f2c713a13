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

# Memories with the project's own simulation models. Their Liberty files are
# run-time copies without the kit's placeholder internal power (make
# macro-libs), so that macro power is the specification's estimate alone.
[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]
lib   = { slow = "build/macro_libs/fakeregfile_128x64.lib", typical = "build/macro_libs/fakeregfile_128x64.lib", fast = "build/macro_libs/fakeregfile_128x64.lib" }

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]
lib   = { slow = "build/macro_libs/fakeram_256x64.lib", typical = "build/macro_libs/fakeram_256x64.lib", fast = "build/macro_libs/fakeram_256x64.lib" }

# The specification's test_mode marks the test modes for the chip's test
# controller and is read by no logic of the allocator
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "a static test mode marker that the allocator's logic does not read"

# Scan chains
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by placement after synthesis, and the RTL ties scan_out low"

# Runs of the top-level testbench past the bench's twelve, from the cases'
# second list (tests/gen_cases.py, EXTRA_RUNS), with the other levels' RTL as
# the bench has it. They count for mutants and coverage, and not at a release
# run.
[[extra_bench]]
top      = "tp_tb"
files    = ["rtl/tp_slice.sv", "rtl/tp_slice_bank.sv", "rtl/tp_slice_hash.sv", "rtl/tp_sync2.sv", "rtl/tp_top.sv",
            "rtl/tp_top_apb_clk.sv", "rtl/tp_top_apb_pclk.sv", "rtl/tp_top_quota.sv", "rtl/tp_top_regs.sv",
            "rtl/tp_top_station.sv", "tb/tp_tb.sv"]
plusargs = ["+test=clear_read"]

# A register read that waits through the clear sweep must not count that wait
# towards its 32 cycles (Chaudiere-TP Specification, section Port priority);
# bench run clear_read fails when it does
[[fault]]
patch   = "tests/cases/faults/clear_wait.patch"
command = "make bench-extra"
says    = "against a busy lane returned"

# Power on the sustained workload, between the figures that the bench prints
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
corner   = "TT"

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
# The top's H-tree tap buffer drives the partition's clock pin, modelled by
# the strongest mid-size buffer
[[timing.port]]
name      = "clk"
driver    = "BUFx8_ASAP7_75t_L"
load_ff   = 4
