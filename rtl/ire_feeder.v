// Coefficient and sample-control feeder

module ire_feeder (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        swap,
    input  wire [31:0] write_code,
    input  wire [7:0]  write_thr_full,
    input  wire [7:0]  write_thr_part,
    input  wire        write_freq,
    input  wire        write_sof,
    input  wire        write_stale,

    input  wire        read_valid,
    input  wire [7:0]  read_addr,
    input  wire        read_bank,

    output wire [3:0]  smp_valid,
    output wire [3:0]  smp_sel,
    output wire [11:0] smp_sub,
    output wire [39:0] smp_tag,
    output wire [47:0] coef_cos,
    output wire [47:0] coef_sin,
    output wire [31:0] thr_full,
    output wire [31:0] thr_part
);

    // attributes of the pass being read
    reg [31:0] read_code;
    reg [7:0]  read_thr_full;
    reg [7:0]  read_thr_part;
    reg        read_freq;
    reg        read_sof;
    reg        read_stale;

    wire clk_swap;

    ire_clock_gate u_gate_swap (
        .clk       (clk),
        .enable    (swap),
        .scan_en   (scan_en),
        .clk_gated (clk_swap)
    );

    always @(posedge clk_swap) begin
        read_code <= write_code;
        read_thr_full <= write_thr_full;
        read_thr_part <= write_thr_part;
        read_freq <= write_freq;
        read_sof <= write_sof;
        read_stale <= write_stale;
    end

    // follow the read into the macro
    reg       stage_valid;
    reg [2:0] stage_subframe;
    reg [4:0] stage_pixel;
    reg       stage_bank;

    // Copy the reset for its loads
    wire reset_copy;

    ire_reset_copies u_reset_copies (
        .clk    (clk),
        .rst_n  (rst_n),
        .copies (reset_copy)
    );

    always @(posedge clk) begin
        if (!reset_copy) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= read_valid;
        end
    end

    wire clk_stage;

    ire_clock_gate u_gate_stage (
        .clk       (clk),
        .enable    (read_valid),
        .scan_en   (scan_en),
        .clk_gated (clk_stage)
    );

    always @(posedge clk_stage) begin
        stage_subframe <= read_addr[7:5];
        stage_pixel <= read_addr[4:0];
        stage_bank <= read_bank;
    end

    // copy the subframe once for each bit of the code select, to limit fanout
    wire [3:0]  code;
    reg  [11:0] code_select;

    genvar bit_index;

    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_code_bit
            (* keep *)
            always @(posedge clk_stage) begin
                code_select[3 * bit_index +: 3] <= read_addr[7:5];
            end

            assign code[bit_index] = read_code[4 * code_select[3 * bit_index +: 3] + bit_index];
        end
    endgenerate

    // look up the coefficients of this subframe
    reg  [11:0] cos_value;
    reg  [11:0] sin_value;

    always @(*) begin
        case (code)
            4'd0:  cos_value = 12'd1024;
            4'd1:  cos_value = 12'd946;
            4'd2:  cos_value = 12'd724;
            4'd3:  cos_value = 12'd392;
            4'd4:  cos_value = 12'd0;
            4'd5:  cos_value = -12'd392;
            4'd6:  cos_value = -12'd724;
            4'd7:  cos_value = -12'd946;
            4'd8:  cos_value = -12'd1024;
            4'd9:  cos_value = -12'd946;
            4'd10: cos_value = -12'd724;
            4'd11: cos_value = -12'd392;
            4'd12: cos_value = 12'd0;
            4'd13: cos_value = 12'd392;
            4'd14: cos_value = 12'd724;
            default: cos_value = 12'd946;
        endcase
    end

    // sine is the cosine a quarter turn earlier
    always @(*) begin
        case (code - 4'd4)
            4'd0:  sin_value = 12'd1024;
            4'd1:  sin_value = 12'd946;
            4'd2:  sin_value = 12'd724;
            4'd3:  sin_value = 12'd392;
            4'd4:  sin_value = 12'd0;
            4'd5:  sin_value = -12'd392;
            4'd6:  sin_value = -12'd724;
            4'd7:  sin_value = -12'd946;
            4'd8:  sin_value = -12'd1024;
            4'd9:  sin_value = -12'd946;
            4'd10: sin_value = -12'd724;
            4'd11: sin_value = -12'd392;
            4'd12: sin_value = 12'd0;
            4'd13: sin_value = 12'd392;
            4'd14: sin_value = 12'd724;
            default: sin_value = 12'd946;
        endcase
    end

    // mark frame start on strip pixel 0 only
    wire first_pixel;

    assign first_pixel = read_sof & (stage_pixel == 5'd0);

    // one register set at each tile's pins
    genvar tile;

    generate
        for (tile = 0; tile < 4; tile = tile + 1) begin : g_tile
            localparam [1:0] LANE = tile;
            localparam FIRST = (tile == 0);

            wire       clk_tile;
            reg        valid;
            reg        select;
            reg [2:0]  subframe;
            reg [9:0]  tag;
            reg [11:0] cosine;
            reg [11:0] sine;
            reg [7:0]  full;
            reg [7:0]  part;

            ire_clock_gate u_gate_tile (
                .clk       (clk),
                .enable    (stage_valid),
                .scan_en   (scan_en),
                .clk_gated (clk_tile)
            );

            // keep one valid flop at each tile
            (* keep *)
            always @(posedge clk) begin
                if (!reset_copy) begin
                    valid <= 1'b0;
                end else begin
                    valid <= stage_valid;
                end
            end

            always @(posedge clk_tile) begin
                select <= stage_bank;
                subframe <= stage_subframe;
                cosine <= cos_value;
                sine <= sin_value;
                full <= read_thr_full;
                part <= read_thr_part;
                tag <= {read_stale, first_pixel & FIRST, read_freq, stage_pixel, LANE};
            end

            assign smp_valid[tile] = valid;
            assign smp_sel[tile] = select;
            assign smp_sub[3*tile+2:3*tile] = subframe;
            assign smp_tag[10*tile+9:10*tile] = tag;
            assign coef_cos[12*tile+11:12*tile] = cosine;
            assign coef_sin[12*tile+11:12*tile] = sine;
            assign thr_full[8*tile+7:8*tile] = full;
            assign thr_part[8*tile+7:8*tile] = part;
        end
    endgenerate

endmodule
