// Control registers

module ire_regs (
    input  wire        clk_ctrl,
    input  wire        rst_ctrl_n,
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        core_reset_early_n,
    input  wire        scan_en,

    input  wire        axi_awvalid,
    output reg         axi_awready,
    input  wire [7:0]  axi_awaddr,
    input  wire        axi_wvalid,
    output wire        axi_wready,
    input  wire [31:0] axi_wdata,
    input  wire [3:0]  axi_wstrb,
    output reg         axi_bvalid,
    input  wire        axi_bready,
    output reg  [1:0]  axi_bresp,
    input  wire        axi_arvalid,
    output reg         axi_arready,
    input  wire [7:0]  axi_araddr,
    output reg         axi_rvalid,
    input  wire        axi_rready,
    output reg  [31:0] axi_rdata,
    output reg  [1:0]  axi_rresp,

    output reg  [7:0]  thresh_full,
    output reg  [7:0]  thresh_part,

    input  wire [3:0]  event_set,
    input  wire        bist_ack,
    input  wire        synchronized,
    input  wire [1:0]  codes_pending,
    input  wire [4:0]  held_count,
    input  wire [31:0] count_results,
    input  wire [31:0] count_rejected_subframes,
    input  wire [31:0] count_reject_pixels,
    input  wire [31:0] count_partial_pixels,
    output wire        counter_clear,
    output wire        code_flush
);

    localparam [31:0] IDENTITY = 32'h4952_4501;
    localparam [5:0] ADDR_ID = 6'd0;
    localparam [5:0] ADDR_THRESH = 6'd1;
    localparam [5:0] ADDR_CONTROL = 6'd2;
    localparam [5:0] ADDR_STATUS = 6'd3;
    localparam [5:0] ADDR_EVENTS = 6'd4;
    localparam [5:0] ADDR_RESULTS = 6'd5;
    localparam [5:0] ADDR_REJECTED = 6'd6;
    localparam [5:0] ADDR_REJECT = 6'd7;
    localparam [5:0] ADDR_PARTIAL = 6'd8;

    // Copy each domain's reset for its groups of loads
    wire       core_copy;
    wire [4:0] ctrl_copy;

    ire_reset_copies u_core_copies (
        .clk    (clk_core),
        .rst_n  (rst_core_n),
        .copies (core_copy)
    );

    ire_reset_copies #(
        .COPIES (5)
    ) u_ctrl_copies (
        .clk    (clk_ctrl),
        .rst_n  (rst_ctrl_n),
        .copies (ctrl_copy)
    );

    // Track the core reset state for the control domain. It is taken from
    // the synchronizer two edges before the core registers see the reset,
    // and from their own copy, so that it covers the whole core reset.
    reg core_in_reset;

    always @(posedge clk_core) begin
        core_in_reset <= ~core_reset_early_n | ~core_copy;
    end

    // decode the write
    wire [5:0] write_index;
    wire       write_fire;
    wire       write_command;
    wire       write_okay;

    assign write_index = axi_awaddr[7:2];
    assign write_fire = axi_awready & axi_awvalid & axi_wvalid;
    assign axi_wready = axi_awready;

    // Only THRESH, and CONTROL and EVENTS while the core runs, take a write.
    // Every other write is answered SLVERR.
    assign write_command = (write_index == ADDR_CONTROL) | (write_index == ADDR_EVENTS);
    assign write_okay = (write_index == ADDR_THRESH) | (write_command & ~core_in_reset);

    // answer the write
    always @(posedge clk_ctrl) begin
        if (!ctrl_copy[0]) begin
            axi_awready <= 1'b0;
            axi_bvalid <= 1'b0;
            axi_bresp <= 2'b00;
        end else begin
            axi_awready <= axi_awvalid & axi_wvalid & ~axi_awready & ~axi_bvalid;
            axi_bvalid <= write_fire | (axi_bvalid & ~axi_bready);
            if (write_fire) begin
                axi_bresp <= {~write_okay, 1'b0};
            end
        end
    end

    // Store the thresholds, never below 1.0. This gate and the read data gate
    // also open during reset, so the reset value is clocked in even when a
    // simulation starts with the reset already low.
    wire clk_thresh;

    ire_clock_gate u_gate_thresh (
        .clk       (clk_ctrl),
        .enable    ((write_fire & (write_index == ADDR_THRESH)) | ~ctrl_copy[1]),
        .scan_en   (scan_en),
        .clk_gated (clk_thresh)
    );

    always @(posedge clk_thresh) begin
        if (!ctrl_copy[1]) begin
            thresh_full <= 8'h30;
        end else if (axi_wstrb[0]) begin
            thresh_full <= (axi_wdata[7:4] == 4'd0) ? 8'h10 : axi_wdata[7:0];
        end
    end

    always @(posedge clk_thresh) begin
        if (!ctrl_copy[2]) begin
            thresh_part <= 8'h60;
        end else if (axi_wstrb[1]) begin
            thresh_part <= (axi_wdata[15:12] == 4'd0) ? 8'h10 : axi_wdata[15:8];
        end
    end

    // Commands cross as a pulse one control cycle long; the core acts on its rising edge.
    wire [5:0] command;
    reg  [5:0] command_pulse;

    assign command[0] = (write_index == ADDR_CONTROL) & axi_wstrb[0] & axi_wdata[0];
    assign command[1] = (write_index == ADDR_CONTROL) & axi_wstrb[0] & axi_wdata[1];
    assign command[5:2] = ((write_index == ADDR_EVENTS) & axi_wstrb[0]) ? axi_wdata[3:0] : 4'd0;

    always @(posedge clk_ctrl) begin
        if (!ctrl_copy[0]) begin
            command_pulse <= 6'd0;
        end else begin
            command_pulse <= (write_fire & ~core_in_reset) ? command : 6'd0;
        end
    end

    // The edge detector has no reset, so a pulse that began during a core reset is not taken after it.
    reg  [5:0] command_seen;
    wire [5:0] command_edge;

    always @(posedge clk_core) begin
        command_seen <= command_pulse;
    end

    assign command_edge = command_pulse & ~command_seen;
    assign counter_clear = command_edge[0];
    assign code_flush = command_edge[1];

    // collect events, a new event winning over its clear
    reg [3:0] events;

    always @(posedge clk_core) begin
        if (!core_copy) begin
            events <= 4'd0;
        end else begin
            events <= (events & ~command_edge[5:2]) | event_set;
        end
    end

    // select the read data
    wire [5:0]  read_index;
    wire        read_fire;
    wire        read_core;
    wire        read_mapped;
    reg  [31:0] read_value;

    assign read_index = axi_araddr[7:2];
    assign read_fire = axi_arready & axi_arvalid;
    assign read_core = (read_index >= ADDR_CONTROL) & (read_index <= ADDR_PARTIAL);
    assign read_mapped = read_index <= ADDR_PARTIAL;

    always @(*) begin
        case (read_index)
            ADDR_ID:       read_value = IDENTITY;
            ADDR_THRESH:   read_value = {16'd0, thresh_part, thresh_full};
            ADDR_STATUS:   read_value = {19'd0, held_count, 4'd0, codes_pending, synchronized, bist_ack};
            ADDR_EVENTS:   read_value = {28'd0, events};
            ADDR_RESULTS:  read_value = count_results;
            ADDR_REJECTED: read_value = count_rejected_subframes;
            ADDR_REJECT:   read_value = count_reject_pixels;
            ADDR_PARTIAL:  read_value = count_partial_pixels;
            default:       read_value = 32'd0;
        endcase

        // Answer 0 from a core register while the core is in reset. The
        // window opens two edges before the core registers clear.
        if (read_core & core_in_reset) begin
            read_value = 32'd0;
        end
    end

    // answer the read
    always @(posedge clk_ctrl) begin
        if (!ctrl_copy[0]) begin
            axi_arready <= 1'b0;
            axi_rvalid <= 1'b0;
        end else begin
            axi_arready <= axi_arvalid & ~axi_arready & ~axi_rvalid;
            axi_rvalid <= read_fire | (axi_rvalid & ~axi_rready);
        end
    end

    wire clk_read;

    ire_clock_gate u_gate_read (
        .clk       (clk_ctrl),
        .enable    (read_fire | ~ctrl_copy[4]),
        .scan_en   (scan_en),
        .clk_gated (clk_read)
    );

    always @(posedge clk_read) begin
        if (!ctrl_copy[3]) begin
            axi_rdata[15:0] <= 16'd0;
        end else begin
            axi_rdata[15:0] <= read_value[15:0];
        end
    end

    always @(posedge clk_read) begin
        if (!ctrl_copy[4]) begin
            axi_rdata[31:16] <= 16'd0;
        end else begin
            axi_rdata[31:16] <= read_value[31:16];
        end
    end

    always @(posedge clk_read) begin
        if (!ctrl_copy[2]) begin
            axi_rresp <= 2'b00;
        end else begin
            axi_rresp <= {(read_core & core_in_reset) | ~read_mapped, 1'b0};
        end
    end

endmodule
