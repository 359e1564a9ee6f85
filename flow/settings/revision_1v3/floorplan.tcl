# ----------------------------------------------------------------------------
# floorplan.tcl -- revision 1.3 floorplan settings over the release's
# ----------------------------------------------------------------------------

# The integrator keeps the revision 1.2 abstract, so every signal pin stands
# where the revision 1.2 layout put it.
set pin_file              $flow_dir/settings/revision_1v3/pins.tcl
