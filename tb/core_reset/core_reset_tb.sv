`timescale 1ns/1ps

module core_reset_tb;

    localparam int BURST_WORDS = 28;
    localparam int MAX_BURSTS = 64;
    localparam int BURST_P = 0;
    localparam int BURST_A = 1;
    localparam int BURST_B = 2;
    localparam int FIRST_SWEEP = 3;
    localparam int LATENCY_LIMIT = 320;
    localparam int MESSAGE_WAIT = 1500;
    localparam int SETTLE_WAIT = 600;

    localparam logic [6:0] ADDRESS_CONTROL = 7'h01;
    localparam logic [6:0] ADDRESS_BURSTS = 7'h10;

    // chip pins
    wire       frame_clk;
    wire [3:0] frame_data;
    wire       frame_valid;
    wire       frame_start;
    wire       frame_ready;
    wire       msg_clk;
    wire [3:0] msg_data;
    wire       msg_valid;
    wire       msg_start;
    wire       msg_ready;
    wire       core_clk;
    wire       rst_n;
    wire       spi_sclk;
    wire       spi_cs_n;
    wire       spi_mosi;
    wire       spi_miso;
    wire [3:0] scan_out;

    logic drive_core_clk = 1'b0;
    logic drive_frame_clk = 1'b0;
    logic drive_rst_n = 1'b1;
    bit   checking = 1'b0;

    assign core_clk = drive_core_clk;
    assign frame_clk = drive_frame_clk;
    assign rst_n = drive_rst_n;

    goslarite_chip dut (
        .frame_clk   (frame_clk),
        .frame_data  (frame_data),
        .frame_valid (frame_valid),
        .frame_start (frame_start),
        .frame_ready (frame_ready),
        .msg_clk     (msg_clk),
        .msg_data    (msg_data),
        .msg_valid   (msg_valid),
        .msg_start   (msg_start),
        .msg_ready   (msg_ready),
        .core_clk    (core_clk),
        .rst_n       (rst_n),
        .test_mode   (1'b0),
        .scan_en     (1'b0),
        .spi_sclk    (spi_sclk),
        .spi_cs_n    (spi_cs_n),
        .spi_mosi    (spi_mosi),
        .spi_miso    (spi_miso),
        .scan_in     (4'h0),
        .scan_out    (scan_out)
    );

    frame_link_driver u_frame (
        .frame_clk   (frame_clk),
        .frame_ready (frame_ready),
        .frame_data  (frame_data),
        .frame_valid (frame_valid),
        .frame_start (frame_start)
    );

    msg_link_monitor u_message (
        .msg_clk   (msg_clk),
        .msg_data  (msg_data),
        .msg_valid (msg_valid),
        .msg_start (msg_start),
        .checking  (checking),
        .msg_ready (msg_ready)
    );

    spi_master u_spi (
        .spi_sclk (spi_sclk),
        .spi_cs_n (spi_cs_n),
        .spi_mosi (spi_mosi),
        .spi_miso (spi_miso),
        .checking (checking)
    );

    // run settings
    string test = "contended";
    string intake_file = "tests/cases/core_reset/intake.hex";
    real   core_period = 8.47;
    real   frame_phase = 3.1;
    int    landing_edge = 3;
    real   edge_39_ns = 3400.0;
    real   offset_first = 8.0;
    real   offset_last = 30.0;
    real   offset_step = 1.0;
    real   watchdog_us = 0.0;
    bit    verbose = 1'b0;
    int    errors = 0;

    function automatic bit same_time(input realtime first, input realtime second);
        return first - second < 0.0005 && second - first < 0.0005;
    endfunction

    function automatic void fail(input string text);
        errors++;
        $display("ERROR %0t %s", $realtime, text);
    endfunction

    // clocks
    longint core_half_ps;
    longint frame_first_ps;
    realtime core_rise_time = 0;

    initial begin
        void'($value$plusargs("period_ns=%f", core_period));
        core_half_ps = longint'(core_period * 500.0);
        forever begin
            #(real'(core_half_ps) / 1000.0);
            drive_core_clk = ~drive_core_clk;
        end
    end

    initial begin
        frame_first_ps = longint'(frame_phase * 1000.0) + 5000;
        #(frame_phase);
        forever begin
            #5.0;
            drive_frame_clk = ~drive_frame_clk;
        end
    end

    always @(posedge core_clk) begin
        core_rise_time = $realtime;
    end

    // case file
    logic [31:0] words [2 + BURST_WORDS * MAX_BURSTS];
    int          burst_count = 0;

    task automatic load_bursts();
        for (int i = 0; i < $size(words); i++) begin
            words[i] = '0;
        end
        $readmemh(intake_file, words);
        burst_count = int'(words[0]);
        if (burst_count <= FIRST_SWEEP || burst_count > MAX_BURSTS || words[1] != BURST_WORDS) begin
            fail($sformatf("%s holds no usable bursts", intake_file));
            burst_count = 0;
        end
    endtask

    function automatic logic [615:0] burst_bits(input int burst);
        logic [615:0] bits;
        for (int w = 0; w < 20; w++) begin
            if (w < 19) begin
                bits[32 * w +: 32] = words[2 + BURST_WORDS * burst + w];
            end else begin
                bits[608 +: 8] = words[2 + BURST_WORDS * burst + w][7:0];
            end
        end
        return bits;
    endfunction

    function automatic logic [231:0] burst_message(input int burst);
        logic [255:0] bits;
        for (int w = 0; w < 8; w++) begin
            bits[32 * w +: 32] = words[2 + BURST_WORDS * burst + 20 + w];
        end
        return bits[231:0];
    endfunction

    function automatic string describe(input logic [231:0] word);
        return $sformatf("slot %0d beam %0d copies %0d weight %0d entry %0d data %h", word[11:0], word[24:20],
                         word[28:26], word[32:29], word[41:33], word[231:64]);
    endfunction

    // bursts at the pins, by start since rst_n
    realtime start_time [MAX_BURSTS];
    realtime second_time [MAX_BURSTS];
    int      nibbles_taken [MAX_BURSTS];
    int      starts_seen = 0;
    int      nibble_index = 0;

    always @(posedge frame_clk) begin
        if (checking && frame_valid === 1'b1) begin
            if (frame_start === 1'b1) begin
                starts_seen++;
                nibble_index = 0;
                start_time[(starts_seen - 1) % MAX_BURSTS] = $realtime;
                second_time[(starts_seen - 1) % MAX_BURSTS] = 1.0e15;
                nibbles_taken[(starts_seen - 1) % MAX_BURSTS] = 0;
            end else begin
                nibble_index++;
            end
            if (starts_seen > 0) begin
                nibbles_taken[(starts_seen - 1) % MAX_BURSTS]++;
                if (nibble_index == 1) begin
                    second_time[(starts_seen - 1) % MAX_BURSTS] = $realtime;
                end
            end
        end
    end

    realtime ready_fall_time = 0;
    realtime ready_rise_time = 0;

    always @(negedge frame_ready) begin
        ready_fall_time = $realtime;
    end

    always @(posedge frame_ready) begin
        ready_rise_time = $realtime;
    end

    // messages
    logic [231:0] expected [$];
    int           message_base = 0;

    task automatic wait_messages(input string what);
        int waited = 0;
        while (u_message.messages.size() - message_base < expected.size() && waited < MESSAGE_WAIT) begin
            @(posedge frame_clk);
            waited++;
        end
        // room for a message that should not come
        repeat (SETTLE_WAIT) @(posedge frame_clk);
        for (int m = 0; m < expected.size() || m < u_message.messages.size() - message_base; m++) begin
            if (m >= u_message.messages.size() - message_base) begin
                fail($sformatf("%s: message %0d missing, expected %s", what, m, describe(expected[m])));
            end else if (m >= expected.size()) begin
                fail($sformatf("%s: message %0d not expected: %s", what, m,
                               describe(u_message.messages[message_base + m])));
            end else if (u_message.messages[message_base + m] !== expected[m]) begin
                fail($sformatf("%s: message %0d differs\n  expected %s\n  received %s", what, m,
                               describe(expected[m]), describe(u_message.messages[message_base + m])));
            end
        end
        message_base = u_message.messages.size();
        expected.delete();
    endtask

    // counters
    task automatic check_counters(input int bursts, input int cut, input int duplicates, input int jobs,
                                  input int decoded, input int failed, input string what);
        string names [6] = '{"BURSTS", "CUT_BURSTS", "DUPLICATES", "JOBS", "DECODED", "FAILED"};
        int want [6];
        logic [31:0] value;
        want = '{bursts, cut, duplicates, jobs, decoded, failed};
        for (int i = 0; i < 6; i++) begin
            u_spi.read(ADDRESS_BURSTS + 7'(i), value);
            if (value !== 32'(want[i])) begin
                fail($sformatf("%s: %s is %0d, expected %0d", what, names[i], value, want[i]));
            end
        end
        u_spi.read(ADDRESS_BURSTS + 7'd6, value);
        if (value == 0 || value > LATENCY_LIMIT) begin
            fail($sformatf("%s: LATENCY_MAX is %0d, expected 1 to %0d", what, value, LATENCY_LIMIT));
        end
    endtask

    // resets
    int bursts_queued = 0;

    task automatic start_chip();
        if (!checking) begin
            #(3.0 * core_period);
        end
        drive_rst_n = 1'b0;
        u_frame.flush();
        #1.0;
        checking = 1'b1;
        #99.0;
        drive_rst_n = 1'b1;
        u_spi.deselect_time = $realtime;
        u_message.link_was_reset();
        message_base = u_message.messages.size();
        expected.delete();
        starts_seen = 0;
        while (frame_ready !== 1'b1) begin
            @(posedge frame_clk);
        end
        repeat (20) @(posedge frame_clk);
    endtask

    function automatic void send_burst(input int burst);
        u_frame.queue_burst(bursts_queued, burst_bits(burst), -1, 0, -1);
        bursts_queued++;
    endfunction

    task automatic wait_link_idle();
        while (!u_frame.idle()) begin
            @(posedge frame_clk);
        end
        repeat (2) @(posedge frame_clk);
    endtask

    task automatic wait_ready_rise(input realtime after, input realtime low_after, input string what);
        int waited = 0;
        while (!(ready_rise_time > after && ready_fall_time > low_after && ready_rise_time > ready_fall_time)
               && waited < 400) begin
            @(posedge frame_clk);
            waited++;
        end
        if (!(ready_rise_time > after && ready_fall_time > low_after && ready_rise_time > ready_fall_time)) begin
            fail($sformatf("%s: frame_ready did not fall and rise again after the CONTROL write", what));
        end
    endtask

    // contended case
    task automatic run_contended(input int lag);
        string   what;
        realtime nibble_zero;
        realtime edge_39;
        realtime low_since;
        logic    ready_at_39;
        int      b_at_39;
        int      b_at_rise;
        what = $sformatf("contended, sender %0d cycles", lag);
        start_chip();
        u_frame.ready_lag = lag;

        @(negedge frame_clk);
        #1.0;
        nibble_zero = $realtime + 14.0;
        send_burst(BURST_P);
        send_burst(BURST_A);
        send_burst(BURST_B);
        edge_39 = nibble_zero + edge_39_ns;
        fork
            begin
                #(edge_39 - 2000.0 - $realtime);
                u_spi.write(ADDRESS_CONTROL, 32'h2);
            end
            begin
                #(edge_39 - $realtime);
                ready_at_39 = frame_ready;
                low_since = ready_fall_time;
                b_at_39 = starts_seen == 3 ? nibbles_taken[2] : -1;
            end
        join
        if (!same_time(u_spi.last_edge_time, edge_39)) begin
            fail($sformatf("%s: SCLK edge 39 at %0t, planned %0t", what, u_spi.last_edge_time, edge_39));
        end
        if (!same_time(start_time[0], nibble_zero)) begin
            fail($sformatf("%s: P's nibble 0 at %0t, planned %0t", what, start_time[0], nibble_zero));
        end
        wait_ready_rise(edge_39, 0, what);
        b_at_rise = nibbles_taken[2];

        // B waits with frame_ready low
        if (ready_at_39 !== 1'b0) begin
            fail($sformatf("%s: frame_ready is %b at SCLK edge 39, so B does not wait", what, ready_at_39));
        end
        if (b_at_39 < 2 || b_at_39 >= 154) begin
            fail($sformatf("%s: B has sent %0d nibbles at SCLK edge 39, so its start byte does not wait", what,
                           b_at_39));
        end
        if (b_at_rise != b_at_39) begin
            fail($sformatf("%s: B sent %0d nibbles between SCLK edge 39 and the rise of frame_ready", what,
                           b_at_rise - b_at_39));
        end
        if (u_frame.most_after_fall > 8) begin
            fail($sformatf("%s: the sender sent %0d nibbles after frame_ready fell", what, u_frame.most_after_fall));
        end
        $display("%s: B sent %0d nibbles before SCLK edge 39 (%0.1f ns after P's nibble 0), frame_ready low from %0.1f ns before it",
                 what, b_at_39, edge_39_ns, edge_39 - low_since);

        // the reset ends P's search and clears A, so B is taken alone into entry 0
        expected.push_back(burst_message(BURST_B));
        wait_link_idle();
        if (starts_seen != 3 || nibbles_taken[2] != 154) begin
            fail($sformatf("%s: %0d bursts started, B sent %0d nibbles", what, starts_seen, nibbles_taken[2]));
        end
        wait_messages(what);
        check_counters(2, 0, 0, 1, 1, 0, what);
    endtask

    // phase sweep
    // SCLK edge 39 comes half a core period ahead of a core_clk edge, so the request is sampled far from an
    // edge and the write lands at the edge landing_edge after it.
    task automatic plan_trial(input realtime earliest, input real offset_ns, output realtime landing,
                              output realtime arrival);
        longint first_edge;
        longint landing_ps;
        longint target_ps;
        longint frame_ps;
        first_edge = (longint'(earliest * 1000.0) / core_half_ps + 1) / 2;
        for (int step = 0; step < 4000; step++) begin
            landing_ps = (2 * (first_edge + step) + 1) * core_half_ps;
            target_ps = landing_ps + longint'(offset_ns * 1000.0);
            frame_ps = frame_first_ps + (target_ps - frame_first_ps + 9999) / 10000 * 10000;
            if (frame_ps - target_ps < 50) begin
                landing = real'(landing_ps) / 1000.0;
                arrival = real'(frame_ps) / 1000.0;
                return;
            end
        end
        landing = 0;
        arrival = 0;
    endtask

    int trials = 0;
    int whole = 0;
    int ahead = 0;
    int behind = 0;

    task automatic run_trial(input int burst, input real offset_ns, input string what);
        realtime landing;
        realtime arrival;
        realtime edge_39;
        realtime landing_seen;
        int      started;
        int      errors_before;
        logic [31:0] value;
        errors_before = errors;
        plan_trial($realtime + 2200.0 + real'(landing_edge + 2) * core_period, offset_ns, landing, arrival);
        if (landing == 0) begin
            fail($sformatf("%s: no core clock edge found with a frame_clk edge %0.2f ns after it", what, offset_ns));
            return;
        end
        edge_39 = landing - (real'(landing_edge) - 0.5) * core_period;
        started = starts_seen;
        landing_seen = 0;
        fork
            begin
                #(edge_39 - 2000.0 - $realtime);
                u_spi.write(ADDRESS_CONTROL, 32'h2);
            end
            begin
                #(arrival - 14.0 - $realtime);
                send_burst(burst);
            end
            begin
                #(landing + 0.001 - $realtime);
                landing_seen = core_rise_time;
            end
        join
        if (!same_time(u_spi.last_edge_time, edge_39) || !same_time(landing_seen, landing)) begin
            fail($sformatf("%s: SCLK edge 39 at %0t and core edge at %0t, planned %0t and %0t", what,
                           u_spi.last_edge_time, landing_seen, edge_39, landing));
        end
        wait_ready_rise(landing, landing, what);
        if (starts_seen != started + 1 || !same_time(start_time[started % MAX_BURSTS], arrival)) begin
            fail($sformatf("%s: start nibble not taken at %0t as planned", what, arrival));
        end

        // start byte whole by the fall, or before the rise
        if (second_time[started % MAX_BURSTS] < ready_fall_time + 0.001) begin
            ahead++;
        end else if (second_time[started % MAX_BURSTS] < ready_rise_time) begin
            behind++;
        end else begin
            fail($sformatf("%s: the start byte was not whole before frame_ready rose, so the case is not met", what));
        end

        if (verbose) begin
            $display("%s: start taken %0.2f ns, nibble 1 %0.2f ns, frame_ready fell %0.2f ns and rose %0.2f ns after the landing edge",
                     what, arrival - landing, second_time[started % MAX_BURSTS] - landing, ready_fall_time - landing,
                     ready_rise_time - landing);
        end

        expected.push_back(burst_message(burst));
        wait_link_idle();
        wait_messages(what);
        trials++;
        u_spi.read(ADDRESS_BURSTS, value);
        if (value !== 32'(trials)) begin
            fail($sformatf("%s: BURSTS is %0d, expected %0d", what, value, trials));
        end
        if (errors == errors_before) begin
            whole++;
        end
    endtask

    task automatic run_phases(input int lag);
        string what;
        start_chip();
        u_frame.ready_lag = lag;
        trials = 0;
        whole = 0;
        ahead = 0;
        behind = 0;
        for (real offset = offset_first; offset <= offset_last + 0.001; offset += offset_step) begin
            what = $sformatf("phases, sender %0d cycles, start %0.1f ns after the landing edge", lag, offset);
            run_trial(FIRST_SWEEP + trials % (burst_count - FIRST_SWEEP), offset, what);
        end
        what = $sformatf("phases, sender %0d cycles", lag);
        $display("%s: %0d trials, %0d taken whole, start byte whole by the fall of frame_ready in %0d, after it in %0d",
                 what, trials, whole, ahead, behind);
        if (ahead == 0 || behind == 0) begin
            fail($sformatf("%s: the sweep does not cover start bytes both before and after frame_ready falls", what));
        end
        check_counters(trials, 0, 0, trials, trials, 0, what);
    endtask

    // watchdog
    initial begin
        void'($value$plusargs("test=%s", test));
        watchdog_us = test == "phases" ? 3000.0 : 500.0;
        void'($value$plusargs("watchdog_us=%f", watchdog_us));
        #(watchdog_us * 1000.0);
        $display("ERROR %0t watchdog after %0.0f us", $realtime, watchdog_us);
        $display("FAIL %s with %0d errors", test, errors + u_frame.errors + u_message.errors + u_spi.errors + 1);
        $fatal(1);
    end

    initial begin
        int total;
        void'($value$plusargs("test=%s", test));
        void'($value$plusargs("intake=%s", intake_file));
        void'($value$plusargs("landing_edge=%d", landing_edge));
        void'($value$plusargs("edge_39_ns=%f", edge_39_ns));
        void'($value$plusargs("offset_first_ns=%f", offset_first));
        void'($value$plusargs("offset_last_ns=%f", offset_last));
        verbose = $test$plusargs("verbose");
        $display("core_clk %0.2f ns, writes land at core clock edge %0d after SCLK edge 39", core_period, landing_edge);
        load_bursts();
        if (burst_count > 0) begin
            case (test)
                "contended": begin
                    run_contended(2);
                    run_contended(8);
                end
                "phases": begin
                    run_phases(2);
                    run_phases(8);
                end
                default: fail($sformatf("no test named %s", test));
            endcase
        end
        #100.0;
        total = errors + u_frame.errors + u_message.errors + u_spi.errors;
        if (total != 0) begin
            $display("FAIL %s with %0d errors", test, total);
            $fatal(1);
        end
        $display("PASS %s", test);
        $finish;
    end

endmodule
