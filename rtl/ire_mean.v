// Mean phasor and sample buffer

module ire_mean (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         z_valid,
    input  wire [2:0]   z_sub,
    input  wire [13:0]  z_i,
    input  wire [13:0]  z_q,
    output wire [13:0]  mean_i,
    output wire [13:0]  mean_q,
    output wire [111:0] sample_i,
    output wire [111:0] sample_q
);

    // Decode the subframe
    wire [7:0] arriving;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_decode
            assign arriving[k] = z_valid & (z_sub == k);
        end
    endgenerate

    // Accumulate with the rounding offset preloaded
    // Both sums are formed and subframe 0 picks one, which keeps the decode off the adder.
    wire        clk_sum;
    wire [16:0] start_i;
    wire [16:0] start_q;
    wire [16:0] running_i;
    wire [16:0] running_q;
    wire [16:0] next_i;
    wire [16:0] next_q;
    reg  [16:0] sum_i;
    reg  [16:0] sum_q;

    ire_clock_gate u_gate_sum (
        .clk       (clk),
        .enable    (z_valid),
        .scan_en   (scan_en),
        .clk_gated (clk_sum)
    );

    assign start_i = {{3{z_i[13]}}, z_i} + 17'd4;
    assign start_q = {{3{z_q[13]}}, z_q} + 17'd4;
    assign running_i = sum_i + {{3{z_i[13]}}, z_i};
    assign running_q = sum_q + {{3{z_q[13]}}, z_q};
    assign next_i = arriving[0] ? start_i : running_i;
    assign next_q = arriving[0] ? start_q : running_q;

    always @(posedge clk_sum) begin
        sum_i <= next_i;
        sum_q <= next_q;
    end

    // Collect subframes 0 to 6
    wire [7*14-1:0] early_i;
    wire [7*14-1:0] early_q;

    generate
        for (k = 0; k < 7; k = k + 1) begin : g_early
            wire       clk_early;
            reg [13:0] value_i;
            reg [13:0] value_q;

            ire_clock_gate u_gate_early (
                .clk       (clk),
                .enable    (arriving[k]),
                .scan_en   (scan_en),
                .clk_gated (clk_early)
            );
            always @(posedge clk_early) begin
                value_i <= z_i;
                value_q <= z_q;
            end

            // Check that only a sample of this subframe loads the register
            always @(posedge clk_early) begin
                assert (scan_en || (z_valid && z_sub == k));
            end

            assign early_i[k * 14 +: 14] = value_i;
            assign early_q[k * 14 +: 14] = value_q;
        end
    endgenerate

    // Hand the pixel over with subframe 7
    // The refit still reads these samples in the cycle before the next pixel's hand-over.
    wire        clk_pixel;
    reg  [13:0] pixel_mean_i;
    reg  [13:0] pixel_mean_q;
    reg  [13:0] pixel_i [0:7];
    reg  [13:0] pixel_q [0:7];

    ire_clock_gate u_gate_pixel (
        .clk       (clk),
        .enable    (arriving[7]),
        .scan_en   (scan_en),
        .clk_gated (clk_pixel)
    );

    always @(posedge clk_pixel) begin
        pixel_mean_i <= next_i[16:3];
        pixel_mean_q <= next_q[16:3];
        pixel_i[7] <= z_i;
        pixel_q[7] <= z_q;
    end

    generate
        for (k = 0; k < 7; k = k + 1) begin : g_pixel
            always @(posedge clk_pixel) begin
                pixel_i[k] <= early_i[k * 14 +: 14];
                pixel_q[k] <= early_q[k * 14 +: 14];
            end
        end
    endgenerate

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_flatten
            assign sample_i[k * 14 +: 14] = pixel_i[k];
            assign sample_q[k * 14 +: 14] = pixel_q[k];
        end
    endgenerate

    assign mean_i = pixel_mean_i;
    assign mean_q = pixel_mean_q;

endmodule
