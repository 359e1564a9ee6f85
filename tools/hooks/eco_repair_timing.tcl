# ----------------------------------------------------------------------------
# eco_repair_timing.tcl -- laypnr repair options of the ECO
# ----------------------------------------------------------------------------

# laypnr's repair moves cells along late paths and may place a crowded die
# again behind the clock tree; on the routed block of an ECO only new cells
# may move, so both are turned off.
return [list -skip_cell_moves -skip_placing_again]
