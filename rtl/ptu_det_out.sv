// ----------------------------------------------------------------------------
// ptu_det_out.sv -- detector stream formatting, buffer and credits
// ----------------------------------------------------------------------------

module ptu_det_out #(
    parameter int TONE_LANES = 2
) (
    input  logic                       clk,
    input  logic                       rst,
    input  logic                       issue,
    output logic                       space,
    input  logic                       beat_valid,
    input  logic                       beat_last,
    input  logic [12:0]                beat_entry,
    input  logic [32*TONE_LANES-1:0]   beat_data,
    output logic [32*TONE_LANES-1:0]   m_det_tdata,
    output logic [13*TONE_LANES-1:0]   m_det_tuser,
    output logic [4*TONE_LANES-1:0]    m_det_tkeep,
    output logic                       m_det_tlast,
    output logic                       m_det_tvalid,
    input  logic                       m_det_tready
);

    // The buffer holds every beat in flight in the lanes, so its capacity must
    // cover the round trip from issue to credit return (16 cycles) or the
    // drain loses its one beat a cycle. The output register adds one place.
    localparam int DEPTH    = 16;
    localparam int CAPACITY = DEPTH + 1;
    localparam int WIDTH    = 32 * TONE_LANES + 14;

    typedef logic [3:0] pointer_t;

    logic output_valid;
    logic sent;

    // The reset masks the valid in its first cycle, before the register clears.
    assign m_det_tvalid = output_valid & ~rst;
    assign sent         = m_det_tvalid & m_det_tready;

    // credits
    logic [4:0] credits;
    logic [4:0] credits_next;

    assign credits_next = credits - 5'(issue) + 5'(sent);

    always_ff @(posedge clk) begin
        if (rst) begin
            credits <= 5'(CAPACITY);
            space   <= 1'b1;
        end else begin
            credits <= credits_next;
            space   <= (credits_next != 5'd0);
        end
    end

    // buffer
    logic [WIDTH-1:0] buffer [DEPTH];
    pointer_t         write_pointer;
    pointer_t         read_pointer;
    logic [4:0]       count;
    logic             load_output;
    logic             from_buffer;
    logic             bypass;
    logic             store;

    assign load_output = ~output_valid | m_det_tready;
    assign from_buffer = load_output & (count != 5'd0);
    assign bypass      = load_output & (count == 5'd0) & beat_valid;
    assign store       = beat_valid & ~bypass;

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            count         <= 5'd0;
        end else begin
            if (store) begin
                write_pointer <= write_pointer + 1'b1;
            end
            if (from_buffer) begin
                read_pointer <= read_pointer + 1'b1;
            end
            count <= count + 5'(store) - 5'(from_buffer);
        end
    end

    always_ff @(posedge clk) begin
        if (store) begin
            buffer[write_pointer] <= {beat_last, beat_entry, beat_data};
        end
    end

    // lane formatting
    logic [WIDTH-1:0]                 next_beat;
    logic [32*TONE_LANES-1:0]         next_data;
    logic [13*TONE_LANES-1:0]         next_user;
    logic [4*TONE_LANES-1:0]          next_keep;

    // The source is chosen by occupancy alone, which keeps m_det_tready off
    // the data path.
    assign next_beat = (count != 5'd0) ? buffer[read_pointer] : {beat_last, beat_entry, beat_data};

    always_comb begin
        for (int lane = 0; lane < TONE_LANES; lane++) begin
            logic [13:0] entry;
            entry = 14'(next_beat[32*TONE_LANES +: 13]) + 14'(lane);
            if (entry[13]) begin
                next_data[32*lane +: 32] = 32'd0;
                next_user[13*lane +: 13] = 13'd0;
                next_keep[4*lane +: 4]   = 4'b0000;
            end else begin
                next_data[32*lane +: 32] = next_beat[32*lane +: 32];
                next_user[13*lane +: 13] = {entry[0], entry[12:1]};
                next_keep[4*lane +: 4]   = 4'b1111;
            end
        end
    end

    // output register
    always_ff @(posedge clk) begin
        if (rst) begin
            output_valid <= 1'b0;
        end else if (load_output) begin
            output_valid <= from_buffer | bypass;
        end
    end

    // The sideband is reset so that no control output is unknown before the
    // first beat.
    always_ff @(posedge clk) begin
        if (rst) begin
            m_det_tuser <= '0;
            m_det_tkeep <= '0;
            m_det_tlast <= 1'b0;
        end else if (from_buffer | bypass) begin
            m_det_tuser <= next_user;
            m_det_tkeep <= next_keep;
            m_det_tlast <= next_beat[WIDTH-1];
        end
    end

    always_ff @(posedge clk) begin
        if (from_buffer | bypass) begin
            m_det_tdata <= next_data;
        end
    end

endmodule
