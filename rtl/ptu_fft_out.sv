// ----------------------------------------------------------------------------
// ptu_fft_out.sv -- output queue and skid buffer of m_fft_
// ----------------------------------------------------------------------------

module ptu_fft_out (
    input  logic        clk,
    input  logic        rst,

    input  logic        reserve,
    output logic        space_ready,

    input  logic        in_valid,
    input  logic [27:0] in_data,
    input  logic [1:0]  in_user,

    output logic [27:0] m_fft_tdata,
    output logic [1:0]  m_fft_tuser,
    output logic        m_fft_tvalid,
    input  logic        m_fft_tready
);

    // Every beat in flight from the resampler holds a credit, so the queue
    // never overflows and the pipeline ahead of it never stalls.
    localparam int DEPTH = 16;

    // ------------------------------------------------------------------------
    // Credits
    // ------------------------------------------------------------------------

    logic [4:0] credits;
    logic       pop;

    always_ff @(posedge clk) begin
        if (rst) begin
            credits <= 5'(DEPTH);
        end else begin
            credits <= credits - (reserve ? 5'd2 : 5'd0) + 5'(pop);
        end
    end

    assign space_ready = credits >= 5'd2;

    // ------------------------------------------------------------------------
    // Queue
    // ------------------------------------------------------------------------

    logic [29:0] entry [DEPTH];
    logic [3:0]  write_pointer;
    logic [3:0]  read_pointer;
    logic [4:0]  count;
    logic [29:0] head;

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pointer <= 4'd0;
            read_pointer  <= 4'd0;
            count         <= 5'd0;
        end else begin
            if (in_valid) begin
                write_pointer <= write_pointer + 4'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 4'd1;
            end
            count <= count + 5'(in_valid) - 5'(pop);
        end
    end

    always_ff @(posedge clk) begin
        if (in_valid) begin
            entry[write_pointer] <= {in_user, in_data};
        end
    end

    assign head = entry[read_pointer];

    // ------------------------------------------------------------------------
    // Skid buffer
    // ------------------------------------------------------------------------

    logic        output_valid;
    logic        skid_valid;
    logic [29:0] skid;

    // the queue sees only registered state, never m_fft_tready
    assign pop = (count != 5'd0) & ~skid_valid;

    always_ff @(posedge clk) begin
        if (rst) begin
            output_valid <= 1'b0;
            skid_valid   <= 1'b0;
        end else if (~output_valid | m_fft_tready) begin
            output_valid <= skid_valid | pop;
            skid_valid   <= 1'b0;
        end else if (pop) begin
            skid_valid <= 1'b1;
        end
    end

    // closed from the first cycle of rst to the first cycle after it
    assign m_fft_tvalid = output_valid & ~rst;

    // The sideband is reset so that no control output is unknown before the
    // first beat.
    always_ff @(posedge clk) begin
        if (rst) begin
            m_fft_tuser <= 2'b00;
        end else if (~output_valid | m_fft_tready) begin
            if (skid_valid) begin
                m_fft_tuser <= skid[29:28];
            end else if (pop) begin
                m_fft_tuser <= head[29:28];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (~output_valid | m_fft_tready) begin
            if (skid_valid) begin
                m_fft_tdata <= skid[27:0];
            end else if (pop) begin
                m_fft_tdata <= head[27:0];
            end
        end else if (pop) begin
            skid <= head;
        end
    end

endmodule
