module write_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        push,
    input  logic [3:0]  push_strip,
    input  logic [8:0]  push_row,
    input  logic [63:0] push_data,
    input  logic        pop,
    output logic        head_valid,
    output logic [3:0]  head_strip,
    output logic [8:0]  head_row,
    output logic [63:0] head_data,
    output logic        room
);

    logic [1:0]  write_pointer;
    logic [1:0]  read_pointer;
    logic [2:0]  count;
    logic [3:0]  entry_clk;
    logic [76:0] entry [4];

    // pointers and fill level
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            count         <= 3'd0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            count <= count + {2'b00, push} - {2'b00, pop};
        end
    end

    // entries
    for (genvar index = 0; index < 4; index++) begin : entries
        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (push && write_pointer == 2'(index)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk[index])
        );

        logic [76:0] word;

        always_ff @(posedge entry_clk[index]) begin
            word <= {push_strip, push_row, push_data};
        end

        assign entry[index] = word;
    end

    assign head_valid = count != 3'd0;
    assign {head_strip, head_row, head_data} = entry[read_pointer];

    // the word in the pin register counts as queued, so three more launched
    // before the sender sees ready fall still find an entry
    assign room = ({1'b0, count} + {3'b000, push}) <= 4'd1;

endmodule
