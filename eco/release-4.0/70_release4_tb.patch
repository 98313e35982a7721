diff -ru a/tb/goslarite_tb.sv b/tb/goslarite_tb.sv
--- a/tb/goslarite_tb.sv
+++ b/tb/goslarite_tb.sv
@@ -115,13 +115,25 @@
         .frame_start (frame_start)
     );
 
+    // msg_ready reaches the pin msg_ready_delay ns after the receiver moves it. The msg_stop run
+    // sets the delay to stand for the chip's own delays around its first msg_ready stage.
+    wire  receiver_ready;
+    logic delayed_ready = 1'b1;
+    real  msg_ready_delay = 0.0;
+
+    assign msg_ready = msg_ready_delay > 0.0 ? delayed_ready : receiver_ready;
+
+    always @(receiver_ready) begin
+        delayed_ready <= #(msg_ready_delay) receiver_ready;
+    end
+
     msg_link_monitor u_message (
         .msg_clk   (msg_clk),
         .msg_data  (msg_data),
         .msg_valid (msg_valid),
         .msg_start (msg_start),
         .checking  (checking),
-        .msg_ready (msg_ready)
+        .msg_ready (receiver_ready)
     );
 
     spi_master u_spi (
@@ -900,21 +912,23 @@
 
     // runs
 
-    initial begin
-        void'($value$plusargs("test=%s", test));
-        void'($value$plusargs("seed=%d", seed));
-        verbose = $test$plusargs("verbose");
-        random_state = 32'h1357_9bdf ^ (seed * 32'h9E37_79B9);
-        u_frame.random_state = next_random() | 1;
-        u_message.random_state = next_random() | 1;
-        case (test)
-            "entries": watchdog_us = 5000.0;
-            "position", "case": watchdog_us = 4500.0;
-            "registers", "rules", "ageing": watchdog_us = 1500.0;
-            "resets", "reset_sweep", "backpressure": watchdog_us = 1000.0;
-            default: watchdog_us = 500.0;
+    // a run plays its test, then the one that +also names (release 4.0's checks ride on runs of the
+    // same subject, since the sign-off takes twelve runs at most)
+    string also = "";
+
+    function automatic real watchdog_for(input string name);
+        case (name)
+            "": return 0.0;
+            "entries": return 5000.0;
+            "position", "case": return 4500.0;
+            "registers", "rules", "ageing": return 1500.0;
+            "resets", "reset_sweep", "backpressure": return 1000.0;
+            default: return 500.0;
         endcase
-        case (test)
+    endfunction
+
+    task automatic run_test(input string name);
+        case (name)
             "workload": run_workload();
             "latency": run_latency();
             "registers": run_registers();
@@ -928,14 +942,32 @@
             "entries": run_entries();
             "position": run_position();
             "case": run_case();
+            "msg_stop": run_msg_stop();
+            "reset_edges": run_reset_edges();
+            "spi_windows": run_spi_windows();
             default: begin
-                fail($sformatf("no run named %s", test));
+                fail($sformatf("no run named %s", name));
             end
         endcase
+    endtask
+
+    initial begin
+        void'($value$plusargs("test=%s", test));
+        void'($value$plusargs("also=%s", also));
+        void'($value$plusargs("seed=%d", seed));
+        verbose = $test$plusargs("verbose");
+        random_state = 32'h1357_9bdf ^ (seed * 32'h9E37_79B9);
+        u_frame.random_state = next_random() | 1;
+        u_message.random_state = next_random() | 1;
+        watchdog_us = watchdog_for(test) + watchdog_for(also);
+
+        // one call, because the simulator copies a task's body into each place that calls it
+        for (int part = 0; part < (also == "" ? 1 : 2); part++) begin
+            run_test(part == 0 ? test : also);
+        end
         finish_run();
     end
 
-
     // sustained workload at the full link rate
     task automatic run_workload();
         int first;
@@ -2157,4 +2189,721 @@
         check_settled("POSITION_RULE at 1 again and written 0 in the search of part B");
     endtask
 
