module clock_reset (
    input  logic core_clk,
    input  logic frame_clk,
    input  logic spi_sclk,
    input  logic rst_n,
    input  logic test_mode,
    input  logic link_reset,
    input  logic core_reset,
    output logic link_clk,
    output logic spi_clk,
    output logic sys_rst_n,
    output logic core_rst_n,
    output logic link_core_rst_n,
    output logic link_rst_n
);

    logic core_request_n;
    logic link_request_n;

    // test clock muxes
    clock_mux u_link_clock_mux (
        .clk_func  (frame_clk),
        .clk_test  (core_clk),
        .test_mode (test_mode),
        .clk_out   (link_clk)
    );

    clock_mux u_spi_clock_mux (
        .clk_func  (spi_sclk),
        .clk_test  (core_clk),
        .test_mode (test_mode),
        .clk_out   (spi_clk)
    );

    // domain reset requests
    // The control pulses come from scan flops, so they are masked in test mode to keep a shifted
    // pattern from resetting the logic during shift.
    assign core_request_n = rst_n & ~(core_reset & ~test_mode);
    assign link_request_n = rst_n & ~(link_reset & ~test_mode);

    // reset synchronizers
    reset_sync u_sys_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (sys_rst_n)
    );

    reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (core_request_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    reset_sync u_link_core_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (link_request_n),
        .test_mode (test_mode),
        .rst_n_out (link_core_rst_n)
    );

    reset_sync u_link_reset_sync (
        .clk       (link_clk),
        .rst_n_in  (link_request_n),
        .test_mode (test_mode),
        .rst_n_out (link_rst_n)
    );

endmodule
