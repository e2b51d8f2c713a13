# ============================================================================
# tp_top.sdc  Top-level constraints for func and shift modes
# ============================================================================

# Times in ps, capacitance in fF. Paths count from the project's root. The
# shared file names the mode and sets clk, its uncertainty, the derates and
# the test controls.
source constraints/common/mode.sdc

# ----------------------------------------------------------------------------
# APB clock
# ----------------------------------------------------------------------------
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold  10 [get_clocks pclk]

# The memories have only a typical view and take 10% each way. They lie inside
# the partitions, so only a flat read of the hierarchy finds them.
set typical_only [get_cells -quiet -hierarchical -filter "ref_name =~ fake*"]
if {[llength $typical_only]} {
  set_timing_derate -cell_delay -early 0.90 $typical_only
  set_timing_derate -cell_delay -late  1.10 $typical_only
}

# ----------------------------------------------------------------------------
# Ports by interface
# ----------------------------------------------------------------------------
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Chain 11 shifts on pclk, chains 0 to 10 on clk
set pclk_chain   11
set clk_scan_in  {}
set clk_scan_out {}
for {set chain 0} {$chain < $pclk_chain} {incr chain} {
  lappend clk_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}
set pclk_scan_in  [get_ports "scan_in\[$pclk_chain\]"]
set pclk_scan_out [get_ports "scan_out\[$pclk_chain\]"]

# Every port is constrained in every mode. The budgets bind records, quotas
# and APB in func and the scan ports in shift, and the other mode keeps the
# same delays on its own clocks.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# ----------------------------------------------------------------------------
# clk: records and quotas
# ----------------------------------------------------------------------------
set_input_delay  {*}$clk_outside -max 450 [get_ports rec_in_*]
set_input_delay  {*}$clk_outside -min 0   [get_ports rec_in_*]
set_output_delay {*}$clk_outside -max 500 [get_ports rec_out_*]
set_output_delay {*}$clk_outside -min 0   [get_ports rec_out_*]

set_input_delay  {*}$clk_outside -max 450 [get_ports quota_ready]
set_input_delay  {*}$clk_outside -min 0   [get_ports quota_ready]
set_output_delay {*}$clk_outside -max 400 [get_ports {quota_valid quota_data*}]
set_output_delay {*}$clk_outside -min 0   [get_ports {quota_valid quota_data*}]

# ----------------------------------------------------------------------------
# pclk: APB
# ----------------------------------------------------------------------------
set_input_delay  {*}$pclk_outside -max 4000 $apb_inputs
set_input_delay  {*}$pclk_outside -min 0    $apb_inputs
set_output_delay {*}$pclk_outside -max 4000 $apb_outputs
set_output_delay {*}$pclk_outside -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set_input_delay  {*}$clk_outside  -max 4000 [concat $clk_scan_in [get_ports {scan_en test_mode}]]
set_input_delay  {*}$clk_outside  -min 0    [concat $clk_scan_in [get_ports {scan_en test_mode}]]
set_output_delay {*}$clk_outside  -max 4000 $clk_scan_out
set_output_delay {*}$clk_outside  -min 0    $clk_scan_out
set_input_delay  {*}$pclk_outside -max 4000 $pclk_scan_in
set_input_delay  {*}$pclk_outside -min 0    $pclk_scan_in
set_output_delay {*}$pclk_outside -max 4000 $pclk_scan_out
set_output_delay {*}$pclk_outside -min 0    $pclk_scan_out

# Scan data moves only at the tester's 10 ns rate, and in func nothing takes
# it. scan_en is held low there, so every SI pin that a clk scan input reaches
# is deselected, and the tester reads scan_out only in shift. The flops' SI
# checks ignore SE, so func and the flow would time these paths on the 1 ns
# clk without the ten cycles. Hold stays at the launch edge. The flat timing
# check proves the SI and SE part on the final netlists in func.
if {$::sdc_mode ne "shift"} {
  set_multicycle_path 10 -setup -from $clk_scan_in
  set_multicycle_path 9  -hold  -from $clk_scan_in
  set_multicycle_path 10 -setup -to   $clk_scan_out
  set_multicycle_path 9  -hold  -to   $clk_scan_out
}

# The flow leaves scan_en free so that repair sees the shift paths. It
# changes only between shift and capture, also at the pclk flops, which the
# clk to pclk bound below would otherwise catch. load_corners.tcl sets the
# bound again, but only for the stages from the tree on.
if {$::sdc_mode eq "flow"} {
  set_max_delay 10000 -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Crossings and resets
# ----------------------------------------------------------------------------
# clk and pclk are asynchronous. Each crossing either enters a two-stage
# synchronizer or carries data that a synchronized handshake holds steady, so
# each direction is bounded to one clk period and needs no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# rst_n and presetn are asynchronous pins that feed only their own two-stage
# synchronizers. The bound keeps each pin's wire within one clk period, and
# the synchronizer makes a hold check meaningless.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
