# ----------------------------------------------------------------------------
# place_global.tcl -- timing-driven global placement at SS
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source_settings place

read_stage scan_swap
read_sdc $sdc_func
set_wire_parasitics
set_dont_use $dont_use_cells
set report_dir [stage_dir place_global]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

check_macros
check_supplies
# The scan inputs of the flops are joined only by the stitch stage, which
# checks every endpoint.
check_constraints $report_dir/check_setup.rpt {*/SI}
write_stage place_global
write_verilog -remove_cells $physical_cells $report_dir/$design_top.v
