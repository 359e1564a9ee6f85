// ----------------------------------------------------------------------------
// ptu_nco.sv -- NCO phase and derotation of FFT-bound samples
// ----------------------------------------------------------------------------

module ptu_nco (
    input  logic        clk,
    input  logic        rst,

    input  logic        issue,
    input  logic        issue_start,
    input  logic [31:0] word,

    input  logic        sample_valid,
    input  logic [23:0] sample_data,
    input  logic        sample_chain,
    input  logic        sample_start,

    output logic        out_valid,
    output logic [27:0] out_data,
    output logic [1:0]  out_user
);

    // ------------------------------------------------------------------------
    // Phase
    // ------------------------------------------------------------------------

    logic [31:0] theta;
    logic [15:0] phase;

    always_ff @(posedge clk) begin
        if (rst) begin
            theta <= 32'd0;
        end else if (issue) begin
            theta <= issue_start ? 32'd0 : theta + word;
        end
    end

    // ph16, rounded to the nearest 2^-16 turn
    always_ff @(posedge clk) begin
        phase <= theta[31:16] + 16'(theta[15]);
    end

    // Phase reaches the CORDIC two cycles after the issue, so its result
    // lines up with the resampler output of the same issue 11 cycles later,
    // and stays there for the chain-1 sample one cycle after.
    logic signed [15:0] cosine;
    logic signed [15:0] sine;

    ptu_sincos u_sincos (
        .clk     (clk),
        .advance (1'b1),
        .phase   (phase),
        .cosine  (cosine),
        .sine    (sine)
    );

    // ------------------------------------------------------------------------
    // Control pipeline
    // ------------------------------------------------------------------------

    logic [2:0] stage_valid;
    logic [2:0] stage_chain;
    logic [2:0] stage_start;

    always_ff @(posedge clk) begin
        if (rst) begin
            stage_valid <= 3'd0;
        end else begin
            stage_valid <= {stage_valid[1:0], sample_valid};
        end
    end

    always_ff @(posedge clk) begin
        stage_chain <= {stage_chain[1:0], sample_chain};
        stage_start <= {stage_start[1:0], sample_start};
    end

    assign out_valid = stage_valid[2];
    assign out_user  = {stage_start[2], stage_chain[2]};

    // ------------------------------------------------------------------------
    // Complex multiply
    // ------------------------------------------------------------------------

    logic signed [11:0] sample_i;
    logic signed [11:0] sample_q;

    assign sample_i = sample_data[11:0];
    assign sample_q = sample_data[23:12];

    // partial products, sine and cosine split into bytes
    logic signed [20:0] ic_low;
    logic signed [20:0] ic_high;
    logic signed [20:0] qs_low;
    logic signed [20:0] qs_high;
    logic signed [20:0] qc_low;
    logic signed [20:0] qc_high;
    logic signed [20:0] is_low;
    logic signed [20:0] is_high;

    always_ff @(posedge clk) begin
        ic_low  <= sample_i * $signed({1'b0, cosine[7:0]});
        ic_high <= sample_i * $signed(cosine[15:8]);
        qs_low  <= sample_q * $signed({1'b0, sine[7:0]});
        qs_high <= sample_q * $signed(sine[15:8]);
        qc_low  <= sample_q * $signed({1'b0, cosine[7:0]});
        qc_high <= sample_q * $signed(cosine[15:8]);
        is_low  <= sample_i * $signed({1'b0, sine[7:0]});
        is_high <= sample_i * $signed(sine[15:8]);
    end

    // sums
    logic signed [29:0] i_sum;
    logic signed [29:0] q_sum;

    always_ff @(posedge clk) begin
        i_sum <= ((30'(ic_high) + 30'(qs_high)) <<< 8) + 30'(ic_low) + 30'(qs_low);
        q_sum <= ((30'(qc_high) - 30'(is_high)) <<< 8) + 30'(qc_low) - 30'(is_low);
    end

    // round and saturate
    logic signed [29:0] i_rounded;
    logic signed [29:0] q_rounded;
    logic signed [13:0] i_out;
    logic signed [13:0] q_out;

    assign i_rounded = (i_sum + (i_sum < 0 ? 30'sd4095 : 30'sd4096)) >>> 13;
    assign q_rounded = (q_sum + (q_sum < 0 ? 30'sd4095 : 30'sd4096)) >>> 13;

    always_comb begin
        if (i_rounded > 30'sd8191) begin
            i_out = 14'sd8191;
        end else if (i_rounded < -30'sd8192) begin
            i_out = -14'sd8192;
        end else begin
            i_out = 14'(i_rounded);
        end

        if (q_rounded > 30'sd8191) begin
            q_out = 14'sd8191;
        end else if (q_rounded < -30'sd8192) begin
            q_out = -14'sd8192;
        end else begin
            q_out = 14'(q_rounded);
        end
    end

    always_ff @(posedge clk) begin
        out_data <= {q_out, i_out};
    end

endmodule
