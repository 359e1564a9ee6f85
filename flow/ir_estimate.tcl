# ----------------------------------------------------------------------------
# ir_estimate.tcl -- static drop of the final block, for comparing grids
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] late_common.tcl]

read_stage_corners final
set ::clock_tree_built 1
read_sdc $sdc_func
set_wire_parasitics
read_spef -corner ss $build_dir/route_detail/$design_top.spef
set report_dir [stage_dir ir_estimate]

# The figure serves only to compare two grids on one activity. Every input
# toggles at the same rate, the SRAMs draw nothing, and the straps on M9 are
# ideal sources, so it is not the sign-off's drop.
set_power_activity -input -activity 0.2
set_power_activity -input_port scan_en -activity 0.0

foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner ss -source_type STRAPS \
        -voltage_file $report_dir/$net.voltage.csv
}
