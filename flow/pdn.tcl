# ----------------------------------------------------------------------------
# pdn.tcl -- power grid from M1 rails to M9 supply pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source_settings floorplan
source_settings pdn

read_stage floorplan
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Band heights
# ----------------------------------------------------------------------------

# M6 is dense over the south band and sparse over the macro row, where fill
# and read data cross the row on M6. pdngen takes a strap offset modulo the
# pitch, so the sparse straps run over the whole core on a pitch that is a
# multiple of the dense one, and those in the band fall on dense straps.
set core        [$block getCoreArea]
set core_lly    [ord::dbu_to_microns [$core yMin]]
set core_height [ord::dbu_to_microns [$core dy]]
set row_base    $core_height
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set row_base [expr {min($row_base, [ord::dbu_to_microns [[$inst getBBox] yMin]] - $core_lly)}]
    }
}
set band_straps [expr {int(($row_base - $m6_strap_width) / $m6_strap_pitch)}]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $m6_strap_pitch -offset 0.513 -number_of_straps $band_straps
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $m6_row_strap_pitch -offset 0.513

# The channels between the SRAMs have no M7 strap, and their north ends lay
# 9 um of thin M5 above the last sparse M6 strap, which left the clock
# buffers there at the worst drop of the die (3.00% at the north end of the
# b0 parity-1 channel). One more M6 pair runs along the north edge of the
# row, on the dense straps' grid. Its pitch exceeds the core, so the offset
# is kept as given.
set top_offset [expr {0.513 + floor(($core_height - $m6_top_inset - 0.513) / $m6_strap_pitch) * $m6_strap_pitch}]
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch [expr {2 * $core_height}] -offset $top_offset -number_of_straps 1
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
    -pitch $m7_strap_pitch -offset [expr {$m7_strap_pitch / 2}]
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing \
    -pitch $m8_strap_pitch -offset [expr {$m8_strap_pitch / 2}]
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing $m9_strap_spacing \
    -pitch $m9_strap_pitch -offset [expr {$m9_strap_pitch / 2}]

# The kit's default via arrays above M6 break cut spacing, so the cut pitch is
# given for those layers.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_master \
    -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

check_supplies
write_stage pdn
