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

    localparam logic [6:0] LAST_BYTE = 7'd76;
    localparam logic [3:0] LAST_STRIP = 4'd8;

    logic       intake_open;
    logic       active;
    logic       complete;
    logic       strip_full;
    logic       ready_seen;
    logic [6:0] byte_count;
    logic [3:0] strip_count;
    logic [25:0] header;
    logic [20:0] hard_low;
    logic [16:0] hard_high;

    logic take;
    logic take_start;
    logic take_data;
    logic in_soft;
    logic last_byte;
    logic strip_end;
    logic launch;
    logic low_enable;
    logic high_enable;
    logic low_clock;
    logic high_clock;

    // byte intake
    // The input FIFO's read side takes the link reset, not this one, so the intake stays shut while this
    // reset is held and in the cycle after it. Bytes that wait in the FIFO then outlast a core reset.
    assign rx_pop = rx_valid & ~strip_full & ~complete & intake_open;
    assign take = rx_pop;
    assign take_start = take & rx_start;
    assign take_data = take & ~rx_start & active;
    assign in_soft = |byte_count[6:3];
    assign last_byte = byte_count == LAST_BYTE;
    assign strip_end = in_soft & ((byte_count[2:0] == 3'd7) | last_byte);
    assign launch = strip_full & ready_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            intake_open <= 1'b0;
        end else begin
            intake_open <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_seen <= 1'b0;
        end else begin
            ready_seen <= wr_ready;
        end
    end

    // burst sequencing
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            complete <= 1'b0;
            strip_full <= 1'b0;
            byte_count <= 7'd0;
            strip_count <= 4'd0;
            tag_request <= 1'b0;
            alloc <= 1'b0;
            count_cut <= 1'b0;
        end else begin
            alloc <= take_start;
            count_cut <= take_start & active;

            if (take_start) begin
                active <= 1'b1;
                byte_count <= 7'd1;
                strip_count <= 4'd0;
            end else if (take_data) begin
                byte_count <= byte_count + 7'd1;
                if (last_byte) begin
                    active <= 1'b0;
                    complete <= 1'b1;
                end
            end

            if (take_data & strip_end) begin
                strip_full <= 1'b1;
            end else if (launch) begin
                strip_full <= 1'b0;
                strip_count <= strip_count + 4'd1;
            end

            if (wr_valid & (wr_strip == LAST_STRIP)) begin
                tag_request <= 1'b1;
            end else if (tag_done) begin
                tag_request <= 1'b0;
                complete <= 1'b0;
            end
        end
    end

    // header fields for the tag
    always_ff @(posedge clk) begin
        if (take_start) begin
            header[7:0] <= rx_data;
        end
        if (take_data & (byte_count == 7'd1)) begin
            header[15:8] <= rx_data;
        end
        if (take_data & (byte_count == 7'd2)) begin
            header[23:16] <= rx_data;
        end
        if (take_data & (byte_count == 7'd3)) begin
            header[25:24] <= rx_data[1:0];
        end
    end

    // strip assembly in the write port flops
    always_ff @(posedge clk) begin
        for (int lane = 0; lane < 8; lane++) begin
            if (take_data & in_soft & (byte_count[2:0] == 3'(lane))) begin
                wr_data[8*lane +: 8] <= rx_data;
            end else if (take_data & last_byte & (lane > 4)) begin
                wr_data[8*lane +: 8] <= 8'd0;
            end
        end
    end

    // write port
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_valid <= 1'b0;
            wr_strip <= 4'd0;
            wr_row <= 9'd0;
        end else begin
            wr_valid <= launch;
            wr_strip <= strip_count;
            wr_row <= wp;
        end
    end

    // hard decisions of data bits 0 to 37 from strips 0 and 1
    assign low_enable = wr_valid & (wr_strip == 4'd0);
    assign high_enable = wr_valid & (wr_strip == 4'd1);

    clock_gate u_gate_hard_low (
        .clk         (clk),
        .enable      (low_enable),
        .test_enable (scan_en),
        .gated_clk   (low_clock)
    );

    clock_gate u_gate_hard_high (
        .clk         (clk),
        .enable      (high_enable),
        .test_enable (scan_en),
        .gated_clk   (high_clock)
    );

    always_ff @(posedge low_clock) begin
        for (int bit_index = 0; bit_index < 21; bit_index++) begin
            hard_low[bit_index] <= wr_data[3*bit_index + 2];
        end
    end

    always_ff @(posedge high_clock) begin
        for (int bit_index = 0; bit_index < 17; bit_index++) begin
            hard_high[bit_index] <= wr_data[3*bit_index + 1];
        end
    end

    // tag[37-j] is the hard decision of data bit j
    always_comb begin
        for (int bit_index = 0; bit_index < 21; bit_index++) begin
            tag[37 - bit_index] = hard_low[bit_index];
        end
        for (int bit_index = 0; bit_index < 17; bit_index++) begin
            tag[16 - bit_index] = hard_high[bit_index];
        end
        tag[63:38] = header;
    end

endmodule
