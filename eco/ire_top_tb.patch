Release 1.1 bench: the monitor predicts SLVERR for read-only and unmapped addresses, and +test=errors checks every answer of the register table

--- a/tb/ire_top_tb.sv
+++ b/tb/ire_top_tb.sv
@@ -555,6 +555,7 @@
     longint       read_edge = 0;
     logic [7:0]   read_address = '0;
     logic [31:0]  read_value_ctrl = '0;
+    logic [1:0]   read_expected_response = OKAY;
     logic [1:0]   held_rresp = OKAY;
     logic [31:0]  held_rdata = '0;
     int           aw_handshakes = 0;
@@ -563,6 +564,8 @@
     int           r_handshakes = 0;
     longint       last_aw_edge = 0;
     longint       last_ar_edge = 0;
+    longint       last_b_edge = 0;
+    longint       last_r_edge = 0;
     logic [1:0]   last_bresp = OKAY;
     logic [1:0]   last_rresp = OKAY;
     logic [31:0]  last_rdata = '0;
@@ -1139,6 +1142,24 @@
         return address >= ADDRESS_CONTROL && address <= ADDRESS_PARTIAL;
     endfunction
 
+    function automatic bit is_writable_core_register(input logic [7:0] address);
+        return address == ADDRESS_CONTROL || address == ADDRESS_EVENTS;
+    endfunction
+
+    function automatic bit is_mapped(input logic [7:0] address);
+        return address <= ADDRESS_PARTIAL;
+    endfunction
+
+    // Predict a write's answer. THRESH takes every write, CONTROL and EVENTS take one while the core runs, and
+    // every other address answers SLVERR.
+    function automatic logic [1:0] write_answer(input logic [7:0] address, input bit in_reset);
+        if (address == ADDRESS_THRESH)
+            return OKAY;
+        if (is_writable_core_register(address) && !in_reset)
+            return OKAY;
+        return SLVERR;
+    endfunction
+
     // A core register read may return the value of any edge from four before to one after the handshake,
     // since the path from the core to the read mux is registered.
     task automatic check_core_read(input logic [7:0] address, input longint handshake_edge, input logic [31:0] data,
@@ -1236,7 +1257,7 @@
                 if (axi_bresp != write_expected_response)
                     fail($sformatf("write of %02h on clk_ctrl edge %0d answered %0b, expected %0b (%s)", write_address,
                                    write_edge, axi_bresp, write_expected_response, core_reset_edges()));
-                if (is_core_register(write_address))
+                if (is_writable_core_register(write_address))
                     count_core_answer(write_edge, axi_bresp);
             end
             if (write_state == RESPONSE_HELD && axi_bvalid && axi_bresp != held_bresp)
@@ -1248,9 +1269,9 @@
             if (read_state == RESPONSE_DUE && axi_rvalid) begin
                 if (is_core_register(read_address))
                     check_core_read(read_address, read_edge, axi_rdata, axi_rresp);
-                else if (axi_rresp != OKAY || axi_rdata != read_value_ctrl)
-                    fail($sformatf("read of %02h returned %08h resp %0b, expected %08h OKAY",
-                                   read_address, axi_rdata, axi_rresp, read_value_ctrl));
+                else if (axi_rresp != read_expected_response || axi_rdata != read_value_ctrl)
+                    fail($sformatf("read of %02h returned %08h resp %0b, expected %08h resp %0b",
+                                   read_address, axi_rdata, axi_rresp, read_value_ctrl, read_expected_response));
             end
             if (read_state == RESPONSE_HELD && axi_rvalid && (axi_rdata != held_rdata || axi_rresp != held_rresp))
                 fail("rdata or rresp changed before rready");
@@ -1286,6 +1307,7 @@
             // responses
             if (axi_bvalid && axi_bready) begin
                 b_handshakes = b_handshakes + 1;
+                last_b_edge = e;
                 last_bresp = axi_bresp;
                 write_state = RESPONSE_NONE;
             end else if (write_state == RESPONSE_DUE)
@@ -1293,6 +1315,7 @@
             held_bresp = axi_bresp;
             if (axi_rvalid && axi_rready) begin
                 r_handshakes = r_handshakes + 1;
+                last_r_edge = e;
                 last_rresp = axi_rresp;
                 last_rdata = axi_rdata;
                 read_state = RESPONSE_NONE;
@@ -1308,6 +1331,7 @@
                 read_address = {axi_araddr[7:2], 2'b00};
                 read_edge = e;
                 read_state = RESPONSE_DUE;
+                read_expected_response = is_mapped(read_address) ? OKAY : SLVERR;
                 case (read_address)
                     ADDRESS_ID:     read_value_ctrl = ID_VALUE;
                     ADDRESS_THRESH: read_value_ctrl = {16'b0, thresh_model};
@@ -1321,7 +1345,7 @@
                 write_address = address;
                 write_edge = e;
                 write_state = RESPONSE_DUE;
-                write_expected_response = (is_core_register(address) && core_seen_in_reset(e)) ? SLVERR : OKAY;
+                write_expected_response = write_answer(address, core_seen_in_reset(e));
                 acting = (write_expected_response == OKAY);
                 if (read_handshake && read_address == address)
                     same_edge_pairs = same_edge_pairs + 1;
@@ -2664,6 +2688,616 @@
         read_register(ADDRESS_ID, value);
     endtask
 
+    // error answers of release 1.1
+
+    logic [31:0] known_values [9];
+    int          window_hits [3][8];
+    int          closing_flushes_ignored = 0;
+    logic [7:0]  unmapped_words [16] = '{8'h24, 8'h28, 8'h34, 8'h40, 8'h44, 8'h48, 8'h4C, 8'h50, 8'h60, 8'h84, 8'h90,
+                                         8'hA0, 8'hC4, 8'hCC, 8'hE0, 8'hFC};
+    logic [7:0]  read_only_registers [6] = '{ADDRESS_ID, ADDRESS_STATUS, ADDRESS_RESULTS, ADDRESS_REJECTED,
+                                              ADDRESS_REJECT_PIXELS, ADDRESS_PARTIAL};
+
+    // Keep the register table as written, apart from the monitor's rules, so that each checks the other. A row
+    // holds the answers to a read with the core running and in reset, then to a write in the same order.
+    function automatic logic [1:0] table_answer(input logic [7:0] address, input bit write, input bit in_reset);
+        logic [7:0] row;
+        case ({address[7:2], 2'b00})
+            ADDRESS_ID:            row = {OKAY, OKAY, SLVERR, SLVERR};
+            ADDRESS_THRESH:        row = {OKAY, OKAY, OKAY, OKAY};
+            ADDRESS_CONTROL:       row = {OKAY, SLVERR, OKAY, SLVERR};
+            ADDRESS_STATUS:        row = {OKAY, SLVERR, SLVERR, SLVERR};
+            ADDRESS_EVENTS:        row = {OKAY, SLVERR, OKAY, SLVERR};
+            ADDRESS_RESULTS, ADDRESS_REJECTED, ADDRESS_REJECT_PIXELS, ADDRESS_PARTIAL:
+                                   row = {OKAY, SLVERR, SLVERR, SLVERR};
+            default:               row = {SLVERR, SLVERR, SLVERR, SLVERR};
+        endcase
+        return row[6 - 4 * int'(write) - 2 * int'(in_reset) +: 2];
+    endfunction
+
+    function automatic string register_name(input logic [7:0] address);
+        case ({address[7:2], 2'b00})
+            ADDRESS_ID:            return "ID";
+            ADDRESS_THRESH:        return "THRESH";
+            ADDRESS_CONTROL:       return "CONTROL";
+            ADDRESS_STATUS:        return "STATUS";
+            ADDRESS_EVENTS:        return "EVENTS";
+            ADDRESS_RESULTS:       return "RESULTS";
+            ADDRESS_REJECTED:      return "REJECTED_SUBFRAMES";
+            ADDRESS_REJECT_PIXELS: return "REJECT_PIXELS";
+            ADDRESS_PARTIAL:       return "PARTIAL_PIXELS";
+            default:               return $sformatf("unmapped %02h", address);
+        endcase
+    endfunction
+
+    // value that a read of a word returns, from the values last read while the core ran
+    function automatic logic [31:0] expected_read(input logic [7:0] word, input bit in_reset);
+        if (word > ADDRESS_PARTIAL || (in_reset && word >= ADDRESS_CONTROL))
+            return '0;
+        return known_values[word[5:2]];
+    endfunction
+
+    // pool pair other than the one in THRESH
+    function automatic logic [15:0] other_thresholds();
+        int first;
+        first = random_below(threshold_count);
+        for (int t = 0; t < threshold_count; t++)
+            if (threshold_pool[(first + t) % threshold_count] != known_values[1][15:0])
+                return threshold_pool[(first + t) % threshold_count];
+        return known_values[1][15:0] ^ 16'h2020;
+    endfunction
+
+    function automatic logic [31:0] sweep_data(input logic [7:0] word, input int pattern);
+        case (pattern)
+            0:       return {16'b0, other_thresholds()};
+            1:       return 32'hFFFF_FFFF;
+            2:       return 32'h0000_0000;
+            3:       return random_word();
+            4:       return {16'hABCD, other_thresholds()};
+            5:       return 32'h0000_000F;
+            6:       return 32'h0000_0F0F;
+            default: return ~known_values[word > ADDRESS_PARTIAL ? 1 : int'(word[5:2])];
+        endcase
+    endfunction
+
+    // follow a THRESH write in the known values
+    task automatic track_thresh(input logic [31:0] data, input logic [3:0] strobe_bits);
+        if (strobe_bits[0])
+            known_values[1][7:0] = clamp_multiple(data[7:0]);
+        if (strobe_bits[1])
+            known_values[1][15:8] = clamp_multiple(data[15:8]);
+    endtask
+
+    // read every mapped register and check it against the known values
+    task automatic check_registers_kept(input string step, input bit in_reset);
+        logic [31:0] value;
+        logic [31:0] expected;
+        logic [1:0] response;
+        logic [7:0] address;
+        bit lost;
+        for (int r = 0; r < 9; r++) begin
+            address = 8'(4 * r);
+            axi_read(address, value, response, lost);
+            expected = expected_read(address, in_reset);
+            if (lost || value != expected || response != table_answer(address, 1'b0, in_reset))
+                fail($sformatf("%s: %s reads %08h resp %0b, expected %08h resp %0b", step, register_name(address), value,
+                               response, expected, table_answer(address, 1'b0, in_reset)));
+        end
+    endtask
+
+    // take the known values from the registers while the core runs
+    task automatic capture_registers();
+        logic [31:0] value;
+        known_values[0] = ID_VALUE;
+        known_values[2] = '0;
+        for (int r = 1; r < 9; r++)
+            if (r != 2) begin
+                read_register(8'(4 * r), value);
+                known_values[r] = value;
+            end
+    endtask
+
+    // Write each word at its four byte offsets with every strobe pattern once, paired with other data from word
+    // to word, then read it at each offset. CONTROL and EVENTS get data that acts on nothing while the core runs.
+    task automatic sweep_table(input bit in_reset);
+        logic [7:0] words [$];
+        logic [7:0] word;
+        logic [7:0] address;
+        logic [31:0] data;
+        logic [31:0] value;
+        logic [31:0] first_value;
+        logic [3:0] strobe_bits;
+        logic [1:0] response;
+        logic [1:0] first_write;
+        logic [1:0] first_read;
+        bit lost;
+        logic [3:0] strobe_patterns [8] = '{4'h0, 4'hF, 4'h1, 4'h2, 4'h4, 4'h8, 4'h3, 4'hC};
+
+        for (int r = 0; r < 9; r++)
+            words.push_back(8'(4 * r));
+        foreach (unmapped_words[i])
+            words.push_back(unmapped_words[i]);
+        foreach (words[w]) begin
+            word = words[w];
+
+            // write at every offset
+            for (int p = 0; p < 8; p++) begin
+                address = word + 8'(p / 2);
+                strobe_bits = strobe_patterns[(p + w) % 8];
+                data = sweep_data(word, p);
+                if (!in_reset && is_writable_core_register(word) && strobe_bits[0])
+                    data[3:0] = 4'h0;
+                axi_write(address, data, strobe_bits, response, lost);
+                if (word == ADDRESS_THRESH)
+                    track_thresh(data, strobe_bits);
+                if (lost || response != table_answer(word, 1'b1, in_reset))
+                    fail($sformatf("table: write of %02h (%s) with data %08h strobes %4b answered %0b, expected %0b",
+                                   address, register_name(word), data, strobe_bits, response,
+                                   table_answer(word, 1'b1, in_reset)));
+                if (p == 0)
+                    first_write = response;
+                else if (response != first_write)
+                    fail($sformatf("E4: write of %02h with strobes %4b answered %0b, the first write of %02h %0b", address,
+                                   strobe_bits, response, word, first_write));
+            end
+
+            // read at every offset
+            for (int offset = 0; offset < 4; offset++) begin
+                address = word + 8'(offset);
+                axi_read(address, value, response, lost);
+                if (lost || value != expected_read(word, in_reset) || response != table_answer(word, 1'b0, in_reset))
+                    fail($sformatf("table: read of %02h (%s) returned %08h resp %0b, expected %08h resp %0b", address,
+                                   register_name(word), value, response, expected_read(word, in_reset),
+                                   table_answer(word, 1'b0, in_reset)));
+                if (offset == 0) begin
+                    first_read = response;
+                    first_value = value;
+                end else if (response != first_read || value != first_value)
+                    fail($sformatf("E4: read of %02h returned %08h resp %0b, %02h returned %08h resp %0b", address, value,
+                                   response, word, first_value, first_read));
+            end
+
+            check_registers_kept($sformatf("table: after writes to %s", register_name(word)), in_reset);
+        end
+        note($sformatf("E4: %0d words written with eight strobe and data pairs and read at all four byte offsets, answers alike",
+                       words.size()));
+    endtask
+
+    // E3: write each read-only register with all strobes and with none
+    task automatic write_read_only(input bit in_reset);
+        logic [1:0] response;
+        bit lost;
+        foreach (read_only_registers[i])
+            for (int k = 0; k < 2; k++) begin
+                axi_write(read_only_registers[i], k == 0 ? 32'hFFFF_FFFF : ~expected_read(read_only_registers[i], 1'b0),
+                          k == 0 ? 4'hF : 4'h0, response, lost);
+                if (lost || response != SLVERR)
+                    fail($sformatf("E3: write of %s with the core %s answered %0b, expected SLVERR",
+                                   register_name(read_only_registers[i]), in_reset ? "in reset" : "running", response));
+            end
+        check_registers_kept(in_reset ? "E3: read-only registers written in the window"
+                                      : "E3: read-only registers written outside the window", in_reset);
+    endtask
+
+    // E5: THRESH-like data to the words that alias THRESH when bits 7:6 are dropped
+    task automatic write_thresh_aliases();
+        logic [7:0] aliases [3] = '{8'h44, 8'h84, 8'hC4};
+        logic [31:0] value;
+        logic [1:0] response;
+        bit lost;
+        note("E5: THRESH-like data written to 0x44, 0x84 and 0xC4");
+        foreach (aliases[i])
+            for (int offset = 0; offset < 4; offset += 3) begin
+                axi_write(aliases[i] + 8'(offset), {16'b0, other_thresholds()}, 4'hF, response, lost);
+                if (lost || response != SLVERR)
+                    fail($sformatf("E5: write of %02h answered %0b, expected SLVERR", aliases[i] + 8'(offset), response));
+                read_register(ADDRESS_THRESH, value);
+                if (value != known_values[1])
+                    fail($sformatf("E5: THRESH reads %08h after a write of %02h, expected %08h kept", value,
+                                   aliases[i] + 8'(offset), known_values[1]));
+            end
+        check_registers_kept("E5: registers after the writes to the THRESH aliases", 1'b0);
+    endtask
+
+    // the running column's writes that act on the core
+    task automatic write_acting();
+        logic [1:0] response;
+        bit lost;
+        note("table, core running: EVENTS bit cleared and a CONTROL flush, each answered OKAY");
+
+        // clear code_missing alone, after a write whose strobes leave bits 3:0 alone
+        axi_write(ADDRESS_EVENTS, 32'h0000_000F, 4'b1110, response, lost);
+        if (lost || response != OKAY)
+            fail($sformatf("table: EVENTS write without byte 0 answered %0b, expected OKAY", response));
+        axi_write(ADDRESS_EVENTS, {28'b0, EVENT_CODE_MISSING}, 4'b0001, response, lost);
+        if (lost || response != OKAY)
+            fail($sformatf("table: EVENTS write clearing code_missing answered %0b, expected OKAY", response));
+        known_values[4][3:0] = known_values[4][3:0] & ~EVENT_CODE_MISSING;
+
+        // flush the pending code
+        axi_write(ADDRESS_CONTROL, 32'h0000_0002, 4'b0001, response, lost);
+        if (lost || response != OKAY)
+            fail($sformatf("table: CONTROL flush answered %0b, expected OKAY", response));
+        known_values[3][3:2] = 2'd0;
+        wait_cycles(4);
+        check_registers_kept("table: writes that act", 1'b0);
+    endtask
+
+    // E1: an error response held with bready low while a THRESH write waits behind it
+    task automatic held_error_response();
+        logic [15:0] thresholds;
+        logic [31:0] value;
+        logic [1:0] response;
+        bit lost;
+        int writes;
+        int answers;
+        longint answer_edge;
+        note("E1: SLVERR to a write of 0xFC held six cycles with bready low, a THRESH write waiting");
+        thresholds = other_thresholds();
+        ctrl_drive_point();
+        writes = aw_handshakes;
+        answers = b_handshakes;
+        axi_awaddr = 8'hFC;
+        axi_wdata = {16'b0, thresholds};
+        axi_wstrb = 4'hF;
+        axi_awvalid = 1'b1;
+        axi_wvalid = 1'b1;
+        while (aw_handshakes == writes)
+            ctrl_drive_point();
+
+        // present THRESH at once and read it back while the response waits
+        axi_awaddr = ADDRESS_THRESH;
+        fork
+            begin
+                for (int i = 0; i < 6; i++) begin
+                    if (!axi_bvalid || axi_bresp != SLVERR || axi_awready || aw_handshakes != writes + 1)
+                        fail($sformatf("E1: cycle %0d with bready low has bvalid %0b bresp %0b awready %0b and %0d writes taken, expected 1 10 0 and 1",
+                                       i, axi_bvalid, axi_bresp, axi_awready, aw_handshakes - writes));
+                    ctrl_drive_point();
+                end
+            end
+            begin
+                axi_read(ADDRESS_THRESH, value, response, lost);
+                if (lost || value != known_values[1])
+                    fail($sformatf("E1: THRESH read while the error response waited returned %08h, expected %08h", value,
+                                   known_values[1]));
+            end
+        join
+
+        // let the response go, then the THRESH write completes two clk_ctrl edges later
+        axi_bready = 1'b1;
+        while (b_handshakes == answers)
+            ctrl_drive_point();
+        answer_edge = last_b_edge;
+        if (last_bresp != SLVERR)
+            fail($sformatf("E1: the write of 0xFC transferred resp %0b, expected SLVERR", last_bresp));
+        while (aw_handshakes == writes + 1)
+            ctrl_drive_point();
+        axi_awvalid = 1'b0;
+        axi_wvalid = 1'b0;
+        if (last_aw_edge != answer_edge + 4)
+            fail($sformatf("E1: THRESH write completed on clk_ctrl edge %0d, expected %0d, the second clk_ctrl edge after the error response",
+                           last_aw_edge, answer_edge + 4));
+        while (b_handshakes == answers + 1)
+            ctrl_drive_point();
+        axi_bready = 1'b0;
+        if (last_bresp != OKAY)
+            fail($sformatf("E1: the THRESH write behind the error answered %0b, expected OKAY", last_bresp));
+        track_thresh({16'b0, thresholds}, 4'hF);
+        read_register(ADDRESS_THRESH, value);
+        if (value != known_values[1])
+            fail($sformatf("E1: THRESH reads %08h after the waiting write, expected %08h", value, known_values[1]));
+    endtask
+
+    // E6: an unmapped read presented while a THRESH read waits on rready
+    task automatic read_behind_pending_read();
+        int reads;
+        int answers;
+        longint answer_edge;
+        note("E6: read of 0xC6 presented while a THRESH read waits five cycles with rready low");
+        ctrl_drive_point();
+        reads = ar_handshakes;
+        answers = r_handshakes;
+        axi_araddr = ADDRESS_THRESH;
+        axi_arvalid = 1'b1;
+        while (ar_handshakes == reads)
+            ctrl_drive_point();
+
+        // hold rready low with the next read presented
+        axi_araddr = 8'hC6;
+        for (int i = 0; i < 5; i++) begin
+            if (!axi_rvalid || axi_rdata != known_values[1] || axi_rresp != OKAY || axi_arready || ar_handshakes != reads + 1)
+                fail($sformatf("E6: cycle %0d with rready low has rvalid %0b rdata %08h rresp %0b arready %0b, expected 1 %08h 00 0",
+                               i, axi_rvalid, axi_rdata, axi_rresp, axi_arready, known_values[1]));
+            ctrl_drive_point();
+        end
+
+        // let the response go, then the unmapped read completes two clk_ctrl edges later
+        axi_rready = 1'b1;
+        while (r_handshakes == answers)
+            ctrl_drive_point();
+        answer_edge = last_r_edge;
+        if (last_rdata != known_values[1] || last_rresp != OKAY)
+            fail($sformatf("E6: the THRESH read transferred %08h resp %0b, expected %08h OKAY", last_rdata, last_rresp,
+                           known_values[1]));
+        while (ar_handshakes == reads + 1)
+            ctrl_drive_point();
+        axi_arvalid = 1'b0;
+        if (last_ar_edge != answer_edge + 4)
+            fail($sformatf("E6: read of 0xC6 completed on clk_ctrl edge %0d, expected %0d, the second clk_ctrl edge after the first response",
+                           last_ar_edge, answer_edge + 4));
+        while (r_handshakes == answers + 1)
+            ctrl_drive_point();
+        axi_rready = 1'b0;
+        if (last_rdata != '0 || last_rresp != SLVERR)
+            fail($sformatf("E6: read of 0xC6 returned %08h resp %0b, expected 0 SLVERR", last_rdata, last_rresp));
+    endtask
+
+    // E7: a read and a write on one edge, each pairing of mapped and unmapped twice
+    task automatic same_edge_answers();
+        logic [7:0] read_addresses [8] = '{ADDRESS_THRESH, ADDRESS_ID, ADDRESS_THRESH, ADDRESS_RESULTS, 8'h44, 8'h24,
+                                           8'hFC, 8'h80};
+        logic [7:0] write_addresses [8] = '{ADDRESS_THRESH, ADDRESS_STATUS, 8'hC4, 8'h94, ADDRESS_THRESH, ADDRESS_EVENTS,
+                                            8'h24, 8'hC0};
+        string pairings [4] = '{"mapped read, mapped write", "mapped read, unmapped write", "unmapped read, mapped write",
+                                "unmapped read, unmapped write"};
+        logic [31:0] data;
+        logic [31:0] value;
+        logic [31:0] expected;
+        logic [1:0] read_response;
+        logic [1:0] write_response;
+        bit read_lost;
+        bit write_lost;
+        note("E7: reads and writes completing on one edge, every pairing of mapped and unmapped");
+        for (int p = 0; p < 8; p++) begin
+            data = (write_addresses[p] == ADDRESS_EVENTS) ? 32'h0 : {16'b0, other_thresholds()};
+            expected = expected_read(read_addresses[p], 1'b0);
+            fork
+                axi_write(write_addresses[p], data, 4'hF, write_response, write_lost);
+                axi_read(read_addresses[p], value, read_response, read_lost);
+            join
+            if (write_addresses[p] == ADDRESS_THRESH)
+                track_thresh(data, 4'hF);
+            if (last_aw_edge != last_ar_edge)
+                fail($sformatf("E7 (%s): read completed on clk_ctrl edge %0d, write on %0d, expected one edge",
+                               pairings[p / 2], last_ar_edge, last_aw_edge));
+            if (read_lost || write_lost || value != expected || read_response != table_answer(read_addresses[p], 1'b0, 1'b0)
+                || write_response != table_answer(write_addresses[p], 1'b1, 1'b0))
+                fail($sformatf("E7 (%s): read of %02h returned %08h resp %0b and write of %02h answered %0b, expected %08h resp %0b and %0b",
+                               pairings[p / 2], read_addresses[p], value, read_response, write_addresses[p], write_response,
+                               expected, table_answer(read_addresses[p], 1'b0, 1'b0),
+                               table_answer(write_addresses[p], 1'b1, 1'b0)));
+        end
+        check_registers_kept("E7: registers after the paired accesses", 1'b0);
+    endtask
+
+    // Number a completing edge near the window, 0 to 3 from three edges before the entry edge and 4 to 7 from
+    // one edge before the first edge out.
+    function automatic int window_position(input longint edge_number);
+        if (edge_number >= core_assert_edge - 3 && edge_number <= core_assert_edge)
+            return int'(edge_number - core_assert_edge + 3);
+        if (edge_number >= core_release_edge - 1 && edge_number <= core_release_edge + 2)
+            return int'(edge_number - core_release_edge + 5);
+        return -1;
+    endfunction
+
+    // E2: back-to-back writes of EVENTS and CONTROL, and reads of RESULTS and 0x28, across one core reset
+    task automatic window_case(input int shift, input int length);
+        longint start;
+        longint write_edges [$];
+        logic [7:0] write_addresses [$];
+        logic [1:0] write_responses [$];
+        longint read_edges [$];
+        logic [7:0] read_addresses [$];
+        logic [1:0] read_responses [$];
+        logic [1:0] expected;
+        logic [1:0] response;
+        logic [31:0] value;
+        bit lost;
+        bit flushed;
+        bit closing_flush;
+        int position;
+
+        // line up on a clk_ctrl edge
+        while (clk_ctrl != 1'b1)
+            wait_drive();
+        start = cycle;
+        fork
+            // EVENTS and CONTROL in turn
+            begin
+                logic [1:0] write_response;
+                bit write_lost;
+                for (int i = 0; core_release_edge <= start || cycle < core_release_edge + 4; i++) begin
+                    write_addresses.push_back(i % 2 == 0 ? ADDRESS_EVENTS : ADDRESS_CONTROL);
+                    axi_write(write_addresses[i], i % 2 == 0 ? 32'h0000_000F : 32'h0000_0003, 4'hF, write_response, write_lost);
+                    write_edges.push_back(last_aw_edge);
+                    write_responses.push_back(write_response);
+                end
+            end
+
+            // RESULTS and an unmapped word in turn
+            begin
+                logic [31:0] read_value;
+                logic [1:0] read_response;
+                bit read_lost;
+                for (int i = 0; core_release_edge <= start || cycle < core_release_edge + 4; i++) begin
+                    read_addresses.push_back(i % 2 == 0 ? ADDRESS_RESULTS : 8'h28);
+                    axi_read(read_addresses[i], read_value, read_response, read_lost);
+                    read_edges.push_back(last_ar_edge);
+                    read_responses.push_back(read_response);
+                end
+            end
+
+            // core pin, then a frame code in the first cycle after the reset
+            begin
+                while (cycle < start + 9 + shift)
+                    wait_drive();
+                pulse_reset(1'b1, 1'b0, length, 0);
+                wait_core_release(start);
+                send_code(pool_code());
+            end
+        join
+
+        // judge each answer against the window, from one edge before the entry edge through the first edge out
+        flushed = 1'b0;
+        closing_flush = 1'b0;
+        foreach (write_edges[i]) begin
+            expected = (write_edges[i] >= core_assert_edge - 1 && write_edges[i] <= core_release_edge) ? SLVERR : OKAY;
+            if (write_responses[i] != expected)
+                fail($sformatf("E2: write of %s on clk_ctrl edge %0d answered %0b, expected %0b (window from edge %0d through %0d)",
+                               register_name(write_addresses[i]), write_edges[i], write_responses[i], expected,
+                               core_assert_edge - 1, core_release_edge));
+            if (write_addresses[i] == ADDRESS_CONTROL && expected == OKAY && write_edges[i] > core_release_edge)
+                flushed = 1'b1;
+            if (write_addresses[i] == ADDRESS_CONTROL && write_edges[i] >= core_release_edge - 1
+                && write_edges[i] <= core_release_edge)
+                closing_flush = 1'b1;
+            position = window_position(write_edges[i]);
+            if (position >= 0)
+                window_hits[write_addresses[i] == ADDRESS_CONTROL][position]++;
+        end
+        foreach (read_edges[i]) begin
+            expected = (read_addresses[i] != ADDRESS_RESULTS
+                        || (read_edges[i] >= core_assert_edge - 1 && read_edges[i] <= core_release_edge)) ? SLVERR : OKAY;
+            if (read_responses[i] != expected)
+                fail($sformatf("E2: read of %s on clk_ctrl edge %0d answered %0b, expected %0b (window from edge %0d through %0d)",
+                               register_name(read_addresses[i]), read_edges[i], read_responses[i], expected,
+                               core_assert_edge - 1, core_release_edge));
+            position = window_position(read_edges[i]);
+            if (position >= 0 && read_addresses[i] == ADDRESS_RESULTS)
+                window_hits[2][position]++;
+        end
+
+        // The code pushed on the first edge out stays unless a CONTROL flush answered OKAY acted after it.
+        wait_cycles(4);
+        axi_read(ADDRESS_STATUS, value, response, lost);
+        if (value[3:2] != (flushed ? 2'd0 : 2'd1))
+            fail($sformatf("E2: STATUS shows %0d frame codes after the reset, expected %0d (CONTROL flush answered OKAY after the first edge out: %0b)",
+                           value[3:2], flushed ? 0 : 1, flushed));
+        if (closing_flush && !flushed)
+            closing_flushes_ignored++;
+    endtask
+
+    task automatic run_errors();
+        logic [1:0] response;
+        bit lost;
+        longint start;
+        int answers;
+        int cases;
+        longint running_start;
+        string hit_names [3] = '{"EVENTS write", "CONTROL write", "RESULTS read"};
+        string position_names [8] = '{"three edges before the entry edge", "two edges before the entry edge",
+                                      "one edge before the entry edge", "on the entry edge",
+                                      "one edge before the first edge out", "on the first edge out",
+                                      "one edge after the first edge out", "two edges after the first edge out"};
+
+        // give every register a value that a stray write would change
+        note("registers set: beats dropped, codes overflowed, a pass restarted, a frame without code, counters counted");
+        write_register(ADDRESS_THRESH, {16'b0, wide_thresholds()});
+        queue_garbage(6);
+        wait_stream_sent();
+        send_code(pool_code());
+        send_code(pool_code());
+        send_code(pool_code());
+        wait_cycles(6);
+        queue_pass(random_below(strip_count), 1'b1, 100);
+        queue_pass(random_below(strip_count), 1'b1);
+        queue_pass(0, 1'b0, 256, -1, '0, 1'b0, 1'b1);
+        queue_pass(random_below(strip_count), 1'b1);
+        queue_pass(0, 1'b0, 256, -1, '0, 1'b0, 1'b1);
+        wait_idle();
+        send_code(pool_code());
+        wait_cycles(8);
+        expect_model(events_model == 4'hF && code_queue.size() == 1 && write_synced, "every event raised and a code pending");
+        expect_model(count_rejected_subframes > 0 && count_reject_pixels > 0 && count_partial_pixels > 0, "counters all moved");
+        capture_registers();
+        note($sformatf("THRESH %08h STATUS %08h EVENTS %08h counters %0d %0d %0d %0d", known_values[1], known_values[3],
+                       known_values[4], known_values[5], known_values[6], known_values[7], known_values[8]));
+
+        // running column
+        running_start = cycle;
+        note($sformatf("table, core running: %0d mapped and %0d unmapped words from 0x24 to 0xFF", 9, $size(unmapped_words)));
+        sweep_table(1'b0);
+        note("E3: read-only registers written outside the window");
+        write_read_only(1'b0);
+        write_thresh_aliases();
+        write_acting();
+
+        // review cases with the core running
+        held_error_response();
+        read_behind_pending_read();
+        same_edge_answers();
+        check_registers_kept("registers after the running column", 1'b0);
+        expect_model(!core_reset_hold && core_release_edge < running_start, "core running through the column");
+
+        // in-reset column, with the core pin held low throughout
+        note("table, core in reset: the pin held low through every access");
+        wait_drive();
+        rst_core_n = 1'b0;
+        while (!core_reset_hold)
+            wait_cycles(1);
+        sweep_table(1'b1);
+        note("E3: read-only registers written in the window");
+        write_read_only(1'b1);
+        expect_model(core_reset_hold && core_seen_in_reset(last_aw_edge) && core_seen_in_reset(last_ar_edge),
+                     "every access of the column inside the window");
+        wait_drive();
+        rst_core_n = 1'b1;
+        wait_core_live();
+        wait_cycles(4);
+        for (int r = 3; r < 9; r++)
+            known_values[r] = '0;
+        check_registers_kept("core registers cleared by the reset, THRESH kept", 1'b0);
+
+        // E2
+        note("E2: EVENTS and CONTROL written and RESULTS read on every clk_ctrl edge around 32 core resets");
+        cases = 0;
+        for (int length = 4; length <= 5; length++)
+            for (int shift = 0; shift < 16; shift++) begin
+                window_case(shift, length);
+                cases = cases + 1;
+                if (cases % 8 == 0)
+                    note($sformatf("E2: %0d core resets done", cases));
+            end
+        foreach (window_hits[kind])
+            for (int position = 0; position < 8; position++)
+                expect_model(window_hits[kind][position] > 0,
+                             $sformatf("E2: %s completing %s", hit_names[kind], position_names[position]));
+        note($sformatf("E2: %0d resets with a CONTROL flush on the window's last edges left unacted", closing_flushes_ignored));
+        expect_model(closing_flushes_ignored > 0, "E2: CONTROL flush on the closing edge of the window");
+        note($sformatf("core register answers: %0d SLVERR, %0d OKAY on the clk_ctrl edge next to the SLVERR window",
+                       slverr_answers, okay_next_to_window));
+        expect_model(slverr_answers > 0 && okay_next_to_window > 0, "core register accesses on both sides of the window edges");
+        capture_registers();
+
+        // E8
+        note("E8: write of 0x24 in the first cycle after a control reset");
+        start = cycle;
+        fork
+            pulse_reset(1'b0, 1'b1, 0, 8);
+            begin
+                wait_ctrl_release(start);
+                answers = b_handshakes;
+                axi_write(8'h24, {16'b0, other_thresholds()}, 4'hF, response, lost, 0, 1'b1);
+            end
+        join
+        if (lost || response != SLVERR || b_handshakes != answers + 1)
+            fail($sformatf("E8: write of 0x24 after the control reset got %0d responses, last %0b, expected one SLVERR",
+                           b_handshakes - answers, response));
+        ctrl_drive_point();
+        axi_bready = 1'b1;
+        for (int i = 0; i < 6; i++) begin
+            ctrl_drive_point();
+            if (axi_bvalid)
+                fail($sformatf("E8: bvalid high %0d cycles after the response to 0x24", i + 1));
+        end
+        axi_bready = 1'b0;
+        if (b_handshakes != answers + 1)
+            fail($sformatf("E8: %0d responses to one write of 0x24, expected one", b_handshakes - answers));
+        known_values[1] = {16'b0, THRESH_RESET};
+        check_registers_kept("E8: registers after the control reset", 1'b0);
+    endtask
+
     // main
 
     initial begin : main
@@ -2695,6 +3329,7 @@
             "reset_ctrl":   run_resets(1'b0, 1'b1);
             "reset_both":   run_resets(1'b1, 1'b1);
             "registers":    run_registers();
+            "errors":       run_errors();
             default:        fail($sformatf("unknown test %s", test_name));
         endcase
 
