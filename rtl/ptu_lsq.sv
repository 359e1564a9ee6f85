// ----------------------------------------------------------------------------
// ptu_lsq.sv -- least-squares fit of common phase and slope
// ----------------------------------------------------------------------------

module ptu_lsq (
    input  logic        clk,
    input  logic        rst,

    // pilot stream
    input  logic        pilot_valid,
    input  logic [5:0]  pilot_number,
    input  logic [11:0] pilot_index,
    input  logic        pilot_reference,
    input  logic        symbol_open,
    input  logic        symbol_reference,
    input  logic        fit_request,
    input  logic        symbol_abort,

    // packet parameters
    input  logic [11:0] cfg_pilot_mean,
    input  logic [19:0] cfg_lsq_slope_gain,
    input  logic [31:0] cfg_lsq_phase_gain,

    // pilot angles, nine cycles after the pilot
    input  logic [15:0] angle0,
    input  logic [15:0] angle1,

    // register file
    output logic [6:0]  r0_address,
    output logic [6:0]  r1_address,
    input  logic [15:0] r0_data,
    input  logic [15:0] r1_data,
    output logic        w0_enable,
    output logic [6:0]  w0_address,
    output logic [15:0] w0_data,
    output logic        w1_enable,
    output logic [6:0]  w1_address,
    output logic [15:0] w1_data,

    // estimate and update
    output logic        estimate_valid,
    output logic [31:0] estimate_phase,
    output logic [31:0] estimate_slope,
    output logic        update_valid,
    output logic [31:0] update_phase_error,
    output logic [31:0] update_slope_error
);

    // ------------------------------------------------------------------------
    // Symbol acceptance
    // ------------------------------------------------------------------------

    // After an order error the symbol gives no pilot and no fit until the
    // next symbol opens. A fit already requested still completes.
    logic symbol_dropped;
    logic symbol_live;
    logic pilot_accept;
    logic fit_accept;

    assign symbol_live  = symbol_open || (!symbol_abort && !symbol_dropped);
    assign pilot_accept = pilot_valid && symbol_live;
    assign fit_accept   = fit_request && symbol_live;

    always_ff @(posedge clk) begin
        if (rst) begin
            symbol_dropped <= 1'b0;
        end else if (symbol_open) begin
            symbol_dropped <= 1'b0;
        end else if (symbol_abort) begin
            symbol_dropped <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Token pipeline, indexed by stage
    // ------------------------------------------------------------------------

    logic [11:1]  pilot_q;
    logic [9:1]   reference_q;
    logic [11:1]  open_q;
    logic [15:1]  open_reference_q;
    logic [15:1]  fit_q;
    logic [5:0]   number_q [1:9];
    logic [11:0]  index_q  [1:9];

    // A fit request rides on the youngest pilot or open still ahead of the
    // sums, or goes straight to the fit when there is none. The estimate then
    // follows the symbol's last pilot by at most 16 cycles, not the request,
    // which keeps it ahead of the next symbol's prediction.
    logic [11:0] carrier;
    logic [10:0] youngest;
    logic [12:1] fit_join;

    assign carrier = {open_q | pilot_q, pilot_accept || symbol_open};

    always_comb begin
        youngest = '0;
        for (int stage = 0; stage <= 10; stage++) begin
            youngest[stage] = carrier[stage] && (carrier & ((12'd1 << stage) - 12'd1)) == 12'd0;
        end
    end

    assign fit_join = {carrier[10:0] == 11'd0, youngest} & {12{fit_accept}};

    always_ff @(posedge clk) begin
        if (rst) begin
            pilot_q          <= '0;
            open_q           <= '0;
            open_reference_q <= '0;
            fit_q            <= '0;
        end else begin
            pilot_q          <= {pilot_q[10:1], pilot_accept};
            open_q           <= {open_q[10:1], symbol_open};
            open_reference_q <= {open_reference_q[14:1], symbol_open && symbol_reference};
            fit_q            <= {fit_q[14:12], fit_q[11:1] | fit_join[12:2], fit_join[1]};
        end
    end

    always_ff @(posedge clk) begin
        reference_q <= {reference_q[8:1], pilot_reference};
        number_q[1] <= pilot_number;
        index_q[1]  <= pilot_index;
        for (int stage = 2; stage <= 9; stage++) begin
            number_q[stage] <= number_q[stage-1];
            index_q[stage]  <= index_q[stage-1];
        end
    end

    // ------------------------------------------------------------------------
    // Packet parameters
    // ------------------------------------------------------------------------

    // Values are taken at the start mark and put in force only where the
    // reference symbol's open reaches their stage, so that the fit of a
    // symbol still in the pipeline keeps the parameters of its own packet.
    logic        [11:0] pilot_mean_next;
    logic        [19:0] slope_gain_next;
    logic        [31:0] phase_gain_next;
    logic signed [11:0] pilot_mean;
    logic        [19:0] slope_gain;
    logic        [31:0] phase_gain;

    always_ff @(posedge clk) begin
        if (symbol_open && symbol_reference) begin
            pilot_mean_next <= cfg_pilot_mean;
            slope_gain_next <= cfg_lsq_slope_gain;
            phase_gain_next <= cfg_lsq_phase_gain;
        end
        if (open_reference_q[8]) begin
            pilot_mean <= pilot_mean_next;
        end
        if (open_reference_q[12]) begin
            slope_gain <= slope_gain_next;
            phase_gain <= phase_gain_next;
        end
    end

    // ------------------------------------------------------------------------
    // Register file reads (stage 7)
    // ------------------------------------------------------------------------

    assign r0_address = {1'b0, number_q[7]};
    assign r1_address = {1'b1, number_q[7]};

    // ------------------------------------------------------------------------
    // Prediction (stages 7 and 8)
    // ------------------------------------------------------------------------

    logic        [31:0] phase;
    logic signed [31:0] slope;
    logic        [5:0]  subcarrier_low;
    logic signed [5:0]  subcarrier_high;
    logic signed [25:0] slope_low;
    logic        [31:0] product_low_next;
    logic signed [25:0] product_high_next;
    logic        [31:0] product_low;
    logic        [25:0] product_high;
    logic        [15:0] prediction;

    assign subcarrier_low  = index_q[7][5:0];
    assign subcarrier_high = index_q[7][11:6];
    assign slope_low       = slope[25:0];

    // Only the product modulo 2^32 matters, so the high part keeps 26 bits.
    assign product_low_next  = slope * 32'(subcarrier_low);
    assign product_high_next = slope_low * subcarrier_high;

    always_ff @(posedge clk) begin
        product_low  <= product_low_next;
        product_high <= product_high_next;
        prediction   <= 16'((phase + product_low + {product_high, 6'b000000} + 32'h0000_8000) >> 16);
    end

    // ------------------------------------------------------------------------
    // Residuals and register file writes (stage 9)
    // ------------------------------------------------------------------------

    logic signed [14:0] residual0;
    logic signed [14:0] residual1;
    logic signed [15:0] residual_sum_next;
    logic signed [11:0] subcarrier;
    logic signed [12:0] deviation_next;
    logic signed [15:0] residual_sum;
    logic signed [12:0] deviation;

    assign residual0         = 15'(angle0 - r0_data - prediction);
    assign residual1         = 15'(angle1 - r1_data - prediction);
    assign residual_sum_next = residual0 + residual1;
    assign subcarrier        = index_q[9];
    assign deviation_next    = subcarrier - pilot_mean;

    always_ff @(posedge clk) begin
        residual_sum <= residual_sum_next;
        deviation    <= deviation_next;
    end

    logic       write_enable;
    logic [5:0] write_number;

    always_ff @(posedge clk) begin
        if (rst) begin
            write_enable <= 1'b0;
        end else begin
            write_enable <= pilot_q[9] && reference_q[9];
        end
    end

    always_ff @(posedge clk) begin
        write_number <= number_q[9];
        w0_data      <= angle0;
        w1_data      <= angle1;
    end

    assign w0_enable  = write_enable;
    assign w1_enable  = write_enable;
    assign w0_address = {1'b0, write_number};
    assign w1_address = {1'b1, write_number};

    // ------------------------------------------------------------------------
    // Weighted residual, split multiply (stage 10)
    // ------------------------------------------------------------------------

    logic signed [8:0]  residual_low;
    logic signed [7:0]  residual_high;
    logic signed [20:0] partial_low;
    logic signed [19:0] partial_high;
    logic signed [15:0] residual_sum_late;

    assign residual_low  = {1'b0, residual_sum[7:0]};
    assign residual_high = residual_sum[15:8];

    always_ff @(posedge clk) begin
        partial_low       <= deviation * residual_low;
        partial_high      <= deviation * residual_high;
        residual_sum_late <= residual_sum;
    end

    // ------------------------------------------------------------------------
    // Sums Sr and Su (stage 11)
    // ------------------------------------------------------------------------

    logic signed [21:0] sum_residual;
    logic signed [33:0] sum_weighted;
    logic signed [21:0] sum_residual_base;
    logic signed [33:0] sum_weighted_base;

    assign sum_residual_base = open_q[11] ? 22'sd0 : sum_residual;
    assign sum_weighted_base = open_q[11] ? 34'sd0 : sum_weighted;

    always_ff @(posedge clk) begin
        if (pilot_q[11]) begin
            sum_residual <= sum_residual_base + 22'(residual_sum_late);
            sum_weighted <= sum_weighted_base + 34'(partial_low) + (34'(partial_high) <<< 8);
        end else if (open_q[11]) begin
            sum_residual <= 22'sd0;
            sum_weighted <= 34'sd0;
        end
    end

    // ------------------------------------------------------------------------
    // Fit products, split multiply (stages 12 and 13)
    // ------------------------------------------------------------------------

    // With at most 64 pilots a symbol |Su| stays below 2^33, which sets the
    // widths of the sums, parts and products.

    logic signed [8:0]  slope_gain_chunk0;
    logic signed [8:0]  slope_gain_chunk1;
    logic signed [4:0]  slope_gain_chunk2;
    logic signed [8:0]  phase_gain_chunk0;
    logic signed [8:0]  phase_gain_chunk1;
    logic signed [8:0]  phase_gain_chunk2;
    logic signed [7:0]  phase_gain_chunk3;
    logic signed [41:0] slope_part0;
    logic signed [41:0] slope_part1;
    logic signed [37:0] slope_part2;
    logic signed [41:0] phase_part0;
    logic signed [41:0] phase_part1;
    logic signed [41:0] phase_part2;
    logic signed [40:0] phase_part3;
    logic signed [53:0] slope_product;
    logic signed [64:0] phase_product;
    logic signed [21:0] fit_residual_q [13:15];

    assign slope_gain_chunk0 = {1'b0, slope_gain[7:0]};
    assign slope_gain_chunk1 = {1'b0, slope_gain[15:8]};
    assign slope_gain_chunk2 = {1'b0, slope_gain[19:16]};
    assign phase_gain_chunk0 = {1'b0, phase_gain[7:0]};
    assign phase_gain_chunk1 = {1'b0, phase_gain[15:8]};
    assign phase_gain_chunk2 = {1'b0, phase_gain[23:16]};
    assign phase_gain_chunk3 = phase_gain[31:24];

    always_ff @(posedge clk) begin
        slope_part0 <= sum_weighted * slope_gain_chunk0;
        slope_part1 <= sum_weighted * slope_gain_chunk1;
        slope_part2 <= sum_weighted * slope_gain_chunk2;
        phase_part0 <= sum_weighted * phase_gain_chunk0;
        phase_part1 <= sum_weighted * phase_gain_chunk1;
        phase_part2 <= sum_weighted * phase_gain_chunk2;
        phase_part3 <= sum_weighted * phase_gain_chunk3;

        slope_product <= 54'(slope_part0) + (54'(slope_part1) <<< 8) + (54'(slope_part2) <<< 16);
        phase_product <= 65'(phase_part0) + (65'(phase_part1) <<< 8) + (65'(phase_part2) <<< 16)
                       + (65'(phase_part3) <<< 24);

        fit_residual_q[13] <= sum_residual;
        fit_residual_q[14] <= fit_residual_q[13];
        fit_residual_q[15] <= fit_residual_q[14];
    end

    // ------------------------------------------------------------------------
    // Round (stage 14)
    // ------------------------------------------------------------------------

    logic signed [26:0] delta_slope;
    logic signed [37:0] rounded_phase;

    always_ff @(posedge clk) begin
        delta_slope   <= 27'((slope_product + (slope_product < 0 ? 54'sh3FFFFFF : 54'sh4000000)) >>> 27);
        rounded_phase <= 38'((phase_product + (phase_product < 0 ? 65'sh3FFFFFF : 65'sh4000000)) >>> 27);
    end

    // ------------------------------------------------------------------------
    // Estimate and update (stage 15)
    // ------------------------------------------------------------------------

    logic signed [39:0] delta_phase;
    logic signed [32:0] slope_sum;
    logic signed [31:0] phase_error;
    logic signed [31:0] slope_next;

    assign delta_phase = (40'(fit_residual_q[15]) <<< 9) - 40'(rounded_phase);
    assign slope_sum   = 33'(slope) + 33'(delta_slope);

    always_comb begin
        if (delta_phase > 40'sh00_7FFF_FFFF) begin
            phase_error = 32'sh7FFF_FFFF;
        end else if (delta_phase < -40'sh00_8000_0000) begin
            phase_error = 32'sh8000_0000;
        end else begin
            phase_error = 32'(delta_phase);
        end

        if (slope_sum > 33'sh0_7FFF_FFFF) begin
            slope_next = 32'sh7FFF_FFFF;
        end else if (slope_sum < -33'sh0_8000_0000) begin
            slope_next = 32'sh8000_0000;
        end else begin
            slope_next = 32'(slope_sum);
        end
    end

    // The estimate of a packet starts at zero when its reference symbol
    // reaches this stage, after any fit of the previous packet ahead of it.
    always_ff @(posedge clk) begin
        if (rst || open_reference_q[15]) begin
            phase <= 32'd0;
            slope <= 32'sd0;
        end else if (fit_q[15]) begin
            phase <= phase + 32'(delta_phase);
            slope <= slope_next;
        end
    end

    logic signed [26:0] slope_error;

    always_ff @(posedge clk) begin
        if (fit_q[15]) begin
            update_phase_error <= phase_error;
            slope_error        <= delta_slope;
        end
    end

    assign update_slope_error = 32'(slope_error);

    always_ff @(posedge clk) begin
        if (rst) begin
            estimate_valid <= 1'b0;
            update_valid   <= 1'b0;
        end else begin
            estimate_valid <= fit_q[15];
            update_valid   <= fit_q[15];
        end
    end

    assign estimate_phase = phase;
    assign estimate_slope = slope;

endmodule
