--- a/design.json
+++ b/design.json
@@ -75,7 +75,7 @@
       "+test=resets +seed=3",
       "+test=resets +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
       "+test=transfer",
-      "+test=cases"
+      "+test=cases,threshold"
     ]
   },
   "spec": "doc/plan.rst",
--- a/tb/pae_slice_tb.sv
+++ b/tb/pae_slice_tb.sv
@@ -25,6 +25,9 @@
   // An idle slice answers 8 or 9 core cycles after taking a read, far below the 256 of a map clear
   localparam int FIRST_ANSWER_CORE_CYCLES = 16;
 
+  // REVISION
+  localparam logic [7:0] REVISION = 8'd2;
+
   // CLOCKS
   real    core_period;
   real    fab_period;
@@ -146,8 +149,8 @@
       REG_ISSUE_WAIT: return observed[31:0] >= state.issued;
       REG_IDENT: begin
         if (ident_seen)
-          return observed[31:0] == 32'h50AE_0100 + 32'(lanes);
-        return observed[31:4] == 28'h50AE_010 && observed[3:0] >= 4'd1 && observed[3:0] <= 4'd3;
+          return observed[31:0] == {16'h50AE, REVISION, 8'(lanes)};
+        return observed[31:4] == {16'h50AE, REVISION, 4'h0} && observed[3:0] >= 4'd1 && observed[3:0] <= 4'd3;
       end
       default: return observed[31:0] == expected[31:0];
     endcase
@@ -378,6 +381,8 @@
   bit  core_reset_seen;
   int  reset_fab_edges;                         // fab edges since a reset asserted
   int  marker_pending;                          // 2 core reset, 1 fab reset
+  int  reset_threshold;                         // written to REPLACE_THRESHOLD after every core reset, or -1
+  int  threshold_pass;
 
   function automatic logic [PACKET_W-1:0] junk();
     return {$urandom, $urandom, $urandom};
@@ -576,9 +581,23 @@
     if (core) begin
       core_release_cycle = core_cycle;
       core_reset_seen = 1;
+      if (reset_threshold >= 0)
+        threshold_after_reset();
     end
   endtask
 
