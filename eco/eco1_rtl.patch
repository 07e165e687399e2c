--- a/model/fold.m
+++ b/model/fold.m
@@ -91,6 +91,8 @@
   merge: entry_t;
   result: array [copy_t] of entry_t;
   live: array [copy_t] of boolean;   -- valid bits of the fold register and shadows
+  copy_low: array [copy_t] of boolean;
+  row_low: array [bank_t] of boolean;  -- one bank per row
   bus_valid: array [bank_t] of boolean;
   bus_index: index_t;
   bus_entry: entry_t;
@@ -104,10 +106,11 @@
   map_ready: boolean;
   points_left: budget_t;
   clears_left: 0..1;
-  barriers_left: 0..1;             -- one sweep or one lowering of the age limit
+  barriers_left: 0..1;             -- one sweep or one threshold change
   bank_stalls: 0..2;               -- cycles in a row lost to bank stalls
   epoch: stamp_t;
   age_limit: stamp_t;
+  threshold: count_t;              -- 0 from reset, the saturated count after its barrier
 
   -- LANE QUEUE AND REFERENCE
   queued: queue_t;
@@ -142,9 +145,18 @@
   undefine e.count;
 end;
 
+function below(e: entry_t; limit: count_t): boolean;
+begin
+  if !e.valid then
+    return false;
+  endif;
+  return e.count < limit;
+end;
+
 -- One point applied to an entry, used by the reference and by the loop
 procedure apply(p_fold: boolean; p_associate: boolean; p_tag: tag_t; now: stamp_t;
-                limit: stamp_t; var e: entry_t; var writes: boolean; var job: boolean);
+                limit: stamp_t; low: boolean; var e: entry_t; var writes: boolean;
+                var job: boolean);
 var
   hit: boolean;
 begin
@@ -162,7 +174,7 @@
       endif;
       writes := true;
       job := p_associate;
-    elsif !e.valid | aged(e, now, limit) then
+    elsif !e.valid | aged(e, now, limit) | low then
       e.valid := true;
       e.tag := p_tag;
       e.stamp := now;
@@ -224,7 +236,12 @@
   next_port: array [bank_t] of port_t;
   next_result: array [copy_t] of entry_t;
   next_live: array [copy_t] of boolean;
+  next_copy_low: array [copy_t] of boolean;
+  next_row_low: array [bank_t] of boolean;
   next_merge: entry_t;
+  found: entry_t;
+  low: boolean;
+  hit: boolean;
   sweep_read: boolean;
   sweep_index: index_t;
   kill: sweep_t;
@@ -273,6 +290,7 @@
 
   -- LOOP, E3 TO E4
   undefine next_result;
+  undefine next_copy_low;
   for j: copy_t do
     next_live[j] := false;
   endfor;
@@ -280,19 +298,40 @@
   job := false;
   if slot[3].valid then
     if slot[3].source = 0 then
-      entry := merge;
+      found := merge;
+      low := row_low[slot[3].bank];
     else
       assert live[slot[3].source - 1] "forwarded copy missing";
-      entry := result[slot[3].source - 1];
+      found := result[slot[3].source - 1];
+      low := copy_low[slot[3].source - 1];
     endif;
-    apply(slot[3].fold, slot[3].associate, slot[3].tag, epoch, age_limit, entry, writes, job);
+    assert low = below(found, threshold) "low-count flag differs from the selected entry";
+
+    entry := found;
+    apply(slot[3].fold, slot[3].associate, slot[3].tag, epoch, age_limit, low, entry,
+          writes, job);
     assert same(entry, slot[3].expect) "data: loop result differs from the reference";
     next_result[0] := entry;
     next_live[0] := slot[3].history;
+
+    -- flag of the loop result
+    hit := found.valid;
+    if hit then
+      hit := found.tag = slot[3].tag;
+    endif;
+    next_copy_low[0] := low;
+    if slot[3].fold & hit then
+      if found.count < COUNT_MAX then
+        next_copy_low[0] := low & found.count % 16 != (threshold + 15) % 16;
+      endif;
+    elsif slot[3].fold & (!found.valid | aged(found, epoch, age_limit) | low) then
+      next_copy_low[0] := threshold > 1;
+    endif;
   endif;
   for j := 1 to DEPTH-1 do
     if live[j-1] then
       next_result[j] := result[j-1];
+      next_copy_low[j] := copy_low[j-1];
       next_live[j] := true;
     endif;
   endfor;
@@ -301,6 +340,7 @@
       next_live[j] := false;
     endfor;
     undefine next_result;
+    undefine next_copy_low;
   endif;
 
   -- SLOTS
