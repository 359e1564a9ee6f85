# ----------------------------------------------------------------------------
# layout_picture.tcl -- picture of the final layout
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

# The supply straps on M5 to M9 would cover the cells and signal wires.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Layers/V8" visible false
# Without an area the image is not written.
file delete $::env(LAYOUT_PNG)
set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
    -width $::env(LAYOUT_WIDTH) $::env(LAYOUT_PNG)
if {![file exists $::env(LAYOUT_PNG)]} {
    puts "layout picture: no image written"
    exit 1
}
puts "layout picture: wrote $::env(LAYOUT_PNG)"
