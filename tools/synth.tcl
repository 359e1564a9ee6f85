# ----------------------------------------------------------------------------
# synth.tcl -- gatesyn synthesis of koheru_ptu at SS
# ----------------------------------------------------------------------------
# Run as: gatesyn tools/synth.tcl OUT_DIR SOURCE...

set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings kit.tcl]
file mkdir $out_dir/stages

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

read_liberty $slow_libs
set_dont_use $dont_use_cells
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers keep their names and polarity, and constant or equal ones stay,
# so that the layout and the sign-off checks pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n aresetn}

# Units stay as groups of cells under their instance path, for the counts by
# unit and the placement regions, with logic optimized across their borders.
set_keep_hierarchy -all -across

read_rtl -top $design_top {*}$sources
read_sdc -read_dir /opt/signoff $sdc_func

# ----------------------------------------------------------------------------
# Clock gating
# ----------------------------------------------------------------------------

# A revision named by FLOW_REVISION turns gating on when its settings folder
# holds gating.tcl. Without one the script builds exactly as before.
set gating_file ""
if {[info exists ::env(FLOW_REVISION)] && $::env(FLOW_REVISION) ne ""} {
    set gating_file [file join $flow_dir settings $::env(FLOW_REVISION) gating.tcl]
    if {![file exists $gating_file]} { set gating_file "" }
}

# Inferred gates are x3, the size that the layout gives a full leaf cluster
# of 24 flops. Into such a cluster (about 16 fF) the x1 of the RTL wrapper
# gives a slew of some 230 ps at SS, the x3 some 80 ps, for 11% more area.
# With at most 24 bits behind a gate the estimate expects no tree below it.
if {$gating_file ne ""} {
    set gating_cell     ICGx3_ASAP7_75t_R
    set gating_max_bits 24
    source $gating_file

    # The exceptions name registers as the flat netlist does, with dots
    # between levels, but a pattern needs a slash behind each kept instance.
    # The longest instance path in front of a name is rewritten so.
    set instances {}
    foreach register [all_registers] {
        set name [get_full_name $register]
        for {set end [string first / $name]} {$end > 0} {set end [string first / $name [expr {$end + 1}]]} {
            dict set instances [string range $name 0 [expr {$end - 1}]] [expr {$end + 1}]
        }
    }
    set instances [lsort -stride 2 -index 1 -integer -decreasing $instances]
    set except {}
    foreach pattern $gating_except {
        dict for {instance length} $instances {
            set dotted [string map {/ .} $instance].
            if {[string equal -length $length $dotted $pattern]} {
                set pattern $instance/[string range $pattern $length end]
                break
            }
        }
        lappend except $pattern
    }

    set gating_options [list -cells $gating_cell -min_bits $gating_min_bits -max_bits $gating_max_bits]
    if {[llength $except]} { lappend gating_options -except $except }
    set_clock_gating {*}$gating_options
    puts "clock gating: $gating_cell, $gating_min_bits to $gating_max_bits bits, [llength $except] patterns excepted"
}

# ----------------------------------------------------------------------------
# Build and results
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages
report_results
report_estimate > $out_dir/estimate.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt
write_netlist -flat -paths $out_dir/$design_top.v

# The hints of the gates go beside the stages, and the enable paths of every
# gate, inferred or instantiated, are listed by slack.
if {$gating_file ne ""} {
    write_hints $out_dir/stages
    report_checks -to [get_pins -hierarchical */ENA] -group_path_count 100000 -format end > $out_dir/gate_enables.rpt
}
