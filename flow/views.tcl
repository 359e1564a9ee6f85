# ----------------------------------------------------------------------------
# views.tcl -- abstract, timing models and hand-off files
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] late_common.tcl]

# One part for each session: the abstract with the plain copies, or the
# timing model of a single corner (ss, tt or ff). The abstract and the models
# are written to the scratch folder, and the makefile moves each into the
# views folder once its log is clean.
set part        [expr {[info exists ::env(VIEWS_PART)] ? $::env(VIEWS_PART) : ""}]
set views_dir   [stage_dir views]
set scratch_dir [expr {[info exists ::env(VIEWS_SCRATCH)] ? $::env(VIEWS_SCRATCH) : "[file dirname $build_dir]/views-scratch"}]
file mkdir $scratch_dir

set database $build_dir/final/$design_top.odb
set spef     $build_dir/route_detail/$design_top.spef
foreach input [list $database $spef] {
    if {![file exists $input]} { fail "missing $input" }
}
if {[file mtime $spef] < [file mtime $build_dir/route_detail/$design_top.odb]} {
    fail "$spef is older than the routed database it was extracted from"
}

# ----------------------------------------------------------------------------
# Libraries by corner
# ----------------------------------------------------------------------------

# SS and FF are the flow's own lists. TT follows the SS pattern, which finds
# one file for each group.
set typical_libs {}
foreach vt $vt_flavours {
    foreach group {AO INVBUF OA SIMPLE} {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib.gz]
        if {[llength $found] != 1} { fail "[llength $found] TT libraries for $group $vt in $lib_dir" }
        lappend typical_libs {*}$found
    }
    lappend typical_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
lappend typical_libs $macro_lib

set corner_libs [dict create ss $slow_libs tt $typical_libs ff $fast_libs]

# ----------------------------------------------------------------------------
# Abstract and copies
# ----------------------------------------------------------------------------

if {$part eq "abstract"} {
    set_thread_count $thread_count
    read_lef -tech -library $tech_lef
    foreach lef $cell_lefs { read_lef -library $lef }
    read_lef -library $macro_lef
    read_db $database

    # The parent has no layer left over the block, so every layer in use is
    # blocked whole, as in the kit's SRAM abstract. M9 holds the supply pins
    # alone and stays open for the parent grid, and implant layers are no
    # concern of the router, so only M1 to M8 keep their obstructions.
    set obstruction_layers {M1 M2 M3 M4 M5 M6 M7 M8}
    set written $scratch_dir/$design_top.abstract.lef
    write_abstract_lef -bloat_occupied_layers $written

    set stream [open $written]
    set lines  [split [read $stream] "\n"]
    close $stream
    set kept    {}
    set section ""
    set layer   ""
    set blocked {}
    foreach line $lines {
        set words [regexp -inline -all {\S+} $line]
        if {[lindex $words 0] eq "OBS"} {
            set section obs
        } elseif {$section eq "obs" && [lindex $words 0] eq "END"} {
            set section ""
        } elseif {$section eq "obs" && [lindex $words 0] eq "LAYER"} {
            set layer [lindex $words 1]
            if {$layer in $obstruction_layers} { lappend blocked $layer }
        }
        if {$section eq "obs" && [lindex $words 0] ne "OBS" && $layer ni $obstruction_layers} continue
        lappend kept $line
    }
    foreach layer $obstruction_layers {
        if {$layer ni $blocked} { fail "the abstract has no obstruction on $layer" }
    }
    set stream [open $scratch_dir/$design_top.lef w]
    puts -nonewline $stream [join $kept "\n"]
    close $stream

    file copy -force $spef $views_dir/$design_top.spef
    file copy -force $build_dir/final/$design_top.v $views_dir/$design_top.v
    file copy -force $sdc_func  $views_dir/${design_top}_func.sdc
    file copy -force $sdc_shift $views_dir/${design_top}_shift.sdc

    set block [ord::get_db_block]
    puts "views: abstract of [llength [$block getBTerms]] pins in $scratch_dir/$design_top.lef"
    exit 0
}

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------

if {![dict exists $corner_libs $part]} { fail "VIEWS_PART must be abstract, ss, tt or ff, not '$part'" }
set libs [dict get $corner_libs $part]
foreach lib $libs {
    if {![file exists $lib]} { fail "missing $part library $lib" }
}

# The model takes the clock port's driving cell into every arc, so the
# constraints are read from a copy without set_driving_cell. The integrator's
# own drivers apply at the top.
set stream [open $sdc_func]
set lines  [split [read $stream] "\n"]
close $stream
set kept    {}
set dropped 0
foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        if {[string match {*\\} [string trimright $line]]} { fail "set_driving_cell continues over several lines in $sdc_func" }
        incr dropped
        continue
    }
    lappend kept $line
}
set model_sdc $scratch_dir/${design_top}_func_model.sdc
set stream [open $model_sdc w]
puts $stream "# generated by flow/views.tcl from [file tail $sdc_func], without set_driving_cell"
puts -nonewline $stream [join $kept "\n"]
close $stream
puts "views: $dropped set_driving_cell lines left out of $model_sdc"

# Only this corner is loaded. With several loaded, the fast model gets the
# slow clock-to-output.
set_thread_count $thread_count
read_lef -tech -library $tech_lef
foreach lef $cell_lefs { read_lef -library $lef }
read_lef -library $macro_lef
define_corners $part
foreach lib $libs { read_liberty $lib }
read_db $database

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# The routed wires are those of the final database, since fill adds no wire,
# and the kit's rules hold one process corner, so the route stage's SPEF
# serves every corner.
read_spef $spef

write_timing_model -corner $part -library_name ${design_top}_$part -cell_name $design_top \
    $scratch_dir/${design_top}_$part.lib
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "views: timing model at $part in $scratch_dir/${design_top}_$part.lib"
