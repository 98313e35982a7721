module frame_engine #(
    parameter int COMBINE_LANES = 92
) (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out,
    input  logic         wr_valid,
    input  logic [3:0]   wr_strip,
    input  logic [8:0]   wr_row,
    input  logic [63:0]  wr_data,
    output logic         wr_ready,
    input  logic         job_valid,
    input  logic [2:0]   job_count,
    input  logic [8:0]   job_row0,
    input  logic [8:0]   job_row1,
    input  logic [8:0]   job_row2,
    input  logic [8:0]   job_row3,
    output logic         job_ready,
    input  logic [3:0]   cfg_max_flip_weight,
    output logic         res_valid,
    output logic         res_decoded,
    output logic [3:0]   res_weight,
    output logic [2:0]   res_copies,
    output logic [167:0] res_data
);

    localparam int PASSES = 184 / COMBINE_LANES;

    logic                rst_n;
    logic                write_valid;
    logic [3:0]          write_strip;
    logic [8:0]          write_row;
    logic [63:0]         write_data;
    logic                job_start;
    logic [2:0]          job_rows;
    logic [8:0]          job_address [4];
    logic [3:0]          max_flip_weight;
    logic                head_valid;
    logic [3:0]          head_strip;
    logic [8:0]          head_row;
    logic [63:0]         head_data;
    logic                pop;
    logic                room;
    logic                busy;
    logic                read_window;
    logic                read_enable;
    logic                read_first;
    logic                read_last;
    logic [8:0]          read_row;
    logic [2:0]          copies;
    logic [3:0]          max_weight;
    logic [551:0]        row_data;
    logic                row_valid;
    logic                row_first;
    logic                row_last;
    logic [183:0][4:0]   sums;
    logic                sums_done;
    logic [7:0][7:0]     positions;
    logic                search_done;
    logic [15:0]         syndrome;
    logic [7:0][15:0]    columns;
    logic                test_start;
    logic                found;
    logic [3:0]          weight;
    logic [7:0]          pattern;
    logic                test_done;
    logic                decoded;
    logic [3:0]          flip_weight;
    logic [167:0]        data;
    logic                result_clk;

    // chains are stitched after placement
    assign scan_out = 4'b0000;

    reset_sync u_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (rst_n)
    );

    // input pin registers
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            job_start   <= 1'b0;
        end else begin
            write_valid <= wr_valid;
            job_start   <= job_valid;
        end
    end

    always_ff @(posedge core_clk) begin
        write_strip     <= wr_strip;
        write_row       <= wr_row;
        write_data      <= wr_data;
        job_rows        <= job_count;
        job_address[0]  <= job_row0;
        job_address[1]  <= job_row1;
        job_address[2]  <= job_row2;
        job_address[3]  <= job_row3;
        max_flip_weight <= cfg_max_flip_weight;
    end

    write_queue u_write_queue (
        .clk        (core_clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (write_valid),
        .push_strip (write_strip),
        .push_row   (write_row),
        .push_data  (write_data),
        .pop        (pop),
        .head_valid (head_valid),
        .head_strip (head_strip),
        .head_row   (head_row),
        .head_data  (head_data),
        .room       (room)
    );

    job_control #(
        .PASSES (PASSES)
    ) u_job_control (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .job_start       (job_start),
        .job_rows        (job_rows),
        .job_address     (job_address),
        .max_flip_weight (max_flip_weight),
        .result_strobe   (test_done),
        .busy            (busy),
        .read_window     (read_window),
        .read_enable     (read_enable),
        .read_first      (read_first),
        .read_last       (read_last),
        .read_row        (read_row),
        .copies          (copies),
        .max_weight      (max_weight)
    );

    frame_store u_frame_store (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .read_window (read_window),
        .read_enable (read_enable),
        .read_first  (read_first),
        .read_last   (read_last),
        .read_row    (read_row),
        .head_valid  (head_valid),
        .head_strip  (head_strip),
        .head_row    (head_row),
        .head_data   (head_data),
        .pop         (pop),
        .row_data    (row_data),
        .row_valid   (row_valid),
        .row_first   (row_first),
        .row_last    (row_last)
    );

    combiner #(
        .LANES (COMBINE_LANES)
    ) u_combiner (
        .clk       (core_clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .row_data  (row_data),
        .row_valid (row_valid),
        .row_first (row_first),
        .row_last  (row_last),
        .sums      (sums),
        .sums_done (sums_done)
    );

    reliability_search u_reliability_search (
        .clk       (core_clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .start     (sums_done),
        .sums      (sums),
        .positions (positions),
        .done      (search_done)
    );

    crc_check u_crc_check (
        .clk        (core_clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .start      (sums_done),
        .sums       (sums),
        .lookup     (search_done),
        .positions  (positions[1:0]),
        .syndrome   (syndrome),
        .columns    (columns),
        .test_start (test_start)
    );

    pattern_test u_pattern_test (
        .clk        (core_clk),
        .rst_n      (rst_n),
        .start      (test_start),
        .columns    (columns),
        .syndrome   (syndrome),
        .max_weight (max_weight),
        .found      (found),
        .weight     (weight),
        .pattern    (pattern),
        .done       (test_done)
    );

    result_stage u_result_stage (
        .sums        (sums),
        .positions   (positions),
        .found       (found),
        .weight      (weight),
        .pattern     (pattern),
        .decoded     (decoded),
        .flip_weight (flip_weight),
        .data        (data)
    );

    // output pin registers
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_ready  <= 1'b0;
            job_ready <= 1'b0;
            res_valid <= 1'b0;
        end else begin
            wr_ready  <= room;
            job_ready <= !busy && !job_start;
            res_valid <= test_done;
        end
    end

    clock_gate u_result_gate (
        .clk         (core_clk),
        .enable      (test_done),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            res_decoded <= 1'b0;
            res_weight  <= 4'd0;
            res_copies  <= 3'd0;
        end else begin
            res_decoded <= decoded;
            res_weight  <= flip_weight;
            res_copies  <= copies;
        end
    end

    always_ff @(posedge result_clk) begin
        res_data <= data;
    end

endmodule
