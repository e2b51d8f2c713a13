# ============================================================================
# mode.sdc  Mode selection and main clock for every level
# ============================================================================

# Sign-off names the mode. The implementation flow names none and gets the
# func clock with scan_en and test_mode left free, so that repair sees the
# shift paths as well as the functional ones.
set ::sdc_mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set ::sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set ::sdc_mode $::env(SIGNOFF_MODE)
}
if {$::sdc_mode ni {func shift flow}} {
  error "mode.sdc: unknown mode $::sdc_mode"
}

# ----------------------------------------------------------------------------
# Main clock
# ----------------------------------------------------------------------------
set clk_period [expr {$::sdc_mode eq "shift" ? 10000.0 : 1000.0}]

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30.0 [get_clocks clk]
set_clock_uncertainty -hold  10.0 [get_clocks clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
if {$::sdc_mode ne "flow"} {
  set test_value [expr {$::sdc_mode eq "shift" ? 1 : 0}]
  # Static within a mode: both low in func, both high in shift
  set_case_analysis $test_value [get_ports {scan_en test_mode}]
}
