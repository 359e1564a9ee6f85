// ----------------------------------------------------------------------------
// ptu_tone_lane.sv -- derotation of one tone entry by the symbol estimate
// ----------------------------------------------------------------------------

module ptu_tone_lane (
    input  logic        clk,
    input  logic [11:0] index,
    input  logic [31:0] estimate_phase,
    input  logic [31:0] estimate_slope,
    input  logic [37:0] tone,
    output logic [31:0] result
);

    // slope times subcarrier, modulo 2^32
    // The signed subcarrier m is split into an unsigned low part m[5:0] and a
    // signed high part m[11:6], so that each product is 32 x 6 bits.
    logic [31:0] product_low_q;
    logic [25:0] product_high_q;
    logic [31:0] phase_q;

    always_ff @(posedge clk) begin
        product_low_q  <= estimate_slope * {26'd0, index[5:0]};
        product_high_q <= estimate_slope[25:0] * {{20{index[11]}}, index[11:6]};
        phase_q        <= estimate_phase;
    end

    // theta and ph16
    logic [15:0] phase16_q;

    always_ff @(posedge clk) begin
        phase16_q <= 16'((phase_q + product_low_q + {product_high_q, 6'd0} + 32'h0000_8000) >> 16);
    end

    // sine and cosine
    logic signed [15:0] cosine;
    logic signed [15:0] sine;

    ptu_sincos u_sincos (
        .clk     (clk),
        .advance (1'b1),
        .phase   (phase16_q),
        .cosine  (cosine),
        .sine    (sine)
    );

    // partial products
    // Each 19 x 16 product is split at bit 8 of the sine or cosine, and the
    // four parts of each output are summed one stage later.
    logic signed [26:0] tone_i;
    logic signed [26:0] tone_q;
    logic signed [26:0] cosine_low;
    logic signed [26:0] cosine_high;
    logic signed [26:0] sine_low;
    logic signed [26:0] sine_high;

    assign tone_i      = 27'(signed'(tone[18:0]));
    assign tone_q      = 27'(signed'(tone[37:19]));
    assign cosine_low  = 27'(signed'({1'b0, cosine[7:0]}));
    assign cosine_high = 27'(signed'(cosine[15:8]));
    assign sine_low    = 27'(signed'({1'b0, sine[7:0]}));
    assign sine_high   = 27'(signed'(sine[15:8]));

    logic signed [26:0] i_cosine_low_q;
    logic signed [26:0] i_cosine_high_q;
    logic signed [26:0] q_sine_low_q;
    logic signed [26:0] q_sine_high_q;
    logic signed [26:0] q_cosine_low_q;
    logic signed [26:0] q_cosine_high_q;
    logic signed [26:0] i_sine_low_q;
    logic signed [26:0] i_sine_high_q;

    always_ff @(posedge clk) begin
        i_cosine_low_q  <= tone_i * cosine_low;
        i_cosine_high_q <= tone_i * cosine_high;
        q_sine_low_q    <= tone_q * sine_low;
        q_sine_high_q   <= tone_q * sine_high;
        q_cosine_low_q  <= tone_q * cosine_low;
        q_cosine_high_q <= tone_q * cosine_high;
        i_sine_low_q    <= tone_i * sine_low;
        i_sine_high_q   <= tone_i * sine_high;
    end

    // full products
    logic signed [35:0] in_phase_sum_q;
    logic signed [35:0] quadrature_sum_q;

    always_ff @(posedge clk) begin
        in_phase_sum_q   <= 36'(i_cosine_low_q) + 36'(q_sine_low_q)
                            + ((36'(i_cosine_high_q) + 36'(q_sine_high_q)) <<< 8);
        quadrature_sum_q <= 36'(q_cosine_low_q) - 36'(i_sine_low_q)
                            + ((36'(q_cosine_high_q) - 36'(i_sine_high_q)) <<< 8);
    end

    // round and saturate
    function automatic logic [15:0] narrow(input logic signed [35:0] value);
        logic signed [35:0] bias;
        logic signed [35:0] rounded;
        bias    = (value < 0) ? 36'sd131071 : 36'sd131072;
        rounded = (value + bias) >>> 18;
        if (rounded > 36'sd32767) begin
            narrow = 16'h7FFF;
        end else if (rounded < -36'sd32768) begin
            narrow = 16'h8000;
        end else begin
            narrow = rounded[15:0];
        end
    endfunction

    always_ff @(posedge clk) begin
        result <= {narrow(quadrature_sum_q), narrow(in_phase_sum_q)};
    end

endmodule
