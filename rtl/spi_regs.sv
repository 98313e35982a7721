module spi_regs (
    input  logic        spi_clk,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        core_clk,
    input  logic        sys_rst_n,
    input  logic        scan_en,
    output logic [5:0]  cfg_hamming_max,
    output logic [11:0] cfg_slot_window,
    output logic [7:0]  cfg_drift_rate,
    output logic [7:0]  cfg_doppler_tolerance,
    output logic [23:0] cfg_age_period,
    output logic        cfg_age_write,
    output logic [3:0]  cfg_max_flip_weight,
    output logic        link_reset,
    output logic        core_reset,
    input  logic        count_burst,
    input  logic        count_cut,
    input  logic        count_duplicate,
    input  logic        count_job,
    input  logic        count_decoded,
    input  logic        count_failed,
    input  logic        latency_valid,
    input  logic [9:0]  latency,
    input  logic        search_busy,
    input  logic        job_outstanding,
    input  logic [2:0]  queue_used,
    input  logic        link_in_reset,
    input  logic        core_in_reset
);

    localparam logic [31:0] CHIP_ID = 32'h474F5331;

    localparam logic [6:0] ADDRESS_ID                = 7'h00;
    localparam logic [6:0] ADDRESS_CONTROL           = 7'h01;
    localparam logic [6:0] ADDRESS_STATUS            = 7'h02;
    localparam logic [6:0] ADDRESS_HAMMING_MAX       = 7'h04;
    localparam logic [6:0] ADDRESS_SLOT_WINDOW       = 7'h05;
    localparam logic [6:0] ADDRESS_DRIFT_RATE        = 7'h06;
    localparam logic [6:0] ADDRESS_DOPPLER_TOLERANCE = 7'h07;
    localparam logic [6:0] ADDRESS_MAX_FLIP_WEIGHT   = 7'h08;
    localparam logic [6:0] ADDRESS_AGE_PERIOD        = 7'h09;
    localparam logic [6:0] ADDRESS_BURSTS            = 7'h10;
    localparam logic [6:0] ADDRESS_CUT_BURSTS        = 7'h11;
    localparam logic [6:0] ADDRESS_DUPLICATES        = 7'h12;
    localparam logic [6:0] ADDRESS_JOBS              = 7'h13;
    localparam logic [6:0] ADDRESS_DECODED           = 7'h14;
    localparam logic [6:0] ADDRESS_FAILED            = 7'h15;
    localparam logic [6:0] ADDRESS_LATENCY_MAX       = 7'h16;

    localparam int COUNTERS = 6;

    logic        spi_cs_n_core;
    logic        armed;
    logic        request;
    logic        request_core;
    logic        acknowledge;
    logic        hold_write;
    logic [6:0]  hold_address;
    logic [23:0] hold_data;
    logic        serve;
    logic        serve_write;
    logic        serve_read;
    logic [31:0] read_data;
    logic [31:0] read_value;
    logic        read_clk;

    logic [COUNTERS-1:0] counter_increment;
    logic [COUNTERS-1:0] counter_clear;
    logic [31:0]         counter_value [COUNTERS];
    logic                latency_clear;
    logic [9:0]          latency_max;

    logic [3:0]  link_reset_count;
    logic [3:0]  core_reset_count;

    // sclk domain
    spi_shifter u_spi_shifter (
        .spi_clk      (spi_clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .armed        (armed),
        .spi_cs_n     (spi_cs_n),
        .spi_mosi     (spi_mosi),
        .spi_miso     (spi_miso),
        .request      (request),
        .hold_write   (hold_write),
        .hold_address (hold_address),
        .hold_data    (hold_data),
        .acknowledge  (acknowledge),
        .read_data    (read_data)
    );

    // armed flag
    // The chip-select synchronizer is cleared by the pad reset itself, so the flag is set within
    // three core cycles of the reset's release and the shortest spi_cs_n high time still arms it.
    sync_cell u_cs_sync (
        .clk   (core_clk),
        .rst_n (rst_n),
        .d     (spi_cs_n),
        .q     (spi_cs_n_core)
    );

    always_ff @(posedge core_clk or negedge sys_rst_n) begin
        if (!sys_rst_n) begin
            armed <= 1'b0;
        end else if (spi_cs_n_core) begin
            armed <= 1'b1;
        end
    end

    // request and acknowledge
    sync_cell u_request_sync (
        .clk   (core_clk),
        .rst_n (sys_rst_n),
        .d     (request),
        .q     (request_core)
    );

    assign serve       = request_core != acknowledge;
    assign serve_write = serve & hold_write;
    assign serve_read  = serve & ~hold_write;

    always_ff @(posedge core_clk or negedge sys_rst_n) begin
        if (!sys_rst_n) begin
            acknowledge <= 1'b0;
        end else begin
            acknowledge <= request_core;
        end
    end

    // configuration
    config_register #(
        .WIDTH       (6),
        .RESET_VALUE (6'd3)
    ) u_hamming_max (
        .clk     (core_clk),
        .rst_n   (sys_rst_n),
        .scan_en (scan_en),
        .write   (serve_write && hold_address == ADDRESS_HAMMING_MAX),
        .data    (hold_data[5:0]),
        .value   (cfg_hamming_max)
    );

    config_register #(
        .WIDTH       (12),
        .RESET_VALUE (12'd375)
    ) u_slot_window (
        .clk     (core_clk),
        .rst_n   (sys_rst_n),
        .scan_en (scan_en),
        .write   (serve_write && hold_address == ADDRESS_SLOT_WINDOW),
        .data    (hold_data[11:0]),
        .value   (cfg_slot_window)
    );

    config_register #(
        .WIDTH       (8),
        .RESET_VALUE (8'd16)
    ) u_drift_rate (
        .clk     (core_clk),
        .rst_n   (sys_rst_n),
        .scan_en (scan_en),
        .write   (serve_write && hold_address == ADDRESS_DRIFT_RATE),
        .data    (hold_data[7:0]),
        .value   (cfg_drift_rate)
    );

    config_register #(
        .WIDTH       (8),
        .RESET_VALUE (8'd4)
    ) u_doppler_tolerance (
        .clk     (core_clk),
        .rst_n   (sys_rst_n),
        .scan_en (scan_en),
        .write   (serve_write && hold_address == ADDRESS_DOPPLER_TOLERANCE),
        .data    (hold_data[7:0]),
        .value   (cfg_doppler_tolerance)
    );

    config_register #(
        .WIDTH       (4),
        .RESET_VALUE (4'd4)
    ) u_max_flip_weight (
        .clk     (core_clk),
        .rst_n   (sys_rst_n),
        .scan_en (scan_en),
        .write   (serve_write && hold_address == ADDRESS_MAX_FLIP_WEIGHT),
        .data    (hold_data[3:0]),
        .value   (cfg_max_flip_weight)
    );

    config_register #(
        .WIDTH       (24),
        .RESET_VALUE (24'd720000)
    ) u_age_period (
        .clk     (core_clk),
        .rst_n   (sys_rst_n),
        .scan_en (scan_en),
        .write   (serve_write && hold_address == ADDRESS_AGE_PERIOD),
        .data    (hold_data[23:0]),
        .value   (cfg_age_period)
    );

    always_ff @(posedge core_clk or negedge sys_rst_n) begin
        if (!sys_rst_n) begin
            cfg_age_write <= 1'b0;
        end else begin
            cfg_age_write <= serve_write && hold_address == ADDRESS_AGE_PERIOD;
        end
    end

    // domain reset pulses
    always_ff @(posedge core_clk or negedge sys_rst_n) begin
        if (!sys_rst_n) begin
            link_reset       <= 1'b0;
            link_reset_count <= 4'd0;
        end else if (serve_write && hold_address == ADDRESS_CONTROL && hold_data[0]) begin
            link_reset       <= 1'b1;
            link_reset_count <= 4'd15;
        end else if (link_reset_count != 4'd0) begin
            link_reset_count <= link_reset_count - 4'd1;
        end else begin
            link_reset       <= 1'b0;
        end
    end

    always_ff @(posedge core_clk or negedge sys_rst_n) begin
        if (!sys_rst_n) begin
            core_reset       <= 1'b0;
            core_reset_count <= 4'd0;
        end else if (serve_write && hold_address == ADDRESS_CONTROL && hold_data[1]) begin
            core_reset       <= 1'b1;
            core_reset_count <= 4'd15;
        end else if (core_reset_count != 4'd0) begin
            core_reset_count <= core_reset_count - 4'd1;
        end else begin
            core_reset       <= 1'b0;
        end
    end

    // event counters
    assign counter_increment = {count_failed, count_decoded, count_job, count_duplicate, count_cut, count_burst};

    for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
        assign counter_clear[index] = serve_write && hold_address == ADDRESS_BURSTS + 7'(index);

        event_counter u_counter (
            .clk       (core_clk),
            .rst_n     (sys_rst_n),
            .scan_en   (scan_en),
            .increment (counter_increment[index]),
            .clear     (counter_clear[index]),
            .count     (counter_value[index])
        );
    end

    // largest latency, clear first
    assign latency_clear = serve_write && hold_address == ADDRESS_LATENCY_MAX;

    always_ff @(posedge core_clk or negedge sys_rst_n) begin
        if (!sys_rst_n) begin
            latency_max <= 10'd0;
        end else if (latency_valid && (latency_clear || latency > latency_max)) begin
            latency_max <= latency;
        end else if (latency_clear) begin
            latency_max <= 10'd0;
        end
    end

    // register read
    always_comb begin
        case (hold_address)
            ADDRESS_ID:                read_value = CHIP_ID;
            ADDRESS_CONTROL:           read_value = {30'd0, core_reset, link_reset};
            ADDRESS_STATUS:            read_value = {25'd0, queue_used, job_outstanding, search_busy, core_in_reset, link_in_reset};
            ADDRESS_HAMMING_MAX:       read_value = {26'd0, cfg_hamming_max};
            ADDRESS_SLOT_WINDOW:       read_value = {20'd0, cfg_slot_window};
            ADDRESS_DRIFT_RATE:        read_value = {24'd0, cfg_drift_rate};
            ADDRESS_DOPPLER_TOLERANCE: read_value = {24'd0, cfg_doppler_tolerance};
            ADDRESS_MAX_FLIP_WEIGHT:   read_value = {28'd0, cfg_max_flip_weight};
            ADDRESS_AGE_PERIOD:        read_value = {8'd0, cfg_age_period};
            ADDRESS_BURSTS:            read_value = counter_value[0];
            ADDRESS_CUT_BURSTS:        read_value = counter_value[1];
            ADDRESS_DUPLICATES:        read_value = counter_value[2];
            ADDRESS_JOBS:              read_value = counter_value[3];
            ADDRESS_DECODED:           read_value = counter_value[4];
            ADDRESS_FAILED:            read_value = counter_value[5];
            ADDRESS_LATENCY_MAX:       read_value = {22'd0, latency_max};
            default:                   read_value = 32'd0;
        endcase
    end

    // held read data
    clock_gate u_read_clock_gate (
        .clk         (core_clk),
        .enable      (serve_read),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk or negedge sys_rst_n) begin
        if (!sys_rst_n) begin
            read_data <= 32'd0;
        end else begin
            read_data <= read_value;
        end
    end

endmodule
