// Interference rejection tile

module ire_tile (
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]  scan_out,
    input  wire [25:0] smp_a,
    input  wire [25:0] smp_b,
    input  wire        smp_valid,
    input  wire        smp_sel,
    input  wire [2:0]  smp_sub,
    input  wire [9:0]  smp_tag,
    input  wire [11:0] coef_cos,
    input  wire [11:0] coef_sin,
    input  wire [7:0]  thr_full,
    input  wire [7:0]  thr_part,
    output wire        res_valid,
    output wire [15:0] res_phase,
    output wire [13:0] res_amp,
    output wire [7:0]  res_mask,
    output wire [1:0]  res_flags,
    output wire [9:0]  res_tag
);

    // Tie the scan outputs low
    // Scan insertion connects scan_in and scan_out to the chains after synthesis.
    assign scan_out = 8'd0;

    // Track each pixel from its last subframe
    // stage[e] is high in the cycle after edge e for the pixel whose subframe 7 was read at edge 0.
    reg [29:1] stage;
    reg        sample_valid;

    // Copy the reset for its six groups of loads
    wire [5:0] reset_copy;

    ire_reset_copies #(
        .COPIES (6)
    ) u_reset_copies (
        .clk    (clk_core),
        .rst_n  (rst_core_n),
        .copies (reset_copy)
    );

    always @(posedge clk_core) begin
        if (!reset_copy[0]) begin
            sample_valid <= 1'b0;
            stage[15:1] <= 15'd0;
        end else begin
            sample_valid <= smp_valid;
            stage[15:1] <= {stage[14:1], smp_valid & (smp_sub == 3'd7)};
        end
    end

    always @(posedge clk_core) begin
        if (!reset_copy[1]) begin
            stage[29:16] <= 14'd0;
        end else begin
            stage[29:16] <= stage[28:15];
        end
    end

    // Register the inputs
    // SRAM data arrives late in the cycle, so nothing sits between the pins and these flops.
    wire        clk_input;
    wire        clk_first;
    reg  [25:0] sample_a;
    reg  [25:0] sample_b;
    reg  [2:0]  sample_sub;
    reg  [7:0]  sample_sel;
    reg  [23:0] cos_i;
    reg  [23:0] sin_i;
    reg  [23:0] cos_q;
    reg  [23:0] sin_q;

    ire_clock_gate u_gate_input (
        .clk       (clk_core),
        .enable    (smp_valid),
        .scan_en   (scan_en),
        .clk_gated (clk_input)
    );

    always @(posedge clk_input) begin
        sample_a <= smp_a;
        sample_b <= smp_b;
        sample_sub <= smp_sub;
    end

    // Copy the select and coefficients per product group for fanout
    genvar copy;
    generate
        for (copy = 0; copy < 8; copy = copy + 1) begin : g_select
            (* keep *)
            always @(posedge clk_input) begin
                sample_sel[copy] <= smp_sel;
            end
        end

        for (copy = 0; copy < 2; copy = copy + 1) begin : g_coefficient
            (* keep *)
            always @(posedge clk_input) begin
                cos_i[copy * 12 +: 12] <= coef_cos;
                sin_i[copy * 12 +: 12] <= coef_sin;
            end

            (* keep *)
            always @(posedge clk_input) begin
                cos_q[copy * 12 +: 12] <= coef_cos;
                sin_q[copy * 12 +: 12] <= coef_sin;
            end
        end
    endgenerate

    // Take the tag and multiples with subframe 0
    reg [9:0] tag_first;
    reg [7:0] full_first;
    reg [7:0] part_first;

    ire_clock_gate u_gate_first (
        .clk       (clk_core),
        .enable    (smp_valid & (smp_sub == 3'd0)),
        .scan_en   (scan_en),
        .clk_gated (clk_first)
    );

    always @(posedge clk_first) begin
        tag_first <= smp_tag;
        full_first <= thr_full;
        part_first <= thr_part;
    end

    // Derotate
    wire        z_valid;
    wire [2:0]  z_sub;
    wire [13:0] z_i;
    wire [13:0] z_q;

    ire_derotate u_derotate (
        .clk          (clk_core),
        .rst_core_n   (reset_copy[2]),
        .scan_en      (scan_en),
        .sample_valid (sample_valid),
        .sample_sub   (sample_sub),
        .sample_a     (sample_a),
        .sample_b     (sample_b),
        .sample_sel   (sample_sel),
        .cos_i        (cos_i),
        .sin_i        (sin_i),
        .cos_q        (cos_q),
        .sin_q        (sin_q),
        .z_valid      (z_valid),
        .z_sub        (z_sub),
        .z_i          (z_i),
        .z_q          (z_q)
    );

    // Average the samples
    wire [13:0]  mean_i;
    wire [13:0]  mean_q;
    wire [111:0] pixel_i;
    wire [111:0] pixel_q;

    ire_mean u_mean (
        .clk      (clk_core),
        .scan_en  (scan_en),
        .z_valid  (z_valid),
        .z_sub    (z_sub),
        .z_i      (z_i),
        .z_q      (z_q),
        .mean_i   (mean_i),
        .mean_q   (mean_q),
        .sample_i (pixel_i),
        .sample_q (pixel_q)
    );

    // Square the residuals
    wire [223:0] residual;
    wire [223:0] residual_copy;

    ire_residual u_residual (
        .clk           (clk_core),
        .scan_en       (scan_en),
        .stage_valid   (stage[7:4]),
        .mean_i        (mean_i),
        .mean_q        (mean_q),
        .sample_i      (pixel_i),
        .sample_q      (pixel_q),
        .residual      (residual),
        .residual_copy (residual_copy)
    );

    // Find the median
    wire [27:0] median;

    ire_median u_median (
        .clk         (clk_core),
        .scan_en     (scan_en),
        .stage_valid (stage[8:7]),
        .residual    (residual),
        .median      (median)
    );

    // Carry the tag and multiples to the weight stage
    // Each multiple is copied four times, one copy for each quarter of its product rows.
    wire        clk_tag_pixel;
    reg  [9:0]  tag_pixel;
    reg  [31:0] full_copies;
    reg  [31:0] part_copies;

    ire_clock_gate u_gate_tag_pixel (
        .clk       (clk_core),
        .enable    (stage[1]),
        .scan_en   (scan_en),
        .clk_gated (clk_tag_pixel)
    );

    always @(posedge clk_tag_pixel) begin
        tag_pixel <= tag_first;
    end

    generate
        for (copy = 0; copy < 4; copy = copy + 1) begin : g_multiple
            (* keep *)
            always @(posedge clk_tag_pixel) begin
                full_copies[copy * 8 +: 8] <= full_first;
                part_copies[copy * 8 +: 8] <= part_first;
            end
        end
    endgenerate

    // Weigh the subframes
    wire [15:0] weight_two_i;
    wire [15:0] weight_one_i;
    wire [15:0] weight_two_q;
    wire [15:0] weight_one_q;

    ire_weight u_weight (
        .clk            (clk_core),
        .scan_en        (scan_en),
        .stage_valid    (stage[10:9]),
        .median         (median),
        .residual       (residual_copy),
        .full_copies    (full_copies),
        .part_copies    (part_copies),
        .weight_two_i   (weight_two_i),
        .weight_one_i   (weight_one_i),
        .weight_two_q   (weight_two_q),
        .weight_one_q   (weight_one_q)
    );

    // Refit the phasor
    wire [18:0] sum_i;
    wire [18:0] carry_i;
    wire [18:0] sum_q;
    wire [18:0] carry_q;
    wire [18:0] sum_plus;
    wire [18:0] carry_plus;
    wire [18:0] sum_minus;
    wire [18:0] carry_minus;
    wire [4:0]  weight_sum;
    wire [7:0]  mask;
    wire [1:0]  flags;

    ire_refit u_refit (
        .clk          (clk_core),
        .scan_en      (scan_en),
        .stage_valid  (stage[11]),
        .weight_two_i (weight_two_i),
        .weight_one_i (weight_one_i),
        .weight_two_q (weight_two_q),
        .weight_one_q (weight_one_q),
        .sample_i     (pixel_i),
        .sample_q     (pixel_q),
        .sum_i        (sum_i),
        .carry_i      (carry_i),
        .sum_q        (sum_q),
        .carry_q      (carry_q),
        .sum_plus     (sum_plus),
        .carry_plus   (carry_plus),
        .sum_minus    (sum_minus),
        .carry_minus  (carry_minus),
        .weight_sum   (weight_sum),
        .mask         (mask),
        .flags        (flags)
    );

    // Find phase and amplitude
    wire [15:0] phase;
    wire [13:0] amplitude;

    ire_cordic u_cordic (
        .clk         (clk_core),
        .scan_en     (scan_en),
        .stage_valid (stage[27:12]),
        .sum_i       (sum_i),
        .carry_i     (carry_i),
        .sum_q       (sum_q),
        .carry_q     (carry_q),
        .sum_plus    (sum_plus),
        .carry_plus  (carry_plus),
        .sum_minus   (sum_minus),
        .carry_minus (carry_minus),
        .weight_sum  (weight_sum),
        .phase       (phase),
        .amplitude   (amplitude)
    );

    // Carry the tag and mask alongside the rotation
    // Each copy is taken at most eight edges after the one before, so a pixel that
    // follows back to back cannot overwrite it early.
    wire       clk_tag_weight;
    wire       clk_tag_rotate;
    wire       clk_tag_late;
    wire       clk_mask_rotate;
    wire       clk_mask_late;
    reg  [9:0] tag_weight;
    reg  [9:0] tag_rotate;
    reg  [9:0] tag_late;
    reg  [7:0] mask_rotate;
    reg  [1:0] flags_rotate;
    reg  [7:0] mask_late;
    reg  [1:0] flags_late;

    ire_clock_gate u_gate_tag_weight (
        .clk       (clk_core),
        .enable    (stage[9]),
        .scan_en   (scan_en),
        .clk_gated (clk_tag_weight)
    );

    ire_clock_gate u_gate_tag_rotate (
        .clk       (clk_core),
        .enable    (stage[17]),
        .scan_en   (scan_en),
        .clk_gated (clk_tag_rotate)
    );

    ire_clock_gate u_gate_tag_late (
        .clk       (clk_core),
        .enable    (stage[25]),
        .scan_en   (scan_en),
        .clk_gated (clk_tag_late)
    );

    ire_clock_gate u_gate_mask_rotate (
        .clk       (clk_core),
        .enable    (stage[19]),
        .scan_en   (scan_en),
        .clk_gated (clk_mask_rotate)
    );

    ire_clock_gate u_gate_mask_late (
        .clk       (clk_core),
        .enable    (stage[27]),
        .scan_en   (scan_en),
        .clk_gated (clk_mask_late)
    );

    always @(posedge clk_tag_weight) begin
        tag_weight <= tag_pixel;
    end

    always @(posedge clk_tag_rotate) begin
        tag_rotate <= tag_weight;
    end

    always @(posedge clk_tag_late) begin
        tag_late <= tag_rotate;
    end

    always @(posedge clk_mask_rotate) begin
        mask_rotate <= mask;
        flags_rotate <= flags;
    end

    always @(posedge clk_mask_late) begin
        mask_late <= mask_rotate;
        flags_late <= flags_rotate;
    end

    // Register the result
    // The outputs hold between results and read zero after reset.
    wire        clk_result;
    reg  [15:0] result_phase;
    reg  [13:0] result_amp;
    reg  [7:0]  result_mask;
    reg  [1:0]  result_flags;
    reg  [9:0]  result_tag;

    // hold the gate open in reset so that the result registers clear
    ire_clock_gate u_gate_result (
        .clk       (clk_core),
        .enable    (stage[28] | ~reset_copy[1]),
        .scan_en   (scan_en),
        .clk_gated (clk_result)
    );

    always @(posedge clk_result) begin
        if (!reset_copy[2]) begin
            result_mask <= 8'd0;
            result_flags <= 2'd0;
        end else begin
            result_mask <= mask_late;
            result_flags <= flags_late;
        end
    end

    always @(posedge clk_result) begin
        if (!reset_copy[3]) begin
            result_phase <= 16'd0;
        end else begin
            result_phase <= phase;
        end
    end

    always @(posedge clk_result) begin
        if (!reset_copy[4]) begin
            result_amp <= 14'd0;
        end else begin
            result_amp <= amplitude;
        end
    end

    always @(posedge clk_result) begin
        if (!reset_copy[5]) begin
            result_tag <= 10'd0;
        end else begin
            result_tag <= tag_late;
        end
    end

    assign res_valid = stage[29];
    assign res_phase = result_phase;
    assign res_amp = result_amp;
    assign res_mask = result_mask;
    assign res_flags = result_flags;
    assign res_tag = result_tag;

endmodule
