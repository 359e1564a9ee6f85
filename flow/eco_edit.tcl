# ----------------------------------------------------------------------------
# eco_edit.tcl -- new logic placed and globally routed on the routed block
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] late_common.tcl]
source $flow_dir/settings/place.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/scan.tcl
source $flow_dir/settings/eco.tcl

set edits $build_dir/edits/eco_edits.tcl
if {![file exists $edits]} { fail "missing $edits" }
source $edits

read_stage_corners start
set ::clock_tree_built 1

# Functional constraints are read under their own mode name first: reading
# another mode's would otherwise take over the default mode and drop them.
# The corners' scenes time the functional mode, and each further mode of
# eco_hold_modes gets a scene at each corner, so that repair sees its hold.
set mode_sdc [dict create func $sdc_func shift $sdc_shift]
set corner_libs [dict create ss $slow_libs ff $fast_libs]
read_sdc -mode func $sdc_func
foreach mode $eco_hold_modes {
    if {$mode eq "func"} continue
    if {![dict exists $mode_sdc $mode]} { fail "no constraints for mode $mode" }
    read_sdc -mode $mode [dict get $mode_sdc $mode]
    foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner]
    }
}
set_scene [lindex $corners 0]
set_wire_parasitics
set_dont_use $sized_dont_use
set db         [ord::get_db]
set block      [ord::get_db_block]
set report_dir [stage_dir eco_edit]
set summary    $report_dir/timing_summary.rpt
file delete $summary

set_routing_layers -signal $route_min_layer-$route_max_layer -clock $clock_min_layer-$clock_max_layer
set_global_routing_layer_adjustment $route_min_layer-$route_max_layer $route_adjustment

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

proc pin_list {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
}

set start_status {}
set start_places {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    dict set start_places [$inst getName] [$inst getLocation]
}
set start_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set start_pins [$net getName] [pin_list $net]
}

proc is_output {iterm} { expr {[$iterm getIoType] eq "OUTPUT"} }

proc unloaded {inst} {
    foreach iterm [$inst getITerms] {
        if {![is_output $iterm]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { return 0 }
    }
    return 1
}

proc removable {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && ![$master isSequential] && [$master getType] eq "CORE"}
}

# Cells that drove no load before the edits are left as they are.
set dead_before {}
foreach inst [$block getInsts] {
    if {[removable $inst] && [unloaded $inst]} { dict set dead_before [$inst getName] 1 }
}

# Fill gives way to the new cells. Each filler is laid again where it stood
# unless a new cell covers its place.
set fill_masters $fill_cells
set fillers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $fill_masters} continue
    lassign [$inst getLocation] x y
    lappend fillers [list [$inst getName] $master $x $y [$inst getOrient]]
}
remove_fillers
puts "eco: [llength $fillers] fillers taken out"

global_route -start_incremental

# ----------------------------------------------------------------------------
# Netlist helpers
# ----------------------------------------------------------------------------

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { fail "no net $name" }
    return $net
}

proc new_inst {name master_name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} { fail "no master $master_name" }
    set inst [odb::dbInst_create $::block $master $name]
    if {$inst eq "NULL"} { fail "cannot create instance $name" }
    return $inst
}

# Clock and scan enable leaf nets are held from repair, and take the new
# sinks with the hold lifted for the connection only.
proc connect_pin {inst pin net_name} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { fail "[$inst getName] has no pin $pin" }
    set net [find_net $net_name]
    set held [$net isDoNotTouch]
    if {$held} { $net setDoNotTouch 0 }
    $iterm connect $net
    if {$held} { $net setDoNotTouch 1 }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The summary lines of each further mode come from the corners' report, run
# over that mode's scenes.
proc report_mode_timing {label summary} {
    set corners $::corners
    foreach mode $::eco_hold_modes {
        if {$mode eq "func"} continue
        set ::corners [lmap corner $corners { string cat ${mode}_$corner }]
        report_corner_timing $label $summary
    }
    set ::corners $corners
}

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------

foreach name $eco_new_nets {
    if {[$block findNet $name] ne "NULL"} { fail "net $name exists already" }
    odb::dbNet_create $block $name
}

set new_insts {}
foreach entry [concat $eco_clones $eco_gates] {
    lassign $entry name master pins
    set inst [new_inst $name $master]
    foreach {pin net} $pins { connect_pin $inst $pin $net }
    lappend new_insts $inst
}

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set new_flops {}
foreach entry $eco_flops {
    lassign $entry name master d_net qn_net clock
    set inst [new_inst $name $master]
    connect_pin $inst D $d_net
    connect_pin $inst QN $qn_net
    lappend new_insts $inst
    lappend new_flops [list $inst $clock]
}

