// ----------------------------------------------------------------------------
// koheru_ptu_tb.sv -- self-checking top-level testbench
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module koheru_ptu_tb;

    // ------------------------------------------------------------------------
    // Limits and constants
    // ------------------------------------------------------------------------

    localparam int MAX_LANES   = 3;
    localparam int SLOTS       = 2;
    localparam int SMP_DEPTH   = 1 << 17;
    localparam int FFT_DEPTH   = 1 << 16;
    localparam int TONE_DEPTH  = 1 << 15;
    localparam int DET_DEPTH   = 1 << 16;
    localparam int GATE_DEPTH  = 64;
    localparam int TONES       = 4096;
    localparam int MAX_SYMBOLS = 512;

    localparam int FFT_LATENCY = 1024;
    localparam int STALL_LIMIT = 40000;
    localparam int GAP_CYCLES  = 32;
    localparam int READY_PCT   = 192;

    localparam logic [31:0] ID_VALUE = 32'h4B50_5455;

    localparam logic [11:0] A_ID           = 12'h000;
    localparam logic [11:0] A_CONFIG       = 12'h004;
    localparam logic [11:0] A_STATUS       = 12'h008;
    localparam logic [11:0] A_IQ0          = 12'h010;
    localparam logic [11:0] A_UPDATE_DELAY = 12'h024;
    localparam logic [11:0] A_SFO_RATIO    = 12'h040;
    localparam logic [11:0] A_NCO_WORD     = 12'h044;
    localparam logic [11:0] A_FARROW_STEP  = 12'h048;

    localparam logic [31:0] TONE_ORDER    = 32'h1;
    localparam logic [31:0] LATE_ESTIMATE = 32'h2;
    localparam logic [31:0] SAMPLE_ORDER  = 32'h4;

    // RW registers in the order of params.hex lines 8 to 18
    localparam int NREGS = 11;
    localparam logic [11:0] RW_ADDR [NREGS] = '{
        12'h010, 12'h014, 12'h020, 12'h024, 12'h028, 12'h02C,
        12'h030, 12'h034, 12'h038, 12'h03C, 12'h040};
    localparam logic [31:0] RW_MASK [NREGS] = '{
        32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_1FFF, 32'h0000_0007, 32'h0000_0FFF, 32'h000F_FFFF,
        32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h00FF_FFFF, 32'h0000_FFFF};
    localparam logic [31:0] RW_RESET [NREGS] = '{
        32'h0000_4000, 32'h0000_4000, 32'd4352, 32'd3, 32'd0, 32'd51445,
        32'd0, 32'd0, 32'd0, 32'd3221225, 32'd1311};

    localparam int ATAN [16] = '{131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                                 652, 326, 163, 81, 41, 20, 10, 5};

    // tone marks
    localparam logic [1:0] MARK_NONE       = 2'd0;
    localparam logic [1:0] MARK_LAST_PILOT = 2'd1;
    localparam logic [1:0] MARK_TAIL       = 2'd2;
    localparam logic [1:0] MARK_PROBE      = 2'd3;

    typedef struct packed {
        logic [90:0] beat;
        int          gate;
        int          delay;
        int          gap;
        longint      at_edge;
        int          wait_det;
        int          sym;
        logic [1:0]  mark;
    } tone_op_t;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    logic clk     = 1'b0;
    logic aclk    = 1'b0;
    logic rst_n   = 1'b0;
    logic aresetn = 1'b0;

    logic [23:0] s_smp_tdata  = '0;
    logic        s_smp_tuser  = 1'b0;
    logic        s_smp_tvalid = 1'b0;
    wire         s_smp_tready;

    wire  [27:0] m_fft_tdata;
    wire  [1:0]  m_fft_tuser;
    wire         m_fft_tvalid;
    logic        m_fft_tready = 1'b0;

    logic [75:0] s_tone_tdata  = '0;
    logic [13:0] s_tone_tuser  = '0;
    logic        s_tone_tlast  = 1'b0;
    logic        s_tone_tvalid = 1'b0;
    wire         s_tone_tready;

    // Sized for three lanes, since the lane count is read from CONFIG at run time.
    wire  [32*MAX_LANES-1:0] m_det_tdata;
    wire  [13*MAX_LANES-1:0] m_det_tuser;
    wire  [4*MAX_LANES-1:0]  m_det_tkeep;
    wire                     m_det_tlast;
    wire                     m_det_tvalid;
    logic                    m_det_tready = 1'b0;

    logic [11:0] s_axil_awaddr  = '0;
    logic        s_axil_awvalid = 1'b0;
    wire         s_axil_awready;
    logic [31:0] s_axil_wdata   = '0;
    logic [3:0]  s_axil_wstrb   = '0;
    logic        s_axil_wvalid  = 1'b0;
    wire         s_axil_wready;
    wire  [1:0]  s_axil_bresp;
    wire         s_axil_bvalid;
    logic        s_axil_bready  = 1'b0;
    logic [11:0] s_axil_araddr  = '0;
    logic        s_axil_arvalid = 1'b0;
    wire         s_axil_arready;
    wire  [31:0] s_axil_rdata;
    wire  [1:0]  s_axil_rresp;
    wire         s_axil_rvalid;
    logic        s_axil_rready  = 1'b0;

    logic        sb_pkt_start = 1'b0;
    logic [23:0] sb_cfo       = '0;
    logic [11:0] sb_nsym      = '0;

    logic        scan_en = 1'b0;
    logic [15:0] scan_in = '0;
    wire  [15:0] scan_out;

    koheru_ptu dut (
        .clk            (clk),
        .aclk           (aclk),
        .rst_n          (rst_n),
        .aresetn        (aresetn),
        .s_smp_tdata    (s_smp_tdata),
        .s_smp_tuser    (s_smp_tuser),
        .s_smp_tvalid   (s_smp_tvalid),
        .s_smp_tready   (s_smp_tready),
        .m_fft_tdata    (m_fft_tdata),
        .m_fft_tuser    (m_fft_tuser),
        .m_fft_tvalid   (m_fft_tvalid),
        .m_fft_tready   (m_fft_tready),
        .s_tone_tdata   (s_tone_tdata),
        .s_tone_tuser   (s_tone_tuser),
        .s_tone_tlast   (s_tone_tlast),
        .s_tone_tvalid  (s_tone_tvalid),
        .s_tone_tready  (s_tone_tready),
        .m_det_tdata    (m_det_tdata),
        .m_det_tuser    (m_det_tuser),
        .m_det_tkeep    (m_det_tkeep),
        .m_det_tlast    (m_det_tlast),
        .m_det_tvalid   (m_det_tvalid),
        .m_det_tready   (m_det_tready),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .sb_pkt_start   (sb_pkt_start),
        .sb_cfo         (sb_cfo),
        .sb_nsym        (sb_nsym),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // cycle counts clk rising edges; aclk rises on the odd ones
    real    period_ns = 0.83333;
    longint cycle     = 0;

    initial begin
        realtime high_time;
        realtime low_time;
        void'($value$plusargs("period_ns=%f", period_ns));
        high_time = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
        low_time  = period_ns - high_time;
        forever begin
            #(low_time);
            cycle++;
            clk  = 1'b1;
            aclk = ~aclk;
            #(high_time);
            clk = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------

    int    errors = 0;
    string test_name = "";

    function automatic void fail(input string message);
        errors++;
        if (errors <= 25)
            $display("[%0d] ERROR %s", cycle, message);
        else if (errors == 26)
            $display("[%0d] ERROR further errors not shown", cycle);
    endfunction

    task automatic abort(input string message);
        $display("[%0d] ERROR %s", cycle, message);
        $display("BENCH FAIL: %s (%0d errors before)", test_name, errors);
        $fatal(1, "BENCH FAIL");
    endtask

    function automatic void note(input string message);
        $display("[%0d] %s: %s", cycle, test_name, message);
    endfunction

    // ------------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------------

    logic [31:0] engine_rng = 32'h2F6E_2B1D;
    logic [31:0] seq_rng    = 32'h1357_9BDF;

    function automatic logic [31:0] xorshift(inout logic [31:0] state);
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        return state;
    endfunction

    function automatic logic [31:0] seq_random();
        return xorshift(seq_rng);
    endfunction

    // ------------------------------------------------------------------------
    // Arithmetic of the specification
    // ------------------------------------------------------------------------

    function automatic longint rnd(input longint value, input int shift);
        return (value + (longint'(1) << (shift - 1)) - (value < 0 ? 1 : 0)) >>> shift;
    endfunction

    function automatic longint sat(input longint value, input longint limit);
        if (value > limit)  return limit;
        if (value < -limit) return -limit;
        return value;
    endfunction

    function automatic longint sat_bits(input longint value, input int bits);
        longint high = (longint'(1) << (bits - 1)) - 1;
        longint low  = -(longint'(1) << (bits - 1));
        if (value > high) return high;
        if (value < low)  return low;
        return value;
    endfunction

    // rotation CORDIC of section 4.3
    function automatic void sincos(input logic [15:0] phase, output longint cosine, output longint sine);
        longint x = 79592;
        longint y = 0;
        longint z = longint'(phase[13:0]) * 16;
        longint x_next;
        longint c0;
        longint s0;
        for (int i = 0; i < 16; i++) begin
            if (z >= 0) begin
                x_next = x - (y >>> i);
                y      = y + (x >>> i);
                z      = z - ATAN[i];
            end else begin
                x_next = x + (y >>> i);
                y      = y - (x >>> i);
                z      = z + ATAN[i];
            end
            x = x_next;
        end
        c0 = sat(rnd(x, 2), 32767);
        s0 = sat(rnd(y, 2), 32767);
        case (phase[15:14])
            2'd0: begin cosine = c0;  sine = s0;  end
            2'd1: begin cosine = -s0; sine = c0;  end
            2'd2: begin cosine = -c0; sine = -s0; end
            2'd3: begin cosine = s0;  sine = -c0; end
        endcase
    endfunction

    longint lane_cos = 0;
    longint lane_sin = 0;

    // tone lane of section 6.5 with the estimate (0, 0)
    function automatic logic [31:0] uncorrected(input logic [18:0] i_in, input logic [18:0] q_in);
        longint i_value = longint'(signed'(i_in));
        longint q_value = longint'(signed'(q_in));
        longint i_out   = sat_bits(rnd(i_value * lane_cos + q_value * lane_sin, 18), 16);
        longint q_out   = sat_bits(rnd(q_value * lane_cos - i_value * lane_sin, 18), 16);
        return {q_out[15:0], i_out[15:0]};
    endfunction

    // ------------------------------------------------------------------------
    // Case files
    // ------------------------------------------------------------------------

    logic [32:0] params_mem [SLOTS*32];
    logic [31:0] smp_mem    [SLOTS*SMP_DEPTH];
    logic [31:0] fft_mem    [SLOTS*FFT_DEPTH];
    logic [95:0] tone_mem   [SLOTS*TONE_DEPTH];
    logic [47:0] det_mem    [SLOTS*DET_DEPTH];
    logic [32:0] gate_mem   [SLOTS*GATE_DEPTH];

    string case_name   [SLOTS];
    int    n_smp       [SLOTS];
    int    n_fft       [SLOTS];
    int    n_tone      [SLOTS];
    int    n_det       [SLOTS];
    int    n_sym       [SLOTS];
    int    case_k      [SLOTS];
    int    fft_first   [SLOTS];
    int    last_pilot_k[SLOTS*GATE_DEPTH];

    function automatic logic [31:0] param(input int slot, input int line);
        return params_mem[slot*32 + line][31:0];
    endfunction

    // A missing file leaves its sentinels in place, since $readmemh only warns.
    task automatic load_case(input int slot, input string name);
        string dir = {"tests/cases/", name, "/"};
        int    pilots;

        case_name[slot] = name;

        // sentinels sit above every field width
        for (int i = 0; i < 32; i++)         params_mem[slot*32 + i]        = '1;
        for (int i = 0; i < SMP_DEPTH; i++)  smp_mem[slot*SMP_DEPTH + i]    = '1;
        for (int i = 0; i < FFT_DEPTH; i++)  fft_mem[slot*FFT_DEPTH + i]    = '1;
        for (int i = 0; i < TONE_DEPTH; i++) tone_mem[slot*TONE_DEPTH + i]  = '1;
        for (int i = 0; i < DET_DEPTH; i++)  det_mem[slot*DET_DEPTH + i]    = '1;
        for (int i = 0; i < GATE_DEPTH; i++) gate_mem[slot*GATE_DEPTH + i]  = '1;

        $readmemh({dir, "params.hex"}, params_mem, slot*32, slot*32 + 31);
        for (int i = 0; i < 32; i++)
            if (params_mem[slot*32 + i][32] !== 1'b0)
                abort($sformatf("%s: params.hex is missing, short or unreadable at line %0d", name, i));

        n_smp[slot]  = param(slot, 0);
        n_fft[slot]  = param(slot, 1);
        n_tone[slot] = param(slot, 2);
        n_det[slot]  = param(slot, 3);
        case_k[slot] = param(slot, 4);
        n_sym[slot]  = param(slot, 7);
        if (n_smp[slot] <= 0 || n_smp[slot] >= SMP_DEPTH || n_fft[slot] <= 0 || n_fft[slot] >= FFT_DEPTH ||
            n_tone[slot] >= TONE_DEPTH || n_det[slot] >= DET_DEPTH || n_sym[slot] >= GATE_DEPTH)
            abort($sformatf("%s: counts out of the bench's range", name));
        if (n_tone[slot] != n_sym[slot] * TONES || n_det[slot] % (2 * TONES) != 0 ||
            n_det[slot] > n_sym[slot] * 2 * TONES)
            abort($sformatf("%s: %0d tone lines and %0d detector lines do not make %0d whole symbols",
                            name, n_tone[slot], n_det[slot], n_sym[slot]));
        if (case_k[slot] < 1 || 2 * case_k[slot] + 1 >= n_smp[slot])
            abort($sformatf("%s: packet start pair %0d not supported", name, case_k[slot]));

        $readmemh({dir, "smp_in.hex"},    smp_mem,  slot*SMP_DEPTH);
        $readmemh({dir, "fft_out.hex"},   fft_mem,  slot*FFT_DEPTH);
        $readmemh({dir, "tone_in.hex"},   tone_mem, slot*TONE_DEPTH);
        $readmemh({dir, "det_out.hex"},   det_mem,  slot*DET_DEPTH);
        $readmemh({dir, "tone_gate.hex"}, gate_mem, slot*GATE_DEPTH);

        check_loaded(name, "smp_in.hex", n_smp[slot], smp_mem[slot*SMP_DEPTH + n_smp[slot] - 1][31:25] == 0,
                     smp_mem[slot*SMP_DEPTH + n_smp[slot]] == '1);
        check_loaded(name, "fft_out.hex", n_fft[slot], fft_mem[slot*FFT_DEPTH + n_fft[slot] - 1][31:30] == 0,
                     fft_mem[slot*FFT_DEPTH + n_fft[slot]] == '1);
        check_loaded(name, "tone_in.hex", n_tone[slot],
                     tone_mem[slot*TONE_DEPTH + n_tone[slot] - 1][95:91] == 0,
                     tone_mem[slot*TONE_DEPTH + n_tone[slot]] == '1);
        check_loaded(name, "det_out.hex", n_det[slot], det_mem[slot*DET_DEPTH + n_det[slot] - 1][47:45] == 0,
                     det_mem[slot*DET_DEPTH + n_det[slot]] == '1);
        check_loaded(name, "tone_gate.hex", n_sym[slot],
                     gate_mem[slot*GATE_DEPTH + n_sym[slot] - 1][32] == 0,
                     gate_mem[slot*GATE_DEPTH + n_sym[slot]] == '1);

        // every line inside its width
        for (int i = 0; i < n_smp[slot]; i++)
            if (smp_mem[slot*SMP_DEPTH + i][31:25] != 0)
                abort($sformatf("%s: smp_in.hex line %0d is unreadable", name, i));
        for (int i = 0; i < n_fft[slot]; i++)
            if (fft_mem[slot*FFT_DEPTH + i][31:30] != 0)
                abort($sformatf("%s: fft_out.hex line %0d is unreadable", name, i));
        for (int i = 0; i < n_tone[slot]; i++)
            if (tone_mem[slot*TONE_DEPTH + i][95:91] != 0 ||
                tone_mem[slot*TONE_DEPTH + i][87:76] != 12'(i % TONES))
                abort($sformatf("%s: tone_in.hex line %0d is unreadable or out of order", name, i));
        for (int i = 0; i < n_det[slot]; i++)
            if (det_mem[slot*DET_DEPTH + i][47:32] != {3'b000, 1'(i % 2), 12'((i / 2) % TONES)})
                abort($sformatf("%s: det_out.hex line %0d is unreadable or out of drain order", name, i));

        // chains alternate up to the packet start
        for (int i = 0; i <= 2 * case_k[slot] + 1; i++)
            if (smp_mem[slot*SMP_DEPTH + i][24] != 1'(i % 2))
                abort($sformatf("%s: smp_in.hex beat %0d breaks the chain order before pair K", name, i));

        fft_first[slot] = -1;
        for (int i = 0; i < n_fft[slot] && fft_first[slot] < 0; i++)
            if (fft_mem[slot*FFT_DEPTH + i][29])
                fft_first[slot] = i;
        if (fft_first[slot] < 0)
            abort($sformatf("%s: fft_out.hex has no start mark", name));

        // last pilot of each symbol, the 64th flagged beat or else tlast
        for (int j = 0; j < n_sym[slot]; j++) begin
            pilots = 0;
            last_pilot_k[slot*GATE_DEPTH + j] = TONES - 1;
            for (int k = 0; k < TONES && pilots < 64; k++)
                if (tone_mem[slot*TONE_DEPTH + j*TONES + k][88]) begin
                    pilots++;
                    if (pilots == 64)
                        last_pilot_k[slot*GATE_DEPTH + j] = k;
                end
        end

        note($sformatf("case %s: %0d sample beats, %0d FFT beats, %0d symbols, K = %0d",
                       name, n_smp[slot], n_fft[slot], n_sym[slot], case_k[slot]));
    endtask

    task automatic check_loaded(input string name, input string file, input int lines, input bit last_ok,
                                input bit end_ok);
        if (!last_ok)
            abort($sformatf("%s: %s is missing or has fewer than %0d lines", name, file, lines));
        if (!end_ok)
            abort($sformatf("%s: %s has more than %0d lines", name, file, lines));
    endtask

    // ------------------------------------------------------------------------
    // Traffic engine state
    // ------------------------------------------------------------------------

    bit     stream_hold   = 1'b1;
    longint max_cycles    = 400000;
    longint last_progress = 0;

    // sample source
    bit          smp_enable          = 0;
    int          smp_slot            = 0;
    int          smp_next            = 0;
    int          smp_end             = 0;
    int          smp_inject_before   = -1;
    bit          smp_in_flight       = 0;
    bit          smp_flight_injected = 0;
    int          smp_flight_index    = 0;
    logic [3:0]  smp_history         = '0;
    longint      smp_accepted        = 0;
    longint      smp_first_edge      = 0;
    bit          smp_no_wait         = 0;
    int          pulse_after         = -1;
    bit          pulse_double        = 0;
    int          pulse_stage         = 0;
    logic [23:0] pulse_cfo           = '0;
    logic [11:0] pulse_nsym          = '0;
    longint      rate_from           = -1;
    longint      rate_to             = -1;
    longint      rate_beats          = 0;
    int          second_after        = -1;
    logic [23:0] second_cfo          = '0;
    logic [11:0] second_nsym         = '0;
    longint      pulse_edge          = 0;
    longint      probe_at            = -1;
    bit          probe_in_flight     = 0;
    longint      smp_probe_edge      = 0;

    // FFT sink
    int     fft_ready_mode  = 0;
    int     fft_slot        = 0;
    int     fft_idx         = 0;
    int     fft_end         = 0;
    int     fft_check_end   = 0;
    bit     fft_splice      = 0;
    int     fft_next_slot   = 0;
    bit     fft_skipping    = 0;
    int     fft_junk        = 0;
    int     fft_checked     = 0;
    longint fft_count       = 0;
    longint fft_pkt_beats   = 0;
    longint fft_start_count = 0;
    int     fft_starts      = 0;
    bit     gap_watch       = 0;
    int     hold_length     = 0;
    int     hold_delay      = 0;
    int     hold_nsym       = 0;
    bit     fft_free_tail   = 0;
    int     fft_tail_beats  = 0;
    int     gap_run         = 0;
    int     gaps            = 0;
    int     gap_longest     = 0;
    int     fft_watch_line  = -1;
    int     fft_mismatches  = 0;
    longint fft_watch_edge  = 0;

    // tone source
    tone_op_t tone_q[$];
    tone_op_t tone_cur                      = '0;
    bit       tone_busy                     = 0;
    longint   tone_gate_edge                = -1;
    longint   tone_last_edge                = 0;
    longint   tone_accepted                 = 0;
    longint   tone_first_edge               = 0;
    bit       tone_no_wait                  = 0;
    bit       tail_no_wait                  = 0;
    longint   last_pilot_edge [MAX_SYMBOLS] = '{default: 0};
    longint   probe_edge                    = 0;
    int       probe_refused                 = 0;

    // detector sink
    logic [44:0] det_q[$];
    int          det_ready_mode                = 0;
    int          lanes                         = 0;
    int          det_started                   = 0;
    int          det_done                      = 0;
    bit          det_in_symbol                 = 0;
    int          det_symbol_beats              = 0;
    int          det_checked                   = 0;
    int          det_mismatches                = 0;
    longint      det_first_valid [MAX_SYMBOLS] = '{default: 0};
    longint      det_last_edge [MAX_SYMBOLS]   = '{default: 0};
    bit          det_stalled [MAX_SYMBOLS]     = '{default: 0};

    function automatic bit traffic_done();
        return !smp_in_flight && smp_next >= smp_end && smp_inject_before < 0 &&
               !tone_busy && tone_q.size() == 0 && det_q.size() == 0 &&
               !fft_skipping && fft_idx >= fft_end;
    endfunction

    // ------------------------------------------------------------------------
    // Traffic engine
    // ------------------------------------------------------------------------

    always @(posedge clk) begin : engine
        bit          handshake;
        logic [29:0] fft_beat;
        logic [29:0] fft_expected;
        tone_op_t    head;
        bit          ready_to_send;

        if (cycle > max_cycles)
            abort($sformatf("watchdog: cycle limit of the run reached at edge %0d", max_cycles));
        if (!traffic_done() && cycle - last_progress > STALL_LIMIT)
            abort($sformatf("watchdog: no beat moved for %0d cycles (samples %0d/%0d, FFT %0d/%0d, tones left %0d, entries left %0d)",
                            STALL_LIMIT, smp_next, smp_end, fft_idx, fft_end, tone_q.size(), det_q.size()));

        // sample source
        handshake = !stream_hold && s_smp_tvalid && s_smp_tready === 1'b1;
        smp_history = {smp_history[2:0], handshake};
        if (smp_no_wait && !stream_hold && s_smp_tvalid && s_smp_tready !== 1'b1)
            fail("s_smp_tready was 0 for an offered sample with m_fft_tready at 1");
        if (handshake && probe_in_flight) begin
            last_progress   = cycle;
            smp_probe_edge  = cycle;
            probe_in_flight = 1'b0;
            probe_at        = -1;
        end else if (handshake) begin
            last_progress = cycle;
            if (smp_accepted == 0)
                smp_first_edge = cycle;
            smp_accepted++;
            if (cycle > rate_from && cycle <= rate_to)
                rate_beats++;
            if (smp_flight_injected)
                smp_inject_before = -1;
            else begin
                if (smp_flight_index == pulse_after)
                    pulse_stage = pulse_double ? 1 : 2;
                smp_next = smp_flight_index + 1;
            end
            smp_in_flight = 1'b0;
        end
        if (!stream_hold && !smp_enable && probe_at >= 0 && cycle + 1 >= probe_at) begin
            // wrong-chain beat at a planned edge, between packets
            if (!probe_in_flight) begin
                s_smp_tdata     <= 24'hA5_C396;
                s_smp_tuser     <= 1'b1;
                s_smp_tvalid    <= 1'b1;
                probe_in_flight = 1'b1;
            end
        end else if (stream_hold || !smp_enable) begin
            smp_in_flight   = 1'b0;
            probe_in_flight = 1'b0;
            s_smp_tvalid    <= 1'b0;
        end else if (!smp_in_flight) begin
            if ($countones(smp_history) <= 3 && smp_inject_before >= 0 && smp_next == smp_inject_before) begin
                s_smp_tdata         <= 24'h5A_3C96;
                s_smp_tuser         <= ~smp_mem[smp_slot*SMP_DEPTH + smp_next][24];
                s_smp_tvalid        <= 1'b1;
                smp_in_flight       = 1'b1;
                smp_flight_injected = 1'b1;
            end else if ($countones(smp_history) <= 3 && smp_next < smp_end) begin
                s_smp_tdata         <= smp_mem[smp_slot*SMP_DEPTH + smp_next % n_smp[smp_slot]][23:0];
                s_smp_tuser         <= smp_mem[smp_slot*SMP_DEPTH + smp_next % n_smp[smp_slot]][24];
                s_smp_tvalid        <= 1'b1;
                smp_in_flight       = 1'b1;
                smp_flight_injected = 1'b0;
                smp_flight_index    = smp_next;
            end else
                s_smp_tvalid <= 1'b0;
        end

        // packet start, random sideband between pulses
        void'(xorshift(engine_rng));
        sb_pkt_start <= 1'b0;
        sb_cfo       <= engine_rng[23:0];
        sb_nsym      <= engine_rng[31:20];
        if (pulse_stage == 1) begin
            sb_pkt_start <= 1'b1;
            sb_cfo       <= ~pulse_cfo;
            sb_nsym      <= pulse_nsym + 12'd5;
            pulse_stage  = 2;
        end else if (pulse_stage == 2) begin
            sb_pkt_start <= 1'b1;
            sb_cfo       <= pulse_cfo;
            sb_nsym      <= pulse_nsym;
            pulse_stage  = 0;
            pulse_after  = -1;
            pulse_edge   = cycle + 1;
            if (second_after >= 0) begin
                pulse_after  = second_after;
                pulse_cfo    = second_cfo;
                pulse_nsym   = second_nsym;
                second_after = -1;
            end
        end

        // FFT sink
        handshake = !stream_hold && m_fft_tvalid === 1'b1 && m_fft_tready;
        if (handshake) begin
            last_progress = cycle;
            fft_beat = {m_fft_tuser, m_fft_tdata};
            fft_count++;
            fft_pkt_beats++;
            if (fft_beat[29] && !fft_beat[28]) begin
                fft_starts++;
                fft_start_count = fft_count - 1;
                fft_pkt_beats   = 1;
            end
            if (fft_skipping) begin
                if (fft_beat[29]) begin
                    fft_skipping = 1'b0;
                    fft_slot     = fft_next_slot;
                    fft_idx      = fft_first[fft_next_slot];
                    fft_end      = n_fft[fft_next_slot];
                    fft_check_end = fft_end;
                end else begin
                    if (fft_beat[28] != 1'(fft_junk % 2))
                        fail($sformatf("FFT beat %0d between packets has chain %0d", fft_count - 1, fft_beat[28]));
                    fft_junk++;
                end
            end
            if (!fft_skipping) begin
                if (fft_idx >= fft_end && fft_free_tail)
                    fft_tail_beats++;
                else if (fft_idx >= fft_end)
                    fail($sformatf("FFT beat %0d (%h) beyond the %0d expected", fft_count - 1, fft_beat, fft_end));
                else begin
                    fft_expected = fft_mem[fft_slot*FFT_DEPTH + fft_idx][29:0];
                    if (fft_idx < fft_check_end) begin
                        fft_checked++;
                        if (fft_beat !== fft_expected) begin
                            fft_mismatches++;
                            if (fft_mismatches == 1 && errors >= 25)
                                $display("[%0d] first FFT mismatch at %s fft_out.hex line %0d: got %h, expected %h",
                                         cycle, case_name[fft_slot], fft_idx, fft_beat, fft_expected);
                            fail($sformatf("%s fft_out.hex line %0d: got %h, expected %h",
                                           case_name[fft_slot], fft_idx, fft_beat, fft_expected));
                        end
                    end
                    if (fft_idx == fft_watch_line)
                        fft_watch_edge = cycle;
                    fft_idx++;
                    if (fft_idx == fft_end && fft_splice) begin
                        fft_splice   = 1'b0;
                        fft_skipping = 1'b1;
                        fft_junk     = 0;
                    end
                end
            end
        end
        if (gap_watch && !stream_hold && fft_count != 0) begin
            if (m_fft_tvalid !== 1'b1)
                gap_run++;
            else begin
                if (gap_run >= GAP_CYCLES)
                    check_hold(gap_run);
                if (gap_run > gap_longest)
                    gap_longest = gap_run;
                gap_run = 0;
            end
        end
        void'(xorshift(engine_rng));
        case (fft_ready_mode)
            0:       m_fft_tready <= 1'b1;
            1:       m_fft_tready <= engine_rng[7:0] < READY_PCT;
            default: m_fft_tready <= 1'b0;
        endcase

        // tone source
        handshake = !stream_hold && s_tone_tvalid && s_tone_tready === 1'b1;
        if (tone_no_wait && !stream_hold && s_tone_tvalid && s_tone_tready !== 1'b1)
            fail("s_tone_tready was 0 for a tone offered at the FFT rate");
        if (tail_no_wait && !stream_hold && s_tone_tvalid && s_tone_tready !== 1'b1 && tone_cur.mark == MARK_TAIL)
            fail($sformatf("s_tone_tready fell in the tail of a tracked symbol (index %0d)", tone_cur.beat[87:76]));
        if (!stream_hold && s_tone_tvalid && s_tone_tready !== 1'b1 && tone_cur.mark == MARK_PROBE)
            probe_refused++;
        if (handshake) begin
            last_progress  = cycle;
            tone_last_edge = cycle;
            if (tone_accepted == 0)
                tone_first_edge = cycle;
            tone_accepted++;
            if (tone_cur.mark == MARK_LAST_PILOT && tone_cur.sym >= 0 && tone_cur.sym < MAX_SYMBOLS)
                last_pilot_edge[tone_cur.sym] = cycle;
            if (tone_cur.mark == MARK_PROBE)
                probe_edge = cycle;
            tone_busy = 1'b0;
        end
        if (stream_hold) begin
            tone_busy      = 1'b0;
            tone_gate_edge = -1;
            s_tone_tvalid  <= 1'b0;
        end else if (!tone_busy) begin
            ready_to_send = 1'b0;
            if (tone_q.size() != 0) begin
                head = tone_q[0];
                ready_to_send = 1'b1;
                if (head.gate >= 0) begin
                    if (fft_count >= head.gate && tone_gate_edge < 0)
                        tone_gate_edge = cycle;
                    if (tone_gate_edge < 0 || cycle + 1 < tone_gate_edge + head.delay)
                        ready_to_send = 1'b0;
                end
                if (cycle + 1 < tone_last_edge + head.gap || cycle + 1 < head.at_edge)
                    ready_to_send = 1'b0;
                if (head.wait_det >= 0 && det_started < head.wait_det)
                    ready_to_send = 1'b0;
            end
            if (ready_to_send) begin
                tone_cur       = tone_q.pop_front();
                tone_gate_edge = -1;
                tone_busy      = 1'b1;
                s_tone_tdata   <= tone_cur.beat[75:0];
                s_tone_tuser   <= tone_cur.beat[89:76];
                s_tone_tlast   <= tone_cur.beat[90];
                s_tone_tvalid  <= 1'b1;
            end else
                s_tone_tvalid <= 1'b0;
        end

        // detector sink
        if (!stream_hold && m_det_tvalid === 1'b1) begin
            if (!det_in_symbol) begin
                det_in_symbol    = 1'b1;
                det_symbol_beats = 0;
                if (det_started < MAX_SYMBOLS) begin
                    det_first_valid[det_started] = cycle;
                    det_stalled[det_started]     = 1'b0;
                end
                det_started++;
            end
            if (!m_det_tready && det_started <= MAX_SYMBOLS)
                det_stalled[det_started - 1] = 1'b1;
        end
        handshake = !stream_hold && m_det_tvalid === 1'b1 && m_det_tready;
        if (handshake) begin
            last_progress = cycle;
            det_symbol_beats++;
            check_det_beat();
            if (m_det_tlast === 1'b1) begin
                if (det_done < MAX_SYMBOLS)
                    det_last_edge[det_done] = cycle;
                det_done++;
                det_in_symbol = 1'b0;
            end
        end
        void'(xorshift(engine_rng));
        case (det_ready_mode)
            0:       m_det_tready <= 1'b1;
            1:       m_det_tready <= engine_rng[7:0] < READY_PCT;
            default: m_det_tready <= 1'b0;
        endcase
    end

    // A hold may end only on chain 0 of packet output (n + D) L, for a
    // symbol n from 1 to sb_nsym - 1.
    function automatic void check_hold(input int length);
        longint pkt_beat  = fft_count - 1 - fft_start_count;
        longint output_no = pkt_beat / 2;
        longint symbol_no = output_no / hold_length - hold_delay;
        gaps++;
        note($sformatf("m_fft_tvalid low for %0d cycles before packet output %0d, chain %0d", length, output_no,
                       pkt_beat % 2));
        if (fft_starts == 0 || pkt_beat % 2 != 0 || output_no % hold_length != 0 || symbol_no < 1 ||
            (hold_nsym != 0 && symbol_no > hold_nsym - 1))
            fail($sformatf("hold before packet output %0d (chain %0d), where no update of symbols 1 to %0d is due (D = %0d, L = %0d)",
                           output_no, pkt_beat % 2, hold_nsym - 1, hold_delay, hold_length));
    endfunction

    task automatic watch_holds(input int slot);
        gap_watch   = 1'b1;
        gap_run     = 0;
        hold_length = param(slot, 10);
        hold_delay  = param(slot, 11);
        hold_nsym   = param(slot, 6);
    endtask

    // one m_det_ beat against the expected entries
    function automatic void check_det_beat();
        logic [3:0]  keep;
        logic [44:0] entry;
        logic [44:0] expected;
        bit          empty_seen = 1'b0;
        bit          closes     = 1'b0;
        int          kept       = 0;

        for (int l = 0; l < MAX_LANES; l++) begin
            keep = m_det_tkeep[4*l +: 4];
            if (l >= lanes) begin
                if (keep !== 4'h0)
                    fail($sformatf("m_det_tkeep lane %0d set above the %0d lanes of CONFIG", l, lanes));
            end else if (keep === 4'hF) begin
                if (empty_seen)
                    fail($sformatf("m_det_ lane %0d kept after an empty lane", l));
                entry = {m_det_tuser[13*l +: 13], m_det_tdata[32*l +: 32]};
                kept++;
                if (det_q.size() == 0)
                    fail($sformatf("detector entry %h with none expected", entry));
                else begin
                    expected = det_q.pop_front();
                    det_checked++;
                    if (entry !== expected) begin
                        det_mismatches++;
                        if (det_mismatches == 1 && errors >= 25)
                            $display("[%0d] first detector mismatch at entry %0d: got %h, expected %h", cycle,
                                     det_checked - 1, entry, expected);
                    end
                    if (entry !== expected)
                        fail($sformatf("detector entry %0d (lane %0d): got chain %0d index %0d data %h, expected chain %0d index %0d data %h",
                                       det_checked - 1, l, entry[44], entry[43:32], entry[31:0],
                                       expected[44], expected[43:32], expected[31:0]));
                    if (expected[44:32] == {1'b1, 12'd4095})
                        closes = 1'b1;
                end
            end else if (keep === 4'h0)
                empty_seen = 1'b1;
            else
                fail($sformatf("m_det_tkeep lane %0d is %b, not all equal", l, keep));
        end
        if (kept == 0)
            fail("m_det_ beat without an entry");
        if (m_det_tlast !== closes)
            fail($sformatf("m_det_tlast is %b on a beat %s entry (4095, chain 1)", m_det_tlast,
                           closes ? "with" : "without"));
        if (m_det_tlast !== 1'b1 && kept != lanes)
            fail($sformatf("m_det_ beat with %0d of %0d lanes before tlast", kept, lanes));
    endfunction

    // ------------------------------------------------------------------------
    // Protocol assertions
    // ------------------------------------------------------------------------

    // Each reset is registered once in the block, so its outputs may move for
    // two edges after the pin falls and until the edge after it rises.
    logic [2:0] clk_reset_history  = '0;
    logic [2:0] aclk_reset_history = '0;

    always @(posedge clk)  clk_reset_history  <= {clk_reset_history[1:0], rst_n};
    always @(posedge aclk) aclk_reset_history <= {aclk_reset_history[1:0], aresetn};

    wire clk_run  = rst_n && &clk_reset_history;
    wire aclk_run = aresetn && &aclk_reset_history;

    // stream masters hold tvalid and data
    a_fft_hold: assert property (@(posedge clk) disable iff (!clk_run)
        m_fft_tvalid && !m_fft_tready |=> m_fft_tvalid && $stable({m_fft_tuser, m_fft_tdata}));
    a_det_hold: assert property (@(posedge clk) disable iff (!clk_run)
        m_det_tvalid && !m_det_tready |=> m_det_tvalid &&
        $stable({m_det_tlast, m_det_tkeep, m_det_tuser, m_det_tdata}));
    a_smp_hold: assert property (@(posedge clk) disable iff (!clk_run)
        s_smp_tvalid && !s_smp_tready |=> s_smp_tvalid && $stable({s_smp_tuser, s_smp_tdata}));
    a_tone_hold: assert property (@(posedge clk) disable iff (!clk_run)
        s_tone_tvalid && !s_tone_tready |=> s_tone_tvalid &&
        $stable({s_tone_tlast, s_tone_tuser, s_tone_tdata}));

    // AXI4-Lite channels hold valid and payload
    a_aw_hold: assert property (@(posedge aclk) disable iff (!aclk_run)
        s_axil_awvalid && !s_axil_awready |=> s_axil_awvalid && $stable(s_axil_awaddr));
    a_w_hold: assert property (@(posedge aclk) disable iff (!aclk_run)
        s_axil_wvalid && !s_axil_wready |=> s_axil_wvalid && $stable({s_axil_wstrb, s_axil_wdata}));
    a_b_hold: assert property (@(posedge aclk) disable iff (!aclk_run)
        s_axil_bvalid && !s_axil_bready |=> s_axil_bvalid && $stable(s_axil_bresp));
    a_ar_hold: assert property (@(posedge aclk) disable iff (!aclk_run)
        s_axil_arvalid && !s_axil_arready |=> s_axil_arvalid && $stable(s_axil_araddr));
    a_r_hold: assert property (@(posedge aclk) disable iff (!aclk_run)
        s_axil_rvalid && !s_axil_rready |=> s_axil_rvalid && $stable({s_axil_rresp, s_axil_rdata}));

    // known control after reset
    a_clk_known: assert property (@(posedge clk) disable iff (!clk_run)
        !$isunknown({s_smp_tready, m_fft_tvalid, s_tone_tready, m_det_tvalid}));
    a_fft_known: assert property (@(posedge clk) disable iff (!clk_run)
        m_fft_tvalid |-> !$isunknown({m_fft_tuser, m_fft_tdata}));
    a_det_known: assert property (@(posedge clk) disable iff (!clk_run)
        m_det_tvalid |-> !$isunknown({m_det_tlast, m_det_tkeep}));
    a_aclk_known: assert property (@(posedge aclk) disable iff (!aclk_run)
        !$isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid}));
    a_b_known: assert property (@(posedge aclk) disable iff (!aclk_run)
        s_axil_bvalid |-> !$isunknown(s_axil_bresp));
    a_r_known: assert property (@(posedge aclk) disable iff (!aclk_run)
        s_axil_rvalid |-> !$isunknown({s_axil_rresp, s_axil_rdata}));

    // responses follow their requests
    int axi_aw_count = 0;
    int axi_w_count  = 0;
    int axi_b_count  = 0;
    int axi_ar_count = 0;
    int axi_r_count  = 0;

    // counts restart only while the block's own reset acts, so the first
    // handshakes after aresetn rises are counted
    always @(posedge aclk) begin : axi_monitor
        if (!aresetn || !aclk_reset_history[0]) begin
            axi_aw_count = 0;
            axi_w_count  = 0;
            axi_b_count  = 0;
            axi_ar_count = 0;
            axi_r_count  = 0;
        end else begin
            if (s_axil_bvalid === 1'b1 && axi_b_count >= (axi_aw_count < axi_w_count ? axi_aw_count : axi_w_count))
                fail("s_axil_bvalid before the write was accepted");
            if (s_axil_rvalid === 1'b1 && axi_r_count >= axi_ar_count)
                fail("s_axil_rvalid before the read was accepted");
            if (s_axil_awvalid && s_axil_awready) axi_aw_count++;
            if (s_axil_wvalid  && s_axil_wready)  axi_w_count++;
            if (s_axil_bvalid  && s_axil_bready)  axi_b_count++;
            if (s_axil_arvalid && s_axil_arready) axi_ar_count++;
            if (s_axil_rvalid  && s_axil_rready)  axi_r_count++;
        end
    end

    // ------------------------------------------------------------------------
    // AXI4-Lite master
    // ------------------------------------------------------------------------

    // The master drives on the clk falling edge after an aclk rising edge and
    // samples on the clk falling edge before the next one. Coroutines resumed
    // on a rising edge run in a different order in each simulator.
    localparam int AXI_TIMEOUT = 2000;

    longint axi_accept_edge = 0;
    longint axi_read_edge   = 0;

    task automatic axi_drive_point();
        do
            @(negedge clk);
        while (aclk !== 1'b1);
    endtask

    // returns with cycle + 1 the aclk edge about to sample the bus
    task automatic axi_sample_point();
        do
            @(negedge clk);
        while (aclk !== 1'b0);
    endtask

    // the drive point after aclk edge edge_no, never the current one
    task automatic axi_wait_drive(input longint edge_no);
        do
            axi_drive_point();
        while (cycle < edge_no);
    endtask

    task automatic axi_write_full(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                  input int aw_wait, input int w_wait, input int b_wait, input longint start_edge);
        longint aw_edge = -1;
        longint w_edge  = -1;
        int     count   = 0;

        axi_wait_drive(start_edge);
        fork
            begin
                int aw_count = 0;
                repeat (aw_wait) axi_drive_point();
                s_axil_awaddr  = addr;
                s_axil_awvalid = 1'b1;
                do begin
                    axi_sample_point();
                    if (++aw_count > AXI_TIMEOUT) abort($sformatf("AXI write address %h never accepted", addr));
                end while (s_axil_awready !== 1'b1);
                aw_edge = cycle + 1;
                axi_drive_point();
                s_axil_awvalid = 1'b0;
                s_axil_awaddr  = seq_random();
            end
            begin
                int w_count = 0;
                repeat (w_wait) axi_drive_point();
                s_axil_wdata  = data;
                s_axil_wstrb  = strb;
                s_axil_wvalid = 1'b1;
                do begin
                    axi_sample_point();
                    if (++w_count > AXI_TIMEOUT) abort($sformatf("AXI write data for %h never accepted", addr));
                end while (s_axil_wready !== 1'b1);
                w_edge = cycle + 1;
                axi_drive_point();
                s_axil_wvalid = 1'b0;
                s_axil_wdata  = seq_random();
                s_axil_wstrb  = seq_random();
            end
        join
        axi_accept_edge = aw_edge > w_edge ? aw_edge : w_edge;
        repeat (b_wait) axi_drive_point();
        s_axil_bready = 1'b1;
        do begin
            axi_sample_point();
            if (++count > AXI_TIMEOUT) abort($sformatf("AXI write response for %h never came", addr));
        end while (s_axil_bvalid !== 1'b1);
        if (s_axil_bresp !== 2'b00)
            fail($sformatf("write of %h answered %b, not OKAY", addr, s_axil_bresp));
        axi_drive_point();
        s_axil_bready = 1'b0;
    endtask

    task automatic axi_write(input logic [11:0] addr, input logic [31:0] data);
        axi_write_full(addr, data, 4'hF, 0, 0, 0, 0);
    endtask

    task automatic axi_read_full(input logic [11:0] addr, output logic [31:0] data, input int r_wait,
                                 input longint start_edge);
        int count = 0;
        axi_wait_drive(start_edge);
        s_axil_araddr  = addr;
        s_axil_arvalid = 1'b1;
        do begin
            axi_sample_point();
            if (++count > AXI_TIMEOUT) abort($sformatf("AXI read address %h never accepted", addr));
        end while (s_axil_arready !== 1'b1);
        axi_read_edge = cycle + 1;
        axi_drive_point();
        s_axil_arvalid = 1'b0;
        s_axil_araddr  = seq_random();
        repeat (r_wait) axi_drive_point();
        s_axil_rready = 1'b1;
        count = 0;
        do begin
            axi_sample_point();
            if (++count > AXI_TIMEOUT) abort($sformatf("AXI read data for %h never came", addr));
        end while (s_axil_rvalid !== 1'b1);
        data = s_axil_rdata;
        if (s_axil_rresp !== 2'b00)
            fail($sformatf("read of %h answered %b, not OKAY", addr, s_axil_rresp));
        axi_drive_point();
        s_axil_rready = 1'b0;
    endtask

    task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
        axi_read_full(addr, data, 0, 0);
    endtask

    task automatic expect_reg(input logic [11:0] addr, input logic [31:0] expected, input string what);
        logic [31:0] data;
        axi_read(addr, data);
        if (data !== expected)
            fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, expected));
    endtask

    task automatic expect_status(input logic [31:0] expected, input string what);
        expect_reg(A_STATUS, expected, {"STATUS ", what});
    endtask

    task automatic clear_status(input logic [31:0] bits);
        axi_write(A_STATUS, bits);
    endtask

    // ------------------------------------------------------------------------
    // Run building blocks
    // ------------------------------------------------------------------------

    task automatic sync();
        @(negedge clk);
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic bring_up();
        logic [31:0] data;
        rst_n       = 1'b0;
        aresetn     = 1'b0;
        stream_hold = 1'b1;
        repeat (8) @(posedge aclk);
        sync();
        while (!aclk) sync();
        rst_n       = 1'b1;
        aresetn     = 1'b1;
        stream_hold = 1'b0;
        wait_cycles(8);
        expect_reg(A_ID, ID_VALUE, "ID");
        axi_read(A_CONFIG, data);
        if (data[31:2] !== '0 || data[1:0] === 2'd0 || $isunknown(data))
            abort($sformatf("CONFIG reads %h, not a lane count of 1 to 3", data));
        lanes = data[1:0];
    endtask

    // the case's registers, read back
    task automatic configure(input int slot);
        for (int r = 0; r < NREGS; r++)
            axi_write(RW_ADDR[r], param(slot, 8 + r));
        check_registers(slot, "after configuration");
    endtask

    task automatic check_registers(input int slot, input string what);
        for (int r = 0; r < NREGS; r++)
            expect_reg(RW_ADDR[r], param(slot, 8 + r) & RW_MASK[r], what);
    endtask

    task automatic check_reset_values(input string what);
        for (int r = 0; r < NREGS; r++)
            expect_reg(RW_ADDR[r], RW_RESET[r], what);
    endtask

    task automatic push_tone(input logic [90:0] beat, input int gate, input int delay, input int gap,
                             input longint at_edge, input int wait_det, input int sym, input logic [1:0] mark);
        tone_op_t op;
        op.beat     = beat;
        op.gate     = gate;
        op.delay    = delay;
        op.gap      = gap;
        op.at_edge  = at_edge;
        op.wait_det = wait_det;
        op.sym      = sym;
        op.mark     = mark;
        tone_q.push_back(op);
    endtask

    function automatic logic [90:0] case_tone(input int slot, input int sym, input int k);
        return tone_mem[slot*TONE_DEPTH + sym*TONES + k][90:0];
    endfunction

    // beats first_k to last_k of a case symbol, gated on the FFT beats when it opens
    task automatic queue_symbol(input int slot, input int sym, input int first_k, input int last_k, input int gap,
                                input int gate_offset, input int tracked_id);
        int last_pilot = last_pilot_k[slot*GATE_DEPTH + sym];
        logic [1:0] mark;
        for (int k = first_k; k <= last_k; k++) begin
            mark = MARK_NONE;
            if (tracked_id >= 0 && k == last_pilot)
                mark = MARK_LAST_PILOT;
            else if (tracked_id >= 0 && k > last_pilot)
                mark = MARK_TAIL;
            push_tone(case_tone(slot, sym, k),
                      k == 0 ? int'(gate_mem[slot*GATE_DEPTH + sym][31:0]) + gate_offset : -1,
                      k == 0 ? FFT_LATENCY : 0, gap, 0, -1, tracked_id, mark);
        end
    endtask

    task automatic expect_file_entries(input int slot, input int sym, input int first_k, input int last_k);
        for (int k = first_k; k <= last_k; k++)
            for (int c = 0; c < 2; c++)
                det_q.push_back(det_mem[slot*DET_DEPTH + sym*2*TONES + 2*k + c][44:0]);
    endtask

    task automatic expect_uncorrected(input logic [90:0] beat);
        det_q.push_back({1'b0, beat[87:76], uncorrected(beat[18:0], beat[37:19])});
        det_q.push_back({1'b1, beat[87:76], uncorrected(beat[56:38], beat[75:57])});
    endtask

    task automatic expect_zeros(input int first_k, input int last_k);
        for (int k = first_k; k <= last_k; k++) begin
            det_q.push_back({1'b0, 12'(k), 32'h0});
            det_q.push_back({1'b1, 12'(k), 32'h0});
        end
    endtask

    // samples from beat first_beat, packet start after the handshake of pair K - 1
    task automatic arm_samples(input int slot, input int first_beat, input bit double_pulse);
        smp_slot          = slot;
        smp_next          = first_beat;
        smp_end           = n_smp[slot];
        pulse_after       = 2 * (case_k[slot] - 1);
        pulse_double      = double_pulse;
        pulse_stage       = 0;
        pulse_cfo         = param(slot, 5);
        pulse_nsym        = param(slot, 6);
        smp_enable        = 1'b1;
    endtask

    task automatic arm_fft(input int slot);
        fft_slot      = slot;
        fft_idx       = 0;
        fft_end       = n_fft[slot];
        fft_check_end = n_fft[slot];
        fft_skipping  = 1'b0;
        fft_splice    = 1'b0;
    endtask

    // a whole case from the clk reset on
    task automatic start_case(input int slot, input int gap);
        sync();
        arm_fft(slot);
        for (int j = 0; j < n_sym[slot]; j++) begin
            queue_symbol(slot, j, 0, TONES - 1, gap, 0, j == 0 ? -1 : j);
            expect_file_entries(slot, j, 0, TONES - 1);
        end
        arm_samples(slot, 0, 1'b0);
    endtask

    task automatic wait_traffic(input string what);
        while (!traffic_done())
            sync();
        wait_cycles(200);
        note($sformatf("%s done: %0d FFT beats and %0d detector entries compared, %0d and %0d differ", what,
                       fft_checked, det_checked, fft_mismatches, det_mismatches));
    endtask

    task automatic wait_until_fft(input longint beats);
        while (fft_count < beats)
            sync();
    endtask

    // clk reset with the pin low for low_cycles; checks the quiet window
    longint      reset_fall_edge = 0;
    longint      reset_rise_edge = 0;
    longint      last_rise_edge  = 0;
    int          replay_slot     = -1;
    logic [90:0] replay_stray    = '0;

    // the case again from its start, offered in the first cycle after the reset
    task automatic arm_replay();
        arm_fft(replay_slot);
        push_tone(replay_stray, -1, 0, 1, 0, -1, -1, MARK_NONE);
        for (int j = 0; j < n_sym[replay_slot]; j++) begin
            queue_symbol(replay_slot, j, 0, TONES - 1, 4, 0, -1);
            expect_file_entries(replay_slot, j, 0, TONES - 1);
        end
        arm_samples(replay_slot, 0, 1'b0);
        replay_slot = -1;
    endtask

    task automatic clk_reset(input int low_cycles);
        sync();
        rst_n           = 1'b0;
        stream_hold     = 1'b1;
        reset_fall_edge = cycle + 1;
        fork
            begin
                wait_cycles(low_cycles - 1);
                rst_n           = 1'b1;
                stream_hold     = 1'b0;
                reset_rise_edge = cycle + 1;
                smp_enable      = 1'b0;
                smp_accepted    = 0;
                tone_accepted   = 0;
                fft_count       = 0;
                tone_q.delete();
                det_q.delete();
                det_in_symbol   = 1'b0;
                smp_inject_before = -1;
                pulse_after     = -1;
                pulse_stage     = 0;
                last_rise_edge  = reset_rise_edge;
                gap_run         = 0;
                if (replay_slot >= 0)
                    arm_replay();
            end
            begin
                // sampled low from reset_fall_edge, outputs settle two edges later
                while (cycle + 1 < reset_fall_edge + 2)
                    sync();
                while (reset_rise_edge == 0 || cycle + 1 <= reset_rise_edge + 1) begin
                    if (s_smp_tready !== 1'b0 || s_tone_tready !== 1'b0 || m_fft_tvalid !== 1'b0 ||
                        m_det_tvalid !== 1'b0)
                        fail($sformatf("clk reset: ready or valid not 0 at edge %0d (readys %b %b, valids %b %b)",
                                       cycle + 1, s_smp_tready, s_tone_tready, m_fft_tvalid, m_det_tvalid));
                    sync();
                end
            end
        join
        reset_rise_edge = 0;
    endtask

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------

    task automatic run_workload();
        int worst_latency = -1;
        int worst_drain   = -1;
        int drain_limit;
        int rate;

        load_case(0, "plus40_6sym");
        configure(0);
        smp_no_wait  = 1'b1;
        tone_no_wait = 1'b1;
        tail_no_wait = 1'b1;
        start_case(0, 4);

        while (smp_accepted < 2000)
            sync();
        rate_from = cycle;
        rate_to   = cycle + 40000;
        while (cycle <= rate_to)
            sync();
        if (smp_next >= smp_end)
            fail("the sample stream ended inside the rate window");
        rate = int'(rate_beats * 1000 / (rate_to - rate_from));

        wait_traffic("plus40_6sym");
        expect_status(0, "after the workload");

        drain_limit = (2 * TONES + lanes - 1) / lanes;
        for (int s = 1; s < n_sym[0]; s++) begin
            if (s >= det_done)
                fail($sformatf("symbol %0d never drained", s));
            else if (det_last_edge[s - 1] >= last_pilot_edge[s])
                fail($sformatf("symbol %0d: last pilot before the previous drain ended, latency not measurable", s));
            else begin
                worst_latency = max_int(worst_latency, int'(det_first_valid[s] - last_pilot_edge[s]));
                worst_drain   = max_int(worst_drain, int'(det_last_edge[s] - det_first_valid[s] + 1));
            end
        end
        $display("FIGURE tone_latency_cycles %0d", worst_latency);
        $display("FIGURE drain_cycles %0d", worst_drain);
        $display("FIGURE tone_lanes %0d", lanes);
        $display("FIGURE sample_beats_per_kcycle %0d", rate);
        if (worst_latency < 0 || worst_latency > 36)
            fail($sformatf("tone latency %0d cycles, limit 36", worst_latency));
        if (worst_drain < 0 || worst_drain > drain_limit)
            fail($sformatf("drain of %0d cycles, limit %0d", worst_drain, drain_limit));
        if (rate < 800)
            fail($sformatf("%0d sample beats per 1000 cycles, at least 800 needed", rate));
    endtask

    function automatic int max_int(input int a, input int b);
        return a > b ? a : b;
    endfunction

    task automatic run_minus40();
        load_case(0, "minus40_6sym");
        configure(0);
        fft_ready_mode = 1;
        det_ready_mode = 1;
        start_case(0, 4);
        wait_traffic("minus40_6sym with backpressure");
        expect_status(0, "after minus40_6sym");
    endtask

    // The first case's samples repeat until outputs pass (sb_nsym + D) L, where
    // an update that never comes must not be waited for.
    task automatic run_exit3();
        int     exit_output;
        longint pairs;

        load_case(0, "plus40_3sym");
        load_case(1, "minus40_3sym");
        configure(0);
        watch_holds(0);
        exit_output = (param(0, 6) + param(0, 11)) * param(0, 10);
        pairs       = case_k[0] + (longint'(exit_output) + 512) * 3 / 2;
        start_case(0, 4);
        smp_end       = int'(2 * pairs);
        fft_free_tail = 1'b1;
        wait_traffic("plus40_3sym, samples repeated after its end");
        note($sformatf("%0d FFT beats after the case, up to packet output %0d", fft_tail_beats, fft_pkt_beats / 2));
        if (fft_pkt_beats / 2 < exit_output + 256)
            fail($sformatf("outputs stopped at packet output %0d, before %0d + 256", fft_pkt_beats / 2, exit_output));
        expect_status(0, "after the first packet");

        clk_reset(8);
        fft_free_tail = 1'b0;
        configure(1);
        watch_holds(1);
        start_case(1, 4);
        wait_traffic("minus40_3sym");
        expect_status(0, "after the second packet");
    endtask

    task automatic run_late();
        load_case(0, "late_7sym");
        configure(0);
        watch_holds(0);
        start_case(0, 4);
        wait_traffic("late_7sym");
        note($sformatf("%0d m_fft_tvalid gaps of %0d cycles or more, longest %0d", gaps, GAP_CYCLES, gap_longest));
        if (gaps == 0)
            fail("no m_fft_tvalid gap from a late-estimate hold");
        expect_status(LATE_ESTIMATE, "after late_7sym");
    endtask

    task automatic run_clk_reset();
        load_case(0, "plus40_3sym");
        configure(0);
        start_case(0, 4);

        // rst_n low on a single edge while samples flow
        wait_until_fft(2000);
        replay_slot  = 0;
        replay_stray = case_tone(0, 0, 2000);
        clk_reset(2);
        note("rst_n low on one edge after 2,000 FFT beats, case replayed");

        // symbol 0 half sent
        while (tone_accepted < 2000)
            sync();
        replay_slot  = 0;
        replay_stray = case_tone(0, 0, 2000);
        fork
            clk_reset(24);
            begin
                logic [31:0] data;
                wait_cycles(2);
                axi_read(A_IQ0, data);
                if (data !== param(0, 8))
                    fail($sformatf("IQ0 reads %h during the clk reset", data));
                axi_read(RW_ADDR[2], data);
                if (data !== param(0, 10))
                    fail($sformatf("SYMBOL_LENGTH reads %h during the clk reset", data));
            end
        join
        while (smp_accepted == 0 || tone_accepted == 0)
            sync();
        if (smp_first_edge <= last_rise_edge + 1 || tone_first_edge <= last_rise_edge + 1)
            fail("a beat offered in the first cycle after the clk reset was accepted in that cycle");
        check_registers(0, "after the clk reset");
        expect_status(0, "after the clk reset");
        wait_traffic("plus40_3sym replayed after the clk reset");
        expect_status(0, "at the end");
    endtask

    task automatic run_aclk_reset();
        longint fall_edge;
        longint rise_edge = 0;
        logic [31:0] data;

        load_case(0, "plus40_3sym");
        configure(0);
        smp_inject_before = 1000;
        start_case(0, 4);
        wait_until_fft(12000);

        // aresetn low on six aclk edges, from the next one
        axi_drive_point();
        aresetn   = 1'b0;
        fall_edge = cycle + 2;
        fft_check_end = fft_idx;
        note($sformatf("aclk reset after %0d FFT beats; later beats are counted, not compared", fft_idx));
        fork
            begin
                repeat (6) axi_drive_point();
                aresetn   = 1'b1;
                rise_edge = cycle + 2;
                // offered in the first aclk cycle after the reset
                fork
                    axi_write_full(A_SFO_RATIO, 32'h0000_1234, 4'hF, 0, 0, 0, rise_edge);
                    axi_read_full(RW_ADDR[2], data, 0, rise_edge);
                join
                if (axi_accept_edge <= rise_edge + 2 || axi_read_edge <= rise_edge + 2)
                    fail("an AXI access offered in the first aclk cycle after the reset was accepted in it");
                if (data !== RW_RESET[2])
                    fail($sformatf("SYMBOL_LENGTH reads %h after the aclk reset", data));
            end
            begin
                // aclk edges from fall_edge + 4 through rise_edge + 2
                do begin
                    axi_sample_point();
                    if (cycle + 1 >= fall_edge + 4 &&
                        (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0 ||
                         s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0))
                        fail($sformatf("aclk reset: AXI ready or valid not 0 at edge %0d", cycle + 1));
                end while (rise_edge == 0 || cycle + 1 < rise_edge + 2);
            end
        join
        for (int r = 0; r < NREGS; r++)
            expect_reg(RW_ADDR[r], RW_ADDR[r] == A_SFO_RATIO ? 32'h1234 : RW_RESET[r], "after the aclk reset");
        expect_reg(A_ID, ID_VALUE, "after the aclk reset");
        expect_status(SAMPLE_ORDER, "after the aclk reset");
        wait_traffic("plus40_3sym through an aclk reset");
        if (fft_count != n_fft[0])
            fail($sformatf("%0d FFT beats after the aclk reset, %0d expected", fft_count, n_fft[0]));
        expect_status(SAMPLE_ORDER, "at the end");
        clear_status(SAMPLE_ORDER);
        expect_status(0, "after write-1-to-clear");
    endtask

    task automatic run_tone_order();
        int  error_sym;
        int  tail_k;
        longint limit_outputs;

        // tail error after the drain has started
        load_case(0, "plus40_3sym");
        configure(0);
        sync();
        arm_fft(0);
        queue_symbol(0, 0, 0, TONES - 1, 4, 0, -1);
        expect_file_entries(0, 0, 0, TONES - 1);
        queue_symbol(0, 1, 0, TONES - 1, 4, 0, 1);
        expect_file_entries(0, 1, 0, TONES - 1);
        error_sym = 2;
        tail_k    = last_pilot_k[error_sym] + 19;
        queue_symbol(0, error_sym, 0, tail_k - 1, 4, 0, error_sym);
        expect_file_entries(0, error_sym, 0, tail_k - 1);
        expect_zeros(tail_k, TONES - 1);
        // index tail_k skipped, once the drain of the symbol has begun
        push_tone(case_tone(0, error_sym, tail_k + 1), -1, 0, 4, 0, error_sym + 1, -1, MARK_NONE);
        for (int k = tail_k + 2; k < TONES; k++)
            push_tone(case_tone(0, error_sym, k), -1, 0, 4, 0, -1, -1, MARK_NONE);
        // a later symbol passes uncorrected
        for (int k = 0; k < TONES; k++) begin
            logic [90:0] beat = case_tone(0, 1, k);
            beat[89] = 1'b0;
            push_tone(beat, -1, 0, 1, 0, -1, -1, MARK_NONE);
            expect_uncorrected(beat);
        end
        arm_samples(0, 0, 1'b0);

        while (tone_accepted < 2 * TONES + tail_k + 1)
            sync();
        limit_outputs = (fft_pkt_beats / 2 / param(0, 10) + 1) * param(0, 10);
        if (param(0, 19) != 0) begin
            fft_check_end = fft_first[0] + 2 * limit_outputs;
            note($sformatf("tone order error at packet output %0d; FFT beats compared up to output %0d",
                           fft_pkt_beats / 2, limit_outputs));
        end
        wait_traffic("plus40_3sym with a tail error");
        if (fft_count != n_fft[0])
            fail($sformatf("%0d FFT beats after the tone error, %0d expected", fft_count, n_fft[0]));
        expect_status(TONE_ORDER, "after the tail error");

        // early error, recovery on the offending index-0 beat
        clk_reset(8);
        expect_status(0, "after the clk reset");
        load_case(1, "minus40_3sym");
        configure(1);
        sync();
        arm_fft(1);
        queue_symbol(1, 0, 0, TONES - 1, 4, 0, -1);
        expect_file_entries(1, 0, 0, TONES - 1);
        queue_symbol(1, 1, 0, 299, 4, 0, -1);
        for (int k = 0; k < TONES; k++) begin
            push_tone(case_tone(1, 2, k), -1, 0, k == 0 ? 4 : 1, 0, -1, -1, MARK_NONE);
            expect_uncorrected(case_tone(1, 2, k));
        end
        arm_samples(1, 0, 1'b0);
        wait_traffic("minus40_3sym with an early error");
        if (fft_count != n_fft[1])
            fail($sformatf("%0d FFT beats after the tone error, %0d expected", fft_count, n_fft[1]));
        expect_status(TONE_ORDER, "after the early error");
        clear_status(TONE_ORDER);
        expect_status(0, "after write-1-to-clear");
    endtask

    // ------------------------------------------------------------------------
    // Corner runs
    // ------------------------------------------------------------------------

    // Symbol 0 opens once the packet's output 0 has left, and every later beat
    // follows one cycle after the one before. Where the case skips an index, the
    // beat after it comes four cycles after the last pilot.
    task automatic start_corner(input int slot);
        int error_sym = param(slot, 22);
        int skipped   = param(slot, 23);

        sync();
        arm_fft(slot);
        for (int j = 0; j < n_sym[slot]; j++)
            for (int k = 0; k < TONES; k++) begin
                logic [1:0] mark = MARK_NONE;
                int         gap  = 1;
                if (error_sym != 0 && j == error_sym && k == skipped)
                    continue;
                if (error_sym != 0 && j == error_sym && k == last_pilot_k[slot*GATE_DEPTH + j])
                    mark = MARK_LAST_PILOT;
                if (error_sym != 0 && j == error_sym && k == skipped + 1) begin
                    mark = MARK_PROBE;
                    gap  = 4;
                end
                push_tone(case_tone(slot, j, k), j == 0 && k == 0 ? fft_first[slot] + 2 : -1, 0, gap, 0, -1, j,
                          mark);
            end
        for (int i = 0; i < n_det[slot]; i++)
            det_q.push_back(det_mem[slot*DET_DEPTH + i][44:0]);
        smp_no_wait = 1'b1;
        arm_samples(slot, 0, 1'b0);
    endtask

    task automatic finish_corner(input string what, input logic [31:0] status);
        wait_traffic(what);
        if (fft_count != n_fft[0])
            fail($sformatf("%0d FFT beats, %0d expected", fft_count, n_fft[0]));
        expect_status(status, {"after ", what});
    endtask

    // UPDATE_DELAY is written 0 in place of the case's value, which is the 1
    // that the register then stores
    task automatic run_update_delay0();
        load_case(0, "update_delay0");
        if (param(0, 11) != 1)
            abort("update_delay0: the case must be generated with UPDATE_DELAY 1");
        for (int r = 0; r < NREGS; r++)
            if (RW_ADDR[r] != A_UPDATE_DELAY)
                axi_write(RW_ADDR[r], param(0, 8 + r));

        // writes that leave bits 2 to 0 at 0
        axi_write(A_UPDATE_DELAY, 32'd5);
        expect_reg(A_UPDATE_DELAY, 32'd5, "UPDATE_DELAY written 5");
        axi_write(A_UPDATE_DELAY, 32'd8);
        expect_reg(A_UPDATE_DELAY, 32'd1, "UPDATE_DELAY written 8");
        axi_write(A_UPDATE_DELAY, 32'd6);
        axi_write(A_UPDATE_DELAY, 32'd0);
        expect_reg(A_UPDATE_DELAY, 32'd1, "UPDATE_DELAY written 0");
        check_registers(0, "after configuration");

        start_corner(0);
        finish_corner("update_delay0", 0);
    endtask

    task automatic run_corner_fit();
        int error_sym;
        int window;

        load_case(0, "corner_fit");
        error_sym = param(0, 22);
        if (error_sym < 1 || error_sym >= n_sym[0] || param(0, 23) != last_pilot_k[error_sym] + 1 ||
            last_pilot_k[error_sym] + 2 >= TONES)
            abort("corner_fit: the case must skip the index after the 64th pilot of a tracked symbol");
        configure(0);
        start_corner(0);

        while (probe_edge == 0)
            sync();
        window = int'(probe_edge - last_pilot_edge[error_sym]);
        note($sformatf("offending beat accepted %0d cycles after the 64th pilot", window));
        if (last_pilot_edge[error_sym] == 0 || window < 1 || window > 8)
            fail($sformatf("offending beat %0d cycles after the 64th pilot, not inside the fit", window));
        finish_corner("corner_fit", TONE_ORDER);
    endtask

    // pilots whose in-phase part is 0 in the reference and the tracked symbol
    task automatic run_pilot_zero();
        int zero_in_phase [2][2];
        int zero_pilots   [2];

        load_case(0, "pilot_zero");
        if (n_sym[0] != 2)
            abort("pilot_zero: the case must have a reference and a tracked symbol");
        for (int j = 0; j < 2; j++) begin
            int pilots = 0;
            zero_in_phase[j] = '{0, 0};
            zero_pilots[j]   = 0;
            for (int k = 0; k < TONES && pilots < 64; k++) begin
                logic [90:0] beat = case_tone(0, j, k);
                if (beat[88]) begin
                    pilots++;
                    zero_in_phase[j][0] += (beat[18:0] == 0);
                    zero_in_phase[j][1] += (beat[56:38] == 0);
                    zero_pilots[j]      += (beat[75:0] == 0);
                end
            end
            if (zero_in_phase[j][0] == 0 || zero_in_phase[j][1] == 0 || zero_pilots[j] == 0)
                abort($sformatf("pilot_zero: symbol %0d needs pilots with I = 0 on both chains and a zero pilot", j));
            note($sformatf("symbol %0d: %0d and %0d pilots with I = 0 on chains 0 and 1, %0d zero", j,
                           zero_in_phase[j][0], zero_in_phase[j][1], zero_pilots[j]));
        end
        configure(0);
        start_corner(0);
        finish_corner("pilot_zero", 0);
    endtask

    // The earlier packet's output (1 + D) L needs pair K of the new packet, so
    // it is formed after the pulse, and its update has long arrived.
    task automatic run_corner_pulse();
        int due_line;

        load_case(0, "corner_pulse");
        if (param(0, 24) <= case_k[0] || param(0, 19) != 1)
            abort("corner_pulse: the case needs a second packet and one update in force");
        configure(0);
        due_line       = fft_first[0] + 2 * (1 + param(0, 11)) * param(0, 10);
        fft_watch_line = due_line;
        start_corner(0);
        second_after = 2 * (param(0, 24) - 1);
        second_cfo   = param(0, 25);
        second_nsym  = param(0, 26);
        finish_corner("corner_pulse", 0);

        note($sformatf("second pulse at edge %0d, output %0d of the first packet left at edge %0d", pulse_edge,
                       (due_line - fft_first[0]) / 2, fft_watch_edge));
        if (fft_starts != 2)
            fail($sformatf("%0d start marks on m_fft_, 2 expected", fft_starts));
        if (fft_watch_edge == 0 || fft_watch_edge <= pulse_edge)
            fail("the output of the first packet's update left before the second pulse");
    endtask

    // ------------------------------------------------------------------------
    // Status race
    // ------------------------------------------------------------------------

    int race_open = 0;

    function automatic logic [90:0] random_opening_beat();
        logic [90:0] beat;
        beat[75:0]  = {seq_random(), seq_random(), seq_random()};
        beat[87:76] = 12'd0;
        beat[90:88] = 3'b000;
        return beat;
    endfunction

    // one order error: an index-0 beat inside the open symbol, which it closes and replaces
    task automatic race_error(input longint at_edge);
        logic [90:0] beat = random_opening_beat();
        push_tone(beat, -1, 0, 1, at_edge, -1, -1, MARK_NONE);
        expect_uncorrected(beat);
        expect_zeros(1, TONES - 1);
        race_open++;
    endtask

    // the open symbol drains and the bank before it is free
    task automatic race_settle();
        while (det_started < race_open || det_done < race_open - 1)
            sync();
        wait_cycles(8);
    endtask

    function automatic longint next_aclk_edge(input int ahead);
        longint edge_no = cycle + ahead;
        return edge_no % 2 == 1 ? edge_no : edge_no + 1;
    endfunction

    // An event at clk edge A + offset against a write-1-to-clear accepted at
    // aclk edge A, with a read accepted at A + 2 and one after the dust has
    // settled. A tone order error at E sets its bit after edge E + 1, a
    // wrong-chain beat after E + 2. The clear acts at A + 1 and loses to a set
    // there, and a read returns the bits as they stood before its edge.
    task automatic race_step(input logic [31:0] bit_mask, input int offset);
        longint      clear_edge = next_aclk_edge(40);
        longint      event_edge = clear_edge + offset;
        longint      set_edge   = event_edge + (bit_mask == TONE_ORDER ? 1 : 2);
        longint      accepted;
        logic [31:0] early;
        logic [31:0] late;
        logic [31:0] early_expected = set_edge == clear_edge + 1 ? bit_mask : 32'h0;
        logic [31:0] late_expected  = set_edge >= clear_edge + 1 ? bit_mask : 32'h0;
        string       what;

        what = $sformatf("%0s at the clear's edge %0s%0d", bit_mask == TONE_ORDER ? "order error" : "wrong-chain beat",
                         offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
        if (bit_mask == TONE_ORDER)
            race_error(event_edge);
        else
            probe_at = event_edge;
        fork
            axi_write_full(A_STATUS, bit_mask, 4'hF, 0, 0, 0, clear_edge - 2);
            axi_read_full(A_STATUS, early, 0, clear_edge);
        join
        if (bit_mask == TONE_ORDER) begin
            while (tone_q.size() != 0 || tone_busy)
                sync();
            accepted = tone_last_edge;
        end else begin
            while (probe_at >= 0)
                sync();
            accepted = smp_probe_edge;
        end
        if (accepted != event_edge || axi_accept_edge != clear_edge || axi_read_edge != clear_edge + 2)
            fail($sformatf("%s: event, clear and read at edges %0d, %0d and %0d, planned %0d, %0d and %0d", what,
                           accepted, axi_accept_edge, axi_read_edge, event_edge, clear_edge, clear_edge + 2));
        wait_cycles(24);
        axi_read(A_STATUS, late);
        note($sformatf("%s: STATUS reads %h at the clear's edge +2 and %h later", what, early, late));
        if (early !== early_expected)
            fail($sformatf("%s: STATUS read at the clear's edge +2 returned %h, expected %h", what, early,
                           early_expected));
        if (late !== late_expected)
            fail($sformatf("%s: STATUS reads %h after the race, expected %h", what, late, late_expected));
        if (late != 0) begin
            clear_status(late);
            expect_status(0, {"after ", what, " and a further clear"});
        end
        if (bit_mask == TONE_ORDER)
            race_settle();
    endtask

    task automatic run_status_race();
        int tone_offsets   [3] = '{-1, 0, 1};
        int sample_offsets [4] = '{-3, -2, -1, 0};

        sync();
        race_open = 0;
        race_error(0);
        race_settle();
        expect_status(0, "after the clk reset");

        foreach (tone_offsets[i])
            race_step(TONE_ORDER, tone_offsets[i]);
        foreach (sample_offsets[i])
            race_step(SAMPLE_ORDER, sample_offsets[i]);

        // close the open symbol with an out-of-order index
        begin
            logic [90:0] beat = random_opening_beat();
            beat[87:76] = 12'd7;
            push_tone(beat, -1, 0, 1, 0, -1, -1, MARK_NONE);
        end
        wait_traffic("status race");
        expect_status(TONE_ORDER, "at the end");
    endtask

    // ------------------------------------------------------------------------
    // Restart
    // ------------------------------------------------------------------------

    task automatic run_restart();
        int  splice_from;
        longint offset;

        load_case(0, "plus40_3sym");
        load_case(1, "minus40_6sym");
        if (param(0, 8) != param(1, 8) || param(0, 9) != param(1, 9))
            abort("restart needs two cases with the same IQ coefficients");
        configure(0);
        start_case(0, 4);
        fft_splice    = 1'b1;
        fft_next_slot = 1;

        // the second packet's registers while the first one's tones are pending
        while (smp_next < smp_end || smp_in_flight)
            sync();
        for (int r = 0; r < NREGS; r++)
            axi_write(RW_ADDR[r], param(1, 8 + r));
        while (tone_accepted < 2 * TONES + 1000)
            sync();
        splice_from = 2 * (case_k[1] - 4);
        arm_samples(1, splice_from, 1'b1);

        while (fft_starts < 2)
            sync();
        offset = fft_start_count - fft_first[1];
        note($sformatf("second start mark after %0d outputs of the old timeline", fft_junk / 2));
        if (fft_junk % 2 != 0 || fft_junk / 2 < 2 || fft_junk / 2 > 7)
            fail($sformatf("%0d FFT beats between the packets, 4 to 14 in pairs expected", fft_junk));
        if (det_done >= n_sym[0])
            fail("the first packet had drained before the second packet started");
        for (int j = 0; j < n_sym[1]; j++) begin
            queue_symbol(1, j, 0, TONES - 1, 4, int'(offset), -1);
            expect_file_entries(1, j, 0, TONES - 1);
        end
        wait_traffic("plus40_3sym then minus40_6sym");
        expect_status(0, "after the restart");
    endtask

    // ------------------------------------------------------------------------
    // Fill stress
    // ------------------------------------------------------------------------

    task automatic run_fill_stress();
        int     drain_limit;
        longint offset [2];

        load_case(0, "plus40_6sym");
        configure(0);
        tail_no_wait = 1'b1;
        start_case(0, 1);

        // m_det_tready low from inside the drain of symbol 3 until symbol 4 is fitted
        while (det_started < 4 || det_symbol_beats < 500)
            sync();
        det_ready_mode = 2;
        note("m_det_tready held low in the drain of symbol 3");
        while (last_pilot_edge[4] == 0)
            sync();
        wait_cycles(64);
        det_ready_mode = 0;
        note("m_det_tready released after the fit of symbol 4");
        wait_traffic("plus40_6sym with back-to-back tones");

        drain_limit = (2 * TONES + lanes - 1) / lanes;
        for (int s = 1; s < n_sym[0]; s++)
            if (!det_stalled[s]) begin
                note($sformatf("symbol %0d drained in %0d cycles, %0d cycles after its last pilot", s,
                               det_last_edge[s] - det_first_valid[s] + 1, det_first_valid[s] - last_pilot_edge[s]));
                if (det_last_edge[s] - det_first_valid[s] + 1 > drain_limit)
                    fail($sformatf("symbol %0d drained in %0d cycles, limit %0d", s,
                                   det_last_edge[s] - det_first_valid[s] + 1, drain_limit));
            end
        if (det_stalled[1] || det_stalled[2])
            fail("symbols 1 and 2 should drain without a stall");
        if (!det_stalled[3])
            fail("symbol 3 was not stalled across the fit of symbol 4");
        expect_status(0, "after the fill stress");

        // the same wait for a bank in bank 0 and in bank 1
        clk_reset(8);
        bank_wait(0, offset[0]);
        bank_wait(1, offset[1]);
        if (offset[0] != offset[1])
            fail($sformatf("a symbol waiting for bank 0 was accepted %0d cycles before the next drain, for bank 1 %0d",
                           offset[0], offset[1]));
        expect_status(0, "after the bank waits");
    endtask

    // uncorrected symbol of random tones, one beat a cycle
    task automatic queue_random_symbol(input logic [1:0] first_mark);
        logic [90:0] beat;
        for (int k = 0; k < TONES; k++) begin
            beat[75:0]  = {seq_random(), seq_random(), seq_random()};
            beat[87:76] = 12'(k);
            beat[89:88] = 2'b00;
            beat[90]    = (k == TONES - 1);
            push_tone(beat, -1, 0, 1, 0, -1, -1, k == 0 ? first_mark : MARK_NONE);
            expect_uncorrected(beat);
        end
    endtask

    // Symbols go into banks b, ~b and b while m_det_tready is 0, so the third
    // one must wait for the first one's drain, which ends as the second one's
    // starts. The offset runs from the third symbol's first handshake to the
    // second symbol's first detector beat.
    task automatic bank_wait(input int bank, output longint offset);
        int first = det_started;

        det_ready_mode = 2;
        probe_edge     = 0;
        probe_refused  = 0;
        queue_random_symbol(MARK_NONE);
        queue_random_symbol(MARK_NONE);
        queue_random_symbol(MARK_PROBE);
        while (probe_refused < 32 && probe_edge == 0)
            sync();
        if (probe_edge != 0)
            fail($sformatf("bank %0d was taken by a new symbol before its drain had ended", bank));
        det_ready_mode = 0;
        while (probe_edge == 0 || det_started < first + 2)
            sync();
        offset = det_first_valid[first + 1] - probe_edge;
        wait_traffic($sformatf("three symbols from bank %0d", bank));
        note($sformatf("symbol waiting for bank %0d accepted %0d cycles before the next drain reached m_det_",
                       bank, offset));
    endtask

    // ------------------------------------------------------------------------
    // AXI4-Lite
    // ------------------------------------------------------------------------

    task automatic run_axi();
        logic [31:0] data;
        logic [31:0] pattern;
        logic [11:0] unmapped [8] = '{12'h00C, 12'h018, 12'h01C, 12'h04C, 12'h050, 12'h100, 12'h410, 12'hFFC};
        logic [31:0] old_value;
        logic [31:0] final_value [NREGS];
        longint      read_edge;

        // reset values
        expect_reg(A_ID, ID_VALUE, "reset value");
        expect_reg(A_CONFIG, 32'(lanes), "reset value");
        expect_status(0, "reset value");
        check_reset_values("reset value");
        expect_reg(A_NCO_WORD, 32'h0, "reset value");
        expect_reg(A_FARROW_STEP, 32'h6000_0000, "reset value");

        // full words and unused bits
        for (int r = 0; r < NREGS; r++) begin
            pattern = 32'hA5C3_96E1;
            axi_write(RW_ADDR[r], pattern);
            expect_reg(RW_ADDR[r], pattern & RW_MASK[r], "pattern A");
            pattern = 32'h5A3C_691E;
            axi_write(RW_ADDR[r], pattern);
            expect_reg(RW_ADDR[r], pattern & RW_MASK[r], "pattern B");
        end

        // byte strobes
        axi_write(RW_ADDR[6], 32'h1122_3344);
        axi_write_full(RW_ADDR[6], 32'hAABB_CCDD, 4'b0101, 0, 0, 0, 0);
        expect_reg(RW_ADDR[6], 32'h11BB_33DD, "strobes 0101");
        axi_write_full(RW_ADDR[6], 32'h5566_7788, 4'b1010, 0, 0, 0, 0);
        expect_reg(RW_ADDR[6], 32'h55BB_77DD, "strobes 1010");
        axi_write_full(RW_ADDR[6], 32'h0000_0000, 4'b0000, 0, 0, 0, 0);
        expect_reg(RW_ADDR[6], 32'h55BB_77DD, "strobes 0000");
        axi_write_full(A_IQ0, 32'hFFFF_FFFF, 4'b1000, 0, 0, 0, 0);
        expect_reg(A_IQ0, (32'h5A3C_691E & 32'h00FF_FFFF) | 32'hFF00_0000, "strobe 1000");

        // address before data and data before address, slow response handshakes
        axi_write_full(RW_ADDR[7], 32'h0102_0304, 4'hF, 0, 6, 0, 0);
        expect_reg(RW_ADDR[7], 32'h0102_0304, "address before data");
        axi_write_full(RW_ADDR[7], 32'h0506_0708, 4'hF, 6, 0, 3, 0);
        expect_reg(RW_ADDR[7], 32'h0506_0708, "data before address");
        axi_read_full(RW_ADDR[7], data, 5, 0);
        if (data !== 32'h0506_0708)
            fail($sformatf("read with a late rready returned %h", data));

        // read and write of one address in one cycle
        old_value = 32'h0506_0708;
        read_edge = next_aclk_edge(4);
        fork
            axi_write_full(RW_ADDR[7], 32'h0A0B_0C0D, 4'hF, 0, 0, 0, read_edge);
            axi_read_full(RW_ADDR[7], data, 0, read_edge);
        join
        if (axi_accept_edge != axi_read_edge)
            fail($sformatf("read and write offered together were accepted at edges %0d and %0d", axi_read_edge,
                           axi_accept_edge));
        if (data !== old_value)
            fail($sformatf("read beside a write of the same address returned %h, expected the old %h", data,
                           old_value));
        expect_reg(RW_ADDR[7], 32'h0A0B_0C0D, "after the simultaneous write");

        // unmapped and read-only addresses
        foreach (unmapped[u]) begin
            axi_write(unmapped[u], 32'hFFFF_FFFF);
            expect_reg(unmapped[u], 32'h0, "unmapped address");
        end
        axi_write(A_ID, 32'h0);
        axi_write(A_CONFIG, 32'h0);
        axi_write(A_NCO_WORD, 32'hFFFF_FFFF);
        axi_write(A_FARROW_STEP, 32'h0);
        expect_reg(A_ID, ID_VALUE, "ID after a write");
        expect_reg(A_CONFIG, 32'(lanes), "CONFIG after a write");
        expect_reg(A_NCO_WORD, 32'h0, "NCO_WORD after a write");
        expect_reg(A_FARROW_STEP, 32'h6000_0000, "FARROW_STEP after a write");
        clear_status(32'hFFFF_FFFF);
        expect_status(0, "after clearing nothing");

        // nothing else moved
        expect_reg(A_IQ0, (32'h5A3C_691E & 32'h00FF_FFFF) | 32'hFF00_0000, "after the unmapped writes");
        expect_reg(RW_ADDR[6], 32'h55BB_77DD, "after the unmapped writes");
        expect_reg(RW_ADDR[7], 32'h0A0B_0C0D, "after the unmapped writes");
        for (int r = 0; r < NREGS; r++)
            if (r != 0 && r != 6 && r != 7)
                expect_reg(RW_ADDR[r], 32'h5A3C_691E & RW_MASK[r], "after the unmapped writes");

        // half-offered writes
        // Each register is read while its address and other data sit on the
        // idle buses, while its write address waits for the data and while
        // the data waits for the address. Nothing may change before both meet.
        for (int r = 0; r < NREGS; r++) begin
            axi_read(RW_ADDR[r], old_value);
            pattern = ~old_value;

            axi_drive_point();
            s_axil_awaddr = RW_ADDR[r];
            s_axil_wdata  = pattern;
            s_axil_wstrb  = 4'hF;
            repeat (8) axi_drive_point();
            expect_reg(RW_ADDR[r], old_value, "with its address and data idle on the buses");

            fork
                axi_write_full(RW_ADDR[r], old_value ^ 32'h0F0F_0F0F, 4'hF, 0, 24, 0, 0);
                begin
                    repeat (4) axi_drive_point();
                    expect_reg(RW_ADDR[r], old_value, "while the write address waits for its data");
                end
            join
            old_value = (old_value ^ 32'h0F0F_0F0F) & RW_MASK[r];
            expect_reg(RW_ADDR[r], old_value, "after the write address waited");

            axi_drive_point();
            s_axil_awaddr = RW_ADDR[r];
            fork
                axi_write_full(RW_ADDR[r], pattern, 4'hF, 24, 0, 0, 0);
                begin
                    repeat (4) axi_drive_point();
                    expect_reg(RW_ADDR[r], old_value, "while the write data waits for its address");
                end
            join
            final_value[r] = pattern & RW_MASK[r];
            expect_reg(RW_ADDR[r], final_value[r], "after the write data waited");
        end
        for (int r = 0; r < NREGS; r++)
            expect_reg(RW_ADDR[r], final_value[r], "after the half-offered writes");
    endtask

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------

    function automatic longint run_limit(input string name);
        case (name)
            "workload", "minus40":                          return 200000;
            "exit3", "clk_reset", "tone_order", "restart",
            "fill_stress":                                  return 260000;
            "late":                                         return 300000;
            "aclk_reset":                                   return 120000;
            "status_race", "corner_fit":                    return 60000;
            "axi", "update_delay0", "corner_pulse",
            "pilot_zero":                                   return 40000;
            default:                                        return 0;
        endcase
    endfunction

    // the state that one run leaves to the next one of the same entry
    task automatic clear_bench();
        stream_hold       = 1'b1;
        last_progress     = cycle;
        smp_enable        = 1'b0;
        smp_next          = 0;
        smp_end           = 0;
        smp_inject_before = -1;
        smp_in_flight     = 1'b0;
        smp_history       = '0;
        smp_accepted      = 0;
        smp_no_wait       = 1'b0;
        pulse_after       = -1;
        pulse_stage       = 0;
        second_after      = -1;
        pulse_edge        = 0;
        probe_at          = -1;
        probe_in_flight   = 1'b0;
        smp_probe_edge    = 0;
        rate_from         = -1;
        rate_to           = -1;
        rate_beats        = 0;

        fft_ready_mode  = 0;
        fft_idx         = 0;
        fft_end         = 0;
        fft_check_end   = 0;
        fft_splice      = 1'b0;
        fft_skipping    = 1'b0;
        fft_junk        = 0;
        fft_checked     = 0;
        fft_count       = 0;
        fft_pkt_beats   = 0;
        fft_start_count = 0;
        fft_starts      = 0;
        fft_free_tail   = 1'b0;
        fft_tail_beats  = 0;
        fft_watch_line  = -1;
        fft_watch_edge  = 0;
        fft_mismatches  = 0;
        gap_watch       = 1'b0;
        gap_run         = 0;
        gaps            = 0;
        gap_longest     = 0;

        tone_q.delete();
        tone_busy       = 1'b0;
        tone_gate_edge  = -1;
        tone_last_edge  = 0;
        tone_accepted   = 0;
        tone_no_wait    = 1'b0;
        tail_no_wait    = 1'b0;
        last_pilot_edge = '{default: 0};
        probe_edge      = 0;
        probe_refused   = 0;

        det_q.delete();
        det_ready_mode   = 0;
        det_started      = 0;
        det_done         = 0;
        det_in_symbol    = 1'b0;
        det_symbol_beats = 0;
        det_checked      = 0;
        det_mismatches   = 0;
        det_first_valid  = '{default: 0};
        det_last_edge    = '{default: 0};
        det_stalled      = '{default: 0};
    endtask

    // +test takes one run or several joined by commas, each from both resets
    initial begin : main
        string  runs[$];
        string  entry;
        int     seed;
        int     from;
        longint run_start;

        if (!$value$plusargs("test=%s", entry))
            entry = "workload";
        if ($value$plusargs("seed=%d", seed))
            engine_rng = engine_rng ^ seed;
        seq_rng = seq_rng ^ engine_rng;
        sincos(16'd0, lane_cos, lane_sin);

        from = 0;
        for (int i = 0; i <= entry.len(); i++)
            if (i == entry.len() || entry[i] == ",") begin
                runs.push_back(entry.substr(from, i - 1));
                from = i + 1;
            end
        foreach (runs[r]) begin
            test_name = runs[r];
            if (run_limit(test_name) == 0)
                abort($sformatf("unknown run %s", test_name));
        end

        foreach (runs[r]) begin
            test_name = runs[r];
            if (r > 0)
                clear_bench();
            run_start  = cycle;
            max_cycles = cycle + run_limit(test_name);
            bring_up();
            note($sformatf("%0d tone lanes", lanes));
            case (test_name)
                "workload":      run_workload();
                "minus40":       run_minus40();
                "exit3":         run_exit3();
                "late":          run_late();
                "clk_reset":     run_clk_reset();
                "aclk_reset":    run_aclk_reset();
                "tone_order":    run_tone_order();
                "status_race":   run_status_race();
                "restart":       run_restart();
                "fill_stress":   run_fill_stress();
                "axi":           run_axi();
                "update_delay0": run_update_delay0();
                "corner_fit":    run_corner_fit();
                "corner_pulse":  run_corner_pulse();
                "pilot_zero":    run_pilot_zero();
                default:         abort($sformatf("unknown run %s", test_name));
            endcase
            if (det_q.size() != 0)
                fail($sformatf("%0d detector entries never came", det_q.size()));
            note($sformatf("run ended after %0d cycles", cycle - run_start));
        end

        test_name = entry;
        if (errors != 0) begin
            $display("BENCH FAIL: %s with %0d errors", test_name, errors);
            $fatal(1, "BENCH FAIL");
        end
        $display("BENCH PASS");
        $finish;
    end

endmodule
