// ----------------------------------------------------------------------------
// koheru_ptu.sv -- pilot tracker and IQ corrector top level
// ----------------------------------------------------------------------------

module koheru_ptu #(
    parameter int TONE_LANES = 1
) (
    input  logic                       clk,
    input  logic                       aclk,
    input  logic                       rst_n,
    input  logic                       aresetn,

    input  logic [23:0]                s_smp_tdata,
    input  logic                       s_smp_tuser,
    input  logic                       s_smp_tvalid,
    output logic                       s_smp_tready,

    output logic [27:0]                m_fft_tdata,
    output logic [1:0]                 m_fft_tuser,
    output logic                       m_fft_tvalid,
    input  logic                       m_fft_tready,

    input  logic [75:0]                s_tone_tdata,
    input  logic [13:0]                s_tone_tuser,
    input  logic                       s_tone_tlast,
    input  logic                       s_tone_tvalid,
    output logic                       s_tone_tready,

    output logic [32*TONE_LANES-1:0]   m_det_tdata,
    output logic [13*TONE_LANES-1:0]   m_det_tuser,
    output logic [4*TONE_LANES-1:0]    m_det_tkeep,
    output logic                       m_det_tlast,
    output logic                       m_det_tvalid,
    input  logic                       m_det_tready,

    input  logic [11:0]                s_axil_awaddr,
    input  logic                       s_axil_awvalid,
    output logic                       s_axil_awready,
    input  logic [31:0]                s_axil_wdata,
    input  logic [3:0]                 s_axil_wstrb,
    input  logic                       s_axil_wvalid,
    output logic                       s_axil_wready,
    output logic [1:0]                 s_axil_bresp,
    output logic                       s_axil_bvalid,
    input  logic                       s_axil_bready,
    input  logic [11:0]                s_axil_araddr,
    input  logic                       s_axil_arvalid,
    output logic                       s_axil_arready,
    output logic [31:0]                s_axil_rdata,
    output logic [1:0]                 s_axil_rresp,
    output logic                       s_axil_rvalid,
    input  logic                       s_axil_rready,

    input  logic                       sb_pkt_start,
    input  logic [23:0]                sb_cfo,
    input  logic [11:0]                sb_nsym,

    input  logic                       scan_en,
    // scan_in is connected when the chains are stitched after placement
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]                scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0]                scan_out
);

    // ------------------------------------------------------------------------
    // Registered resets
    // ------------------------------------------------------------------------

    logic rst;
    logic arst;

    always_ff @(posedge clk) begin
        rst <= ~rst_n;
    end

    always_ff @(posedge aclk) begin
        arst <= ~aresetn;
    end

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    // tied low until the chains are stitched
    assign scan_out = 16'd0;

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    logic [15:0] cfg_iq_gain0;
    logic [15:0] cfg_iq_phase0;
    logic [15:0] cfg_iq_gain1;
    logic [15:0] cfg_iq_phase1;
    logic [12:0] cfg_symbol_length;
    logic [2:0]  cfg_update_delay;
    logic [11:0] cfg_pilot_mean;
    logic [19:0] cfg_lsq_slope_gain;
    logic [31:0] cfg_lsq_phase_gain;
    logic [15:0] cfg_cfo_kp;
    logic [15:0] cfg_cfo_ki;
    logic [15:0] cfg_sfo_kp;
    logic [15:0] cfg_sfo_ki;
    logic [23:0] cfg_nco_limit;
    logic [15:0] cfg_sfo_ratio;

    logic        status_tone_order;
    logic        status_late_estimate;
    logic        status_sample_order;
    logic [31:0] nco_word;
    logic [31:0] farrow_step;

    ptu_csr #(
        .TONE_LANES (TONE_LANES)
    ) u_csr (
        .aclk                 (aclk),
        .arst                 (arst),
        .clk                  (clk),
        .rst                  (rst),
        .s_axil_awaddr        (s_axil_awaddr),
        .s_axil_awvalid       (s_axil_awvalid),
        .s_axil_awready       (s_axil_awready),
        .s_axil_wdata         (s_axil_wdata),
        .s_axil_wstrb         (s_axil_wstrb),
        .s_axil_wvalid        (s_axil_wvalid),
        .s_axil_wready        (s_axil_wready),
        .s_axil_bresp         (s_axil_bresp),
        .s_axil_bvalid        (s_axil_bvalid),
        .s_axil_bready        (s_axil_bready),
        .s_axil_araddr        (s_axil_araddr),
        .s_axil_arvalid       (s_axil_arvalid),
        .s_axil_arready       (s_axil_arready),
        .s_axil_rdata         (s_axil_rdata),
        .s_axil_rresp         (s_axil_rresp),
        .s_axil_rvalid        (s_axil_rvalid),
        .s_axil_rready        (s_axil_rready),
        .status_tone_order    (status_tone_order),
        .status_late_estimate (status_late_estimate),
        .status_sample_order  (status_sample_order),
        .nco_word             (nco_word),
        .farrow_step          (farrow_step),
        .cfg_iq_gain0         (cfg_iq_gain0),
        .cfg_iq_phase0        (cfg_iq_phase0),
        .cfg_iq_gain1         (cfg_iq_gain1),
        .cfg_iq_phase1        (cfg_iq_phase1),
        .cfg_symbol_length    (cfg_symbol_length),
        .cfg_update_delay     (cfg_update_delay),
        .cfg_pilot_mean       (cfg_pilot_mean),
        .cfg_lsq_slope_gain   (cfg_lsq_slope_gain),
        .cfg_lsq_phase_gain   (cfg_lsq_phase_gain),
        .cfg_cfo_kp           (cfg_cfo_kp),
        .cfg_cfo_ki           (cfg_cfo_ki),
        .cfg_sfo_kp           (cfg_sfo_kp),
        .cfg_sfo_ki           (cfg_sfo_ki),
        .cfg_nco_limit        (cfg_nco_limit),
        .cfg_sfo_ratio        (cfg_sfo_ratio)
    );

    // ------------------------------------------------------------------------
    // Tone path
    // ------------------------------------------------------------------------

    logic        pilot_valid;
    logic [5:0]  pilot_number;
    logic [11:0] pilot_index;
    logic [75:0] pilot_data;
    logic        pilot_reference;
    logic        symbol_open;
    logic        symbol_reference;
    logic        fit_request;
    logic        symbol_abort;
    logic [3:0]  tone_packet;
    logic        tracking_abort;
    logic [3:0]  abort_packet;

    logic        estimate_valid;
    logic [31:0] estimate_phase;
    logic [31:0] estimate_slope;
    logic        update_valid;
    logic [31:0] update_phase_error;
    logic [31:0] update_slope_error;

    ptu_tone_buf #(
        .TONE_LANES (TONE_LANES)
    ) u_tone_buf (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .s_tone_tdata      (s_tone_tdata),
        .s_tone_tuser      (s_tone_tuser),
        .s_tone_tlast      (s_tone_tlast),
        .s_tone_tvalid     (s_tone_tvalid),
        .s_tone_tready     (s_tone_tready),
        .m_det_tdata       (m_det_tdata),
        .m_det_tuser       (m_det_tuser),
        .m_det_tkeep       (m_det_tkeep),
        .m_det_tlast       (m_det_tlast),
        .m_det_tvalid      (m_det_tvalid),
        .m_det_tready      (m_det_tready),
        .estimate_valid    (estimate_valid),
        .estimate_phase    (estimate_phase),
        .estimate_slope    (estimate_slope),
        .pilot_valid       (pilot_valid),
        .pilot_number      (pilot_number),
        .pilot_index       (pilot_index),
        .pilot_data        (pilot_data),
        .pilot_reference   (pilot_reference),
        .symbol_open       (symbol_open),
        .symbol_reference  (symbol_reference),
        .fit_request       (fit_request),
        .symbol_abort      (symbol_abort),
        .tone_packet       (tone_packet),
        .tracking_abort    (tracking_abort),
        .abort_packet      (abort_packet),
        .status_tone_order (status_tone_order)
    );

    // ------------------------------------------------------------------------
    // Estimation
    // ------------------------------------------------------------------------

    ptu_estimator u_estimator (
        .clk                (clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .pilot_valid        (pilot_valid),
        .pilot_number       (pilot_number),
        .pilot_index        (pilot_index),
        .pilot_data         (pilot_data),
        .pilot_reference    (pilot_reference),
        .symbol_open        (symbol_open),
        .symbol_reference   (symbol_reference),
        .fit_request        (fit_request),
        .symbol_abort       (symbol_abort),
        .cfg_pilot_mean     (cfg_pilot_mean),
        .cfg_lsq_slope_gain (cfg_lsq_slope_gain),
        .cfg_lsq_phase_gain (cfg_lsq_phase_gain),
        .estimate_valid     (estimate_valid),
        .estimate_phase     (estimate_phase),
        .estimate_slope     (estimate_slope),
        .update_valid       (update_valid),
        .update_phase_error (update_phase_error),
        .update_slope_error (update_slope_error)
    );

    // ------------------------------------------------------------------------
    // Packet tags
    // ------------------------------------------------------------------------

    // A symbol with fewer than 64 pilots requests its fit on its tlast beat,
    // and a start mark on the next beat advances tone_packet before the
    // estimate is out. Each update therefore carries the packet count latched
    // with its fit request.
    logic [3:0] update_packet;

    always_ff @(posedge clk) begin
        if (fit_request)
            update_packet <= tone_packet;
    end

    // ------------------------------------------------------------------------
    // Sample path
    // ------------------------------------------------------------------------

    // The sample path drops updates and aborts whose packet tag is not its own
    // packet count.
    ptu_sample_path u_sample_path (
        .clk                  (clk),
        .rst                  (rst),
        .scan_en              (scan_en),
        .s_smp_tdata          (s_smp_tdata),
        .s_smp_tuser          (s_smp_tuser),
        .s_smp_tvalid         (s_smp_tvalid),
        .s_smp_tready         (s_smp_tready),
        .m_fft_tdata          (m_fft_tdata),
        .m_fft_tuser          (m_fft_tuser),
        .m_fft_tvalid         (m_fft_tvalid),
        .m_fft_tready         (m_fft_tready),
        .sb_pkt_start         (sb_pkt_start),
        .sb_cfo               (sb_cfo),
        .sb_nsym              (sb_nsym),
        .cfg_iq_gain0         (cfg_iq_gain0),
        .cfg_iq_phase0        (cfg_iq_phase0),
        .cfg_iq_gain1         (cfg_iq_gain1),
        .cfg_iq_phase1        (cfg_iq_phase1),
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
        .abort_valid          (tracking_abort),
        .abort_packet         (abort_packet),
        .status_late_estimate (status_late_estimate),
        .status_sample_order  (status_sample_order),
        .nco_word             (nco_word),
        .farrow_step          (farrow_step)
    );

endmodule