+    // Resets at their minimum length, alone and together, on an idle link and in mid-traffic. Each is
+    // followed by a burst on the first frame_clk edge that frame_ready allows and an SPI transfer in
+    // the first cycle after it ends. frame_ready's edges are checked against the clock edges that the
+    // stage counts give: rst_n releases the link logic at the third rising frame_clk edge, a CONTROL
+    // write lands at the fifth rising core_clk edge after SCLK edge 39, its pulse lasts 16 core
+    // cycles, the core logic leaves reset at the third core_clk edge after it, and frame_ready
+    // follows four frame_clk edges after the later release (three stages and the ready register).
+    // Each synchronizer on the path may take one edge more where the change reaches its first stage
+    // within the setup time before an edge, or a release within the recovery time.
+    localparam int RESET_KINDS = 5;
+    localparam int RESET_IDLE_STEPS = 8;
+    localparam int RESET_TRAFFIC_STEPS = 2;
+    localparam real RESET_STEP_NS = 1.25;
+    localparam int PULSE_CYCLES = 16;
+
+    // stage counts of release 4.0: the SPI request, the reset synchronizers, and the core reset state
+    // for frame_ready with its ready register
+    int      request_stages = 4;
+    int      reset_stages = 3;
+    int      ready_latency = 4;
+    int      ready_edges_checked = 0;
+
+    bit      edge_record = 1'b0;
+    realtime core_edges [$];
+    realtime frame_edges [$];
+    realtime ready_times [$];
+    logic    ready_levels [$];
+    int      armed_cycles = 5;
+
+    // the first stage's recovery time (sg13g2_sdfrbpq_1, slow corner) and setup time, in which a
+    // release or a change may resolve late
+    real     recovery_ns = 0.4;
+    real     setup_ns = 0.4;
+
+    // SCLK edge 0 after the armed flag's deadline
+    localparam real ARMED_MARGIN_NS = 0.5;
+
+    always @(posedge core_clk) begin
+        if (edge_record) begin
+            core_edges.push_back($realtime);
+        end
+    end
+
+    always @(posedge frame_clk) begin
+        if (edge_record) begin
+            frame_edges.push_back($realtime);
+        end
+    end
+
+    always @(frame_ready) begin
+        if (edge_record) begin
+            ready_times.push_back($realtime);
+            ready_levels.push_back(frame_ready);
+        end
+    end
+
+    function automatic void clear_edges();
+        core_edges.delete();
+        frame_edges.delete();
+        ready_times.delete();
+        ready_levels.delete();
+    endfunction
+
+    // the n-th rising edge after t (the first is 1), or -1 where it has not come yet
+    function automatic realtime edge_after(input realtime t, input int n, input bit frame);
+        int low;
+        int high;
+        int middle;
+        int count;
+        count = frame ? frame_edges.size() : core_edges.size();
+
+        // first edge later than t, by bisection
+        low = 0;
+        high = count;
+        while (low < high) begin
+            middle = (low + high) / 2;
+            if ((frame ? frame_edges[middle] : core_edges[middle]) > t + 0.0005) begin
+                high = middle;
+            end else begin
+                low = middle + 1;
+            end
+        end
+        if (low + n - 1 >= count) begin
+            return -1.0;
+        end
+        return frame ? frame_edges[low + n - 1] : core_edges[low + n - 1];
+    endfunction
+
+    // frame_ready's first change to level after t, or -1
+    function automatic realtime ready_change(input realtime t, input logic level);
+        foreach (ready_times[i]) begin
+            if (ready_times[i] >= t - 0.0005 && ready_levels[i] === level) begin
+                return ready_times[i];
+            end
+        end
+        return -1.0;
+    endfunction
+
+    // the n-th edge after a change at t, or the (n+1)-th where late is set and the first edge comes
+    // within window of t; valid is cleared where late is set and it does not
+    function automatic realtime sync_edge(input realtime t, input int n, input bit frame, input bit late,
+                                          input real window, inout bit valid);
+        realtime first;
+        if (!late) begin
+            return edge_after(t, n, frame);
+        end
+        first = edge_after(t, 1, frame);
+        if (first < 0.0 || first - t > window) begin
+            valid = 1'b0;
+        end
+        return edge_after(t, n + 1, frame);
+    endfunction
+
+    // frame_ready's edges after a reset that starts at start (rst_n released, or SCLK edge 39 of the
+    // CONTROL write), with the synchronizers that late names resolving one edge late: bit 0 the SPI
+    // request, bit 1 the release into the link logic, bit 2 the release of rst_n into the core logic,
+    // bits 3 and 4 the core reset state's fall and rise; valid is cleared where that cannot happen
+    function automatic void ready_expected(input int kind, input realtime start, input int late,
+                                           output realtime fall, output realtime rise, output bit valid);
+        realtime landing;
+        realtime pulse_end;
+        realtime link_free;
+        realtime core_free;
+        realtime later;
+        valid = 1'b1;
+        fall = -1.0;
+        if (kind == 0 || kind == 4) begin
+            valid = late[0] == 1'b0 && late[3] == 1'b0;
+            link_free = sync_edge(start, reset_stages, 1'b1, late[1], recovery_ns, valid);
+            core_free = sync_edge(start, reset_stages, 1'b0, late[2], recovery_ns, valid);
+        end else begin
+            valid = late[2] == 1'b0;
+            landing = sync_edge(start, request_stages + 1, 1'b0, late[0], setup_ns, valid);
+            pulse_end = edge_after(landing, PULSE_CYCLES, 1'b0);
+            core_free = edge_after(landing, PULSE_CYCLES + reset_stages, 1'b0);
+            link_free = sync_edge(pulse_end, reset_stages, 1'b1, late[1], recovery_ns, valid);
+            if (kind == 2) begin
+                valid = valid && late[1] == 1'b0;
+                fall = sync_edge(landing, ready_latency, 1'b1, late[3], setup_ns, valid);
+            end else begin
+                valid = valid && late[3] == 1'b0;
+                fall = landing;
+            end
+        end
+
+        // the core reset state's first stage is released by the link logic's reset, launched by a
+        // frame_clk edge, and then takes the core logic's release
+        if (kind == 2 || (kind != 1 && core_free > link_free)) begin
+            rise = sync_edge(core_free, ready_latency, 1'b1, late[4], setup_ns, valid);
+        end else begin
+            valid = valid && late[4] == 1'b0;
+            later = kind == 1 || link_free > core_free ? link_free : core_free;
+            rise = edge_after(later, ready_latency, 1'b1);
+        end
+    endfunction
+
+    function automatic bit same_time(input realtime a, input realtime b);
+        return a >= 0.0 && b >= 0.0 && (a - b < 0.0005 && b - a < 0.0005);
+    endfunction
+
+    function automatic string reset_name(input int kind);
+        case (kind)
+            0: return "rst_n";
+            1: return "link_reset";
+            2: return "core_reset";
+            3: return "link_reset and core_reset";
+            default: return "rst_n inside a CONTROL pulse";
+        endcase
+    endfunction
+
+    function automatic bit has_text(input string text, input string part);
+        for (int i = 0; i + part.len() <= text.len(); i++) begin
+            if (text.substr(i, i + part.len() - 1) == part) begin
+                return 1'b1;
+            end
+        end
+        return 1'b0;
+    endfunction
+
+    // every combination of late resolutions, each with an event in the same time step as a clock edge
+    // taken by that edge or not
+    localparam int LATE_BITS = 5;
+
+    task automatic check_ready_edges(input int kind, input realtime start, input bit traffic);
+        realtime fall;
+        realtime rise;
+        realtime seen_fall;
+        realtime seen_rise;
+        realtime first_fall;
+        realtime first_rise;
+        realtime earliest_rise;
+        string   other_falls;
+        string   other_rises;
+        string   text;
+        bit      valid;
+        bit      fall_matched;
+        bit      rise_matched;
+        ready_expected(kind, start, 0, first_fall, first_rise, valid);
+        earliest_rise = first_rise;
+        ready_edges_checked++;
+        if (kind == 0 || kind == 4) begin
+            seen_fall = -1.0;
+            seen_rise = ready_change(start, 1'b1);
+        end else begin
+            ready_edges_checked++;
+            seen_fall = ready_change(start, 1'b0);
+            seen_rise = ready_change(seen_fall, 1'b1);
+        end
+        fall_matched = 1'b0;
+        rise_matched = 1'b0;
+        other_falls = "";
+        other_rises = "";
+        for (int shift = -1; shift <= 1; shift += 2) begin
+            for (int late = 0; late < (1 << LATE_BITS); late++) begin
+                ready_expected(kind, start + 0.02 * real'(shift), late, fall, rise, valid);
+                if (valid) begin
+                    if (rise < earliest_rise) begin
+                        earliest_rise = rise;
+                    end
+                    text = $sformatf(" or %0.3f ns", fall);
+                    if (!same_time(fall, first_fall) && kind != 0 && kind != 4 && !has_text(other_falls, text)) begin
+                        other_falls = {other_falls, text};
+                    end
+                    text = $sformatf(" or %0.3f ns", rise);
+                    if (!same_time(rise, first_rise) && !has_text(other_rises, text)) begin
+                        other_rises = {other_rises, text};
+                    end
+                    if (kind == 0 || kind == 4 || same_time(seen_fall, fall)) begin
+                        fall_matched = 1'b1;
+                        if (same_time(seen_rise, rise)) begin
+                            rise_matched = 1'b1;
+                        end
+                    end
+                end
+            end
+        end
+        if (!fall_matched) begin
+            fail($sformatf("frame_ready fell at %0.3f ns, expected %0.3f ns%s (SCLK edge 39 at %0.3f ns)",
+                           seen_fall, first_fall, other_falls, start));
+        end
+
+        // in mid-traffic the input FIFO may hold more than 8 bytes when the reset ends
+        if (traffic && kind == 2) begin
+            if (seen_rise < earliest_rise - 0.0005) begin
+                fail($sformatf("frame_ready rose at %0.3f ns, before %0.3f ns", seen_rise, earliest_rise));
+            end
+        end else if (fall_matched && !rise_matched) begin
+            if (kind == 0 || kind == 4) begin
+                fail($sformatf("frame_ready rose at %0.3f ns, expected %0.3f ns%s (rst_n released at %0.3f ns)",
+                               seen_rise, first_rise, other_rises, start));
+            end else begin
+                fail($sformatf("frame_ready rose at %0.3f ns, expected %0.3f ns%s (SCLK edge 39 at %0.3f ns)",
+                               seen_rise, first_rise, other_rises, start));
+            end
+        end
+        last_ready_rise = seen_rise;
+    endtask
+
+    realtime last_ready_rise = 0;
+
+    task automatic wait_until(input realtime t);
+        if (t < $realtime) begin
+            fail($sformatf("a step planned for %0.3f ns came too late", t));
+        end else begin
+            #(t - $realtime);
+        end
+    endtask
+
+    // one reset of the given kind, offset ns past a rising frame_clk edge, then the accesses
+    task automatic reset_step(input int kind, input real offset, input bit traffic, inout int slot,
+                              inout int value);
+        string what;
+        int held_burst;
+        int probe;
+        realtime start;
+        realtime first;
+        realtime target;
+        realtime release_time;
+        realtime armed_deadline;
+        int value_written;
+        what = reset_name(kind);
+        if (traffic) begin
+            what = {what, " in mid-traffic"};
+        end
+        what = $sformatf("%s at %0.2f ns", what, offset);
+        part_name = what;
+        clear_edges();
+        edge_record = 1'b1;
+
+        // a message held in flight and a burst at nibble 100 when the reset comes
+        held_burst = -1;
+        if (traffic) begin
+            if (kind == 2) begin
+                expect_message(probe_expect(slot, write_pointer));
+            end
+            send_burst(probe_burst(slot), 0, 154, 0, 0);
+            slot = (slot + 7) % 2250;
+            while (!(u_message.nibble_count >= 10)) begin
+                @(posedge frame_clk);
+            end
+            u_message.ready_mode = 2;
+            held_burst = bursts_played;
+        end
+        @(posedge frame_clk);
+        if (traffic) begin
+            first = $realtime + frame_period * real'(SWEEP_PAUSE + 1);
+            u_frame.queue_pause(SWEEP_PAUSE);
+            send_burst(probe_burst(slot), 0, 154, 0, 0);
+            slot = (slot + 7) % 2250;
+            target = first + 100.0 * frame_period + offset;
+        end else begin
+            target = $realtime + (kind == 0 ? 0.0 : 80.0 * u_spi.half_period) + offset;
+        end
+
+        // the reset
+        if (kind == 0) begin
+            wait_until(target);
+            pulse_rst_n(20.0);
+            start = $realtime;
+        end else begin
+            if (kind == 4 && traffic) begin
+                target = target - 10.0 * core_period;
+            end
+            wait_until(target - 80.0 * u_spi.half_period);
+            write_register(ADDRESS_CONTROL, kind == 1 ? 32'd1 : kind == 2 ? 32'd2 : 32'd3);
+            start = u_spi.last_edge_time;
+            if (kind == 4) begin
+                wait_until(edge_after(start, request_stages + 1, 1'b0) + 5.0 * core_period + 1.3);
+                pulse_rst_n(20.0);
+                start = $realtime;
+            end else begin
+                while (frame_ready === 1'b1) begin
+                    @(frame_ready);
+                end
+                if (kind[0]) begin
+                    u_message.link_was_reset();
+                end
+                if (traffic && kind == 1) begin
+                    burst_was_cut();
+                end
+                if (kind[1]) begin
+                    write_pointer = 0;
+                end
+            end
+        end
+        u_frame.flush();
+
+        // a burst on the first frame_clk edge that frame_ready allows
+        u_frame.ready_lag = 0;
+        probe = bursts_played;
+        expect_message(probe_expect(slot, write_pointer));
+        send_burst(probe_burst(slot), 0, 154, 0, 0);
+        slot = (slot + 7) % 2250;
+
+        // an SPI transfer in the first cycle after the reset: after rst_n, the select falls 50 ns after
+        // the release on the link with traffic, and on the idle link 1 ns after the core_clk edge at
+        // which the chip-select synchronizer's first stage takes the high select, with SCLK edge 0 just
+        // after the latest time that the specification gives the armed flag; after a domain reset, the
+        // select falls 1 ns after the core_clk edge at which the core logic leaves reset
+        value_written = value;
+        value++;
+        if (kind == 0 || kind == 4) begin
+            if (traffic) begin
+                u_spi.select_gap = 50.0;
+                write_register(ADDRESS_HAMMING_MAX, 32'(16 + value_written % 40));
+            end else begin
+                // the second edge where the first comes within the recovery time
+                @(posedge core_clk);
+                if ($realtime - start <= recovery_ns) begin
+                    @(posedge core_clk);
+                end
+                #1.0;
+                u_spi.select_gap = 0.0;
+                armed_deadline = start + real'(armed_cycles) * core_period + recovery_ns;
+                u_spi.select_setup = armed_deadline + ARMED_MARGIN_NS - $realtime - u_spi.half_period;
+                if (u_spi.select_setup < 0.0) begin
+                    u_spi.select_setup = 0.0;
+                end
+                write_register(ADDRESS_HAMMING_MAX, 32'(16 + value_written % 40));
+                u_spi.select_setup = 25.0;
+            end
+            u_spi.select_gap = 100.0;
+        end else begin
+            release_time = edge_after(start, request_stages + 1, 1'b0)
+                           + real'(PULSE_CYCLES + reset_stages) * core_period;
+            wait_until(release_time + 1.0);
+            u_spi.select_gap = 0.0;
+            write_register(ADDRESS_HAMMING_MAX, 32'(16 + value_written % 40));
+            u_spi.select_gap = 100.0;
+        end
+
+        // frame_ready's edges, and the burst's first nibble on the edge after the rise
+        wait_link_idle();
+        u_frame.ready_lag = 2;
+        check_ready_edges(kind, start, traffic);
+        if (verbose) begin
+            $display("%0t %s: start %0.3f ns, frame_ready rose %0.3f ns, first nibble %0.3f ns", $realtime, what,
+                     start, last_ready_rise, u_frame.first_time[probe % MAX_BURSTS]);
+        end
+        if (!same_time(u_frame.first_time[probe % MAX_BURSTS], last_ready_rise + frame_period)) begin
+            fail($sformatf("the burst's first nibble was taken at %0.3f ns, not on the edge after frame_ready rose at %0.3f ns",
+                           u_frame.first_time[probe % MAX_BURSTS], last_ready_rise));
+        end
+        edge_record = 1'b0;
+        check_register(ADDRESS_HAMMING_MAX, 32'(16 + value_written % 40), "written first after the reset");
+        u_message.ready_mode = 0;
+        wait_messages(3000);
+        part_name = "";
+    endtask
+
+    task automatic run_reset_edges();
+        int slot;
+        int value;
+        void'($value$plusargs("armed_cycles=%d", armed_cycles));
+        void'($value$plusargs("request_stages=%d", request_stages));
+        void'($value$plusargs("reset_stages=%d", reset_stages));
+        void'($value$plusargs("ready_latency=%d", ready_latency));
+        void'($value$plusargs("recovery_ns=%f", recovery_ns));
+        void'($value$plusargs("setup_ns=%f", setup_ns));
+        load_probe();
+        slot = 20;
+        value = 1;
+        start_chip(100.0);
+        for (int kind = 0; kind < RESET_KINDS; kind++) begin
+            for (int step = 0; step < RESET_IDLE_STEPS + RESET_TRAFFIC_STEPS; step++) begin
+                reset_step(kind, 0.3 + RESET_STEP_NS * real'(step % RESET_IDLE_STEPS), step >= RESET_IDLE_STEPS,
+                           slot, value);
+            end
+        end
+        $display("reset_edges: %0d resets, %0d frame_ready edges checked, %0d messages",
+                 RESET_KINDS * (RESET_IDLE_STEPS + RESET_TRAFFIC_STEPS), ready_edges_checked, compared);
+    endtask
+
+    // SPI windows. A SLOT_WINDOW write of 1 is swept over the end of a burst whose only match lies one
+    // slot away: each copy fails alone and the two decode together, so the search used the write when
+    // the second copy decodes. The shadow load follows the last nibble by 10.3 to 12.3 core cycles at
+    // 7.69 ns: one frame_clk cycle to the input FIFO, four or five core_clk edges on its write pointer
+    // (five where it resolves late) and six cycles to the tag write. A write whose SCLK edge 39 comes
+    // less than 4.3 core cycles after the last nibble is more than 6 before the earliest load and
+    // must be used, and one more than 7.3 after it is less than 5 before the latest and must not.
+    localparam int WINDOW_PAUSE = 120;
+    localparam int WINDOW_STEPS = 13;
+    localparam int READ_STEPS = 12;
+
+    real shadow_early = 0.0;
+    real shadow_late = 0.0;
+    real used_before = 6.0;
+    real next_before = 5.0;
+
+    task automatic window_step(input real delta_ns, inout int slot, output bit used);
+        realtime first;
+        realtime target;
+        logic [31:0] decoded_before;
+        logic [31:0] decoded_after;
+        logic [183:0] frame;
+        int burst;
+        int entry;
+        frame = ais_frame(TYPE_STATIC, 0, SHIP_D, slot);
+        write_register(ADDRESS_SLOT_WINDOW, 32'd0);
+        send_burst(composed_burst(frame, weak_errors(ERRORS_FIRST), slot, 3, 0), 0, 154, 0, 0);
+        wait_link_idle();
+        read_register(ADDRESS_DECODED, decoded_before);
+
+        // its second copy one slot on, with the write's edge 39 delta_ns after its last nibble
+        u_message.ready_mode = 2;
+        @(posedge frame_clk);
+        first = $realtime + frame_period * real'(WINDOW_PAUSE + 1);
+        u_frame.queue_pause(WINDOW_PAUSE);
+        burst = bursts_played;
+        entry = write_pointer;
+        send_burst(composed_burst(frame, weak_errors(ERRORS_SECOND), slot + 1, 3, 0), 0, 154, 0, 0);
+        target = first + 153.0 * frame_period + delta_ns;
+        wait_until(target - u_spi.select_setup - u_spi.half_period - 78.0 * u_spi.half_period);
+        write_register(ADDRESS_SLOT_WINDOW, 32'd1);
+        if (!same_time(u_spi.last_edge_time, target) || !same_time(u_frame.first_time[burst % MAX_BURSTS], first)) begin
+            fail($sformatf("SCLK edge 39 at %0.3f ns and the burst at %0.3f ns, planned %0.3f and %0.3f ns",
+                           u_spi.last_edge_time, u_frame.first_time[burst % MAX_BURSTS], target, first));
+        end
+        wait_link_idle();
+        repeat (2 * SEARCH_READS) @(posedge core_clk);
+        read_register(ADDRESS_DECODED, decoded_after);
+        used = decoded_after == decoded_before + 1;
+        if (used) begin
+            expect_message(composed_message(frame, slot + 1, 3, 0, 2, 0, entry));
+        end else if (decoded_after != decoded_before) begin
+            fail($sformatf("DECODED went from %0d to %0d in one step", decoded_before, decoded_after));
+        end
+        u_message.ready_mode = 0;
+        wait_messages(3000);
+        slot = (slot + 10) % 2250;
+    endtask
+
+    task automatic run_spi_windows();
+        int slot;
+        bit used;
+        bit next_seen;
+        real delta;
+        real last_used;
+        real first_next;
+        logic [31:0] pattern;
+        logic [31:0] data;
+        shadow_early = frame_period / core_period + 9.0;
+        shadow_late = shadow_early + 2.0;
+        void'($value$plusargs("used_before=%f", used_before));
+        void'($value$plusargs("next_before=%f", next_before));
+        start_chip(100.0);
+        frozen_matching();
+        load_probe();
+
+        // configuration write against the shadow load
+        slot = 100;
+        next_seen = 1'b0;
+        last_used = -1000.0;
+        first_next = 1000.0;
+        for (int step = 0; step < WINDOW_STEPS; step++) begin
+            delta = step == 0 ? -40.0 : step == WINDOW_STEPS - 1 ? 10.0 : 2.5 + 0.5 * real'(step);
+            part_name = $sformatf("SLOT_WINDOW write %0.1f core cycles after the last nibble", delta);
+            window_step(delta * core_period, slot, used);
+            if (used && delta > last_used) begin
+                last_used = delta;
+            end
+            if (!used && delta < first_next) begin
+                first_next = delta;
+            end
+            if (used && next_seen) begin
+                fail("used by its search after an earlier write was not");
+            end
+            if (!used) begin
+                next_seen = 1'b1;
+            end
+            if (used && delta > shadow_late - next_before) begin
+                fail($sformatf("used by its search, though less than %0.1f core cycles before the latest shadow load",
+                               next_before));
+            end
+            if (!used && delta < shadow_early - used_before) begin
+                fail($sformatf("taken by the next search, though more than %0.1f core cycles before the earliest shadow load",
+                               used_before));
+            end
+        end
+        part_name = "";
+        $display("spi_windows: a SLOT_WINDOW write was used by its search up to %0.1f core cycles after the last nibble, and by the next from %0.1f on",
+                 last_used, first_next);
+
+        // CONTROL read at once after a CONTROL write
+        for (int bits = 1; bits < 4; bits++) begin
+            u_spi.select_gap = 50.0;
+            write_register(ADDRESS_CONTROL, 32'(bits));
+            read_register(ADDRESS_CONTROL, data);
+            u_spi.select_gap = 100.0;
+            if (data !== 32'h0) begin
+                fail($sformatf("CONTROL read %h at once after a write of %0d", data, bits));
+            end
+            wait_frame_ready(200, "a CONTROL write");
+        end
+
+        // reads at 20 MHz with SCLK swept over the core_clk period, each at once after its write
+        for (int step = 0; step < READ_STEPS; step++) begin
+            @(posedge core_clk);
+            #(0.3 + core_period * real'(step) / real'(READ_STEPS));
+            pattern = next_random() & 32'h00FF_FFFF;
+            u_spi.select_gap = 50.0;
+            write_register(ADDRESS_AGE_PERIOD, pattern);
+            read_register(ADDRESS_AGE_PERIOD, data);
+            u_spi.select_gap = 100.0;
+            if (data !== pattern) begin
+                fail($sformatf("AGE_PERIOD read %h at once after a write of %h", data, pattern));
+            end
+            check_register(ADDRESS_ID, ID_VALUE, "read with SCLK swept over core_clk");
+        end
+        write_register(ADDRESS_AGE_PERIOD, reset_value(ADDRESS_AGE_PERIOD));
+    endtask
+
+    // msg_ready's fall swept over the frame_clk period in 0.1 ns steps while a message flows. Each
+    // fall counts the nibbles that leave the pins after it. With the chip's delays around the first
+    // stage lumped into a delay D on msg_ready, the specification's derivation gives the count: the
+    // first stage takes the fall at the first rising edge k after phase + D, and the last nibble with
+    // msg_valid at 1 leaves at the falling edge k + 2.5. At most 5 may leave (+late_nibbles).
+    localparam int STOP_PHASES = 100;
+    localparam real STOP_STEP_NS = 0.1;
+    localparam int READY_STAGES = 4;
+
+    realtime stop_fall_time = 0;
+    int      stop_count = 0;
+    bit      stop_counting = 1'b0;
+    int      valid_run = 0;
+
+    // a nibble sampled at a rising msg_clk edge left the pins at the falling edge before it
+    always @(posedge msg_clk) begin
+        if (msg_valid === 1'b1) begin
+            valid_run <= valid_run + 1;
+            if (stop_counting && $realtime - frame_period / 2.0 > stop_fall_time) begin
+                stop_count <= stop_count + 1;
+            end
+        end else begin
+            valid_run <= 0;
+        end
+    end
+
+    function automatic int stop_nibbles(input real phase, input real delay);
+        int first_edge;
+        int first_launch;
+        first_edge = int'($floor((phase + delay) / frame_period)) + 1;
+        first_launch = int'($floor(phase / frame_period - 0.5)) + 1;
+        return first_edge + READY_STAGES - 1 - first_launch;
+    endfunction
+
+    task automatic stop_once(input real phase, input real delay, output int count);
+        int waited;
+        int expected_count;
+        real to_edge;
+        u_message.msg_ready = 1'b1;
+        waited = 0;
+        while (!(valid_run >= 3 && u_message.nibble_count >= 3 && u_message.nibble_count <= 48)
+               && waited < 20000) begin
+            @(posedge frame_clk);
+            waited++;
+        end
+        if (waited == 20000) begin
+            fail("msg_stop: no message flowing");
+        end
+        @(posedge frame_clk);
+        #(phase);
+        stop_fall_time = $realtime;
+        stop_count = 0;
+        stop_counting = 1'b1;
+        u_message.msg_ready = 1'b0;
+        repeat (12) @(posedge frame_clk);
+        stop_counting = 1'b0;
+        count = stop_count;
+
+        // a fall that resolves late at the first stage counts as one just after edge k
+        expected_count = stop_nibbles(phase, delay);
+        to_edge = frame_period * $ceil((phase + delay) / frame_period) - phase - delay;
+        if (count > u_message.late_limit) begin
+            $display("msg_stop: %0d nibbles left the pins after msg_ready fell at phase %0.2f ns with delay %0.3f ns",
+                     count, phase, delay);
+            fail($sformatf("message link sent %0d nibbles after msg_ready fell", count));
+        end
+        if (count != expected_count && !(count == expected_count + 1 && to_edge < 0.25)) begin
+            fail($sformatf("msg_stop: %0d nibbles left the pins after msg_ready fell at phase %0.2f ns with delay %0.3f ns, expected %0d",
+                           count, phase, delay, expected_count));
+        end
+    endtask
+
+    task automatic stop_sweep(input real delay);
+        int count;
+        int most;
+        int run_count;
+        real run_start;
+        string text;
+        msg_ready_delay = delay;
+        most = 0;
+        text = "";
+        run_count = -1;
+        run_start = 0.0;
+        for (int step = 0; step < STOP_PHASES; step++) begin
+            stop_once(STOP_STEP_NS * (real'(step) + 0.5), delay, count);
+            if (count > most) begin
+                most = count;
+            end
+            if (count != run_count) begin
+                if (run_count >= 0) begin
+                    text = {text, $sformatf(" %0d at %0.2f to %0.2f ns,", run_count, run_start,
+                                            STOP_STEP_NS * (real'(step) - 0.5))};
+                end
+                run_count = count;
+                run_start = STOP_STEP_NS * (real'(step) + 0.5);
+            end
+        end
+        text = {text, $sformatf(" %0d at %0.2f to %0.2f ns", run_count, run_start,
+                                STOP_STEP_NS * (real'(STOP_PHASES) - 0.5))};
+        $display("msg_stop: delay %0.3f ns, nibbles after the fall by phase past the rising edge:%s; most %0d",
+                 delay, text, most);
+        u_message.msg_ready = 1'b1;
+        repeat (20) @(posedge frame_clk);
+        msg_ready_delay = 0.0;
+    endtask
+
+    task automatic run_msg_stop();
+        int slot;
+        bit sweeping;
+        real delay;
+        start_chip(100.0);
+        load_probe();
+        u_message.ready_mode = 4;
+        slot = 30;
+        sweeping = 1'b1;
+        fork
+            begin
+                while (sweeping) begin
+                    if (u_frame.items.size() < 160) begin
+                        expect_message(probe_expect(slot, write_pointer));
+                        send_burst(probe_burst(slot), 0, 154, 0, 0);
+                        slot = (slot + 7) % 2250;
+                    end
+                    @(posedge frame_clk);
+                end
+            end
+            begin
+                // RTL (D = 0) and the routed layout's D at the fast and slow corners, or one given D
+                if ($value$plusargs("msg_ready_delay_ns=%f", delay)) begin
+                    stop_sweep(delay);
+                end else begin
+                    stop_sweep(0.0);
+                    stop_sweep(3.173);
+                    stop_sweep(7.545);
+                end
+                sweeping = 1'b0;
+            end
+        join
+        u_message.ready_mode = 0;
+        wait_link_idle();
+        wait_messages(20000);
+        $display("msg_stop: %0d messages, most nibbles after a fall at the receiver %0d", compared,
+                 u_message.most_late);
+    endtask
+
 endmodule
diff -ru a/tb/msg_link_monitor.sv b/tb/msg_link_monitor.sv
--- a/tb/msg_link_monitor.sv
+++ b/tb/msg_link_monitor.sv
@@ -10,9 +10,11 @@
 );
 
     localparam int NIBBLES = 58;
-    localparam int LATE_NIBBLES = 4;
 
-    // msg_ready pattern: 0 always high, 1 random, 2 held low, 3 short pulses
+    // the receiver's window after lowering msg_ready (release 4.0: 5 nibbles)
+    int late_limit = 5;
+
+    // msg_ready pattern: 0 always high, 1 random, 2 held low, 3 short pulses, 4 set by the bench
     int unsigned ready_mode = 0;
     int unsigned random_state = 32'h8765_4321;
 
@@ -32,6 +34,7 @@
 
     initial begin
         msg_ready = 1'b1;
+        void'($value$plusargs("late_nibbles=%d", late_limit));
     end
 
     function automatic int unsigned next_random();
@@ -67,6 +70,9 @@
                     msg_ready = 1'b0;
                     @(negedge msg_clk);
                 end
+                4: begin
+                    @(negedge msg_clk);
+                end
                 default: begin
                     repeat (ready_mode == 1 ? 1 + next_random() % 40 : (msg_ready ? 1 : 1 + next_random() % 3)) begin
                         @(negedge msg_clk);
@@ -98,13 +104,13 @@
             if (msg_valid === 1'b1) begin
                 nibbles_seen++;
 
-                // the receiver takes up to four nibbles after lowering msg_ready
+                // the receiver takes up to late_limit nibbles after lowering msg_ready
                 if (msg_ready === 1'b0) begin
                     late_nibbles++;
                     if (late_nibbles > most_late) begin
                         most_late = late_nibbles;
                     end
-                    if (late_nibbles == LATE_NIBBLES + 1) begin
+                    if (late_nibbles == late_limit + 1) begin
                         errors++;
                         $display("ERROR %0t message link sent %0d nibbles after msg_ready fell",
                                  $realtime, late_nibbles);
