# ----------------------------------------------------------------------------
# pdn.tcl -- power grid straps and vias
# ----------------------------------------------------------------------------

set rail_width            0.018
set m5_strap_width        0.12
set m5_strap_spacing      0.072
set m5_strap_pitch        5.4
set m6_strap_width        0.288
set m6_strap_spacing      0.096
set m6_strap_pitch        5.4
set m6_row_strap_pitch    21.6
set m6_top_inset          1.2
set m7_strap_width        0.544
set m7_strap_spacing      0.544
set m7_strap_pitch        21.6
set m8_strap_width        1.6
set m8_strap_spacing      1.0
set m8_strap_pitch        21.6
set m9_strap_width        1.6
set m9_strap_spacing      1.0
set m9_strap_pitch        21.6
set v6_cut_pitch          0.078
set v8_cut_pitch          0.114