+  // The write goes right behind the first access, which stays the first packet after the reset
+  function automatic void threshold_after_reset();
+    logic [PACKET_W-1:0] packet;
+    logic [PACKET_W-1:0] out[$];
+    packet = write_packet(REG_REPLACE_THRESHOLD, 32'(reset_threshold));
+    plan.step(packet, out);
+    if (tx_queue.size() == 0)
+      tx_queue.push_back(packet);
+    else
+      tx_queue.insert(1, packet);
+  endfunction
+
   // in_ready must rise within its bound after a release
   task automatic check_rise(bit core);
     longint start;
@@ -941,6 +960,14 @@
     end
   endfunction
 
+  // Only the first pass gives the figures, the second repeats them as notes
+  function automatic void figure(string name, real value);
+    if (threshold_pass == 0)
+      $display("FIGURE %s %0.4f", name, value);
+    else
+      $display("NOTE %s %0.4f with threshold %0d", name, value, reset_threshold);
+  endfunction
+
   task automatic test_workload();
     logic [31:0] wait_before;
     logic [31:0] issued_before;
@@ -980,7 +1007,7 @@
     fold_figure = real'(last_answer[REG_ISSUE_WAIT] - wait_before) / real'(issued);
     if (issued != 600)
       fail($sformatf("%0d points issued in the fold stream of 600", issued));
-    $display("FIGURE fold_cycles_per_point %0.4f", fold_figure);
+    figure("fold_cycles_per_point", fold_figure);
 
     // LANE RATE
     make_pool(16);
@@ -1009,7 +1036,7 @@
       fail($sformatf("lane burst gave %0d records of %0d", record_cycle.size(), burst));
     end else begin
       lane_figure = real'(lanes) * real'(record_cycle[first + span] - record_cycle[first]) / real'(span);
-      $display("FIGURE lane_cycles_per_point %0.4f", lane_figure);
+      figure("lane_cycles_per_point", lane_figure);
     end
 
     // SUSTAINED MIX
@@ -2625,10 +2652,385 @@
       fail("test mode did not shorten the core reset release");
   endtask
 
+  // REPLACE THRESHOLD
+  task automatic read_now(logic [7:0] address, output logic [31:0] value);
+    read_reg(address);
+    drain();
+    value = last_answer[address];
+  endtask
+
+  task automatic expect_register(logic [7:0] address, logic [31:0] expected, string what);
+    logic [31:0] value;
+    read_now(address, value);
+    if (value !== expected)
+      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
+  endtask
+
+  // Lane jobs so far, whatever their outcome
+  task automatic jobs_now(output logic [31:0] jobs);
+    read_reg(REG_COUNT_FAILS);
+    read_reg(REG_PLANE_FAILS);
+    read_reg(REG_DIST_FAILS);
+    read_reg(REG_RECORDS);
+    drain();
+    jobs = last_answer[REG_COUNT_FAILS] + last_answer[REG_PLANE_FAILS] + last_answer[REG_DIST_FAILS] +
+           last_answer[REG_RECORDS];
+  endtask
+
+  // Two voxels with different tags on one set that no voxel has used since the last clear
+  function automatic void set_pair(output key_t first, output key_t second);
+    voxel_t v;
+    first = find_key();
+    v = voxel_of(first);
+    do
+      second = find_key(int'(v.bank), int'(v.index));
+    while (voxel_of(second).tag == v.tag);
+  endfunction
+
+  function automatic void expect_entry(key_t key, int count, string what);
+    voxel_t v;
+    entry_t entry;
+    v = voxel_of(key);
+    entry = plan.map[v.bank][v.index];
+    if (!entry.valid || entry.tag != v.tag || entry.count != COUNT_W'(count))
+      fail($sformatf("model: %s leaves tag %h count %0d, expected tag %h count %0d", what, entry.tag, entry.count,
+                     v.tag, count));
+  endfunction
+
+  function automatic void idle_point(int bank);
+    add_point(find_key(bank % BANKS), $urandom_range(255), $urandom_range(255), $urandom_range(255), 0, 0);
+  endfunction
+
+  // The pattern waits in the FIFO behind a read held at decode and then issues one point per cycle. With res_ready
+  // low two read answers fill the output and the third read waits at decode, so the FIFO takes eight packets behind
+  // it. ISSUE_WAIT and ISSUED around the pattern give the cycles from its first issue to its last, unless a cycle
+  // passes with no point at issue, which no counter shows.
+  task automatic queued_group(output int distance);
+    int  size;
+    int  points;
+    longint start;
+    logic [31:0] waited;
+    logic [31:0] issued;
+
+    size = pattern.size();
+    points = 0;
+    foreach (pattern[i])
+      if (pattern[i][95:94] == KIND_POINT)
+        points++;
+    out_mode = 3;
+    read_reg(REG_RECORDS);
+    read_reg(REG_ISSUE_WAIT);
+    read_reg(REG_ISSUED);
+    start = packets_sent;
+    while (pattern.size() > 0)
+      send(pattern.pop_front());
+    read_reg(REG_ISSUE_WAIT);
+    read_reg(REG_ISSUED);
+    for (int i = 0; i < 400 && packets_sent - start < 3 + size; i++)
+      @(posedge core_clk);
+    if (packets_sent - start < 3 + size)
+      fail($sformatf("only %0d of %0d queued packets were taken behind the held read", packets_sent - start - 3, size));
+    wait_core(30);
+    out_mode = 0;
+    drain();
+    waited = answer_log[REG_ISSUE_WAIT][$] - answer_log[REG_ISSUE_WAIT][$ - 1];
+    issued = answer_log[REG_ISSUED][$] - answer_log[REG_ISSUED][$ - 1];
+    distance = int'(waited) - 1;
+    if (issued != 32'(points))
+      fail($sformatf("%0d points issued from a queued group of %0d", issued, points));
+  endtask
+
+  bit distances_reached [int];
+
+  // Fold count points of A, then one folding point of B on its set. With distance 0 B reads the SRAM behind a
+  // read. Otherwise the last point of A, distance - 1 points with neither bit on other banks and B are queued, so
+  // B takes the in-flight copy of A at that distance. Distance 8 needs nine packets, one more than the FIFO holds
+  // behind the read. There the seventh packet is an associate-only read of another set on A's bank, which holds
+  // the write of A for one cycle, so B waits one cycle at issue and then reads the SRAM right after that write.
+  task automatic threshold_edge(int threshold, int count, int distance);
+    key_t a;
+    key_t b;
+    voxel_t v;
+    shape_t shape;
+    logic [31:0] earlier;
+    logic [31:0] later;
+    logic [31:0] jobs [3];
+    int  ox;
+    int  oy;
+    int  oz;
+    int  early;
+    int  reached;
+    bit  replace;
+
+    set_pair(a, b);
+    v = voxel_of(a);
+    shape = random_plane();
+    early = distance > 0 ? count - 1 : count;
+    write_reg(REG_REPLACE_THRESHOLD, threshold);
+    for (int i = 0; i < early; i++) begin
+      shape_offsets(shape, ox, oy, oz);
+      send_point(a, ox, oy, oz, 1, 0);
+    end
+    read_now(REG_REPLACED, earlier);
+    if (distance == 0) begin
+      send_point(b, 10, 20, 30, 1, 0);
+    end else begin
+      pattern = {};
+      shape_offsets(shape, ox, oy, oz);
+      add_point(a, ox, oy, oz, 1, 0);
+      if (distance < 8) begin
+        for (int i = 1; i < distance; i++)
+          idle_point(int'(v.bank) + i);
+      end else begin
+        for (int i = 1; i < 6; i++)
+          idle_point(int'(v.bank) + i);
+        add_point(find_key(int'(v.bank)), 40, 50, 60, 0, 1);
+      end
+      add_point(b, 10, 20, 30, 1, 1);
+      queued_group(reached);
+      $display("NOTE threshold %0d, count %0d: B issued %0d cycles after A, %0d intended", threshold, count, reached,
+               distance);
+      if (reached != distance)
+        fail($sformatf("threshold %0d, count %0d: B issued %0d cycles after the last point of A, %0d intended",
+                       threshold, count, reached, distance));
+      else
+        distances_reached[reached] = 1;
+    end
+    read_now(REG_REPLACED, later);
+
+    // Replaced at count T - 1, kept at count T
+    replace = count < threshold;
+    if (later - earlier != 32'(replace) + 32'(early == 0))
+      fail($sformatf("threshold %0d, count %0d, distance %0d: REPLACED rose by %0d", threshold, count, distance,
+                     later - earlier));
+    if (replace)
+      expect_entry(b, 1, $sformatf("B at threshold %0d on count %0d", threshold, count));
+    else
+      expect_entry(a, count, $sformatf("B at threshold %0d on count %0d", threshold, count));
+
+    // The resident voxel answers an associating point, the other gives no job
+    jobs_now(jobs[0]);
+    send_point(a, 128, 128, 128, 0, 1);
+    jobs_now(jobs[1]);
+    send_point(b, 128, 128, 128, 0, 1);
+    jobs_now(jobs[2]);
+    if (jobs[1] - jobs[0] != 32'(!replace) || jobs[2] - jobs[1] != 32'(replace))
+      fail($sformatf("threshold %0d, count %0d, distance %0d: associating A and B gave %0d and %0d jobs", threshold,
+                     count, distance, jobs[1] - jobs[0], jobs[2] - jobs[1]));
+  endtask
+
+  // Examples of the interface document, at the fabric rate or queued to issue one per cycle
+  task automatic threshold_stream(int threshold, string order, bit queued, int replaces, bit b_resident, int count);
+    key_t a;
+    key_t b;
+    logic [31:0] earlier;
+    logic [31:0] later;
+    int reached;
+
+    set_pair(a, b);
+    write_reg(REG_REPLACE_THRESHOLD, threshold);
+    read_now(REG_REPLACED, earlier);
+    pattern = {};
+    foreach (order[i])
+      add_point(order[i] == "A" ? a : b, 40 + 20 * i, 200 - 30 * i, 90 + 5 * i, 1, 0);
+    if (queued)
+      queued_group(reached);
+    else
+      while (pattern.size() > 0)
+        send(pattern.pop_front());
+    read_now(REG_REPLACED, later);
+    if (later - earlier != 32'(replaces))
+      fail($sformatf("threshold %0d, stream %s: %0d replaces, expected %0d", threshold, order, later - earlier,
+                     replaces));
+    expect_entry(b_resident ? b : a, count, $sformatf("threshold %0d, stream %s", threshold, order));
+  endtask
+
+  // Writes between points act at their place in the stream
+  task automatic threshold_writes(bit queued);
+    key_t a;
+    key_t b;
+    logic [31:0] earlier;
+    logic [31:0] later;
+    int reached;
+
+    set_pair(a, b);
+    write_reg(REG_REPLACE_THRESHOLD, 32'hFFFF_FFF7);
+    expect_register(REG_REPLACE_THRESHOLD, 32'h0000_0007, "write of 0xFFFF_FFF7 to the threshold");
+    for (int i = 0; i < 5; i++)
+      send_point(a, 30 + 40 * i, 100, 60 + 10 * i, 1, 0);
+    read_now(REG_REPLACED, earlier);
+    pattern = {};
+    pattern.push_back(write_packet(REG_REPLACE_THRESHOLD, 5));
+    add_point(b, 1, 2, 3, 1, 0);
+    pattern.push_back(write_packet(REG_REPLACE_THRESHOLD, 6));
+    add_point(b, 4, 5, 6, 1, 0);
+    pattern.push_back(write_packet(REG_REPLACE_THRESHOLD, 1));
+    add_point(a, 7, 8, 9, 1, 0);
+    pattern.push_back(write_packet(REG_REPLACE_THRESHOLD, 2));
+    add_point(a, 10, 11, 12, 1, 0);
+    if (queued)
+      queued_group(reached);
+    else
+      while (pattern.size() > 0)
+        send(pattern.pop_front());
+    read_now(REG_REPLACED, later);
+    if (later - earlier != 32'd2)
+      fail($sformatf("threshold writes between points: %0d replaces, expected 2", later - earlier));
+    expect_entry(a, 1, "threshold writes between points");
+    expect_register(REG_REPLACE_THRESHOLD, 32'd2, "last threshold write");
+  endtask
+
+  task automatic test_threshold();
+    key_t a;
+    key_t b;
+    logic [31:0] earlier;
+    logic [31:0] later;
+    logic [31:0] jobs [3];
+    int distance;
+    int thresholds[$];
+    int counts[$];
+
+    in_mode = 0;
+    out_mode = 0;
+    write_reg(REG_COMMAND, 32'h1);
+    open_gates();
+    used_sets.delete();
+    expect_register(REG_REPLACE_THRESHOLD, 32'd0, "threshold before any write");
+
+    // EDGES, FROM THE SRAM AND FROM AN IN-FLIGHT COPY
+    for (int threshold = 2; threshold <= 15; threshold++)
+      for (int above = 0; above <= 1; above++) begin
+        distance = 1 + (2 * (threshold - 2) + above) % 7;
+        threshold_edge(threshold, threshold - 1 + above, 0);
+        threshold_edge(threshold, threshold - 1 + above, distance);
+      end
+
+    // IN FLIGHT AT EVERY DISTANCE, AROUND THE THRESHOLD AND AT COUNTS 14 AND 15
+    thresholds = {2, 3, 15};
+    foreach (thresholds[t]) begin
+      counts = {thresholds[t] - 1, thresholds[t]};
+      if (thresholds[t] < 14)
+        counts = {counts, 14, 15};
+      foreach (counts[c])
+        for (int d = 1; d <= 8; d++)
+          threshold_edge(thresholds[t], counts[c], d);
+    end
+    for (int d = 1; d <= 8; d++)
+      if (!distances_reached.exists(d))
+        fail($sformatf("no threshold edge reached fold issue at distance %0d", d));
+
+    // STREAMS ON ONE SET
+    for (int queued = 0; queued <= 1; queued++) begin
+      threshold_stream(3, "AAB", queued, 2, 1, 1);
+      threshold_stream(3, "AAAB", queued, 1, 0, 3);
+      threshold_stream(2, "ABAB", queued, 4, 1, 1);
+      threshold_stream(0, "ABAB", queued, 1, 0, 2);
+      threshold_stream(1, "ABAB", queued, 1, 0, 2);
+      threshold_stream(8, "AAAAAAAB", queued, 2, 1, 1);
+      threshold_stream(7, "AAAAAAAB", queued, 1, 0, 7);
+    end
+
+    // WRITES BETWEEN POINTS
+    threshold_writes(0);
+    threshold_writes(1);
+
+    // ASSOCIATE ONLY NEVER REPLACES
+    set_pair(a, b);
+    write_reg(REG_REPLACE_THRESHOLD, 15);
+    for (int i = 0; i < 3; i++)
+      send_point(a, 50 + 60 * i, 80, 120, 1, 0);
+    read_now(REG_REPLACED, earlier);
+    jobs_now(jobs[0]);
+    send_point(b, 60, 60, 60, 0, 1);
+    send_point(b, 61, 62, 63, 0, 1);
+    jobs_now(jobs[1]);
+    read_now(REG_REPLACED, later);
+    send_point(a, 70, 70, 70, 0, 1);
+    jobs_now(jobs[2]);
+    if (later != earlier || jobs[1] != jobs[0] || jobs[2] - jobs[1] != 32'd1)
+      fail($sformatf("associate-only misses: %0d replaces and %0d jobs, then %0d jobs for the resident voxel",
+                     later - earlier, jobs[1] - jobs[0], jobs[2] - jobs[1]));
+    expect_entry(a, 3, "associate-only misses");
+
+    // SATURATED ENTRY
+    set_pair(a, b);
+    for (int i = 0; i < 1030; i++)
+      send_point(a, $urandom_range(255), $urandom_range(255), 77, 1, 0);
+    read_now(REG_REPLACED, earlier);
+    send_point(b, 1, 1, 1, 1, 1);
+    read_now(REG_REPLACED, later);
+    if (later != earlier)
+      fail("a miss replaced an entry at the saturated count with threshold 15");
+    expect_entry(a, 1023, "miss on a saturated entry");
+
+    // THE SWEEP IGNORES THE THRESHOLD
+    set_pair(a, b);
+    send_point(a, 1, 2, 3, 1, 0);
+    send_point(a, 4, 5, 6, 1, 0);
+    write_reg(REG_COMMAND, 32'h2);
+    write_reg(REG_REPLACE_THRESHOLD, 0);
+    read_now(REG_REPLACED, earlier);
+    send_point(b, 7, 8, 9, 1, 0);
+    read_now(REG_REPLACED, later);
+    if (later != earlier)
+      fail("the epoch sweep removed a young entry below the threshold");
+    expect_entry(a, 2, "sweep with threshold 15");
+
+    // A FAB RESET KEEPS THE THRESHOLD, A CORE RESET CLEARS IT
+    write_reg(REG_REPLACE_THRESHOLD, 32'h0000_0039);
+    sync();
+    fork
+      pulse_reset(0, 1);
+      first_access();
+    join
+    check_rise(0);
+    sync();
+    plan = model.copy();
+    expect_register(REG_REPLACE_THRESHOLD, 32'd9, "threshold after a fab reset");
+    fork
+      pulse_reset(1, 0);
+      first_access();
+    join
+    check_rise(1);
+    sync();
+    plan = model.copy();
+    expect_register(REG_REPLACE_THRESHOLD, 32'd0, "threshold after a core reset");
+  endtask
+
   // MAIN
   string  test;
+  string  tests[$];
   int     seed;
   int     power_up_case;                        // -1 none, 0 read, 1 lone point
+  int     base_tests;
+
+  function automatic bit revision_case(string name);
+    return name == "threshold";
+  endfunction
+
+  task automatic run_test(string name);
+    case (name)
+      "workload": test_workload();
+      "random": test_random();
+      "banks": test_banks();
+      "geometry": test_geometry();
+      "config": test_config();
+      "maint": test_maint();
+      "stalls": test_stalls();
+      "resets": test_resets();
+      "transfer": test_transfer();
+      "cases": test_cases();
+      "threshold": test_threshold();
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
+  task automatic final_counters();
+    out_mode = 0;
+    in_mode = 0;
+    read_counters();
+    drain();
+  endtask
 
   task automatic finish();
     if (errors == 0 && (tx_queue.size() != 0 || accepted.size() != 0 || seen.size() != 0))
@@ -2687,6 +3089,8 @@
     ready_before = 1'b1;
     capture_port = 0;
     late_transfers = 0;
+    reset_threshold = -1;
+    threshold_pass = 0;
 
     test_mode = 1'b0;
     scan_en = 1'b0;
@@ -2722,25 +3126,44 @@
     plan.lanes = lanes;
     $display("NOTE LANES %0d", lanes);
 
-    case (test)
-      "workload": test_workload();
-      "random": test_random();
-      "banks": test_banks();
-      "geometry": test_geometry();
-      "config": test_config();
-      "maint": test_maint();
-      "stalls": test_stalls();
-      "resets": test_resets();
-      "transfer": test_transfer();
-      "cases": test_cases();
-      default: fail($sformatf("unknown test %s", test));
-    endcase
+    // Tests named in +test, separated by commas
+    tests = {};
+    begin
+      int start;
+      start = 0;
+      for (int i = 0; i <= test.len(); i++)
+        if (i == test.len() || test[i] == ",") begin
+          tests.push_back(test.substr(start, i - 1));
+          start = i + 1;
+        end
+    end
 
-    // Final counters
-    out_mode = 0;
-    in_mode = 0;
-    read_counters();
-    drain();
+    // FIRST PASS, THRESHOLD 0
+    base_tests = 0;
+    foreach (tests[i])
+      if (!revision_case(tests[i])) begin
+        run_test(tests[i]);
+        base_tests++;
+      end
+    foreach (tests[i])
+      if (revision_case(tests[i]))
+        run_test(tests[i]);
+    final_counters();
+
+    // SECOND PASS, THRESHOLD 1 AFTER EVERY CORE RESET
+    // A valid entry holds at least one point, so threshold 1 must give the results of threshold 0.
+    threshold_pass = 1;
+    reset_threshold = 1;
+    if (base_tests > 0) begin
+      pulse_reset(1, 1);
+      check_rise(1);
+      sync();
+      plan = model.copy();
+      foreach (tests[i])
+        if (!revision_case(tests[i]))
+          run_test(tests[i]);
+      final_counters();
+    end
     wait_core(300);
     finish();
   end
