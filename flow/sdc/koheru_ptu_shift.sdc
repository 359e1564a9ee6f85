# ----------------------------------------------------------------------------
# koheru_ptu_shift.sdc -- scan shift mode constraints
# ----------------------------------------------------------------------------
# Units are those of the ASAP7 Liberty: ps and fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Both clocks shift at 100 MHz from the same source, edge-aligned.
create_clock -name clk  -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name aclk -period 10000 -waveform {0 5000} [get_ports aclk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode holds the scan enable high, which selects the scan input of every
# scan flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM Liberty is typical only, so its instances carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# clk ports
# ----------------------------------------------------------------------------

set clk_ports [at_mean_arrival clk]

set clk_inputs  [get_ports {s_smp_tdata* s_smp_tuser s_smp_tvalid m_fft_tready
                            s_tone_tdata* s_tone_tuser* s_tone_tlast s_tone_tvalid m_det_tready
                            sb_pkt_start sb_cfo* sb_nsym* rst_n scan_en scan_in*}]
set clk_outputs [get_ports {s_smp_tready m_fft_tdata* m_fft_tuser* m_fft_tvalid s_tone_tready
                            m_det_tdata* m_det_tuser* m_det_tkeep* m_det_tlast m_det_tvalid scan_out*}]
set_input_delay  {*}$clk_ports -max 2000 $clk_inputs
set_input_delay  {*}$clk_ports -min    0 $clk_inputs
set_output_delay {*}$clk_ports -max 2000 $clk_outputs
set_output_delay {*}$clk_ports -min    0 $clk_outputs

# ----------------------------------------------------------------------------
# aclk ports
# ----------------------------------------------------------------------------

set aclk_ports [at_mean_arrival aclk]

set axil_inputs  [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
                             s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready aresetn}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready
                             s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay  {*}$aclk_ports -max 2000 $axil_inputs
set_input_delay  {*}$aclk_ports -min    0 $axil_inputs
set_output_delay {*}$aclk_ports -max 2000 $axil_outputs
set_output_delay {*}$aclk_ports -min    0 $axil_outputs
