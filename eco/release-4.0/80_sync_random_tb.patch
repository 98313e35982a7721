diff -ruN a/tb/sync_random/sync_random_pkg.sv b/tb/sync_random/sync_random_pkg.sv
--- /dev/null
+++ b/tb/sync_random/sync_random_pkg.sv
@@ -0,0 +1,94 @@
+package sync_random_pkg;
+
+    int unsigned seed = 1;
+    real         forced_delay = -1.0;
+    real         window_ns = 0.0;
+    bit          started = 1'b0;
+
+    // latest change of any bit of a bus, by the bus's name
+    realtime     bus_change [string];
+
+    function automatic void start();
+        string text;
+        if (started) begin
+            return;
+        end
+        void'($value$plusargs("sync_seed=%d", seed));
+        void'($value$plusargs("sync_delay=%f", forced_delay));
+        void'($value$plusargs("sync_window_ns=%f", window_ns));
+        if (forced_delay >= 1.0 || window_ns < 0.0) begin
+            $display("ERROR sync_random: a delay must stay below one period and a window at or above 0 ns");
+            $display("BENCH FAIL");
+            $finish;
+        end
+        text = forced_delay >= 0.0 ? $sformatf("%0.3f of a period at every crossing", forced_delay)
+                                   : "delay drawn for each crossing";
+        $display("sync_random: seed %0d, %s, window %0.3f ns", seed, text, window_ns);
+        started = 1'b1;
+    endfunction
+
+    function automatic int unsigned next_state(input int unsigned state);
+        int unsigned next;
+        next = state ^ (state << 13);
+        next ^= next >> 17;
+        next ^= next << 5;
+        return next;
+    endfunction
+
+    // one stream for each name, from the seed
+    function automatic int unsigned first_state(input string name);
+        int unsigned hash;
+        start();
+        hash = 32'h811c_9dc5;
+        for (int i = 0; i < name.len(); i++) begin
+            hash = (hash ^ int'(name[i])) * 32'h0100_0193;
+        end
+        hash ^= seed * 32'h9e37_79b9;
+        hash ^= hash >> 16;
+        hash *= 32'h85eb_ca6b;
+        hash ^= hash >> 13;
+        hash *= 32'hc2b2_ae35;
+        hash ^= hash >> 16;
+        return next_state(hash == 0 ? 32'h1 : hash);
+    endfunction
+
+    function automatic real fraction(input int unsigned state);
+        if (forced_delay >= 0.0) begin
+            return forced_delay;
+        end
+        return real'(state % 1000) / 1000.0;
+    endfunction
+
+    function automatic bit coin(input int unsigned state);
+        return state[16];
+    endfunction
+
+    // the bits of a generate loop form one bus: the name without its loop indices
+    function automatic string bus_name(input string name);
+        string bus;
+        bit    in_index;
+        bus = "";
+        in_index = 1'b0;
+        for (int i = 0; i < name.len(); i++) begin
+            if (name[i] == "[") begin
+                in_index = 1'b1;
+            end else if (name[i] == "]") begin
+                in_index = 1'b0;
+            end else if (!in_index) begin
+                bus = {bus, string'(name[i])};
+            end
+        end
+        return bus;
+    endfunction
+
+    function automatic void note_change(input string bus, input realtime time_ns);
+        if (!bus_change.exists(bus) || bus_change[bus] < time_ns) begin
+            bus_change[bus] = time_ns;
+        end
+    endfunction
+
+    function automatic bit latest_of_bus(input string bus, input realtime time_ns);
+        return !bus_change.exists(bus) || bus_change[bus] <= time_ns;
+    endfunction
+
+endpackage
diff -ruN a/tb/sync_random/sync_cell.sv b/tb/sync_random/sync_cell.sv
--- /dev/null
+++ b/tb/sync_random/sync_cell.sv
@@ -0,0 +1,174 @@
+// Stands in for the RTL's synchronizer in simulation only. Its first stage sees the input and the release
+// of the reset later by part of a period of clk (from +sync_seed for each bus, or +sync_delay), so a change
+// that comes that close before an edge is taken one edge late, as a flop that resolves to the old value.
+// Within +sync_window_ns before that point a change resolves either way at random.
+module sync_cell #(
+    parameter int STAGES = 2  // 2, 3 or 4
+) (
+    input  logic clk,
+    input  logic rst_n,
+    input  logic d,
+    output logic q
+);
+
+    import sync_random_pkg::*;
+
+    logic stage1;
+    logic stage2;
+
+    string       name;
+    string       bus;
+    int unsigned state;
+    real         delay_fraction;
+
+    // input since the last edge
+    logic        base;
+    bit          base_known = 1'b0;
+    realtime     change_times [$];
+    logic        change_values [$];
+    realtime     release_time = -1.0;
+
+    // clock
+    realtime     last_edge = -1.0;
+    realtime     shortest = 0.0;
+
+    int          events = 0;
+    int          late = 0;
+
+    initial begin
+        name = $sformatf("%m");
+        bus = bus_name(name);
+        state = first_state(bus);
+        delay_fraction = fraction(state);
+        state = first_state(name);
+    end
+
+    always @(posedge clk) begin
+        if (last_edge >= 0.0 && (shortest == 0.0 || $realtime - last_edge < shortest)) begin
+            shortest = $realtime - last_edge;
+        end
+        last_edge = $realtime;
+    end
+
+    always @(posedge d or negedge d) begin
+        change_times.push_back($realtime);
+        change_values.push_back(d);
+        note_change(bus, $realtime);
+    end
+
+    always @(posedge rst_n) begin
+        release_time = $realtime;
+        note_change(bus, $realtime);
+    end
+
+    // the value that the first stage takes at this edge
+    function automatic logic first_stage();
+        realtime seen;
+        realtime latest;
+        logic    value;
+        logic    previous;
+        bit      released;
+        bit      event_pending;
+        seen = $realtime - delay_fraction * shortest;
+        value = base_known ? base : d;
+        previous = value;
+        latest = -1.0;
+        foreach (change_times[i]) begin
+            if (change_times[i] <= seen) begin
+                if (change_times[i] != latest) begin
+                    previous = value;
+                end
+                value = change_values[i];
+                latest = change_times[i];
+            end
+        end
+        released = release_time <= seen;
+
+        // the latest event seen within the window resolves either way, unless a later bit of its bus follows; one
+        // at the last edge or before it was launched by a clock edge and has settled
+        if (window_ns > 0.0) begin
+            if (release_time > $realtime - shortest && released && release_time > seen - window_ns &&
+                release_time >= latest) begin
+                state = next_state(state);
+                released = !coin(state);
+            end else if (latest > $realtime - shortest && latest > seen - window_ns && previous != value &&
+                         latest_of_bus(bus, latest)) begin
+                state = next_state(state);
+                if (coin(state)) begin
+                    value = previous;
+                end
+            end
+        end
+        if (!released) begin
+            value = 1'b0;
+        end
+
+        event_pending = (change_times.size() > 0 && d != base) || release_time >= 0.0;
+        if (event_pending) begin
+            events++;
+            if (value != d) begin
+                late++;
+            end
+        end
+        base = d;
+        base_known = 1'b1;
+        change_times.delete();
+        change_values.delete();
+        release_time = -1.0;
+        return value;
+    endfunction
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            base = d;
+            base_known = 1'b1;
+            change_times.delete();
+            change_values.delete();
+            release_time = -1.0;
+            stage1 <= 1'b0;
+            stage2 <= 1'b0;
+        end else begin
+            stage1 <= first_stage();
+            stage2 <= stage1;
+        end
+    end
+
+    if (STAGES == 3) begin : g_third
+        logic stage3;
+
+        always @(posedge clk or negedge rst_n) begin
+            if (!rst_n) begin
+                stage3 <= 1'b0;
+            end else begin
+                stage3 <= stage2;
+            end
+        end
+
+        assign q = stage3;
+    end else if (STAGES == 4) begin : g_fourth
+        logic stage3;
+        logic stage4;
+
+        always @(posedge clk or negedge rst_n) begin
+            if (!rst_n) begin
+                stage3 <= 1'b0;
+                stage4 <= 1'b0;
+            end else begin
+                stage3 <= stage2;
+                stage4 <= stage3;
+            end
+        end
+
+        assign q = stage4;
+    end else begin : g_two
+        assign q = stage2;
+    end
+
+    final begin
+        if (events > 0) begin
+            $display("sync_random: %s: delay %0.3f of %0.2f ns, %0d of %0d changes resolved late", name,
+                     delay_fraction, shortest, late, events);
+        end
+    end
+
+endmodule
diff -ruN a/tb/sync_random/reset_sync.sv b/tb/sync_random/reset_sync.sv
--- /dev/null
+++ b/tb/sync_random/reset_sync.sv
@@ -0,0 +1,109 @@
+// Stands in for the RTL's reset synchronizer in simulation only. The reset asserts at once, and the first
+// stage sees the release later by part of a period of clk, and within +sync_window_ns at random, as sync_cell
+// does.
+module reset_sync #(
+    parameter int STAGES = 2  // 2 or 3
+) (
+    input  logic clk,
+    input  logic rst_n_in,
+    input  logic test_mode,
+    output logic rst_n_out
+);
+
+    import sync_random_pkg::*;
+
+    logic stage1;
+    logic stage2;
+    logic released;
+
+    string       name;
+    int unsigned state;
+    real         delay_fraction;
+
+    realtime     release_time = -1.0;
+    realtime     last_edge = -1.0;
+    realtime     shortest = 0.0;
+
+    int          events = 0;
+    int          late = 0;
+
+    initial begin
+        name = $sformatf("%m");
+        state = first_state(name);
+        delay_fraction = fraction(state);
+        state = next_state(state);
+    end
+
+    always @(posedge clk) begin
+        if (last_edge >= 0.0 && (shortest == 0.0 || $realtime - last_edge < shortest)) begin
+            shortest = $realtime - last_edge;
+        end
+        last_edge = $realtime;
+    end
+
+    always @(posedge rst_n_in) begin
+        release_time = $realtime;
+    end
+
+    // 1 once the first stage has seen the release; within the window it resolves either way
+    function automatic logic first_stage();
+        realtime seen;
+        logic    value;
+        seen = $realtime - delay_fraction * shortest;
+        value = release_time <= seen;
+        if (window_ns > 0.0 && release_time > $realtime - shortest && value && release_time > seen - window_ns) begin
+            state = next_state(state);
+            value = !coin(state);
+        end
+        if (release_time >= 0.0) begin
+            events++;
+            if (!value) begin
+                late++;
+            end
+        end
+        release_time = -1.0;
+        return value;
+    endfunction
+
+    always @(posedge clk or negedge rst_n_in) begin
+        if (!rst_n_in) begin
+            release_time = -1.0;
+            stage1 <= 1'b0;
+            stage2 <= 1'b0;
+        end else begin
+            stage1 <= first_stage();
+            stage2 <= stage1;
+        end
+    end
+
+    if (STAGES == 3) begin : g_third
+        logic stage3;
+
+        always @(posedge clk or negedge rst_n_in) begin
+            if (!rst_n_in) begin
+                stage3 <= 1'b0;
+            end else begin
+                stage3 <= stage2;
+            end
+        end
+
+        assign released = stage3;
+    end else begin : g_two
+        assign released = stage2;
+    end
+
+    sg13g2_mux2_1 u_bypass (
+        .A0 (released),
+        .A1 (rst_n_in),
+        .S  (test_mode),
+        .X  (rst_n_out)
+    );
+
+    final begin
+        if (events > 0) begin
+            $display("sync_random: %s: delay %0.3f of %0.2f ns, %0d of %0d releases resolved late", name,
+                     delay_fraction, shortest, late, events);
+        end
+    end
+
+endmodule
