`timescale 1ns / 1ps

module spi_regs_tb;

    localparam real CORE_HALF   = 4.235;
    localparam real SCLK_PERIOD = 50.0;
    localparam real CS_HIGH     = 50.0;
    localparam real RESET_LOW   = 20.0;
    localparam int  PULSE       = 16;

    logic        core_clk;
    logic        rst_n;
    logic        sys_rst_n;
    logic        spi_sclk;
    logic        spi_cs_n;
    logic        spi_mosi;
    logic        spi_miso;

    logic [5:0]  cfg_hamming_max;
    logic [11:0] cfg_slot_window;
    logic [7:0]  cfg_drift_rate;
    logic [7:0]  cfg_doppler_tolerance;
    logic [23:0] cfg_age_period;
    logic        cfg_age_write;
    logic [3:0]  cfg_max_flip_weight;
    logic        link_reset;
    logic        core_reset;
    logic [5:0]  event_pulse;
    logic        latency_valid;
    logic [9:0]  latency;
    logic        search_busy;
    logic        job_outstanding;
    logic [2:0]  queue_used;
    logic        link_in_reset;
    logic        core_in_reset;

    reset_sync u_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (rst_n),
        .test_mode (1'b0),
        .rst_n_out (sys_rst_n)
    );

    spi_regs dut (
        .spi_clk               (spi_sclk),
        .spi_cs_n              (spi_cs_n),
        .spi_mosi              (spi_mosi),
        .spi_miso              (spi_miso),
        .rst_n                 (rst_n),
        .test_mode             (1'b0),
        .core_clk              (core_clk),
        .sys_rst_n             (sys_rst_n),
        .scan_en               (1'b0),
        .cfg_hamming_max       (cfg_hamming_max),
        .cfg_slot_window       (cfg_slot_window),
        .cfg_drift_rate        (cfg_drift_rate),
        .cfg_doppler_tolerance (cfg_doppler_tolerance),
        .cfg_age_period        (cfg_age_period),
        .cfg_age_write         (cfg_age_write),
        .cfg_max_flip_weight   (cfg_max_flip_weight),
        .link_reset            (link_reset),
        .core_reset            (core_reset),
        .count_burst           (event_pulse[0]),
        .count_cut             (event_pulse[1]),
        .count_duplicate       (event_pulse[2]),
        .count_job             (event_pulse[3]),
        .count_decoded         (event_pulse[4]),
        .count_failed          (event_pulse[5]),
        .latency_valid         (latency_valid),
        .latency               (latency),
        .search_busy           (search_busy),
        .job_outstanding       (job_outstanding),
        .queue_used            (queue_used),
        .link_in_reset         (link_in_reset),
        .core_in_reset         (core_in_reset)
    );

    int passed;
    int failed;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %0t: %s", $time, what);
        end
    endtask

    // register map
    typedef struct {
        logic [6:0]  address;
        logic [31:0] reset_value;
        logic [31:0] mask;
        string       name;
    } register_t;

    register_t config_registers [6] = '{
        '{7'h04, 32'd3,      32'h0000003F, "HAMMING_MAX"},
        '{7'h05, 32'd375,    32'h00000FFF, "SLOT_WINDOW"},
        '{7'h06, 32'd16,     32'h000000FF, "DRIFT_RATE"},
        '{7'h07, 32'd4,      32'h000000FF, "DOPPLER_TOLERANCE"},
        '{7'h08, 32'd4,      32'h0000000F, "MAX_FLIP_WEIGHT"},
        '{7'h09, 32'd720000, 32'h00FFFFFF, "AGE_PERIOD"}
    };

    localparam logic [6:0] ADDRESS_ID      = 7'h00;
    localparam logic [6:0] ADDRESS_CONTROL = 7'h01;
    localparam logic [6:0] ADDRESS_STATUS  = 7'h02;
    localparam logic [6:0] ADDRESS_COUNTER = 7'h10;
    localparam logic [6:0] ADDRESS_LATENCY = 7'h16;
    localparam logic [31:0] CHIP_ID        = 32'h474F5331;

    function automatic logic [31:0] config_port(input int index);
        case (index)
            0:       return {26'd0, cfg_hamming_max};
            1:       return {20'd0, cfg_slot_window};
            2:       return {24'd0, cfg_drift_rate};
            3:       return {24'd0, cfg_doppler_tolerance};
            4:       return {28'd0, cfg_max_flip_weight};
            default: return {8'd0, cfg_age_period};
        endcase
    endfunction

    // core clock with a random phase
    real core_phase;
    bit  phase_set;

    initial begin
        core_clk = 1'b0;
        wait (phase_set);
        #(core_phase);
        forever #CORE_HALF core_clk = ~core_clk;
    end

    // spi master, mode 0
    // Every rising edge samples spi_miso, which must be 0 except for the read data bits.
    real sclk_period;
    int  miso_errors;

    task automatic transfer(input bit read, input logic [6:0] address, input logic [31:0] data,
                            input int edges, output logic [31:0] result);
        logic [7:0] command;
        logic       expect_data;
        command = {read, address};
        result  = 32'd0;
        spi_cs_n = 1'b0;
        for (int edge_index = 0; edge_index < edges; edge_index++) begin
            if (edge_index < 8) begin
                spi_mosi = command[7 - edge_index];
            end else if (!read && edge_index < 40) begin
                spi_mosi = data[39 - edge_index];
            end else begin
                spi_mosi = $urandom_range(1);
            end
            #(sclk_period / 2);
            spi_sclk = 1'b1;
            expect_data = read && edge_index >= 16 && edge_index < 48;
            if (expect_data) begin
                result[47 - edge_index] = spi_miso;
            end else if (spi_miso !== 1'b0) begin
                miso_errors++;
            end
            #(sclk_period / 2);
            spi_sclk = 1'b0;
        end
        #(sclk_period / 2);
        spi_cs_n = 1'b1;
        spi_mosi = $urandom_range(1);
        #(CS_HIGH / 2);
        if (spi_miso !== 1'b0) begin
            miso_errors++;
        end
        #(CS_HIGH / 2);
    endtask

    task automatic write_register(input logic [6:0] address, input logic [31:0] data);
        logic [31:0] unused;
        transfer(1'b0, address, data, 40, unused);
        repeat (6) @(posedge core_clk);
    endtask

    task automatic read_register(input logic [6:0] address, output logic [31:0] data);
        transfer(1'b1, address, 32'd0, 48, data);
    endtask

    task automatic expect_register(input logic [6:0] address, input logic [31:0] value, input string what);
        logic [31:0] data;
        read_register(address, data);
        check(data === value, $sformatf("%s: read 0x%08x, expected 0x%08x", what, data, value));
    endtask

    // event sources
    // align_clear raises the selected event in the cycle that serves a write, to meet the clear.
    logic [5:0] event_manual;
    int         align_clear;
    bit         align_latency;

    always_comb begin
        event_pulse = event_manual;
        if (align_clear >= 0 && dut.serve_write) begin
            event_pulse[align_clear] = 1'b1;
        end
    end

    task automatic pulse_events(input int index, input int count);
        repeat (count) begin
            @(posedge core_clk);
            #1;
            event_manual[index] = 1'b1;
            @(posedge core_clk);
            #1;
            event_manual[index] = 1'b0;
            repeat ($urandom_range(2)) @(posedge core_clk);
        end
    endtask

    task automatic send_latency(input logic [9:0] value);
        @(posedge core_clk);
        #1;
        latency_valid = 1'b1;
        latency       = value;
        @(posedge core_clk);
        #1;
        latency_valid = 1'b0;
        latency       = $urandom;
    endtask

    // pulse length and age write pulses
    int link_pulse_cycles;
    int core_pulse_cycles;
    int age_writes;
    bit age_write_mismatch;

    always @(posedge core_clk) begin
        if (link_reset) begin
            link_pulse_cycles++;
        end
        if (core_reset) begin
            core_pulse_cycles++;
        end
        if (cfg_age_write) begin
            age_writes++;
        end
    end

    // requests raised after rst_n rises inside a transfer
    bit watch_request;
    int late_requests;

    always @(dut.request) begin
        if (watch_request) begin
            late_requests++;
        end
    end

    always @(posedge rst_n) begin
        watch_request = !spi_cs_n;
    end

    always @(posedge spi_cs_n) begin
        watch_request = 1'b0;
    end

    task automatic reset_pulse(input real low_time);
        rst_n = 1'b0;
        #(low_time);
        rst_n = 1'b1;
    endtask

    int          seed;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] saved [6];
    int          count;
    logic [9:0]  latency_values [$];
    logic [9:0]  latency_largest;

    initial begin
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        core_phase = $urandom_range(846) / 100.0;
        phase_set  = 1'b1;
        passed          = 0;
        failed          = 0;
        miso_errors     = 0;
        sclk_period     = SCLK_PERIOD;
        rst_n           = 1'b0;
        spi_sclk        = 1'b0;
        spi_cs_n        = 1'b1;
        spi_mosi        = 1'b0;
        event_manual    = '0;
        align_clear     = -1;
        latency_valid   = 1'b0;
        latency         = '0;
        search_busy     = 1'b0;
        job_outstanding = 1'b0;
        queue_used      = 3'd0;
        link_in_reset   = 1'b0;
        core_in_reset   = 1'b0;
        age_writes      = 0;

        // first transfer after rst_n at its minimum length
        #(RESET_LOW + $urandom_range(999) / 100.0);
        rst_n = 1'b1;
        #(CS_HIGH);
        write_register(config_registers[0].address, 32'd17);
        check(cfg_hamming_max == 6'd17, "write in the first transfer after rst_n");
        for (int trial = 0; trial < 8; trial++) begin
            #($urandom_range(999) / 100.0);
            reset_pulse(RESET_LOW);
            check(cfg_hamming_max == 6'd3, "rst_n restores HAMMING_MAX");
            #(CS_HIGH);
            value = $urandom_range(63);
            write_register(config_registers[0].address, value);
            check(cfg_hamming_max == value[5:0], $sformatf("first write after rst_n, trial %0d", trial));
        end
        reset_pulse(RESET_LOW);
        #(CS_HIGH);

        // reset values and identifier
        expect_register(ADDRESS_ID, CHIP_ID, "ID");
        expect_register(ADDRESS_CONTROL, 32'd0, "CONTROL after reset");
        expect_register(ADDRESS_STATUS, 32'd0, "STATUS after reset");
        foreach (config_registers[index]) begin
            expect_register(config_registers[index].address, config_registers[index].reset_value,
                            {config_registers[index].name, " reset value"});
            check(config_port(index) == config_registers[index].reset_value,
                  {config_registers[index].name, " port reset value"});
        end
        for (int index = 0; index < 7; index++) begin
            expect_register(ADDRESS_COUNTER + 7'(index), 32'd0, $sformatf("counter %0d reset value", index));
        end

        // write and read back every configuration register
        repeat (3) begin
            foreach (config_registers[index]) begin
                value = $urandom;
                write_register(config_registers[index].address, value);
                expect_register(config_registers[index].address, value & config_registers[index].mask,
                                {config_registers[index].name, " read back"});
                check(config_port(index) == (value & config_registers[index].mask),
                      {config_registers[index].name, " port"});
            end
        end
        check(age_writes == 3, $sformatf("AGE_PERIOD write pulses: %0d", age_writes));

        // read-only and unused addresses ignore writes and read 0
        write_register(ADDRESS_ID, 32'h12345678);
        expect_register(ADDRESS_ID, CHIP_ID, "ID after a write");
        write_register(ADDRESS_STATUS, 32'hFFFFFFFF);
        expect_register(ADDRESS_STATUS, 32'd0, "STATUS after a write");
        for (int index = 0; index < 6; index++) begin
            saved[index] = config_port(index);
        end
        for (int address = 0; address < 128; address++) begin
            if (address == 3 || (address >= 8'h0A && address < 8'h10) || address >= 8'h17) begin
                if (address < 8'h20 || $urandom_range(7) == 0) begin
                    write_register(7'(address), $urandom);
                    expect_register(7'(address), 32'd0, $sformatf("unused address 0x%02x", address));
                end
            end
        end
        for (int index = 0; index < 6; index++) begin
            check(config_port(index) == saved[index], {config_registers[index].name, " kept over other writes"});
        end

        // status
        repeat (4) begin
            {queue_used, job_outstanding, search_busy, core_in_reset, link_in_reset} = 7'($urandom);
            expect_register(ADDRESS_STATUS,
                            {25'd0, queue_used, job_outstanding, search_busy, core_in_reset, link_in_reset},
                            "STATUS fields");
        end
        {queue_used, job_outstanding, search_busy, core_in_reset, link_in_reset} = 7'd0;

        // counters count, clear on any write
        for (int index = 0; index < 6; index++) begin
            count = $urandom_range(1, 300);
            pulse_events(index, count);
            expect_register(ADDRESS_COUNTER + 7'(index), count, $sformatf("counter %0d count", index));
            write_register(ADDRESS_COUNTER + 7'(index), $urandom);
            expect_register(ADDRESS_COUNTER + 7'(index), 32'd0, $sformatf("counter %0d cleared", index));
        end

        // a clear in the cycle of an increment leaves 1
        for (int index = 0; index < 6; index++) begin
            pulse_events(index, 5);
            align_clear = index;
            write_register(ADDRESS_COUNTER + 7'(index), $urandom);
            align_clear = -1;
            expect_register(ADDRESS_COUNTER + 7'(index), 32'd1, $sformatf("counter %0d clear meets increment", index));
        end

        // largest latency
        latency_largest = 0;
        repeat (20) begin
            latency_values.push_back($urandom);
            if (latency_values[$] > latency_largest) begin
                latency_largest = latency_values[$];
            end
            send_latency(latency_values[$]);
        end
        expect_register(ADDRESS_LATENCY, {22'd0, latency_largest}, "LATENCY_MAX");
        fork
            write_register(ADDRESS_LATENCY, 32'd0);
            begin
                @(posedge dut.serve_write);
                #1;
                latency_valid = 1'b1;
                latency       = 10'd37;
                @(posedge core_clk);
                #1;
                latency_valid = 1'b0;
            end
        join
        expect_register(ADDRESS_LATENCY, 32'd37, "LATENCY_MAX clear meets a verdict");
        write_register(ADDRESS_LATENCY, 32'd0);
        expect_register(ADDRESS_LATENCY, 32'd0, "LATENCY_MAX cleared");
        send_latency(10'd5);
        send_latency(10'd3);
        expect_register(ADDRESS_LATENCY, 32'd5, "LATENCY_MAX after clear");

        // control pulses of 16 core cycles
        for (int bits = 0; bits < 4; bits++) begin
            link_pulse_cycles = 0;
            core_pulse_cycles = 0;
            write_register(ADDRESS_CONTROL, 32'(bits));
            repeat (PULSE + 4) @(posedge core_clk);
            check(link_pulse_cycles == (bits[0] ? PULSE : 0), $sformatf("link_reset pulse of %0d cycles", link_pulse_cycles));
            check(core_pulse_cycles == (bits[1] ? PULSE : 0), $sformatf("core_reset pulse of %0d cycles", core_pulse_cycles));
        end
        expect_register(ADDRESS_CONTROL, 32'd0, "CONTROL after the pulses");

        // control reads 1 while a pulse is active
        // Only a fast SCLK serves a read within the 16 core cycles of a pulse.
        sclk_period = 4.0;
        transfer(1'b0, ADDRESS_CONTROL, 32'd1, 40, data);
        transfer(1'b1, ADDRESS_CONTROL, 32'd0, 48, data);
        check(data == 32'd1, $sformatf("CONTROL reads 1 while link_reset is active: 0x%08x", data));
        transfer(1'b0, ADDRESS_CONTROL, 32'd2, 40, data);
        transfer(1'b1, ADDRESS_CONTROL, 32'd0, 48, data);
        check(data == 32'd2, $sformatf("CONTROL reads 2 while core_reset is active: 0x%08x", data));
        sclk_period = SCLK_PERIOD;
        repeat (PULSE + 4) @(posedge core_clk);

        // a read that the core has not answered by edge 15 returns zeros, not the last read data
        expect_register(ADDRESS_ID, CHIP_ID, "ID before an unanswered read");
        sclk_period = 1.0;
        transfer(1'b1, ADDRESS_STATUS, 32'd0, 48, data);
        check(data == 32'd0, $sformatf("unanswered read: 0x%08x", data));
        sclk_period = SCLK_PERIOD;
        expect_register(ADDRESS_ID, CHIP_ID, "ID after an unanswered read");

        // transfers cut short by spi_cs_n do nothing
        value = $urandom & config_registers[1].mask;
        write_register(config_registers[1].address, value);
        for (int edges = 1; edges < 40; edges += $urandom_range(1, 6)) begin
            transfer(1'b0, config_registers[1].address, ~value, edges, data);
            repeat (6) @(posedge core_clk);
            check(cfg_slot_window == value[11:0], $sformatf("write cut after %0d edges", edges));
        end
        transfer(1'b0, config_registers[1].address, ~value, 39, data);
        repeat (6) @(posedge core_clk);
        check(cfg_slot_window == value[11:0], "write cut after 39 edges");
        transfer(1'b1, ADDRESS_ID, 32'd0, $urandom_range(8, 47), data);
        expect_register(ADDRESS_ID, CHIP_ID, "read after a cut read");

        // extra clocks are ignored
        transfer(1'b0, config_registers[1].address, 32'd1234, 52, data);
        repeat (6) @(posedge core_clk);
        check(cfg_slot_window == 12'd1234, "write with extra clocks");
        transfer(1'b1, ADDRESS_ID, 32'd0, 60, data);
        check(data == CHIP_ID, "read with extra clocks");

        // rst_n released in mid-transfer: the rest of the transfer is ignored
        late_requests = 0;
        for (int trial = 0; trial < 6; trial++) begin
            fork
                transfer(1'b0, config_registers[2].address, 32'd99, 40 + $urandom_range(60), data);
                begin
                    #(sclk_period * $urandom_range(0, 30) + $urandom_range(999) / 100.0);
                    reset_pulse(RESET_LOW + $urandom_range(3000) / 100.0);
                end
            join
            repeat (6) @(posedge core_clk);
            check(cfg_drift_rate == 8'd16, $sformatf("no write after rst_n in mid-transfer, trial %0d", trial));
            write_register(config_registers[2].address, 32'd55);
            check(cfg_drift_rate == 8'd55, $sformatf("write after the interrupted transfer, trial %0d", trial));
        end

        // rst_n low when the transfer starts, released during it
        spi_cs_n = 1'b1;
        rst_n    = 1'b0;
        #(CS_HIGH);
        fork
            transfer(1'b0, config_registers[2].address, 32'd77, 100, data);
            begin
                #(sclk_period * 3);
                rst_n = 1'b1;
            end
        join
        repeat (6) @(posedge core_clk);
        check(cfg_drift_rate == 8'd16, "no write when rst_n rises in mid-transfer");
        write_register(config_registers[2].address, 32'd78);
        check(cfg_drift_rate == 8'd78, "write after rst_n rose in mid-transfer");

        check(late_requests == 0, $sformatf("requests after rst_n rose in a transfer: %0d", late_requests));
        check(miso_errors == 0, $sformatf("spi_miso outside the data phase: %0d", miso_errors));
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0 || passed == 0) begin
            $error("spi_regs unit test failed");
        end
        $finish;
    end

    initial begin
        #20ms;
        $error("spi_regs unit test timed out");
        $finish;
    end

endmodule
