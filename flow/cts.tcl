# ----------------------------------------------------------------------------
# cts.tcl -- clock trunk, local trees, balance and post-tree repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] late_common.tcl]
source_settings place
source_settings cts

read_stage_corners place_detail
read_sdc $sdc_func
set_wire_parasitics
set_wire_rc -clock -layer $clock_estimate_layer
set_dont_use $sized_dont_use

set db         [ord::get_db]
set block      [ord::get_db_block]
set core       [$block getCoreArea]
set report_dir [stage_dir cts]
set summary    $report_dir/timing_summary.rpt
file delete $summary

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$clock_max_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# ----------------------------------------------------------------------------
# Netlist helpers
# ----------------------------------------------------------------------------

# A net takes its driver's name with a suffix, because a netlist may not give
# a net and an instance the same name.
proc new_net {name} {
    set net [odb::dbNet_create $::block ${name}_net]
    if {$net eq "NULL"} { fail "cannot create net $name" }
    $net setSigType CLOCK
    return $net
}

# Places a new buffer with its centre at x, y (database units).
proc new_buffer {master name x y} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} { fail "no cell $master" }
    set inst [odb::dbInst_create $::block $cell $name]
    if {$inst eq "NULL"} { fail "cannot create instance $name" }
    set x [expr {max([$::core xMin], min([$::core xMax] - [$cell getWidth], round($x - [$cell getWidth] / 2)))}]
    set y [expr {max([$::core yMin], min([$::core yMax] - [$cell getHeight], round($y - [$cell getHeight] / 2)))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc drive {inst loads name} {
    set net [new_net $name]
    [$inst findITerm Y] connect $net
    foreach load $loads {
        if {[$load getNet] ne "NULL"} { $load disconnect }
        $load connect $net
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_gate {inst} { string match ICG* [[$inst getMaster] getName] }

proc sink_centre {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [centre [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    fail "clock net [$net getName] has no driver"
}

# A net of the tree that a buffer drives, as opposed to a gate's output
proc buffered {net} { string match BUF* [[[net_driver $net] getMaster] getName] }

proc gate_output {inst} { $inst findITerm GCLK }

# ----------------------------------------------------------------------------
# Clock loads
# ----------------------------------------------------------------------------

# The clock ports must reach registers, clock gates and SRAMs directly. A
# buffer already on them would be a tree that this stage does not know.
proc port_loads {port} {
    set net [[$::block findBTerm $port] getNet]
    if {$net eq "NULL"} { fail "clock port $port is unconnected" }
    set loads {registers {} gates {} macros {}}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict lappend loads macros $iterm
        } elseif {[is_gate $inst]} {
            dict lappend loads gates $inst
        } elseif {[$master isSequential]} {
            dict lappend loads registers $iterm
        } else {
            fail "clock port $port drives [$inst getName] ([$master getName]), which is no register, gate or SRAM"
        }
    }
    return [list $net $loads]
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

proc gated_pins {inst} {
    set pins {}
    set net [[gate_output $inst] getNet]
    if {$net eq "NULL"} { return {} }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend pins $iterm }
    }
    return $pins
}

# Cuts a list of clock pins in two along the longer side of their extent,
# until each part holds at most size pins within the diameter.
proc split_by_place {pins size diameter} {
    set points [lmap iterm $pins { concat [centre [$iterm getInst]] [list $iterm] }]
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $pins] <= $size && $width + $height <= [microns $diameter]} { return [list $pins] }
    set points [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set parts [expr {max(2, ([llength $pins] + $size - 1) / $size)}]
    set half [expr {max(1, min([llength $pins] - 1, ($parts / 2) * [llength $pins] / $parts))}]
    set first  [lmap point [lrange $points 0 [expr {$half - 1}]] { lindex $point 2 }]
    set second [lmap point [lrange $points $half end] { lindex $point 2 }]
    return [concat [split_by_place $first $size $diameter] [split_by_place $second $size $diameter]]
}

# Every gate that synthesis inferred, in the port trees or behind a subtree
# gate, is a leaf driver. The registers of one enable are cut into clusters by
# place, and each cluster gets a gate of its own, a copy of the first with the
# same enable, test enable and clock, beside the cluster's centre.
set cloned 0
set gate_members {}
if {$leaf_gate_sinks > 0} {
    set by_enable {}
    foreach inst [$block getInsts] {
        if {![is_gate $inst] || [string match $wrapper_gate_pattern [$inst getName]]} continue
        set key [lmap pin {CLK ENA SE} { [[$inst findITerm $pin] getNet] getName }]
        dict lappend by_enable $key $inst
    }
    set before 0
    dict for {key members} $by_enable {
        incr before [llength $members]
        set sinks {}
        foreach inst $members { lappend sinks {*}[gated_pins $inst] }
        set parts [split_by_place $sinks $leaf_gate_sinks $leaf_gate_diameter]
        set first [lindex $members 0]
        for {set index 0} {$index < [llength $parts]} {incr index} {
            set part [lindex $parts $index]
            if {$index < [llength $members]} {
                set inst [lindex $members $index]
                set net  [[gate_output $inst] getNet]
            } else {
                set inst [odb::dbInst_create $block [$first getMaster] "[$first getName]_leaf$index"]
                foreach pin {CLK ENA SE} {
                    set shared [[$first findITerm $pin] getNet]
                    set held [$shared isDoNotTouch]
                    $shared setDoNotTouch 0
                    [$inst findITerm $pin] connect $shared
                    $shared setDoNotTouch $held
                }
                set net [odb::dbNet_create $block "[$first getName]_leaf${index}_net"]
                $net setSigType CLOCK
                [gate_output $inst] connect $net
                incr cloned
            }
            foreach iterm $part {
                if {[$iterm getNet] ne $net} {
                    $iterm disconnect
                    $iterm connect $net
                }
            }
            lassign [sink_centre $part] x y
            $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
            $inst setPlacementStatus PLACED
            dict set gate_members [$inst getName] $part
        }
        foreach inst [lrange $members [llength $parts] end] {
            set net [[gate_output $inst] getNet]
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
        }
    }
    puts "clock: $before inferred gates made [dict size $gate_members] leaf gates, $cloned of them copies,\
        at most $leaf_gate_sinks registers within $leaf_gate_diameter um each"
}

# Scan enable of the leaf gates
# The copies of a gate, and the gates moved to their clusters, keep the test
# enable net of the first gate of their enable, which can then span the die.
# Each leaf gate joins the nearest leaf of the scan enable tree that drives a
# register, and a leaf or trunk buffer left without a load is removed.
proc remove_unloaded {buffer} {
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} { return 0 }
    }
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    set removed 1
    if {$input ne "NULL" && [string match scan_enable_trunk_* [$input getName]]} {
        set driver ""
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver ne ""} { incr removed [remove_unloaded $driver] }
    }
    return $removed
}

