`timescale 1ns / 1ps

module search_tb;

    localparam int LINK_BYTES = 77;
    localparam int LINK_CYCLES = 182;
    localparam int FIFO_DEPTH = 16;
    localparam int TIMEOUT = 200000;

    logic         clk;
    logic         rst_n;
    logic         scan_en;

    logic         rx_valid;
    logic [7:0]   rx_data;
    logic         rx_start;
    logic         rx_pop;
    logic         wr_valid;
    logic [3:0]   wr_strip;
    logic [8:0]   wr_row;
    logic [63:0]  wr_data;
    logic         wr_ready;
    logic         alloc;
    logic [8:0]   wp;
    logic         tag_request;
    logic [63:0]  tag;
    logic         tag_done;
    logic         count_cut;

    logic [5:0]   cfg_hamming_max;
    logic [11:0]  cfg_slot_window;
    logic [7:0]   cfg_drift_rate;
    logic [7:0]   cfg_doppler_tolerance;
    logic [23:0]  cfg_age_period;
    logic         cfg_age_write;
    logic         job_valid;
    logic [2:0]   job_count;
    logic [8:0]   job_row0;
    logic [8:0]   job_row1;
    logic [8:0]   job_row2;
    logic [8:0]   job_row3;
    logic         job_ready;
    logic         res_valid;
    logic         res_decoded;
    logic [3:0]   res_weight;
    logic [2:0]   res_copies;
    logic [167:0] res_data;
    logic         msg_push;
    logic [231:0] msg_word;
    logic         queue_free;
    logic         count_burst;
    logic         count_duplicate;
    logic         count_job;
    logic         count_decoded;
    logic         count_failed;
    logic         latency_valid;
    logic [9:0]   latency;
    logic         search_busy;
    logic         job_outstanding;

    ingress u_ingress (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .rx_valid    (rx_valid),
        .rx_data     (rx_data),
        .rx_start    (rx_start),
        .rx_pop      (rx_pop),
        .wr_valid    (wr_valid),
        .wr_strip    (wr_strip),
        .wr_row      (wr_row),
        .wr_data     (wr_data),
        .wr_ready    (wr_ready),
        .alloc       (alloc),
        .wp          (wp),
        .tag_request (tag_request),
        .tag         (tag),
        .tag_done    (tag_done),
        .count_cut   (count_cut)
    );

    search u_search (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_en               (scan_en),
        .alloc                 (alloc),
        .wp                    (wp),
        .tag_request           (tag_request),
        .tag                   (tag),
        .tag_done              (tag_done),
        .cfg_hamming_max       (cfg_hamming_max),
        .cfg_slot_window       (cfg_slot_window),
        .cfg_drift_rate        (cfg_drift_rate),
        .cfg_doppler_tolerance (cfg_doppler_tolerance),
        .cfg_age_period        (cfg_age_period),
        .cfg_age_write         (cfg_age_write),
        .job_valid             (job_valid),
        .job_count             (job_count),
        .job_row0              (job_row0),
        .job_row1              (job_row1),
        .job_row2              (job_row2),
        .job_row3              (job_row3),
        .job_ready             (job_ready),
        .res_valid             (res_valid),
        .res_decoded           (res_decoded),
        .res_weight            (res_weight),
        .res_copies            (res_copies),
        .res_data              (res_data),
        .msg_push              (msg_push),
        .msg_word              (msg_word),
        .queue_free            (queue_free),
        .count_burst           (count_burst),
        .count_duplicate       (count_duplicate),
        .count_job             (count_job),
        .count_decoded         (count_decoded),
        .count_failed          (count_failed),
        .latency_valid         (latency_valid),
        .latency               (latency),
        .search_busy           (search_busy),
        .job_outstanding       (job_outstanding)
    );

    // clock and cycle count
    int cycle;

    initial begin
        clk = 1'b0;
        forever #4.235 clk = ~clk;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // records of the case file
    string stimulus [$];
    string expected [$];
    int    errors;

    task automatic fail(input string message);
        errors++;
        $display("ERROR cycle %0d: %s", cycle, message);
        if (errors > 20) begin
            $fatal(1, "too many errors");
        end
    endtask

    // byte source standing in for the input FIFO at the link rate
    logic [8:0] source [$];
    logic [8:0] fifo [FIFO_DEPTH];
    int         fifo_head;
    int         fifo_count;
    int         credit;

    assign rx_valid = fifo_count != 0;
    assign rx_data = fifo[fifo_head][7:0];
    assign rx_start = fifo[fifo_head][8];

    always @(posedge clk) begin
        automatic int head = fifo_head;
        automatic int count = fifo_count;
        automatic int next_credit = credit + LINK_BYTES;
        if (rx_pop) begin
            if (!rx_valid) begin
                fail("pop from an empty input FIFO");
            end
            head = (head + 1) % FIFO_DEPTH;
            count--;
        end
        if ((next_credit >= LINK_CYCLES) && (source.size() != 0) && (count < FIFO_DEPTH)) begin
            fifo[(head + count) % FIFO_DEPTH] <= source.pop_front();
            count++;
            next_credit -= LINK_CYCLES;
        end else if (next_credit > LINK_CYCLES) begin
            next_credit = LINK_CYCLES;
        end
        credit <= next_credit;
        fifo_head <= head;
        fifo_count <= count;
    end

    // expected frame-store rows of complete bursts, in order
    logic [615:0] bursts [$];
    logic [615:0] entry_burst [512];
    int           entry_tag_cycle [512];
    logic [63:0]  frame [512][9];
    logic [8:0]   strips_written [512];
    int           last_tag_cycle;
    int           intervals [$];
    int           dispatch_latencies [$];
    int           verdict_latencies [$];
    bit           paced;

    function automatic logic [63:0] strip_word(input logic [615:0] burst, input int strip);
        logic [63:0] word;
        for (int lane = 0; lane < 8; lane++) begin
            int index = 8 + 8 * strip + lane;
            word[8*lane +: 8] = (index < LINK_BYTES) ? burst[8*index +: 8] : 8'd0;
        end
        return word;
    endfunction

    // stand-in for the frame engine
    int         write_stall;
    int         job_stall;
    int         queue_stall;
    logic [2:0] ready_history;
    logic [2:0] job_ready_history;
    logic [1:0] queue_history;
    bit         engine_busy;
    int         engine_countdown;
    bit         job_decoded;
    int         job_weight;
    logic [167:0] job_data;
    int         job_entry;
    int         job_rows;
    string      job_record;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_ready <= 1'b0;
            job_ready <= 1'b0;
            queue_free <= 1'b0;
            res_valid <= 1'b0;
            ready_history <= '0;
            job_ready_history <= '0;
            queue_history <= '0;
            engine_busy <= 1'b0;
        end else begin
            wr_ready <= ($urandom % 100) >= write_stall;
            queue_free <= ($urandom % 100) >= queue_stall;
            job_ready <= !engine_busy && !job_valid && (($urandom % 100) >= job_stall);
            ready_history <= {ready_history[1:0], wr_ready};
            job_ready_history <= {job_ready_history[1:0], job_ready};
            queue_history <= {queue_history[0], queue_free};
            res_valid <= 1'b0;

            if (wr_valid) begin
                if (!ready_history[1]) begin
                    fail("write word sent while the sender's copy of wr_ready was low");
                end
                frame[wr_row][wr_strip] <= wr_data;
                strips_written[wr_row][wr_strip] <= 1'b1;
            end
            if (alloc) begin
                strips_written[wp] <= '0;
            end

            if (job_valid) begin
                if (engine_busy) begin
                    fail("job sent while one is outstanding");
                end
                if (!job_ready_history[1]) begin
                    fail("job sent while the sender's copy of job_ready was low");
                end
                if (!queue_history[0]) begin
                    fail("job sent while the output queue had no free entry");
                end
                if (u_search.u_entry_table.waiting != 4'd0) begin
                    fail("job sent while the entry table still writes the rows of the last decoded job");
                end
                if (cycle - decoded_cycle <= 8) begin
                    job_after_verdict++;
                end
                check_job();
                engine_busy <= 1'b1;
            end

            if (engine_busy && !job_valid) begin
                if (engine_countdown <= 1) begin
                    res_valid <= 1'b1;
                    res_decoded <= job_decoded;
                    res_weight <= 4'(job_weight);
                    res_copies <= 3'(job_rows);
                    res_data <= job_data;
                    engine_busy <= 1'b0;
                end
                engine_countdown <= engine_countdown - 1;
            end
        end
    end

    task automatic check_job();
        string record;
        int entry, decoded, wait_cycles, count, weight;
        int row [4];
        logic [167:0] data;
        if (expected.size() == 0) begin
            fail("job without an expected outcome");
            return;
        end
        record = expected.pop_front();
        if ($sscanf(record, "job %d %d %d %d %d %d %d %d %d %h", entry, decoded, wait_cycles, count,
                    row[0], row[1], row[2], row[3], weight, data) != 10) begin
            fail($sformatf("job for entry %0d, expected %s", job_row0, record));
            return;
        end
        if ((job_row0 != 9'(entry)) || (job_count != 3'(count))
            || ((count > 1) && (job_row1 != 9'(row[1])))
            || ((count > 2) && (job_row2 != 9'(row[2])))
            || ((count > 3) && (job_row3 != 9'(row[3])))) begin
            fail($sformatf("job %0d rows %0d %0d %0d %0d, expected %s", job_count, job_row0, job_row1,
                           job_row2, job_row3, record));
        end
        dispatch_latencies.push_back(cycle - entry_tag_cycle[job_row0]);
        engine_countdown <= wait_cycles - 1;
        job_decoded <= decoded != 0;
        job_weight <= weight;
        job_data <= data;
        job_entry <= entry;
        job_rows <= count;
    endtask

    // outcome monitors
    int total_bursts, total_cuts, total_duplicates, total_jobs, total_decoded, total_failed;
    int duplicate_after_alloc;
    int job_after_verdict;
    int decoded_cycle;
    logic [2:0] alloc_history;

    function automatic logic [63:0] message_header(input logic [615:0] burst, input int copies, input int weight,
                                                   input int entry);
        logic [63:0] header;
        header = 64'd0;
        header[25:0] = burst[25:0];
        header[28:26] = 3'(copies);
        header[32:29] = 4'(weight);
        header[41:33] = 9'(entry);
        return header;
    endfunction

    always @(posedge clk) begin
        if (rst_n) begin
            if (tag_done) begin
                if (bursts.size() == 0) begin
                    fail("tag written without a complete burst");
                end else begin
                    automatic logic [615:0] burst = bursts.pop_front();
                    entry_burst[wp] = burst;
                    if (strips_written[wp] != 9'h1ff) begin
                        fail($sformatf("tag for entry %0d before all strips were written", wp));
                    end
                    for (int strip = 0; strip < 9; strip++) begin
                        if (frame[wp][strip] !== strip_word(burst, strip)) begin
                            fail($sformatf("entry %0d strip %0d holds %h, expected %h", wp, strip,
                                           frame[wp][strip], strip_word(burst, strip)));
                        end
                    end
                end
                entry_tag_cycle[wp] = cycle;
                if ((last_tag_cycle != 0) && !paced) begin
                    intervals.push_back(cycle - last_tag_cycle);
                end
                last_tag_cycle = cycle;
                paced = 1'b0;
            end

            if (count_duplicate) begin
                automatic string record = (expected.size() != 0) ? expected.pop_front() : "nothing";
                automatic int entry;
                if (($sscanf(record, "duplicate %d", entry) != 1) || (9'(entry) != 9'(wp - 9'd1))) begin
                    fail($sformatf("duplicate of entry %0d, expected %s", wp - 9'd1, record));
                end
            end

            if (msg_push) begin
                automatic logic [63:0] header = message_header(entry_burst[job_entry], job_rows, job_weight,
                                                               job_entry);
                if (msg_word !== {job_data, header}) begin
                    fail($sformatf("message %h, expected %h", msg_word, {job_data, header}));
                end
            end

            if (latency_valid) begin
                verdict_latencies.push_back(cycle - entry_tag_cycle[job_entry]);
                if (int'(latency) != cycle - entry_tag_cycle[job_entry]) begin
                    fail($sformatf("latency %0d, measured %0d", latency, cycle - entry_tag_cycle[job_entry]));
                end
            end

            if (count_decoded) begin
                decoded_cycle = cycle;
            end

            alloc_history <= {alloc_history[1:0], alloc};
            if (count_duplicate & alloc_history[2]) begin
                duplicate_after_alloc++;
            end

            total_bursts += int'(count_burst);
            total_cuts += int'(count_cut);
            total_duplicates += int'(count_duplicate);
            total_jobs += int'(count_job);
            total_decoded += int'(count_decoded);
            total_failed += int'(count_failed);
        end
    end

    // stimulus
    int age_cycle;

    // the last strip can still be on its way to the write port, so quiet must last a while
    task automatic quiet();
        int still;
        still = 0;
        while (still < 32) begin
            @(posedge clk);
            if ((source.size() != 0) || (fifo_count != 0) || tag_request || search_busy || job_outstanding
                || engine_busy || res_valid) begin
                still = 0;
            end else begin
                still++;
            end
        end
    endtask

    task automatic play(input string record);
        string word;
        int a, b, c, d;
        logic [615:0] value;
        void'($sscanf(record, "%s", word));
        if (word == "config") begin
            void'($sscanf(record, "config %d %d %d %d", a, b, c, d));
            quiet();
            cfg_hamming_max <= 6'(a);
            cfg_slot_window <= 12'(b);
            cfg_drift_rate <= 8'(c);
            cfg_doppler_tolerance <= 8'(d);
        end else if (word == "age") begin
            void'($sscanf(record, "age %d", a));
            quiet();
            cfg_age_period <= 24'(a);
            cfg_age_write <= 1'b1;
            @(posedge clk);
            cfg_age_write <= 1'b0;
            age_cycle = cycle;
        end else if (word == "stall") begin
            void'($sscanf(record, "stall %d %d %d", a, b, c));
            write_stall = a;
            job_stall = b;
            queue_stall = c;
        end else if (word == "wait") begin
            quiet();
            paced = 1'b1;
        end else if (word == "sync") begin
            void'($sscanf(record, "sync %d", a));
            quiet();
            while (cycle < age_cycle + 1024 * a + 64) begin
                @(posedge clk);
            end
            paced = 1'b1;
        end else if (word == "delay") begin
            void'($sscanf(record, "delay %d", a));
            repeat (a) @(posedge clk);
        end else if (word == "junk") begin
            void'($sscanf(record, "junk %d %h", a, value));
            for (int index = 0; index < a; index++) begin
                source.push_back({1'b0, value[8*index +: 8]});
            end
        end else if (word == "burst") begin
            void'($sscanf(record, "burst %d %h", a, value));
            for (int index = 0; index < a; index++) begin
                source.push_back({index == 0, value[8*index +: 8]});
            end
            if (a == LINK_BYTES) begin
                bursts.push_back(value);
            end
        end else if (word == "end") begin
            int totals [6];
            void'($sscanf(record, "end %d %d %d %d %d %d", totals[0], totals[1], totals[2], totals[3], totals[4],
                          totals[5]));
            quiet();
            if (expected.size() != 0) begin
                fail($sformatf("%0d outcomes missing, next %s", expected.size(), expected[0]));
            end
            if ((total_bursts != totals[0]) || (total_cuts != totals[1]) || (total_duplicates != totals[2])
                || (total_jobs != totals[3]) || (total_decoded != totals[4]) || (total_failed != totals[5])) begin
                fail($sformatf("totals %0d %0d %0d %0d %0d %0d, expected %s", total_bursts, total_cuts,
                               total_duplicates, total_jobs, total_decoded, total_failed, record));
            end
        end else begin
            fail($sformatf("unknown record %s", record));
        end
    endtask

    task automatic report();
        int minimum, maximum, at_minimum;
        $display("COVER duplicate retirement two cycles after an allocation: %0d", duplicate_after_alloc);
        $display("COVER job sent within eight cycles of a decoded verdict: %0d", job_after_verdict);
        if (intervals.size() != 0) begin
            minimum = intervals[0];
            maximum = intervals[0];
            foreach (intervals[index]) begin
                minimum = (intervals[index] < minimum) ? intervals[index] : minimum;
                maximum = (intervals[index] > maximum) ? intervals[index] : maximum;
            end
            at_minimum = 0;
            foreach (intervals[index]) begin
                at_minimum += int'(intervals[index] == minimum);
            end
            $display("MEASURED cycles_per_burst_min %0d (%0d of %0d back-to-back bursts), max %0d", minimum,
                     at_minimum, intervals.size(), maximum);
        end
        if (dispatch_latencies.size() != 0) begin
            minimum = dispatch_latencies[0];
            foreach (dispatch_latencies[index]) begin
                minimum = (dispatch_latencies[index] < minimum) ? dispatch_latencies[index] : minimum;
            end
            $display("MEASURED tag_write_to_dispatch_min %0d", minimum);
        end
        if (verdict_latencies.size() != 0) begin
            minimum = verdict_latencies[0];
            foreach (verdict_latencies[index]) begin
                minimum = (verdict_latencies[index] < minimum) ? verdict_latencies[index] : minimum;
            end
            $display("MEASURED tag_write_to_verdict_min %0d (stand-in latency 50)", minimum);
        end
    endtask

    initial begin
        string path;
        string line;
        int    handle;
        if (!$value$plusargs("case=%s", path)) begin
            $fatal(1, "no +case=FILE");
        end
        handle = $fopen(path, "r");
        if (handle == 0) begin
            $fatal(1, "cannot open %s", path);
        end
        while ($fgets(line, handle) != 0) begin
            if ((line.len() > 1) && ((line.substr(0, 3) == "job ") || (line.substr(0, 9) == "duplicate "))) begin
                expected.push_back(line);
            end else if (line.len() > 1) begin
                stimulus.push_back(line);
            end
        end
        $fclose(handle);

        scan_en = 1'b0;
        rst_n = 1'b0;
        cfg_hamming_max = 6'd3;
        cfg_slot_window = 12'd375;
        cfg_drift_rate = 8'd16;
        cfg_doppler_tolerance = 8'd4;
        cfg_age_period = 24'd720000;
        cfg_age_write = 1'b0;
        write_stall = 0;
        job_stall = 0;
        queue_stall = 0;
        fifo_head = 0;
        fifo_count = 0;
        credit = 0;
        cycle = 0;
        errors = 0;
        last_tag_cycle = 0;
        duplicate_after_alloc = 0;
        job_after_verdict = 0;
        decoded_cycle = -1000;
        alloc_history = 3'd0;
        paced = 1'b0;
        for (int entry = 0; entry < 512; entry++) begin
            strips_written[entry] = '0;
        end
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        repeat (2) @(posedge clk);
        if ($isunknown({rx_pop, wr_valid, alloc, tag_request, count_cut, wp, tag_done, job_valid, msg_push,
                        count_burst, count_duplicate, count_job, count_decoded, count_failed, latency_valid,
                        search_busy, job_outstanding})) begin
            fail("control output unknown after reset");
        end

        fork
            begin
                foreach (stimulus[index]) begin
                    play(stimulus[index]);
                end
            end
            begin
                while (cycle < TIMEOUT * 4) begin
                    @(posedge clk);
                end
                fail("time-out");
            end
        join_any
        report();
        if (errors != 0) begin
            $fatal(1, "FAIL %s with %0d errors", path, errors);
        end
        $display("PASS %s", path);
        $finish;
    end

endmodule
