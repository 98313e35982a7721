`timescale 1ns / 1ps

module msg_link_tb;

    localparam real FRAME_HALF = 5.0;
    localparam real CORE_HALF  = 4.235;
    localparam int  NIBBLES    = 58;
    localparam int  PULSE      = 16;
    localparam int  MAX_AFTER_READY = 4;

    logic         frame_clk;
    logic         core_clk;
    logic         rst_n;
    logic         link_reset;
    logic         link_clk;
    logic         spi_clk;
    logic         sys_rst_n;
    logic         core_rst_n;
    logic         link_core_rst_n;
    logic         link_rst_n;

    logic         msg_push;
    logic [231:0] msg_word;
    logic         queue_free;
    logic [2:0]   queue_used;
    logic         msg_available;
    logic [231:0] msg_head;
    logic         msg_done;
    logic         msg_ready;
    logic [3:0]   msg_data;
    logic         msg_valid;
    logic         msg_start;

    clock_reset u_clock_reset (
        .core_clk        (core_clk),
        .frame_clk       (frame_clk),
        .spi_sclk        (1'b0),
        .rst_n           (rst_n),
        .test_mode       (1'b0),
        .link_reset      (link_reset),
        .core_reset      (1'b0),
        .link_clk        (link_clk),
        .spi_clk         (spi_clk),
        .sys_rst_n       (sys_rst_n),
        .core_rst_n      (core_rst_n),
        .link_core_rst_n (link_core_rst_n),
        .link_rst_n      (link_rst_n)
    );

    out_queue u_out_queue (
        .core_clk        (core_clk),
        .link_core_rst_n (link_core_rst_n),
        .msg_push        (msg_push),
        .msg_word        (msg_word),
        .queue_free      (queue_free),
        .queue_used      (queue_used),
        .link_clk        (link_clk),
        .link_rst_n      (link_rst_n),
        .msg_available   (msg_available),
        .msg_head        (msg_head),
        .msg_done        (msg_done),
        .scan_en         (1'b0)
    );

    msg_tx u_msg_tx (
        .link_clk      (link_clk),
        .link_rst_n    (link_rst_n),
        .msg_available (msg_available),
        .msg_head      (msg_head),
        .msg_done      (msg_done),
        .msg_ready     (msg_ready),
        .msg_data      (msg_data),
        .msg_valid     (msg_valid),
        .msg_start     (msg_start)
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

    // pusher
    logic [231:0] pushed [$];

    function automatic logic [231:0] random_message();
        logic [231:0] word;
        for (int index = 0; index < 8; index++) begin
            word[32*index +: 32] = $urandom;
        end
        return word;
    endfunction

    task automatic push_message(input bit wait_free);
        @(posedge core_clk);
        while (wait_free && !queue_free) begin
            @(posedge core_clk);
        end
        #1;
        msg_push = 1'b1;
        msg_word = random_message();
        if (queue_free) begin
            pushed.push_back(msg_word);
        end
        @(posedge core_clk);
        #1;
        msg_push = 1'b0;
        msg_word = 'x;
    endtask

    // message link receiver, sampling on the rising forwarded clock
    logic [231:0] received [$];
    logic [231:0] assembly;
    int           nibble_count;
    bit           assembling;
    int           edges_since_stop;
    int           worst_after_stop;
    int           pause_count;

    always @(posedge link_clk) begin
        if (!msg_ready) begin
            edges_since_stop++;
        end
        if (msg_valid) begin
            if (!msg_ready) begin
                if (edges_since_stop > worst_after_stop) begin
                    worst_after_stop = edges_since_stop;
                end
            end
            if (msg_start) begin
                if (assembling) begin
                    failed++;
                    $display("FAIL %0t: start inside a message after %0d nibbles", $time, nibble_count);
                end
                assembling   = 1'b1;
                nibble_count = 0;
            end
            if (assembling) begin
                assembly[4*nibble_count +: 4] = msg_data;
                nibble_count++;
                if (nibble_count == NIBBLES) begin
                    received.push_back(assembly);
                    assembling = 1'b0;
                end
            end else begin
                failed++;
                $display("FAIL %0t: nibble outside a message", $time);
            end
        end else if (assembling && msg_ready) begin
            pause_count++;
        end
    end

    // nibbles sent after msg_ready falls, counted by the edges that took them
    int valid_after_stop;

    always @(negedge msg_ready) begin
        edges_since_stop = 0;
    end

    always @(negedge link_clk) begin
        if (!link_rst_n && msg_valid) begin
            failed++;
            $display("FAIL %0t: msg_valid in link reset", $time);
        end
    end

    task automatic ready_toggling(input int cycles, input int low_percent);
        repeat (cycles) begin
            @(posedge frame_clk);
            #($urandom_range(900) / 100.0);
            msg_ready = $urandom_range(99) >= low_percent;
        end
        msg_ready = 1'b1;
    endtask

    task automatic wait_sent();
        int quiet = 0;
        while (quiet < 200) begin
            @(posedge core_clk);
            quiet = (queue_used != 0 || msg_valid) ? 0 : quiet + 1;
        end
    endtask

    task automatic compare_messages(input string label);
        int errors = 0;
        $display("%s: %0d messages pushed, %0d received", label, pushed.size(), received.size());
        check(received.size() == pushed.size(), $sformatf("%s: count", label));
        for (int index = 0; index < received.size() && index < pushed.size(); index++) begin
            if (received[index] !== pushed[index]) begin
                errors++;
            end
        end
        check(errors == 0, $sformatf("%s: %0d messages differ", label, errors));
        pushed.delete();
        received.delete();
    endtask

    int seed;

    initial begin
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        frame_phase = $urandom_range(999) / 100.0;
        core_phase  = $urandom_range(846) / 100.0;
        phases_set  = 1'b1;
        $display("clock phases %.2f ns and %.2f ns", frame_phase, core_phase);
        passed           = 0;
        failed           = 0;
        rst_n            = 1'b0;
        link_reset       = 1'b0;
        msg_push         = 1'b0;
        msg_word         = 'x;
        msg_ready        = 1'b1;
        assembling       = 1'b0;
        worst_after_stop = 0;
        pause_count      = 0;
        edges_since_stop = 0;
        #20;
        rst_n = 1'b1;
        repeat (5) @(posedge core_clk);

        // back to back with msg_ready high
        repeat (12) begin
            push_message(1'b1);
        end
        wait_sent();
        compare_messages("streaming");

        // msg_ready toggling, pauses inside messages
        fork
            repeat (20) begin
                push_message(1'b1);
                repeat ($urandom_range(40)) @(posedge core_clk);
            end
            ready_toggling(3000, 40);
        join
        wait_sent();
        compare_messages("pauses");
        check(pause_count > 50, $sformatf("pauses inside messages: %0d", pause_count));
        check(worst_after_stop <= MAX_AFTER_READY,
              $sformatf("nibbles after msg_ready fell: up to %0d edges", worst_after_stop));
        $display("nibbles accepted after msg_ready fell: up to %0d", worst_after_stop);

        // full queue, a push into it is dropped
        msg_ready = 1'b0;
        repeat (4) begin
            push_message(1'b0);
        end
        repeat (4) @(posedge core_clk);
        check(queue_used == 3'd4 && !queue_free, $sformatf("full queue: used %0d free %0d", queue_used, queue_free));
        push_message(1'b0);
        repeat (4) @(posedge core_clk);
        check(queue_used == 3'd4, "push into a full queue dropped");
        check(pushed.size() == 4, "full queue: four messages kept");
        repeat (20) @(posedge frame_clk);
        check(received.size() == 0, "nothing sent while msg_ready is low");
        msg_ready = 1'b1;
        wait_sent();
        compare_messages("full queue");

        // link reset in mid-message loses the queue, later messages arrive whole
        msg_ready = 1'b1;
        repeat (3) begin
            push_message(1'b1);
        end
        repeat ($urandom_range(20, 80)) @(posedge link_clk);
        @(posedge core_clk);
        #1;
        link_reset = 1'b1;
        repeat (PULSE) @(posedge core_clk);
        #1;
        link_reset = 1'b0;
        repeat (10) @(posedge core_clk);
        check(queue_used == 3'd0, "link reset empties the queue");
        assembling = 1'b0;
        pushed.delete();
        received.delete();
        repeat (3) begin
            push_message(1'b1);
        end
        wait_sent();
        compare_messages("after link reset");

        // rst_n at its minimum length in mid-message
        repeat (2) begin
            push_message(1'b1);
        end
        repeat ($urandom_range(20, 80)) @(posedge link_clk);
        #($urandom_range(999) / 100.0);
        rst_n = 1'b0;
        #20;
        rst_n = 1'b1;
        repeat (10) @(posedge core_clk);
        assembling = 1'b0;
        pushed.delete();
        received.delete();
        push_message(1'b1);
        wait_sent();
        compare_messages("after rst_n");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0 || passed == 0) begin
            $error("message link unit test failed");
        end
        $finish;
    end

    initial begin
        #5ms;
        $error("message link unit test timed out");
        $finish;
    end

endmodule
