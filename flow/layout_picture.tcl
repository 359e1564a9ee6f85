# ----------------------------------------------------------------------------
# layout_picture.tcl -- floorplan picture of the final layout
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings kit.tcl]

foreach name {LAYOUT_DEF LAYOUT_PNG LAYOUT_WIDTH} {
    if {![info exists ::env($name)]} {
        puts "layout picture: $name is not set"
        exit 1
    }
}
if {![file exists $::env(LAYOUT_DEF)]} {
    puts "layout picture: missing $::env(LAYOUT_DEF)"
    exit 1
}

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_x [ord::dbu_to_microns [$die xMax]]
set die_y [ord::dbu_to_microns [$die yMax]]

# ----------------------------------------------------------------------------
# Frame
# ----------------------------------------------------------------------------

# Margins and text in pixels. Pin names go west, east and south of the die,
# the legend below them.
set image_width  $::env(LAYOUT_WIDTH)
set margin_west  72
set margin_east  64
set margin_north 8
set margin_south 136
set text_size    11
set scale        [expr {$die_x / ($image_width - $margin_west - $margin_east)}]
set line_pitch   [expr {16 * $scale}]
set strap_color  "#3c3c3c"
set macro_color  "#8c8c8c"

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# M4 is kept for the SRAM obstructions. Its supply shapes are the SRAM vias,
# which lie over the macros.
gui::set_display_controls "Nets/*"               visible false
gui::set_display_controls "Nets/Power"           visible true
gui::set_display_controls "Nets/Ground"          visible true
gui::set_display_controls "Layers/*"             visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Layers/M4"            visible true
gui::set_display_controls "Layers/M4"            color   $macro_color
gui::set_display_controls "Layers/M8"            visible true
gui::set_display_controls "Layers/M8"            color   $strap_color
gui::set_display_controls "Layers/M9"            visible true
gui::set_display_controls "Layers/M9"            color   $strap_color

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# The viewer has eight highlight groups with fixed colours, which are named
# here for the legend. An instance takes the first pattern that matches.
set units {
    5  dark_green    u_sample_path.u_loop     u_sample_path.u_loop.*
    0  green         u_sample_path            u_sample_path.*
    7  blue          u_estimator.u_pilot_rf   u_estimator.u_pilot_rf.*
    2  cyan          u_estimator              u_estimator.*
    4  red           u_tone_buf.g_lane        u_tone_buf.g_lane*
    6  dark_magenta  u_tone_buf.u_det_out     u_tone_buf.u_det_out.*
    3  magenta       u_tone_buf               u_tone_buf.*
    1  yellow        u_csr                    u_csr.*
}

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match u_* $name] || [[$inst getMaster] isBlock]} {
        continue
    }
    foreach {group color label pattern} $units {
        if {[string match $pattern $name]} {
            gui::highlight_inst $name $group
            break
        }
    }
}