@@ -347,8 +387,8 @@
   -- REFERENCE, IN ISSUE ORDER
   if accessed then
     entry := reference[waiting.bank][waiting.index];
-    apply(waiting.fold, waiting.associate, waiting.tag, epoch, age_limit, entry,
-          ref_writes, ref_job);
+    apply(waiting.fold, waiting.associate, waiting.tag, epoch, age_limit,
+          below(entry, threshold), entry, ref_writes, ref_job);
     reference[waiting.bank][waiting.index] := entry;
     next_slot[0].expect := entry;
   endif;
@@ -382,6 +422,16 @@
     endif;
   endif;
 
+  -- ROW LOW-COUNT FLAGS, E3
+  -- The flag loads in every cycle. A capture register without a read holds
+  -- zeros in the design, so the flag is false then.
+  for b: bank_t do
+    next_row_low[b] := false;
+    if port[b].captured then
+      next_row_low[b] := below(port[b].capture, threshold);
+    endif;
+  endfor;
+
   -- BANK PORTS AND SRAM
   for b: bank_t do
     next_port[b] := port[b];
@@ -527,7 +577,7 @@
     sweep_request := true;
     epoch := (epoch + 1) % STAMPS;
   elsif command = 3 then
-    age_limit := age_limit - 1;
+    threshold := COUNT_MAX;
   endif;
 
   -- REGISTERS
@@ -535,6 +585,8 @@
   port := next_port;
   result := next_result;
   live := next_live;
+  copy_low := next_copy_low;
+  row_low := next_row_low;
   merge := next_merge;
 
   -- INPUT, HELD UNTIL TAKEN
@@ -551,7 +603,7 @@
   endif;
 end;
 
--- the epoch and the age limit change only behind a barrier, with fold empty
+-- the epoch and the threshold change only behind a barrier, with fold empty
 function allowed(command: command_t): boolean;
 begin
   switch command
@@ -561,8 +613,8 @@
     return barriers_left > 0 & !busy() & !waiting.valid & maint = IDLE & map_ready
            & !clear_request & !sweep_request;
   case 3:
-    return barriers_left > 0 & age_limit > 0 & !busy() & !waiting.valid & maint = IDLE
-           & map_ready & !clear_request & !sweep_request;
+    return barriers_left > 0 & !busy() & !waiting.valid & maint = IDLE & map_ready
+           & !clear_request & !sweep_request;
   else
     return true;
   endswitch;
@@ -642,6 +694,8 @@
   undefine bus_entry;
   undefine merge;
   undefine result;
+  undefine copy_low;
+  undefine row_low;
   for j: copy_t do
     live[j] := false;
   endfor;
@@ -658,6 +712,7 @@
   map_ready := false;
   epoch := 0;
   age_limit := 1;
+  threshold := 0;
   points_left := POINTS;
   clears_left := 1;
   barriers_left := 1;
--- a/rtl/pae_fold.sv
+++ b/rtl/pae_fold.sv
@@ -8,6 +8,7 @@
 
   input  logic [STAMP_W-1:0]            age_limit,
   input  logic [STAMP_W-1:0]            epoch,
+  input  logic [THRESHOLD_W-1:0]        replace_threshold,
   input  logic                          clear_start,
   input  logic                          sweep_start,
   output logic                          maint_busy,
@@ -161,6 +162,7 @@
   logic             merge_row;
   logic [ROWS-1:0]  merge_load;
   logic [ROWS-1:0]  merge_clk;
+  logic [ROWS-1:0]  row_low;
 
   always_comb begin
     for (int b = 0; b < BANKS; b++) begin
@@ -184,10 +186,20 @@
       .gated_clk   (merge_clk[r])
     );
 
+    entry_t read_word;
     entry_t word;
 
+    assign read_word = entry_t'(bank_rd_data[4*r] | bank_rd_data[4*r+1] | bank_rd_data[4*r+2] | bank_rd_data[4*r+3]);
+
     always_ff @(posedge merge_clk[r]) begin
-      word <= entry_t'(bank_rd_data[4*r] | bank_rd_data[4*r+1] | bank_rd_data[4*r+2] | bank_rd_data[4*r+3]);
+      word <= read_word;
+    end
+
+    // The low-count flag loads in every cycle, so a point that reads the row
+    // finds beside the merged word the flag made from it.
+    always_ff @(posedge clk) begin
+      row_low[r] <= read_word.valid && read_word.count[COUNT_W-1:THRESHOLD_W] == '0
+                    && read_word.count[THRESHOLD_W-1:0] < replace_threshold;
     end
 
     assign merge[r] = word;
