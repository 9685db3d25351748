// Lower median of eight

module ire_median (
    input  wire         clk,
    input  wire         scan_en,
    input  wire [1:0]   stage_valid,
    input  wire [223:0] residual,
    output wire [27:0]  median
);

    // Gate the stage clocks
    wire clk_early;
    wire clk_select;

    ire_clock_gate u_gate_early (
        .clk       (clk),
        .enable    (stage_valid[0]),
        .scan_en   (scan_en),
        .clk_gated (clk_early)
    );

    ire_clock_gate u_gate_select (
        .clk       (clk),
        .enable    (stage_valid[1]),
        .scan_en   (scan_en),
        .clk_gated (clk_select)
    );

    // Compare every pair, index k below index l
    // Ties are ordered by subframe index, so exactly one residual has three others
    // ahead of it, and its value is the lower median. The first group's pairs are
    // compared as soon as it is stored, the rest when the second group arrives.
    wire [27:0] value [0:7];
    wire        ahead [0:7][0:7];
    reg  [5:0]  early_order;

    genvar k;
    genvar l;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_value
            assign value[k] = residual[k * 28 +: 28];
        end

        for (k = 0; k < 8; k = k + 1) begin : g_row
            for (l = 0; l < 8; l = l + 1) begin : g_column
                if (k == l) begin : g_same
                    assign ahead[k][l] = 1'b0;
                end else if (k < l) begin : g_lower
                    wire order;
                    if (l < 4) begin : g_early
                        assign order = early_order[k + l - 1 + (k == 0 ? 0 : 1)];
                    end else begin : g_late
                        assign order = value[k] <= value[l];
                    end
                    assign ahead[k][l] = order;
                    assign ahead[l][k] = ~order;
                end
            end
        end
    endgenerate

    // Register the first group's pairs
    always @(posedge clk_early) begin
        early_order[0] <= value[0] <= value[1];
        early_order[1] <= value[0] <= value[2];
        early_order[2] <= value[0] <= value[3];
        early_order[3] <= value[1] <= value[2];
        early_order[4] <= value[1] <= value[3];
        early_order[5] <= value[2] <= value[3];
    end

    // Count the residuals ahead of each one
    reg [7:0] chosen_low;
    reg [7:0] chosen_high;
    wire [7:0] third;

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_count
            wire [3:0] count;
            assign count = {3'd0, ahead[0][k]} + {3'd0, ahead[1][k]} + {3'd0, ahead[2][k]} + {3'd0, ahead[3][k]} + {3'd0, ahead[4][k]} + {3'd0, ahead[5][k]} + {3'd0, ahead[6][k]} + {3'd0, ahead[7][k]};
            assign third[k] = count == 4'd3;
        end
    endgenerate

    // Hold the one-hot choice in two copies for fanout
    (* keep *)
    always @(posedge clk_select) begin
        chosen_low <= third;
    end

    (* keep *)
    always @(posedge clk_select) begin
        chosen_high <= third;
    end

    // Select the median
    wire [27:0] masked [0:7];

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_select
            assign masked[k][13:0] = {14{chosen_low[k]}} & value[k][13:0];
            assign masked[k][27:14] = {14{chosen_high[k]}} & value[k][27:14];
        end
    endgenerate

    assign median = masked[0] | masked[1] | masked[2] | masked[3] | masked[4] | masked[5] | masked[6] | masked[7];

endmodule