if {$leaf_gate_sinks > 0 && $scan_enable_rejoin} {
    set enable_leaves {}
    foreach inst [$block getInsts] {
        if {![string match scan_enable_leaf_* [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        set drives_register 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![is_gate [$iterm getInst]]} { set drives_register 1 }
        }
        if {$drives_register} { lappend enable_leaves [list $net {*}[centre $inst]] }
    }
    if {![llength $enable_leaves]} { fail "no scan enable leaf drives a register" }

    set rejoined 0
    set farthest 0
    set left {}
    foreach name [dict keys $gate_members] {
        set pin [[$block findInst $name] findITerm SE]
        lassign [centre [$block findInst $name]] gate_x gate_y
        set nearest ""
        foreach leaf $enable_leaves {
            lassign $leaf net x y
            set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $net
                set nearest_distance $distance
            }
        }
        set farthest [expr {max($farthest, $nearest_distance)}]
        set old [$pin getNet]
        if {$old eq $nearest} continue
        foreach net [list $old $nearest] {
            set held [$net isDoNotTouch]
            $net setDoNotTouch 0
            if {$net eq $old} { $pin disconnect } else { $pin connect $net }
            $net setDoNotTouch $held
        }
        dict set left [$old getName] $old
        incr rejoined
    }
    set removed 0
    dict for {name net} $left {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { incr removed [remove_unloaded [$iterm getInst]]; break }
        }
    }
    puts [format "clock: %d leaf gates joined the nearest scan enable leaf, at most %.1f um away, %d buffers\
        left without a load removed" $rejoined [expr {$farthest / 1000.0}] $removed]
}

