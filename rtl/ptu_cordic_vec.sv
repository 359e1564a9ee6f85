// ----------------------------------------------------------------------------
// ptu_cordic_vec.sv -- vectoring CORDIC for pilot angles
// ----------------------------------------------------------------------------

module ptu_cordic_vec (
    input  logic        clk,
    input  logic [75:0] pilot_data,
    output logic [15:0] angle0,
    output logic [15:0] angle1
);

    localparam int STAGES = 7;

    typedef struct packed {
        logic signed [20:0] x;
        logic signed [20:0] y;
        logic        [19:0] z;
    } vector_t;

    // arctangent table, 2^-20 turn
    function automatic logic [19:0] arctangent(input int index);
        case (index)
            0:       arctangent = 20'd131072;
            1:       arctangent = 20'd77376;
            2:       arctangent = 20'd40884;
            3:       arctangent = 20'd20753;
            4:       arctangent = 20'd10417;
            5:       arctangent = 20'd5213;
            6:       arctangent = 20'd2607;
            7:       arctangent = 20'd1304;
            8:       arctangent = 20'd652;
            9:       arctangent = 20'd326;
            10:      arctangent = 20'd163;
            11:      arctangent = 20'd81;
            12:      arctangent = 20'd41;
            13:      arctangent = 20'd20;
            14:      arctangent = 20'd10;
            default: arctangent = 20'd5;
        endcase
    endfunction

    function automatic vector_t iterate(input vector_t current, input int index);
        vector_t next;
        if (current.y >= 0) begin
            next.x = current.x + (current.y >>> index);
            next.y = current.y - (current.x >>> index);
            next.z = current.z + arctangent(index);
        end else begin
            next.x = current.x - (current.y >>> index);
            next.y = current.y + (current.x >>> index);
            next.z = current.z - arctangent(index);
        end
        return next;
    endfunction

    // The last stage folds iterations 14 and 15 and the rounding of the
    // angle into one add, with one offset for each pair of directions.
    localparam logic [19:0] OFFSET_UP_UP     = 20'd8 + arctangent(14) + arctangent(15);
    localparam logic [19:0] OFFSET_UP_DOWN   = 20'd8 + arctangent(14) - arctangent(15);
    localparam logic [19:0] OFFSET_DOWN_UP   = 20'd8 - arctangent(14) + arctangent(15);
    localparam logic [19:0] OFFSET_DOWN_DOWN = 20'd8 - arctangent(14) - arctangent(15);

    logic [1:0][15:0] angle_q;

    for (genvar chain = 0; chain < 2; chain++) begin : g_chain
        logic signed [18:0] in_phase;
        logic signed [18:0] quadrature;
        logic        [18:0] folded_x_q;
        logic signed [19:0] folded_y_q;
        logic               folded_left_q;
        vector_t            folded;
        vector_t            vector_q [1:STAGES];
        logic signed [20:0] y_last;
        logic               up_first;
        logic               up_second;
        logic        [19:0] offset;
        logic        [15:0] rounded;

        assign in_phase   = pilot_data[38 * chain      +: 19];
        assign quadrature = pilot_data[38 * chain + 19 +: 19];

        // fold into the right half-plane
        always_ff @(posedge clk) begin
            folded_left_q <= in_phase < 0;
            if (in_phase >= 0) begin
                folded_x_q <= 19'(in_phase);
                folded_y_q <= 20'(quadrature);
            end else begin
                folded_x_q <= 19'(-20'(in_phase));
                folded_y_q <= -20'(quadrature);
            end
        end

        assign folded.x = {2'b00, folded_x_q};
        assign folded.y = 21'(folded_y_q);
        assign folded.z = {folded_left_q, 19'd0};

        // iterations 0 to 13, two a stage
        always_ff @(posedge clk) begin
            vector_q[1] <= iterate(iterate(folded, 0), 1);
        end

        for (genvar stage = 1; stage < STAGES; stage++) begin : g_stage
            always_ff @(posedge clk) begin
                vector_q[stage+1] <= iterate(iterate(vector_q[stage], 2 * stage), 2 * stage + 1);
            end
        end

        // iterations 14 and 15, round
        assign up_first  = vector_q[STAGES].y >= 0;
        assign y_last    = up_first ? vector_q[STAGES].y - (vector_q[STAGES].x >>> 14)
                                    : vector_q[STAGES].y + (vector_q[STAGES].x >>> 14);
        assign up_second = y_last >= 0;

        always_comb begin
            case ({up_first, up_second})
                2'b11:   offset = OFFSET_UP_UP;
                2'b10:   offset = OFFSET_UP_DOWN;
                2'b01:   offset = OFFSET_DOWN_UP;
                default: offset = OFFSET_DOWN_DOWN;
            endcase
        end

        assign rounded = 16'((vector_q[STAGES].z + offset) >> 4);

        always_ff @(posedge clk) begin
            angle_q[chain] <= rounded;
        end
    end

    assign angle0 = angle_q[0];
    assign angle1 = angle_q[1];

endmodule
