module entry_table (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [8:0] wp,
    input  logic       alloc,
    input  logic       tag_write,
    input  logic       newest_decoded,
    input  logic       rows_decoded,
    input  logic [2:0] job_count,
    input  logic [8:0] job_row0,
    input  logic [8:0] job_row1,
    input  logic [8:0] job_row2,
    input  logic [8:0] job_row3,
    input  logic [7:0] read_address,
    output logic [1:0] even_state,
    output logic [1:0] odd_state
);

    logic [511:0] pending;
    logic [511:0] decoded;
    logic [511:0] write_select;
    logic [511:0] newest_select;
    logic [511:0] row_select;
    logic [511:0] pointer_write;
    logic [511:0] decode_set;

    // write decoders
    assign write_select = 512'd1 << wp;
    assign newest_select = {write_select[0], write_select[511:1]};

    always_comb begin
        row_select = 512'd1 << job_row0;
        if (job_count > 3'd1) begin
            row_select = row_select | (512'd1 << job_row1);
        end
        if (job_count > 3'd2) begin
            row_select = row_select | (512'd1 << job_row2);
        end
        if (job_count > 3'd3) begin
            row_select = row_select | (512'd1 << job_row3);
        end
    end

    assign pointer_write = write_select & {512{alloc | tag_write}};
    assign decode_set = (newest_select & {512{newest_decoded}}) | (row_select & {512{rows_decoded}});

    // a write at wp wins over a late verdict for a row that was freed since its job
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 512'd0;
            decoded <= 512'd0;
        end else begin
            pending <= (pointer_write & {512{tag_write}}) | (~pointer_write & pending & ~decode_set);
            decoded <= ~pointer_write & (decoded | decode_set);
        end
    end

    // scan read of one even and one odd entry
    assign even_state = {decoded[{read_address, 1'b0}], pending[{read_address, 1'b0}]};
    assign odd_state = {decoded[{read_address, 1'b1}], pending[{read_address, 1'b1}]};

endmodule
