module result_stage (
    input  logic [183:0][4:0] sums,
    input  logic [7:0][7:0]   positions,
    input  logic              found,
    input  logic [3:0]        weight,
    input  logic [7:0]        pattern,
    output logic              decoded,
    output logic [3:0]        flip_weight,
    output logic [167:0]      data
);

    logic [7:0][10:0] high_hit;
    logic [7:0][15:0] low_hit;

    assign decoded     = found;
    assign flip_weight = found ? weight : 4'd0;

    // decoded positions of the accepted flips
    always_comb begin
        for (int rank = 0; rank < 8; rank++) begin
            for (int high = 0; high < 11; high++) begin
                high_hit[rank][high] = found && pattern[rank] && positions[rank][7:4] == 4'(high);
            end
            for (int low = 0; low < 16; low++) begin
                low_hit[rank][low] = positions[rank][3:0] == 4'(low);
            end
        end
    end

    always_comb begin
        for (int position = 0; position < 168; position++) begin
            logic flip;

            flip = 1'b0;
            for (int rank = 0; rank < 8; rank++) begin
                flip = flip | (high_hit[rank][position / 16] && low_hit[rank][position % 16]);
            end
            data[position] = (!sums[position][4] && sums[position] != 5'd0) ^ flip;
        end
    end

endmodule
