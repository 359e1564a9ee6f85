// ----------------------------------------------------------------------------
// ptu_farrow.sv -- cubic Farrow resampler shared by both chains
// ----------------------------------------------------------------------------

module ptu_farrow (
    input  logic        clk,
    input  logic        rst,

    input  logic        pair_valid,
    input  logic [47:0] pair_data,

    input  logic        mark_valid,
    input  logic [7:0]  mark_pair,
    input  logic        preset_ready,

    input  logic        loop_ready,
    input  logic [31:0] next_step,
    input  logic        space_ready,

    output logic        issue,
    output logic        issue_start,
    output logic [7:0]  pair_released,

    output logic        sample_valid,
    output logic [23:0] sample_data,
    output logic        sample_chain,
    output logic        sample_start
);

    localparam logic [31:0] STEP_NOMINAL = 32'h6000_0000;

    // Positions carry 8 integer bits (pair index modulo 256) and 30 fraction
    // bits, biased by 2^-17 so that the base and mu are plain bit fields.
    // After rst the position starts one nominal step early, so that output 0
    // lands on pair 0.
    localparam logic [37:0] ROUND_BIAS     = 38'd8192;
    localparam logic [37:0] POSITION_RESET = ROUND_BIAS - 38'(STEP_NOMINAL);

    // ------------------------------------------------------------------------
    // History
    // ------------------------------------------------------------------------

    logic [47:0] history [16];
    logic [7:0]  write_count;

    always_ff @(posedge clk) begin
        if (rst) begin
            write_count <= 8'd0;
        end else if (pair_valid) begin
            write_count <= write_count + 8'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (pair_valid) begin
            history[write_count[3:0]] <= pair_data;
        end
    end

    // ------------------------------------------------------------------------
    // Output issue
    // ------------------------------------------------------------------------

    logic        [37:0] position;
    logic        [37:0] candidate;
    logic               second;
    logic               first_output;

    logic        [7:0]  candidate_base;
    logic        [15:0] candidate_mu;
    logic signed [7:0]  mark_distance;
    logic               mark_reached;
    logic        [7:0]  base;
    logic signed [7:0]  data_margin;
    logic               data_ready;

    assign candidate_base = candidate[37:30];
    assign candidate_mu   = candidate[29:14];

    // pair indices wrap, so compare through 8-bit differences
    assign mark_distance = candidate_base - mark_pair;
    assign mark_reached  = mark_valid & (mark_distance >= 0);
    assign base          = mark_reached ? mark_pair : candidate_base;
    assign data_margin   = write_count - base - 8'd3;
    assign data_ready    = data_margin >= 0;

    assign issue       = ~second & loop_ready & space_ready & data_ready & (~mark_reached | preset_ready);
    assign issue_start = issue & mark_reached;

    // The candidate is refreshed every cycle, and the loop holds loop_ready
    // low for a cycle after each change of next_step.
    always_ff @(posedge clk) begin
        if (rst) begin
            position     <= POSITION_RESET;
            candidate    <= ROUND_BIAS;
            second       <= 1'b0;
            first_output <= 1'b1;
        end else begin
            candidate <= position + 38'(next_step);
            second    <= issue;
            if (issue) begin
                position     <= mark_reached ? {mark_pair, 30'd0} + ROUND_BIAS : candidate;
                first_output <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read request
    // ------------------------------------------------------------------------

    logic        request_valid;
    logic        request_chain;
    logic [7:0]  request_base;
    logic [15:0] request_mu;
    logic        request_start;
    logic        request_first;

    always_ff @(posedge clk) begin
        if (rst) begin
            request_valid <= 1'b0;
            pair_released <= 8'd0;
        end else begin
            request_valid <= issue | second;
            if (request_valid & request_chain) begin
                pair_released <= request_base;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            request_base  <= base;
            request_mu    <= mark_reached ? 16'd0 : candidate_mu;
            request_start <= mark_reached;
            request_first <= first_output;
        end
        request_chain <= second;
    end

    // ------------------------------------------------------------------------
    // Control pipeline
    // ------------------------------------------------------------------------

    // The NCO lines its sine and cosine up with this latency: a sample
    // leaves 11 cycles after its issue.
    localparam int STAGES = 10;

    logic [STAGES:1] stage_valid;
    logic [STAGES:1] stage_chain;
    logic [STAGES:1] stage_start;
    logic [15:0]     stage_mu [1:6];

    always_ff @(posedge clk) begin
        if (rst) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[STAGES-1:1], request_valid};
        end
    end

    always_ff @(posedge clk) begin
        stage_chain <= {stage_chain[STAGES-1:1], request_chain};
        stage_start <= {stage_start[STAGES-1:1], request_start};
        stage_mu[1] <= request_mu;
        for (int stage = 2; stage <= 6; stage++) begin
            stage_mu[stage] <= stage_mu[stage-1];
        end
    end

    assign sample_valid = stage_valid[STAGES];
    assign sample_chain = stage_chain[STAGES];
    assign sample_start = stage_start[STAGES];

    // ------------------------------------------------------------------------
    // Datapath, I and Q alike
    // ------------------------------------------------------------------------

    for (genvar part = 0; part < 2; part++) begin : g_part

        // taps d(-1) to d(2); x before the first pair after rst reads as 0
        logic signed [11:0] tap [4];
        logic        [47:0] entry [4];

        for (genvar offset = 0; offset < 4; offset++) begin : g_tap
            assign entry[offset] = history[4'(request_base) + 4'(offset) - 4'd1];
        end

        always_ff @(posedge clk) begin
            for (int offset = 0; offset < 4; offset++) begin
                if (offset == 0 && request_first) begin
                    tap[offset] <= 12'sd0;
                end else begin
                    tap[offset] <= entry[offset][24*request_chain + 12*part +: 12];
                end
            end
        end

        // Horner coefficients, scaled by 6
        logic signed [15:0] h3;
        logic signed [15:0] h2;
        logic signed [15:0] h1;
        logic signed [11:0] center [2:STAGES-1];

        always_ff @(posedge clk) begin
            h3 <= 16'(tap[3]) - 16'(tap[0]) + 16'sd3 * (16'(tap[1]) - 16'(tap[2]));
            h2 <= 16'sd3 * (16'(tap[0]) + 16'(tap[2])) - 16'sd6 * 16'(tap[1]);
            h1 <= 16'sd6 * 16'(tap[2]) - 16'sd2 * 16'(tap[0]) - 16'sd3 * 16'(tap[1]) - 16'(tap[3]);
            center[2] <= tap[1];
            for (int stage = 3; stage <= STAGES - 1; stage++) begin
                center[stage] <= center[stage-1];
            end
        end

        // t2 = h2 + rnd(h3 mu, 16), mu split into bytes. The rounding takes
        // the sign of the product, which is not negative when mu is 0.
        logic signed [24:0] h3_low;
        logic signed [24:0] h3_high;
        logic               h3_negative;
        logic signed [15:0] h2_stage3;
        logic signed [15:0] h1_stage3;

        always_ff @(posedge clk) begin
            h3_low      <= h3 * $signed({1'b0, stage_mu[2][7:0]});
            h3_high     <= h3 * $signed({1'b0, stage_mu[2][15:8]});
            h3_negative <= (h3 < 0) & (stage_mu[2] != 16'd0);
            h2_stage3   <= h2;
            h1_stage3   <= h1;
        end

        logic signed [35:0] t2_sum;
        logic signed [17:0] t2;
        logic signed [15:0] h1_stage4;

        assign t2_sum = (36'(h2_stage3) <<< 16) + (36'(h3_high) <<< 8) + 36'(h3_low)
                      + (h3_negative ? 36'sd32767 : 36'sd32768);

        always_ff @(posedge clk) begin
            t2        <= 18'(t2_sum >>> 16);
            h1_stage4 <= h1_stage3;
        end

        // t1 = h1 + rnd(t2 mu, 16)
        logic signed [26:0] t2_low;
        logic signed [26:0] t2_high;
        logic               t2_negative;
        logic signed [15:0] h1_stage5;

        always_ff @(posedge clk) begin
            t2_low      <= t2 * $signed({1'b0, stage_mu[4][7:0]});
            t2_high     <= t2 * $signed({1'b0, stage_mu[4][15:8]});
            t2_negative <= (t2 < 0) & (stage_mu[4] != 16'd0);
            h1_stage5   <= h1_stage4;
        end

        logic signed [35:0] t1_sum;
        logic signed [17:0] t1;

        assign t1_sum = (36'(h1_stage5) <<< 16) + (36'(t2_high) <<< 8) + 36'(t2_low)
                      + (t2_negative ? 36'sd32767 : 36'sd32768);

        always_ff @(posedge clk) begin
            t1 <= 18'(t1_sum >>> 16);
        end

        // t0 = rnd(t1 mu, 16)
        logic signed [26:0] t1_low;
        logic signed [26:0] t1_high;
        logic               t1_negative;

        always_ff @(posedge clk) begin
            t1_low      <= t1 * $signed({1'b0, stage_mu[6][7:0]});
            t1_high     <= t1 * $signed({1'b0, stage_mu[6][15:8]});
            t1_negative <= (t1 < 0) & (stage_mu[6] != 16'd0);
        end

        logic signed [35:0] t0_sum;
        logic signed [17:0] t0;

        assign t0_sum = (36'(t1_high) <<< 8) + 36'(t1_low)
                      + (t1_negative ? 36'sd32767 : 36'sd32768);

        always_ff @(posedge clk) begin
            t0 <= 18'(t0_sum >>> 16);
        end

        // y = sat_12(d(0) + rnd(t0 10923, 16)), 10923 = 0x2AAB
        logic signed [26:0] t0_low;
        logic signed [26:0] t0_high;
        logic               t0_negative;

        always_ff @(posedge clk) begin
            t0_low      <= t0 * 27'sh0AB;
            t0_high     <= t0 * 27'sh02A;
            t0_negative <= t0 < 0;
        end

        logic signed [35:0] y_sum;
        logic signed [19:0] y_wide;
        logic signed [11:0] y;

        assign y_sum = (36'(center[STAGES-1]) <<< 16) + (36'(t0_high) <<< 8) + 36'(t0_low)
                     + (t0_negative ? 36'sd32767 : 36'sd32768);
        assign y_wide = 20'(y_sum >>> 16);

        always_comb begin
            if (y_wide > 20'sd2047) begin
                y = 12'sd2047;
            end else if (y_wide < -20'sd2048) begin
                y = -12'sd2048;
            end else begin
                y = 12'(y_wide);
            end
        end

        always_ff @(posedge clk) begin
            sample_data[12*part +: 12] <= y;
        end
    end

endmodule
