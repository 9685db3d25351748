// Phase and amplitude

module ire_cordic (
    input  wire        clk,
    input  wire        scan_en,
    input  wire [15:0] stage_valid,
    input  wire [18:0] sum_i,
    input  wire [18:0] carry_i,
    input  wire [18:0] sum_q,
    input  wire [18:0] carry_q,
    input  wire [18:0] sum_plus,
    input  wire [18:0] carry_plus,
    input  wire [18:0] sum_minus,
    input  wire [18:0] carry_minus,
    input  wire [4:0]  weight_sum,
    output wire [15:0] phase,
    output wire [13:0] amplitude
);

    // Add three rows in carry-save form
    function [35:0] sum3;
        input [35:0] a;
        input [35:0] b;
        input [35:0] c;
        begin
            sum3 = a ^ b ^ c;
        end
    endfunction

    function [35:0] carry3;
        input [35:0] a;
        input [35:0] b;
        input [35:0] c;
        begin
            carry3 = ((a & b) | (a & c) | (b & c)) << 1;
        end
    endfunction

    // Add three rows in carry-save form, 21 bits wide
    function [20:0] row_sum;
        input [20:0] a;
        input [20:0] b;
        input [20:0] c;
        begin
            row_sum = a ^ b ^ c;
        end
    endfunction

    function [20:0] row_carry;
        input [20:0] a;
        input [20:0] b;
        input [20:0] c;
        begin
            row_carry = ((a & b) | (a & c) | (b & c)) << 1;
        end
    endfunction

    // Shift right by 2s - 1, 2s or 4s - 1 for the one-hot pass s
    function [20:0] shift_pass;
        input [20:0] value;
        input [6:0]  select;
        input integer scale;
        input integer offset;
        integer      s;
        begin
            shift_pass = 21'd0;
            for (s = 1; s < 8; s = s + 1) begin
                shift_pass = shift_pass | ({21{select[s - 1]}} & (value >> (scale * s - offset)));
            end
        end
    endfunction

    // Pick the carry into bit 2s
    function pick_carry;
        input [20:0] carry;
        input [6:0]  select;
        integer      s;
        begin
            pick_carry = 1'b0;
            for (s = 1; s < 8; s = s + 1) begin
                pick_carry = pick_carry | (select[s - 1] & carry[2 * s]);
            end
        end
    endfunction

    // Look up the arctangent
    function [15:0] arctangent;
        input integer step;
        begin
            case (step)
                1:       arctangent = 16'd4836;
                2:       arctangent = 16'd2555;
                3:       arctangent = 16'd1297;
                4:       arctangent = 16'd651;
                5:       arctangent = 16'd326;
                6:       arctangent = 16'd163;
                7:       arctangent = 16'd81;
                8:       arctangent = 16'd41;
                9:       arctangent = 16'd20;
                10:      arctangent = 16'd10;
                11:      arctangent = 16'd5;
                12:      arctangent = 16'd3;
                13:      arctangent = 16'd1;
                14:      arctangent = 16'd1;
                default: arctangent = 16'd0;
            endcase
        end
    endfunction

    // Gate the stage clocks
    // The loop registers load at the first rotation and at each of the seven passes,
    // and the reciprocal before the next pixel's refit replaces the weight sum. The
    // product starts as the vector leaves the loop and takes six more cycles.
    wire clk_loop;
    wire clk_reciprocal;
    wire clk_result;
    wire clk_product;
    wire clk_amplitude;

    ire_clock_gate u_gate_loop (
        .clk       (clk),
        .enable    (|stage_valid[7:0]),
        .scan_en   (scan_en),
        .clk_gated (clk_loop)
    );

    ire_clock_gate u_gate_reciprocal (
        .clk       (clk),
        .enable    (stage_valid[7]),
        .scan_en   (scan_en),
        .clk_gated (clk_reciprocal)
    );

    ire_clock_gate u_gate_result (
        .clk       (clk),
        .enable    (stage_valid[8]),
        .scan_en   (scan_en),
        .clk_gated (clk_result)
    );

    ire_clock_gate u_gate_product (
        .clk       (clk),
        .enable    (|stage_valid[14:8]),
        .scan_en   (scan_en),
        .clk_gated (clk_product)
    );

    ire_clock_gate u_gate_amplitude (
        .clk       (clk),
        .enable    (stage_valid[15]),
        .scan_en   (scan_en),
        .clk_gated (clk_amplitude)
    );

    // Check that the loop registers hold between pixels
    always @(posedge clk_loop) begin
        assert (scan_en || |stage_valid[7:0]);
    end

    // Track the loop pass
    // The pass register is copied once for each group of shifters that it steers,
    // to limit fanout. The copies steer in order the low halves of t and x >> i,
    // the high half of x >> i, the low half of y >> 2s, its sign, x >> 2s, the low
    // halves of y and x >> (4s - 1), both carry picks, the angle, and the high
    // halves of t, y >> 2s, both quarter shifts and x >> 2s.
    reg [16*7-1:0] pass;
    reg [7:0]      rotating;

    genvar copy;
    generate
        for (copy = 0; copy < 16; copy = copy + 1) begin : g_pass
            (* keep *)
            always @(posedge clk) begin
                pass[copy * 7 +: 7] <= stage_valid[6:0];
            end
        end

        for (copy = 0; copy < 8; copy = copy + 1) begin : g_rotating
            (* keep *)
            always @(posedge clk) begin
                rotating[copy] <= |stage_valid[6:0];
            end
        end
    endgenerate

    // Hold the vector between passes
    // The shifters read their own copies of x and y. Eighteen copies of the sign of y
    // steer the quarters of t, x >> i and x >> (4s - 1), the fixed carries, the
    // halves of both turns and the result capture. Each copy takes at most eight
    // bits of a shifter or a turn, since synthesis can give every bit two loads.
    reg  [19:0] x;
    reg  [19:0] x_near;
    reg  [19:0] x_far;
    reg  [20:0] y;
    reg  [20:0] y_far;
    reg         y_fill;
    reg  [15:0] angle;
    reg  [15:0] turn;
    reg  [17:0] down;
    wire [19:0] next_x;
    wire [20:0] next_y;
    wire [15:0] next_angle;
    wire [15:0] next_turn;

    always @(posedge clk_loop) begin
        x <= next_x;
        y <= next_y;
        angle <= next_angle;
        turn <= next_turn;
    end

    (* keep *)
    always @(posedge clk_loop) begin
        x_near <= next_x;
    end

    (* keep *)
    always @(posedge clk_loop) begin
        x_far <= next_x;
    end

    (* keep *)
    always @(posedge clk_loop) begin
        y_far <= next_y;
    end

    (* keep *)
    always @(posedge clk_loop) begin
        y_fill <= next_y[20];
    end

    generate
        for (copy = 0; copy < 18; copy = copy + 1) begin : g_down
            (* keep *)
            always @(posedge clk_loop) begin
                down[copy] <= next_y[20];
            end
        end
    endgenerate

    // Shift the vector for both rotations of the pass
    // Pass s takes rotations i = 2s - 1 and j = 2s. x - (y >>> i) for negative y
    // equals x + (~y >> i) + 1, so t = (y ^ sign) >> i needs no sign extension.
    wire [19:0] flipped_y;
    wire [20:0] shift_t_low;
    wire [20:0] shift_t_high;
    wire [20:0] shift_t;
    wire [20:0] shift_u_low;
    wire [20:0] shift_u_high;
    wire [20:0] shift_u;
    wire [20:0] shift_x_far_low;
    wire [20:0] shift_x_far_high;
    wire [20:0] shift_x_far;
    wire [20:0] shift_y_far_low;
    wire [20:0] shift_y_far_high;
    wire [20:0] shift_y_far;
    wire [20:0] fill_mask;
    wire [20:0] shift_y_quarter_low;
    wire [20:0] shift_y_quarter_high;
    wire [20:0] shift_y_quarter;
    wire [20:0] shift_x_quarter_low;
    wire [20:0] shift_x_quarter_high;
    wire [20:0] shift_x_quarter;

    assign flipped_y = y[19:0] ^ {{5{down[13]}}, {5{down[1]}}, {5{down[12]}}, {5{down[0]}}};
    assign shift_t_low = shift_pass({1'b0, flipped_y}, pass[0 +: 7], 2, 1);
    assign shift_t_high = shift_pass({1'b0, flipped_y}, pass[77 +: 7], 2, 1);
    assign shift_t = {shift_t_high[20:10], shift_t_low[9:0]};
    assign shift_u_low = shift_pass({1'b0, x_near}, pass[7 +: 7], 2, 1);
    assign shift_u_high = shift_pass({1'b0, x_near}, pass[14 +: 7], 2, 1);
    assign shift_u[4:0] = shift_u_low[4:0] ^ {5{~down[2]}};
    assign shift_u[9:5] = shift_u_low[9:5] ^ {5{~down[14]}};
    assign shift_u[14:10] = shift_u_high[14:10] ^ {5{~down[3]}};
    assign shift_u[20:15] = shift_u_high[20:15] ^ {6{~down[15]}};
    assign fill_mask = ~shift_pass(21'h1fffff, pass[28 +: 7], 2, 0);
    assign shift_y_far_low = shift_pass(y_far, pass[21 +: 7], 2, 0);
    assign shift_y_far_high = shift_pass(y_far, pass[84 +: 7], 2, 0);
    assign shift_y_far = {shift_y_far_high[20:10], shift_y_far_low[9:0]} | (fill_mask & {21{y_fill}});
    assign shift_x_far_low = shift_pass({1'b0, x_far}, pass[35 +: 7], 2, 0);
    assign shift_x_far_high = shift_pass({1'b0, x_far}, pass[105 +: 7], 2, 0);
    assign shift_x_far = {shift_x_far_high[20:10], shift_x_far_low[9:0]};
    assign shift_y_quarter_low = shift_pass({1'b0, flipped_y}, pass[42 +: 7], 4, 1);
    assign shift_y_quarter_high = shift_pass({1'b0, flipped_y}, pass[91 +: 7], 4, 1);
    assign shift_y_quarter = {shift_y_quarter_high[20:10], shift_y_quarter_low[9:0]};
    assign shift_x_quarter_low = shift_pass({1'b0, x_near}, pass[49 +: 7], 4, 1);
    assign shift_x_quarter_high = shift_pass({1'b0, x_near}, pass[98 +: 7], 4, 1);
    assign shift_x_quarter[4:0] = shift_x_quarter_low[4:0] ^ {5{~down[4]}};
    assign shift_x_quarter[9:5] = shift_x_quarter_low[9:5] ^ {5{~down[9]}};
    assign shift_x_quarter[14:10] = shift_x_quarter_high[14:10] ^ {5{~down[5]}};
    assign shift_x_quarter[20:15] = shift_x_quarter_high[20:15] ^ {6{~down[10]}};

    // Add with a parallel prefix carry
    // Every level of the Kogge-Stone tree is kept, because synthesis maps area
    // first and otherwise folds the tree back into a ripple chain. Adders 0 and 1
    // serve the first rotation of a pass, 2 to 5 the second and 6 to 11 the refit
    // rows. Adders 2 to 5 take their carry in after the tree, where a late carry
    // costs a single gate, and the others take it at bit 0.
    wire [12*21-1:0] add_a;
    wire [12*21-1:0] add_b;
    wire [11:0]      add_carry_in;
    wire [12*21-1:0] add_carry;
    wire [12*21-1:0] add_sum;

    genvar adder;
    genvar level;
    generate
        for (adder = 0; adder < 12; adder = adder + 1) begin : g_adder
            wire [20:0] a;
            wire [20:0] b;
            wire [20:0] propagate;
            wire [20:0] carry;

            (* keep *)
            wire [6*21-1:0] group_generate;

            (* keep *)
            wire [6*21-1:0] group_propagate;

            assign a = add_a[adder * 21 +: 21];
            assign b = add_b[adder * 21 +: 21];
            assign propagate = a ^ b;
            assign group_generate[20:1] = a[20:1] & b[20:1];
            assign group_propagate[20:0] = propagate;

            // Fold an early carry in at bit 0
            if (adder < 2 || adder > 5) begin : g_early
                assign group_generate[0] = (a[0] & b[0]) | (propagate[0] & add_carry_in[adder]);
                assign carry[20:1] = group_generate[5 * 21 +: 20];
            end else begin : g_late
                assign group_generate[0] = a[0] & b[0];
                assign carry[20:1] = group_generate[5 * 21 +: 20] | (group_propagate[5 * 21 +: 20] & {20{add_carry_in[adder]}});
            end

            for (level = 1; level < 6; level = level + 1) begin : g_level
                localparam DISTANCE = 1 << (level - 1);

                assign group_generate[level * 21 +: DISTANCE] = group_generate[(level - 1) * 21 +: DISTANCE];
                assign group_generate[level * 21 + DISTANCE +: 21 - DISTANCE] = group_generate[(level - 1) * 21 + DISTANCE +: 21 - DISTANCE] | (group_propagate[(level - 1) * 21 + DISTANCE +: 21 - DISTANCE] & group_generate[(level - 1) * 21 +: 21 - DISTANCE]);
                assign group_propagate[level * 21 +: DISTANCE] = group_propagate[(level - 1) * 21 +: DISTANCE];
                assign group_propagate[level * 21 + DISTANCE +: 21 - DISTANCE] = group_propagate[(level - 1) * 21 + DISTANCE +: 21 - DISTANCE] & group_propagate[(level - 1) * 21 +: 21 - DISTANCE];
            end

            assign carry[0] = add_carry_in[adder];
            assign add_carry[adder * 21 +: 21] = carry;
            assign add_sum[adder * 21 +: 21] = propagate ^ carry;
        end
    endgenerate

    // Add the refit rows
    // Both signs of I + Q and I - Q are formed, so the quadrant only steers a mux.
    // The negated sums add the inverted rows and two.
    wire [18:0] plus;
    wire [18:0] plus_negated;
    wire [18:0] minus;
    wire [18:0] minus_negated;
    wire        negative_i;
    wire        negative_q;
    wire        zero_q;

    assign add_a[126 +: 21] = {2'b00, sum_plus};
    assign add_b[126 +: 21] = {2'b00, carry_plus};
    assign plus = add_sum[126 +: 19];

    assign add_a[147 +: 21] = {2'b00, sum_minus};
    assign add_b[147 +: 21] = {2'b00, carry_minus};
    assign minus = add_sum[147 +: 19];

    assign add_a[168 +: 21] = row_sum({2'b00, ~sum_plus}, {2'b00, ~carry_plus}, 21'd2);
    assign add_b[168 +: 21] = row_carry({2'b00, ~sum_plus}, {2'b00, ~carry_plus}, 21'd2);
    assign plus_negated = add_sum[168 +: 19];

    assign add_a[189 +: 21] = row_sum({2'b00, ~sum_minus}, {2'b00, ~carry_minus}, 21'd2);
    assign add_b[189 +: 21] = row_carry({2'b00, ~sum_minus}, {2'b00, ~carry_minus}, 21'd2);
    assign minus_negated = add_sum[189 +: 19];

    // Find the signs of I and Q
    assign add_a[210 +: 21] = {2'b00, sum_i};
    assign add_b[210 +: 21] = {2'b00, carry_i};
    assign negative_i = add_sum[228];

    assign add_a[231 +: 21] = {2'b00, sum_q};
    assign add_b[231 +: 21] = {2'b00, carry_q};
    assign negative_q = add_sum[249];

    assign zero_q = (sum_q ^ carry_q) == {sum_q[17:0] | carry_q[17:0], 1'b0};
    assign add_carry_in[11:6] = 6'd0;

    // Take the first rotation
    // The vector stays below 2^20 in length through every rotation, so x is kept
    // unsigned in 20 bits and y signed in 21.
    reg  [19:0] first_x;
    reg  [20:0] first_y;
    reg  [15:0] first_angle;

    always @(*) begin
        if (!negative_i && !negative_q) begin
            first_x = {plus[17:0], 2'b00};
            first_y = {minus_negated, 2'b00};
            first_angle = 16'd8192;
        end else if (!negative_i) begin
            first_x = {minus[17:0], 2'b00};
            first_y = {plus, 2'b00};
            first_angle = 16'd57344;
        end else if (negative_q || zero_q) begin
            first_x = {plus_negated[17:0], 2'b00};
            first_y = {minus, 2'b00};
            first_angle = 16'd40960;
        end else begin
            first_x = {minus_negated[17:0], 2'b00};
            first_y = {plus_negated, 2'b00};
            first_angle = 16'd24576;
        end
    end

    // Take the first rotation of the pass
    // Only its carries and the sign of y are needed.
    wire middle_down;
    wire carry_x;
    wire carry_y;

    assign add_a[0 +: 21] = {1'b0, x};
    assign add_b[0 +: 21] = shift_t;
    assign add_carry_in[0] = down[0];

    assign add_a[21 +: 21] = y;
    assign add_b[21 +: 21] = shift_u;
    assign add_carry_in[1] = ~down[2];

    assign middle_down = add_sum[41];
    assign carry_x = pick_carry(add_carry[0 +: 21], pass[56 +: 7]);
    assign carry_y = pick_carry(add_carry[21 +: 21], pass[63 +: 7]);

    // Take the second rotation both ways
    // The middle vector is never formed. With the middle x = x + t + sign, its
    // shift by j is (x >> j) + (t >> j) plus the carry into bit j of that sum, and
    // t >> j = (y ^ sign) >> (4s - 1). The middle y splits the same way, so each
    // candidate adds four rows, and the late carry enters after the prefix tree.
    // Candidates 0 and 1 are x for a middle y that is not negative and negative,
    // 2 and 3 are y for the same two cases.
    wire [4*21-1:0] row_first;
    wire [4*21-1:0] row_second;
    wire [4*21-1:0] row_third;
    wire [4*21-1:0] row_fourth;
    wire [3:0]      early_first;
    wire [3:0]      early_second;
    wire [3:0]      late_carry;

    assign row_first = {y, y, {1'b0, x}, {1'b0, x}};
    assign row_second = {shift_u, shift_u, shift_t, shift_t};
    assign row_third = {shift_x_far, ~shift_x_far, ~shift_y_far, shift_y_far};
    assign row_fourth = {shift_y_quarter, ~shift_y_quarter, ~shift_x_quarter, shift_x_quarter};
    assign early_first = {~down[6], ~down[6], down[6], down[6]};
    assign early_second = 4'b0110;
    assign late_carry = {carry_x, ~carry_x, ~carry_y, carry_y};

    genvar candidate;
    generate
        for (candidate = 0; candidate < 4; candidate = candidate + 1) begin : g_candidate
            wire [20:0] first;
            wire [20:0] second;
            wire [20:0] third;
            wire [20:0] fourth;

            (* keep *)
            wire [20:0] partial_sum;

            (* keep *)
            wire [20:0] partial_carry;

            assign first = row_first[candidate * 21 +: 21];
            assign second = row_second[candidate * 21 +: 21];
            assign third = row_third[candidate * 21 +: 21];
            assign fourth = row_fourth[candidate * 21 +: 21];
            assign partial_sum = row_sum(first, second, third);
            assign partial_carry = row_carry(first, second, third) | {20'd0, early_first[candidate]};
            assign add_a[(candidate + 2) * 21 +: 21] = row_sum(partial_sum, partial_carry, fourth);
            assign add_b[(candidate + 2) * 21 +: 21] = row_carry(partial_sum, partial_carry, fourth) | {20'd0, early_second[candidate]};
            assign add_carry_in[candidate + 2] = late_carry[candidate];
        end
    endgenerate

    // Record the turn of the pass
    // The angle takes each turn one cycle later, so its adder stays out of the
    // loop. The last turn is added as the phase leaves the loop.
    // Pass s turns by rotations 2s - 1 and 2s, each up when y is not negative.
    wire [7*16-1:0] turn_up_pass;
    wire [7*16-1:0] turn_down_pass;
    reg  [15:0]     turn_up;
    reg  [15:0]     turn_down;
    integer         pass_index;

    genvar step;
    generate
        for (step = 1; step < 8; step = step + 1) begin : g_turn
            localparam [15:0] FIRST = arctangent(2 * step - 1);
            localparam [15:0] SECOND = arctangent(2 * step);

            wire [15:0] turn_up_low;
            wire [15:0] turn_up_high;
            wire [15:0] turn_down_low;
            wire [15:0] turn_down_high;

            assign turn_up_low = down[7] ? SECOND - FIRST : FIRST + SECOND;
            assign turn_up_high = down[16] ? SECOND - FIRST : FIRST + SECOND;
            assign turn_down_low = down[11] ? 16'd0 - FIRST - SECOND : FIRST - SECOND;
            assign turn_down_high = down[17] ? 16'd0 - FIRST - SECOND : FIRST - SECOND;
            assign turn_up_pass[(step - 1) * 16 +: 16] = {16{pass[70 + step - 1]}} & {turn_up_high[15:8], turn_up_low[7:0]};
            assign turn_down_pass[(step - 1) * 16 +: 16] = {16{pass[70 + step - 1]}} & {turn_down_high[15:8], turn_down_low[7:0]};
        end
    endgenerate

    always @(*) begin
        turn_up = 16'd0;
        turn_down = 16'd0;
        for (pass_index = 0; pass_index < 7; pass_index = pass_index + 1) begin
            turn_up = turn_up | turn_up_pass[pass_index * 16 +: 16];
            turn_down = turn_down | turn_down_pass[pass_index * 16 +: 16];
        end
    end

    assign next_turn = middle_down ? turn_down : turn_up;

    // Select the first rotation or the pass
    wire [20:0] second_x;
    wire [20:0] second_y;
    wire [15:0] turned_angle;

    assign second_x = middle_down ? add_sum[63 +: 21] : add_sum[42 +: 21];
    assign second_y = middle_down ? add_sum[105 +: 21] : add_sum[84 +: 21];

    assign next_x[6:0] = rotating[0] ? second_x[6:0] : first_x[6:0];
    assign next_x[13:7] = rotating[1] ? second_x[13:7] : first_x[13:7];
    assign next_x[19:14] = rotating[2] ? second_x[19:14] : first_x[19:14];
    assign next_y[6:0] = rotating[3] ? second_y[6:0] : first_y[6:0];
    assign next_y[13:7] = rotating[4] ? second_y[13:7] : first_y[13:7];
    assign next_y[20:14] = rotating[5] ? second_y[20:14] : first_y[20:14];
    assign turned_angle = angle + turn;
    assign next_angle[7:0] = rotating[6] ? turned_angle[7:0] : first_angle[7:0];
    assign next_angle[15:8] = rotating[7] ? turned_angle[15:8] : first_angle[15:8];

    // Pick the gain correction for the weight sum
    reg [16:0] reciprocal_value;

    always @(*) begin
        case (weight_sum)
            5'd8:    reciprocal_value = 17'd79594;
            5'd9:    reciprocal_value = 17'd70750;
            5'd10:   reciprocal_value = 17'd63675;
            5'd11:   reciprocal_value = 17'd57886;
            5'd12:   reciprocal_value = 17'd53063;
            5'd13:   reciprocal_value = 17'd48981;
            5'd14:   reciprocal_value = 17'd45482;
            5'd15:   reciprocal_value = 17'd42450;
            default: reciprocal_value = 17'd39797;
        endcase
    end

    // Take the weight sum before the next pixel's refit replaces it
    reg [16:0] reciprocal;

    always @(posedge clk_reciprocal) begin
        reciprocal <= reciprocal_value;
    end

    // Track the product chunk
    // Thirteen copies of the start flag steer the product registers: five each
    // for the multiplicand and the sum, in 6-bit slices up to bit 17 and 9-bit
    // slices above it, and three for the carry. The start values above bit 17
    // are mostly zero, so those bits take one gate input of their copy, not two.
    reg [5:0]  chunk;
    reg [12:0] starting;

    always @(posedge clk) begin
        chunk <= stage_valid[13:8];
    end

    generate
        for (copy = 0; copy < 13; copy = copy + 1) begin : g_starting
            (* keep *)
            always @(posedge clk) begin
                starting[copy] <= stage_valid[7];
            end
        end
    endgenerate

    // Take the vector out of the loop
    // Rotation 15 adds one to x when y is negative, because |y| is far below 2^15
    // there, so the product starts from that many reciprocals and the rounding half.
    reg [35:0] multiplicand;
    reg [35:0] product_sum;
    reg [35:0] product_carry;
    reg [15:0] phase_value;
    wire [35:0] next_multiplicand;
    wire [35:0] next_sum;
    wire [35:0] next_carry;

    always @(posedge clk_result) begin
        phase_value <= angle + turn;
    end

    always @(posedge clk_product) begin
        multiplicand <= next_multiplicand;
        product_sum <= next_sum;
        product_carry <= next_carry;
    end

    // Multiply three reciprocal bits a cycle
    // The product stays in carry-save form until the last cycle.
    wire [2:0]  multiplier;
    wire [35:0] row_zero;
    wire [35:0] row_one;
    wire [35:0] row_two;
    wire [35:0] level_sum_1;
    wire [35:0] level_carry_1;
    wire [35:0] level_sum_2;
    wire [35:0] level_carry_2;

    assign multiplier[0] = |(chunk & {reciprocal[15], reciprocal[12], reciprocal[9], reciprocal[6], reciprocal[3], reciprocal[0]});
    assign multiplier[1] = |(chunk & {reciprocal[16], reciprocal[13], reciprocal[10], reciprocal[7], reciprocal[4], reciprocal[1]});
    assign multiplier[2] = |(chunk[4:0] & {reciprocal[14], reciprocal[11], reciprocal[8], reciprocal[5], reciprocal[2]});
    assign row_zero = multiplicand & {36{multiplier[0]}};
    assign row_one = (multiplicand << 1) & {36{multiplier[1]}};
    assign row_two = (multiplicand << 2) & {36{multiplier[2]}};
    assign level_sum_1 = sum3(product_sum, product_carry, row_zero);
    assign level_carry_1 = carry3(product_sum, product_carry, row_zero);
    assign level_sum_2 = sum3(level_sum_1, level_carry_1, row_one);
    assign level_carry_2 = carry3(level_sum_1, level_carry_1, row_one);

    wire [35:0] shifted_multiplicand;
    wire [35:0] start_multiplicand;
    wire [35:0] start_sum;
    wire [35:0] chunk_sum;
    wire [35:0] chunk_carry;

    assign shifted_multiplicand = multiplicand << 3;
    assign start_multiplicand = {16'd0, x};
    assign start_sum = {14'd0, 1'b1, 4'd0, reciprocal & {17{down[8]}}};
    assign chunk_sum = sum3(level_sum_2, level_carry_2, row_two);
    assign chunk_carry = carry3(level_sum_2, level_carry_2, row_two);

    generate
        for (copy = 0; copy < 5; copy = copy + 1) begin : g_start
            localparam LOW = copy < 3 ? 6 * copy : 9 * copy - 9;
            localparam WIDTH = copy < 3 ? 6 : 9;

            assign next_multiplicand[LOW +: WIDTH] = starting[copy] ? start_multiplicand[LOW +: WIDTH] : shifted_multiplicand[LOW +: WIDTH];
            assign next_sum[LOW +: WIDTH] = starting[5 + copy] ? start_sum[LOW +: WIDTH] : chunk_sum[LOW +: WIDTH];
        end

        for (copy = 0; copy < 3; copy = copy + 1) begin : g_clear
            assign next_carry[copy * 12 +: 12] = chunk_carry[copy * 12 +: 12] & {12{~starting[10 + copy]}};
        end
    endgenerate

    // Add the rows into the amplitude
    // The carry out of the 22 fraction bits is a compare.
    wire       round_carry;
    reg [13:0] amplitude_value;

    assign round_carry = product_sum[21:0] > ~product_carry[21:0];

    always @(posedge clk_amplitude) begin
        amplitude_value <= product_sum[35:22] + product_carry[35:22] + {13'd0, round_carry};
    end

    assign amplitude = amplitude_value;
    assign phase = phase_value;

endmodule
