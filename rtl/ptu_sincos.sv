// ----------------------------------------------------------------------------
// ptu_sincos.sv -- rotation CORDIC for sine and cosine
// ----------------------------------------------------------------------------

module ptu_sincos (
    input  logic               clk,
    input  logic               advance,
    input  logic        [15:0] phase,
    output logic signed [15:0] cosine,
    output logic signed [15:0] sine
);

    localparam int STAGES = 8;

    typedef struct packed {
        logic signed [19:0] x;
        logic signed [19:0] y;
        logic signed [19:0] z;
    } rotor_t;

    // arctangent table, 2^-20 turn
    function automatic logic signed [19:0] arctangent(input int index);
        case (index)
            0:       arctangent = 20'sd131072;
            1:       arctangent = 20'sd77376;
            2:       arctangent = 20'sd40884;
            3:       arctangent = 20'sd20753;
            4:       arctangent = 20'sd10417;
            5:       arctangent = 20'sd5213;
            6:       arctangent = 20'sd2607;
            7:       arctangent = 20'sd1304;
            8:       arctangent = 20'sd652;
            9:       arctangent = 20'sd326;
            10:      arctangent = 20'sd163;
            11:      arctangent = 20'sd81;
            12:      arctangent = 20'sd41;
            13:      arctangent = 20'sd20;
            14:      arctangent = 20'sd10;
            default: arctangent = 20'sd5;
        endcase
    endfunction

    function automatic rotor_t rotate(input rotor_t current, input int index);
        rotor_t next;
        if (current.z >= 0) begin
            next.x = current.x - (current.y >>> index);
            next.y = current.y + (current.x >>> index);
            next.z = current.z - arctangent(index);
        end else begin
            next.x = current.x + (current.y >>> index);
            next.y = current.y - (current.x >>> index);
            next.z = current.z + arctangent(index);
        end
        return next;
    endfunction

    // iterations 0 and 1
    // z starts non-negative, so x and y after these two iterations depend
    // only on phase[13]. Only z (whose low four bits are zero) and that bit
    // are registered.
    localparam logic signed [19:0] X_UP   = 20'sd39796;
    localparam logic signed [19:0] Y_UP   = 20'sd119388;
    localparam logic signed [19:0] X_DOWN = 20'sd119388;
    localparam logic signed [19:0] Y_DOWN = 20'sd39796;

    logic [15:0] first_angle;
    logic [15:0] first_angle_q;
    logic        first_up_q;
    logic [1:0]  first_quadrant_q;

    assign first_angle = 16'(({2'b00, phase[13:0], 4'b0000} - arctangent(0)
                              + (phase[13] ? -arctangent(1) : arctangent(1))) >> 4);

    always_ff @(posedge clk) begin
        if (advance) begin
            first_angle_q    <= first_angle;
            first_up_q       <= phase[13];
            first_quadrant_q <= phase[15:14];
        end
    end

    // iterations 2 to 15, two a stage
    rotor_t     rotor_q    [2:STAGES];
    logic [1:0] quadrant_q [2:STAGES];

    for (genvar stage = 1; stage < STAGES; stage++) begin : g_stage
        rotor_t     source;
        logic [1:0] source_quadrant;

        if (stage == 1) begin : g_second
            assign source.x        = first_up_q ? X_UP : X_DOWN;
            assign source.y        = first_up_q ? Y_UP : Y_DOWN;
            assign source.z        = {first_angle_q, 4'b0000};
            assign source_quadrant = first_quadrant_q;
        end else begin : g_later
            assign source          = rotor_q[stage];
            assign source_quadrant = quadrant_q[stage];
        end

        always_ff @(posedge clk) begin
            if (advance) begin
                rotor_q[stage+1]    <= rotate(rotate(source, 2 * stage), 2 * stage + 1);
                quadrant_q[stage+1] <= source_quadrant;
            end
        end
    end

    // round and saturate
    logic signed [20:0] x_wide;
    logic signed [20:0] y_wide;
    logic signed [18:0] x_rounded;
    logic signed [18:0] y_rounded;
    logic signed [15:0] cosine_first;
    logic signed [15:0] sine_first;

    assign x_wide = 21'(rotor_q[STAGES].x);
    assign y_wide = 21'(rotor_q[STAGES].y);

    assign x_rounded = 19'((x_wide + (x_wide < 0 ? 21'sd1 : 21'sd2)) >>> 2);
    assign y_rounded = 19'((y_wide + (y_wide < 0 ? 21'sd1 : 21'sd2)) >>> 2);

    always_comb begin
        if (x_rounded > 19'sd32767) begin
            cosine_first = 16'sd32767;
        end else if (x_rounded < -19'sd32767) begin
            cosine_first = -16'sd32767;
        end else begin
            cosine_first = 16'(x_rounded);
        end

        if (y_rounded > 19'sd32767) begin
            sine_first = 16'sd32767;
        end else if (y_rounded < -19'sd32767) begin
            sine_first = -16'sd32767;
        end else begin
            sine_first = 16'(y_rounded);
        end
    end

    // quadrant mapping
    always_ff @(posedge clk) begin
        if (advance) begin
            case (quadrant_q[STAGES])
                2'd0: begin
                    cosine <= cosine_first;
                    sine   <= sine_first;
                end
                2'd1: begin
                    cosine <= -sine_first;
                    sine   <= cosine_first;
                end
                2'd2: begin
                    cosine <= -cosine_first;
                    sine   <= -sine_first;
                end
                default: begin
                    cosine <= sine_first;
                    sine   <= -cosine_first;
                end
            endcase
        end
    end

endmodule
