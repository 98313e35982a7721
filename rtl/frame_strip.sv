module frame_strip #(
    parameter int WIDTH = 64
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             enable,
    input  logic             write,
    input  logic [8:0]       address,
    input  logic [WIDTH-1:0] data,
    input  logic             capture,
    output logic [WIDTH-1:0] read_data
);

    logic             sram_enable;
    logic             sram_write;
    logic [8:0]       sram_address;
    logic [WIDTH-1:0] sram_data;
    logic [63:0]      sram_read_data;
    logic             capture_clk;

    // falling-edge launch beside the macro pins
    always_ff @(negedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_enable <= 1'b0;
            sram_write  <= 1'b0;
        end else begin
            sram_enable <= enable;
            sram_write  <= write;
        end
    end

    always_ff @(negedge clk) begin
        sram_address <= address;
        sram_data    <= data;
    end

    sram_frame u_sram (
        .clk    (clk),
        .enable (sram_enable),
        .write  (sram_write),
        .addr   (sram_address),
        .din    (64'(sram_data)),
        .dout   (sram_read_data)
    );

    // capture straight off the macro outputs
    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        read_data <= sram_read_data[WIDTH-1:0];
    end

endmodule
