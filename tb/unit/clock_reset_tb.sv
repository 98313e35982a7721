`timescale 1ns / 1ps

module clock_reset_tb;

    real core_period = 7.69;
    real frame_period = 10.0;

    // reset synchronizer stages of the release under test: 2 up to release 3.0, 3 in release 4.0
    int stages = 2;

    logic core_clk = 1'b0;
    logic frame_clk = 1'b0;
    logic spi_sclk = 1'b0;
    logic rst_n = 1'b0;
    logic test_mode = 1'b0;
    logic link_reset = 1'b0;
    logic core_reset = 1'b0;
    logic link_clk;
    logic spi_clk;
    logic sys_rst_n;
    logic core_rst_n;
    logic link_core_rst_n;
    logic link_rst_n;

    clock_reset dut (.*);

    initial begin
        void'($value$plusargs("period_ns=%f", core_period));
        forever #(core_period / 2.0) core_clk = ~core_clk;
    end

    initial begin
        #1.3;
        forever #(frame_period / 2.0) frame_clk = ~frame_clk;
    end

    // domain resets by index: sys_rst_n, core_rst_n and link_core_rst_n on core_clk, link_rst_n on frame_clk
    localparam int OUTPUTS = 4;
    localparam int LINK = 3;
    localparam string NAMES[OUTPUTS] = '{"sys_rst_n", "core_rst_n", "link_core_rst_n", "link_rst_n"};

    logic [OUTPUTS-1:0] resets;
    assign resets = {link_rst_n, link_core_rst_n, core_rst_n, sys_rst_n};

    // rising edges since the last release, and the count at which each output was first seen high
    logic released = 1'b0;
    int core_edges;
    int frame_edges;
    int at[OUTPUTS];

    // every rising edge, and the time of the last, to tell whether a request came off both clocks' edges
    int core_rises = 0;
    int frame_rises = 0;
    realtime core_last = -1.0;
    realtime frame_last = -1.0;

    always @(posedge core_clk) begin
        if (released) core_edges++;
        core_rises++;
        core_last = $realtime;
    end

    always @(posedge frame_clk) begin
        if (released) frame_edges++;
        frame_rises++;
        frame_last = $realtime;
    end

    always @(negedge core_clk) begin
        if (released) begin
            for (int index = 0; index < LINK; index++) begin
                if (resets[index] && at[index] < 0) at[index] = core_edges;
            end
        end
    end

    always @(negedge frame_clk) begin
        if (released && link_rst_n && at[LINK] < 0) at[LINK] = frame_edges;
    end

    // the outputs that a request resets, and every change of an output while a request is applied or ending
    typedef enum {IDLE, HELD, RELEASING} phase_t;
    phase_t phase = IDLE;
    logic [OUTPUTS-1:0] affected;
    logic [OUTPUTS-1:0] rose;
    int rose_while_held[OUTPUTS];
    int fell_after_release[OUTPUTS];
    int disturbed[OUTPUTS];
    logic [OUTPUTS-1:0] previous = '0;

    always @(resets) begin
        for (int index = 0; index < OUTPUTS; index++) begin
            if (phase != IDLE && resets[index] !== previous[index]) begin
                if (!affected[index]) begin
                    if (resets[index] !== 1'b1) disturbed[index]++;
                end else if (phase == HELD) begin
                    if (resets[index] !== 1'b0) rose_while_held[index]++;
                end else if (resets[index] === 1'b1) begin
                    rose[index] = 1'b1;
                end else if (rose[index]) begin
                    fell_after_release[index]++;
                end
            end
        end
        previous = resets;
    end

    int passed = 0;
    int failed = 0;

    task automatic check(input logic ok, input string message);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s", message);
        end
    endtask

    // a request that changes on the time step of a clock edge races that edge, so it fails as not judged
    real closest_core = 1.0e9;
    real closest_frame = 1.0e9;
    real earliest_core = 1.0e9;
    real latest_core = 0.0;
    real earliest_frame = 1.0e9;
    real latest_frame = 0.0;

    task automatic off_edges(input string what);
        real core_since = $realtime - core_last;
        real frame_since = $realtime - frame_last;
        real core_next = core_period - core_since;
        real frame_next = frame_period - frame_since;
        closest_core = core_since < closest_core ? core_since : closest_core;
        closest_core = core_next < closest_core ? core_next : closest_core;
        closest_frame = frame_since < closest_frame ? frame_since : closest_frame;
        closest_frame = frame_next < closest_frame ? frame_next : closest_frame;
        if (core_since < 0.0005 || core_next < 0.0005 || frame_since < 0.0005 || frame_next < 0.0005) begin
            failed++;
            $display("FAIL %s at %.3f ns falls on a clock edge and cannot be judged", what, $realtime);
        end
    endtask

    task automatic release_phase();
        real core_next = core_period - ($realtime - core_last);
        real frame_next = frame_period - ($realtime - frame_last);
        earliest_core = core_next < earliest_core ? core_next : earliest_core;
        latest_core = core_next > latest_core ? core_next : latest_core;
        earliest_frame = frame_next < earliest_frame ? frame_next : earliest_frame;
        latest_frame = frame_next > latest_frame ? frame_next : latest_frame;
    endtask

    // apply a request: the outputs that it resets fall at once, with no clock edge, and the others stay high
    task automatic begin_request(input string how, input logic [OUTPUTS-1:0] resets_of);
        int core_before;
        int frame_before;
        affected = resets_of;
        rose = '0;
        for (int index = 0; index < OUTPUTS; index++) begin
            rose_while_held[index] = 0;
            fell_after_release[index] = 0;
            disturbed[index] = 0;
        end
        off_edges($sformatf("%s request", how));
        core_before = core_rises;
        frame_before = frame_rises;
        phase = HELD;
        if (how == "rst_n") begin
            rst_n = 1'b0;
        end else if (how == "core_reset") begin
            core_reset = 1'b1;
        end else begin
            link_reset = 1'b1;
        end
        #0.001;
        for (int index = 0; index < OUTPUTS; index++) begin
            if (affected[index]) begin
                check(resets[index] === 1'b0 && core_rises == core_before && frame_rises == frame_before,
                      $sformatf("%s was %b 1 ps after %s was applied, after %0d core_clk and %0d frame_clk edges, %s",
                                NAMES[index], resets[index], how, core_rises - core_before,
                                frame_rises - frame_before, "expected 0 with no edge"));
            end
        end
        #(2.0 * frame_period - 0.001);
        for (int index = 0; index < OUTPUTS; index++) begin
            if (affected[index]) begin
                check(rose_while_held[index] == 0 && resets[index] === 1'b0,
                      $sformatf("%s left reset while %s was applied (%0d changes)", NAMES[index], how,
                                rose_while_held[index]));
            end
        end
    endtask

    // end a request at a time off both clocks' edges, then wait for every output
    task automatic end_request(input string how, input real offset);
        core_edges = 0;
        frame_edges = 0;
        for (int index = 0; index < OUTPUTS; index++) at[index] = -1;
        #(offset);
        off_edges($sformatf("%s release", how));
        release_phase();
        phase = RELEASING;
        if (how == "rst_n") begin
            rst_n = 1'b1;
        end else if (how == "core_reset") begin
            core_reset = 1'b0;
        end else begin
            link_reset = 1'b0;
        end
        released = 1'b1;
        #(6.0 * frame_period);
        released = 1'b0;
        phase = IDLE;
    endtask

    // each output that the request reset leaves reset at the Nth rising edge of its clock and stays out of it,
    // and each other output stays high from the request's start to the end of its release
    task automatic expect_release(input string how, input real offset);
        string after = how == "rst_n" ? "" : {" after ", how};
        for (int index = 0; index < OUTPUTS; index++) begin
            if (affected[index]) begin
                check(at[index] == stages,
                      $sformatf("%s%s released at rising edge %0d after the request ended (offset %.2f ns), %s %0d",
                                NAMES[index], after, at[index], offset, "expected", stages));
                check(fell_after_release[index] == 0,
                      $sformatf("%s%s fell again after its release (offset %.2f ns)", NAMES[index], after, offset));
            end else begin
                check(disturbed[index] == 0 && resets[index] === 1'b1,
                      $sformatf("%s left high by %s fell %0d times during the request (offset %.2f ns)",
                                NAMES[index], how, disturbed[index], offset));
            end
        end
    endtask

    initial begin
        void'($value$plusargs("reset_stages=%d", stages));
        $display("reset synchronizer stages expected: %0d", stages);
        if (stages < 2 || stages > 3) begin
            $display("FAIL +reset_stages=%0d: the reset synchronizers have 2 or 3 stages", stages);
            $finish;
        end

        // leave the power-up reset, so that the first request is a fall of rst_n
        #(3.0 * frame_period);
        rst_n = 1'b1;
        #(6.0 * frame_period);

        for (int step = 0; step < 24; step++) begin
            real offset = 0.37 + 0.31 * step;
            // the pad reset: every domain
            begin_request("rst_n", 4'b1111);
            end_request("rst_n", offset);
            expect_release("rst_n", offset);
            // a core reset pulse: the core domain alone
            begin_request("core_reset", 4'b0010);
            end_request("core_reset", offset);
            expect_release("core_reset", offset);
            // a link reset pulse: the link domain and its core-side reset
            begin_request("link_reset", 4'b1100);
            end_request("link_reset", offset);
            expect_release("link_reset", offset);
        end

        $display("request changes at least %.3f ns from a core_clk edge and %.3f ns from a frame_clk edge",
                 closest_core, closest_frame);
        $display("first core_clk edge %.3f to %.3f ns and first frame_clk edge %.3f to %.3f ns after a release",
                 earliest_core, latest_core, earliest_frame, latest_frame);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