lassign [port_loads clk] clk_net clk_loads
lassign [port_loads aclk] aclk_net aclk_loads
if {[llength [dict get $aclk_loads macros]]} { fail "aclk is expected to reach no SRAM" }

# A gate in front of an SRAM clock pin is the SRAM's, and takes a strong cell.
# The leaf gates of the port trees are sinks of their regions, and the
# wrapper's other gates drive subtrees.
set sram_gates {}
set leaf_gates [dict create clk {} aclk {}]
set subtree_gates {}
foreach clock {clk aclk} {
    foreach inst [dict get [set ${clock}_loads] gates] {
        set loads [gated_pins $inst]
        if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
            lappend sram_gates $inst
            set master [$db findMaster $sram_gate_cell]
            if {$master eq "NULL"} { fail "no clock gate cell $sram_gate_cell" }
            $inst swapMaster $master
        } elseif {[dict exists $gate_members [$inst getName]]} {
            dict lappend leaf_gates $clock $inst
        } elseif {$clock eq "clk"} {
            lappend subtree_gates $inst
        } else {
            fail "aclk reaches the gate [$inst getName], which is no leaf gate"
        }
    }
}
dict set clk_loads gates $subtree_gates

# The SRAM clock pins are left off the tree and hung on leaf nets near their
# pair once it is built, so that they are clocked with their wrappers. An
# SRAM's gate stands beside its clock pin and is hung on the tree in its place.
set macro_pins [dict get $clk_loads macros]
set sram_entry {}
foreach iterm $macro_pins {
    $iterm disconnect
    dict set sram_entry [pin_name $iterm] $iterm
}
foreach inst $sram_gates {
    set iterm [lindex [gated_pins $inst] 0]
    lappend macro_pins $iterm
    dict set sram_entry [pin_name $iterm] [$inst findITerm CLK]
    [$inst findITerm CLK] disconnect
    set box [$iterm getBBox]
    $inst setLocation [expr {([$box xMin] + [$box xMax] - [[$inst getMaster] getWidth]) / 2}] \
        [expr {([$box yMin] + [$box yMax] - [[$inst getMaster] getHeight]) / 2}]
}
puts "clock: [llength $macro_pins] SRAM clock pins held back, [llength $sram_gates] of them behind a gate"

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

set row_llx  1e12
set row_urx  -1e12
set row_base 1e12
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set row_llx  [expr {min($row_llx, [$box xMin])}]
    set row_urx  [expr {max($row_urx, [$box xMax])}]
    set row_base [expr {min($row_base, [$box yMin])}]
}

