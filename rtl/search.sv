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

    localparam logic [12:0] SLOT_COUNT = 13'd2250;

    logic        idle;
    logic        request_seen;
    logic        alloc_seen;
    logic        tag_write;
    logic [9:0]  search_cycles;
    logic [8:0]  wp_next;
    logic [8:0]  newest_entry;
    logic        retire;

    logic [63:0] new_tag;
    logic [5:0]  hamming_max;
    logic [11:0] slot_window;
    logic [7:0]  drift_rate;
    logic [7:0]  doppler_tolerance;
    logic [9:0]  expired_count;
    logic [9:0]  expired_next;
    logic        start_clock;
    logic [12:0] slot_far_low;
    logic [12:0] slot_far_high;
    logic [9:0]  drift_triple;

    logic        reading;
    logic        first_read;
    logic        access_valid;
    logic        capture_valid;
    logic        distance_valid;
    logic        compare_valid;
    logic        collect_valid;
    logic        scan_done;
    logic [7:0]  compare_address;
    logic [7:0]  collect_address;

    logic        even_enable;
    logic        even_write;
    logic [7:0]  even_address;
    logic [63:0] even_din;
    logic [63:0] even_dout;
    logic [63:0] even_capture;
    logic        odd_enable;
    logic        odd_write;
    logic [7:0]  odd_address;
    logic [63:0] odd_din;
    logic [63:0] odd_dout;
    logic [63:0] odd_capture;

    logic        even_hit;
    logic        even_same;
    logic        odd_hit;
    logic        odd_same;

    logic [1:0]  even_state;
    logic [1:0]  odd_state;
    logic [8:0]  even_position;
    logic [8:0]  odd_position;
    logic [1:0]  even_state_d;
    logic [1:0]  odd_state_d;
    logic        even_excluded_d;
    logic        odd_excluded_d;

    logic        even_in_job_d;
    logic        odd_in_job_d;
    logic        duplicate;
    logic [1:0]  kept_count;
    logic [8:0]  kept_row0;
    logic [8:0]  kept_row1;
    logic [8:0]  kept_row2;

    logic        newest_decoded;
    logic        rows_decoded;

    // search control, with the ingress's request and allocation taken into flops first
    assign tag_write = request_seen & idle;
    assign tag_done = tag_write;
    assign count_burst = tag_write;
    assign search_busy = ~idle;
    assign wp_next = wp + 9'd1;
    assign newest_entry = wp - 9'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_seen <= 1'b0;
            alloc_seen <= 1'b0;
            idle <= 1'b1;
            wp <= 9'd0;
            search_cycles <= 10'd0;
        end else begin
            request_seen <= tag_request & ~tag_write;
            alloc_seen <= alloc;
            if (tag_write) begin
                idle <= 1'b0;
                wp <= wp_next;
                search_cycles <= 10'd1;
            end else begin
                if (retire) begin
                    idle <= 1'b1;
                end
                if (~&search_cycles) begin
                    search_cycles <= search_cycles + 10'd1;
                end
            end
        end
    end

    // new tag, thresholds and expiry held for the search
    clock_gate u_gate_start (
        .clk         (clk),
        .enable      (tag_write),
        .test_enable (scan_en),
        .gated_clk   (start_clock)
    );

    always_ff @(posedge start_clock) begin
        new_tag <= tag;
        hamming_max <= cfg_hamming_max;
        slot_window <= cfg_slot_window;
        drift_rate <= cfg_drift_rate;
        doppler_tolerance <= cfg_doppler_tolerance;
        expired_count <= expired_next;
    end

    // values derived from the thresholds, settled before the first compare
    always_ff @(posedge clk) begin
        drift_triple <= {2'd0, drift_rate} + {1'b0, drift_rate, 1'b0};
        slot_far_low <= ({1'b0, slot_window} >= SLOT_COUNT) ? 13'd0 : SLOT_COUNT - {1'b0, slot_window};
        slot_far_high <= SLOT_COUNT + {1'b0, slot_window};
    end

    ageing u_ageing (
        .clk          (clk),
        .rst_n        (rst_n),
        .age_period   (cfg_age_period),
        .age_write    (cfg_age_write),
        .tag_write    (tag_write),
        .expired_next (expired_next)
    );

    // scan sequence, one pair a cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading <= 1'b0;
            first_read <= 1'b0;
            access_valid <= 1'b0;
            capture_valid <= 1'b0;
            distance_valid <= 1'b0;
            compare_valid <= 1'b0;
            collect_valid <= 1'b0;
            scan_done <= 1'b0;
            compare_address <= 8'd0;
            collect_address <= 8'd0;
        end else begin
            if (tag_write) begin
                reading <= 1'b1;
            end else if (search_cycles == 10'd256) begin
                reading <= 1'b0;
            end
            first_read <= tag_write;
            access_valid <= reading;
            capture_valid <= access_valid;
            distance_valid <= capture_valid;
            compare_valid <= distance_valid;
            collect_valid <= compare_valid;

            if (collect_valid & ~compare_valid) begin
                scan_done <= 1'b1;
            end else if (retire) begin
                scan_done <= 1'b0;
            end

            if (tag_write) begin
                compare_address <= wp_next[8:1] - 8'd4;
            end else begin
                compare_address <= compare_address + 8'd1;
            end
            collect_address <= compare_address;
        end
    end

    // tag SRAM inputs launched on the falling edge
    always_ff @(negedge clk or negedge rst_n) begin
        if (!rst_n) begin
            even_enable <= 1'b0;
            even_write <= 1'b0;
            even_address <= 8'd0;
            odd_enable <= 1'b0;
            odd_write <= 1'b0;
            odd_address <= 8'd0;
        end else begin
            even_enable <= (tag_write & ~wp[0]) | reading;
            even_write <= tag_write & ~wp[0];
            even_address <= (reading & ~first_read) ? even_address + 8'd1 : wp[8:1];
            odd_enable <= (tag_write & wp[0]) | reading;
            odd_write <= tag_write & wp[0];
            odd_address <= (reading & ~first_read) ? odd_address + 8'd1 : wp[8:1];
        end
    end

    always_ff @(negedge clk) begin
        even_din <= tag;
        odd_din <= tag;
    end

    sram_tag u_tag_even (
        .clk    (clk),
        .enable (even_enable),
        .write  (even_write),
        .addr   (even_address),
        .din    (even_din),
        .dout   (even_dout)
    );

    sram_tag u_tag_odd (
        .clk    (clk),
        .enable (odd_enable),
        .write  (odd_write),
        .addr   (odd_address),
        .din    (odd_din),
        .dout   (odd_dout)
    );

    // read data straight into capture flops
    always_ff @(posedge clk) begin
        even_capture <= even_dout;
        odd_capture <= odd_dout;
    end

    // match lanes
    match u_match_even (
        .clk               (clk),
        .new_tag           (new_tag),
        .old_tag           (even_capture),
        .hamming_max       (hamming_max),
        .slot_window       (slot_window),
        .slot_far_low      (slot_far_low),
        .slot_far_high     (slot_far_high),
        .drift_rate        (drift_rate),
        .drift_triple      (drift_triple),
        .doppler_tolerance (doppler_tolerance),
        .hit               (even_hit),
        .same_tx           (even_same)
    );

    match u_match_odd (
        .clk               (clk),
        .new_tag           (new_tag),
        .old_tag           (odd_capture),
        .hamming_max       (hamming_max),
        .slot_window       (slot_window),
        .slot_far_low      (slot_far_low),
        .slot_far_high     (slot_far_high),
        .drift_rate        (drift_rate),
        .drift_triple      (drift_triple),
        .doppler_tolerance (doppler_tolerance),
        .hit               (odd_hit),
        .same_tx           (odd_same)
    );

    // entry states, sampled in the compare stage
    entry_table u_entry_table (
        .clk            (clk),
        .rst_n          (rst_n),
        .wp             (wp),
        .newest_entry   (newest_entry),
        .alloc          (alloc_seen),
        .tag_write      (tag_write),
        .newest_decoded (newest_decoded),
        .rows_decoded   (rows_decoded),
        .job_count      (job_count),
        .job_row0       (job_row0),
        .job_row1       (job_row1),
        .job_row2       (job_row2),
        .job_row3       (job_row3),
        .read_address   (compare_address),
        .even_state     (even_state),
        .odd_state      (odd_state)
    );

    // rows of the last job, which stay in the job port flops until the next job is sent
    function automatic logic in_job(input logic [8:0] entry);
        return (entry == job_row0)
             | ((job_count > 3'd1) & (entry == job_row1))
             | ((job_count > 3'd2) & (entry == job_row2))
             | ((job_count > 3'd3) & (entry == job_row3));
    endfunction

    // ring position from wp, for the new entry, wp itself and expiry
    assign even_position = {compare_address, 1'b0} - wp;
    assign odd_position = {compare_address, 1'b1} - wp;

    always_ff @(posedge clk) begin
        even_state_d <= even_state;
        odd_state_d <= odd_state;
        even_excluded_d <= (even_position == 9'd0) | (&even_position) | ({1'b0, even_position} < expired_count);
        odd_excluded_d <= (odd_position == 9'd0) | (&odd_position) | ({1'b0, odd_position} < expired_count);
        even_in_job_d <= in_job({compare_address, 1'b0});
        odd_in_job_d <= in_job({compare_address, 1'b1});
    end

    // collection of the newest seven combine candidates
    collection u_collection (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (tag_write),
        .collect_valid (collect_valid),
        .address       (collect_address),
        .even_hit      (even_hit),
        .odd_hit       (odd_hit),
        .even_same     (even_same),
        .odd_same      (odd_same),
        .even_state    (even_state_d),
        .odd_state     (odd_state_d),
        .even_excluded (even_excluded_d),
        .odd_excluded  (odd_excluded_d),
        .even_in_job   (even_in_job_d),
        .odd_in_job    (odd_in_job_d),
        .rows_decoded  (rows_decoded),
        .duplicate     (duplicate),
        .kept_count    (kept_count),
        .kept_row0     (kept_row0),
        .kept_row1     (kept_row1),
        .kept_row2     (kept_row2)
    );

    dispatcher u_dispatcher (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .scan_done       (scan_done),
        .alloc           (alloc_seen),
        .new_entry       (newest_entry),
        .new_header      (new_tag[63:38]),
        .search_cycles   (search_cycles),
        .duplicate       (duplicate),
        .kept_count      (kept_count),
        .kept_row0       (kept_row0),
        .kept_row1       (kept_row1),
        .kept_row2       (kept_row2),
        .retire          (retire),
        .newest_decoded  (newest_decoded),
        .rows_decoded    (rows_decoded),
        .job_valid       (job_valid),
        .job_count       (job_count),
        .job_row0        (job_row0),
        .job_row1        (job_row1),
        .job_row2        (job_row2),
        .job_row3        (job_row3),
        .job_ready       (job_ready),
        .res_valid       (res_valid),
        .res_decoded     (res_decoded),
        .res_weight      (res_weight),
        .res_copies      (res_copies),
        .res_data        (res_data),
        .msg_push        (msg_push),
        .msg_word        (msg_word),
        .queue_free      (queue_free),
        .count_duplicate (count_duplicate),
        .count_job       (count_job),
        .count_decoded   (count_decoded),
        .count_failed    (count_failed),
        .latency_valid   (latency_valid),
        .latency         (latency),
        .job_outstanding (job_outstanding)
    );

endmodule
