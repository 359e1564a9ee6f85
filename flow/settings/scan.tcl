# ----------------------------------------------------------------------------
# scan.tcl -- scan flops, chains and the scan enable tree
# ----------------------------------------------------------------------------

set scan_chain_count      16
set scan_swap             {DFFHQNx1_ASAP7_75t_ SDFHx1_ASAP7_75t_
                           DFFHQNx2_ASAP7_75t_ SDFHx2_ASAP7_75t_
                           DFFHQNx3_ASAP7_75t_ SDFHx3_ASAP7_75t_}
set scan_band_width       5.0
set scan_enable_port      scan_en
set scan_in_port          scan_in
set scan_out_port         scan_out
set scan_enable_leaf_load 16
# Trunk nets of 16 loads spread over the die reached 0.322 ns at SS, above
# the 0.32 ns limit, once the tree was held from repair.
set scan_enable_fanout    8
set scan_enable_root_load 4
set scan_enable_buffer    BUFx6f_ASAP7_75t_R
set scan_enable_trunk     BUFx12f_ASAP7_75t_R
