// ----------------------------------------------------------------------------
// ptu_tone_buf.sv -- tone input, SRAM banks, drain and tone lanes
// ----------------------------------------------------------------------------

module ptu_tone_buf #(
    parameter int TONE_LANES = 2
) (
    input  logic                       clk,
    input  logic                       rst,
    input  logic                       scan_en,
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
    input  logic                       estimate_valid,
    input  logic [31:0]                estimate_phase,
    input  logic [31:0]                estimate_slope,
    output logic                       pilot_valid,
    output logic [5:0]                 pilot_number,
    output logic [11:0]                pilot_index,
    output logic [75:0]                pilot_data,
    output logic                       pilot_reference,
    output logic                       symbol_open,
    output logic                       symbol_reference,
    output logic                       fit_request,
    output logic                       symbol_abort,
    output logic [3:0]                 tone_packet,
    output logic                       tracking_abort,
    output logic [3:0]                 abort_packet,
    output logic                       status_tone_order
);

    localparam int ENTRIES = 8192;
    localparam int PILOTS  = 64;

    // Entries leave the drain into the lanes at stage 0, are read from the
    // SRAMs at stage 7, reach the lane's data register at stage 10, meet sine
    // and cosine at stage 11 and leave the lanes at stage 14.
    localparam int READ_STAGE   = 7;
    localparam int SELECT_STAGE = 10;
    localparam int RESULT_STAGE = 14;

    // ========================================================================
    // Tone input and order check
    // ========================================================================

    logic        accepted;
    logic [11:0] beat_index;
    logic        beat_pilot;
    logic        beat_start;

    assign accepted   = s_tone_tvalid & s_tone_tready;
    assign beat_index = s_tone_tuser[11:0];
    assign beat_pilot = s_tone_tuser[12];
    assign beat_start = s_tone_tuser[13];

    // sequence state
    logic        in_symbol;
    logic        synced;
    logic [11:0] expected_index;
    logic        expected_last;
    logic        tracking;
    logic        kind_reference;
    logic        kind_tracked;
    logic [6:0]  pilot_count;

    // precomputed state terms
    logic [11:0] expected_following;
    logic        following_last;
    logic [6:0]  pilot_following;
    logic        pilot_room;
    logic        pilot_final;
    logic        fitted;

    assign expected_following = expected_index + 12'd1;
    assign following_last     = (expected_index == 12'hFFE);
    assign pilot_following    = pilot_count + 7'd1;
    assign pilot_room         = (pilot_count < 7'(PILOTS));
    assign pilot_final        = (pilot_count == 7'(PILOTS - 1));
    assign fitted             = (pilot_count == 7'(PILOTS));

    // beat classification
    logic in_order;
    logic opens;
    logic opener_error;
    logic continues;
    logic closes;
    logic order_error;
    logic error_end;
    logic stored;

    assign in_order     = (beat_index == expected_index) & (s_tone_tlast == expected_last);
    assign opens        = accepted & (beat_index == 12'd0);
    assign opener_error = in_symbol | (synced & s_tone_tlast);
    assign continues    = accepted & in_symbol & in_order;
    assign closes       = continues & s_tone_tlast;
    assign order_error  = accepted & (in_symbol | synced) & ~in_order;
    assign error_end    = order_error & in_symbol;
    assign stored       = opens | continues;

    // kind and pilot count
    logic reference_now;
    logic tracked_now;
    logic pilot_now;

    assign reference_now = opens ? beat_start : kind_reference;
    assign tracked_now   = opens ? (~beat_start & tracking & ~opener_error) : kind_tracked;
    assign pilot_now     = beat_pilot & (opens | (continues & pilot_room));

    always_ff @(posedge clk) begin
        if (rst) begin
            in_symbol      <= 1'b0;
            synced         <= 1'b0;
            expected_index <= 12'd0;
            expected_last  <= 1'b0;
            tracking       <= 1'b0;
            kind_reference <= 1'b0;
            kind_tracked   <= 1'b0;
            pilot_count    <= 7'd0;
        end else begin
            if (opens) begin
                in_symbol      <= 1'b1;
                expected_index <= 12'd1;
                expected_last  <= 1'b0;
            end else if (continues & ~s_tone_tlast) begin
                expected_index <= expected_following;
                expected_last  <= following_last;
            end else if (closes | error_end) begin
                in_symbol      <= 1'b0;
                expected_index <= 12'd0;
                expected_last  <= 1'b0;
            end

            if (closes) begin
                synced <= 1'b1;
            end else if (order_error) begin
                synced <= 1'b0;
            end

            if (opens & beat_start) begin
                tracking <= 1'b1;
            end else if (order_error) begin
                tracking <= 1'b0;
            end

            if (opens) begin
                kind_reference <= beat_start;
                kind_tracked   <= tracked_now;
                pilot_count    <= 7'(beat_pilot);
            end else if (continues & beat_pilot & pilot_room) begin
                pilot_count <= pilot_following;
            end
        end
    end

    // estimator signals
    logic tracking_stop;

    always_ff @(posedge clk) begin
        if (rst) begin
            pilot_valid       <= 1'b0;
            symbol_open       <= 1'b0;
            symbol_reference  <= 1'b0;
            fit_request       <= 1'b0;
            symbol_abort      <= 1'b0;
            tracking_stop     <= 1'b0;
            status_tone_order <= 1'b0;
        end else begin
            pilot_valid       <= pilot_now & (reference_now | tracked_now);
            symbol_open       <= opens & (beat_start | tracked_now);
            symbol_reference  <= opens & beat_start;
            fit_request       <= continues & kind_tracked
                                 & ((beat_pilot & pilot_final) | (s_tone_tlast & ~fitted));
            symbol_abort      <= error_end & (kind_reference | kind_tracked);
            tracking_stop     <= order_error & tracking;
            status_tone_order <= order_error;
        end
    end

    // input register
    logic stage_store;
    logic stage_open;
    logic stage_start;
    logic stage_tracked;
    logic stage_close;
    logic stage_error_end;

    always_ff @(posedge clk) begin
        if (rst) begin
            stage_store     <= 1'b0;
            stage_open      <= 1'b0;
            stage_close     <= 1'b0;
            stage_error_end <= 1'b0;
        end else begin
            stage_store     <= stored;
            stage_open      <= opens;
            stage_close     <= closes;
            stage_error_end <= error_end;
        end
    end

    always_ff @(posedge clk) begin
        if (accepted) begin
            pilot_index     <= beat_index;
            pilot_data      <= s_tone_tdata;
            pilot_number    <= opens ? 6'd0 : pilot_count[5:0];
            pilot_reference <= reference_now;
            stage_start     <= beat_start;
            stage_tracked   <= tracked_now;
        end
    end

    // Each bank's queues load the beat from a copy of their own, taken in
    // every cycle, so that neither a shared driver nor the port's accept has
    // to cross the die. The copies are read only with stage_store, in the
    // cycle after the beat was accepted.
    logic [75:0] bank_data  [2];
    logic [1:0]  bank_pilot;
    logic [1:0]  bank_parity;

    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 2; bank++) begin
            bank_data[bank]   <= s_tone_tdata;
            bank_pilot[bank]  <= beat_pilot;
            bank_parity[bank] <= beat_index[0];
        end
    end

    // packet count
    always_ff @(posedge clk) begin
        if (rst) begin
            tone_packet <= 4'd0;
        end else if (stage_open & stage_start) begin
            tone_packet <= tone_packet + 4'd1;
        end
    end

    // ========================================================================
    // Banks
    // ========================================================================

    logic        current_bank;
    logic        fill_bank;
    logic [1:0]  bank_busy;
    logic [1:0]  bank_closed;
    logic [1:0]  bank_tracked;
    logic [1:0]  bank_started;
    logic [12:0] bank_received [2];

    // drain state
    logic        drain_bank;
    logic        issue;
    logic        start_drain;
    logic        final_beat;

    // events of the stored beat
    logic discard;
    logic new_bank;
    logic store_bank;

    // A tracked symbol whose fit was requested before the order error keeps
    // its bank and drains with its estimate, even if its drain has not started.
    logic        fit_pending;
    logic        fit_bank;
    logic [1:0]  estimate_ready;
    logic        current_fitted;

    assign current_fitted = estimate_ready[current_bank] | (fit_pending & (fit_bank == current_bank));
    assign discard        = stage_error_end & ~bank_started[current_bank] & ~current_fitted;
    assign new_bank       = discard ? current_bank : fill_bank;
    assign store_bank     = stage_open ? new_bank : current_bank;

    always_ff @(posedge clk) begin
        if (rst) begin
            current_bank <= 1'b0;
            fill_bank    <= 1'b0;
            bank_busy    <= 2'b00;
            bank_closed  <= 2'b00;
            bank_tracked <= 2'b00;
            bank_started <= 2'b00;
        end else begin
            if (stage_close | (stage_error_end & ~discard)) begin
                bank_closed[current_bank] <= 1'b1;
            end

            if (discard) begin
                bank_busy[current_bank] <= 1'b0;
                fill_bank               <= current_bank;
            end

            if (issue & final_beat) begin
                bank_busy[drain_bank] <= 1'b0;
            end

            if (start_drain) begin
                bank_started[drain_bank] <= 1'b1;
            end

            if (stage_open) begin
                current_bank           <= new_bank;
                fill_bank              <= ~new_bank;
                bank_busy[new_bank]    <= 1'b1;
                bank_closed[new_bank]  <= 1'b0;
                bank_tracked[new_bank] <= stage_tracked;
                bank_started[new_bank] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 2; bank++) begin
            if (rst) begin
                bank_received[bank] <= 13'd0;
            end else if (stage_open & (new_bank == 1'(bank))) begin
                bank_received[bank] <= 13'd1;
            end else if (stage_store & (store_bank == 1'(bank))) begin
                bank_received[bank] <= bank_received[bank] + 13'd1;
            end
        end
    end

    // estimates
    // Each bank keeps the estimate of its own symbol, so that a drain that
    // waits cannot take the next symbol's estimate. Reference and uncorrected
    // symbols keep (0, 0).
    logic [31:0] bank_phase [2];
    logic [31:0] bank_slope [2];
    logic        estimate_taken;

    assign estimate_taken = estimate_valid & fit_pending;

    always_ff @(posedge clk) begin
        if (rst) begin
            fit_pending    <= 1'b0;
            fit_bank       <= 1'b0;
            estimate_ready <= 2'b00;
        end else begin
            if (fit_request) begin
                fit_pending <= 1'b1;
                fit_bank    <= current_bank;
            end else if (estimate_taken) begin
                fit_pending <= 1'b0;
            end

            if (estimate_taken) begin
                estimate_ready[fit_bank] <= 1'b1;
            end

            if (stage_open) begin
                estimate_ready[new_bank] <= 1'b0;
            end
        end
    end

    // An order error while a fit is pending holds the loop's abort until that
    // estimate is out, so that the loop still takes the fitted symbol's update.
    logic abort_held;

    always_ff @(posedge clk) begin
        if (rst) begin
            abort_held     <= 1'b0;
            tracking_abort <= 1'b0;
        end else begin
            abort_held     <= (abort_held | (tracking_stop & fit_pending)) & ~estimate_valid;
            tracking_abort <= (abort_held | tracking_stop) & (~fit_pending | estimate_valid);
        end
    end

    always_ff @(posedge clk) begin
        if (tracking_stop) begin
            abort_packet <= tone_packet;
        end
    end

    logic [31:0] bank_phase_next [2];
    logic [31:0] bank_slope_next [2];

    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            if (stage_open & (new_bank == 1'(bank))) begin
                bank_phase_next[bank] = 32'd0;
                bank_slope_next[bank] = 32'd0;
            end else if (estimate_taken & (fit_bank == 1'(bank))) begin
                bank_phase_next[bank] = estimate_phase;
                bank_slope_next[bank] = estimate_slope;
            end else begin
                bank_phase_next[bank] = bank_phase[bank];
                bank_slope_next[bank] = bank_slope[bank];
            end
        end
    end

    always_ff @(posedge clk) begin
        bank_phase <= bank_phase_next;
        bank_slope <= bank_slope_next;
    end

    // drain estimate
    // It is loaded from the banks' next values, so that a drain can start in
    // the cycle after estimate_valid.
    logic [31:0] drain_phase;
    logic [31:0] drain_slope;

    always_ff @(posedge clk) begin
        if (issue & final_beat) begin
            drain_phase <= bank_phase_next[~drain_bank];
            drain_slope <= bank_slope_next[~drain_bank];
        end else begin
            drain_phase <= bank_phase_next[drain_bank];
            drain_slope <= bank_slope_next[drain_bank];
        end
    end

    // ========================================================================
    // Write queues and SRAMs
    // ========================================================================

    // SRAM s holds bank s[2], chain s[1] and parity s[0]
    logic [7:0]  sram_read;
    logic [10:0] sram_read_address [8];
    logic [7:0]  sram_enable;
    logic [7:0]  sram_write;
    logic [10:0] sram_address [8];
    logic [38:0] sram_write_data [8];
    logic [38:0] sram_read_data [8];

    // queue restarts
    logic [1:0]  bank_restart;

    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            bank_restart[bank] = (stage_open & (new_bank == 1'(bank))) | (discard & (current_bank == 1'(bank)));
        end
    end

    logic [7:0]  queue_pending;
    logic [7:0]  queue_full_next;
    logic [38:0] queue_head [8];
    logic [10:0] queue_address [8];
    logic [11:0] queue_written [8];

    for (genvar sram = 0; sram < 8; sram++) begin : g_queue
        localparam logic SRAM_BANK    = 1'(sram >> 2);
        localparam logic SRAM_PARITY  = 1'(sram);
        localparam int   CHAIN_OFFSET = 38 * ((sram >> 1) % 2);

        logic        restart;
        logic        push;
        logic [38:0] push_data;
        logic        pop;

        assign restart   = bank_restart[SRAM_BANK];
        assign push      = stage_store & (store_bank == SRAM_BANK) & (bank_parity[SRAM_BANK] == SRAM_PARITY);
        assign push_data = {bank_pilot[SRAM_BANK], bank_data[SRAM_BANK][CHAIN_OFFSET +: 38]};
        assign pop       = queue_pending[sram] & ~sram_read[sram];

        ptu_tone_queue u_queue (
            .clk          (clk),
            .rst          (rst),
            .restart      (restart),
            .push         (push),
            .push_data    (push_data),
            .pop          (pop),
            .pending      (queue_pending[sram]),
            .full_next    (queue_full_next[sram]),
            .head_data    (queue_head[sram]),
            .head_address (queue_address[sram]),
            .written      (queue_written[sram])
        );

        // reads go before writes
        assign sram_enable[sram]     = sram_read[sram] | queue_pending[sram];
        assign sram_write[sram]      = ~sram_read[sram];
        assign sram_address[sram]    = sram_read[sram] ? sram_read_address[sram] : queue_address[sram];
        assign sram_write_data[sram] = queue_head[sram];
    end

    ptu_sram_2048x39 u_sram_b0_c0_p0 (
        .clk          (clk),
        .rst          (rst),
        .enable       (sram_enable[0]),
        .write_enable (sram_write[0]),
        .address      (sram_address[0]),
        .write_data   (sram_write_data[0]),
        .read_data    (sram_read_data[0])
    );

    ptu_sram_2048x39 u_sram_b0_c0_p1 (
        .clk          (clk),
        .rst          (rst),
        .enable       (sram_enable[1]),
        .write_enable (sram_write[1]),
        .address      (sram_address[1]),
        .write_data   (sram_write_data[1]),
        .read_data    (sram_read_data[1])
    );

    ptu_sram_2048x39 u_sram_b0_c1_p0 (
        .clk          (clk),
        .rst          (rst),
        .enable       (sram_enable[2]),
        .write_enable (sram_write[2]),
        .address      (sram_address[2]),
        .write_data   (sram_write_data[2]),
        .read_data    (sram_read_data[2])
    );

    ptu_sram_2048x39 u_sram_b0_c1_p1 (
        .clk          (clk),
        .rst          (rst),
        .enable       (sram_enable[3]),
        .write_enable (sram_write[3]),
        .address      (sram_address[3]),
        .write_data   (sram_write_data[3]),
        .read_data    (sram_read_data[3])
    );

    ptu_sram_2048x39 u_sram_b1_c0_p0 (
        .clk          (clk),
        .rst          (rst),
        .enable       (sram_enable[4]),
        .write_enable (sram_write[4]),
        .address      (sram_address[4]),
        .write_data   (sram_write_data[4]),
        .read_data    (sram_read_data[4])
    );

    ptu_sram_2048x39 u_sram_b1_c0_p1 (
        .clk          (clk),
        .rst          (rst),
        .enable       (sram_enable[5]),
        .write_enable (sram_write[5]),
        .address      (sram_address[5]),
        .write_data   (sram_write_data[5]),
        .read_data    (sram_read_data[5])
    );

    ptu_sram_2048x39 u_sram_b1_c1_p0 (
        .clk          (clk),
        .rst          (rst),
        .enable       (sram_enable[6]),
        .write_enable (sram_write[6]),
        .address      (sram_address[6]),
        .write_data   (sram_write_data[6]),
        .read_data    (sram_read_data[6])
    );

    ptu_sram_2048x39 u_sram_b1_c1_p1 (
        .clk          (clk),
        .rst          (rst),
        .enable       (sram_enable[7]),
        .write_enable (sram_write[7]),
        .address      (sram_address[7]),
        .write_data   (sram_write_data[7]),
        .read_data    (sram_read_data[7])
    );

    // written tones
    // Tone k counts as written once both chains' words of its parity are in
    // their SRAMs. The frontier is the count of tones written from index 0 on.
    // The smaller count of each parity is registered before the compare, so
    // that the wires from the queues and the compare take a cycle each and
    // the frontier trails the queues by two cycles. A restart clears both
    // steps, or the old symbol's counts would pass through them.
    logic [11:0] parity_written [2][2];
    logic [12:0] frontier [2];
    logic [12:0] frontier_next [2];

    function automatic logic [11:0] smaller(input logic [11:0] left, input logic [11:0] right);
        smaller = (left < right) ? left : right;
    endfunction

    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 2; bank++) begin
            for (int parity = 0; parity < 2; parity++) begin
                if (rst | bank_restart[bank]) begin
                    parity_written[bank][parity] <= 12'd0;
                end else begin
                    parity_written[bank][parity] <= smaller(queue_written[4*bank+parity],
                                                            queue_written[4*bank+2+parity]);
                end
            end
        end
    end

    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            logic [12:0] even_limit;
            logic [12:0] odd_limit;
            even_limit          = {parity_written[bank][0], 1'b0};
            odd_limit           = {parity_written[bank][1], 1'b1};
            frontier_next[bank] = (even_limit < odd_limit) ? even_limit : odd_limit;
        end
    end

    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 2; bank++) begin
            if (rst | (stage_open & (new_bank == 1'(bank)))) begin
                frontier[bank] <= 13'd0;
            end else begin
                frontier[bank] <= frontier_next[bank];
            end
        end
    end

    // ========================================================================
    // Drain
    // ========================================================================

    logic        draining;
    logic [12:0] drain_entry;
    logic [12:0] lane_tone [TONE_LANES];
    logic        space;
    logic        entries_ready;
    logic [12:0] reach_tone;
    logic [11:0] last_tone;

    assign start_drain = ~draining & bank_busy[drain_bank] & ~bank_started[drain_bank] & ~stage_error_end
                         & (bank_tracked[drain_bank] ? estimate_ready[drain_bank]
                                                     : (frontier[drain_bank] != 13'd0));

    assign reach_tone = lane_tone[TONE_LANES-1];
    assign last_tone  = reach_tone[12] ? 12'hFFF : reach_tone[11:0];

    // A symbol ended by an order error has no tones past the last one received,
    // so its drain needs only the received tones to be written.
    assign entries_ready = ({1'b0, last_tone} < frontier[drain_bank])
                           | (bank_closed[drain_bank] & (frontier[drain_bank] >= bank_received[drain_bank]));

    assign final_beat = (14'(drain_entry) + 14'(TONE_LANES) >= 14'(ENTRIES));
    assign issue      = (draining | start_drain) & space & entries_ready;

    always_ff @(posedge clk) begin
        if (rst) begin
            draining    <= 1'b0;
            drain_bank  <= 1'b0;
            drain_entry <= 13'd0;
        end else if (issue & final_beat) begin
            draining    <= 1'b0;
            drain_bank  <= ~drain_bank;
            drain_entry <= 13'd0;
        end else begin
            if (start_drain) begin
                draining <= 1'b1;
            end
            if (issue) begin
                drain_entry <= drain_entry + 13'(TONE_LANES);
            end
        end
    end

    // lane tone indices
    always_ff @(posedge clk) begin
        for (int lane = 0; lane < TONE_LANES; lane++) begin
            if (rst | (issue & final_beat)) begin
                lane_tone[lane] <= 13'(lane / 2);
            end else if (issue) begin
                lane_tone[lane] <= 13'((14'(drain_entry) + 14'(TONE_LANES + lane)) >> 1);
            end
        end
    end

    // zeros for missing tones
    logic [TONE_LANES-1:0] issue_zero;

    always_comb begin
        for (int lane = 0; lane < TONE_LANES; lane++) begin
            issue_zero[lane] = (lane_tone[lane] >= bank_received[drain_bank]);
        end
    end

    // ========================================================================
    // Lane pipeline control
    // ========================================================================

    typedef struct packed {
        logic                  last;
        logic                  bank;
        logic [12:0]           entry;
        logic [TONE_LANES-1:0] zero;
    } flight_t;

    logic [RESULT_STAGE:1] flight_valid;
    flight_t               flight [1:RESULT_STAGE];

    always_ff @(posedge clk) begin
        if (rst) begin
            flight_valid <= '0;
        end else begin
            flight_valid <= {flight_valid[RESULT_STAGE-1:1], issue};
        end
    end

    always_ff @(posedge clk) begin
        flight[1].last  <= final_beat;
        flight[1].bank  <= drain_bank;
        flight[1].entry <= drain_entry;
        flight[1].zero  <= issue_zero;
        for (int stage = 2; stage <= RESULT_STAGE; stage++) begin
            flight[stage].last  <= flight[stage-1].last;
            flight[stage].bank  <= flight[stage-1].bank;
            flight[stage].entry <= flight[stage-1].entry;
            flight[stage].zero  <= flight[stage-1].zero;
        end
    end

    // SRAM reads
    // The decode runs on the stage before the read and is registered in one
    // copy for each SRAM, so that no single flight register drives all eight
    // SRAMs and their queues.
    logic [7:0]  read_next;
    logic [10:0] read_address_next [8];

    always_comb begin
        read_next = 8'd0;
        for (int sram = 0; sram < 8; sram++) begin
            read_address_next[sram] = 11'd0;
        end
        for (int lane = 0; lane < TONE_LANES; lane++) begin
            logic [13:0] entry;
            logic [2:0]  target;
            entry  = 14'(flight[READ_STAGE-1].entry) + 14'(lane);
            target = {flight[READ_STAGE-1].bank, entry[0], entry[1]};
            if (flight_valid[READ_STAGE-1] & ~entry[13] & ~flight[READ_STAGE-1].zero[lane]) begin
                read_next[target]         = 1'b1;
                read_address_next[target] = entry[12:2];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            sram_read <= 8'd0;
        end else begin
            sram_read <= read_next;
        end
    end

    always_ff @(posedge clk) begin
        sram_read_address <= read_address_next;
    end

    // SRAM data to the lanes
    // The read runs one cycle ahead of the lanes' need, so that the selected
    // word is registered before the complex multiply.
    logic [37:0] lane_data [TONE_LANES];

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < TONE_LANES; lane++) begin
            logic [1:0] position;
            position = flight[SELECT_STAGE].entry[1:0] + 2'(lane);
            if (flight[SELECT_STAGE].zero[lane]) begin
                lane_data[lane] <= 38'd0;
            end else begin
                lane_data[lane] <= sram_read_data[{flight[SELECT_STAGE].bank, position[0], position[1]}][37:0];
            end
        end
    end

    // lane clock
    logic lane_busy;
    logic lane_clk;

    always_comb begin
        lane_busy = issue | rst;
        for (int stage = 1; stage < RESULT_STAGE; stage++) begin
            lane_busy = lane_busy | flight_valid[stage];
        end
    end

    ptu_clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (lane_busy),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    // ========================================================================
    // Tone lanes
    // ========================================================================

    logic [32*TONE_LANES-1:0] lane_result;

    for (genvar lane = 0; lane < TONE_LANES; lane++) begin : g_lane
        ptu_tone_lane u_lane (
            .clk            (lane_clk),
            .index          (lane_tone[lane][11:0]),
            .estimate_phase (drain_phase),
            .estimate_slope (drain_slope),
            .tone           (lane_data[lane]),
            .result         (lane_result[32*lane +: 32])
        );
    end

    // ========================================================================
    // Detector stream
    // ========================================================================

    ptu_det_out #(
        .TONE_LANES (TONE_LANES)
    ) u_det_out (
        .clk          (clk),
        .rst          (rst),
        .issue        (issue),
        .space        (space),
        .beat_valid   (flight_valid[RESULT_STAGE]),
        .beat_last    (flight[RESULT_STAGE].last),
        .beat_entry   (flight[RESULT_STAGE].entry),
        .beat_data    (lane_result),
        .m_det_tdata  (m_det_tdata),
        .m_det_tuser  (m_det_tuser),
        .m_det_tkeep  (m_det_tkeep),
        .m_det_tlast  (m_det_tlast),
        .m_det_tvalid (m_det_tvalid),
        .m_det_tready (m_det_tready)
    );

    // ========================================================================
    // Input ready
    // ========================================================================

    // The next beat continues the symbol in its parity's queues, or opens a
    // symbol in the fill bank. A beat that opens a symbol leaves empty queues
    // behind it, and one that ends a symbol by an order error leaves a free
    // bank to the next one.
    logic       current_bank_next;
    logic       fill_bank_next;
    logic [1:0] bank_busy_next;
    logic       room_same;
    logic       room_flip;
    logic       fill_free;
    logic       ready_hold;
    logic       ready_next;

    assign current_bank_next = stage_open ? new_bank : current_bank;

    always_comb begin
        fill_bank_next = fill_bank;
        if (discard) begin
            fill_bank_next = current_bank;
        end
        if (stage_open) begin
            fill_bank_next = ~new_bank;
        end

        bank_busy_next = bank_busy;
        if (discard) begin
            bank_busy_next[current_bank] = 1'b0;
        end
        if (issue & final_beat) begin
            bank_busy_next[drain_bank] = 1'b0;
        end
        if (stage_open) begin
            bank_busy_next[new_bank] = 1'b1;
        end
    end

    assign room_same  = ~(queue_full_next[{current_bank_next, 1'b0, expected_index[0]}]
                          | queue_full_next[{current_bank_next, 1'b1, expected_index[0]}]);
    assign room_flip  = ~(queue_full_next[{current_bank_next, 1'b0, ~expected_index[0]}]
                          | queue_full_next[{current_bank_next, 1'b1, ~expected_index[0]}]);
    assign fill_free  = ~bank_busy_next[fill_bank_next];
    assign ready_hold = in_symbol ? room_same : fill_free;

    always_comb begin
        if (~accepted) begin
            ready_next = ready_hold;
        end else if (opens) begin
            ready_next = 1'b1;
        end else if (continues & ~s_tone_tlast) begin
            ready_next = room_flip;
        end else begin
            ready_next = fill_free;
        end
    end

    // The register is cleared only at the end of the first reset cycle, so
    // the reset also masks the port to keep a beat from moving in that cycle.
    logic ready_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= ready_next;
        end
    end

    assign s_tone_tready = ready_q & ~rst;

endmodule
