# ----------------------------------------------------------------------------
# route.tcl -- revision 1.3 routing settings over the release's
# ----------------------------------------------------------------------------

# Hold at FF was the thinnest margin of revision 1.2 (+6.5 ps at sign-off),
# so repair after global routing aims further above zero.
set groute_hold_margin    20.0
