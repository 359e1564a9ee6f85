# ----------------------------------------------------------------------------
# route_detail.tcl -- detailed routing and routed timing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] late_common.tcl]
source_settings place
source_settings cts
source_settings route

set floor $droute_setup_floor
if {[info exists ::env(DROUTE_SETUP_FLOOR)] && $::env(DROUTE_SETUP_FLOOR) ne ""} {
    set floor $::env(DROUTE_SETUP_FLOOR)
    puts "detailed routing: setup floor lowered to $floor ps by DROUTE_SETUP_FLOOR"
}
set global_summary $build_dir/route_global/timing_summary.rpt
if {![file exists $global_summary]} { fail "missing $global_summary" }
set stream [open $global_summary]
set found [regexp -line {^timing repaired\s+ss setup wns_ps\s+(\S+)} [read $stream] -> global_wns]
close $stream
if {!$found} { fail "no repaired SS setup slack in $global_summary" }
if {$global_wns < $floor} {
    fail "global routes miss setup by $global_wns ps, below the floor of $floor ps: mend timing first"
}

read_stage_corners route_global
set ::clock_tree_built 1
read_sdc $sdc_func
set_wire_parasitics
set report_dir [stage_dir route_detail]
set summary    $report_dir/timing_summary.rpt
file delete $summary $report_dir/violations.rpt

set_routing_layers -signal $route_min_layer-$route_max_layer -clock $clock_min_layer-$clock_max_layer

# ----------------------------------------------------------------------------
# Stubs on unloaded SRAM outputs
# ----------------------------------------------------------------------------

# An SRAM output without a load gets no wire, and its 24 nm pin square alone
# breaks the M4 minimum width. Each such pin gets a stub on its own track that
# runs out of the macro, ending on the 24 nm grid, before the router runs.
set grid  [ord::microns_to_dbu 0.024]
set reach [ord::microns_to_dbu $lone_pin_stub]
set stubs 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set edge [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 1} continue
        set pin [$iterm getBBox]
        if {[$pin xMin] == [$edge xMin]} {
            set x0 [expr {(([$pin xMin] - $reach) / $grid) * $grid}]
            set x1 [$pin xMax]
        } elseif {[$pin xMax] == [$edge xMax]} {
            set x0 [$pin xMin]
            set x1 [expr {(([$pin xMax] + $reach + $grid - 1) / $grid) * $grid}]
        } else {
            fail "unloaded pin [$inst getName]/[[$iterm getMTerm] getName] is not on the macro's east or west edge"
        }
        set layer [[ord::get_db_tech] findLayer $stub_layer]
        $net setSpecial
        set wire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $wire $layer $x0 [$pin yMin] $x1 [$pin yMax] NONE
        incr stubs
    }
}
puts "stubs: $stubs unloaded macro pins"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

detailed_route \
    -output_drc $report_dir/violations.rpt \
    -verbose    1 \
    {*}[tool_options detailed_route]

# Each violation left by the router opens with a "violation type" line in
# its report, which is written even when it is empty.
if {![file exists $report_dir/violations.rpt]} { fail "the router wrote no violation report" }
set stream [open $report_dir/violations.rpt]
set violations [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
puts "router violations: $violations"

# Extraction drops the router's patches from the database, so the stage is
# written before it.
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

# Slew with scan_en free
# The case analysis of both modes stops slews at scan_en, which the sign-off
# still judges, so the slew limits are reported here with it lifted.
# The limit is taken 5% under the library's, since the sign-off's extraction
# read 2.3 ps more than this report on a trunk net at the limit.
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
