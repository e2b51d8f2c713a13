# ============================================================================
# tp_alloc.sdc  Allocator partition constraints
# ============================================================================

# Paths count from the project's root, where every tool is started
source constraints/common/mode.sdc
source constraints/common/partition.sdc

# Typical-only views of the counter macros and the curve memory
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Events from the slices
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -max $boundary_input_max  [get_ports evt_*]
set_input_delay  {*}$outside -min $event_input_min     [get_ports evt_*]

# ----------------------------------------------------------------------------
# Register port and configuration from the top
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -max $boundary_input_max  [get_ports {cfg_* reg_req reg_addr* rst_n}]
set_input_delay  {*}$outside -min $top_input_min       [get_ports {cfg_* reg_req reg_addr* rst_n}]
set_output_delay {*}$outside -max $boundary_output_max [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$outside -min $top_output_min      [get_ports {reg_ack reg_rdata*}]

# ----------------------------------------------------------------------------
# Quota stream to the quota station
# ----------------------------------------------------------------------------
set_output_delay {*}$outside -max $boundary_output_max [get_ports {quota_valid quota_data*}]
set_output_delay {*}$outside -min $top_output_min      [get_ports {quota_valid quota_data*}]
set_input_delay  {*}$outside -max $boundary_input_max  [get_ports quota_credit]
set_input_delay  {*}$outside -min $top_input_min       [get_ports quota_credit]

# ----------------------------------------------------------------------------
# Test
# ----------------------------------------------------------------------------
set scan_max [expr {$::sdc_mode eq "shift" ? $boundary_scan_max : $boundary_input_max}]
set_input_delay  {*}$outside -max $scan_max            [get_ports {scan_in* scan_en test_mode}]
set_input_delay  {*}$outside -min $top_input_min       [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$outside -max $scan_max            [get_ports scan_out*]
set_output_delay {*}$outside -min $top_output_min      [get_ports scan_out*]
