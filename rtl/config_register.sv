module config_register #(
    parameter int               WIDTH       = 8,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             write,
    input  logic [WIDTH-1:0] data,
    output logic [WIDTH-1:0] value
);

    logic register_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gated_clk   (register_clk)
    );

    always_ff @(posedge register_clk or negedge rst_n) begin
        if (!rst_n) begin
            value <= RESET_VALUE;
        end else begin
            value <= data;
        end
    end

endmodule
