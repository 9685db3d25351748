// Subframe weights

module ire_weight (
    input  wire         clk,
    input  wire         scan_en,
    input  wire [1:0]   stage_valid,
    input  wire [27:0]  median,
    input  wire [223:0] residual,
    input  wire [31:0]  full_copies,
    input  wire [31:0]  part_copies,
    output wire [15:0]  weight_two_i,
    output wire [15:0]  weight_one_i,
    output wire [15:0]  weight_two_q,
    output wire [15:0]  weight_one_q
);

    // Add three rows in carry-save form
    function [36:0] sum3;
        input [36:0] a;
        input [36:0] b;
        input [36:0] c;
        begin
            sum3 = a ^ b ^ c;
        end
    endfunction

    function [36:0] carry3;
        input [36:0] a;
        input [36:0] b;
        input [36:0] c;
        begin
            carry3 = ((a & b) | (a & c) | (b & c)) << 1;
        end
    endfunction

    // Gate the stage clocks
    wire clk_limit;
    wire clk_weight;

    ire_clock_gate u_gate_limit (
        .clk       (clk),
        .enable    (stage_valid[0]),
        .scan_en   (scan_en),
        .clk_gated (clk_limit)
    );

    ire_clock_gate u_gate_weight (
        .clk       (clk),
        .enable    (stage_valid[1]),
        .scan_en   (scan_en),
        .clk_gated (clk_weight)
    );

    // Scale the median by both multiples, kept as two rows each
    // The rows are 37 bits wide so that a limit minus 16 r keeps its sign. Each
    // multiple comes in four copies, one for each seven bits of the median.
    reg [36:0] limit_sum [0:1];
    reg [36:0] limit_carry [0:1];

    genvar m;
    genvar j;
    generate
        for (m = 0; m < 2; m = m + 1) begin : g_multiple
            wire [31:0]     scale;
            wire [8*37-1:0] level_0;
            wire [6*37-1:0] level_1;
            wire [4*37-1:0] level_2;
            wire [3*37-1:0] level_3;
            wire [2*37-1:0] level_4;

            assign scale = (m == 0) ? full_copies : part_copies;

            for (j = 0; j < 8; j = j + 1) begin : g_row
                wire [27:0] selected;
                assign selected[6:0] = median[6:0] & {7{scale[j]}};
                assign selected[13:7] = median[13:7] & {7{scale[8 + j]}};
                assign selected[20:14] = median[20:14] & {7{scale[16 + j]}};
                assign selected[27:21] = median[27:21] & {7{scale[24 + j]}};
                assign level_0[j * 37 +: 37] = {9'd0, selected} << j;
            end

            assign level_1[0 +: 37] = sum3(level_0[0 +: 37], level_0[37 +: 37], level_0[74 +: 37]);
            assign level_1[37 +: 37] = carry3(level_0[0 +: 37], level_0[37 +: 37], level_0[74 +: 37]);
            assign level_1[74 +: 37] = sum3(level_0[111 +: 37], level_0[148 +: 37], level_0[185 +: 37]);
            assign level_1[111 +: 37] = carry3(level_0[111 +: 37], level_0[148 +: 37], level_0[185 +: 37]);
            assign level_1[148 +: 74] = level_0[222 +: 74];

            assign level_2[0 +: 37] = sum3(level_1[0 +: 37], level_1[37 +: 37], level_1[74 +: 37]);
            assign level_2[37 +: 37] = carry3(level_1[0 +: 37], level_1[37 +: 37], level_1[74 +: 37]);
            assign level_2[74 +: 37] = sum3(level_1[111 +: 37], level_1[148 +: 37], level_1[185 +: 37]);
            assign level_2[111 +: 37] = carry3(level_1[111 +: 37], level_1[148 +: 37], level_1[185 +: 37]);

            assign level_3[0 +: 37] = sum3(level_2[0 +: 37], level_2[37 +: 37], level_2[74 +: 37]);
            assign level_3[37 +: 37] = carry3(level_2[0 +: 37], level_2[37 +: 37], level_2[74 +: 37]);
            assign level_3[74 +: 37] = level_2[111 +: 37];

            assign level_4[0 +: 37] = sum3(level_3[0 +: 37], level_3[37 +: 37], level_3[74 +: 37]);
            assign level_4[37 +: 37] = carry3(level_3[0 +: 37], level_3[37 +: 37], level_3[74 +: 37]);

            always @(posedge clk_limit) begin
                limit_sum[m] <= level_4[0 +: 37];
                limit_carry[m] <= level_4[37 +: 37];
            end
        end
    endgenerate

    // Compare 16 r with each limit
    // The limit minus 16 r is reduced to two rows, and its sign is the carry into
    // bit 36, found by a compare of the lower bits.
    wire [7:0] below_full;
    wire [7:0] below_part;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_compare
            wire [36:0] negated;
            wire [1:0]  below;

            assign negated = ~{5'd0, residual[k * 28 +: 28], 4'd0};

            for (m = 0; m < 2; m = m + 1) begin : g_multiple
                wire [36:0] difference_sum;
                wire [36:0] difference_carry;
                wire        borrow;
                assign difference_sum = sum3(limit_sum[m], limit_carry[m], negated);
                assign difference_carry = carry3(limit_sum[m], limit_carry[m], negated) | 37'd1;
                assign borrow = difference_sum[36] ^ difference_carry[36] ^ (difference_sum[35:0] > ~difference_carry[35:0]);
                assign below[m] = ~borrow;
            end

            assign below_full[k] = below[0];
            assign below_part[k] = below[1];
        end
    endgenerate

    // Register the weights, one copy per half of each component's terms
    // Bits [7:0] of each output steer term bits 7 to 0, bits [15:8] the rest.
    wire [7:0] one_next;
    reg  [7:0] two_i_low;
    reg  [7:0] one_i_low;
    reg  [7:0] two_i_high;
    reg  [7:0] one_i_high;
    reg  [7:0] two_q_low;
    reg  [7:0] one_q_low;
    reg  [7:0] two_q_high;
    reg  [7:0] one_q_high;

    assign one_next = ~below_full & below_part;

    (* keep *)
    always @(posedge clk_weight) begin
        two_i_low <= below_full;
        one_i_low <= one_next;
    end

    (* keep *)
    always @(posedge clk_weight) begin
        two_i_high <= below_full;
        one_i_high <= one_next;
    end

    (* keep *)
    always @(posedge clk_weight) begin
        two_q_low <= below_full;
        one_q_low <= one_next;
    end

    (* keep *)
    always @(posedge clk_weight) begin
        two_q_high <= below_full;
        one_q_high <= one_next;
    end

    assign weight_two_i = {two_i_high, two_i_low};
    assign weight_one_i = {one_i_high, one_i_low};
    assign weight_two_q = {two_q_high, two_q_low};
    assign weight_one_q = {one_q_high, one_q_low};

endmodule
