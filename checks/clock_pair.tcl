# ----------------------------------------------------------------------------
# clock_pair.tcl -- allowed offset between the clk and aclk pins
# ----------------------------------------------------------------------------

source [file join [file dirname [file dirname [file normalize [info script]]]] flow late_common.tcl]

set views_dir [expr {[info exists ::env(CLOCK_PAIR_VIEWS)] ? $::env(CLOCK_PAIR_VIEWS) : "$build_dir/views"}]
set corner    $::env(CLOCK_PAIR_CORNER)
set libs      [dict get [dict create ss $slow_libs ff $fast_libs] $corner]

proc give_up {message} {
    puts "clock-pair: FAIL $::corner $message"
    exit 1
}

# The block as the parent times it, from the hand-off views alone
foreach file [list $views_dir/$design_top.v $views_dir/$design_top.spef $views_dir/${design_top}_func_$corner.sdc {*}$libs] {
    if {![file exists $file]} { give_up "no $file" }
}
foreach lib $libs { read_liberty $lib }
read_verilog $views_dir/$design_top.v
link_design $design_top
read_spef $views_dir/$design_top.spef
read_sdc $views_dir/${design_top}_func_$corner.sdc

# Worst slack of one check between the clocks, with its endpoint
proc worst {from to check} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                   -path_delay $check -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { give_up "no $check path from $from to $to" }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} { give_up "unreadable slack '$slack' from $from to $to" }
    set endpoint [get_full_name [get_property $path endpoint]]
    puts [format "clock-pair: %s %-5s %-4s to %-4s %8.1f ps at %s" $::corner $check $from $to $slack $endpoint]
    return $slack
}

# d is the arrival of aclk at its pin less that of clk. A later aclk eats
# setup from aclk to clk and hold from clk to aclk, an earlier one the other two.
set setup_aclk_clk [worst aclk clk max]
set hold_clk_aclk  [worst clk aclk min]
set hold_aclk_clk  [worst aclk clk min]
set setup_clk_aclk [worst clk aclk max]

set upper [expr {min($setup_aclk_clk, $hold_clk_aclk)}]
set lower [expr {-min($hold_aclk_clk, $setup_clk_aclk)}]
puts [format "clock-pair: %s d from %+.1f to %+.1f ps" $corner $lower $upper]
exit 0
