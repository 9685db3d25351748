// Result collector and counters

module ire_collector (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [3:0]   tile_valid,
    input  wire [199:0] tile_result,

    output reg          res_valid,
    input  wire         res_ready,
    output wire [63:0]  res_data,

    input  wire         counter_clear,
    output wire         result_taken,
    output reg  [4:0]   held_count,
    output reg  [31:0]  count_results,
    output reg  [31:0]  count_rejected_subframes,
    output reg  [31:0]  count_reject_pixels,
    output reg  [31:0]  count_partial_pixels
);

    // Six rows of four results, one row a pixel group. The read select is a
    // one-hot ring held in three copies to keep each flop under 20 loads.
    localparam ROWS = 6;
    localparam ENTRIES = 4 * ROWS;

    reg [ROWS-1:0]      write_row;
    reg [3*ENTRIES-1:0] pick;
    wire [ENTRIES-1:0]  pick_low;
    wire [ENTRIES-1:0]  pick_middle;
    wire [ENTRIES-1:0]  pick_high;
    reg [53:0]          held;
    wire [49:0]         result;
    wire [3:0]          zeros;

    assign pick_low = pick[ENTRIES-1:0];
    assign pick_middle = pick[2*ENTRIES-1:ENTRIES];
    assign pick_high = pick[3*ENTRIES-1:2*ENTRIES];
    assign result = held[49:0];
    assign zeros = held[53:50];

    // Copy the reset for its ten groups of loads: five for the read ring,
    // four for the output register and one for the rest
    wire [9:0] reset_copy;

    ire_reset_copies #(
        .COPIES (10)
    ) u_reset_copies (
        .clk    (clk),
        .rst_n  (rst_n),
        .copies (reset_copy)
    );

    // move a result to the output register
    wire array_filled;
    wire load;
    wire row_arrives;

    assign row_arrives = tile_valid[0];
    assign array_filled = (held_count != 5'd0) & ~((held_count == 5'd1) & res_valid);
    assign load = array_filled & (~res_valid | res_ready);
    assign result_taken = res_valid & res_ready;
    assign res_data = {14'd0, result};

    // write each result into its own entry
    wire [50*ENTRIES-1:0] chosen;

    genvar index;

    generate
        for (index = 0; index < ENTRIES; index = index + 1) begin : g_entry
            localparam ROW = index / 4;
            localparam LANE = index % 4;

            wire       clk_entry;
            reg [49:0] stored;

            ire_clock_gate u_gate_entry (
                .clk       (clk),
                .enable    (tile_valid[LANE] & write_row[ROW]),
                .scan_en   (scan_en),
                .clk_gated (clk_entry)
            );

            always @(posedge clk_entry) begin
                stored <= tile_result[50*LANE+49:50*LANE];
            end

            assign chosen[50*index+16:50*index] = stored[16:0] & {17{pick_low[index]}};
            assign chosen[50*index+33:50*index+17] = stored[33:17] & {17{pick_middle[index]}};
            assign chosen[50*index+49:50*index+34] = stored[49:34] & {16{pick_high[index]}};
        end
    endgenerate

    // merge the picked entry
    reg [49:0] merged;
    integer k;

    always @(*) begin
        merged = 50'd0;
        for (k = 0; k < ENTRIES; k = k + 1) begin
            merged = merged | chosen[50*k +: 50];
        end
    end

    // Advance the read ring. The gates of this and the other reset groups also
    // open during reset, so the reset value is clocked in even when a
    // simulation starts with the reset already low.
    wire clk_pick;

    ire_clock_gate u_gate_pick (
        .clk       (clk),
        .enable    (load | ~reset_copy[4]),
        .scan_en   (scan_en),
        .clk_gated (clk_pick)
    );

    localparam [3*ENTRIES-1:0] PICK_RESET = {3{{(ENTRIES-1){1'b0}}, 1'b1}};

    wire [3*ENTRIES-1:0] pick_next;

    assign pick_next = {pick_high[ENTRIES-2:0], pick_high[ENTRIES-1],
                        pick_middle[ENTRIES-2:0], pick_middle[ENTRIES-1],
                        pick_low[ENTRIES-2:0], pick_low[ENTRIES-1]};

    genvar group;

    generate
        for (group = 0; group < 5; group = group + 1) begin : g_pick
            localparam WIDTH = (group == 4) ? 3 * ENTRIES - 64 : 16;

            always @(posedge clk_pick) begin
                if (!reset_copy[group]) begin
                    pick[16*group +: WIDTH] <= PICK_RESET[16*group +: WIDTH];
                end else begin
                    pick[16*group +: WIDTH] <= pick_next[16*group +: WIDTH];
                end
            end
        end
    endgenerate

    // hold the output until taken
    wire clk_result;

    ire_clock_gate u_gate_result (
        .clk       (clk),
        .enable    (load | ~reset_copy[8]),
        .scan_en   (scan_en),
        .clk_gated (clk_result)
    );

    // Count the rejected subframes on the way in, off the counter's adder path.
    wire [7:0] mask;
    wire [3:0] zeros_next;

    assign mask = merged[37:30];
    assign zeros_next = {3'd0, ~mask[0]} + {3'd0, ~mask[1]} + {3'd0, ~mask[2]} + {3'd0, ~mask[3]}
                      + {3'd0, ~mask[4]} + {3'd0, ~mask[5]} + {3'd0, ~mask[6]} + {3'd0, ~mask[7]};

    wire [53:0] held_next;

    assign held_next = {zeros_next, merged};

    generate
        for (group = 0; group < 4; group = group + 1) begin : g_held
            localparam WIDTH = (group == 3) ? 6 : 16;

            always @(posedge clk_result) begin
                if (!reset_copy[5 + group]) begin
                    held[16*group +: WIDTH] <= {WIDTH{1'b0}};
                end else begin
                    held[16*group +: WIDTH] <= held_next[16*group +: WIDTH];
                end
            end
        end
    endgenerate

    // track rows and occupancy
    always @(posedge clk) begin
        if (!reset_copy[9]) begin
            res_valid <= 1'b0;
            write_row <= {{(ROWS-1){1'b0}}, 1'b1};
            held_count <= 5'd0;
        end else begin
            res_valid <= load | (res_valid & ~res_ready);
            held_count <= held_count + (row_arrives ? 5'd4 : 5'd0) - {4'd0, result_taken};
            if (row_arrives) begin
                write_row <= {write_row[ROWS-2:0], write_row[ROWS-1]};
            end
        end
    end

    // update the counters on a transfer or a clear
    wire clk_count;

    ire_clock_gate u_gate_count (
        .clk       (clk),
        .enable    (result_taken | counter_clear | ~reset_copy[9]),
        .scan_en   (scan_en),
        .clk_gated (clk_count)
    );

    // Add from the registers alone and let the late res_ready pick the sum.
    // A clear in the same cycle as a transfer keeps that transfer's increment.
    wire [31:0] step_rejected;
    wire        step_reject;
    wire        step_partial;

    assign step_rejected = {28'd0, zeros};
    assign step_reject = result[39];
    assign step_partial = result[38];

    wire [31:0] next_results;
    wire [31:0] next_rejected;
    wire [31:0] next_reject;
    wire [31:0] next_partial;

    assign next_results = counter_clear ? 32'd1 : count_results + 32'd1;
    assign next_rejected = counter_clear ? step_rejected : count_rejected_subframes + step_rejected;
    assign next_reject = counter_clear ? {31'd0, step_reject} : count_reject_pixels + {31'd0, step_reject};
    assign next_partial = counter_clear ? {31'd0, step_partial} : count_partial_pixels + {31'd0, step_partial};

    // Clear the counters in reset as a clear does: the gate is open and no
    // transfer counts, which takes the reset to one select instead of 128
    // flops.
    wire count_taken;

    assign count_taken = result_taken & reset_copy[9];

    always @(posedge clk_count) begin
        count_results <= count_taken ? next_results : 32'd0;
        count_rejected_subframes <= count_taken ? next_rejected : 32'd0;
        count_reject_pixels <= count_taken ? next_reject : 32'd0;
        count_partial_pixels <= count_taken ? next_partial : 32'd0;
    end

endmodule
