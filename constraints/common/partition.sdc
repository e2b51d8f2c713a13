# ============================================================================
# partition.sdc  Port budgets at a partition boundary
# ============================================================================

# Every partition port is registered on both sides of the boundary. Of the
# 970 ps after setup uncertainty, 400 ps belong to the capturing side; the
# launching side keeps 370 ps, and the crossing the rest.
set boundary_input_max   570.0
set boundary_output_max  600.0

# Across every boundary the plan holds 20 ps of data delay beyond the
# launching clock-to-QN (40 ps at FF) against the clock's share of hold. A
# partition takes 15 ps of it towards the top and 10 ps towards another
# partition. The hold uncertainty is counted once, by the capturing side.
set hold_uncertainty     10.0
set launch_clock_to_qn   40.0
set top_share            15.0
set event_share          10.0
set top_input_min        [expr {$hold_uncertainty - $top_share}]
set top_output_min       [expr {$hold_uncertainty - $launch_clock_to_qn - $top_share}]
set event_input_min      [expr {$hold_uncertainty - $event_share}]
set event_output_min     [expr {$hold_uncertainty - $launch_clock_to_qn - $event_share}]

# Scan shift runs from the top's test pins, which have 4 ns outside the die,
# and the top's wiring to the partition adds up to 1 ns
set boundary_scan_max    5000.0

# ----------------------------------------------------------------------------
# Electrical environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# The clock port is driven by the top's H-tree tap buffer (BUFx16f), which
# is modelled by the strongest mid-size buffer. The port feeds the tree's
# root and the macro clock buffers directly, so a weak model such as the
# data ports' BUFx2 would make a partition's clock arrive later when timed
# alone than in flat timing of the whole block.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]