set moved 0
foreach entry $eco_moves {
    lassign $entry inst_name pin net
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { fail "no instance $inst_name" }
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect [find_net $net]
    incr moved
}
puts "eco: [llength $new_insts] cells added, $moved load pins moved"

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------

# Cells of the layout whose outputs no longer reach a load are removed, in
# rounds, since each removal can leave its drivers without loads.
set removed {}
set removed_names {}
set sweep 1
while {$sweep} {
    set sweep 0
    foreach inst [$block getInsts] {
        if {![removable $inst]} continue
        if {[dict exists $dead_before [$inst getName]] || ![dict exists $start_status [$inst getName]]} continue
        if {![unloaded $inst]} continue
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[is_output $iterm] && [$iterm getNet] ne "NULL"} { lappend outputs [$iterm getNet] }
        }
        lappend removed "[$inst getName] [[$inst getMaster] getName]"
        lappend removed_names [$inst getName]
        odb::dbInst_destroy $inst
        foreach net $outputs {
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
        }
        set sweep 1
    }
}
set stream [open $report_dir/removed_cells.rpt w]
puts $stream [join $removed "\n"]
close $stream
puts "eco: [llength $removed] dead cells removed"

# An edit list that names the cells it leaves without loads must see exactly
# those removed.
if {[info exists eco_removed]} {
    set extra {}
    foreach name $removed_names {
        if {$name ni $eco_removed} { lappend extra $name }
    }
    set missing {}
    foreach name $eco_removed {
        if {$name ni $removed_names} { lappend missing $name }
    }
    if {[llength $extra] || [llength $missing]} {
        fail "removed cells differ from the edit list: [llength $extra] more ([lrange $extra 0 2]),\
            [llength $missing] fewer ([lrange $missing 0 2])"
    }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the placed cells that share its nets,
# found again a few times so that cells between new cells follow them.
proc neighbours_centre {inst placed {fanout_limit 24}} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pins [$net getITerms]
        if {[llength $pins] > $fanout_limit} continue
        foreach other $pins {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            set name [$other_inst getName]
            if {![dict exists $placed $name]} continue
            lassign [dict get $placed $name] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} { return {} }
    list [expr {round([mean_of $xs])}] [expr {round([mean_of $ys])}]
}

set placed {}
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} { dict set placed [$inst getName] [centre $inst] }
}
for {set round 0} {$round < 4} {incr round} {
    foreach inst $new_insts {
        set spot [neighbours_centre $inst $placed]
        if {[llength $spot]} { dict set placed [$inst getName] $spot }
    }
}
# a cell on wide nets alone, such as the root of an enable tree, takes the
# centre of all its loads
foreach inst $new_insts {
    if {![dict exists $placed [$inst getName]]} {
        set spot [neighbours_centre $inst $placed 100000]
        if {[llength $spot]} { dict set placed [$inst getName] $spot }
    }
}
foreach inst $new_insts {
    if {![dict exists $placed [$inst getName]]} { fail "[$inst getName] has no placed neighbour" }
    lassign [dict get $placed [$inst getName]] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Unchanged cells are fixed from here to the end of the stage, so that
# legalization and repair move only new cells.
proc fix_start_cells {fix} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_status $name]} continue
        if {[dict get $::start_status $name] ne "PLACED"} continue
        $inst setPlacementStatus [expr {$fix ? "FIRM" : "PLACED"}]
    }
}

proc count_moved {step} {
    set moved 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_places $name] && [dict get $::start_places $name] ne [$inst getLocation]} {
            incr moved
            if {$moved <= 5} { puts "eco: $name moved in $step" }
        }
    }
    puts "eco: $moved cells of the layout moved after $step"
    if {$moved} { fail "$moved cells of the layout moved in $step" }
}

proc legalize_new {report_dir step} {
    global_connect
    claim_region_cells
    detailed_placement -max_displacement $::eco_max_displacement
    check_legal $report_dir
    count_moved $step
}

fix_start_cells 1

legalize_new $report_dir placement

# ----------------------------------------------------------------------------
# Clocks and scan enable
# ----------------------------------------------------------------------------

# The clock that reaches a net, traced up the tree: a port name, or the
# clock gate that the tree hangs from.
proc clock_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[is_output $iterm]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return [$inst getName] }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
        }
        if {$input eq ""} { return "" }
        set net $input
    }
    return ""
}