# The registers are sorted into the west and east strips beside the macro
# row, each cut into bands, the channels and slices of the south band.
set boxes {}
foreach {side llx urx} [list west [$core xMin] $row_llx east $row_urx [$core xMax]] {
    set height [expr {[$core yMax] - $row_base}]
    for {set band 0} {$band < $strip_bands} {incr band} {
        lappend boxes ${side}_$band [list $llx [expr {$row_base + $band * $height / $strip_bands}] \
            $urx [expr {$row_base + ($band + 1) * $height / $strip_bands}]]
    }
}
foreach region [$block getRegions] {
    if {![string match channel_* [$region getName]]} continue
    set box [lindex [$region getBoundaries] 0]
    lappend boxes [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set slices [expr {max(1, round([ord::dbu_to_microns [$core dx]] / $south_slice_width))}]
for {set slice 0} {$slice < $slices} {incr slice} {
    set llx [expr {[$core xMin] + $slice * [$core dx] / $slices}]
    set urx [expr {[$core xMin] + ($slice + 1) * [$core dx] / $slices}]
    lappend boxes south_$slice [list $llx [$core yMin] $urx $row_base]
}

proc box_distance {box x y} {
    lassign $box llx lly urx ury
    set dx [expr {max(0, max($llx - $x, $x - $urx))}]
    set dy [expr {max(0, max($lly - $y, $y - $ury))}]
    return [expr {$dx + $dy}]
}

proc region_of {x y} {
    set best ""
    set distance 1e12
    foreach {name box} $::boxes {
        set gap [box_distance $box $x $y]
        if {$gap < $distance} {
            set distance $gap
            set best $name
        }
    }
    return $best
}

# Each region holds its kind (plain or gated), the clock pins of its
# registers and its clock gates. Small regions join the nearest other one.
set regions {}
set plain   {}
foreach iterm [dict get $clk_loads registers] {
    dict lappend plain [region_of {*}[centre [$iterm getInst]]] $iterm
}
foreach inst [dict get $leaf_gates clk] {
    dict lappend plain [region_of {*}[centre $inst]] [$inst findITerm CLK]
}

# The arrival of a region is measured at its registers, through any leaf gate.
proc measured_pins {pins} {
    set measured {}
    foreach iterm $pins {
        set inst [$iterm getInst]
        if {[is_gate $inst]} {
            lappend measured {*}[dict get $::gate_members [$inst getName]]
        } else {
            lappend measured $iterm
        }
    }
    return $measured
}
foreach name [dict keys $plain] {
    set sinks [dict get $plain $name]
    if {[llength [measured_pins $sinks]] >= $region_min_sinks || [dict size $plain] == 1} continue
    dict unset plain $name
    lassign [sink_centre $sinks] x y
    set nearest ""
    set distance 1e12
    dict for {other members} $plain {
        lassign [sink_centre $members] ox oy
        set gap [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$gap < $distance} {
            set distance $gap
            set nearest $other
        }
    }
    dict lappend plain $nearest {*}$sinks
    puts "clock: region $name ([llength $sinks] registers) joins $nearest"
}
dict for {name sinks} $plain {
    dict set regions $name [dict create kind plain sinks $sinks gates {} measured [measured_pins $sinks]]
}

# A gate far from its registers is moved to their centre, so that its tree
# starts where its registers are. Gates inside a fence stay with it.
foreach inst [dict get $clk_loads gates] {
    if {[$inst getGroup] ne "NULL"} continue
    set gated {}
    foreach iterm [[[gate_output $inst] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend gated $iterm }
    }
    lassign [sink_centre $gated] x y
    lassign [centre $inst] gate_x gate_y
    if {abs($x - $gate_x) + abs($y - $gate_y) < [microns $gate_move_distance]} continue
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    puts [format "clock: gate %s moved %.1f um to the centre of its %d registers" [$inst getName] \
        [ord::dbu_to_microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]] [llength $gated]]
}

# Clock gates inside one fence share a tap, which drives their clock pins
# directly, and other gates get a tap each. Their registers are the region.
set index 0
foreach inst [dict get $clk_loads gates] {
    set fence [$inst getGroup]
    set name [expr {$fence eq "NULL" ? "gate_[incr index]" : "gates_[$fence getName]"}]
    set gated {}
    foreach iterm [[[gate_output $inst] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend gated $iterm }
    }
    if {![dict exists $regions $name]} { dict set regions $name [dict create kind gated sinks {} gates {}] }
    dict set regions $name sinks [concat [dict get $regions $name sinks] $gated]
    dict set regions $name measured [dict get $regions $name sinks]
    dict set regions $name gates [concat [dict get $regions $name gates] [list $inst]]
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

proc port_centre {port} {
    set box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Repeaters at even steps from a point to a cell's input, across first and
# then up. Returns the input pin of the first cell on the way.
proc build_branch {prefix from_x from_y target} {
    lassign [centre $target] to_x to_y
    set across [expr {abs($to_x - $from_x)}]
    set up     [expr {abs($to_y - $from_y)}]
    set length [expr {$across + $up}]
    set steps  [expr {int([ord::dbu_to_microns $length] / $::branch_reach)}]
    set head   [$target findITerm A]
    for {set step $steps} {$step >= 1} {incr step -1} {
        set run [expr {$length * $step / ($steps + 1)}]
        if {$run <= $across} {
            set x [expr {$from_x + ($to_x > $from_x ? $run : -$run)}]
            set y $from_y
        } else {
            set x $to_x
            set y [expr {$from_y + ($to_y > $from_y ? 1 : -1) * ($run - $across)}]
        }
        set repeater [new_buffer $::clock_branch_cell ${prefix}_$step $x $y]
        drive $repeater [list $head] ${prefix}_$step
        set head [$repeater findITerm A]
    }
    return $head
}

# clk runs from its pin along the south band to the trunk centre, which
# splits it into a west and an east arm of equal length. Every region hangs
# on the nearer arm, so that only the branches differ between regions. Each
# arm is driven by a few buffers side by side, which share its branches.
lassign [port_centre clk] root_x root_y
set trunk_y  [expr {round([$core yMin] + $trunk_height * ($row_base - [$core yMin]))}]
set centre_x [expr {[$core xMin] + [$core dx] / 2}]
set root     [new_buffer $clock_root_cell clk_root $root_x [expr {[$core yMin] + [microns 1.0]}]]
set centre   [new_buffer $clock_trunk_cell clk_trunk_centre $centre_x $trunk_y]
set arm_x    [dict create west [expr {[$core xMin] + [$core dx] / 4}] east [expr {[$core xMin] + 3 * [$core dx] / 4}]]

# Taps at the centre of each region's registers, or of its gates. The gates
# of one tap are balanced one by one, the other regions as a whole.
set units {}
set branches {}
dict for {name region} $regions {
    if {[dict get $region kind] eq "plain"} {
        set loads [dict get $region sinks]
    } else {
        set loads [lmap gate [dict get $region gates] { $gate findITerm CLK }]
    }
    lassign [sink_centre $loads] x y
    set tap [new_buffer $clock_tap_cell clk_tap_$name $x $y]
    drive $tap $loads clk_tap_$name
    set side [expr {abs($x - [dict get $arm_x west]) < abs($x - [dict get $arm_x east]) ? "west" : "east"}]
    set head [build_branch clk_branch_$name [dict get $arm_x $side] $trunk_y $tap]
    dict lappend branches $side [list $x $head]
    if {[dict get $region kind] eq "plain" || [llength [dict get $region gates]] == 1} {
        dict set units $name [dict create clock clk head $head sinks [dict get $region measured]]
    } else {
        foreach gate [dict get $region gates] {
            set gated {}
            foreach iterm [[[gate_output $gate] getNet] getITerms] {
                if {[$iterm isInputSignal]} { lappend gated $iterm }
            }
            dict set units "$name [$gate getName]" [dict create clock clk head [$gate findITerm CLK] sinks $gated]
        }
    }
}

set centre_loads {}
lassign [centre $centre] x y
dict for {side members} $branches {
    set members [lsort -integer -index 0 $members]
    for {set part 0} {$part < $arm_buffers} {incr part} {
        set loads {}
        for {set index $part} {$index < [llength $members]} {incr index $arm_buffers} {
            lappend loads [lindex $members $index 1]
        }
        if {![llength $loads]} continue
        set arm [new_buffer $clock_trunk_cell clk_trunk_${side}_$part [dict get $arm_x $side] $trunk_y]
        drive $arm $loads clk_trunk_${side}_$part
        lappend centre_loads [build_branch clk_arm_${side}_$part $x $y $arm]
    }
}
drive $centre $centre_loads clk_trunk_centre
lassign [centre $root] x y
drive $root [list [build_branch clk_feed $x $y $centre]] clk_root
[$root findITerm A] connect $clk_net
puts "clock: clk trunk with [dict size $regions] regions, [dict size $units] balanced branches"

# aclk reaches its registers by a branch of its own.
set aclk_sinks [concat [dict get $aclk_loads registers] \
    [lmap inst [dict get $leaf_gates aclk] { $inst findITerm CLK }]]
lassign [sink_centre $aclk_sinks] x y
set aclk_tap [new_buffer $clock_tap_cell aclk_tap_csr $x $y]
drive $aclk_tap $aclk_sinks aclk_tap_csr
set aclk_sinks [measured_pins $aclk_sinks]
lassign [port_centre aclk] aclk_x aclk_y
set aclk_root [new_buffer $clock_root_cell aclk_root $aclk_x [expr {[$core yMin] + [microns 1.0]}]]
lassign [centre $aclk_root] x y
set aclk_head [build_branch aclk_branch_csr $x $y $aclk_tap]
drive $aclk_root [list $aclk_head] aclk_root
[$aclk_root findITerm A] connect $aclk_net
global_connect

# ----------------------------------------------------------------------------
# Local trees
# ----------------------------------------------------------------------------

set tree_nets [list aclk_tap_csr_net]
dict for {name region} $regions {
    if {[dict get $region kind] eq "plain"} {
        lappend tree_nets clk_tap_${name}_net
    } else {
        foreach gate [dict get $region gates] { lappend tree_nets [[[gate_output $gate] getNet] getName] }
    }
}
# The tree builder keeps new cells out of every region, whatever its type,
# which put the leaf buffers of a channel 80 um away in the west strip. The
# regions are therefore taken down for the build and rebuilt after it.
set lifted {}
foreach region [$block getRegions] {
    set box   [lindex [$region getBoundaries] 0]
    set group [lindex [$region getGroups] 0]
    lappend lifted [list [$region getName] [$region getRegionType] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$group getName] [$group getInsts]]
}
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

clock_tree_synthesis \
    -clk_nets                     $tree_nets \
    -buf_list                     $clock_tree_cells \
    -sink_clustering_size         $tree_cluster_size \
    -sink_clustering_max_diameter $tree_cluster_diameter \
    -apply_ndr                    none \
    {*}[tool_options clock_tree_synthesis]
foreach entry $lifted {
    lassign $entry name type box group_name members
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $group_name]
    foreach inst $members { $group addInst $inst }
}
set_propagated_clock [all_clocks]

legalize $report_dir

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

proc unit_mean {unit scene} {
    set values {}
    foreach iterm [dict get $unit sinks] {
        set latency [pin_latency [pin_name $iterm] [dict get $unit clock] $scene]
        if {$latency ne ""} { lappend values $latency }
    }
    if {![llength $values]} { fail "no clock arrival at the registers of [pin_name [dict get $unit head]]" }
    return [mean_of $values]
}

# A pad goes in front of a branch, beside its first cell, so that the long
# wire stays with the stronger driver. Returns the new head of the branch.
proc insert_pad {clock head} {
    set net [$head getNet]
    lassign [centre [$head getInst]] x y
    set pad [new_buffer $::clock_pad_cell ${clock}_pad_[incr ::pad_count] $x $y]
    drive $pad [list $head] [$pad getName]
    [$pad findITerm A] connect $net
    return [$pad findITerm A]
}

# Takes the first pad of a branch out again. Returns the new head.
proc remove_pad {head} {
    set pad    [$head getInst]
    set inside [[$pad findITerm Y] getNet]
    set outside [$head getNet]
    set loads {}
    foreach iterm [$inside getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $inside
    foreach load $loads { $load connect $outside }
    return [lindex $loads 0]
}

# Each round moves every branch by whole pads towards the target, which is
# the latest branch of the first round. Pads are added where a branch is
# early and taken out where an earlier round overshot. The delay of a pad is
# learnt from the last change of each branch, within half and one and a half
# times the estimate.
proc balance {label units target_of} {
    set steps  {}
    set before {}
    set change {}
    for {set round 1} {$round <= $::balance_rounds} {incr round} {
        legalize $::report_dir
        estimate_parasitics -placement
        set means {}
        dict for {name unit} $units { dict set means $name [unit_mean $unit ss] }
        if {$round == 1} {
            set target [{*}$target_of $means]
            dict for {name mean} $means { puts [format "balance %s: %-40s %6.1f ps" $label [lindex $name end] $mean] }
        }
        set moved 0
        dict for {name unit} $units {
            set mean [dict get $means $name]
            if {[dict exists $change $name]} {
                set gain [expr {($mean - [dict get $before $name]) / [dict get $change $name]}]
                dict set steps $name [expr {min(1.5, max(0.5, $gain / $::pad_delay_estimate)) * $::pad_delay_estimate}]
            }
            dict unset change $name
            set step  [expr {[dict exists $steps $name] ? [dict get $steps $name] : $::pad_delay_estimate}]
            set count [expr {round(($target - $mean) / $step)}]
            set pads  [expr {[dict exists $unit pads] ? [dict get $unit pads] : 0}]
            set count [expr {max($count, -$pads)}]
            if {!$count} continue
            set head [dict get $unit head]
            for {set pad 0} {$pad < abs($count)} {incr pad} {
                set head [expr {$count > 0 ? [insert_pad [dict get $unit clock] $head] : [remove_pad $head]}]
            }
            dict set units $name head $head
            dict set units $name pads [expr {$pads + $count}]
            dict set before $name $mean
            dict set change $name $count
            incr moved [expr {abs($count)}]
        }
        set values [dict values $means]
        puts [format "balance %s round %d: target %.1f ps, branches %.1f to %.1f ps, %d pads moved" $label $round \
            $target [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $moved]
        if {!$moved} break
    }
    return $units
}

proc latest {means} { tcl::mathfunc::max {*}[dict values $means] }

set pad_count 0
set units [balance clk $units latest]
set clk_mean [mean_of [dict values [clock_latencies clk ss]]]

# aclk is brought to clk's mean arrival.
proc clk_arrival {means} { return $::clk_mean }
set aclk_units [balance aclk [dict create aclk [dict create clock aclk head $aclk_head sinks $aclk_sinks]] clk_arrival]

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

proc find_iterm {pin} {
    set slash [string last / $pin]
    set inst  [$::block findInst [string range $pin 0 [expr {$slash - 1}]]]
    return [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
}

# Mean arrival of each leaf net over its registers.
proc leaf_nets {latencies} {
    set nets {}
    foreach {pin latency} $latencies {
        set net [[find_iterm $pin] getNet]
        if {![buffered $net]} continue
        dict lappend nets [$net getName] $latency
    }
    return [dict map {net values} $nets { mean_of $values }]
}

# clk's port registers are one group around the clock's mean arrival. Those
# outside half the allowed spread move to a leaf net nearby that arrives
# closer to the mean.
set port_pins [port_register_pins]
set latencies [clock_latencies clk ss]
set clk_mean  [mean_of [dict values $latencies]]
set port_latencies [dict filter $latencies script {pin latency} { expr {$pin in $port_pins} }]
set leaves [leaf_nets $latencies]
set moved 0
dict for {pin latency} $port_latencies {
    if {abs($latency - $clk_mean) <= $port_group_spread / 2} continue
    set iterm [find_iterm $pin]
    if {![buffered [$iterm getNet]]} continue
    lassign [centre [$iterm getInst]] x y
    set best ""
    set best_gap [expr {abs($latency - $clk_mean)}]
    dict for {net leaf_latency} $leaves {
        set driver [net_driver [$block findNet $net]]
        lassign [centre $driver] driver_x driver_y
        if {abs($driver_x - $x) + abs($driver_y - $y) > [microns $port_move_radius]} continue
        if {abs($leaf_latency - $clk_mean) < $best_gap - $balance_tolerance} {
            set best $net
            set best_gap [expr {abs($leaf_latency - $clk_mean)}]
        }
    }
    if {$best eq ""} continue
    $iterm disconnect
    $iterm connect [$block findNet $best]
    incr moved
}
estimate_parasitics -placement
set values [dict values $port_latencies]
puts [format "clock: %d port registers of clk, %.1f to %.1f ps against a mean of %.1f ps, %d moved" \
    [dict size $port_latencies] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $clk_mean $moved]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# Each SRAM clock pin gets a strong leaf buffer of its own beside the pin, on
# the net that feeds the nearest leaf of its channel. The pin loads 25 fF, and
# two of them on one leaf net made that leaf 30 ps late. An SRAM's gate is
# its leaf driver and takes the buffer's place.
set leaves [leaf_nets [clock_latencies clk ss]]
set index 0
set sram_mover {}
foreach iterm $macro_pins {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set distance 1e12
    dict for {net leaf_latency} $leaves {
        if {abs($leaf_latency - $clk_mean) > $port_group_spread / 2} continue
        lassign [centre [net_driver [$block findNet $net]]] driver_x driver_y
        set gap [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$gap < $distance} {
            set distance $gap
            set best $net
        }
    }
    if {$best eq ""} { fail "no leaf net near [[$iterm getInst] getName]" }
    set leaf  [net_driver [$block findNet $best]]
    set entry [dict get $sram_entry [pin_name $iterm]]
    if {[is_gate [$entry getInst]]} {
        $entry connect [[$leaf findITerm A] getNet]
        dict set sram_mover [pin_name $iterm] $entry
    } else {
        set buffer [new_buffer $clock_sram_cell clk_sram_[incr index] $x $y]
        [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
        drive $buffer [list $entry] clk_sram_$index
        dict set sram_mover [pin_name $iterm] [$buffer findITerm A]
    }
    puts [format "clock: %s from the feed of %s, %.1f um away" [[$iterm getInst] getName] [$leaf getName] \
        [ord::dbu_to_microns $distance]]
}

# An SRAM clocked after its wrapper's registers loses that time from the
# 50 ps hold of its inputs. A buffer whose SRAM pin trails the mean of its
# wrapper's registers less the lead moves up the tree a level at a time.
proc wrapper_mean {macro_iterm latencies} {
    set name   [[$macro_iterm getInst] getName]
    set prefix [string range $name 0 [string last . $name]]
    set values {}
    dict for {pin latency} $latencies {
        if {[string first $prefix $pin] == 0} { lappend values $latency }
    }
    if {![llength $values]} { fail "no wrapper registers found for $name" }
    return [mean_of $values]
}

for {set round 0} {$round <= $sram_climb_limit} {incr round} {
    legalize $report_dir
    estimate_parasitics -placement
    set latencies [clock_latencies clk ss]
    set climbed 0
    foreach iterm $macro_pins {
        set latency [pin_latency [pin_name $iterm] clk ss]
        set target  [expr {[wrapper_mean $iterm $latencies] - $sram_clock_lead}]
        if {$round == $sram_climb_limit || $latency <= $target + $balance_tolerance} continue
        set mover [dict get $sram_mover [pin_name $iterm]]
        set feed  [net_driver [$mover getNet]]
        if {![string match BUF* [[$feed getMaster] getName]]} continue
        $mover disconnect
        $mover connect [[$feed findITerm A] getNet]
        incr climbed
    }
    if {!$climbed} break
}

# A level of the tree is worth about two pads, so pads take back what the
# last climb overshot.
set padded 0
foreach iterm $macro_pins {
    set latency [pin_latency [pin_name $iterm] clk ss]
    set count [expr {round(([wrapper_mean $iterm $latencies] - $sram_clock_lead - $latency) / $pad_delay_estimate)}]
    set head [dict get $sram_mover [pin_name $iterm]]
    for {set pad 0} {$pad < $count} {incr pad} { set head [insert_pad clk $head] }
    incr padded [expr {max(0, $count)}]
}
if {$padded} {
    legalize $report_dir
    estimate_parasitics -placement
    set latencies [clock_latencies clk ss]
}
foreach iterm $macro_pins {
    puts [format "clock: %s at %.1f ps, its wrapper's registers at %.1f ps" [[$iterm getInst] getName] \
        [pin_latency [pin_name $iterm] clk ss] [wrapper_mean $iterm $latencies]]
}

# ----------------------------------------------------------------------------
# Routing rules and protection
# ----------------------------------------------------------------------------

# Every net of the clock networks, and whether it reaches a register or SRAM.
proc clock_network {} {
    set nets {}
    set cells {}
    set pending [list [[$::block findBTerm clk] getNet] [[$::block findBTerm aclk] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match BUF* [$master getName]] || [is_gate $inst]} {
                lappend cells $inst
                lappend pending [[expr {[is_gate $inst] ? [gate_output $inst] : [$inst findITerm Y]}] getNet]
            } else {
                set leaf 1
            }
        }
        dict set nets $net $leaf
    }
    return [list $nets $cells]
}

lassign [clock_network] clock_nets clock_cells
create_ndr -name $clock_ndr -width [list $clock_ndr_layers *2] -spacing [list $clock_ndr_layers *2]
set ruled 0
dict for {net leaf} $clock_nets {
    if {$leaf || [$net getName] in {clk aclk}} continue
    assign_ndr -ndr $clock_ndr -net [$net getName]
    incr ruled
}
# The tree is fixed in place, so that hold cells and later legalization
# leave its balance as measured.
foreach inst $clock_cells { $inst setPlacementStatus FIRM }
set_dont_touch [lmap inst $clock_cells { $inst getName }]
set_dont_touch [lmap net [dict keys $clock_nets] { $net getName }]
puts "clock: [llength $clock_cells] cells, [dict size $clock_nets] nets, $ruled nets on $clock_ndr"

# ----------------------------------------------------------------------------
# Timing after the tree
# ----------------------------------------------------------------------------

# Port budgets count from the tree's mean arrival from here on.
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement
report_corner_timing tree $summary

repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
legalize $report_dir
estimate_parasitics -placement
report_corner_timing repaired $summary

foreach clock {clk aclk} {
    foreach scene $corners {
        set values [dict values [clock_latencies $clock $scene]]
        puts [format "clock %-4s %s: registers %d, latency %.1f to %.1f ps, mean %.1f ps" $clock $scene \
            [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean_of $values]]
    }
}

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

check_macros
check_supplies 1
check_constraints $report_dir/check_setup.rpt
report_design_area
write_stage cts
write_verilog -remove_cells $physical_cells $report_dir/$design_top.v
