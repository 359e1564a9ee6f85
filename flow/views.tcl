# ----------------------------------------------------------------------------
# views.tcl -- abstract, timing models and hand-off constraints
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] late_common.tcl]
source $flow_dir/handoff_sdc.tcl

# One part for each session: the abstract with the plain copies, the hand-off
# constraints of one mode (sdc_func, sdc_shift), or the timing model of one
# mode and corner (func_ss, shift_ff and so on). Every file is written to the
# scratch folder, and the makefile moves it into the views folder once the
# session's log is clean.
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

set mode_sdc [dict create func $sdc_func shift $sdc_shift]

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
dict for {corner libs} $corner_libs {
    foreach lib $libs {
        if {![file exists $lib]} { fail "missing $corner library $lib" }
    }
}

proc read_kit_lefs {} {
    set_thread_count $::thread_count
    read_lef -tech -library $::tech_lef
    foreach lef $::cell_lefs { read_lef -library $lef }
    read_lef -library $::macro_lef
}

# ----------------------------------------------------------------------------
# Abstract and copies
# ----------------------------------------------------------------------------

if {$part eq "abstract"} {
    read_kit_lefs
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

    # The kit has one set of extraction rules, so the one SPEF serves every
    # corner.
    file copy -force $spef $views_dir/$design_top.spef
    file copy -force $build_dir/final/$design_top.v $views_dir/$design_top.v

    set block [ord::get_db_block]
    puts "views: abstract of [llength [$block getBTerms]] pins in $scratch_dir/$design_top.lef"
    exit 0
}

# ----------------------------------------------------------------------------
# Hand-off constraints of one mode
# ----------------------------------------------------------------------------

# The arrivals are measured as the sign-off timer measures them, with the
# drivers of the constraints in place and every corner read from the SPEF.
if {[regexp {^sdc_(func|shift)$} $part -> mode]} {
    read_kit_lefs
    define_corners {*}[dict keys $corner_libs]
    dict for {corner libs} $corner_libs {
        foreach lib $libs { read_liberty -corner $corner $lib }
    }
    read_db $database

    # The parasitics are read before the constraints, which choose their
    # reference registers by arrival, and again after them, since a load set
    # later is timed only once the SPEF is read again.
    foreach corner [dict keys $corner_libs] { read_spef -corner $corner $spef }
    set ::clock_tree_built 1
    read_sdc [dict get $mode_sdc $mode]
    set_propagated_clock [all_clocks]
    foreach corner [dict keys $corner_libs] { read_spef -corner $corner $spef }

    foreach corner [dict keys $corner_libs] {
        set arrivals {}
        foreach clock [lmap clock [all_clocks] { get_name $clock }] {
            set arrival [mean_clock_arrival $clock $corner]
            if {$arrival <= 0} { fail "no arrival of $clock at $corner" }
            dict set arrivals $clock $arrival
        }
        set target $scratch_dir/${design_top}_${mode}_$corner.sdc
        set delays [write_handoff_sdc [dict get $mode_sdc $mode] $target $mode $corner $arrivals]
        puts [format "views: %s at %s, %d delay lines, arrivals %s" [file tail $target] $corner $delays \
            [join [lmap {clock arrival} $arrivals { format "%s %.1f ps" $clock $arrival }] ", "]]
    }
    exit 0
}

# ----------------------------------------------------------------------------
# Timing model of one mode and corner
# ----------------------------------------------------------------------------

if {![regexp {^(func|shift)_(ss|tt|ff)$} $part -> mode corner]} {
    fail "VIEWS_PART must be abstract, sdc_func, sdc_shift or MODE_CORNER (func_ss, shift_ff ...), not '$part'"
}
set libs [dict get $corner_libs $corner]