# ----------------------------------------------------------------------------
# SRAM labels
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] ||
        ![regexp {u_sram_(b\d)_(c\d)_(p\d)} [$inst getName] -> bank chain parity]} {
        continue
    }
    set box [$inst getBBox]
    set x   [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y   [expr {[ord::dbu_to_microns [$box yMax]] - 0.6 * $line_pitch}]
    foreach text [list $bank $chain $parity] {
        gui::add_label $x $y $text "top center" black $text_size
        set y [expr {$y - $line_pitch}]
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# A single pin is far below a pixel, so each pin gets a small arrow and each
# interface a name beside its pins.
set interfaces {
    s_smp   s_smp_*
    m_fft   m_fft_*
    s_tone  s_tone_*
    m_det   m_det_*
    s_axil  s_axil_*
    sb      sb_*
    scan    scan_*
}

set places [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name      [$bterm getName]
    set interface $name
    foreach {group pattern} $interfaces {
        if {[string match $pattern $name]} {
            set interface $group
            break
        }
    }
    set box [$bterm getBBox]
    set x   [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y   [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$x < 1.0} {
        dict lappend places [list west $interface] $y
        gui::add_label 0 $y "\u25b6" "right center" white 7
    } elseif {$x > $die_x - 1.0} {
        dict lappend places [list east $interface] $y
        gui::add_label $die_x $y "\u25c0" "left center" white 7
    } elseif {$y < 1.0} {
        dict lappend places [list south $interface] $x
        gui::add_label $x 0 "\u25b2" "top center" white 7
    } else {
        dict lappend places [list north $interface] $x
        gui::add_label $x $die_y "\u25bc" "bottom center" white 7
    }
}

# An interface is named once for each run of pins with gaps below 30 um.
set groups {}
dict for {key along} $places {
    lassign $key edge interface
    set along [lsort -real $along]
    set low   [lindex $along 0]
    set high  $low
    foreach place $along {
        if {$place - $high > 30.0} {
            lappend groups [list $edge $low $high $interface]
            set low $place
        }
        set high $place
    }
    lappend groups [list $edge $low $high $interface]
}

# Interfaces whose pins meet on an edge share a label.
set labels {}
foreach group [lsort -index 0 [lsort -real -index 1 $groups]] {
    lassign $group edge low high interface
    set last [lindex $labels end]
    if {$last ne "" && [lindex $last 0] eq $edge && $low - [lindex $last 2] < 2.0} {
        lset labels end [list $edge [lindex $last 1] [expr {max($high, [lindex $last 2])}] \
                             [concat [lindex $last 3] $interface]]
    } else {
        lappend labels [list $edge $low $high [list $interface]]
    }
}

# Shared names are stacked on the west and east edges and joined on the
# others. South names alternate between two rows, as they lie close together.
set offset [expr {12 * $scale}]
set row    0
foreach label $labels {
    lassign $label edge low high names
    set along [expr {($low + $high) / 2}]
    set y     [expr {$along + ([llength $names] - 1) * $line_pitch / 2}]
    switch $edge {
        west {
            foreach name $names {
                gui::add_label -$offset $y $name "right center" white $text_size
                set y [expr {$y - $line_pitch}]
            }
        }
        east {
            foreach name $names {
                gui::add_label [expr {$die_x + $offset}] $y $name "left center" white $text_size
                set y [expr {$y - $line_pitch}]
            }
        }
        north {
            gui::add_label $along [expr {$die_y + $offset}] [join $names ", "] "bottom center" white $text_size
        }
        south {
            set y [expr {-$offset - $row * $line_pitch}]
            gui::add_label $along $y [join $names ", "] "top center" white $text_size
            set row [expr {1 - $row}]
        }
    }
}

# ----------------------------------------------------------------------------
# Legend
# ----------------------------------------------------------------------------

# Entries are spaced by their text length, at about 0.7 of the text size a
# letter, because the viewer cannot measure a label.
set key_gap [expr {22 * $scale}]
set left    [expr {-($margin_west - 8) * $scale}]
set top     [expr {-$offset - 3.0 * $line_pitch}]

# Unit columns
set x      $left
set bottom $top
foreach unit {u_sample_path u_estimator u_tone_buf u_csr} {
    set entries {}
    foreach {group color label pattern} $units {
        if {[lindex [split $label .] 0] eq $unit} {
            set entries [linsert $entries 0 $color $label]
        }
    }
    set y       $top
    set letters 0
    foreach {color label} $entries {
        gui::add_label $x $y "\u25a0" "left center" $color 14
        gui::add_label [expr {$x + $key_gap}] $y $label "left center" white $text_size
        set letters [expr {max($letters, [string length $label])}]
        set y       [expr {$y - $line_pitch}]
    }
    set bottom [expr {min($bottom, $y)}]
    set x      [expr {$x + $key_gap + ($letters * 0.7 * $text_size + 28) * $scale}]
}

# Floorplan row
set x $left
set y [expr {$bottom - 0.4 * $line_pitch}]
foreach {glyph color text} [list \
        "\u25a0" $macro_color "SRAM macro (bank, chain, parity)" \
        "\u25a0" $strap_color "M8 and M9 supply straps" \
        "\u25b2" white        "pins, named by interface"] {
    gui::add_label $x $y $glyph "left center" $color 14
    gui::add_label [expr {$x + $key_gap}] $y $text "left center" white $text_size
    set x [expr {$x + $key_gap + ([string length $text] * 0.7 * $text_size + 28) * $scale}]
}

# ----------------------------------------------------------------------------
# Image
# ----------------------------------------------------------------------------

# Without an area the image is not written.
file delete $::env(LAYOUT_PNG)
set area [list [expr {-$margin_west * $scale}] [expr {-$margin_south * $scale}] \
               [expr {$die_x + $margin_east * $scale}] [expr {$die_y + $margin_north * $scale}]]
save_image -area $area -width $image_width $::env(LAYOUT_PNG)
if {![file exists $::env(LAYOUT_PNG)]} {
    puts "layout picture: no image written"
    exit 1
}
puts "layout picture: wrote $::env(LAYOUT_PNG)"
