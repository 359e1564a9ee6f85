# ----------------------------------------------------------------------------
# views_check.tcl -- read-back of every hand-off view
# ----------------------------------------------------------------------------

source [file join [file dirname [file dirname [file normalize [info script]]]] flow late_common.tcl]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set check_script [file normalize [info script]]
set views_dir    [setting VIEWS_CHECK_DIR $build_dir/views]
set work_dir     [setting VIEWS_CHECK_WORK [file dirname $build_dir]/views-scratch/check]
set lef_file     [setting VIEWS_CHECK_LEF $views_dir/$design_top.lef]
set netlist      [setting VIEWS_CHECK_NETLIST $views_dir/$design_top.v]
set spef         [setting VIEWS_CHECK_SPEF $views_dir/$design_top.spef]
set gds_file     [setting VIEWS_CHECK_GDS $views_dir/$design_top.gds]
set def_file     [setting VIEWS_CHECK_DEF $build_dir/final/$design_top.def]
set python       [setting VIEWS_CHECK_PYTHON python3]
set scenarios    [setting VIEWS_CHECK_SCENARIOS {func_ss func_tt func_ff shift_ss shift_tt shift_ff}]
set part         [setting VIEWS_CHECK_PART ""]

# A scenario's model and constraints, each of which a test can replace
proc scenario_file {kind scenario} {
    setting VIEWS_CHECK_[string toupper $kind]_[string toupper $scenario] $::views_dir/${::design_top}_$scenario.$kind
}

set supply_layer   M9
set blocked_layers {M1 M2 M3 M4 M5 M6 M7 M8}

# Largest difference in ps between a model's port timing and the block's own
# at the same corner. The integration notes derive it.
set timing_tolerance 2.0

# ----------------------------------------------------------------------------
# Kit libraries by corner
# ----------------------------------------------------------------------------

set typical_libs {}
set kit_gaps     {}
foreach vt $vt_flavours {
    foreach group {AO INVBUF OA SIMPLE} {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib.gz]
        if {[llength $found] != 1} { lappend kit_gaps "$group $vt ([llength $found] files)" }
        lappend typical_libs {*}$found
    }
    lappend typical_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
lappend typical_libs $macro_lib
set corner_libs [dict create ss $slow_libs tt $typical_libs ff $fast_libs]

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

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

# A count of warnings with the first of them
proc warned {lines} {
    if {![llength $lines]} { return "no warning" }
    return "[llength $lines] warnings ([lindex $lines 0])"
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
# port or bus on each line, as the layout tool writes them. Each entry of the
# result is {name direction high low}, with high and low empty for a scalar.
proc netlist_ports {netlist} {
    if {![file exists $netlist]} { error "missing $netlist" }
    set stream [open $netlist]
    set in_module 0
    set ports {}
    while {[gets $stream line] >= 0} {
        if {[regexp "^module $::design_top\\M" $line]} { set in_module 1 }
        if {!$in_module} continue
        if {[regexp {^\s*wire\M} $line] || [regexp {^\s*endmodule} $line]} break
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;\s*$} $line \
                -> direction high low name]} {
            lappend ports [list $name $direction $high $low]
        } elseif {[regexp {^\s*(input|output|inout)\M} $line]} {
            close $stream
            error "unparsed declaration in $netlist: [string trim $line]"
        }
    }
    close $stream
    if {!$in_module || ![llength $ports]} { error "no ports of module $::design_top in $netlist" }
    return $ports
}

proc port_bits {ports} {
    set bits {}
    foreach entry $ports {
        lassign $entry name direction high low
        if {$high eq ""} {
            lappend bits $name
            continue
        }
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} { lappend bits "$name\[$bit\]" }
    }
    return $bits
}

# ----------------------------------------------------------------------------
# Sessions of one scenario
# ----------------------------------------------------------------------------

proc step {name} { puts "views-check-step: $name" }

proc read_kit_lefs {} {
    set_thread_count $::thread_count
    read_lef -tech -library $::tech_lef
    foreach lef $::cell_lefs { read_lef -library $lef }
    read_lef -library $::macro_lef
}

