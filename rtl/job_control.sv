module job_control #(
    parameter int PASSES = 1
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,
    input  logic       job_start,
    input  logic [2:0] job_rows,
    input  logic [8:0] job_address [4],
    input  logic [3:0] max_flip_weight,
    input  logic       result_strobe,
    output logic       busy,
    output logic       read_window,
    output logic       read_enable,
    output logic       read_first,
    output logic       read_last,
    output logic [8:0] read_row,
    output logic [2:0] copies,
    output logic [3:0] max_weight
);

    localparam int LAST_STEP = 3 * PASSES;

    logic [2:0] step;
    logic [1:0] slot;
    logic       slot_now;
    logic       job_clk;
    logic [8:0] rows [1:3];

    // busy from job to result
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else if (job_start) begin
            busy <= 1'b1;
        end else if (result_strobe) begin
            busy <= 1'b0;
        end
    end

    // read window steps
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= 3'd0;
        end else if (job_start) begin
            step <= 3'd1;
        end else if (step == 3'(LAST_STEP)) begin
            step <= 3'd0;
        end else if (step != 3'd0) begin
            step <= step + 3'd1;
        end
    end

    // job held for the reads and the result
    clock_gate u_job_gate (
        .clk         (clk),
        .enable      (job_start),
        .test_enable (scan_en),
        .gated_clk   (job_clk)
    );

    always_ff @(posedge job_clk) begin
        rows[1]    <= job_address[1];
        rows[2]    <= job_address[2];
        rows[3]    <= job_address[3];
        copies     <= job_rows;
        max_weight <= max_flip_weight;
    end

    // one row every PASSES cycles, row 0 straight from the pin register
    always_comb begin
        slot     = 2'd1;
        slot_now = 1'b0;
        for (int row = 1; row < 4; row++) begin
            if (step == 3'(row * PASSES)) begin
                slot     = 2'(row);
                slot_now = 1'b1;
            end
        end
    end

    assign read_window = job_start || step != 3'd0;
    assign read_enable = job_start || (slot_now && {1'b0, slot} < copies);
    assign read_first  = job_start;
    assign read_last   = step == 3'(LAST_STEP);
    assign read_row    = job_start ? job_address[0] : rows[slot];

endmodule
