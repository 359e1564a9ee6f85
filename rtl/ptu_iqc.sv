// ----------------------------------------------------------------------------
// ptu_iqc.sv -- IQ imbalance corrector for both chains
// ----------------------------------------------------------------------------

module ptu_iqc (
    input  logic        clk,
    input  logic        rst,

    input  logic        in_valid,
    input  logic [47:0] in_data,

    input  logic [15:0] gain0,
    input  logic [15:0] phase0,
    input  logic [15:0] gain1,
    input  logic [15:0] phase1,

    output logic        out_valid,
    output logic [47:0] out_data
);

    // ------------------------------------------------------------------------
    // Valid pipeline
    // ------------------------------------------------------------------------

    logic [2:0] valid_stage;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_stage <= 3'd0;
        end else begin
            valid_stage <= {valid_stage[1:0], in_valid};
        end
    end

    assign out_valid = valid_stage[2];

    // ------------------------------------------------------------------------
    // Per-chain datapath
    // ------------------------------------------------------------------------

    for (genvar chain = 0; chain < 2; chain++) begin : g_chain
        logic signed [11:0] sample_i;
        logic signed [11:0] sample_q;
        logic signed [15:0] gain;
        logic signed [15:0] phase;

        assign sample_i = in_data[24*chain +: 12];
        assign sample_q = in_data[24*chain + 12 +: 12];
        assign gain     = (chain == 0) ? gain0 : gain1;
        assign phase    = (chain == 0) ? phase0 : phase1;

        // partial products, coefficients split into bytes
        logic signed [20:0] gain_low;
        logic signed [20:0] gain_high;
        logic signed [20:0] phase_low;
        logic signed [20:0] phase_high;
        logic signed [11:0] i_stage1;

        always_ff @(posedge clk) begin
            gain_low   <= sample_q * $signed({1'b0, gain[7:0]});
            gain_high  <= sample_q * $signed(gain[15:8]);
            phase_low  <= sample_i * $signed({1'b0, phase[7:0]});
            phase_high <= sample_i * $signed(phase[15:8]);
            i_stage1   <= sample_i;
        end

        // sum
        logic signed [29:0] sum;
        logic signed [11:0] i_stage2;

        always_ff @(posedge clk) begin
            sum <= ((30'(gain_high) + 30'(phase_high)) <<< 8) + 30'(gain_low) + 30'(phase_low);
            i_stage2 <= i_stage1;
        end

        // round and saturate
        logic signed [29:0] rounded;
        logic signed [11:0] q_corrected;

        assign rounded = (sum + (sum < 0 ? 30'sd8191 : 30'sd8192)) >>> 14;

        always_comb begin
            if (rounded > 30'sd2047) begin
                q_corrected = 12'sd2047;
            end else if (rounded < -30'sd2048) begin
                q_corrected = -12'sd2048;
            end else begin
                q_corrected = 12'(rounded);
            end
        end

        always_ff @(posedge clk) begin
            out_data[24*chain +: 24] <= {q_corrected, i_stage2};
        end
    end

endmodule
