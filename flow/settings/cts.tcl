# ----------------------------------------------------------------------------
# cts.tcl -- clock trunk, regions, tree and post-tree repair
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Cells and wires
# ----------------------------------------------------------------------------

set clock_root_cell       BUFx24_ASAP7_75t_SL
set clock_trunk_cell      BUFx16f_ASAP7_75t_SL
set clock_branch_cell     BUFx12f_ASAP7_75t_SL
set clock_tap_cell        BUFx12f_ASAP7_75t_SL
set clock_pad_cell        BUFx2_ASAP7_75t_SL
set clock_sram_cell       BUFx24_ASAP7_75t_SL
set clock_tree_cells      {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
                           BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_estimate_layer  M5
set clock_ndr             clock_double
set clock_ndr_layers      M5:M7
set clock_min_layer       M4
set clock_max_layer       M7

# ----------------------------------------------------------------------------
# Trunk and regions
# ----------------------------------------------------------------------------

set trunk_height          0.5
set arm_buffers           2
set branch_reach          90.0
set south_slice_width     60.0
set strip_bands           2
set region_min_sinks      24
set gate_move_distance    20.0

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Gates that synthesis infers are cut into leaf clusters of at most this many
# registers within the diameter in um; 0 leaves every gate as the netlist has
# it. Gates of the wrapper keep their own trees, and an SRAM's gate takes the
# strong cell.
set leaf_gate_sinks       0
set leaf_gate_diameter    30.0
set wrapper_gate_pattern  *.u_icg
set sram_gate_cell        ICGx4_ASAP7_75t_SL

# With 1, the test enable of each leaf gate joins the scan enable leaf nearest
# to the gate's cluster, instead of the net that the scan stage built for the
# place that the first gate of its enable had.
set scan_enable_rejoin    0

# ----------------------------------------------------------------------------
# Local trees and balance
# ----------------------------------------------------------------------------

set tree_max_skew         25.0
set tree_cluster_size     64
set tree_cluster_diameter 60.0
set balance_rounds        6
set balance_tolerance     4.0
set pad_delay_estimate    14.0
set port_group_spread     40.0
set port_move_radius      30.0
set sram_clock_lead       10.0
set sram_climb_limit      2

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------

set cts_hold_margin       10.0
set cts_setup_margin      0.0

# ----------------------------------------------------------------------------
# Clock targets, per clock and corner, in ps
# ----------------------------------------------------------------------------

# Sign-off holds clk's port registers within 5% of its period of the mean.
set clock_limits {
    insertion_ps     350.0
    skew_ps           80.0
    port_spread_ps    40.0
    port_offset_ps    41.6
}