# Leaf nets of each clock, with the place of their driver
set leaves {}
set enable_leaves {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || ![dict exists $start_status [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
        set net [$clock_pin getNet]
        if {![dict exists $leaves [$net getName]]} {
            set driver NULL
            foreach iterm [$net getITerms] { if {[is_output $iterm]} { set driver $iterm } }
            if {$driver ne "NULL"} {
                dict set leaves [$net getName] [list [clock_source $net] [centre [$driver getInst]]]
            }
        }
    }
    set enable_pin [$inst findITerm SE]
    if {$enable_pin ne "NULL" && [$enable_pin getNet] ne "NULL"} {
        set net [$enable_pin getNet]
        if {![dict exists $enable_leaves [$net getName]]} {
            foreach iterm [$net getITerms] {
                if {[is_output $iterm]} { dict set enable_leaves [$net getName] [centre [$iterm getInst]] }
            }
        }
    }
}

proc nearest {candidates spot} {
    set best ""
    set best_distance 1e18
    dict for {name place} $candidates {
        set gap [distance $place $spot]
        if {$gap < $best_distance} {
            set best $name
            set best_distance $gap
        }
    }
    return $best
}

foreach entry $new_flops {
    lassign $entry inst clock
    set candidates {}
    dict for {name value} $leaves {
        lassign $value source place
        if {$source eq $clock} { dict set candidates $name $place }
    }
    if {![dict size $candidates]} { fail "no leaf net of clock $clock" }
    connect_pin $inst CLK [nearest $candidates [centre $inst]]
    if {![dict size $enable_leaves]} { fail "no scan enable leaf net" }
    connect_pin $inst SE [nearest $enable_leaves [centre $inst]]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains are traced from their scan inputs. A new flop goes in ahead of the
# nearest flop of a chain that is still short of its share.
# The scan input pin that a net reaches, through the buffers and inverter
# pairs that repair put on the chain's wiring, or NULL at the chain's end.
proc next_scan_pin {net depth} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
    }
    if {$depth >= 64} { return NULL }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_output $iterm] || ![regexp {^(BUF|HB|INV)} $master]} continue
        foreach pin [$inst getITerms] {
            if {![is_output $pin] || [$pin getNet] eq "NULL"} continue
            set found [next_scan_pin [$pin getNet] [expr {$depth + 1}]]
            if {$found ne "NULL"} { return $found }
        }
    }
    return NULL
}

set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set bterm [$block findBTerm "$scan_in_port\[$chain\]"]
    if {$bterm eq "NULL"} { fail "no port $scan_in_port\[$chain\]" }
    set net [$bterm getNet]
    set members {}
    while {1} {
        set pin [next_scan_pin $net 0]
        if {$pin eq "NULL"} break
        set next [$pin getInst]
        lappend members $next
        set net [[$next findITerm QN] getNet]
        if {$net eq "NULL"} { fail "[$next getName] has no scan output" }
        if {[llength $members] > 100000} { fail "chain $chain does not end" }
    }
    if {[llength $members] < 2} { fail "chain $chain holds [llength $members] flops" }
    lappend chains $members
}

# Each chain's share is the even split of all flops, the longest chains
# taking the remainder, so that lengths end within one flop of each other.
set total [llength $new_flops]
foreach members $chains { incr total [llength $members] }
set base  [expr {$total / $scan_chain_count}]
set extra [expr {$total % $scan_chain_count}]
set order [lsort -integer -decreasing -indices [lmap members $chains { llength $members }]]
set room [lrepeat $scan_chain_count 0]
set rank 0
foreach chain $order {
    set share [expr {$base + ($rank < $extra ? 1 : 0)}]
    set left [expr {$share - [llength [lindex $chains $chain]]}]
    if {$left < 0} { fail "chain $chain already holds more than its share of $share flops" }
    lset room $chain $left
    incr rank
}
set share [expr {$base + ($extra ? 1 : 0)}]

set stitched 0

