# ----------------------------------------------------------------------------
# views_check.tcl -- read-back of the abstract and timing models
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings kit.tcl]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set views_dir [setting VIEWS_CHECK_DIR $build_dir/views]
set lef_file  [setting VIEWS_CHECK_LEF $views_dir/$design_top.lef]
set netlist   [setting VIEWS_CHECK_NETLIST $views_dir/$design_top.v]
set work_dir  [setting VIEWS_CHECK_WORK [file dirname $build_dir]/views-scratch/check]
set corners   {ss tt ff}
set lib_files {}
foreach corner $corners {
    dict set lib_files $corner [setting VIEWS_CHECK_[string toupper $corner] $views_dir/${design_top}_$corner.lib]
}

# The probe period is in ps, the time unit of the models.
set supply_layer    M9
set blocked_layers  {M1 M2 M3 M4 M5 M6 M7 M8}
set register_output m_fft_tvalid
set probe_period    10000

set passed 0
set failed 0

proc verdict {name ok detail} {
    if {$ok} {
        puts "PASS  $name: $detail"
        incr ::passed
    } else {
        puts "FAIL  $name: $detail"
        incr ::failed
    }
}

proc finish {} {
    puts "views-check: $::passed passed, $::failed failed"
    exit [expr {$::failed || !$::passed ? 1 : 0}]
}

proc names_missing {expected found} {
    set missing {}
    foreach name $expected {
        if {![dict exists $found $name]} { lappend missing $name }
    }
    return $missing
}

# A count with up to ten of the names
proc listed {names} {
    if {![llength $names]} { return 0 }
    set shown [lrange $names 0 9]
    if {[llength $names] > 10} { lappend shown "..." }
    return "[llength $names] ([join $shown " "])"
}

# ----------------------------------------------------------------------------
# Ports of the netlist
# ----------------------------------------------------------------------------

# The declarations stand between the module header and the first wire, one
# port or bus on each line, as the layout tool writes them.
set ports {}
set directions {}
if {![file exists $netlist]} {
    verdict netlist 0 "missing $netlist"
    finish
}
set stream [open $netlist]
set in_module 0
while {[gets $stream line] >= 0} {
    if {[regexp "^module $design_top\\M" $line]} { set in_module 1 }
    if {!$in_module} continue
    if {[regexp {^\s*wire\M} $line] || [regexp {^\s*endmodule} $line]} break
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;\s*$} $line \
            -> direction high low name]} {
        if {$high eq ""} {
            lappend ports $name
            dict set directions $name $direction
        } else {
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                lappend ports "$name\[$bit\]"
                dict set directions "$name\[$bit\]" $direction
            }
        }
    } elseif {[regexp {^\s*(input|output|inout)\M} $line]} {
        close $stream
        verdict netlist 0 "unparsed declaration in $netlist: [string trim $line]"
        finish
    }
}
close $stream
if {!$in_module || ![llength $ports]} {
    verdict netlist 0 "no ports of module $design_top found in $netlist"
    finish
}
verdict netlist 1 "[llength $ports] ports of $design_top in $netlist"

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

set spef $views_dir/$design_top.spef
if {![file exists $spef]} {
    verdict spef 0 "missing $spef"
} else {
    set stream [open $spef]
    set head [read $stream 4096]
    close $stream
    set design ""
    regexp -line {^\*DESIGN\s+"?([^"\s]+)"?} $head -> design
    verdict spef [expr {[string match {\*SPEF*} $head] && $design eq $design_top}] "design '$design' in $spef"
}

