# ----------------------------------------------------------------------------
# route.tcl -- revision 1.5 settings, those of revision 1.3
# ----------------------------------------------------------------------------

source [file join $flow_dir settings revision_1v3 route.tcl]
