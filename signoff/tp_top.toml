# ============================================================================
# tp_top.toml  Sign-off configuration of the top level
# ============================================================================
include = ["signoff/tp_top.limits.toml", "signoff/tp_top.bumps.toml"]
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

# Memories inside the partitions, with the project's own simulation models and
# run-time Liberty copies without the kit's placeholder internal power (make
# macro-libs)
[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]
lib   = { slow = "build/macro_libs/fakeregfile_128x64.lib", typical = "build/macro_libs/fakeregfile_128x64.lib", fast = "build/macro_libs/fakeregfile_128x64.lib" }

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]
lib   = { slow = "build/macro_libs/fakeram_256x64.lib", typical = "build/macro_libs/fakeram_256x64.lib", fast = "build/macro_libs/fakeram_256x64.lib" }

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

# Hardened partitions, by the views that the top was built with (copied from
# each partition's own views) and the partitions' own GDS and sign-off runs
[[macro]]
name   = "tp_slice"
lef    = "build/tp_top/views/tp_slice.lef"
gds    = "build/tp_slice/final.gds"
lib    = { slow = "build/tp_top/views/tp_slice_slow.lib", typical = "build/tp_top/views/tp_slice_typical.lib", fast = "build/tp_top/views/tp_slice_fast.lib" }
report = "build/tp_slice/signoff/report.json"

[[macro]]
name   = "tp_alloc"
lef    = "build/tp_top/views/tp_alloc.lef"
gds    = "build/tp_alloc/final.gds"
lib    = { slow = "build/tp_top/views/tp_alloc_slow.lib", typical = "build/tp_top/views/tp_alloc_typical.lib", fast = "build/tp_top/views/tp_alloc_fast.lib" }
report = "build/tp_alloc/signoff/report.json"

# Scan chains
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by placement after synthesis, and the RTL ties the top's scan_out bits low"

# Runs of the top-level testbench past the bench's twelve, from the cases'
# second list (tests/gen_cases.py, EXTRA_RUNS). They count for mutants and
# coverage, and not at a release run.
[[extra_bench]]
top      = "tp_tb"
files    = ["tb/tp_tb.sv"]
plusargs = ["+test=clear_read"]

# A register read that waits through the clear sweep must not count that wait
# towards its 32 cycles (Chaudiere-TP Specification, section Port priority);
# bench run clear_read fails when it does
[[fault]]
patch   = "tests/cases/faults/clear_wait.patch"
command = "make bench-extra"
says    = "against a busy lane returned"

# Power on the sustained workload, between the figures that the bench prints;
# the source points under the bump pads are in the included file
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
corner   = "TT"

# Crossings between clk and pclk, in func mode. In shift mode scan_en holds
# every flop on its shift input, and each chain stays in one domain.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "each reset pin feeds only its own domain's two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_pclk.request", "u_apb_clk.ack", "clk_ready"]
modes  = ["func"]
reason = "the bridge's four-phase request and acknowledge, and the clk domain's ready flag, each enter a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_pclk.request_addr", "u_apb_pclk.request_wdata", "u_apb_pclk.request_write"]
modes  = ["func"]
reason = "held by the pclk side from before the request rises until the acknowledge is seen, and taken in clk only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_clk.rdata", "u_apb_clk.error"]
modes  = ["func"]
reason = "held by the clk side while the acknowledge is high, and taken in pclk only on the synchronized acknowledge"
