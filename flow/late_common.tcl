# ----------------------------------------------------------------------------
# late_common.tcl -- corners, regions and reports after placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The FF files are those of the sign-off views. SIMPLE_RVT has a second FF
# file of a later date, so the dates are spelled out rather than globbed.
set fast_libs {}
foreach vt $vt_flavours {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        lappend fast_libs $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_$date.lib.gz
    }
    lappend fast_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
# The SRAM has a typical view only, which serves both corners.
lappend fast_libs $macro_lib
set corners {ss ff}

proc read_stage_corners {stage} {
    set database $::build_dir/$stage/$::design_top.odb
    if {![file exists $database]} { fail "missing $database" }
    foreach lib $::fast_libs {
        if {![file exists $lib]} { fail "missing fast library $lib" }
    }
    set_thread_count $::thread_count
    read_lef -tech -library $::tech_lef
    foreach lef $::cell_lefs { read_lef -library $lef }
    read_lef -library $::macro_lef
    define_corners {*}$::corners
    foreach lib $::slow_libs { read_liberty -corner ss $lib }
    foreach lib $::fast_libs { read_liberty -corner ff $lib }
    read_db $database
}

# ----------------------------------------------------------------------------
# Tool options
# ----------------------------------------------------------------------------

# Options that only the layout tool of tools/ takes come from its hook for
# the command, if there is one.
proc tool_options {command} {
    set hook $::repo_dir/tools/hooks/$command.tcl
    if {![file exists $hook]} { return {} }
    return [source $hook]
}

# Extracted parasitics reach the timer through a SPEF, read for each corner.
proc extract_for_timing {rules spef} {
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    foreach scene $::corners { read_spef -corner $scene $spef }
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Legalization expels every cell that is not a member from a region. Clock,
# hold and repair cells that land in a region's box therefore join its group,
# and those that land over the macro row join the nearest channel.
proc claim_region_cells {} {
    set block    [ord::get_db_block]
    set regions  {}
    set channels {}
    foreach region [$block getRegions] {
        set box [lindex [$region getBoundaries] 0]
        lappend regions [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
        if {[[$inst getMaster] getName] in $::physical_cells} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set target ""
        foreach entry $regions {
            lassign $entry region llx lly urx ury
            if {$x >= $llx && $x <= $urx && $y >= $lly && $y <= $ury} {
                set target $region
                break
            }
        }
        if {$target eq "" && $x >= $row_xmin && $x <= $row_xmax && $y >= $row_ymin} {
            set distance 1e12
            foreach region $channels {
                set channel [lindex [$region getBoundaries] 0]
                set gap [expr {abs($x - ([$channel xMin] + [$channel xMax]) / 2)}]
                if {$gap < $distance} {
                    set distance $gap
                    set target $region
                }
            }
        }
        if {$target eq ""} continue
        [lindex [$target getGroups] 0] addInst $inst
        incr claimed
    }
    puts "regions: $claimed new cells joined the group of their region"
}

proc legalize {report_dir} {
    global_connect
    claim_region_cells
    detailed_placement
    check_legal $report_dir
}

proc check_legal {report_dir} {
    if {[catch {check_placement -verbose -report_file_name $report_dir/check_placement.rpt} message]} {
        fail "illegal placement: $message"
    }
    if {[file exists $report_dir/check_placement.rpt] && [file size $report_dir/check_placement.rpt]} {
        fail "illegal placement, see $report_dir/check_placement.rpt"
    }
}

# Every site of every row must hold a cell once the rows are filled.
proc check_fill {} {
    set site_area 0.0
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set site_area [expr {$site_area + double([$box dx]) * [$box dy]}]
    }
    set cell_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
    puts [format "fill: cells cover %.3f%% of the row area" [expr {100.0 * $cell_area / $site_area}]]
    if {$cell_area < $site_area} { fail "rows are not filled" }
}

# ----------------------------------------------------------------------------
# Timing by corner
# ----------------------------------------------------------------------------

# Worst slack, total negative slack and failing endpoints in ps, one line for
# each corner and side, also appended to the stage's summary file.
proc report_corner_timing {label summary} {
    set stream [open $summary a]
    foreach scene $::corners {
        foreach side {max min} {
            set worst [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack]
            if {![llength $worst]} { fail "no timed path at $scene ($side)" }
            set wns [tcl::mathfunc::min {*}[lmap path $worst { $path slack }]]
            set failing [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 \
                -endpoint_path_count 1 -slack_max 0]
            set tns 0.0
            foreach path $failing { set tns [expr {$tns + [$path slack]}] }
            set line [format "timing %-12s %-2s %-5s wns_ps %8.1f  tns_ps %10.1f  failing %6d" $label $scene \
                [expr {$side eq "max" ? "setup" : "hold"}] [expr {$wns * 1e12}] [expr {$tns * 1e12}] [llength $failing]]
            puts $line
            puts $stream $line
        }
    }
    close $stream
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# The latency of a clock pin at a corner, midway between its early and late
# arrival of the rising edge in ps, or empty if the clock does not reach it.
proc pin_latency {pin clock scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} { return "" }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return "" }
    return [expr {($early + $late) / 2}]
}

# Dict of clock pin name to latency, for the rising-edge registers of a clock
# and, with macros set, for its macro clock pins.
proc clock_latencies {clock scene {macros 0}} {
    set block [ord::get_db_block]
    set found {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {[[$inst getMaster] isBlock] != $macros} continue
        set latency [pin_latency $pin $clock $scene]
        if {$latency ne ""} { dict set found [get_full_name $pin] $latency }
    }
    return $found
}

proc mean_of {values} {
    if {![llength $values]} { return 0.0 }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock pins of the registers on port paths, found as sign-off finds them.
# They are the capture registers of paths from the inputs and the launch
# registers of paths to the outputs.
proc port_register_pins {} {
    set block  [ord::get_db_block]
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
    }
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $sources} { lappend inputs $port }
    }
    set found {}
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        set end [get_property $path endpoint]
        set cell [get_cells -quiet -of_objects $end]
        if {![llength $cell]} continue
        foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] { dict set found [get_full_name $pin] 1 }
    }
    foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
        if {[get_property $pin is_port]} continue
        dict set found [get_full_name $pin] 1
    }
    return [dict keys $found]
}
