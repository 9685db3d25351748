// Sample derotation

module ire_derotate (
    input  wire        clk,
    input  wire        rst_core_n,
    input  wire        scan_en,
    input  wire        sample_valid,
    input  wire [2:0]  sample_sub,
    input  wire [25:0] sample_a,
    input  wire [25:0] sample_b,
    input  wire [7:0]  sample_sel,
    input  wire [23:0] cos_i,
    input  wire [23:0] sin_i,
    input  wire [23:0] cos_q,
    input  wire [23:0] sin_q,
    output wire        z_valid,
    output wire [2:0]  z_sub,
    output wire [13:0] z_i,
    output wire [13:0] z_q
);

    // Add three rows in carry-save form
    function [23:0] sum3;
        input [23:0] a;
        input [23:0] b;
        input [23:0] c;
        begin
            sum3 = a ^ b ^ c;
        end
    endfunction

    function [23:0] carry3;
        input [23:0] a;
        input [23:0] b;
        input [23:0] c;
        begin
            carry3 = ((a & b) | (a & c) | (b & c)) << 1;
        end
    endfunction

    // Track samples
    reg       product_valid;
    reg [2:0] product_sub;
    reg       result_valid;
    reg [2:0] result_sub;

    always @(posedge clk) begin
        if (!rst_core_n) begin
            product_valid <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            product_valid <= sample_valid;
            result_valid <= product_valid;
        end
    end

    wire clk_product;
    wire clk_result;

    ire_clock_gate u_gate_product (
        .clk       (clk),
        .enable    (sample_valid),
        .scan_en   (scan_en),
        .clk_gated (clk_product)
    );

    ire_clock_gate u_gate_result (
        .clk       (clk),
        .enable    (product_valid),
        .scan_en   (scan_en),
        .clk_gated (clk_result)
    );

    // Select the bank
    // Each sample bit steers a row of both products, so every component is selected
    // twice, once for each product, and each half from its own select copy.
    wire [12:0] value_i;
    wire [12:0] value_q;
    wire [12:0] cross_i;
    wire [12:0] cross_q;

    assign value_i[6:0] = sample_sel[0] ? sample_b[6:0] : sample_a[6:0];
    assign value_i[12:7] = sample_sel[1] ? sample_b[12:7] : sample_a[12:7];
    assign value_q[6:0] = sample_sel[2] ? sample_b[19:13] : sample_a[19:13];
    assign value_q[12:7] = sample_sel[3] ? sample_b[25:20] : sample_a[25:20];
    assign cross_i[6:0] = sample_sel[4] ? sample_b[6:0] : sample_a[6:0];
    assign cross_i[12:7] = sample_sel[5] ? sample_b[12:7] : sample_a[12:7];
    assign cross_q[6:0] = sample_sel[6] ? sample_b[19:13] : sample_a[19:13];
    assign cross_q[12:7] = sample_sel[7] ? sample_b[25:20] : sample_a[25:20];

    // Pick the coefficient copy of each row
    // Rows 0 to 6 take the low copy in bits 11:0 and rows 7 to 12 the high copy.
    function [11:0] copy_for;
        input [23:0] copies;
        input integer row;
        begin
            copy_for = (row < 7) ? copies[11:0] : copies[23:12];
        end
    endfunction

    // Form one partial product row
    // A signed 12-bit row pattern P equals {~P[11], P[10:0]} - 2^11, so rows carry no
    // sign extension and the -2^11 terms of all 26 rows are added once as a constant.
    function [23:0] product_row;
        input        select;
        input [11:0] factor;
        begin
            product_row = {12'd0, ~(select & factor[11]), factor[10:0] & {11{select}}};
        end
    endfunction

    // Form partial products, 28 rows a component
    // zI = I*C + Q*S and zQ = Q*C - I*S, plus 512 for rounding. A sample bit of weight
    // -2^12, or a negated coefficient, uses the inverted coefficient and adds a one at
    // the row's lowest bit. Those ones, the rounding and the sign constants of the rows
    // (-2^12 * (2^13 - 1), which is 4096 modulo 2^24) are gathered in the last rows.
    wire [28*24-1:0] rows_i;
    wire [28*24-1:0] rows_q;

    genvar j;
    generate
        for (j = 0; j < 12; j = j + 1) begin : g_row
            assign rows_i[j * 24 +: 24] = product_row(value_i[j], copy_for(cos_i, j)) << j;
            assign rows_i[(j + 13) * 24 +: 24] = product_row(value_q[j], copy_for(sin_i, j)) << j;
            assign rows_q[j * 24 +: 24] = product_row(cross_q[j], copy_for(cos_q, j)) << j;
            assign rows_q[(j + 13) * 24 +: 24] = product_row(cross_i[j], ~copy_for(sin_q, j)) << j;
        end
    endgenerate

    assign rows_i[12 * 24 +: 24] = product_row(value_i[12], ~cos_i[23:12]) << 12;
    assign rows_i[25 * 24 +: 24] = product_row(value_q[12], ~sin_i[23:12]) << 12;
    assign rows_i[26 * 24 +: 24] = {10'd0, value_i[12] | value_q[12], ~(value_i[12] ^ value_q[12]), 2'b00, 1'b1, 9'd0};
    assign rows_i[27 * 24 +: 24] = 24'd0;

    assign rows_q[12 * 24 +: 24] = product_row(cross_q[12], ~cos_q[23:12]) << 12;
    assign rows_q[25 * 24 +: 24] = product_row(cross_i[12], sin_q[23:12]) << 12;
    assign rows_q[26 * 24 +: 24] = {11'd0, cross_q[12], cross_i[11:0]};
    assign rows_q[27 * 24 +: 24] = 24'd4608;

    // Reduce each component to two rows
    reg [23:0] partial_i [0:1];
    reg [23:0] partial_q [0:1];

    genvar c;
    genvar g;
    generate
        for (c = 0; c < 2; c = c + 1) begin : g_tree
            wire [28*24-1:0] level_0;
            wire [19*24-1:0] level_1;
            wire [13*24-1:0] level_2;
            wire [9*24-1:0]  level_3;
            wire [6*24-1:0]  level_4;
            wire [4*24-1:0]  level_5;
            wire [3*24-1:0]  level_6;
            wire [2*24-1:0]  level_7;

            assign level_0 = (c == 0) ? rows_i : rows_q;

            for (g = 0; g < 9; g = g + 1) begin : g_level_1
                assign level_1[2 * g * 24 +: 24] = sum3(level_0[3 * g * 24 +: 24], level_0[(3 * g + 1) * 24 +: 24], level_0[(3 * g + 2) * 24 +: 24]);
                assign level_1[(2 * g + 1) * 24 +: 24] = carry3(level_0[3 * g * 24 +: 24], level_0[(3 * g + 1) * 24 +: 24], level_0[(3 * g + 2) * 24 +: 24]);
            end
            assign level_1[18 * 24 +: 24] = level_0[27 * 24 +: 24];

            for (g = 0; g < 6; g = g + 1) begin : g_level_2
                assign level_2[2 * g * 24 +: 24] = sum3(level_1[3 * g * 24 +: 24], level_1[(3 * g + 1) * 24 +: 24], level_1[(3 * g + 2) * 24 +: 24]);
                assign level_2[(2 * g + 1) * 24 +: 24] = carry3(level_1[3 * g * 24 +: 24], level_1[(3 * g + 1) * 24 +: 24], level_1[(3 * g + 2) * 24 +: 24]);
            end
            assign level_2[12 * 24 +: 24] = level_1[18 * 24 +: 24];

            for (g = 0; g < 4; g = g + 1) begin : g_level_3
                assign level_3[2 * g * 24 +: 24] = sum3(level_2[3 * g * 24 +: 24], level_2[(3 * g + 1) * 24 +: 24], level_2[(3 * g + 2) * 24 +: 24]);
                assign level_3[(2 * g + 1) * 24 +: 24] = carry3(level_2[3 * g * 24 +: 24], level_2[(3 * g + 1) * 24 +: 24], level_2[(3 * g + 2) * 24 +: 24]);
            end
            assign level_3[8 * 24 +: 24] = level_2[12 * 24 +: 24];

            for (g = 0; g < 3; g = g + 1) begin : g_level_4
                assign level_4[2 * g * 24 +: 24] = sum3(level_3[3 * g * 24 +: 24], level_3[(3 * g + 1) * 24 +: 24], level_3[(3 * g + 2) * 24 +: 24]);
                assign level_4[(2 * g + 1) * 24 +: 24] = carry3(level_3[3 * g * 24 +: 24], level_3[(3 * g + 1) * 24 +: 24], level_3[(3 * g + 2) * 24 +: 24]);
            end

            for (g = 0; g < 2; g = g + 1) begin : g_level_5
                assign level_5[2 * g * 24 +: 24] = sum3(level_4[3 * g * 24 +: 24], level_4[(3 * g + 1) * 24 +: 24], level_4[(3 * g + 2) * 24 +: 24]);
                assign level_5[(2 * g + 1) * 24 +: 24] = carry3(level_4[3 * g * 24 +: 24], level_4[(3 * g + 1) * 24 +: 24], level_4[(3 * g + 2) * 24 +: 24]);
            end

            assign level_6[0 +: 24] = sum3(level_5[0 +: 24], level_5[24 +: 24], level_5[48 +: 24]);
            assign level_6[24 +: 24] = carry3(level_5[0 +: 24], level_5[24 +: 24], level_5[48 +: 24]);
            assign level_6[48 +: 24] = level_5[72 +: 24];

            assign level_7[0 +: 24] = sum3(level_6[0 +: 24], level_6[24 +: 24], level_6[48 +: 24]);
            assign level_7[24 +: 24] = carry3(level_6[0 +: 24], level_6[24 +: 24], level_6[48 +: 24]);

            if (c == 0) begin : g_store_i
                always @(posedge clk_product) begin
                    partial_i[0] <= level_7[0 +: 24];
                    partial_i[1] <= level_7[24 +: 24];
                end
            end else begin : g_store_q
                always @(posedge clk_product) begin
                    partial_q[0] <= level_7[0 +: 24];
                    partial_q[1] <= level_7[24 +: 24];
                end
            end
        end
    endgenerate

    always @(posedge clk_product) begin
        product_sub <= sample_sub;
    end

    // Add the two rows and drop the fraction
    // The carry out of the ten fraction bits is a compare, which keeps it off the adder chain.
    wire        round_i;
    wire        round_q;
    reg  [13:0] result_i;
    reg  [13:0] result_q;

    assign round_i = partial_i[0][9:0] > ~partial_i[1][9:0];
    assign round_q = partial_q[0][9:0] > ~partial_q[1][9:0];

    always @(posedge clk_result) begin
        result_i <= partial_i[0][23:10] + partial_i[1][23:10] + {13'd0, round_i};
        result_q <= partial_q[0][23:10] + partial_q[1][23:10] + {13'd0, round_q};
        result_sub <= product_sub;
    end

    assign z_valid = result_valid;
    assign z_sub = result_sub;
    assign z_i = result_i;
    assign z_q = result_q;

endmodule
