# ----------------------------------------------------------------------------
# gating.tcl -- clock gating settings of revision 1.3
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Group width
# ----------------------------------------------------------------------------

# A gate costs about as much clock power as 1.5 ungated flops (2.2 fF of pin
# against 0.47 fF, 0.3 to 0.8 fJ of internal energy a cycle against 0.9 fJ), so
# 8 bits is the narrowest group that saves twice its gate at an enable duty of
# one half. A narrower group would keep an enable multiplexer for nothing.
set gating_min_bits       8

# ----------------------------------------------------------------------------
# Registers that get no gate
# ----------------------------------------------------------------------------

# The first register behind each input port and every register that drives an
# output port keep their ungated clock. A gate there would end a port path a
# tree stage ahead of the port registers, outside the port budgets and their
# 40 ps spread, and an enable taken from tvalid or tready cannot be registered
# a cycle earlier without moving a ready edge. The register file's storage is
# left out as well, because its 16 group gates already hold it.
set gating_except {
    rst
    arst
    u_sample_path.u_smp_in.beat_*
    u_sample_path.u_smp_in.pulse*
    u_sample_path.u_smp_in.ready
    u_sample_path.u_fft_out.m_fft_*
    u_sample_path.u_fft_out.output_valid
    u_sample_path.u_fft_out.skid*
    u_tone_buf.pilot_*
    u_tone_buf.stage_*
    u_tone_buf.symbol_*
    u_tone_buf.bank_data*
    u_tone_buf.bank_pilot*
    u_tone_buf.bank_parity*
    u_tone_buf.expected_*
    u_tone_buf.kind_*
    u_tone_buf.in_symbol
    u_tone_buf.synced
    u_tone_buf.tracking
    u_tone_buf.tracking_stop
    u_tone_buf.fit_request
    u_tone_buf.status_tone_order
    u_tone_buf.ready_q
    u_tone_buf.u_det_out.*
    u_csr.address_*
    u_csr.data_*
    u_csr.strobe_q*
    u_csr.response_valid
    u_csr.read_valid
    u_csr.arst_q
    u_csr.s_axil_rdata*
    u_csr.cfg_*
    u_csr.clear_toggle*
    u_estimator.u_pilot_rf.g_group*
}
