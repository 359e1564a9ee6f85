# ----------------------------------------------------------------------------
# place_detail.tcl -- repair, legal placement and placed timing at SS
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source_settings place

read_stage scan_stitch
read_sdc $sdc_func
set_wire_parasitics
set_dont_use $sized_dont_use
set report_dir [stage_dir place_detail]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# Legalization expels every cell that is not a member from a region, which
# would push the repeaters of wires that cross the macro row out to its ends.
# Buffers and inverters that repair put over the row therefore join the
# region of the nearest channel before each legalization.
proc keep_repeaters_in_channels {} {
    set block    [ord::get_db_block]
    set channels {}
    foreach region [$block getRegions] {
        if {[string match channel_* [$region getName]]} { lappend channels $region }
    }
    set row_xmin 1e12
    set row_xmax -1e12
    set row_ymin 1e12
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set row_xmin [expr {min($row_xmin, [$box xMin])}]
        set row_xmax [expr {max($row_xmax, [$box xMax])}]
        set row_ymin [expr {min($row_ymin, [$box yMin])}]
    }
    set claimed 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed]} continue
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x < $row_xmin || $x > $row_xmax || $y < $row_ymin} continue
        set nearest ""
        set distance 1e12
        foreach region $channels {
            set channel [lindex [$region getBoundaries] 0]
            set gap [expr {abs($x - ([$channel xMin] + [$channel xMax]) / 2)}]
            if {$gap < $distance} {
                set distance $gap
                set nearest $region
            }
        }
        [lindex [$nearest getGroups] 0] addInst $inst
        incr claimed
    }
    puts "channels: $claimed repeaters over the macro row kept in the channels"
}

# Every switching port gets a buffer of its own, so that the neighbour's
# driver and load see one cell. Inputs under case analysis are left out by
# the command; the scan enable tree of the stitch stage starts at its port.
buffer_ports -inputs -outputs

# Setup repair removed one port buffer and drove the port net straight into
# logic, so the buffers and their port nets are kept from later repair.
set held 0
foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
    if {[$term getName] in $unbuffered_ports} continue
    set cells [lmap iterm [$net getITerms] { $iterm getInst }]
    if {[llength $cells] == 0} continue
    if {[llength $cells] != 1} { fail "port [$term getName] meets [llength $cells] cells after buffer_ports" }
    [lindex $cells 0] setDoNotTouch 1
    $net setDoNotTouch 1
    incr held
}
puts "port buffers: $held kept from repair"

# Timing repair can leave weak drivers on long wires, so the slew and load
# limits are repaired once more after it. A second round repairs what the
# first legalization moved.
foreach round {1 2} {
    estimate_parasitics -placement
    repair_design
    repair_timing -setup
    repair_design
    keep_repeaters_in_channels
    detailed_placement
}
if {[catch {check_placement -verbose -report_file_name $report_dir/check_placement.rpt} message]} {
    fail "illegal placement: $message"
}
if {[file exists $report_dir/check_placement.rpt] && [file size $report_dir/check_placement.rpt]} {
    fail "illegal placement, see $report_dir/check_placement.rpt"
}

# ----------------------------------------------------------------------------
# Placed timing
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count $report_path_count -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $report_dir/setup_paths.rpt

set worst [lrange [find_timing_paths -path_delay max -group_path_count $report_path_count \
    -endpoint_path_count 1 -sort_by_slack] 0 [expr {$report_path_count - 1}]]
set failing [llength [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]
set stream [open $report_dir/setup_summary.rpt w]
puts $stream "failing setup endpoints: $failing"
puts $stream [format "%10s  %-60s %s" slack_ps startpoint endpoint]
foreach path $worst {
    puts $stream [format "%10.1f  %-60s %s" [expr {[$path slack] * 1e12}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $stream
puts "failing setup endpoints: $failing"
source $flow_dir/report_register_file.tcl
report_register_file_ports $report_dir/register_file_ports.rpt

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

check_macros
check_supplies 1
check_constraints $report_dir/check_setup.rpt
report_design_area
write_stage place_detail
write_verilog -remove_cells $physical_cells $report_dir/$design_top.v
