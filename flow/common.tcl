# ----------------------------------------------------------------------------
# common.tcl -- procedures shared by the layout stages
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings kit.tcl]

proc fail {message} {
    puts "FLOW-FATAL: $message"
    exit 1
}

proc stage_dir {stage} {
    set dir $::build_dir/$stage
    file mkdir $dir
    return $dir
}

# ----------------------------------------------------------------------------
# Design loading
# ----------------------------------------------------------------------------

proc read_kit {} {
    set_thread_count $::thread_count
    read_lef -tech -library $::tech_lef
    foreach lef $::cell_lefs { read_lef -library $lef }
    read_lef -library $::macro_lef
    foreach lib $::slow_libs { read_liberty $lib }
}

proc read_stage {stage} {
    set database $::build_dir/$stage/$::design_top.odb
    if {![file exists $database]} { fail "missing $database" }
    read_kit
    read_db $database
}

proc write_stage {stage} {
    set dir [stage_dir $stage]
    write_db  $dir/$::design_top.odb
    write_def $dir/$::design_top.def
}

proc set_wire_parasitics {} {
    source $::platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance $::m8_resistance
    set_layer_rc -layer M9 -resistance $::m9_resistance
}

proc read_outline {} {
    if {![file exists $::outline_file]} { fail "missing outline settings $::outline_file" }
    set stream [open $::outline_file]
    set outline {}
    foreach line [split [read $stream] "\n"] {
        if {[llength $line] == 2} { dict set outline {*}$line }
    }
    close $stream
    foreach key {core_width_um core_height_um} {
        if {![dict exists $outline $key]} { fail "$::outline_file has no $key" }
    }
    return $outline
}

proc microns {value} {
    return [ord::microns_to_dbu $value]
}

# ----------------------------------------------------------------------------
# Checks that stop the flow
# ----------------------------------------------------------------------------

# Pins matching a pattern in skip are left out of the verdict, and their count
# is printed. Every listed item sits on an indented line below its warning.
proc check_constraints {report {skip {}}} {
    check_setup -verbose > $report
    set stream [open $report]
    set lines [split [string trim [read $stream]] "\n"]
    close $stream
    set kept {}
    set skipped 0
    set header ""
    set items {}
    foreach line [concat $lines [list "END"]] {
        if {[string match " *" $line]} {
            set item [string trim $line]
            set match 0
            foreach pattern $skip { if {[string match $pattern $item]} { set match 1 } }
            if {$match} { incr skipped } else { lappend items $line }
            continue
        }
        if {$header ne "" && ([llength $items] || ![regexp {There are \d+} $header])} {
            lappend kept $header {*}$items
        }
        set header [expr {$line eq "END" ? "" : $line}]
        set items {}
    }
    if {$skipped} { puts "check_setup: $skipped pins matching $skip left out" }
    if {[llength $kept]} {
        puts [join [lrange $kept 0 40] "\n"]
        fail "check_setup found gaps in the constraints, see $report"
    }
}

# Before legal placement the cells are not on the rails, so only the grid
# itself is checked.
proc check_supplies {{placed 0}} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                if {$open < 10} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
                incr open
            }
        }
    }
    if {$open} { fail "$open supply pins are unconnected" }
    set options [expr {$placed ? {} : {-floorplanning}}]
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net {*}$options} message]} { fail "power grid check of $net: $message" }
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            fail "macro $name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "macro $name lies outside the core"
        }
        set grid [[ord::get_db_tech] getManufacturingGrid]
        lassign [$inst getOrigin] x y
        if {$grid > 0 && ($x % $grid || $y % $grid)} { fail "macro $name is off the manufacturing grid" }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
                && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                fail "macros $name and $other overlap"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {![llength $boxes]} { fail "no macro found" }
}
