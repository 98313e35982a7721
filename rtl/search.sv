module search (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         alloc,
    output logic [8:0]   wp,
    input  logic         tag_request,
    input  logic [63:0]  tag,
    output logic         tag_done,
    input  logic [5:0]   cfg_hamming_max,
    input  logic [11:0]  cfg_slot_window,
    input  logic [7:0]   cfg_drift_rate,
    input  logic [7:0]   cfg_doppler_tolerance,
    input  logic [23:0]  cfg_age_period,
    input  logic         cfg_age_write,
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
    output logic         count_burst,
    output logic         count_duplicate,
    output logic         count_job,
    output logic         count_decoded,
    output logic         count_failed,
    output logic         latency_valid,
    output logic [9:0]   latency,
    output logic         search_busy,
    output logic         job_outstanding
);

    assign wp = 9'd0;
    assign tag_done = 1'b0;
    assign job_valid = 1'b0;
    assign job_count = 3'd0;
    assign job_row0 = 9'd0;
    assign job_row1 = 9'd0;
    assign job_row2 = 9'd0;
    assign job_row3 = 9'd0;
    assign msg_push = 1'b0;
    assign msg_word = 232'd0;
    assign count_burst = 1'b0;
    assign count_duplicate = 1'b0;
    assign count_job = 1'b0;
    assign count_decoded = 1'b0;
    assign count_failed = 1'b0;
    assign latency_valid = 1'b0;
    assign latency = 10'd0;
    assign search_busy = 1'b0;
    assign job_outstanding = 1'b0;

endmodule
