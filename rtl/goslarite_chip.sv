module goslarite_chip (
    input  wire       frame_clk,
    input  wire [3:0] frame_data,
    input  wire       frame_valid,
    input  wire       frame_start,
    output wire       frame_ready,
    output wire       msg_clk,
    output wire [3:0] msg_data,
    output wire       msg_valid,
    output wire       msg_start,
    input  wire       msg_ready,
    input  wire       core_clk,
    input  wire       rst_n,
    input  wire       test_mode,
    input  wire       scan_en,
    input  wire       spi_sclk,
    input  wire       spi_cs_n,
    input  wire       spi_mosi,
    output wire       spi_miso,
    input  wire [3:0] scan_in,
    output wire [3:0] scan_out
);

    // pad side nets
    logic         frame_clk_in;
    logic [3:0]   frame_data_in;
    logic         frame_valid_in;
    logic         frame_start_in;
    logic         frame_ready_out;
    logic [3:0]   msg_data_out;
    logic         msg_valid_out;
    logic         msg_start_out;
    logic         msg_ready_in;
    logic         core_clk_in;
    logic         rst_n_in;
    logic         test_mode_in;
    logic         scan_en_in;
    logic         spi_sclk_in;
    logic         spi_cs_n_in;
    logic         spi_mosi_in;
    logic         spi_miso_out;
    logic [3:0]   scan_in_in;
    logic [3:0]   scan_out_out;

    // clocks and resets
    logic         link_clk;
    logic         spi_clk;
    logic         sys_rst_n;
    logic         core_rst_n;
    logic         link_core_rst_n;
    logic         link_rst_n;
    logic         link_reset;
    logic         core_reset;

    // input fifo to ingress
    logic         rx_valid;
    logic [7:0]   rx_data;
    logic         rx_start;
    logic         rx_pop;

    // ingress to search
    logic         alloc;
    logic [8:0]   wp;
    logic         tag_request;
    logic [63:0]  tag;
    logic         tag_done;

    // partition ports
    logic         wr_valid;
    logic [3:0]   wr_strip;
    logic [8:0]   wr_row;
    logic [63:0]  wr_data;
    logic         wr_ready;
    logic         job_valid;
    logic [2:0]   job_count;
    logic [8:0]   job_row0;
    logic [8:0]   job_row1;
    logic [8:0]   job_row2;
    logic [8:0]   job_row3;
    logic         job_ready;
    logic         res_valid;
    logic         res_decoded;
    logic [3:0]   res_weight;
    logic [2:0]   res_copies;
    logic [167:0] res_data;
    logic [3:0]   partition_scan_out;

    // configuration
    logic [5:0]   cfg_hamming_max;
    logic [11:0]  cfg_slot_window;
    logic [7:0]   cfg_drift_rate;
    logic [7:0]   cfg_doppler_tolerance;
    logic [23:0]  cfg_age_period;
    logic         cfg_age_write;
    logic [3:0]   cfg_max_flip_weight;

    // output queue
    logic         msg_push;
    logic [231:0] msg_word;
    logic         queue_free;
    logic [2:0]   queue_used;
    logic         msg_available;
    logic [231:0] msg_head;
    logic         msg_done;

    // counters and status
    logic         count_burst;
    logic         count_cut;
    logic         count_duplicate;
    logic         count_job;
    logic         count_decoded;
    logic         count_failed;
    logic         latency_valid;
    logic [9:0]   latency;
    logic         search_busy;
    logic         job_outstanding;

    // west signal pads
    pad_in u_pad_frame_clk (
        .pad  (frame_clk),
        .core (frame_clk_in)
    );

    pad_in u_pad_frame_data_0 (
        .pad  (frame_data[0]),
        .core (frame_data_in[0])
    );

    pad_in u_pad_frame_data_1 (
        .pad  (frame_data[1]),
        .core (frame_data_in[1])
    );

    pad_in u_pad_frame_data_2 (
        .pad  (frame_data[2]),
        .core (frame_data_in[2])
    );

    pad_in u_pad_frame_data_3 (
        .pad  (frame_data[3]),
        .core (frame_data_in[3])
    );

    pad_in u_pad_frame_valid (
        .pad  (frame_valid),
        .core (frame_valid_in)
    );

    pad_in u_pad_frame_start (
        .pad  (frame_start),
        .core (frame_start_in)
    );

    pad_out u_pad_frame_ready (
        .core (frame_ready_out),
        .pad  (frame_ready)
    );

    // south signal pads
    pad_out u_pad_msg_clk (
        .core (link_clk),
        .pad  (msg_clk)
    );

    pad_out u_pad_msg_data_0 (
        .core (msg_data_out[0]),
        .pad  (msg_data[0])
    );

    pad_out u_pad_msg_data_1 (
        .core (msg_data_out[1]),
        .pad  (msg_data[1])
    );

    pad_out u_pad_msg_data_2 (
        .core (msg_data_out[2]),
        .pad  (msg_data[2])
    );

    pad_out u_pad_msg_data_3 (
        .core (msg_data_out[3]),
        .pad  (msg_data[3])
    );

    pad_out u_pad_msg_valid (
        .core (msg_valid_out),
        .pad  (msg_valid)
    );

    pad_out u_pad_msg_start (
        .core (msg_start_out),
        .pad  (msg_start)
    );

    pad_in u_pad_msg_ready (
        .pad  (msg_ready),
        .core (msg_ready_in)
    );

    // east signal pads
    pad_in u_pad_core_clk (
        .pad  (core_clk),
        .core (core_clk_in)
    );

    pad_in u_pad_rst_n (
        .pad  (rst_n),
        .core (rst_n_in)
    );

    pad_in u_pad_test_mode (
        .pad  (test_mode),
        .core (test_mode_in)
    );

    pad_in u_pad_scan_en (
        .pad  (scan_en),
        .core (scan_en_in)
    );

    pad_in u_pad_spi_sclk (
        .pad  (spi_sclk),
        .core (spi_sclk_in)
    );

    pad_in u_pad_spi_cs_n (
        .pad  (spi_cs_n),
        .core (spi_cs_n_in)
    );

    pad_in u_pad_spi_mosi (
        .pad  (spi_mosi),
        .core (spi_mosi_in)
    );

    pad_out u_pad_spi_miso (
        .core (spi_miso_out),
        .pad  (spi_miso)
    );

    // north signal pads
    pad_in u_pad_scan_in_0 (
        .pad  (scan_in[0]),
        .core (scan_in_in[0])
    );

    pad_in u_pad_scan_in_1 (
        .pad  (scan_in[1]),
        .core (scan_in_in[1])
    );

    pad_in u_pad_scan_in_2 (
        .pad  (scan_in[2]),
        .core (scan_in_in[2])
    );

    pad_in u_pad_scan_in_3 (
        .pad  (scan_in[3]),
        .core (scan_in_in[3])
    );

    pad_out u_pad_scan_out_0 (
        .core (scan_out_out[0]),
        .pad  (scan_out[0])
    );

    pad_out u_pad_scan_out_1 (
        .core (scan_out_out[1]),
        .pad  (scan_out[1])
    );

    pad_out u_pad_scan_out_2 (
        .core (scan_out_out[2]),
        .pad  (scan_out[2])
    );

    pad_out u_pad_scan_out_3 (
        .core (scan_out_out[3]),
        .pad  (scan_out[3])
    );

    // west supply pads
    pad_supply #(
        .IO_RING (1'b0),
        .GROUND  (1'b0)
    ) u_pad_vdd_w0 ();

    pad_supply #(
        .IO_RING (1'b0),
        .GROUND  (1'b0)
    ) u_pad_vdd_w1 ();

    pad_supply #(
        .IO_RING (1'b0),
        .GROUND  (1'b1)
    ) u_pad_vss_w0 ();

    pad_supply #(
        .IO_RING (1'b0),
        .GROUND  (1'b1)
    ) u_pad_vss_w1 ();

    pad_supply #(
        .IO_RING (1'b1),
        .GROUND  (1'b0)
    ) u_pad_iovdd_w0 ();

    pad_supply #(
        .IO_RING (1'b1),
        .GROUND  (1'b1)
    ) u_pad_iovss_w0 ();

    // south supply pads
    pad_supply #(
        .IO_RING (1'b0),
        .GROUND  (1'b0)
    ) u_pad_vdd_s0 ();

    pad_supply #(
        .IO_RING (1'b0),
        .GROUND  (1'b0)
    ) u_pad_vdd_s1 ();

    pad_supply #(
        .IO_RING (1'b0),
        .GROUND  (1'b1)
    ) u_pad_vss_s0 ();

    pad_supply #(
        .IO_RING (1'b0),
        .GROUND  (1'b1)
    ) u_pad_vss_s1 ();

    pad_supply #(
        .IO_RING (1'b1),
        .GROUND  (1'b0)
    ) u_pad_iovdd_s0 ();

    pad_supply #(
        .IO_RING (1'b1),
        .GROUND  (1'b1)
    ) u_pad_iovss_s0 ();

    // east supply pads
    pad_supply #(
        .IO_RING (1'b0),
        .GROUND  (1'b0)
    ) u_pad_vdd_e0 ();

    pad_supply #(
        .IO_RING (1'b0),
        .GROUND  (1'b0)
    ) u_pad_vdd_e1 ();

    pad_supply #(
        .IO_RING (1'b0),
        .GROUND  (1'b1)
    ) u_pad_vss_e0 ();

    pad_supply #(
        .IO_RING (1'b0),
        .GROUND  (1'b1)
    ) u_pad_vss_e1 ();

    pad_supply #(
        .IO_RING (1'b1),
        .GROUND  (1'b0)
    ) u_pad_iovdd_e0 ();

    pad_supply #(
        .IO_RING (1'b1),
        .GROUND  (1'b1)
    ) u_pad_iovss_e0 ();

    // north supply pads
    pad_supply #(
        .IO_RING (1'b0),
        .GROUND  (1'b0)
    ) u_pad_vdd_n0 ();

    pad_supply #(
        .IO_RING (1'b0),
        .GROUND  (1'b0)
    ) u_pad_vdd_n1 ();

    pad_supply #(
        .IO_RING (1'b0),
        .GROUND  (1'b1)
    ) u_pad_vss_n0 ();

    pad_supply #(
        .IO_RING (1'b0),
        .GROUND  (1'b1)
    ) u_pad_vss_n1 ();

    pad_supply #(
        .IO_RING (1'b1),
        .GROUND  (1'b0)
    ) u_pad_iovdd_n0 ();

    pad_supply #(
        .IO_RING (1'b1),
        .GROUND  (1'b1)
    ) u_pad_iovss_n0 ();


    // scan outputs held low outside test mode
    assign scan_out_out = {4{test_mode_in}} & partition_scan_out;

    // clocks and resets
    clock_reset u_clock_reset (
        .core_clk        (core_clk_in),
        .frame_clk       (frame_clk_in),
        .spi_sclk        (spi_sclk_in),
        .rst_n           (rst_n_in),
        .test_mode       (test_mode_in),
        .link_reset      (link_reset),
        .core_reset      (core_reset),
        .link_clk        (link_clk),
        .spi_clk         (spi_clk),
        .sys_rst_n       (sys_rst_n),
        .core_rst_n      (core_rst_n),
        .link_core_rst_n (link_core_rst_n),
        .link_rst_n      (link_rst_n)
    );

    // frame link receiver
    frame_rx u_frame_rx (
        .link_clk        (link_clk),
        .link_rst_n      (link_rst_n),
        .frame_data      (frame_data_in),
        .frame_valid     (frame_valid_in),
        .frame_start     (frame_start_in),
        .frame_ready     (frame_ready_out),
        .core_clk        (core_clk_in),
        .link_core_rst_n (link_core_rst_n),
        .core_rst_n      (core_rst_n),
        .rx_valid        (rx_valid),
        .rx_data         (rx_data),
        .rx_start        (rx_start),
        .rx_pop          (rx_pop),
        .scan_en         (scan_en_in)
    );

    // ingress
    ingress u_ingress (
        .clk         (core_clk_in),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en_in),
        .rx_valid    (rx_valid),
        .rx_data     (rx_data),
        .rx_start    (rx_start),
        .rx_pop      (rx_pop),
        .wr_valid    (wr_valid),
        .wr_strip    (wr_strip),
        .wr_row      (wr_row),
        .wr_data     (wr_data),
        .wr_ready    (wr_ready),
        .alloc       (alloc),
        .wp          (wp),
        .tag_request (tag_request),
        .tag         (tag),
        .tag_done    (tag_done),
        .count_cut   (count_cut)
    );

    // search, match and dispatch
    search u_search (
        .clk                   (core_clk_in),
        .rst_n                 (core_rst_n),
        .scan_en               (scan_en_in),
        .alloc                 (alloc),
        .wp                    (wp),
        .tag_request           (tag_request),
        .tag                   (tag),
        .tag_done              (tag_done),
        .cfg_hamming_max       (cfg_hamming_max),
        .cfg_slot_window       (cfg_slot_window),
        .cfg_drift_rate        (cfg_drift_rate),
        .cfg_doppler_tolerance (cfg_doppler_tolerance),
        .cfg_age_period        (cfg_age_period),
        .cfg_age_write         (cfg_age_write),
        .job_valid             (job_valid),
        .job_count             (job_count),
        .job_row0              (job_row0),
        .job_row1              (job_row1),
        .job_row2              (job_row2),
        .job_row3              (job_row3),
        .job_ready             (job_ready),
        .res_valid             (res_valid),
        .res_decoded           (res_decoded),
        .res_weight            (res_weight),
        .res_copies            (res_copies),
        .res_data              (res_data),
        .msg_push              (msg_push),
        .msg_word              (msg_word),
        .queue_free            (queue_free),
        .count_burst           (count_burst),
        .count_duplicate       (count_duplicate),
        .count_job             (count_job),
        .count_decoded         (count_decoded),
        .count_failed          (count_failed),
        .latency_valid         (latency_valid),
        .latency               (latency),
        .search_busy           (search_busy),
        .job_outstanding       (job_outstanding)
    );

    // frame engine partition
    frame_engine u_frame_engine (
        .core_clk            (core_clk_in),
        .core_rst_n          (core_rst_n),
        .test_mode           (test_mode_in),
        .scan_en             (scan_en_in),
        .scan_in             (scan_in_in),
        .scan_out            (partition_scan_out),
        .wr_valid            (wr_valid),
        .wr_strip            (wr_strip),
        .wr_row              (wr_row),
        .wr_data             (wr_data),
        .wr_ready            (wr_ready),
        .job_valid           (job_valid),
        .job_count           (job_count),
        .job_row0            (job_row0),
        .job_row1            (job_row1),
        .job_row2            (job_row2),
        .job_row3            (job_row3),
        .job_ready           (job_ready),
        .cfg_max_flip_weight (cfg_max_flip_weight),
        .res_valid           (res_valid),
        .res_decoded         (res_decoded),
        .res_weight          (res_weight),
        .res_copies          (res_copies),
        .res_data            (res_data)
    );

    // output queue
    out_queue u_out_queue (
        .core_clk        (core_clk_in),
        .link_core_rst_n (link_core_rst_n),
        .msg_push        (msg_push),
        .msg_word        (msg_word),
        .queue_free      (queue_free),
        .queue_used      (queue_used),
        .link_clk        (link_clk),
        .link_rst_n      (link_rst_n),
        .msg_available   (msg_available),
        .msg_head        (msg_head),
        .msg_done        (msg_done),
        .scan_en         (scan_en_in)
    );

    // message link transmitter
    msg_tx u_msg_tx (
        .link_clk      (link_clk),
        .link_rst_n    (link_rst_n),
        .msg_available (msg_available),
        .msg_head      (msg_head),
        .msg_done      (msg_done),
        .msg_ready     (msg_ready_in),
        .msg_data      (msg_data_out),
        .msg_valid     (msg_valid_out),
        .msg_start     (msg_start_out)
    );

    // spi registers
    spi_regs u_spi_regs (
        .spi_clk               (spi_clk),
        .spi_cs_n              (spi_cs_n_in),
        .spi_mosi              (spi_mosi_in),
        .spi_miso              (spi_miso_out),
        .rst_n                 (rst_n_in),
        .test_mode             (test_mode_in),
        .core_clk              (core_clk_in),
        .sys_rst_n             (sys_rst_n),
        .scan_en               (scan_en_in),
        .cfg_hamming_max       (cfg_hamming_max),
        .cfg_slot_window       (cfg_slot_window),
        .cfg_drift_rate        (cfg_drift_rate),
        .cfg_doppler_tolerance (cfg_doppler_tolerance),
        .cfg_age_period        (cfg_age_period),
        .cfg_age_write         (cfg_age_write),
        .cfg_max_flip_weight   (cfg_max_flip_weight),
        .link_reset            (link_reset),
        .core_reset            (core_reset),
        .count_burst           (count_burst),
        .count_cut             (count_cut),
        .count_duplicate       (count_duplicate),
        .count_job             (count_job),
        .count_decoded         (count_decoded),
        .count_failed          (count_failed),
        .latency_valid         (latency_valid),
        .latency               (latency),
        .search_busy           (search_busy),
        .job_outstanding       (job_outstanding),
        .queue_used            (queue_used),
        .link_in_reset         (~link_core_rst_n),
        .core_in_reset         (~core_rst_n)
    );

endmodule
