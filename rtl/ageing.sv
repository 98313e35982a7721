module ageing (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [23:0] age_period,
    input  logic        age_write,
    input  logic        tag_write,
    output logic [9:0]  expired_next
);

    localparam int SNAPSHOTS = 7;
    localparam logic [9:0] ENTRIES = 10'd512;

    logic [9:0]  prescale;
    logic [23:0] period_count;
    logic [23:0] period_next;
    logic        period_end;
    logic [2:0]  snapshot_count;
    logic [9:0]  written [SNAPSHOTS];
    logic [9:0]  expired_count;
    logic [9:0]  expired_base;
    logic [9:0]  expired_less;

    // period timer in units of 1024 cycles, the end decided a cycle ahead
    assign period_next = period_count + 24'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prescale <= 10'd0;
            period_count <= 24'd0;
            period_end <= 1'b0;
        end else if (age_write) begin
            prescale <= 10'd0;
            period_count <= 24'd0;
            period_end <= 1'b0;
        end else begin
            prescale <= prescale + 10'd1;
            period_end <= (age_period != 24'd0) & (prescale == 10'd1022) & (period_next == age_period);
            if (period_end) begin
                period_count <= 24'd0;
            end else if (&prescale) begin
                period_count <= period_next;
            end
        end
    end

    // a period end acts before a tag write of the same cycle
    always_comb begin
        expired_base = expired_count;
        if (period_end) begin
            if ((snapshot_count == 3'(SNAPSHOTS)) & ~written[SNAPSHOTS - 1][9]) begin
                expired_base = ENTRIES - written[SNAPSHOTS - 1];
            end else begin
                expired_base = 10'd0;
            end
        end
    end

    assign expired_less = (expired_base == 10'd0) ? 10'd0 : expired_base - 10'd1;
    assign expired_next = tag_write ? expired_less : expired_base;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snapshot_count <= 3'd0;
            expired_count <= 10'd0;
            for (int index = 0; index < SNAPSHOTS; index++) begin
                written[index] <= 10'd0;
            end
        end else if (age_write) begin
            snapshot_count <= 3'd0;
            expired_count <= 10'd0;
            for (int index = 0; index < SNAPSHOTS; index++) begin
                written[index] <= 10'd0;
            end
        end else begin
            expired_count <= expired_next;
            if (period_end & (snapshot_count != 3'(SNAPSHOTS))) begin
                snapshot_count <= snapshot_count + 3'd1;
            end
            for (int index = 0; index < SNAPSHOTS; index++) begin
                if (period_end) begin
                    if (index == 0) begin
                        written[index] <= {9'd0, tag_write};
                    end else begin
                        written[index] <= written[index - 1] + {9'd0, tag_write & ~written[index - 1][9]};
                    end
                end else begin
                    written[index] <= written[index] + {9'd0, tag_write & ~written[index][9]};
                end
            end
        end
    end

endmodule
