// ----------------------------------------------------------------------------
// ptu_smp_in.sv -- sample input, chain check and packet mark
// ----------------------------------------------------------------------------

module ptu_smp_in (
    input  logic        clk,
    input  logic        rst,

    input  logic [23:0] s_smp_tdata,
    input  logic        s_smp_tuser,
    input  logic        s_smp_tvalid,
    output logic        s_smp_tready,

    input  logic        sb_pkt_start,
    input  logic [23:0] sb_cfo,
    input  logic [11:0] sb_nsym,

    input  logic [7:0]  pair_released,
    input  logic        mark_pop,

    output logic        pair_valid,
    output logic [47:0] pair_data,

    output logic        mark_valid,
    output logic [7:0]  mark_pair,
    output logic [23:0] mark_cfo,
    output logic [11:0] mark_nsym,
    output logic        start_pending,

    output logic        status_sample_order
);

    // Pairs counted from the accepted-pair index to the released index may
    // sit in the history; two more can form from beats already accepted.
    localparam int HISTORY_DEPTH = 16;
    localparam int MARK_DEPTH    = 5;

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    logic        beat_valid;
    logic [23:0] beat_data;
    logic        beat_chain;

    always_ff @(posedge clk) begin
        if (rst) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= s_smp_tvalid & s_smp_tready;
        end
    end

    always_ff @(posedge clk) begin
        beat_data  <= s_smp_tdata;
        beat_chain <= s_smp_tuser;
    end

    // sideband register
    logic        pulse;
    logic [23:0] pulse_cfo;
    logic [11:0] pulse_nsym;

    always_ff @(posedge clk) begin
        if (rst) begin
            pulse <= 1'b0;
        end else begin
            pulse <= sb_pkt_start;
        end
    end

    always_ff @(posedge clk) begin
        if (sb_pkt_start) begin
            pulse_cfo  <= sb_cfo;
            pulse_nsym <= sb_nsym;
        end
    end

    // ------------------------------------------------------------------------
    // Chain check
    // ------------------------------------------------------------------------

    logic expected_chain;
    logic beat_used;
    logic beat_dropped;

    assign beat_used    = beat_valid & (beat_chain == expected_chain);
    assign beat_dropped = beat_valid & (beat_chain != expected_chain);

    always_ff @(posedge clk) begin
        if (rst) begin
            expected_chain      <= 1'b0;
            status_sample_order <= 1'b0;
        end else begin
            status_sample_order <= beat_dropped;
            if (beat_used) begin
                expected_chain <= ~expected_chain;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Packet mark
    // ------------------------------------------------------------------------

    // A pulse waits here until the next used chain-0 beat; a later pulse
    // replaces its words.
    logic        pending;
    logic [23:0] pending_cfo;
    logic [11:0] pending_nsym;
    logic        armed;
    logic [23:0] armed_cfo;
    logic [11:0] armed_nsym;
    logic        take_mark;

    assign armed      = pending | pulse;
    assign armed_cfo  = pulse ? pulse_cfo : pending_cfo;
    assign armed_nsym = pulse ? pulse_nsym : pending_nsym;
    assign take_mark  = beat_used & ~beat_chain & armed;

    always_ff @(posedge clk) begin
        if (rst) begin
            pending <= 1'b0;
        end else begin
            pending <= armed & ~take_mark;
        end
    end

    always_ff @(posedge clk) begin
        if (pulse) begin
            pending_cfo  <= pulse_cfo;
            pending_nsym <= pulse_nsym;
        end
    end

    // ------------------------------------------------------------------------
    // Pair assembly
    // ------------------------------------------------------------------------

    logic [23:0] first_sample;
    logic [7:0]  pair_count;

    always_ff @(posedge clk) begin
        if (beat_used & ~beat_chain) begin
            first_sample <= beat_data;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            pair_valid <= 1'b0;
            pair_count <= 8'd0;
        end else begin
            pair_valid <= beat_used & beat_chain;
            if (beat_used & beat_chain) begin
                pair_count <= pair_count + 8'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (beat_used & beat_chain) begin
            pair_data <= {beat_data, first_sample};
        end
    end

    // ------------------------------------------------------------------------
    // Mark queue
    // ------------------------------------------------------------------------

    // Marks wait here until the resampler reaches their pair. Intake stops
    // at four waiting marks, and by then the oldest mark's pair and the two
    // after it have been accepted, so the resampler can always take it.
    logic [43:0] mark_entry [MARK_DEPTH];
    logic [2:0]  mark_write;
    logic [2:0]  mark_read;
    logic [2:0]  mark_count;

    always_ff @(posedge clk) begin
        if (rst) begin
            mark_write <= 3'd0;
            mark_read  <= 3'd0;
            mark_count <= 3'd0;
        end else begin
            if (take_mark) begin
                mark_write <= (mark_write == 3'(MARK_DEPTH - 1)) ? 3'd0 : mark_write + 3'd1;
            end
            if (mark_pop) begin
                mark_read <= (mark_read == 3'(MARK_DEPTH - 1)) ? 3'd0 : mark_read + 3'd1;
            end
            mark_count <= mark_count + 3'(take_mark) - 3'(mark_pop);
        end
    end

    always_ff @(posedge clk) begin
        if (take_mark) begin
            mark_entry[mark_write] <= {armed_nsym, armed_cfo, pair_count};
        end
    end

    // head of the queue, read by slot so that no index passes the end
    logic [43:0] mark_head;

    always_comb begin
        mark_head = mark_entry[0];
        for (int slot = 1; slot < MARK_DEPTH; slot++) begin
            if (mark_read == 3'(slot)) begin
                mark_head = mark_entry[slot];
            end
        end
    end

    assign mark_valid    = mark_count != 3'd0;
    assign mark_pair     = mark_head[7:0];
    assign mark_cfo      = mark_head[31:8];
    assign mark_nsym     = mark_head[43:32];
    assign start_pending = armed | mark_valid;

    // ------------------------------------------------------------------------
    // Ready
    // ------------------------------------------------------------------------

    logic [7:0] occupancy;
    logic       ready;

    assign occupancy = pair_count - pair_released;

    always_ff @(posedge clk) begin
        if (rst) begin
            ready <= 1'b0;
        end else begin
            ready <= (occupancy <= 8'(HISTORY_DEPTH - 2)) & (mark_count <= 3'd3);
        end
    end

    // closed from the first cycle of rst to the first cycle after it
    assign s_smp_tready = ready & ~rst;

endmodule