@@ -209,9 +221,11 @@
   entry_t           copy [DEPTH];              // 0 the fold register, j shadow j
   logic [DEPTH-1:0] copy_aged;
   logic [DEPTH-1:0] copy_valid;
+  logic [DEPTH-1:0] copy_low;
   hashed_point_t    point;
   entry_t           found;
   logic             found_aged;
+  logic             found_low;
   logic             hit;
   logic             saturated;
   logic             update;
@@ -224,16 +238,18 @@
   always_comb begin
     found = entry_t'(({ENTRY_W{select_row[0]}} & merge[0]) | ({ENTRY_W{select_row[1]}} & merge[1]));
     found_aged = (|select_row) && (|aged);
+    found_low = |(select_row & row_low);
     for (int j = 0; j < DEPTH; j++) begin
       found = entry_t'(found | ({ENTRY_W{select_copy[j]}} & copy[j]));
       found_aged = found_aged || (select_copy[j] && copy_aged[j]);
+      found_low = found_low || (select_copy[j] && copy_low[j]);
     end
   end
 
   assign hit = found.valid && found.tag == point.vtag;
   assign saturated = found.count == COUNT_MAX;
   assign update = point.fold && hit;
-  assign replace = point.fold && !hit && (!found.valid || found_aged);
+  assign replace = point.fold && !hit && (!found.valid || found_aged || found_low);
   assign grow = update && !saturated;
 
   // ACCUMULATES
@@ -346,6 +362,33 @@
     assign copy_aged[j] = value_aged;
   end
 
+  // LOW-COUNT FLAGS OF THE COPIES
+  // A flag loads with its copy through a hold, on the ungated clock. The
+  // loop result is below the threshold after a replace when the threshold
+  // is above 1, and after an added point unless its count reaches it.
+  logic low_next;
+
+  always_comb begin
+    low_next = found_low;
+    if (grow) begin
+      low_next = found_low && found.count[THRESHOLD_W-1:0] != replace_threshold - THRESHOLD_W'(1);
+    end
+    if (replace) begin
+      low_next = replace_threshold > THRESHOLD_W'(1);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (copy_load[0]) begin
+      copy_low[0] <= low_next;
+    end
+    for (int j = 1; j < DEPTH; j++) begin
+      if (copy_load[j]) begin
+        copy_low[j] <= copy_low[j-1];
+      end
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       copy_valid <= '0;
--- a/rtl/pae_pkg.sv
+++ b/rtl/pae_pkg.sv
@@ -30,6 +30,7 @@
   localparam int S1_W = 18;
   localparam int S2_W = 26;
   localparam logic [COUNT_W-1:0] COUNT_MAX = 10'd1023;
+  localparam int THRESHOLD_W = 4;                 // replace threshold
 
   typedef struct packed {
     logic              valid;
@@ -93,7 +94,7 @@
   localparam logic [7:0] REG_PLANE_GATE = 8'h03;
   localparam logic [7:0] REG_DIST_GATE = 8'h04;
   localparam logic [7:0] REG_AGE_LIMIT = 8'h05;
-  localparam logic [7:0] REG_REPLACE_THRESHOLD = 8'h06;   // reads 0 in the base design
+  localparam logic [7:0] REG_REPLACE_THRESHOLD = 8'h06;
   localparam logic [7:0] REG_COMMAND = 8'h08;
   localparam logic [7:0] REG_EPOCH = 8'h09;
   localparam logic [7:0] REG_IDENT = 8'h0A;
--- a/rtl/pae_regs.sv
+++ b/rtl/pae_regs.sv
@@ -23,6 +23,7 @@
   output logic [15:0]          plane_gate,
   output logic [23:0]          dist_gate,
   output logic [STAMP_W-1:0]   age_limit,
+  output logic [THRESHOLD_W-1:0] replace_threshold,
   output logic [STAMP_W-1:0]   epoch,
 
   output logic                 clear_start,
@@ -41,7 +42,7 @@
   input  logic                 evt_record
 );
 
-  localparam logic [31:0] IDENT = 32'h50AE_0100 | 32'(LANES);
+  localparam logic [31:0] IDENT = 32'h50AE_0200 | 32'(LANES);
   localparam int COUNTERS = 10;
 
   // COMMAND DECODE
@@ -75,6 +76,7 @@
       plane_gate <= 16'h0100;
       dist_gate <= 24'h000400;
       age_limit <= 15'd16;
+      replace_threshold <= '0;
     end else if (take_write) begin
       case (cmd_addr)
         REG_VOXEL_SHIFT: begin
