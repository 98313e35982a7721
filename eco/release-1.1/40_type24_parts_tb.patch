--- a/tb/goslarite_tb.sv
+++ b/tb/goslarite_tb.sv
@@ -192,9 +192,12 @@
         return random_state;
     endfunction
 
+    // the case or the bursts being played, named in each error
+    string part_name = "";
+
     function automatic void fail(input string text);
         errors++;
-        $display("ERROR %0t %s", $realtime, text);
+        $display("ERROR %0t %s%s", $realtime, part_name == "" ? "" : {part_name, ": "}, text);
     endfunction
 
     // clocks
@@ -257,7 +260,7 @@
             return;
         end
         now = $realtime;
-        next = repeat_ns * real'(longint'((now - frame_phase) / repeat_ns) + 1) + frame_phase;
+        next = repeat_ns * ($floor((now - frame_phase) / repeat_ns) + 1.0) + frame_phase;
         #(next - now + offset_ns);
     endtask
 
@@ -303,14 +306,27 @@
         end
     end
 
-    // msg_clk is frame_clk forwarded
-    always @(frame_clk) begin
-        #0.1;
+    // msg_clk is frame_clk forwarded: every msg_clk change takes frame_clk's value, and msg_clk has
+    // followed every earlier frame_clk edge. Both checks act in the time step of an edge, because a
+    // delayed check at every edge costs the simulator about a tenth of its speed.
+    longint msg_clk_changes = 0;
+    longint frame_changes = 0;
+
+    always @(msg_clk) begin
+        msg_clk_changes++;
         if (checking && msg_clk !== frame_clk) begin
             fail($sformatf("msg_clk %b does not follow frame_clk %b", msg_clk, frame_clk));
         end
     end
 