# Worst setup and hold slack in ps of the paths from each input and to each
# output, written to the scenario's table.
proc write_port_slacks {stream} {
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
    }
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in $sources} {
            puts $stream [list slack $name max -]
            puts $stream [list slack $name min -]
            continue
        }
        set input [expr {[get_property $port direction] eq "input"}]
        foreach side {max min} {
            if {$input} {
                set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
            } else {
                set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
            }
            set slack [expr {[llength $paths] ? [format %.2f [expr {[[lindex $paths 0] slack] * 1e12}]] : "-"}]
            puts $stream [list slack $name $side $slack]
        }
    }
}

# The block as the integrator times it alone: the kit, the final netlist,
# the SPEF and the hand-off constraints of one mode and corner. The block
# part reads the constraints whole. The bare part leaves out their drivers,
# as the models do, and reports the port slacks that a model must match.
proc read_block {table} {
    set corner [lindex [split $::env(VIEWS_CHECK_SCENARIO) _] 1]
    read_kit_lefs
    foreach lib [dict get $::corner_libs $corner] { read_liberty $lib }

    step netlist
    read_verilog $::netlist
    link_design $::design_top

    # Drivers without parasitics are allowed only where nothing loads them
    step spef
    read_spef $::spef
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    foreach line [split $text "\n"] {
        if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue

        # The report escapes brackets in some names and not in others
        regsub -all {\\([][])} $name {\1} plain
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $plain]]
        if {![llength $pin]} {
            puts $table [list unannotated $plain unknown]
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        set loads 0
        if {[llength $net] && $net ne "NULL"} {
            set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                             + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
        }
        puts $table [list unannotated $plain $loads]
    }
}

# A copy of the scenario's constraints without the commands named, and
# without the lines that match a pattern
proc constraints_without {commands target {pattern ""}} {
    set stream [open [scenario_file sdc $::env(VIEWS_CHECK_SCENARIO)]]
    set lines  [split [read $stream] "\n"]
    close $stream
    set stream [open $target w]
    foreach line $lines {
        if {[lindex [regexp -inline {^\s*(\S+)} $line] 1] in $commands} continue
        if {$pattern ne "" && [regexp $pattern $line]} continue
        puts $stream $line
    }
    close $stream
    return $target
}

if {$part eq "block"} {
    set table [open $::env(VIEWS_CHECK_TABLE) w]
    read_block $table

    step sdc
    read_sdc [scenario_file sdc $::env(VIEWS_CHECK_SCENARIO)]
    with_output_to_variable text { check_setup -verbose }
    foreach line [split [string trim $text] "\n"] {
        if {[string trim $line] ne ""} { puts $table [list gap [string trim $line]] }
    }
    foreach port [concat [all_inputs] [all_outputs]] { puts $table [list port [get_full_name $port]] }
    step timing
    write_port_slacks $table
    close $table
    step done
    exit 0
}

# The block under its own constraints, whose port budgets count from the
# mean arrival at one reference register, as the sign-off times them. The
# hand-off files state that arrival as a number instead.
if {$part eq "own"} {
    set table [open $::env(VIEWS_CHECK_TABLE) w]
    read_block $table
    step sdc
    set ::clock_tree_built 1
    set mode [lindex [split $::env(VIEWS_CHECK_SCENARIO) _] 0]
    read_sdc [expr {$mode eq "func" ? $::sdc_func : $::sdc_shift}]
    step timing
    write_port_slacks $table
    close $table
    step done
    exit 0
}

if {$part eq "bare"} {
    set table [open $::env(VIEWS_CHECK_TABLE) w]
    read_block $table
    step sdc
    read_sdc [constraints_without set_driving_cell $::env(VIEWS_CHECK_TABLE).sdc]
    step timing
    write_port_slacks $table
    close $table
    step done
    exit 0
}

