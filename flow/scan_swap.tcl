# ----------------------------------------------------------------------------
# scan_swap.tcl -- replace every flop by its scan twin
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/scan.tcl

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
# Checks and results
# ----------------------------------------------------------------------------

global_connect
check_supplies
write_stage scan_swap