+    always @(frame_clk) begin
+        if (checking && msg_clk_changes < frame_changes) begin
+            fail($sformatf("msg_clk changed %0d times for %0d frame_clk edges", msg_clk_changes, frame_changes));
+            msg_clk_changes = frame_changes;
+        end
+        frame_changes++;
+    end
+
     // scan_out held low outside test mode
     always @(posedge core_clk) begin
         if (checking && scan_out !== 4'h0) begin
@@ -640,6 +656,7 @@
     task automatic play_case(input string name);
         logic [31:0] w0;
         int previous_burst;
+        part_name = name;
         load_case(name);
         case_base = compared;
         expect_case_messages();
@@ -687,13 +704,33 @@
             fail($sformatf("case %s: %0d messages received, expected %0d", name, compared - case_base,
                            message_count));
         end
+        part_name = "";
     endtask
 
     // an ECO case from rst_n, with POSITION_RULE at its reset value of 1
     task automatic play_eco_case(input string name);
         new_part();
         start_chip(100.0);
-        play_case({"eco/", name});
+        play_case(eco_case(name));
+    endtask
+
+    // a release 1.0 scenario whose results change under the type 24 parts rule is generated again in
+    // eco_parts under its own name, and is played from there
+    function automatic string eco_case(input string name);
+        int file;
+        file = $fopen({"tests/cases/eco_parts/", name, ".stim.hex"}, "r");
+        if (file == 0) begin
+            return {"eco/", name};
+        end
+        $fclose(file);
+        return {"eco_parts/", name};
+    endfunction
+
+    // a release 1.1 case from rst_n, with POSITION_RULE at its reset value of 1
+    task automatic play_parts_case(input string name);
+        new_part();
+        start_chip(100.0);
+        play_case({"eco_parts/", name});
     endtask
 
     // a frozen chip's case from rst_n, with POSITION_RULE written 0 first
@@ -905,19 +942,52 @@
         int last;
         real cycles;
         start_chip(100.0);
-        play_case("eco/frozen_workload");
+        play_case(eco_case("frozen_workload"));
         first = full_bursts / 4;
         last = full_bursts - 1;
         cycles = (u_frame.last_time[last] - u_frame.last_time[first]) / core_period / real'(last - first);
         $display("workload: %0d bursts, steady part %0d to %0d, %0.1f core cycles a burst", full_bursts,
                  first, last, cycles);
         $display("FIGURE cycles_per_burst %0d", int'($ceil(cycles)));
-        play_frozen_case("workload");
     endtask
 
+    // a frozen chip's case with the rule on, then with POSITION_RULE at 0; the second is left out where
+    // the frozen chip's files hold the same records and expected results as the copy just played
     task automatic run_frozen_and_eco(input string name);
+        bit same;
         play_eco_case({"frozen_", name});
-        play_frozen_case(name);
+        same_case(eco_case({"frozen_", name}), name, same);
+        if (same) begin
+            $display("%s: records and expected results as eco/frozen_%s, played once", name, name);
+        end else begin
+            play_frozen_case(name);
+        end
+    endtask
+
+    logic [31:0] stimulus_kept [STIMULUS_WORDS];
+    logic [31:0] expected_kept [EXPECT_WORDS];
+
+    task automatic same_case(input string first, input string second, output bit same);
+        int stimulus_words;
+        int expect_words;
+        load_case(second);
+        stimulus_words = 2 + RECORD_WORDS * record_count;
+        expect_words = 2 + 8 * (block_count + message_count);
+        for (int i = 0; i < stimulus_words; i++) begin
+            stimulus_kept[i] = stimulus[i];
+        end
+        for (int i = 0; i < expect_words; i++) begin
+            expected_kept[i] = expected[i];
+        end
+        load_case(first);
+        same = stimulus_words == 2 + RECORD_WORDS * record_count
+               && expect_words == 2 + 8 * (block_count + message_count);
+        for (int i = 0; same && i < stimulus_words; i++) begin
+            same = stimulus_kept[i] === stimulus[i];
+        end
+        for (int i = 0; same && i < expect_words; i++) begin
+            same = expected_kept[i] === expected[i];
+        end
     endtask
 
     // every entry written, then a ring that wraps with an older copy at the write pointer
@@ -1204,10 +1274,12 @@
     task automatic run_backpressure();
         logic [31:0] status;
         int slot;
+        // the frozen chip's workload with POSITION_RULE at 0, which the workload run leaves to this one
         start_chip(100.0);
+        frozen_matching();
         u_frame.ready_lag = 7;
         u_message.ready_mode = 1;
-        play_case("eco/frozen_workload");
+        play_case("workload");
         u_message.ready_mode = 0;
 
         // hold msg_ready low until the queue, the search and the input FIFO are full
@@ -1247,7 +1319,7 @@
     task automatic run_latency();
         new_part();
         start_chip(100.0);
-        play_case("eco/frozen_latency");
+        play_case(eco_case("frozen_latency"));
         check_latency(1'b1);
         play_frozen_case("latency");
         check_latency(1'b0);
@@ -1502,7 +1574,8 @@
                  counter_text(counter), early);
     endtask
 
-    // the position-report rule: every ECO scenario, then bursts that the bench composes itself
+    // the position-report rule and the type 24 parts rule: every scenario of both, then bursts that the
+    // bench composes itself
     task automatic run_position();
         play_eco_case("position");
         play_eco_case("repeating");
@@ -1510,7 +1583,11 @@
         play_eco_case("hazards");
         play_eco_case("types_0_31");
         play_eco_case("types_32_63");
+        play_parts_case("parts");
+        play_parts_case("parts_enable");
+        play_parts_case("parts_lanes");
         composed_position();
+        composed_parts();
     endtask
 
     // composed bursts
@@ -1680,6 +1757,7 @@
         logic [183:0] repeat_error;
         logic [183:0] extra_error;
         int burst;
+        part_name = "composed bursts of the position rule";
         new_part();
         start_chip(100.0);
         for (int i = 0; i < 6; i++) begin
@@ -1840,4 +1918,243 @@
         end
     endtask
 
+    // type 24 parts rule: composed bursts
+
+    localparam int TYPE_BINARY_BROADCAST = 8;
+    localparam int TYPE_SINGLE_SLOT_BINARY = 25;
+
+    // data bits of the type's two lsbs, which read 24 as 25 and 26, and of the part number's lsb and msb
+    // (message bits 40 and 39, tag bits 5 and 4)
+    localparam int TYPE_BIT_0 = 2;
+    localparam int TYPE_BIT_1 = 3;
+    localparam int PART_LSB = 32;
+    localparam int PART_MSB = 33;
+
+    localparam int FILLER_BEAM = 20;
+
+    // one ship for each group of bursts, each at least 10 bits from every other, with tag bits 5 and 4
+    // clear for the part number
+    localparam logic [29:0] PARTS_SHIPS [35] = '{
+        30'h3A4F_BFCD, 30'h022C_8F8B, 30'h1653_B540, 30'h21CB_5E0A, 30'h3431_0283, 30'h3F72_D38D,
+        30'h34CA_0085, 30'h189F_718C, 30'h0BFB_1BCF, 30'h2CE3_8A04, 30'h0439_9484, 30'h0F35_82CC,
+        30'h046C_774A, 30'h23D5_468C, 30'h0B8B_C882, 30'h00B2_630D, 30'h132F_9543, 30'h0982_8049,
+        30'h1AFE_E0CA, 30'h1A49_8243, 30'h1C51_8909, 30'h3E48_E88C, 30'h22A9_FF86, 30'h0751_2C4B,
+        30'h3020_464E, 30'h07B6_AD42, 30'h329E_9A80, 30'h2086_0944, 30'h2D11_F280, 30'h2978_3745,
+        30'h3935_1808, 30'h093E_9E0E, 30'h3283_2B4B, 30'h0D7E_608D, 30'h0A07_C4CF
+    };
+
+    int           parts_ship = 0;
+    int           filler_slot = 0;
+    logic [183:0] part_a;
+    logic [183:0] part_b;
+    logic [183:0] filler;
+
+    function automatic logic [183:0] one_error(input int position);
+        logic [183:0] mask;
+        mask = '0;
+        mask[position] = 1'b1;
+        return mask;
+    endfunction
+
+    // part A and part B of the next ship; they differ in tag bit 5 alone
+    function automatic void next_parts();
+        part_a = ais_frame(TYPE_STATIC_REPORT, 0, PARTS_SHIPS[parts_ship], 100 + 2 * parts_ship);
+        part_b = ais_frame(TYPE_STATIC_REPORT, 0, PARTS_SHIPS[parts_ship] | 30'h20, 101 + 2 * parts_ship);
+        parts_ship++;
+    endfunction
+
+    function automatic logic [183:0] next_frame(input int kind);
+        logic [183:0] frame;
+        frame = ais_frame(kind, 0, PARTS_SHIPS[parts_ship], 100 + 2 * parts_ship);
+        parts_ship++;
+        return frame;
+    endfunction
+
+    // a burst that decodes alone, sent when the next burst must take an entry of the other parity, so
+    // that the old copy of a pair lies in the even (lane 0) or the odd (lane 1) tag SRAM
+    task automatic parts_lane(input int lane);
+        if (write_pointer % 2 != lane) begin
+            composed(filler, weak_errors(ERRORS_PAIR), filler_slot, FILLER_BEAM, 0, 0, OUTCOME_DECODES, 1, 2);
+            filler_slot++;
+        end
+    endtask
+
+    // counters after a last burst that fails, whose verdict the ports do not show
+    task automatic check_settled(input string what);
+        wait_link_idle();
+        repeat (1000) @(posedge frame_clk);
+        check_composed(what);
+    endtask
+
+    task automatic composed_parts();
+        logic [183:0] frame;
+        int slot;
+        int burst;
+        part_name = "composed bursts of the parts rule";
+        new_part();
+        start_chip(100.0);
+        for (int i = 0; i < 6; i++) begin
+            composed_counts[i] = 0;
+        end
+        parts_ship = 0;
+        filler = next_frame(TYPE_STATIC);
+        filler_slot = 2000;
+        check_register(ADDRESS_POSITION_RULE, 32'd1, "after rst_n");
+
+        // part A and part B of one ship in four slots: each part is combined with its own copy only
+        for (int lane = 0; lane < 2; lane++) begin
+            parts_lane(lane);
+            next_parts();
+            slot = 100 + 200 * lane;
+            composed(part_a, weak_errors(ERRORS_FIRST), slot, 1, lane, 0, OUTCOME_FAILS, 0, 0);
+            composed(part_b, weak_errors(ERRORS_FIRST), slot + 30, 1, lane, 0, OUTCOME_FAILS, 0, 0);
+            composed(part_a, weak_errors(ERRORS_SECOND), slot + 60, 2, lane, 0, OUTCOME_DECODES, 2, 0);
+            composed(part_b, weak_errors(ERRORS_SECOND), slot + 90, 2, lane, 0, OUTCOME_DECODES, 2, 0);
+        end
+
+        // copies of one transmission, from other beams of one slot and channel: part A and part B are
+        // combined as on release 1.0 and the sum fails; a part A copy that reads part B is combined
+        // with its slot's copy
+        for (int lane = 0; lane < 2; lane++) begin
+            parts_lane(lane);
+            next_parts();
+            slot = 500 + 10 * lane;
+            if (lane == 0) begin
+                composed(part_a, weak_errors(ERRORS_FIRST), slot, 3, 0, 0, OUTCOME_FAILS, 0, 0);
+                composed(part_b, weak_errors(ERRORS_PAIR), slot, 7, 0, 0, OUTCOME_FAILS, 0, 0);
+            end else begin
+                composed(part_b, weak_errors(ERRORS_FIRST), slot, 3, 0, 0, OUTCOME_FAILS, 0, 0);
+                composed(part_a, weak_errors(ERRORS_PAIR), slot, 7, 0, 0, OUTCOME_FAILS, 0, 0);
+            end
+            next_parts();
+            slot += 1;
+            if (lane == 0) begin
+                composed(part_a, weak_errors(ERRORS_FIRST), slot, 3, 0, 0, OUTCOME_FAILS, 0, 0);
+                composed(part_a, weak_errors(ERRORS_SECOND) | one_error(PART_LSB), slot, 9, 0, 0,
+                         OUTCOME_DECODES, 2, 0);
+            end else begin
+                composed(part_a, weak_errors(ERRORS_FIRST) | one_error(PART_LSB), slot, 3, 0, 0, OUTCOME_FAILS, 0,
+                         0);
+                composed(part_a, weak_errors(ERRORS_SECOND), slot, 9, 0, 0, OUTCOME_DECODES, 2, 0);
+            end
+        end
+        check_composed("part A and part B in different slots and from other beams of one slot and channel");
+
+        // part A and part B in one slot on the other channel, or from the same beam, are kept apart
+        // and the second decodes alone; part B from the beam and slot of a decoded part A is not
+        // retired as its duplicate
+        for (int lane = 0; lane < 2; lane++) begin
+            parts_lane(lane);
+            next_parts();
+            slot = 700 + 10 * lane;
+            composed(lane == 0 ? part_a : part_b, weak_errors(ERRORS_FIRST), slot, 3, 0, 0, OUTCOME_FAILS, 0, 0);
+            composed(lane == 0 ? part_b : part_a, weak_errors(ERRORS_PAIR), slot, 11, 1, 0, OUTCOME_DECODES, 1, 2);
+            next_parts();
+            slot += 1;
+            composed(lane == 0 ? part_a : part_b, weak_errors(ERRORS_FIRST), slot, 3, 0, 0, OUTCOME_FAILS, 0, 0);
+            composed(lane == 0 ? part_b : part_a, weak_errors(ERRORS_PAIR), slot, 3, 0, 0, OUTCOME_DECODES, 1, 2);
+            next_parts();
+            slot += 1;
+            composed(lane == 0 ? part_a : part_b, weak_errors(ERRORS_PAIR), slot, 5, 0, 0, OUTCOME_DECODES, 1, 2);
+            composed(lane == 0 ? part_b : part_a, weak_errors(ERRORS_PAIR), slot, 5, 0, 0, OUTCOME_DECODES, 1, 2);
+        end
+        check_composed("part A and part B in one slot on the other channel or from the same beam");
+
+        // a copy whose type reads 25 is kept apart from the other part 20 slots away, as new and as
+        // old copy; one that reads 26 is combined with its slot's copy from another beam and kept apart
+        // from a copy 30 slots away
+        for (int lane = 0; lane < 2; lane++) begin
+            parts_lane(lane);
+            next_parts();
+            slot = 900 + 200 * lane;
+            composed(part_a, weak_errors(ERRORS_FIRST), slot, 1, 0, 0, OUTCOME_FAILS, 0, 0);
+            composed(part_b, weak_errors(ERRORS_PAIR) | one_error(TYPE_BIT_0), slot + 20, 1, 0, 0, OUTCOME_DECODES,
+                     1, 3);
+            next_parts();
+            slot += 40;
+            composed(part_b, weak_errors(ERRORS_FIRST) | one_error(TYPE_BIT_0), slot, 1, 0, 0, OUTCOME_FAILS, 0, 0);
+            composed(part_a, weak_errors(ERRORS_PAIR), slot + 20, 1, 0, 0, OUTCOME_DECODES, 1, 2);
+            next_parts();
+            slot += 40;
+            composed(part_a, weak_errors(ERRORS_FIRST) | (lane == 0 ? one_error(TYPE_BIT_1) : '0), slot, 1, 0, 0,
+                     OUTCOME_FAILS, 0, 0);
+            composed(part_a, weak_errors(ERRORS_SECOND) | (lane == 1 ? one_error(TYPE_BIT_1) : '0), slot, 6, 0, 0,
+                     OUTCOME_DECODES, 2, 0);
+            next_parts();
+            slot += 40;
+            composed(part_b, weak_errors(ERRORS_FIRST) | (lane == 0 ? one_error(TYPE_BIT_1) : '0), slot, 1, 0, 0,
+                     OUTCOME_FAILS, 0, 0);
+            composed(part_b, weak_errors(ERRORS_PAIR) | (lane == 1 ? one_error(TYPE_BIT_1) : '0), slot + 30, 1, 0,
+                     0, OUTCOME_DECODES, 1, lane == 1 ? 3 : 2);
+        end
+
+        // a part A copy that reads part number 2, and a part B copy that reads 3, are combined with
+        // their own part and kept apart from the other
+        for (int lane = 0; lane < 2; lane++) begin
+            parts_lane(lane);
+            next_parts();
+            slot = 1300 + 200 * lane;
+            composed(part_a, weak_errors(ERRORS_FIRST), slot, 1, 0, 0, OUTCOME_FAILS, 0, 0);
+            composed(part_b, weak_errors(ERRORS_FIRST), slot + 20, 1, 0, 0, OUTCOME_FAILS, 0, 0);
+            composed(part_a, weak_errors(ERRORS_SECOND) | one_error(PART_MSB), slot + 40, 2, 0, 0, OUTCOME_DECODES,
+                     2, 0);
+            next_parts();
+            slot += 60;
+            composed(part_b, weak_errors(ERRORS_FIRST) | one_error(PART_MSB), slot, 1, 1, 0, OUTCOME_FAILS, 0, 0);
+            composed(part_a, weak_errors(ERRORS_FIRST), slot + 20, 1, 1, 0, OUTCOME_FAILS, 0, 0);
+            composed(part_b, weak_errors(ERRORS_SECOND), slot + 40, 2, 1, 0, OUTCOME_DECODES, 2, 0);
+        end
+        check_composed("copies whose type or part number reads wrong");
+
+        // other repeating types whose tag bit 5 differs are combined across slots, and a position
+        // report within its slot, as on release 1.0
+        for (int lane = 0; lane < 2; lane++) begin
+            parts_lane(lane);
+            slot = 1700 + 100 * lane;
+            frame = next_frame(TYPE_SINGLE_SLOT_BINARY);
+            composed(frame, weak_errors(ERRORS_FIRST) | (lane == 0 ? one_error(PART_LSB) : '0), slot, 1, 0, 0,
+                     OUTCOME_FAILS, 0, 0);
+            composed(frame, weak_errors(ERRORS_SECOND) | (lane == 1 ? one_error(PART_LSB) : '0), slot + 40, 1, 0,
+                     0, OUTCOME_DECODES, 2, 0);
+            frame = next_frame(TYPE_BINARY_BROADCAST);
+            composed(frame, weak_errors(ERRORS_FIRST) | (lane == 1 ? one_error(PART_LSB) : '0), slot + 1, 1, 1, 0,
+                     OUTCOME_FAILS, 0, 0);
+            composed(frame, weak_errors(ERRORS_SECOND) | (lane == 0 ? one_error(PART_LSB) : '0), slot + 41, 1, 1,
+                     0, OUTCOME_DECODES, 2, 0);
+            frame = next_frame(TYPE_POSITION);
+            composed(frame, weak_errors(ERRORS_FIRST) | (lane == 0 ? one_error(PART_LSB) : '0), slot + 2, 3, 0, 0,
+                     OUTCOME_FAILS, 0, 0);
+            composed(frame, weak_errors(ERRORS_SECOND) | (lane == 1 ? one_error(PART_LSB) : '0), slot + 2, 9, 0,
+                     0, OUTCOME_DECODES, 2, 0);
+        end
+        check_composed("other types whose tag bit 5 differs");
+
+        // POSITION_RULE at 0: part A and part B 30 slots apart are combined as on the frozen chip; at 1
+        // again they are kept apart
+        write_register(ADDRESS_POSITION_RULE, 32'd0);
+        check_register(ADDRESS_POSITION_RULE, 32'd0, "written 0");
+        for (int lane = 0; lane < 2; lane++) begin
+            parts_lane(lane);
+            next_parts();
+            slot = 100 + 100 * lane;
+            composed(part_a, weak_errors(ERRORS_FIRST), slot, 1, lane, 0, OUTCOME_FAILS, 0, 0);
+            composed(part_b, weak_errors(ERRORS_PAIR), slot + 30, 1, lane, 0, OUTCOME_FAILS, 0, 0);
+        end
+        check_settled("part A and part B with POSITION_RULE at 0");
+        write_register(ADDRESS_POSITION_RULE, 32'd1);
+        next_parts();
+        composed(part_a, weak_errors(ERRORS_FIRST), 400, 1, 0, 0, OUTCOME_FAILS, 0, 0);
+        composed(part_b, weak_errors(ERRORS_PAIR), 430, 1, 0, 0, OUTCOME_DECODES, 1, 2);
+
+        // POSITION_RULE written 0 in the search of part B, which keeps the rule and decodes alone; the
+        // next copy of part B is combined with part A
+        next_parts();
+        composed(part_a, weak_errors(ERRORS_FIRST), 600, 1, 0, 600, OUTCOME_FAILS, 0, 0);
+        burst = bursts_played;
+        composed(part_b, weak_errors(ERRORS_PAIR), 630, 1, 0, 600, OUTCOME_DECODES, 1, 2);
+        write_during_search(burst, 279, 32'(ADDRESS_POSITION_RULE), 32'd0);
+        composed(part_b, weak_errors(ERRORS_PAIR), 660, 1, 0, 600, OUTCOME_FAILS, 0, 0);
+        check_settled("POSITION_RULE at 1 again and written 0 in the search of part B");
+    endtask
+
 endmodule