# The model takes the clock port's driving cell into every arc, so the
# constraints are read from a copy without set_driving_cell. The integrator's
# own drivers apply at the top.
set source_sdc [dict get $mode_sdc $mode]
set stream [open $source_sdc]
set lines  [split [read $stream] "\n"]
close $stream
set kept    {}
set dropped 0
foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        if {[string match {*\\} [string trimright $line]]} { fail "set_driving_cell continues over several lines in $source_sdc" }
        incr dropped
        continue
    }
    lappend kept $line
}
if {!$dropped} { fail "$source_sdc has no set_driving_cell to leave out" }
set model_sdc $scratch_dir/${design_top}_${mode}_model.sdc
set stream [open $model_sdc w]
puts $stream "# generated by flow/views.tcl from [file tail $source_sdc], without set_driving_cell"
puts -nonewline $stream [join $kept "\n"]
close $stream
puts "views: $dropped set_driving_cell lines left out of $model_sdc"

# Only this corner is loaded. With several loaded, the fast model gets the
# slow clock-to-output.
read_kit_lefs
define_corners $corner
foreach lib $libs { read_liberty $lib }
read_db $database

# The routed wires are those of the final database, since fill adds no wire.
# The SPEF is read on both sides of the constraints, as above.
read_spef $spef
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
read_spef $spef

# With scan_en held by case analysis, the model writer timed the shift-mode
# AXI4-Lite inputs up to 11.6 ps slower than the same session times them flat
# (revision 1.5 views at SS). The flat timing is the same with it free, so the
# model is written with it free, and the model gains arcs from scan_en.
set model $scratch_dir/${design_top}_${mode}_$corner.lib
unset_case_analysis [get_ports scan_en]
write_timing_model -corner $corner -library_name ${design_top}_${mode}_$corner -cell_name $design_top $model
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "views: timing model of $mode at $corner in $model"

# ----------------------------------------------------------------------------
# Input hold without a driver
# ----------------------------------------------------------------------------

# With the driver gone and every minimum input delay at 0 from the reference
# register near the mean arrival, a negative hold slack at an input is a hold
# time that the parent must give beyond that arrival. Each input gets its
# worst slack.
set report $scratch_dir/input_hold_${mode}_$corner.rpt
set stream [open $report w]
puts $stream "# hold slack in ps at each input without a driver, $mode mode at $corner, worst first"
set rows {}
foreach port [all_inputs] {
    set paths [find_timing_paths -from $port -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} continue
    set path [lindex $paths 0]
    lappend rows [list [expr {[$path slack] * 1e12}] [get_full_name $port] [get_full_name [get_property $path endpoint]]]
}
set negative 0
foreach row [lsort -real -index 0 $rows] {
    lassign $row slack name endpoint
    if {$slack < 0} { incr negative }
    puts $stream [format "%-24s %8.1f  %s" $name $slack $endpoint]
}
close $stream
set worst [lindex [lsort -real -index 0 $rows] 0]
puts [format "views: %d of %d timed inputs with negative hold at %s, worst %s %.1f ps, see %s" \
    $negative [llength $rows] $corner [lindex $worst 1] [lindex $worst 0] $report]

# ----------------------------------------------------------------------------
# Scan enable as data
# ----------------------------------------------------------------------------

# In shift mode scan_en is timed once more without the case analysis, for the
# delay and slack of a scan enable that switches between shift edges.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set figures {}
    foreach side {max min} {
        set path [lindex [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 1] 0]
        if {$path eq ""} { fail "no path from scan_en at $corner ($side)" }
        set start [get_property [lindex [get_property $path points] 0] arrival]
        lappend figures [expr {[get_property $path arrival] - $start}] [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]
    }
    lassign $figures late_delay setup_slack setup_end early_delay hold_slack hold_end
    puts [format "views: scan_en at %s reaches the scan flops %.1f to %.1f ps after its pin,\
 setup slack %.1f ps (%s), hold slack %.1f ps (%s)" \
        $corner $early_delay $late_delay $setup_slack $setup_end $hold_slack $hold_end]
}
