// ----------------------------------------------------------------------------
// ptu_csr.sv -- AXI4-Lite slave, configuration and status registers
// ----------------------------------------------------------------------------

module ptu_csr #(
    parameter int TONE_LANES = 2
) (
    input  logic        aclk,
    input  logic        arst,
    input  logic        clk,
    input  logic        rst,

    input  logic [11:0] s_axil_awaddr,
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    output logic [1:0]  s_axil_bresp,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    input  logic [11:0] s_axil_araddr,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,

    input  logic        status_tone_order,
    input  logic        status_late_estimate,
    input  logic        status_sample_order,
    input  logic [31:0] nco_word,
    input  logic [31:0] farrow_step,

    output logic [15:0] cfg_iq_gain0,
    output logic [15:0] cfg_iq_phase0,
    output logic [15:0] cfg_iq_gain1,
    output logic [15:0] cfg_iq_phase1,
    output logic [12:0] cfg_symbol_length,
    output logic [2:0]  cfg_update_delay,
    output logic [11:0] cfg_pilot_mean,
    output logic [19:0] cfg_lsq_slope_gain,
    output logic [31:0] cfg_lsq_phase_gain,
    output logic [15:0] cfg_cfo_kp,
    output logic [15:0] cfg_cfo_ki,
    output logic [15:0] cfg_sfo_kp,
    output logic [15:0] cfg_sfo_ki,
    output logic [23:0] cfg_nco_limit,
    output logic [15:0] cfg_sfo_ratio
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam logic [11:0] ID_OFFSET             = 12'h000;
    localparam logic [11:0] CONFIG_OFFSET         = 12'h004;
    localparam logic [11:0] STATUS_OFFSET         = 12'h008;
    localparam logic [11:0] IQ0_OFFSET            = 12'h010;
    localparam logic [11:0] IQ1_OFFSET            = 12'h014;
    localparam logic [11:0] SYMBOL_LENGTH_OFFSET  = 12'h020;
    localparam logic [11:0] UPDATE_DELAY_OFFSET   = 12'h024;
    localparam logic [11:0] PILOT_MEAN_OFFSET     = 12'h028;
    localparam logic [11:0] LSQ_SLOPE_GAIN_OFFSET = 12'h02C;
    localparam logic [11:0] LSQ_PHASE_GAIN_OFFSET = 12'h030;
    localparam logic [11:0] CFO_GAIN_OFFSET       = 12'h034;
    localparam logic [11:0] SFO_GAIN_OFFSET       = 12'h038;
    localparam logic [11:0] NCO_LIMIT_OFFSET      = 12'h03C;
    localparam logic [11:0] SFO_RATIO_OFFSET      = 12'h040;
    localparam logic [11:0] NCO_WORD_OFFSET       = 12'h044;
    localparam logic [11:0] FARROW_STEP_OFFSET    = 12'h048;

    localparam logic [31:0] BLOCK_ID = 32'h4B50_5455;

    // ------------------------------------------------------------------------
    // Reset and ready gating
    // ------------------------------------------------------------------------

    // The interface stays closed while arst is high and for one cycle after.
    // Masking the outputs with arst itself closes it in the cycle after
    // aresetn is sampled low, one edge before the registers behind it reset.
    logic arst_q;
    logic interface_open;

    always_ff @(posedge aclk) begin
        arst_q <= arst;
    end

    assign interface_open = ~arst & ~arst_q;

    // ------------------------------------------------------------------------
    // Write channel
    // ------------------------------------------------------------------------

    logic        address_held;
    logic [11:0] address_q;
    logic        data_held;
    logic [31:0] data_q;
    logic [3:0]  strobe_q;
    logic        response_valid;

    logic        address_accepted;
    logic        data_accepted;
    logic        write_accepted;
    logic [11:0] write_address;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;
    logic [31:0] write_mask;

    assign s_axil_awready = interface_open & ~address_held & ~response_valid;
    assign s_axil_wready  = interface_open & ~data_held & ~response_valid;
    assign s_axil_bvalid  = response_valid & ~arst;
    assign s_axil_bresp   = 2'b00;

    assign address_accepted = s_axil_awvalid & s_axil_awready;
    assign data_accepted    = s_axil_wvalid & s_axil_wready;
    assign write_accepted   = (address_held | address_accepted) & (data_held | data_accepted);

    // address and data wait for each other
    always_ff @(posedge aclk) begin
        if (arst) begin
            address_held <= 1'b0;
            data_held    <= 1'b0;
        end else if (write_accepted) begin
            address_held <= 1'b0;
            data_held    <= 1'b0;
        end else begin
            if (address_accepted)
                address_held <= 1'b1;
            if (data_accepted)
                data_held <= 1'b1;
        end
    end

    always_ff @(posedge aclk) begin
        if (address_accepted)
            address_q <= s_axil_awaddr;
        if (data_accepted) begin
            data_q   <= s_axil_wdata;
            strobe_q <= s_axil_wstrb;
        end
    end

    assign write_address = address_held ? address_q : s_axil_awaddr;
    assign write_data    = data_held ? data_q : s_axil_wdata;
    assign write_strobe  = data_held ? strobe_q : s_axil_wstrb;
    assign write_mask    = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

    // write response
    always_ff @(posedge aclk) begin
        if (arst)
            response_valid <= 1'b0;
        else if (write_accepted)
            response_valid <= 1'b1;
        else if (s_axil_bready)
            response_valid <= 1'b0;
    end

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------

    logic [31:0] iq0_value;
    logic [31:0] iq1_value;
    logic [12:0] symbol_length_value;
    logic [2:0]  update_delay_value;
    logic [11:0] pilot_mean_value;
    logic [19:0] lsq_slope_gain_value;
    logic [31:0] lsq_phase_gain_value;
    logic [31:0] cfo_gain_value;
    logic [31:0] sfo_gain_value;
    logic [23:0] nco_limit_value;
    logic [15:0] sfo_ratio_value;

    // byte lanes that wstrb selects
    assign iq0_value            = ({cfg_iq_phase0, cfg_iq_gain0} & ~write_mask) | (write_data & write_mask);
    assign iq1_value            = ({cfg_iq_phase1, cfg_iq_gain1} & ~write_mask) | (write_data & write_mask);
    assign symbol_length_value  = (cfg_symbol_length & ~write_mask[12:0]) | (write_data[12:0] & write_mask[12:0]);
    assign update_delay_value   = (cfg_update_delay & ~write_mask[2:0]) | (write_data[2:0] & write_mask[2:0]);
    assign pilot_mean_value     = (cfg_pilot_mean & ~write_mask[11:0]) | (write_data[11:0] & write_mask[11:0]);
    assign lsq_slope_gain_value = (cfg_lsq_slope_gain & ~write_mask[19:0]) | (write_data[19:0] & write_mask[19:0]);
    assign lsq_phase_gain_value = (cfg_lsq_phase_gain & ~write_mask) | (write_data & write_mask);
    assign cfo_gain_value       = ({cfg_cfo_ki, cfg_cfo_kp} & ~write_mask) | (write_data & write_mask);
    assign sfo_gain_value       = ({cfg_sfo_ki, cfg_sfo_kp} & ~write_mask) | (write_data & write_mask);
    assign nco_limit_value      = (cfg_nco_limit & ~write_mask[23:0]) | (write_data[23:0] & write_mask[23:0]);
    assign sfo_ratio_value      = (cfg_sfo_ratio & ~write_mask[15:0]) | (write_data[15:0] & write_mask[15:0]);

    // A delay of 0 would make the loop wait for an update that cannot arrive,
    // so a write of 0 is stored as 1.
    logic [2:0] update_delay_stored;

    assign update_delay_stored = (update_delay_value == 3'd0) ? 3'd1 : update_delay_value;

    always_ff @(posedge aclk) begin
        if (arst) begin
            cfg_iq_gain0       <= 16'h4000;
            cfg_iq_phase0      <= 16'h0000;
            cfg_iq_gain1       <= 16'h4000;
            cfg_iq_phase1      <= 16'h0000;
            cfg_symbol_length  <= 13'd4352;
            cfg_update_delay   <= 3'd3;
            cfg_pilot_mean     <= 12'd0;
            cfg_lsq_slope_gain <= 20'd51445;
            cfg_lsq_phase_gain <= 32'd0;
            cfg_cfo_kp         <= 16'd0;
            cfg_cfo_ki         <= 16'd0;
            cfg_sfo_kp         <= 16'd0;
            cfg_sfo_ki         <= 16'd0;
            cfg_nco_limit      <= 24'd3221225;
            cfg_sfo_ratio      <= 16'd1311;
        end else if (write_accepted) begin
            case (write_address)
                IQ0_OFFSET: begin
                    cfg_iq_gain0  <= iq0_value[15:0];
                    cfg_iq_phase0 <= iq0_value[31:16];
                end
                IQ1_OFFSET: begin
                    cfg_iq_gain1  <= iq1_value[15:0];
                    cfg_iq_phase1 <= iq1_value[31:16];
                end
                SYMBOL_LENGTH_OFFSET:  cfg_symbol_length  <= symbol_length_value;
                UPDATE_DELAY_OFFSET:   cfg_update_delay   <= update_delay_stored;
                PILOT_MEAN_OFFSET:     cfg_pilot_mean     <= pilot_mean_value;
                LSQ_SLOPE_GAIN_OFFSET: cfg_lsq_slope_gain <= lsq_slope_gain_value;
                LSQ_PHASE_GAIN_OFFSET: cfg_lsq_phase_gain <= lsq_phase_gain_value;
                CFO_GAIN_OFFSET: begin
                    cfg_cfo_kp <= cfo_gain_value[15:0];
                    cfg_cfo_ki <= cfo_gain_value[31:16];
                end
                SFO_GAIN_OFFSET: begin
                    cfg_sfo_kp <= sfo_gain_value[15:0];
                    cfg_sfo_ki <= sfo_gain_value[31:16];
                end
                NCO_LIMIT_OFFSET:      cfg_nco_limit      <= nco_limit_value;
                SFO_RATIO_OFFSET:      cfg_sfo_ratio      <= sfo_ratio_value;
                default: ;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    logic [2:0] clear_toggle;
    logic [2:0] clear_toggle_seen;
    logic [2:0] status_clear;
    logic [2:0] status_set;
    logic [2:0] status;

    // write-1-to-clear flips one toggle per bit
    always_ff @(posedge aclk) begin
        if (arst)
            clear_toggle <= 3'd0;
        else if (write_accepted && write_address == STATUS_OFFSET && write_strobe[0])
            clear_toggle <= clear_toggle ^ write_data[2:0];
    end

    always_ff @(posedge clk) begin
        clear_toggle_seen <= clear_toggle;
    end

    // An aclk reset can flip a toggle back to 0. arst_q covers the clk cycle
    // after that edge, so such a flip never clears a status bit.
    assign status_clear = (clear_toggle ^ clear_toggle_seen) & {3{~arst_q}};
    assign status_set   = {status_sample_order, status_late_estimate, status_tone_order};

    // set wins over clear
    always_ff @(posedge clk) begin
        if (rst)
            status <= 3'd0;
        else
            status <= (status & ~status_clear) | status_set;
    end

    // ------------------------------------------------------------------------
    // Read channel
    // ------------------------------------------------------------------------

    logic        read_valid;
    logic        read_accepted;
    logic [31:0] read_value;

    assign s_axil_arready = interface_open & ~read_valid;
    assign s_axil_rvalid  = read_valid & ~arst;
    assign s_axil_rresp   = 2'b00;

    assign read_accepted = s_axil_arvalid & s_axil_arready;

    always_comb begin
        case (s_axil_araddr)
            ID_OFFSET:             read_value = BLOCK_ID;
            CONFIG_OFFSET:         read_value = 32'(TONE_LANES);
            STATUS_OFFSET:         read_value = {29'd0, status};
            IQ0_OFFSET:            read_value = {cfg_iq_phase0, cfg_iq_gain0};
            IQ1_OFFSET:            read_value = {cfg_iq_phase1, cfg_iq_gain1};
            SYMBOL_LENGTH_OFFSET:  read_value = {19'd0, cfg_symbol_length};
            UPDATE_DELAY_OFFSET:   read_value = {29'd0, cfg_update_delay};
            PILOT_MEAN_OFFSET:     read_value = {20'd0, cfg_pilot_mean};
            LSQ_SLOPE_GAIN_OFFSET: read_value = {12'd0, cfg_lsq_slope_gain};
            LSQ_PHASE_GAIN_OFFSET: read_value = cfg_lsq_phase_gain;
            CFO_GAIN_OFFSET:       read_value = {cfg_cfo_ki, cfg_cfo_kp};
            SFO_GAIN_OFFSET:       read_value = {cfg_sfo_ki, cfg_sfo_kp};
            NCO_LIMIT_OFFSET:      read_value = {8'd0, cfg_nco_limit};
            SFO_RATIO_OFFSET:      read_value = {16'd0, cfg_sfo_ratio};
            NCO_WORD_OFFSET:       read_value = nco_word;
            FARROW_STEP_OFFSET:    read_value = farrow_step;
            default:               read_value = 32'd0;
        endcase
    end

    // A read takes the registers as they stand at its handshake, so a write
    // accepted in the same cycle is not yet visible to it.
    always_ff @(posedge aclk) begin
        if (read_accepted)
            s_axil_rdata <= read_value;
    end

    always_ff @(posedge aclk) begin
        if (arst)
            read_valid <= 1'b0;
        else if (read_accepted)
            read_valid <= 1'b1;
        else if (s_axil_rready)
            read_valid <= 1'b0;
    end

endmodule