foreach {mode source} [list func $sdc_func shift $sdc_shift] {
    set copy $views_dir/${design_top}_$mode.sdc
    set same 0
    if {[file exists $copy]} {
        set streams [list [open $source] [open $copy]]
        set same [expr {[read [lindex $streams 0]] eq [read [lindex $streams 1]]}]
        foreach stream $streams { close $stream }
    }
    verdict sdc_$mode $same "$copy [expr {$same ? "matches" : "is missing or differs from"}] [file tail $source]"
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

read_lef -tech -library $tech_lef
set master "NULL"
if {![file exists $lef_file]} {
    verdict lef 0 "missing $lef_file"
} elseif {[catch {read_lef -library $lef_file} message]} {
    verdict lef 0 "read_lef failed: $message"
} else {
    foreach lib [[ord::get_db] getLibs] {
        set found [$lib findMaster $design_top]
        if {$found ne "NULL"} { set master $found }
    }
    if {$master eq "NULL"} { verdict lef 0 "$lef_file holds no macro $design_top" }
}

if {$master ne "NULL"} {
    set pins {}
    set empty {}
    foreach mterm [$master getMTerms] {
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL"} { dict set layers [$layer getName] 1 }
            }
        }
        dict set pins [$mterm getName] [list [$mterm getSigType] [dict keys $layers]]
        if {![dict size $layers]} { lappend empty [$mterm getName] }
    }

    set missing [names_missing $ports $pins]
    set extra {}
    foreach name [dict keys $pins] {
        if {$name ni $ports && $name ni {VDD VSS}} { lappend extra $name }
    }
    verdict lef_pins [expr {![llength $missing] && ![llength $extra] && ![llength $empty]}] \
        "[llength $ports] ports, [dict size $pins] pins, missing [listed $missing], extra [listed $extra],\
 without shapes [listed $empty]"

    set wrong_layer {}
    foreach name $ports {
        if {![dict exists $pins $name]} continue
        if {$supply_layer in [lindex [dict get $pins $name] 1]} { lappend wrong_layer $name }
    }
    verdict lef_signal_layers [expr {![llength $wrong_layer]}] \
        "signal pins on [lsort -unique [concat {*}[lmap name $ports {
            expr {[dict exists $pins $name] ? [lindex [dict get $pins $name] 1] : {}}
        }]]], on $supply_layer [listed $wrong_layer]"

    set supplies_ok 1
    set supply_detail {}
    foreach {name type} {VDD POWER VSS GROUND} {
        if {![dict exists $pins $name]} {
            set supplies_ok 0
            lappend supply_detail "$name missing"
            continue
        }
        lassign [dict get $pins $name] sig_type layers
        if {$sig_type ne $type || $layers ne [list $supply_layer]} { set supplies_ok 0 }
        lappend supply_detail "$name $sig_type on $layers"
    }
    verdict lef_supply_pins $supplies_ok [join $supply_detail ", "]

    set obstructed {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} { dict set obstructed [$layer getName] 1 }
    }
    set obstructed [lsort [dict keys $obstructed]]
    verdict lef_obstructions [expr {$obstructed eq [lsort $blocked_layers]}] \
        "obstructions on $obstructed, expected $blocked_layers"
}

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

define_corners {*}$corners
set models {}
foreach corner $corners {
    set file [dict get $lib_files $corner]
    if {![file exists $file]} {
        verdict lib_$corner 0 "missing $file"
        continue
    }
    if {[catch {read_liberty -corner $corner $file} message]} {
        verdict lib_$corner 0 "read_liberty failed: $message"
        continue
    }
    set library [lmap lib [get_libs -quiet ${design_top}_$corner] { get_name $lib }]
    set found {}
    foreach pin [get_lib_pins -quiet ${design_top}_$corner/$design_top/*] { dict set found [get_name $pin] 1 }
    set missing [names_missing $ports $found]
    set extra {}
    foreach name [dict keys $found] { if {$name ni $ports} { lappend extra $name } }
    set ok [expr {$library ne "" && [dict size $found] && ![llength $missing] && ![llength $extra]}]
    verdict lib_$corner $ok "library '$library', [dict size $found] pins, missing [listed $missing],\
 extra [listed $extra]"
    if {$ok} { lappend models $corner }
}

# The clock-to-output of a register output is timed through the models,
# one corner at a time, in a probe design that holds the block alone. Its
# late arrival at the output with a propagated clock is the model's own arc.
if {$master eq "NULL" || [llength $models] != [llength $corners]} {
    verdict clock_to_output 0 "not timed, as the abstract or a timing model did not read back"
    finish
}
file mkdir $work_dir
set probe $work_dir/views_probe.v
set stream [open $probe w]
puts $stream "// generated by checks/views_check.tcl"
puts $stream "module views_probe (clk, q);"
puts $stream "  input clk;"
puts $stream "  output q;"
puts $stream "  $design_top block (.clk(clk), .$register_output\(q));"
puts $stream "endmodule"
close $stream
if {[catch {
    read_verilog $probe
    link_design views_probe
} message]} {
    verdict clock_to_output 0 "probe design did not link: $message"
    finish
}

create_clock -name clk -period $probe_period [get_ports clk]
set_propagated_clock [all_clocks]
set_output_delay 0 -clock clk [get_ports q]

set arcs [get_timing_edges -from [get_pins block/clk] -to [get_pins block/$register_output]]
set register_arc 0
foreach arc $arcs {
    if {[string match "*Reg Clk to Q" [get_property $arc full_name]]} { set register_arc 1 }
}
verdict register_arc $register_arc "clk to $register_output: [llength $arcs] arcs, register arc: $register_arc"

set delays {}
foreach corner $corners {
    set paths [find_timing_paths -to [get_ports q] -path_delay max -scenes $corner]
    if {[llength $paths] != 1} {
        verdict clock_to_output 0 "no path to $register_output at $corner"
        finish
    }
    set delay [expr {$probe_period - [[lindex $paths 0] slack] * 1e12}]
    dict set delays $corner $delay
}
set detail [join [lmap corner $corners { format "%s %.1f ps" $corner [dict get $delays $corner] }] ", "]
verdict clock_to_output \
    [expr {[dict get $delays ss] > [dict get $delays tt] && [dict get $delays tt] > [dict get $delays ff]}] \
    "$register_output late clock-to-output $detail, expected SS > TT > FF"

finish
