module frame_rx (
    input  logic       link_clk,
    input  logic       link_rst_n,
    input  logic [3:0] frame_data,
    input  logic       frame_valid,
    input  logic       frame_start,
    output logic       frame_ready,
    input  logic       core_clk,
    input  logic       link_core_rst_n,
    input  logic       core_rst_n,
    output logic       rx_valid,
    output logic [7:0] rx_data,
    output logic       rx_start,
    input  logic       rx_pop,
    input  logic       scan_en
);

    localparam int DEPTH = 16;

    logic [3:0] capture_data;
    logic       capture_valid;
    logic       capture_start;

    logic [3:0] low_nibble;
    logic       have_low;
    logic       pair_start;
    logic       byte_done;
    logic       dropping;
    logic       write;
    logic [8:0] write_word;

    logic [4:0] write_binary;
    logic [4:0] write_binary_next;
    logic [4:0] write_gray;
    logic [4:0] read_gray_link;
    logic [4:0] read_binary_link;
    logic [4:0] used;
    logic       full;
    logic       core_running;

    logic [8:0] entry [DEPTH];
    logic [DEPTH-1:0] entry_clk;

    logic [4:0] write_gray_core;
    logic [4:0] read_binary;
    logic [4:0] read_binary_next;
    logic [4:0] read_gray;
    logic       empty;
    logic       load_head;
    logic       head_valid;
    logic [8:0] head;

    function automatic logic [4:0] binary_to_gray(input logic [4:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [4:0] gray_to_binary(input logic [4:0] value);
        logic [4:0] result;
        result[4] = value[4];
        for (int i = 3; i >= 0; i--) begin
            result[i] = result[i+1] ^ value[i];
        end
        return result;
    endfunction

    // pad capture
    // The capture flops take the pads with no logic in front, to keep the 2 ns input window.
    always_ff @(posedge link_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            capture_data  <= 4'd0;
            capture_valid <= 1'b0;
            capture_start <= 1'b0;
        end else begin
            capture_data  <= frame_data;
            capture_valid <= frame_valid;
            capture_start <= frame_start;
        end
    end

    // nibble pairs
    always_ff @(posedge link_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            low_nibble <= 4'd0;
            have_low   <= 1'b0;
            pair_start <= 1'b0;
        end else if (capture_valid) begin
            if (capture_start) begin
                low_nibble <= capture_data;
                have_low   <= 1'b1;
                pair_start <= 1'b1;
            end else if (have_low) begin
                have_low   <= 1'b0;
            end else begin
                low_nibble <= capture_data;
                have_low   <= 1'b1;
                pair_start <= 1'b0;
            end
        end
    end

    assign byte_done  = capture_valid & ~capture_start & have_low;
    assign write_word = {pair_start, capture_data, low_nibble};

    // burst drop
    // A byte that finds the FIFO full drops the rest of its burst. Out of reset the write side also
    // drops until the first start, so bytes of a burst cut by the reset never enter the FIFO.
    assign write = byte_done & ~full & (pair_start | ~dropping);

    always_ff @(posedge link_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            dropping <= 1'b1;
        end else if (byte_done) begin
            dropping <= full | (dropping & ~pair_start);
        end
    end

    // write pointer
    assign write_binary_next = write_binary + 5'd1;

    always_ff @(posedge link_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            write_binary <= 5'd0;
            write_gray   <= 5'd0;
        end else if (write) begin
            write_binary <= write_binary_next;
            write_gray   <= binary_to_gray(write_binary_next);
        end
    end

    for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_read_pointer_sync
        sync_cell u_sync (
            .clk   (link_clk),
            .rst_n (link_rst_n),
            .d     (read_gray[bit_index]),
            .q     (read_gray_link[bit_index])
        );
    end

    assign read_binary_link = gray_to_binary(read_gray_link);
    assign used             = write_binary - read_binary_link;
    assign full             = used[4];

    // ready flag
    sync_cell u_core_running_sync (
        .clk   (link_clk),
        .rst_n (link_rst_n),
        .d     (core_rst_n),
        .q     (core_running)
    );

    always_ff @(posedge link_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            frame_ready <= 1'b0;
        end else begin
            frame_ready <= core_running & (used <= 5'd8);
        end
    end

    // storage
    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
        clock_gate u_clock_gate (
            .clk         (link_clk),
            .enable      (write && write_binary[3:0] == index),
            .test_enable (scan_en),
            .gated_clk   (entry_clk[index])
        );

        logic [8:0] word;

        always_ff @(posedge entry_clk[index]) begin
            word <= write_word;
        end

        assign entry[index] = word;
    end

    // core side
    for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_write_pointer_sync
        sync_cell u_sync (
            .clk   (core_clk),
            .rst_n (link_core_rst_n),
            .d     (write_gray[bit_index]),
            .q     (write_gray_core[bit_index])
        );
    end

    assign empty            = read_gray == write_gray_core;
    assign load_head        = ~empty & (~head_valid | rx_pop);
    assign read_binary_next = read_binary + 5'd1;

    always_ff @(posedge core_clk or negedge link_core_rst_n) begin
        if (!link_core_rst_n) begin
            read_binary <= 5'd0;
            read_gray   <= 5'd0;
        end else if (load_head) begin
            read_binary <= read_binary_next;
            read_gray   <= binary_to_gray(read_binary_next);
        end
    end

    // head register
    always_ff @(posedge core_clk or negedge link_core_rst_n) begin
        if (!link_core_rst_n) begin
            head_valid <= 1'b0;
            head       <= 9'd0;
        end else if (load_head) begin
            head_valid <= 1'b1;
            head       <= entry[read_binary[3:0]];
        end else if (rx_pop) begin
            head_valid <= 1'b0;
        end
    end

    assign rx_valid = head_valid;
    assign rx_data  = head[7:0];
    assign rx_start = head[8];

endmodule
