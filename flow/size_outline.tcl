# ----------------------------------------------------------------------------
# size_outline.tcl -- core outline from the synthesized area
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source_settings floorplan

# Scan, the clock tree and hold buffers add 25 to 40% to the synthesized cell
# area, so the core is sized for 1.3 times that area until a routed area is
# known. At RTL freeze the routed area itself sizes the core (OUTLINE_FROM set
# to routed), without fill and decap and with the taps.
set from_routed [expr {[info exists ::env(OUTLINE_FROM)] && $::env(OUTLINE_FROM) eq "routed"}]
read_kit
if {$from_routed} {
    set growth_factor 1.0
    set area_key      routed_cell_area_um2
    set database      $build_dir/final/$design_top.odb
    if {![file exists $database]} { fail "missing routed database $database" }
    read_db $database
} else {
    set growth_factor 1.3
    set area_key      synth_cell_area_um2
    set netlist $build_dir/synth/$design_top.v
    if {![file exists $netlist]} { fail "missing netlist $netlist" }
    read_verilog $netlist
    link_design $design_top
}

set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set core_area   [expr {($growth_factor * $cell_area + $macro_area) / $utilization_target}]
set core_height [expr {sqrt($core_area / $core_aspect)}]
set core_width  [expr {$core_aspect * $core_height}]

set stream [open $outline_file w]
puts $stream [format "%-22s %s" generator flow/size_outline.tcl]
puts $stream [format "%-22s %.1f" $area_key $cell_area]
puts $stream [format "%-22s %.2f" growth_factor $growth_factor]
puts $stream [format "%-22s %.1f" macro_area_um2 $macro_area]
puts $stream [format "%-22s %.2f" utilization $utilization_target]
puts $stream [format "%-22s %.1f" core_area_um2 $core_area]
puts $stream [format "%-22s %.2f" core_aspect $core_aspect]
puts $stream [format "%-22s %.1f" core_width_um $core_width]
puts $stream [format "%-22s %.1f" core_height_um $core_height]
close $stream
puts [format "outline: cells %.1f um2 x %.2f + macros %.1f um2 at %.2f gives a core of %.1f x %.1f um" \
    $cell_area $growth_factor $macro_area $utilization_target $core_width $core_height]
