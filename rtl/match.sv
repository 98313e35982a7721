module match (
    input  logic        clk,
    input  logic [63:0] new_tag,
    input  logic [63:0] old_tag,
    input  logic [5:0]  hamming_max,
    input  logic [11:0] slot_window,
    input  logic [12:0] slot_far_low,
    input  logic [12:0] slot_far_high,
    input  logic [7:0]  drift_rate,
    input  logic [9:0]  drift_triple,
    input  logic [7:0]  doppler_tolerance,
    output logic        hit,
    output logic        same_tx
);

    localparam logic [11:0] SLOT_HALF = 12'd1125;
    localparam logic [12:0] SLOT_COUNT = 13'd2250;

    logic [37:0] header_difference;
    logic [5:0]  distance;
    logic [12:0] slot_forward;
    logic [11:0] slot_backward;
    logic [8:0]  doppler_forward;
    logic [7:0]  doppler_backward;

    logic [5:0]  distance_b;
    logic [11:0] slot_distance_b;
    logic [7:0]  doppler_distance_b;
    logic        same_b;

    logic        near;
    logic        beyond;
    logic [10:0] wrap_forward;
    logic [10:0] wrap_backward;
    logic [10:0] slot_span;
    logic        slot_near_ok;
    logic        slot_far_ok;
    logic [8:0]  doppler_excess;

    logic        hamming_ok_c;
    logic        slot_ok_c;
    logic [10:0] slot_span_c;
    logic        doppler_close_c;
    logic [7:0]  doppler_excess_c;
    logic        same_c;

    logic [11:0] span_digits;
    logic [9:0]  drift_multiple [6];
    logic [18:0] drift_product;
    logic [10:0] drift_allowance;

    logic        hamming_ok_d;
    logic        slot_ok_d;
    logic        doppler_close_d;
    logic [7:0]  doppler_excess_d;
    logic [10:0] drift_allowance_d;
    logic        same_d;

    // distances from the captured tag
    assign header_difference = new_tag[37:0] ^ old_tag[37:0];
    assign slot_forward = {1'b0, new_tag[49:38]} - {1'b0, old_tag[49:38]};
    assign slot_backward = old_tag[49:38] - new_tag[49:38];
    assign doppler_forward = {new_tag[57], new_tag[57:50]} - {old_tag[57], old_tag[57:50]};
    assign doppler_backward = old_tag[57:50] - new_tag[57:50];

    always_comb begin
        distance = 6'd0;
        for (int bit_index = 0; bit_index < 38; bit_index++) begin
            distance = distance + {5'd0, header_difference[bit_index]};
        end
    end

    always_ff @(posedge clk) begin
        distance_b <= distance;
        slot_distance_b <= slot_forward[12] ? slot_backward : slot_forward[11:0];
        doppler_distance_b <= doppler_forward[8] ? doppler_backward : doppler_forward[7:0];
        same_b <= (new_tag[49:38] == old_tag[49:38]) & (new_tag[63] == old_tag[63]);
    end

    // slot distance modulo the frame, thresholds
    assign near = slot_distance_b <= SLOT_HALF;
    assign beyond = slot_distance_b > SLOT_COUNT[11:0];
    assign wrap_forward = SLOT_COUNT[10:0] - slot_distance_b[10:0];
    assign wrap_backward = slot_distance_b[10:0] - SLOT_COUNT[10:0];
    assign slot_span = near ? slot_distance_b[10:0] : (beyond ? wrap_backward : wrap_forward);
    assign slot_near_ok = slot_distance_b <= slot_window;
    assign slot_far_ok = ({1'b0, slot_distance_b} >= slot_far_low) & ({1'b0, slot_distance_b} <= slot_far_high);
    assign doppler_excess = {1'b0, doppler_distance_b} - {1'b0, doppler_tolerance};

    always_ff @(posedge clk) begin
        hamming_ok_c <= distance_b <= hamming_max;
        slot_ok_c <= near ? slot_near_ok : slot_far_ok;
        slot_span_c <= slot_span;
        doppler_close_c <= doppler_excess[8] | (doppler_excess == 9'd0);
        doppler_excess_c <= doppler_excess[7:0];
        same_c <= same_b;
    end

    // doppler drift allowance, two bits of the slot span a partial product
    assign span_digits = {1'b0, slot_span_c};

    always_comb begin
        drift_product = 19'd0;
        for (int digit = 0; digit < 6; digit++) begin
            case (span_digits[2*digit +: 2])
                2'd0: drift_multiple[digit] = 10'd0;
                2'd1: drift_multiple[digit] = {2'd0, drift_rate};
                2'd2: drift_multiple[digit] = {1'b0, drift_rate, 1'b0};
                default: drift_multiple[digit] = drift_triple;
            endcase
            drift_product = drift_product + ({9'd0, drift_multiple[digit]} << (2 * digit));
        end
    end

    // the low byte cannot change a comparison with a multiple of 256
    assign drift_allowance = drift_product[18:8];

    always_ff @(posedge clk) begin
        hamming_ok_d <= hamming_ok_c;
        slot_ok_d <= slot_ok_c;
        doppler_close_d <= doppler_close_c;
        doppler_excess_d <= doppler_excess_c;
        drift_allowance_d <= drift_allowance;
        same_d <= same_c;
    end

    assign hit = hamming_ok_d & slot_ok_d & (doppler_close_d | (drift_allowance_d >= {3'd0, doppler_excess_d}));
    assign same_tx = same_d;

endmodule
