// Clock gate

module ire_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire scan_en,
    output wire clk_gated
);

    sg13g2_slgcp_1 u_gate (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (scan_en),
        .GCLK (clk_gated)
    );

endmodule
