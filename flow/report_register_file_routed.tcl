# ----------------------------------------------------------------------------
# report_register_file_routed.tcl -- register file ports on the routed block
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] late_common.tcl]
source_settings place
source $flow_dir/report_register_file.tcl

# Only the slow corner is loaded, with the routed parasitics and propagated
# clocks, as the sign-off timer reads the block.
read_stage route_detail
set ::clock_tree_built 1
read_sdc $sdc_func
set spef $build_dir/route_detail/$design_top.spef
if {![file exists $spef]} { fail "missing $spef" }
read_spef $spef
set_propagated_clock [all_clocks]
report_register_file_ports $build_dir/route_detail/register_file_ports.rpt
