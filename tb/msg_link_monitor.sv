`timescale 1ns/1ps

module msg_link_monitor (
    input  logic       msg_clk,
    input  logic [3:0] msg_data,
    input  logic       msg_valid,
    input  logic       msg_start,
    input  logic       checking,
    output logic       msg_ready
);

    localparam int NIBBLES = 58;
    localparam int LATE_NIBBLES = 4;

    // msg_ready pattern: 0 always high, 1 random, 2 held low, 3 short pulses
    int unsigned ready_mode = 0;
    int unsigned random_state = 32'h8765_4321;

    logic [231:0] messages [$];
    realtime      start_times [$];
    realtime      end_times [$];

    logic [231:0] current = '0;
    realtime      current_start = 0;
    int           nibble_count = 0;
    int           late_nibbles = 0;
    int           most_late = 0;
    int           paused_inside = 0;
    int           cut_messages = 0;
    longint       nibbles_seen = 0;
    int           errors = 0;

    initial begin
        msg_ready = 1'b1;
    end

    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    // a reset of the link logic may cut the message in flight
    function automatic void link_was_reset();
        if (nibble_count != 0) begin
            cut_messages++;
        end
        nibble_count = 0;
    endfunction

    function automatic void clear();
        messages.delete();
        start_times.delete();
        end_times.delete();
    endfunction

    // msg_ready moves between falling edges and a little after, never on a sampling edge
    initial begin
        forever begin
            case (ready_mode)
                0: begin
                    msg_ready = 1'b1;
                    @(negedge msg_clk);
                end
                2: begin
                    msg_ready = 1'b0;
                    @(negedge msg_clk);
                end
                default: begin
                    repeat (ready_mode == 1 ? 1 + next_random() % 40 : (msg_ready ? 1 : 1 + next_random() % 3)) begin
                        @(negedge msg_clk);
                    end
                    #(real'(next_random() % 40) * 0.1);
                    if (ready_mode == 1 || ready_mode == 3) begin
                        msg_ready = ~msg_ready;
                    end
                end
            endcase
        end
    end

    always @(posedge msg_ready) begin
        late_nibbles = 0;
    end

    // a random start state may drive any framing before the first reset has acted, so the
    // monitor judges and records nothing until the bench sets checking
    always @(posedge msg_clk) begin
        if (!checking) begin
            nibble_count = 0;
            late_nibbles = 0;
        end else begin
            if (msg_valid !== 1'b0 && msg_valid !== 1'b1) begin
                errors++;
                $display("ERROR %0t msg_valid unknown", $realtime);
            end
            if (msg_valid === 1'b1) begin
                nibbles_seen++;

                // the receiver takes up to four nibbles after lowering msg_ready
                if (msg_ready === 1'b0) begin
                    late_nibbles++;
                    if (late_nibbles > most_late) begin
                        most_late = late_nibbles;
                    end
                    if (late_nibbles == LATE_NIBBLES + 1) begin
                        errors++;
                        $display("ERROR %0t message link sent %0d nibbles after msg_ready fell",
                                 $realtime, late_nibbles);
                    end
                end

                if ($isunknown({msg_start, msg_data})) begin
                    errors++;
                    $display("ERROR %0t msg_start or msg_data unknown with msg_valid", $realtime);
                end

                if (msg_start === 1'b1) begin
                    if (nibble_count != 0) begin
                        errors++;
                        cut_messages++;
                        $display("ERROR %0t message start after %0d nibbles of the previous message",
                                 $realtime, nibble_count);
                    end
                    current = '0;
                    current[3:0] = msg_data;
                    current_start = $realtime;
                    nibble_count = 1;
                end else if (nibble_count == 0) begin
                    errors++;
                    $display("ERROR %0t message nibble without a message start", $realtime);
                end else begin
                    current[4 * nibble_count +: 4] = msg_data;
                    nibble_count++;
                end

                if (nibble_count == NIBBLES) begin
                    messages.push_back(current);
                    start_times.push_back(current_start);
                    end_times.push_back($realtime);
                    nibble_count = 0;
                end
            end else if (msg_valid === 1'b0 && nibble_count != 0) begin
                paused_inside++;
            end
        end
    end

endmodule
