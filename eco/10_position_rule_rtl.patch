--- a/rtl/goslarite_chip.sv
+++ b/rtl/goslarite_chip.sv
@@ -93,6 +93,7 @@
     logic [23:0]  cfg_age_period;
     logic         cfg_age_write;
     logic [3:0]   cfg_max_flip_weight;
+    logic         cfg_position_rule;
 
     // output queue
     logic         msg_push;
@@ -480,6 +481,7 @@
         .cfg_doppler_tolerance (cfg_doppler_tolerance),
         .cfg_age_period        (cfg_age_period),
         .cfg_age_write         (cfg_age_write),
+        .cfg_position_rule     (cfg_position_rule),
         .job_valid             (job_valid),
         .job_count             (job_count),
         .job_row0              (job_row0),
@@ -581,6 +583,7 @@
         .cfg_age_period        (cfg_age_period),
         .cfg_age_write         (cfg_age_write),
         .cfg_max_flip_weight   (cfg_max_flip_weight),
+        .cfg_position_rule     (cfg_position_rule),
         .link_reset            (link_reset),
         .core_reset            (core_reset),
         .count_burst           (count_burst),
--- a/rtl/match.sv
+++ b/rtl/match.sv
@@ -9,6 +9,9 @@
     input  logic [7:0]  drift_rate,
     input  logic [9:0]  drift_triple,
     input  logic [7:0]  doppler_tolerance,
+    input  logic        position_rule,
+    input  logic        new_repeating,
+    input  logic        old_repeating,
     output logic        hit,
     output logic        same_tx
 );
@@ -27,6 +30,12 @@
     logic [11:0] slot_distance_b;
     logic [7:0]  doppler_distance_b;
     logic        same_b;
+    logic        pos;
+    logic        same_slot;
+    logic        same_channel;
+    logic        other_beam;
+    logic        repeat_differs;
+    logic        blocked_b;
 
     logic        near;
     logic        beyond;
@@ -70,11 +79,21 @@
         end
     end
 
+    // position rule: a report pairs only with another beam of its slot and channel, and a pair from two
+    // slots needs equal repeat indicators
+    assign pos = ~new_repeating | ~old_repeating;
+    assign same_slot = new_tag[49:38] == old_tag[49:38];
+    assign same_channel = new_tag[63] == old_tag[63];
+    assign other_beam = new_tag[62:58] != old_tag[62:58];
+    assign repeat_differs = new_tag[37:36] != old_tag[37:36];
+
     always_ff @(posedge clk) begin
         distance_b <= distance;
         slot_distance_b <= slot_forward[12] ? slot_backward : slot_forward[11:0];
         doppler_distance_b <= doppler_forward[8] ? doppler_backward : doppler_forward[7:0];
-        same_b <= (new_tag[49:38] == old_tag[49:38]) & (new_tag[63] == old_tag[63]);
+        same_b <= same_slot & same_channel;
+        blocked_b <= position_rule
+                   & ((pos & ~(same_slot & same_channel & other_beam)) | (~same_slot & repeat_differs));
     end
 
     // slot distance modulo the frame, thresholds
@@ -88,7 +107,7 @@
     assign doppler_excess = {1'b0, doppler_distance_b} - {1'b0, doppler_tolerance};
 
     always_ff @(posedge clk) begin
