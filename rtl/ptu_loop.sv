// ----------------------------------------------------------------------------
// ptu_loop.sv -- CFO and SFO loops, update queue and hold
// ----------------------------------------------------------------------------

module ptu_loop (
    input  logic        clk,
    input  logic        rst,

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

    input  logic        mark_valid,
    input  logic [23:0] mark_cfo,
    input  logic [11:0] mark_nsym,
    input  logic        start_pending,

    input  logic        issue,
    input  logic        issue_start,

    output logic        preset_ready,
    output logic        loop_ready,
    output logic [31:0] next_word,
    output logic [31:0] next_step,

    output logic        status_late_estimate,
    output logic [31:0] nco_word,
    output logic [31:0] farrow_step
);

    localparam logic [31:0] STEP_NOMINAL = 32'h6000_0000;
    localparam logic [23:0] STEP_LIMIT   = 24'd64425;
    localparam int          QUEUE_DEPTH  = 8;

    function automatic logic signed [33:0] clamp(input logic signed [33:0] value,
                                                 input logic [23:0] limit);
        logic signed [33:0] high;
        high = $signed({10'd0, limit});
        if (value > high) begin
            clamp = high;
        end else if (value < -high) begin
            clamp = -high;
        end else begin
            clamp = value;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Packet state and parameters
    // ------------------------------------------------------------------------

    logic [3:0]  packet_count;
    logic        in_packet;
    logic        frozen;
    logic [12:0] symbol_last;
    logic [15:0] cfo_kp;
    logic [15:0] cfo_ki;
    logic [15:0] sfo_kp;
    logic [15:0] sfo_ki;
    logic [23:0] nco_limit;
    logic [11:0] nsym;
    logic        freeze;

    logic signed [24:0] head_word;
    logic signed [16:0] head_offset;
    logic signed [24:0] word_preset;
    logic signed [16:0] offset_preset;

    always_ff @(posedge clk) begin
        if (rst) begin
            packet_count <= 4'd0;
            in_packet    <= 1'b0;
            frozen       <= 1'b0;
        end else if (issue_start) begin
            packet_count <= packet_count + 4'd1;
            in_packet    <= 1'b1;
            frozen       <= 1'b0;
        end else if (freeze | (abort_valid & in_packet & (abort_packet == packet_count))) begin
            frozen <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (issue_start) begin
            symbol_last   <= cfg_symbol_length - 13'd1;
            cfo_kp        <= cfg_cfo_kp;
            cfo_ki        <= cfg_cfo_ki;
            sfo_kp        <= cfg_sfo_kp;
            sfo_ki        <= cfg_sfo_ki;
            nco_limit     <= cfg_nco_limit;
            nsym          <= mark_nsym;
            word_preset   <= head_word;
            offset_preset <= head_offset;
        end
    end

    // ------------------------------------------------------------------------
    // Update intake
    // ------------------------------------------------------------------------

    // Updates of symbols past sb_nsym - 1, of a frozen packet or of another
    // packet are dropped here. Updates come one per tracked symbol, thousands
    // of cycles apart, so a single register holds one until the arithmetic
    // is free.
    logic        update_match;
    logic        update_taken;
    logic [11:0] arrivals;
    logic        raw_valid;
    logic [31:0] raw_phase;
    logic [31:0] raw_slope;
    logic        job_active;
    logic        job_preset;
    logic        job_start_update;

    assign update_match = update_valid & in_packet & ~issue_start & (update_packet == packet_count)
                        & ~frozen & ~freeze;
    assign update_taken = update_match & ((nsym == 12'd0) | (arrivals < nsym));

    always_ff @(posedge clk) begin
        if (rst) begin
            arrivals  <= 12'd1;
            raw_valid <= 1'b0;
        end else if (issue_start) begin
            arrivals  <= 12'd1;
            raw_valid <= 1'b0;
        end else begin
            if (update_match & (arrivals != 12'hFFF)) begin
                arrivals <= arrivals + 12'd1;
            end
            if (update_taken) begin
                raw_valid <= 1'b1;
            end else if (job_start_update) begin
                raw_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (update_taken) begin
            raw_phase <= update_phase_error;
            raw_slope <= update_slope_error;
        end
    end

    // ------------------------------------------------------------------------
    // Loop arithmetic
    // ------------------------------------------------------------------------

    // One multiplier serves the preset of the waiting packet start and the
    // four products of each update, one job at a time. Products are rounded
    // four cycles after their operands are loaded.
    logic [3:0]  job_step;
    logic        job_start_preset;
    logic        job_done;

    assign job_start_preset = ~job_active & mark_valid & ~preset_ready & ~issue_start;
    assign job_start_update = ~job_active & ~job_start_preset & raw_valid & ~issue_start;
    assign job_done         = job_active & (job_preset ? job_step == 4'd4 : job_step == 4'd8);

    always_ff @(posedge clk) begin
        if (rst) begin
            job_active <= 1'b0;
            job_step   <= 4'd0;
        end else if (job_start_preset | job_start_update) begin
            job_active <= 1'b1;
            job_step   <= 4'd1;
        end else if (job_done | (issue_start & ~job_preset)) begin
            job_active <= 1'b0;
        end else if (job_active) begin
            job_step <= job_step + 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            job_preset <= 1'b0;
        end else if (job_start_preset | job_start_update) begin
            job_preset <= job_start_preset;
        end
    end

    // operands
    logic signed [31:0] operand_a;
    logic signed [16:0] operand_b;
    logic               operand_short;

    always_ff @(posedge clk) begin
        if (job_start_preset) begin
            operand_a    <= 32'(signed'(mark_cfo));
            operand_b    <= $signed({1'b0, cfg_sfo_ratio});
            operand_short <= 1'b1;
        end else if (job_start_update) begin
            operand_a    <= raw_phase;
            operand_b    <= 17'(signed'(cfo_ki));
            operand_short <= 1'b0;
        end else if (job_active & ~job_preset) begin
            case (job_step)
                4'd1: begin
                    operand_b <= 17'(signed'(cfo_kp));
                end
                4'd2: begin
                    operand_a     <= raw_slope;
                    operand_b     <= 17'(signed'(sfo_ki));
                    operand_short <= 1'b1;
                end
                4'd3: begin
                    operand_b <= 17'(signed'(sfo_kp));
                end
                default: begin
                end
            endcase
        end
    end

    // partial products, operand b split at bit 8
    logic signed [40:0] part_low;
    logic signed [40:0] part_high;
    logic               part_short;

    always_ff @(posedge clk) begin
        part_low  <= operand_a * $signed({1'b0, operand_b[7:0]});
        part_high <= operand_a * $signed(operand_b[16:8]);
        part_short <= operand_short;
    end

    // product
    logic signed [48:0] product;
    logic               product_short;

    always_ff @(posedge clk) begin
        product      <= (49'(part_high) <<< 8) + 49'(part_low);
        product_short <= part_short;
    end

    // rnd(product, 16) for the preset and the SFO terms, rnd(product, 24) for the CFO terms
    logic signed [33:0] rounded_16;
    logic signed [33:0] rounded_24;
    logic signed [33:0] rounded;

    assign rounded_16   = 34'((product + (product < 0 ? 49'sd32767 : 49'sd32768)) >>> 16);
    assign rounded_24 = 34'((product + (product < 0 ? 49'sd8388607 : 49'sd8388608)) >>> 24);

    always_ff @(posedge clk) begin
        rounded <= product_short ? rounded_16 : rounded_24;
    end

    // integrators and new values
    logic signed [24:0] cfo_integral;
    logic signed [16:0] sfo_integral;
    logic signed [24:0] new_word;
    logic signed [16:0] new_offset;
    logic signed [33:0] negated;

    always_ff @(posedge clk) begin
        if (rst | issue_start) begin
            cfo_integral <= 25'sd0;
            sfo_integral <= 17'sd0;
        end else if (job_active & ~job_preset) begin
            if (job_step == 4'd4) begin
                cfo_integral <= 25'(clamp(34'(cfo_integral) + rounded, nco_limit));
            end
            if (job_step == 4'd6) begin
                sfo_integral <= 17'(clamp(34'(sfo_integral) + rounded, STEP_LIMIT));
            end
        end
    end

    always_ff @(posedge clk) begin
        if (job_active & ~job_preset & (job_step == 4'd5)) begin
            new_word <= 25'(clamp(34'(word_preset) + 34'(cfo_integral) + rounded, nco_limit));
        end
        if (job_active & ~job_preset & (job_step == 4'd7)) begin
            new_offset <= 17'(clamp(34'(offset_preset) + 34'(sfo_integral) + rounded, STEP_LIMIT));
        end
    end

    // preset of the waiting packet start
    assign negated = -rounded;

    always_ff @(posedge clk) begin
        if (rst | issue_start) begin
            preset_ready <= 1'b0;
        end else if (job_active & job_preset & (job_step == 4'd4)) begin
            preset_ready <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (job_active & job_preset & (job_step == 4'd4)) begin
            head_word   <= 25'(clamp(34'(signed'(mark_cfo)), cfg_nco_limit));
            head_offset <= 17'(clamp(negated, STEP_LIMIT));
        end
    end

    // ------------------------------------------------------------------------
    // Update queue
    // ------------------------------------------------------------------------

    logic [41:0] queue [QUEUE_DEPTH];
    logic [2:0]  queue_write;
    logic [2:0]  queue_read;
    logic [3:0]  queue_count;
    logic        queue_push;
    logic        queue_pop;

    // A push into a full queue is dropped; with UPDATE_DELAY at most 7 no
    // more than eight updates are ever waiting.
    assign queue_push = job_active & ~job_preset & (job_step == 4'd8) & ~issue_start
                      & (queue_count != 4'(QUEUE_DEPTH));

    always_ff @(posedge clk) begin
        if (rst | issue_start) begin
            queue_write <= 3'd0;
            queue_read  <= 3'd0;
            queue_count <= 4'd0;
        end else begin
            if (queue_push) begin
                queue_write <= queue_write + 3'd1;
            end
            if (queue_pop) begin
                queue_read <= queue_read + 3'd1;
            end
            queue_count <= queue_count + 4'(queue_push) - 4'(queue_pop);
        end
    end

    always_ff @(posedge clk) begin
        if (queue_push) begin
            queue[queue_write] <= {new_word, new_offset};
        end
    end

    // ------------------------------------------------------------------------
    // Schedule of the next output
    // ------------------------------------------------------------------------

    // The next output is the point of update n when it opens symbol n + D of
    // the packet: output_index is its place in its symbol and symbol_gap
    // counts the symbols still to go.
    logic [12:0] output_index;
    logic [3:0]  symbol_gap;
    logic [11:0] applied;
    logic        check;
    logic        settle;
    logic        waiting;

    logic        at_point;
    logic        update_busy;
    logic        skip_wait;
    logic [3:0]  gap_after;
    logic [12:0] index_from;
    logic [3:0]  gap_from;
    logic [12:0] last_from;

    assign at_point    = in_packet & (output_index == 13'd0) & (symbol_gap == 4'd0);
    assign update_busy = raw_valid | (job_active & ~job_preset);
    assign skip_wait   = frozen | start_pending | ((nsym != 12'd0) & (applied >= nsym));
    assign queue_pop   = check & at_point & (queue_count != 4'd0);

    // A point passed without its update freezes the loop, so that a late
    // arrival is never taken for the next symbol's update.
    assign freeze = check & at_point & (queue_count == 4'd0) & ~update_busy & skip_wait;

    // output 0 of a packet counts as the first output of symbol 0
    assign index_from = issue_start ? 13'd0 : output_index;
    assign gap_from   = issue_start ? 4'(cfg_update_delay) + 4'd1 : symbol_gap;
    assign last_from  = issue_start ? cfg_symbol_length - 13'd1 : symbol_last;
    assign gap_after  = (~issue_start & at_point) ? 4'd1 : gap_from;

    always_ff @(posedge clk) begin
        if (rst) begin
            output_index <= 13'd0;
            symbol_gap   <= 4'd0;
        end else if (issue) begin
            if (index_from == last_from) begin
                output_index <= 13'd0;
                symbol_gap   <= gap_after - 4'd1;
            end else begin
                output_index <= index_from + 13'd1;
                symbol_gap   <= gap_after;
            end
        end
    end

    // resolve the next output, then report ready one cycle after any change
    always_ff @(posedge clk) begin
        if (rst) begin
            check                <= 1'b1;
            settle               <= 1'b0;
            loop_ready           <= 1'b0;
            waiting              <= 1'b0;
            status_late_estimate <= 1'b0;
            applied              <= 12'd1;
        end else begin
            status_late_estimate <= 1'b0;
            settle               <= 1'b0;
            if (issue) begin
                check      <= 1'b1;
                loop_ready <= 1'b0;
                waiting    <= 1'b0;
                if (issue_start) begin
                    applied <= 12'd1;
                end
            end else if (settle) begin
                loop_ready <= 1'b1;
            end else if (check) begin
                if (~at_point) begin
                    check      <= 1'b0;
                    loop_ready <= 1'b1;
                end else if (queue_count != 4'd0) begin
                    check   <= 1'b0;
                    settle  <= 1'b1;
                    waiting <= 1'b0;
                    if (applied != 12'hFFF) begin
                        applied <= applied + 12'd1;
                    end
                end else if (update_busy) begin
                    check <= 1'b1;
                end else if (skip_wait) begin
                    check      <= 1'b0;
                    loop_ready <= 1'b1;
                    waiting    <= 1'b0;
                    if (applied != 12'hFFF) begin
                        applied <= applied + 12'd1;
                    end
                end else begin
                    waiting              <= 1'b1;
                    status_late_estimate <= ~waiting;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Values in force
    // ------------------------------------------------------------------------

    logic [41:0] queue_head;

    assign queue_head = queue[queue_read];

    always_ff @(posedge clk) begin
        if (rst) begin
            next_word   <= 32'd0;
            next_step   <= STEP_NOMINAL;
            nco_word    <= 32'd0;
            farrow_step <= STEP_NOMINAL;
        end else begin
            if (issue) begin
                nco_word    <= next_word;
                farrow_step <= next_step;
            end
            if (issue_start) begin
                next_word <= 32'(head_word);
                next_step <= STEP_NOMINAL + 32'(head_offset);
            end else if (queue_pop) begin
                next_word <= 32'(signed'(queue_head[41:17]));
                next_step <= STEP_NOMINAL + 32'(signed'(queue_head[16:0]));
            end
        end
    end

endmodule
