// Top testbench of the interference rejection engine

`timescale 1ns/1ps

module ire_top_tb;

    // register map
    localparam logic [7:0]  ADDRESS_ID            = 8'h00;
    localparam logic [7:0]  ADDRESS_THRESH        = 8'h04;
    localparam logic [7:0]  ADDRESS_CONTROL       = 8'h08;
    localparam logic [7:0]  ADDRESS_STATUS        = 8'h0C;
    localparam logic [7:0]  ADDRESS_EVENTS        = 8'h10;
    localparam logic [7:0]  ADDRESS_RESULTS       = 8'h14;
    localparam logic [7:0]  ADDRESS_REJECTED      = 8'h18;
    localparam logic [7:0]  ADDRESS_REJECT_PIXELS = 8'h1C;
    localparam logic [7:0]  ADDRESS_PARTIAL       = 8'h20;
    localparam logic [31:0] ID_VALUE              = 32'h4952_4501;
    localparam logic [15:0] THRESH_RESET          = 16'h6030;
    localparam logic [1:0]  OKAY                  = 2'b00;
    localparam logic [1:0]  SLVERR                = 2'b10;

    // event bits
    localparam logic [3:0] EVENT_CODE_MISSING  = 4'b0001;
    localparam logic [3:0] EVENT_CODE_OVERFLOW = 4'b0010;
    localparam logic [3:0] EVENT_SOF_RESTART   = 4'b0100;
    localparam logic [3:0] EVENT_DROPPED       = 4'b1000;

    // pool limits
    localparam int MAX_STRIPS     = 16;
    localparam int MAX_CODES      = 16;
    localparam int MAX_THRESHOLDS = 16;
    localparam int HISTORY        = 64;

    // design ports
    logic         clk_core = 1'b0;
    logic         clk_ctrl = 1'b0;
    logic         rst_core_n = 1'b1;
    logic         rst_ctrl_n = 1'b1;
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [39:0]  scan_in = '0;
    wire  [39:0]  scan_out;
    logic         dma_valid = 1'b0;
    wire          dma_ready;
    logic         dma_sof = 1'b0;
    logic [127:0] dma_data = '0;
    logic         code_valid = 1'b0;
    logic [63:0]  code_phase = '0;
    wire          res_valid;
    logic         res_ready = 1'b0;
    wire  [63:0]  res_data;
    logic         axi_awvalid = 1'b0;
    wire          axi_awready;
    logic [7:0]   axi_awaddr = '0;
    logic         axi_wvalid = 1'b0;
    wire          axi_wready;
    logic [31:0]  axi_wdata = '0;
    logic [3:0]   axi_wstrb = '0;
    wire          axi_bvalid;
    logic         axi_bready = 1'b0;
    wire  [1:0]   axi_bresp;
    logic         axi_arvalid = 1'b0;
    wire          axi_arready;
    logic [7:0]   axi_araddr = '0;
    wire          axi_rvalid;
    logic         axi_rready = 1'b0;
    wire  [31:0]  axi_rdata;
    wire  [1:0]   axi_rresp;
    logic         bist_en = 1'b0;
    wire          bist_ack;
    logic [2:0]   bist_sel = '0;
    logic         bist_men = 1'b0;
    logic         bist_wen = 1'b0;
    logic         bist_ren = 1'b0;
    logic [7:0]   bist_addr = '0;
    logic [31:0]  bist_din = '0;
    logic [31:0]  bist_bm = '0;
    wire  [31:0]  bist_dout;

    ire_top dut (.*);

    // run state
    string test_name = "workload";
    int    seed = 1;
    int    errors = 0;
    int    watchdog_cycles = 200000;
    int    error_limit = 12;
    bit    judging = 1'b0;
    bit    stopping = 1'b0;

    // report a failed check
    task automatic fail(input string text);
        if (stopping)
            return;
        errors = errors + 1;
        $display("[%0.1f ns] check failed (%s): %s", $realtime, test_name, text);
        if (errors >= error_limit)
            stop_run("run stopped");
    endtask

    // end the run at once; $finish lets the calling process run on, so later output is muted
    task automatic stop_run(input string reason);
        if (stopping)
            return;
        stopping = 1'b1;
        $display("BENCH FAIL (%0d checks failed, %s)", errors, reason);
        $finish;
    endtask

    // print progress
    task automatic note(input string text);
        if (!stopping)
            $display("[%0.1f ns] %s: %s", $realtime, test_name, text);
    endtask

    // random numbers
    int unsigned random_state = 32'h2545_f491;

    function automatic int unsigned random_word();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int random_below(input int limit);
        return int'(random_word() % limit);
    endfunction

    function automatic logic [127:0] random_beat();
        return {random_word(), random_word(), random_word(), random_word()};
    endfunction

    // clk_ctrl rises with every other clk_core edge. Inputs change on the falling edge and outputs are
    // judged 0.1 ns before each rising edge, so no check races the design.
    real    period_ns = 7.5;
    real    half_ns = 3.75;
    longint cycle = 0;
    logic   early = 1'b0;
    logic   strobe = 1'b0;

    initial begin : clock_generator
        string period_text;
        if ($value$plusargs("period_ns=%s", period_text))
            period_ns = period_text.atoreal();
        half_ns = period_ns / 2.0;
        #(half_ns);
        forever begin
            clk_core = 1'b1;
            clk_ctrl = ~clk_ctrl;
            cycle = cycle + 1;
            #0.1 early = 1'b1;
            #(half_ns - 0.1) clk_core = 1'b0;
            early = 1'b0;
            #(half_ns - 0.1) strobe = 1'b1;
            #0.1 strobe = 1'b0;
        end
    end

    // watchdog
    always @(posedge clk_core) begin
        if (cycle > watchdog_cycles) begin
            fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
            stop_run("watchdog");
        end
    end

    // reference arithmetic

    int cosine_table [16] = '{1024, 946, 724, 392, 0, -392, -724, -946, -1024, -946, -724, -392, 0, 392, 724, 946};
    int sine_table [16] = '{0, 392, 724, 946, 1024, 946, 724, 392, 0, -392, -724, -946, -1024, -946, -724, -392};
    int arctangent_table [16] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0};
    longint reciprocal_table [9] = '{79594, 70750, 63675, 57886, 53063, 48981, 45482, 42450, 39797};

    // compute one pixel: {rejected, partial, mask, amplitude, phase}
    function automatic logic [39:0] pixel_model(input logic [207:0] samples, input logic [31:0] code_word,
                                                input logic [7:0] full, input logic [7:0] part);
        longint rotated_i [8];
        longint rotated_q [8];
        longint residual [8];
        longint ordered [8];
        int weight [8];
        longint sum_i;
        longint sum_q;
        longint mean_i;
        longint mean_q;
        longint difference_i;
        longint difference_q;
        longint median;
        longint swap;
        longint refit_i;
        longint refit_q;
        longint x;
        longint y;
        longint x_next;
        longint y_next;
        longint angle;
        longint amplitude;
        int weight_sum;
        int code;
        logic [7:0] mask;
        logic partial;
        logic rejected;
        logic signed [12:0] sample_i;
        logic signed [12:0] sample_q;

        // derotate and average
        sum_i = 0;
        sum_q = 0;
        for (int s = 0; s < 8; s++) begin
            sample_i = samples[26*s +: 13];
            sample_q = samples[26*s+13 +: 13];
            code = int'(code_word[4*s +: 4]);
            rotated_i[s] = (longint'(sample_i) * cosine_table[code] + longint'(sample_q) * sine_table[code] + 512) >>> 10;
            rotated_q[s] = (longint'(sample_q) * cosine_table[code] - longint'(sample_i) * sine_table[code] + 512) >>> 10;
            sum_i = sum_i + rotated_i[s];
            sum_q = sum_q + rotated_q[s];
        end
        mean_i = (sum_i + 4) >>> 3;
        mean_q = (sum_q + 4) >>> 3;

        // residuals and lower median
        for (int s = 0; s < 8; s++) begin
            difference_i = rotated_i[s] - mean_i;
            difference_q = rotated_q[s] - mean_q;
            residual[s] = difference_i * difference_i + difference_q * difference_q;
            ordered[s] = residual[s];
        end
        for (int i = 0; i < 8; i++)
            for (int j = 0; j < 7 - i; j++)
                if (ordered[j] > ordered[j+1]) begin
                    swap = ordered[j];
                    ordered[j] = ordered[j+1];
                    ordered[j+1] = swap;
                end
        median = ordered[3];

        // weights and refit
        refit_i = 0;
        refit_q = 0;
        weight_sum = 0;
        partial = 1'b0;
        rejected = 1'b0;
        for (int s = 0; s < 8; s++) begin
            if (16 * residual[s] <= longint'(full) * median)
                weight[s] = 2;
            else if (16 * residual[s] <= longint'(part) * median)
                weight[s] = 1;
            else
                weight[s] = 0;
            mask[s] = (weight[s] != 0);
            if (weight[s] == 1)
                partial = 1'b1;
            if (weight[s] == 0)
                rejected = 1'b1;
            refit_i = refit_i + weight[s] * rotated_i[s];
            refit_q = refit_q + weight[s] * rotated_q[s];
            weight_sum = weight_sum + weight[s];
        end

        // vectoring CORDIC
        if (refit_i < 0) begin
            x = -4 * refit_i;
            y = -4 * refit_q;
            angle = 32768;
        end else begin
            x = 4 * refit_i;
            y = 4 * refit_q;
            angle = 0;
        end
        for (int i = 0; i < 16; i++) begin
            if (y >= 0) begin
                x_next = x + (y >>> i);
                y_next = y - (x >>> i);
                angle = angle + arctangent_table[i];
            end else begin
                x_next = x - (y >>> i);
                y_next = y + (x >>> i);
                angle = angle - arctangent_table[i];
            end
            x = x_next;
            y = y_next;
        end
        amplitude = (x * reciprocal_table[weight_sum - 8] + 64'sd2097152) >>> 22;
        return {rejected, partial, mask, amplitude[13:0], angle[15:0]};
    endfunction

    // vector files

    logic [127:0] strip_beats [0:MAX_STRIPS*256-1];
    logic [31:0]  code_pool [0:MAX_CODES-1];
    logic [15:0]  threshold_pool [0:MAX_THRESHOLDS-1];
    logic [23:0]  coefficient_file [0:15];
    logic [39:0]  expected_file [0:MAX_STRIPS*MAX_CODES*MAX_THRESHOLDS*128-1];
    int strip_count = 0;
    int code_count = 0;
    int threshold_count = 0;

    // gather a strip pixel's eight samples
    function automatic logic [207:0] strip_samples(input int strip, input int pixel);
        logic [207:0] samples;
        logic [127:0] beat;
        for (int s = 0; s < 8; s++) begin
            beat = strip_beats[strip*256 + s*32 + pixel/4];
            samples[26*s +: 26] = beat[32*(pixel%4) +: 26];
        end
        return samples;
    endfunction

    // read the pools and check the arithmetic against the expected words
    task automatic load_vectors();
        int file;
        int count;
        string key;
        string line;
        int value;
        int mismatches;
        logic [39:0] computed;
        file = $fopen("tests/cases/pools.txt", "r");
        if (file == 0) begin
            fail("tests/cases/pools.txt is missing");
            stop_run("vector files missing");
            return;
        end
        while ($fgets(line, file) > 0) begin
            count = $sscanf(line, "%s %d", key, value);
            if (count == 2) begin
                if (key == "D")
                    strip_count = value;
                else if (key == "C")
                    code_count = value;
                else if (key == "T")
                    threshold_count = value;
            end
        end
        $fclose(file);
        if (strip_count < 2 || strip_count > MAX_STRIPS || code_count < 2 || code_count > MAX_CODES
            || threshold_count < 2 || threshold_count > MAX_THRESHOLDS) begin
            fail($sformatf("pool sizes D %0d C %0d T %0d out of range", strip_count, code_count, threshold_count));
            stop_run("vector files unusable");
            return;
        end
        foreach (expected_file[i])
            expected_file[i] = '0;
        $readmemh("tests/cases/strip_beats.hex", strip_beats, 0, strip_count*256 - 1);
        $readmemh("tests/cases/codes.hex", code_pool, 0, code_count - 1);
        $readmemh("tests/cases/thresholds.hex", threshold_pool, 0, threshold_count - 1);
        $readmemh("tests/cases/coef.hex", coefficient_file);
        $readmemh("tests/cases/expected.hex", expected_file, 0, strip_count*code_count*threshold_count*128 - 1);

        // compare the coefficient table
        for (int c = 0; c < 16; c++)
            if ($signed(coefficient_file[c][11:0]) != cosine_table[c] || $signed(coefficient_file[c][23:12]) != sine_table[c])
                fail($sformatf("coef.hex line %0d is %06h, expected cos %0d sin %0d", c, coefficient_file[c],
                               cosine_table[c], sine_table[c]));

        // compare the arithmetic with every expected word
        mismatches = 0;
        for (int d = 0; d < strip_count; d++)
            for (int c = 0; c < code_count; c++)
                for (int t = 0; t < threshold_count; t++)
                    for (int p = 0; p < 128; p++) begin
                        computed = pixel_model(strip_samples(d, p), code_pool[c], threshold_pool[t][7:0], threshold_pool[t][15:8]);
                        if (computed != expected_file[((d*code_count + c)*threshold_count + t)*128 + p]) begin
                            mismatches = mismatches + 1;
                            if (mismatches <= 3)
                                fail($sformatf("expected.hex strip %0d code %0d thresholds %0d pixel %0d: file %010h, arithmetic %010h",
                                               d, c, t, p, expected_file[((d*code_count + c)*threshold_count + t)*128 + p], computed));
                        end
                    end
        note($sformatf("vectors: %0d strips, %0d codes, %0d threshold pairs, %0d expected words checked, %0d differ",
                       strip_count, code_count, threshold_count, strip_count*code_count*threshold_count*128, mismatches));
    endtask

    // stimulus state shared by drivers and scenarios

    typedef struct {
        int          strip;
        bit          sof;
        int          first_beat;
        int          length;
        bit          garbage;
        bit          random_data;
        int          code_beat;
        logic [63:0] code_word;
        bit          code_on_accept;
    } pass_plan_t;

    pass_plan_t  plan_queue [$];
    pass_plan_t  replacement_plan [$];
    bit          plan_to_replacement = 1'b0;
    int          plan_beat = 0;
    logic [127:0] random_pass_beats [256];
    bit          plan_code_done = 1'b0;
    bit          dma_abort_request = 1'b0;
    bit          dma_taken = 1'b0;
    int          dma_meta_strip = -1;
    int          dma_meta_beat = 0;
    int          dma_gap_percent = 0;
    int          dma_long_gap_permille = 0;
    int          dma_gap_remaining = 0;
    bit          dma_quiet = 1'b0;
    logic [63:0] code_requests [$];

    int          res_mode = 0;
    int          res_low_percent = 0;
    int          res_long_low_permille = 0;
    int          res_long_low_remaining = 0;
    bit          res_hold_low = 1'b0;

    // model state

    typedef struct {
        logic [63:0] word;
        bit          droppable;
        int          pass_number;
    } expected_entry_t;

    expected_entry_t expected_queue [$];

    // write side
    bit           write_synced = 1'b0;
    int           write_position = 0;
    bit           next_frequency = 1'b0;
    logic [127:0] pass_data [256];
    int           pass_strip = -1;
    bit           pass_meta_consistent = 1'b0;
    logic [31:0]  pass_code_word = '0;
    bit           pass_frequency = 1'b0;
    bit           pass_sof = 1'b0;
    bit           pass_stale = 1'b0;
    logic [15:0]  pass_thresholds = '0;
    int           passes_completed = 0;
    int           passes_from_pool = 0;
    logic [15:0]  previous_pass_thresholds = '0;
    int           threshold_sensitive_pixels = 0;
    bit           sram_enables_blocked = 1'b0;
    logic [127:0] held_beats [2];
    logic [127:0] last_written [256];
    bit           last_written_valid [256];

    // frame code queue
    logic [63:0]  frame_code = '0;
    bit           frame_stale = 1'b0;
    logic [63:0]  code_queue [$];

    // registers seen from the core
    logic [3:0]   events_model = '0;
    int unsigned  count_results = 0;
    int unsigned  count_rejected_subframes = 0;
    int unsigned  count_reject_pixels = 0;
    int unsigned  count_partial_pixels = 0;
    logic [15:0]  thresh_model = THRESH_RESET;

    // pending effects of control writes on the core
    longint       control_edge = -1;
    bit           control_clear = 1'b0;
    bit           control_flush = 1'b0;
    longint       events_clear_edge = -1;
    logic [3:0]   events_clear_bits = '0;

    // register history by core edge
    logic [31:0]  history_results [HISTORY];
    logic [31:0]  history_rejected [HISTORY];
    logic [31:0]  history_reject_pixels [HISTORY];
    logic [31:0]  history_partial [HISTORY];
    logic [31:0]  history_events [HISTORY];
    logic [31:0]  history_status [HISTORY];
    logic [31:0]  history_status_mask [HISTORY];
    bit           history_in_reset [HISTORY];
    bit           history_core_in_reset [HISTORY];

    // Reset mirrors: synchronizer, the top's copy and the units' copy of each domain. The pins change half a
    // period before an edge, so the first edge always samples them and every count below is exact.
    bit           core_sync_first = 1'b0;
    bit           core_sync_out = 1'b0;
    bit           core_top_copy = 1'b0;
    bit           core_unit_copy = 1'b0;
    bit           core_was_live = 1'b0;
    bit           core_in_reset_view = 1'b1;
    bit           core_reset_hold = 1'b1;
    longint       core_release_edge = -1;
    longint       core_assert_edge = -1;
    bit           ctrl_sync_first = 1'b0;
    bit           ctrl_sync_out = 1'b0;
    bit           ctrl_top_copy = 1'b0;
    bit           ctrl_unit_copy = 1'b0;
    bit           ctrl_was_live = 1'b0;
    bit           ctrl_reset_hold = 1'b1;
    longint       ctrl_release_edge = -1;
    longint       ctrl_assert_edge = -1;

    // reset witnesses
    int           entries_with_dma_ready = 0;
    int           entries_with_result = 0;
    int           entries_with_response = 0;
    int           slverr_answers = 0;
    int           okay_next_to_window = 0;

    // output history
    bit           previous_res_valid = 1'b0;
    bit           previous_res_ready = 1'b0;
    logic [63:0]  previous_res_data = '0;
    bit           previous_bist_ack = 1'b0;
    bit           previous_bist_en = 1'b0;
    bit           early_dma_ready;
    bit           early_res_valid;
    logic [63:0]  early_res_data;
    bit           early_bist_ack;
    logic [31:0]  early_bist_dout;

    // BIST
    typedef enum int {BIST_IDLE, BIST_ENTERING, BIST_ACTIVE, BIST_EXITING} bist_phase_t;
    bist_phase_t  bist_phase = BIST_IDLE;
    longint       bist_entry_edge = -1;
    longint       bist_ack_rise_edge = -1;
    longint       bist_exit_edge = -1;
    longint       bist_ack_fall_edge = -1000;
    longint       bist_reentry_edge = -1;
    bit           bist_reentering = 1'b0;
    longint       last_beat_edge = -1000;
    logic [31:0]  bist_memory [8][256];
    bit           bist_known [8][256];

    typedef struct {
        longint      due_edge;
        int          select;
        int          address;
        logic [31:0] value;
        bit          known;
    } bist_read_t;

    bist_read_t   bist_reads_pending [$];
    bist_read_t   bist_reads_done [$];

    // measurements
    longint       result_edges [$];
    bit           sustained_check = 1'b0;
    int           sustained_from_pass = 0;
    bit           capacity_check = 1'b0;
    longint       accepted_pass_beats = 0;
    longint       delivered_results = 0;
    int           dma_stalls_seen = 0;
    int           droppable_delivered = 0;
    int           dropped_beats = 0;
    int           idle_cycles = 0;
    int           clears_with_increment = 0;
    bit           recording_results = 1'b0;
    logic [63:0]  recorded_results [$];

    // AXI monitor
    typedef enum int {RESPONSE_NONE, RESPONSE_DUE, RESPONSE_HELD} response_state_t;
    response_state_t write_state = RESPONSE_NONE;
    response_state_t read_state = RESPONSE_NONE;
    logic [1:0]   write_expected_response = OKAY;
    logic [7:0]   write_address = '0;
    longint       write_edge = 0;
    logic [1:0]   held_bresp = OKAY;
    longint       read_edge = 0;
    logic [7:0]   read_address = '0;
    logic [31:0]  read_value_ctrl = '0;
    logic [1:0]   read_expected_response = OKAY;
    logic [1:0]   held_rresp = OKAY;
    logic [31:0]  held_rdata = '0;
    int           aw_handshakes = 0;
    int           b_handshakes = 0;
    int           ar_handshakes = 0;
    int           r_handshakes = 0;
    longint       last_aw_edge = 0;
    longint       last_ar_edge = 0;
    longint       last_b_edge = 0;
    longint       last_r_edge = 0;
    logic [1:0]   last_bresp = OKAY;
    logic [1:0]   last_rresp = OKAY;
    logic [31:0]  last_rdata = '0;
    int           same_edge_pairs = 0;
    int           write_wait = 0;
    int           read_wait = 0;
    bit           axi_first_half_valid = 1'b0;
    logic [38:0]  axi_first_half = '0;
    int           axi_abort_generation = 0;

    // early sample of registered outputs

    always @(posedge early) begin
        early_dma_ready = dma_ready;
        early_res_valid = res_valid;
        early_res_data = res_data;
        early_bist_ack = bist_ack;
        early_bist_dout = bist_dout;
    end

    // DMA, frame code and result drivers

    // Fill a pass with half full-range noise and half steady pixels with outliers, so that the datapath
    // sees every weight count and wide carries beyond the vector pool.
    task automatic make_random_pass();
        logic signed [12:0] base_i;
        logic signed [12:0] base_q;
        logic signed [12:0] sample_i;
        logic signed [12:0] sample_q;
        bit noise;
        for (int p = 0; p < 128; p++) begin
            noise = random_below(2) == 0;
            base_i = 13'(random_word());
            base_q = 13'(random_word());
            for (int sub = 0; sub < 8; sub++) begin
                if (noise || random_below(4) == 0) begin
                    sample_i = 13'(random_word());
                    sample_q = 13'(random_word());
                end else begin
                    sample_i = base_i + 13'(random_below(33) - 16);
                    sample_q = base_q + 13'(random_below(33) - 16);
                end
                random_pass_beats[sub*32 + p/4][32*(p%4) +: 32] = {6'b0, sample_q, sample_i};
            end
        end
    endtask

    always @(negedge clk_core) begin : stream_drivers
        pass_plan_t plan;
        bit code_sent;

        // drop the stream on request
        if (dma_abort_request) begin
            plan_queue = replacement_plan;
            replacement_plan.delete();
            plan_beat = 0;
            plan_code_done = 1'b0;
            dma_valid = 1'b0;
            dma_taken = 1'b0;
            dma_gap_remaining = 0;
            dma_abort_request = 1'b0;
        end

        // retire the accepted beat
        if (dma_valid && dma_taken) begin
            dma_valid = 1'b0;
            plan_beat = plan_beat + 1;
            if (plan_beat >= plan_queue[0].length) begin
                void'(plan_queue.pop_front());
                plan_beat = 0;
                plan_code_done = 1'b0;
            end
        end
        dma_taken = 1'b0;

        // present the next beat or idle
        if (!dma_valid && !dma_quiet) begin
            if (dma_gap_remaining > 0)
                dma_gap_remaining = dma_gap_remaining - 1;
            else if (plan_queue.size() > 0) begin
                if (dma_long_gap_permille > 0 && random_below(1000) < dma_long_gap_permille)
                    dma_gap_remaining = 20 + random_below(200);
                else if (random_below(100) >= dma_gap_percent) begin
                    plan = plan_queue[0];
                    dma_valid = 1'b1;
                    dma_meta_beat = plan.first_beat + plan_beat;
                    if (plan.random_data && plan_beat == 0)
                        make_random_pass();
                    if (plan.random_data) begin
                        dma_data = random_pass_beats[plan_beat];
                        for (int t = 0; t < 4; t++)
                            dma_data[32*t+26 +: 6] = 6'(random_word());
                        dma_sof = plan.sof && (plan_beat == 0);
                        dma_meta_strip = -1;
                    end else if (plan.garbage) begin
                        dma_data = random_beat();
                        dma_sof = 1'b0;
                        dma_meta_strip = -1;
                    end else begin
                        dma_data = strip_beats[plan.strip*256 + dma_meta_beat];
                        for (int t = 0; t < 4; t++)
                            dma_data[32*t+26 +: 6] = 6'(random_word());
                        dma_sof = plan.sof && (dma_meta_beat == 0);
                        dma_meta_strip = plan.strip;
                    end
                end
            end
        end
        if (!dma_valid) begin
            dma_data = random_beat();
            dma_sof = random_word() % 2 == 0;
        end

        // send a frame code tied to a beat, else a requested one
        code_sent = 1'b0;
        if (dma_valid && plan_queue.size() > 0 && !plan_code_done && plan_queue[0].code_beat == plan_beat
            && (!plan_queue[0].code_on_accept || dma_ready)) begin
            code_valid = 1'b1;
            code_phase = plan_queue[0].code_word;
            plan_code_done = 1'b1;
            code_sent = 1'b1;
        end else if (code_requests.size() > 0) begin
            code_valid = 1'b1;
            code_phase = code_requests.pop_front();
            code_sent = 1'b1;
        end
        if (!code_sent) begin
            code_valid = 1'b0;
            code_phase = {random_word(), random_word()};
        end

        // pace the result link
        if (res_hold_low)
            res_ready = 1'b0;
        else if (res_mode == 0)
            res_ready = 1'b1;
        else if (res_long_low_remaining > 0) begin
            res_long_low_remaining = res_long_low_remaining - 1;
            res_ready = 1'b0;
        end else if (res_long_low_permille > 0 && random_below(1000) < res_long_low_permille) begin
            res_long_low_remaining = 100 + random_below(600);
            res_ready = 1'b0;
        end else
            res_ready = random_below(100) >= res_low_percent;
    end

    // core-domain model, one call per clk_core edge

    // push a code into the queue
    task automatic push_code(input logic [63:0] word);
        if (code_queue.size() >= 2)
            events_model = events_model | EVENT_CODE_OVERFLOW;
        else
            code_queue.push_back(word);
    endtask

    // latch a pass's attributes at its beat 0
    task automatic start_pass(input bit frequency, input bit sof);
        write_position = 0;
        pass_frequency = frequency;
        pass_sof = sof;
        pass_stale = frame_stale;
        pass_code_word = frame_code[32*frequency +: 32];
        pass_thresholds = thresh_model;
        pass_strip = dma_meta_strip;
        pass_meta_consistent = (dma_meta_strip >= 0);
    endtask

    // queue the results of a written pass
    task automatic complete_pass();
        expected_entry_t entry;
        logic [207:0] samples;
        logic [39:0] result;
        int code_index;
        int threshold_index;
        code_index = -1;
        threshold_index = -1;
        for (int c = 0; c < code_count; c++)
            if (code_pool[c] == pass_code_word)
                code_index = c;
        for (int t = 0; t < threshold_count; t++)
            if (threshold_pool[t] == pass_thresholds)
                threshold_index = t;
        if (sram_enables_blocked)
            pass_meta_consistent = 1'b0;
        if (pass_meta_consistent && code_index >= 0 && threshold_index >= 0)
            passes_from_pool = passes_from_pool + 1;
        for (int p = 0; p < 128; p++) begin
            if (p >= 120 && pass_thresholds != previous_pass_thresholds) begin
                for (int s = 0; s < 8; s++)
                    samples[26*s +: 26] = pass_data[s*32 + p/4][32*(p%4) +: 26];
                if (pixel_model(samples, pass_code_word, pass_thresholds[7:0], pass_thresholds[15:8])
                    != pixel_model(samples, pass_code_word, previous_pass_thresholds[7:0], previous_pass_thresholds[15:8]))
                    threshold_sensitive_pixels = threshold_sensitive_pixels + 1;
            end
            if (pass_meta_consistent && code_index >= 0 && threshold_index >= 0)
                result = expected_file[((pass_strip*code_count + code_index)*threshold_count + threshold_index)*128 + p];
            else begin
                for (int s = 0; s < 8; s++)
                    if (sram_enables_blocked)
                        samples[26*s +: 26] = held_beats[0][32*(p%4) +: 26];
                    else
                        samples[26*s +: 26] = pass_data[s*32 + p/4][32*(p%4) +: 26];
                result = pixel_model(samples, pass_code_word, pass_thresholds[7:0], pass_thresholds[15:8]);
            end
            entry.word = {14'b0, pass_stale, pass_sof && (p == 0), pass_frequency, 7'(p), result};
            entry.droppable = (bist_phase != BIST_IDLE);
            entry.pass_number = passes_completed;
            expected_queue.push_back(entry);
        end
        passes_completed = passes_completed + 1;
        previous_pass_thresholds = pass_thresholds;
        held_beats[0] = held_beats[1];
        held_beats[1] = pass_data[255];
    endtask

    // take one DMA beat
    task automatic accept_beat(input longint edge_number);
        accepted_pass_beats = accepted_pass_beats + 1;
        if (!write_synced && !dma_sof) begin
            events_model = events_model | EVENT_DROPPED;
            dropped_beats = dropped_beats + 1;
            accepted_pass_beats = accepted_pass_beats - 1;
            return;
        end
        last_beat_edge = edge_number;
        if (dma_sof) begin
            if (write_synced && write_position != 0) begin
                events_model = events_model | EVENT_SOF_RESTART;
                accepted_pass_beats = accepted_pass_beats - write_position;
            end
            write_synced = 1'b1;
            start_pass(1'b0, 1'b1);
        end else if (write_position == 0)
            start_pass(next_frequency, 1'b0);
        if (dma_meta_strip != pass_strip || dma_meta_beat != write_position)
            pass_meta_consistent = 1'b0;
        pass_data[write_position] = dma_data;
        last_written[write_position] = dma_data;
        last_written_valid[write_position] = 1'b1;
        write_position = write_position + 1;
        if (write_position == 256) begin
            complete_pass();
            write_position = 0;
            next_frequency = ~pass_frequency;
        end
    endtask

    // compare one delivered result
    task automatic take_result(input longint edge_number);
        expected_entry_t head;
        if (expected_queue.size() > 0 && expected_queue[0].droppable && expected_queue[0].word != res_data)
            while (expected_queue.size() > 0 && expected_queue[0].droppable)
                void'(expected_queue.pop_front());
        if (expected_queue.size() == 0)
            fail($sformatf("unexpected result %016h (pixel %0d, frequency %0d), none outstanding",
                           res_data, res_data[46:40], res_data[47]));
        else begin
            head = expected_queue.pop_front();
            if (head.droppable)
                droppable_delivered = droppable_delivered + 1;
            if (head.word != res_data)
                fail($sformatf("result of pass %0d pixel %0d: expected %016h, got %016h",
                               head.pass_number, head.word[46:40], head.word, res_data));
        end
        count_results = count_results + 1;
        count_rejected_subframes = count_rejected_subframes + 8 - $countones(res_data[37:30]);
        count_reject_pixels = count_reject_pixels + res_data[39];
        count_partial_pixels = count_partial_pixels + res_data[38];
        delivered_results = delivered_results + 1;
        result_edges.push_back(edge_number);
        if (recording_results)
            recorded_results.push_back(res_data);
    endtask

    // clear the core state on a core reset
    task automatic core_reset_flush();
        write_synced = 1'b0;
        write_position = 0;
        next_frequency = 1'b0;
        code_queue.delete();
        frame_code = '0;
        frame_stale = 1'b0;
        events_model = '0;
        count_results = 0;
        count_rejected_subframes = 0;
        count_reject_pixels = 0;
        count_partial_pixels = 0;
        expected_queue.delete();
        bist_phase = BIST_IDLE;
        bist_reentry_edge = -1;
        bist_reentering = 1'b0;
        bist_reads_pending.delete();
        foreach (bist_known[select, address])
            bist_known[select][address] = 1'b0;
        control_edge = -1;
        events_clear_edge = -1;
        accepted_pass_beats = 0;
        delivered_results = 0;
    endtask

    // dma_ready is owed outside reset and BIST while the write side is unsynchronized or four beats into a
    // pass, which leaves room for an input skid buffer at a pass boundary.
    function automatic bit ready_owed(input longint edge_number);
        if (core_reset_hold || bist_phase != BIST_IDLE || edge_number - 1 < bist_ack_fall_edge + 1)
            return 1'b0;
        return !write_synced || write_position >= 4;
    endfunction

    // check the core-domain outputs of the cycle before edge k
    task automatic check_core_outputs(input longint k);
        if (core_reset_hold) begin
            if (dma_ready || res_valid || bist_ack || res_data != '0 || bist_dout != '0)
                fail($sformatf("core in reset: dma_ready %0b res_valid %0b bist_ack %0b res_data %016h bist_dout %08h, expected all 0",
                               dma_ready, res_valid, bist_ack, res_data, bist_dout));
        end else begin
            if (previous_res_valid && !previous_res_ready && (!res_valid || res_data != previous_res_data))
                fail($sformatf("result not held under backpressure: res_valid %0b res_data %016h, expected 1 %016h",
                               res_valid, res_data, previous_res_data));
            if (!res_valid && res_data != previous_res_data)
                fail($sformatf("res_data moved while res_valid low: %016h, expected %016h", res_data, previous_res_data));
            if (!dma_ready && ready_owed(k))
                fail($sformatf("dma_ready low with room in the write bank (synchronized %0b, beat %0d)",
                               write_synced, write_position));
            if (res_data[63:50] != '0)
                fail($sformatf("res_data bits 63:50 not zero: %016h", res_data));
        end

        // registered outputs hold through the cycle
        if (dma_ready != early_dma_ready || res_valid != early_res_valid || res_data != early_res_data
            || bist_ack != early_bist_ack || bist_dout != early_bist_dout)
            fail("a registered core output changed between clock edges");

        // follow bist_ack
        if (bist_ack && !previous_bist_ack) begin
            if (bist_phase != BIST_ENTERING)
                fail("bist_ack rose without a BIST request");
            else if (k - 1 - bist_entry_edge < 2)
                fail($sformatf("bist_ack rose %0d cycles after bist_en was seen, before the enables could settle",
                               k - 1 - bist_entry_edge));
            else if (k - 1 - last_beat_edge < 3)
                fail($sformatf("bist_ack rose %0d cycles after the last DMA beat was taken, before its write and a quiet cycle",
                               k - 1 - last_beat_edge));
            if (bist_reentering && k - 1 - bist_entry_edge < 3)
                fail($sformatf("BIST re-entry: bist_ack rose %0d edges after bist_en was seen high during the exit, expected 3 to 10",
                               k - 1 - bist_entry_edge));
            bist_reentering = 1'b0;
            bist_phase = BIST_ACTIVE;
            bist_ack_rise_edge = k - 1;
            if (!previous_bist_en) begin
                bist_phase = BIST_EXITING;
                bist_exit_edge = k - 1;
            end
        end
        if (!bist_ack && previous_bist_ack && !core_reset_hold) begin
            if (bist_phase != BIST_EXITING)
                fail("bist_ack fell while bist_en was high");
            else if (k - 1 - bist_exit_edge < 2)
                fail($sformatf("bist_ack fell %0d cycles after bist_en fell", k - 1 - bist_exit_edge));
            bist_phase = BIST_IDLE;
            bist_ack_fall_edge = k - 1;
            if (bist_reentry_edge >= 0) begin
                bist_phase = BIST_ENTERING;
                bist_entry_edge = bist_reentry_edge;
                bist_reentering = 1'b1;
            end
            bist_reentry_edge = -1;
            write_synced = 1'b0;
            write_position = 0;
            next_frequency = 1'b0;
        end

        // Drop an entry that bist_en asked for during an exit as soon as the design shows that it will not come,
        // so that the miss is reported once.
        if (bist_reentering && !core_reset_hold && dma_ready) begin
            fail($sformatf("BIST re-entry: dma_ready high after edge %0d, between the exit and the entry that bist_en requested on edge %0d",
                           k - 1, bist_entry_edge));
            bist_phase = BIST_IDLE;
            bist_reentering = 1'b0;
        end
        if (bist_reentering && !bist_ack && k - 1 >= bist_entry_edge + 10) begin
            fail($sformatf("BIST re-entry: bist_ack still low 10 edges after bist_en was seen high on edge %0d during the exit",
                           bist_entry_edge));
            bist_phase = BIST_IDLE;
            bist_reentering = 1'b0;
        end
        if (!core_reset_hold && dma_ready && bist_phase != BIST_IDLE && (bist_phase != BIST_ENTERING || k - 1 >= bist_entry_edge))
            fail($sformatf("dma_ready high during BIST (bist_en seen %0d cycles ago, bist_ack %0b)", k - 1 - bist_entry_edge,
                           bist_ack));
        if (bist_phase == BIST_ENTERING && k - bist_entry_edge > 60)
            fail("bist_ack did not rise within 60 cycles of bist_en");
        if (bist_phase == BIST_EXITING && k - bist_exit_edge > 16)
            fail("bist_ack did not fall within 16 cycles of bist_en falling");

        // BIST read data, three edges after the command
        while (bist_reads_pending.size() > 0 && bist_reads_pending[0].due_edge == k - 1) begin
            bist_read_t read;
            read = bist_reads_pending.pop_front();
            if (read.known && bist_dout != read.value)
                fail($sformatf("bist_dout of SRAM %0d address %0d: expected %08h, got %08h",
                               read.select, read.address, read.value, bist_dout));
            read.value = bist_dout;
            bist_reads_done.push_back(read);
        end
    endtask

    // take a BIST command presented to edge k
    task automatic take_bist_command(input longint k);
        bist_read_t read;
        if (bist_phase != BIST_ACTIVE || !bist_ack || !bist_en || k - 1 <= bist_ack_rise_edge || !bist_men || test_mode)
            return;
        if (bist_wen) begin
            if (bist_bm == '1) begin
                bist_memory[bist_sel][bist_addr] = bist_din;
                bist_known[bist_sel][bist_addr] = 1'b1;
            end else
                bist_memory[bist_sel][bist_addr] = (bist_memory[bist_sel][bist_addr] & ~bist_bm) | (bist_din & bist_bm);
        end else if (bist_ren) begin
            read.due_edge = k + 3;
            read.select = bist_sel;
            read.address = bist_addr;
            read.value = bist_memory[bist_sel][bist_addr];
            read.known = bist_known[bist_sel][bist_addr];
            bist_reads_pending.push_back(read);
        end
    endtask

    // record the core registers after edge k
    task automatic record_history(input longint k);
        int slot;
        slot = int'(k % HISTORY);
        history_results[slot] = count_results;
        history_rejected[slot] = count_rejected_subframes;
        history_reject_pixels[slot] = count_reject_pixels;
        history_partial[slot] = count_partial_pixels;
        history_events[slot] = {28'b0, events_model};
        history_status[slot] = {19'b0, 5'd0, 4'b0, 2'(code_queue.size()), write_synced, bist_ack};
        history_status_mask[slot] = (idle_cycles >= 80) ? 32'h0000_1F0F : 32'h0000_000E;
    endtask

    // Advance the core reset mirror over edge k. The registers run on edge k when the units' copy was inactive
    // before it, so the entry edge is the fifth edge after the pin falls and the first edge out the fifth after
    // it rises. The first edge out is known one edge ahead. With test_mode high the pin drives the top's copy.
    task automatic core_reset_edge(input longint k);
        bit live;
        live = core_unit_copy;
        if (!live && core_was_live)
            core_assert_edge = k;
        history_in_reset[int'(k % HISTORY)] = !live;
        core_in_reset_view = !core_sync_out || !live;
        history_core_in_reset[int'(k % HISTORY)] = core_in_reset_view;
        core_reset_hold = !live;
        core_was_live = live;
        core_unit_copy = core_top_copy;
        core_top_copy = test_mode ? rst_core_n : core_sync_out;
        core_sync_out = core_sync_first;
        core_sync_first = rst_core_n;
        if (!live && core_unit_copy)
            core_release_edge = k + 1;
    endtask

    // advance the control reset mirror over clk_ctrl edge e
    task automatic ctrl_reset_edge(input longint e);
        bit live;
        live = ctrl_unit_copy;
        if (!live && ctrl_was_live)
            ctrl_assert_edge = e;
        ctrl_reset_hold = !live;
        ctrl_was_live = live;
        ctrl_unit_copy = ctrl_top_copy;
        ctrl_top_copy = test_mode ? rst_ctrl_n : ctrl_sync_out;
        ctrl_sync_out = ctrl_sync_first;
        ctrl_sync_first = rst_ctrl_n;
        if (!live && ctrl_unit_copy)
            ctrl_release_edge = e + 2;
    endtask

    task automatic core_step();
        longint k;
        bit live;
        bit entering;
        bit dma_handshake;
        bit sof_taken;
        bit code_bypassed;
        k = cycle + 1;
        live = core_unit_copy;
        entering = !live && core_was_live;

        check_core_outputs(k);

        // witness the entry edge
        if (entering && dma_ready)
            entries_with_dma_ready = entries_with_dma_ready + 1;
        if (entering && res_valid)
            entries_with_result = entries_with_result + 1;

        // Handshakes on edge k. The entry edge still takes transfers: its beat is lost and its result delivered.
        dma_handshake = dma_valid && dma_ready;
        dma_taken = dma_handshake;
        if (core_reset_hold && (dma_handshake || (res_valid && res_ready)))
            fail("a core port took a transfer while the core was in reset");
        if (live || entering) begin
            if (control_edge == k && control_clear) begin
                if (res_valid && res_ready)
                    clears_with_increment = clears_with_increment + 1;
                count_results = 0;
                count_rejected_subframes = 0;
                count_reject_pixels = 0;
                count_partial_pixels = 0;
            end
            if (events_clear_edge == k)
                events_model = events_model & ~events_clear_bits;

            // Serve the pop, flush what was left from before this edge, then push. A code that an empty queue
            // hands straight to the pop is not queued as well.
            sof_taken = dma_handshake && dma_sof;
            code_bypassed = 1'b0;
            if (sof_taken) begin
                if (code_queue.size() > 0) begin
                    frame_code = code_queue.pop_front();
                    frame_stale = 1'b0;
                end else if (code_valid) begin
                    frame_code = code_phase;
                    frame_stale = 1'b0;
                    code_bypassed = 1'b1;
                end else begin
                    frame_stale = 1'b1;
                    events_model = events_model | EVENT_CODE_MISSING;
                end
            end
            if (control_edge == k && control_flush)
                code_queue.delete();
            if (code_valid && !code_bypassed)
                push_code(code_phase);

            if (dma_handshake)
                accept_beat(k);
            if (res_valid && res_ready)
                take_result(k);

            // BIST request and commands
            if (bist_phase == BIST_IDLE && bist_en) begin
                bist_phase = BIST_ENTERING;
                bist_entry_edge = k;
                // results not yet read from the banks are lost at BIST entry, so only an in-order prefix is owed
                foreach (expected_queue[i])
                    expected_queue[i].droppable = 1'b1;
            end else if (bist_phase == BIST_ACTIVE && !bist_en) begin
                bist_phase = BIST_EXITING;
                bist_exit_edge = k;
            end else if (bist_phase == BIST_EXITING && bist_en && bist_reentry_edge < 0)
                bist_reentry_edge = k;
            take_bist_command(k);
        end

        // measurements
        if (dma_valid && !dma_ready && !core_reset_hold)
            dma_stalls_seen = dma_stalls_seen + 1;
        if (sustained_check && passes_completed >= sustained_from_pass && dma_valid && !dma_ready)
            fail("dma_ready fell in a sustained stream");
        if (capacity_check && accepted_pass_beats - 2 * delivered_results > 640)
            fail($sformatf("DMA took %0d beats beyond the results delivered: the banks cannot hold them",
                           accepted_pass_beats - 2 * delivered_results));
        if (expected_queue.size() == 0 && !res_valid)
            idle_cycles = idle_cycles + 1;
        else
            idle_cycles = 0;

        // output history
        previous_res_valid = res_valid;
        previous_res_ready = res_ready;
        previous_res_data = res_data;
        previous_bist_ack = bist_ack;
        previous_bist_en = bist_en;

        // reset
        if (!live)
            core_reset_flush();
        core_reset_edge(k);
        record_history(k);
    endtask

    // control-domain model, one call per clk_ctrl edge

    // Tell whether core_in_reset is high before clk_ctrl edge e. It takes the synchronizer's output and the
    // register file's copy on clk_core edges, so it rises two edges before the entry edge and falls on the first
    // edge out of reset.
    function automatic bit core_seen_in_reset(input longint e);
        return history_core_in_reset[int'((e - 1) % HISTORY)];
    endfunction

    function automatic string core_reset_edges();
        return $sformatf("last core reset entered on edge %0d, first edge out %0d", core_assert_edge, core_release_edge);
    endfunction

    // count the answers at the edges of the SLVERR window
    task automatic count_core_answer(input longint e, input logic [1:0] response);
        if (response == SLVERR)
            slverr_answers = slverr_answers + 1;
        else if (core_seen_in_reset(e + 2) || core_seen_in_reset(e - 2))
            okay_next_to_window = okay_next_to_window + 1;
    endtask

    function automatic bit is_core_register(input logic [7:0] address);
        return address >= ADDRESS_CONTROL && address <= ADDRESS_PARTIAL;
    endfunction

    function automatic bit is_writable_core_register(input logic [7:0] address);
        return address == ADDRESS_CONTROL || address == ADDRESS_EVENTS;
    endfunction

    function automatic bit is_mapped(input logic [7:0] address);
        return address <= ADDRESS_PARTIAL;
    endfunction

    // Predict a write's answer. THRESH takes every write, CONTROL and EVENTS take one while the core runs, and
    // every other address answers SLVERR.
    function automatic logic [1:0] write_answer(input logic [7:0] address, input bit in_reset);
        if (address == ADDRESS_THRESH)
            return OKAY;
        if (is_writable_core_register(address) && !in_reset)
            return OKAY;
        return SLVERR;
    endfunction

    // A core register read may return the value of any edge from four before to one after the handshake,
    // since the path from the core to the read mux is registered.
    task automatic check_core_read(input logic [7:0] address, input longint handshake_edge, input logic [31:0] data,
                                   input logic [1:0] response);
        bit found;
        int slot;
        logic [31:0] value;
        logic [31:0] mask;
        if (response != OKAY && response != SLVERR)
            fail($sformatf("read of %02h answered %0b", address, response));
        else if (core_seen_in_reset(handshake_edge) && response != SLVERR)
            fail($sformatf("read of core register %02h on clk_ctrl edge %0d answered OKAY, expected SLVERR (%s)",
                           address, handshake_edge, core_reset_edges()));
        else if (!core_seen_in_reset(handshake_edge) && response != OKAY)
            fail($sformatf("read of core register %02h on clk_ctrl edge %0d answered SLVERR, expected OKAY (%s)",
                           address, handshake_edge, core_reset_edges()));
        count_core_answer(handshake_edge, response);
        if (response == SLVERR) begin
            if (data != '0)
                fail($sformatf("SLVERR read of %02h on clk_ctrl edge %0d returned %08h, expected 0 (%s)", address,
                               handshake_edge, data, core_reset_edges()));
            return;
        end
        found = 1'b0;
        for (longint j = handshake_edge - 4; j <= handshake_edge + 1; j++) begin
            slot = int'(j % HISTORY);
            mask = '1;
            case (address)
                ADDRESS_CONTROL:       value = '0;
                ADDRESS_STATUS: begin
                    value = history_status[slot];
                    mask = history_status_mask[slot] | 32'hFFFF_E0F0;
                end
                ADDRESS_EVENTS:        value = history_events[slot];
                ADDRESS_RESULTS:       value = history_results[slot];
                ADDRESS_REJECTED:      value = history_rejected[slot];
                ADDRESS_REJECT_PIXELS: value = history_reject_pixels[slot];
                default:               value = history_partial[slot];
            endcase
            if ((data & mask) == (value & mask))
                found = 1'b1;
        end
        if (!found)
            fail($sformatf("read of %02h returned %08h, expected %08h (value at the read, allowing a few cycles)",
                           address, data, value));
    endtask

    // clamp a multiple to 1.0
    function automatic logic [7:0] clamp_multiple(input logic [7:0] value);
        return (value < 8'h10) ? 8'h10 : value;
    endfunction

    task automatic ctrl_step();
        longint e;
        bit live;
        bit entering;
        bit write_handshake;
        bit read_handshake;
        bit acting;
        logic [7:0] address;
        logic [38:0] outputs;
        e = cycle + 1;
        live = ctrl_unit_copy;
        entering = !live && ctrl_was_live;
        outputs = {axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata, axi_rresp};

        // outputs move only on clk_ctrl edges
        if (axi_first_half_valid && outputs != axi_first_half)
            fail("an AXI output changed between clk_ctrl edges");

        // protocol of the cycle before edge e
        if (ctrl_reset_hold) begin
            if (axi_awready || axi_wready || axi_bvalid || axi_arready || axi_rvalid)
                fail($sformatf("an AXI ready or valid is high during control reset: awready %0b wready %0b bvalid %0b arready %0b rvalid %0b",
                               axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid));
            if (axi_bresp != '0 || axi_rresp != '0 || axi_rdata != '0)
                fail($sformatf("control in reset: bresp %0b rresp %0b rdata %08h, expected all 0", axi_bresp, axi_rresp,
                               axi_rdata));
        end else begin
            if (axi_awready != axi_wready)
                fail("awready and wready differ");
            if (axi_awready && !(axi_awvalid && axi_wvalid))
                fail("awready raised without both awvalid and wvalid");
            if (axi_awready && axi_bvalid)
                fail("new write taken while bvalid is high");
            if (axi_arready && !axi_arvalid)
                fail("arready raised without arvalid");
            if (axi_arready && axi_rvalid)
                fail("new read taken while rvalid is high");
            if (write_state == RESPONSE_NONE && axi_bvalid)
                fail("bvalid with no write outstanding");
            if (write_state != RESPONSE_NONE && !axi_bvalid)
                fail("bvalid missing in the cycle after the write or before bready");
            if (write_state == RESPONSE_DUE && axi_bvalid) begin
                if (axi_bresp != write_expected_response)
                    fail($sformatf("write of %02h on clk_ctrl edge %0d answered %0b, expected %0b (%s)", write_address,
                                   write_edge, axi_bresp, write_expected_response, core_reset_edges()));
                if (is_writable_core_register(write_address))
                    count_core_answer(write_edge, axi_bresp);
            end
            if (write_state == RESPONSE_HELD && axi_bvalid && axi_bresp != held_bresp)
                fail("bresp changed before bready");
            if (read_state == RESPONSE_NONE && axi_rvalid)
                fail("rvalid with no read outstanding");
            if (read_state != RESPONSE_NONE && !axi_rvalid)
                fail("rvalid missing in the cycle after the read or before rready");
            if (read_state == RESPONSE_DUE && axi_rvalid) begin
                if (is_core_register(read_address))
                    check_core_read(read_address, read_edge, axi_rdata, axi_rresp);
                else if (axi_rresp != read_expected_response || axi_rdata != read_value_ctrl)
                    fail($sformatf("read of %02h returned %08h resp %0b, expected %08h resp %0b",
                                   read_address, axi_rdata, axi_rresp, read_value_ctrl, read_expected_response));
            end
            if (read_state == RESPONSE_HELD && axi_rvalid && (axi_rdata != held_rdata || axi_rresp != held_rresp))
                fail("rdata or rresp changed before rready");

            // liveness
            write_wait = (axi_awvalid && axi_wvalid && !axi_awready && !axi_bvalid) ? write_wait + 1 : 0;
            read_wait = (axi_arvalid && !axi_arready && !axi_rvalid) ? read_wait + 1 : 0;
            if (write_wait > 8)
                fail("write not taken within 8 clk_ctrl cycles");
            if (read_wait > 8)
                fail("read not taken within 8 clk_ctrl cycles");
        end

        // witness the entry edge
        if (entering && (axi_bvalid || axi_rvalid))
            entries_with_response = entries_with_response + 1;

        // Handshakes on edge e. A write or read taken on the entry edge has no effect and gets no response.
        write_handshake = axi_awvalid && axi_awready && axi_wvalid && axi_wready;
        read_handshake = axi_arvalid && axi_arready;
        if (ctrl_reset_hold && (write_handshake || read_handshake || (axi_bvalid && axi_bready) || (axi_rvalid && axi_rready)))
            fail("AXI transfer taken during control reset");
        if (read_handshake) begin
            last_ar_edge = e;
            ar_handshakes = ar_handshakes + 1;
        end
        if (write_handshake) begin
            last_aw_edge = e;
            aw_handshakes = aw_handshakes + 1;
        end

        if (live || entering) begin
            // responses
            if (axi_bvalid && axi_bready) begin
                b_handshakes = b_handshakes + 1;
                last_b_edge = e;
                last_bresp = axi_bresp;
                write_state = RESPONSE_NONE;
            end else if (write_state == RESPONSE_DUE)
                write_state = RESPONSE_HELD;
            held_bresp = axi_bresp;
            if (axi_rvalid && axi_rready) begin
                r_handshakes = r_handshakes + 1;
                last_r_edge = e;
                last_rresp = axi_rresp;
                last_rdata = axi_rdata;
                read_state = RESPONSE_NONE;
            end else if (read_state == RESPONSE_DUE)
                read_state = RESPONSE_HELD;
            held_rdata = axi_rdata;
            held_rresp = axi_rresp;
        end

        if (live) begin
            // read, before any write on this edge
            if (read_handshake) begin
                read_address = {axi_araddr[7:2], 2'b00};
                read_edge = e;
                read_state = RESPONSE_DUE;
                read_expected_response = is_mapped(read_address) ? OKAY : SLVERR;
                case (read_address)
                    ADDRESS_ID:     read_value_ctrl = ID_VALUE;
                    ADDRESS_THRESH: read_value_ctrl = {16'b0, thresh_model};
                    default:        read_value_ctrl = '0;
                endcase
            end

            // write
            if (write_handshake) begin
                address = {axi_awaddr[7:2], 2'b00};
                write_address = address;
                write_edge = e;
                write_state = RESPONSE_DUE;
                write_expected_response = write_answer(address, core_seen_in_reset(e));
                acting = (write_expected_response == OKAY);
                if (read_handshake && read_address == address)
                    same_edge_pairs = same_edge_pairs + 1;
                case (address)
                    ADDRESS_THRESH: begin
                        if (axi_wstrb[0])
                            thresh_model[7:0] = clamp_multiple(axi_wdata[7:0]);
                        if (axi_wstrb[1])
                            thresh_model[15:8] = clamp_multiple(axi_wdata[15:8]);
                    end
                    ADDRESS_CONTROL:
                        if (acting && axi_wstrb[0] && axi_wdata[1:0] != 2'b00) begin
                            control_edge = e + 1;
                            control_clear = axi_wdata[0];
                            control_flush = axi_wdata[1];
                        end
                    ADDRESS_EVENTS:
                        if (acting && axi_wstrb[0]) begin
                            events_clear_edge = e + 1;
                            events_clear_bits = axi_wdata[3:0];
                        end
                    default: ;
                endcase
            end
        end

        // Reset. The master drops a request still waiting at the entry edge, as its own reset would.
        if (!live) begin
            thresh_model = THRESH_RESET;
            write_state = RESPONSE_NONE;
            read_state = RESPONSE_NONE;
            write_wait = 0;
            read_wait = 0;
        end
        if (entering)
            axi_abort_generation = axi_abort_generation + 1;
        ctrl_reset_edge(e);
        axi_first_half_valid = 1'b0;
    endtask

    // Follow the reset pins before judging starts, so that the mirrors agree with the design from the first
    // judged edge.
    always @(posedge strobe) begin
        if (!judging) begin
            core_reset_edge(cycle + 1);
            if (clk_ctrl == 1'b0)
                ctrl_reset_edge(cycle + 1);
        end else if (clk_ctrl == 1'b1) begin
            axi_first_half = {axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata, axi_rresp};
            axi_first_half_valid = 1'b1;
            core_step();
        end else begin
            core_step();
            ctrl_step();
        end
    end

    // AXI master

    task automatic ctrl_drive_point();
        @(posedge clk_ctrl);
        @(negedge clk_core);
    endtask

    // write one register
    task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe_bits,
                             output logic [1:0] response, output bit lost, input int bready_delay = 0,
                             input bit drive_now = 1'b0);
        int start;
        int generation;
        lost = 1'b0;
        response = OKAY;
        if (drive_now)
            wait_drive();
        else
            ctrl_drive_point();
        generation = axi_abort_generation;
        axi_awaddr = address;
        axi_awvalid = 1'b1;
        axi_wdata = data;
        axi_wstrb = strobe_bits;
        axi_wvalid = 1'b1;
        start = aw_handshakes;
        while (aw_handshakes == start && generation == axi_abort_generation)
            ctrl_drive_point();
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_awaddr = 8'(random_word());
        axi_wdata = random_word();
        if (generation != axi_abort_generation) begin
            lost = 1'b1;
            return;
        end
        start = b_handshakes;
        repeat (bready_delay)
            ctrl_drive_point();
        axi_bready = 1'b1;
        while (b_handshakes == start && generation == axi_abort_generation && write_state != RESPONSE_NONE)
            ctrl_drive_point();
        if (b_handshakes == start && generation == axi_abort_generation)
            ctrl_drive_point();
        axi_bready = 1'b0;
        if (b_handshakes == start) begin
            lost = 1'b1;
            return;
        end
        response = last_bresp;
    endtask

    // read one register
    task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                            output bit lost, input int rready_delay = 0, input bit drive_now = 1'b0);
        int start;
        int generation;
        lost = 1'b0;
        data = '0;
        response = OKAY;
        if (drive_now)
            wait_drive();
        else
            ctrl_drive_point();
        generation = axi_abort_generation;
        axi_araddr = address;
        axi_arvalid = 1'b1;
        start = ar_handshakes;
        while (ar_handshakes == start && generation == axi_abort_generation)
            ctrl_drive_point();
        axi_arvalid = 1'b0;
        axi_araddr = 8'(random_word());
        if (generation != axi_abort_generation) begin
            lost = 1'b1;
            return;
        end
        start = r_handshakes;
        repeat (rready_delay)
            ctrl_drive_point();
        axi_rready = 1'b1;
        while (r_handshakes == start && generation == axi_abort_generation && read_state != RESPONSE_NONE)
            ctrl_drive_point();
        if (r_handshakes == start && generation == axi_abort_generation)
            ctrl_drive_point();
        axi_rready = 1'b0;
        if (r_handshakes == start) begin
            lost = 1'b1;
            return;
        end
        data = last_rdata;
        response = last_rresp;
    endtask

    // short forms for scenarios
    task automatic write_register(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe_bits = 4'hF);
        logic [1:0] response;
        bit lost;
        axi_write(address, data, strobe_bits, response, lost);
    endtask

    task automatic read_register(input logic [7:0] address, output logic [31:0] data);
        logic [1:0] response;
        bit lost;
        axi_read(address, data, response, lost);
    endtask

    // scenario helpers

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk_core);
    endtask

    task automatic wait_drive();
        @(negedge clk_core);
    endtask

    // queue one pass of a strip, or its beats from first_beat on
    task automatic queue_pass(input int strip, input bit sof, input int length = 256, input int code_beat = -1,
                              input logic [63:0] code_word = '0, input bit code_on_accept = 1'b0,
                              input bit random_data = 1'b0, input int first_beat = 0);
        pass_plan_t plan;
        plan.random_data = random_data;
        plan.strip = strip;
        plan.sof = sof;
        plan.first_beat = first_beat;
        plan.length = length;
        plan.garbage = 1'b0;
        plan.code_beat = code_beat;
        plan.code_word = code_word;
        plan.code_on_accept = code_on_accept;
        if (plan_to_replacement)
            replacement_plan.push_back(plan);
        else
            plan_queue.push_back(plan);
    endtask

    // queue beats that belong to no pass
    task automatic queue_garbage(input int length);
        pass_plan_t plan;
        plan.strip = -1;
        plan.sof = 1'b0;
        plan.first_beat = 0;
        plan.length = length;
        plan.garbage = 1'b1;
        plan.random_data = 1'b0;
        plan.code_beat = -1;
        plan.code_word = '0;
        plan.code_on_accept = 1'b0;
        plan_queue.push_back(plan);
    endtask

    // queue a frame of strips, both frequencies each
    task automatic queue_frame(input int strips, input int code_beat = -1, input logic [63:0] code_word = '0,
                               input bit code_on_accept = 1'b0);
        int strip;
        for (int i = 0; i < 2 * strips; i++)
            if (i % 2 == 0) begin
                strip = random_below(strip_count);
                queue_pass(strip, i == 0, 256, i == 0 ? code_beat : -1, code_word, code_on_accept);
            end else
                queue_pass(strip, 1'b0);
    endtask

    function automatic logic [63:0] pool_code();
        return {code_pool[random_below(code_count)], code_pool[random_below(code_count)]};
    endfunction

    // pool pair with the widest partial band
    function automatic logic [15:0] wide_thresholds();
        int best;
        best = 0;
        for (int t = 1; t < threshold_count; t++)
            if (int'(threshold_pool[t][15:8]) - int'(threshold_pool[t][7:0])
                > int'(threshold_pool[best][15:8]) - int'(threshold_pool[best][7:0]))
                best = t;
        return threshold_pool[best];
    endfunction

    function automatic logic [15:0] pool_thresholds();
        return threshold_pool[random_below(threshold_count)];
    endfunction

    task automatic send_code(input logic [63:0] word);
        code_requests.push_back(word);
    endtask

    task automatic wait_stream_sent(input int limit = 40000);
        int waited;
        waited = 0;
        while ((plan_queue.size() > 0 || dma_valid) && waited < limit) begin
            wait_cycles(1);
            waited = waited + 1;
        end
        if (waited >= limit)
            fail("DMA stream did not drain");
    endtask

    task automatic wait_results(input int limit = 20000);
        int waited;
        bit outstanding;
        waited = 0;
        outstanding = 1'b1;
        while (outstanding && waited < limit) begin
            outstanding = 1'b0;
            foreach (expected_queue[i])
                if (!expected_queue[i].droppable)
                    outstanding = 1'b1;
            if (outstanding) begin
                wait_cycles(1);
                waited = waited + 1;
            end
        end
        if (outstanding)
            fail($sformatf("%0d results never delivered (first: pass %0d pixel %0d)", expected_queue.size(),
                           expected_queue[0].pass_number, expected_queue[0].word[46:40]));
    endtask

    task automatic wait_idle();
        wait_stream_sent();
        wait_results();
        wait_cycles(100);
        if (expected_queue.size() > 0)
            expected_queue.delete();
        if (res_valid)
            fail("result still valid with nothing outstanding");
    endtask

    // hold reset pins low for some clk_core cycles from the next falling edge
    task automatic pulse_reset(input bit core, input bit ctrl, input int core_cycles, input int ctrl_cycles);
        int count;
        wait_drive();
        if (core)
            rst_core_n = 1'b0;
        if (ctrl)
            rst_ctrl_n = 1'b0;
        count = 0;
        while ((core && rst_core_n == 1'b0) || (ctrl && rst_ctrl_n == 1'b0)) begin
            wait_drive();
            count = count + 1;
            if (core && count == core_cycles)
                rst_core_n = 1'b1;
            if (ctrl && count == ctrl_cycles)
                rst_ctrl_n = 1'b1;
        end
    endtask

    task automatic wait_core_live();
        while (core_reset_hold)
            wait_cycles(1);
    endtask

    task automatic wait_ctrl_live();
        while (ctrl_reset_hold)
            wait_cycles(1);
    endtask

    // Return just after the last core edge in a reset that ends later than edge after. Inputs driven next fall
    // in the first cycle after the reset and meet the first edge out.
    task automatic wait_core_release(input longint after);
        while (core_release_edge <= after || cycle < core_release_edge - 1)
            wait_cycles(1);
        if (cycle != core_release_edge - 1)
            fail("scenario missed the first cycle after core reset");
    endtask

    // return just after the last clk_ctrl edge in a reset that ends later than edge after
    task automatic wait_ctrl_release(input longint after);
        while (ctrl_release_edge <= after || cycle < ctrl_release_edge - 2)
            wait_cycles(1);
        if (cycle != ctrl_release_edge - 2)
            fail("scenario missed the first cycle after control reset");
    endtask

    // Raise both reset pins before asserting them, so that the synchronizers see a falling edge from any
    // start state. No output is judged before both domains are in reset.
    task automatic start_up();
        wait_cycles(3);
        wait_drive();
        rst_core_n = 1'b0;
        rst_ctrl_n = 1'b0;
        while (core_was_live || ctrl_was_live || core_assert_edge < 0 || ctrl_assert_edge < 0)
            wait_cycles(1);
        judging = 1'b1;
        wait_cycles(8);
        wait_drive();
        rst_core_n = 1'b1;
        rst_ctrl_n = 1'b1;
        wait_core_live();
        wait_ctrl_live();
        wait_cycles(4);
    endtask

    task automatic expect_model(input bit condition, input string text);
        if (!condition)
            fail($sformatf("scenario did not reach its case: %s", text));
    endtask

    // sustained workload and throughput

    task automatic run_workload();
        int frames;
        int strips;
        int strip;
        int results;
        longint span;
        logic [31:0] value;
        frames = 4;
        strips = 4;
        write_register(ADDRESS_THRESH, {16'b0, wide_thresholds()});
        send_code(pool_code());
        wait_cycles(4);
        sustained_check = 1'b1;
        sustained_from_pass = 1;
        for (int f = 0; f < frames; f++)
            for (int s = 0; s < strips; s++) begin
                strip = random_below(strip_count);
                queue_pass(strip, s == 0);
                queue_pass(strip, 1'b0, 256, (f < frames - 1 && s == 1) ? 100 : -1, pool_code());
            end
        note($sformatf("%0d frames of %0d strips queued, dma_valid and res_ready held high", frames, strips));
        while (plan_queue.size() > 0) begin
            wait_cycles(1024);
            note($sformatf("%0d passes written, %0d results delivered", passes_completed, delivered_results));
        end
        wait_stream_sent();
        sustained_check = 1'b0;
        wait_results();
        results = result_edges.size();
        expect_model(results == frames * strips * 2 * 128, "every pass delivered");
        for (int i = 0; i + 4 < results; i++)
            if (result_edges[i+4] - result_edges[i] != 8) begin
                fail($sformatf("results %0d and %0d are %0d cycles apart, expected 8 (four results every eight cycles)",
                               i, i + 4, result_edges[i+4] - result_edges[i]));
                break;
            end
        span = result_edges[results-1] - result_edges[0];
        $display("FIGURE results_per_kcycle %0d", (1000 * longint'(results)) / span);
        note($sformatf("%0d results in %0d cycles, %0d passes taken from the vector pool", results, span, passes_from_pool));
        read_register(ADDRESS_RESULTS, value);
        read_register(ADDRESS_STATUS, value);
    endtask

    // backpressure on both links

    task automatic run_backpressure();
        logic [31:0] value;
        int frames;
        frames = 3;
        capacity_check = 1'b1;
        dma_gap_percent = 10 + random_below(30);
        dma_long_gap_permille = 3;
        res_mode = 1;
        res_low_percent = 20 + random_below(40);
        res_long_low_permille = 2;
        send_code(pool_code());
        for (int f = 0; f < frames; f++) begin
            queue_frame(1, 100, pool_code());
            queue_pass(0, 1'b0, 256, -1, '0, 1'b0, 1'b1);
            queue_pass(0, 1'b0, 256, -1, '0, 1'b0, 1'b1);
        end
        note($sformatf("%0d frames with %0d%% DMA gaps and %0d%% res_ready low", frames, dma_gap_percent, res_low_percent));

        // hold res_ready low until the DMA link stalls
        wait_cycles(700);
        res_hold_low = 1'b1;
        note("res_ready held low");
        wait_cycles(1500);
        expect_model(dma_stalls_seen > 0, "dma_ready fell under backpressure");
        read_register(ADDRESS_STATUS, value);
        note($sformatf("FIFO occupancy %0d with res_ready low", value[12:8]));
        if (value[12:8] < 5'd20)
            fail($sformatf("FIFO holds only %0d results with res_ready low for 1500 cycles, expected at least 20",
                           value[12:8]));
        res_hold_low = 1'b0;
        while (plan_queue.size() > 0) begin
            wait_cycles(1000);
            note($sformatf("%0d passes written, %0d results delivered, %0d stalled DMA cycles",
                           passes_completed, delivered_results, dma_stalls_seen));
        end
        wait_idle();
        capacity_check = 1'b0;
        read_register(ADDRESS_RESULTS, value);
        read_register(ADDRESS_STATUS, value);
    endtask

    // frame codes

    // Check the stale bit and the frame code of the recorded results of a one-pass frame. A miss also counts
    // the results that match each of two other codes, so that the message tells which code the frame took.
    task automatic check_frame_results(input string name, input int strip, input logic [63:0] code, input bit stale,
                                       input logic [63:0] other_codes [2], input string other_names [2]);
        logic [207:0] samples;
        logic [39:0] expected;
        int wrong_stale;
        int wrong_code;
        int other_matches [2];
        wrong_stale = 0;
        wrong_code = 0;
        other_matches = '{0, 0};
        if (recorded_results.size() != 128)
            fail($sformatf("%s: %0d results delivered, expected 128", name, recorded_results.size()));
        foreach (recorded_results[i]) begin
            samples = strip_samples(strip, int'(recorded_results[i][46:40]));
            expected = pixel_model(samples, code[31:0], thresh_model[7:0], thresh_model[15:8]);
            if (recorded_results[i][49] != stale)
                wrong_stale = wrong_stale + 1;
            if (recorded_results[i][39:0] != expected) begin
                wrong_code = wrong_code + 1;
                for (int c = 0; c < 2; c++)
                    if (recorded_results[i][39:0] == pixel_model(samples, other_codes[c][31:0], thresh_model[7:0],
                                                                 thresh_model[15:8]))
                        other_matches[c] = other_matches[c] + 1;
            end
        end
        if (wrong_stale > 0)
            fail($sformatf("%s: stale bit %0b in %0d of %0d results, expected %0b", name, !stale, wrong_stale,
                           recorded_results.size(), stale));
        if (wrong_code > 0)
            fail($sformatf("%s: %0d of %0d results not derotated with code %016h, %0d match the %s %016h, %0d the %s %016h",
                           name, wrong_code, recorded_results.size(), code, other_matches[0], other_names[0],
                           other_codes[0], other_matches[1], other_names[1], other_codes[1]));
        recorded_results.delete();
    endtask

    task automatic check_queue_depth(input string name, input int depth);
        logic [31:0] value;
        read_register(ADDRESS_STATUS, value);
        if (value[3:2] != 2'(depth))
            fail($sformatf("%s: STATUS[3:2] reads %0d, expected %0d", name, value[3:2], depth));
    endtask

    task automatic check_code_events(input string name, input logic [3:0] events);
        logic [31:0] value;
        read_register(ADDRESS_EVENTS, value);
        if (value[1:0] != events[1:0])
            fail($sformatf("%s: EVENTS code_overflow, code_missing read %0b%0b, expected %0b%0b", name, value[1], value[0],
                           events[1], events[0]));
    endtask

    // Land a CONTROL flush on the edge that takes a new code C, with some codes pending and with or without a
    // dma_sof beat on that edge, then follow the next frame. The pop takes the oldest pending code, the flush
    // drops the rest, and C stays unless an empty queue handed it straight to the pop.
    task automatic flush_with_push(input int pending, input bit sof);
        string name;
        logic [63:0] codes [3];
        logic [63:0] previous;
        logic [63:0] new_code;
        logic [63:0] stale_code;
        logic [63:0] flushed_code;
        int strip;
        int start;
        longint landing_edge;
        bit bypass;

        name = $sformatf("flush with a push, %0d pending", pending);
        if (sof)
            name = {name, ", dma_sof beat"};
        note(name);

        // Draw random codes rather than pool ones, so that no code of an earlier case, which the design may
        // still hold after a miss there, can derotate a frame as this case expects.
        for (int i = 0; i < 3; i++)
            codes[i] = {random_word(), random_word()};
        previous = frame_code;
        new_code = codes[2];
        bypass = sof && pending == 0;
        stale_code = (sof && pending > 0) ? codes[0] : previous;
        flushed_code = (pending > int'(sof)) ? codes[pending - 1] : previous;

        // pending codes
        write_register(ADDRESS_EVENTS, 32'h0000_000F);
        for (int i = 0; i < pending; i++) begin
            send_code(codes[i]);
            wait_cycles(2);
        end
        wait_cycles(4);
        expect_model(code_queue.size() == pending, $sformatf("%s: codes pending", name));

        // the flush lands on edge e + 1 after a CONTROL write that completes on clk_ctrl edge e
        recorded_results.delete();
        recording_results = 1'b1;
        strip = random_below(strip_count);
        start = aw_handshakes;
        fork
            write_register(ADDRESS_CONTROL, 32'h0000_0002);
            begin
                while (aw_handshakes == start)
                    wait_cycles(1);
                landing_edge = cycle + 1;
                send_code(new_code);
                if (sof)
                    queue_pass(strip, 1'b1);
                wait_cycles(1);
                expect_model(control_edge == landing_edge && code_valid && code_phase == new_code
                             && (!sof || (last_beat_edge == landing_edge && pass_sof && write_position == 1)),
                             $sformatf("%s: code and beat on the flush edge", name));
            end
        join
        wait_idle();
        check_queue_depth(name, bypass ? 0 : 1);
        if (sof && bypass)
            check_frame_results({name, ", frame on the flush edge"}, strip, new_code, 1'b0, '{previous, previous},
                                '{"previous code", "previous code"});
        else if (sof)
            check_frame_results({name, ", frame on the flush edge"}, strip, codes[0], 1'b0, '{new_code, codes[1]},
                                '{"new code", "second pending code"});
        check_code_events(name, 4'b0000);

        // the next frame takes C, or runs stale on C after the bypass
        strip = random_below(strip_count);
        queue_pass(strip, 1'b1);
        wait_idle();
        check_frame_results({name, ", next frame"}, strip, new_code, bypass, '{stale_code, flushed_code},
                            '{"code in force", "flushed code"});
        check_code_events({name, ", next frame"}, bypass ? EVENT_CODE_MISSING : 4'b0000);
        recording_results = 1'b0;
        expect_model(code_queue.size() == 0, $sformatf("%s: queue empty after the next frame", name));
        write_register(ADDRESS_EVENTS, 32'h0000_000F);
    endtask

    // Push a code on the edge before or after the one on which a flush lands, with the queue empty. A CONTROL
    // write presented after clk_ctrl edge p completes on p + 4 and lands on p + 5, in clk_core edges.
    task automatic flush_beside_push(input int offset);
        string name;
        longint landing_edge;
        int start;

        if (offset < 0)
            name = "push on the edge before the flush lands";
        else
            name = "push on the edge after the flush lands";
        note(name);
        expect_model(code_queue.size() == 0, $sformatf("%s: queue empty", name));
        write_register(ADDRESS_EVENTS, 32'h0000_000F);
        start = aw_handshakes;
        fork
            write_register(ADDRESS_CONTROL, 32'h0000_0002);
            begin
                while (!(axi_awvalid && axi_wvalid))
                    wait_cycles(1);
                landing_edge = cycle + 4;
                wait_cycles(int'(landing_edge + offset - 1 - cycle));
                send_code({random_word(), random_word()});
                wait_cycles(2);
            end
        join
        expect_model(control_edge == landing_edge && aw_handshakes == start + 1,
                     $sformatf("%s: flush landed on edge %0d as planned", name, landing_edge));
        wait_cycles(4);
        check_queue_depth(name, offset < 0 ? 0 : 1);
        check_code_events(name, 4'b0000);
        write_register(ADDRESS_CONTROL, 32'h0000_0002);
        wait_cycles(4);
    endtask

    task automatic run_codes();
        logic [63:0] first;
        logic [63:0] second;
        logic [63:0] third;
        logic [31:0] value;
        write_register(ADDRESS_THRESH, {16'b0, wide_thresholds()});

        // code with dma_sof in the same cycle
        note("code in the dma_sof cycle");
        first = pool_code();
        queue_frame(1, 0, first, 1'b1);
        wait_idle();
        expect_model(frame_code == first && !frame_stale, "code taken in the dma_sof cycle");

        // code in mid-frame for the next frame
        note("code in mid-frame");
        second = pool_code();
        send_code(pool_code());
        queue_pass(random_below(strip_count), 1'b1);
        queue_pass(0, 1'b0, 256, 128, second);
        queue_frame(1);
        wait_idle();
        expect_model(frame_code == second && !frame_stale, "mid-frame code used by the next frame");

        // code twice: the frames after take them in order
        note("code sent twice in a frame");
        first = pool_code();
        second = pool_code();
        send_code(pool_code());
        queue_pass(random_below(strip_count), 1'b1, 256, 40, first);
        queue_pass(1, 1'b0, 256, 60, second);
        wait_stream_sent();
        read_register(ADDRESS_STATUS, value);
        expect_model(code_queue.size() == 2, "two codes pending");
        queue_frame(1);
        queue_frame(1);
        wait_idle();
        expect_model(frame_code == second && !frame_stale, "both codes used in order");

        // no code: stale and the previous code reused
        note("no code for a frame");
        queue_frame(1);
        wait_idle();
        expect_model(frame_stale && frame_code == second, "stale frame");
        read_register(ADDRESS_EVENTS, value);
        write_register(ADDRESS_EVENTS, 32'h0000_0001, 4'b0010);
        read_register(ADDRESS_EVENTS, value);
        write_register(ADDRESS_EVENTS, 32'h0000_0001);
        read_register(ADDRESS_EVENTS, value);
        expect_model(events_model == 4'b0000, "code_missing cleared");

        // three codes ahead: the third overflows
        note("three codes ahead");
        first = pool_code();
        second = pool_code();
        third = pool_code();
        send_code(first);
        send_code(second);
        send_code(third);
        wait_cycles(8);
        read_register(ADDRESS_STATUS, value);
        read_register(ADDRESS_EVENTS, value);
        expect_model(events_model[1] && code_queue.size() == 2, "queue overflow");
        queue_frame(1);
        queue_frame(1);
        queue_frame(1);
        wait_idle();
        expect_model(frame_stale && frame_code == second, "overflowed code dropped");

        // clear one event of two
        read_register(ADDRESS_EVENTS, value);
        expect_model(events_model == (EVENT_CODE_MISSING | EVENT_CODE_OVERFLOW), "two events pending");
        write_register(ADDRESS_EVENTS, {28'b0, EVENT_CODE_OVERFLOW});
        read_register(ADDRESS_EVENTS, value);
        write_register(ADDRESS_EVENTS, 32'h0000_00F1);
        read_register(ADDRESS_EVENTS, value);

        // code in the dma_sof cycle behind a pending code
        note("code in the dma_sof cycle with one pending");
        first = pool_code();
        second = pool_code();
        send_code(first);
        wait_cycles(4);
        queue_frame(1, 0, second, 1'b1);
        wait_idle();
        expect_model(frame_code == first && code_queue.size() == 1, "pending code used, new one queued");
        queue_frame(1);
        wait_idle();
        expect_model(frame_code == second && !frame_stale, "queued code used next");

        // back to back: frame N+1's code before frame N's dma_sof
        note("back-to-back frames, both codes ahead");
        first = pool_code();
        second = pool_code();
        send_code(first);
        wait_cycles(3);
        send_code(second);
        wait_cycles(3);
        queue_frame(1);
        queue_frame(1, 200, pool_code());
        wait_idle();
        expect_model(frame_code == second, "each frame used its own code");

        // flush empties the queue
        note("queue flush");
        write_register(ADDRESS_CONTROL, 32'h0000_0002);
        send_code(pool_code());
        wait_cycles(6);
        read_register(ADDRESS_STATUS, value);
        write_register(ADDRESS_CONTROL, 32'h0000_0002);
        wait_cycles(4);
        read_register(ADDRESS_STATUS, value);
        expect_model(code_queue.size() == 0, "queue flushed");
        queue_frame(1);
        wait_idle();
        expect_model(frame_stale, "frame after flush is stale");
        read_register(ADDRESS_EVENTS, value);

        // a push next to and on the edge on which a flush lands
        flush_beside_push(-1);
        flush_beside_push(1);
        for (int pending = 0; pending < 3; pending++)
            for (int sof = 0; sof < 2; sof++)
                flush_with_push(pending, sof[0]);
    endtask

    // threshold writes under sustained traffic

    task automatic run_thresholds();
        int passes;
        int target;
        int writes;
        logic [15:0] value;
        logic [31:0] data;
        int differing;
        logic [15:0] previous;
        int quarter;
        int first_pool_pass;
        bit last_frame;
        passes = 28;
        writes = 0;
        differing = 0;
        send_code(pool_code());
        queue_pass(random_below(strip_count), 1'b1);
        for (int i = 1; i < passes; i++)
            queue_pass(random_below(strip_count), (i % 8) == 0, 256, (i % 8) == 4 ? 10 : -1, pool_code(), 1'b0, i % 2 == 1);
        note($sformatf("%0d passes, THRESH written around every pass boundary", passes));
        for (int i = 0; i < passes - 2; i++) begin
            // aim at an offset around beat 0 of the next pass, sweeping across it
            target = (i < 16) ? 248 + i : random_below(256);
            while (write_position != target % 256 && plan_queue.size() > 0)
                wait_cycles(1);
            if (i % 5 == 3)
                value = {4'(random_word()), 4'(random_word()), 4'(random_word()), 4'(random_word())} & 16'h0F0F;
            else if (i % 5 == 1)
                value = 16'(random_word());
            else
                value = pool_thresholds();
            if (i % 7 == 6)
                write_register(ADDRESS_THRESH, {16'hFFFF, value}, 4'b0001);
            else
                write_register(ADDRESS_THRESH, {16'hABCD, value});
            writes = writes + 1;
            read_register(ADDRESS_THRESH, data);
        end
        wait_idle();
        note($sformatf("%0d threshold writes, %0d passes checked bit for bit, %0d of the last eight pixels changed with a new THRESH",
                       writes, passes_completed, threshold_sensitive_pixels));
        expect_model(threshold_sensitive_pixels >= 40, "threshold writes that change the last pixels of a pass");

        // every strip under the quarter-turn code and each pool pair
        // That code derotates without rounding, so the pool's arithmetic corners reach every tile only under it.
        quarter = -1;
        for (int c = 0; c < code_count; c++) begin
            bit axes;
            axes = 1'b1;
            for (int s = 0; s < 8; s++)
                axes = axes && (code_pool[c][4*s +: 2] == 2'b00);
            if (axes && quarter < 0)
                quarter = c;
        end
        expect_model(quarter >= 0, "a quarter-turn code word in the pool");
        if (quarter >= 0) begin
            first_pool_pass = passes_from_pool;
            write_register(ADDRESS_CONTROL, 32'h0000_0002);
            send_code({code_pool[quarter], code_pool[quarter]});
            for (int t = 0; t < threshold_count; t++) begin
                write_register(ADDRESS_THRESH, {16'b0, threshold_pool[t]});
                for (int s = 0; s < strip_count; s++) begin
                    last_frame = (t == threshold_count - 1) && (s == strip_count - 1);
                    queue_pass(s, 1'b1, 256, last_frame ? -1 : 100, {code_pool[quarter], code_pool[quarter]});
                    queue_pass(s, 1'b0);
                end
                wait_stream_sent();
            end
            wait_idle();
            note($sformatf("%0d strips sent under code %0d and each of %0d threshold pairs", strip_count, quarter,
                           threshold_count));
            expect_model(passes_from_pool - first_pool_pass == 2 * strip_count * threshold_count,
                         "every quarter-turn pass checked against the vector pool");
            expect_model(frame_code == {code_pool[quarter], code_pool[quarter]} && !frame_stale && code_queue.size() == 0,
                         "each quarter-turn frame took its own code");
        end

        // write below 1.0 reads back as 1.0
        write_register(ADDRESS_THRESH, 32'h0000_0F00);
        read_register(ADDRESS_THRESH, data);
        expect_model(thresh_model == 16'h1010, "clamped thresholds");
        write_register(ADDRESS_THRESH, 32'h0000_2201, 4'b0010);
        read_register(ADDRESS_THRESH, data);
        queue_frame(1);
        wait_idle();
    endtask

    // BIST in mid-traffic

    task automatic bist_command(input int select, input bit write, input int address, input logic [31:0] data,
                                input logic [31:0] mask);
        wait_drive();
        bist_sel = 3'(select);
        bist_men = 1'b1;
        bist_wen = write;
        bist_ren = !write;
        bist_addr = 8'(address);
        bist_din = data;
        bist_bm = mask;
        wait_drive();
        bist_men = 1'b0;
        bist_wen = 1'b0;
        bist_ren = 1'b0;
        bist_din = random_word();
    endtask

    task automatic enter_bist();
        int waited;
        wait_drive();
        bist_en = 1'b1;
        waited = 0;
        while (bist_phase != BIST_ACTIVE && waited < 100) begin
            wait_cycles(1);
            waited = waited + 1;
        end
        wait_cycles(2);
        note($sformatf("bist_ack high %0d cycles after bist_en", bist_ack_rise_edge - bist_entry_edge));
    endtask

    task automatic leave_bist(input bit try_commands);
        int waited;
        wait_drive();
        bist_en = 1'b0;
        wait_drive();
        wait_drive();
        waited = 0;
        while (bist_ack && waited < 40) begin
            if (try_commands) begin
                bist_sel = 3'd3;
                bist_men = 1'b1;
                bist_wen = 1'b1;
                bist_ren = 1'b0;
                bist_addr = 8'd9;
                bist_din = 32'hDEAD_BEEF;
                bist_bm = '1;
            end
            wait_drive();
            waited = waited + 1;
        end
        bist_men = 1'b0;
        bist_wen = 1'b0;
        wait_cycles(3);
        note("BIST left");
    endtask

    // Drop bist_en so that edge X starts an exit, and raise it again only in the cycles ending on X + n for each
    // bit n set in offsets. The exit must complete with bist_ack falling on X + 2 and a new entry must follow,
    // with dma_ready low from the exit until that entry's bist_ack and an exit of its own after it.
    task automatic bist_exit_request(input logic [3:0] offsets);
        string name;
        bit ack_after [48];
        bit ready_after [48];
        int seen;
        int fall;
        int rise;
        int second_fall;
        int ready_again;
        int third_rise;

        seen = 1;
        while (!offsets[seen])
            seen = seen + 1;
        name = "BIST exit with bist_en on";
        for (int n = 1; n < 4; n++)
            if (offsets[n]) begin
                if (n > seen)
                    name = {name, " and"};
                name = $sformatf("%s X + %0d", name, n);
            end
        note(name);
        enter_bist();

        // sample the outputs after each edge from X on and drive bist_en for the edge after
        wait_drive();
        bist_en = 1'b0;
        for (int n = 0; n < 48; n++) begin
            wait_drive();
            ack_after[n] = bist_ack;
            ready_after[n] = dma_ready;
            bist_en = (n < 3) ? offsets[n + 1] : 1'b0;
        end

        // find the edges, counted from X
        fall = 0;
        while (fall < 48 && ack_after[fall])
            fall = fall + 1;
        rise = fall;
        while (rise < 48 && !ack_after[rise])
            rise = rise + 1;
        second_fall = rise;
        while (second_fall < 48 && ack_after[second_fall])
            second_fall = second_fall + 1;
        ready_again = second_fall;
        while (ready_again < 48 && !ready_after[ready_again])
            ready_again = ready_again + 1;
        third_rise = second_fall;
        while (third_rise < 48 && !ack_after[third_rise])
            third_rise = third_rise + 1;

        // judge them
        if (fall != 2)
            fail($sformatf("%s: bist_ack fell on X + %0d, expected X + 2", name, fall));
        for (int n = (seen > 2) ? seen + 1 : 0; n <= rise && n < 48; n++)
            if (ready_after[n]) begin
                fail($sformatf("%s: dma_ready high after X + %0d, before the requested entry's bist_ack", name, n));
                break;
            end
        if (rise >= 48) begin
            fail($sformatf("%s: no BIST entry followed the exit, bist_ack low from X + %0d through X + 47", name, fall));
            return;
        end
        if (rise - seen < 3 || rise - seen > 10)
            fail($sformatf("%s: bist_ack rose on X + %0d, %0d edges after bist_en was seen on X + %0d, expected 3 to 10",
                           name, rise, rise - seen, seen));
        if (second_fall - rise < 2 || second_fall - rise > 3)
            fail($sformatf("%s: bist_ack high from X + %0d to X + %0d with bist_en low, expected an exit 2 or 3 edges after the rise",
                           name, rise, second_fall));
        if (ready_again - second_fall > 3)
            fail($sformatf("%s: dma_ready still low 3 edges after bist_ack fell on X + %0d", name, second_fall));
        if (third_rise < 48)
            fail($sformatf("%s: bist_ack rose again on X + %0d with bist_en low", name, third_rise));
        note($sformatf("%s: bist_ack fell on X + %0d, rose on X + %0d, fell on X + %0d, dma_ready high after X + %0d",
                       name, fall, rise, second_fall, ready_again));
    endtask

    task automatic run_bist();
        logic [31:0] value;
        logic [31:0] pattern;
        int occupancy;
        int entry_latency;
        bit found;
        int checked;
        int addresses [4] = '{0, 37, 130, 255};

        dma_gap_percent = 5;
        res_mode = 1;
        res_low_percent = 10;
        send_code(pool_code());
        queue_frame(3, 100, pool_code());
        write_register(ADDRESS_EVENTS, 32'h0000_000F);

        // enter in mid-pass, with results waiting in the FIFO
        while (passes_completed < 2 || write_position < 77)
            wait_cycles(1);
        res_hold_low = 1'b1;
        wait_cycles(60);
        note($sformatf("BIST requested at beat %0d of pass %0d", write_position, passes_completed));
        enter_bist();
        read_register(ADDRESS_STATUS, value);
        occupancy = value[12:8];
        droppable_delivered = 0;
        res_hold_low = 1'b0;

        // the write banks hold the last beats taken
        checked = 0;
        for (int t = 0; t < 4; t++)
            foreach (addresses[a]) begin
                bist_reads_done.delete();
                bist_command(2 * t, 1'b0, addresses[a], '0, '0);
                bist_command(2 * t + 1, 1'b0, addresses[a], '0, '0);
                wait_cycles(4);
                if (last_written_valid[addresses[a]] && bist_reads_done.size() == 2) begin
                    found = 1'b0;
                    for (int r = 0; r < 2; r++)
                        if (bist_reads_done[r].value == {6'b0, last_written[addresses[a]][32*t +: 26]})
                            found = 1'b1;
                    if (!found)
                        fail($sformatf("tile %0d address %0d: SRAMs hold %08h and %08h, last beat written there had %08h",
                                       t, addresses[a], bist_reads_done[0].value, bist_reads_done[1].value,
                                       {6'b0, last_written[addresses[a]][32*t +: 26]}));
                    checked = checked + 1;
                end
            end
        note($sformatf("%0d SRAM words compared with the beats written", checked));

        // write and read back every SRAM
        for (int s = 0; s < 8; s++) begin
            bist_command(s, 1'b1, 9, 32'h1000_0000 * s + 32'h0123_4567, '1);
            bist_command(s, 1'b1, 200 + s, ~(32'h0101_0101 * s), '1);
        end
        for (int s = 0; s < 8; s++) begin
            bist_command(s, 1'b0, 9, '0, '0);
            bist_command(s, 1'b0, 200 + s, '0, '0);
        end
        bist_command(5, 1'b1, 9, 32'hFFFF_FFFF, 32'h00FF_0F0F);
        bist_command(5, 1'b0, 9, '0, '0);
        bist_command(3, 1'b0, 9, '0, '0);
        wait_cycles(6);
        pattern = bist_memory[3][9];

        // read every SRAM in consecutive cycles
        bist_reads_done.delete();
        wait_drive();
        for (int s = 0; s < 16; s++) begin
            bist_sel = 3'(s % 8);
            bist_men = 1'b1;
            bist_wen = 1'b0;
            bist_ren = 1'b1;
            bist_addr = (s < 8) ? 8'd9 : 8'(200 + s % 8);
            wait_drive();
        end
        bist_men = 1'b0;
        bist_ren = 1'b0;
        wait_cycles(6);
        expect_model(bist_reads_done.size() == 16, "sixteen back-to-back BIST reads");

        // test_mode holds every SRAM enable low
        wait_drive();
        test_mode = 1'b1;
        for (int s = 0; s < 8; s++)
            bist_command(s, 1'b1, 200 + s, 32'hA5A5_0000 + s, '1);
        wait_drive();
        test_mode = 1'b0;
        wait_cycles(2);
        for (int s = 0; s < 8; s++)
            bist_command(s, 1'b0, 200 + s, '0, '0);
        wait_cycles(4);
        note("BIST writes blocked in test_mode");
        note("BIST writes and reads checked on eight SRAMs");
        wait_cycles(200);
        if (droppable_delivered < occupancy)
            fail($sformatf("%0d results were in the FIFO at BIST entry, only %0d came out", occupancy, droppable_delivered));
        note($sformatf("%0d results of pixels read before BIST delivered", droppable_delivered));

        // leave with commands that must be ignored on the way out
        entry_latency = int'(bist_ack_rise_edge - bist_entry_edge);
        leave_bist(1'b1);
        read_register(ADDRESS_STATUS, value);

        // enter again with no traffic and commands before bist_ack, then read back the words
        note("BIST entered with no traffic");
        wait_drive();
        bist_en = 1'b1;
        bist_sel = 3'd3;
        bist_men = 1'b1;
        bist_wen = 1'b1;
        bist_addr = 8'd9;
        bist_din = 32'h5555_AAAA;
        bist_bm = '1;
        for (int i = 0; i < entry_latency - 2; i++)
            wait_drive();
        bist_men = 1'b0;
        bist_wen = 1'b0;
        while (bist_phase != BIST_ACTIVE)
            wait_cycles(1);
        wait_cycles(2);
        for (int r = 0; r < 8; r++) begin
            bist_command(r, 1'b0, 9, '0, '0);
            bist_command(r, 1'b0, 200 + r, '0, '0);
        end
        wait_cycles(4);
        expect_model(bist_memory[3][9] == pattern && bist_known[3][9], "word written before exit still known");
        write_register(ADDRESS_EVENTS, 32'h0000_000F);
        leave_bist(1'b0);

        // beats without dma_sof are dropped, then a frame is exact
        queue_garbage(12);
        wait_stream_sent();
        wait_cycles(20);
        read_register(ADDRESS_EVENTS, value);
        read_register(ADDRESS_STATUS, value);
        expect_model(events_model[3] && !write_synced, "beats dropped after BIST");
        queue_frame(1, 0, pool_code(), 1'b1);
        wait_idle();

        // With test_mode high for a whole pass, its writes and reads are blocked and every sample is the
        // held SRAM output, which is beat 255 of the pass written two passes earlier into the same bank.
        note("pass streamed with test_mode high");
        write_register(ADDRESS_CONTROL, 32'h0000_0002);
        wait_cycles(4);
        queue_frame(1, 0, 64'h0, 1'b1);
        wait_idle();
        expect_model(frame_code == '0, "zero frame code for the held samples");
        wait_drive();
        test_mode = 1'b1;
        sram_enables_blocked = 1'b1;
        queue_pass(0, 1'b0, 256, -1, '0, 1'b0, 1'b1);
        wait_idle();
        wait_drive();
        test_mode = 1'b0;
        sram_enables_blocked = 1'b0;
        queue_pass(0, 1'b0, 256, -1, '0, 1'b0, 1'b1);
        wait_idle();

        // a one-cycle request still completes
        note("one-cycle BIST request");
        wait_drive();
        bist_en = 1'b1;
        wait_drive();
        bist_en = 1'b0;
        wait_cycles(80);
        expect_model(bist_phase == BIST_IDLE && bist_ack_rise_edge > bist_entry_edge, "short request completed");

        // a short request during an exit
        bist_exit_request(4'b0010);
        bist_exit_request(4'b0100);
        bist_exit_request(4'b0110);
        bist_exit_request(4'b1000);
        send_code(pool_code());
        queue_frame(1);
        wait_idle();
    endtask

    // resets

    // random traffic of every kind
    task automatic random_traffic(input int cycles);
        logic [31:0] value;
        int stop;
        dma_gap_percent = random_below(30);
        res_mode = random_below(2);
        res_low_percent = random_below(50);
        stop = int'(cycle) + cycles;
        while (int'(cycle) < stop) begin
            case (random_below(8))
                0: send_code(pool_code());
                1: if (plan_queue.size() < 3) queue_frame(1, random_below(2) ? random_below(256) : -1, pool_code());
                2: if (plan_queue.size() < 3) queue_pass(random_below(strip_count), random_below(2), 40 + random_below(216));
                7: if (plan_queue.size() < 3) queue_pass(0, 1'b0, 256, -1, '0, 1'b0, 1'b1);
                3: write_register(ADDRESS_THRESH, {16'b0, pool_thresholds()});
                4: read_register(8'(4 * random_below(10)), value);
                5: if (plan_queue.size() < 3) queue_garbage(1 + random_below(8));
                6: wait_cycles(random_below(40));
            endcase
        end
    endtask

    // One reset in mid-traffic at an offset from a transfer between the clocks: a THRESH write (kind 0), a
    // RESULTS read (1) or a CONTROL write that clears the counters and flushes the code queue (2). The transfer
    // is presented after clk_ctrl edge base + 2 and completes on base + 6. The pins fall after edge
    // base + offset + 1, so the core enters reset on base + offset + 6 and the control domain on
    // base + offset + 10 or 11.
    task automatic reset_case(input bit core, input bit ctrl, input int kind, input int offset,
                              input int core_cycles, input int ctrl_cycles);
        longint start;
        longint base;
        logic [31:0] value;
        logic [31:0] first_value;
        logic [1:0] response;
        logic [1:0] first_response;
        bit lost;
        bit first_lost;
        logic [15:0] thresholds;
        logic [15:0] previous_thresholds;
        int response_delay;

        // keep a stream running across the reset
        dma_gap_percent = 0;
        res_mode = 0;
        if (plan_queue.size() < 2) begin
            send_code(pool_code());
            queue_frame(1, 300, pool_code());
        end
        wait_cycles(300 + random_below(100));
        thresholds = pool_thresholds();
        previous_thresholds = thresh_model;
        response_delay = ctrl ? random_below(6) : 0;

        // line up on a clk_ctrl edge
        while (clk_ctrl != 1'b1)
            wait_drive();
        start = cycle;
        base = start + 12;
        fork
            // transfer between the clocks
            begin
                repeat (6)
                    ctrl_drive_point();
                case (kind)
                    0:       axi_write(ADDRESS_THRESH, {16'b0, thresholds}, 4'hF, response, lost, response_delay);
                    1:       axi_read(ADDRESS_RESULTS, value, response, lost, response_delay);
                    default: axi_write(ADDRESS_CONTROL, 32'h0000_0003, 4'hF, response, lost, response_delay);
                endcase
            end

            // reset pins
            begin
                while (cycle < base + offset)
                    wait_drive();
                pulse_reset(core, ctrl, core_cycles, ctrl_cycles);
            end

            // Restart the stream at the core's entry edge. For odd offsets beat 0 is first presented in the
            // first cycle after the reset, for even ones it waits through the reset. A frame code and, with
            // the core reset alone, a core register access are presented in that first cycle too. Every
            // fourth offset sends no code, so that the frame runs stale on the frame code of 0 that the
            // reset leaves.
            begin
                if (core) begin
                    while (core_assert_edge <= start)
                        wait_cycles(1);
                    plan_to_replacement = 1'b1;
                    queue_frame(1);
                    plan_to_replacement = 1'b0;
                    dma_abort_request = 1'b1;
                    dma_quiet = (offset % 2 != 0);
                    wait_core_release(start);
                    dma_quiet = 1'b0;
                    if (offset % 4 != 0)
                        send_code(pool_code());
                    if (!ctrl) begin
                        if (kind == 1)
                            axi_write(ADDRESS_EVENTS, 32'h0000_000F, 4'hF, first_response, first_lost, 0, 1'b1);
                        else
                            axi_read(offset % 2 != 0 ? ADDRESS_STATUS : ADDRESS_RESULTS, first_value, first_response,
                                     first_lost, 0, 1'b1);
                    end
                end
            end

            // an access in the control domain's first cycle after reset
            begin
                if (ctrl) begin
                    wait_ctrl_release(start);
                    if (kind == 1)
                        axi_write(ADDRESS_THRESH, {16'b0, pool_thresholds()}, 4'hF, first_response, first_lost, 0, 1'b1);
                    else
                        axi_read(ADDRESS_THRESH, first_value, first_response, first_lost, 0, 1'b1);
                    if (first_lost)
                        fail("the access of the first cycle after control reset was lost");
                end
            end
        join
        wait_idle();

        // stated outcome
        read_register(ADDRESS_THRESH, value);
        read_register(ADDRESS_EVENTS, value);
        read_register(ADDRESS_STATUS, value);
        read_register(ADDRESS_RESULTS, value);
        read_register(ADDRESS_REJECTED, value);
        if (!ctrl)
            expect_model(thresh_model == previous_thresholds || thresh_model == thresholds, "core reset kept THRESH");
        if (core)
            expect_model(core_assert_edge > start && core_release_edge > core_assert_edge, "core reset took effect");
        if (ctrl)
            expect_model(ctrl_assert_edge > start && ctrl_release_edge > ctrl_assert_edge, "control reset took effect");
    endtask

    // Hold bist_en high through a core reset in BIST, then raise it in the first cycle after another reset.
    task automatic reset_in_bist(input bit ctrl);
        longint start;
        int waited;

        // BIST in mid-traffic with a known word
        wait_idle();
        dma_gap_percent = 0;
        res_mode = 0;
        send_code(pool_code());
        queue_frame(1);
        wait_cycles(200);
        enter_bist();
        bist_command(4, 1'b1, 21, 32'h0BAD_F00D, '1);
        bist_command(4, 1'b0, 21, '0, '0);
        wait_cycles(4);
        expect_model(bist_known[4][21], "BIST word written before the reset");

        // reset with bist_en high and a write command in every cycle
        note("core reset in BIST with bist_en held high");
        start = cycle;
        fork
            pulse_reset(1'b1, ctrl, 4, 8);
            begin
                wait_drive();
                while (core_release_edge <= start) begin
                    bist_sel = 3'd4;
                    bist_men = 1'b1;
                    bist_wen = 1'b1;
                    bist_ren = 1'b0;
                    bist_addr = 8'(random_below(256));
                    bist_din = random_word();
                    bist_bm = '1;
                    wait_drive();
                end
                bist_men = 1'b0;
                bist_wen = 1'b0;
            end
        join
        while (core_release_edge <= start || cycle < core_release_edge)
            wait_cycles(1);
        expect_model(bist_phase == BIST_ENTERING && bist_entry_edge == core_release_edge,
                     "bist_en held through the reset starts an entry on the first edge out");
        waited = 0;
        while (bist_phase != BIST_ACTIVE && waited < 100) begin
            wait_cycles(1);
            waited = waited + 1;
        end
        wait_cycles(2);
        bist_command(4, 1'b0, 21, '0, '0);
        bist_command(4, 1'b1, 22, 32'h1357_9BDF, '1);
        bist_command(4, 1'b0, 22, '0, '0);
        wait_cycles(4);
        expect_model(!bist_known[4][21] && bist_known[4][22], "SRAM contents dropped at the reset, BIST usable after it");
        leave_bist(1'b0);

        // raise bist_en in the first cycle after a reset
        note("bist_en raised in the first cycle after a core reset");
        start = cycle;
        fork
            pulse_reset(1'b1, ctrl, 4, 8);
            begin
                wait_core_release(start);
                wait_drive();
                bist_en = 1'b1;
                wait_cycles(1);
            end
        join
        expect_model(bist_phase == BIST_ENTERING && bist_entry_edge == core_release_edge,
                     "bist_en of the first cycle after reset taken on the first edge out");
        waited = 0;
        while (bist_phase != BIST_ACTIVE && waited < 100) begin
            wait_cycles(1);
            waited = waited + 1;
        end
        wait_cycles(2);
        leave_bist(1'b0);

        // a frame after BIST
        send_code(pool_code());
        queue_frame(1);
        wait_idle();
    endtask

    // Reset the core alone at beat 110 of a frequency 1 pass while the DMA goes on without dma_sof. The write
    // side is then unsynchronized, so none of the remaining beats may be stored as the start of a pass.
    task automatic reset_in_pass();
        int strip;
        int next_strip;
        int first_pool_pass;
        int dropped_before;
        longint start;
        logic [31:0] value;

        // stream a frame up to beat 110 of its frequency 1 pass
        wait_idle();
        dma_gap_percent = 0;
        res_mode = 0;
        write_register(ADDRESS_THRESH, {16'b0, pool_thresholds()});
        strip = random_below(strip_count);
        next_strip = (strip + 1) % strip_count;
        send_code(pool_code());
        queue_pass(strip, 1'b1);
        queue_pass(strip, 1'b0, 110);
        wait_stream_sent();
        expect_model(write_synced && pass_frequency && write_position == 110, "frequency 1 pass stopped at beat 110");
        note("core reset at beat 110 of a frequency 1 pass, DMA going on without dma_sof");

        // reset for the minimum time and offer beat 110 once the core is in reset
        start = cycle;
        dropped_before = dropped_beats;
        fork
            pulse_reset(1'b1, 1'b0, 4, 0);
            begin
                while (core_assert_edge <= start)
                    wait_cycles(1);
                queue_pass(strip, 1'b0, 146, -1, '0, 1'b0, 1'b0, 110);
                queue_pass(next_strip, 1'b0);
            end
        join
        wait_core_live();
        wait_stream_sent();

        // give misplaced beats time to come out as results
        wait_cycles(400);
        note($sformatf("%0d beats dropped after the reset, no result expected", dropped_beats - dropped_before));
        expect_model(dropped_beats - dropped_before == 146 + 256, "every beat after the reset dropped");
        read_register(ADDRESS_EVENTS, value);
        if (value[3:0] != EVENT_DROPPED)
            fail($sformatf("EVENTS after the dropped beats is %08h, expected dropped alone", value));
        read_register(ADDRESS_STATUS, value);
        if (value[1])
            fail("STATUS shows the write side synchronized before any dma_sof");

        // the next dma_sof starts a frequency 0 pass at word 0
        send_code(pool_code());
        first_pool_pass = passes_from_pool;
        queue_pass(next_strip, 1'b1);
        queue_pass(next_strip, 1'b0);
        wait_idle();
        note($sformatf("%0d passes after the reset checked against the vector pool", passes_from_pool - first_pool_pass));
        expect_model(passes_from_pool - first_pool_pass == 2, "both passes of the next frame taken from the vector pool");
        read_register(ADDRESS_EVENTS, value);
        if (value[3:0] != EVENT_DROPPED)
            fail($sformatf("EVENTS after the next frame is %08h, expected dropped alone", value));
    endtask

    task automatic run_resets(input bit core, input bit ctrl);
        int cases;
        int core_cycles;
        int ctrl_cycles;
        string kind_names [3] = '{"threshold write", "counter read", "CONTROL write"};
        cases = 0;
        note("random start state");
        random_traffic(1500 + random_below(1000));
        for (int kind = 0; kind < 3; kind++)
            for (int offset = -10; offset <= 5; offset++) begin
                core_cycles = (offset % 3 == 0) ? 4 + random_below(20) : 4;
                ctrl_cycles = (offset % 3 == 0) ? 8 + 2 * random_below(10) : 8;
                reset_case(core, ctrl, kind, offset, core_cycles, ctrl_cycles);
                cases = cases + 1;
                if (offset % 5 == 0)
                    note($sformatf("%0d reset cases done (%s, offset %0d)", cases, kind_names[kind], offset));
            end
        random_traffic(800);
        if (core && !ctrl)
            reset_in_pass();
        if (core)
            reset_in_bist(ctrl);
        wait_idle();
        note($sformatf("%0d reset cases, %0d passes checked", cases, passes_completed));
        note($sformatf("entry edges with dma_ready high %0d, with res_valid high %0d, with an AXI response waiting %0d",
                       entries_with_dma_ready, entries_with_result, entries_with_response));
        note($sformatf("core register answers: %0d SLVERR, %0d OKAY on the clk_ctrl edge next to the SLVERR window",
                       slverr_answers, okay_next_to_window));
        if (core) begin
            expect_model(entries_with_dma_ready > 0 && entries_with_result > 0, "core entry edges with both links busy");
            expect_model(slverr_answers > 0 && okay_next_to_window > 0, "core register accesses on both sides of the window edges");
        end
        if (ctrl)
            expect_model(entries_with_response > 0, "control entry edge with a response waiting");
    endtask

    // registers, counters and stream errors

    task automatic run_registers();
        logic [31:0] value;
        logic [1:0] response;
        bit lost;
        logic [15:0] thresholds;
        int base;
        logic [7:0] unmapped_addresses [6] = '{8'h24, 8'h44, 8'h84, 8'hC8, 8'hFC, 8'h54};

        // identity and unmapped addresses
        read_register(ADDRESS_ID, value);
        read_register(8'h02, value);
        foreach (unmapped_addresses[i]) begin
            axi_write(unmapped_addresses[i], 32'h0000_1111, 4'hF, response, lost);
            read_register(unmapped_addresses[i], value);
        end
        read_register(ADDRESS_THRESH, value);
        read_register(ADDRESS_CONTROL, value);

        // byte strobes and the low address bits
        write_register(ADDRESS_THRESH, 32'h1234_5678, 4'b0000);
        write_register(ADDRESS_THRESH, 32'h0000_4455, 4'b0001);
        read_register(ADDRESS_THRESH, value);
        write_register(8'h05, 32'h0000_7700, 4'b0010);
        read_register(8'h07, value);
        expect_model(thresh_model == 16'h7755, "byte strobes");

        // write channel halves arriving apart
        fork
            begin
                ctrl_drive_point();
                axi_awaddr = ADDRESS_THRESH;
                axi_awvalid = 1'b1;
                repeat (3) ctrl_drive_point();
                axi_wdata = 32'h0000_2020;
                axi_wstrb = 4'hF;
                axi_wvalid = 1'b1;
                while (!(axi_awready && axi_wready))
                    ctrl_drive_point();
                ctrl_drive_point();
                axi_awvalid = 1'b0;
                axi_wvalid = 1'b0;
                axi_bready = 1'b1;
                while (!axi_bvalid)
                    ctrl_drive_point();
                ctrl_drive_point();
                axi_bready = 1'b0;
            end
        join
        read_register(ADDRESS_THRESH, value);

        // read and write of one register on one edge, at a few relative delays
        for (int delay = 0; delay < 3; delay++)
            for (int order = 0; order < 2; order++) begin
                thresholds = pool_thresholds();
                fork
                    begin
                        if (order == 1)
                            repeat (delay) ctrl_drive_point();
                        axi_write(ADDRESS_THRESH, {16'b0, thresholds}, 4'hF, response, lost, delay);
                    end
                    begin
                        if (order == 0)
                            repeat (delay) ctrl_drive_point();
                        axi_read(ADDRESS_THRESH, value, response, lost, 2 - delay);
                    end
                join
            end
        note($sformatf("%0d read and write pairs met on one clk_ctrl edge", same_edge_pairs));
        expect_model(same_edge_pairs > 0, "read and write of THRESH on one edge");

        // beats before the first dma_sof are dropped
        queue_garbage(20);
        wait_stream_sent();
        wait_cycles(10);
        read_register(ADDRESS_EVENTS, value);
        read_register(ADDRESS_STATUS, value);
        expect_model(events_model[3] && !write_synced, "beats dropped before dma_sof");
        write_register(ADDRESS_EVENTS, 32'h0000_0008);
        read_register(ADDRESS_EVENTS, value);

        // dma_sof in mid-pass restarts the pass
        send_code(pool_code());
        queue_pass(random_below(strip_count), 1'b1, 256);
        queue_pass(random_below(strip_count), 1'b0, 150);
        queue_pass(random_below(strip_count), 1'b1, 256, 0, pool_code(), 1'b1);
        queue_pass(random_below(strip_count), 1'b0, 256);
        wait_idle();
        read_register(ADDRESS_EVENTS, value);
        expect_model(events_model[2], "sof_restart");

        // counters against the delivered results
        write_register(ADDRESS_THRESH, {16'b0, wide_thresholds()});
        write_register(ADDRESS_CONTROL, 32'h0000_0001);
        wait_cycles(4);
        read_register(ADDRESS_RESULTS, value);
        res_mode = 1;
        res_low_percent = 30;
        for (int i = 0; i < 3; i++) begin
            queue_frame(1, 100, pool_code());
            queue_pass(0, 1'b0, 256, -1, '0, 1'b0, 1'b1);
            queue_pass(0, 1'b0, 256, -1, '0, 1'b0, 1'b1);
        end
        wait_idle();
        read_register(ADDRESS_RESULTS, value);
        read_register(ADDRESS_REJECTED, value);
        read_register(ADDRESS_REJECT_PIXELS, value);
        read_register(ADDRESS_PARTIAL, value);
        note($sformatf("counters: %0d results, %0d rejected subframes, %0d rejected pixels, %0d partial pixels",
                       count_results, count_rejected_subframes, count_reject_pixels, count_partial_pixels));
        expect_model(count_rejected_subframes > 0 && count_reject_pixels > 0 && count_partial_pixels > 0,
                     "counters all moved");

        // clears in mid-traffic, swept across the result bursts
        res_mode = 0;
        for (int i = 0; i < 10; i++) begin
            base = passes_completed;
            queue_pass(random_below(strip_count), 1'b1, 256, 0, pool_code(), 1'b1);
            queue_pass(random_below(strip_count), 1'b0);
            while (passes_completed == base || result_edges.size() == 0 || result_edges[result_edges.size()-1] < cycle - 2)
                wait_cycles(1);
            wait_cycles(i % 8);
            write_register(ADDRESS_CONTROL, 32'h0000_0001, (i == 9) ? 4'b0010 : 4'b0001);
            wait_idle();
            read_register(ADDRESS_RESULTS, value);
            read_register(ADDRESS_REJECTED, value);
            read_register(ADDRESS_REJECT_PIXELS, value);
            read_register(ADDRESS_PARTIAL, value);
        end
        note($sformatf("counter clears swept across result handshakes, %0d on the edge of an increment",
                       clears_with_increment));
        expect_model(clears_with_increment > 0, "counter clear and increment on one edge");

        // read-only registers ignore writes
        write_register(ADDRESS_STATUS, 32'hFFFF_FFFF);
        write_register(ADDRESS_RESULTS, 32'hFFFF_FFFF);
        read_register(ADDRESS_RESULTS, value);
        write_register(ADDRESS_ID, 32'h0);
        read_register(ADDRESS_ID, value);
    endtask

    // error answers of every address

    logic [31:0] known_values [9];
    int          window_hits [3][8];
    int          closing_flushes_ignored = 0;
    logic [7:0]  unmapped_words [16] = '{8'h24, 8'h28, 8'h34, 8'h40, 8'h44, 8'h48, 8'h4C, 8'h50, 8'h60, 8'h84, 8'h90,
                                         8'hA0, 8'hC4, 8'hCC, 8'hE0, 8'hFC};
    logic [7:0]  read_only_registers [6] = '{ADDRESS_ID, ADDRESS_STATUS, ADDRESS_RESULTS, ADDRESS_REJECTED,
                                              ADDRESS_REJECT_PIXELS, ADDRESS_PARTIAL};

    // Keep the register table as written, apart from the monitor's rules, so that each checks the other. A row
    // holds the answers to a read with the core running and in reset, then to a write in the same order.
    function automatic logic [1:0] table_answer(input logic [7:0] address, input bit write, input bit in_reset);
        logic [7:0] row;
        case ({address[7:2], 2'b00})
            ADDRESS_ID:            row = {OKAY, OKAY, SLVERR, SLVERR};
            ADDRESS_THRESH:        row = {OKAY, OKAY, OKAY, OKAY};
            ADDRESS_CONTROL:       row = {OKAY, SLVERR, OKAY, SLVERR};
            ADDRESS_STATUS:        row = {OKAY, SLVERR, SLVERR, SLVERR};
            ADDRESS_EVENTS:        row = {OKAY, SLVERR, OKAY, SLVERR};
            ADDRESS_RESULTS, ADDRESS_REJECTED, ADDRESS_REJECT_PIXELS, ADDRESS_PARTIAL:
                                   row = {OKAY, SLVERR, SLVERR, SLVERR};
            default:               row = {SLVERR, SLVERR, SLVERR, SLVERR};
        endcase
        return row[6 - 4 * int'(write) - 2 * int'(in_reset) +: 2];
    endfunction

    function automatic string register_name(input logic [7:0] address);
        case ({address[7:2], 2'b00})
            ADDRESS_ID:            return "ID";
            ADDRESS_THRESH:        return "THRESH";
            ADDRESS_CONTROL:       return "CONTROL";
            ADDRESS_STATUS:        return "STATUS";
            ADDRESS_EVENTS:        return "EVENTS";
            ADDRESS_RESULTS:       return "RESULTS";
            ADDRESS_REJECTED:      return "REJECTED_SUBFRAMES";
            ADDRESS_REJECT_PIXELS: return "REJECT_PIXELS";
            ADDRESS_PARTIAL:       return "PARTIAL_PIXELS";
            default:               return $sformatf("unmapped %02h", address);
        endcase
    endfunction

    // value that a read of a word returns, from the values last read while the core ran
    function automatic logic [31:0] expected_read(input logic [7:0] word, input bit in_reset);
        if (word > ADDRESS_PARTIAL || (in_reset && word >= ADDRESS_CONTROL))
            return '0;
        return known_values[word[5:2]];
    endfunction

    // pool pair other than the one in THRESH
    function automatic logic [15:0] other_thresholds();
        int first;
        first = random_below(threshold_count);
        for (int t = 0; t < threshold_count; t++)
            if (threshold_pool[(first + t) % threshold_count] != known_values[1][15:0])
                return threshold_pool[(first + t) % threshold_count];
        return known_values[1][15:0] ^ 16'h2020;
    endfunction

    function automatic logic [31:0] sweep_data(input logic [7:0] word, input int pattern);
        case (pattern)
            0:       return {16'b0, other_thresholds()};
            1:       return 32'hFFFF_FFFF;
            2:       return 32'h0000_0000;
            3:       return random_word();
            4:       return {16'hABCD, other_thresholds()};
            5:       return 32'h0000_000F;
            6:       return 32'h0000_0F0F;
            default: return ~known_values[word > ADDRESS_PARTIAL ? 1 : int'(word[5:2])];
        endcase
    endfunction

    // follow a THRESH write in the known values
    task automatic track_thresh(input logic [31:0] data, input logic [3:0] strobe_bits);
        if (strobe_bits[0])
            known_values[1][7:0] = clamp_multiple(data[7:0]);
        if (strobe_bits[1])
            known_values[1][15:8] = clamp_multiple(data[15:8]);
    endtask

    // read every mapped register and check it against the known values
    task automatic check_registers_kept(input string step, input bit in_reset);
        logic [31:0] value;
        logic [31:0] expected;
        logic [1:0] response;
        logic [7:0] address;
        bit lost;
        for (int r = 0; r < 9; r++) begin
            address = 8'(4 * r);
            axi_read(address, value, response, lost);
            expected = expected_read(address, in_reset);
            if (lost || value != expected || response != table_answer(address, 1'b0, in_reset))
                fail($sformatf("%s: %s reads %08h resp %0b, expected %08h resp %0b", step, register_name(address), value,
                               response, expected, table_answer(address, 1'b0, in_reset)));
        end
    endtask

    // take the known values from the registers while the core runs
    task automatic capture_registers();
        logic [31:0] value;
        known_values[0] = ID_VALUE;
        known_values[2] = '0;
        for (int r = 1; r < 9; r++)
            if (r != 2) begin
                read_register(8'(4 * r), value);
                known_values[r] = value;
            end
    endtask

    // Write each word at its four byte offsets with every strobe pattern once, paired with other data from word
    // to word, then read it at each offset. CONTROL and EVENTS get data that acts on nothing while the core runs.
    task automatic sweep_table(input bit in_reset);
        logic [7:0] words [$];
        logic [7:0] word;
        logic [7:0] address;
        logic [31:0] data;
        logic [31:0] value;
        logic [31:0] first_value;
        logic [3:0] strobe_bits;
        logic [1:0] response;
        logic [1:0] first_write;
        logic [1:0] first_read;
        bit lost;
        logic [3:0] strobe_patterns [8] = '{4'h0, 4'hF, 4'h1, 4'h2, 4'h4, 4'h8, 4'h3, 4'hC};

        for (int r = 0; r < 9; r++)
            words.push_back(8'(4 * r));
        foreach (unmapped_words[i])
            words.push_back(unmapped_words[i]);
        foreach (words[w]) begin
            word = words[w];

            // write at every offset
            for (int p = 0; p < 8; p++) begin
                address = word + 8'(p / 2);
                strobe_bits = strobe_patterns[(p + w) % 8];
                data = sweep_data(word, p);
                if (!in_reset && is_writable_core_register(word) && strobe_bits[0])
                    data[3:0] = 4'h0;
                axi_write(address, data, strobe_bits, response, lost);
                if (word == ADDRESS_THRESH)
                    track_thresh(data, strobe_bits);
                if (lost || response != table_answer(word, 1'b1, in_reset))
                    fail($sformatf("table: write of %02h (%s) with data %08h strobes %4b answered %0b, expected %0b",
                                   address, register_name(word), data, strobe_bits, response,
                                   table_answer(word, 1'b1, in_reset)));
                if (p == 0)
                    first_write = response;
                else if (response != first_write)
                    fail($sformatf("E4: write of %02h with strobes %4b answered %0b, the first write of %02h %0b", address,
                                   strobe_bits, response, word, first_write));
            end

            // read at every offset
            for (int offset = 0; offset < 4; offset++) begin
                address = word + 8'(offset);
                axi_read(address, value, response, lost);
                if (lost || value != expected_read(word, in_reset) || response != table_answer(word, 1'b0, in_reset))
                    fail($sformatf("table: read of %02h (%s) returned %08h resp %0b, expected %08h resp %0b", address,
                                   register_name(word), value, response, expected_read(word, in_reset),
                                   table_answer(word, 1'b0, in_reset)));
                if (offset == 0) begin
                    first_read = response;
                    first_value = value;
                end else if (response != first_read || value != first_value)
                    fail($sformatf("E4: read of %02h returned %08h resp %0b, %02h returned %08h resp %0b", address, value,
                                   response, word, first_value, first_read));
            end

            check_registers_kept($sformatf("table: after writes to %s", register_name(word)), in_reset);
        end
        note($sformatf("E4: %0d words written with eight strobe and data pairs and read at all four byte offsets, answers alike",
                       words.size()));
    endtask

    // E3: write each read-only register with all strobes and with none
    task automatic write_read_only(input bit in_reset);
        logic [1:0] response;
        bit lost;
        foreach (read_only_registers[i])
            for (int k = 0; k < 2; k++) begin
                axi_write(read_only_registers[i], k == 0 ? 32'hFFFF_FFFF : ~expected_read(read_only_registers[i], 1'b0),
                          k == 0 ? 4'hF : 4'h0, response, lost);
                if (lost || response != SLVERR)
                    fail($sformatf("E3: write of %s with the core %s answered %0b, expected SLVERR",
                                   register_name(read_only_registers[i]), in_reset ? "in reset" : "running", response));
            end
        check_registers_kept(in_reset ? "E3: read-only registers written in the window"
                                      : "E3: read-only registers written outside the window", in_reset);
    endtask

    // E5: THRESH-like data to the words that alias THRESH when bits 7:6 are dropped
    task automatic write_thresh_aliases();
        logic [7:0] aliases [3] = '{8'h44, 8'h84, 8'hC4};
        logic [31:0] value;
        logic [1:0] response;
        bit lost;
        note("E5: THRESH-like data written to 0x44, 0x84 and 0xC4");
        foreach (aliases[i])
            for (int offset = 0; offset < 4; offset += 3) begin
                axi_write(aliases[i] + 8'(offset), {16'b0, other_thresholds()}, 4'hF, response, lost);
                if (lost || response != SLVERR)
                    fail($sformatf("E5: write of %02h answered %0b, expected SLVERR", aliases[i] + 8'(offset), response));
                read_register(ADDRESS_THRESH, value);
                if (value != known_values[1])
                    fail($sformatf("E5: THRESH reads %08h after a write of %02h, expected %08h kept", value,
                                   aliases[i] + 8'(offset), known_values[1]));
            end
        check_registers_kept("E5: registers after the writes to the THRESH aliases", 1'b0);
    endtask

    // the running column's writes that act on the core
    task automatic write_acting();
        logic [1:0] response;
        bit lost;
        note("table, core running: EVENTS bit cleared and a CONTROL flush, each answered OKAY");

        // clear code_missing alone, after a write whose strobes leave bits 3:0 alone
        axi_write(ADDRESS_EVENTS, 32'h0000_000F, 4'b1110, response, lost);
        if (lost || response != OKAY)
            fail($sformatf("table: EVENTS write without byte 0 answered %0b, expected OKAY", response));
        axi_write(ADDRESS_EVENTS, {28'b0, EVENT_CODE_MISSING}, 4'b0001, response, lost);
        if (lost || response != OKAY)
            fail($sformatf("table: EVENTS write clearing code_missing answered %0b, expected OKAY", response));
        known_values[4][3:0] = known_values[4][3:0] & ~EVENT_CODE_MISSING;

        // flush the pending code
        axi_write(ADDRESS_CONTROL, 32'h0000_0002, 4'b0001, response, lost);
        if (lost || response != OKAY)
            fail($sformatf("table: CONTROL flush answered %0b, expected OKAY", response));
        known_values[3][3:2] = 2'd0;
        wait_cycles(4);
        check_registers_kept("table: writes that act", 1'b0);
    endtask

    // E1: an error response held with bready low while a THRESH write waits behind it
    task automatic held_error_response();
        logic [15:0] thresholds;
        logic [31:0] value;
        logic [1:0] response;
        bit lost;
        int writes;
        int answers;
        longint answer_edge;
        note("E1: SLVERR to a write of 0xFC held six cycles with bready low, a THRESH write waiting");
        thresholds = other_thresholds();
        ctrl_drive_point();
        writes = aw_handshakes;
        answers = b_handshakes;
        axi_awaddr = 8'hFC;
        axi_wdata = {16'b0, thresholds};
        axi_wstrb = 4'hF;
        axi_awvalid = 1'b1;
        axi_wvalid = 1'b1;
        while (aw_handshakes == writes)
            ctrl_drive_point();

        // present THRESH at once and read it back while the response waits
        axi_awaddr = ADDRESS_THRESH;
        fork
            begin
                for (int i = 0; i < 6; i++) begin
                    if (!axi_bvalid || axi_bresp != SLVERR || axi_awready || aw_handshakes != writes + 1)
                        fail($sformatf("E1: cycle %0d with bready low has bvalid %0b bresp %0b awready %0b and %0d writes taken, expected 1 10 0 and 1",
                                       i, axi_bvalid, axi_bresp, axi_awready, aw_handshakes - writes));
                    ctrl_drive_point();
                end
            end
            begin
                axi_read(ADDRESS_THRESH, value, response, lost);
                if (lost || value != known_values[1])
                    fail($sformatf("E1: THRESH read while the error response waited returned %08h, expected %08h", value,
                                   known_values[1]));
            end
        join

        // let the response go, then the THRESH write completes two clk_ctrl edges later
        axi_bready = 1'b1;
        while (b_handshakes == answers)
            ctrl_drive_point();
        answer_edge = last_b_edge;
        if (last_bresp != SLVERR)
            fail($sformatf("E1: the write of 0xFC transferred resp %0b, expected SLVERR", last_bresp));
        while (aw_handshakes == writes + 1)
            ctrl_drive_point();
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        if (last_aw_edge != answer_edge + 4)
            fail($sformatf("E1: THRESH write completed on clk_ctrl edge %0d, expected %0d, the second clk_ctrl edge after the error response",
                           last_aw_edge, answer_edge + 4));
        while (b_handshakes == answers + 1)
            ctrl_drive_point();
        axi_bready = 1'b0;
        if (last_bresp != OKAY)
            fail($sformatf("E1: the THRESH write behind the error answered %0b, expected OKAY", last_bresp));
        track_thresh({16'b0, thresholds}, 4'hF);
        read_register(ADDRESS_THRESH, value);
        if (value != known_values[1])
            fail($sformatf("E1: THRESH reads %08h after the waiting write, expected %08h", value, known_values[1]));
    endtask

    // E6: an unmapped read presented while a THRESH read waits on rready
    task automatic read_behind_pending_read();
        int reads;
        int answers;
        longint answer_edge;
        note("E6: read of 0xC6 presented while a THRESH read waits five cycles with rready low");
        ctrl_drive_point();
        reads = ar_handshakes;
        answers = r_handshakes;
        axi_araddr = ADDRESS_THRESH;
        axi_arvalid = 1'b1;
        while (ar_handshakes == reads)
            ctrl_drive_point();

        // hold rready low with the next read presented
        axi_araddr = 8'hC6;
        for (int i = 0; i < 5; i++) begin
            if (!axi_rvalid || axi_rdata != known_values[1] || axi_rresp != OKAY || axi_arready || ar_handshakes != reads + 1)
                fail($sformatf("E6: cycle %0d with rready low has rvalid %0b rdata %08h rresp %0b arready %0b, expected 1 %08h 00 0",
                               i, axi_rvalid, axi_rdata, axi_rresp, axi_arready, known_values[1]));
            ctrl_drive_point();
        end

        // let the response go, then the unmapped read completes two clk_ctrl edges later
        axi_rready = 1'b1;
        while (r_handshakes == answers)
            ctrl_drive_point();
        answer_edge = last_r_edge;
        if (last_rdata != known_values[1] || last_rresp != OKAY)
            fail($sformatf("E6: the THRESH read transferred %08h resp %0b, expected %08h OKAY", last_rdata, last_rresp,
                           known_values[1]));
        while (ar_handshakes == reads + 1)
            ctrl_drive_point();
        axi_arvalid = 1'b0;
        if (last_ar_edge != answer_edge + 4)
            fail($sformatf("E6: read of 0xC6 completed on clk_ctrl edge %0d, expected %0d, the second clk_ctrl edge after the first response",
                           last_ar_edge, answer_edge + 4));
        while (r_handshakes == answers + 1)
            ctrl_drive_point();
        axi_rready = 1'b0;
        if (last_rdata != '0 || last_rresp != SLVERR)
            fail($sformatf("E6: read of 0xC6 returned %08h resp %0b, expected 0 SLVERR", last_rdata, last_rresp));
    endtask

    // E7: a read and a write on one edge, each pairing of mapped and unmapped twice
    task automatic same_edge_answers();
        logic [7:0] read_addresses [8] = '{ADDRESS_THRESH, ADDRESS_ID, ADDRESS_THRESH, ADDRESS_RESULTS, 8'h44, 8'h24,
                                           8'hFC, 8'h80};
        logic [7:0] write_addresses [8] = '{ADDRESS_THRESH, ADDRESS_STATUS, 8'hC4, 8'h94, ADDRESS_THRESH, ADDRESS_EVENTS,
                                            8'h24, 8'hC0};
        string pairings [4] = '{"mapped read, mapped write", "mapped read, unmapped write", "unmapped read, mapped write",
                                "unmapped read, unmapped write"};
        logic [31:0] data;
        logic [31:0] value;
        logic [31:0] expected;
        logic [1:0] read_response;
        logic [1:0] write_response;
        bit read_lost;
        bit write_lost;
        note("E7: reads and writes completing on one edge, every pairing of mapped and unmapped");
        for (int p = 0; p < 8; p++) begin
            data = (write_addresses[p] == ADDRESS_EVENTS) ? 32'h0 : {16'b0, other_thresholds()};
            expected = expected_read(read_addresses[p], 1'b0);
            fork
                axi_write(write_addresses[p], data, 4'hF, write_response, write_lost);
                axi_read(read_addresses[p], value, read_response, read_lost);
            join
            if (write_addresses[p] == ADDRESS_THRESH)
                track_thresh(data, 4'hF);
            if (last_aw_edge != last_ar_edge)
                fail($sformatf("E7 (%s): read completed on clk_ctrl edge %0d, write on %0d, expected one edge",
                               pairings[p / 2], last_ar_edge, last_aw_edge));
            if (read_lost || write_lost || value != expected || read_response != table_answer(read_addresses[p], 1'b0, 1'b0)
                || write_response != table_answer(write_addresses[p], 1'b1, 1'b0))
                fail($sformatf("E7 (%s): read of %02h returned %08h resp %0b and write of %02h answered %0b, expected %08h resp %0b and %0b",
                               pairings[p / 2], read_addresses[p], value, read_response, write_addresses[p], write_response,
                               expected, table_answer(read_addresses[p], 1'b0, 1'b0),
                               table_answer(write_addresses[p], 1'b1, 1'b0)));
        end
        check_registers_kept("E7: registers after the paired accesses", 1'b0);
    endtask

    // Number a completing edge near the window, 0 to 3 from three edges before the entry edge and 4 to 7 from
    // one edge before the first edge out.
    function automatic int window_position(input longint edge_number);
        if (edge_number >= core_assert_edge - 3 && edge_number <= core_assert_edge)
            return int'(edge_number - core_assert_edge + 3);
        if (edge_number >= core_release_edge - 1 && edge_number <= core_release_edge + 2)
            return int'(edge_number - core_release_edge + 5);
        return -1;
    endfunction

    // E2: back-to-back writes of EVENTS and CONTROL, and reads of RESULTS and 0x28, across one core reset
    task automatic window_case(input int shift, input int length);
        longint start;
        longint write_edges [$];
        logic [7:0] write_addresses [$];
        logic [1:0] write_responses [$];
        longint read_edges [$];
        logic [7:0] read_addresses [$];
        logic [1:0] read_responses [$];
        logic [1:0] expected;
        logic [1:0] response;
        logic [31:0] value;
        bit lost;
        bit flushed;
        bit closing_flush;
        int position;

        // line up on a clk_ctrl edge
        while (clk_ctrl != 1'b1)
            wait_drive();
        start = cycle;
        fork
            // EVENTS and CONTROL in turn
            begin
                logic [1:0] write_response;
                bit write_lost;
                for (int i = 0; core_release_edge <= start || cycle < core_release_edge + 4; i++) begin
                    write_addresses.push_back(i % 2 == 0 ? ADDRESS_EVENTS : ADDRESS_CONTROL);
                    axi_write(write_addresses[i], i % 2 == 0 ? 32'h0000_000F : 32'h0000_0003, 4'hF, write_response, write_lost);
                    write_edges.push_back(last_aw_edge);
                    write_responses.push_back(write_response);
                end
            end

            // RESULTS and an unmapped word in turn
            begin
                logic [31:0] read_value;
                logic [1:0] read_response;
                bit read_lost;
                for (int i = 0; core_release_edge <= start || cycle < core_release_edge + 4; i++) begin
                    read_addresses.push_back(i % 2 == 0 ? ADDRESS_RESULTS : 8'h28);
                    axi_read(read_addresses[i], read_value, read_response, read_lost);
                    read_edges.push_back(last_ar_edge);
                    read_responses.push_back(read_response);
                end
            end

            // core pin, then a frame code in the first cycle after the reset
            begin
                while (cycle < start + 9 + shift)
                    wait_drive();
                pulse_reset(1'b1, 1'b0, length, 0);
                wait_core_release(start);
                send_code(pool_code());
            end
        join

        // judge each answer against the window, from one edge before the entry edge through the first edge out
        flushed = 1'b0;
        closing_flush = 1'b0;
        foreach (write_edges[i]) begin
            expected = (write_edges[i] >= core_assert_edge - 1 && write_edges[i] <= core_release_edge) ? SLVERR : OKAY;
            if (write_responses[i] != expected)
                fail($sformatf("E2: write of %s on clk_ctrl edge %0d answered %0b, expected %0b (window from edge %0d through %0d)",
                               register_name(write_addresses[i]), write_edges[i], write_responses[i], expected,
                               core_assert_edge - 1, core_release_edge));
            if (write_addresses[i] == ADDRESS_CONTROL && expected == OKAY && write_edges[i] > core_release_edge)
                flushed = 1'b1;
            if (write_addresses[i] == ADDRESS_CONTROL && write_edges[i] >= core_release_edge - 1
                && write_edges[i] <= core_release_edge)
                closing_flush = 1'b1;
            position = window_position(write_edges[i]);
            if (position >= 0)
                window_hits[write_addresses[i] == ADDRESS_CONTROL][position]++;
        end
        foreach (read_edges[i]) begin
            expected = (read_addresses[i] != ADDRESS_RESULTS
                        || (read_edges[i] >= core_assert_edge - 1 && read_edges[i] <= core_release_edge)) ? SLVERR : OKAY;
            if (read_responses[i] != expected)
                fail($sformatf("E2: read of %s on clk_ctrl edge %0d answered %0b, expected %0b (window from edge %0d through %0d)",
                               register_name(read_addresses[i]), read_edges[i], read_responses[i], expected,
                               core_assert_edge - 1, core_release_edge));
            position = window_position(read_edges[i]);
            if (position >= 0 && read_addresses[i] == ADDRESS_RESULTS)
                window_hits[2][position]++;
        end

        // The code pushed on the first edge out stays unless a CONTROL flush answered OKAY acted after it.
        wait_cycles(4);
        axi_read(ADDRESS_STATUS, value, response, lost);
        if (value[3:2] != (flushed ? 2'd0 : 2'd1))
            fail($sformatf("E2: STATUS shows %0d frame codes after the reset, expected %0d (CONTROL flush answered OKAY after the first edge out: %0b)",
                           value[3:2], flushed ? 0 : 1, flushed));
        if (closing_flush && !flushed)
            closing_flushes_ignored++;
    endtask

    task automatic run_errors();
        logic [1:0] response;
        bit lost;
        longint start;
        int answers;
        int cases;
        longint running_start;
        string hit_names [3] = '{"EVENTS write", "CONTROL write", "RESULTS read"};
        string position_names [8] = '{"three edges before the entry edge", "two edges before the entry edge",
                                      "one edge before the entry edge", "on the entry edge",
                                      "one edge before the first edge out", "on the first edge out",
                                      "one edge after the first edge out", "two edges after the first edge out"};

        // give every register a value that a stray write would change
        note("registers set: beats dropped, codes overflowed, a pass restarted, a frame without code, counters counted");
        write_register(ADDRESS_THRESH, {16'b0, wide_thresholds()});
        queue_garbage(6);
        wait_stream_sent();
        send_code(pool_code());
        send_code(pool_code());
        send_code(pool_code());
        wait_cycles(6);
        queue_pass(random_below(strip_count), 1'b1, 100);
        queue_pass(random_below(strip_count), 1'b1);
        queue_pass(0, 1'b0, 256, -1, '0, 1'b0, 1'b1);
        queue_pass(random_below(strip_count), 1'b1);
        queue_pass(0, 1'b0, 256, -1, '0, 1'b0, 1'b1);
        wait_idle();
        send_code(pool_code());
        wait_cycles(8);
        expect_model(events_model == 4'hF && code_queue.size() == 1 && write_synced, "every event raised and a code pending");
        expect_model(count_rejected_subframes > 0 && count_reject_pixels > 0 && count_partial_pixels > 0, "counters all moved");
        capture_registers();
        note($sformatf("THRESH %08h STATUS %08h EVENTS %08h counters %0d %0d %0d %0d", known_values[1], known_values[3],
                       known_values[4], known_values[5], known_values[6], known_values[7], known_values[8]));

        // running column
        running_start = cycle;
        note($sformatf("table, core running: %0d mapped and %0d unmapped words from 0x24 to 0xFF", 9, $size(unmapped_words)));
        sweep_table(1'b0);
        note("E3: read-only registers written outside the window");
        write_read_only(1'b0);
        write_thresh_aliases();
        write_acting();

        // review cases with the core running
        held_error_response();
        read_behind_pending_read();
        same_edge_answers();
        check_registers_kept("registers after the running column", 1'b0);
        expect_model(!core_reset_hold && core_release_edge < running_start, "core running through the column");

        // in-reset column, with the core pin held low throughout
        note("table, core in reset: the pin held low through every access");
        wait_drive();
        rst_core_n = 1'b0;
        while (!core_reset_hold)
            wait_cycles(1);
        sweep_table(1'b1);
        note("E3: read-only registers written in the window");
        write_read_only(1'b1);
        expect_model(core_reset_hold && core_seen_in_reset(last_aw_edge) && core_seen_in_reset(last_ar_edge),
                     "every access of the column inside the window");
        wait_drive();
        rst_core_n = 1'b1;
        wait_core_live();
        wait_cycles(4);
        for (int r = 3; r < 9; r++)
            known_values[r] = '0;
        check_registers_kept("core registers cleared by the reset, THRESH kept", 1'b0);

        // E2
        note("E2: EVENTS and CONTROL written and RESULTS read on every clk_ctrl edge around 32 core resets");
        cases = 0;
        for (int length = 4; length <= 5; length++)
            for (int shift = 0; shift < 16; shift++) begin
                window_case(shift, length);
                cases = cases + 1;
                if (cases % 8 == 0)
                    note($sformatf("E2: %0d core resets done", cases));
            end
        foreach (window_hits[kind])
            for (int position = 0; position < 8; position++)
                expect_model(window_hits[kind][position] > 0,
                             $sformatf("E2: %s completing %s", hit_names[kind], position_names[position]));
        note($sformatf("E2: %0d resets with a CONTROL flush on the window's last edges left unacted", closing_flushes_ignored));
        expect_model(closing_flushes_ignored > 0, "E2: CONTROL flush on the closing edge of the window");
        note($sformatf("core register answers: %0d SLVERR, %0d OKAY on the clk_ctrl edge next to the SLVERR window",
                       slverr_answers, okay_next_to_window));
        expect_model(slverr_answers > 0 && okay_next_to_window > 0, "core register accesses on both sides of the window edges");
        capture_registers();

        // E8
        note("E8: write of 0x24 in the first cycle after a control reset");
        start = cycle;
        fork
            pulse_reset(1'b0, 1'b1, 0, 8);
            begin
                wait_ctrl_release(start);
                answers = b_handshakes;
                axi_write(8'h24, {16'b0, other_thresholds()}, 4'hF, response, lost, 0, 1'b1);
            end
        join
        if (lost || response != SLVERR || b_handshakes != answers + 1)
            fail($sformatf("E8: write of 0x24 after the control reset got %0d responses, last %0b, expected one SLVERR",
                           b_handshakes - answers, response));
        ctrl_drive_point();
        axi_bready = 1'b1;
        for (int i = 0; i < 6; i++) begin
            ctrl_drive_point();
            if (axi_bvalid)
                fail($sformatf("E8: bvalid high %0d cycles after the response to 0x24", i + 1));
        end
        axi_bready = 1'b0;
        if (b_handshakes != answers + 1)
            fail($sformatf("E8: %0d responses to one write of 0x24, expected one", b_handshakes - answers));
        known_values[1] = {16'b0, THRESH_RESET};
        check_registers_kept("E8: registers after the control reset", 1'b0);
    endtask

    // main

    initial begin : main
        // read the run options
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("max_errors=%d", error_limit));
        random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9E37_79B9);
        if (random_state == 0)
            random_state = 1;

        // clear the bench state
        foreach (last_written_valid[i])
            last_written_valid[i] = 1'b0;
        foreach (bist_known[s, a])
            bist_known[s][a] = 1'b0;
        note($sformatf("seed %0d, clk_core period %0.2f ns", seed, period_ns));
        load_vectors();
        start_up();

        // run the chosen test
        case (test_name)
            "workload":     run_workload();
            "backpressure": run_backpressure();
            "codes":        run_codes();
            "thresholds":   run_thresholds();
            "bist":         run_bist();
            "reset_core":   run_resets(1'b1, 1'b0);
            "reset_ctrl":   run_resets(1'b0, 1'b1);
            "reset_both":   run_resets(1'b1, 1'b1);
            "registers":    run_registers();
            "errors":       run_errors();
            default:        fail($sformatf("unknown test %s", test_name));
        endcase

        // drain and report
        wait_idle();
        note($sformatf("%0d passes written, %0d results delivered and checked, %0d cycles", passes_completed,
                       result_edges.size(), cycle));
        if (errors == 0 && !stopping) begin
            $display("BENCH PASS");
            $finish;
        end else
            stop_run("end of run");
    end

endmodule
