module pattern_test (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             start,
    input  logic [7:0][15:0] columns,
    input  logic [15:0]      syndrome,
    input  logic [3:0]       max_weight,
    output logic             found,
    output logic [3:0]       weight,
    output logic [7:0]       pattern,
    output logic             done
);

    // low nibbles in order of weight, then value
    localparam logic [15:0][3:0] ORDER = {
        4'd15, 4'd14, 4'd13, 4'd11, 4'd7, 4'd12, 4'd10, 4'd9,
        4'd6, 4'd5, 4'd3, 4'd8, 4'd4, 4'd2, 4'd1, 4'd0
    };

    function automatic logic [3:0] ones(input logic [3:0] value);
        return 4'(value[0]) + 4'(value[1]) + 4'(value[2]) + 4'(value[3]);
    endfunction

    logic        testing;
    logic        testing_now;
    logic [3:0]  high;
    logic [3:0]  high_now;
    logic [15:0] target;
    logic [15:0] clears_next;
    logic [15:0] clears;
    logic [3:0]  clears_high;
    logic        clears_valid;
    logic        clears_last;
    logic [15:0] first_hit;
    logic [3:0]  low_now;
    logic [3:0]  low_weight;
    logic        choice_valid;
    logic        choice_last;
    logic [3:0]  choice_weight;
    logic [7:0]  choice_pattern;

    // sixteen patterns a cycle, high nibble counting up
    assign testing_now = start || testing;
    assign high_now    = start ? 4'd0 : high;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            testing <= 1'b0;
            high    <= 4'd0;
        end else if (testing_now) begin
            testing <= high_now != 4'd15;
            high    <= high_now + 4'd1;
        end
    end

    always_comb begin
        target = syndrome;
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
            if (high_now[bit_index]) begin
                target = target ^ columns[4 + bit_index];
            end
        end
        for (int low = 0; low < 16; low++) begin
            logic [15:0] change;

            change = '0;
            for (int bit_index = 0; bit_index < 4; bit_index++) begin
                if (low[bit_index]) begin
                    change = change ^ columns[bit_index];
                end
            end
            clears_next[low] = change == target;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clears_valid <= 1'b0;
            clears_last  <= 1'b0;
        end else begin
            clears_valid <= testing_now;
            clears_last  <= testing_now && high_now == 4'd15;
        end
    end

    always_ff @(posedge clk) begin
        clears      <= clears_next;
        clears_high <= high_now;
    end

    // lightest clearing pattern of the cycle
    always_comb begin
        logic [15:0] earlier;

        earlier    = '0;
        low_now    = '0;
        low_weight = '0;
        for (int rank = 0; rank < 16; rank++) begin
            first_hit[rank] = clears[ORDER[rank]] && earlier == 16'd0;
            earlier[rank]   = clears[ORDER[rank]];
            if (first_hit[rank]) begin
                low_now    = low_now | ORDER[rank];
                low_weight = low_weight | ones(ORDER[rank]);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            choice_valid <= 1'b0;
            choice_last  <= 1'b0;
        end else begin
            choice_valid <= clears_valid && clears != 16'd0;
            choice_last  <= clears_last;
        end
    end

    always_ff @(posedge clk) begin
        choice_weight  <= ones(clears_high) + low_weight;
        choice_pattern <= {clears_high, low_now};
    end

    // lightest so far, kept against later patterns of equal weight
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            found <= 1'b0;
            done  <= 1'b0;
        end else begin
            if (start) begin
                found <= 1'b0;
            end else if (choice_valid && choice_weight <= max_weight && (!found || choice_weight < weight)) begin
                found <= 1'b1;
            end
            done <= choice_last;
        end
    end

    always_ff @(posedge clk) begin
        if (choice_valid && choice_weight <= max_weight && (!found || choice_weight < weight)) begin
            weight  <= choice_weight;
            pattern <= choice_pattern;
        end
    end

endmodule
