--- a/rtl/pae_fold.sv
+++ b/rtl/pae_fold.sv
@@ -26,6 +26,7 @@
   output logic                          evt_issue_wait,
   output logic                          evt_issued,
   output logic                          evt_replaced,
+  output logic                          evt_dropped,
 
   output logic [BANKS-1:0]              bank_rd_valid,
   output logic [BANKS-1:0][INDEX_W-1:0] bank_rd_index,
@@ -384,8 +385,10 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       evt_replaced <= 1'b0;
+      evt_dropped <= 1'b0;
     end else begin
       evt_replaced <= slot_valid[3] && replace;
+      evt_dropped <= slot_valid[3] && point.fold && !hit && !replace;
     end
   end
 
--- a/rtl/pae_pkg.sv
+++ b/rtl/pae_pkg.sv
@@ -104,7 +104,7 @@
   localparam logic [7:0] REG_ISSUE_WAIT = 8'h13;
   localparam logic [7:0] REG_ISSUED = 8'h14;
   localparam logic [7:0] REG_REPLACED = 8'h15;
-  localparam logic [7:0] REG_MISS_DROPS = 8'h16;          // reads 0 in the base design
+  localparam logic [7:0] REG_MISS_DROPS = 8'h16;
   localparam logic [7:0] REG_COUNT_FAILS = 8'h17;
   localparam logic [7:0] REG_PLANE_FAILS = 8'h18;
   localparam logic [7:0] REG_DIST_FAILS = 8'h19;
--- a/rtl/pae_regs.sv
+++ b/rtl/pae_regs.sv
@@ -36,13 +36,14 @@
   input  logic                 evt_issue_wait,
   input  logic                 evt_issued,
   input  logic                 evt_replaced,
+  input  logic                 evt_dropped,
   input  logic [LANES-1:0]     evt_count_fail,
   input  logic [LANES-1:0]     evt_plane_fail,
   input  logic [LANES-1:0]     evt_dist_fail,
   input  logic                 evt_record
 );
 
-  localparam logic [31:0] IDENT = 32'h50AE_0200 | 32'(LANES);
+  localparam logic [31:0] IDENT = 32'h50AE_0300 | 32'(LANES);
   localparam int COUNTERS = 10;
 
   // COMMAND DECODE
@@ -149,16 +150,19 @@
   // the 32-bit increments. A command waits while one is still pending, so a
   // read behind a barrier sees every count.
   logic [COUNTERS-1:0][1:0] events_held;
+  logic                     drop_held;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       events_held <= '0;
+      drop_held <= 1'b0;
     end else begin
       events_held <= events;
+      drop_held <= evt_dropped;
     end
   end
 
-  assign events_pending = |events_held;
+  assign events_pending = |events_held || drop_held;
 
   for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
     always_ff @(posedge clk) begin
@@ -170,6 +174,41 @@
     end
   end
 
+  // DROPPED POINTS
+  // A write clears the fields it selects first, and a drop of the same cycle
+  // is then added, so no drop is lost. The count is formed as the count with
+  // this cycle's drop, and the clear then selects 0 or 1 in its place, which
+  // is the same function and keeps the command decode out of the increment.
+  // The count with the drop is kept as a net through synthesis: left free,
+  // ABC folded the late command decode and the saturation test into the
+  // carry chain, 13 gates before the flop.
+  logic        write_drops;
+  logic        dropped;
+  logic [15:0] drop_count;
+  (* keep *) logic [15:0] drop_next;        // count with this cycle's drop
+
+  assign write_drops = take_write && cmd_addr == REG_MISS_DROPS;
+  assign drop_next = drop_held && drop_count != '1 ? drop_count + 1'b1 : drop_count;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      dropped <= 1'b0;
+      drop_count <= '0;
+    end else begin
+      if (write_drops && cmd_data[16]) begin
+        dropped <= 1'b0;
+      end
+      if (drop_held) begin
+        dropped <= 1'b1;
+      end
+      if (write_drops && cmd_data[17]) begin
+        drop_count <= 16'(drop_held);
+      end else begin
+        drop_count <= drop_next;
+      end
+    end
+  end
+
   // READ MUX
   logic [31:0] read_value;
 
@@ -190,6 +229,7 @@
       REG_ISSUE_WAIT: read_value = counters[3];
       REG_ISSUED: read_value = counters[4];
       REG_REPLACED: read_value = counters[5];
