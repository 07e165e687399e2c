--- a/design.json
+++ b/design.json
@@ -75,7 +75,7 @@
       "+test=resets +seed=3",
       "+test=resets +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
       "+test=transfer",
-      "+test=cases,threshold"
+      "+test=cases,threshold,drops"
     ]
   },
   "spec": "doc/plan.rst",
--- a/tb/pae_ref_model.sv
+++ b/tb/pae_ref_model.sv
@@ -415,6 +415,13 @@
     logic [31:0] plane_fails;
     logic [31:0] dist_fails;
     logic [31:0] records;
+
+    // Bench copy of MISS_DROPS, kept apart from read_reg
+    bit          drop_flag;
+    logic [15:0] drop_total;              // saturates at 0xFFFF
+    int          folding_points;             // folding points that passed the slice check
+    int          folding_hits;
+    int          outcome_errors;          // folding points that were not exactly one hit, replace or drop
     logic        dropped;
     logic [15:0] drop_count;
 
@@ -445,6 +452,8 @@
     endfunction
 
     function void core_reset();
+      drop_flag = 0;
+      drop_total = '0;
       voxel_shift = 5'd10;
       slice_id = '0;
       min_points = 10'd5;
@@ -470,6 +479,56 @@
       clear_map();
     endfunction
 
