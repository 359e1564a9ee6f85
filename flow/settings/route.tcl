# ----------------------------------------------------------------------------
# route.tcl -- global and detailed routing, fill and extraction
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Signals stay on M2 to M7, with M1 for pin access alone. M8 and M9 carry
# the supply straps only.
set route_min_layer       M2
set route_max_layer       M7
set route_adjustment      0.25
set groute_setup_margin   10.0
set groute_hold_margin    10.0

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# Detailed routing starts only from global routes whose repaired setup slack
# at SS is at least the floor. DROUTE_SETUP_FLOOR in the environment lowers it
# for a run whose setup is known to miss.
set droute_setup_floor    -25.0
set droute_time_limit     3000
set droute_violation_limit 0

# An unloaded SRAM output gets an M4 stub this far out of the macro, which
# with its 24 nm pin passes the 44 nm minimum width and the minimum area.
set stub_layer            M4
set lone_pin_stub         0.096

# Slew limit of the library at SS in ps, for the routed slew report
set slew_limit            320.0

# ----------------------------------------------------------------------------
# Fill and extraction
# ----------------------------------------------------------------------------

# Plain fillers only, since decap cells added after routing can break the
# spacing to wires. Each gap takes a filler of its neighbours' threshold
# implant, so every flavour is listed.
set fill_cells            {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                           FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set extraction_rules      $platform_dir/rcx_patterns.rules
