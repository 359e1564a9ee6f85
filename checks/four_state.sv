// ----------------------------------------------------------------------------
// four_state.sv -- unknown control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module four_state_tb;

    localparam int  LANES        = 2;
    localparam real CLK_HALF_NS  = 0.417;
    localparam int  RESET_CYCLES = 16;
    localparam int  SETTLE       = 2;
    localparam int  IDLE_CYCLES  = 400;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    // aclk runs at half the rate of clk and rises with every other clk edge.
    logic clk     = 1'b0;
    logic aclk    = 1'b0;
    logic rst_n   = 1'b0;
    logic aresetn = 1'b0;

    always #(CLK_HALF_NS) clk = ~clk;
    always #(2 * CLK_HALF_NS) aclk = ~aclk;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    // Idle inputs: no valid, every ready high, data words unknown.
    wire                  s_smp_tready;
    wire [27:0]           m_fft_tdata;
    wire [1:0]            m_fft_tuser;
    wire                  m_fft_tvalid;
    wire                  s_tone_tready;
    wire [32*LANES-1:0]   m_det_tdata;
    wire [13*LANES-1:0]   m_det_tuser;
    wire [4*LANES-1:0]    m_det_tkeep;
    wire                  m_det_tlast;
    wire                  m_det_tvalid;
    wire                  s_axil_awready;
    wire                  s_axil_wready;
    wire [1:0]            s_axil_bresp;
    wire                  s_axil_bvalid;
    wire                  s_axil_arready;
    wire [31:0]           s_axil_rdata;
    wire [1:0]            s_axil_rresp;
    wire                  s_axil_rvalid;
    wire [15:0]           scan_out;

    koheru_ptu #(.TONE_LANES(LANES)) dut (
        .clk            (clk),
        .aclk           (aclk),
        .rst_n          (rst_n),
        .aresetn        (aresetn),
        .s_smp_tdata    ('x),
        .s_smp_tuser    (1'bx),
        .s_smp_tvalid   (1'b0),
        .s_smp_tready   (s_smp_tready),
        .m_fft_tdata    (m_fft_tdata),
        .m_fft_tuser    (m_fft_tuser),
        .m_fft_tvalid   (m_fft_tvalid),
        .m_fft_tready   (1'b1),
        .s_tone_tdata   ('x),
        .s_tone_tuser   ('x),
        .s_tone_tlast   (1'b0),
        .s_tone_tvalid  (1'b0),
        .s_tone_tready  (s_tone_tready),
        .m_det_tdata    (m_det_tdata),
        .m_det_tuser    (m_det_tuser),
        .m_det_tkeep    (m_det_tkeep),
        .m_det_tlast    (m_det_tlast),
        .m_det_tvalid   (m_det_tvalid),
        .m_det_tready   (1'b1),
        .s_axil_awaddr  ('x),
        .s_axil_awvalid (1'b0),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   ('x),
        .s_axil_wstrb   ('x),
        .s_axil_wvalid  (1'b0),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (1'b1),
        .s_axil_araddr  ('x),
        .s_axil_arvalid (1'b0),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (1'b1),
        .sb_pkt_start   (1'b0),
        .sb_cfo         ('x),
        .sb_nsym        ('x),
        .scan_en        (1'b0),
        .scan_in        ('0),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------------
    // Control outputs
    // ------------------------------------------------------------------------

    // The chain bit of each detector lane is bit 12 of its tuser field.
    logic [LANES-1:0] det_chain;

    always_comb
        for (int lane = 0; lane < LANES; lane++)
            det_chain[lane] = m_det_tuser[13 * lane + 12];

    int unknown_cycles [string];
    int checked_outputs;
    int checked_bits;

    task automatic check(string name, logic [15:0] value, int width, int cycle);
        if ($isunknown(value)) begin
            if (!unknown_cycles.exists(name)) begin
                unknown_cycles[name] = 0;
                $display("cycle %0d after reset: %s is unknown", cycle, name);
            end
            unknown_cycles[name]++;
        end
        checked_outputs++;
        checked_bits += width;
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    initial begin
        string unknown;

        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge aclk);
        rst_n   = 1'b1;
        aresetn = 1'b1;
        repeat (SETTLE) @(posedge clk);

        for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
            @(negedge clk);
            checked_outputs = 0;
            checked_bits    = 0;
            check("s_smp_tready",   s_smp_tready,   1,         cycle);
            check("m_fft_tuser",    m_fft_tuser,    2,         cycle);
            check("m_fft_tvalid",   m_fft_tvalid,   1,         cycle);
            check("s_tone_tready",  s_tone_tready,  1,         cycle);
            check("m_det_tuser",    det_chain,      LANES,     cycle);
            check("m_det_tkeep",    m_det_tkeep,    4 * LANES, cycle);
            check("m_det_tlast",    m_det_tlast,    1,         cycle);
            check("m_det_tvalid",   m_det_tvalid,   1,         cycle);
            check("s_axil_awready", s_axil_awready, 1,         cycle);
            check("s_axil_wready",  s_axil_wready,  1,         cycle);
            check("s_axil_bresp",   s_axil_bresp,   2,         cycle);
            check("s_axil_bvalid",  s_axil_bvalid,  1,         cycle);
            check("s_axil_arready", s_axil_arready, 1,         cycle);
            check("s_axil_rresp",   s_axil_rresp,   2,         cycle);
            check("s_axil_rvalid",  s_axil_rvalid,  1,         cycle);
            check("scan_out",       scan_out,       16,        cycle);
            @(posedge clk);
        end

        if (unknown_cycles.size() == 0) begin
            $display("FOUR STATE PASS outputs %0d bits %0d cycles %0d", checked_outputs, checked_bits, IDLE_CYCLES);
        end else begin
            unknown = "";
            foreach (unknown_cycles[name])
                unknown = {unknown, " ", name};
            $display("FOUR STATE FAIL outputs %0d bits %0d cycles %0d unknown%s",
                     checked_outputs, checked_bits, IDLE_CYCLES, unknown);
            $error("%0d control outputs unknown after reset", unknown_cycles.size());
        end
        $finish;
    end

endmodule
