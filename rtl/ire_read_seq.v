// Read sequencer and bank swap

module ire_read_seq (
    input  wire       clk,
    input  wire       rst_n,

    input  wire       write_full,
    input  wire       bist_busy,
    input  wire       bist_exit,
    input  wire       result_taken,

    output wire       swap,
    output wire       write_bank_next,
    output reg        read_done,
    output wire       read_done_next,
    output wire       read_valid,
    output wire [7:0] read_addr,
    output reg        pixel_open
);

    // Results the collector can hold: 24 FIFO entries and the output register.
    localparam [4:0] CREDITS = 5'd25;

    reg       write_bank;
    reg [2:0] subframe;
    reg [4:0] pixel;
    reg [4:0] reserved;

    // swap when both sides have finished their bank
    assign swap = write_full & read_done;
    assign write_bank_next = write_bank ^ swap;

    // start a pixel only with room for its four results
    wire room;
    wire start;
    wire last_read;

    assign room = reserved <= (CREDITS - 5'd4);
    assign start = ~pixel_open & (~read_done | swap) & ~bist_busy & room;
    assign read_valid = pixel_open | start;
    assign last_read = read_valid & (subframe == 3'd7) & (pixel == 5'd31);
    assign read_done_next = bist_exit | last_read | (read_done & ~swap);

    // read word 32 x subframe + pixel
    assign read_addr = {subframe, pixel};

    // count results started but not yet sent
    wire [4:0] reserved_next;

    assign reserved_next = reserved + (start ? 5'd4 : 5'd0) - {4'd0, result_taken};

    // Copy the reset for its loads
    wire reset_copy;

    ire_reset_copies u_reset_copies (
        .clk    (clk),
        .rst_n  (rst_n),
        .copies (reset_copy)
    );

    // step the counters
    always @(posedge clk) begin
        if (!reset_copy) begin
            write_bank <= 1'b0;
            read_done <= 1'b1;
            pixel_open <= 1'b0;
            subframe <= 3'd0;
            pixel <= 5'd0;
            reserved <= 5'd0;
        end else begin
            write_bank <= write_bank_next;
            read_done <= read_done_next;
            reserved <= reserved_next;

            if (bist_exit) begin
                pixel_open <= 1'b0;
                subframe <= 3'd0;
                pixel <= 5'd0;
            end else if (read_valid) begin
                pixel_open <= subframe != 3'd7;
                subframe <= subframe + 3'd1;
                if (subframe == 3'd7) begin
                    pixel <= pixel + 5'd1;
                end
            end
        end
    end

endmodule
