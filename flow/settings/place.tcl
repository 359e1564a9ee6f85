# ----------------------------------------------------------------------------
# place.tcl -- placement, repair and placed timing reports
# ----------------------------------------------------------------------------

set min_routing_layer     M2
set max_routing_layer     M7
set min_clock_layer       M4
set place_density         0.62
set routing_adjustment    0.25
set report_path_count     50

# Ports whose nets are built later (clock trees, the scan enable tree)
set unbuffered_ports      {clk aclk scan_en}

# Every flop is a positive-edge scan flop after the scan swap, so repair may
# size them among their drive strengths from then on. Negative-edge scan flops
# stay barred.
set sized_dont_use        [concat [lsearch -all -inline -not -exact $dont_use_cells SDF*] SDFL*]

# Register file ports: startpoint cells, endpoint cells. Write ports run from
# the least-squares unit's write registers to the entries and their clock
# gates, read ports from the registered read address to the operand register.
set rf_ports {
    W0  {u_estimator.u_lsq.w0_*}               {u_estimator.u_pilot_rf.g_group*}
    W1  {u_estimator.u_lsq.w1_*}               {u_estimator.u_pilot_rf.g_group*}
    R0  {u_estimator.u_pilot_rf.r0_address_q*}  {u_estimator.u_pilot_rf.r0_operand*}
    R1  {u_estimator.u_pilot_rf.r1_address_q*}  {u_estimator.u_pilot_rf.r1_operand*}
}
