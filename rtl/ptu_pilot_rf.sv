// ----------------------------------------------------------------------------
// ptu_pilot_rf.sv -- pilot reference register file, 128 x 16
// ----------------------------------------------------------------------------

module ptu_pilot_rf (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        w0_enable,
    input  logic [6:0]  w0_address,
    input  logic [15:0] w0_data,
    input  logic        w1_enable,
    input  logic [6:0]  w1_address,
    input  logic [15:0] w1_data,
    input  logic [6:0]  r0_address,
    output logic [15:0] r0_data,
    input  logic [6:0]  r1_address,
    output logic [15:0] r1_data
);

    localparam int ENTRIES     = 128;
    localparam int GROUPS      = 16;
    localparam int GROUP_SIZE  = ENTRIES / GROUPS;

    logic [15:0] stored [ENTRIES];

    // storage, one clock gate per group of entries
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic        group_write;
        logic        group_clk;
        logic [15:0] entry [GROUP_SIZE];

        assign group_write = (w0_enable && w0_address[6:3] == 4'(group))
                          || (w1_enable && w1_address[6:3] == 4'(group));

        // The storage has no reset, so the gate enable needs no OR with rst.
        ptu_clock_gate u_gate (
            .clk         (clk),
            .enable      (group_write),
            .test_enable (scan_en),
            .gated_clk   (group_clk)
        );

        for (genvar offset = 0; offset < GROUP_SIZE; offset++) begin : g_entry
            localparam logic [6:0] ADDRESS = 7'(group * GROUP_SIZE + offset);

            always_ff @(posedge group_clk) begin
                if (w1_enable && w1_address == ADDRESS) begin
                    entry[offset] <= w1_data;
                end else if (w0_enable && w0_address == ADDRESS) begin
                    entry[offset] <= w0_data;
                end
            end

            assign stored[ADDRESS] = entry[offset];
        end
    end

    // read ports
    logic [6:0]  r0_address_q;
    logic [6:0]  r1_address_q;
    logic [15:0] r0_operand;
    logic [15:0] r1_operand;

    always_ff @(posedge clk) begin
        r0_address_q <= r0_address;
        r1_address_q <= r1_address;
        r0_operand   <= stored[r0_address_q];
        r1_operand   <= stored[r1_address_q];
    end

    assign r0_data = r0_operand;
    assign r1_data = r1_operand;

endmodule
