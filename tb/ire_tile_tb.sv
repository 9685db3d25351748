// Tile testbench

`timescale 1ns/1ps

module ire_tile_tb;

    // Pool sizes and limits
    localparam int STRIPS = 8;
    localparam int CODES = 4;
    localparam int THRESHOLDS = 4;
    localparam int PIXELS = 128;
    localparam int LATENCY_LIMIT = 31;
    localparam int ERROR_LIMIT = 10;
    localparam logic [7:0] SYNTHETIC = 8'hff;

    // CORDIC and amplitude constants
    localparam longint ATAN [16] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0};
    localparam longint RECIPROCAL [9] = '{79594, 70750, 63675, 57886, 53063, 48981, 45482, 42450, 39797};

    typedef struct packed {
        logic [7:0][25:0] sample;
        logic [7:0][23:0] coef;
        logic [7:0]       full;
        logic [7:0]       part;
        logic [9:0]       tag;
        logic             bank;
        logic [39:0]      expected;
        logic [7:0]       strip;
        logic [7:0]       code;
        logic [7:0]       threshold;
        logic [7:0]       pixel;
        logic [31:0]      serial;
        logic [31:0]      read_edge;
    } pixel_t;

    // Clock and reset
    real  period_ns = 7.5;
    logic clk_core = 1'b0;
    logic rst_core_n = 1'b0;

    // Tile inputs
    logic        scan_en = 1'b0;
    logic [7:0]  scan_in = '0;
    logic [25:0] smp_a = '0;
    logic [25:0] smp_b = '0;
    logic        smp_valid = 1'b0;
    logic        smp_sel = 1'b0;
    logic [2:0]  smp_sub = '0;
    logic [9:0]  smp_tag = '0;
    logic [11:0] coef_cos = '0;
    logic [11:0] coef_sin = '0;
    logic [7:0]  thr_full = 8'h10;
    logic [7:0]  thr_part = 8'h10;

    // Tile outputs
    wire [7:0]  scan_out;
    wire        res_valid;
    wire [15:0] res_phase;
    wire [13:0] res_amp;
    wire [7:0]  res_mask;
    wire [1:0]  res_flags;
    wire [9:0]  res_tag;

    ire_tile dut (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out),
        .smp_a      (smp_a),
        .smp_b      (smp_b),
        .smp_valid  (smp_valid),
        .smp_sel    (smp_sel),
        .smp_sub    (smp_sub),
        .smp_tag    (smp_tag),
        .coef_cos   (coef_cos),
        .coef_sin   (coef_sin),
        .thr_full   (thr_full),
        .thr_part   (thr_part),
        .res_valid  (res_valid),
        .res_phase  (res_phase),
        .res_amp    (res_amp),
        .res_mask   (res_mask),
        .res_flags  (res_flags),
        .res_tag    (res_tag)
    );

    // Vector memories
    logic [127:0] strip_beats [STRIPS * 256];
    logic [31:0]  codes [CODES];
    logic [15:0]  thresholds [THRESHOLDS];
    logic [23:0]  coefficients [16];
    logic [39:0]  expected [STRIPS * CODES * THRESHOLDS * PIXELS];

    // Run state
    string       test = "sustained";
    int          seed = 1;
    int unsigned edge_index = 0;
    int unsigned edge_limit = 100000;
    int          reset_cycles_left = 0;
    bit          scramble = 1'b0;
    int          latency = -1;
    logic [1:0]  reset_sampled = 2'b00;
    logic [39:0] last_result = '0;
    logic [9:0]  last_tag = '0;
    pixel_t      pending [$];
    int          serial = 0;
    int          sent = 0;
    int          results = 0;
    int          dropped = 0;
    int          entry_due = 0;
    int          entry_held = 0;
    int          errors = 0;

    // Report a failure and stop after a few
    function automatic void fail(string message);
        errors++;
        $display("BENCH FAIL cycle %0d: %s", edge_index, message);
        if (errors >= ERROR_LIMIT) begin
            $display("BENCH FAIL %0d errors, run stopped", errors);
            $finish;
        end
    endfunction

    // Name a pixel for reports
    function automatic string describe(pixel_t entry);
        if (entry.strip == SYNTHETIC)
            return $sformatf("pixel %0d (corner case, bank %s, thr_full %02h thr_part %02h)",
                             entry.serial, entry.bank ? "B" : "A", entry.full, entry.part);
        return $sformatf("pixel %0d (strip %0d code %0d thresholds %0d strip pixel %0d, bank %s)",
                         entry.serial, entry.strip, entry.code, entry.threshold, entry.pixel, entry.bank ? "B" : "A");
    endfunction

    function automatic string fields(logic [39:0] result, logic [9:0] tag);
        return $sformatf("phase %04h amp %04h mask %02h flags %0d tag %03h",
                         result[15:0], result[29:16], result[37:30], result[39:38], tag);
    endfunction

    // Compute a result from the arithmetic rules
    function automatic logic [39:0] reference(pixel_t entry, output longint margin);
        longint z_i [8];
        longint z_q [8];
        longint residual [8];
        longint order [8];
        longint weight [8];
        longint sum_i = 0;
        longint sum_q = 0;
        longint mean_i;
        longint mean_q;
        longint median;
        longint weight_sum = 0;
        longint fit_i = 0;
        longint fit_q = 0;
        longint x;
        longint y;
        longint x_next;
        longint angle;
        longint amplitude;
        logic [7:0] mask = '0;
        logic partial = 1'b0;
        logic rejected = 1'b0;

        // Derotate each subframe
        /* verilator unroll_disable */
        for (int k = 0; k < 8; k++) begin
            longint sample_i = longint'($signed(entry.sample[k][12:0]));
            longint sample_q = longint'($signed(entry.sample[k][25:13]));
            longint cosine = longint'($signed(entry.coef[k][11:0]));
            longint sine = longint'($signed(entry.coef[k][23:12]));
            z_i[k] = (sample_i * cosine + sample_q * sine + 512) >>> 10;
            z_q[k] = (sample_q * cosine - sample_i * sine + 512) >>> 10;
            sum_i += z_i[k];
            sum_q += z_q[k];
        end

        // Take the mean and residuals
        mean_i = (sum_i + 4) >>> 3;
        mean_q = (sum_q + 4) >>> 3;
        /* verilator unroll_disable */
        for (int k = 0; k < 8; k++) begin
            residual[k] = (z_i[k] - mean_i) * (z_i[k] - mean_i) + (z_q[k] - mean_q) * (z_q[k] - mean_q);
            order[k] = residual[k];
        end

        // Sort for the lower median
        /* verilator unroll_disable */
        for (int k = 1; k < 8; k++) begin
            /* verilator unroll_disable */
            for (int n = k; n > 0 && order[n - 1] > order[n]; n--) begin
                longint swap = order[n];
                order[n] = order[n - 1];
                order[n - 1] = swap;
            end
        end
        median = order[3];

        // Weigh and refit
        /* verilator unroll_disable */
        for (int k = 0; k < 8; k++) begin
            if (16 * residual[k] <= longint'(entry.full) * median)
                weight[k] = 2;
            else if (16 * residual[k] <= longint'(entry.part) * median)
                weight[k] = 1;
            else
                weight[k] = 0;
            mask[k] = weight[k] != 0;
            partial |= weight[k] == 1;
            rejected |= weight[k] == 0;
            weight_sum += weight[k];
            fit_i += weight[k] * z_i[k];
            fit_q += weight[k] * z_q[k];
        end

        // Run the vectoring CORDIC
        if (fit_i < 0) begin
            x = -4 * fit_i;
            y = -4 * fit_q;
            angle = 32768;
        end else begin
            x = 4 * fit_i;
            y = 4 * fit_q;
            angle = 0;
        end
        /* verilator unroll_disable */
        for (int i = 0; i < 16; i++) begin
            if (y >= 0) begin
                x_next = x + (y >>> i);
                y = y - (x >>> i);
                angle += ATAN[i];
            end else begin
                x_next = x - (y >>> i);
                y = y + (x >>> i);
                angle -= ATAN[i];
            end
            x = x_next;
        end
        amplitude = (x * RECIPROCAL[weight_sum - 8] + (64'sd1 <<< 21)) >>> 22;
        margin = (x * RECIPROCAL[weight_sum - 8] + (64'sd1 <<< 21)) & 64'h3f_ffff;
        if (margin > 64'sd1 <<< 21)
            margin = (64'sd1 <<< 22) - margin;

        return {rejected, partial, mask, amplitude[13:0], angle[15:0]};
    endfunction

    // Build a pixel from the vector pools
    function automatic pixel_t pool_pixel(int strip, int code, int threshold, int pixel, logic bank);
        pixel_t entry;
        int lane = pixel % 4;
        int local_pixel = pixel / 4;
        /* verilator unroll_disable */
        for (int s = 0; s < 8; s++) begin
            logic [127:0] beat = strip_beats[256 * strip + 32 * s + local_pixel];
            entry.sample[s] = beat[32 * lane +: 26];
            entry.coef[s] = coefficients[codes[code][4 * s +: 4]];
        end
        entry.full = thresholds[threshold][7:0];
        entry.part = thresholds[threshold][15:8];
        entry.tag = {3'($urandom), 7'(pixel)};
        entry.bank = bank;
        entry.expected = expected[((strip * CODES + code) * THRESHOLDS + threshold) * PIXELS + pixel];
        entry.strip = 8'(strip);
        entry.code = 8'(code);
        entry.threshold = 8'(threshold);
        entry.pixel = 8'(pixel);
        entry.serial = '0;
        entry.read_edge = '0;
        return entry;
    endfunction

    function automatic pixel_t any_pixel(logic bank);
        return pool_pixel($urandom_range(STRIPS - 1), $urandom_range(CODES - 1), $urandom_range(THRESHOLDS - 1),
                          $urandom_range(PIXELS - 1), bank);
    endfunction

    function automatic logic [39:0] pool_result(int strip, int code, int threshold, int pixel);
        return expected[((strip * CODES + code) * THRESHOLDS + threshold) * PIXELS + pixel];
    endfunction

    // Advance one clock edge
    // Inputs change a fraction of a period after the edge, because blocking writes in an initial block
    // would otherwise race the tile's flops on that edge.
    task automatic step();
        @(posedge clk_core);
        #(period_ns / 8.0);
        edge_index++;
        if (reset_cycles_left > 0) begin
            rst_core_n = 1'b0;
            reset_cycles_left--;
        end else begin
            rst_core_n = 1'b1;
        end
    endtask

    // Drive a cycle without a sample
    task automatic idle();
        step();
        smp_valid = 1'b0;
        if (scramble) begin
            smp_a = 26'($urandom);
            smp_b = 26'($urandom);
            smp_sel = 1'($urandom);
            smp_sub = 3'($urandom);
            smp_tag = 10'($urandom);
            coef_cos = 12'($urandom);
            coef_sin = 12'($urandom);
            thr_full = 8'($urandom);
            thr_part = 8'($urandom);
        end
    endtask

    task automatic idle_cycles(int count);
        repeat (count) idle();
    endtask

    // Drive some subframes of a pixel
    task automatic send_subframes(pixel_t entry, int first, int last);
        for (int s = first; s < last; s++) begin
            logic [25:0] other = (entry.serial % 3 == 0) ? ~entry.sample[s] : 26'($urandom);
            step();
            smp_valid = 1'b1;
            smp_sel = entry.bank;
            smp_sub = 3'(s);
            smp_a = entry.bank ? other : entry.sample[s];
            smp_b = entry.bank ? entry.sample[s] : other;
            coef_cos = entry.coef[s][11:0];
            coef_sin = entry.coef[s][23:12];
            if (s == 0 || !scramble) begin
                smp_tag = entry.tag;
                thr_full = entry.full;
                thr_part = entry.part;
            end else begin
                smp_tag = 10'($urandom);
                thr_full = 8'($urandom);
                thr_part = 8'($urandom);
            end
        end
    endtask

    // Drive a whole pixel and expect its result
    task automatic send_pixel(pixel_t entry);
        entry.serial = serial;
        serial++;
        send_subframes(entry, 0, 8);
        entry.read_edge = edge_index;
        pending.push_back(entry);
        sent++;
        if (sent % 128 == 0)
            $display("sent %0d pixels, %0d results checked", sent, results);
    endtask

    // Assert the reset with the first subframes of a pixel
    // The tile still takes its inputs on the first edge at which rst_core_n is low, so the last of these
    // subframes, or an idle cycle when there are none, goes with that edge. The tile clears its registers from
    // the next edge to the edge at which it leaves reset, and a subframe 7 is offered on that last edge because
    // taking it would start a result.
    task automatic core_reset(int length, pixel_t entry, int count);
        if (count > 0) begin
            entry.serial = serial;
            serial++;
            send_subframes(entry, 0, count - 1);
        end
        $display("reset low on edges %0d to %0d, %0d pixels in flight, %0d subframes of the next", edge_index + 2,
                 edge_index + length + 1, pending.size(), count);
        reset_cycles_left = length;
        if (count > 0)
            send_subframes(entry, count - 1, count);
        else
            idle();

        // Send random samples under reset
        // No port may accept a transfer while its logic is in reset.
        repeat (length - 1) begin
            idle();
            smp_valid = 1'($urandom);
        end

        // Offer a last subframe on the release edge
        idle();
        smp_valid = 1'b1;
        smp_sub = 3'd7;
    endtask

    // Wait for every result
    task automatic drain();
        while (pending.size() > 0)
            idle();
        idle_cycles(LATENCY_LIMIT + 8);
    endtask

    // Check one result against its pixel
    function automatic void check_result(pixel_t entry, logic [39:0] seen);
        results++;
        if (seen !== entry.expected || res_tag !== entry.tag)
            fail($sformatf("%s expected %s, got %s", describe(entry), fields(entry.expected, entry.tag), fields(seen, res_tag)));
    endfunction

    // Check the outputs in every cycle
    // reset_sampled holds rst_core_n as this edge (bit 0) and the edge before (bit 1) sampled it. The tile
    // copies the reset once more, so its outputs follow the older sample.
    always @(negedge clk_core) begin
        logic [39:0] seen;
        seen = {res_flags, res_mask, res_amp, res_phase};
        if (edge_index > edge_limit) begin
            $display("BENCH FAIL watchdog: %0d cycles without the end of test %s", edge_index, test);
            $finish;
        end

        // Skip the first edge, whose reset copy is still unknown
        if (edge_index > 1) begin

            // Count first edges of a reset on which an early clear would show
            if (reset_sampled == 2'b10) begin
                if (pending.size() > 0 && latency >= 0 && pending[0].read_edge + latency == edge_index)
                    entry_due++;
                else if (last_result != '0 || last_tag != '0)
                    entry_held++;
            end

            // Expect cleared outputs after every edge that follows one with the reset sampled low
            // Every pixel still in flight is dropped.
            if (reset_sampled[1] == 1'b0) begin
                if (res_valid !== 1'b0 || seen !== '0 || res_tag !== '0)
                    fail($sformatf("outputs not cleared under reset: res_valid %b %s", res_valid, fields(seen, res_tag)));
                dropped += pending.size();
                pending.delete();
                last_result = '0;
                last_tag = '0;

            // Match a result to its pixel
            end else if (res_valid === 1'b1) begin
                if (pending.size() == 0) begin
                    fail($sformatf("res_valid without a pixel: %s", fields(seen, res_tag)));
                end else if (latency < 0) begin
                    latency = edge_index - pending[0].read_edge;
                    $display("latency measured on %s: %0d cycles", describe(pending[0]), latency);
                    if (latency > LATENCY_LIMIT)
                        fail($sformatf("latency %0d exceeds %0d", latency, LATENCY_LIMIT));
                    check_result(pending.pop_front(), seen);
                end else if (pending[0].read_edge + latency != edge_index) begin
                    fail($sformatf("res_valid without a pixel due (next is %s, due at cycle %0d): %s",
                                   describe(pending[0]), pending[0].read_edge + latency, fields(seen, res_tag)));
                end else begin
                    check_result(pending.pop_front(), seen);
                end
                last_result = seen;
                last_tag = res_tag;

            // Expect held outputs between results, also on the edge at which the reset is first sampled low
            end else begin
                if (res_valid !== 1'b0)
                    fail("res_valid unknown");
                if (seen !== last_result || res_tag !== last_tag)
                    fail($sformatf("outputs changed without res_valid: was %s, now %s",
                                   fields(last_result, last_tag), fields(seen, res_tag)));
                last_result = seen;
                last_tag = res_tag;
                if (pending.size() > 0) begin
                    if (latency >= 0 && pending[0].read_edge + latency == edge_index) begin
                        fail($sformatf("no result for %s after %0d cycles", describe(pending[0]), latency));
                        void'(pending.pop_front());
                    end else if (latency < 0 && edge_index - pending[0].read_edge > LATENCY_LIMIT) begin
                        fail($sformatf("no result for %s within %0d cycles", describe(pending[0]), LATENCY_LIMIT));
                        void'(pending.pop_front());
                    end
                end
            end
        end
        reset_sampled = {reset_sampled[0], rst_core_n};
    end

    // Load and check the vector pools
    task automatic load_vectors();
        int    file;
        int    value;
        int    sizes = 0;
        string line;
        string name;
        expected[$size(expected) - 1] = '1;
        strip_beats[$size(strip_beats) - 1] = '1;
        $readmemh("tests/cases/strip_beats.hex", strip_beats);
        $readmemh("tests/cases/codes.hex", codes);
        $readmemh("tests/cases/thresholds.hex", thresholds);
        $readmemh("tests/cases/coef.hex", coefficients);
        $readmemh("tests/cases/expected.hex", expected);
        file = $fopen("tests/cases/pools.txt", "r");
        if (file == 0) begin
            fail("tests/cases/pools.txt cannot be read");
        end else begin
            while ($fgets(line, file) > 0) begin
                if ($sscanf(line, "%s %d", name, value) != 2 || !(name inside {"D", "C", "T"}))
                    continue;
                sizes++;
                if ((name == "D" && value != STRIPS) || (name == "C" && value != CODES) ||
                    (name == "T" && value != THRESHOLDS))
                    fail($sformatf("pool size %s %0d differs from the bench's", name, value));
            end
            $fclose(file);
            if (sizes != 3)
                fail("tests/cases/pools.txt lacks a pool size");
        end
        if (expected[$size(expected) - 1] === '1 || strip_beats[$size(strip_beats) - 1] === '1)
            fail("vector files are shorter than the pools");
        for (int t = 0; t < THRESHOLDS; t++)
            if (thresholds[t][7:0] < 8'h10 || thresholds[t][15:8] < 8'h10)
                fail($sformatf("threshold pair %0d (%04h) has a multiple below 1.0", t, thresholds[t]));
        $display("vectors loaded: %0d strips, %0d codes, %0d threshold pairs", STRIPS, CODES, THRESHOLDS);
    endtask

    // Pick a pool pixel whose result differs from the two before it
    function automatic int fresh_pixel(int strip, int code, int threshold, int lane, logic [39:0] previous [2]);
        int pixel = lane;
        for (int attempt = 0; attempt < 64; attempt++) begin
            logic [39:0] result;
            pixel = 4 * $urandom_range(PIXELS / 4 - 1) + lane;
            result = pool_result(strip, code, threshold, pixel);
            if (result != previous[0] && result != previous[1])
                break;
        end
        return pixel;
    endfunction

    // Send sustained back-to-back pixels
    task automatic run_sustained();
        logic [39:0] previous [2] = '{'1, '1};
        int          start;
        scramble = 1'b0;
        edge_limit = 600 * 8 + 400;
        start = edge_index;
        for (int i = 0; i < 512; i++) begin
            int strip = i % STRIPS;
            int code = (i / STRIPS) % CODES;
            int threshold = (i / (STRIPS * CODES)) % THRESHOLDS;
            int pixel = fresh_pixel(strip, code, threshold, (i + i / STRIPS) % 4, previous);
            previous[1] = previous[0];
            previous[0] = pool_result(strip, code, threshold, pixel);
            send_pixel(pool_pixel(strip, code, threshold, pixel, 1'((i / 3) % 2)));
        end
        drain();
        $display("sustained: %0d results in %0d cycles", results, edge_index - start);
    endtask

    // Change the multiples with every pixel
    task automatic run_thresholds();
        int order [];
        int sensitive = 0;
        scramble = 1'b1;
        edge_limit = 400 * 11 + 400;
        order = new[385];
        order[0] = $urandom_range(THRESHOLDS - 1);
        for (int i = 1; i < 385; i++)
            order[i] = (order[i - 1] + $urandom_range(1, THRESHOLDS - 1)) % THRESHOLDS;
        for (int i = 0; i < 384; i++) begin
            int strip = 0;
            int code = 0;
            int pixel = 0;
            int neighbour = (i == 0) ? order[i + 1] : order[i - 1];

            // Choose a pixel that its own multiples decide
            for (int attempt = 0; attempt < 64; attempt++) begin
                logic [39:0] own;
                strip = $urandom_range(STRIPS - 1);
                code = $urandom_range(CODES - 1);
                pixel = $urandom_range(PIXELS - 1);
                own = pool_result(strip, code, order[i], pixel);
                if (own != pool_result(strip, code, neighbour, pixel) &&
                    own != pool_result(strip, code, order[i + 1], pixel)) begin
                    sensitive++;
                    break;
                end
            end
            send_pixel(pool_pixel(strip, code, order[i], pixel, 1'($urandom)));
            if (i % 16 == 15)
                idle_cycles($urandom_range(1, 3));
        end
        drain();
        $display("thresholds: %0d of 384 pixels give another result under either neighbour's multiples", sensitive);
        if (sensitive < 192)
            fail($sformatf("only %0d pixels are sensitive to their multiples", sensitive));
    endtask

    // Send pixels with random gaps
    task automatic run_gaps();
        int gap_count [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
        scramble = 1'b1;
        edge_limit = 320 * 8 + 320 * 12 + 400;
        for (int i = 0; i < 320; i++) begin
            int gap;
            int choice = $urandom_range(9);
            if (choice < 8)
                gap = choice;
            else if (choice == 8)
                gap = $urandom_range(8, 40);
            else
                gap = 0;
            if (gap < 8)
                gap_count[gap]++;
            send_pixel(any_pixel(1'($urandom)));
            idle_cycles(gap);
        end
        drain();
        for (int gap = 1; gap < 8; gap++)
            if (gap_count[gap] == 0)
                fail($sformatf("no gap of %0d cycles was sent", gap));
        $display("gaps: pixels followed by gaps of 0 to 7 cycles: %0d %0d %0d %0d %0d %0d %0d %0d", gap_count[0],
                 gap_count[1], gap_count[2], gap_count[3], gap_count[4], gap_count[5], gap_count[6], gap_count[7]);
    endtask

    // Reset in mid-traffic
    task automatic run_reset();
        scramble = 1'b1;
        edge_limit = 20000;
        for (int event_index = 0; event_index < 16; event_index++) begin
            int burst = $urandom_range(1, 12);
            int cut = $urandom_range(0, 8);
            for (int i = 0; i < burst; i++) begin
                send_pixel(any_pixel(1'($urandom)));
                if ($urandom_range(3) == 0)
                    idle_cycles($urandom_range(1, 5));
            end

            // Cut a pixel after 1 to 8 subframes or reset in a gap
            if (cut < 8) begin
                core_reset($urandom_range(3, 8), any_pixel(1'($urandom)), cut + 1);
            end else begin
                idle_cycles($urandom_range(1, 30));
                core_reset($urandom_range(3, 8), any_pixel(1'($urandom)), 0);
            end
            idle_cycles($urandom_range(0, 2));
        end
        for (int i = 0; i < 16; i++)
            send_pixel(any_pixel(1'($urandom)));
        drain();
        $display("reset: %0d pixels dropped in flight, %0d results checked", dropped, results);
        $display("reset: first reset edges with a result due %0d, with a result held %0d", entry_due, entry_held);
    endtask

    // Reset at every cycle of a burst and in the cycle after it
    task automatic run_reset_sweep();
        pixel_t burst [6];
        scramble = 1'b1;
        edge_limit = 49 * 200 + 400;
        for (int offset = 0; offset <= 48; offset++) begin
            for (int i = 0; i < 6; i++)
                burst[i] = any_pixel(1'($urandom));

            // Send the burst up to the first reset edge
            for (int i = 0; i < offset / 8; i++)
                send_pixel(burst[i]);
            if (offset < 48)
                core_reset(3, burst[offset / 8], offset % 8 + 1);
            else
                core_reset(3, burst[0], 0);

            // Resume in the first cycle after release
            for (int i = 0; i < 6; i++)
                send_pixel(any_pixel(1'($urandom)));
            drain();
        end
        $display("reset sweep: %0d pixels dropped in flight, %0d results checked", dropped, results);
        $display("reset sweep: first reset edges with a result due %0d, with a result held %0d", entry_due,
                 entry_held);
        if (entry_due == 0)
            fail("no result fell due on the first edge of a reset");
        if (entry_held == 0)
            fail("no result was held on the first edge of a reset");
    endtask

    // Find a sample whose derotation lands exactly on a rounding half
    function automatic logic [25:0] half_sample(logic [23:0] coef, bit quadrature);
        longint cosine = longint'($signed(coef[11:0]));
        longint sine = longint'($signed(coef[23:12]));
        /* verilator unroll_disable */
        for (int attempt = 0; attempt < 64; attempt++) begin
            longint sample_i = longint'($urandom_range(8191)) - 4096;
            longint start = longint'($urandom_range(8191));
            /* verilator unroll_disable */
            for (int n = 0; n < 8192; n++) begin
                longint sample_q = (start + n) % 8192 - 4096;
                longint sum = quadrature ? sample_q * cosine - sample_i * sine : sample_i * cosine + sample_q * sine;
                if ((sum & 1023) == 512)
                    return {13'(sample_q), 13'(sample_i)};
            end
        end
        return '0;
    endfunction

    // Build a pixel at the corners of the arithmetic
    function automatic pixel_t corner_pixel(int kind, output longint margin);
        pixel_t entry;
        logic [12:0] extreme [6] = '{13'h1000, 13'h1001, 13'h0fff, 13'h0000, 13'h0001, 13'h1fff};
        logic [7:0]  multiple [6] = '{8'h10, 8'h11, 8'h18, 8'h80, 8'hff, 8'hfe};
        logic [12:0] base_i = extreme[$urandom_range(5)];
        logic [12:0] base_q = extreme[$urandom_range(5)];
        int          outlier = $urandom_range(7);
        /* verilator unroll_disable */
        for (int s = 0; s < 8; s++) begin
            int index = $urandom_range(15);
            if (kind == 6 && index % 4 == 0)
                index++;
            entry.coef[s] = coefficients[index];
            case (kind)
                0: entry.sample[s] = {base_q, base_i};
                1: entry.sample[s] = {extreme[$urandom_range(5)], extreme[$urandom_range(5)]};
                2: entry.sample[s] = (s == outlier) ? {extreme[$urandom_range(5)], extreme[$urandom_range(5)]}
                                                 : {base_q, base_i};
                3: entry.sample[s] = '0;
                4: entry.sample[s] = 26'($urandom);
                5: entry.sample[s] = {13'(base_q + 13'($urandom_range(3))), 13'(base_i - 13'($urandom_range(3)))};
                default: entry.sample[s] = half_sample(entry.coef[s], 1'(s % 2));
            endcase
        end
        entry.full = ($urandom_range(2) == 0) ? 8'($urandom_range(16, 255)) : multiple[$urandom_range(5)];
        entry.part = ($urandom_range(2) == 0) ? 8'($urandom_range(16, 255)) : multiple[$urandom_range(5)];
        entry.tag = 10'($urandom);
        entry.bank = 1'($urandom);
        entry.expected = reference(entry, margin);
        entry.strip = SYNTHETIC;
        entry.code = '0;
        entry.threshold = '0;
        entry.pixel = '0;
        entry.serial = '0;
        entry.read_edge = '0;
        return entry;
    endfunction

    // Send corner cases
    task automatic run_corners();
        int disagree = 0;
        int partial = 0;
        int rejected = 0;
        int pool_corners = 0;
        int quarter;
        scramble = 1'b1;
        edge_limit = 30000 + THRESHOLDS * STRIPS * PIXELS * 8;

        // Check the rules against every vector
        for (int strip = 0; strip < STRIPS; strip++)
            for (int code = 0; code < CODES; code++)
                for (int threshold = 0; threshold < THRESHOLDS; threshold++)
                    for (int pixel = 0; pixel < PIXELS; pixel++) begin
                        pixel_t      entry = pool_pixel(strip, code, threshold, pixel, 1'b0);
                        longint      margin;
                        logic [39:0] rules = reference(entry, margin);
                        if (rules !== entry.expected) begin
                            disagree++;
                            if (disagree <= 3)
                                fail($sformatf("vector and arithmetic rules disagree on %s: file %s, rules %s",
                                               describe(entry), fields(entry.expected, 0), fields(rules, 0)));
                        end
                    end
        $display("corners: %0d vectors checked against the arithmetic rules, %0d disagree",
                 STRIPS * CODES * THRESHOLDS * PIXELS, disagree);

        // Send full-scale and flat pool pixels
        for (int strip = 0; strip < STRIPS; strip++)
            for (int pixel = 0; pixel < PIXELS; pixel++) begin
                pixel_t entry = pool_pixel(strip, 0, 0, pixel, 1'b0);
                logic   flat = 1'b1;
                logic   full_scale = 1'b1;
                for (int s = 0; s < 8; s++) begin
                    flat &= entry.sample[s] == entry.sample[0];
                    full_scale &= entry.sample[s][12:0] inside {13'h1000, 13'h0fff};
                    full_scale &= entry.sample[s][25:13] inside {13'h1000, 13'h0fff};
                end
                if (flat || full_scale) begin
                    pool_corners++;
                    for (int code = 0; code < CODES; code++)
                        for (int threshold = 0; threshold < THRESHOLDS; threshold++)
                            send_pixel(pool_pixel(strip, code, threshold, pixel, 1'($urandom)));
                end
            end
        $display("corners: %0d full-scale or flat pool pixels sent under every code and threshold pair", pool_corners);

        // Send every pool pixel under the quarter-turn code word
        // That code derotates without rounding, so the pool's exact corners (rounding steps, carry
        // probes) hold only under it.
        quarter = -1;
        for (int code = CODES - 1; code >= 0; code--)
            if ((codes[code] & 32'h3333_3333) == '0)
                quarter = code;
        if (quarter < 0) begin
            fail("the code pool has no quarter-turn word");
        end else begin
            for (int threshold = 0; threshold < THRESHOLDS; threshold++)
                for (int strip = 0; strip < STRIPS; strip++)
                    for (int pixel = 0; pixel < PIXELS; pixel++)
                        send_pixel(pool_pixel(strip, quarter, threshold, pixel, 1'($urandom)));
            $display("corners: every pool pixel sent under code %0d and every threshold pair", quarter);
        end

        // Send synthetic corners
        for (int i = 0; i < 420; i++) begin
            longint margin;
            pixel_t entry = corner_pixel(i % 7, margin);
            partial += int'(entry.expected[38]);
            rejected += int'(entry.expected[39]);
            send_pixel(entry);
            if ($urandom_range(4) == 0)
                idle_cycles($urandom_range(1, 9));
        end
        drain();
        $display("corners: %0d pixels with a weight of 1, %0d with a weight of 0", partial, rejected);
    endtask

    // Build a pixel whose residuals meet the multiples exactly
    // Axis codes derotate without rounding, and deviations in opposite pairs keep the mean exact, so every
    // residual is a chosen squared length and the median is the second smallest pair. A multiple p*p + q*q
    // gets its tie from the identity (p*p + q*q)(a*a + c*c) = (p*a - q*c)^2 + (p*c + q*a)^2.
    function automatic pixel_t tie_pixel();
        pixel_t entry;
        longint mean_i = longint'($urandom_range(3000)) - 1500;
        longint mean_q = longint'($urandom_range(3000)) - 1500;
        int     reach = ($urandom_range(2) == 0) ? 3 : ($urandom_range(1) ? 15 : 100);
        longint base_i = longint'($urandom_range(1, reach)) * ($urandom_range(1) ? 1 : -1);
        longint base_q = longint'($urandom_range(reach)) * ($urandom_range(1) ? 1 : -1);
        longint root_p [2];
        longint root_q [2];
        longint deviation_i [8];
        longint deviation_q [8];
        int     slot [8] = '{0, 1, 2, 3, 4, 5, 6, 7};
        longint margin;

        // Draw both multiples as sums of two squares
        for (int n = 0; n < 2; n++) begin
            root_p[n] = $urandom_range(4, 15);
            root_q[n] = $urandom_range(0, 15);
            while (root_p[n] * root_p[n] + root_q[n] * root_q[n] > 255)
                root_q[n]--;
        end

        // Pair the deviations
        deviation_i[0] = 2 * base_i;
        deviation_q[0] = 2 * base_q;
        deviation_i[1] = 4 * base_i;
        deviation_q[1] = 4 * base_q;
        for (int n = 0; n < 2; n++) begin
            deviation_i[2 + n] = root_p[n] * base_i - root_q[n] * base_q;
            deviation_q[2 + n] = root_p[n] * base_q + root_q[n] * base_i;
        end
        for (int k = 4; k < 8; k++) begin
            deviation_i[k] = -deviation_i[k - 4];
            deviation_q[k] = -deviation_q[k - 4];
        end

        // Shuffle the subframes
        /* verilator unroll_disable */
        for (int k = 7; k > 0; k--) begin
            int other = $urandom_range(k);
            int swap = slot[k];
            slot[k] = slot[other];
            slot[other] = swap;
        end

        // Rotate each sample back by an axis code
        /* verilator unroll_disable */
        for (int s = 0; s < 8; s++) begin
            int     index = 4 * $urandom_range(3);
            longint z_i = mean_i + deviation_i[slot[s]];
            longint z_q = mean_q + deviation_q[slot[s]];
            entry.coef[s] = coefficients[index];
            case (index)
                0:       entry.sample[s] = {13'(z_q), 13'(z_i)};
                4:       entry.sample[s] = {13'(z_i), 13'(-z_q)};
                8:       entry.sample[s] = {13'(-z_q), 13'(-z_i)};
                default: entry.sample[s] = {13'(-z_i), 13'(z_q)};
            endcase
        end

        // Put the multiples on the ties or just below
        entry.full = 8'(root_p[0] * root_p[0] + root_q[0] * root_q[0]);
        entry.part = 8'(root_p[1] * root_p[1] + root_q[1] * root_q[1]);
        if (entry.full > 8'h10 && $urandom_range(2) == 0)
            entry.full--;
        if (entry.part > 8'h10 && $urandom_range(2) == 0)
            entry.part--;
        entry.tag = 10'($urandom);
        entry.bank = 1'($urandom);
        entry.expected = reference(entry, margin);
        entry.strip = SYNTHETIC;
        entry.code = '0;
        entry.threshold = '0;
        entry.pixel = '0;
        entry.serial = '0;
        entry.read_edge = '0;
        return entry;
    endfunction

    // Send pixels with exact ties at the weights
    task automatic run_ties();
        int partial = 0;
        int rejected = 0;
        scramble = 1'b1;
        edge_limit = 400 * 10 + 400;
        for (int i = 0; i < 384; i++) begin
            pixel_t entry = tie_pixel();
            partial += int'(entry.expected[38]);
            rejected += int'(entry.expected[39]);
            send_pixel(entry);
            if ($urandom_range(7) == 0)
                idle_cycles($urandom_range(1, 9));
        end
        drain();
        $display("ties: %0d pixels with a weight of 1, %0d with a weight of 0", partial, rejected);
    endtask

    // Send pixels whose amplitude sits next to a rounding step
    task automatic run_rounding();
        int attempts = 0;
        scramble = 1'b1;
        edge_limit = 200 * 10 + 400;
        for (int i = 0; i < 160; i++) begin
            longint limit = (i % 2 == 0) ? 64'sd1 <<< 10 : 64'sd1 <<< 13;
            longint margin = limit;
            pixel_t entry;
            while (margin >= limit) begin
                entry = corner_pixel(4, margin);
                attempts++;
            end
            send_pixel(entry);
        end
        drain();
        $display("rounding: 160 pixels kept of %0d drawn", attempts);
    endtask

    // Toggle the bank with every pixel
    task automatic run_banks();
        scramble = 1'b1;
        edge_limit = 300 * 8 + 400;
        for (int i = 0; i < 256; i++)
            send_pixel(any_pixel(1'(i % 2)));
        drain();
    endtask

    // Generate the clock
    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) clk_core = ~clk_core;
    end

    // Run the selected test
    initial begin
        void'($value$plusargs("test=%s", test));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        $display("test %s, seed %0d, clock period %0.2f ns", test, seed, period_ns);
        load_vectors();

        // Reset, then measure the latency
        core_reset(5, any_pixel(1'b0), 0);
        send_pixel(pool_pixel(0, 0, 0, $urandom_range(PIXELS - 1), 1'b0));
        drain();

        case (test)
            "sustained":   run_sustained();
            "thresholds":  run_thresholds();
            "gaps":        run_gaps();
            "reset":       run_reset();
            "reset_sweep": run_reset_sweep();
            "corners":     run_corners();
            "banks":       run_banks();
            "ties":        run_ties();
            "rounding":    run_rounding();
            default:       fail($sformatf("unknown test %s", test));
        endcase

        // Check the totals
        if (sent != results + dropped)
            fail($sformatf("%0d pixels sent, %0d results and %0d dropped", sent, results, dropped));
        $display("test %s done: %0d pixels sent, %0d results checked, %0d dropped by reset, %0d cycles",
                 test, sent, results, dropped, edge_index);
        if (latency >= 0)
            $display("FIGURE latency_cycles %0d", latency);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

endmodule