# The links of an earlier ECO keep their names, so numbering goes on past them.
set link_offset 0
foreach inst [$block getInsts] {
    if {[regexp {^eco_scan_link_(\d+)$} [$inst getName] -> number] && $number >= $link_offset} {
        set link_offset [expr {$number + 1}]
    }
}
foreach entry $new_flops {
    set inst [lindex $entry 0]
    set spot [centre $inst]
    set best ""
    set best_distance 1e18
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        if {[lindex $room $chain] <= 0} continue
        foreach member [lindex $chains $chain] {
            set gap [distance [centre $member] $spot]
            if {$gap < $best_distance} {
                set best [list $chain $member]
                set best_distance $gap
            }
        }
    }
    if {$best eq ""} { fail "no chain has room for [$inst getName]" }
    lassign $best chain member
    set scan_net [[$member findITerm SI] getNet]
    [$member findITerm SI] disconnect
    connect_pin $inst SI [$scan_net getName]
    set link [[$inst findITerm QN] getNet]
    if {[dict exists $start_status [$member getName]]} {
        # A flop of the layout is held from repair, so its new scan input
        # gets a buffer that repair may size.
        set link_number [expr {$link_offset + $stitched}]
        set buffer [new_inst eco_scan_link_$link_number $eco_scan_link_buffer]
        set link_net [odb::dbNet_create $block eco_scan_link_${link_number}_net]
        [$buffer findITerm A] connect $link
        [$buffer findITerm Y] connect $link_net
        lassign [$member getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend new_insts $buffer
        set link $link_net
    }
    connect_pin $member SI [$link getName]
    lset chains $chain [linsert [lindex $chains $chain] [lsearch -exact [lindex $chains $chain] $member] $inst]
    lset room $chain [expr {[lindex $room $chain] - 1}]
    incr stitched
}
set stream [open $report_dir/scan_chains.rpt w]
set chain 0
foreach members $chains {
    set wire 0
    set previous ""
    foreach member $members {
        if {$previous ne ""} { incr wire [distance [centre $previous] [centre $member]] }
        set previous $member
    }
    puts $stream [format "chain %2d  flops %5d  wire %8.0f um  first %s  last %s" $chain [llength $members] \
        [ord::dbu_to_microns $wire] [[lindex $members 0] getName] [[lindex $members end] getName]]
    incr chain
}
close $stream
puts "eco: $stitched new flops stitched into $scan_chain_count chains of at most $share flops"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Only new cells are sized and only changed nets buffered. The layout's cells
# keep their size, and its unchanged nets are held, so that repair works on
# the paths of the change alone.
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} { $inst setDoNotTouch 1 }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [pin_list $net]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
puts "eco: [llength $held_nets] unchanged nets held from repair"
estimate_parasitics -placement
report_corner_timing placed $summary
report_mode_timing placed $summary
repair_design
count_moved repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp {*}[tool_options eco_repair_timing]
repair_timing -hold -hold_margin $eco_hold_margin {*}[tool_options eco_repair_timing]
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} { $inst setDoNotTouch 0 }
}
foreach net $held_nets { $net setDoNotTouch 0 }
legalize_new $report_dir repair
fix_start_cells 0

# ----------------------------------------------------------------------------
# Fill laid again
# ----------------------------------------------------------------------------

# New cells are looked up by row, which a filler shares with the cells
# that can cover it.
set new_boxes {}
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y [ord::microns_to_dbu $row_height]} {
        dict lappend new_boxes $y [list [$box xMin] [$box xMax]]
    }
}
set relaid 0
set gave_way {}
foreach filler $fillers {
    lassign $filler name master x y orient
    set master_obj [$db findMaster $master]
    set x1 [expr {$x + [$master_obj getWidth]}]
    set covered 0
    if {[dict exists $new_boxes $y]} {
        foreach box [dict get $new_boxes $y] {
            lassign $box bx0 bx1
            if {$x < $bx1 && $x1 > $bx0} { set covered 1; break }
        }
    }
    if {$covered} {
        lappend gave_way $name
        continue
    }
    set inst [odb::dbInst_create $block $master_obj $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr relaid
}
# A filler that the placement check still finds in conflict with a cell
# beside it is taken out too, and finishing fills its gap again.
catch {check_placement -verbose -report_file_name $report_dir/fill_check.rpt}
if {[file exists $report_dir/fill_check.rpt]} {
    set stream [open $report_dir/fill_check.rpt]
    set names [lsort -unique [regexp -all -inline {"name": "FILLER_[^"]*"} [read $stream]]]
    close $stream
    foreach entry $names {
        regexp {"name": "([^"]*)"} $entry -> name
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        odb::dbInst_destroy $inst
        lappend gave_way $name
        incr relaid -1
    }
}
set stream [open $report_dir/fill_removed.rpt w]
puts $stream [join $gave_way "\n"]
close $stream
puts "eco: $relaid fillers laid again, [llength $gave_way] gave way to new cells"

# ----------------------------------------------------------------------------
# Global routes of the changed nets
# ----------------------------------------------------------------------------

set touched 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [pin_list $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr touched
}
puts "eco: $touched nets with changed pins lose their wires"
global_connect
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
report_corner_timing global $summary
report_mode_timing global $summary

report_checks -path_delay max -group_path_count $report_path_count -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count $report_path_count -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $report_dir/hold_paths.rpt

check_macros
check_supplies 1
write_stage eco_edit
