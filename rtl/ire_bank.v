// Tile SRAM pair

module ire_bank (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        test_mode,

    input  wire        write_valid,
    input  wire        write_bank,
    input  wire [7:0]  write_addr,
    input  wire [25:0] write_data,
    input  wire        read_valid,
    input  wire [7:0]  read_addr,

    input  wire        bist_enable,
    input  wire        bist_men_a,
    input  wire        bist_men_b,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [7:0]  bist_addr,
    input  wire [31:0] bist_din,
    input  wire [31:0] bist_bm,
    input  wire        bist_pick_a,
    input  wire        bist_pick_b,

    output wire [25:0] smp_a,
    output wire [25:0] smp_b,
    output reg  [31:0] bist_dout
);

    // steer the write and the read to the two macros
    wire write_a;
    wire write_b;
    wire read_a;
    wire read_b;

    assign write_a = write_valid & ~write_bank;
    assign write_b = write_valid & write_bank;
    assign read_a = read_valid & write_bank;
    assign read_b = read_valid & ~write_bank;

    // Copy the reset for its four groups of loads
    wire [3:0] reset_copy;

    ire_reset_copies #(
        .COPIES (4)
    ) u_reset_copies (
        .clk    (clk),
        .rst_n  (rst_n),
        .copies (reset_copy)
    );

    // macro input registers
    reg        men_a;
    reg        wen_a;
    reg        ren_a;
    reg        men_b;
    reg        wen_b;
    reg        ren_b;
    reg [7:0]  addr_a;
    reg [7:0]  addr_b;
    reg [25:0] din;

    always @(posedge clk) begin
        if (!reset_copy[0]) begin
            men_a <= 1'b0;
            wen_a <= 1'b0;
            ren_a <= 1'b0;
            men_b <= 1'b0;
            wen_b <= 1'b0;
            ren_b <= 1'b0;
        end else begin
            men_a <= write_a | read_a;
            wen_a <= write_a;
            ren_a <= read_a;
            men_b <= write_b | read_b;
            wen_b <= write_b;
            ren_b <= read_b;
        end
    end

    always @(posedge clk) begin
        addr_a <= write_a ? write_addr : read_addr;
        addr_b <= write_b ? write_addr : read_addr;
    end

    // load write data only for a write
    wire clk_din;

    ire_clock_gate u_gate_din (
        .clk       (clk),
        .enable    (write_valid),
        .scan_en   (scan_en),
        .clk_gated (clk_din)
    );

    always @(posedge clk_din) begin
        din <= write_data;
    end

    // the two macros
    wire [31:0] dout_a;
    wire [31:0] dout_b;

    ire_sram u_sram_a (
        .clk       (clk),
        .test_mode (test_mode),
        .men       (men_a),
        .wen       (wen_a),
        .ren       (ren_a),
        .addr      (addr_a),
        .din       ({6'd0, din}),
        .dout      (dout_a),
        .bist_en   (bist_enable),
        .bist_men  (bist_men_a),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din),
        .bist_bm   (bist_bm)
    );

    ire_sram u_sram_b (
        .clk       (clk),
        .test_mode (test_mode),
        .men       (men_b),
        .wen       (wen_b),
        .ren       (ren_b),
        .addr      (addr_b),
        .din       ({6'd0, din}),
        .dout      (dout_b),
        .bist_en   (bist_enable),
        .bist_men  (bist_men_b),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din),
        .bist_bm   (bist_bm)
    );

    // read data straight to the tile pins
    assign smp_a = dout_a[25:0];
    assign smp_b = dout_b[25:0];

    // Hold two copies of each BIST read select, each driving 16 bits, and
    // keep them from being merged in synthesis.
    wire [1:0] pick_a;
    wire [1:0] pick_b;

    genvar copy;

    generate
        for (copy = 0; copy < 2; copy = copy + 1) begin : g_pick
            reg pick_a_copy;
            reg pick_b_copy;

            (* keep *)
            always @(posedge clk) begin
                if (!reset_copy[0]) begin
                    pick_a_copy <= 1'b0;
                end else begin
                    pick_a_copy <= bist_pick_a;
                end
            end

            (* keep *)
            always @(posedge clk) begin
                if (!reset_copy[0]) begin
                    pick_b_copy <= 1'b0;
                end else begin
                    pick_b_copy <= bist_pick_b;
                end
            end

            assign pick_a[copy] = pick_a_copy;
            assign pick_b[copy] = pick_b_copy;
        end
    endgenerate

    // Register the selected BIST read data beside the pair. The macros'
    // outputs settle late in the cycle, so they travel no further than this
    // register, and the read reaches bist_dout one cycle later.
    wire [31:0] selected;

    assign selected[15:0] = (dout_a[15:0] & {16{pick_a[0]}}) | (dout_b[15:0] & {16{pick_b[0]}});
    assign selected[31:16] = (dout_a[31:16] & {16{pick_a[1]}}) | (dout_b[31:16] & {16{pick_b[1]}});

    always @(posedge clk) begin
        if (!reset_copy[1]) begin
            bist_dout[10:0] <= 11'd0;
        end else begin
            bist_dout[10:0] <= selected[10:0];
        end
    end

    always @(posedge clk) begin
        if (!reset_copy[2]) begin
            bist_dout[21:11] <= 11'd0;
        end else begin
            bist_dout[21:11] <= selected[21:11];
        end
    end

    always @(posedge clk) begin
        if (!reset_copy[3]) begin
            bist_dout[31:22] <= 10'd0;
        end else begin
            bist_dout[31:22] <= selected[31:22];
        end
    end

endmodule
