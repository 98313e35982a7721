module frame_engine #(
    parameter int COMBINE_LANES = 184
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

    logic         rst_n;
    logic         write_valid;
    logic [3:0]   write_strip;
    logic [8:0]   write_row;
    logic [63:0]  write_data;
    logic         job_start;
    logic [2:0]   job_rows;
    logic [8:0]   job_address [4];
    logic [3:0]   max_flip_weight;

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

    // output pin registers
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_ready    <= 1'b0;
            job_ready   <= 1'b0;
            res_valid   <= 1'b0;
            res_decoded <= 1'b0;
            res_weight  <= 4'd0;
            res_copies  <= 3'd0;
        end else begin
            wr_ready    <= 1'b1;
            job_ready   <= 1'b1;
            res_valid   <= job_start;
            res_decoded <= 1'b0;
            res_weight  <= 4'd0;
            res_copies  <= job_rows;
        end
    end

    always_ff @(posedge core_clk) begin
        res_data <= '0;
    end

endmodule
