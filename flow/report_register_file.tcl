# ----------------------------------------------------------------------------
# report_register_file.tcl -- worst setup slack of each register file port
# ----------------------------------------------------------------------------

proc report_register_file_ports {report} {
    set stream [open $report w]
    puts $stream [format "%-5s %-40s %-40s %6s %10s" port from to ends "slack_ps"]
    set worst_paths {}
    foreach {port from to} $::rf_ports {
        set starts [get_cells -quiet $from]
        set ends   [get_cells -quiet $to]
        if {![llength $starts] || ![llength $ends]} { fail "register file port $port matches no cell" }
        set paths [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 100000 \
            -endpoint_path_count 1 -sort_by_slack]
        if {![llength $paths]} { fail "register file port $port has no timed path" }
        set worst [lindex $paths 0]
        set slack [expr {[$worst slack] * 1e12}]
        puts $stream [format "%-5s %-40s %-40s %6d %10.1f" $port $from $to [llength $paths] $slack]
        lappend worst_paths $port $starts $ends
    }
    puts $stream ""
    foreach {port starts ends} $worst_paths {
        puts $stream "Worst path of $port"
        close $stream
        report_checks -from $starts -to $ends -path_delay max -format full_clock_expanded \
            -fields {slew capacitance fanout} -digits 1 >> $report
        set stream [open $report a]
    }
    close $stream
    set stream [open $report]
    set lines [split [read $stream] "\n"]
    close $stream
    puts [join [lrange $lines 0 4] "\n"]
}
