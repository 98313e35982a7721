module dispatcher (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         scan_done,
    input  logic         alloc,
    input  logic [8:0]   new_entry,
    input  logic [25:0]  new_header,
    input  logic [9:0]   search_cycles,
    input  logic         duplicate,
    input  logic [1:0]   kept_count,
    input  logic [8:0]   kept_row0,
    input  logic [8:0]   kept_row1,
    input  logic [8:0]   kept_row2,
    output logic         retire,
    output logic         newest_decoded,
    output logic         rows_decoded,
    output logic         job_valid,
    output logic [2:0]   job_count,
    output logic [8:0]   job_row0,
    output logic [8:0]   job_row1,
    output logic [8:0]   job_row2,
    output logic [8:0]   job_row3,
    input  logic         job_ready,
    input  logic         res_valid,
    input  logic         res_decoded,
    input  logic [3:0]   res_weight,
    input  logic [2:0]   res_copies,
    input  logic [167:0] res_data,
    output logic         msg_push,
    output logic [231:0] msg_word,
    input  logic         queue_free,
    output logic         count_duplicate,
    output logic         count_job,
    output logic         count_decoded,
    output logic         count_failed,
    output logic         latency_valid,
    output logic [9:0]   latency,
    output logic         job_outstanding
);

    logic         ready_seen;
    logic         verdict_seen;
    logic [9:0]   job_cycles;
    logic [25:0]  job_header;
    logic         result_decoded;
    logic [3:0]   result_weight;
    logic [2:0]   result_copies;
    logic [167:0] result_data;

    logic [2:0]   table_busy;
    logic         send;
    logic         header_clock;
    logic         result_clock;

    // dispatch
    // the entry table writes a decoded job's rows from the job port flops, one a cycle and at most one allocation
    // in between, so a new job waits until the last of them is written
    assign send = scan_done & ~duplicate & ~job_outstanding & ready_seen & queue_free & (table_busy == 3'd0);
    // a duplicate waits one cycle for an allocation, which has the entry table's write port
    assign newest_decoded = scan_done & duplicate & ~alloc;
    assign retire = send | newest_decoded;

    // job port
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_seen <= 1'b0;
            job_valid <= 1'b0;
            job_count <= 3'd1;
            job_row0 <= 9'd0;
            job_row1 <= 9'd0;
            job_row2 <= 9'd0;
            job_row3 <= 9'd0;
            job_outstanding <= 1'b0;
            verdict_seen <= 1'b0;
            count_duplicate <= 1'b0;
            table_busy <= 3'd0;
            job_cycles <= 10'd0;
        end else begin
            ready_seen <= job_ready;
            job_valid <= send;
            verdict_seen <= res_valid;
            count_duplicate <= newest_decoded;

            if (rows_decoded) begin
                table_busy <= 3'd4;
            end else if (table_busy != 3'd0) begin
                table_busy <= table_busy - 3'd1;
            end

            if (send) begin
                job_count <= 3'd1 + {1'b0, kept_count};
                job_row0 <= new_entry;
                job_row1 <= kept_row0;
                job_row2 <= kept_row1;
                job_row3 <= kept_row2;
                job_outstanding <= 1'b1;
            end else if (verdict_seen) begin
                job_outstanding <= 1'b0;
            end

            if (send) begin
                job_cycles <= (&search_cycles) ? search_cycles : search_cycles + 10'd1;
            end else if (~&job_cycles) begin
                job_cycles <= job_cycles + 10'd1;
            end
        end
    end

    // header of the job's new burst for its message
    clock_gate u_gate_header (
        .clk         (clk),
        .enable      (send),
        .test_enable (scan_en),
        .gated_clk   (header_clock)
    );

    always_ff @(posedge header_clock) begin
        job_header <= new_header;
    end

    // result capture
    clock_gate u_gate_result (
        .clk         (clk),
        .enable      (res_valid),
        .test_enable (scan_en),
        .gated_clk   (result_clock)
    );

    always_ff @(posedge result_clock) begin
        result_decoded <= res_decoded;
        result_weight <= res_weight;
        result_copies <= res_copies;
        result_data <= res_data;
    end

    // verdict
    assign rows_decoded = verdict_seen & result_decoded;
    assign msg_push = rows_decoded;
    assign msg_word = {result_data, 22'd0, job_row0, result_weight, result_copies, job_header};
    assign count_job = job_valid;
    assign count_decoded = rows_decoded;
    assign count_failed = verdict_seen & ~result_decoded;
    assign latency_valid = verdict_seen;
    assign latency = job_cycles;

endmodule
