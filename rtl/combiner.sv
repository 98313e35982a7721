module combiner #(
    parameter int LANES = 184
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,
    input  logic [551:0]         row_data,
    input  logic                 row_valid,
    input  logic                 row_first,
    input  logic                 row_last,
    output logic [183:0][4:0]    sums,
    output logic                 sums_done
);

    localparam int PASSES = 184 / LANES;
    localparam int GROUPS = 8;
    localparam int GROUP_SIZE = 184 / GROUPS;

    logic [551:0]         carried;
    logic                 carried_valid;
    logic                 carried_first;
    logic                 carried_last;
    logic [8:0]           carried_clk;
    logic [3*LANES-1:0]   lane_data;
    logic                 lane_valid;
    logic                 lane_first;
    logic                 lane_last;
    logic [GROUPS-1:0]    sum_clk;
    logic [LANES-1:0][4:0] lane_sum;

    function automatic logic [4:0] accumulate(
        input logic [4:0] total,
        input logic [2:0] code,
        input logic       first
    );
        logic signed [4:0] addend;
        logic signed [4:0] previous;
        logic signed [5:0] sum;

        // soft value (h ? +1 : -1) * (2m + 1)
        addend   = {~code[2], ~code[2], ~(code[2] ^ code[1]), ~(code[2] ^ code[0]), 1'b1};
        previous = total;
        sum      = previous + addend;
        if (first) begin
            return addend;
        end else if (sum > 6'sd15) begin
            return 5'd15;
        end else if (sum < -6'sd15) begin
            return 5'b10001;
        end
        return sum[4:0];
    endfunction

    // first delivery stage, one bank per strip
    for (genvar strip = 0; strip < 9; strip++) begin : carry_banks
        localparam int WIDTH = strip < 8 ? 64 : 40;

        clock_gate u_carry_gate (
            .clk         (clk),
            .enable      (row_valid),
            .test_enable (scan_en),
            .gated_clk   (carried_clk[strip])
        );

        logic [WIDTH-1:0] bank;

        always_ff @(posedge carried_clk[strip]) begin
            bank <= row_data[64*strip +: WIDTH];
        end

        assign carried[64*strip +: WIDTH] = bank;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            carried_valid <= 1'b0;
            carried_first <= 1'b0;
            carried_last  <= 1'b0;
        end else begin
            carried_valid <= row_valid;
            carried_first <= row_first;
            carried_last  <= row_last;
        end
    end

    // second delivery stage, into the lanes
    if (PASSES == 1) begin : full_width
        logic [8:0] lane_clk;

        for (genvar strip = 0; strip < 9; strip++) begin : lane_banks
            localparam int WIDTH = strip < 8 ? 64 : 40;

            clock_gate u_lane_gate (
                .clk         (clk),
                .enable      (carried_valid),
                .test_enable (scan_en),
                .gated_clk   (lane_clk[strip])
            );

            logic [WIDTH-1:0] bank;

            always_ff @(posedge lane_clk[strip]) begin
                bank <= carried[64*strip +: WIDTH];
            end

            assign lane_data[64*strip +: WIDTH] = bank;
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                lane_valid <= 1'b0;
                lane_first <= 1'b0;
                lane_last  <= 1'b0;
            end else begin
                lane_valid <= carried_valid;
                lane_first <= carried_first;
                lane_last  <= carried_last;
            end
        end
    end else begin : half_width
        logic upper_valid;
        logic upper_first;
        logic upper_last;
        logic lane_clk;

        // lower half of a row first, its upper half one cycle later
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                upper_valid <= 1'b0;
                upper_first <= 1'b0;
                upper_last  <= 1'b0;
                lane_valid  <= 1'b0;
                lane_first  <= 1'b0;
                lane_last   <= 1'b0;
            end else begin
                upper_valid <= carried_valid;
                upper_first <= carried_first;
                upper_last  <= carried_last;
                lane_valid  <= carried_valid || upper_valid;
                lane_first  <= upper_valid ? upper_first : carried_first;
                lane_last   <= upper_last;
            end
        end

        clock_gate u_lane_gate (
            .clk         (clk),
            .enable      (carried_valid || upper_valid),
            .test_enable (scan_en),
            .gated_clk   (lane_clk)
        );

        always_ff @(posedge lane_clk) begin
            lane_data <= upper_valid ? carried[551:276] : carried[275:0];
        end
    end

    // saturating adders
    for (genvar lane = 0; lane < LANES; lane++) begin : adders
        assign lane_sum[lane] = accumulate(sums[lane], lane_data[3*lane +: 3], lane_first);
    end

    // accumulators, one bank per group of positions
    // At half width the two halves trade places at every pass, so a lane always
    // adds to its own register and no operand choice is needed.
    for (genvar group = 0; group < GROUPS; group++) begin : sum_banks
        localparam bit LOWER = group < GROUPS / PASSES;

        logic [GROUP_SIZE-1:0][4:0] bank;

        clock_gate u_sum_gate (
            .clk         (clk),
            .enable      (lane_valid),
            .test_enable (scan_en),
            .gated_clk   (sum_clk[group])
        );

        if (PASSES == 1 || !LOWER) begin : adding
            always_ff @(posedge sum_clk[group]) begin
                bank <= lane_sum[group * GROUP_SIZE - (PASSES - 1) * LANES +: GROUP_SIZE];
            end
        end else begin : trading
            always_ff @(posedge sum_clk[group]) begin
                bank <= sums[(group + GROUPS / PASSES) * GROUP_SIZE +: GROUP_SIZE];
            end
        end

        assign sums[group * GROUP_SIZE +: GROUP_SIZE] = bank;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sums_done <= 1'b0;
        end else begin
            sums_done <= lane_last;
        end
    end

endmodule
