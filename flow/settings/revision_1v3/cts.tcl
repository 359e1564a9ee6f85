# ----------------------------------------------------------------------------
# cts.tcl -- revision 1.3 clock tree settings over the release's
# ----------------------------------------------------------------------------

# A leaf buffer of the tree drives about 24 registers, so a gate of that load
# takes its place.
set leaf_gate_sinks       24

# Hold at FF was the thinnest margin of revision 1.2 (+6.5 ps at sign-off),
# so repair aims further above zero.
set cts_hold_margin       15.0

# The SRAM inputs held the least hold margin at FF with the gate in front of
# each SRAM, so the SRAM pins lead their wrappers' registers further.
set sram_clock_lead       20.0
