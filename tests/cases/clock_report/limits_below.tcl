# ----------------------------------------------------------------------------
# limits_below.tcl -- clock limits below any buildable tree
# ----------------------------------------------------------------------------

# Every figure lies above these limits on a built tree, so the clock report
# must fail on each clock and corner. No gate's enable has a nanosecond to
# spare, so the enable row must fail too.
set clock_limits {
    insertion_ps      50.0
    skew_ps            1.0
    port_spread_ps     0.5
    port_offset_ps     0.1
    enable_slack_ps 1000.0
}
