// Reset synchronizer

module ire_reset_sync (
    input  wire clk,
    input  wire rst_pin_n,
    input  wire test_mode,
    output wire rst_sync_n
);

    reg stage1_n;
    reg stage2_n;

    // assert and release on the clock, so other domains see the reset only through timed paths
    always @(posedge clk) begin
        stage1_n <= rst_pin_n;
        stage2_n <= stage1_n;
    end

    // bypass in test mode so that scan controls the reset
    assign rst_sync_n = test_mode ? rst_pin_n : stage2_n;

endmodule
