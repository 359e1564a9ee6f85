// ----------------------------------------------------------------------------
// scan_shift_tb.sv -- scan chain flush of the stitched netlist
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int  CHAINS      = 16;
    localparam int  WALK_CYCLES = 2 * CHAINS;
    localparam real PERIOD_NS   = 10.0;

    // ------------------------------------------------------------------------
    // Chain map
    // ------------------------------------------------------------------------

    // Each word holds a chain's length in bits 15:0 and is set in bit 16 where
    // the chain inverts.
    logic [16:0] chain_map [CHAINS];
    int          length    [CHAINS];
    bit          inverted  [CHAINS];
    int          longest;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    logic              clock = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    // Both clocks come from one source in shift mode.
    always #(PERIOD_NS / 2) clock = ~clock;

    koheru_ptu dut (
        .clk            (clock),
        .aclk           (clock),
        .rst_n          (1'b1),
        .aresetn        (1'b1),
        .s_smp_tdata    ('0),
        .s_smp_tuser    (1'b0),
        .s_smp_tvalid   (1'b0),
        .s_smp_tready   (),
        .m_fft_tdata    (),
        .m_fft_tuser    (),
        .m_fft_tvalid   (),
        .m_fft_tready   (1'b0),
        .s_tone_tdata   ('0),
        .s_tone_tuser   ('0),
        .s_tone_tlast   (1'b0),
        .s_tone_tvalid  (1'b0),
        .s_tone_tready  (),
        .m_det_tdata    (),
        .m_det_tuser    (),
        .m_det_tkeep    (),
        .m_det_tlast    (),
        .m_det_tvalid   (),
        .m_det_tready   (1'b0),
        .s_axil_awaddr  ('0),
        .s_axil_awvalid (1'b0),
        .s_axil_awready (),
        .s_axil_wdata   ('0),
        .s_axil_wstrb   ('0),
        .s_axil_wvalid  (1'b0),
        .s_axil_wready  (),
        .s_axil_bresp   (),
        .s_axil_bvalid  (),
        .s_axil_bready  (1'b0),
        .s_axil_araddr  ('0),
        .s_axil_arvalid (1'b0),
        .s_axil_arready (),
        .s_axil_rdata   (),
        .s_axil_rresp   (),
        .s_axil_rvalid  (),
        .s_axil_rready  (1'b0),
        .sb_pkt_start   (1'b0),
        .sb_cfo         ('0),
        .sb_nsym        ('0),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------------
    // Pattern
    // ------------------------------------------------------------------------

    // 0011 repeated until every chain is full, then a one walking across the
    // chains, then a zero, then 0011 again until the walk has come out. The
    // 0011 phase differs from chain to chain, so that two chains joined or
    // crossed give different words.
    function automatic bit pattern(int chain, int shift);
        int walk;
        walk = shift - (longest + 4);
        if (walk >= 0 && walk < WALK_CYCLES)
            return walk % CHAINS == chain;
        if (walk >= WALK_CYCLES && walk < 2 * WALK_CYCLES)
            return (walk - WALK_CYCLES) % CHAINS != chain;
        return ((shift + chain) >> 1) & 1;
    endfunction

    // ------------------------------------------------------------------------
    // Flush
    // ------------------------------------------------------------------------

    int compared   [CHAINS];
    int mismatches [CHAINS];

    initial begin
        string map_file;
        string broken;
        int    shifts;
        int    failed_chains;
        int    flops;
        bit    expected;

        if (!$value$plusargs("chain_map=%s", map_file))
            $fatal(1, "no +chain_map=FILE");
        for (int chain = 0; chain < CHAINS; chain++)
            chain_map[chain] = 'x;
        $readmemh(map_file, chain_map);

        longest = 0;
        flops   = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if ($isunknown(chain_map[chain]) || chain_map[chain][15:0] == 0)
                $fatal(1, "chain map %s has no length for chain %0d", map_file, chain);
            length[chain]     = chain_map[chain][15:0];
            inverted[chain]   = chain_map[chain][16];
            longest           = length[chain] > longest ? length[chain] : longest;
            flops            += length[chain];
            compared[chain]   = 0;
            mismatches[chain] = 0;
        end
        shifts = 2 * longest + 2 * WALK_CYCLES + 4;

        // Each input bit is set up half a period ahead of its rising edge, and
        // each output is read a quarter period after the edge.
        for (int shift = 0; shift < shifts; shift++) begin
            @(negedge clock);
            for (int chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = pattern(chain, shift);
            @(posedge clock);
            #(PERIOD_NS / 4);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (shift + 1 < length[chain])
                    continue;
                expected = pattern(chain, shift + 1 - length[chain]) ^ inverted[chain];
                compared[chain]++;
                if (scan_out[chain] !== expected) begin
                    if (mismatches[chain] == 0) begin
                        $display("chain %2d: after shift %0d scan_out is %b, expected %b",
                                 chain, shift + 1, scan_out[chain], expected);
                    end
                    mismatches[chain]++;
                end
            end
        end

        // results
        failed_chains = 0;
        broken        = "";
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %2d  length %5d  inverted %0d  compared %5d  mismatches %5d  %s",
                     chain, length[chain], inverted[chain], compared[chain], mismatches[chain],
                     mismatches[chain] == 0 && compared[chain] > 0 ? "ok" : "BROKEN");
            if (mismatches[chain] != 0 || compared[chain] == 0) begin
                failed_chains++;
                broken = {broken, $sformatf(" %0d", chain)};
            end
        end

        if (failed_chains == 0) begin
            $display("SCAN SHIFT PASS chains %0d flops %0d shifts %0d", CHAINS, flops, shifts);
        end else begin
            $display("SCAN SHIFT FAIL chains %0d flops %0d shifts %0d broken%s",
                     CHAINS, flops, shifts, broken);
            $error("%0d scan chains broken", failed_chains);
        end
        $finish;
    end

endmodule
