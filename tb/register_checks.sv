`timescale 1ns/1ps

// Register-level checks of what the ports cannot show. No SPI read is served during a CONTROL pulse,
// and neither the cycle of an increment nor the cycle in which a clear lands is visible at the ports,
// so these assertions watch the register file itself from the first reset on. They are bound into spi_regs by the bench
// script's build; the sign-off bench stays at the ports and leaves this file out.
module register_checks (
    input logic        core_clk,
    input logic        sys_rst_n,
    input logic        serve_write,
    input logic [6:0]  hold_address,
    input logic [23:0] hold_data,
    input logic        link_reset,
    input logic        core_reset,
    input logic [31:0] read_value,
    input logic [5:0]  counter_increment,
    input logic [5:0]  counter_clear,
    input logic [31:0] counter_value [6],
    input logic        latency_valid,
    input logic        latency_clear,
    input logic [9:0]  latency,
    input logic [9:0]  latency_max
);

    localparam logic [6:0] ADDRESS_CONTROL = 7'h01;
    localparam int PULSE_CYCLES = 16;

    string       test = "";
    int          pulse_left [2];
    logic [31:0] expected_count [6];
    logic [9:0]  expected_latency;
    int          pulse_cycles_read [2];
    int          clear_meetings [6];
    int          latency_meetings;
    logic [1:0]  pulse_expected;
    bit          reset_seen = 1'b0;

    initial begin
        void'($value$plusargs("test=%s", test));
        for (int b = 0; b < 2; b++) begin
            pulse_left[b] = 0;
            pulse_cycles_read[b] = 0;
        end
        for (int i = 0; i < 6; i++) begin
            expected_count[i] = '0;
            clear_meetings[i] = 0;
        end
        expected_latency = '0;
        latency_meetings = 0;
    end

    always @(posedge core_clk or negedge sys_rst_n) begin
        if (!sys_rst_n) begin
            for (int b = 0; b < 2; b++) begin
                pulse_left[b] = 0;
            end
            for (int i = 0; i < 6; i++) begin
                expected_count[i] = '0;
            end
            expected_latency = '0;
            reset_seen = 1'b1;
        end else if (reset_seen) begin

            // CONTROL: each bit is 1 for 16 core cycles after the write that sets it, and reads as it
            pulse_expected = {pulse_left[1] > 0, pulse_left[0] > 0};
            assert ({core_reset, link_reset} == pulse_expected)
            else $error("CONTROL pulse bits %b, expected %b", {core_reset, link_reset}, pulse_expected);
            if (hold_address == ADDRESS_CONTROL) begin
                assert (read_value == {30'd0, pulse_expected})
                else $error("CONTROL reads %h during its pulse, expected %h", read_value, {30'd0, pulse_expected});
                for (int b = 0; b < 2; b++) begin
                    if (pulse_expected[b]) begin
                        pulse_cycles_read[b]++;
                    end
                end
            end
            for (int b = 0; b < 2; b++) begin
                if (serve_write && hold_address == ADDRESS_CONTROL && hold_data[b]) begin
                    pulse_left[b] = PULSE_CYCLES;
                end else if (pulse_left[b] > 0) begin
                    pulse_left[b]--;
                end
            end

            // counters: a clear in the cycle of an increment acts first, so the counter holds 1
            for (int i = 0; i < 6; i++) begin
                assert (counter_value[i] == expected_count[i])
                else $error("counter %0d holds %0d, expected %0d", i, counter_value[i], expected_count[i]);
                if (counter_clear[i] && counter_increment[i]) begin
                    clear_meetings[i]++;
                end
                if (counter_clear[i]) begin
                    expected_count[i] = {31'd0, counter_increment[i]};
                end else begin
                    expected_count[i] = counter_value[i] + {31'd0, counter_increment[i]};
                end
            end

            // LATENCY_MAX: a clear acts first, then the verdict in that cycle applies
            assert (latency_max == expected_latency)
            else $error("LATENCY_MAX holds %0d, expected %0d", latency_max, expected_latency);
            if (latency_clear && latency_valid) begin
                latency_meetings++;
            end
            if (latency_clear) begin
                expected_latency = latency_valid ? latency : 10'd0;
            end else if (latency_valid && latency > latency_max) begin
                expected_latency = latency;
            end else begin
                expected_latency = latency_max;
            end
        end
    end

    // runs that must reach the cases above, so that no check passes without having been met
    final begin
        if ($test$plusargs("verbose")) begin
            $display("register checks: CONTROL read back in %0d link_reset and %0d core_reset pulse cycles, %s",
                     pulse_cycles_read[0], pulse_cycles_read[1],
                     $sformatf("BURSTS cleared with an increment %0d times, LATENCY_MAX %0d times",
                               clear_meetings[0], latency_meetings));
        end
        if (test == "reset_random"
            && (pulse_cycles_read[0] < 2 * PULSE_CYCLES || pulse_cycles_read[1] < 2 * PULSE_CYCLES)) begin
            $display("ERROR register checks: the CONTROL pulses were not read back in full");
            $display("BENCH FAIL");
        end
        if (test == "registers" && (clear_meetings[0] == 0 || latency_meetings == 0)) begin
            $display("ERROR register checks: no clear met an increment of BURSTS and of LATENCY_MAX");
            $display("BENCH FAIL");
        end
    end

endmodule

bind spi_regs register_checks u_register_checks (
    .core_clk          (core_clk),
    .sys_rst_n         (sys_rst_n),
    .serve_write       (serve_write),
    .hold_address      (hold_address),
    .hold_data         (hold_data),
    .link_reset        (link_reset),
    .core_reset        (core_reset),
    .read_value        (read_value),
    .counter_increment (counter_increment),
    .counter_clear     (counter_clear),
    .counter_value     (counter_value),
    .latency_valid     (latency_valid),
    .latency_clear     (latency_clear),
    .latency           (latency),
    .latency_max       (latency_max)
);
