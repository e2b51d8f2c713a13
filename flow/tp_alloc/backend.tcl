# ============================================================================
# backend.tcl  Allocator settings from scan stitching to GDS
# ============================================================================

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_columns              8
set scan_port_buffer          BUFx2_ASAP7_75t_L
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
set macro_clock_pins          {fakeregfile_128x64 {rclk wclk} fakeram_256x64 {clk}}

# The registers' mean arrival is brought to the partitions' common insertion target at
# SS and FF by buffers ahead of the tree, so that the flops of both
# partition types fall in one span at the top. The skew limit is the
# allocator's share of the block's skew budget.
set clock_insertion_target    {slow 275.2 fast 160.4}
set clock_insertion_tolerance {slow 15.0  fast 15.0}
set clock_skew_limit          {slow 70.0  fast 70.0}

# Branches of the tree (leaf buffers, clock gates and flops on trunk nets)
# whose flops' mean arrival lies further than the tolerance (ps, SS) from the
# mean of all flops try tree nets with a load within the reach (um), and
# the early ones a delay buffer of these sizes, up to the number of tries
# (clock_balance.tcl)
set clock_balance_tolerance   10.0
set clock_balance_reach       30.0
set clock_balance_tries       150
set clock_balance_delays      {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}
# Leaf buffer sizes in order of drive strength, of which a branch may take
# the next one or two, stronger where late and weaker where early
set clock_balance_strengths   {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
                               BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# Widening of the span (ps at SS) that a move may cost where it brings its
# branch at least 10 ps nearer the mean (clock_balance.tcl).
# The allocator's gates hang on nets that its late register tree shares
set clock_balance_widen       2.0
set clock_delay_buffer        BUFx4_ASAP7_75t_L
# Sizes that the chain's last buffer may take, so that the mean lands within
# the tolerance where one BUFx4 step is larger (cts.tcl)
set clock_delay_sizes         {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
                               BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
                               BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}

# Flops across a macro from their leaf buffer, which the tree stage refuses
# (three in the first tree with these limits), move to a leaf on their own
# side, or get one, as in the slice (cts.tcl). The reach is the tree
# builder's own cluster diameter, so that no other flop moves.
set clock_sink_reach          50.0

# The macro clock pins lead the registers' mean arrival by this much at FF,
# which covers most of the macros' 55 ps input hold
set macro_clock_lead          40.0

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Hold is repaired with a margin for the difference between the flow's
# timing and sign-off's, which read 6 ps worse at FF on a port path
set setup_margin              0.0
set hold_margin               10.0

# Global routes read back from the routed database reach only some pins of a
# few nets (RSZ-0074 on net6111 and _02374_), and any move that rebuilds such
# a net stops the session. The routed allocator is therefore repaired by
# sizing, threshold swaps and pin swaps alone, which met 20 ps of margin.
set eco_repair_options        {-skip_buffer_removal -skip_buffering -skip_gate_cloning}

# Hold buffers move between their driver and loads before the global route
# stage legalizes them, in six passes (grt.tcl): on the tree database of
# tp_alloc_power_1 the stage then read -61.2 ps of setup at SS in place of
# -153.0 ps
set hold_smoothing_passes     6

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set clock_min_layer           M4

# At 0.25 on M2 and M3 the global router had to route round full gcells in
# the strips beside the macro row, and sent 182 nets over 10 um out of their
# way (register read data among them), which cost 300 ps of setup
set layer_adjustments         {M2 0.15 M3 0.15 M4 0.05 M5 0.05}

# ----------------------------------------------------------------------------
# Filler and outputs
# ----------------------------------------------------------------------------
# A gap next to a cell takes filler of that cell's threshold flavour
set fill_cells                {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                               FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                               FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set physical_cells            [concat TAPCELL_ASAP7_75t_L $fill_cells]
