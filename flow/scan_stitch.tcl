# ----------------------------------------------------------------------------
# scan_stitch.tcl -- scan chains by location and the scan enable tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source_settings scan

read_stage place_global
set db         [ord::get_db]
set block      [ord::get_db_block]
set core       [$block getCoreArea]
set report_dir [stage_dir scan_stitch]

# ----------------------------------------------------------------------------
# Netlist helpers
# ----------------------------------------------------------------------------

proc is_tie      {inst} { string match TIE* [[$inst getMaster] getName] }
proc is_inverter {inst} { string match INV* [[$inst getMaster] getName] }
proc is_buffer   {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match BUF* $name] || [string match HB* $name]}
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { fail "cannot create net $name" }
    return $net
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    fail "[$inst getName] has no output"
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    fail "[$inst getName] has no input"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc net_of_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [new_net [$inst getName]_$pin]
        $iterm connect $net
    }
    return $net
}

proc net_of_port {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { fail "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [new_net $name]
        $bterm connect $net
    }
    return $net
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# The scan enable loads are grouped along a Hilbert curve over the core, so
# that neighbours in the order are neighbours on the die.
set curve_side 1024

proc curve_index {x y} {
    set side $::curve_side
    set u [expr {min($side - 1, max(0, int(double($x - [$::core xMin]) / [$::core dx] * $side)))}]
    set v [expr {min($side - 1, max(0, int(double($y - [$::core yMin]) / [$::core dy] * $side)))}]
    set index 0
    for {set step [expr {$side >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
        set rx [expr {($u & $step) > 0}]
        set ry [expr {($v & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set u [expr {$side - 1 - $u}]
                set v [expr {$side - 1 - $v}]
            }
            lassign [list $v $u] u v
        }
    }
    return $index
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc by_curve {insts} {
    set keyed {}
    foreach inst $insts { lappend keyed [list [curve_index {*}[inst_centre $inst]] [$inst getName] $inst] }
    return [lmap entry [lsort -integer -index 0 [lsort -index 1 $keyed]] { lindex $entry 2 }]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# A scan output is tied low in the RTL, directly or through a port buffer.
# The tie is replaced by the last flop of the chain.
proc join_scan_out {name net} {
    set bterm [$::block findBTerm $name]
    set port_net [$bterm getNet]
    set driver [expr {$port_net eq "NULL" ? "NULL" : [driver_of $port_net]}]
    if {$driver eq "NULL" || [is_tie [$driver getInst]]} {
        if {$port_net ne "NULL"} { $bterm disconnect }
        $bterm connect $net
        return
    }
    set buffer [$driver getInst]
    if {![is_buffer $buffer]} { fail "$name is driven by [$buffer getName], not by a tie" }
    set input [input_of $buffer]
    set source [driver_of [$input getNet]]
    if {$source eq "NULL" || ![is_tie [$source getInst]]} { fail "$name does not come from a tie" }
    $input disconnect
    $input connect $net
}

# Both ends of every chain lie near the scan ports on the south edge, since
# the ports carry a functional-mode budget. The flops are split by bearing
# from the ports into one wedge a chain. A chain runs out through one half of
# its wedge and back through the other, each half in bands of distance from
# the ports and serpentine within a band.
proc port_centre {prefix count} {
    set sum_x 0
    set sum_y 0
    for {set index 0} {$index < $count} {incr index} {
        set box [[lindex [[$::block findBTerm "$prefix\[$index\]"] getBPins] 0] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc serpentine {entries band outward} {
    set bands {}
    foreach entry $entries {
        lassign $entry bearing distance inst
        dict lappend bands [expr {int($distance / $band)}] [list $bearing [$inst getName] $inst]
    }
    set order {}
    set turn 0
    foreach key [lsort -integer -[expr {$outward ? "increasing" : "decreasing"}] [dict keys $bands]] {
        set sorted [lsort -real -index 0 [lsort -index 1 [dict get $bands $key]]]
        if {$turn} { set sorted [lreverse $sorted] }
        lappend order {*}[lmap entry $sorted { lindex $entry 2 }]
        set turn [expr {!$turn}]
    }
    return $order
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}
if {[llength $flops] < 2 * $scan_chain_count} { fail "only [llength $flops] scan flops found" }

lassign [port_centre $scan_in_port $scan_chain_count] in_x in_y
lassign [port_centre $scan_out_port $scan_chain_count] out_x out_y
set port_x [expr {($in_x + $out_x) / 2}]
set port_y [expr {($in_y + $out_y) / 2}]
set band   [microns $scan_band_width]
set placed {}
foreach inst $flops {
    lassign [inst_centre $inst] x y
    set dx [expr {double($x - $port_x)}]
    set dy [expr {double(max($y - $port_y, 0))}]
    lappend placed [list [expr {atan2($dy, $dx)}] [expr {hypot($dx, $dy)}] $inst [$inst getName]]
}
set placed [lsort -real -index 0 [lsort -index 3 $placed]]

set chains {}
set total [llength $placed]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set wedge [lrange $placed [expr {$chain * $total / $scan_chain_count}] \
        [expr {($chain + 1) * $total / $scan_chain_count - 1}]]
    set half [expr {[llength $wedge] / 2}]
    lappend chains [concat \
        [serpentine [lrange $wedge 0 [expr {$half - 1}]] $band 1] \
        [serpentine [lrange $wedge $half end] $band 0]]
}

set chain_report [open $report_dir/scan_chains.rpt w]
set chain 0
foreach members $chains {
    set previous [net_of_port "$scan_in_port\[$chain\]"]
    set length 0.0
    set last_x $port_x
    set last_y $port_y
    foreach inst $members {
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
        $scan_input connect $previous
        set previous [net_of_pin $inst QN]
        lassign [inst_centre $inst] x y
        set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
        lassign [list $x $y] last_x last_y
    }
    set length [expr {$length + abs($port_x - $last_x) + abs($port_y - $last_y)}]
    join_scan_out "$scan_out_port\[$chain\]" $previous
    puts $chain_report [format "chain %2d  flops %5d  wire %8.0f um  first %s  last %s" $chain [llength $members] \
        [ord::dbu_to_microns [expr {wide(round($length))}]] [[lindex $members 0] getName] [[lindex $members end] getName]]
    incr chain
}
close $chain_report

# Ties left without loads
foreach inst [$block getInsts] {
    if {![is_tie $inst]} continue
    set net [[output_of $inst] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        odb::dbInst_destroy $inst
    }
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Placement repairs may have buffered the scan enable already. That tree is
# taken apart, and its loads, which must all be scan enable pins of flops or
# clock gates at even polarity, are given a tree built from their places.
# Both modes hold scan_en constant, so repair sees no slew on the tree and
# resized and rebuffered it blindly; the tree is kept from repair instead.
set enable_net  [net_of_port $scan_enable_port]
set sinks       {}
set old_buffers {}
set pending     [list [list $enable_net 0]]
while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst] || [is_inverter $inst]} {
            lappend old_buffers $inst
            lappend pending [list [[output_of $inst] getNet] [expr {$inverted ^ [is_inverter $inst]}]]
            continue
        }
        if {[[$iterm getMTerm] getName] ne "SE" || $inverted} {
            fail "scan enable reaches [$inst getName]/[[$iterm getMTerm] getName] as a data signal"
        }
        lappend sinks $iterm
    }
}

foreach inst $old_buffers {
    set net [[output_of $inst] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
}
foreach iterm $sinks {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
}
puts "scan enable: [llength $sinks] loads, [llength $old_buffers] placement buffers removed"

set tree_buffers {}
proc place_buffer {master name loads group} {
    set buffer [odb::dbInst_create $::block [$::db findMaster $master] $name]
    set sum_x 0
    set sum_y 0
    foreach load $loads {
        lassign [inst_centre [$load getInst]] x y
        incr sum_x $x
        incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    $buffer setPlacementStatus PLACED
    if {$group ne "NULL"} { $group addInst $buffer }
    set net [new_net ${name}_net]
    foreach load $loads { $load connect $net }
    [$buffer findITerm Y] connect $net
    lappend ::tree_buffers $buffer
    return [$buffer findITerm A]
}

# Leaves join the region of their loads, so that legalization keeps them
# beside those loads.
set by_group {}
foreach iterm $sinks {
    dict lappend by_group [[$iterm getInst] getGroup] $iterm
}
set level {}
set count 0
dict for {group members} $by_group {
    set ordered [lmap inst [by_curve [lmap iterm $members { $iterm getInst }]] { $inst findITerm SE }]
    for {set start 0} {$start < [llength $ordered]} {incr start $scan_enable_leaf_load} {
        set loads [lrange $ordered $start [expr {$start + $scan_enable_leaf_load - 1}]]
        lappend level [place_buffer $scan_enable_buffer scan_enable_leaf_$count $loads $group]
        incr count
    }
}
puts "scan enable: $count leaf buffers"

set depth 0
while {[llength $level] > $scan_enable_root_load} {
    incr depth
    set ordered [lmap inst [by_curve [lmap iterm $level { $iterm getInst }]] { $inst findITerm A }]
    set level {}
    set count 0
    for {set start 0} {$start < [llength $ordered]} {incr start $scan_enable_fanout} {
        set loads [lrange $ordered $start [expr {$start + $scan_enable_fanout - 1}]]
        lappend level [place_buffer $scan_enable_trunk scan_enable_trunk_${depth}_$count $loads NULL]
        incr count
    }
    puts "scan enable: $count trunk buffers at depth $depth"
}
foreach iterm $level { $iterm connect $enable_net }
foreach buffer $tree_buffers {
    $buffer setDoNotTouch 1
    [[$buffer findITerm Y] getNet] setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

global_connect
read_sdc $sdc_func
set_wire_parasitics
check_supplies
check_constraints $report_dir/check_setup.rpt
write_stage scan_stitch
write_verilog -remove_cells $physical_cells $report_dir/$design_top.v
