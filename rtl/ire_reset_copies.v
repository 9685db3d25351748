// Reset copies

module ire_reset_copies #(
    parameter COPIES = 1
) (
    input  wire              clk,
    input  wire              rst_n,
    output wire [COPIES-1:0] copies
);

    genvar copy;

    // Register the reset once for each group of at most 16 loads, and keep
    // the copies apart through synthesis so that no flop drives more.
    generate
        for (copy = 0; copy < COPIES; copy = copy + 1) begin : g_copy
            reg copy_n;

            (* keep *)
            always @(posedge clk) begin
                copy_n <= rst_n;
            end

            assign copies[copy] = copy_n;
        end
    endgenerate

endmodule
