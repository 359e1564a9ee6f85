// ----------------------------------------------------------------------------
// ptu_sram_2048x39.sv -- tone SRAM with input and output registers
// ----------------------------------------------------------------------------

module ptu_sram_2048x39 (
    input  logic        clk,
    input  logic        rst,
    input  logic        enable,
    input  logic        write_enable,
    input  logic [10:0] address,
    input  logic [38:0] write_data,
    output logic [38:0] read_data
);

    // input registers
    logic        enable_q;
    logic        write_q;
    logic [10:0] address_q;
    logic [38:0] write_data_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            enable_q <= 1'b0;
            write_q  <= 1'b0;
        end else begin
            enable_q <= enable;
            write_q  <= enable & write_enable;
        end
    end

    always_ff @(posedge clk) begin
        if (enable) begin
            address_q    <= address;
            write_data_q <= write_data;
        end
    end

    // macro
    logic [38:0] macro_data;

    fakeram7_2048x39 u_macro (
        .clk     (clk),
        .ce_in   (enable_q),
        .we_in   (write_q),
        .addr_in (address_q),
        .wd_in   (write_data_q),
        .rd_out  (macro_data)
    );

    // output register
    // The output is taken only in the cycle after a read, because the kit's
    // model drives X on rd_out after a cycle without ce_in.
    logic read_done_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            read_done_q <= 1'b0;
        end else begin
            read_done_q <= enable_q & ~write_q;
        end
    end

    always_ff @(posedge clk) begin
        if (read_done_q) begin
            read_data <= macro_data;
        end
    end

endmodule
