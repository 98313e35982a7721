`timescale 1ns / 1ps

module frame_engine_tb;

    parameter int COMBINE_LANES = 184;

    localparam int RECORDS = 2048;
    localparam int LATENCY_LIMIT = COMBINE_LANES == 184 ? 48 : 52;

    localparam logic [7:0] END = 8'h00;
    localparam logic [7:0] ROW = 8'h01;
    localparam logic [7:0] SYNC = 8'h02;
    localparam logic [7:0] JOB = 8'h03;
    localparam logic [7:0] WAIT = 8'h04;
    localparam logic [7:0] RESET = 8'h05;
    localparam logic [7:0] IDLE = 8'h06;

    logic         core_clk = 1'b0;
    logic         core_rst_n = 1'b0;
    logic [3:0]   scan_out;
    logic         wr_valid = 1'b0;
    logic [3:0]   wr_strip = '0;
    logic [8:0]   wr_row = '0;
    logic [63:0]  wr_data = '0;
    logic         wr_ready;
    logic         job_valid = 1'b0;
    logic [2:0]   job_count = '0;
    logic [8:0]   job_row0 = '0;
    logic [8:0]   job_row1 = '0;
    logic [8:0]   job_row2 = '0;
    logic [8:0]   job_row3 = '0;
    logic         job_ready;
    logic [3:0]   cfg_max_flip_weight = '0;
    logic         res_valid;
    logic         res_decoded;
    logic [3:0]   res_weight;
    logic [2:0]   res_copies;
    logic [167:0] res_data;

    always #4.235 core_clk = ~core_clk;

    frame_engine #(
        .COMBINE_LANES (COMBINE_LANES)
    ) dut (
        .core_clk            (core_clk),
        .core_rst_n          (core_rst_n),
        .test_mode           (1'b0),
        .scan_en             (1'b0),
        .scan_in             (4'b0000),
        .scan_out            (scan_out),
        .wr_valid            (wr_valid),
        .wr_strip            (wr_strip),
        .wr_row              (wr_row),
        .wr_data             (wr_data),
        .wr_ready            (wr_ready),
        .job_valid           (job_valid),
        .job_count           (job_count),
        .job_row0            (job_row0),
        .job_row1            (job_row1),
        .job_row2            (job_row2),
        .job_row3            (job_row3),
        .job_ready           (job_ready),
        .cfg_max_flip_weight (cfg_max_flip_weight),
        .res_valid           (res_valid),
        .res_decoded         (res_decoded),
        .res_weight          (res_weight),
        .res_copies          (res_copies),
        .res_data            (res_data)
    );

    logic [639:0] records [RECORDS];
    int           record_index = 0;

    // strip words waiting at the sender
    logic [76:0]  words [8192];
    int           word_head = 0;
    int           word_tail = 0;

    // job state
    logic         job_pending = 1'b0;
    logic         outstanding = 1'b0;
    logic [639:0] current_job;
    logic [639:0] expected_job;
    longint       cycle = 0;
    longint       job_cycle = 0;
    int           reset_cycles = 0;
    int           idle_cycles = 0;
    int           sync_cycles = -1;
    int           passed = 0;
    int           failed = 0;
    int           latency_low = 1000;
    int           latency_high = 0;

    task automatic fail(input string message);
        failed++;
        $display("FAIL cycle %0d: %s", cycle, message);
    endtask

    // result check
    always @(posedge core_clk) begin
        cycle <= cycle + 1;
        if (res_valid) begin
            if (!outstanding || job_pending) begin
                fail("result without an outstanding job");
            end else begin
                int latency;

                // job pin register loads at job_cycle + 1, result pin register one cycle before now
                latency = int'(cycle - job_cycle) - 2;
                if (latency < latency_low) latency_low = latency;
                if (latency > latency_high) latency_high = latency;
                if (latency > LATENCY_LIMIT) fail($sformatf("latency %0d above %0d", latency, LATENCY_LIMIT));
                if (dut.u_reliability_search.positions !== expected_job[580:517]) begin
                    fail("least reliable positions differ");
                end
                if (dut.u_crc_check.syndrome !== expected_job[516:501]) begin
                    fail("syndrome differs");
                end
                if (res_decoded !== expected_job[588] || res_weight !== expected_job[587:584]
                    || res_copies !== expected_job[583:581] || res_data !== expected_job[167:0]) begin
                    fail($sformatf("job of rows %0d %0d %0d %0d: decoded %b weight %0d copies %0d, expected %b %0d %0d%s",
                        expected_job[628:620], expected_job[619:611], expected_job[610:602], expected_job[601:593],
                        res_decoded, res_weight, res_copies, expected_job[588], expected_job[587:584],
                        expected_job[583:581], res_data !== expected_job[167:0] ? ", data differ" : ""));
                end else begin
                    passed++;
                end
            end
            outstanding <= 1'b0;
        end
    end

    // handshake checks
    always @(posedge core_clk) begin
        if (dut.u_write_queue.count > 3'd4) begin
            fail("write queue overflow");
        end
        if (reset_cycles > 1 && (wr_ready || job_ready || res_valid)) begin
            fail("ready or result during reset");
        end
    end

    // sender: a transfer is launched at the edge that loads the sender's copy of
    // ready with 1, so it is presented only while that copy is 1
    always @(posedge core_clk) begin
        if (word_head != word_tail && wr_ready && reset_cycles == 0) begin
            wr_valid <= 1'b1;
            {wr_strip, wr_row, wr_data} <= words[word_head % 8192];
            word_head <= word_head + 1;
        end else begin
            wr_valid <= 1'b0;
            wr_data  <= 'x;
        end

        if (job_pending && job_ready && reset_cycles == 0) begin
            job_valid           <= 1'b1;
            job_count           <= current_job[631:629];
            job_row0            <= current_job[628:620];
            job_row1            <= current_job[619:611];
            job_row2            <= current_job[610:602];
            job_row3            <= current_job[601:593];
            cfg_max_flip_weight <= current_job[592:589];
            job_pending         <= 1'b0;
            outstanding         <= 1'b1;
            expected_job        <= current_job;
            job_cycle           <= cycle;
        end else begin
            job_valid           <= 1'b0;
            job_count           <= 'x;
            job_row0            <= 'x;
            cfg_max_flip_weight <= 4'(cycle);
        end
    end

    // operations, one a cycle
    always @(posedge core_clk) begin
        logic [639:0] record;

        record = records[record_index];
        if (reset_cycles > 0) begin
            reset_cycles <= reset_cycles - 1;
            if (reset_cycles == 1) begin
                core_rst_n <= 1'b1;
            end
        end else if (idle_cycles > 0) begin
            idle_cycles <= idle_cycles - 1;
        end else begin
            case (record[639:632])
                ROW: begin
                    for (int strip = 0; strip < 9; strip++) begin
                        words[(word_tail + strip) % 8192] = {4'(strip), record[631:623],
                            strip < 8 ? record[64*strip +: 64] : {24'd0, record[551:512]}};
                    end
                    word_tail    <= word_tail + 9;
                    record_index <= record_index + 1;
                end
                SYNC: begin
                    if (word_head == word_tail && sync_cycles < 0) begin
                        sync_cycles <= 12;
                    end else if (sync_cycles == 0) begin
                        sync_cycles  <= -1;
                        record_index <= record_index + 1;
                    end else if (sync_cycles > 0) begin
                        sync_cycles <= sync_cycles - 1;
                    end
                end
                JOB: begin
                    if (!job_pending && !outstanding) begin
                        current_job  <= record;
                        job_pending  <= 1'b1;
                        record_index <= record_index + 1;
                    end
                end
                WAIT: begin
                    if (!job_pending && !outstanding) begin
                        record_index <= record_index + 1;
                    end
                end
                RESET: begin
                    if (!job_pending) begin
                        core_rst_n   <= 1'b0;
                        reset_cycles <= int'(record[631:616]);
                        outstanding  <= 1'b0;
                        record_index <= record_index + 1;
                    end
                end
                IDLE: begin
                    idle_cycles  <= int'(record[631:616]);
                    record_index <= record_index + 1;
                end
                default: begin
                    $display("frame engine, %0d lanes: latency %0d to %0d cycles from the job pin register to the result pin register",
                        COMBINE_LANES, latency_low, latency_high);
                    $display("%0d passed, %0d failed", passed, failed);
                    if (failed != 0 || passed == 0) begin
                        $error("frame engine unit test failed");
                    end
                    $finish;
                end
            endcase
        end
    end

    initial begin
        string path;

        if (!$value$plusargs("vectors=%s", path)) begin
            path = "tests/cases/frame_engine/vectors.hex";
        end
        for (int index = 0; index < RECORDS; index++) begin
            records[index] = '0;
        end
        $readmemh(path, records);
        reset_cycles = 4;
        #2000000;
        $error("frame engine unit test timed out");
        $finish;
    end

endmodule
