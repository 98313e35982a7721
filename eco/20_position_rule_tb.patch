--- a/tb/goslarite_tb.sv
+++ b/tb/goslarite_tb.sv
@@ -29,6 +29,7 @@
     localparam logic [6:0] ADDRESS_DOPPLER_TOLERANCE = 7'h07;
     localparam logic [6:0] ADDRESS_MAX_FLIP_WEIGHT = 7'h08;
     localparam logic [6:0] ADDRESS_AGE_PERIOD = 7'h09;
+    localparam logic [6:0] ADDRESS_POSITION_RULE = 7'h0A;
     localparam logic [6:0] ADDRESS_BURSTS = 7'h10;
     localparam logic [6:0] ADDRESS_CUT_BURSTS = 7'h11;
     localparam logic [6:0] ADDRESS_DUPLICATES = 7'h12;
@@ -381,6 +382,14 @@
         end
     endtask
 
+    // a part of a run that counts its messages afresh
+    task automatic new_part();
+        u_message.clear();
+        compared = 0;
+        expect_queue.delete();
+        expect_index = 0;
+    endtask
+
     // register access
 
     task automatic write_register(input logic [6:0] address, input logic [31:0] data);
@@ -680,6 +689,25 @@
         end
     endtask
 
+    // an ECO case from rst_n, with POSITION_RULE at its reset value of 1
+    task automatic play_eco_case(input string name);
+        new_part();
+        start_chip(100.0);
+        play_case({"eco/", name});
+    endtask
+
+    // a frozen chip's case from rst_n, with POSITION_RULE written 0 first
+    task automatic play_frozen_case(input string name);
+        new_part();
+        start_chip(100.0);
+        frozen_matching();
+        play_case(name);
+    endtask
+
+    task automatic frozen_matching();
+        write_register(ADDRESS_POSITION_RULE, 32'd0);
+    endtask
+
     task automatic wait_count(input int count, input int timeout_cycles);
         int waited;
         waited = 0;
@@ -843,9 +871,10 @@
         u_frame.random_state = next_random() | 1;
         u_message.random_state = next_random() | 1;
         case (test)
-            "registers": watchdog_us = 1500.0;
-            "entries": watchdog_us = 3000.0;
-            "resets", "reset_sweep", "rules", "backpressure": watchdog_us = 1000.0;
+            "entries": watchdog_us = 5000.0;
+            "position", "case": watchdog_us = 4500.0;
+            "registers", "rules", "ageing": watchdog_us = 1500.0;
+            "resets", "reset_sweep", "backpressure": watchdog_us = 1000.0;
             default: watchdog_us = 500.0;
         endcase
         case (test)
@@ -857,9 +886,11 @@
             "reset_sweep": run_reset_sweep();
             "reset_random": run_reset_random();
             "review": run_review();
-            "rules": run_case_alone("rules");
-            "ageing": run_case_alone("ageing");
+            "rules": run_frozen_and_eco("rules");
+            "ageing": run_ageing();
             "entries": run_entries();
+            "position": run_position();
+            "case": run_case();
             default: begin
                 fail($sformatf("no run named %s", test));
             end
@@ -874,30 +905,48 @@
         int last;
         real cycles;
         start_chip(100.0);
-        play_case("workload");
+        play_case("eco/frozen_workload");
         first = full_bursts / 4;
         last = full_bursts - 1;
         cycles = (u_frame.last_time[last] - u_frame.last_time[first]) / core_period / real'(last - first);
         $display("workload: %0d bursts, steady part %0d to %0d, %0.1f core cycles a burst", full_bursts,
                  first, last, cycles);
         $display("FIGURE cycles_per_burst %0d", int'($ceil(cycles)));
+        play_frozen_case("workload");
     endtask
 
-    task automatic run_case_alone(input string name);
-        start_chip(100.0);
-        play_case(name);
+    task automatic run_frozen_and_eco(input string name);
+        play_eco_case({"frozen_", name});
+        play_frozen_case(name);
     endtask
 
     // every entry written, then a ring that wraps with an older copy at the write pointer
     task automatic run_entries();
-        run_case_alone("entries");
-        run_case_alone("excluded");
+        run_frozen_and_eco("entries");
+        play_frozen_case("excluded");
+    endtask
+
+    task automatic run_ageing();
+        run_frozen_and_eco("ageing");
+        play_eco_case("ageing");
+    endtask
+
+    // one case by name, for replay: +case=eco/position, or +case=rules +frozen_matching
+    task automatic run_case();
+        string name;
+        name = "";
+        void'($value$plusargs("case=%s", name));
+        if ($test$plusargs("frozen_matching")) begin
+            play_frozen_case(name);
+        end else begin
+            start_chip(100.0);
+            play_case(name);
+        end
     endtask
 
     // the review case file, then the review cases that the bench composes itself
     task automatic run_review();
-        start_chip(100.0);
-        play_case("review");
+        run_frozen_and_eco("review");
 
         // burst with a 200 link-clock gap after nibble 48, then a start in mid-burst at an odd nibble
         start_chip(100.0);
@@ -918,8 +967,10 @@
         int cuts_before;
         realtime held_time;
 
-        // rst_n at its minimum length
+        // rst_n at its minimum length; the traffic is the frozen chip's latency case, played with
+        // the rule off
         start_chip(100.0);
+        frozen_matching();
         load_probe();
         send_traffic(6, 120);
         expect_message(case_message(0));
@@ -939,9 +990,11 @@
         check_counter_values(1, 0, 0, 1, 1, 0, "after rst_n in mid-traffic");
         check_register(ADDRESS_HAMMING_MAX, 32'd5, "written first after rst_n");
         check_register(ADDRESS_SLOT_WINDOW, 32'd375, "after rst_n");
+        check_register(ADDRESS_POSITION_RULE, 32'd1, "after rst_n");
 
         // link_reset at nibble 100
         start_chip(100.0);
+        frozen_matching();
         send_traffic(6, 120);
         expect_message(case_message(0));
         expect_message(case_message(1));
@@ -955,10 +1008,12 @@
         wait_messages(3000);
         check_counter_values(6, 1, 0, 6, 3, 3, "after link_reset in mid-traffic");
         check_register(ADDRESS_HAMMING_MAX, 32'd5, "written first after link_reset");
+        check_register(ADDRESS_POSITION_RULE, 32'd0, "after link_reset");
 
         // core_reset in mid-burst while a message is held in flight; cuts counted in earlier
         // parts, where rst_n and link_reset may cut one, are left out
         start_chip(100.0);
+        frozen_matching();
         cuts_before = u_message.cut_messages;
         send_traffic(6, 120);
         expect_message(case_message(0));
@@ -988,9 +1043,11 @@
             fail("a message was cut by core_reset");
         end
         check_counter_values(6, 0, 0, 5, 3, 2, "after core_reset in mid-traffic");
+        check_register(ADDRESS_POSITION_RULE, 32'd0, "after core_reset");
 
         // transfers cut short by spi_cs_n in mid-traffic, each followed at once by a write
         start_chip(100.0);
+        frozen_matching();
         send_traffic(10, 120);
         for (int m = 0; m < 4; m++) begin
             expect_message(case_message(m));
@@ -1150,7 +1207,7 @@
         start_chip(100.0);
         u_frame.ready_lag = 7;
         u_message.ready_mode = 1;
-        play_case("workload");
+        play_case("eco/frozen_workload");
         u_message.ready_mode = 0;
 
         // hold msg_ready low until the queue, the search and the input FIFO are full
@@ -1186,13 +1243,20 @@
         end
     endtask
 
-    // isolated bursts with zero to three earlier copies
+    // isolated bursts with zero to three earlier copies, with the rule on and then off
     task automatic run_latency();
+        new_part();
+        start_chip(100.0);
+        play_case("eco/frozen_latency");
+        check_latency(1'b1);
+        play_frozen_case("latency");
+        check_latency(1'b0);
+    endtask
+
+    task automatic check_latency(input bit figure);
         int most_port;
         int port;
         logic [231:0] word;
-        start_chip(100.0);
-        play_case("latency");
         most_port = 0;
         for (int m = 0; m < u_message.messages.size(); m++) begin
             word = u_message.messages[m];
@@ -1218,7 +1282,9 @@
         if (latency_read > most_port) begin
             fail($sformatf("LATENCY_MAX %0d exceeds what the ports show (%0d)", latency_read, most_port));
         end
-        $display("FIGURE verdict_latency %0d", latency_read);
+        if (figure) begin
+            $display("FIGURE verdict_latency %0d", latency_read);
+        end
     endtask
 
     // every register: reset values, writable bits, read-only and unused addresses
@@ -1232,6 +1298,7 @@
             ADDRESS_DOPPLER_TOLERANCE: return 32'd4;
             ADDRESS_MAX_FLIP_WEIGHT: return 32'd4;
             ADDRESS_AGE_PERIOD: return 32'd720000;
+            ADDRESS_POSITION_RULE: return 32'd1;
             default: return 32'd0;
         endcase
     endfunction
@@ -1244,23 +1311,24 @@
             ADDRESS_DOPPLER_TOLERANCE: return 32'h0000_00FF;
             ADDRESS_MAX_FLIP_WEIGHT: return 32'h0000_000F;
             ADDRESS_AGE_PERIOD: return 32'h00FF_FFFF;
+            ADDRESS_POSITION_RULE: return 32'h0000_0001;
             default: return 32'h0;
         endcase
     endfunction
 
     function automatic bit defined_address(input logic [6:0] address);
-        return address <= 7'h02 || (address >= 7'h04 && address <= 7'h09)
+        return address <= 7'h02 || (address >= 7'h04 && address <= 7'h0A)
             || (address >= 7'h10 && address <= 7'h16);
     endfunction
 
     // unused addresses that differ from a defined one in one upper address bit
     function automatic bit probed_alias(input logic [6:0] address);
-        return address >= 7'h20 && (address & 7'h1F) inside {7'h00, 7'h04, 7'h05, 7'h09, 7'h10, 7'h16}
+        return address >= 7'h20 && (address & 7'h1F) inside {7'h00, 7'h04, 7'h05, 7'h09, 7'h0A, 7'h10, 7'h16}
             && (address[6:5] != 2'b11 || address[4]);
     endfunction
 
     task automatic check_configuration(input string what);
-        for (int a = ADDRESS_HAMMING_MAX; a <= ADDRESS_AGE_PERIOD; a++) begin
+        for (int a = ADDRESS_HAMMING_MAX; a <= ADDRESS_POSITION_RULE; a++) begin
             check_register(7'(a), reset_value(7'(a)), what);
         end
     endtask
@@ -1277,7 +1345,7 @@
         end
 
         // writable bits of the configuration
-        for (int a = ADDRESS_HAMMING_MAX; a <= ADDRESS_AGE_PERIOD; a++) begin
+        for (int a = ADDRESS_HAMMING_MAX; a <= ADDRESS_POSITION_RULE; a++) begin
             write_register(7'(a), 32'hFFFF_FFFF);
             check_register(7'(a), writable_bits(7'(a)), "after writing ones");
             write_register(7'(a), 32'h0);
@@ -1292,7 +1360,7 @@
         write_register(ADDRESS_ID, 32'h0);
         write_register(ADDRESS_STATUS, 32'hFFFF_FFFF);
         for (int a = 0; a < 128; a++) begin
-            if (!defined_address(7'(a)) && (a == 3 || a == 7'h0A || a == 7'h17 || probed_alias(7'(a)))) begin
+            if (!defined_address(7'(a)) && (a == 3 || a == 7'h0B || a == 7'h17 || probed_alias(7'(a)))) begin
                 write_register(7'(a), 32'hFFFF_FFFF);
             end
         end
@@ -1301,7 +1369,7 @@
         check_register(ADDRESS_STATUS, 32'h0, "after writes to read-only and unused addresses");
         check_configuration("after writes to read-only and unused addresses");
         for (int a = 0; a < 128; a++) begin
-            if (!defined_address(7'(a)) && (a == 3 || a == 7'h0A || a == 7'h17 || probed_alias(7'(a)))) begin
+            if (!defined_address(7'(a)) && (a == 3 || a == 7'h0B || a == 7'h17 || probed_alias(7'(a)))) begin
                 check_register(7'(a), 32'h0, "after a write to it");
             end
         end
@@ -1434,4 +1502,342 @@
                  counter_text(counter), early);
     endtask
 
+    // the position-report rule: every ECO scenario, then bursts that the bench composes itself
+    task automatic run_position();
+        play_eco_case("position");
+        play_eco_case("repeating");
+        play_eco_case("corrupted");
+        play_eco_case("hazards");
+        play_eco_case("types_0_31");
+        play_eco_case("types_32_63");
+        composed_position();
+    endtask
+
+    // composed bursts
+
+    localparam int OUTCOME_FAILS = 0;
+    localparam int OUTCOME_DECODES = 1;
+    localparam int OUTCOME_DUPLICATE = 2;
+
+    localparam int TYPE_POSITION = 1;
+    localparam int TYPE_STATIC = 5;
+    localparam int TYPE_CLASS_B = 18;
+    localparam int TYPE_STATIC_REPORT = 24;
+
+    // weak errors: each set of five fails alone, any two sets decode together with weight 0,
+    // and a pair decodes alone with weight 2; none touches the 38 tag bits
+    localparam int ERRORS_FIRST = 1;
+    localparam int ERRORS_SECOND = 2;
+    localparam int ERRORS_THIRD = 3;
+    localparam int ERRORS_PAIR = 4;
+
+    // message type bit 2 is d_4, so a weak error there reads type 1 as 5 and 5 as 1; the repeat
+    // indicator's lsb is d_0
+    localparam int TYPE_BIT_2 = 4;
+    localparam int REPEAT_BIT_0 = 0;
+
+    localparam logic [29:0] SHIP_A = 30'h1CF3_C95B;
+    localparam logic [29:0] SHIP_B = 30'h3768_5253;
+    localparam logic [29:0] SHIP_C = 30'h23D3_4F89;
+    localparam logic [29:0] SHIP_D = 30'h36D6_D7EA;
+    localparam logic [29:0] SHIP_E = 30'h3B26_4423;
+    localparam logic [29:0] SHIP_F = 30'h31FF_7A01;
+    localparam logic [29:0] SHIP_G = 30'h1DCD_35F0;
+    localparam logic [29:0] SHIP_H = 30'h1CEA_D21D;
+    localparam logic [29:0] SHIP_J = 30'h2080_78AF;
+    localparam logic [29:0] SHIP_K = 30'h36B9_1154;
+    localparam logic [29:0] SHIP_L = 30'h2597_B68C;
+    localparam logic [29:0] SHIP_M = 30'h0C27_5ADE;
+    localparam logic [29:0] SHIP_N = 30'h0BD1_799E;
+    localparam logic [29:0] SHIP_P = 30'h3373_1A4A;
+    localparam logic [29:0] SHIP_Q = 30'h20C3_1C70;
+
+    int composed_counts [6];
+
+    function automatic logic [15:0] crc_register(input logic [183:0] bits, input int count);
+        logic [15:0] register;
+        logic feedback;
+        register = 16'hFFFF;
+        for (int i = 0; i < count; i++) begin
+            feedback = register[0] ^ bits[i];
+            register = register >> 1;
+            if (feedback) begin
+                register ^= 16'h8408;
+            end
+        end
+        return register;
+    endfunction
+
+    // bits in reception order: each octet least significant bit first, so d_0 and d_1 are the
+    // repeat indicator and d_2 to d_7 the message type from its lsb; d_8 to d_37 are tag bits 29 to 0
+    function automatic logic [183:0] ais_frame(input int kind, input int repeat_indicator,
+                                               input logic [29:0] identity, input int content);
+        logic [183:0] bits;
+        logic [15:0] register;
+        int unsigned state;
+        bits = '0;
+        bits[0] = repeat_indicator[0];
+        bits[1] = repeat_indicator[1];
+        for (int k = 0; k < 6; k++) begin
+            bits[2 + k] = kind[k];
+        end
+        for (int k = 0; k < 30; k++) begin
+            bits[8 + k] = identity[29 - k];
+        end
+        state = 32'h2545_F491 + 32'(content) * 32'h9E37_79B9;
+        for (int k = 38; k < 168; k++) begin
+            state ^= state << 13;
+            state ^= state >> 17;
+            state ^= state << 5;
+            bits[k] = state[7];
+        end
+        register = crc_register(bits, 168);
+        for (int k = 0; k < 16; k++) begin
+            bits[168 + k] = ~register[k];
+        end
+        return bits;
+    endfunction
+
+    function automatic logic [183:0] weak_errors(input int set);
+        logic [183:0] mask;
+        mask = '0;
+        for (int k = 0; k < 5; k++) begin
+            case (set)
+                ERRORS_FIRST: mask[40 + 15 * k] = 1'b1;
+                ERRORS_SECOND: mask[45 + 15 * k] = 1'b1;
+                ERRORS_THIRD: mask[50 + 15 * k] = 1'b1;
+                default: ;
+            endcase
+        end
+        if (set == ERRORS_PAIR) begin
+            mask[120] = 1'b1;
+            mask[140] = 1'b1;
+        end
+        return mask;
+    endfunction
+
+    function automatic logic [615:0] composed_burst(input logic [183:0] frame, input logic [183:0] errors,
+                                                    input int slot, input int beam, input int channel);
+        logic [615:0] bits;
+        bits = '0;
+        bits[11:0] = 12'(slot);
+        bits[24:20] = 5'(beam);
+        bits[25] = 1'(channel);
+        for (int i = 0; i < 184; i++) begin
+            bits[64 + 3 * i +: 3] = {frame[i] ^ errors[i], errors[i] ? 2'b00 : 2'b11};
+        end
+        return bits;
+    endfunction
+
+    function automatic logic [231:0] composed_message(input logic [183:0] frame, input int slot, input int beam,
+                                                      input int channel, input int copies, input int weight,
+                                                      input int entry);
+        logic [231:0] word;
+        word = '0;
+        word[11:0] = 12'(slot);
+        word[24:20] = 5'(beam);
+        word[25] = 1'(channel);
+        word[28:26] = 3'(copies);
+        word[32:29] = 4'(weight);
+        word[41:33] = 9'(entry);
+        word[231:64] = frame[167:0];
+        return word;
+    endfunction
+
+    // one composed burst after idle frame_clk cycles, its message queued when it decodes
+    task automatic composed(input logic [183:0] frame, input logic [183:0] errors, input int slot, input int beam,
+                            input int channel, input int idle, input int outcome, input int copies,
+                            input int weight);
+        composed_counts[COUNTER_BURSTS]++;
+        case (outcome)
+            OUTCOME_DUPLICATE: composed_counts[COUNTER_DUPLICATES]++;
+            OUTCOME_DECODES: begin
+                composed_counts[COUNTER_JOBS]++;
+                composed_counts[COUNTER_DECODED]++;
+                expect_message(composed_message(frame, slot, beam, channel, copies, weight, write_pointer));
+            end
+            default: begin
+                composed_counts[COUNTER_JOBS]++;
+                composed_counts[COUNTER_FAILED]++;
+            end
+        endcase
+        send_burst(composed_burst(frame, errors, slot, beam, channel), idle, 154, 0, 0);
+    endtask
+
+    task automatic check_composed(input string what);
+        wait_link_idle();
+        wait_messages(5000);
+        check_counter_values(composed_counts[COUNTER_BURSTS], 0, composed_counts[COUNTER_DUPLICATES],
+                             composed_counts[COUNTER_JOBS], composed_counts[COUNTER_DECODED],
+                             composed_counts[COUNTER_FAILED], what);
+    endtask
+
+    task automatic composed_position();
+        logic [183:0] report;
+        logic [183:0] next_report;
+        logic [183:0] other;
+        logic [183:0] type_error;
+        logic [183:0] repeat_error;
+        logic [183:0] extra_error;
+        int burst;
+        new_part();
+        start_chip(100.0);
+        for (int i = 0; i < 6; i++) begin
+            composed_counts[i] = 0;
+        end
+        type_error = '0;
+        type_error[TYPE_BIT_2] = 1'b1;
+        check_register(ADDRESS_POSITION_RULE, 32'd1, "after rst_n");
+        report = ais_frame(TYPE_POSITION, 0, SHIP_A, 1);
+        if (crc_register(report, 184) !== 16'hF0B8) begin
+            fail($sformatf("composed frame leaves CRC residue %h", crc_register(report, 184)));
+        end
+
+        // a position report from three beams of one slot: the second is combined with the first
+        // on an even entry, and the third is retired
+        composed(report, weak_errors(ERRORS_FIRST), 100, 3, 0, 0, OUTCOME_FAILS, 0, 0);
+        composed(report, weak_errors(ERRORS_SECOND), 100, 9, 0, 0, OUTCOME_DECODES, 2, 0);
+        composed(report, weak_errors(ERRORS_THIRD), 100, 12, 0, 0, OUTCOME_DUPLICATE, 0, 0);
+
+        // type 18 from two beams of one slot, the first copy on an odd entry
+        other = ais_frame(TYPE_CLASS_B, 0, SHIP_B, 2);
+        composed(other, weak_errors(ERRORS_FIRST), 200, 4, 1, 0, OUTCOME_FAILS, 0, 0);
+        composed(other, weak_errors(ERRORS_SECOND), 200, 5, 1, 0, OUTCOME_DECODES, 2, 0);
+        check_composed("position report from other beams of one slot");
+
+        // two reports of one ship 100 slots apart in one beam: the second decodes alone, and a
+        // copy of the first from another beam is combined with the first only
+        report = ais_frame(TYPE_POSITION, 0, SHIP_C, 3);
+        next_report = ais_frame(TYPE_POSITION, 0, SHIP_C, 4);
+        composed(report, weak_errors(ERRORS_FIRST), 300, 3, 0, 0, OUTCOME_FAILS, 0, 0);
+        composed(next_report, weak_errors(ERRORS_PAIR), 400, 3, 0, 0, OUTCOME_DECODES, 1, 2);
+        composed(report, weak_errors(ERRORS_SECOND), 300, 8, 0, 0, OUTCOME_DECODES, 2, 0);
+
+        // another ship one identity bit from ship A in its first slot and beam matches the copy
+        // decoded from beam 9 and is retired; one bit from ship C in the slot and beam of C's
+        // second report, decoded from that beam only, is sent
+        other = ais_frame(TYPE_POSITION, 0, SHIP_A ^ 30'h0000_0080, 5);
+        composed(other, weak_errors(ERRORS_PAIR), 100, 3, 0, 0, OUTCOME_DUPLICATE, 0, 0);
+        other = ais_frame(TYPE_POSITION, 0, SHIP_C ^ 30'h0000_0800, 6);
+        composed(other, weak_errors(ERRORS_PAIR), 400, 3, 0, 0, OUTCOME_DECODES, 1, 2);
+        check_composed("two reports of one ship in different slots");
+
+        // static messages 60 and 300 slots apart in one beam are combined
+        other = ais_frame(TYPE_STATIC, 0, SHIP_D, 7);
+        composed(other, weak_errors(ERRORS_FIRST), 500, 3, 0, 0, OUTCOME_FAILS, 0, 0);
+        composed(other, weak_errors(ERRORS_SECOND), 560, 3, 0, 0, OUTCOME_DECODES, 2, 0);
+        other = ais_frame(TYPE_STATIC_REPORT, 0, SHIP_E, 8);
+        composed(other, weak_errors(ERRORS_FIRST), 600, 5, 1, 0, OUTCOME_FAILS, 0, 0);
+        composed(other, weak_errors(ERRORS_SECOND), 900, 5, 1, 0, OUTCOME_DECODES, 2, 0);
+        check_composed("static messages in different slots");
+
+        // copies of one report from another beam 30 slots later and from another beam on the
+        // other channel are each kept apart; a copy from another beam of the slot and channel
+        // is combined with the first
+        report = ais_frame(TYPE_POSITION, 0, SHIP_Q, 19);
+        composed(report, weak_errors(ERRORS_FIRST), 2200, 3, 0, 0, OUTCOME_FAILS, 0, 0);
+        composed(report, weak_errors(ERRORS_SECOND), 2230, 9, 0, 0, OUTCOME_FAILS, 0, 0);
+        composed(report, weak_errors(ERRORS_THIRD), 2200, 12, 1, 0, OUTCOME_FAILS, 0, 0);
+        composed(report, weak_errors(ERRORS_SECOND), 2200, 15, 0, 0, OUTCOME_DECODES, 2, 0);
+        check_composed("slot and channel of a position report");
+
+        // a type 1 copy whose type reads 5 is combined with a copy from another beam of its slot;
+        // the ship's next report reading 5 decodes alone
+        report = ais_frame(TYPE_POSITION, 0, SHIP_G, 9);
+        next_report = ais_frame(TYPE_POSITION, 0, SHIP_G, 10);
+        composed(report, weak_errors(ERRORS_FIRST), 1100, 3, 0, 0, OUTCOME_FAILS, 0, 0);
+        composed(report, weak_errors(ERRORS_SECOND) | type_error, 1100, 9, 0, 0, OUTCOME_DECODES, 2, 0);
+        extra_error = '0;
+        extra_error[130] = 1'b1;
+        composed(next_report, type_error | extra_error, 1140, 3, 0, 0, OUTCOME_DECODES, 1, 2);
+
+        // a static message copy that reads as type 1 is kept apart from the copies 30 slots
+        // either side, which are combined with each other
+        other = ais_frame(TYPE_STATIC, 0, SHIP_H, 11);
+        composed(other, weak_errors(ERRORS_FIRST), 1200, 3, 0, 0, OUTCOME_FAILS, 0, 0);
+        composed(other, weak_errors(ERRORS_SECOND) | type_error, 1230, 3, 0, 0, OUTCOME_FAILS, 0, 0);
+        composed(other, weak_errors(ERRORS_THIRD), 1260, 3, 0, 0, OUTCOME_DECODES, 2, 0);
+        check_composed("corrupted type bits");
+
+        // a type 24 copy whose repeat indicator reads 1 is combined with a copy from another beam
+        // of its slot; a repeater's copy 90 slots later is kept apart from the original, which is
+        // combined with its own copy 120 slots later
+        other = ais_frame(TYPE_STATIC_REPORT, 0, SHIP_M, 16);
+        repeat_error = '0;
+        repeat_error[REPEAT_BIT_0] = 1'b1;
+        composed(other, weak_errors(ERRORS_FIRST), 1300, 3, 0, 0, OUTCOME_FAILS, 0, 0);
+        composed(other, weak_errors(ERRORS_SECOND) | repeat_error, 1300, 9, 0, 0, OUTCOME_DECODES, 2, 0);
+        other = ais_frame(TYPE_STATIC_REPORT, 0, SHIP_N, 17);
+        next_report = ais_frame(TYPE_STATIC_REPORT, 1, SHIP_N, 17);
+        composed(other, weak_errors(ERRORS_FIRST), 1320, 4, 1, 0, OUTCOME_FAILS, 0, 0);
+        composed(next_report, weak_errors(ERRORS_SECOND), 1410, 4, 1, 0, OUTCOME_FAILS, 0, 0);
+        composed(other, weak_errors(ERRORS_THIRD), 1440, 4, 1, 0, OUTCOME_DECODES, 2, 0);
+
+        // the same with a copy repeated twice (repeat indicator 2), which differs from the
+        // original in the indicator's msb alone
+        other = ais_frame(TYPE_STATIC_REPORT, 0, SHIP_P, 18);
+        next_report = ais_frame(TYPE_STATIC_REPORT, 2, SHIP_P, 18);
+        composed(other, weak_errors(ERRORS_FIRST), 1330, 6, 0, 0, OUTCOME_FAILS, 0, 0);
+        composed(next_report, weak_errors(ERRORS_SECOND), 1420, 6, 0, 0, OUTCOME_FAILS, 0, 0);
+        composed(other, weak_errors(ERRORS_THIRD), 1450, 6, 0, 0, OUTCOME_DECODES, 2, 0);
+        check_composed("repeat indicators");
+
+        // POSITION_RULE written 0 in mid-search: that search keeps the rule, the next one combines
+        // three copies of a report from three slots
+        report = ais_frame(TYPE_POSITION, 0, SHIP_J, 12);
+        composed(report, weak_errors(ERRORS_FIRST), 1500, 3, 0, 600, OUTCOME_FAILS, 0, 0);
+        burst = bursts_played;
+        composed(report, weak_errors(ERRORS_SECOND), 1550, 3, 0, 600, OUTCOME_FAILS, 0, 0);
+        write_during_search(burst, 279, 32'(ADDRESS_POSITION_RULE), 32'd0);
+        composed(report, weak_errors(ERRORS_THIRD), 1600, 3, 0, 600, OUTCOME_DECODES, 3, 0);
+        check_composed("POSITION_RULE written 0 in mid-search");
+        check_register(ADDRESS_POSITION_RULE, 32'd0, "written 0");
+
+        // written 1 in mid-search: that search combines across slots, the next one does not
+        report = ais_frame(TYPE_POSITION, 0, SHIP_K, 13);
+        composed(report, weak_errors(ERRORS_FIRST), 1800, 3, 0, 600, OUTCOME_FAILS, 0, 0);
+        burst = bursts_played;
+        composed(report, weak_errors(ERRORS_SECOND), 1850, 3, 0, 600, OUTCOME_DECODES, 2, 0);
+        write_during_search(burst, 279, 32'(ADDRESS_POSITION_RULE), 32'd1);
+        report = ais_frame(TYPE_POSITION, 0, SHIP_L, 14);
+        composed(report, weak_errors(ERRORS_FIRST), 2000, 3, 0, 600, OUTCOME_FAILS, 0, 0);
+        composed(report, weak_errors(ERRORS_SECOND), 2040, 3, 0, 0, OUTCOME_FAILS, 0, 0);
+        composed(report, weak_errors(ERRORS_THIRD), 2000, 9, 0, 0, OUTCOME_DECODES, 2, 0);
+        check_composed("POSITION_RULE written 1 in mid-search");
+
+        // written 0 with SCLK edge 39 at nibble 145, about 17 core cycles before the shadow load:
+        // the search of that burst already combines across slots
+        report = ais_frame(TYPE_POSITION, 0, SHIP_F, 15);
+        composed(report, weak_errors(ERRORS_FIRST), 2100, 3, 0, 600, OUTCOME_FAILS, 0, 0);
+        burst = bursts_played;
+        composed(report, weak_errors(ERRORS_SECOND), 2150, 3, 0, 600, OUTCOME_DECODES, 2, 0);
+        write_before_search(burst, 600, 145, 32'(ADDRESS_POSITION_RULE), 32'd0);
+        check_composed("POSITION_RULE written 0 before the shadow load");
+    endtask
+
+    // a write whose SCLK edge 39 comes delay frame_clk cycles after nibble 0 of a burst that
+    // follows the one before it after gap idle cycles, so the transfer can start before the burst
+    task automatic write_before_search(input int burst, input int gap, input int delay, input logic [31:0] address,
+                                       input logic [31:0] data);
+        realtime first;
+        realtime start;
+        while (u_frame.last_started < burst - 1) begin
+            @(posedge frame_clk);
+        end
+        first = u_frame.first_time[(burst - 1) % MAX_BURSTS] + real'(154 + gap) * frame_period;
+        start = first + real'(delay) * frame_period - u_spi.select_setup - u_spi.half_period
+                - 39.0 * 2.0 * u_spi.half_period;
+        if (start > $realtime) begin
+            #(start - $realtime);
+        end else begin
+            fail($sformatf("write before the search of burst %0d comes too late", burst));
+        end
+        write_register(7'(address), data);
+        wait_link_idle();
+        if (u_frame.first_time[burst % MAX_BURSTS] != first) begin
+            fail($sformatf("burst %0d started at %0t, not %0t as planned for the write", burst,
+                           u_frame.first_time[burst % MAX_BURSTS], first));
+        end
+    endtask
+
 endmodule
