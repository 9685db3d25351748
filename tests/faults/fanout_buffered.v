// Register with 22 loads behind two buffers

module fanout_buffered (clk, rst_n, d, enable, y);
    input clk;
    input rst_n;
    input d;
    input enable;
    output [21:0] y;

    wire q;
    wire branch_0;
    wire branch_1;

    sg13g2_dfrbpq_1 register (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(q));
    sg13g2_buf_1 buffer_0 (.A(q), .X(branch_0));
    sg13g2_buf_1 buffer_1 (.A(q), .X(branch_1));

    sg13g2_nand2_1 load_0 (.A(branch_0), .B(enable), .Y(y[0]));
    sg13g2_nand2_1 load_1 (.A(branch_0), .B(enable), .Y(y[1]));
    sg13g2_nand2_1 load_2 (.A(branch_0), .B(enable), .Y(y[2]));
    sg13g2_nand2_1 load_3 (.A(branch_0), .B(enable), .Y(y[3]));
    sg13g2_nand2_1 load_4 (.A(branch_0), .B(enable), .Y(y[4]));
    sg13g2_nand2_1 load_5 (.A(branch_0), .B(enable), .Y(y[5]));
    sg13g2_nand2_1 load_6 (.A(branch_0), .B(enable), .Y(y[6]));
    sg13g2_nand2_1 load_7 (.A(branch_0), .B(enable), .Y(y[7]));
    sg13g2_nand2_1 load_8 (.A(branch_0), .B(enable), .Y(y[8]));
    sg13g2_nand2_1 load_9 (.A(branch_0), .B(enable), .Y(y[9]));
    sg13g2_nand2_1 load_10 (.A(branch_0), .B(enable), .Y(y[10]));
    sg13g2_nand2_1 load_11 (.A(branch_1), .B(enable), .Y(y[11]));
    sg13g2_nand2_1 load_12 (.A(branch_1), .B(enable), .Y(y[12]));
    sg13g2_nand2_1 load_13 (.A(branch_1), .B(enable), .Y(y[13]));
    sg13g2_nand2_1 load_14 (.A(branch_1), .B(enable), .Y(y[14]));
    sg13g2_nand2_1 load_15 (.A(branch_1), .B(enable), .Y(y[15]));
    sg13g2_nand2_1 load_16 (.A(branch_1), .B(enable), .Y(y[16]));
    sg13g2_nand2_1 load_17 (.A(branch_1), .B(enable), .Y(y[17]));
    sg13g2_nand2_1 load_18 (.A(branch_1), .B(enable), .Y(y[18]));
    sg13g2_nand2_1 load_19 (.A(branch_1), .B(enable), .Y(y[19]));
    sg13g2_nand2_1 load_20 (.A(branch_1), .B(enable), .Y(y[20]));
    sg13g2_nand2_1 load_21 (.A(branch_1), .B(enable), .Y(y[21]));

endmodule
