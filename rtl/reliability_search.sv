module reliability_search (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic              start,
    input  logic [183:0][4:0] sums,
    output logic [7:0][7:0]   positions,
    output logic              done
);

    localparam int BATCHES = 12;

    logic [BATCHES-1:1] batch_pending;
    logic [BATCHES-1:0] batch_select;
    logic [15:0][3:0]   batch_value;
    logic [15:0][3:0]   reliability;
    logic [3:0]         batch_number;
    logic               batch_clk;
    logic [7:0][3:0]    low_value;
    logic [7:0][2:0]    low_lane;
    logic [7:0][3:0]    high_value;
    logic [7:0][2:0]    high_lane;
    logic [7:0][3:0]    low_tag;
    logic [7:0][3:0]    high_tag;
    logic [7:0][3:0]    pair_value_next;
    logic [7:0][3:0]    pair_tag_next;
    logic [7:0][3:0]    pair_value;
    logic [7:0][7:0]    pair_position;
    logic               pair_clk;
    logic [7:0][3:0]    kept_value_next;
    logic [7:0][7:0]    kept_position_next;
    logic [7:0][3:0]    kept_value;
    logic               kept_valid;
    logic               kept_clk;
    logic               rotate;
    logic [2:0]         rotate_pending;
    logic               position_clk;
    logic [3:0]         read_valid;
    logic [3:0]         read_last;
    logic [3:0]         ranked_number;
    logic [3:0]         sorted_number;

    // sixteen positions a cycle in index order, 184 to 191 read as reliability 15
    // so they never displace a real position
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            batch_pending <= '0;
        end else begin
            batch_pending <= batch_select[BATCHES-2:0];
        end
    end

    assign batch_select = {batch_pending, start};

    always_comb begin
        for (int lane = 0; lane < 16; lane++) begin
            logic [4:0] total;

            total = '0;
            for (int batch = 0; batch < BATCHES; batch++) begin
                if (batch_select[batch] && 16 * batch + lane < 184) begin
                    total = total | sums[16 * batch + lane];
                end else if (batch_select[batch]) begin
                    total = total | 5'd15;
                end
            end
            reliability[lane] = total[4] ? 4'(-total) : total[3:0];
        end
    end

    clock_gate u_batch_gate (
        .clk         (clk),
        .enable      (|batch_select),
        .test_enable (scan_en),
        .gated_clk   (batch_clk)
    );

    always_ff @(posedge batch_clk) begin
        batch_value  <= reliability;
        batch_number <= '0;
        for (int batch = 0; batch < BATCHES; batch++) begin
            if (batch_select[batch]) begin
                batch_number <= 4'(batch);
            end
        end
    end

    // stage tokens
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= '0;
            read_last  <= '0;
        end else begin
            read_valid <= {read_valid[2:0], |batch_select};
            read_last  <= {read_last[2:0], batch_select[BATCHES-1]};
        end
    end

    always_ff @(posedge clk) begin
        ranked_number <= batch_number;
        sorted_number <= ranked_number;
    end

    // sort each half of the batch
    leaf_sort u_low_sort (
        .clk          (clk),
        .scan_en      (scan_en),
        .load         (read_valid[0]),
        .ranked       (read_valid[1]),
        .value        (batch_value[7:0]),
        .sorted_value (low_value),
        .sorted_lane  (low_lane)
    );

    leaf_sort u_high_sort (
        .clk          (clk),
        .scan_en      (scan_en),
        .load         (read_valid[0]),
        .ranked       (read_valid[1]),
        .value        (batch_value[15:8]),
        .sorted_value (high_value),
        .sorted_lane  (high_lane)
    );

    // merge the halves, then into the kept list, lower positions winning ties
    always_comb begin
        for (int slot = 0; slot < 8; slot++) begin
            low_tag[slot]  = {1'b0, low_lane[slot]};
            high_tag[slot] = {1'b1, high_lane[slot]};
        end
    end

    list_merge #(
        .TAG_BITS (4)
    ) u_pair_merge (
        .first_valid  (1'b1),
        .first_value  (low_value),
        .first_tag    (low_tag),
        .second_value (high_value),
        .second_tag   (high_tag),
        .merged_value (pair_value_next),
        .merged_tag   (pair_tag_next)
    );

    clock_gate u_pair_gate (
        .clk         (clk),
        .enable      (read_valid[2]),
        .test_enable (scan_en),
        .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
        pair_value <= pair_value_next;
        for (int slot = 0; slot < 8; slot++) begin
            pair_position[slot] <= {sorted_number, pair_tag_next[slot]};
        end
    end

    list_merge #(
        .TAG_BITS (8)
    ) u_kept_merge (
        .first_valid  (kept_valid),
        .first_value  (kept_value),
        .first_tag    (positions),
        .second_value (pair_value),
        .second_tag   (pair_position),
        .merged_value (kept_value_next),
        .merged_tag   (kept_position_next)
    );

    clock_gate u_kept_gate (
        .clk         (clk),
        .enable      (read_valid[3]),
        .test_enable (scan_en),
        .gated_clk   (kept_clk)
    );

    always_ff @(posedge kept_clk) begin
        kept_value <= kept_value_next;
    end

    // once done, the list turns by two positions a cycle for four cycles, so the
    // column lookup reads pairs from positions 0 and 1 and the list ends as it was
    assign rotate = done || rotate_pending != 3'd0;

    clock_gate u_position_gate (
        .clk         (clk),
        .enable      (read_valid[3] || rotate),
        .test_enable (scan_en),
        .gated_clk   (position_clk)
    );

    always_ff @(posedge position_clk) begin
        if (rotate) begin
            positions <= {positions[1:0], positions[7:2]};
        end else begin
            positions <= kept_position_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            kept_valid     <= 1'b0;
            done           <= 1'b0;
            rotate_pending <= 3'd0;
        end else begin
            if (start) begin
                kept_valid <= 1'b0;
            end else if (read_valid[3]) begin
                kept_valid <= 1'b1;
            end
            done           <= read_last[3];
            rotate_pending <= {rotate_pending[1:0], done};
        end
    end

endmodule
