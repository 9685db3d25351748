// Interference rejection engine

module ire_top (
    input  wire         clk_core,
    input  wire         clk_ctrl,
    input  wire         rst_core_n,
    input  wire         rst_ctrl_n,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [39:0]  scan_in,
    output wire [39:0]  scan_out,

    input  wire         dma_valid,
    output wire         dma_ready,
    input  wire         dma_sof,
    input  wire [127:0] dma_data,
    input  wire         code_valid,
    input  wire [63:0]  code_phase,

    output wire         res_valid,
    input  wire         res_ready,
    output wire [63:0]  res_data,

    input  wire         axi_awvalid,
    output wire         axi_awready,
    input  wire [7:0]   axi_awaddr,
    input  wire         axi_wvalid,
    output wire         axi_wready,
    input  wire [31:0]  axi_wdata,
    input  wire [3:0]   axi_wstrb,
    output wire         axi_bvalid,
    input  wire         axi_bready,
    output wire [1:0]   axi_bresp,
    input  wire         axi_arvalid,
    output wire         axi_arready,
    input  wire [7:0]   axi_araddr,
    output wire         axi_rvalid,
    input  wire         axi_rready,
    output wire [31:0]  axi_rdata,
    output wire [1:0]   axi_rresp,

    input  wire         bist_en,
    output wire         bist_ack,
    input  wire [2:0]   bist_sel,
    input  wire         bist_men,
    input  wire         bist_wen,
    input  wire         bist_ren,
    input  wire [7:0]   bist_addr,
    input  wire [31:0]  bist_din,
    input  wire [31:0]  bist_bm,
    output wire [31:0]  bist_dout
);

    // synchronize both resets
    wire core_rst_n;
    wire ctrl_rst_n;

    ire_reset_sync u_core_reset (
        .clk        (clk_core),
        .rst_pin_n  (rst_core_n),
        .test_mode  (test_mode),
        .rst_sync_n (core_rst_n)
    );

    ire_reset_sync u_ctrl_reset (
        .clk        (clk_ctrl),
        .rst_pin_n  (rst_ctrl_n),
        .test_mode  (test_mode),
        .rst_sync_n (ctrl_rst_n)
    );

    // Spread each reset over registered copies, one edge deep; every unit
    // copies its own again, so that all registers see a reset two edges
    // after its synchronizer and no flop drives more than 16 loads
    wire [3:0] core_spread_n;
    wire       ctrl_spread_n;

    ire_reset_copies #(
        .COPIES (4)
    ) u_core_spread (
        .clk    (clk_core),
        .rst_n  (core_rst_n),
        .copies (core_spread_n)
    );

    ire_reset_copies u_ctrl_spread (
        .clk    (clk_ctrl),
        .rst_n  (ctrl_rst_n),
        .copies (ctrl_spread_n)
    );

    // internal connections
    wire [7:0]   thresh_full;
    wire [7:0]   thresh_part;
    wire         code_flush;
    wire         counter_clear;
    wire [3:0]   event_set;

    wire         write_valid;
    wire [7:0]   write_addr;
    wire [103:0] write_data;
    wire         write_full;
    wire [31:0]  write_code;
    wire [7:0]   write_thr_full;
    wire [7:0]   write_thr_part;
    wire         write_freq;
    wire         write_sof;
    wire         write_stale;
    wire         beat_held;
    wire         synchronized;
    wire [1:0]   codes_pending;

    wire         swap;
    wire         write_bank_next;
    wire         read_done;
    wire         read_done_next;
    wire         read_valid;
    wire [7:0]   read_addr;
    wire         pixel_open;

    wire         bist_busy;
    wire         bist_busy_next;
    wire         bist_leaving;
    wire         macro_enable;
    wire [7:0]   macro_men;
    wire         macro_wen;
    wire         macro_ren;
    wire [7:0]   macro_addr;
    wire [31:0]  macro_din;
    wire [31:0]  macro_bm;
    wire [7:0]   macro_pick;
    wire [127:0] bank_dout;

    wire [3:0]   smp_valid;
    wire [3:0]   smp_sel;
    wire [11:0]  smp_sub;
    wire [39:0]  smp_tag;
    wire [47:0]  coef_cos;
    wire [47:0]  coef_sin;
    wire [31:0]  thr_full;
    wire [31:0]  thr_part;
    wire [103:0] smp_a;
    wire [103:0] smp_b;

    wire [3:0]   tile_valid;
    wire [199:0] tile_result;

    wire         result_taken;
    wire [4:0]   held_count;
    wire [31:0]  count_results;
    wire [31:0]  count_rejected_subframes;
    wire [31:0]  count_reject_pixels;
    wire [31:0]  count_partial_pixels;

    // write side
    ire_dma_in u_dma_in (
        .clk             (clk_core),
        .rst_n           (core_spread_n[3]),
        .scan_en         (scan_en),
        .dma_valid       (dma_valid),
        .dma_ready       (dma_ready),
        .dma_sof         (dma_sof),
        .dma_data        (dma_data),
        .code_valid      (code_valid),
        .code_phase      (code_phase),
        .thresh_full     (thresh_full),
        .thresh_part     (thresh_part),
        .code_flush      (code_flush),
        .read_done       (read_done),
        .read_done_next  (read_done_next),
        .bist_en         (bist_en),
        .bist_busy       (bist_busy),
        .bist_busy_next  (bist_busy_next),
        .bist_exit       (bist_leaving),
        .write_valid     (write_valid),
        .write_addr      (write_addr),
        .write_data      (write_data),
        .write_full      (write_full),
        .write_code      (write_code),
        .write_thr_full  (write_thr_full),
        .write_thr_part  (write_thr_part),
        .write_freq      (write_freq),
        .write_sof       (write_sof),
        .write_stale     (write_stale),
        .beat_held       (beat_held),
        .synchronized    (synchronized),
        .codes_pending   (codes_pending),
        .event_set       (event_set)
    );

    // read side
    ire_read_seq u_read_seq (
        .clk             (clk_core),
        .rst_n           (core_spread_n[1]),
        .write_full      (write_full),
        .bist_busy       (bist_busy),
        .bist_exit       (bist_leaving),
        .result_taken    (result_taken),
        .swap            (swap),
        .write_bank_next (write_bank_next),
        .read_done       (read_done),
        .read_done_next  (read_done_next),
        .read_valid      (read_valid),
        .read_addr       (read_addr),
        .pixel_open      (pixel_open)
    );

    ire_feeder u_feeder (
        .clk             (clk_core),
        .rst_n           (core_spread_n[1]),
        .scan_en         (scan_en),
        .swap            (swap),
        .write_code      (write_code),
        .write_thr_full  (write_thr_full),
        .write_thr_part  (write_thr_part),
        .write_freq      (write_freq),
        .write_sof       (write_sof),
        .write_stale     (write_stale),
        .read_valid      (read_valid),
        .read_addr       (read_addr),
        .read_bank       (~write_bank_next),
        .smp_valid       (smp_valid),
        .smp_sel         (smp_sel),
        .smp_sub         (smp_sub),
        .smp_tag         (smp_tag),
        .coef_cos        (coef_cos),
        .coef_sin        (coef_sin),
        .thr_full        (thr_full),
        .thr_part        (thr_part)
    );

    // SRAM pairs
    ire_bank u_bank0 (
        .clk         (clk_core),
        .rst_n       (core_spread_n[0]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .write_valid (write_valid),
        .write_bank  (write_bank_next),
        .write_addr  (write_addr),
        .write_data  (write_data[25:0]),
        .read_valid  (read_valid),
        .read_addr   (read_addr),
        .bist_enable (macro_enable),
        .bist_men_a  (macro_men[0]),
        .bist_men_b  (macro_men[1]),
        .bist_wen    (macro_wen),
        .bist_ren    (macro_ren),
        .bist_addr   (macro_addr),
        .bist_din    (macro_din),
        .bist_bm     (macro_bm),
        .bist_pick_a (macro_pick[0]),
        .bist_pick_b (macro_pick[1]),
        .smp_a       (smp_a[25:0]),
        .smp_b       (smp_b[25:0]),
        .bist_dout   (bank_dout[31:0])
    );

    ire_bank u_bank1 (
        .clk         (clk_core),
        .rst_n       (core_spread_n[0]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .write_valid (write_valid),
        .write_bank  (write_bank_next),
        .write_addr  (write_addr),
        .write_data  (write_data[51:26]),
        .read_valid  (read_valid),
        .read_addr   (read_addr),
        .bist_enable (macro_enable),
        .bist_men_a  (macro_men[2]),
        .bist_men_b  (macro_men[3]),
        .bist_wen    (macro_wen),
        .bist_ren    (macro_ren),
        .bist_addr   (macro_addr),
        .bist_din    (macro_din),
        .bist_bm     (macro_bm),
        .bist_pick_a (macro_pick[2]),
        .bist_pick_b (macro_pick[3]),
        .smp_a       (smp_a[51:26]),
        .smp_b       (smp_b[51:26]),
        .bist_dout   (bank_dout[63:32])
    );

    ire_bank u_bank2 (
        .clk         (clk_core),
        .rst_n       (core_spread_n[1]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .write_valid (write_valid),
        .write_bank  (write_bank_next),
        .write_addr  (write_addr),
        .write_data  (write_data[77:52]),
        .read_valid  (read_valid),
        .read_addr   (read_addr),
        .bist_enable (macro_enable),
        .bist_men_a  (macro_men[4]),
        .bist_men_b  (macro_men[5]),
        .bist_wen    (macro_wen),
        .bist_ren    (macro_ren),
        .bist_addr   (macro_addr),
        .bist_din    (macro_din),
        .bist_bm     (macro_bm),
        .bist_pick_a (macro_pick[4]),
        .bist_pick_b (macro_pick[5]),
        .smp_a       (smp_a[77:52]),
        .smp_b       (smp_b[77:52]),
        .bist_dout   (bank_dout[95:64])
    );

    ire_bank u_bank3 (
        .clk         (clk_core),
        .rst_n       (core_spread_n[1]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .write_valid (write_valid),
        .write_bank  (write_bank_next),
        .write_addr  (write_addr),
        .write_data  (write_data[103:78]),
        .read_valid  (read_valid),
        .read_addr   (read_addr),
        .bist_enable (macro_enable),
        .bist_men_a  (macro_men[6]),
        .bist_men_b  (macro_men[7]),
        .bist_wen    (macro_wen),
        .bist_ren    (macro_ren),
        .bist_addr   (macro_addr),
        .bist_din    (macro_din),
        .bist_bm     (macro_bm),
        .bist_pick_a (macro_pick[6]),
        .bist_pick_b (macro_pick[7]),
        .smp_a       (smp_a[103:78]),
        .smp_b       (smp_b[103:78]),
        .bist_dout   (bank_dout[127:96])
    );

    // tiles
    ire_tile u_tile0 (
        .clk_core   (clk_core),
        .rst_core_n (core_spread_n[0]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[7:0]),
        .scan_out   (scan_out[7:0]),
        .smp_a      (smp_a[25:0]),
        .smp_b      (smp_b[25:0]),
        .smp_valid  (smp_valid[0]),
        .smp_sel    (smp_sel[0]),
        .smp_sub    (smp_sub[2:0]),
        .smp_tag    (smp_tag[9:0]),
        .coef_cos   (coef_cos[11:0]),
        .coef_sin   (coef_sin[11:0]),
        .thr_full   (thr_full[7:0]),
        .thr_part   (thr_part[7:0]),
        .res_valid  (tile_valid[0]),
        .res_phase  (tile_result[15:0]),
        .res_amp    (tile_result[29:16]),
        .res_mask   (tile_result[37:30]),
        .res_flags  (tile_result[39:38]),
        .res_tag    (tile_result[49:40])
    );

    ire_tile u_tile1 (
        .clk_core   (clk_core),
        .rst_core_n (core_spread_n[0]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[15:8]),
        .scan_out   (scan_out[15:8]),
        .smp_a      (smp_a[51:26]),
        .smp_b      (smp_b[51:26]),
        .smp_valid  (smp_valid[1]),
        .smp_sel    (smp_sel[1]),
        .smp_sub    (smp_sub[5:3]),
        .smp_tag    (smp_tag[19:10]),
        .coef_cos   (coef_cos[23:12]),
        .coef_sin   (coef_sin[23:12]),
        .thr_full   (thr_full[15:8]),
        .thr_part   (thr_part[15:8]),
        .res_valid  (tile_valid[1]),
        .res_phase  (tile_result[65:50]),
        .res_amp    (tile_result[79:66]),
        .res_mask   (tile_result[87:80]),
        .res_flags  (tile_result[89:88]),
        .res_tag    (tile_result[99:90])
    );

    ire_tile u_tile2 (
        .clk_core   (clk_core),
        .rst_core_n (core_spread_n[0]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[23:16]),
        .scan_out   (scan_out[23:16]),
        .smp_a      (smp_a[77:52]),
        .smp_b      (smp_b[77:52]),
        .smp_valid  (smp_valid[2]),
        .smp_sel    (smp_sel[2]),
        .smp_sub    (smp_sub[8:6]),
        .smp_tag    (smp_tag[29:20]),
        .coef_cos   (coef_cos[35:24]),
        .coef_sin   (coef_sin[35:24]),
        .thr_full   (thr_full[23:16]),
        .thr_part   (thr_part[23:16]),
        .res_valid  (tile_valid[2]),
        .res_phase  (tile_result[115:100]),
        .res_amp    (tile_result[129:116]),
        .res_mask   (tile_result[137:130]),
        .res_flags  (tile_result[139:138]),
        .res_tag    (tile_result[149:140])
    );

    ire_tile u_tile3 (
        .clk_core   (clk_core),
        .rst_core_n (core_spread_n[0]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[31:24]),
        .scan_out   (scan_out[31:24]),
        .smp_a      (smp_a[103:78]),
        .smp_b      (smp_b[103:78]),
        .smp_valid  (smp_valid[3]),
        .smp_sel    (smp_sel[3]),
        .smp_sub    (smp_sub[11:9]),
        .smp_tag    (smp_tag[39:30]),
        .coef_cos   (coef_cos[47:36]),
        .coef_sin   (coef_sin[47:36]),
        .thr_full   (thr_full[31:24]),
        .thr_part   (thr_part[31:24]),
        .res_valid  (tile_valid[3]),
        .res_phase  (tile_result[165:150]),
        .res_amp    (tile_result[179:166]),
        .res_mask   (tile_result[187:180]),
        .res_flags  (tile_result[189:188]),
        .res_tag    (tile_result[199:190])
    );

    // The top's own chains are stitched after synthesis.
    assign scan_out[39:32] = 8'd0;

    // results and counters
    ire_collector u_collector (
        .clk                      (clk_core),
        .rst_n                    (core_spread_n[2]),
        .scan_en                  (scan_en),
        .tile_valid               (tile_valid),
        .tile_result              (tile_result),
        .res_valid                (res_valid),
        .res_ready                (res_ready),
        .res_data                 (res_data),
        .counter_clear            (counter_clear),
        .result_taken             (result_taken),
        .held_count               (held_count),
        .count_results            (count_results),
        .count_rejected_subframes (count_rejected_subframes),
        .count_reject_pixels      (count_reject_pixels),
        .count_partial_pixels     (count_partial_pixels)
    );

    // control registers
    ire_regs u_regs (
        .clk_ctrl                 (clk_ctrl),
        .rst_ctrl_n               (ctrl_spread_n),
        .clk_core                 (clk_core),
        .rst_core_n               (core_spread_n[2]),
        .core_reset_early_n       (core_rst_n),
        .scan_en                  (scan_en),
        .axi_awvalid              (axi_awvalid),
        .axi_awready              (axi_awready),
        .axi_awaddr               (axi_awaddr),
        .axi_wvalid               (axi_wvalid),
        .axi_wready               (axi_wready),
        .axi_wdata                (axi_wdata),
        .axi_wstrb                (axi_wstrb),
        .axi_bvalid               (axi_bvalid),
        .axi_bready               (axi_bready),
        .axi_bresp                (axi_bresp),
        .axi_arvalid              (axi_arvalid),
        .axi_arready              (axi_arready),
        .axi_araddr               (axi_araddr),
        .axi_rvalid               (axi_rvalid),
        .axi_rready               (axi_rready),
        .axi_rdata                (axi_rdata),
        .axi_rresp                (axi_rresp),
        .thresh_full              (thresh_full),
        .thresh_part              (thresh_part),
        .event_set                (event_set),
        .bist_ack                 (bist_ack),
        .synchronized             (synchronized),
        .codes_pending            (codes_pending),
        .held_count               (held_count),
        .count_results            (count_results),
        .count_rejected_subframes (count_rejected_subframes),
        .count_reject_pixels      (count_reject_pixels),
        .count_partial_pixels     (count_partial_pixels),
        .counter_clear            (counter_clear),
        .code_flush               (code_flush)
    );

    // SRAM BIST
    ire_bist u_bist (
        .clk          (clk_core),
        .rst_n        (core_spread_n[1]),
        .scan_en      (scan_en),
        .bist_en      (bist_en),
        .bist_ack     (bist_ack),
        .bist_sel     (bist_sel),
        .bist_men     (bist_men),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_addr    (bist_addr),
        .bist_din     (bist_din),
        .bist_bm      (bist_bm),
        .bist_dout    (bist_dout),
        .beat_held    (beat_held),
        .pixel_open   (pixel_open),
        .bank_dout    (bank_dout),
        .busy         (bist_busy),
        .busy_next    (bist_busy_next),
        .leaving      (bist_leaving),
        .macro_enable (macro_enable),
        .macro_men    (macro_men),
        .macro_wen    (macro_wen),
        .macro_ren    (macro_ren),
        .macro_addr   (macro_addr),
        .macro_din    (macro_din),
        .macro_bm     (macro_bm),
        .macro_pick   (macro_pick)
    );

endmodule
