module ingress (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        rx_valid,
    input  logic [7:0]  rx_data,
    input  logic        rx_start,
    output logic        rx_pop,
    output logic        wr_valid,
    output logic [3:0]  wr_strip,
    output logic [8:0]  wr_row,
    output logic [63:0] wr_data,
    input  logic        wr_ready,
    output logic        alloc,
    input  logic [8:0]  wp,
    output logic        tag_request,
    output logic [63:0] tag,
    input  logic        tag_done,
    output logic        count_cut
);

    assign rx_pop = 1'b0;
    assign wr_valid = 1'b0;
    assign wr_strip = 4'd0;
    assign wr_row = 9'd0;
    assign wr_data = 64'd0;
    assign alloc = 1'b0;
    assign tag_request = 1'b0;
    assign tag = 64'd0;
    assign count_cut = 1'b0;

endmodule
