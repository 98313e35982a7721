`timescale 1ns/1ps

module frame_link_driver (
    input  logic       frame_clk,
    input  logic       frame_ready,
    output logic [3:0] frame_data,
    output logic       frame_valid,
    output logic       frame_start
);

    localparam int NIBBLES = 154;
    localparam int MAX_BURSTS = 4096;

    // sender settings
    int unsigned ready_lag = 2;
    bit          ignore_ready = 1'b0;
    bit          junk_when_idle = 1'b0;
    int unsigned pause_percent = 0;
    int unsigned pause_longest = 0;
    int unsigned random_state = 32'h1234_5678;

    // queued items: kind, burst number, nibble number, start flag, data
    localparam bit [1:0] KIND_NIBBLE = 2'd0;
    localparam bit [1:0] KIND_PAUSE  = 2'd1;

    logic [38:0] items [$];
    int unsigned pause_left = 0;

    logic [7:0] ready_history = '0;
    logic       ready_seen;

    // per burst record, indexed by burst number
    realtime first_time [MAX_BURSTS];
    realtime last_time [MAX_BURSTS];
    longint  nibbles_sent = 0;
    int      nibbles_after_fall = 0;
    int      most_after_fall = 0;
    int      bursts_queued = 0;
    int      last_started = -1;
    int      current_burst = -1;
    int      current_nibble = -1;
    int      errors = 0;

    initial begin
        frame_data = 4'h0;
        frame_valid = 1'b0;
        frame_start = 1'b0;
        for (int i = 0; i < MAX_BURSTS; i++) begin
            first_time[i] = 0;
            last_time[i] = 0;
        end
    end

    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    // the sender's own view of frame_ready, ready_lag rising edges late
    always @(posedge frame_clk) begin
        ready_history <= {ready_history[6:0], frame_ready === 1'b1};
    end

    // a lag of 0 follows the pin itself, so a burst can start on the first edge with frame_ready high
    assign ready_seen = ready_lag == 0 ? frame_ready === 1'b1 : ready_history[ready_lag - 1];

    // sender rule bookkeeping: nibbles taken since frame_ready fell at the pin
    always @(posedge frame_clk) begin
        if (frame_ready === 1'b1) begin
            nibbles_after_fall <= 0;
        end else if (frame_valid) begin
            nibbles_after_fall <= nibbles_after_fall + 1;
            if (nibbles_after_fall + 1 > most_after_fall) begin
                most_after_fall <= nibbles_after_fall + 1;
            end
        end
    end

    // queue a burst of 154 nibbles; a pause of pause_cycles follows nibble pause_after,
    // and the burst ends after nibble cut_after when that is below 153
    function automatic void queue_burst(input int burst, input logic [615:0] bits,
                                        input int pause_after, input int pause_cycles,
                                        input int cut_after);
        int last;
        last = (cut_after >= 0 && cut_after < NIBBLES - 1) ? cut_after : NIBBLES - 1;
        for (int n = 0; n <= last; n++) begin
            items.push_back({KIND_NIBBLE, 16'(burst), 16'(n), 1'(n == 0), bits[4 * n +: 4]});
            if (n == pause_after && pause_cycles > 0) begin
                items.push_back({KIND_PAUSE, 21'd0, 16'(pause_cycles)});
            end
        end
        bursts_queued++;
    endfunction

    function automatic void queue_pause(input int cycles);
        if (cycles > 0) begin
            items.push_back({KIND_PAUSE, 21'd0, 16'(cycles)});
        end
    endfunction

    function automatic void flush();
        items.delete();
        pause_left = 0;
    endfunction

    function automatic bit idle();
        return items.size() == 0 && pause_left == 0;
    endfunction

    function automatic void drive_idle();
        frame_valid = 1'b0;
        if (junk_when_idle) begin
            frame_data = 4'(next_random());
            frame_start = next_random() % 4 == 0;
        end else begin
            frame_data = 4'h0;
            frame_start = 1'b0;
        end
    endfunction

    // data change on the falling edge, half a period from the capture edge
    always @(negedge frame_clk) begin
        logic [38:0] item;
        int burst;
        int nibble;
        if (pause_left > 0) begin
            pause_left--;
            drive_idle();
        end else if (items.size() == 0 || !(ready_seen || ignore_ready)) begin
            drive_idle();
        end else if (items[0][38:37] == KIND_PAUSE) begin
            item = items.pop_front();
            pause_left = int'(item[15:0]) - 1;
            drive_idle();
        end else if (pause_percent > 0 && items[0][20:5] != 0 && next_random() % 100 < pause_percent) begin
            pause_left = next_random() % (pause_longest + 1);
            drive_idle();
        end else begin
            item = items.pop_front();
            burst = int'(item[36:21]);
            nibble = int'(item[20:5]);
            frame_valid = 1'b1;
            frame_start = item[4];
            frame_data = item[3:0];
            nibbles_sent++;
            current_burst = burst;
            current_nibble = nibble;
            if (nibble == 0) begin
                first_time[burst % MAX_BURSTS] = $realtime + 5.0;
                last_started = burst;
            end
            last_time[burst % MAX_BURSTS] = $realtime + 5.0;
        end
    end

endmodule
