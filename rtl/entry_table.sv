module entry_table (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [8:0] wp,
    input  logic [8:0] newest_entry,
    input  logic       alloc,
    input  logic       tag_write,
    input  logic       newest_decoded,
    input  logic       rows_decoded,
    input  logic [2:0] job_count,
    input  logic [8:0] job_row0,
    input  logic [8:0] job_row1,
    input  logic [8:0] job_row2,
    input  logic [8:0] job_row3,
    input  logic [7:0] read_address,
    output logic [1:0] even_state,
    output logic [1:0] odd_state
);

    localparam logic [1:0] FREE = 2'b00;
    localparam logic [1:0] PENDING = 2'b01;
    localparam logic [1:0] DECODED = 2'b10;

    logic [511:0] pending;
    logic [511:0] decoded;
    logic [3:0]   waiting;
    logic [8:0]   row [4];
    logic         pointer_write;
    logic         row_write;
    logic [3:0]   row_served;
    logic [8:0]   write_index;
    logic [1:0]   write_state;
    logic         write_enable;
    logic         staged_enable;
    logic [8:0]   staged_index;
    logic [1:0]   staged_state;
    logic [511:0] write_select;
    logic [8:0]   even_entry;
    logic [8:0]   odd_entry;
    logic         even_waiting;
    logic         odd_waiting;

    assign row[0] = job_row0;
    assign row[1] = job_row1;
    assign row[2] = job_row2;
    assign row[3] = job_row3;

    // one write a cycle: wp first, then the newest entry, then the rows of a decoded job one by one
    assign pointer_write = tag_write | alloc;
    assign row_write = ~pointer_write & ~newest_decoded & (|waiting);

    always_comb begin
        row_served = 4'd0;
        write_index = row[3];
        for (int index = 3; index >= 0; index--) begin
            if (waiting[index]) begin
                row_served = 4'd1 << index;
                write_index = row[index];
            end
        end
        write_state = DECODED;
        if (pointer_write) begin
            write_index = wp;
            write_state = tag_write ? PENDING : FREE;
        end else if (newest_decoded) begin
            write_index = newest_entry;
        end
    end

    assign write_enable = pointer_write | newest_decoded | row_write;

    // the write is staged in flops so that the decode and its fan-out to 512 entries get a cycle of their own
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            staged_enable <= 1'b0;
            staged_index <= 9'd0;
            staged_state <= FREE;
        end else begin
            staged_enable <= write_enable;
            staged_index <= write_index;
            staged_state <= write_state;
        end
    end

    assign write_select = {511'd0, staged_enable} << staged_index;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting <= 4'd0;
        end else if (rows_decoded) begin
            waiting <= 4'b1111 >> (3'd4 - job_count);
        end else if (row_write) begin
            waiting <= waiting & ~row_served;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 512'd0;
            decoded <= 512'd0;
        end else begin
            for (int entry = 0; entry < 512; entry++) begin
                if (write_select[entry]) begin
                    pending[entry] <= staged_state[0];
                    decoded[entry] <= staged_state[1];
                end
            end
        end
    end

    // rows still waiting or staged for their write already read as decoded, so the verdict acts at once
    assign even_entry = {read_address, 1'b0};
    assign odd_entry = {read_address, 1'b1};

    always_comb begin
        even_waiting = staged_enable & staged_state[1] & (staged_index == even_entry);
        odd_waiting = staged_enable & staged_state[1] & (staged_index == odd_entry);
        for (int index = 0; index < 4; index++) begin
            even_waiting = even_waiting | (waiting[index] & (row[index] == even_entry));
            odd_waiting = odd_waiting | (waiting[index] & (row[index] == odd_entry));
        end
    end

    assign even_state = even_waiting ? DECODED : {decoded[even_entry], pending[even_entry]};
    assign odd_state = odd_waiting ? DECODED : {decoded[odd_entry], pending[odd_entry]};

endmodule
