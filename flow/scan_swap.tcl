# ----------------------------------------------------------------------------
# scan_swap.tcl -- replace every flop by its scan twin
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source_settings scan

read_stage pdn
set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} { fail "port $scan_enable_port has no net" }

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The database swaps a master only for one with the same pins, so each flop is
# rebuilt as its twin under the same name, on the same nets and in the same
# group. Liberty gives the twin's QN the captured D while SE is 0, as the
# plain flop's QN, so functional logic is unchanged.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    set name [$master getName]
    set twin ""
    foreach {plain scan} $scan_swap {
        if {[string match "$plain*" $name]} { set twin $scan[string range $name [string length $plain] end] }
    }
    if {$twin eq ""} {
        if {![string match SDFH* $name] && ![string match ICG* $name]} { lappend refused "[$inst getName] ($name)" }
        continue
    }
    set twin_master [$db findMaster $twin]
    if {$twin_master eq "NULL"} { fail "no scan twin $twin for $name" }

    set inst_name [$inst getName]
    set group     [$inst getGroup]
    set nets      {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $twin_master $inst_name]
    dict for {pin net} $nets { [$scan_inst findITerm $pin] connect $net }
    [$scan_inst findITerm SE] connect $scan_enable
    if {$group ne "NULL"} { $group addInst $scan_inst }
    incr swapped
}

if {[llength $refused]} {
    puts [join [lrange $refused 0 19] "\n"]
    fail "[llength $refused] sequential cells have no scan twin"
}
puts "scan_swap: $swapped flops replaced by scan flops"

# ----------------------------------------------------------------------------
# Clock gate test enables
# ----------------------------------------------------------------------------

# Gates that synthesis infers come with their test enable tied off. Each is
# moved to scan_en, so that shift clocks every flop, and a tie cell left
# without loads goes with its net.
proc tie_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set joined 0
set ties_removed 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} continue
    if {$net ne "NULL" && [tie_driver $net] eq ""} {
        fail "clock gate [$inst getName] has its test enable on [$net getName], neither scan_en nor a tie"
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr joined
    if {$net eq "NULL"} continue
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads == 0} {
        odb::dbInst_destroy [tie_driver $net]
        odb::dbNet_destroy $net
        incr ties_removed
    }
}
puts "scan_swap: $joined clock gate test enables moved to $scan_enable_port, $ties_removed tie cells removed"

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

global_connect
check_supplies
write_stage scan_swap
