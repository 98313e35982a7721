module frame_store (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         read_window,
    input  logic         read_enable,
    input  logic         read_first,
    input  logic         read_last,
    input  logic [8:0]   read_row,
    input  logic         head_valid,
    input  logic [3:0]   head_strip,
    input  logic [8:0]   head_row,
    input  logic [63:0]  head_data,
    output logic         pop,
    output logic [551:0] row_data,
    output logic         row_valid,
    output logic         row_first,
    output logic         row_last
);

    logic [8:0]  port_enable;
    logic        port_write;
    logic        port_read;
    logic        port_first;
    logic        port_last;
    logic [8:0]  port_address;
    logic [63:0] port_data;
    logic        port_data_clk;
    logic        access_read;
    logic        access_first;
    logic        access_last;

    // job reads take the port before queued writes
    assign pop = !read_window && head_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_enable <= 9'd0;
            port_write  <= 1'b0;
            port_read   <= 1'b0;
            port_first  <= 1'b0;
            port_last   <= 1'b0;
        end else begin
            for (int strip = 0; strip < 9; strip++) begin
                port_enable[strip] <= read_window ? read_enable : head_valid && head_strip == 4'(strip);
            end
            port_write <= pop;
            port_read  <= read_window && read_enable;
            port_first <= read_first;
            port_last  <= read_last;
        end
    end

    always_ff @(posedge clk) begin
        port_address <= read_window ? read_row : head_row;
    end

    clock_gate u_port_data_gate (
        .clk         (clk),
        .enable      (pop),
        .test_enable (scan_en),
        .gated_clk   (port_data_clk)
    );

    always_ff @(posedge port_data_clk) begin
        port_data <= head_data;
    end

    // access and capture tokens
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_read  <= 1'b0;
            access_first <= 1'b0;
            access_last  <= 1'b0;
            row_valid    <= 1'b0;
            row_first    <= 1'b0;
            row_last     <= 1'b0;
        end else begin
            access_read  <= port_read;
            access_first <= port_first;
            access_last  <= port_last;
            row_valid    <= access_read;
            row_first    <= access_first;
            row_last     <= access_last;
        end
    end

    // strip 8 holds soft bytes 64 to 68, its upper 24 bits are spare
    for (genvar strip = 0; strip < 9; strip++) begin : strips
        localparam int WIDTH = strip < 8 ? 64 : 40;

        frame_strip #(
            .WIDTH (WIDTH)
        ) u_strip (
            .clk       (clk),
            .rst_n     (rst_n),
            .scan_en   (scan_en),
            .enable    (port_enable[strip]),
            .write     (port_write),
            .address   (port_address),
            .data      (port_data[WIDTH-1:0]),
            .capture   (access_read),
            .read_data (row_data[64*strip +: WIDTH])
        );
    end

endmodule