-        hamming_ok_c <= distance_b <= hamming_max;
+        hamming_ok_c <= (distance_b <= hamming_max) & ~blocked_b;
         slot_ok_c <= near ? slot_near_ok : slot_far_ok;
         slot_span_c <= slot_span;
         doppler_close_c <= doppler_excess[8] | (doppler_excess == 9'd0);
--- a/rtl/search.sv
+++ b/rtl/search.sv
@@ -13,6 +13,7 @@
     input  logic [7:0]   cfg_doppler_tolerance,
     input  logic [23:0]  cfg_age_period,
     input  logic         cfg_age_write,
+    input  logic         cfg_position_rule,
     output logic         job_valid,
     output logic [2:0]   job_count,
     output logic [8:0]   job_row0,
@@ -55,6 +56,7 @@
     logic [11:0] slot_window;
     logic [7:0]  drift_rate;
     logic [7:0]  doppler_tolerance;
+    logic        position_rule;
     logic [9:0]  expired_count;
     logic [9:0]  expired_next;
     logic        start_clock;
@@ -86,6 +88,10 @@
     logic [63:0] odd_dout;
     logic [63:0] odd_capture;
 
+    logic        new_repeating;
+    logic        even_repeating;
+    logic        odd_repeating;
+
     logic        even_hit;
     logic        even_same;
     logic        odd_hit;
@@ -158,6 +164,7 @@
         slot_window <= cfg_slot_window;
         drift_rate <= cfg_drift_rate;
         doppler_tolerance <= cfg_doppler_tolerance;
+        position_rule <= cfg_position_rule;
         expired_count <= expired_next;
     end
 
@@ -266,6 +273,20 @@
         odd_capture <= odd_dout;
     end
 
+    // message types whose content repeats from one transmission to the next
+    // Each octet arrives lsb first, so the type field of tag bits [35:30] has its msb at bit 30.
+    function automatic logic repeating(input logic [5:0] field);
+        case ({field[0], field[1], field[2], field[3], field[4], field[5]})
+            6'd5, 6'd7, 6'd8, 6'd10, 6'd13, 6'd14, 6'd15, 6'd16, 6'd20, 6'd22, 6'd23, 6'd24, 6'd25: return 1'b1;
+            default: return 1'b0;
+        endcase
+    endfunction
+
+    // type classes, the new tag's shared by both lanes
+    assign new_repeating = repeating(new_tag[35:30]);
+    assign even_repeating = repeating(even_capture[35:30]);
+    assign odd_repeating = repeating(odd_capture[35:30]);
+
     // match lanes
     match u_match_even (
         .clk               (clk),
@@ -278,6 +299,9 @@
         .drift_rate        (drift_rate),
         .drift_triple      (drift_triple),
         .doppler_tolerance (doppler_tolerance),
+        .position_rule     (position_rule),
+        .new_repeating     (new_repeating),
+        .old_repeating     (even_repeating),
         .hit               (even_hit),
         .same_tx           (even_same)
     );
@@ -293,6 +317,9 @@
         .drift_rate        (drift_rate),
         .drift_triple      (drift_triple),
         .doppler_tolerance (doppler_tolerance),
+        .position_rule     (position_rule),
+        .new_repeating     (new_repeating),
+        .old_repeating     (odd_repeating),
         .hit               (odd_hit),
         .same_tx           (odd_same)
     );
--- a/rtl/spi_regs.sv
+++ b/rtl/spi_regs.sv
@@ -15,6 +15,7 @@
     output logic [23:0] cfg_age_period,
     output logic        cfg_age_write,
     output logic [3:0]  cfg_max_flip_weight,
+    output logic        cfg_position_rule,
     output logic        link_reset,
     output logic        core_reset,
     input  logic        count_burst,
@@ -43,6 +44,7 @@
     localparam logic [6:0] ADDRESS_DOPPLER_TOLERANCE = 7'h07;
     localparam logic [6:0] ADDRESS_MAX_FLIP_WEIGHT   = 7'h08;
     localparam logic [6:0] ADDRESS_AGE_PERIOD        = 7'h09;
+    localparam logic [6:0] ADDRESS_POSITION_RULE     = 7'h0A;
     localparam logic [6:0] ADDRESS_BURSTS            = 7'h10;
     localparam logic [6:0] ADDRESS_CUT_BURSTS        = 7'h11;
     localparam logic [6:0] ADDRESS_DUPLICATES        = 7'h12;
@@ -213,6 +215,17 @@
         end
     end
 
+    // position rule enable
+    // A plain enable flop rather than a config_register, because the ECO on the routed top can add flops
+    // only on clock nets that the top already has.
+    always_ff @(posedge core_clk or negedge sys_rst_n) begin
+        if (!sys_rst_n) begin
+            cfg_position_rule <= 1'b1;
+        end else if (serve_write && hold_address == ADDRESS_POSITION_RULE) begin
+            cfg_position_rule <= hold_data[0];
+        end
+    end
+
     // domain reset pulses
     always_ff @(posedge core_clk or negedge sys_rst_n) begin
         if (!sys_rst_n) begin
@@ -283,6 +296,7 @@
             ADDRESS_DOPPLER_TOLERANCE: read_value = {24'd0, cfg_doppler_tolerance};
             ADDRESS_MAX_FLIP_WEIGHT:   read_value = {28'd0, cfg_max_flip_weight};
             ADDRESS_AGE_PERIOD:        read_value = {8'd0, cfg_age_period};
+            ADDRESS_POSITION_RULE:     read_value = {31'd0, cfg_position_rule};
             ADDRESS_BURSTS:            read_value = counter_value[0];
             ADDRESS_CUT_BURSTS:        read_value = counter_value[1];
             ADDRESS_DUPLICATES:        read_value = counter_value[2];
