// Weighted refit

module ire_refit (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         stage_valid,
    input  wire [15:0]  weight_two_i,
    input  wire [15:0]  weight_one_i,
    input  wire [15:0]  weight_two_q,
    input  wire [15:0]  weight_one_q,
    input  wire [111:0] sample_i,
    input  wire [111:0] sample_q,
    output wire [18:0]  sum_i,
    output wire [18:0]  carry_i,
    output wire [18:0]  sum_q,
    output wire [18:0]  carry_q,
    output wire [18:0]  sum_plus,
    output wire [18:0]  carry_plus,
    output wire [18:0]  sum_minus,
    output wire [18:0]  carry_minus,
    output wire [4:0]   weight_sum,
    output wire [7:0]   mask,
    output wire [1:0]   flags
);

    // Add three rows in carry-save form
    function [18:0] sum3;
        input [18:0] a;
        input [18:0] b;
        input [18:0] c;
        begin
            sum3 = a ^ b ^ c;
        end
    endfunction

    function [18:0] carry3;
        input [18:0] a;
        input [18:0] b;
        input [18:0] c;
        begin
            carry3 = ((a & b) | (a & c) | (b & c)) << 1;
        end
    endfunction

    // Gate the row registers
    wire clk_refit;

    ire_clock_gate u_gate_refit (
        .clk       (clk),
        .enable    (stage_valid),
        .scan_en   (scan_en),
        .clk_gated (clk_refit)
    );

    // Weight each sample by 0, 1 or 2
    // Each half of a term takes its own copy of the weight.
    wire [8*19-1:0] term_i;
    wire [8*19-1:0] term_q;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_term
            wire [18:0] wide_i;
            wire [18:0] wide_q;
            assign wide_i = {{5{sample_i[k * 14 + 13]}}, sample_i[k * 14 +: 14]};
            assign wide_q = {{5{sample_q[k * 14 + 13]}}, sample_q[k * 14 +: 14]};
            assign term_i[k * 19 +: 8] = weight_two_i[k] ? {wide_i[6:0], 1'b0} : (weight_one_i[k] ? wide_i[7:0] : 8'd0);
            assign term_i[k * 19 + 8 +: 11] = weight_two_i[8 + k] ? wide_i[17:7] : (weight_one_i[8 + k] ? wide_i[18:8] : 11'd0);
            assign term_q[k * 19 +: 8] = weight_two_q[k] ? {wide_q[6:0], 1'b0} : (weight_one_q[k] ? wide_q[7:0] : 8'd0);
            assign term_q[k * 19 + 8 +: 11] = weight_two_q[8 + k] ? wide_q[17:7] : (weight_one_q[8 + k] ? wide_q[18:8] : 11'd0);
        end
    endgenerate

    // Reduce each component's eight terms to two rows
    wire [18:0] row_i [0:1];
    wire [18:0] row_q [0:1];

    genvar c;
    generate
        for (c = 0; c < 2; c = c + 1) begin : g_tree
            wire [8*19-1:0] level_0;
            wire [6*19-1:0] level_1;
            wire [4*19-1:0] level_2;
            wire [3*19-1:0] level_3;
            wire [2*19-1:0] level_4;

            assign level_0 = (c == 0) ? term_i : term_q;

            assign level_1[0 +: 19] = sum3(level_0[0 +: 19], level_0[19 +: 19], level_0[38 +: 19]);
            assign level_1[19 +: 19] = carry3(level_0[0 +: 19], level_0[19 +: 19], level_0[38 +: 19]);
            assign level_1[38 +: 19] = sum3(level_0[57 +: 19], level_0[76 +: 19], level_0[95 +: 19]);
            assign level_1[57 +: 19] = carry3(level_0[57 +: 19], level_0[76 +: 19], level_0[95 +: 19]);
            assign level_1[76 +: 38] = level_0[114 +: 38];

            assign level_2[0 +: 19] = sum3(level_1[0 +: 19], level_1[19 +: 19], level_1[38 +: 19]);
            assign level_2[19 +: 19] = carry3(level_1[0 +: 19], level_1[19 +: 19], level_1[38 +: 19]);
            assign level_2[38 +: 19] = sum3(level_1[57 +: 19], level_1[76 +: 19], level_1[95 +: 19]);
            assign level_2[57 +: 19] = carry3(level_1[57 +: 19], level_1[76 +: 19], level_1[95 +: 19]);

            assign level_3[0 +: 19] = sum3(level_2[0 +: 19], level_2[19 +: 19], level_2[38 +: 19]);
            assign level_3[19 +: 19] = carry3(level_2[0 +: 19], level_2[19 +: 19], level_2[38 +: 19]);
            assign level_3[38 +: 19] = level_2[57 +: 19];

            assign level_4[0 +: 19] = sum3(level_3[0 +: 19], level_3[19 +: 19], level_3[38 +: 19]);
            assign level_4[19 +: 19] = carry3(level_3[0 +: 19], level_3[19 +: 19], level_3[38 +: 19]);

            if (c == 0) begin : g_row_i
                assign row_i[0] = level_4[0 +: 19];
                assign row_i[1] = level_4[19 +: 19];
            end else begin : g_row_q
                assign row_q[0] = level_4[0 +: 19];
                assign row_q[1] = level_4[19 +: 19];
            end
        end
    endgenerate

    // Form I + Q and I - Q for the first rotation
    // The ones that complete the negation of the Q rows go into the free low bits of the carry rows.
    wire [18:0] plus_sum;
    wire [18:0] plus_carry;
    wire [18:0] plus_final_sum;
    wire [18:0] plus_final_carry;
    wire [18:0] minus_sum;
    wire [18:0] minus_carry;
    wire [18:0] minus_final_sum;
    wire [18:0] minus_final_carry;

    assign plus_sum = sum3(row_i[0], row_i[1], row_q[0]);
    assign plus_carry = carry3(row_i[0], row_i[1], row_q[0]);
    assign plus_final_sum = sum3(plus_sum, plus_carry, row_q[1]);
    assign plus_final_carry = carry3(plus_sum, plus_carry, row_q[1]);

    assign minus_sum = sum3(row_i[0], row_i[1], ~row_q[0]);
    assign minus_carry = carry3(row_i[0], row_i[1], ~row_q[0]) | 19'd1;
    assign minus_final_sum = sum3(minus_sum, minus_carry, ~row_q[1]);
    assign minus_final_carry = carry3(minus_sum, minus_carry, ~row_q[1]) | 19'd1;

    // Count the weights
    wire [7:0] survivor;
    reg  [4:0] total;
    integer    index;

    assign survivor = weight_two_i[7:0] | weight_one_i[7:0];

    always @(*) begin
        total = 5'd0;
        for (index = 0; index < 8; index = index + 1) begin
            total = total + {4'd0, weight_two_i[index]} + {4'd0, survivor[index]};
        end
    end

    // Register the rows
    reg [18:0] stored_sum_i;
    reg [18:0] stored_carry_i;
    reg [18:0] stored_sum_q;
    reg [18:0] stored_carry_q;
    reg [18:0] stored_sum_plus;
    reg [18:0] stored_carry_plus;
    reg [18:0] stored_sum_minus;
    reg [18:0] stored_carry_minus;
    reg [4:0]  total_weight;
    reg [7:0]  survivor_mask;
    reg [1:0]  pixel_flags;

    always @(posedge clk_refit) begin
        stored_sum_i <= row_i[0];
        stored_carry_i <= row_i[1];
        stored_sum_q <= row_q[0];
        stored_carry_q <= row_q[1];
        stored_sum_plus <= plus_final_sum;
        stored_carry_plus <= plus_final_carry;
        stored_sum_minus <= minus_final_sum;
        stored_carry_minus <= minus_final_carry;
        total_weight <= total;
        survivor_mask <= survivor;
        pixel_flags <= {~&survivor, |weight_one_i[7:0]};
    end

    assign sum_i = stored_sum_i;
    assign carry_i = stored_carry_i;
    assign sum_q = stored_sum_q;
    assign carry_q = stored_carry_q;
    assign sum_plus = stored_sum_plus;
    assign carry_plus = stored_carry_plus;
    assign sum_minus = stored_sum_minus;
    assign carry_minus = stored_carry_minus;
    assign weight_sum = total_weight;
    assign mask = survivor_mask;
    assign flags = pixel_flags;

endmodule
