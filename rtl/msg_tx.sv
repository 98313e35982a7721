module msg_tx (
    input  logic         link_clk,
    input  logic         link_rst_n,
    input  logic         msg_available,
    input  logic [231:0] msg_head,
    output logic         msg_done,
    input  logic         msg_ready,
    output logic [3:0]   msg_data,
    output logic         msg_valid,
    output logic         msg_start
);

    localparam int LAST_NIBBLE = 57;

    logic       ready;
    logic [5:0] count;
    logic [5:0] next_index;
    logic       primed;
    logic [3:0] nibble;
    logic       send;
    logic       last;

    sync_cell u_ready_sync (
        .clk   (link_clk),
        .rst_n (link_rst_n),
        .d     (msg_ready),
        .q     (ready)
    );

    // nibble sequence
    // The nibble register is fetched a cycle ahead, so only the send decision reaches the falling-edge
    // flops in the half period. After the last nibble one cycle is left idle while the new head settles.
    assign send       = primed & ready;
    assign last       = count == 6'(LAST_NIBBLE);
    assign msg_done   = send & last;
    assign next_index = msg_done ? 6'd0 : count + {5'd0, send};

    always_ff @(posedge link_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            count <= 6'd0;
        end else if (send) begin
            count <= next_index;
        end
    end

    always_ff @(posedge link_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            primed <= 1'b0;
        end else begin
            primed <= msg_available & ~msg_done;
        end
    end

    // the head entry is held while msg_available is high, so only then is it sampled
    always_ff @(posedge link_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            nibble <= 4'd0;
        end else if (msg_available) begin
            nibble <= msg_head[4*next_index +: 4];
        end
    end

    // falling-edge launch
    always_ff @(negedge link_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            msg_data  <= 4'd0;
            msg_valid <= 1'b0;
            msg_start <= 1'b0;
        end else begin
            msg_data  <= nibble;
            msg_valid <= send;
            msg_start <= send & (count == 6'd0);
        end
    end

endmodule