# The model in a probe that holds the block alone, with ports of the same
# names, so that the same constraints apply. The model holds no derate and
# no uncertainty, and the probe takes them from the constraints as the
# parent would.
if {$part eq "model"} {
    set scenario $::env(VIEWS_CHECK_SCENARIO)
    set corner   [lindex [split $scenario _] 1]
    set table    [open $::env(VIEWS_CHECK_TABLE) w]
    set ports    [netlist_ports $netlist]

    step model
    set_thread_count $thread_count
    read_lef -tech -library $tech_lef
    read_lef -library $lef_file
    read_liberty [scenario_file lib $scenario]
    foreach library [get_libs *] { puts $table [list library [get_name $library]] }
    foreach pin [get_lib_pins -quiet */$design_top/*] { puts $table [list pin [get_name $pin]] }

    step probe
    set probe $::env(VIEWS_CHECK_TABLE).v
    set stream [open $probe w]
    puts $stream "// generated by checks/views_check.tcl"
    puts $stream "module views_probe ([join [lmap entry $ports { lindex $entry 0 }] ", "]);"
    foreach entry $ports {
        lassign $entry name direction high low
        puts $stream [expr {$high eq "" ? "  $direction $name;" : "  $direction \[$high:$low\] $name;"}]
    }
    puts $stream "  $design_top block ([join [lmap entry $ports { format ".%s(%s)" [lindex $entry 0] [lindex $entry 0] }] ", "]);"
    puts $stream "endmodule"
    close $stream
    read_verilog $probe
    link_design views_probe

    # The probe holds no SRAM, so the derates of the kit's SRAM cells are
    # left out with the drivers.
    step sdc
    read_sdc [constraints_without set_driving_cell $::env(VIEWS_CHECK_TABLE).sdc {get_lib_cells}]

    step timing
    write_port_slacks $table
    close $table
    step done
    exit 0
}

if {$part ne ""} {
    puts "FLOW-FATAL: VIEWS_CHECK_PART must be block, own, bare, model or empty, not '$part'"
    exit 1
}

# Runs one session of this script and returns its exit status and, for each
# step, the warning and error lines that it printed.
proc run_session {part scenario table log} {
    set ::env(VIEWS_CHECK_PART)     $part
    set ::env(VIEWS_CHECK_SCENARIO) $scenario
    set ::env(VIEWS_CHECK_TABLE)    $table
    file delete $table
    set status [catch {exec [info nameofexecutable] -exit $::check_script > $log 2>@1}]
    unset ::env(VIEWS_CHECK_PART) ::env(VIEWS_CHECK_SCENARIO) ::env(VIEWS_CHECK_TABLE)

    set messages {}
    set current start
    set stream [open $log]
    while {[gets $stream line] >= 0} {
        if {[regexp {^views-check-step: (\S+)} $line -> current]} {
            dict lappend messages $current
            continue
        }
        if {[regexp {^\[(WARNING|ERROR)|^(Error|Warning|FLOW-FATAL)} $line]} { dict lappend messages $current $line }
    }
    close $stream
    if {![dict exists $messages done]} { set status 1 }
    return [list $status $messages]
}

proc step_messages {messages step} {
    expr {[dict exists $messages $step] ? [dict get $messages $step] : {}}
}

# dict of port to {max slack, min slack}, and the other lines by kind
proc read_table {table} {
    set slacks {}
    set other  {}
    if {![file exists $table]} { return [list $slacks $other] }
    set stream [open $table]
    while {[gets $stream line] >= 0} {
        set kind [lindex $line 0]
        if {$kind eq "slack"} {
            lassign $line kind name side value
            dict set slacks $name $side $value
        } elseif {$kind in {unannotated gap port library pin}} {
            dict lappend other $kind [lrange $line 1 end]
        } else {
            dict lappend other unparsed $line
        }
    }
    close $stream
    return [list $slacks $other]
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

if {[llength $kit_gaps]} {
    verdict kit 0 "no single TT library for [join $kit_gaps ", "] in $lib_dir"
    finish
}

if {[catch {netlist_ports $netlist} ports]} {
    verdict ports 0 $ports
    finish
}
set port_names [port_bits $ports]
set signal_ports {}
foreach name $port_names { dict set signal_ports $name 1 }
verdict ports 1 "[llength $port_names] ports of $design_top in $netlist"

# ----------------------------------------------------------------------------
# Abstract against the routed DEF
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

# Pin shapes of the DEF as {layer xmin ymin xmax ymax} in DEF units, by pin,
# and the die area. Only the PINS section is read.
proc def_pins {def_file} {
    if {![file exists $def_file]} { error "missing $def_file" }
    set stream [open $def_file]
    set units ""
    set die   ""
    set pins  {}
    set inside 0
    set name ""
    set shapes {}
    while {[gets $stream line] >= 0} {
        set line [string trim $line]
        if {!$inside} {
            regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> units
            regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> x0 y0 x1 y1
            if {[info exists x1]} { set die [list $x0 $y0 $x1 $y1] }
            if {[regexp {^PINS \d+ ;} $line]} { set inside 1 }
            continue
        }
        if {$line eq "END PINS"} break
        if {[regexp {^- (\S+) } $line -> name]} {
            set shapes {}
        } elseif {[regexp {^\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$} $line -> layer x0 y0 x1 y1]} {
            lappend shapes [list $layer $x0 $y0 $x1 $y1]
        } elseif {[regexp {^\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)\s*;?$} $line -> status x y orient]} {
            if {$orient ne "N"} { error "pin $name of $def_file has orientation $orient, which the check does not turn" }
            foreach shape $shapes {
                lassign $shape layer x0 y0 x1 y1
                dict lappend pins $name [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
            }
            set shapes {}
        } elseif {$line ni {"+ PORT" ";"} && ![regexp {^\+ (NET|SPECIAL|DIRECTION|USE)\M} $line]} {
            error "unparsed line in the PINS section of $def_file: $line"
        }
    }
    close $stream
    if {$units eq "" || $die eq "" || !$inside} { error "no units, die area or PINS section in $def_file" }
    return [list $units $die $pins]
}

if {$master ne "NULL"} {
    set pins {}
    set empty {}
    set lef_units [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach mterm [$master getMTerms] {
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL"} continue
                lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set pins [$mterm getName] [list [$mterm getSigType] $shapes]
        if {![llength $shapes]} { lappend empty [$mterm getName] }
    }

    set missing {}
    foreach name $port_names {
        if {![dict exists $pins $name]} { lappend missing $name }
    }
    set extra {}
    foreach name [dict keys $pins] {
        if {![dict exists $signal_ports $name] && $name ni {VDD VSS}} { lappend extra $name }
    }
    verdict lef_pins [expr {![llength $missing] && ![llength $extra] && ![llength $empty]}] \
        "[llength $port_names] ports, [dict size $pins] pins, missing [listed $missing], extra [listed $extra],\
 without shapes [listed $empty]"

    set supplies_ok 1
    set supply_detail {}
    foreach {name type} {VDD POWER VSS GROUND} {
        if {![dict exists $pins $name]} {
            set supplies_ok 0
            lappend supply_detail "$name missing"
            continue
        }
        lassign [dict get $pins $name] sig_type shapes
        set layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
        if {$sig_type ne $type || $layers ne [list $supply_layer]} { set supplies_ok 0 }
        lappend supply_detail "$name $sig_type, [llength $shapes] straps on $layers"
    }
    verdict lef_supply_pins $supplies_ok [join $supply_detail ", "]

    set width  [$master getWidth]
    set height [$master getHeight]
    set obstructed {}
    set partial {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        dict set obstructed [$layer getName] 1
        if {[$box xMin] != 0 || [$box yMin] != 0 || [$box xMax] != $width || [$box yMax] != $height} {
            lappend partial [$layer getName]
        }
    }
    set obstructed [lsort [dict keys $obstructed]]
    verdict lef_obstructions [expr {$obstructed eq [lsort $blocked_layers] && ![llength $partial]}] \
        "obstructions on $obstructed, expected $blocked_layers over the whole die, short of it on [listed $partial]"

    # Every shape of every pin must match the DEF's, and every signal pin
    # must touch an edge of the die.
    if {[catch {def_pins $def_file} result]} {
        verdict lef_against_def 0 $result
        verdict lef_pin_edges 0 "not checked, as the DEF did not read"
    } else {
        lassign $result def_units die def_shapes
        set scale [expr {double($lef_units) / $def_units}]
        set die_lef [list 0 0 [expr {round([lindex $die 2] * $scale)}] [expr {round([lindex $die 3] * $scale)}]]
        set size_ok [expr {[lindex $die 0] == 0 && [lindex $die 1] == 0 && $die_lef eq [list 0 0 $width $height]}]

        set differing {}
        foreach name [lsort -unique [concat [dict keys $pins] [dict keys $def_shapes]]] {
            set lef_set [expr {[dict exists $pins $name] ? [lsort [lindex [dict get $pins $name] 1]] : {}}]
            set def_set {}
            if {[dict exists $def_shapes $name]} {
                foreach shape [dict get $def_shapes $name] {
                    lassign $shape layer x0 y0 x1 y1
                    lappend def_set [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $scale)} }]]
                }
                set def_set [lsort $def_set]
            }
            if {$lef_set ne $def_set} { lappend differing $name }
        }
        verdict lef_against_def [expr {$size_ok && ![llength $differing]}] \
            "size [expr {$width / double($lef_units)}] x [expr {$height / double($lef_units)}] um\
 [expr {$size_ok ? "equals" : "differs from"}] the DEF's die, [dict size $def_shapes] DEF pins,\
 pins whose shapes differ [listed $differing]"

        set edges {}
        set inland {}
        foreach name $port_names {
            if {![dict exists $pins $name]} continue
            set sides {}
            foreach shape [lindex [dict get $pins $name] 1] {
                lassign $shape layer x0 y0 x1 y1
                if {$x0 == 0}       { lappend sides "west $layer" }
                if {$x1 == $width}  { lappend sides "east $layer" }
                if {$y0 == 0}       { lappend sides "south $layer" }
                if {$y1 == $height} { lappend sides "north $layer" }
            }
            if {![llength $sides]} {
                lappend inland $name
                continue
            }
            dict incr edges [lindex $sides 0]
        }
        verdict lef_pin_edges [expr {![llength $inland]}] \
            "[join [lmap {edge count} $edges { format "%s %d" $edge $count }] ", "], off the edge [listed $inland]"
    }
}

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# KLayout reads the stream, and the top cell and its extent are set against
# the abstract.
set gds_script {
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
for cell in layout.top_cells():
    box = cell.dbbox()
    print("top %s %.4f %.4f %.4f %.4f" % (cell.name, box.left, box.bottom, box.right, box.top))
}
if {![file exists $gds_file]} {
    verdict gds 0 "missing $gds_file"
} elseif {[catch {exec $python -c $gds_script $gds_file 2>@1} output]} {
    verdict gds 0 "the stream did not read: [lindex [split $output "\n"] end]"
} else {
    set tops {}
    set unparsed {}
    foreach line [split [string trim $output] "\n"] {
        if {[regexp {^top (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> name x0 y0 x1 y1]} {
            lappend tops [list $name $x0 $y0 $x1 $y1]
        } else {
            lappend unparsed $line
        }
    }
    set ok [expr {[llength $tops] == 1 && [lindex $tops 0 0] eq $design_top && ![llength $unparsed]}]
    if {$ok && $master ne "NULL"} {
        lassign [lindex $tops 0] name x0 y0 x1 y1
        set units [[ord::get_db_tech] getDbUnitsPerMicron]
        foreach {value expected} [list $x0 0 $y0 0 $x1 [expr {[$master getWidth] / double($units)}] \
                                      $y1 [expr {[$master getHeight] / double($units)}]] {
            if {abs($value - $expected) > 0.0005} { set ok 0 }
        }
    } elseif {$master eq "NULL"} {
        set ok 0
    }
    verdict gds $ok "top cells [join [lmap top $tops { format "%s (%s %s %s %s)" {*}$top }] ", "],\
 expected $design_top over the abstract's size, unparsed lines [listed $unparsed]"
}

# ----------------------------------------------------------------------------
# Timing by scenario
# ----------------------------------------------------------------------------

# Each scenario is a mode and a corner, with its model and its constraints.
# The block is timed from the netlist and SPEF, the model in a probe, and the
# worst slack of every port must agree on both sides.
file mkdir $work_dir
foreach scenario $scenarios {
    if {![regexp {^(func|shift)_(ss|tt|ff)$} $scenario]} {
        verdict scenario_$scenario 0 "not a mode and corner such as func_ss"
        continue
    }
    lassign [run_session block $scenario $work_dir/block_$scenario.txt $work_dir/block_$scenario.log] status messages
    lassign [read_table $work_dir/block_$scenario.txt] handoff_slacks block_other
    set failure [expr {$status ? "session failed, see $work_dir/block_$scenario.log, " : ""}]
    set netlist_warnings [step_messages $messages netlist]
    verdict netlist_$scenario [expr {!$status && ![llength $netlist_warnings]}] \
        "${failure}[file tail $netlist] read and linked with [warned $netlist_warnings]"

    set spef_warnings [step_messages $messages spef]
    set loaded {}
    set unloaded 0
    if {[dict exists $block_other unannotated]} {
        foreach entry [dict get $block_other unannotated] {
            if {[lindex $entry 1] ne "0"} { lappend loaded [lindex $entry 0] } else { incr unloaded }
        }
    }
    verdict spef_$scenario [expr {!$status && ![llength $spef_warnings] && ![llength $loaded]}] \
        "${failure}[file tail $spef] read with [warned $spef_warnings], drivers without parasitics\
 $unloaded unloaded and [listed $loaded] loaded"

    set sdc_warnings [step_messages $messages sdc]
    set gaps [expr {[dict exists $block_other gap] ? [lmap entry [dict get $block_other gap] { lindex $entry 0 }] : {}}]
    set seen [expr {[dict exists $block_other port] ? [llength [dict get $block_other port]] : 0}]
    set unparsed [expr {[dict exists $block_other unparsed] ? [dict get $block_other unparsed] : {}}]
    verdict sdc_$scenario [expr {!$status && ![llength $sdc_warnings] && ![llength $gaps] && ![llength $unparsed]
                                 && $seen == [llength $port_names]}] \
        "${failure}[file tail [scenario_file sdc $scenario]] read with [warned $sdc_warnings],\
 constraint gaps [listed $gaps], $seen of [llength $port_names] ports in the linked block,\
 unparsed lines [listed $unparsed]"

    # The worst port slack that a parent sees with the hand-off files alone,
    # drivers included. A negative one fails.
    set port_worst {max {} min {}}
    dict for {name sides} $handoff_slacks {
        dict for {side value} $sides {
            if {$value eq "-"} continue
            set held [dict get $port_worst $side]
            if {![llength $held] || $value < [lindex $held 0]} { dict set port_worst $side [list $value $name] }
        }
    }
    set ports_ok [expr {!$status && [llength [dict get $port_worst max]] && [llength [dict get $port_worst min]]}]
    set ports_text {}
    foreach side {max min} label {setup hold} {
        lassign [dict get $port_worst $side] value name
        if {$value eq ""} {
            lappend ports_text "no $label slack"
            continue
        }
        if {$value < 0} { set ports_ok 0 }
        lappend ports_text "worst $label [format %+.2f $value] ps at $name"
    }
    verdict ports_$scenario $ports_ok "${failure}port slacks under the hand-off files, [join $ports_text {, }]"

    # Port slacks under the hand-off files against those under the block's own
    # constraints, for the integration notes
    lassign [run_session own $scenario $work_dir/own_$scenario.txt $work_dir/own_$scenario.log] own_status messages
    lassign [read_table $work_dir/own_$scenario.txt] own_slacks own_other
    set low {}
    set high {}
    set paired 0
    dict for {name sides} $handoff_slacks {
        dict for {side value} $sides {
            if {$value eq "-" || ![dict exists $own_slacks $name $side]} continue
            set own_value [dict get $own_slacks $name $side]
            if {$own_value eq "-"} continue
            set difference [expr {$value - $own_value}]
            if {![llength $low] || $difference < [lindex $low 0]} { set low [list $difference $name/$side] }
            if {![llength $high] || $difference > [lindex $high 0]} { set high [list $difference $name/$side] }
            incr paired
        }
    }
    set own_ok [expr {!$own_status && $paired > 0 && ![dict exists $own_other unparsed]}]
    verdict compare_$scenario $own_ok [expr {$own_ok ? "$paired port slacks, hand-off files minus own constraints\
 [format %+.2f [lindex $low 0]] ps ([lindex $low 1]) to [format %+.2f [lindex $high 0]] ps ([lindex $high 1])" :
        "session failed or no port slack paired, see $work_dir/own_$scenario.log"}]

    lassign [run_session bare $scenario $work_dir/bare_$scenario.txt $work_dir/bare_$scenario.log] bare_status messages
    lassign [read_table $work_dir/bare_$scenario.txt] block_slacks bare_other

    lassign [run_session model $scenario $work_dir/model_$scenario.txt $work_dir/model_$scenario.log] status messages
    lassign [read_table $work_dir/model_$scenario.txt] model_slacks model_other
    set model_warnings {}
    set empty_pins 0
    foreach line [concat [step_messages $messages model] [step_messages $messages probe] [step_messages $messages sdc]] {
        if {[regexp {STA-9716} $line]} {
            incr empty_pins
        } else {
            lappend model_warnings $line
        }
    }
    set libraries [expr {[dict exists $model_other library] ? [concat {*}[dict get $model_other library]] : {}}]
    set lib_pins {}
    if {[dict exists $model_other pin]} {
        foreach entry [dict get $model_other pin] { dict set lib_pins [lindex $entry 0] 1 }
    }
    set missing {}
    foreach name $port_names {
        if {![dict exists $lib_pins $name]} { lappend missing $name }
    }
    set extra {}
    foreach name [dict keys $lib_pins] {
        if {![dict exists $signal_ports $name]} { lappend extra $name }
    }
    set library_ok [expr {"${design_top}_$scenario" in $libraries}]
    verdict lib_$scenario [expr {!$status && $library_ok && ![llength $model_warnings] && ![llength $missing] && ![llength $extra]}] \
        "[expr {$status ? "session failed, see $work_dir/model_$scenario.log, " : ""}]libraries [join $libraries ", "]\
 ([expr {$library_ok ? "" : "expected ${design_top}_$scenario, "}][dict size $lib_pins] pins), missing [listed $missing],\
 extra [listed $extra], read with [warned $model_warnings] besides $empty_pins on pins without timing"

    # Ports timed on one side only fail, as do differences past the
    # tolerance. Ports untimed on both sides are listed.
    set worst 0.0
    set worst_at ""
    set beyond {}
    set one_sided {}
    set untimed {}
    foreach name $port_names {
        set both_empty 1
        foreach side {max min} {
            set block_value [expr {[dict exists $block_slacks $name $side] ? [dict get $block_slacks $name $side] : "-"}]
            set model_value [expr {[dict exists $model_slacks $name $side] ? [dict get $model_slacks $name $side] : "-"}]
            if {$block_value eq "-" && $model_value eq "-"} continue
            set both_empty 0
            if {$block_value eq "-" || $model_value eq "-"} {
                lappend one_sided "$name/$side"
                continue
            }
            set difference [expr {$model_value - $block_value}]
            if {abs($difference) > abs($worst)} {
                set worst $difference
                set worst_at "$name/$side"
            }
            if {abs($difference) > $timing_tolerance} { lappend beyond "$name/$side [format %+.1f $difference]" }
        }
        if {$both_empty} { lappend untimed $name }
    }
    set compared [expr {2 * [llength $port_names] - 2 * [llength $untimed] - [llength $one_sided]}]
    set sessions_ok [expr {!$bare_status && !$status && ![dict exists $bare_other unparsed]
                           && ![dict exists $model_other unparsed]}]
    verdict timing_$scenario [expr {$sessions_ok && $compared > 0 && ![llength $beyond] && ![llength $one_sided]}] \
        "[expr {$sessions_ok ? "" : "a session failed or left unparsed lines, see $work_dir, "}]$compared port slacks compared,\
 worst difference [format %+.2f $worst] ps at $worst_at\
 (tolerance $timing_tolerance), beyond it [listed $beyond], timed on one side [listed $one_sided],\
 untimed on both [listed $untimed]"
}

finish
