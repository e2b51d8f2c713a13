# ============================================================================
# backend.tcl  Top settings from scan stitching to GDS
# ============================================================================

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_port_buffer          BUFx2_ASAP7_75t_L
set sync_first_stage_pattern  {*_sync.first*}
set reset_sync_stage          {u_clk_reset_sync.q$_DFF_P_}

# ----------------------------------------------------------------------------
# H-tree
# ----------------------------------------------------------------------------
# Trunk, junction, branch and tap buffers, and the sizes that matching may
# give a branch buffer
set htree_buffer              BUFx16f_ASAP7_75t_L
set htree_branch_sizes        {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
                               BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
                               BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set htree_layers              {M6 M7}

# Buffers that bring each group of a region's registers, those on one leaf
# net or below one clock gate, to the region's latest group
set gate_balance_buffer       BUFx4_ASAP7_75t_L
set gate_balance_step         20.0
set gate_balance_limit        8

# Buffers that may follow a region's tap, to bring its registers' insertion
# to the partitions'
set region_delay_buffer       BUFx4_ASAP7_75t_L
set region_delay_step         20.0
set region_delay_limit        8
set region_delay_sizes        {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
                               BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}

# Partitions' common insertion target at SS
set partition_insertion       275.2

# Region trees below the top's taps
set clock_buffers             {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer         BUFx12f_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# As in the partitions, hold is repaired with a margin for the difference
# between the flow's timing and sign-off's
set setup_margin              0.0
set hold_margin               10.0

# Slew and capacitance are repaired 15% below their limits at the tree,
# global route and ECO, because the routed slew of long nets exceeds the
# estimate that repair works on
set repair_design_options     {-slew_margin 15 -cap_margin 15}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The H-tree's own nets are the only clock nets that are not leaves, and the
# global router keeps those on the clock layers
set clock_min_layer           M6
set layer_adjustments         {M2 0.25 M3 0.25 M4 0.15 M5 0.15 M6 0.15 M7 0.15}

# ----------------------------------------------------------------------------
# Filler and outputs
# ----------------------------------------------------------------------------
set fill_cells                {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                               FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                               FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set physical_cells            [concat TAPCELL_ASAP7_75t_L $fill_cells]
