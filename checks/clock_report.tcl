# ----------------------------------------------------------------------------
# clock_report.tcl -- clock insertion, skew and port spread by corner
# ----------------------------------------------------------------------------

source [file join [file dirname [file dirname [file normalize [info script]]]] flow late_common.tcl]
source_settings cts
source_settings route

# The stage to read, the report to write and, for a test, a file of limits
# that replaces those of the clock tree settings.
foreach name {CLOCK_REPORT_STAGE CLOCK_REPORT_OUT} {
    if {![info exists ::env($name)]} { fail "clock report: $name is not set" }
}
set stage  $::env(CLOCK_REPORT_STAGE)
set output $::env(CLOCK_REPORT_OUT)
if {[info exists ::env(CLOCK_REPORT_LIMITS)] && $::env(CLOCK_REPORT_LIMITS) ne ""} {
    if {![file exists $::env(CLOCK_REPORT_LIMITS)]} { fail "clock report: missing limits $::env(CLOCK_REPORT_LIMITS)" }
    source $::env(CLOCK_REPORT_LIMITS)
}
foreach key {insertion_ps skew_ps port_spread_ps port_offset_ps} {
    if {![dict exists $clock_limits $key]} { fail "clock report: no limit $key" }
}
file delete $output

read_stage_corners $stage
set ::clock_tree_built 1
read_sdc $sdc_func
set_wire_parasitics
set_propagated_clock [all_clocks]

# Routed stages are extracted, placed ones estimated as the tree was built.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_for_timing $extraction_rules [file rootname $output].spef
    set parasitics extracted
} else {
    set_wire_rc -clock -layer $clock_estimate_layer
    estimate_parasitics -placement
    set parasitics "estimated on $clock_estimate_layer"
}

# ----------------------------------------------------------------------------
# Measures
# ----------------------------------------------------------------------------

set port_pins [port_register_pins]
set rows {}
set missed {}

proc row {clock scene figure value limit} {
    set verdict [expr {$value <= $limit ? "pass" : "FAIL"}]
    lappend ::rows [format "%-5s %-3s %-18s %8.1f %8.1f  %s" $clock $scene $figure $value $limit $verdict]
    if {$verdict ne "pass"} { lappend ::missed "$clock $scene $figure [format %.1f $value] over [format %.1f $limit]" }
}

foreach clock {clk aclk} {
    foreach scene $corners {
        set registers [clock_latencies $clock $scene]
        set macros    [clock_latencies $clock $scene 1]
        if {![dict size $registers]} { fail "clock report: $clock reaches no register at $scene" }
        set all   [concat [dict values $registers] [dict values $macros]]
        set mean  [mean_of [dict values $registers]]
        set early [tcl::mathfunc::min {*}$all]
        set late  [tcl::mathfunc::max {*}$all]
        row $clock $scene insertion_ps $late [dict get $clock_limits insertion_ps]
        row $clock $scene skew_ps [expr {$late - $early}] [dict get $clock_limits skew_ps]
        set ports [dict filter $registers script {pin latency} { expr {$pin in $port_pins} }]
        if {$clock eq "clk" && ![dict size $ports]} { fail "clock report: no port register found for clk" }
        if {![dict size $ports]} continue
        set values [dict values $ports]
        set offset [tcl::mathfunc::max {*}[lmap value $values { expr {abs($value - $mean)} }]]
        row $clock $scene port_spread_ps [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] \
            [dict get $clock_limits port_spread_ps]
        row $clock $scene port_offset_ps $offset [dict get $clock_limits port_offset_ps]
        lappend rows [format "%-5s %-3s %-18s %8.1f %8s  %d registers, %d SRAM pins, %d port registers" \
            $clock $scene mean_ps $mean - [dict size $registers] [dict size $macros] [dict size $ports]]
    }
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Each gate's enable must arrive before the gate's own clock, which comes
# earlier than its registers'. The worst setup slack of every enable is
# listed beside the report, and a negative one fails the report.
set gate_lines {}
set gate_slacks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set name   [$inst getName]
    set slack  [get_property [get_pins $name/ENA] slack_max]
    set clock  [lindex [concat [pin_latency $name/CLK clk ss] [pin_latency $name/CLK aclk ss]] 0]
    set sinks  0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] { if {[$iterm isInputSignal]} { incr sinks } }
    if {$slack eq "" || $clock eq ""} { fail "clock report: no enable timing for the gate $name" }
    lappend gate_slacks $slack
    lappend gate_lines [format "%-70s %-24s %4d %8.1f %8.1f" $name [[$inst getMaster] getName] $sinks $clock \
        $slack]
}
if {[llength $gate_lines]} {
    set least [expr {[dict exists $clock_limits enable_slack_ps] ? [dict get $clock_limits enable_slack_ps] : 0.0}]
    set worst [tcl::mathfunc::min {*}$gate_slacks]
    set stream [open [file rootname $output]_gates.rpt w]
    puts $stream [format "%-70s %-24s %4s %8s %8s" gate cell sinks clock_ps slack_ps]
    foreach line [lsort -real -index 4 $gate_lines] { puts $stream $line }
    close $stream
    set verdict [expr {$worst >= $least ? "pass" : "FAIL"}]
    lappend rows [format "%-5s %-3s %-18s %8.1f %8.1f  %s, %d gates" gates ss enable_slack_ps $worst $least $verdict \
        [llength $gate_lines]]
    if {$worst < $least} { lappend missed "gate enable slack [format %.1f $worst] ps" }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set stream [open $output w]
puts $stream "clock report of $stage, parasitics $parasitics"
puts $stream [format "%-5s %-3s %-18s %8s %8s  %s" clock cor figure value limit verdict]
foreach line $rows { puts $stream $line }
puts $stream [expr {[llength $missed] ? "missed: [llength $missed]" : "all clock targets met"}]
close $stream
puts [join $rows "\n"]
if {[llength $missed]} {
    foreach line $missed { puts "clock report: $line" }
    fail "clock report: [llength $missed] clock targets missed in $stage"
}
puts "clock report: all clock targets met in $stage"
