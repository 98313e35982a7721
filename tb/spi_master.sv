`timescale 1ns/1ps

module spi_master (
    output logic spi_sclk,
    output logic spi_cs_n,
    output logic spi_mosi,
    input  logic spi_miso,
    input  logic checking
);

    localparam int WRITE_EDGES = 40;
    localparam int READ_EDGES = 48;

    realtime half_period = 25.0;
    realtime select_setup = 25.0;
    realtime select_hold = 25.0;
    realtime select_gap = 100.0;

    realtime last_edge_time = 0;
    realtime deselect_time = -1000.0;
    logic    tail_miso = 1'b0;
    int      transfers = 0;
    int      edges_done = 0;
    bit      quiet = 1'b0;
    int      errors = 0;

    initial begin
        spi_sclk = 1'b0;
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
    end

    // miso is 0 whenever the slave is deselected
    always @(posedge spi_cs_n) begin
        #(half_period);
        if (checking && !quiet && spi_cs_n === 1'b1 && spi_miso !== 1'b0) begin
            errors++;
            $display("ERROR %0t spi_miso is %b while deselected", $realtime, spi_miso);
        end
    end

    // one transfer of up to 48 rising edges; mosi_bits[47] goes first, miso is sampled
    // just ahead of each rising edge; the select rises after cut_edges edges
    task automatic transfer(input logic [47:0] mosi_bits, input int edges,
                            output logic [47:0] miso_bits);
        realtime since;
        miso_bits = '0;
        since = $realtime - deselect_time;
        if (since < select_gap) begin
            #(select_gap - since);
        end
        edges_done = 0;
        spi_cs_n = 1'b0;
        spi_mosi = mosi_bits[47];
        #(select_setup);
        for (int edge_index = 0; edge_index < edges; edge_index++) begin
            spi_mosi = mosi_bits[47 - edge_index];
            #(half_period);
            miso_bits[47 - edge_index] = spi_miso;
            spi_sclk = 1'b1;
            last_edge_time = $realtime;
            edges_done = edge_index + 1;
            #(half_period);
            spi_sclk = 1'b0;
        end
        #(select_hold);
        tail_miso = spi_miso;
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        deselect_time = $realtime;
        transfers++;
    endtask

    task automatic write(input logic [6:0] address, input logic [31:0] data);
        logic [47:0] miso_bits;
        transfer({1'b0, address, data, 8'h00}, WRITE_EDGES, miso_bits);
        if (checking && !quiet && miso_bits[47:8] !== '0) begin
            errors++;
            $display("ERROR %0t spi_miso not 0 during a write: %h", $realtime, miso_bits[47:8]);
        end
    endtask

    task automatic read(input logic [6:0] address, output logic [31:0] data);
        logic [47:0] miso_bits;
        transfer({1'b1, address, 8'h00, 32'h0}, READ_EDGES, miso_bits);
        data = miso_bits[31:0];
        if (checking && !quiet && tail_miso !== 1'b0) begin
            errors++;
            $display("ERROR %0t spi_miso not 0 after the data phase", $realtime);
        end
        if (checking && !quiet && miso_bits[47:32] !== '0) begin
            errors++;
            $display("ERROR %0t spi_miso not 0 ahead of the data phase: %h", $realtime, miso_bits[47:32]);
        end
        if (checking && !quiet && $isunknown(data)) begin
            errors++;
            $display("ERROR %0t spi read of 0x%02h returned %h", $realtime, address, data);
        end
    endtask

    // a transfer cut short by the select after the given number of rising edges
    task automatic cut_write(input logic [6:0] address, input logic [31:0] data, input int edges);
        logic [47:0] miso_bits;
        transfer({1'b0, address, data, 8'h00}, edges, miso_bits);
    endtask

endmodule
