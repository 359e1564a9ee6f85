// ----------------------------------------------------------------------------
// ptu_estimator.sv -- pilot stream to phase estimate and loop update
// ----------------------------------------------------------------------------

module ptu_estimator (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    // pilot stream
    input  logic        pilot_valid,
    input  logic [5:0]  pilot_number,
    input  logic [11:0] pilot_index,
    input  logic [75:0] pilot_data,
    input  logic        pilot_reference,
    input  logic        symbol_open,
    input  logic        symbol_reference,
    input  logic        fit_request,
    input  logic        symbol_abort,

    // packet parameters
    input  logic [11:0] cfg_pilot_mean,
    input  logic [19:0] cfg_lsq_slope_gain,
    input  logic [31:0] cfg_lsq_phase_gain,

    // estimate and update
    output logic        estimate_valid,
    output logic [31:0] estimate_phase,
    output logic [31:0] estimate_slope,
    output logic        update_valid,
    output logic [31:0] update_phase_error,
    output logic [31:0] update_slope_error
);

    logic [15:0] angle0;
    logic [15:0] angle1;
    logic [6:0]  r0_address;
    logic [6:0]  r1_address;
    logic [15:0] r0_data;
    logic [15:0] r1_data;
    logic        w0_enable;
    logic [6:0]  w0_address;
    logic [15:0] w0_data;
    logic        w1_enable;
    logic [6:0]  w1_address;
    logic [15:0] w1_data;

    // pilot angles
    ptu_cordic_vec u_cordic_vec (
        .clk        (clk),
        .pilot_data (pilot_data),
        .angle0     (angle0),
        .angle1     (angle1)
    );

    // reference angles
    ptu_pilot_rf u_pilot_rf (
        .clk        (clk),
        .scan_en    (scan_en),
        .w0_enable  (w0_enable),
        .w0_address (w0_address),
        .w0_data    (w0_data),
        .w1_enable  (w1_enable),
        .w1_address (w1_address),
        .w1_data    (w1_data),
        .r0_address (r0_address),
        .r0_data    (r0_data),
        .r1_address (r1_address),
        .r1_data    (r1_data)
    );

    // residuals, sums and fit
    ptu_lsq u_lsq (
        .clk                (clk),
        .rst                (rst),
        .pilot_valid        (pilot_valid),
        .pilot_number       (pilot_number),
        .pilot_index        (pilot_index),
        .pilot_reference    (pilot_reference),
        .symbol_open        (symbol_open),
        .symbol_reference   (symbol_reference),
        .fit_request        (fit_request),
        .symbol_abort       (symbol_abort),
        .cfg_pilot_mean     (cfg_pilot_mean),
        .cfg_lsq_slope_gain (cfg_lsq_slope_gain),
        .cfg_lsq_phase_gain (cfg_lsq_phase_gain),
        .angle0             (angle0),
        .angle1             (angle1),
        .r0_address         (r0_address),
        .r1_address         (r1_address),
        .r0_data            (r0_data),
        .r1_data            (r1_data),
        .w0_enable          (w0_enable),
        .w0_address         (w0_address),
        .w0_data            (w0_data),
        .w1_enable          (w1_enable),
        .w1_address         (w1_address),
        .w1_data            (w1_data),
        .estimate_valid     (estimate_valid),
        .estimate_phase     (estimate_phase),
        .estimate_slope     (estimate_slope),
        .update_valid       (update_valid),
        .update_phase_error (update_phase_error),
        .update_slope_error (update_slope_error)
    );

endmodule
