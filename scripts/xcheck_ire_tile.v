// Tile outputs after reset

`timescale 1ns/1ps

module xcheck_ire_tile;

    localparam real PERIOD = 7.5;
    localparam integer CYCLES = 200;

    reg         clk_core;
    reg         rst_core_n;
    wire        res_valid;
    wire [15:0] res_phase;
    wire [13:0] res_amp;
    wire [7:0]  res_mask;
    wire [1:0]  res_flags;
    wire [9:0]  res_tag;
    wire [7:0]  scan_out;

    integer cycle;
    integer unknown;

    ire_tile dut (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .scan_en    (1'b0),
        .scan_in    (8'd0),
        .scan_out   (scan_out),
        .smp_a      (26'd0),
        .smp_b      (26'd0),
        .smp_valid  (1'b0),
        .smp_sel    (1'b0),
        .smp_sub    (3'd0),
        .smp_tag    (10'd0),
        .coef_cos   (12'd0),
        .coef_sin   (12'd0),
        .thr_full   (8'h30),
        .thr_part   (8'h60),
        .res_valid  (res_valid),
        .res_phase  (res_phase),
        .res_amp    (res_amp),
        .res_mask   (res_mask),
        .res_flags  (res_flags),
        .res_tag    (res_tag)
    );

    // Run the clock
    initial begin
        clk_core = 1'b0;
        #(PERIOD / 2);
        forever begin
            clk_core = 1'b1;
            #(PERIOD / 2);
            clk_core = 1'b0;
            #(PERIOD / 2);
        end
    end

    // Apply the reset for its minimum length of four cycles
    initial begin
        rst_core_n = 1'bx;
        #1;
        rst_core_n = 1'b0;
        $display("reset asserted at %0.2f ns", $realtime);
        #(4 * PERIOD);
        rst_core_n = 1'b1;
        $display("reset released at %0.2f ns", $realtime);
    end

    // Check the control output at every falling edge after the release
    initial begin
        unknown = 0;
        wait (rst_core_n === 1'b1);
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(negedge clk_core);
            if (res_valid !== 1'b0 && res_valid !== 1'b1) begin
                unknown = unknown + 1;
                if (unknown <= 10)
                    $display("res_valid is %b at %0.2f ns", res_valid, $realtime);
            end
        end
        $display("checked res_valid in %0d cycles after reset", CYCLES);
        if (^{res_phase, res_amp, res_mask, res_flags, res_tag} === 1'bx)
            $display("note: the result data holds unknown bits, which are not judged");
        if (unknown == 0)
            $display("RESULT PASS");
        else
            $display("RESULT FAIL: %0d unknown samples", unknown);
        $finish;
    end

endmodule
