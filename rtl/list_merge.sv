module list_merge #(
    parameter int TAG_BITS = 4
) (
    input  logic                     first_valid,
    input  logic [7:0][3:0]          first_value,
    input  logic [7:0][TAG_BITS-1:0] first_tag,
    input  logic [7:0][3:0]          second_value,
    input  logic [7:0][TAG_BITS-1:0] second_tag,
    output logic [7:0][3:0]          merged_value,
    output logic [7:0][TAG_BITS-1:0] merged_tag
);

    // first_passed[k][n] is set when at least n entries of the second list sort
    // before entry k of the first, second_passed[j][n] when at least n entries of
    // the first list sort no later than entry j of the second. Ties go to the first
    // list, and an empty first list sorts after everything.
    logic [7:0][8:0] first_passed;
    logic [7:0][8:0] second_passed;

    always_comb begin
        first_passed  = '1;
        second_passed = '1;
        for (int k = 0; k < 8; k++) begin
            for (int j = 0; j + k < 8; j++) begin
                first_passed[k][j+1]  = !first_valid || second_value[j] < first_value[k];
                second_passed[j][k+1] = first_valid && second_value[j] >= first_value[k];
            end
        end
    end

    // both lists are sorted, so each count is the edge of a thermometer code
    always_comb begin
        merged_value = '0;
        merged_tag   = '0;
        for (int slot = 0; slot < 8; slot++) begin
            for (int k = 0; k <= slot; k++) begin
                if (first_passed[k][slot-k] && !first_passed[k][slot-k+1]) begin
                    merged_value[slot] = merged_value[slot] | first_value[k];
                    merged_tag[slot]   = merged_tag[slot] | first_tag[k];
                end
            end
            for (int j = 0; j <= slot; j++) begin
                if (second_passed[j][slot-j] && !second_passed[j][slot-j+1]) begin
                    merged_value[slot] = merged_value[slot] | second_value[j];
                    merged_tag[slot]   = merged_tag[slot] | second_tag[j];
                end
            end
        end
    end

endmodule