@@ -91,6 +93,7 @@
         REG_PLANE_GATE: plane_gate <= cmd_data[15:0];
         REG_DIST_GATE: dist_gate <= cmd_data[23:0];
         REG_AGE_LIMIT: age_limit <= cmd_data[STAMP_W-1:0];
+        REG_REPLACE_THRESHOLD: replace_threshold <= cmd_data[THRESHOLD_W-1:0];
         default: ;
       endcase
     end
@@ -178,6 +181,7 @@
       REG_PLANE_GATE: read_value = 32'(plane_gate);
       REG_DIST_GATE: read_value = 32'(dist_gate);
       REG_AGE_LIMIT: read_value = 32'(age_limit);
+      REG_REPLACE_THRESHOLD: read_value = 32'(replace_threshold);
       REG_EPOCH: read_value = 32'(epoch);
       REG_IDENT: read_value = IDENT;
       REG_POINTS_IN: read_value = counters[0];
--- a/rtl/pae_slice.sv
+++ b/rtl/pae_slice.sv
@@ -52,6 +52,7 @@
   logic [23:0]        dist_gate;
   logic [STAMP_W-1:0] age_limit;
   logic [STAMP_W-1:0] epoch;
+  logic [THRESHOLD_W-1:0] replace_threshold;
 
   // INGEST
   logic               map_ready;
@@ -153,6 +154,7 @@
     .scan_en        (scan_en),
     .age_limit      (age_limit),
     .epoch          (epoch),
+    .replace_threshold (replace_threshold),
     .clear_start    (clear_start),
     .sweep_start    (sweep_start),
     .maint_busy     (maint_busy),
@@ -263,6 +265,7 @@
     .plane_gate     (plane_gate),
     .dist_gate      (dist_gate),
     .age_limit      (age_limit),
+    .replace_threshold (replace_threshold),
     .epoch          (epoch),
     .clear_start    (clear_start),
     .sweep_start    (sweep_start),
--- a/tb/pae_ref_model.sv
+++ b/tb/pae_ref_model.sv
@@ -15,6 +15,7 @@
   import pae_pkg::COUNT_W;
   import pae_pkg::S1_W;
   import pae_pkg::S2_W;
+  import pae_pkg::THRESHOLD_W;
   import pae_pkg::entry_t;
   import pae_pkg::lane_job_t;
 
@@ -402,6 +403,7 @@
     logic [15:0]        plane_gate;
     logic [23:0]        dist_gate;
     logic [STAMP_W-1:0] age_limit;
+    logic [THRESHOLD_W-1:0] replace_threshold;
     logic [STAMP_W-1:0] epoch;
 
     logic [31:0] points_in;
@@ -442,6 +444,7 @@
       plane_gate = 16'h0100;
       dist_gate = 24'h000400;
       age_limit = 15'd16;
+      replace_threshold = '0;
       epoch = '0;
       points_in = '0;
       slice_drops = '0;
@@ -486,6 +489,7 @@
         REG_PLANE_GATE: plane_gate = data[15:0];
         REG_DIST_GATE: dist_gate = data[23:0];
         REG_AGE_LIMIT: age_limit = data[14:0];
+        REG_REPLACE_THRESHOLD: replace_threshold = data[3:0];
         REG_COMMAND: begin
           if (data[1]) epoch = epoch + 1'b1;
           if (data[0]) clear_map();
@@ -503,8 +507,9 @@
         REG_PLANE_GATE: return 32'(plane_gate);
         REG_DIST_GATE: return 32'(dist_gate);
         REG_AGE_LIMIT: return 32'(age_limit);
+        REG_REPLACE_THRESHOLD: return 32'(replace_threshold);
         REG_EPOCH: return 32'(epoch);
-        REG_IDENT: return 32'h50AE_0100 + 32'(lanes);
+        REG_IDENT: return 32'h50AE_0200 + 32'(lanes);
         REG_POINTS_IN: return points_in;
         REG_SLICE_DROPS: return slice_drops;
         REG_RESERVED_DROPS: return reserved_drops;
@@ -549,7 +554,8 @@
           entry.sxz = entry.sxz + S2_W'(v.ox * v.oz);
           entry.syz = entry.syz + S2_W'(v.oy * v.oz);
         end
-      end else if (fold && (!entry.valid || age_of(entry) > age_limit)) begin
+      end else if (fold && (!entry.valid || age_of(entry) > age_limit
+                            || entry.count < COUNT_W'(replace_threshold))) begin
         entry.valid = 1'b1;
         entry.tag = v.tag;
         entry.stamp = epoch;
