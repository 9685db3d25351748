// Squared residuals

module ire_residual (
    input  wire         clk,
    input  wire         scan_en,
    input  wire [3:0]   stage_valid,
    input  wire [13:0]  mean_i,
    input  wire [13:0]  mean_q,
    input  wire [111:0] sample_i,
    input  wire [111:0] sample_q,
    output wire [223:0] residual,
    output wire [223:0] residual_copy
);

    // Gate the stage clocks
    // Four lanes take subframes 0 to 3 in the first cycle and 4 to 7 in the next,
    // so every stage loads twice a pixel.
    wire difference_load;
    wire square_load;
    wire clk_difference;
    wire clk_square;
    wire clk_low;
    wire clk_high;

    assign difference_load = stage_valid[0] | stage_valid[1];
    assign square_load = stage_valid[1] | stage_valid[2];

    ire_clock_gate u_gate_difference (
        .clk       (clk),
        .enable    (difference_load),
        .scan_en   (scan_en),
        .clk_gated (clk_difference)
    );

    ire_clock_gate u_gate_square (
        .clk       (clk),
        .enable    (square_load),
        .scan_en   (scan_en),
        .clk_gated (clk_square)
    );

    ire_clock_gate u_gate_low (
        .clk       (clk),
        .enable    (stage_valid[2]),
        .scan_en   (scan_en),
        .clk_gated (clk_low)
    );

    ire_clock_gate u_gate_high (
        .clk       (clk),
        .enable    (stage_valid[3]),
        .scan_en   (scan_en),
        .clk_gated (clk_high)
    );

    // Add three rows in carry-save form
    function [27:0] sum3;
        input [27:0] a;
        input [27:0] b;
        input [27:0] c;
        begin
            sum3 = a ^ b ^ c;
        end
    endfunction

    function [27:0] carry3;
        input [27:0] a;
        input [27:0] b;
        input [27:0] c;
        begin
            carry3 = ((a & b) | (a & c) | (b & c)) << 1;
        end
    endfunction

    // Copy the group select, one per half of each lane's component
    reg [15:0] high_group;

    genvar copy;
    generate
        for (copy = 0; copy < 16; copy = copy + 1) begin : g_copy
            (* keep *)
            always @(posedge clk) begin
                high_group[copy] <= stage_valid[0];
            end
        end
    endgenerate

    reg  [27:0] residual_low [0:3];
    reg  [27:0] residual_high [0:3];
    reg  [27:0] copy_low [0:3];
    reg  [27:0] copy_high [0:3];

    genvar lane;
    genvar row;
    genvar g;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            wire        [13:0] sample_i_low;
            wire        [13:0] sample_i_high;
            wire        [13:0] sample_q_low;
            wire        [13:0] sample_q_high;
            wire        [13:0] value_i;
            wire        [13:0] value_q;
            wire        [14:0] forward_i;
            wire        [13:0] backward_i;
            wire        [14:0] forward_q;
            wire        [13:0] backward_q;
            reg         [13:0] magnitude_i;
            reg         [13:0] magnitude_q;
            reg         [12:0] steer_i;
            reg         [12:0] steer_q;
            reg         [13:0] content_i;
            reg         [13:0] content_q;

            assign sample_i_low = sample_i[lane * 14 +: 14];
            assign sample_i_high = sample_i[(lane + 4) * 14 +: 14];
            assign sample_q_low = sample_q[lane * 14 +: 14];
            assign sample_q_high = sample_q[(lane + 4) * 14 +: 14];

            // Select subframe
            assign value_i[6:0] = high_group[4 * lane] ? sample_i_high[6:0] : sample_i_low[6:0];
            assign value_i[13:7] = high_group[4 * lane + 1] ? sample_i_high[13:7] : sample_i_low[13:7];
            assign value_q[6:0] = high_group[4 * lane + 2] ? sample_q_high[6:0] : sample_q_low[6:0];
            assign value_q[13:7] = high_group[4 * lane + 3] ? sample_q_high[13:7] : sample_q_low[13:7];

            // Subtract both ways and keep the positive one
            // The difference needs 15 bits with its sign, its magnitude only 14.
            assign forward_i = {value_i[13], value_i} - {mean_i[13], mean_i};
            assign backward_i = mean_i - value_i;
            assign forward_q = {value_q[13], value_q} - {mean_q[13], mean_q};
            assign backward_q = mean_q - value_q;

            // Keep two copies of the magnitude to steer the square rows and one to fill them
            (* keep *)
            always @(posedge clk_difference) begin
                magnitude_i <= forward_i[14] ? backward_i : forward_i[13:0];
                magnitude_q <= forward_q[14] ? backward_q : forward_q[13:0];
            end

            (* keep *)
            always @(posedge clk_difference) begin
                steer_i <= forward_i[14] ? backward_i[12:0] : forward_i[12:0];
                steer_q <= forward_q[14] ? backward_q[12:0] : forward_q[12:0];
            end

            (* keep *)
            always @(posedge clk_difference) begin
                content_i <= forward_i[14] ? backward_i : forward_i[13:0];
                content_q <= forward_q[14] ? backward_q : forward_q[13:0];
            end

            // Form the folded square rows of both components
            // a^2 is the sum over k of a[k] * (4^k + (a >> (k+1)) * 2^(2k+2)).
            wire [28*28-1:0] level_0;
            wire [19*28-1:0] level_1;
            wire [13*28-1:0] level_2;
            wire [9*28-1:0]  level_3;
            wire [6*28-1:0]  level_4;
            wire [4*28-1:0]  level_5;
            wire [3*28-1:0]  level_6;
            wire [2*28-1:0]  level_7;

            for (row = 0; row < 14; row = row + 1) begin : g_row
                wire [27:0] upper_i;
                wire [27:0] upper_q;
                if (row < 13) begin : g_upper
                    assign upper_i = {14'd0, content_i >> (row + 1)} << (2 * row + 2);
                    assign upper_q = {14'd0, content_q >> (row + 1)} << (2 * row + 2);
                end else begin : g_top
                    assign upper_i = 28'd0;
                    assign upper_q = 28'd0;
                end
                wire [27:0] full_i;
                wire [27:0] full_q;
                assign full_i = upper_i | (28'd1 << (2 * row));
                assign full_q = upper_q | (28'd1 << (2 * row));
                // Split the row's nonzero bits between the two steering copies
                if (row < 13) begin : g_split
                    localparam integer SPLIT = (3 * row + 15) / 2;
                    assign level_0[row * 28 +: SPLIT] = full_i[SPLIT - 1:0] & {SPLIT{magnitude_i[row]}};
                    assign level_0[row * 28 + SPLIT +: 28 - SPLIT] = full_i[27:SPLIT] & {(28 - SPLIT){steer_i[row]}};
                    assign level_0[(row + 14) * 28 +: SPLIT] = full_q[SPLIT - 1:0] & {SPLIT{magnitude_q[row]}};
                    assign level_0[(row + 14) * 28 + SPLIT +: 28 - SPLIT] = full_q[27:SPLIT] & {(28 - SPLIT){steer_q[row]}};
                end else begin : g_whole
                    assign level_0[row * 28 +: 28] = full_i & {28{magnitude_i[row]}};
                    assign level_0[(row + 14) * 28 +: 28] = full_q & {28{magnitude_q[row]}};
                end
            end

            // Reduce to two rows
            for (g = 0; g < 9; g = g + 1) begin : g_level_1
                assign level_1[2 * g * 28 +: 28] = sum3(level_0[3 * g * 28 +: 28], level_0[(3 * g + 1) * 28 +: 28], level_0[(3 * g + 2) * 28 +: 28]);
                assign level_1[(2 * g + 1) * 28 +: 28] = carry3(level_0[3 * g * 28 +: 28], level_0[(3 * g + 1) * 28 +: 28], level_0[(3 * g + 2) * 28 +: 28]);
            end
            assign level_1[18 * 28 +: 28] = level_0[27 * 28 +: 28];

            for (g = 0; g < 6; g = g + 1) begin : g_level_2
                assign level_2[2 * g * 28 +: 28] = sum3(level_1[3 * g * 28 +: 28], level_1[(3 * g + 1) * 28 +: 28], level_1[(3 * g + 2) * 28 +: 28]);
                assign level_2[(2 * g + 1) * 28 +: 28] = carry3(level_1[3 * g * 28 +: 28], level_1[(3 * g + 1) * 28 +: 28], level_1[(3 * g + 2) * 28 +: 28]);
            end
            assign level_2[12 * 28 +: 28] = level_1[18 * 28 +: 28];

            for (g = 0; g < 4; g = g + 1) begin : g_level_3
                assign level_3[2 * g * 28 +: 28] = sum3(level_2[3 * g * 28 +: 28], level_2[(3 * g + 1) * 28 +: 28], level_2[(3 * g + 2) * 28 +: 28]);
                assign level_3[(2 * g + 1) * 28 +: 28] = carry3(level_2[3 * g * 28 +: 28], level_2[(3 * g + 1) * 28 +: 28], level_2[(3 * g + 2) * 28 +: 28]);
            end
            assign level_3[8 * 28 +: 28] = level_2[12 * 28 +: 28];

            for (g = 0; g < 3; g = g + 1) begin : g_level_4
                assign level_4[2 * g * 28 +: 28] = sum3(level_3[3 * g * 28 +: 28], level_3[(3 * g + 1) * 28 +: 28], level_3[(3 * g + 2) * 28 +: 28]);
                assign level_4[(2 * g + 1) * 28 +: 28] = carry3(level_3[3 * g * 28 +: 28], level_3[(3 * g + 1) * 28 +: 28], level_3[(3 * g + 2) * 28 +: 28]);
            end

            for (g = 0; g < 2; g = g + 1) begin : g_level_5
                assign level_5[2 * g * 28 +: 28] = sum3(level_4[3 * g * 28 +: 28], level_4[(3 * g + 1) * 28 +: 28], level_4[(3 * g + 2) * 28 +: 28]);
                assign level_5[(2 * g + 1) * 28 +: 28] = carry3(level_4[3 * g * 28 +: 28], level_4[(3 * g + 1) * 28 +: 28], level_4[(3 * g + 2) * 28 +: 28]);
            end

            assign level_6[0 +: 28] = sum3(level_5[0 +: 28], level_5[28 +: 28], level_5[56 +: 28]);
            assign level_6[28 +: 28] = carry3(level_5[0 +: 28], level_5[28 +: 28], level_5[56 +: 28]);
            assign level_6[56 +: 28] = level_5[84 +: 28];

            assign level_7[0 +: 28] = sum3(level_6[0 +: 28], level_6[28 +: 28], level_6[56 +: 28]);
            assign level_7[28 +: 28] = carry3(level_6[0 +: 28], level_6[28 +: 28], level_6[56 +: 28]);

            reg [27:0] partial_sum;
            reg [27:0] partial_carry;

            always @(posedge clk_square) begin
                partial_sum <= level_7[0 +: 28];
                partial_carry <= level_7[28 +: 28];
            end

            // Add the two rows
            // The low half's carry is a compare, so the upper half does not wait for its sum.
            wire        low_carry;
            wire [27:0] square_sum;

            assign low_carry = partial_sum[13:0] > ~partial_carry[13:0];
            assign square_sum[13:0] = partial_sum[13:0] + partial_carry[13:0];
            assign square_sum[27:14] = partial_sum[27:14] + partial_carry[27:14] + {13'd0, low_carry};

            // Store by group, once for the median sort and once for the weights
            (* keep *)
            always @(posedge clk_low) begin
                residual_low[lane] <= square_sum;
            end

            (* keep *)
            always @(posedge clk_low) begin
                copy_low[lane] <= square_sum;
            end

            (* keep *)
            always @(posedge clk_high) begin
                residual_high[lane] <= square_sum;
            end

            (* keep *)
            always @(posedge clk_high) begin
                copy_high[lane] <= square_sum;
            end

            assign residual[lane * 28 +: 28] = residual_low[lane];
            assign residual[(lane + 4) * 28 +: 28] = residual_high[lane];
            assign residual_copy[lane * 28 +: 28] = copy_low[lane];
            assign residual_copy[(lane + 4) * 28 +: 28] = copy_high[lane];
        end
    endgenerate

endmodule
