module collection (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       start,
    input  logic       collect_valid,
    input  logic [7:0] address,
    input  logic       even_hit,
    input  logic       odd_hit,
    input  logic       even_same,
    input  logic       odd_same,
    input  logic [1:0] even_state,
    input  logic [1:0] odd_state,
    input  logic       even_excluded,
    input  logic       odd_excluded,
    input  logic       even_in_job,
    input  logic       odd_in_job,
    input  logic       rows_decoded,
    output logic       duplicate,
    output logic [1:0] kept_count,
    output logic [8:0] kept_row0,
    output logic [8:0] kept_row1,
    output logic [8:0] kept_row2
);

    localparam logic [1:0] PENDING = 2'b01;
    localparam logic [1:0] DECODED = 2'b10;
    localparam int DEPTH = 7;

    logic             even_considered;
    logic             odd_considered;
    logic             even_combine;
    logic             odd_combine;
    logic             any_duplicate;
    logic             any_job_match;
    logic             duplicate_seen;
    logic             job_match_seen;
    logic             verdict_landed;
    logic [DEPTH-1:0] candidate_valid;
    logic [DEPTH-1:0] candidate_in_job;
    logic [8:0]       candidate [DEPTH];
    logic [DEPTH-1:0] kept;
    logic [8:0]       kept_row [3];

    // compare outcomes of both lanes
    assign even_considered = collect_valid & ~even_excluded & even_hit;
    assign odd_considered = collect_valid & ~odd_excluded & odd_hit;
    assign even_combine = even_considered & (even_state == PENDING);
    assign odd_combine = odd_considered & (odd_state == PENDING);
    assign any_duplicate = (even_considered & (even_state == DECODED) & even_same)
                         | (odd_considered & (odd_state == DECODED) & odd_same);
    assign any_job_match = (even_combine & even_in_job & even_same) | (odd_combine & odd_in_job & odd_same);

    // sticky flags of the search
    // a row of the outstanding job compared as pending with the same slot and channel is a duplicate hit
    // once that job's verdict decodes during the search
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            duplicate_seen <= 1'b0;
            job_match_seen <= 1'b0;
            verdict_landed <= 1'b0;
        end else if (start) begin
            duplicate_seen <= 1'b0;
            job_match_seen <= 1'b0;
            verdict_landed <= 1'b0;
        end else begin
            if (any_duplicate) begin
                duplicate_seen <= 1'b1;
            end
            if (any_job_match) begin
                job_match_seen <= 1'b1;
            end
            if (rows_decoded) begin
                verdict_landed <= 1'b1;
            end
        end
    end

    assign duplicate = duplicate_seen | (job_match_seen & verdict_landed);

    // newest seven combine candidates, slot 0 the newest
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate_valid <= '0;
            candidate_in_job <= '0;
            for (int index = 0; index < DEPTH; index++) begin
                candidate[index] <= 9'd0;
            end
        end else if (start) begin
            candidate_valid <= '0;
        end else if (even_combine & odd_combine) begin
            candidate_valid <= {candidate_valid[DEPTH-3:0], 2'b11};
            candidate_in_job <= {candidate_in_job[DEPTH-3:0], even_in_job, odd_in_job};
            for (int index = DEPTH - 1; index >= 2; index--) begin
                candidate[index] <= candidate[index - 2];
            end
            candidate[1] <= {address, 1'b0};
            candidate[0] <= {address, 1'b1};
        end else if (even_combine | odd_combine) begin
            candidate_valid <= {candidate_valid[DEPTH-2:0], 1'b1};
            candidate_in_job <= {candidate_in_job[DEPTH-2:0], even_combine ? even_in_job : odd_in_job};
            for (int index = DEPTH - 1; index >= 1; index--) begin
                candidate[index] <= candidate[index - 1];
            end
            candidate[0] <= {address, odd_combine};
        end
    end

    // re-check at dispatch
    // a candidate was pending when compared, and during a search only the verdict of the job outstanding at its
    // start can change it. A decoded job holds at most four of the seven, so three always remain when the
    // search that saw the verdict first would have three.
    assign kept = candidate_valid & ~(candidate_in_job & {DEPTH{verdict_landed}});

    always_comb begin
        kept_count = 2'd0;
        for (int place = 0; place < 3; place++) begin
            kept_row[place] = candidate[DEPTH - 1];
        end
        for (int index = DEPTH - 1; index >= 0; index--) begin
            if (kept[index]) begin
                kept_row[2] = kept_row[1];
                kept_row[1] = kept_row[0];
                kept_row[0] = candidate[index];
            end
        end
        for (int index = 0; index < DEPTH; index++) begin
            if (kept[index] & (kept_count != 2'd3)) begin
                kept_count = kept_count + 2'd1;
            end
        end
    end

    assign kept_row0 = kept_row[0];
    assign kept_row1 = kept_row[1];
    assign kept_row2 = kept_row[2];

endmodule
