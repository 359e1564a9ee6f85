// ----------------------------------------------------------------------------
// ptu_sample_path.sv -- time-domain path from s_smp_ to m_fft_
// ----------------------------------------------------------------------------

module ptu_sample_path (
    input  logic        clk,
    input  logic        rst,
    // no clock gate in this path
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        scan_en,
    /* verilator lint_on UNUSEDSIGNAL */

    input  logic [23:0] s_smp_tdata,
    input  logic        s_smp_tuser,
    input  logic        s_smp_tvalid,
    output logic        s_smp_tready,

    output logic [27:0] m_fft_tdata,
    output logic [1:0]  m_fft_tuser,
    output logic        m_fft_tvalid,
    input  logic        m_fft_tready,

    input  logic        sb_pkt_start,
    input  logic [23:0] sb_cfo,
    input  logic [11:0] sb_nsym,

    input  logic [15:0] cfg_iq_gain0,
    input  logic [15:0] cfg_iq_phase0,
    input  logic [15:0] cfg_iq_gain1,
    input  logic [15:0] cfg_iq_phase1,
    input  logic [12:0] cfg_symbol_length,
    input  logic [2:0]  cfg_update_delay,
    input  logic [15:0] cfg_cfo_kp,
    input  logic [15:0] cfg_cfo_ki,
    input  logic [15:0] cfg_sfo_kp,
    input  logic [15:0] cfg_sfo_ki,
    input  logic [23:0] cfg_nco_limit,
    input  logic [15:0] cfg_sfo_ratio,

    input  logic        update_valid,
    input  logic [31:0] update_phase_error,
    input  logic [31:0] update_slope_error,
    input  logic [3:0]  update_packet,
    input  logic        abort_valid,
    input  logic [3:0]  abort_packet,

    output logic        status_late_estimate,
    output logic        status_sample_order,
    output logic [31:0] nco_word,
    output logic [31:0] farrow_step
);

    // ------------------------------------------------------------------------
    // Interconnect
    // ------------------------------------------------------------------------

    logic        pair_valid;
    logic [47:0] pair_data;
    logic [7:0]  pair_released;
    logic        mark_valid;
    logic [7:0]  mark_pair;
    logic [23:0] mark_cfo;
    logic [11:0] mark_nsym;
    logic        start_pending;
    logic        corrected_valid;
    logic [47:0] corrected_data;
    logic        preset_ready;
    logic        loop_ready;
    logic [31:0] next_word;
    logic [31:0] next_step;
    logic        space_ready;
    logic        issue;
    logic        issue_start;
    logic        sample_valid;
    logic [23:0] sample_data;
    logic        sample_chain;
    logic        sample_start;
    logic        derotated_valid;
    logic [27:0] derotated_data;
    logic [1:0]  derotated_user;

    // ------------------------------------------------------------------------
    // Sample input
    // ------------------------------------------------------------------------

    ptu_smp_in u_smp_in (
        .clk                 (clk),
        .rst                 (rst),
        .s_smp_tdata         (s_smp_tdata),
        .s_smp_tuser         (s_smp_tuser),
        .s_smp_tvalid        (s_smp_tvalid),
        .s_smp_tready        (s_smp_tready),
        .sb_pkt_start        (sb_pkt_start),
        .sb_cfo              (sb_cfo),
        .sb_nsym             (sb_nsym),
        .pair_released       (pair_released),
        .mark_pop            (issue_start),
        .pair_valid          (pair_valid),
        .pair_data           (pair_data),
        .mark_valid          (mark_valid),
        .mark_pair           (mark_pair),
        .mark_cfo            (mark_cfo),
        .mark_nsym           (mark_nsym),
        .start_pending       (start_pending),
        .status_sample_order (status_sample_order)
    );

    // ------------------------------------------------------------------------
    // IQ corrector
    // ------------------------------------------------------------------------

    ptu_iqc u_iqc (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (pair_valid),
        .in_data   (pair_data),
        .gain0     (cfg_iq_gain0),
        .phase0    (cfg_iq_phase0),
        .gain1     (cfg_iq_gain1),
        .phase1    (cfg_iq_phase1),
        .out_valid (corrected_valid),
        .out_data  (corrected_data)
    );

    // ------------------------------------------------------------------------
    // Resampler
    // ------------------------------------------------------------------------

    ptu_farrow u_farrow (
        .clk           (clk),
        .rst           (rst),
        .pair_valid    (corrected_valid),
        .pair_data     (corrected_data),
        .mark_valid    (mark_valid),
        .mark_pair     (mark_pair),
        .preset_ready  (preset_ready),
        .loop_ready    (loop_ready),
        .next_step     (next_step),
        .space_ready   (space_ready),
        .issue         (issue),
        .issue_start   (issue_start),
        .pair_released (pair_released),
        .sample_valid  (sample_valid),
        .sample_data   (sample_data),
        .sample_chain  (sample_chain),
        .sample_start  (sample_start)
    );

    // ------------------------------------------------------------------------
    // Loop
    // ------------------------------------------------------------------------

    ptu_loop u_loop (
        .clk                  (clk),
        .rst                  (rst),
        .cfg_symbol_length    (cfg_symbol_length),
        .cfg_update_delay     (cfg_update_delay),
        .cfg_cfo_kp           (cfg_cfo_kp),
        .cfg_cfo_ki           (cfg_cfo_ki),
        .cfg_sfo_kp           (cfg_sfo_kp),
        .cfg_sfo_ki           (cfg_sfo_ki),
        .cfg_nco_limit        (cfg_nco_limit),
        .cfg_sfo_ratio        (cfg_sfo_ratio),
        .update_valid         (update_valid),
        .update_phase_error   (update_phase_error),
        .update_slope_error   (update_slope_error),
        .update_packet        (update_packet),
        .abort_valid          (abort_valid),
        .abort_packet         (abort_packet),
        .mark_valid           (mark_valid),
        .mark_cfo             (mark_cfo),
        .mark_nsym            (mark_nsym),
        .start_pending        (start_pending),
        .issue                (issue),
        .issue_start          (issue_start),
        .preset_ready         (preset_ready),
        .loop_ready           (loop_ready),
        .next_word            (next_word),
        .next_step            (next_step),
        .status_late_estimate (status_late_estimate),
        .nco_word             (nco_word),
        .farrow_step          (farrow_step)
    );

    // ------------------------------------------------------------------------
    // NCO derotator
    // ------------------------------------------------------------------------

    ptu_nco u_nco (
        .clk          (clk),
        .rst          (rst),
        .issue        (issue),
        .issue_start  (issue_start),
        .word         (next_word),
        .sample_valid (sample_valid),
        .sample_data  (sample_data),
        .sample_chain (sample_chain),
        .sample_start (sample_start),
        .out_valid    (derotated_valid),
        .out_data     (derotated_data),
        .out_user     (derotated_user)
    );

    // ------------------------------------------------------------------------
    // FFT-bound stream
    // ------------------------------------------------------------------------

    ptu_fft_out u_fft_out (
        .clk          (clk),
        .rst          (rst),
        .reserve      (issue),
        .space_ready  (space_ready),
        .in_valid     (derotated_valid),
        .in_data      (derotated_data),
        .in_user      (derotated_user),
        .m_fft_tdata  (m_fft_tdata),
        .m_fft_tuser  (m_fft_tuser),
        .m_fft_tvalid (m_fft_tvalid),
        .m_fft_tready (m_fft_tready)
    );

endmodule
