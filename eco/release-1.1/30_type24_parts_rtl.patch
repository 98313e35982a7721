--- a/rtl/match.sv
+++ b/rtl/match.sv
@@ -12,6 +12,8 @@
     input  logic        position_rule,
     input  logic        new_repeating,
     input  logic        old_repeating,
+    input  logic        new_static,
+    input  logic        old_static,
     output logic        hit,
     output logic        same_tx
 );
@@ -35,6 +37,7 @@
     logic        same_channel;
     logic        other_beam;
     logic        repeat_differs;
+    logic        parts_differ;
     logic        blocked_b;
 
     logic        near;
@@ -87,13 +90,19 @@
     assign other_beam = new_tag[62:58] != old_tag[62:58];
     assign repeat_differs = new_tag[37:36] != old_tag[37:36];
 
+    // type 24 parts: a static data report pairs only with its own part, told by tag bit 5, unless both are
+    // copies of one transmission
+    assign parts_differ = (new_static | old_static) & (new_tag[5] ^ old_tag[5]);
+
     always_ff @(posedge clk) begin
         distance_b <= distance;
         slot_distance_b <= slot_forward[12] ? slot_backward : slot_forward[11:0];
         doppler_distance_b <= doppler_forward[8] ? doppler_backward : doppler_forward[7:0];
         same_b <= same_slot & same_channel;
         blocked_b <= position_rule
-                   & ((pos & ~(same_slot & same_channel & other_beam)) | (~same_slot & repeat_differs));
+                   & ((pos & ~(same_slot & same_channel & other_beam))
+                      | (~same_slot & repeat_differs)
+                      | (~(same_slot & same_channel & other_beam) & parts_differ));
     end
 
     // slot distance modulo the frame, thresholds
--- a/rtl/search.sv
+++ b/rtl/search.sv
@@ -91,6 +91,9 @@
     logic        new_repeating;
     logic        even_repeating;
     logic        odd_repeating;
+    logic        new_static;
+    logic        even_static;
+    logic        odd_static;
 
     logic        even_hit;
     logic        even_same;
@@ -287,6 +290,11 @@
     assign even_repeating = repeating(even_capture[35:30]);
     assign odd_repeating = repeating(odd_capture[35:30]);
 
+    // type 24, the static data report, in the same bit order
+    assign new_static = new_tag[35:30] == 6'b000110;
+    assign even_static = even_capture[35:30] == 6'b000110;
+    assign odd_static = odd_capture[35:30] == 6'b000110;
+
     // match lanes
     match u_match_even (
         .clk               (clk),
@@ -302,6 +310,8 @@
         .position_rule     (position_rule),
         .new_repeating     (new_repeating),
         .old_repeating     (even_repeating),
+        .new_static        (new_static),
+        .old_static        (even_static),
         .hit               (even_hit),
         .same_tx           (even_same)
     );
@@ -320,6 +330,8 @@
         .position_rule     (position_rule),
         .new_repeating     (new_repeating),
         .old_repeating     (odd_repeating),
+        .new_static        (new_static),
+        .old_static        (odd_static),
         .hit               (odd_hit),
         .same_tx           (odd_same)
     );
