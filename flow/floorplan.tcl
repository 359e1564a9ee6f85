# ----------------------------------------------------------------------------
# floorplan.tcl -- outline, macros, regions, taps and pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source_settings floorplan
source_settings scan

set netlist $build_dir/synth/$design_top.v
if {![file exists $netlist]} { fail "missing netlist $netlist" }

read_kit
read_verilog $netlist
link_design $design_top
read_sdc $sdc_func
set_wire_parasitics
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set report_dir [stage_dir floorplan]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set outline     [read_outline]
set core_height [expr {round([dict get $outline core_height_um] / $row_height) * $row_height}]
set core_width  [expr {round($core_aspect * $core_height / $site_width) * $site_width}]
set core_llx    $core_margin_x
set core_lly    $core_margin_y
set core_urx    [expr {$core_llx + $core_width}]
set core_ury    [expr {$core_lly + $core_height}]
set die_urx     [expr {$core_urx + $core_margin_x}]
set die_ury     [expr {$core_ury + $core_margin_y}]

initialize_floorplan \
    -die_area  [list 0 0 $die_urx $die_ury] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury] \
    -site      $site
source $platform_dir/openRoad/make_tracks.tcl
puts [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_urx $die_ury]

# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------

# The macros stand upright in four facing pairs flush with the north core edge,
# from the east edge of the west strip on. A wider core widens the east strip.
# Each pair holds both chains of one bank and parity: a fill beat writes both
# chains of one tone index at one address, and a drain cycle reads (k, chain 0)
# and (k, chain 1), so the two macros that share an address face one channel
# and its wrappers. Bank 0 takes the two western pairs and bank 1 the eastern
# two, parity 0 west of parity 1. Chain 0 is the western macro of a pair,
# mirrored so that its pins on the left edge face east into the channel.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set name [$inst getName]
    if {![regexp {u_sram_b([01])_c([01])_p([01])} $name -> bank chain parity]} {
        fail "macro $name does not follow the u_sram_b*_c*_p* naming"
    }
    dict set macros [list $bank $chain $parity] $inst
}
if {[dict size $macros] != 8} { fail "found [dict size $macros] macros of $macro_master, expected 8" }

set macro_master_db [[ord::get_db] findMaster $macro_master]
set macro_width     [ord::dbu_to_microns [$macro_master_db getWidth]]
set macro_height    [ord::dbu_to_microns [$macro_master_db getHeight]]
set pair_width      [expr {2 * $macro_width + $macro_channel}]
set row_width       [expr {4 * $pair_width + 3 * $macro_pair_gap}]
set row_room        [expr {$core_width - $west_strip_width - $east_strip_min_width}]
if {$row_room < $row_width} { fail "macro row needs $row_width um, the core leaves $row_room um" }

# The macro pins sit on a 0.048 um pitch, so the row's base is put on that
# pitch to bring them onto M4 tracks.
set m4_pitch  0.048
set macro_lly [expr {floor(($core_ury - $macro_height) / $m4_pitch) * $m4_pitch}]
set row_llx   [expr {$core_llx + $west_strip_width}]

set channels {}
foreach bank {0 1} {
    foreach parity {0 1} {
        set pair      [expr {2 * $bank + $parity}]
        set west_llx  [expr {$row_llx + $pair * ($pair_width + $macro_pair_gap)}]
        set east_llx  [expr {$west_llx + $macro_width + $macro_channel}]
        set west_llx  [expr {round($west_llx / $site_width) * $site_width}]
        set east_llx  [expr {round($east_llx / $site_width) * $site_width}]
        set west_inst [dict get $macros [list $bank 0 $parity]]
        set east_inst [dict get $macros [list $bank 1 $parity]]
        place_macro -macro_name [$west_inst getName] -location [list $west_llx $macro_lly] -orientation MY
        place_macro -macro_name [$east_inst getName] -location [list $east_llx $macro_lly] -orientation R0
        lappend channels [list $west_inst $east_inst]
    }
}

# ----------------------------------------------------------------------------
# Halos and rows
# ----------------------------------------------------------------------------

set halo_x [microns $macro_halo_x]
set halo_y [microns $macro_halo_y]
foreach inst [dict values $macros] {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
}

tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -halo_width_x   $macro_halo_x \
    -halo_width_y   $macro_halo_y

# ----------------------------------------------------------------------------
# Channel fences
# ----------------------------------------------------------------------------

# Each channel between two facing macros holds the registers of the two SRAM
# wrappers that serve them, and repeaters. The registers are held there by an
# inclusive region, so that repair buffers may still be placed in the channel.
# A soft blockage over the channel would leave that region no room in global
# placement.
proc wrapper_path {macro} {
    set name [$macro getName]
    return [string range $name 0 [expr {[string last . $name] - 1}]]
}

proc members_with_prefix {prefixes {sequential_only 0}} {
    set members {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {$sequential_only && ![$master isSequential]} continue
        set name [$inst getName]
        foreach prefix $prefixes {
            if {[string match "$prefix.*" $name]} {
                lappend members $inst
                break
            }
        }
    }
    return $members
}

