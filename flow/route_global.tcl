# ----------------------------------------------------------------------------
# route_global.tcl -- global routing and repair on its estimates
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] late_common.tcl]
source_settings place
source_settings cts
source_settings route

read_stage_corners cts
set ::clock_tree_built 1
read_sdc $sdc_func
set_wire_parasitics
set_dont_use $sized_dont_use
set report_dir [stage_dir route_global]
set summary    $report_dir/timing_summary.rpt
file delete $summary

set_routing_layers -signal $route_min_layer-$route_max_layer -clock $clock_min_layer-$clock_max_layer
set_global_routing_layer_adjustment $route_min_layer-$route_max_layer $route_adjustment

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

global_route -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_timing global $summary

# ----------------------------------------------------------------------------
# Repair on the routes
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $groute_setup_margin
repair_timing -hold -hold_margin $groute_hold_margin
legalize $report_dir
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
report_corner_timing repaired $summary

report_checks -path_delay max -group_path_count $report_path_count -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count $report_path_count -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $report_dir/hold_paths.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The ASAP7 technology LEF holds no antenna rules, so this check cannot find
# a violation. It runs so that a kit with rules would be checked here.
set antennas [check_antennas -report_file $report_dir/antennas.rpt]
puts "antennas: $antennas violations, by the technology LEF's rules"
if {$antennas} { fail "$antennas antenna violations after global routing" }

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

check_macros
check_supplies 1
check_constraints $report_dir/check_setup.rpt
report_design_area
write_stage route_global
write_guides $report_dir/$design_top.guide
