# ----------------------------------------------------------------------------
# koheru_ptu_func.sdc -- functional mode constraints
# ----------------------------------------------------------------------------
# Units are those of the ASAP7 Liberty: ps and fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# aclk comes from the same source as clk and rises with every other clk edge,
# so the two are timed together with no clock group.
create_clock -name clk  -period  833.33 -waveform {0 416.665} [get_ports clk]
create_clock -name aclk -period 1666.66 -waveform {0 833.33}  [get_ports aclk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds the scan enable low, which selects the data input of
# every scan flop and the functional enable of every clock gate.
set_case_analysis 0 [get_ports scan_en]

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
# clk interfaces
# ----------------------------------------------------------------------------

set clk_ports [at_mean_arrival clk]

# Samples from the decimator
set_input_delay  {*}$clk_ports -max 300 [get_ports {s_smp_tdata* s_smp_tuser s_smp_tvalid}]
set_input_delay  {*}$clk_ports -min   0 [get_ports {s_smp_tdata* s_smp_tuser s_smp_tvalid}]
set_output_delay {*}$clk_ports -max 330 [get_ports s_smp_tready]
set_output_delay {*}$clk_ports -min   0 [get_ports s_smp_tready]

# Samples to the FFT
set_output_delay {*}$clk_ports -max 330 [get_ports {m_fft_tdata* m_fft_tuser* m_fft_tvalid}]
set_output_delay {*}$clk_ports -min   0 [get_ports {m_fft_tdata* m_fft_tuser* m_fft_tvalid}]
set_input_delay  {*}$clk_ports -max 330 [get_ports m_fft_tready]
set_input_delay  {*}$clk_ports -min   0 [get_ports m_fft_tready]

# Tones from the FFT
set_input_delay  {*}$clk_ports -max 330 [get_ports {s_tone_tdata* s_tone_tuser* s_tone_tlast s_tone_tvalid}]
set_input_delay  {*}$clk_ports -min   0 [get_ports {s_tone_tdata* s_tone_tuser* s_tone_tlast s_tone_tvalid}]
set_output_delay {*}$clk_ports -max 330 [get_ports s_tone_tready]
set_output_delay {*}$clk_ports -min   0 [get_ports s_tone_tready]

# Corrected tones to the MIMO detector
set_output_delay {*}$clk_ports -max 420 [get_ports {m_det_tdata* m_det_tuser* m_det_tkeep* m_det_tlast m_det_tvalid}]
set_output_delay {*}$clk_ports -min   0 [get_ports {m_det_tdata* m_det_tuser* m_det_tkeep* m_det_tlast m_det_tvalid}]
set_input_delay  {*}$clk_ports -max 420 [get_ports m_det_tready]
set_input_delay  {*}$clk_ports -min   0 [get_ports m_det_tready]

# Packet start and clk reset
set_input_delay  {*}$clk_ports -max 420 [get_ports {sb_pkt_start sb_cfo* sb_nsym* rst_n}]
set_input_delay  {*}$clk_ports -min   0 [get_ports {sb_pkt_start sb_cfo* sb_nsym* rst_n}]

# Scan ports, quiet in this mode
set_input_delay  {*}$clk_ports -max 420 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$clk_ports -min   0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$clk_ports -max 420 [get_ports scan_out*]
set_output_delay {*}$clk_ports -min   0 [get_ports scan_out*]

# ----------------------------------------------------------------------------
# aclk interfaces
# ----------------------------------------------------------------------------

set aclk_ports [at_mean_arrival aclk]

# AXI4-Lite slave and aclk reset
set axil_inputs  [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
                             s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready aresetn}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready
                             s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay  {*}$aclk_ports -max 750 $axil_inputs
set_input_delay  {*}$aclk_ports -min   0 $axil_inputs
set_output_delay {*}$aclk_ports -max 750 $axil_outputs
set_output_delay {*}$aclk_ports -min   0 $axil_outputs
