// DMA input and write sequencer

module ire_dma_in (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         dma_valid,
    output reg          dma_ready,
    input  wire         dma_sof,
    input  wire [127:0] dma_data,
    input  wire         code_valid,
    input  wire [63:0]  code_phase,

    input  wire [7:0]   thresh_full,
    input  wire [7:0]   thresh_part,
    input  wire         code_flush,

    input  wire         read_done,
    input  wire         read_done_next,
    input  wire         bist_en,
    input  wire         bist_busy,
    input  wire         bist_busy_next,
    input  wire         bist_exit,

    output wire         write_valid,
    output wire [7:0]   write_addr,
    output wire [103:0] write_data,
    output reg          write_full,
    output reg  [31:0]  write_code,
    output reg  [7:0]   write_thr_full,
    output reg  [7:0]   write_thr_part,
    output reg          write_freq,
    output reg          write_sof,
    output reg          write_stale,

    output reg          beat_held,
    output reg          synchronized,
    output reg  [1:0]   codes_pending,
    output reg  [3:0]   event_set
);

    // beat held for the write stage
    reg [7:0]   held_index;
    reg [103:0] held_data;
    reg [7:0]   held_thr_full;
    reg [7:0]   held_thr_part;
    reg         held_freq;
    reg         held_sof;

    // accept side
    reg [7:0]   next_index;
    reg         pass_freq;

    // frame code queue
    reg [63:0]  queue_first;
    reg [63:0]  queue_second;
    reg [63:0]  frame_code;
    reg         frame_stale;

    // classify the beat on the link
    wire accept;
    wire store;
    wire restart;
    wire pass_begin;
    wire [7:0] beat_index;

    assign accept = dma_valid & dma_ready;
    assign store = accept & (dma_sof | synchronized);
    assign restart = accept & dma_sof & synchronized & (next_index != 8'd0);
    assign beat_index = dma_sof ? 8'd0 : next_index;
    assign pass_begin = store & (beat_index == 8'd0);

    // move the held beat into the write bank
    wire move;
    wire discard;
    wire swap;

    assign swap = write_full & read_done;
    assign move = beat_held & (~write_full | read_done);
    assign discard = beat_held & ~move & bist_busy;

    assign write_valid = move;
    assign write_addr = held_index;
    assign write_data = held_data;

    // predict whether the held register frees at the next edge
    wire beat_held_next;
    wire write_full_next;
    wire ready_next;

    assign beat_held_next = store | (beat_held & ~move & ~discard);
    assign write_full_next = ~bist_exit & ((move & (held_index == 8'd255)) | (write_full & ~swap));
    assign ready_next = ~bist_en & ~bist_busy_next & (~beat_held_next | ~write_full_next | read_done_next);

    // pop the frame code queue
    wire pop;
    wire pop_queue;
    wire pop_bypass;
    wire pop_missing;

    assign pop = accept & dma_sof;
    assign pop_queue = pop & (codes_pending != 2'd0);
    assign pop_bypass = pop & (codes_pending == 2'd0) & code_valid;
    assign pop_missing = pop & (codes_pending == 2'd0) & ~code_valid;

    // push into the frame code queue
    wire push;
    wire overflow;
    wire load_first;
    wire load_second;
    wire [1:0] pending_next;

    // A flush discards the entries left after the pop, and a code pushed in
    // the same cycle becomes the only entry.
    assign push = code_valid & ~pop_bypass;
    assign overflow = push & ~pop_queue & (codes_pending == 2'd2) & ~code_flush;
    assign load_first = (pop_queue & (codes_pending == 2'd2)) | (push & (codes_pending == 2'd0)) | (push & pop_queue & (codes_pending == 2'd1)) | (push & code_flush);
    assign load_second = push & (((codes_pending == 2'd1) & ~pop_queue) | ((codes_pending == 2'd2) & pop_queue));
    assign pending_next = code_flush ? {1'b0, push} : codes_pending - {1'b0, pop_queue} + {1'b0, push & ~overflow};

    // pick the frequency of a starting pass
    wire begin_freq;

    assign begin_freq = ~dma_sof & ~pass_freq;

    // report events
    // The events leave through a register, since the frame code port's
    // 4.1 ns input delay leaves no time to cross the die to EVENTS.
    // Copy the reset for its six groups of loads
    wire [5:0] reset_copy;

    ire_reset_copies #(
        .COPIES (6)
    ) u_reset_copies (
        .clk    (clk),
        .rst_n  (rst_n),
        .copies (reset_copy)
    );

    always @(posedge clk) begin
        if (!reset_copy[1]) begin
            event_set <= 4'd0;
        end else begin
            event_set <= {accept & ~dma_sof & ~synchronized, restart, overflow, pop_missing};
        end
    end

    // gate the register groups
    wire clk_held;
    wire clk_attr;
    wire clk_write_attr;
    wire clk_first;
    wire clk_second;
    wire clk_frame;

    ire_clock_gate u_gate_held (
        .clk       (clk),
        .enable    (store),
        .scan_en   (scan_en),
        .clk_gated (clk_held)
    );

    ire_clock_gate u_gate_attr (
        .clk       (clk),
        .enable    (pass_begin),
        .scan_en   (scan_en),
        .clk_gated (clk_attr)
    );

    ire_clock_gate u_gate_write_attr (
        .clk       (clk),
        .enable    (move & (held_index == 8'd0)),
        .scan_en   (scan_en),
        .clk_gated (clk_write_attr)
    );

    ire_clock_gate u_gate_first (
        .clk       (clk),
        .enable    (load_first),
        .scan_en   (scan_en),
        .clk_gated (clk_first)
    );

    ire_clock_gate u_gate_second (
        .clk       (clk),
        .enable    (load_second),
        .scan_en   (scan_en),
        .clk_gated (clk_second)
    );

    // This gate also opens during reset, so the reset value is clocked in
    // even when a simulation starts with the reset already low.
    ire_clock_gate u_gate_frame (
        .clk       (clk),
        .enable    (pop_queue | pop_bypass | ~reset_copy[1]),
        .scan_en   (scan_en),
        .clk_gated (clk_frame)
    );

    // store the beat, dropping reserved lane bits
    always @(posedge clk_held) begin
        held_index <= beat_index;
        held_data <= {dma_data[121:96], dma_data[89:64], dma_data[57:32], dma_data[25:0]};
    end

    // latch the pass attributes with beat 0
    always @(posedge clk_attr) begin
        held_thr_full <= thresh_full;
        held_thr_part <= thresh_part;
        held_sof <= dma_sof;
    end

    // keep two frequency flops, each selecting half of the code word
    reg held_freq_copy;

    (* keep *)
    always @(posedge clk_attr) begin
        held_freq <= begin_freq;
    end

    (* keep *)
    always @(posedge clk_attr) begin
        held_freq_copy <= begin_freq;
    end

    // The code word is taken when beat 0 enters the bank. The frame code
    // cannot change before then, since no beat is accepted while one is held.
    always @(posedge clk_write_attr) begin
        write_code[15:0] <= held_freq ? frame_code[47:32] : frame_code[15:0];
        write_code[31:16] <= held_freq_copy ? frame_code[63:48] : frame_code[31:16];
        write_thr_full <= held_thr_full;
        write_thr_part <= held_thr_part;
        write_freq <= held_freq;
        write_sof <= held_sof;
        write_stale <= frame_stale;
    end

    // shift and fill the code queue
    always @(posedge clk_first) begin
        queue_first <= ((codes_pending == 2'd2) & ~code_flush) ? queue_second : code_phase;
    end

    always @(posedge clk_second) begin
        queue_second <= code_phase;
    end

    // take the frame code at frame start, keeping the old one when none came
    wire [63:0] frame_next;

    assign frame_next = (codes_pending != 2'd0) ? queue_first : code_phase;

    always @(posedge clk_frame) begin
        if (!reset_copy[1]) begin
            frame_code[9:0] <= 10'd0;
        end else begin
            frame_code[9:0] <= frame_next[9:0];
        end
    end

    always @(posedge clk_frame) begin
        if (!reset_copy[2]) begin
            frame_code[25:10] <= 16'd0;
        end else begin
            frame_code[25:10] <= frame_next[25:10];
        end
    end

    always @(posedge clk_frame) begin
        if (!reset_copy[3]) begin
            frame_code[41:26] <= 16'd0;
        end else begin
            frame_code[41:26] <= frame_next[41:26];
        end
    end

    always @(posedge clk_frame) begin
        if (!reset_copy[4]) begin
            frame_code[57:42] <= 16'd0;
        end else begin
            frame_code[57:42] <= frame_next[57:42];
        end
    end

    always @(posedge clk_frame) begin
        if (!reset_copy[5]) begin
            frame_code[63:58] <= 6'd0;
        end else begin
            frame_code[63:58] <= frame_next[63:58];
        end
    end

    // update the link and write state
    always @(posedge clk) begin
        if (!reset_copy[0]) begin
            dma_ready <= 1'b0;
            beat_held <= 1'b0;
            write_full <= 1'b0;
            synchronized <= 1'b0;
            next_index <= 8'd0;
            pass_freq <= 1'b0;
            codes_pending <= 2'd0;
            frame_stale <= 1'b0;
        end else begin
            dma_ready <= ready_next;
            beat_held <= beat_held_next;
            write_full <= write_full_next;
            codes_pending <= pending_next;

            if (pop) begin
                frame_stale <= pop_missing;
            end

            if (bist_exit) begin
                synchronized <= 1'b0;
            end else if (store) begin
                synchronized <= 1'b1;
                next_index <= beat_index + 8'd1;
            end

            if (pass_begin) begin
                pass_freq <= begin_freq;
            end
        end
    end

endmodule
