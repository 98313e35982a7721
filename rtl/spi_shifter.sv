module spi_shifter (
    input  logic        spi_clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        armed,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic        request,
    output logic        hold_write,
    output logic [6:0]  hold_address,
    output logic [23:0] hold_data,
    input  logic        acknowledge,
    input  logic [31:0] read_data
);

    localparam logic [5:0] COMMAND_EDGE   = 6'd7;
    localparam logic [5:0] WRITE_EDGE     = 6'd39;
    localparam logic [5:0] LOAD_EDGE      = 6'd15;
    localparam logic [5:0] LAST_READ_EDGE = 6'd46;
    localparam logic [5:0] FINAL_COUNT    = 6'd48;

    logic        transfer_rst_n;
    logic [5:0]  count;
    logic [31:0] shift;
    logic [31:0] shift_in;
    logic [7:0]  command;
    logic        reading;
    logic        acknowledge_sync;
    logic        answered;

    // transfer reset
    // SCLK runs only during a transfer, so the shifter and bit counter take this reset with no
    // synchronizer. SCLK is low while spi_cs_n is high, which makes the release safe. In test mode
    // the pad reset alone controls them, for scan.
    assign transfer_rst_n = rst_n & (test_mode | (~spi_cs_n & armed));

    // bit counter
    always_ff @(posedge spi_clk or negedge transfer_rst_n) begin
        if (!transfer_rst_n) begin
            count <= 6'd0;
        end else if (count != FINAL_COUNT) begin
            count <= count + 6'd1;
        end
    end

    // command and data shift
    assign shift_in = {shift[30:0], spi_mosi};
    assign reading  = command[7];

    always_ff @(posedge spi_clk or negedge transfer_rst_n) begin
        if (!transfer_rst_n) begin
            command <= 8'd0;
        end else if (count == COMMAND_EDGE) begin
            command <= shift_in[7:0];
        end
    end

    always_ff @(posedge spi_clk or negedge transfer_rst_n) begin
        if (!transfer_rst_n) begin
            shift <= 32'd0;
        end else if (reading && count == LOAD_EDGE) begin
            shift <= {read_data[30:0] & {31{answered}}, 1'b0};
        end else begin
            shift <= shift_in;
        end
    end

    // read data out
    always_ff @(posedge spi_clk or negedge transfer_rst_n) begin
        if (!transfer_rst_n) begin
            spi_miso <= 1'b0;
        end else if (reading && count == LOAD_EDGE) begin
            spi_miso <= read_data[31] & answered;
        end else if (reading && count > LOAD_EDGE && count <= LAST_READ_EDGE) begin
            spi_miso <= shift[31];
        end else begin
            spi_miso <= 1'b0;
        end
    end

    // request toggle with held address and data
    always_ff @(posedge spi_clk or negedge rst_n) begin
        if (!rst_n) begin
            request      <= 1'b0;
            hold_write   <= 1'b0;
            hold_address <= 7'd0;
            hold_data    <= 24'd0;
        end else if (count == COMMAND_EDGE && shift_in[7]) begin
            request      <= ~request;
            hold_write   <= 1'b0;
            hold_address <= shift_in[6:0];
        end else if (count == WRITE_EDGE && !reading) begin
            request      <= ~request;
            hold_write   <= 1'b1;
            hold_address <= command[6:0];
            hold_data    <= shift_in[23:0];
        end
    end

    // acknowledge
    sync_cell u_acknowledge_sync (
        .clk   (spi_clk),
        .rst_n (rst_n),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    assign answered = acknowledge_sync == request;

endmodule
