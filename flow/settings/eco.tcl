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

# Edits of changed logic: new cells and nets take the prefix, which the
# names of an earlier ECO must not start with, and an edit list that adds
# more cells than the limit is refused. Added inverters are of this cell.
set eco_logic_prefix      eco2
set eco_logic_max_cells   200
set eco_logic_inverter    INVx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

# New cells start at the centre of the cells that they connect to and are
# legalized around the locked cells of the layout.
set eco_max_displacement  40
set eco_setup_margin      10.0
# The new scan links and copy paths came out up to 14 ps worse at sign-off
# than on the placement estimate that this repair reads (trial eco-1).
set eco_hold_margin       25.0
# Modes whose hold is repaired at both corners
set eco_hold_modes        {func shift}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Scan link from a new flop into a flop of the layout, which repair may size
# but not buffer at the held flop's input (trial eco-2 missed hold by 2.5 ps
# at FF on such a link)
set eco_scan_link_buffer  BUFx2_ASAP7_75t_R
