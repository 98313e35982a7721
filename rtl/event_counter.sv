module event_counter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        increment,
    input  logic        clear,
    output logic [31:0] count
);

    logic counter_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (increment | clear),
        .test_enable (scan_en),
        .gated_clk   (counter_clk)
    );

    // a clear in the cycle of an increment leaves one
    always_ff @(posedge counter_clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 32'd0;
        end else if (clear) begin
            count <= {31'd0, increment};
        end else begin
            count <= count + 32'd1;
        end
    end

endmodule
