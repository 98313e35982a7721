`timescale 1ns / 1ps

module frame_rx_tb;

    localparam real FRAME_HALF = 5.0;
    localparam real CORE_HALF  = 4.235;
    localparam int  PULSE      = 16;

    logic       frame_clk;
    logic       core_clk;
    logic       rst_n;
    logic       test_mode;
    logic       link_reset;
    logic       core_reset;
    logic       link_clk;
    logic       spi_clk;
    logic       sys_rst_n;
    logic       core_rst_n;
    logic       link_core_rst_n;
    logic       link_rst_n;

    logic [3:0] frame_data;
    logic       frame_valid;
    logic       frame_start;
    logic       frame_ready;
    logic       rx_valid;
    logic [7:0] rx_data;
    logic       rx_start;
    logic       rx_pop;

    clock_reset u_clock_reset (
        .core_clk        (core_clk),
        .frame_clk       (frame_clk),
        .spi_sclk        (1'b0),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .link_reset      (link_reset),
        .core_reset      (core_reset),
        .link_clk        (link_clk),
        .spi_clk         (spi_clk),
        .sys_rst_n       (sys_rst_n),
        .core_rst_n      (core_rst_n),
        .link_core_rst_n (link_core_rst_n),
        .link_rst_n      (link_rst_n)
    );

    frame_rx u_frame_rx (
        .link_clk        (link_clk),
        .link_rst_n      (link_rst_n),
        .frame_data      (frame_data),
        .frame_valid     (frame_valid),
        .frame_start     (frame_start),
        .frame_ready     (frame_ready),
        .core_clk        (core_clk),
        .link_core_rst_n (link_core_rst_n),
        .core_rst_n      (core_rst_n),
        .rx_valid        (rx_valid),
        .rx_data         (rx_data),
        .rx_start        (rx_start),
        .rx_pop          (rx_pop),
        .scan_en         (1'b0)
    );

    int passed;
    int failed;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %0t: %s", $time, what);
        end
    endtask

    // clocks with a random phase
    real frame_phase;
    real core_phase;
    bit  phases_set;

    initial begin
        frame_clk = 1'b0;
        wait (phases_set);
        #(frame_phase);
        forever #FRAME_HALF frame_clk = ~frame_clk;
    end

    initial begin
        core_clk = 1'b0;
        wait (phases_set);
        #(core_phase);
        forever #CORE_HALF core_clk = ~core_clk;
    end

    // gray pointers change one bit at a time outside reset
    logic [4:0] write_gray_last;
    logic [4:0] read_gray_last;
    int         ready_falls;

    always @(negedge link_clk) begin
        if (link_rst_n && $countones(u_frame_rx.write_gray ^ write_gray_last) > 1) begin
            failed++;
            $display("FAIL %0t: write pointer not gray", $time);
        end
        write_gray_last = u_frame_rx.write_gray;
    end

    always @(negedge core_clk) begin
        if (link_core_rst_n && $countones(u_frame_rx.read_gray ^ read_gray_last) > 1) begin
            failed++;
            $display("FAIL %0t: read pointer not gray", $time);
        end
        read_gray_last = u_frame_rx.read_gray;
    end

    always @(negedge frame_ready) begin
        ready_falls++;
    end

    // sender
    // Bursts are byte lists. obey_ready keeps the link rule: the sender stops within 8 cycles of
    // frame_ready falling (two synchronizer flops and a random extra delay).
    typedef byte unsigned burst_t [$];

    burst_t sent [$];
    int     sent_odd [$];
    bit     obey_ready;
    bit     sending;
    logic   ready_meta;
    logic   ready_seen;
    int     stop_delay;
    int     stop_count;

    always @(posedge frame_clk) begin
        ready_meta <= frame_ready;
        ready_seen <= ready_meta;
    end

    function automatic bit may_send();
        return !obey_ready || stop_count < stop_delay;
    endfunction

    task automatic send_nibble(input logic [3:0] nibble, input bit start);
        forever begin
            @(posedge frame_clk);
            if (ready_seen) begin
                stop_count = 0;
                stop_delay = $urandom_range(1) ? 6 : $urandom_range(6);
            end else begin
                stop_count++;
            end
            #2;
            if (may_send() && $urandom_range(9) != 0) begin
                frame_data  = nibble;
                frame_valid = 1'b1;
                frame_start = start;
                break;
            end
            frame_valid = 1'b0;
            frame_start = $urandom_range(1);
            frame_data  = $urandom;
        end
    endtask

    task automatic send_burst(input int bytes, input bit odd_nibble);
        burst_t burst;
        for (int index = 0; index < bytes; index++) begin
            burst.push_back(byte'($urandom));
        end
        sent.push_back(burst);
        sent_odd.push_back(odd_nibble);
        for (int index = 0; index < bytes; index++) begin
            send_nibble(burst[index][3:0], index == 0);
            send_nibble(burst[index][7:4], 1'b0);
        end
        if (odd_nibble) begin
            send_nibble($urandom, bytes == 0);
        end
    endtask

    task automatic idle_link(input int cycles);
        repeat (cycles) begin
            @(posedge frame_clk);
            #2;
            frame_valid = 1'b0;
        end
    endtask

    // receiver
    int        pop_percent;
    burst_t    received [$];
    byte unsigned loose [$];

    burst_t fresh;

    always @(posedge core_clk) begin
        if (rx_valid && rx_pop) begin
            if (rx_start) begin
                fresh = {rx_data};
                received.push_back(fresh);
            end else if (received.size() == 0) begin
                loose.push_back(rx_data);
            end else begin
                received[$].push_back(rx_data);
            end
        end
        #1;
        rx_pop = $urandom_range(99) < pop_percent;
    end

    // ready against the resets
    // core_rst_n reaches frame_ready through a synchronizer, so the flag may lag it by three link cycles
    int core_reset_cycles;

    always @(negedge link_clk) begin
        core_reset_cycles = core_rst_n ? 0 : core_reset_cycles + 1;
        if (!link_rst_n && frame_ready) begin
            failed++;
            $display("FAIL %0t: frame_ready high in link reset", $time);
        end
        if (core_reset_cycles > 3 && frame_ready) begin
            failed++;
            $display("FAIL %0t: frame_ready high in core reset", $time);
        end
    end

    // compare whole bursts in order
    task automatic compare_stream(input string label);
        int errors = 0;
        $display("%s: %0d bursts sent, %0d received", label, sent.size(), received.size());
        check(received.size() == sent.size(), $sformatf("%s: %0d bursts received, %0d sent", label, received.size(), sent.size()));
        for (int index = 0; index < received.size() && index < sent.size(); index++) begin
            if (received[index] != sent[index]) begin
                errors++;
            end
        end
        check(errors == 0, $sformatf("%s: %0d bursts differ", label, errors));
        check(loose.size() == 0, $sformatf("%s: %0d bytes without a start", label, loose.size()));
    endtask

    function automatic bit is_prefix(burst_t part, burst_t whole);
        if (part.size() > whole.size()) begin
            return 1'b0;
        end
        for (int index = 0; index < part.size(); index++) begin
            if (part[index] != whole[index]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // every received burst is a prefix of a sent one, in order, and a short one ends a drop
    task automatic compare_dropped(input string label, output int short_bursts);
        int next = 0;
        int errors = 0;
        short_bursts = 0;
        foreach (received[index]) begin
            while (next < sent.size() && !(received[index].size() > 0 && sent[next].size() > 0
                                           && received[index][0] == sent[next][0]
                                           && is_prefix(received[index], sent[next]))) begin
                next++;
            end
            if (next == sent.size()) begin
                errors++;
            end else begin
                if (received[index].size() < sent[next].size()) begin
                    short_bursts++;
                end
                next++;
            end
        end
        $display("%s: %0d bursts sent, %0d received, %0d short", label, sent.size(), received.size(), short_bursts);
        check(errors == 0, $sformatf("%s: %0d received bursts match no sent burst", label, errors));
        check(loose.size() == 0, $sformatf("%s: %0d bytes without a start", label, loose.size()));
    endtask

    task automatic clear_record();
        sent.delete();
        sent_odd.delete();
        received.delete();
        loose.delete();
    endtask

    task automatic wait_drained();
        int quiet = 0;
        while (quiet < 100) begin
            @(posedge core_clk);
            quiet = rx_valid ? 0 : quiet + 1;
        end
    endtask

    task automatic pulse(ref logic signal);
        @(posedge core_clk);
        #1;
        signal = 1'b1;
        repeat (PULSE) @(posedge core_clk);
        #1;
        signal = 1'b0;
    endtask

    task automatic traffic(input int bursts, input int short_percent);
        for (int index = 0; index < bursts; index++) begin
            if ($urandom_range(99) < short_percent) begin
                send_burst($urandom_range(1, 20), $urandom_range(1));
            end else begin
                send_burst(77, 1'b0);
            end
            if ($urandom_range(3) == 0) begin
                idle_link($urandom_range(30));
            end
        end
    endtask

    int seed;
    int short_bursts;

    initial begin
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        frame_phase = $urandom_range(999) / 100.0;
        core_phase  = $urandom_range(846) / 100.0;
        phases_set  = 1'b1;
        $display("clock phases %.2f ns and %.2f ns", frame_phase, core_phase);
        rst_n       = 1'b0;
        test_mode   = 1'b0;
        link_reset  = 1'b0;
        core_reset  = 1'b0;
        frame_valid = 1'b0;
        frame_start = 1'b0;
        frame_data  = 4'd0;
        rx_pop      = 1'b0;
        pop_percent = 100;
        obey_ready  = 1'b1;
        passed      = 0;
        failed      = 0;
        core_reset_cycles = 0;

        // bytes before the first start are dropped
        #20;
        rst_n = 1'b1;
        repeat (10) @(posedge frame_clk);
        check(frame_ready == 1'b1, "frame_ready after rst_n");
        send_nibble(4'h3, 1'b0);
        send_nibble(4'h4, 1'b0);
        idle_link(10);

        // streaming with a fast reader, then a slow reader that makes frame_ready fall
        traffic(30, 30);
        idle_link(20);
        wait_drained();
        compare_stream("fast reader");
        clear_record();

        pop_percent = 7;
        ready_falls = 0;
        traffic(30, 30);
        idle_link(20);
        pop_percent = 100;
        wait_drained();
        compare_stream("slow reader");
        check(ready_falls > 5, $sformatf("slow reader: frame_ready fell %0d times", ready_falls));
        clear_record();

        // a sender that ignores frame_ready overflows the fifo
        obey_ready  = 1'b0;
        pop_percent = 0;
        fork
            traffic(6, 0);
            begin
                repeat (1200) @(posedge core_clk);
                pop_percent = 50;
            end
        join
        obey_ready = 1'b1;
        traffic(3, 0);
        idle_link(20);
        pop_percent = 100;
        wait_drained();
        compare_dropped("overflow", short_bursts);
        check(short_bursts > 0, "overflow cut a burst");
        check(received.size() > 0 && received[$] == sent[$], "overflow: last burst whole");
        clear_record();

        // link reset in mid-traffic empties the fifo, the next burst arrives whole
        pop_percent = 5;
        fork
            traffic(4, 0);
            begin
                repeat ($urandom_range(200, 600)) @(posedge core_clk);
                pulse(link_reset);
            end
        join
        pop_percent = 100;
        idle_link(10);
        wait_drained();
        compare_dropped("link reset", short_bursts);
        clear_record();
        traffic(3, 0);
        idle_link(20);
        wait_drained();
        compare_stream("after link reset");
        clear_record();

        // core reset in mid-traffic keeps the bytes in the fifo
        pop_percent = 0;
        fork
            traffic(2, 0);
            begin
                repeat ($urandom_range(50, 150)) @(posedge core_clk);
                pulse(core_reset);
                repeat (50) @(posedge core_clk);
                pop_percent = 100;
            end
        join
        idle_link(20);
        wait_drained();
        compare_stream("core reset");
        clear_record();

        // rst_n at its minimum length in mid-traffic
        fork
            traffic(3, 0);
            begin
                repeat ($urandom_range(100, 400)) @(posedge core_clk);
                #($urandom_range(999) / 100.0);
                rst_n = 1'b0;
                #20;
                rst_n = 1'b1;
            end
        join
        idle_link(10);
        wait_drained();
        compare_dropped("rst_n", short_bursts);
        clear_record();
        traffic(2, 0);
        idle_link(20);
        wait_drained();
        compare_stream("after rst_n");
        clear_record();

        // link and core reset together
        fork
            traffic(3, 0);
            begin
                repeat ($urandom_range(100, 400)) @(posedge core_clk);
                fork
                    pulse(link_reset);
                    pulse(core_reset);
                join
            end
        join
        idle_link(10);
        wait_drained();
        compare_dropped("both resets", short_bursts);
        clear_record();
        traffic(2, 0);
        idle_link(20);
        wait_drained();
        compare_stream("after both resets");

        // test mode takes the core clock and ignores the reset pulses
        test_mode  = 1'b1;
        link_reset = 1'b1;
        core_reset = 1'b1;
        #50;
        check(link_rst_n && core_rst_n && link_core_rst_n, "test mode masks the reset pulses");
        check(link_clk === core_clk, "test mode clocks the link from core_clk");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0 || passed == 0) begin
            $error("frame_rx unit test failed");
        end
        $finish;
    end

    initial begin
        #5ms;
        $error("frame_rx unit test timed out");
        $finish;
    end

endmodule
