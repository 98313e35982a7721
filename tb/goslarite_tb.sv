`timescale 1ns/1ps

module goslarite_tb;

    localparam int STIMULUS_WORDS = 131072;
    localparam int EXPECT_WORDS = 65536;
    localparam int RECORD_WORDS = 24;
    localparam int MAX_BURSTS = 4096;
    localparam int ENTRIES = 512;
    localparam int LATENCY_LIMIT = 320;
    localparam int SEARCH_READS = 256;

    // resets and clears swept at a fixed clock phase, in steps that land in every cycle
    localparam int SWEEP_STEPS = 12;
    localparam real SWEEP_STEP_NS = 3.9;
    localparam int SWEEP_PAUSE = 150;

    localparam logic [7:0] OPERATION_END = 8'h00;
    localparam logic [7:0] OPERATION_BURST = 8'h01;
    localparam logic [7:0] OPERATION_WRITE = 8'h02;
    localparam logic [7:0] OPERATION_CHECK = 8'h03;

    localparam logic [6:0] ADDRESS_ID = 7'h00;
    localparam logic [6:0] ADDRESS_CONTROL = 7'h01;
    localparam logic [6:0] ADDRESS_STATUS = 7'h02;
    localparam logic [6:0] ADDRESS_HAMMING_MAX = 7'h04;
    localparam logic [6:0] ADDRESS_SLOT_WINDOW = 7'h05;
    localparam logic [6:0] ADDRESS_DRIFT_RATE = 7'h06;
    localparam logic [6:0] ADDRESS_DOPPLER_TOLERANCE = 7'h07;
    localparam logic [6:0] ADDRESS_MAX_FLIP_WEIGHT = 7'h08;
    localparam logic [6:0] ADDRESS_AGE_PERIOD = 7'h09;
    localparam logic [6:0] ADDRESS_BURSTS = 7'h10;
    localparam logic [6:0] ADDRESS_CUT_BURSTS = 7'h11;
    localparam logic [6:0] ADDRESS_DUPLICATES = 7'h12;
    localparam logic [6:0] ADDRESS_JOBS = 7'h13;
    localparam logic [6:0] ADDRESS_DECODED = 7'h14;
    localparam logic [6:0] ADDRESS_FAILED = 7'h15;
    localparam logic [6:0] ADDRESS_LATENCY_MAX = 7'h16;

    localparam logic [31:0] ID_VALUE = 32'h474F_5331;

    // counter order of the expected files
    localparam int COUNTER_BURSTS = 0;
    localparam int COUNTER_CUT = 1;
    localparam int COUNTER_DUPLICATES = 2;
    localparam int COUNTER_JOBS = 3;
    localparam int COUNTER_DECODED = 4;
    localparam int COUNTER_FAILED = 5;
    localparam int COUNTER_LATENCY = 6;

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
    wire       test_mode;
    wire       scan_en;
    wire       spi_sclk;
    wire       spi_cs_n;
    wire       spi_mosi;
    wire       spi_miso;
    wire [3:0] scan_in;
    wire [3:0] scan_out;

    logic drive_core_clk = 1'b0;
    logic drive_frame_clk = 1'b0;
    logic drive_rst_n = 1'b1;

    assign core_clk = drive_core_clk;
    assign frame_clk = drive_frame_clk;
    assign rst_n = drive_rst_n;
    assign test_mode = 1'b0;
    assign scan_en = 1'b0;
    assign scan_in = 4'h0;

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
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .spi_sclk    (spi_sclk),
        .spi_cs_n    (spi_cs_n),
        .spi_mosi    (spi_mosi),
        .spi_miso    (spi_miso),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    bit checking = 1'b0;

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
    string   test = "workload";
    int      seed = 1;
    real     core_period = 8.47;
    real     frame_period = 10.0;
    real     frame_phase = 3.1;
    real     watchdog_us = 400.0;
    int      errors = 0;
    longint  core_cycles = 0;
    longint  frame_cycles = 0;
    int unsigned random_state = 32'h1357_9bdf;

    // frame_ready watch: longest low stretch out of reset, in frame_clk cycles
    int      ready_low_cycles = 0;
    int      ready_low_limit = 4000;

    // case data
    logic [31:0] stimulus [STIMULUS_WORDS];
    logic [31:0] expected [EXPECT_WORDS];
    int          record_count = 0;
    int          block_count = 0;
    int          message_count = 0;

    // scoreboard
    logic [231:0] expect_queue [$];
    int           expect_index = 0;
    int           compared = 0;
    int           case_base = 0;
    bit           skipping_allowed = 1'b0;

    // entries and times of the full bursts played, for port-side timing
    int           burst_entry [MAX_BURSTS];
    int           entry_burst [ENTRIES];
    int           bursts_played = 0;
    int           full_bursts = 0;
    int           write_pointer = 0;

    logic [31:0]  counter_values [7];
    logic [47:0]  miso_ignored;
    logic [31:0]  kept_values [7];
    int           cut_points [5] = '{1, 8, 9, 20, 39};
    int           latency_read = 0;

    // the bench's arrays start from random values in a gate-level run
    initial begin
        for (int i = 0; i < MAX_BURSTS; i++) begin
            burst_entry[i] = -1;
        end
        for (int i = 0; i < ENTRIES; i++) begin
            entry_burst[i] = -1;
        end
    end

    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic void fail(input string text);
        errors++;
        $display("ERROR %0t %s", $realtime, text);
    endfunction

    // clocks
    initial begin
        void'($value$plusargs("period_ns=%f", core_period));
        forever begin
            #(core_period / 2.0);
            drive_core_clk = ~drive_core_clk;
        end
    end

    initial begin
        void'($value$plusargs("phase_ns=%f", frame_phase));
        #(frame_phase);
        forever begin
            #(frame_period / 2.0);
            drive_frame_clk = ~drive_frame_clk;
        end
    end

    always @(posedge core_clk) begin
        core_cycles <= core_cycles + 1;
    end

    always @(posedge frame_clk) begin
        frame_cycles <= frame_cycles + 1;
    end

    // both clocks return to the same phase after this many ns (0: no short repeat)
    function automatic real phase_repeat_ns();
        longint core_ps;
        longint frame_ps;
        longint a;
        longint b;
        longint t;
        core_ps = longint'(core_period * 1000.0);
        frame_ps = longint'(frame_period * 1000.0);
        a = core_ps;
        b = frame_ps;
        while (b != 0) begin
            t = a % b;
            a = b;
            b = t;
        end
        t = core_ps / a * frame_ps;
        if (t > 40_000_000) begin
            return 0.0;
        end
        return real'(t) / 1000.0;
    endfunction

    // wait for the next start of the common clock pattern, plus offset_ns
    task automatic wait_phase(input real offset_ns);
        real repeat_ns;
        real now;
        real next;
        repeat_ns = phase_repeat_ns();
        if (repeat_ns == 0.0) begin
            #(offset_ns);
            return;
        end
        now = $realtime;
        next = repeat_ns * real'(longint'((now - frame_phase) / repeat_ns) + 1) + frame_phase;
        #(next - now + offset_ns);
    endtask

    // port protocol checks

    // outputs in reset: frame_ready and msg_valid low while rst_n is low
    realtime reset_fall_time = 0;
    bit      verbose = 1'b0;

    always @(negedge drive_rst_n) begin
        reset_fall_time = $realtime;
        if (verbose) begin
            $display("%0t rst_n falls", $realtime);
        end
    end

    always @(posedge frame_clk or negedge frame_clk) begin
        if (checking && drive_rst_n === 1'b0 && $realtime > reset_fall_time + 0.5) begin
            if (frame_ready !== 1'b0) begin
                fail($sformatf("frame_ready is %b while rst_n is low", frame_ready));
            end
            if (msg_valid !== 1'b0) begin
                fail($sformatf("msg_valid is %b while rst_n is low", msg_valid));
            end
        end
    end

    always @(posedge frame_clk) begin
        if (checking && drive_rst_n === 1'b1) begin
            if ($isunknown(frame_ready)) begin
                fail("frame_ready unknown out of reset");
            end
            if (frame_ready === 1'b0) begin
                ready_low_cycles <= ready_low_cycles + 1;
                if (ready_low_cycles == ready_low_limit) begin
                    fail($sformatf("frame_ready low for %0d frame_clk cycles", ready_low_limit));
                end
            end else begin
                ready_low_cycles <= 0;
            end
        end else begin
            ready_low_cycles <= 0;
        end
    end

    // msg_clk is frame_clk forwarded
    always @(frame_clk) begin
        #0.1;
        if (checking && msg_clk !== frame_clk) begin
            fail($sformatf("msg_clk %b does not follow frame_clk %b", msg_clk, frame_clk));
        end
    end

    // scan_out held low outside test mode
    always @(posedge core_clk) begin
        if (checking && scan_out !== 4'h0) begin
            fail($sformatf("scan_out is %h outside test mode", scan_out));
        end
    end

    // scoreboard

    function automatic string describe(input logic [231:0] word);
        return $sformatf("slot %0d doppler %0d beam %0d channel %0d copies %0d weight %0d entry %0d data %h",
                         word[11:0], $signed(word[19:12]), word[24:20], word[25], word[28:26],
                         word[32:29], word[41:33], word[231:64]);
    endfunction

    always @(negedge msg_clk) begin
        while (compared < u_message.messages.size()) begin
            if (verbose) begin
                $display("%0t message %0d: %s", $realtime, compared, describe(u_message.messages[compared]));
            end
            check_message(u_message.messages[compared], compared);
            compared++;
        end
    end

    function automatic void check_message(input logic [231:0] word, input int number);
        int found;
        if (word[63:42] !== '0) begin
            fail($sformatf("message %0d header bits [63:42] not zero: %h", number, word[63:0]));
        end
        found = -1;
        if (expect_index < expect_queue.size() && expect_queue[expect_index] === word) begin
            found = expect_index;
        end else if (skipping_allowed) begin
            for (int i = expect_index + 1; i < expect_queue.size(); i++) begin
                if (found < 0 && expect_queue[i] === word) begin
                    found = i;
                end
            end
        end
        if (found >= 0) begin
            expect_index = found + 1;
            return;
        end
        if (expect_index < expect_queue.size()) begin
            fail($sformatf("message %0d differs\n  expected %s\n  received %s", number,
                           describe(expect_queue[expect_index]), describe(word)));
            expect_index++;
        end else begin
            fail($sformatf("message %0d not expected: %s", number, describe(word)));
        end
    endfunction

    // wait until the scoreboard has seen every expected message
    task automatic expect_message(input logic [231:0] word);
        expect_queue.push_back(word);
    endtask

    task automatic wait_messages(input int timeout_cycles);
        int waited;
        waited = 0;
        while (expect_index < expect_queue.size() && waited < timeout_cycles) begin
            @(posedge frame_clk);
            waited++;
        end
        if (expect_index < expect_queue.size()) begin
            fail($sformatf("%0d of %0d expected messages arrived", expect_index, expect_queue.size()));
            expect_index = expect_queue.size();
        end
    endtask

    // register access

    task automatic write_register(input logic [6:0] address, input logic [31:0] data);
        u_spi.write(address, data);
    endtask

    task automatic read_register(input logic [6:0] address, output logic [31:0] data);
        u_spi.read(address, data);
    endtask

    task automatic check_register(input logic [6:0] address, input logic [31:0] value, input string what);
        logic [31:0] data;
        u_spi.read(address, data);
        if (data !== value) begin
            fail($sformatf("register 0x%02h %s: read %h, expected %h", address, what, data, value));
        end
    endtask

    task automatic read_counters();
        for (int i = 0; i < 7; i++) begin
            u_spi.read(ADDRESS_BURSTS + 7'(i), counter_values[i]);
        end
    endtask

    function automatic string counter_text(input int i);
        case (i)
            0: return "BURSTS";
            1: return "CUT_BURSTS";
            2: return "DUPLICATES";
            3: return "JOBS";
            4: return "DECODED";
            5: return "FAILED";
            default: return "LATENCY_MAX";
        endcase
    endfunction

    // resets

    task automatic wait_frame_ready(input int timeout_cycles, input string what);
        int waited;
        waited = 0;
        while (frame_ready !== 1'b1 && waited < timeout_cycles) begin
            @(posedge frame_clk);
            waited++;
        end
        if (frame_ready !== 1'b1) begin
            fail($sformatf("frame_ready not high %0d frame_clk cycles after %s", timeout_cycles, what));
        end
    endtask

    // rst_n low for length_ns; the sender drops what it had queued
    task automatic pulse_rst_n(input real length_ns);
        reset_fall_time = $realtime;
        drive_rst_n = 1'b0;
        u_frame.flush();
        #(length_ns);
        drive_rst_n = 1'b1;
        u_spi.deselect_time = $realtime;
        u_message.link_was_reset();
        write_pointer = 0;
    endtask

    // at power-up rst_n starts high for three core cycles, so that every synchronized
    // reset falls even where a two-state simulator starts it at 0
    task automatic start_chip(input real length_ns);
        bit power_up;
        power_up = !checking;
        if (power_up) begin
            #(3.0 * core_period);
        end
        reset_fall_time = $realtime;
        drive_rst_n = 1'b0;
        #1.0;
        checking = 1'b1;
        #(length_ns > 1.0 ? length_ns - 1.0 : 0.0);
        drive_rst_n = 1'b1;
        u_spi.deselect_time = $realtime;
        u_message.link_was_reset();
        write_pointer = 0;
        wait_frame_ready(200, "rst_n");

        // an empty select gives the shifter's reset a falling edge after a random start
        if (power_up) begin
            u_spi.transfer('0, 0, miso_ignored);
        end
    endtask

    // link_reset and core_reset pulses: frame_ready falls soon after the write and stays low
    // while the logic is in reset. The core logic is held for the 16-cycle pulse and the two
    // edges of its synchronizer, 18 core cycles, and frame_ready follows it through a link-side
    // synchronizer both ways, so it stays low for at least 18 core cycles less one frame_clk
    // cycle. After link_reset it falls at once and rises only after 16 core cycles and the link
    // synchronizer, which is longer.
    realtime ready_fall_time = 0;

    always @(negedge frame_ready) begin
        ready_fall_time = $realtime;
    end

    task automatic control_reset(input logic [1:0] which, input string what);
        realtime written;
        realtime fell;
        realtime rose;
        fell = 0;
        rose = 0;
        write_register(ADDRESS_CONTROL, {30'd0, which});
        written = u_spi.last_edge_time;
        fork
            begin
                while (frame_ready === 1'b1 && $realtime < written + 100.0 * core_period) begin
                    @(frame_ready or frame_clk);
                end
                fell = ready_fall_time;
                if (frame_ready === 1'b1) begin
                    fell = 0;
                end else begin
                    while (frame_ready !== 1'b1 && $realtime < written + 400.0 * core_period) begin
                        @(frame_ready or frame_clk);
                    end
                    rose = $realtime;
                end
            end
        join
        if (fell == 0) begin
            fail($sformatf("frame_ready did not fall after the %s write", what));
        end else if (rose - fell < 18.0 * core_period - frame_period) begin
            fail($sformatf("frame_ready low for %0.1f ns only after the %s write", rose - fell, what));
        end
        if (which[0]) begin
            u_message.link_was_reset();
        end
        if (which[1]) begin
            write_pointer = 0;
        end
    endtask

    // case files

    task automatic load_case(input string name);
        string path;
        for (int i = 0; i < STIMULUS_WORDS; i++) begin
            stimulus[i] = '0;
        end
        for (int i = 0; i < EXPECT_WORDS; i++) begin
            expected[i] = '0;
        end
        path = {"tests/cases/", name, ".stim.hex"};
        $readmemh(path, stimulus);
        path = {"tests/cases/", name, ".expect.hex"};
        $readmemh(path, expected);
        record_count = int'(stimulus[0]);
        block_count = int'(expected[0]);
        message_count = int'(expected[1]);
        if (record_count == 0 || stimulus[1] != RECORD_WORDS) begin
            fail($sformatf("case %s has no records", name));
            record_count = 0;
        end
    endtask

    function automatic logic [31:0] record_word(input int record, input int word);
        return stimulus[2 + RECORD_WORDS * record + word];
    endfunction

    function automatic logic [615:0] record_burst(input int record);
        logic [615:0] bits;
        bits = '0;
        for (int w = 0; w < 20; w++) begin
            if (w < 19) begin
                bits[32 * w +: 32] = record_word(record, 4 + w);
            end else begin
                bits[608 +: 8] = record_word(record, 4 + w) & 32'hFF;
            end
        end
        return bits;
    endfunction

    function automatic logic [231:0] case_message(input int number);
        logic [255:0] bits;
        for (int w = 0; w < 8; w++) begin
            bits[32 * w +: 32] = expected[2 + 8 * block_count + 8 * number + w];
        end
        return bits[231:0];
    endfunction

    function automatic logic [31:0] case_counter(input int block, input int index);
        return expected[2 + 8 * block + index];
    endfunction

    function automatic void expect_case_messages();
        for (int m = 0; m < message_count; m++) begin
            expect_queue.push_back(case_message(m));
        end
    endfunction

    // queue a burst on the frame link and note the entry it will take
    function automatic void send_burst(input logic [615:0] bits, input int idle, input int nibbles,
                                       input int pause_before, input int pause_length);
        int burst;
        burst = bursts_played % MAX_BURSTS;
        u_frame.queue_pause(idle);
        u_frame.queue_burst(bursts_played, bits, pause_before - 1, pause_length,
                            nibbles >= 154 ? -1 : nibbles - 1);
        if (nibbles >= 154) begin
            burst_entry[burst] = write_pointer;
            entry_burst[write_pointer] = burst;
            write_pointer = (write_pointer + 1) % ENTRIES;
            full_bursts++;
        end else begin
            burst_entry[burst] = -1;
        end
        bursts_played++;
    endfunction

    // the last full burst queued was cut short after all, so its entry is taken again
    function automatic void burst_was_cut();
        write_pointer = (write_pointer + ENTRIES - 1) % ENTRIES;
        full_bursts--;
    endfunction

    task automatic wait_link_idle();
        while (!u_frame.idle()) begin
            @(posedge frame_clk);
        end
        @(posedge frame_clk);
    endtask

    task automatic check_counters(input int block);
        logic [31:0] value;
        read_counters();
        for (int i = 0; i < 6; i++) begin
            if (counter_values[i] !== case_counter(block, i)) begin
                fail($sformatf("check %0d: %s is %0d, expected %0d", block, counter_text(i),
                               counter_values[i], case_counter(block, i)));
            end
        end
        latency_read = int'(counter_values[COUNTER_LATENCY]);
        if (counter_values[COUNTER_LATENCY] > case_counter(block, COUNTER_LATENCY)) begin
            fail($sformatf("check %0d: LATENCY_MAX is %0d, limit %0d", block,
                           counter_values[COUNTER_LATENCY], case_counter(block, COUNTER_LATENCY)));
        end
        if (compared - case_base != int'(case_counter(block, 7))) begin
            fail($sformatf("check %0d: %0d messages received, expected %0d", block, compared - case_base,
                           case_counter(block, 7)));
        end
    endtask

    // play a case file record by record
    task automatic play_case(input string name);
        logic [31:0] w0;
        int previous_burst;
        load_case(name);
        case_base = compared;
        expect_case_messages();
        previous_burst = -1;
        for (int r = 0; r < record_count; r++) begin
            w0 = record_word(r, 0);
            case (w0[31:24])
                OPERATION_BURST: begin
                    while (u_frame.items.size() > 400) begin
                        @(posedge frame_clk);
                    end
                    previous_burst = bursts_played;
                    send_burst(record_burst(r), int'(record_word(r, 1)), int'(w0[15:0]),
                               int'(record_word(r, 2)), int'(record_word(r, 3)));
                end
                OPERATION_WRITE: begin
                    if (w0[23:16] == 8'd1 && previous_burst >= 0) begin
                        write_during_search(previous_burst, int'(record_word(r, 1)),
                                            record_word(r, 2), record_word(r, 3));
                    end else begin
                        wait_link_idle();
                        repeat (int'(record_word(r, 1))) @(posedge frame_clk);
                        write_register(7'(record_word(r, 2)), record_word(r, 3));
                    end
                end
                OPERATION_CHECK: begin
                    int block;
                    block = int'(record_word(r, 2));
                    wait_link_idle();
                    repeat (int'(record_word(r, 1))) @(posedge frame_clk);
                    wait_count(int'(case_counter(block, 7)), 20000);
                    check_counters(block);
                end
                OPERATION_END: begin
                    r = record_count;
                end
                default: begin
                    fail($sformatf("case %s record %0d has operation %h", name, r, w0[31:24]));
                end
            endcase
        end
        wait_link_idle();
        wait_messages(20000);
        if (compared - case_base != message_count) begin
            fail($sformatf("case %s: %0d messages received, expected %0d", name, compared - case_base,
                           message_count));
        end
    endtask

    task automatic wait_count(input int count, input int timeout_cycles);
        int waited;
        waited = 0;
        while (compared - case_base < count && waited < timeout_cycles) begin
            @(posedge frame_clk);
            waited++;
        end
    endtask

    // an SPI write whose 40th rising edge falls delay frame_clk cycles after nibble 0 of a burst
    task automatic write_during_search(input int burst, input int delay, input logic [31:0] address,
                                       input logic [31:0] data);
        realtime target;
        realtime start;
        while (u_frame.last_started < burst) begin
            @(posedge frame_clk);
        end
        target = u_frame.first_time[burst % MAX_BURSTS] + real'(delay) * frame_period;
        start = target - u_spi.select_setup - u_spi.half_period - 39.0 * 2.0 * u_spi.half_period;
        if (start < $realtime) begin
            fail($sformatf("write during search of burst %0d comes too late", burst));
        end else begin
            #(start - $realtime);
        end
        write_register(7'(address), data);
    endtask


    // probe: burst 0 of the latency case, which decodes alone; its slot keeps it apart
    logic [615:0] probe_base;
    logic [231:0] probe_message_base;
    bit           probe_loaded = 1'b0;

    task automatic load_probe();
        if (!probe_loaded) begin
            load_case("latency");
            probe_base = record_burst(0);
            probe_message_base = case_message(0);
            probe_loaded = 1'b1;
        end
    endtask

    function automatic logic [615:0] probe_burst(input int slot);
        logic [615:0] bits;
        bits = probe_base;
        bits[11:0] = 12'(slot);
        return bits;
    endfunction

    function automatic logic [231:0] probe_expect(input int slot, input int entry);
        logic [231:0] word;
        word = probe_message_base;
        word[11:0] = 12'(slot);
        word[41:33] = 9'(entry);
        return word;
    endfunction

    // the probe on the first frame_clk edge that frame_ready allows, and its message
    task automatic send_probe(input int slot);
        int lag;
        lag = u_frame.ready_lag;
        u_frame.ready_lag = 0;
        expect_message(probe_expect(slot, write_pointer));
        send_burst(probe_burst(slot), 0, 154, 0, 0);
        wait_link_idle();
        u_frame.ready_lag = lag;
    endtask

    bit latency_contention = 1'b0;

    task automatic check_counter_values(input int bursts, input int cut, input int duplicates, input int jobs,
                                        input int decoded, input int failed, input string what);
        int want [6];
        want[0] = bursts;
        want[1] = cut;
        want[2] = duplicates;
        want[3] = jobs;
        want[4] = decoded;
        want[5] = failed;
        read_counters();
        for (int i = 0; i < 6; i++) begin
            if (counter_values[i] !== 32'(want[i])) begin
                fail($sformatf("%s: %s is %0d, expected %0d", what, counter_text(i), counter_values[i], want[i]));
            end
        end
        if (!latency_contention && counter_values[COUNTER_LATENCY] > LATENCY_LIMIT) begin
            fail($sformatf("%s: LATENCY_MAX %0d above %0d", what, counter_values[COUNTER_LATENCY], LATENCY_LIMIT));
        end
    endtask

    // latency case bursts 0 to count-1 with gap idle cycles before each
    int traffic_base = 0;

    task automatic send_traffic(input int count, input int gap);
        load_case("latency");
        traffic_base = bursts_played;
        for (int b = 0; b < count; b++) begin
            send_burst(record_burst(b), gap, 154, 0, 0);
        end
    endtask

    task automatic wait_nibble(input int burst, input int nibble);
        while (u_frame.current_burst < burst || (u_frame.current_burst == burst && u_frame.current_nibble < nibble)) begin
            @(posedge frame_clk);
        end
    endtask

    // a CONTROL write whose 40th rising edge comes delay frame_clk cycles after nibble 0 of a burst;
    // that burst follows the one before it after gap idle cycles with frame_ready high
    task automatic control_during_burst(input int burst, input int gap, input int delay, input logic [1:0] which,
                                        input string what);
        realtime first;
        realtime start;
        while (u_frame.last_started < burst - 1) begin
            @(posedge frame_clk);
        end
        first = u_frame.first_time[(burst - 1) % MAX_BURSTS] + real'(154 + gap) * frame_period;
        start = first + real'(delay) * frame_period - 80.0 * u_spi.half_period;
        if (start > $realtime) begin
            #(start - $realtime);
        end else begin
            fail($sformatf("%s write for burst %0d comes too late", what, burst));
        end
        control_reset(which, what);
        if (u_frame.first_time[burst % MAX_BURSTS] != first) begin
            fail($sformatf("burst %0d started at %0t, not %0t as planned for the %s write", burst,
                           u_frame.first_time[burst % MAX_BURSTS], first, what));
        end
    endtask

    // watchdog
    initial begin
        #1.0;
        void'($value$plusargs("watchdog_us=%f", watchdog_us));
        #(watchdog_us * 1000.0 - 1.0);
        $display("ERROR %0t watchdog after %0.0f us in run %s", $realtime, watchdog_us, test);
        $display("BENCH FAIL");
        $finish;
    end

    task automatic finish_run();
        int total;
        #100;
        total = errors + u_frame.errors + u_message.errors + u_spi.errors;
        $display("run %s: %0d core cycles, %0d messages, %0d errors", test, core_cycles, compared, total);
        if (total == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // runs

    initial begin
        void'($value$plusargs("test=%s", test));
        void'($value$plusargs("seed=%d", seed));
        verbose = $test$plusargs("verbose");
        random_state = 32'h1357_9bdf ^ (seed * 32'h9E37_79B9);
        u_frame.random_state = next_random() | 1;
        u_message.random_state = next_random() | 1;
        case (test)
            "registers": watchdog_us = 1500.0;
            "entries": watchdog_us = 3000.0;
            "resets", "reset_sweep", "rules", "backpressure": watchdog_us = 1000.0;
            default: watchdog_us = 500.0;
        endcase
        case (test)
            "workload": run_workload();
            "latency": run_latency();
            "registers": run_registers();
            "backpressure": run_backpressure();
            "resets": run_resets();
            "reset_sweep": run_reset_sweep();
            "reset_random": run_reset_random();
            "review": run_review();
            "rules": run_case_alone("rules");
            "ageing": run_case_alone("ageing");
            "entries": run_entries();
            default: begin
                fail($sformatf("no run named %s", test));
            end
        endcase
        finish_run();
    end


    // sustained workload at the full link rate
    task automatic run_workload();
        int first;
        int last;
        real cycles;
        start_chip(100.0);
        play_case("workload");
        first = full_bursts / 4;
        last = full_bursts - 1;
        cycles = (u_frame.last_time[last] - u_frame.last_time[first]) / core_period / real'(last - first);
        $display("workload: %0d bursts, steady part %0d to %0d, %0.1f core cycles a burst", full_bursts,
                 first, last, cycles);
        $display("FIGURE cycles_per_burst %0d", int'($ceil(cycles)));
    endtask

    task automatic run_case_alone(input string name);
        start_chip(100.0);
        play_case(name);
    endtask

    // every entry written, then a ring that wraps with an older copy at the write pointer
    task automatic run_entries();
        run_case_alone("entries");
        run_case_alone("excluded");
    endtask

    // the review case file, then the review cases that the bench composes itself
    task automatic run_review();
        start_chip(100.0);
        play_case("review");

        // burst with a 200 link-clock gap after nibble 48, then a start in mid-burst at an odd nibble
        start_chip(100.0);
        load_probe();
        expect_message(probe_expect(300, 0));
        send_burst(probe_burst(300), 0, 154, 49, 200);
        send_burst(probe_burst(900), 30, 101, 0, 0);
        expect_message(probe_expect(1500, 1));
        send_burst(probe_burst(1500), 0, 154, 0, 0);
        wait_link_idle();
        wait_messages(3000);
        check_counter_values(2, 1, 0, 2, 2, 0, "gap and mid-burst start");
    endtask

    // each reset alone in mid-traffic, and an access in the first cycle after it ends
    task automatic run_resets();
        logic [31:0] data;
        int cuts_before;
        realtime held_time;

        // rst_n at its minimum length
        start_chip(100.0);
        load_probe();
        send_traffic(6, 120);
        expect_message(case_message(0));
        expect_message(case_message(1));
        wait_nibble(traffic_base + 5, 100);
        pulse_rst_n(20.0);
        fork
            send_probe(1100);
            begin
                u_spi.deselect_time = $realtime;
                u_spi.select_gap = 50.0;
                write_register(ADDRESS_HAMMING_MAX, 32'd5);
                u_spi.select_gap = 100.0;
            end
        join
        wait_messages(3000);
        check_counter_values(1, 0, 0, 1, 1, 0, "after rst_n in mid-traffic");
        check_register(ADDRESS_HAMMING_MAX, 32'd5, "written first after rst_n");
        check_register(ADDRESS_SLOT_WINDOW, 32'd375, "after rst_n");

        // link_reset at nibble 100
        start_chip(100.0);
        send_traffic(6, 120);
        expect_message(case_message(0));
        expect_message(case_message(1));
        control_during_burst(traffic_base + 5, 120, 100, 2'b01, "link_reset");
        burst_was_cut();
        u_frame.flush();
        fork
            send_probe(1100);
            write_register(ADDRESS_HAMMING_MAX, 32'd5);
        join
        wait_messages(3000);
        check_counter_values(6, 1, 0, 6, 3, 3, "after link_reset in mid-traffic");
        check_register(ADDRESS_HAMMING_MAX, 32'd5, "written first after link_reset");

        // core_reset in mid-burst while a message is held in flight; cuts counted in earlier
        // parts, where rst_n and link_reset may cut one, are left out
        start_chip(100.0);
        cuts_before = u_message.cut_messages;
        send_traffic(6, 120);
        expect_message(case_message(0));
        expect_message(case_message(1));
        held_time = 0;
        fork
            begin
                while (!(compared == expect_queue.size() - 1 && u_message.nibble_count >= 10)) begin
                    @(posedge frame_clk);
                end
                u_message.ready_mode = 2;
                held_time = $realtime;
            end
            control_during_burst(traffic_base + 5, 120, 60, 2'b10, "core_reset");
        join
        if (!(held_time < u_spi.last_edge_time && u_message.nibble_count != 0)) begin
            fail("no message held in flight across the core_reset write");
        end
        u_frame.flush();
        fork
            send_probe(1100);
            write_register(ADDRESS_HAMMING_MAX, 32'd5);
        join
        u_message.ready_mode = 0;
        wait_messages(3000);
        if (u_message.cut_messages != cuts_before || u_message.nibble_count != 0) begin
            fail("a message was cut by core_reset");
        end
        check_counter_values(6, 0, 0, 5, 3, 2, "after core_reset in mid-traffic");

        // transfers cut short by spi_cs_n in mid-traffic, each followed at once by a write
        start_chip(100.0);
        send_traffic(10, 120);
        for (int m = 0; m < 4; m++) begin
            expect_message(case_message(m));
        end
        foreach (cut_points[i]) begin
            u_spi.select_gap = 50.0;
            u_spi.cut_write(ADDRESS_SLOT_WINDOW, 32'd0, cut_points[i]);
            write_register(ADDRESS_DOPPLER_TOLERANCE, 32'(5 + i));
            u_spi.select_gap = 100.0;
            check_register(ADDRESS_DOPPLER_TOLERANCE, 32'(5 + i), "written after a cut transfer");
            check_register(ADDRESS_SLOT_WINDOW, 32'd375, "after a cut write");
        end
        wait_link_idle();
        wait_messages(3000);
        check_counter_values(10, 0, 0, 10, 4, 6, "after cut transfers in mid-traffic");

        // SPI write in the first transfer after rst_n at its minimum length
        pulse_rst_n(20.0);
        u_spi.deselect_time = $realtime;
        u_spi.select_gap = 50.0;
        write_register(ADDRESS_SLOT_WINDOW, 32'd123);
        u_spi.select_gap = 100.0;
        check_register(ADDRESS_SLOT_WINDOW, 32'd123, "first write after rst_n");

        // rst_n released in the middle of a read; the rest would look like a write
        write_register(ADDRESS_DRIFT_RATE, 32'd77);
        u_spi.quiet = 1'b1;
        fork
            u_spi.transfer({1'b1, ADDRESS_ID, 1'b0, ADDRESS_HAMMING_MAX, 32'h0000_002A}, 48, miso_ignored);
            begin
                wait (u_spi.edges_done == 8);
                #10.0;
                reset_fall_time = $realtime;
                drive_rst_n = 1'b0;
                #20.0;
                drive_rst_n = 1'b1;
                u_message.link_was_reset();
                write_pointer = 0;
            end
        join
        u_spi.quiet = 1'b0;
        check_register(ADDRESS_HAMMING_MAX, 32'd3, "after rst_n released in a read");
        check_register(ADDRESS_DRIFT_RATE, 32'd16, "after rst_n released in a read");
        check_register(ADDRESS_SLOT_WINDOW, 32'd375, "after rst_n released in a read");
        write_register(ADDRESS_DRIFT_RATE, 32'd78);
        check_register(ADDRESS_DRIFT_RATE, 32'd78, "written after the interrupted read");
    endtask


    // each reset swept over the cycles of one FIFO word's crossing, nibble 101 of a burst

    task automatic run_reset_sweep();
        realtime origin;
        realtime first;
        realtime target;
        int slot;
        int jobs;
        int cut;
        int burst;
        load_probe();
        slot = 10;
        for (int kind = 0; kind < 3; kind++) begin
            jobs = 0;
            cut = 0;
            start_chip(100.0);
            for (int step = 0; step < SWEEP_STEPS; step++) begin
                wait_phase(1.0);
                origin = $realtime;

                // nibble 0 goes out on the negedge after the pause, so nibble 101 is taken here
                first = origin - 1.0 + frame_period * real'(SWEEP_PAUSE + 1) + frame_period / 2.0;
                target = first + 101.0 * frame_period - 10.0 + SWEEP_STEP_NS * real'(step);
                burst = bursts_played;
                u_frame.queue_pause(SWEEP_PAUSE);
                send_burst(probe_burst(slot), 0, 154, 0, 0);
                if (kind == 0) begin
                    #(target - $realtime);
                    pulse_rst_n(20.0);
                    jobs = 0;
                end else begin
                    #(target - 80.0 * u_spi.half_period - $realtime);
                    control_reset(kind == 1 ? 2'b01 : 2'b10, kind == 1 ? "link_reset" : "core_reset");
                    if (kind == 1) begin
                        cut++;
                        burst_was_cut();
                    end
                end
                if (u_frame.first_time[burst % MAX_BURSTS] != first) begin
                    fail($sformatf("sweep burst started at %0t, not %0t", u_frame.first_time[burst % MAX_BURSTS], first));
                end
                slot = (slot + 7) % 2250;
                send_probe(slot);
                jobs++;
                wait_messages(3000);
                slot = (slot + 7) % 2250;
            end
            check_counter_values(jobs, cut, 0, jobs, jobs, 0,
                                 kind == 0 ? "rst_n sweep" : kind == 1 ? "link_reset sweep" : "core_reset sweep");
        end

        // spi_cs_n rising at each point of a write's crossing, the next write 50 ns later
        for (int step = 0; step < SWEEP_STEPS; step++) begin
            wait_phase(1.0 + SWEEP_STEP_NS * real'(step));
            u_spi.select_hold = 0.5 + SWEEP_STEP_NS * real'(step);
            u_spi.select_gap = 50.0;
            write_register(ADDRESS_DRIFT_RATE, 32'(100 + step));
            u_spi.select_hold = 25.0;
            write_register(ADDRESS_DOPPLER_TOLERANCE, 32'(200 + step));
            u_spi.select_gap = 100.0;
            check_register(ADDRESS_DRIFT_RATE, 32'(100 + step), "written with spi_cs_n rising early");
            check_register(ADDRESS_DOPPLER_TOLERANCE, 32'(200 + step), "written 50 ns after the last write");
        end
    endtask

    // minimum-length resets from a random start state, alone and together
    task automatic run_reset_random();
        int slot;
        load_probe();
        start_chip(20.0);
        check_configuration("after a 20 ns rst_n from a random state");
        check_counter_values(0, 0, 0, 0, 0, 0, "after a 20 ns rst_n from a random state");
        slot = 40;
        send_probe(slot);
        wait_messages(3000);

        control_reset(2'b01, "link_reset");
        slot += 400;
        send_probe(slot);
        wait_messages(3000);

        control_reset(2'b10, "core_reset");
        slot += 400;
        send_probe(slot);
        wait_messages(3000);

        control_reset(2'b11, "link_reset and core_reset");
        slot += 400;
        send_probe(slot);
        wait_messages(3000);
        check_counter_values(4, 0, 0, 4, 4, 0, "after resets at minimum length");

        // rst_n inside a CONTROL pulse
        write_register(ADDRESS_CONTROL, 32'd3);
        #(5.0 * core_period);
        pulse_rst_n(20.0);
        wait_frame_ready(200, "rst_n inside a CONTROL pulse");
        slot += 400;
        send_probe(slot);
        wait_messages(3000);
        check_counter_values(1, 0, 0, 1, 1, 0, "after rst_n inside a CONTROL pulse");
    endtask

    // msg_ready patterns, a full output queue, sender at its latest stop
    task automatic run_backpressure();
        logic [31:0] status;
        int slot;
        start_chip(100.0);
        u_frame.ready_lag = 7;
        u_message.ready_mode = 1;
        play_case("workload");
        u_message.ready_mode = 0;

        // hold msg_ready low until the queue, the search and the input FIFO are full
        start_chip(100.0);
        load_probe();
        u_message.ready_mode = 2;
        ready_low_limit = 1000000;
        slot = 5;
        for (int b = 0; b < 8; b++) begin
            expect_message(probe_expect(slot, write_pointer));
            send_burst(probe_burst(slot), 0, 154, 0, 0);
            slot += 400;
        end
        repeat (4000) @(posedge frame_clk);
        if (frame_ready !== 1'b0) begin
            fail("frame_ready high with the output queue and the search full");
        end
        read_register(ADDRESS_STATUS, status);
        if (status[6:4] != 3'd4 || status[2] != 1'b1) begin
            fail($sformatf("STATUS %h with the output queue full, expected 4 entries used and the search busy",
                           status));
        end
        u_message.ready_mode = 0;
        ready_low_limit = 4000;
        wait_link_idle();
        wait_messages(5000);
        latency_contention = 1'b1;
        check_counter_values(8, 0, 0, 8, 8, 0, "after a full output queue");
        latency_contention = 1'b0;
        read_register(ADDRESS_STATUS, status);
        if (status != 32'h0) begin
            fail($sformatf("STATUS %h when idle", status));
        end
    endtask

    // isolated bursts with zero to three earlier copies
    task automatic run_latency();
        int most_port;
        int port;
        logic [231:0] word;
        start_chip(100.0);
        play_case("latency");
        most_port = 0;
        for (int m = 0; m < u_message.messages.size(); m++) begin
            word = u_message.messages[m];
            if (entry_burst[word[41:33]] < 0) begin
                fail($sformatf("message %0d names entry %0d, which no burst took", m, word[41:33]));
                continue;
            end
            port = int'((u_message.start_times[m] - u_frame.last_time[entry_burst[word[41:33]]]) / core_period);
            if (port > most_port) begin
                most_port = port;
            end
        end
        read_register(ADDRESS_LATENCY_MAX, counter_values[COUNTER_LATENCY]);
        latency_read = int'(counter_values[COUNTER_LATENCY]);
        $display("latency: LATENCY_MAX %0d, longest last nibble to message start %0d core cycles",
                 latency_read, most_port);
        if (latency_read > LATENCY_LIMIT) begin
            fail($sformatf("LATENCY_MAX %0d above %0d", latency_read, LATENCY_LIMIT));
        end
        if (latency_read < SEARCH_READS) begin
            fail($sformatf("LATENCY_MAX %0d below the %0d search reads", latency_read, SEARCH_READS));
        end
        if (latency_read > most_port) begin
            fail($sformatf("LATENCY_MAX %0d exceeds what the ports show (%0d)", latency_read, most_port));
        end
        $display("FIGURE verdict_latency %0d", latency_read);
    endtask

    // every register: reset values, writable bits, read-only and unused addresses

    function automatic logic [31:0] reset_value(input logic [6:0] address);
        case (address)
            ADDRESS_ID: return ID_VALUE;
            ADDRESS_HAMMING_MAX: return 32'd3;
            ADDRESS_SLOT_WINDOW: return 32'd375;
            ADDRESS_DRIFT_RATE: return 32'd16;
            ADDRESS_DOPPLER_TOLERANCE: return 32'd4;
            ADDRESS_MAX_FLIP_WEIGHT: return 32'd4;
            ADDRESS_AGE_PERIOD: return 32'd720000;
            default: return 32'd0;
        endcase
    endfunction

    function automatic logic [31:0] writable_bits(input logic [6:0] address);
        case (address)
            ADDRESS_HAMMING_MAX: return 32'h0000_003F;
            ADDRESS_SLOT_WINDOW: return 32'h0000_0FFF;
            ADDRESS_DRIFT_RATE: return 32'h0000_00FF;
            ADDRESS_DOPPLER_TOLERANCE: return 32'h0000_00FF;
            ADDRESS_MAX_FLIP_WEIGHT: return 32'h0000_000F;
            ADDRESS_AGE_PERIOD: return 32'h00FF_FFFF;
            default: return 32'h0;
        endcase
    endfunction

    function automatic bit defined_address(input logic [6:0] address);
        return address <= 7'h02 || (address >= 7'h04 && address <= 7'h09)
            || (address >= 7'h10 && address <= 7'h16);
    endfunction

    // unused addresses that differ from a defined one in one upper address bit
    function automatic bit probed_alias(input logic [6:0] address);
        return address >= 7'h20 && (address & 7'h1F) inside {7'h00, 7'h04, 7'h05, 7'h09, 7'h10, 7'h16}
            && (address[6:5] != 2'b11 || address[4]);
    endfunction

    task automatic check_configuration(input string what);
        for (int a = ADDRESS_HAMMING_MAX; a <= ADDRESS_AGE_PERIOD; a++) begin
            check_register(7'(a), reset_value(7'(a)), what);
        end
    endtask

    task automatic run_registers();
        logic [31:0] pattern;
        start_chip(100.0);

        // reset values of the first 32 addresses and of aliases above them
        for (int a = 0; a < 128; a++) begin
            if (a < 32 || probed_alias(7'(a))) begin
                check_register(7'(a), reset_value(7'(a)), "after rst_n");
            end
        end

        // writable bits of the configuration
        for (int a = ADDRESS_HAMMING_MAX; a <= ADDRESS_AGE_PERIOD; a++) begin
            write_register(7'(a), 32'hFFFF_FFFF);
            check_register(7'(a), writable_bits(7'(a)), "after writing ones");
            write_register(7'(a), 32'h0);
            check_register(7'(a), 32'h0, "after writing zeros");
            pattern = next_random();
            write_register(7'(a), pattern);
            check_register(7'(a), pattern & writable_bits(7'(a)), "after writing a pattern");
            write_register(7'(a), reset_value(7'(a)));
        end

        // read-only and unused addresses ignore writes
        write_register(ADDRESS_ID, 32'h0);
        write_register(ADDRESS_STATUS, 32'hFFFF_FFFF);
        for (int a = 0; a < 128; a++) begin
            if (!defined_address(7'(a)) && (a == 3 || a == 7'h0A || a == 7'h17 || probed_alias(7'(a)))) begin
                write_register(7'(a), 32'hFFFF_FFFF);
            end
        end
        check_register(ADDRESS_ID, ID_VALUE, "after writes to read-only and unused addresses");
        check_register(ADDRESS_CONTROL, 32'h0, "after writes to read-only and unused addresses");
        check_register(ADDRESS_STATUS, 32'h0, "after writes to read-only and unused addresses");
        check_configuration("after writes to read-only and unused addresses");
        for (int a = 0; a < 128; a++) begin
            if (!defined_address(7'(a)) && (a == 3 || a == 7'h0A || a == 7'h17 || probed_alias(7'(a)))) begin
                check_register(7'(a), 32'h0, "after a write to it");
            end
        end

        // CONTROL written with zeros starts no reset
        write_register(ADDRESS_CONTROL, 32'h0);
        repeat (100) begin
            @(posedge frame_clk);
            if (frame_ready !== 1'b1) begin
                fail("frame_ready fell after CONTROL was written with zeros");
            end
        end

        // every counter cleared by a write of any value, the others kept
        load_probe();
        expect_message(probe_expect(700, write_pointer));
        send_burst(probe_burst(700), 0, 154, 0, 0);
        expect_message(probe_expect(703, write_pointer));
        send_burst(probe_burst(703), 0, 154, 0, 0);
        send_burst(probe_burst(703), 0, 154, 0, 0);
        send_burst(probe_burst(900), 0, 100, 0, 0);
        send_burst(probe_burst(1300), 0, 154, 0, 0);
        expect_message(probe_expect(1300, write_pointer - 1));
        wait_link_idle();
        wait_messages(3000);
        check_counter_values(4, 1, 1, 3, 3, 0, "before the clears");
        for (int i = 0; i < 7; i++) begin
            kept_values[i] = counter_values[i];
        end
        for (int i = 0; i < 7; i++) begin
            write_register(ADDRESS_BURSTS + 7'(i), next_random());
            read_counters();
            for (int j = 0; j <= i; j++) begin
                if (counter_values[j] !== 32'h0) begin
                    fail($sformatf("%s is %0d after its clear", counter_text(j), counter_values[j]));
                end
            end
            for (int j = i + 1; j < 7; j++) begin
                if (counter_values[j] !== kept_values[j]) begin
                    fail($sformatf("%s changed by a write to %s", counter_text(j), counter_text(i)));
                end
            end
        end

        // a clear swept over the cycle of an increment
        expect_message(probe_expect(clear_slot, write_pointer));
        send_burst(probe_burst(clear_slot), 0, 154, 0, 0);
        wait_link_idle();
        wait_messages(3000);
        clear_sweep(COUNTER_BURSTS);
        clear_sweep(COUNTER_LATENCY);
    endtask

    // One counter is cleared by a write whose 40th SCLK edge is swept over the cycle in which a
    // burst increments it: BURSTS at the tag write of a duplicate, LATENCY_MAX at a verdict. The
    // clear acts first, so every clear up to the increment's cycle leaves the new value, and only
    // a later one leaves 0. A bisection finds the edge and a 1 ns sweep around it checks each cycle.
    int clear_slot = 1400;
    localparam int CLEAR_PAUSE = 110;

    task automatic clear_once(input int counter, input real delay_ns, output logic [31:0] value);
        realtime first;
        realtime start;
        wait_phase(1.0);
        first = $realtime - 1.0 + frame_period * real'(CLEAR_PAUSE + 1) + frame_period / 2.0;
        u_frame.queue_pause(CLEAR_PAUSE);
        if (counter == COUNTER_BURSTS) begin
            send_burst(probe_burst(clear_slot), 0, 154, 0, 0);
        end else begin
            clear_slot = (clear_slot + 1) % 2250;
            expect_message(probe_expect(clear_slot, write_pointer));
            send_burst(probe_burst(clear_slot), 0, 154, 0, 0);
        end
        start = first + delay_ns - 80.0 * u_spi.half_period;
        if (start > $realtime) begin
            #(start - $realtime);
        end
        write_register(ADDRESS_BURSTS + 7'(counter), 32'hFFFF_FFFF);
        repeat (100) @(posedge frame_clk);
        read_register(ADDRESS_BURSTS + 7'(counter), value);
    endtask

    task automatic clear_sweep(input int counter);
        logic [31:0] value;
        logic [31:0] increment;
        real early;
        real late;
        real middle;
        int changes;
        logic [31:0] previous;
        early = counter == COUNTER_BURSTS ? 1000.0 : 3000.0;
        late = counter == COUNTER_BURSTS ? 3000.0 : 6000.0;

        // the value that the increment leaves after a clear
        clear_once(counter, early, increment);
        clear_once(counter, late, value);
        if (increment == 32'h0 || (counter == COUNTER_BURSTS && increment != 32'h1) || value != 32'h0) begin
            fail($sformatf("%s cleared well before and after its increment reads %0d and %0d",
                           counter_text(counter), increment, value));
            return;
        end
        while (late - early > 1.0) begin
            middle = (early + late) / 2.0;
            clear_once(counter, middle, value);
            if (value == increment) begin
                early = middle;
            end else if (value == 32'h0) begin
                late = middle;
            end else begin
                fail($sformatf("%s reads %0d after a clear near its increment", counter_text(counter), value));
                return;
            end
        end
        changes = 0;
        previous = increment;
        for (int step = -3; step <= 3; step++) begin
            clear_once(counter, early + real'(step), value);
            if (value != increment && value != 32'h0) begin
                fail($sformatf("%s reads %0d after a clear near its increment", counter_text(counter), value));
            end
            if (value != previous) begin
                changes++;
            end
            previous = value;
        end
        if (changes != 1) begin
            fail($sformatf("%s clears around its increment do not change over once", counter_text(counter)));
        end
        $display("registers: %s clear lands with its increment at SCLK edge 40 %0.1f ns after nibble 0",
                 counter_text(counter), early);
    endtask

endmodule
