// ----------------------------------------------------------------------------
// farrow_carry_tb.sv -- Farrow outputs at the h3 rounding carry
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module farrow_carry_tb;

    localparam real CLK_HALF_NS  = 0.417;
    localparam int  RESET_CYCLES = 8;
    localparam int  MAX_PAIRS    = 1024;
    localparam int  MAX_OUTPUTS  = 256;
    localparam int  STALL_CYCLES = 2000;
    localparam int  REPORTED     = 8;

    // a pair may overwrite history 16 places back only once no output reads it
    localparam logic [7:0] PAIR_REACH = 8'd14;

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------

    logic [47:0]  pairs   [MAX_PAIRS];
    logic [103:0] outputs [MAX_OUTPUTS];
    int           pair_total;
    int           output_total;

    function automatic logic [31:0] step_of(int index);
        return outputs[index][103:72];
    endfunction

    function automatic logic [7:0] base_of(int index);
        return outputs[index][71:64];
    endfunction

    function automatic logic [15:0] mu_of(int index);
        return outputs[index][63:48];
    endfunction

    function automatic logic [23:0] sample_of(int index, int chain);
        return outputs[index][24*chain +: 24];
    endfunction

    // ------------------------------------------------------------------------
    // Clock and design
    // ------------------------------------------------------------------------

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #(CLK_HALF_NS) clk = ~clk;

    logic        pair_valid;
    logic [47:0] pair_data;
    logic        loop_ready;
    logic [31:0] next_step;

    wire         issue;
    wire         issue_start;
    wire  [7:0]  pair_released;
    wire         sample_valid;
    wire  [23:0] sample_data;
    wire         sample_chain;
    wire         sample_start;

    ptu_farrow dut (
        .clk           (clk),
        .rst           (rst),
        .pair_valid    (pair_valid),
        .pair_data     (pair_data),
        .mark_valid    (1'b0),
        .mark_pair     (8'd0),
        .preset_ready  (1'b0),
        .loop_ready    (loop_ready),
        .next_step     (next_step),
        .space_ready   (1'b1),
        .issue         (issue),
        .issue_start   (issue_start),
        .pair_released (pair_released),
        .sample_valid  (sample_valid),
        .sample_data   (sample_data),
        .sample_chain  (sample_chain),
        .sample_start  (sample_start)
    );

    // ------------------------------------------------------------------------
    // Pairs
    // ------------------------------------------------------------------------

    int pairs_sent;

    always_ff @(posedge clk) begin
        if (rst) begin
            pair_valid <= 1'b0;
            pairs_sent <= 0;
        end else if (pairs_sent < pair_total && 8'(pairs_sent) - pair_released <= PAIR_REACH) begin
            pair_valid <= 1'b1;
            pair_data  <= pairs[pairs_sent];
            pairs_sent <= pairs_sent + 1;
        end else begin
            pair_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Steps
    // ------------------------------------------------------------------------

    // Each issue takes the next step, and loop_ready stays low on the cycle
    // after, while the candidate is formed from the new step, as the loop does.
    int   issued;
    logic settle;

    always_ff @(posedge clk) begin
        if (rst) begin
            issued    <= 0;
            next_step <= step_of(0);
            settle    <= 1'b1;
        end else if (issue) begin
            issued    <= issued + 1;
            next_step <= issued + 1 < output_total ? step_of(issued + 1) : step_of(issued);
            settle    <= 1'b1;
        end else begin
            settle <= 1'b0;
        end
    end

    assign loop_ready = ~rst & ~settle & (issued < output_total);

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    int mismatches;
    int samples;
    int idle_cycles;

    // the result line, then a nonzero exit
    task automatic fail(string cause);
        $display("FARROW-CARRY FAIL %s", cause);
        $fatal(1, "farrow carry bench failed");
    endtask

    task automatic mismatch(string what, int index, int chain, logic [23:0] got, logic [23:0] want);
        if (mismatches < REPORTED)
            $display("output %0d chain %0d (base %0d, mu %0d): %s %h, expected %h",
                     index, chain, base_of(index), mu_of(index), what, got, want);
        mismatches++;
    endtask

    // The chain-1 read of an output releases its base on the second edge after
    // the issue.
    logic [3:1] issue_line;
    int         issue_index [3:1];

    always @(posedge clk) begin
        if (rst) begin
            issue_line <= '0;
        end else begin
            issue_line     <= {issue_line[2:1], issue};
            issue_index[1] <= issued;
            issue_index[2] <= issue_index[1];
            issue_index[3] <= issue_index[2];
            if (issue_line[3] && pair_released !== base_of(issue_index[3]))
                mismatch("pair_released", issue_index[3], 1, 24'(pair_released), 24'(base_of(issue_index[3])));
            if (issue_start !== 1'b0)
                mismatch("issue_start", issued, 0, 24'(issue_start), 24'd0);
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            samples     <= 0;
            idle_cycles <= 0;
        end else if (sample_valid === 1'b1) begin
            automatic int index = samples / 2;
            automatic int chain = samples % 2;
            if (index >= output_total) begin
                mismatch("extra sample", index, chain, sample_data, 24'hx);
            end else begin
                if (sample_data !== sample_of(index, chain))
                    mismatch("sample_data", index, chain, sample_data, sample_of(index, chain));
                if (sample_chain !== 1'(chain))
                    mismatch("sample_chain", index, chain, 24'(sample_chain), 24'(chain));
                if (sample_start !== 1'b0)
                    mismatch("sample_start", index, chain, 24'(sample_start), 24'd0);
            end
            samples     <= samples + 1;
            idle_cycles <= 0;
        end else begin
            if (sample_valid !== 1'b0)
                mismatch("sample_valid", samples / 2, samples % 2, 24'(sample_valid), 24'd0);
            idle_cycles <= idle_cycles + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    initial begin
        string folder;

        if (!$value$plusargs("vectors=%s", folder))
            fail("no +vectors=FOLDER");
        $readmemh({folder, "/pairs.hex"}, pairs);
        $readmemh({folder, "/outputs.hex"}, outputs);
        pair_total = 0;
        while (pair_total < MAX_PAIRS && !$isunknown(pairs[pair_total]))
            pair_total++;
        output_total = 0;
        while (output_total < MAX_OUTPUTS && !$isunknown(outputs[output_total]))
            output_total++;
        if (pair_total == 0 || output_total == 0)
            fail({"no vectors in ", folder});

        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;

        wait (samples == 2 * output_total || idle_cycles == STALL_CYCLES);
        repeat (20) @(posedge clk);

        if (samples != 2 * output_total)
            fail($sformatf("%0d of %0d samples, %0d of %0d pairs sent, %0d issued, %0d mismatches",
                           samples, 2 * output_total, pairs_sent, pair_total, issued, mismatches));
        if (mismatches != 0)
            fail($sformatf("%0d mismatches in %0d vectors", mismatches, output_total));
        $display("FARROW-CARRY PASS %0d vectors", output_total);
        $finish;
    end

endmodule
