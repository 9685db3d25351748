// Top outputs after reset

`timescale 1ns/1ps

module xcheck_ire_top;

    localparam real PERIOD = 7.5;
    localparam integer CYCLES = 200;

    reg          clk_core;
    reg          clk_ctrl;
    reg          rst_core_n;
    reg          rst_ctrl_n;
    reg          axi_awvalid;
    reg  [7:0]   axi_awaddr;
    reg          axi_wvalid;
    reg  [31:0]  axi_wdata;
    reg          axi_arvalid;
    reg  [7:0]   axi_araddr;
    wire         dma_ready;
    wire         res_valid;
    wire [63:0]  res_data;
    wire         axi_awready;
    wire         axi_wready;
    wire         axi_bvalid;
    wire [1:0]   axi_bresp;
    wire         axi_arready;
    wire         axi_rvalid;
    wire [31:0]  axi_rdata;
    wire [1:0]   axi_rresp;
    wire         bist_ack;
    wire [31:0]  bist_dout;
    wire [39:0]  scan_out;

    integer cycle;
    integer unknown;
    integer writes;
    integer reads;

    ire_top dut (
        .clk_core    (clk_core),
        .clk_ctrl    (clk_ctrl),
        .rst_core_n  (rst_core_n),
        .rst_ctrl_n  (rst_ctrl_n),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (40'd0),
        .scan_out    (scan_out),
        .dma_valid   (1'b0),
        .dma_ready   (dma_ready),
        .dma_sof     (1'b0),
        .dma_data    (128'd0),
        .code_valid  (1'b0),
        .code_phase  (64'd0),
        .res_valid   (res_valid),
        .res_ready   (1'b1),
        .res_data    (res_data),
        .axi_awvalid (axi_awvalid),
        .axi_awready (axi_awready),
        .axi_awaddr  (axi_awaddr),
        .axi_wvalid  (axi_wvalid),
        .axi_wready  (axi_wready),
        .axi_wdata   (axi_wdata),
        .axi_wstrb   (4'hf),
        .axi_bvalid  (axi_bvalid),
        .axi_bready  (1'b1),
        .axi_bresp   (axi_bresp),
        .axi_arvalid (axi_arvalid),
        .axi_arready (axi_arready),
        .axi_araddr  (axi_araddr),
        .axi_rvalid  (axi_rvalid),
        .axi_rready  (1'b1),
        .axi_rdata   (axi_rdata),
        .axi_rresp   (axi_rresp),
        .bist_en     (1'b0),
        .bist_ack    (bist_ack),
        .bist_sel    (3'd0),
        .bist_men    (1'b0),
        .bist_wen    (1'b0),
        .bist_ren    (1'b0),
        .bist_addr   (8'd0),
        .bist_din    (32'd0),
        .bist_bm     (32'd0),
        .bist_dout   (bist_dout)
    );

    // Run both clocks, clk_ctrl rising with every other clk_core edge
    initial begin
        clk_core = 1'b0;
        clk_ctrl = 1'b0;
        #(PERIOD / 2);
        forever begin
            clk_core = 1'b1;
            clk_ctrl = 1'b1;
            #(PERIOD / 2);
            clk_core = 1'b0;
            #(PERIOD / 2);
            clk_core = 1'b1;
            clk_ctrl = 1'b0;
            #(PERIOD / 2);
            clk_core = 1'b0;
            #(PERIOD / 2);
        end
    end

    // Apply both resets together for their minimum lengths of four cycles of their clocks
    initial begin
        rst_core_n = 1'bx;
        rst_ctrl_n = 1'bx;
        #1;
        rst_core_n = 1'b0;
        rst_ctrl_n = 1'b0;
        $display("both resets asserted at %0.2f ns", $realtime);
        #(4 * PERIOD);
        rst_core_n = 1'b1;
        $display("core reset released at %0.2f ns", $realtime);
        #(4 * PERIOD);
        rst_ctrl_n = 1'b1;
        $display("control reset released at %0.2f ns", $realtime);
    end

    // Write THRESH, then read ID and STATUS, to see the response codes
    initial begin
        axi_awvalid = 1'b0;
        axi_awaddr = 8'h00;
        axi_wvalid = 1'b0;
        axi_wdata = 32'd0;
        axi_arvalid = 1'b0;
        axi_araddr = 8'h00;
        wait (rst_ctrl_n === 1'b1);
        repeat (4) @(negedge clk_ctrl);
        axi_awvalid = 1'b1;
        axi_awaddr = 8'h04;
        axi_wvalid = 1'b1;
        axi_wdata = 32'h0000_5040;
        @(posedge clk_ctrl);
        while (axi_awready !== 1'b1) @(posedge clk_ctrl);
        @(negedge clk_ctrl);
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        repeat (2) @(negedge clk_ctrl);
        axi_arvalid = 1'b1;
        axi_araddr = 8'h00;
        @(posedge clk_ctrl);
        while (axi_arready !== 1'b1) @(posedge clk_ctrl);
        @(negedge clk_ctrl);
        axi_arvalid = 1'b0;
        repeat (2) @(negedge clk_ctrl);
        axi_arvalid = 1'b1;
        axi_araddr = 8'h0c;
        @(posedge clk_ctrl);
        while (axi_arready !== 1'b1) @(posedge clk_ctrl);
        @(negedge clk_ctrl);
        axi_arvalid = 1'b0;
    end

    // Count the responses
    initial begin
        writes = 0;
        reads = 0;
        forever begin
            @(posedge clk_ctrl);
            if (axi_bvalid === 1'b1)
                writes = writes + 1;
            if (axi_rvalid === 1'b1)
                reads = reads + 1;
        end
    end

    // Report an unknown signal
    task judge(input [8*12-1:0] name, input [1:0] value, input integer width);
        begin
            if ((width == 1 ? ^value[0] : ^value) === 1'bx) begin
                unknown = unknown + 1;
                if (unknown <= 20 && width == 1)
                    $display("%0s is %b at %0.2f ns", name, value[0], $realtime);
                else if (unknown <= 20)
                    $display("%0s is %b at %0.2f ns", name, value, $realtime);
            end
        end
    endtask

    // Check the control outputs at every clk_core falling edge after both releases
    initial begin
        unknown = 0;
        wait (rst_core_n === 1'b1 && rst_ctrl_n === 1'b1);
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(negedge clk_core);
            judge("dma_ready", {1'b0, dma_ready}, 1);
            judge("res_valid", {1'b0, res_valid}, 1);
            judge("bist_ack", {1'b0, bist_ack}, 1);
            judge("axi_awready", {1'b0, axi_awready}, 1);
            judge("axi_wready", {1'b0, axi_wready}, 1);
            judge("axi_bvalid", {1'b0, axi_bvalid}, 1);
            judge("axi_arready", {1'b0, axi_arready}, 1);
            judge("axi_rvalid", {1'b0, axi_rvalid}, 1);
            if (axi_bvalid === 1'b1)
                judge("axi_bresp", axi_bresp, 2);
            if (axi_rvalid === 1'b1)
                judge("axi_rresp", axi_rresp, 2);
        end
        $display("checked the control outputs in %0d cycles after reset", CYCLES);
        $display("write responses %0d, read responses %0d", writes, reads);
        if (writes != 1 || reads != 2)
            $display("RESULT FAIL: expected one write and two read responses");
        else if (unknown == 0)
            $display("RESULT PASS");
        else
            $display("RESULT FAIL: %0d unknown samples", unknown);
        $finish;
    end

endmodule
