// ----------------------------------------------------------------------------
// ptu_tone_queue.sv -- in-order write queue of one tone SRAM
// ----------------------------------------------------------------------------

module ptu_tone_queue (
    input  logic        clk,
    input  logic        rst,
    input  logic        restart,
    input  logic        push,
    input  logic [38:0] push_data,
    input  logic        pop,
    output logic        pending,
    output logic        full_next,
    output logic [38:0] head_data,
    output logic [10:0] head_address,
    output logic [11:0] written
);

    localparam int DEPTH = 8;

    logic [38:0] entry [DEPTH];
    logic [2:0]  write_pointer;
    logic [2:0]  read_pointer;
    logic [3:0]  count;
    logic [3:0]  count_next;

    // occupancy
    always_comb begin
        if (restart) begin
            count_next = 4'(push);
        end else begin
            count_next = count + 4'(push) - 4'(pop);
        end
    end

    assign pending   = (count != 4'd0);
    assign full_next = (count_next >= 4'(DEPTH));

    always_ff @(posedge clk) begin
        if (rst) begin
            count         <= 4'd0;
            write_pointer <= 3'd0;
            read_pointer  <= 3'd0;
            written       <= 12'd0;
        end else if (restart) begin
            count         <= count_next;
            write_pointer <= 3'(push);
            read_pointer  <= 3'd0;
            written       <= 12'd0;
        end else begin
            count         <= count_next;
            write_pointer <= write_pointer + 3'(push);
            read_pointer  <= read_pointer + 3'(pop);
            written       <= written + 12'(pop);
        end
    end

    // storage
    logic [2:0] push_slot;

    assign push_slot = restart ? 3'd0 : write_pointer;

    always_ff @(posedge clk) begin
        if (push) begin
            entry[push_slot] <= push_data;
        end
    end

    assign head_data    = entry[read_pointer];
    assign head_address = written[10:0];

endmodule