+    // DROPPED POINTS
+    // A folding miss whose entry is neither invalid, aged nor below the threshold
+    function bit drop_expected(voxel_t v);
+      entry_t entry;
+      entry = map[v.bank][v.index];
+      return entry.valid && entry.tag != v.tag && age_of(entry) <= age_limit
+             && entry.count >= COUNT_W'(replace_threshold);
+    endfunction
+
+    function logic [31:0] drop_register();
+      return {15'd0, drop_flag, drop_total};
+    endfunction
+
+    function void clear_drops(logic [31:0] data);
+      if (data[16])
+        drop_flag = 0;
+      if (data[17])
+        drop_total = '0;
+    endfunction
+
+    // Every folding point is one hit, one replace or one drop, and a drop leaves its entry as it was
+    function void fold_counted(voxel_t v, bit fold, bit associate, logic [PTAG_W-1:0] point_tag,
+                               ref logic [PACKET_W-1:0] out[$]);
+      entry_t earlier_entry;
+      bit hit;
+      bit drop;
+      logic [31:0] replaced_before;
+
+      earlier_entry = map[v.bank][v.index];
+      hit = earlier_entry.valid && earlier_entry.tag == v.tag;
+      drop = fold && drop_expected(v);
+      replaced_before = replaced;
+      fold_point(v, fold, associate, point_tag, out);
+      if (!fold)
+        return;
+
+      folding_points++;
+      if (hit)
+        folding_hits++;
+      if (int'(hit) + int'(replaced - replaced_before) + int'(drop) != 1)
+        outcome_errors++;
+      if (drop && map[v.bank][v.index] != earlier_entry)
+        outcome_errors++;
+      if (drop) begin
+        drop_flag = 1;
+        if (drop_total != 16'hFFFF)
+          drop_total = drop_total + 1'b1;
+      end
+    endfunction
+
     function logic [STAMP_W-1:0] age_of(entry_t entry);
       return epoch - entry.stamp;
     endfunction
@@ -640,9 +699,13 @@
           if (v.slice != slice_id)
             slice_drops = slice_drops + 1'b1;
           else
-            fold_point(v, packet[93], packet[92], packet[91:72], out);
+            fold_counted(v, packet[93], packet[92], packet[91:72], out);
+        end
+        KIND_WRITE: begin
+          write_reg(packet[87:80], packet[31:0]);
+          if (packet[87:80] == REG_MISS_DROPS)
+            clear_drops(packet[31:0]);
         end
-        KIND_WRITE: write_reg(packet[87:80], packet[31:0]);
         KIND_READ: begin
           answer = '0;
           answer[95:94] = KIND_RESPONSE;
--- a/tb/pae_slice_tb.sv
+++ b/tb/pae_slice_tb.sv
@@ -26,7 +26,7 @@
   localparam int FIRST_ANSWER_CORE_CYCLES = 16;
 
   // REVISION
-  localparam logic [7:0] REVISION = 8'd2;
+  localparam logic [7:0] REVISION = 8'd3;
 
   // CLOCKS
   real    core_period;
@@ -147,6 +147,7 @@
       return 0;
     case (expected[87:80])
       REG_ISSUE_WAIT: return observed[31:0] >= state.issued;
+      REG_MISS_DROPS: return observed[31:0] == state.drop_register();
       REG_IDENT: begin
         if (ident_seen)
           return observed[31:0] == {16'h50AE, REVISION, 8'(lanes)};
@@ -342,6 +343,9 @@
 
   function automatic void close_segment(logic [PACKET_W-1:0] answer);
     seen = {};
+    if (answer[87:80] == REG_MISS_DROPS && model.read_reg(REG_MISS_DROPS) != model.drop_register())
+      fail($sformatf("reference model reads MISS_DROPS as %h, the bench counts %h", model.read_reg(REG_MISS_DROPS),
+                     model.drop_register()));
     last_answer[answer[87:80]] = answer[31:0];
     answer_log[answer[87:80]].push_back(answer[31:0]);
     if (answer[87:80] == REG_IDENT && !ident_seen) begin
@@ -2761,6 +2765,8 @@
     int  early;
     int  reached;
     bit  replace;
+    logic [31:0] drops_before;
+    logic [31:0] drops_after;
 
     set_pair(a, b);
     v = voxel_of(a);
@@ -2772,6 +2778,7 @@
       send_point(a, ox, oy, oz, 1, 0);
     end
     read_now(REG_REPLACED, earlier);
+    read_now(REG_MISS_DROPS, drops_before);
     if (distance == 0) begin
       send_point(b, 10, 20, 30, 1, 0);
     end else begin
@@ -2807,6 +2814,10 @@
       expect_entry(b, 1, $sformatf("B at threshold %0d on count %0d", threshold, count));
     else
       expect_entry(a, count, $sformatf("B at threshold %0d on count %0d", threshold, count));
+    read_now(REG_MISS_DROPS, drops_after);
+    if (drops_after[15:0] - drops_before[15:0] != 16'(!replace) || (!replace && !drops_after[16]))
+      fail($sformatf("threshold %0d, count %0d, distance %0d: MISS_DROPS went from %h to %h", threshold, count,
+                     distance, drops_before, drops_after));
 
     // The resident voxel answers an associating point, the other gives no job
     jobs_now(jobs[0]);
@@ -2939,12 +2950,14 @@
     write_reg(REG_REPLACE_THRESHOLD, 15);
     for (int i = 0; i < 3; i++)
       send_point(a, 50 + 60 * i, 80, 120, 1, 0);
+    write_reg(REG_MISS_DROPS, 32'h0003_0000);
     read_now(REG_REPLACED, earlier);
     jobs_now(jobs[0]);
     send_point(b, 60, 60, 60, 0, 1);
     send_point(b, 61, 62, 63, 0, 1);
     jobs_now(jobs[1]);
     read_now(REG_REPLACED, later);
+    expect_register(REG_MISS_DROPS, 32'h0, "associate-only misses");
     send_point(a, 70, 70, 70, 0, 1);
     jobs_now(jobs[2]);
     if (later != earlier || jobs[1] != jobs[0] || jobs[2] - jobs[1] != 32'd1)
@@ -2997,6 +3010,442 @@
     expect_register(REG_REPLACE_THRESHOLD, 32'd0, "threshold after a core reset");
   endtask
 
+  // DROPPED POINTS
+  function automatic logic [31:0] drops_answer(int back);
+    return answer_log[REG_MISS_DROPS][answer_log[REG_MISS_DROPS].size() - 1 - back];
+  endfunction
+
+  // A resident voxel A and a voxel B on its set, so that every folding point of B is a drop
+  function automatic void drop_pair(output key_t a, output key_t b);
+    set_pair(a, b);
+    send_point(a, 90, 100, 110, 1, 0);
+  endfunction
+
+  task automatic flag_stays_set();
+    key_t a;
+    key_t b;
+
+    drop_pair(a, b);
+    write_reg(REG_MISS_DROPS, 32'h0003_0000);
+    expect_register(REG_MISS_DROPS, 32'h0, "clear of both fields");
+    send_point(b, 1, 2, 3, 1, 0);
+    expect_register(REG_MISS_DROPS, 32'h0001_0001, "one drop");
+    for (int i = 0; i < 4; i++)
+      send_point(a, 10 * i, 20, 30, 1, i % 2);
+    expect_register(REG_MISS_DROPS, 32'h0001_0001, "hits after a drop");
+    write_reg(REG_MISS_DROPS, 32'h0);
+    expect_register(REG_MISS_DROPS, 32'h0001_0001, "write of 0");
+    write_reg(REG_MISS_DROPS, 32'hFFFC_FFFF);
+    expect_register(REG_MISS_DROPS, 32'h0001_0001, "write with both clear bits low");
+    write_reg(REG_COMMAND, 32'h1);
+    expect_register(REG_MISS_DROPS, 32'h0001_0001, "map clear");
+    write_reg(REG_COMMAND, 32'h2);
+    expect_register(REG_MISS_DROPS, 32'h0001_0001, "epoch advance with sweep");
+    write_reg(REG_REPLACE_THRESHOLD, 32'h5);
+    expect_register(REG_MISS_DROPS, 32'h0001_0001, "threshold write");
+    write_reg(REG_AGE_LIMIT, 32'd16);
+    write_reg(REG_VOXEL_SHIFT, 32'd10);
+    expect_register(REG_MISS_DROPS, 32'h0001_0001, "age limit and voxel shift writes");
+    write_reg(REG_REPLACE_THRESHOLD, 32'h0);
+
+    sync();
+    fork
+      pulse_reset(0, 1);
+      first_access();
+    join
+    check_rise(0);
+    sync();
+    plan = model.copy();
+    expect_register(REG_MISS_DROPS, 32'h0001_0001, "fab reset");
+
+    fork
+      pulse_reset(1, 0);
+      first_access();
+    join
+    check_rise(1);
+    sync();
+    plan = model.copy();
+    expect_register(REG_MISS_DROPS, 32'h0, "core reset");
+    open_gates();
+  endtask
+
+  // Writing back a read clears only the flag, because bit 17 reads 0
+  task automatic drop_writes();
+    key_t a;
+    key_t b;
+    logic [31:0] value;
+
+    drop_pair(a, b);
+    write_reg(REG_MISS_DROPS, 32'hFFFF_FFFF);
+    for (int i = 0; i < 3; i++)
+      send_point(b, i, i, i, 1, 1);
+    read_now(REG_MISS_DROPS, value);
+    if (value != 32'h0001_0003)
+      fail($sformatf("three drops after a write of 0xFFFF_FFFF read %h", value));
+    write_reg(REG_MISS_DROPS, value);
+    expect_register(REG_MISS_DROPS, 32'h0000_0003, "read value written back");
+    send_point(b, 5, 6, 7, 1, 0);
+    expect_register(REG_MISS_DROPS, 32'h0001_0004, "drop after the flag was cleared");
+    write_reg(REG_MISS_DROPS, 32'h0002_0000);
+    expect_register(REG_MISS_DROPS, 32'h0001_0000, "count cleared alone");
+  endtask
+
+  task automatic drop_saturation();
+    key_t a;
+    key_t b;
+    int  sent;
+    int  marks[3] = '{65534, 65535, 65540};
+    logic [31:0] expected[3] = '{32'h0001_FFFE, 32'h0001_FFFF, 32'h0001_FFFF};
+
+    drop_pair(a, b);
+    write_reg(REG_MISS_DROPS, 32'h0003_0000);
+    sent = 0;
+    foreach (marks[m]) begin
+      while (sent < marks[m]) begin
+        send_point(b, $urandom_range(255), $urandom_range(255), $urandom_range(255), 1, 0);
+        sent++;
+        if (sent % 256 == 0)
+          wait_queue(64);
+      end
+      expect_register(REG_MISS_DROPS, expected[m], $sformatf("%0d drops", sent));
+    end
+    write_reg(REG_MISS_DROPS, 32'h0001_0000);
+    expect_register(REG_MISS_DROPS, 32'h0000_FFFF, "flag cleared at saturation");
+    send_point(b, 3, 3, 3, 1, 0);
+    expect_register(REG_MISS_DROPS, 32'h0001_FFFF, "drop at saturation");
+    write_reg(REG_MISS_DROPS, 32'h0002_0000);
+    send_point(b, 4, 4, 4, 1, 0);
+    expect_register(REG_MISS_DROPS, 32'h0001_0001, "count cleared, then one drop");
+    write_reg(REG_MISS_DROPS, 32'h0001_0000);
+    expect_register(REG_MISS_DROPS, 32'h0000_0001, "flag cleared");
+    expect_entry(a, 1, "65,543 drops on its set");
+  endtask
+
+  // The two example streams of the interface document, back to back
+  task automatic drop_streams();
+    key_t a;
+    key_t b;
+
+    drop_pair(a, b);
+    sync();
+    write_reg(REG_MISS_DROPS, 32'h0003_0000);
+    send_point(b, 11, 12, 13, 1, 0);
+    write_reg(REG_MISS_DROPS, 32'h0003_0000);
+    read_reg(REG_MISS_DROPS);
+    send_point(b, 14, 15, 16, 1, 0);
+    read_reg(REG_MISS_DROPS);
+    write_reg(REG_MISS_DROPS, 32'h0003_0000);
+    send_point(b, 17, 18, 19, 1, 0);
+    read_reg(REG_MISS_DROPS);
+    write_reg(REG_MISS_DROPS, 32'h0001_0000);
+    read_reg(REG_MISS_DROPS);
+    drain();
+    if (drops_answer(3) != 32'h0 || drops_answer(2) != 32'h0001_0001)
+      fail($sformatf("first stream of drops, clears and reads answered %h and %h", drops_answer(3), drops_answer(2)));
+    if (drops_answer(1) != 32'h0001_0001 || drops_answer(0) != 32'h0000_0001)
+      fail($sformatf("second stream of drops, clears and reads answered %h and %h", drops_answer(1),
+                     drops_answer(0)));
+  endtask
+
+  // Drops queued right ahead of a map clear, then the same voxels again behind it
+  task automatic drops_around_clear();
+    key_t a[3];
+    key_t b[3];
+    logic [31:0] earlier;
+    logic [31:0] later;
+    int reached;
+
+    foreach (a[i])
+      drop_pair(a[i], b[i]);
+    write_reg(REG_MISS_DROPS, 32'h0003_0000);
+    read_now(REG_REPLACED, earlier);
+    pattern = {};
+    foreach (b[i])
+      add_point(b[i], 30 + i, 40, 50, 1, 0);
+    pattern.push_back(write_packet(REG_COMMAND, 32'h1));
+    foreach (b[i])
+      add_point(b[i], 60 + i, 70, 80, 1, 0);
+    queued_group(reached);
+    read_now(REG_REPLACED, later);
+    expect_register(REG_MISS_DROPS, 32'h0001_0003, "drops ahead of a map clear");
+    if (later - earlier != 32'd3)
+      fail($sformatf("points behind a map clear gave %0d replaces, expected 3", later - earlier));
+    foreach (b[i])
+      expect_entry(b[i], 1, "first point behind a map clear");
+    foreach (a[i])
+      send_point(a[i], 5, 5, 5, 1, 0);
+    expect_register(REG_MISS_DROPS, 32'h0001_0006, "drops once the sets hold entries again");
+  endtask
+
+  // Every folding point is a hit, a replace or a drop. No register counts hits, so they come from the model.
+  task automatic drop_sum();
+    key_t a[6];
+    key_t b[6];
+    key_t key;
+    logic [31:0] replaced[2];
+    logic [31:0] drops;
+    int points;
+    int hits;
+
+    foreach (a[i])
+      drop_pair(a[i], b[i]);
+    write_reg(REG_MISS_DROPS, 32'h0003_0000);
+    read_now(REG_REPLACED, replaced[0]);
+    points = plan.folding_points;
+    hits = plan.folding_hits;
+
+    // Threshold replaces, back and forth on one set
+    write_reg(REG_REPLACE_THRESHOLD, 2);
+    send_point(b[0], 7, 8, 9, 1, 0);
+    expect_entry(b[0], 1, "threshold replace of the drop sum");
+    send_point(a[0], 9, 8, 7, 1, 0);
+    expect_entry(a[0], 1, "threshold replace back");
+    write_reg(REG_REPLACE_THRESHOLD, 0);
+
+    for (int i = 0; i < 600; i++) begin
+      key = $urandom_range(1) ? a[i % 6] : b[(i / 6) % 6];
+      case ($urandom_range(19))
+        0: write_reg(REG_REPLACE_THRESHOLD, $urandom_range(4));
+        1: read_reg(REG_MISS_DROPS);
+        2: send_point(key, $urandom_range(255), $urandom_range(255), $urandom_range(255), 0, 1);
+        default: send_point(key, $urandom_range(255), $urandom_range(255), $urandom_range(255), 1, $urandom_range(1));
+      endcase
+    end
+    read_now(REG_REPLACED, replaced[1]);
+    read_now(REG_MISS_DROPS, drops);
+    $display("NOTE drop sum: %0d folding points, %0d hits, %0d replaces, %0d drops", plan.folding_points - points,
+             plan.folding_hits - hits, replaced[1] - replaced[0], drops[15:0]);
+    if (32'(drops[15:0]) + (replaced[1] - replaced[0]) + 32'(plan.folding_hits - hits) != 32'(plan.folding_points - points))
+      fail($sformatf("drops %0d, replaces %0d and hits %0d do not add up to the %0d folding points", drops[15:0],
+                     replaced[1] - replaced[0], plan.folding_hits - hits, plan.folding_points - points));
+    if (drops[15:0] == 0)
+      fail("the drop sum stream gave no drop");
+    if (replaced[1] - replaced[0] < 2)
+      fail($sformatf("the drop sum stream gave %0d replaces, at least 2 expected", replaced[1] - replaced[0]));
+    write_reg(REG_REPLACE_THRESHOLD, 0);
+  endtask
+
+  // REGISTER UNIT ALONE
+  // The ports never show a drop in the cycle of a MISS_DROPS access, so a second register unit is driven here
+  logic                unit_rst;
+  logic                unit_cmd_valid;
+  logic                unit_cmd_ready;
+  logic                unit_cmd_write;
+  logic [7:0]          unit_cmd_addr;
+  logic [31:0]         unit_cmd_data;
+  logic                unit_rsp_valid;
+  logic [PACKET_W-1:0] unit_rsp_data;
+  logic                unit_clear_start;
+  logic                unit_sweep_start;
+  logic                unit_maint_busy;
+  logic                unit_dropped;
+  int                  unit_busy_cycles;
+
+  initial begin
+    unit_rst = 1'b1;
+    unit_cmd_valid = 1'b0;
+    unit_cmd_write = 1'b0;
+    unit_cmd_addr = '0;
+    unit_cmd_data = '0;
+    unit_dropped = 1'b0;
+    unit_busy_cycles = 0;
+  end
+
+  pae_regs #(
+    .LANES (1)
+  ) u_regs_alone (
+    .clk               (core_clk),
+    .rst               (unit_rst),
+    .cmd_valid         (unit_cmd_valid),
+    .cmd_ready         (unit_cmd_ready),
+    .cmd_write         (unit_cmd_write),
+    .cmd_addr          (unit_cmd_addr),
+    .cmd_data          (unit_cmd_data),
+    .rsp_valid         (unit_rsp_valid),
+    .rsp_ready         (1'b1),
+    .rsp_data          (unit_rsp_data),
+    .voxel_shift       (),
+    .slice_id          (),
+    .min_points        (),
+    .plane_gate        (),
+    .dist_gate         (),
+    .age_limit         (),
+    .replace_threshold (),
+    .epoch             (),
+    .clear_start       (unit_clear_start),
+    .sweep_start       (unit_sweep_start),
+    .maint_busy        (unit_maint_busy),
+    .evt_point_in      (1'b0),
+    .evt_slice_drop    (1'b0),
+    .evt_reserved      (1'b0),
+    .evt_issue_wait    (1'b0),
+    .evt_issued        (1'b0),
+    .evt_replaced      (1'b0),
+    .evt_dropped       (unit_dropped),
+    .evt_count_fail    (1'b0),
+    .evt_plane_fail    (1'b0),
+    .evt_dist_fail     (1'b0),
+    .evt_record        (1'b0)
+  );
+
+  // Fold's side of the map clear that follows the unit's reset
+  always @(posedge core_clk) begin
+    if (unit_clear_start || unit_sweep_start)
+      unit_busy_cycles <= 8;
+    else if (unit_busy_cycles > 0)
+      unit_busy_cycles <= unit_busy_cycles - 1;
+  end
+  assign unit_maint_busy = unit_busy_cycles > 0;
+
+  // Inputs change after the falling edge, and cmd_ready is read before the rising edge that may take the command
+  task automatic unit_edge();
+    @(negedge core_clk);
+    #0.05;
+  endtask
+
+  // A command with a drop in the cycle in which it is taken, if drop is set
+  task automatic unit_command(bit write, logic [7:0] address, logic [31:0] data, bit drop);
+    int tries;
+    unit_edge();
+    unit_cmd_valid = 1'b1;
+    unit_cmd_write = write;
+    unit_cmd_addr = address;
+    unit_cmd_data = data;
+    tries = 0;
+    #0.05;
+    while (!unit_cmd_ready) begin
+      unit_edge();
+      if (++tries > 100) begin
+        fail($sformatf("register unit: command to %h not taken in 100 cycles", address));
+        break;
+      end
+      #0.05;
+    end
+    unit_dropped = drop;
+    #0.05;
+    if (!unit_cmd_ready)
+      fail("register unit: cmd_ready fell with evt_dropped in the same cycle");
+    unit_edge();
+    unit_cmd_valid = 1'b0;
+    unit_dropped = 1'b0;
+  endtask
+
+  task automatic unit_read(logic [7:0] address, bit drop, output logic [31:0] value);
+    int waited;
+    unit_command(0, address, 32'h0, drop);
+    waited = 0;
+    value = 'x;
+    while (!unit_rsp_valid && waited < 20) begin
+      unit_edge();
+      waited++;
+    end
+    if (!unit_rsp_valid || unit_rsp_data[87:80] != address)
+      fail($sformatf("register unit: no answer to a read of %h", address));
+    else
+      value = unit_rsp_data[31:0];
+    unit_edge();
+  endtask
+
+  task automatic unit_expect(logic [31:0] expected, bit drop, string what);
+    logic [31:0] value;
+    unit_read(REG_MISS_DROPS, drop, value);
+    if (value !== expected)
+      fail($sformatf("register unit, %s: MISS_DROPS reads %h, expected %h", what, value, expected));
+  endtask
+
+  // Drops on consecutive cycles with no command
+  task automatic unit_drops(int count);
+    unit_edge();
+    for (int i = 0; i < count; i++) begin
+      unit_dropped = 1'b1;
+      unit_edge();
+    end
+    unit_dropped = 1'b0;
+    unit_edge();
+    unit_edge();
+  endtask
+
+  task automatic test_unit_drops();
+    logic [31:0] value;
+
+    unit_edge();
+    unit_rst = 1'b1;
+    repeat (4)
+      unit_edge();
+    unit_rst = 1'b0;
+    unit_expect(32'h0, 0, "after reset");
+
+    // A held drop holds the next command back for one cycle
+    unit_edge();
+    unit_dropped = 1'b1;
+    unit_edge();
+    unit_dropped = 1'b0;
+    #0.05;
+    if (unit_cmd_ready)
+      fail("register unit: cmd_ready high in the cycle after a drop");
+    unit_expect(32'h0001_0001, 0, "read right behind a drop");
+
+    unit_drops(2);
+    unit_expect(32'h0001_0003, 0, "three drops");
+    unit_command(1, REG_MISS_DROPS, 32'h0003_0000, 1);
+    unit_expect(32'h0001_0001, 0, "clear of both in the cycle of a drop");
+    unit_expect(32'h0001_0001, 1, "read in the cycle of a drop");
+    unit_expect(32'h0001_0002, 0, "read after the drop of the last read");
+    unit_command(1, REG_MISS_DROPS, 32'h0001_0000, 1);
+    unit_expect(32'h0001_0003, 0, "flag clear in the cycle of a drop");
+    unit_command(1, REG_MISS_DROPS, 32'h0002_0000, 1);
+    unit_expect(32'h0001_0001, 0, "count clear in the cycle of a drop");
+    unit_command(1, REG_AGE_LIMIT, 32'h0000_0003, 1);
+    unit_expect(32'h0001_0002, 0, "other write in the cycle of a drop");
+    unit_command(1, REG_MISS_DROPS, 32'h0001_0000, 0);
+    unit_expect(32'h0000_0002, 0, "flag clear");
+    unit_command(1, REG_MISS_DROPS, 32'h0002_0000, 0);
+    unit_expect(32'h0000_0000, 0, "count clear");
+
+    // SATURATION
+    unit_drops(65534);
+    unit_expect(32'h0001_FFFE, 0, "65,534 drops");
+    unit_expect(32'h0001_FFFE, 1, "read in the cycle of drop 65,535");
+    unit_expect(32'h0001_FFFF, 1, "read in the cycle of drop 65,536");
+    unit_drops(4);
+    unit_expect(32'h0001_FFFF, 0, "65,540 drops");
+    unit_command(1, REG_MISS_DROPS, 32'h0001_0000, 0);
+    unit_expect(32'h0000_FFFF, 0, "flag clear at saturation");
+    unit_command(1, REG_MISS_DROPS, 32'h0001_0000, 1);
+    unit_expect(32'h0001_FFFF, 0, "flag clear with a drop at saturation");
+    unit_command(1, REG_MISS_DROPS, 32'h0003_0000, 1);
+    unit_expect(32'h0001_0001, 0, "clear of both with a drop at saturation");
+
+    // RESET
+    unit_drops(1);
+    unit_edge();
+    unit_rst = 1'b1;
+    repeat (4)
+      unit_edge();
+    unit_rst = 1'b0;
+    unit_expect(32'h0, 0, "after a second reset");
+    unit_read(REG_IDENT, 0, value);
+    if (value != 32'h50AE_0301)
+      fail($sformatf("register unit: IDENT reads %h with one lane", value));
+  endtask
+
+  task automatic test_drops();
+    in_mode = 0;
+    out_mode = 0;
+    write_reg(REG_COMMAND, 32'h1);
+    open_gates();
+    used_sets.delete();
+
+    test_unit_drops();
+    flag_stays_set();
+    used_sets.delete();
+    drop_writes();
+    drop_streams();
+    drops_around_clear();
+    drop_sum();
+    drop_saturation();
+  endtask
+
   // MAIN
   string  test;
   string  tests[$];
@@ -3005,7 +3454,7 @@
   int     base_tests;
 
   function automatic bit revision_case(string name);
-    return name == "threshold";
+    return name == "threshold" || name == "drops";
   endfunction
 
   task automatic run_test(string name);
@@ -3021,6 +3470,7 @@
       "transfer": test_transfer();
       "cases": test_cases();
       "threshold": test_threshold();
+      "drops": test_drops();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
@@ -3033,6 +3483,9 @@
   endtask
 
   task automatic finish();
+    if (plan.outcome_errors != 0 || model.outcome_errors != 0)
+      fail($sformatf("%0d folding points in the model were not exactly one hit, replace or drop",
+                     plan.outcome_errors + model.outcome_errors));
     if (errors == 0 && (tx_queue.size() != 0 || accepted.size() != 0 || seen.size() != 0))
       fail($sformatf("left over: %0d unsent, %0d unanswered, %0d unmatched records", tx_queue.size(), accepted.size(),
                      seen.size()));
