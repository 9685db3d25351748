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
    // Gate s loads the stage that the pixel enters after stage_valid[s]. Rotation 0
    // is folded into stage 1 and rotation 15 into the amplitude stage.
    wire [15:0] clk_stage;

    genvar s;
    generate
        for (s = 0; s < 16; s = s + 1) begin : g_gate
            ire_clock_gate u_gate (
                .clk       (clk),
                .enable    (stage_valid[s]),
                .scan_en   (scan_en),
                .clk_gated (clk_stage[s])
            );
        end
    endgenerate

    // Add the refit rows
    // Both signs of I + Q and I - Q are formed, so the quadrant only steers a mux.
    wire [18:0] plus;
    wire [18:0] plus_negated;
    wire [18:0] minus;
    wire [18:0] minus_negated;

    assign plus = sum_plus + carry_plus;
    assign plus_negated = ~sum_plus + ~carry_plus + 19'd2;
    assign minus = sum_minus + carry_minus;
    assign minus_negated = ~sum_minus + ~carry_minus + 19'd2;

    // Find the signs of I and Q
    wire negative_i;
    wire negative_q;
    wire zero_q;

    assign negative_i = sum_i[18] ^ carry_i[18] ^ (sum_i[17:0] > ~carry_i[17:0]);
    assign negative_q = sum_q[18] ^ carry_q[18] ^ (sum_q[17:0] > ~carry_q[17:0]);
    assign zero_q = (sum_q ^ carry_q) == {sum_q[17:0] | carry_q[17:0], 1'b0};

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

    // Rotate once a stage
    // x - (y >>> s) for negative y equals x + (~y >> s) + 1, so x takes one adder
    // whose addend has no sign extension.
    // Stage s holds the vector before rotation s. Each stage keeps four copies of the
    // sign of y, for x, y and each half of the angle, to limit their fanout, and the
    // first three keep a fifth for the upper half of y.
    wire [15*20-1:0] x_stage;
    wire [14*21-1:0] y_stage;
    wire [15*16-1:0] angle_stage;
    wire [14*5-1:0]  down_stage;
    wire [19:0]      magnitude_copy;
    wire [1:0]       final_down;

    generate
        for (s = 1; s < 16; s = s + 1) begin : g_stage
            wire [19:0] next_x;
            wire [15:0] next_angle;
            reg  [19:0] x;
            reg  [15:0] angle;

            if (s == 1) begin : g_first
                wire [20:0] next_y;

                assign next_x = first_x;
                assign next_y = first_y;
                assign next_angle = first_angle;

                reg [20:0] y;
                reg [4:0]  down;

                always @(posedge clk_stage[s - 1]) begin
                    y <= next_y;
                end

                (* keep *)
                always @(posedge clk_stage[s - 1]) begin
                    down[0] <= next_y[20];
                end

                (* keep *)
                always @(posedge clk_stage[s - 1]) begin
                    down[1] <= next_y[20];
                end

                (* keep *)
                always @(posedge clk_stage[s - 1]) begin
                    down[2] <= next_y[20];
                end

                (* keep *)
                always @(posedge clk_stage[s - 1]) begin
                    down[3] <= next_y[20];
                end

                (* keep *)
                always @(posedge clk_stage[s - 1]) begin
                    down[4] <= next_y[20];
                end

                assign y_stage[(s - 1) * 21 +: 21] = y;
                assign down_stage[(s - 1) * 5 +: 5] = down;
            end else begin : g_rotate
                wire [19:0] last_x;
                wire [20:0] last_y;
                wire [15:0] last_angle;
                wire [4:0]  last_down;
                wire [19:0] flipped_y;
                wire [20:0] shifted_x;
                wire [15:0] angle_down;
                wire [15:0] angle_up;

                assign last_x = x_stage[(s - 2) * 20 +: 20];
                assign last_y = y_stage[(s - 2) * 21 +: 21];
                assign last_angle = angle_stage[(s - 2) * 16 +: 16];
                assign last_down = down_stage[(s - 2) * 5 +: 5];
                assign flipped_y = last_y[19:0] ^ {20{last_down[0]}};
                assign shifted_x = {1'b0, last_x} >> (s - 1);
                assign next_x = last_x + (flipped_y >> (s - 1)) + {19'd0, last_down[0]};
                assign angle_down = last_angle - arctangent(s - 1);
                assign angle_up = last_angle + arctangent(s - 1);
                assign next_angle[7:0] = last_down[2] ? angle_down[7:0] : angle_up[7:0];
                assign next_angle[15:8] = last_down[3] ? angle_down[15:8] : angle_up[15:8];

                if (s < 15) begin : g_update_y
                    wire [20:0] next_y;

                    // Add or subtract x
                    // While x is shifted by two bits or fewer, the sum takes x through
                    // an exclusive-or, each half of it steered by its own copy of the sign.
                    if (s < 5) begin : g_split_y
                        wire [20:0] flipped_x;

                        assign flipped_x[9:0] = shifted_x[9:0] ^ {10{~last_down[1]}};
                        assign flipped_x[20:10] = shifted_x[20:10] ^ {11{~last_down[4]}};
                        assign next_y = last_y + flipped_x + {20'd0, ~last_down[1]};
                    end else begin : g_whole_y
                        assign next_y = last_down[1] ? last_y + shifted_x : last_y - shifted_x;
                    end

                    reg [20:0] y;
                    reg [3:0]  down;
                    wire       down_upper;

                    always @(posedge clk_stage[s - 1]) begin
                        y <= next_y;
                    end

                    (* keep *)
                    always @(posedge clk_stage[s - 1]) begin
                        down[0] <= next_y[20];
                    end

                    (* keep *)
                    always @(posedge clk_stage[s - 1]) begin
                        down[1] <= next_y[20];
                    end

                    (* keep *)
                    always @(posedge clk_stage[s - 1]) begin
                        down[2] <= next_y[20];
                    end

                    (* keep *)
                    always @(posedge clk_stage[s - 1]) begin
                        down[3] <= next_y[20];
                    end

                    // Copy the sign for the upper half of the next y
                    if (s < 4) begin : g_upper
                        reg copy;

                        (* keep *)
                        always @(posedge clk_stage[s - 1]) begin
                            copy <= next_y[20];
                        end

                        assign down_upper = copy;
                    end else begin : g_shared_upper
                        assign down_upper = down[1];
                    end

                    assign y_stage[(s - 1) * 21 +: 21] = y;
                    assign down_stage[(s - 1) * 5 +: 5] = {down_upper, down};
                end else begin : g_sign_y
                    // Keep only the sign of y for rotation 15, which two compares give
                    wire       sign_y;
                    reg  [1:0] down;

                    assign sign_y = last_down[1] ? (shifted_x <= ~last_y) : (last_y < shifted_x);

                    (* keep *)
                    always @(posedge clk_stage[s - 1]) begin
                        down[0] <= sign_y;
                    end

                    (* keep *)
                    always @(posedge clk_stage[s - 1]) begin
                        down[1] <= sign_y;
                    end

                    assign final_down = down;
                end
            end

            always @(posedge clk_stage[s - 1]) begin
                angle <= next_angle;
            end

            // Copy the last x, which fills every amplitude product row
            if (s < 15) begin : g_single_x
                always @(posedge clk_stage[s - 1]) begin
                    x <= next_x;
                end
            end else begin : g_double_x
                reg [19:0] x_copy;

                (* keep *)
                always @(posedge clk_stage[s - 1]) begin
                    x <= next_x;
                end

                (* keep *)
                always @(posedge clk_stage[s - 1]) begin
                    x_copy <= next_x;
                end

                assign magnitude_copy = x_copy;
            end

            assign x_stage[(s - 1) * 20 +: 20] = x;
            assign angle_stage[(s - 1) * 16 +: 16] = angle;
        end
    endgenerate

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

    // Take the weight sum halfway, before the next pixel's refit replaces it
    // Four copies each steer five bits of x in every product row.
    reg [4*17-1:0] reciprocal;

    genvar copy;
    generate
        for (copy = 0; copy < 4; copy = copy + 1) begin : g_reciprocal
            (* keep *)
            always @(posedge clk_stage[7]) begin
                reciprocal[copy * 17 +: 17] <= reciprocal_value;
            end
        end
    endgenerate

    // Form the amplitude product rows
    // Rotation 15 adds one to x when y is negative, because |y| is far below 2^15
    // there, and that one enters the product as an extra row of the reciprocal.
    // Rows 0 to 8 take the first copy of x and rows 9 to 16 the second.
    wire [19:0]      magnitude;
    wire [19*36-1:0] level_0;

    assign magnitude = x_stage[14 * 20 +: 20];

    genvar j;
    generate
        for (j = 0; j < 17; j = j + 1) begin : g_row
            wire [19:0] source;
            wire [19:0] selected;
            assign source = (j < 9) ? magnitude : magnitude_copy;
            assign selected[4:0] = source[4:0] & {5{reciprocal[j]}};
            assign selected[9:5] = source[9:5] & {5{reciprocal[17 + j]}};
            assign selected[14:10] = source[14:10] & {5{reciprocal[34 + j]}};
            assign selected[19:15] = source[19:15] & {5{reciprocal[51 + j]}};
            assign level_0[j * 36 +: 36] = {16'd0, selected} << j;
        end
    endgenerate

    assign level_0[17 * 36 +: 9] = reciprocal[8:0] & {9{final_down[0]}};
    assign level_0[17 * 36 + 9 +: 8] = reciprocal[33:26] & {8{final_down[1]}};
    assign level_0[17 * 36 + 17 +: 19] = 19'd0;
    assign level_0[18 * 36 +: 36] = 36'd2097152;

    // Reduce the rows to two
    wire [13*36-1:0] level_1;
    wire [9*36-1:0]  level_2;
    wire [6*36-1:0]  level_3;
    wire [4*36-1:0]  level_4;
    wire [3*36-1:0]  level_5;
    wire [2*36-1:0]  level_6;

    genvar g;
    generate
        for (g = 0; g < 6; g = g + 1) begin : g_level_1
            assign level_1[2 * g * 36 +: 36] = sum3(level_0[3 * g * 36 +: 36], level_0[(3 * g + 1) * 36 +: 36], level_0[(3 * g + 2) * 36 +: 36]);
            assign level_1[(2 * g + 1) * 36 +: 36] = carry3(level_0[3 * g * 36 +: 36], level_0[(3 * g + 1) * 36 +: 36], level_0[(3 * g + 2) * 36 +: 36]);
        end

        for (g = 0; g < 4; g = g + 1) begin : g_level_2
            assign level_2[2 * g * 36 +: 36] = sum3(level_1[3 * g * 36 +: 36], level_1[(3 * g + 1) * 36 +: 36], level_1[(3 * g + 2) * 36 +: 36]);
            assign level_2[(2 * g + 1) * 36 +: 36] = carry3(level_1[3 * g * 36 +: 36], level_1[(3 * g + 1) * 36 +: 36], level_1[(3 * g + 2) * 36 +: 36]);
        end

        for (g = 0; g < 3; g = g + 1) begin : g_level_3
            assign level_3[2 * g * 36 +: 36] = sum3(level_2[3 * g * 36 +: 36], level_2[(3 * g + 1) * 36 +: 36], level_2[(3 * g + 2) * 36 +: 36]);
            assign level_3[(2 * g + 1) * 36 +: 36] = carry3(level_2[3 * g * 36 +: 36], level_2[(3 * g + 1) * 36 +: 36], level_2[(3 * g + 2) * 36 +: 36]);
        end

        for (g = 0; g < 2; g = g + 1) begin : g_level_4
            assign level_4[2 * g * 36 +: 36] = sum3(level_3[3 * g * 36 +: 36], level_3[(3 * g + 1) * 36 +: 36], level_3[(3 * g + 2) * 36 +: 36]);
            assign level_4[(2 * g + 1) * 36 +: 36] = carry3(level_3[3 * g * 36 +: 36], level_3[(3 * g + 1) * 36 +: 36], level_3[(3 * g + 2) * 36 +: 36]);
        end
    endgenerate

    assign level_1[12 * 36 +: 36] = level_0[18 * 36 +: 36];
    assign level_2[8 * 36 +: 36] = level_1[12 * 36 +: 36];

    assign level_5[0 +: 36] = sum3(level_4[0 +: 36], level_4[36 +: 36], level_4[72 +: 36]);
    assign level_5[36 +: 36] = carry3(level_4[0 +: 36], level_4[36 +: 36], level_4[72 +: 36]);
    assign level_5[72 +: 36] = level_4[108 +: 36];

    assign level_6[0 +: 36] = sum3(level_5[0 +: 36], level_5[36 +: 36], level_5[72 +: 36]);
    assign level_6[36 +: 36] = carry3(level_5[0 +: 36], level_5[36 +: 36], level_5[72 +: 36]);

    // Register the product rows and the phase
    reg [35:0] product_sum;
    reg [35:0] product_carry;
    reg [15:0] phase_value;

    always @(posedge clk_stage[15]) begin
        product_sum <= level_6[0 +: 36];
        product_carry <= level_6[36 +: 36];
        phase_value <= angle_stage[14 * 16 +: 16];
    end

    // Add the rows into the amplitude
    // The tile's output register takes this sum. The carry out of the 22 fraction bits is a compare.
    wire round_carry;

    assign round_carry = product_sum[21:0] > ~product_carry[21:0];
    assign amplitude = product_sum[35:22] + product_carry[35:22] + {13'd0, round_carry};
    assign phase = phase_value;

endmodule
