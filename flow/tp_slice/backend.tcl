# ============================================================================
# backend.tcl  Tag slice settings from scan stitching to GDS
# ============================================================================

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_columns              8
set scan_port_buffer          BUFx2_ASAP7_75t_L

# Each scan input passes two port buffers, because the chains start on any
# leaf of the tree and the flow times its ports from a register near the
# mean arrival of both corners at once, which at FF can lie later than
# sign-off's reference. The second buffer adds about 12 ps of hold at FF to
# a shift path that has nanoseconds of setup to spare.
set scan_input_stages         2
set sync_first_stage_pattern  {*_sync.first*}

# ----------------------------------------------------------------------------
# Nets across macros
# ----------------------------------------------------------------------------
set detour_buffer             BUFx4_ASAP7_75t_L
set detour_buffer_offset      1.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set clock_buffers             {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer         BUFx12f_ASAP7_75t_L
set macro_clock_buffer        BUFx6f_ASAP7_75t_L
set macro_clock_pins          {fakeregfile_128x64 {rclk wclk}}

# Leaf clusters are held to 20 um across, in place of the tree builder's own
# 50 um, to keep the clock slew at the flops under 60 ps at TT. Flops that
# still land far from their leaf buffer are moved by clock_sink_reach.
set clock_cluster_diameter    20.0

# Buffers ahead of the tree bring the registers' mean arrival to the
# insertion target at SS and FF. The allocator has the same target, so that
# the flops of both partition types fall in one span and events between
# them meet a like clock.
set clock_insertion_target    {slow 275.2 fast 160.4}
set clock_insertion_tolerance {slow 15.0  fast 15.0}
set clock_skew_limit          {slow 50.0  fast 50.0}

# Branches of the tree (leaf buffers, clock gates and flops on trunk nets)
# whose flops' mean arrival lies further than the tolerance (ps, SS) from the
# mean of all flops try tree nets with a load within the reach (um), and
# the early ones a delay buffer of these sizes, up to the number of tries
# (clock_balance.tcl)
set clock_balance_tolerance   8.0
set clock_balance_reach       20.0
set clock_balance_tries       60
set clock_balance_delays      {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}
# Leaf buffer sizes in order of drive strength, of which a branch may take
# the next one or two, stronger where late and weaker where early
set clock_balance_strengths   {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
                               BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# Widening of the span (ps at SS) that a move may cost where it brings its
# branch at least 10 ps nearer the mean (clock_balance.tcl).
# None for the slice, whose tree closes without it
set clock_balance_widen       0.0
set clock_delay_buffer        BUFx4_ASAP7_75t_L
# Sizes that the chain's last buffer may take, so that the mean lands within
# the tolerance where one BUFx4 step is larger (cts.tcl)
set clock_delay_sizes         {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
                               BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
                               BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}

# Flops farther than clock_sink_reach from their leaf buffer move to the
# nearest leaf of their branch, and then a leaf buffer farther than
# clock_leaf_reach from the centre of its flops moves to it (cts.tcl). The
# second move is needed as well, because a flop that joins a leaf up to
# 20 um away can still see more than 60 ps of clock slew at TT.
set clock_leaf_reach          6.0
set clock_sink_reach          20.0

# The macro clock pins lead the registers' mean arrival by this much at FF,
# which covers most of the macros' 55 ps input hold
set macro_clock_lead          40.0

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Hold is repaired with a margin, because sign-off can read a port path at
# FF about 6 ps worse than the flow's timing does
set setup_margin              0.0
set hold_margin               10.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set clock_min_layer           M4
# M4 and M5 give up only 10% of their tracks, because the global route
# needs their capacity at the macros' pin corners, where no horizontal
# track passes
set layer_adjustments         {M2 0.25 M3 0.25 M4 0.10 M5 0.10}

# ----------------------------------------------------------------------------
# Filler and outputs
# ----------------------------------------------------------------------------
# A gap next to a cell takes filler of that cell's threshold flavour
set fill_cells                {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                               FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                               FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set physical_cells            [concat TAPCELL_ASAP7_75t_L $fill_cells]

# ----------------------------------------------------------------------------
# Port hold from sign-off's reference
# ----------------------------------------------------------------------------
# The flow counts port budgets from the register nearest the mean arrival at
# both corners together, and sign-off from the one nearest the mean of each
# corner alone. With the banks' gated branches the flow's register stood
# 18 ps earlier at FF on the routed slice, so outputs that met hold here
# missed by up to 4.6 ps in sign-off. The outputs' hold is repaired against
# 15 ps more, which with the hold margin leaves sign-off about 7 ps.
set port_hold_lead            15.0

proc level_flow_constraints {} {
  global outside port_hold_lead event_output_min output_to_top_min top_output_min
  set_output_delay {*}$outside -min [expr {$event_output_min - $port_hold_lead}] [get_ports evt_*]
  set_output_delay {*}$outside -min [expr {$output_to_top_min - $port_hold_lead}] [get_ports {rec_out* stat_*}]
  set_output_delay {*}$outside -min [expr {$top_output_min - $port_hold_lead}] [get_ports scan_out*]
}
