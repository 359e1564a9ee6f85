# ----------------------------------------------------------------------------
# cts.tcl -- revision 1.5 clock tree settings over those of revision 1.3
# ----------------------------------------------------------------------------

source [file join $flow_dir settings revision_1v3 cts.tcl]

# The leaf gates' test enables join the scan enable leaves beside them. In
# revision 1.5 the copies of one write queue's gates kept a leaf net that
# spanned the die, with a slew of 402 ps at SS against a limit of 320 ps.
set scan_enable_rejoin    1
