--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -22,7 +22,7 @@
   input  logic        bist_running
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4154_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4154_0002;
   localparam logic [7:0] ADDRESS_ID = 8'h00;
   localparam logic [7:0] ADDRESS_SCALE = 8'h01;
   localparam logic [7:0] ADDRESS_STATUS = 8'h02;
--- a/rtl/load_unit.sv
+++ b/rtl/load_unit.sv
@@ -54,6 +54,7 @@
 
   logic ready;
   logic accept;
+  logic query_kind;
   logic query_beat;
   logic command_ok;
   logic pass_pending_next;
@@ -70,7 +71,11 @@
   // asynchronously asserted reset to refuse a beat in the cycle reset arrives.
   assign ld_ready = ready && !rst;
   assign accept = ld_valid && ld_ready;
-  assign query_beat = ld_kind == KIND_QUERY || ld_kind == KIND_GRADIENT;
+  assign query_kind = ld_kind == KIND_QUERY || ld_kind == KIND_GRADIENT;
+
+  // A Q or dO row at 128 or above is dropped like a reserved kind, so it
+  // neither writes the store nor holds ld_ready low for a second cycle.
+  assign query_beat = query_kind && ld_index[9:7] == '0;
 
   always_comb begin
     pass_pending_next = pass_pending;
@@ -112,12 +117,13 @@
 
   assign beat_row = beat_index[6:0];
 
-  // Reserved kinds and out-of-range commands are taken and dropped here.
+  // Reserved kinds, rows out of range and out-of-range commands are taken and
+  // dropped here.
   always_ff @(posedge clk) begin
     if (rst) begin
       beat_valid <= 1'b0;
     end else begin
-      beat_valid <= accept && (ld_kind <= KIND_GRADIENT || command_ok);
+      beat_valid <= accept && (ld_kind <= KIND_VALUE || query_beat || command_ok);
     end
   end
 
