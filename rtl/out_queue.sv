module out_queue (
    input  logic         core_clk,
    input  logic         link_core_rst_n,
    input  logic         msg_push,
    input  logic [231:0] msg_word,
    output logic         queue_free,
    output logic [2:0]   queue_used,
    input  logic         link_clk,
    input  logic         link_rst_n,
    output logic         msg_available,
    output logic [231:0] msg_head,
    input  logic         msg_done,
    input  logic         scan_en
);

    localparam int DEPTH = 4;

    logic [2:0]   write_binary;
    logic [2:0]   write_binary_next;
    logic [2:0]   write_gray;
    logic [2:0]   read_gray_core;
    logic [2:0]   read_binary_core;
    logic         push;

    logic [231:0] entry [DEPTH];
    logic [DEPTH-1:0] entry_clk;

    logic [2:0]   write_gray_link;
    logic [2:0]   read_binary;
    logic [2:0]   read_binary_next;
    logic [2:0]   read_gray;

    function automatic logic [2:0] binary_to_gray(input logic [2:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [2:0] gray_to_binary(input logic [2:0] value);
        return {value[2], value[2] ^ value[1], value[2] ^ value[1] ^ value[0]};
    endfunction

    // core side count
    for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_read_pointer_sync
        sync_cell u_sync (
            .clk   (core_clk),
            .rst_n (link_core_rst_n),
            .d     (read_gray[bit_index]),
            .q     (read_gray_core[bit_index])
        );
    end

    assign read_binary_core = gray_to_binary(read_gray_core);
    assign queue_used       = write_binary - read_binary_core;
    assign queue_free       = ~queue_used[2];

    // a push into a full queue is dropped
    assign push              = msg_push & queue_free;
    assign write_binary_next = write_binary + 3'd1;

    always_ff @(posedge core_clk or negedge link_core_rst_n) begin
        if (!link_core_rst_n) begin
            write_binary <= 3'd0;
            write_gray   <= 3'd0;
        end else if (push) begin
            write_binary <= write_binary_next;
            write_gray   <= binary_to_gray(write_binary_next);
        end
    end

    // message storage
    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
        clock_gate u_clock_gate (
            .clk         (core_clk),
            .enable      (push && write_binary[1:0] == index),
            .test_enable (scan_en),
            .gated_clk   (entry_clk[index])
        );

        logic [231:0] word;

        always_ff @(posedge entry_clk[index]) begin
            word <= msg_word;
        end

        assign entry[index] = word;
    end

    // link side
    for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_write_pointer_sync
        sync_cell u_sync (
            .clk   (link_clk),
            .rst_n (link_rst_n),
            .d     (write_gray[bit_index]),
            .q     (write_gray_link[bit_index])
        );
    end

    assign msg_available    = read_gray != write_gray_link;
    assign msg_head         = entry[read_binary[1:0]];
    assign read_binary_next = read_binary + 3'd1;

    always_ff @(posedge link_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            read_binary <= 3'd0;
            read_gray   <= 3'd0;
        end else if (msg_done && msg_available) begin
            read_binary <= read_binary_next;
            read_gray   <= binary_to_gray(read_binary_next);
        end
    end

endmodule
