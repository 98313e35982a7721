module leaf_sort (
    input  logic            clk,
    input  logic            scan_en,
    input  logic            load,
    input  logic            ranked,
    input  logic [7:0][3:0] value,
    output logic [7:0][3:0] sorted_value,
    output logic [7:0][2:0] sorted_lane
);

    logic [7:0][2:0] rank_next;
    logic [7:0][2:0] rank;
    logic [7:0][3:0] held_value;
    logic            rank_clk;
    logic            sorted_clk;

    // rank counts earlier lanes not above and later lanes below, so ties keep lane order
    always_comb begin
        for (int lane = 0; lane < 8; lane++) begin
            rank_next[lane] = 3'd0;
            for (int other = 0; other < 8; other++) begin
                if (other < lane && value[other] <= value[lane]) begin
                    rank_next[lane] = rank_next[lane] + 3'd1;
                end
                if (other > lane && value[other] < value[lane]) begin
                    rank_next[lane] = rank_next[lane] + 3'd1;
                end
            end
        end
    end

    clock_gate u_rank_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (rank_clk)
    );

    always_ff @(posedge rank_clk) begin
        rank       <= rank_next;
        held_value <= value;
    end

    // place each lane at its rank
    clock_gate u_sorted_gate (
        .clk         (clk),
        .enable      (ranked),
        .test_enable (scan_en),
        .gated_clk   (sorted_clk)
    );

    always_ff @(posedge sorted_clk) begin
        for (int slot = 0; slot < 8; slot++) begin
            sorted_value[slot] <= 4'd0;
            sorted_lane[slot]  <= 3'd0;
            for (int lane = 0; lane < 8; lane++) begin
                if (rank[lane] == 3'(slot)) begin
                    sorted_value[slot] <= held_value[lane];
                    sorted_lane[slot]  <= 3'(lane);
                end
            end
        end
    end

endmodule