+      REG_MISS_DROPS: read_value = 32'({dropped, drop_count});
       REG_COUNT_FAILS: read_value = counters[6];
       REG_PLANE_FAILS: read_value = counters[7];
       REG_DIST_FAILS: read_value = counters[8];
--- a/rtl/pae_slice.sv
+++ b/rtl/pae_slice.sv
@@ -141,6 +141,7 @@
   logic                           evt_issue_wait;
   logic                           evt_issued;
   logic                           evt_replaced;
+  logic                           evt_dropped;
   logic [BANKS-1:0]               bank_rd_valid;
   logic [BANKS-1:0][INDEX_W-1:0]  bank_rd_index;
   logic [BANKS-1:0]               bank_wr_valid;
@@ -169,6 +170,7 @@
     .evt_issue_wait (evt_issue_wait),
     .evt_issued     (evt_issued),
     .evt_replaced   (evt_replaced),
+    .evt_dropped    (evt_dropped),
     .bank_rd_valid  (bank_rd_valid),
     .bank_rd_index  (bank_rd_index),
     .bank_wr_valid  (bank_wr_valid),
@@ -276,6 +278,7 @@
     .evt_issue_wait (evt_issue_wait),
     .evt_issued     (evt_issued),
     .evt_replaced   (evt_replaced),
+    .evt_dropped    (evt_dropped),
     .evt_count_fail (evt_count_fail),
     .evt_plane_fail (evt_plane_fail),
     .evt_dist_fail  (evt_dist_fail),
--- a/tb/pae_ref_model.sv
+++ b/tb/pae_ref_model.sv
@@ -415,6 +415,13 @@
     logic [31:0] plane_fails;
     logic [31:0] dist_fails;
     logic [31:0] records;
+    logic        dropped;
+    logic [15:0] drop_count;
+
+    // Folding points past the slice check, and their hits, which no register
+    // shows. Hits, REPLACED and DROP_COUNT add up to the first.
+    logic [31:0] fold_points;
+    logic [31:0] fold_hits;
 
     bit          last_job;               // the last packet gave a lane job
     lane_result_t last_lane;
@@ -455,6 +462,10 @@
       plane_fails = '0;
       dist_fails = '0;
       records = '0;
+      dropped = 0;
+      drop_count = '0;
+      fold_points = '0;
+      fold_hits = '0;
       last_job = 0;
       clear_map();
     endfunction
@@ -490,6 +501,10 @@
         REG_DIST_GATE: dist_gate = data[23:0];
         REG_AGE_LIMIT: age_limit = data[14:0];
         REG_REPLACE_THRESHOLD: replace_threshold = data[3:0];
+        REG_MISS_DROPS: begin
+          if (data[16]) dropped = 0;
+          if (data[17]) drop_count = '0;
+        end
         REG_COMMAND: begin
           if (data[1]) epoch = epoch + 1'b1;
           if (data[0]) clear_map();
@@ -509,12 +524,13 @@
         REG_AGE_LIMIT: return 32'(age_limit);
         REG_REPLACE_THRESHOLD: return 32'(replace_threshold);
         REG_EPOCH: return 32'(epoch);
-        REG_IDENT: return 32'h50AE_0200 + 32'(lanes);
+        REG_IDENT: return 32'h50AE_0300 + 32'(lanes);
         REG_POINTS_IN: return points_in;
         REG_SLICE_DROPS: return slice_drops;
         REG_RESERVED_DROPS: return reserved_drops;
         REG_ISSUED: return issued;
         REG_REPLACED: return replaced;
+        REG_MISS_DROPS: return 32'({dropped, drop_count});
         REG_COUNT_FAILS: return count_fails;
         REG_PLANE_FAILS: return plane_fails;
         REG_DIST_FAILS: return dist_fails;
@@ -538,6 +554,10 @@
       entry = map[v.bank][v.index];
       hit = entry.valid && entry.tag == v.tag;
       kept = hit;
+      if (fold) begin
+        fold_points = fold_points + 1'b1;
+        if (hit) fold_hits = fold_hits + 1'b1;
+      end
 
       // Fold
       if (fold && hit) begin
@@ -571,6 +591,9 @@
         entry.syz = S2_W'(v.oy * v.oz);
         replaced = replaced + 1'b1;
         kept = 1;
+      end else if (fold) begin
+        dropped = 1;
+        if (drop_count != 16'hFFFF) drop_count = drop_count + 1'b1;
       end
       map[v.bank][v.index] = entry;
 
