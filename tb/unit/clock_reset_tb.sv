`timescale 1ns / 1ps

module clock_reset_tb;

    real core_period = 7.69;
    real frame_period = 10.0;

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

    // rising edges since the last release, and the count at which each output was first seen high
    logic released = 1'b0;
    int core_edges;
    int frame_edges;
    int sys_at;
    int core_at;
    int link_core_at;
    int link_at;

    always @(posedge core_clk) if (released) core_edges++;
    always @(posedge frame_clk) if (released) frame_edges++;

    always @(negedge core_clk) begin
        if (released) begin
            if (sys_rst_n && sys_at < 0) sys_at = core_edges;
            if (core_rst_n && core_at < 0) core_at = core_edges;
            if (link_core_rst_n && link_core_at < 0) link_core_at = core_edges;
        end
    end

    always @(negedge frame_clk) begin
        if (released && link_rst_n && link_at < 0) link_at = frame_edges;
    end

    int passed = 0;
    int failed = 0;

    task automatic expect_two(input string name, input int at, input real offset);
        if (at == 2) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s released at rising edge %0d after the request ended (offset %.2f ns), expected 2", name,
                     at, offset);
        end
    endtask

    // end a request at a time off both clocks' edges, then wait for every output
    task automatic end_request(input string how, input real offset);
        core_edges = 0;
        frame_edges = 0;
        sys_at = -1;
        core_at = -1;
        link_core_at = -1;
        link_at = -1;
        #(offset);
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
    endtask

    initial begin
        #(3.0 * frame_period);
        for (int step = 0; step < 24; step++) begin
            real offset = 0.37 + 0.31 * step;
            // the pad reset: every domain
            rst_n = 1'b0;
            #(2.0 * frame_period);
            end_request("rst_n", offset);
            expect_two("sys_rst_n", sys_at, offset);
            expect_two("core_rst_n", core_at, offset);
            expect_two("link_core_rst_n", link_core_at, offset);
            expect_two("link_rst_n", link_at, offset);
            // a core reset pulse: the core domain alone
            core_reset = 1'b1;
            #(2.0 * frame_period);
            end_request("core_reset", offset);
            expect_two("core_rst_n after core_reset", core_at, offset);
            // a link reset pulse: the link domain and its core-side reset
            link_reset = 1'b1;
            #(2.0 * frame_period);
            end_request("link_reset", offset);
            expect_two("link_core_rst_n after link_reset", link_core_at, offset);
            expect_two("link_rst_n after link_reset", link_at, offset);
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
