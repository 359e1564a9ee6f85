# ----------------------------------------------------------------------------
# eco_route.tcl -- detailed routing of the changed nets and routed timing
# ----------------------------------------------------------------------------

# The release 1.0 scripts stay as they are, so the routing and routed reports
# below repeat those of route_detail.tcl instead of moving into a shared file.
source [file join [file dirname [info script]] late_common.tcl]
source $flow_dir/settings/place.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl

read_stage_corners eco_edit
set ::clock_tree_built 1
read_sdc $sdc_func
set_wire_parasitics
set report_dir [stage_dir route_detail]
set summary    $report_dir/timing_summary.rpt
file delete $summary $report_dir/violations.rpt

set_routing_layers -signal $route_min_layer-$route_max_layer -clock $clock_min_layer-$clock_max_layer

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Nets that kept their wires are taken up where they stand, and only the
# nets that lost theirs in the edit are routed again.
detailed_route \
    -output_drc $report_dir/violations.rpt \
    -verbose    1 \
    {*}[tool_options detailed_route]

if {![file exists $report_dir/violations.rpt]} { fail "the router wrote no violation report" }
set stream [open $report_dir/violations.rpt]
set violations [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
puts "router violations: $violations"

write_stage route_detail

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

extract_for_timing $extraction_rules $report_dir/$design_top.spef
report_corner_timing routed $summary
report_checks -path_delay max -group_path_count $report_path_count -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count $report_path_count -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $report_dir/hold_paths.rpt

# The case analysis of both modes stops slews at scan_en, which the sign-off
# still judges, so the slew limits are reported with it lifted, 5% under the
# library's limit.
unset_case_analysis [get_ports scan_en]
set_max_transition [expr {0.95 * $slew_limit}] [current_design]
report_check_types -max_slew -violators -digits 3 > $report_dir/slew_violators.rpt
set stream [open $report_dir/slew_violators.rpt]
set slew_violators [regexp -all -line {VIOLATED} [read $stream]]
close $stream
puts "slew violators with scan_en free, at 95% of the limit: $slew_violators"
set_case_analysis 0 [get_ports scan_en]

if {$violations > $droute_violation_limit} {
    file delete $build_dir/route_detail/$design_top.odb
    fail "$violations router violations, see $report_dir/violations.rpt"
}
