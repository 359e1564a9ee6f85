# ----------------------------------------------------------------------------
# detailed_route.tcl -- router options of laypnr
# ----------------------------------------------------------------------------

# A route that does not converge stops at this wall time with its violations
# in the report, well inside the flow's time-out.
return [list -droute_time_limit $::droute_time_limit]