set index 0
foreach pair $channels {
    lassign $pair west_inst east_inst
    set west_box [$west_inst getBBox]
    set east_box [$east_inst getBBox]
    set members  [members_with_prefix [list [wrapper_path $west_inst] [wrapper_path $east_inst]] 1]
    if {![llength $members]} { fail "no wrapper registers found for [$west_inst getName] and [$east_inst getName]" }
    set llx [expr {[$west_box xMax] + $halo_x}]
    set urx [expr {[$east_box xMin] - $halo_x}]
    set region [odb::dbRegion_create $block channel_$index]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $llx [$west_box yMin] $urx [microns $core_ury]
    set group [odb::dbGroup_create $region channel_$index]
    foreach inst $members { $group addInst $inst }
    puts "channel_$index: [llength $members] wrapper registers"
    incr index
}

# ----------------------------------------------------------------------------
# Register file region
# ----------------------------------------------------------------------------

# The register file holds the least-squares operand registers behind its read
# ports. It gets one fence, sized for its scan-swapped area at the planned
# density, so that the 128-way read trees stay short.
set rf_members [members_with_prefix [list $rf_instance]]
if {![llength $rf_members]} { fail "no cells of $rf_instance found" }

set rf_area 0.0
foreach inst $rf_members {
    set master [$inst getMaster]
    foreach {plain twin} $scan_swap {
        if {[string match "$plain*" [$master getName]]} {
            set twin_master [[ord::get_db] findMaster $twin[string range [$master getName] [string length $plain] end]]
            if {$twin_master ne "NULL"} { set master $twin_master }
        }
    }
    set rf_area [expr {$rf_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set rf_side   [expr {sqrt($rf_area / $rf_region_density)}]
set rf_llx    [expr {$core_llx + [lindex $rf_region_origin 0]}]
set rf_lly    [expr {$core_lly + [lindex $rf_region_origin 1]}]
set rf_region [odb::dbRegion_create $block register_file]
$rf_region setRegionType EXCLUSIVE
odb::dbBox_create $rf_region [microns $rf_llx] [microns $rf_lly] \
    [microns [expr {$rf_llx + $rf_side}]] [microns [expr {$rf_lly + $rf_side}]]
set rf_group [odb::dbGroup_create $rf_region register_file]
foreach inst $rf_members { $rf_group addInst $inst }
puts [format "register_file: %d cells, %.1f um2 after scan, region %.2f x %.2f um" \
    [llength $rf_members] $rf_area $rf_side $rf_side]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] { lappend names [get_full_name $port] }
    }
    if {![llength $names]} { fail "no port matches $patterns" }
    return [lsort -unique $names]
}

# A respin keeps the pins of the layout whose abstract it keeps, from a
# file of place_pin commands. Otherwise the pins are placed by interface.
if {$pin_file ne ""} {
    if {![file exists $pin_file]} { fail "missing pin placement $pin_file" }
    source $pin_file
    set unplaced {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set placed 0
        foreach bpin [$bterm getBPins] {
            if {[$bpin getPlacementStatus] eq "NONE"} continue
            if {[$bterm getName] ni $pin_fixed} { $bpin setPlacementStatus PLACED }
            set placed 1
        }
        if {!$placed} { lappend unplaced [$bterm getName] }
    }
    if {[llength $unplaced]} { fail "[llength $unplaced] pins are not in $pin_file: [lrange $unplaced 0 9]" }
    puts "floorplan: pins placed from $pin_file"
} else {
    # West edge, north to south, in proportion to the pin counts
    set west_groups [list \
        [port_names s_smp_*] \
        [port_names m_fft_*] \
        [port_names s_tone_*]]
    set west_count 0
    foreach group $west_groups { incr west_count [llength $group] }
    set edge_top [expr {$die_ury - $pin_corner_room}]
    set edge_span [expr {$die_ury - 2 * $pin_corner_room}]
    foreach group $west_groups {
        set length [expr {$edge_span * [llength $group] / $west_count}]
        set_io_pin_constraint -pin_names $group \
            -region [format "left:%.3f-%.3f" [expr {$edge_top - $length}] $edge_top]
        set edge_top [expr {$edge_top - $length}]
    }

    # East edge, centred
    set east_group [port_names m_det_*]
    set east_length [expr {[llength $east_group] * $east_pin_pitch}]
    set east_low [expr {($die_ury - $east_length) / 2}]
    set_io_pin_constraint -pin_names $east_group \
        -region [format "right:%.3f-%.3f" $east_low [expr {$east_low + $east_length}]]

    # South edge, from the middle eastwards
    set south_groups [list \
        [port_names s_axil_*] \
        [port_names aresetn] \
        [port_names sb_*] \
        [port_names rst_n] \
        [port_names scan_*]]
    set south_count 0
    foreach group $south_groups { incr south_count [llength $group] }
    set clock_room [expr {4 * $pin_corner_room}]
    set edge_left  [expr {$die_urx / 2}]
    set edge_span  [expr {$die_urx - $clock_room - $edge_left}]
    foreach group $south_groups {
        set length [expr {$edge_span * [llength $group] / $south_count}]
        set_io_pin_constraint -pin_names $group \
            -region [format "bottom:%.3f-%.3f" $edge_left [expr {$edge_left + $length}]]
        set edge_left [expr {$edge_left + $length}]
    }

    # Clocks at the south-east corner
    set clock_x [expr {$die_urx - 2 * $pin_corner_room}]
    place_pin -pin_name clk  -layer $pin_ver_layer -location [list $clock_x 0] -force_to_die_boundary
    place_pin -pin_name aclk -layer $pin_ver_layer -location [list [expr {$clock_x - 1.0}] 0] -force_to_die_boundary

    place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance $pin_corner_room
}

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

check_macros
check_constraints $report_dir/check_setup.rpt
report_design_area
write_stage floorplan
