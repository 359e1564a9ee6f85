# ----------------------------------------------------------------------------
# eco.tcl -- functional change on the routed block
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

# Added registers that take over loads of an older register, as pairs of
# name prefixes: the copy, then the register that the layout's logic reads.
set eco_copies            {u_sample_path.copy_ u_csr.cfg_}

# A change whose added cones exceed this many cells is not an ECO.
set eco_max_cone_cells    1500

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

# New cells start at the centre of the cells that they connect to and are
# legalized around the locked cells of the layout.
set eco_max_displacement  40
set eco_setup_margin      10.0
set eco_hold_margin       10.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# New scan flops join the chain of the nearest flop, and chain lengths stay
# within one flop of each other.
set eco_chain_spread      1
