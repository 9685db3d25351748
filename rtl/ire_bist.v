// SRAM BIST access

module ire_bist (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         bist_en,
    output reg          bist_ack,
    input  wire [2:0]   bist_sel,
    input  wire         bist_men,
    input  wire         bist_wen,
    input  wire         bist_ren,
    input  wire [7:0]   bist_addr,
    input  wire [31:0]  bist_din,
    input  wire [31:0]  bist_bm,
    output reg  [31:0]  bist_dout,

    input  wire         beat_held,
    input  wire         pixel_open,
    input  wire [127:0] bank_dout,

    output wire         busy,
    output wire         busy_next,
    output wire         leaving,
    output reg          macro_enable,
    output reg  [7:0]   macro_men,
    output reg          macro_wen,
    output reg          macro_ren,
    output reg  [7:0]   macro_addr,
    output reg  [31:0]  macro_din,
    output reg  [31:0]  macro_bm,
    output reg  [7:0]   macro_pick
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] DRAIN = 3'd1;
    localparam [2:0] ENTER_LOW = 3'd2;
    localparam [2:0] ENTER_HIGH = 3'd3;
    localparam [2:0] ACTIVE = 3'd4;
    localparam [2:0] LEAVE_HIGH = 3'd5;
    localparam [2:0] LEAVE_LOW = 3'd6;
    localparam [2:0] LEAVE_AGAIN = 3'd7;

    reg [2:0] state;
    reg [2:0] state_next;

    // Both functional enables stay low from the end of the drain, so
    // the macros see no access in the cycles on either side of A_BIST_EN.
    always @(*) begin
        case (state)
            IDLE:       state_next = bist_en ? DRAIN : IDLE;
            DRAIN:      state_next = (~beat_held & ~pixel_open) ? ENTER_LOW : DRAIN;
            ENTER_LOW:  state_next = ENTER_HIGH;
            ENTER_HIGH: state_next = ACTIVE;
            ACTIVE:     state_next = bist_en ? ACTIVE : LEAVE_HIGH;
            LEAVE_HIGH: state_next = bist_en ? LEAVE_AGAIN : LEAVE_LOW;
            LEAVE_LOW:  state_next = bist_en ? DRAIN : IDLE;
            LEAVE_AGAIN: state_next = DRAIN;
            default:    state_next = IDLE;
        endcase
    end

    // An exit always completes. A request seen during it is kept in
    // LEAVE_AGAIN and starts the next entry as bist_ack falls.
    assign busy = state != IDLE;
    assign busy_next = state_next != IDLE;
    assign leaving = (state == LEAVE_LOW) | (state == LEAVE_AGAIN);

    // take commands only while acknowledged
    wire take;
    wire [7:0] selected;

    assign take = (state == ACTIVE) & bist_en;
    assign selected = 8'd1 << bist_sel;

    // Copy the reset for its five groups of loads. The read-back register
    // has copies of its own, since it is placed in the SRAM band, away from
    // the rest of the unit.
    wire [4:0] reset_copy;

    ire_reset_copies #(
        .COPIES (5)
    ) u_reset_copies (
        .clk    (clk),
        .rst_n  (rst_n),
        .copies (reset_copy)
    );

    always @(posedge clk) begin
        if (!reset_copy[0]) begin
            state <= IDLE;
            bist_ack <= 1'b0;
            macro_enable <= 1'b0;
            macro_men <= 8'd0;
            macro_wen <= 1'b0;
            macro_ren <= 1'b0;
        end else begin
            state <= state_next;
            bist_ack <= (state_next == ACTIVE) | (state_next == LEAVE_HIGH) | (state_next == LEAVE_LOW) | (state_next == LEAVE_AGAIN);
            macro_enable <= (state_next == ENTER_HIGH) | (state_next == ACTIVE) | (state_next == LEAVE_HIGH);
            macro_men <= selected & {8{take & bist_men}};
            macro_wen <= take & bist_wen;
            macro_ren <= take & bist_ren;
        end
    end

    always @(posedge clk) begin
        if (!reset_copy[1]) begin
            macro_pick <= 8'd0;
        end else begin
            macro_pick <= selected & {8{take}};
        end
    end

    // hold the address and data between commands
    wire clk_command;

    ire_clock_gate u_gate_command (
        .clk       (clk),
        .enable    (take),
        .scan_en   (scan_en),
        .clk_gated (clk_command)
    );

    always @(posedge clk_command) begin
        macro_addr <= bist_addr;
        macro_din <= bist_din;
        macro_bm <= bist_bm;
    end

    // register the read data of the selected macro
    wire [31:0] read_data;

    assign read_data = bank_dout[31:0] | bank_dout[63:32] | bank_dout[95:64] | bank_dout[127:96];

    always @(posedge clk) begin
        if (!reset_copy[2]) begin
            bist_dout[10:0] <= 11'd0;
        end else begin
            bist_dout[10:0] <= read_data[10:0];
        end
    end

    always @(posedge clk) begin
        if (!reset_copy[3]) begin
            bist_dout[21:11] <= 11'd0;
        end else begin
            bist_dout[21:11] <= read_data[21:11];
        end
    end

    always @(posedge clk) begin
        if (!reset_copy[4]) begin
            bist_dout[31:22] <= 10'd0;
        end else begin
            bist_dout[31:22] <= read_data[31:22];
        end
    end

endmodule
