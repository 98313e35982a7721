module crc_check (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic              start,
    input  logic [183:0][4:0] sums,
    input  logic              lookup,
    input  logic [1:0][7:0]   positions,
    output logic [15:0]       syndrome,
    output logic [7:0][15:0]  columns,
    output logic              test_start
);

    localparam logic [15:0] PRESET = 16'hFFFF;
    localparam logic [15:0] POLYNOMIAL = 16'h8408;
    localparam logic [15:0] GOOD_RESIDUE = 16'hF0B8;
    localparam int GROUPS = 8;
    localparam int GROUP_SIZE = 184 / GROUPS;

    function automatic logic [15:0] shift(input logic [15:0] register, input logic bit_in);
        return {1'b0, register[15:1]} ^ ((register[0] ^ bit_in) ? POLYNOMIAL : 16'h0000);
    endfunction

    // syndrome change from flipping one position, zero above position 183
    function automatic logic [255:0][15:0] column_table();
        logic [255:0][15:0] table_value;

        table_value = '0;
        for (int position = 0; position < 184; position++) begin
            table_value[position] = POLYNOMIAL;
            for (int step = position + 1; step < 184; step++) begin
                table_value[position] = shift(table_value[position], 1'b0);
            end
        end
        return table_value;
    endfunction

    // syndrome of an all-zero frame
    function automatic logic [15:0] zero_syndrome();
        logic [15:0] register;

        register = PRESET;
        for (int step = 0; step < 184; step++) begin
            register = shift(register, 1'b0);
        end
        return register ^ GOOD_RESIDUE;
    endfunction

    localparam logic [255:0][15:0] COLUMNS = column_table();
    localparam logic [15:0] ZERO_SYNDROME = zero_syndrome();

    logic [183:0]                hard;
    logic [GROUPS-1:0][15:0]     partial_next;
    logic [GROUPS-1:0][15:0]     partial;
    logic                        partial_valid;
    logic                        partial_clk;
    logic                        syndrome_clk;
    logic [3:0]                  step;
    logic [3:1]                  step_pending;
    logic [7:0]                  address_even;
    logic [7:0]                  address_odd;
    logic [3:0]                  column_clk;

    // hard decisions
    always_comb begin
        for (int position = 0; position < 184; position++) begin
            hard[position] = !sums[position][4] && sums[position] != 5'd0;
        end
    end

    // syndrome in two stages of xor trees
    always_comb begin
        for (int group = 0; group < GROUPS; group++) begin
            partial_next[group] = '0;
            for (int offset = 0; offset < GROUP_SIZE; offset++) begin
                partial_next[group] = partial_next[group]
                    ^ (hard[group * GROUP_SIZE + offset] ? COLUMNS[group * GROUP_SIZE + offset] : 16'h0000);
            end
        end
    end

    clock_gate u_partial_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (partial_clk)
    );

    always_ff @(posedge partial_clk) begin
        partial <= partial_next;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_valid <= 1'b0;
        end else begin
            partial_valid <= start;
        end
    end

    clock_gate u_syndrome_gate (
        .clk         (clk),
        .enable      (partial_valid),
        .test_enable (scan_en),
        .gated_clk   (syndrome_clk)
    );

    always_ff @(posedge syndrome_clk) begin
        logic [15:0] total;

        total = ZERO_SYNDROME;
        for (int group = 0; group < GROUPS; group++) begin
            total = total ^ partial[group];
        end
        syndrome <= total;
    end

    // columns of the eight positions, two a cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_pending <= '0;
        end else begin
            step_pending <= step[2:0];
        end
    end

    assign step = {step_pending, lookup};

    // the search presents the pairs in turn at positions 0 and 1
    assign address_even = positions[0];
    assign address_odd  = positions[1];

    for (genvar pair = 0; pair < 4; pair++) begin : column_banks
        clock_gate u_column_gate (
            .clk         (clk),
            .enable      (step[pair]),
            .test_enable (scan_en),
            .gated_clk   (column_clk[pair])
        );

        logic [1:0][15:0] bank;

        always_ff @(posedge column_clk[pair]) begin
            bank <= {COLUMNS[address_odd], COLUMNS[address_even]};
        end

        assign columns[2 * pair +: 2] = bank;
    end

    // Testing starts while columns 4 to 7 are still loading. High nibble k is
    // tested k cycles after the start and needs column 4 + j only where bit j of
    // k is set, which is never before that column is loaded.
    assign test_start = step[2];

endmodule
