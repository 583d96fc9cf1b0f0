--- a/tb/attn_bench.svh
+++ b/tb/attn_bench.svh
@@ -123,10 +123,24 @@
     end
   endtask
 
-  task load_rows(int first, int count, int low = 2, int high = 8);
+  // Sometimes follows row r with a beat of the same kind at row r + 128m,
+  // which must be dropped. Release 1.0 wrote it over row r.
+  task send_stray(logic [2:0] kind, int r, int low, int high, int percent);
+    if ($urandom_range(99) < percent) begin
+      load.send(kind, 10'(r + 128 * int'($urandom_range(7, 1))), random_row(kind == 3'd3, low, high));
+    end
+  endtask
+
+  task load_rows(int first, int count, int low = 2, int high = 8, int stray_percent = 0);
     for (int r = first; r < first + count; r++) begin
       load.send(3'd2, 10'(r), random_row(1'b0, low, high));
+      if (stray_percent > 0) begin
+        send_stray(3'd2, r, low, high, stray_percent);
+      end
       load.send(3'd3, 10'(r), random_row(1'b1, 8, 22));
+      if (stray_percent > 0) begin
+        send_stray(3'd3, r, 8, 22, stray_percent);
+      end
     end
   endtask
 
--- a/tb/attn_load_driver.svh
+++ b/tb/attn_load_driver.svh
@@ -9,9 +9,11 @@
   int gap_percent;
 
   logic [2:0] last_kind;
+  logic [9:0] last_index;
   bit last_pass_valid;
   longint last_accept_cycle = -10;
   longint accepted_beats;
+  longint dropped_rows;
 
   typedef struct {
     logic [2:0] kind;
@@ -41,8 +43,12 @@
   function void taken(logic [2:0] kind, logic [9:0] index, logic [511:0] data);
     port.ld_valid = 1'b0;
     last_kind = kind;
+    last_index = index;
     last_accept_cycle = cycle;
     accepted_beats++;
+    if ((kind == 3'd2 || kind == 3'd3) && index >= 128) begin
+      dropped_rows++;
+    end
     history.push_back('{kind, index, cycle});
     if (history.size() > 64) begin
       void'(history.pop_front());
@@ -96,8 +102,16 @@
         case (history[i].kind)
           3'd0: key_known[history[i].index] = 1'b0;
           3'd1: value_known[history[i].index] = 1'b0;
-          3'd2: query_known[history[i].index[6:0]] = 1'b0;
-          3'd3: gradient_known[history[i].index[6:0]] = 1'b0;
+          3'd2: begin
+            if (history[i].index < 128) begin
+              query_known[history[i].index[6:0]] = 1'b0;
+            end
+          end
+          3'd3: begin
+            if (history[i].index < 128) begin
+              gradient_known[history[i].index[6:0]] = 1'b0;
+            end
+          end
           default: begin
           end
         endcase
@@ -129,9 +143,14 @@
         if (pins.ld_ready !== 1'b0 && pins.ld_ready !== 1'b1) begin
           error($sformatf("ld_ready is %b", pins.ld_ready));
         end
-        if (cycle == last_accept_cycle && (last_kind == 3'd2 || last_kind == 3'd3) && pins.ld_ready !== 1'b0) begin
+        if (cycle == last_accept_cycle && (last_kind == 3'd2 || last_kind == 3'd3) && last_index < 128 && pins.ld_ready !== 1'b0) begin
           error("ld_ready high in the cycle after a Q or dO beat");
         end
+        // A row of 128 or more is dropped with no store write behind it. No
+        // run sends one while a BIST request could be pending.
+        if (cycle == last_accept_cycle && (last_kind == 3'd2 || last_kind == 3'd3) && last_index >= 128 && pins.ld_ready !== 1'b1) begin
+          error($sformatf("ld_ready low in the cycle after a dropped beat of kind %0d, row %0d", last_kind, last_index));
+        end
         if (cycle == last_accept_cycle && last_kind == 3'd4 && last_pass_valid && pins.ld_ready !== 1'b0) begin
           error("ld_ready high in the cycle after a pass command");
         end
--- a/tb/attn_ring_host.svh
+++ b/tb/attn_ring_host.svh
@@ -3,7 +3,7 @@
 
   localparam int LATENCY = 2;
   localparam int FIRST_TAKEN_EDGE = 3;
-  localparam logic [31:0] ID_VALUE = 32'h4154_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4154_0002;
   localparam realtime RING_PERIOD = 4.0;
 
   typedef struct {
--- a/tb/attn_runs.svh
+++ b/tb/attn_runs.svh
@@ -982,6 +982,8 @@
   // ---------------------------------------------------------------------------
   // random mixed traffic
 
+  localparam int STRAY_PERCENT = 8;
+
   task run_random();
     int loaded_keys;
     int loaded_rows;
@@ -993,7 +995,9 @@
     loaded_keys = int'($urandom_range(300, 40));
     loaded_rows = int'($urandom_range(8, 2));
     load_keys(0, loaded_keys, 1, 9);
-    load_rows(0, loaded_rows, 1, 9);
+    load_rows(0, loaded_rows, 1, 9, STRAY_PERCENT);
+    send_stray(3'd2, int'($urandom_range(loaded_rows - 1)), 1, 9, 100);
+    send_stray(3'd3, int'($urandom_range(loaded_rows - 1)), 8, 22, 100);
     operations = 0;
     while (operations < 40 && cycle < 36000) begin
       int choice;
@@ -1014,7 +1018,7 @@
       end else if (choice < 25) begin
         int first;
         first = int'($urandom_range(loaded_rows));
-        load_rows(first, 1, 1, 9);
+        load_rows(first, 1, 1, 9, STRAY_PERCENT);
         if (first + 1 > loaded_rows) begin
           loaded_rows = first + 1;
         end
@@ -1026,8 +1030,16 @@
           ring.write_bias(int'($urandom_range(15)), int'($urandom_range(4095)) - 2048);
         end
       end else if (choice < 40) begin
-        if ($urandom_range(1)) begin
+        int dropped;
+        dropped = int'($urandom_range(2));
+        if (dropped == 0) begin
           load.send(3'(5 + $urandom_range(2)), 10'($urandom), random_row(1'b0, 2, 8));
+        end else if (dropped == 1) begin
+          if ($urandom_range(1) == 1) begin
+            send_stray(3'd2, int'($urandom_range(loaded_rows - 1)), 1, 9, 100);
+          end else begin
+            send_stray(3'd3, int'($urandom_range(loaded_rows - 1)), 8, 22, 100);
+          end
         end else begin
           load.send_pass(($urandom_range(1)) ? 0 : 1025 + int'($urandom_range(1000)), 2, 1'($urandom_range(1)), 0);
         end
@@ -1059,4 +1071,146 @@
     load.wait_idle();
     partner.withhold = 1'b0;
     load.gap_percent = 0;
+    note($sformatf("%0d Q and dO beats at rows 128 and above, dropped", load.dropped_rows));
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Q and dO beats at rows 128 and above
+
+  typedef struct {
+    logic [2:0] kind;
+    logic [9:0] index;
+    logic [511:0] data;
+  } offered_t;
+
+  offered_t stream[$];
+
+  function void add_beat(logic [2:0] kind, int index);
+    offered_t beat;
+    beat.kind = kind;
+    beat.index = 10'(index);
+    beat.data = random_row(kind == 3'd3, (kind == 3'd3) ? 8 : 2, (kind == 3'd3) ? 22 : 8);
+    stream.push_back(beat);
+  endfunction
+
+  function void add_pass(int keys, int rows, bit backward, int head);
+    offered_t beat;
+    beat.kind = 3'd4;
+    beat.index = '0;
+    beat.data = pass_command(keys, rows, backward, head);
+    stream.push_back(beat);
+  endfunction
+
+  // Offers the stream with ld_valid held high, starting in a cycle in which
+  // ld_ready is high, and records ld_ready in each cycle and the beat taken at
+  // its end (a, b, c, or a dot). Cycle 0 is the first cycle offered.
+  task offer_stream(input int cycles, output string ready, output string taken);
+    string letters = "abcdefgh";
+    int next;
+    logic level;
+
+    wait_cycles(4);
+    while (pins.ld_ready !== 1'b1) begin
+      tick();
+    end
+    next = 0;
+    ready = "";
+    taken = "";
+    for (int c = 0; c < cycles; c++) begin
+      if (next < stream.size()) begin
+        port.ld_valid = 1'b1;
+        port.ld_kind = stream[next].kind;
+        port.ld_index = stream[next].index;
+        port.ld_data = stream[next].data;
+      end else begin
+        port.ld_valid = 1'b0;
+      end
+      level = pins.ld_ready;
+      ready = {ready, (level === 1'b1) ? "1" : (level === 1'b0) ? "0" : "x"};
+      if (next < stream.size() && level === 1'b1) begin
+        @(posedge port.clk);
+        #(period / 8.0);
+        load.taken(stream[next].kind, stream[next].index, stream[next].data);
+        taken = {taken, letters.substr(next, next)};
+        next++;
+        port.ld_valid = (next < stream.size());
+      end else begin
+        taken = {taken, "."};
+      end
+      tick();
+    end
+    port.ld_valid = 1'b0;
+    stream.delete();
+  endtask
+
+  task check_stream(string name, string want_ready, string want_taken);
+    string ready;
+    string taken;
+    offer_stream(want_ready.len(), ready, taken);
+    if (ready != want_ready || taken != want_taken) begin
+      error($sformatf("%s: ld_ready by cycle %s and beats taken %s, expected %s and %s", name, ready, taken, want_ready, want_taken));
+    end else begin
+      note($sformatf("%s: ld_ready by cycle %s, beats taken %s", name, ready, taken));
+    end
+  endtask
+
+  task run_rows();
+    int strays[5] = '{128, 200, 265, 522, 1023};
+    string names[2] = '{"Q", "dO"};
+    string modes[2] = '{"forward", "backward"};
+    logic [2:0] kind;
+    logic [31:0] value;
+    int first_beats;
+
+    ring.write_scale(-1);
+    ring.write_bias(5, 40);
+    load_keys(0, 16);
+    load_rows(0, 128);
+    first_beats = beats_checked;
+
+    // every case of the load stream table, once with Q and once with dO
+    // beats, and rows with each of index bits 7 to 9 set alone
+    for (int k = 0; k < 2; k++) begin
+      kind = (k == 1) ? 3'd3 : 3'd2;
+      foreach (strays[i]) begin
+        add_beat(kind, strays[i]);
+        check_stream($sformatf("%s %0d alone", names[k], strays[i]), "1111", "a...");
+      end
+
+      add_beat(kind, 200);
+      add_beat(kind, 5);
+      check_stream($sformatf("%s 200, then %s 5", names[k], names[k]), "1101", "ab..");
+
+      // release 1.0 wrote the dropped beat over the valid one's row
+      add_beat(kind, 5);
+      add_beat(kind, 133);
+      check_stream($sformatf("%s 5, then %s 133", names[k], names[k]), "1011", "a.b.");
+      add_beat(kind, 127);
+      add_beat(kind, 255);
+      check_stream($sformatf("%s 127, then %s 255", names[k], names[k]), "1011", "a.b.");
+
+      add_beat(3'd0, 7);
+      add_beat(kind, 200);
+      add_beat(3'd0, 8);
+      check_stream($sformatf("K 7, then %s 200, then K 8", names[k]), "1111", "abc.");
+
+      // release 1.0 wrote row 130 over row 2, which the pass reads
+      add_beat(kind, 130);
+      add_pass(16, 4, k == 1, 5);
+      check_stream($sformatf("%s 130, then a %s pass", names[k], modes[k]), "1100", "ab..");
+      load.wait_idle();
+    end
+
+    // every row of both stores against the model: rows written above hold
+    // their beats, and the rest hold what was loaded at the start
+    run_pass(16, 128, 1'b0, 5);
+    run_pass(16, 128, 1'b1, 5);
+    if (beats_checked - first_beats != 4 * 4 + 4 + 128 * 4 + 128) begin
+      error($sformatf("passes gave %0d link beats, expected %0d", beats_checked - first_beats, 4 * 4 + 4 + 128 * 4 + 128));
+    end
+
+    ring.read(8'h00, value);
+    if (value !== 32'h4154_0002) begin
+      error($sformatf("ID: expected 41540002, seen %h", value));
+    end
   endtask
--- a/tb/attn_tb.sv
+++ b/tb/attn_tb.sv
@@ -195,6 +195,7 @@
       "golden": bench.run_golden();
       "random": bench.run_random();
       "width": bench.run_width();
+      "rows": bench.run_rows();
       default: error($sformatf("no test named %s", test_name));
     endcase
 
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -14,7 +14,7 @@
 # The clock gate is a kit cell, so its model comes from the platform.
 BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
 
-BENCH_RUNS := workload keys credits resets bist special ring golden random-1 random-2 random-3 width
+BENCH_RUNS := workload keys credits resets bist special ring golden random-1 random-2 random-3 width rows
 
 # run name to plusargs: random-2 gives +test=random +seed=2
 bench_test = $(word 1,$(subst -, ,$(1)))
