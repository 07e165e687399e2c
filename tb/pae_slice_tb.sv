`timescale 1ns/1fs

module pae_slice_tb;
  // Widths and layouts from the RTL package; packet kinds, register
  // addresses and the count limit from the reference model
  import pae_pkg::PACKET_W;
  import pae_pkg::PTAG_W;
  import pae_pkg::BANKS;
  import pae_pkg::COUNT_W;
  import pae_pkg::S1_W;
  import pae_pkg::S2_W;
  import pae_pkg::entry_t;
  import pae_pkg::lane_job_t;
  import pae_ref_model::*;

  // RESET TIMING
  localparam int RESET_FAB_CYCLES = 12;
  localparam int RESET_CORE_CYCLES = 16;
  localparam int POWER_UP_FAB_CYCLES = 24;
  localparam int POWER_UP_CORE_CYCLES = 32;
  localparam int READY_FALL_FAB_CYCLES = 3;
  localparam int FAB_RISE_FAB_CYCLES = 15;
  localparam int CLEAR_CYCLES = 256;
  localparam int CORE_RISE_CORE_CYCLES = 300;
  // An idle slice answers 8 or 9 core cycles after taking a read, far below the 256 of a map clear
  localparam int FIRST_ANSWER_CORE_CYCLES = 16;

  // CLOCKS
  real    core_period;
  real    fab_period;
  real    fab_phase;
  logic   core_clk;
  logic   fab_clk;
  longint core_cycle;

  initial begin
    core_clk = 1'b0;
    core_cycle = 0;
    #0.0001;
    forever begin
      #(core_period / 2.0);
      core_sample();
      core_clk = 1'b1;
      core_cycle++;
      #(core_period / 2.0);
      core_clk = 1'b0;
      core_drive();
    end
  end

  initial begin
    fab_clk = 1'b0;
    #0.0001;
    #(fab_phase);
    forever begin
      #(fab_period / 2.0);
      fab_sample();
      fab_clk = 1'b1;
      #(fab_period / 2.0);
      fab_clk = 1'b0;
      fab_drive();
    end
  end

  // DESIGN
  logic                core_rst_n;
  logic                fab_rst_n;
  logic                in_valid;
  logic                in_ready;
  logic [PACKET_W-1:0] in_data;
  logic                res_valid;
  logic                res_ready;
  logic [PACKET_W-1:0] res_data;
  logic                test_mode;
  logic                scan_en;
  logic [15:0]         scan_in;
  logic [15:0]         scan_out;

  pae_slice dut (
    .core_clk   (core_clk),
    .fab_clk    (fab_clk),
    .core_rst_n (core_rst_n),
    .fab_rst_n  (fab_rst_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ERRORS
  int    errors;
  string first_error;

  function automatic void fail(string message);
    if (errors == 0)
      first_error = message;
    if (errors < 20)
      $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    errors++;
  endfunction

  // SCOREBOARD
  typedef enum int {
    EVENT_PACKET,
    EVENT_CORE_RESET,
    EVENT_FAB_RESET
  } event_kind_e;

  typedef struct {
    event_kind_e         kind;
    logic [PACKET_W-1:0] packet;
  } event_t;

  slice_model          model;                   // checker, one segment behind the pins
  slice_model          models[$];               // every checker state that the output allows
  slice_model          plan;                    // stimulus mirror, updated at send
  event_t              accepted[$];
  int                  reads_waiting;           // reads in accepted
  logic [PACKET_W-1:0] seen[$];                 // records since the last answer
  int                  lanes;
  int                  fab_keep_expected;       // packets a fab reset must keep, or -1 when free
  bit                  ident_seen;              // lanes is taken from IDENT
  longint              records_seen;
  longint              answers_seen;
  longint              packets_sent;
  logic [31:0]         last_answer [logic [7:0]];
  logic [31:0]         answer_log [logic [7:0]][$];
  longint              record_cycle[$];         // pin cycle of each record, for the lane figure
  bit                  capture_records;

  function automatic string show(logic [PACKET_W-1:0] item);
    return $sformatf("%h_%h_%h", item[95:64], item[63:32], item[31:0]);
  endfunction

  function automatic bit answer_matches(logic [PACKET_W-1:0] expected, logic [PACKET_W-1:0] observed,
                                        slice_model state);
    if (observed[95:32] != expected[95:32])
      return 0;
    case (expected[87:80])
      REG_ISSUE_WAIT: return observed[31:0] >= state.issued;
      REG_IDENT: begin
        if (ident_seen)
          return observed[31:0] == 32'h50AE_0100 + 32'(lanes);
        return observed[31:4] == 28'h50AE_010 && observed[3:0] >= 4'd1 && observed[3:0] <= 4'd3;
      end
      default: return observed[31:0] == expected[31:0];
    endcase
  endfunction

  // Run packets on a model and split its output into records and the answer
  function automatic void run_events(slice_model state, event_t events[$], ref logic [PACKET_W-1:0] records[$],
                                     ref logic [PACKET_W-1:0] answers[$]);
    logic [PACKET_W-1:0] out[$];
    foreach (events[i]) begin
      if (events[i].kind != EVENT_PACKET)
        continue;
      state.step(events[i].packet, out);
    end
    foreach (out[i]) begin
      if (out[i][95:94] == KIND_RESPONSE)
        answers.push_back(out[i]);
      else
        records.push_back(out[i]);
    end
  endfunction

  // Multiset compare of records, which with subset set allows missing ones
  function automatic int compare_records(logic [PACKET_W-1:0] expected[$], logic [PACKET_W-1:0] observed[$],
                                         bit subset, bit report);
    int mismatches;
    int found[$];
    mismatches = 0;
    foreach (observed[i]) begin
      found = expected.find_first_index(item) with (item == observed[i]);
      if (found.size() > 0) begin
        expected.delete(found[0]);
        continue;
      end
      mismatches++;
      if (!report)
        continue;
      found = expected.find_first_index(item) with (item[91:72] == observed[i][91:72]);
      if (found.size() > 0)
        fail($sformatf("record of tag %h is %s, model %s", observed[i][91:72], show(observed[i]),
                       show(expected[found[0]])));
      else
        fail($sformatf("record %s (tag %h) is not expected", show(observed[i]), observed[i][91:72]));
    end
    if (!subset) begin
      mismatches += expected.size();
      if (report)
        foreach (expected[i])
          fail($sformatf("record %s (tag %h) is missing", show(expected[i]), expected[i][91:72]));
    end
    return mismatches;
  endfunction

  function automatic bit segment_matches(slice_model state, event_t events[$], logic [PACKET_W-1:0] answer,
                                         bit report);
    logic [PACKET_W-1:0] records[$];
    logic [PACKET_W-1:0] answers[$];
    int mismatches;
    run_events(state, events, records, answers);
    mismatches = compare_records(records, seen, 0, report);
    if (answers.size() != 1 || !answer_matches(answers[0], answer, state)) begin
      mismatches++;
      if (report)
        fail($sformatf("read answer %s, model %s", show(answer), answers.size() > 0 ? show(answers[0]) : "none"));
    end
    return mismatches == 0;
  endfunction

  function automatic bit is_read(event_t item);
    return item.kind == EVENT_PACKET && item.packet[95:94] == KIND_READ;
  endfunction

  // Kept as a count, because drain polls it in every cycle and accepted can hold thousands of packets
  function automatic bit reads_open();
    return reads_waiting > 0;
  endfunction

  function automatic event_t pop_accepted();
    event_t item;
    item = accepted.pop_front();
    if (is_read(item))
      reads_waiting--;
    return item;
  endfunction

  // Index of the first read in accepted at or after start, or -1
  function automatic int next_read(int start);
    for (int i = start; i < accepted.size(); i++) begin
      if (accepted[i].kind == EVENT_CORE_RESET)
        return -1;
      if (accepted[i].kind == EVENT_PACKET && accepted[i].packet[95:94] == KIND_READ)
        return i;
    end
    return -1;
  endfunction

  // Keep every model state that explains the segment. A fab reset can leave more than one, and a later
  // answer tells them apart.
  function automatic void check_answer(logic [PACKET_W-1:0] answer);
    event_t trial[$];
    slice_model candidate;
    slice_model kept_models[$];
    int marker;
    int read;
    int after;
    int most;

    marker = -1;
    foreach (accepted[i])
      if (marker < 0 && accepted[i].kind == EVENT_FAB_RESET)
        marker = i;
    read = next_read(0);

    // Plain segment, ending at a read that was certainly kept
    if (read >= 0 && (marker < 0 || read < marker)) begin
      trial = accepted[0:read];
      foreach (models[m]) begin
        candidate = models[m].copy();
        if (segment_matches(candidate, trial, answer, 0))
          kept_models.push_back(candidate);
      end
      if (kept_models.size() > 0 || marker < 0) begin
        if (kept_models.size() == 0) begin
          void'(segment_matches(models[0], trial, answer, 1));
          kept_models.push_back(models[0]);
        end
        adopt(kept_models);
        drop_accepted(read + 1);
        close_segment(answer);
        return;
      end
    end
    if (marker < 0) begin
      fail($sformatf("read answer %s with no read outstanding", show(answer)));
      return;
    end

    // A fab reset kept a prefix of the packets ahead of its marker
    after = next_read(marker + 1);
    if (after < 0) begin
      fail($sformatf("read answer %s with no read outstanding after a fab reset", show(answer)));
      return;
    end
    most = (read >= 0 && read < marker) ? read : marker;
    for (int kept = most; kept >= 0; kept--) begin
      trial = {};
      for (int i = 0; i < kept; i++)
        trial.push_back(accepted[i]);
      for (int i = marker + 1; i <= after; i++)
        trial.push_back(accepted[i]);
      foreach (models[m]) begin
        candidate = models[m].copy();
        if (segment_matches(candidate, trial, answer, 0)) begin
          $display("NOTE fab reset may have kept %0d of %0d packets in flight", kept, marker);
          if (fab_keep_expected < 0 || kept == fab_keep_expected)
            kept_models.push_back(candidate);
        end
      end
    end
    if (kept_models.size() == 0) begin
      if (fab_keep_expected >= 0)
        fail($sformatf("the fab reset did not keep exactly the %0d packets past decode", fab_keep_expected));
      fail($sformatf("no prefix of the %0d packets in flight at the fab reset explains the output", marker));
      trial = {};
      for (int i = 0; i < most; i++)
        trial.push_back(accepted[i]);
      for (int i = marker + 1; i <= after; i++)
        trial.push_back(accepted[i]);
      void'(segment_matches(models[0], trial, answer, 1));
      kept_models.push_back(models[0]);
    end
    fab_keep_expected = -1;
    adopt(kept_models);
    drop_accepted(after + 1);
    close_segment(answer);
  endfunction

  function automatic void adopt(slice_model states[$]);
    models = states;
    if (models.size() > 16)
      models = models[0:15];
    model = models[0];
  endfunction

  function automatic void drop_accepted(int count);
    repeat (count)
      void'(pop_accepted());
  endfunction

  function automatic void close_segment(logic [PACKET_W-1:0] answer);
    seen = {};
    last_answer[answer[87:80]] = answer[31:0];
    answer_log[answer[87:80]].push_back(answer[31:0]);
    if (answer[87:80] == REG_IDENT && !ident_seen) begin
      lanes = int'(answer[3:0]);
      foreach (models[m])
        models[m].lanes = lanes;
      ident_seen = 1;
    end
  endfunction

  // A core reset loses every packet and record in flight
  function automatic void check_core_reset();
    event_t events[$];
    logic [PACKET_W-1:0] records[$];
    logic [PACKET_W-1:0] answers[$];
    while (accepted.size() > 0) begin
      events.push_back(pop_accepted());
      if (events[$].kind == EVENT_CORE_RESET)
        break;
    end
    run_events(model, events, records, answers);
    void'(compare_records(records, seen, 1, 1));
    seen = {};
    model.core_reset();
    model.lanes = lanes;
    models = {model};
  endfunction

  // FABRIC DRIVER
  logic [PACKET_W-1:0] tx_queue[$];
  int  in_mode;                                 // 0 greedy, 1 random, 2 bursts
  int  in_percent;
  int  in_burst;
  bit  in_offered;
  bit  in_checks;
  longint core_release_cycle;
  bit  core_reset_seen;
  int  reset_fab_edges;                         // fab edges since a reset asserted
  int  marker_pending;                          // 2 core reset, 1 fab reset

  function automatic logic [PACKET_W-1:0] junk();
    return {$urandom, $urandom, $urandom};
  endfunction

  function automatic void fab_sample();
    if (!in_checks)
      return;
    if (!core_rst_n || !fab_rst_n)
      reset_fab_edges++;
    if (in_ready && reset_fab_edges > READY_FALL_FAB_CYCLES)
      fail($sformatf("in_ready is still high %0d fab edges after a reset asserted", reset_fab_edges));
    if (in_ready && core_reset_seen && core_cycle - core_release_cycle < CLEAR_CYCLES)
      fail($sformatf("in_ready rose %0d core cycles after core reset, before the map clear could end",
                     core_cycle - core_release_cycle));
    if (in_valid && in_ready) begin
      event_t item;
      if (tx_queue.size() == 0 || tx_queue[0] != in_data) begin
        fail("driver lost track of the offered packet");
        return;
      end
      void'(tx_queue.pop_front());
      item.kind = EVENT_PACKET;
      item.packet = in_data;
      accepted.push_back(item);
      if (is_read(item))
        reads_waiting++;
      packets_sent++;
      in_offered = 0;
    end

    // The packets accepted before in_ready falls are the ones a reset may lose
    if (marker_pending != 0 && reset_fab_edges >= READY_FALL_FAB_CYCLES) begin
      event_t item;
      item.kind = marker_pending == 2 ? EVENT_CORE_RESET : EVENT_FAB_RESET;
      accepted.push_back(item);
      marker_pending = 0;
    end
  endfunction

  function automatic bit offer_now();
    case (in_mode)
      1: return $urandom_range(99) < in_percent;
      2: begin
        if (in_burst > 0) begin
          in_burst--;
          return 1;
        end
        if ($urandom_range(99) < 20)
          in_burst = $urandom_range(40, 1);
        return 0;
      end
      default: return 1;
    endcase
  endfunction

  function automatic void fab_drive();
    if (in_valid && in_offered) begin
      if (in_mode == 1 && $urandom_range(99) < 3) begin
        in_valid = 1'b0;
        in_data = junk();
        in_offered = 0;
      end
      return;
    end
    if (tx_queue.size() > 0 && offer_now()) begin
      in_valid = 1'b1;
      in_data = tx_queue[0];
      in_offered = 1;
    end else begin
      in_valid = 1'b0;
      in_data = junk();
      in_offered = 0;
    end
  endfunction

  // RESULT MONITOR
  int  out_mode;                                // 0 ready, 1 random, 2 long stalls, 3 held low, 4 every other cycle
  int  out_percent;
  int  out_stall;
  bit  out_checks;
  bit  core_reset_pending;
  real core_reset_deadline;                     // latest time core_rst can assert
  logic   ready_before;                         // res_ready at the previous core edge
  bit     capture_port;
  longint ready_edge[$];                        // sample cycles with res_ready high, while capture_port
  longint transfer_edge[$];                     // sample cycles with res_valid high, while capture_port
  longint late_transfers;                       // taken at an edge with res_ready already low

  // The accumulator takes a record at every edge with res_valid high, whatever res_ready is then
  function automatic void core_sample();
    logic ready_last;
    ready_last = ready_before;
    ready_before = res_ready;
    if (!out_checks)
      return;
    if (!core_rst_n && !core_reset_pending && res_valid)
      fail("res_valid is high after core_rst must have asserted");
    if (res_valid && !ready_last)
      fail("res_valid is high in the cycle after an edge at which res_ready was low");
    if (capture_port) begin
      if (res_ready)
        ready_edge.push_back(core_cycle);
      if (res_valid)
        transfer_edge.push_back(core_cycle);
    end

    if (res_valid && !res_ready)
      late_transfers++;
    if (res_valid) begin
      if (res_data[95:94] == KIND_RESPONSE) begin
        answers_seen++;
        check_answer(res_data);
      end else begin
        records_seen++;
        seen.push_back(res_data);
        if (capture_records)
          record_cycle.push_back(core_cycle);
      end
    end

    if (core_reset_pending && $realtime >= core_reset_deadline) begin
      core_reset_pending = 0;
      check_core_reset();
    end
  endfunction

  function automatic void core_drive();
    case (out_mode)
      1: res_ready = $urandom_range(99) < out_percent;
      4: res_ready = !res_ready;
      2: begin
        if (out_stall > 0) begin
          out_stall--;
          res_ready = 1'b0;
        end else begin
          res_ready = 1'b1;
          if ($urandom_range(999) < 4)
            out_stall = $urandom_range(1500, 200);
        end
      end
      3: res_ready = 1'b0;
      default: res_ready = 1'b1;
    endcase
  endfunction

  // RESETS
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_fab(int cycles);
    repeat (cycles) @(posedge fab_clk);
  endtask

  // Reset edges sit a third of a picosecond off every clock edge
  task automatic off_edge();
    #0.000333;
  endtask

  // Records may still leave until core_rst asserts, at most four cycles of each clock after the port, and
  // res_valid falls at the core edge after that
  function automatic void mark_core_reset();
    marker_pending = 2;
    core_reset_pending = 1;
    core_reset_deadline = $realtime + 4.0 * fab_period + 5.0 * core_period;
    plan.core_reset();
    plan.lanes = lanes;
  endfunction

  task automatic reset_hold(int fab_cycles, int core_cycles);
    fork
      wait_core(core_cycles);
      wait_fab(fab_cycles);
    join
  endtask

  // Assert one or both resets for their minimum length
  task automatic pulse_reset(bit core, bit fab);
    off_edge();
    reset_fab_edges = 0;
    if (core) begin
      core_rst_n = 1'b0;
      mark_core_reset();
    end
    if (fab) begin
      fab_rst_n = 1'b0;
      if (!core)
        marker_pending = 1;
    end
    reset_hold(RESET_FAB_CYCLES, RESET_CORE_CYCLES);
    off_edge();
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    reset_fab_edges = 0;
    if (core) begin
      core_release_cycle = core_cycle;
      core_reset_seen = 1;
    end
  endtask

  // in_ready must rise within its bound after a release
  task automatic check_rise(bit core);
    longint start;
    string name;
    name = "fab";
    if (core)
      name = "core";
    start = core_cycle;
    if (core) begin
      while (!in_ready && core_cycle - start < CORE_RISE_CORE_CYCLES)
        @(posedge core_clk);
    end else begin
      for (int i = 0; i < FAB_RISE_FAB_CYCLES && !in_ready; i++)
        @(posedge fab_clk);
    end
    if (!in_ready)
      fail($sformatf("in_ready did not rise after the %s reset", name));
    else
      $display("NOTE in_ready rose %0d core cycles after the %s reset", core_cycle - start, name);
  endtask

  // STIMULUS
  logic [PTAG_W-1:0] next_tag;

  typedef struct {
    logic [15:0] kx;
    logic [15:0] ky;
    logic [15:0] kz;
  } key_t;

  function automatic logic [PACKET_W-1:0] point_packet(bit fold, bit associate, logic [23:0] x, logic [23:0] y,
                                                       logic [23:0] z);
    logic [PACKET_W-1:0] packet;
    packet = '0;
    packet[95:94] = KIND_POINT;
    packet[93] = fold;
    packet[92] = associate;
    packet[91:72] = next_tag;
    packet[71:48] = z;
    packet[47:24] = y;
    packet[23:0] = x;

    // An odd stride keeps tags distinct over 2^20 points and toggles the high tag bits in every run
    next_tag += PTAG_W'(20'h9E3B7);
    return packet;
  endfunction

  function automatic logic [PACKET_W-1:0] write_packet(logic [7:0] address, logic [31:0] data);
    logic [PACKET_W-1:0] packet;
    packet = junk();
    packet[95:94] = KIND_WRITE;
    packet[87:80] = address;
    packet[31:0] = data;
    return packet;
  endfunction

  function automatic logic [PACKET_W-1:0] read_packet(logic [7:0] address);
    logic [PACKET_W-1:0] packet;
    packet = junk();
    packet[95:94] = KIND_READ;
    packet[87:80] = address;
    return packet;
  endfunction

  function automatic logic [PACKET_W-1:0] reserved_packet();
    logic [PACKET_W-1:0] packet;
    packet = junk();
    packet[95:94] = KIND_RESERVED;
    return packet;
  endfunction

  function automatic void send(logic [PACKET_W-1:0] packet);
    logic [PACKET_W-1:0] out[$];
    plan.step(packet, out);
    tx_queue.push_back(packet);
  endfunction

  function automatic void write_reg(logic [7:0] address, logic [31:0] data);
    send(write_packet(address, data));
  endfunction

  function automatic void read_reg(logic [7:0] address);
    send(read_packet(address));
  endfunction

  // Wait until every packet is taken and every read answered
  task automatic drain();
    longint start;
    start = core_cycle;
    while (tx_queue.size() > 0 || reads_open() || in_valid) begin
      @(posedge core_clk);
      if (core_cycle - start > 400000) begin
        fail($sformatf("drain stuck with %0d packets unsent or a read unanswered", tx_queue.size()));
        finish();
      end
    end
  endtask

  task automatic sync();
    read_reg(REG_RECORDS);
    drain();
  endtask

  function automatic logic [15:0] random_key(logic [4:0] shift);
    int span;
    span = 1 << (23 - int'(shift));
    return 16'($signed($urandom_range(2 * span - 1)) - span);
  endfunction

  bit used_sets [logic [10:0]];                // sets already given to a voxel

  // Random voxel of this slice on a set of its own, or on a given bank and index
  function automatic key_t find_key(int bank = -1, int index = -1);
    key_t key;
    logic [33:0] h;
    for (int tries = 0; tries < 2000000; tries++) begin
      key.kx = random_key(plan.voxel_shift);
      key.ky = random_key(plan.voxel_shift);
      key.kz = random_key(plan.voxel_shift);
      h = hash_keys(key.kx, key.ky, key.kz);
      if (h[33:31] != plan.slice_id)
        continue;
      if (bank >= 0 && h[30:28] != 3'(bank))
        continue;
      if (index >= 0 && h[27:20] != 8'(index))
        continue;
      if (index < 0 && used_sets.exists(h[30:20]) && tries < 200000)
        continue;
      used_sets[h[30:20]] = 1;
      return key;
    end
    fail("bench: no key found for the requested set");
    return key;
  endfunction

  function automatic voxel_t voxel_of(key_t key);
    return hash_point({key.kx[15:0], 8'h00} << (plan.voxel_shift - 8),
                      {key.ky[15:0], 8'h00} << (plan.voxel_shift - 8),
                      {key.kz[15:0], 8'h00} << (plan.voxel_shift - 8), plan.voxel_shift);
  endfunction

  function automatic logic [23:0] coord_of(logic [15:0] key, logic [7:0] offset);
    logic [23:0] coord;
    int fine;
    fine = int'(plan.voxel_shift) - 8;
    coord = 24'(key) << plan.voxel_shift;
    coord = coord | (24'(offset) << fine);
    if (fine > 0)
      coord = coord | 24'($urandom_range((1 << fine) - 1));
    return coord;
  endfunction

  function automatic logic [PACKET_W-1:0] voxel_point(key_t key, logic [7:0] ox, logic [7:0] oy, logic [7:0] oz,
                                                      bit fold, bit associate);
    return point_packet(fold, associate, coord_of(key.kx, ox), coord_of(key.ky, oy), coord_of(key.kz, oz));
  endfunction

  function automatic void send_point(key_t key, int ox, int oy, int oz, bit fold, bit associate);
    send(voxel_point(key, 8'(ox), 8'(oy), 8'(oz), fold, associate));
  endfunction

  function automatic int clamp_offset(int value);
    if (value < 0)
      return 0;
    if (value > 255)
      return 255;
    return value;
  endfunction

  // Offsets on the plane z = c + a x + b y with a and b in 1/16 steps
  typedef struct {
    int  a;
    int  b;
    int  c;
    int  noise;
    int  kind;                                  // 0 plane, 1 line, 2 one offset, 3 scatter
  } shape_t;

  function automatic void shape_offsets(shape_t shape, output int ox, output int oy, output int oz);
    int u;
    u = $urandom_range(255);
    case (shape.kind)
      1: begin
        ox = u;
        oy = clamp_offset(shape.c + (shape.a * (u - 128)) / 16);
        oz = clamp_offset(shape.c + (shape.b * (u - 128)) / 16);
      end
      2: begin
        ox = shape.a & 255;
        oy = shape.b & 255;
        oz = shape.c & 255;
      end
      3: begin
        ox = u;
        oy = $urandom_range(255);
        oz = $urandom_range(255);
      end
      default: begin
        ox = $urandom_range(40, 215);
        oy = $urandom_range(40, 215);
        oz = shape.c + (shape.a * (ox - 128) + shape.b * (oy - 128)) / 16;
        if (shape.noise > 0)
          oz = oz + $urandom_range(2 * shape.noise) - shape.noise;
        oz = clamp_offset(oz);
      end
    endcase
  endfunction

  function automatic shape_t random_plane();
    shape_t shape;
    shape.kind = 0;
    shape.a = $urandom_range(16) - 8;
    shape.b = $urandom_range(16) - 8;
    shape.c = $urandom_range(90, 166);
    shape.noise = $urandom_range(2);
    return shape;
  endfunction

  // Fold a planar patch into a voxel
  function automatic void fill_voxel(key_t key, shape_t shape, int points);
    int ox;
    int oy;
    int oz;
    for (int i = 0; i < points; i++) begin
      shape_offsets(shape, ox, oy, oz);
      send_point(key, ox, oy, oz, 1, 0);
    end
  endfunction

  // Lane outcome that a point would see now, without changing the mirror
  function automatic lane_outcome_e predict(key_t key, int ox, int oy, int oz);
    voxel_t v;
    entry_t entry;
    lane_job_t job;
    lane_result_t result;
    lane_trace_t info;
    v = voxel_of(key);
    entry = plan.map[v.bank][v.index];
    job = '0;
    job.ox = 8'(ox);
    job.oy = 8'(oy);
    job.oz = 8'(oz);
    if (entry.valid && entry.tag == v.tag) begin
      job.count = entry.count;
      job.s1x = entry.s1x;
      job.s1y = entry.s1y;
      job.s1z = entry.s1z;
      job.sxx = entry.sxx;
      job.syy = entry.syy;
      job.szz = entry.szz;
      job.sxy = entry.sxy;
      job.sxz = entry.sxz;
      job.syz = entry.syz;
    end
    result = lane_solve(job, plan.min_points, plan.plane_gate, plan.dist_gate, info);
    return result.outcome;
  endfunction

  task automatic read_counters();
    read_reg(REG_EPOCH);
    read_reg(REG_POINTS_IN);
    read_reg(REG_SLICE_DROPS);
    read_reg(REG_RESERVED_DROPS);
    read_reg(REG_ISSUE_WAIT);
    read_reg(REG_ISSUED);
    read_reg(REG_REPLACED);
    read_reg(REG_COUNT_FAILS);
    read_reg(REG_PLANE_FAILS);
    read_reg(REG_DIST_FAILS);
    read_reg(REG_RECORDS);
  endtask

  // TESTS
  key_t   pool_key[$];
  shape_t pool_shape[$];

  function automatic void make_pool(int size);
    pool_key = {};
    pool_shape = {};
    for (int i = 0; i < size; i++) begin
      pool_key.push_back(find_key(i % BANKS));
      pool_shape.push_back(random_plane());
    end
  endfunction

  function automatic void fill_pool(int points);
    foreach (pool_key[i])
      fill_voxel(pool_key[i], pool_shape[i], points);
  endfunction

  function automatic void pool_point(int which, bit fold, bit associate);
    int ox;
    int oy;
    int oz;
    shape_offsets(pool_shape[which], ox, oy, oz);
    send_point(pool_key[which], ox, oy, oz, fold, associate);
  endfunction

  function automatic void foreign_point(bit fold, bit associate);
    key_t key;
    logic [33:0] h;
    do begin
      key.kx = random_key(plan.voxel_shift);
      key.ky = random_key(plan.voxel_shift);
      key.kz = random_key(plan.voxel_shift);
      h = hash_keys(key.kx, key.ky, key.kz);
    end while (h[33:31] == plan.slice_id);
    send_point(key, $urandom_range(255), $urandom_range(255), $urandom_range(255), fold, associate);
  endfunction

  task automatic wait_queue(int remaining);
    while (tx_queue.size() > remaining)
      @(posedge core_clk);
  endtask

  // POINTS_IN is left to the first read after a reset, which then tells which packets the reset kept
  function automatic logic [7:0] random_address();
    logic [7:0] address;
    address = 8'($urandom_range(31));
    return address == REG_POINTS_IN ? REG_RECORDS : address;
  endfunction

  // Mixed traffic on the pool: points of every kind, reads, writes, commands
  function automatic void mixed_traffic(int packets, bit reads, bit setup);
    int roll;
    int which;
    for (int i = 0; i < packets; i++) begin
      roll = $urandom_range(999);
      which = $urandom_range(pool_key.size() - 1);
      if (roll < 300)
        pool_point(which, 1, 1);
      else if (roll < 520)
        pool_point(which, 1, 0);
      else if (roll < 640)
        pool_point(which, 0, 1);
      else if (roll < 680)
        pool_point(which, 0, 0);
      else if (roll < 730)
        foreign_point($urandom_range(1), $urandom_range(1));
      else if (roll < 770)
        send(reserved_packet());
      else if (roll < 840 && reads)
        read_reg(random_address());
      else if (roll < 880 && setup)
        write_reg(REG_MIN_POINTS, $urandom_range(12, 1));
      else if (roll < 910 && setup)
        write_reg(REG_PLANE_GATE, $urandom_range(16'h2000, 16'h0010));
      else if (roll < 940 && setup)
        write_reg(REG_DIST_GATE, $urandom_range(24'h004000, 24'h000080));
      else if (roll < 960 && setup)
        write_reg(REG_AGE_LIMIT, $urandom_range(4));
      else if (roll < 975 && setup)
        write_reg(REG_COMMAND, 32'h2);
      else if (roll < 980 && setup)
        write_reg(REG_COMMAND, $urandom_range(1) ? 32'h1 : 32'h3);
      else if (roll < 985 && setup)
        write_reg(8'($urandom_range(8'h1F, 8'h0B)), $urandom);
      else
        pool_point(which, 1, 1);
    end
  endfunction

  task automatic test_workload();
    logic [31:0] wait_before;
    logic [31:0] issued_before;
    logic [31:0] issued;
    real fold_figure;
    real lane_figure;
    int  burst;
    int  tries;
    int  which;
    int  ox;
    int  oy;
    int  oz;
    int  first;
    int  span;
    key_t key;

    // FOLD RATE
    hold_output();
    read_reg(REG_ISSUE_WAIT);
    read_reg(REG_ISSUED);
    for (int i = 0; i < 600; i++) begin
      key = find_key(i % BANKS);
      send_point(key, $urandom_range(255), $urandom_range(255), $urandom_range(255), 1, 0);
    end
    wait_core(300);
    if (in_ready)
      fail("in_ready is still high with read answers held at the pins");
    out_mode = 0;
    read_reg(REG_ISSUE_WAIT);
    read_reg(REG_ISSUED);
    drain();
    wait_before = answer_log[REG_ISSUE_WAIT][answer_log[REG_ISSUE_WAIT].size() - 2];
    issued_before = answer_log[REG_ISSUED][answer_log[REG_ISSUED].size() - 2];
    issued = last_answer[REG_ISSUED] - issued_before;
    if (issued == 0)
      fail("no point issued in the fold stream");
    fold_figure = real'(last_answer[REG_ISSUE_WAIT] - wait_before) / real'(issued);
    if (issued != 600)
      fail($sformatf("%0d points issued in the fold stream of 600", issued));
    $display("FIGURE fold_cycles_per_point %0.4f", fold_figure);

    // LANE RATE
    make_pool(16);
    foreach (pool_shape[i])
      pool_shape[i].noise = 0;
    fill_pool(24);
    sync();
    record_cycle = {};
    capture_records = 1;
    burst = 0;
    tries = 0;
    while (burst < 240 && tries < 20000) begin
      tries++;
      which = tries % pool_key.size();
      shape_offsets(pool_shape[which], ox, oy, oz);
      if (predict(pool_key[which], ox, oy, oz) != LANE_PASS)
        continue;
      send_point(pool_key[which], ox, oy, oz, 0, 1);
      burst++;
    end
    sync();
    capture_records = 0;
    first = 72;
    span = 96;
    if (record_cycle.size() < first + span + 1) begin
      fail($sformatf("lane burst gave %0d records of %0d", record_cycle.size(), burst));
    end else begin
      lane_figure = real'(lanes) * real'(record_cycle[first + span] - record_cycle[first]) / real'(span);
      $display("FIGURE lane_cycles_per_point %0.4f", lane_figure);
    end

    // SUSTAINED MIX
    out_mode = 1;
    out_percent = 90;
    for (int i = 0; i < 1500; i++) begin
      which = $urandom_range(pool_key.size() - 1);
      case ($urandom_range(19))
        0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11: pool_point(which, 1, 1);
        12, 13, 14, 15, 16: pool_point(which, 1, 0);
        17, 18: pool_point(which, 0, 1);
        default: begin
          if ($urandom_range(9) == 0)
            read_reg(REG_RECORDS);
          else
            pool_point(which, 1, 1);
        end
      endcase
    end
    drain();
  endtask

  task automatic test_random();
    make_pool(24);
    for (int i = 0; i < 4; i++)
      pool_key[20 + i] = find_key(int'(voxel_of(pool_key[i]).bank), int'(voxel_of(pool_key[i]).index));
    fill_pool(8);
    for (int phase = 0; phase < 6; phase++) begin
      in_mode = $urandom_range(2);
      in_percent = $urandom_range(90, 30);
      out_mode = $urandom_range(2);
      out_percent = $urandom_range(95, 20);
      if (phase == 3) begin
        write_reg(REG_SLICE_ID, $urandom_range(7));
        write_reg(REG_VOXEL_SHIFT, $urandom_range(16, 8));
        make_pool(24);
        fill_pool(8);
      end
      mixed_traffic(400, 1, 1);
      wait_queue(50);
    end
    drain();
  endtask

  logic [PACKET_W-1:0] pattern[$];

  function automatic void add_point(key_t key, int ox, int oy, int oz, bit fold, bit associate);
    pattern.push_back(voxel_point(key, 8'(ox), 8'(oy), 8'(oz), fold, associate));
  endfunction

  // The pin and skid registers and the answer register hold three answers, so the fourth read blocks decode
  function automatic void hold_output();
    out_mode = 3;
    for (int i = 0; i < 4; i++)
      read_reg(REG_RECORDS);
  endfunction

  // Send the pattern in groups that pile up in the FIFO behind a held read answer, so fold issues them back to back
  task automatic send_bursts(int group);
    int mode;
    int start;
    mode = out_mode;
    while (pattern.size() > 0) begin
      hold_output();
      for (int i = 0; i < group && pattern.size() > 0; i++)
        send(pattern.pop_front());
      start = 0;
      while (tx_queue.size() > 0 && start < 300) begin
        @(posedge core_clk);
        start++;
      end
      wait_core(30);
      out_mode = mode;
    end
  endtask

  // One voxel run, saturation, and bank and set patterns
  task automatic test_banks();
    key_t first;
    key_t second;
    key_t filler[$];
    key_t row[$];
    shape_t shape;
    voxel_t v;
    int ox;
    int oy;
    int oz;

    make_pool(16);
    fill_pool(10);
    out_mode = 1;
    out_percent = 80;

    // SAME VOXEL RUNS
    for (int i = 0; i < 40; i++)
      pool_point(0, 1, 1);
    pattern = {};
    for (int i = 0; i < 40; i++) begin
      shape_offsets(pool_shape[1], ox, oy, oz);
      add_point(pool_key[1], ox, oy, oz, $urandom_range(1), $urandom_range(1));
    end
    send_bursts(8);

    // COUNT SATURATION
    first = find_key();
    shape = random_plane();
    for (int i = 0; i < 1100; i++) begin
      shape_offsets(shape, ox, oy, oz);
      send_point(first, ox, oy, oz, 1, i % 97 == 0 || i > 1015);
    end
    v = voxel_of(first);
    if (plan.map[v.bank][v.index].count != COUNT_MAX)
      fail("model: count did not saturate at 1023");
    sync();

    // DISTINCT BANKS
    pattern = {};
    for (int i = 0; i < 96; i++) begin
      shape_offsets(pool_shape[i % BANKS], ox, oy, oz);
      add_point(pool_key[i % BANKS], ox, oy, oz, 1, 1);
    end
    send_bursts(8);

    // SAME BANK, DIFFERENT SETS
    row = {};
    for (int i = 0; i < 4; i++)
      row.push_back(find_key(5));
    pattern = {};
    for (int i = 0; i < 64; i++)
      add_point(row[(i * 7 / 3) % 4], $urandom_range(60, 190), $urandom_range(60, 190), 128 + i % 3, 1, i % 5 != 0);
    send_bursts(8);

    // SAME SET, GAPS OF ZERO TO EIGHT ISSUES
    v = voxel_of(pool_key[2]);
    second = find_key(int'(v.bank), int'(v.index));
    filler = {};
    for (int i = 0; i < 8; i++)
      filler.push_back(find_key((int'(v.bank) + 1 + i % 7) % BANKS));
    pattern = {};
    for (int gap = 0; gap <= 8; gap++) begin
      shape_offsets(pool_shape[2], ox, oy, oz);
      add_point(pool_key[2], ox, oy, oz, 1, 1);
      for (int i = 0; i < gap; i++)
        add_point(filler[i], $urandom_range(255), $urandom_range(255), $urandom_range(255), 1, 0);
      add_point(second, $urandom_range(255), $urandom_range(255), $urandom_range(255), 1, 1);
      add_point(pool_key[2], ox, oy, oz, 0, 1);
    end
    send_bursts(11);

    // REPLACEMENT BACK AND FORTH ON ONE SET
    write_reg(REG_AGE_LIMIT, 0);
    for (int gap = 0; gap <= 8; gap++) begin
      write_reg(REG_COMMAND, 32'h2);
      pattern = {};
      add_point(second, 100, 100, 100 + gap, 1, 1);
      for (int i = 0; i < gap; i++)
        add_point(filler[i], $urandom_range(255), $urandom_range(255), $urandom_range(255), 1, 1);
      shape_offsets(pool_shape[2], ox, oy, oz);
      add_point(pool_key[2], ox, oy, oz, 1, 1);
      add_point(second, 101, 99, 100, 1, 1);
      send_bursts(12);
    end
    write_reg(REG_AGE_LIMIT, 16);

    // ALTERNATING
    pattern = {};
    for (int i = 0; i < 48; i++)
      if (i % 2 == 0)
        add_point(row[0], $urandom_range(60, 190), $urandom_range(60, 190), 128, 1, 1);
      else
        add_point(row[1], $urandom_range(60, 190), $urandom_range(60, 190), 130, 1, 1);
    for (int i = 0; i < 48; i++)
      if (i % 2 == 0) begin
        shape_offsets(pool_shape[3], ox, oy, oz);
        add_point(pool_key[3], ox, oy, oz, 1, 1);
      end else begin
        add_point(filler[0], $urandom_range(255), $urandom_range(255), $urandom_range(255), 1, 1);
      end
    for (int i = 0; i < 32; i++)
      if (i % 2 == 0) begin
        shape_offsets(pool_shape[2], ox, oy, oz);
        add_point(pool_key[2], ox, oy, oz, 1, 1);
      end else begin
        add_point(second, $urandom_range(255), $urandom_range(255), $urandom_range(255), 1, 1);
      end
    send_bursts(8);
    sync();

    // ALIASED VOXELS
    write_reg(REG_SLICE_ID, 7);
    write_reg(REG_VOXEL_SHIFT, 8);
    first.kx = 16'h21E6;
    first.ky = 16'h47C4;
    first.kz = 16'h7CDE;
    second.kx = 16'h6B4A;
    second.ky = 16'h7C54;
    second.kz = 16'h0DE2;
    pattern = {};
    for (int i = 0; i < 24; i++) begin
      if (i % 3 == 2)
        add_point(second, $urandom_range(40, 200), 90 + i % 2, $urandom_range(40, 200), 1, 1);
      else
        add_point(first, $urandom_range(40, 200), 90, $urandom_range(40, 200), 1, 1);
    end
    send_bursts(8);
    v = voxel_of(first);
    if (plan.map[v.bank][v.index].count != 24)
      fail("model: aliased voxels did not share one entry");
    drain();

    // FULL MAP
    out_mode = 0;
    map_fill();
  endtask

  int saturations;

  function automatic bit near_one(logic [15:0] component);
    return component >= 16'h7F00 && component <= 16'h7FFF;
  endfunction

  // Fold a shape into a fresh voxel, then associate points on it
  task automatic geometry_case(string name, shape_t shape, int points, int probes, int expected, int axis);
    key_t key;
    int ox;
    int oy;
    int oz;
    logic [15:0] normal [3];
    key = find_key();
    fill_voxel(key, shape, points);
    for (int i = 0; i < probes; i++) begin
      shape_offsets(shape, ox, oy, oz);
      send_point(key, ox, oy, oz, 0, 1);
      normal[0] = plan.last_lane.record[47:32];
      normal[1] = plan.last_lane.record[31:16];
      normal[2] = plan.last_lane.record[15:0];
      if (i == 0)
        $display("MODEL %s: outcome %s normal %h %h %h distance %h", name, plan.last_lane.outcome.name(), normal[0],
                 normal[1], normal[2], plan.last_lane.record[71:48]);
      if (!plan.last_job)
        fail($sformatf("model: %s sends no lane job", name));
      if (expected >= 0 && plan.last_lane.outcome != lane_outcome_e'(expected))
        fail($sformatf("model: %s gives %s", name, plan.last_lane.outcome.name()));
      if (axis >= 0 && plan.last_lane.outcome == LANE_PASS && !near_one(normal[axis]))
        fail($sformatf("model: %s normal %h %h %h is not +1.0 on its axis", name, normal[0], normal[1], normal[2]));
      if (axis >= 0 && plan.last_trace.saturated)
        saturations++;
    end
  endtask

  // Worked case of the lane arithmetic, checked against its published figures
  function automatic void worked_case(string name, int offsets[$][3], int probe[3], longint sigma2, longint bound,
                                      longint lambda, longint normal[3], longint distance, lane_outcome_e outcome);
    key_t key;
    lane_trace_t info;
    key = find_key();
    foreach (offsets[i])
      send_point(key, offsets[i][0], offsets[i][1], offsets[i][2], 1, 0);
    send_point(key, probe[0], probe[1], probe[2], 0, 1);
    if (!plan.last_job)
      fail($sformatf("model: worked case %s sends no lane job", name));
    info = plan.last_trace;
    if (info.saturated)
      saturations++;
    $display("MODEL %s: n %0d sigma2 %0d E %0d L %0d u (%0d, %0d, %0d) dist %0d %s", name, offsets.size(), info.sigma2,
             info.bound, info.lambda, info.normal[0], info.normal[1], info.normal[2], info.distance,
             plan.last_lane.outcome.name());
    if (info.sigma2 != sigma2 || info.bound != bound || info.lambda != lambda || info.normal != normal ||
        plan.last_lane.outcome != outcome || (distance >= 0 && info.distance != distance))
      fail($sformatf("model: worked case %s differs from the lane arithmetic figures", name));
  endfunction

  task automatic worked_cases();
    int offsets[$][3];
    longint zero[3] = '{0, 0, 0};

    write_reg(REG_MIN_POINTS, 3);
    write_reg(REG_PLANE_GATE, 16'h0100);
    write_reg(REG_DIST_GATE, 24'h000800);

    offsets = {};
    for (int x = 0; x < 256; x += 32)
      for (int y = 0; y < 256; y += 32)
        offsets.push_back('{x, y, 100});
    worked_case("plane z = 100", offsets, '{128, 128, 110}, 115605504, 43016, 0, '{0, 0, 32766}, 2560,
                LANE_DIST_FAIL);

    offsets = {};
    for (int x = 0; x < 256; x += 32)
      for (int y = 0; y < 256; y += 32)
        offsets.push_back('{x, y, (x + y) / 2 + 20});
    worked_case("tilted plane", offsets, '{100, 60, 104}, 173408256, 53768, 0, '{-13378, -13378, 26752}, 837,
                LANE_PASS);

    offsets = {};
    for (int i = 0; i < 10; i++)
      offsets.push_back('{10 * i, 100, 100});
    worked_case("line", offsets, '{0, 100, 100}, 0, 41258, 0, zero, -1, LANE_PLANE_FAIL);

    offsets = {};
    for (int i = 0; i < 5; i++)
      offsets.push_back('{7, 9, 11});
    worked_case("repeated offset", offsets, '{7, 9, 11}, 0, 8, 0, zero, -1, LANE_PLANE_FAIL);

    offsets = {};
    for (int i = 0; i < 500; i++) begin
      offsets.push_back('{0, 0, 0});
      offsets.push_back('{254, 252, 0});
    end
    worked_case("two clusters", offsets, '{0, 0, 0}, 740, 61050, 0, '{0, 0, 32767}, -1, LANE_PLANE_FAIL);

    offsets = {};
    for (int i = 0; i < 1023; i++)
      offsets.push_back('{i % 256, i % 256, i % 256});
    worked_case("diagonal line, full count", offsets, '{5, 5, 5}, 0, 65288, 0, zero, -1, LANE_PLANE_FAIL);

    offsets = {};
    for (int x = 1; x <= 241; x += 16) begin
      offsets.push_back('{x, 100, 256 - x});
      offsets.push_back('{x, 140, 256 - x});
    end
    worked_case("ramp", offsets, '{128, 120, 132}, 17408000, 45128, 0, '{23171, 0, 23171}, 724, LANE_PASS);

    offsets = {};
    for (int y = 0; y < 256; y += 64)
      for (int z = 0; z < 256; z += 64)
        offsets.push_back('{200, y, z});
    worked_case("plane x = 200", offsets, '{203, 10, 10}, 104857600, 40968, 0, '{32767, 0, 0}, 768, LANE_PASS);
  endtask

  task automatic test_geometry();
    shape_t shape;
    key_t key;

    out_mode = 1;
    out_percent = 70;
    saturations = 0;
    worked_cases();
    write_reg(REG_MIN_POINTS, 5);
    write_reg(REG_PLANE_GATE, 16'h0100);
    write_reg(REG_DIST_GATE, 24'h000400);

    // PLANES
    shape = '{a: 0, b: 0, c: 128, noise: 0, kind: 0};
    geometry_case("flat plane", shape, 40, 6, LANE_PASS, 2);
    shape = '{a: 5, b: -3, c: 128, noise: 0, kind: 0};
    geometry_case("tilted plane", shape, 40, 6, LANE_PASS, -1);
    shape = '{a: 12, b: 7, c: 120, noise: 1, kind: 0};
    geometry_case("steep noisy plane", shape, 60, 6, -1, -1);
    shape = '{a: 0, b: 0, c: 77, noise: 0, kind: 0};
    geometry_case("flat plane, full count", shape, 1030, 4, LANE_PASS, 2);

    // DEGENERATE
    shape = '{a: 16, b: -16, c: 128, noise: 0, kind: 1};
    geometry_case("line", shape, 40, 4, LANE_PLANE_FAIL, -1);
    shape = '{a: 0, b: 0, c: 100, noise: 0, kind: 1};
    geometry_case("axis line, full count", shape, 1030, 4, LANE_PLANE_FAIL, -1);
    shape = '{a: 16, b: 16, c: 128, noise: 0, kind: 1};
    geometry_case("diagonal line, full count", shape, 1030, 4, LANE_PLANE_FAIL, -1);
    shape = '{a: 40, b: 100, c: 100, noise: 0, kind: 2};
    geometry_case("repeated offset", shape, 20, 4, LANE_PLANE_FAIL, -1);
    shape = '{a: 0, b: 0, c: 0, noise: 0, kind: 3};
    geometry_case("scatter", shape, 200, 4, LANE_PLANE_FAIL, -1);
    shape = '{a: 0, b: 0, c: 128, noise: 0, kind: 0};
    geometry_case("too few points", shape, 2, 2, LANE_COUNT_FAIL, -1);

    // ELONGATED RAMP ACROSS TWO RINGS
    key = find_key();
    for (int i = 0; i < 40; i++)
      send_point(key, 8 + 6 * i, i % 2 == 0 ? 100 : 140, 248 - 6 * i, 1, 0);
    for (int i = 0; i < 6; i++) begin
      send_point(key, 20 + 37 * i, i % 2 == 0 ? 100 : 140, 236 - 37 * i, 0, 1);
      if (i == 0)
        $display("MODEL ramp: outcome %s record %s", plan.last_lane.outcome.name(), show(plan.last_lane.record));
      if (plan.last_lane.outcome != LANE_PASS)
        fail($sformatf("model: ramp point %0d gives %s", i, plan.last_lane.outcome.name()));
    end

    // AXIS PLANES ON X AND Y
    key = find_key();
    for (int i = 0; i < 40; i++)
      send_point(key, 50, $urandom_range(20, 230), $urandom_range(20, 230), 1, 0);
    for (int i = 0; i < 4; i++) begin
      send_point(key, 50, $urandom_range(20, 230), $urandom_range(20, 230), 0, 1);
      if (plan.last_trace.saturated)
        saturations++;
      if (plan.last_lane.outcome != LANE_PASS || !near_one(plan.last_lane.record[47:32]))
        fail($sformatf("model: x plane gives %s %s", plan.last_lane.outcome.name(), show(plan.last_lane.record)));
    end
    key = find_key();
    for (int i = 0; i < 40; i++)
      send_point(key, $urandom_range(20, 230), 200, $urandom_range(20, 230), 1, 0);
    for (int i = 0; i < 4; i++) begin
      send_point(key, $urandom_range(20, 230), 200, $urandom_range(20, 230), 0, 1);
      if (plan.last_trace.saturated)
        saturations++;
      if (plan.last_lane.outcome != LANE_PASS || !near_one(plan.last_lane.record[31:16]))
        fail($sformatf("model: y plane gives %s %s", plan.last_lane.outcome.name(), show(plan.last_lane.record)));
    end

    // DISTANCE GATE
    key = find_key();
    for (int i = 0; i < 30; i++)
      send_point(key, $urandom_range(20, 230), $urandom_range(20, 230), 64, 1, 0);
    send_point(key, 100, 100, 67, 0, 1);
    send_point(key, 100, 100, 69, 0, 1);
    if (plan.last_lane.outcome != LANE_DIST_FAIL)
      fail($sformatf("model: a point 5 offsets off the plane gives %s", plan.last_lane.outcome.name()));
    send_point(key, 100, 100, 60, 0, 1);

    // AXIS PLANES UNTIL ONE SATURATES
    for (int i = 0; i < 16; i++) begin
      shape = '{a: 0, b: 0, c: 20 + 13 * i, noise: 0, kind: 0};
      geometry_case("flat plane", shape, 6 + 5 * i, 2, LANE_PASS, 2);
    end
    $display("NOTE %0d associations saturated a normal component", saturations);
    if (saturations == 0)
      fail("model: no axis-aligned plane reached +1.0 before saturation");
    drain();
  endtask

  // Config changes in a running stream take effect exactly at their place
  task automatic test_config();
    voxel_t v;
    logic [33:0] h;
    int shifts [8] = '{3, 0, 7, 8, 16, 17, 31, 13};

    make_pool(12);
    fill_pool(10);
    in_mode = 0;
    out_mode = 1;
    out_percent = 85;
    for (int step = 0; step < 12; step++) begin
      for (int i = 0; i < 30; i++)
        pool_point($urandom_range(11), 1, 1);
      case (step)
        0: write_reg(REG_DIST_GATE, 24'h000080);
        1: write_reg(REG_DIST_GATE, 24'h010000);
        2: write_reg(REG_PLANE_GATE, 16'h0000);
        3: write_reg(REG_PLANE_GATE, 16'hFFFF);
        4: write_reg(REG_MIN_POINTS, 10'd40);
        5: write_reg(REG_MIN_POINTS, 10'd0);
        6: write_reg(REG_AGE_LIMIT, 15'd0);
        7: write_reg(REG_COMMAND, 32'h2);
        8: write_reg(REG_AGE_LIMIT, 15'h7FFF);
        9: write_reg(REG_VOXEL_SHIFT, 32'd12);
        10: write_reg(REG_VOXEL_SHIFT, 32'd10);
        default: write_reg(REG_SLICE_ID, 32'(plan.slice_id));
      endcase
      read_reg(REG_VOXEL_SHIFT + 8'($urandom_range(5)));
      if (step == 9 || step == 10 || step == 11)
        fill_pool(10);
    end

    // CLAMPED SHIFT VALUES
    foreach (shifts[i]) begin
      write_reg(REG_VOXEL_SHIFT, shifts[i]);
      read_reg(REG_VOXEL_SHIFT);
    end
    write_reg(REG_VOXEL_SHIFT, 32'hFFFF_FFEA);
    read_reg(REG_VOXEL_SHIFT);
    write_reg(REG_SLICE_ID, 32'hFFFF_FFF9);
    read_reg(REG_SLICE_ID);
    write_reg(REG_REPLACE_THRESHOLD, 32'hF);
    read_reg(REG_REPLACE_THRESHOLD);
    write_reg(REG_EPOCH, 32'h1234);
    read_reg(REG_EPOCH);
    write_reg(REG_IDENT, 32'h0);
    read_reg(REG_IDENT);
    write_reg(REG_COMMAND, 32'h0);
    read_reg(REG_COMMAND);
    write_reg(REG_POINTS_IN, 32'h0);
    read_reg(REG_POINTS_IN);
    sync();

    // SHIFT WRITE CLEARS THE OLD VOXEL
    h = hash_keys(16'd3, 16'd0, 16'd0);
    write_reg(REG_SLICE_ID, 32'(h[33:31]));
    write_reg(REG_VOXEL_SHIFT, 32'd10);
    write_reg(REG_MIN_POINTS, 32'd1);
    for (int i = 0; i < 100; i++)
      send(point_packet(1, i == 99, 24'd3072 + 24'($urandom_range(1023)), 24'($urandom_range(1023)),
                        24'(128 + $urandom_range(3))));
    write_reg(REG_VOXEL_SHIFT, 32'd11);
    send(point_packet(1, 1, 24'd6500, 24'd100, 24'd100));
    v = hash_point(24'd6500, 24'd100, 24'd100, 5'd11);
    if (plan.map[v.bank][v.index].count != 10'd1)
      fail("model: the point after the shift write did not start a fresh entry");
    write_reg(REG_MIN_POINTS, 32'd5);

    // GATES AROUND ONE VOXEL
    make_pool(4);
    fill_pool(12);
    for (int i = 0; i < 24; i++) begin
      pool_point(i % 4, 1, 1);
      if (i % 6 == 5)
        write_reg(REG_DIST_GATE, $urandom_range(24'h000800, 24'h000040));
      if (i % 8 == 7)
        write_reg(REG_PLANE_GATE, $urandom_range(16'h0400, 16'h0001));
      if (i % 12 == 11)
        write_reg(REG_MIN_POINTS, $urandom_range(20, 5));
    end
    drain();
  endtask

  // Clear and sweep in a running stream
  task automatic test_maint();
    key_t first;
    key_t second;
    key_t aged;
    key_t young;
    key_t intruder;
    voxel_t v;
    logic [31:0] replaced;

    make_pool(8);
    fill_pool(12);
    out_mode = 1;
    out_percent = 90;

    // POINT, CLEAR, SAME VOXEL
    for (int i = 0; i < 20; i++)
      pool_point(i % 8, 1, 1);
    write_reg(REG_COMMAND, 32'h1);
    pool_point(0, 1, 1);
    v = voxel_of(pool_key[0]);
    if (plan.map[v.bank][v.index].count != 10'd1)
      fail("model: the point after a clear did not start a fresh entry");
    pool_point(1, 0, 1);
    for (int i = 0; i < 20; i++)
      pool_point(i % 8, 1, 1);
    write_reg(REG_COMMAND, 32'h1);
    for (int i = 0; i < 8; i++)
      pool_point(0, 1, 1);

    // SWEEP, MISS, REPLACE
    first = find_key();
    v = voxel_of(first);
    second = find_key(int'(v.bank), int'(v.index));
    write_reg(REG_AGE_LIMIT, 2);
    fill_voxel(first, random_plane(), 10);
    send_point(second, 10, 20, 30, 1, 1);
    write_reg(REG_COMMAND, 32'h2);
    write_reg(REG_COMMAND, 32'h2);
    send_point(second, 10, 20, 30, 1, 1);
    write_reg(REG_COMMAND, 32'h2);
    send_point(second, 11, 21, 31, 1, 1);
    if (!plan.map[v.bank][v.index].valid || plan.map[v.bank][v.index].count != 10'd1)
      fail("model: the miss after the sweep did not replace");
    for (int i = 0; i < 6; i++)
      send_point(second, 10 + i * 30, 20 + i * 17, 30, 1, 1);

    // LOWERED LIMIT ACTS WITHOUT A SWEEP
    write_reg(REG_AGE_LIMIT, 5);
    fill_voxel(first, random_plane(), 3);
    write_reg(REG_COMMAND, 32'h2);
    write_reg(REG_COMMAND, 32'h2);
    write_reg(REG_COMMAND, 32'h2);
    send_point(first, 50, 50, 50, 1, 1);
    write_reg(REG_AGE_LIMIT, 1);
    send_point(first, 60, 60, 60, 1, 1);
    send_point(second, 70, 70, 70, 1, 0);
    if (plan.replaced == 0)
      fail("model: no replacement counted");

    // AGED ENTRY SEEN WITHOUT A WRITE, THEN A MISS ON A YOUNG ENTRY
    // The miss must be dropped although an aged copy is still in the shadows. The read between the two points
    // keeps them apart at fold.
    aged = find_key();
    young = find_key();
    v = voxel_of(young);
    intruder = find_key(int'(v.bank), int'(v.index));
    write_reg(REG_AGE_LIMIT, 5);
    fill_voxel(aged, random_plane(), 8);
    for (int i = 0; i < 3; i++)
      write_reg(REG_COMMAND, 32'h2);
    fill_voxel(young, random_plane(), 8);
    write_reg(REG_AGE_LIMIT, 1);
    replaced = plan.replaced;
    send_point(aged, 60, 70, 80, 0, 1);
    read_reg(REG_REPLACED);
    send_point(intruder, 90, 90, 90, 1, 0);
    read_reg(REG_REPLACED);
    send_point(young, 100, 110, 120, 0, 1);
    read_reg(REG_RECORDS);
    if (plan.replaced != replaced || plan.map[v.bank][v.index].tag != v.tag)
      fail("model: the miss on a young entry was not dropped");
    v = voxel_of(aged);
    if (!plan.map[v.bank][v.index].valid || plan.age_of(plan.map[v.bank][v.index]) <= plan.age_limit)
      fail("model: the associate-only point did not find an aged entry");

    // EPOCH ADVANCE WITH CLEAR
    write_reg(REG_COMMAND, 32'h3);
    read_reg(REG_EPOCH);
    pool_point(3, 1, 1);
    for (int i = 0; i < 20; i++)
      pool_point(i % 8, 1, i % 2);
    write_reg(REG_AGE_LIMIT, 3);
    for (int e = 0; e < 6; e++) begin
      write_reg(REG_COMMAND, 32'h2);
      for (int i = 0; i < 6; i++)
        pool_point((e + i) % 8, 1, 1);
    end
    read_reg(REG_EPOCH);
    read_reg(REG_REPLACED);
    drain();
  endtask

  function automatic void passing_points(int count);
    int sent;
    int which;
    int ox;
    int oy;
    int oz;
    sent = 0;
    for (int tries = 0; tries < 100 * count && sent < count; tries++) begin
      which = $urandom_range(pool_key.size() - 1);
      shape_offsets(pool_shape[which], ox, oy, oz);
      if (predict(pool_key[which], ox, oy, oz) != LANE_PASS)
        continue;
      send_point(pool_key[which], ox, oy, oz, 0, 1);
      sent++;
    end
    if (sent < count)
      fail("bench: too few points of the pool pass the gates");
  endfunction

  // Wait until the fabric port has taken nothing for 600 core cycles
  task automatic wait_settled();
    longint last;
    int quiet;
    last = packets_sent;
    quiet = 0;
    while (quiet < 600) begin
      @(posedge core_clk);
      if (packets_sent != last) begin
        last = packets_sent;
        quiet = 0;
      end else begin
        quiet++;
      end
    end
  endtask

  // A lane pauses only when a point would finish with both record slots full. Behind a held output the slice
  // must therefore take as many points when the lanes filled their slots and went idle as when they were busy.
  task automatic held_capacity();
    longint start;
    longint busy;
    longint idle;

    in_mode = 0;
    out_mode = 3;
    start = packets_sent;
    passing_points(120);
    wait_settled();
    busy = packets_sent - start;
    out_mode = 0;
    sync();

    out_mode = 3;
    start = packets_sent;
    passing_points(2 + 2 * lanes);
    wait_settled();
    passing_points(120);
    wait_settled();
    idle = packets_sent - start;
    out_mode = 0;
    sync();
    $display("NOTE with res_ready low the slice took %0d points behind busy lanes and %0d behind idle lanes with full slots",
             busy, idle);
    if (idle != busy)
      fail($sformatf("with res_ready low the slice took %0d points behind idle lanes with full record slots, %0d behind busy lanes",
                     idle, busy));
  endtask

  // An idle lane takes a job in the first cycle that one is offered, and every stage after the held read has a
  // fixed length. A point queued behind the read must therefore give its record the same number of cycles after
  // res_ready rises, at whichever cycle of eight it rises.
  task automatic idle_start();
    longint rise;
    longint latency [8];

    for (int trial = 0; trial < 8; trial++) begin
      hold_output();
      passing_points(1);
      wait_queue(0);
      wait_core(30);
      while (core_cycle % 8 != trial)
        @(posedge core_clk);
      record_cycle = {};
      capture_records = 1;
      out_mode = 0;
      rise = core_cycle;
      sync();
      capture_records = 0;
      if (record_cycle.size() != 1) begin
        fail($sformatf("idle lane start: %0d records for one point", record_cycle.size()));
        return;
      end
      latency[trial] = record_cycle[0] - rise;
    end
    $display("NOTE a point behind a held read gave its record %0d cycles after the release", latency[0]);
    foreach (latency[trial])
      if (latency[trial] != latency[0])
        fail($sformatf("idle lane start: record %0d cycles after the release in trial %0d, %0d in trial 0",
                       latency[trial], trial, latency[0]));
  endtask

  // Long res_ready stalls behind associate bursts
  task automatic test_stalls();
    longint taken;
    make_pool(16);
    fill_pool(10);
    sync();
    held_capacity();
    idle_start();
    out_mode = 3;
    for (int i = 0; i < 200; i++)
      pool_point(i % 16, 1, 1);
    read_reg(REG_RECORDS);
    for (int i = 0; i < 100; i++)
      pool_point($urandom_range(15), 1, 1);
    wait_core(3000);
    taken = packets_sent;
    if (in_ready)
      fail("in_ready is still high after 3000 cycles without res_ready");
    wait_core(500);
    if (packets_sent != taken)
      fail("packets were taken while the output was stalled");
    out_mode = 2;
    out_stall = 0;
    for (int i = 0; i < 400; i++) begin
      pool_point($urandom_range(15), 1, $urandom_range(3) != 0);
      if (i % 50 == 0)
        read_reg(REG_RECORDS);
    end
    drain();
    out_mode = 3;
    wait_core(200);
    out_mode = 1;
    out_percent = 5;
    for (int i = 0; i < 100; i++)
      pool_point(i % 16, 0, 1);
    drain();
    port_patterns();
  endtask

  // RESIDUAL PORT PATTERNS

  // Fill the output with res_ready low. Read answers fill the pin and skid registers, and the records of passing
  // points also fill both record slots of every lane.
  task automatic back_up(bit answers);
    if (answers) begin
      hold_output();
      wait_core(300);
    end else begin
      out_mode = 3;
      passing_points(24);
      wait_settled();
    end
  endtask

  // Cycles with res_ready high (R) and with a record (V) since the first edge with res_ready high
  function automatic string port_history(longint first);
    string text;
    text = "";
    foreach (ready_edge[i])
      text = {text, $sformatf(" R%0d", ready_edge[i] - first)};
    foreach (transfer_edge[i])
      text = {text, $sformatf(" V%0d", transfer_edge[i] - first)};
    return text.substr(1, text.len() - 1);
  endfunction

  // Release a backed-up output under a res_ready pattern. Each of the first edges with res_ready high must
  // carry a waiting record in the next cycle, so held high gives one record a cycle and every other cycle half.
  task automatic release_backlog(string name, int mode, int percent, int backlog);
    longint first;
    int carried;
    ready_edge = {};
    transfer_edge = {};
    capture_port = 1;
    out_percent = percent;
    out_mode = mode;
    while (ready_edge.size() < backlog || core_cycle <= ready_edge[0] + 2 * backlog)
      @(posedge core_clk);
    wait_core(2);
    capture_port = 0;
    first = ready_edge[0];
    for (int k = 0; k < backlog; k++) begin
      if (k >= transfer_edge.size() || transfer_edge[k] != ready_edge[k] + 1) begin
        fail($sformatf("%s: record %0d of %0d waiting did not leave in the cycle after res_ready was high (%s)",
                       name, k + 1, backlog, port_history(first)));
        break;
      end
    end
    carried = 0;
    foreach (transfer_edge[i])
      if (transfer_edge[i] > first && transfer_edge[i] <= first + 2 * backlog)
        carried++;
    $display("NOTE %s, %0d waiting: %s", name, backlog, port_history(first));
    if (mode == 4 && carried != backlog)
      fail($sformatf("%s: %0d records in %0d cycles of a backed-up stream, not half", name, carried, 2 * backlog));
  endtask

  task automatic port_traffic(int points);
    for (int i = 0; i < points; i++) begin
      pool_point($urandom_range(15), $urandom_range(3) != 0, 1);
      if (i % 25 == 24)
        read_reg(REG_RECORDS);
    end
    sync();
  endtask

  // Full rate, every other cycle and random densities, each from a backed-up output and then under traffic
  task automatic port_patterns();
    int percents [4] = '{10, 35, 60, 85};
    int modes [2] = '{0, 4};
    string names [2] = '{"res_ready high", "res_ready every other cycle"};
    sync();
    foreach (modes[i]) begin
      back_up(1);
      release_backlog({"answers, ", names[i]}, modes[i], 0, 2);
      sync();
      back_up(0);
      release_backlog({"records, ", names[i]}, modes[i], 0, 2 + 2 * lanes);
      port_traffic(60);
    end
    foreach (percents[i]) begin
      back_up(0);
      release_backlog($sformatf("records, res_ready at %0d%%", percents[i]), 1, percents[i], 2 + 2 * lanes);
      port_traffic(60);
    end
    out_mode = 0;
  endtask

  // Offer a read of POINTS_IN at the head of the queue, so it goes in the first cycle after the reset
  task automatic first_access();
    wait_fab(READY_FALL_FAB_CYCLES + 1);
    in_offered = 0;
    tx_queue.push_front(read_packet(REG_POINTS_IN));
  endtask

  // Each reset in mid-traffic, then an access in the first cycle after it
  task automatic reset_in_traffic(bit core, bit fab);
    make_pool(8);
    fill_pool(8);
    if (!core)
      sync();
    in_mode = $urandom_range(1);
    in_percent = 70;
    out_mode = $urandom_range(1);
    out_percent = 70;
    mixed_traffic(300, 1, 1);
    wait_core($urandom_range(1200, 100));
    #(real'($urandom_range(999)) / 1000.0);
    in_mode = 0;
    fork
      pulse_reset(core, fab);
      first_access();
    join
    check_rise(core);
    sync();
    plan = model.copy();
  endtask

  // A fab reset while a read waits at decode behind held answers, with the FIFO full behind it
  task automatic fab_reset_at_barrier();
    make_pool(4);
    fill_pool(8);
    sync();
    hold_output();
    write_reg(REG_DIST_GATE, 24'h000300);
    for (int i = 0; i < 16; i++)
      pool_point(i % 4, 1, 1);
    wait_core(200);
    if (in_ready)
      fail("in_ready is still high with decode blocked and 16 points queued");
    fab_keep_expected = 0;
    fork
      pulse_reset(0, 1);
      first_access();
    join
    out_mode = 0;
    check_rise(0);
    read_reg(REG_DIST_GATE);
    sync();
    plan = model.copy();
  endtask

  // FIRST PACKET AFTER A CORE RESET

  // Offer the read once in_ready has fallen, so it waits across the release and goes in the first cycle that
  // in_ready is high
  task automatic early_read();
    wait_fab(READY_FALL_FAB_CYCLES + 1);
    read_reg(REG_ISSUE_WAIT);
  endtask

  // The slice is idle with a cleared map when in_ready rises, so a read is answered at once and a lone folding
  // point issues in the cycle it reaches fold
  task automatic first_packet(string name, bit point_first);
    longint start;
    longint sent_before;
    longint answers_before;
    longint taken;
    longint latency;

    start = core_cycle;
    sent_before = packets_sent;
    answers_before = answers_seen;
    if (point_first) begin
      send_point(find_key(), 10, 20, 30, 1, 0);
      read_reg(REG_ISSUE_WAIT);
    end

    while (packets_sent == sent_before && core_cycle - start < CORE_RISE_CORE_CYCLES)
      @(posedge fab_clk);
    if (packets_sent == sent_before) begin
      fail($sformatf("%s: no packet taken %0d core cycles after the release", name, core_cycle - start));
      finish();
      return;
    end
    taken = core_cycle;

    if (!point_first) begin
      while (answers_seen == answers_before && core_cycle - taken < 4 * CLEAR_CYCLES)
        @(posedge core_clk);
      latency = core_cycle - taken;
      if (answers_seen == answers_before) begin
        fail($sformatf("%s: no answer %0d core cycles after the first read was taken", name, latency));
        finish();
        return;
      end
      $display("NOTE %s: read taken %0d core cycles after the release, answered %0d core cycles later", name,
               taken - start, latency);
      if (latency > FIRST_ANSWER_CORE_CYCLES)
        fail($sformatf("%s: the first read was answered %0d core cycles after it was taken, %0d at most", name,
                       latency, FIRST_ANSWER_CORE_CYCLES));
    end

    drain();
    if (point_first) begin
      $display("NOTE %s: first packet taken %0d core cycles after the release, ISSUE_WAIT %0d", name,
               taken - start, last_answer[REG_ISSUE_WAIT]);
      if (last_answer[REG_ISSUE_WAIT] != 32'd1)
        fail($sformatf("%s: ISSUE_WAIT reads %0d for a lone point taken first, 1 expected", name,
                       last_answer[REG_ISSUE_WAIT]));
    end
  endtask

  // A core reset alone and both together at their minimum length, each with a read and with a lone point first
  task automatic first_packets();
    string kinds [2] = '{"core reset alone", "both resets"};
    string name;

    in_mode = 0;
    out_mode = 0;
    for (int kind = 0; kind < 2; kind++) begin
      for (int point_first = 0; point_first < 2; point_first++) begin
        name = {kinds[kind], point_first ? ", lone point" : ", read"};
        sync();
        fork
          pulse_reset(1, kind == 1);
          if (!point_first)
            early_read();
        join
        first_packet(name, point_first);
        plan = model.copy();
      end
    end
  endtask

  task automatic test_resets();
    for (int i = 0; i < 3; i++) begin
      reset_in_traffic(1, 0);
      reset_in_traffic(0, 1);
      reset_in_traffic(1, 1);
    end
    fab_reset_at_barrier();
    first_packets();
    test_mode_resets();
  endtask

  // A reset in each cycle of one packet's way across the FIFO
  task automatic test_transfer();
    longint sent_before;
    for (int kind = 0; kind < 3; kind++) begin
      for (int delay = -1; delay < 14; delay++) begin
        bit core;
        bit fab;
        core = kind != 0;
        fab = kind != 1;
        drain();
        if (!core) begin
          make_pool(1);
          fill_pool(8);
          sync();
          pool_point(0, 1, 1);
        end else begin
          read_reg(REG_POINTS_IN);
        end
        sent_before = packets_sent;
        if (delay < 0) begin
          @(negedge fab_clk);
          #(fab_period / 2.0 - 0.001);
        end else begin
          wait (packets_sent != sent_before);
          wait_core(delay);
          #(real'($urandom_range(900)) / 1000.0);
        end
        fork
          pulse_reset(core, fab);
          first_access();
        join
        check_rise(core);
        sync();
        plan = model.copy();
      end
    end

    // Fab resets at quarter steps over four fab cycles after a transfer into a nearly full FIFO
    for (int step = 0; step < 16; step++) begin
      make_pool(4);
      fill_pool(4);
      sync();
      hold_output();
      for (int i = 0; i < 12; i++)
        pool_point(i % 4, 1, i % 2);
      wait_core(150);
      sent_before = packets_sent;
      out_mode = 0;
      wait (packets_sent != sent_before);
      #(fab_period * real'(step) / 4.0);
      fork
        pulse_reset(0, 1);
        first_access();
      join
      check_rise(0);
      sync();
      plan = model.copy();
    end
  endtask

  // Issue one group back to back behind the held output. ISSUE_WAIT then rises by one cycle a point plus the
  // cycles of the bank stalls that the group meets.
  task automatic timed_group(int stalls, string name);
    int points;
    logic [31:0] waited;
    logic [31:0] issued;

    points = 0;
    foreach (pattern[i])
      if (pattern[i][95:94] == KIND_POINT)
        points++;
    read_reg(REG_ISSUE_WAIT);
    read_reg(REG_ISSUED);
    send_bursts(8);
    read_reg(REG_ISSUE_WAIT);
    read_reg(REG_ISSUED);
    drain();

    waited = answer_log[REG_ISSUE_WAIT][$] - answer_log[REG_ISSUE_WAIT][$ - 1];
    issued = answer_log[REG_ISSUED][$] - answer_log[REG_ISSUED][$ - 1];
    if (issued != 32'(points))
      fail($sformatf("%s: %0d of a group of %0d points issued", name, issued, points));
    if (waited != 32'(points + stalls))
      fail($sformatf("%s: a group of %0d points waited %0d cycles at fold issue, %0d expected", name, points, waited,
                     points + stalls));
  endtask

  // Counterexamples of the fold-loop model
  task automatic fold_cases();
    key_t set_key [3];
    key_t key;
    key_t other;
    voxel_t v;

    // FORWARD FROM THE FOLD REGISTER
    write_reg(REG_MIN_POINTS, 2);
    key = find_key();
    send_point(key, 10, 20, 30, 1, 0);
    send_point(key, 200, 40, 60, 1, 0);
    send_point(key, 100, 100, 100, 0, 1);
    if (plan.last_lane.outcome != LANE_PLANE_FAIL)
      fail("model: two points do not fail planarity");
    read_reg(REG_COUNT_FAILS);
    read_reg(REG_PLANE_FAILS);
    key = find_key();
    send_point(key, 10, 20, 30, 1, 0);
    send_point(key, 200, 40, 60, 1, 0);
    send_point(key, 90, 230, 45, 1, 1);
    read_reg(REG_RECORDS);
    write_reg(REG_MIN_POINTS, 5);

    // CREDIT STALL
    make_pool(4);
    fill_pool(10);
    sync();
    out_mode = 3;
    for (int i = 0; i < 24; i++)
      pool_point(i % 4, i % 3 == 0, 1);
    wait_core(600);
    out_mode = 0;
    read_reg(REG_RECORDS);
    drain();

    // EMPTY POINTS INSIDE A RUN
    key = pool_key[1];
    v = voxel_of(key);
    other = find_key(int'(v.bank), int'(v.index));
    for (int i = 0; i < 12; i++) begin
      pool_point(1, 1, i % 2);
      if (i % 3 == 0)
        pool_point(1, 0, 0);
      send_point(other, 1, 2, 3, i % 4 == 0, 0);
      send_point(other, 1, 2, 3, 0, 0);
    end
    read_reg(REG_ISSUED);

    // FORWARD AT EVERY DISTANCE
    key = find_key(0);
    pattern = {};
    for (int gap = 0; gap <= 7; gap++) begin
      add_point(key, 30 + 20 * gap, 200 - 15 * gap, 100 + gap, 1, 0);
      for (int i = 0; i < gap; i++)
        add_point(find_key(1 + i % 7), $urandom_range(255), $urandom_range(255), $urandom_range(255), 1, 0);
    end
    add_point(key, 120, 120, 104, 1, 1);
    add_point(key, 60, 180, 103, 0, 1);
    send_bursts(40);

    // HELD WRITE, SECOND WRITE, SUPERSEDE
    set_key[0] = find_key(0, 0);
    set_key[1] = find_key(0, 1);
    set_key[2] = find_key(0, 2);
    for (int round = 0; round < 2; round++) begin
      pattern = {};
      add_point(set_key[0], 10, 10, 10, 1, round == 1);
      for (int i = 0; i < 5; i++)
        add_point(find_key(1 + i), $urandom_range(255), $urandom_range(255), $urandom_range(255), 1, 0);
      add_point(set_key[1], 20, 20, 20, 1, 0);
      add_point(set_key[2], 30, 30, 30, 1, round == 1);
      timed_group(1, "held write");

      pattern = {};
      add_point(set_key[0], 11, 12, 13, 1, 0);
      add_point(set_key[1], 21, 22, 23, 1, 0);
      for (int i = 0; i < 4; i++)
        add_point(find_key(1 + i), $urandom_range(255), $urandom_range(255), $urandom_range(255), 1, 0);
      add_point(set_key[2], 31, 32, 33, round == 0, 1);
      timed_group(1, "second write");

      pattern = {};
      add_point(set_key[0], 14, 15, 16, 1, 0);
      for (int i = 0; i < 4; i++)
        add_point(find_key(1 + i), $urandom_range(255), $urandom_range(255), $urandom_range(255), 1, 0);
      add_point(set_key[1], 24, 25, 26, 1, 0);
      add_point(set_key[0], 17, 18, 19, 1, 1);
      timed_group(0, "supersede");
    end
    for (int i = 0; i < 3; i++)
      send_point(set_key[i], 200, 100 + 40 * i, 50, 1, 1);

    // CLEAR BEHIND A SWEEP
    write_reg(REG_COMMAND, 32'h2);
    write_reg(REG_COMMAND, 32'h1);
    send_point(set_key[0], 40, 40, 40, 1, 1);
    read_reg(REG_REPLACED);
  endtask

  task automatic test_cases();
    fold_cases();
    lane_stress();
    shift_boundaries();
    small_voxels(120);
    square_shifts(3);
    drain();
  endtask

  // LANE STRESS
  task automatic open_gates();
    write_reg(REG_MIN_POINTS, 1);
    write_reg(REG_PLANE_GATE, 32'h0000_FFFF);
    write_reg(REG_DIST_GATE, 32'h00FF_FFFF);
  endtask

  function automatic void stress_point(int which, bit fold, bit associate);
    if ($urandom_range(1))
      send_point(pool_key[which], $urandom_range(255), $urandom_range(255), $urandom_range(255), fold, associate);
    else
      pool_point(which, fold, associate);
  endfunction

  // Many voxels of every shape and count, then associating points with random offsets at full lane rate
  task automatic lane_stress();
    longint records_before;
    int points;
    int which;

    write_reg(REG_COMMAND, 32'h1);
    open_gates();
    make_pool(48);
    foreach (pool_shape[i]) begin
      pool_shape[i].kind = $urandom_range(5) > 2 ? 0 : $urandom_range(3);
      pool_shape[i].noise = $urandom_range(12);
      if ($urandom_range(3) == 0)
        pool_shape[i].c = $urandom_range(255);
    end
    foreach (pool_key[i]) begin
      points = $urandom_range(40, 1);
      if (i < 2)
        points = $urandom_range(1023, 700);
      for (int j = 0; j < points; j++)
        stress_point(i, 1, 0);
    end
    sync();

    // Wide gates
    records_before = records_seen;
    for (int i = 0; i < 900; i++) begin
      which = $urandom_range(pool_key.size() - 1);
      stress_point(which, $urandom_range(1), 1);
    end
    sync();
    $display("NOTE lane stress gave %0d records for 900 points with open gates", records_seen - records_before);
    if (records_seen - records_before < 450)
      fail("lane stress: fewer than half of the points gave a record with open gates");

    // Gates near the values seen
    out_mode = 1;
    out_percent = 85;
    for (int i = 0; i < 600; i++) begin
      which = $urandom_range(pool_key.size() - 1);
      if (i % 50 == 0) begin
        write_reg(REG_MIN_POINTS, $urandom_range(6, 1));
        write_reg(REG_PLANE_GATE, $urandom_range(16'h0800, 16'h0004));
        write_reg(REG_DIST_GATE, $urandom_range(24'h00_6000, 24'h00_0040));
      end
      stress_point(which, $urandom_range(1), 1);
    end
    out_mode = 0;
    sync();

    // Tight clusters keep the trace and the adjugate small, so no shift drops their low bits
    write_reg(REG_COMMAND, 32'h1);
    open_gates();
    make_pool(32);
    foreach (pool_key[i]) begin
      cluster_center[i] = '{$urandom_range(250, 5), $urandom_range(250, 5), $urandom_range(250, 5)};
      cluster_spread[i] = i < 24 ? $urandom_range(3, 1) : $urandom_range(24, 4);
      points = $urandom_range(12, 3);
      if (i < 8) begin
        cluster_spread[i] = 1;
        points = $urandom_range(4, 3);
      end
      for (int j = 0; j < points; j++)
        cluster_point(i, 1, 0);
    end
    sync();
    records_before = records_seen;
    for (int i = 0; i < 600; i++) begin
      which = $urandom_range(pool_key.size() - 1);
      cluster_point(which, which >= 8 && $urandom_range(3) == 0, 1);
    end
    sync();
    $display("NOTE tight clusters gave %0d records for 600 points", records_seen - records_before);

    // Planarity gate set exactly at the point's own ratio, then one step below
    points = 0;
    for (int i = 0; i < 400 && points < 160; i++) begin
      if (boundary_point($urandom_range(pool_key.size() - 1), points % 2))
        points++;
    end
    sync();
    $display("NOTE %0d points sent at the planarity boundary", points);
  endtask

  function automatic bit boundary_point(int which, bit below);
    int offset [3];
    voxel_t v;
    entry_t entry;
    lane_job_t job;
    lane_result_t result;
    lane_trace_t info;
    longint gate;

    foreach (offset[i])
      offset[i] = clamp_offset(cluster_center[which][i] + $urandom_range(2 * cluster_spread[which]) -
                               cluster_spread[which]);
    v = voxel_of(pool_key[which]);
    entry = plan.map[v.bank][v.index];
    if (!entry.valid || entry.tag != v.tag)
      return 0;
    job = '0;
    job.ox = 8'(offset[0]);
    job.oy = 8'(offset[1]);
    job.oz = 8'(offset[2]);
    job.count = entry.count;
    job.s1x = entry.s1x;
    job.s1y = entry.s1y;
    job.s1z = entry.s1z;
    job.sxx = entry.sxx;
    job.syy = entry.syy;
    job.szz = entry.szz;
    job.sxy = entry.sxy;
    job.sxz = entry.sxz;
    job.syz = entry.syz;
    result = lane_solve(job, plan.min_points, plan.plane_gate, plan.dist_gate, info);
    if (info.w == 0 || info.r <= info.bound || info.q <= 0)
      return 0;
    gate = (4096 * info.q + info.r - 1) / info.r;
    if (gate < 2 || gate > 16'hFFFF)
      return 0;
    write_reg(REG_PLANE_GATE, 32'(gate - longint'(below)));
    send_point(pool_key[which], offset[0], offset[1], offset[2], 0, 1);
    return 1;
  endfunction

  // BLOCK SHIFT AND SMALL VOXELS
  function automatic lane_job_t offsets_job(int points [$][3], int probe [3]);
    lane_job_t job;
    job = '0;
    job.count = COUNT_W'(points.size());
    foreach (points[i]) begin
      job.s1x += S1_W'(points[i][0]);
      job.s1y += S1_W'(points[i][1]);
      job.s1z += S1_W'(points[i][2]);
      job.sxx += S2_W'(points[i][0] * points[i][0]);
      job.syy += S2_W'(points[i][1] * points[i][1]);
      job.szz += S2_W'(points[i][2] * points[i][2]);
      job.sxy += S2_W'(points[i][0] * points[i][1]);
      job.sxz += S2_W'(points[i][0] * points[i][2]);
      job.syz += S2_W'(points[i][1] * points[i][2]);
    end
    job.ox = 8'(probe[0]);
    job.oy = 8'(probe[1]);
    job.oz = 8'(probe[2]);
    return job;
  endfunction

  // Fold the points into a fresh voxel and associate the probe, which the model must see as the given job
  function automatic void send_job(int points [$][3], int probe [3]);
    key_t key;
    lane_job_t job;
    lane_result_t result;
    lane_trace_t info;
    key = find_key();
    foreach (points[i])
      send_point(key, points[i][0], points[i][1], points[i][2], 1, 0);
    send_point(key, probe[0], probe[1], probe[2], 0, 1);
    job = offsets_job(points, probe);
    result = lane_solve(job, plan.min_points, plan.plane_gate, plan.dist_gate, info);
    if (!plan.last_job || plan.last_trace.full_trace != info.full_trace || plan.last_lane.record[71:0] != result.record[71:0])
      fail("bench: a voxel of the shift cases did not start from an empty entry");
  endfunction

  // Three offsets b, b + u, b + v on one axis add 2 (u^2 - u v + v^2) to the trace, kept here with u and v
  int axis_term [int];

  function automatic void build_axis_terms();
    int high;
    int low;
    int term;
    for (int u = -255; u <= 255; u++)
      for (int v = u; v <= 255; v++) begin
        low = u < 0 ? u : 0;
        high = v > 0 ? v : 0;
        if (high - low > 255)
          continue;
        term = 2 * (u * u - u * v + v * v);
        if (!axis_term.exists(term))
          axis_term[term] = (u + 256) * 1024 + v + 256;
      end
  endfunction

  function automatic void axis_offsets(int term, ref int points [$][3], input int axis);
    int u;
    int v;
    int base;
    u = axis_term[term] / 1024 - 256;
    v = axis_term[term] % 1024 - 256;
    base = $urandom_range(255 - (v > 0 ? v : 0), u < 0 ? -u : 0);
    points[0][axis] = base;
    points[1][axis] = base + u;
    points[2][axis] = base + v;
  endfunction

  function automatic int random_term(int above, int below, int bit1);
    int u;
    int v;
    int term;
    for (int tries = 0; tries < 200000; tries++) begin
      u = $urandom_range(510) - 255;
      v = $urandom_range(510) - 255;
      term = 2 * (u * u - u * v + v * v);
      if (term > above && term < below && term[1] == bit1[0] && axis_term.exists(term))
        return term;
    end
    return -1;
  endfunction

  // Triangles whose trace T sits just below, at and above a power of two, so the block shift steps there.
  // Every pattern of bit 1 of the three diagonal terms is sent, so each carry into the trace sum is exercised.
  task automatic shift_boundaries();
    int points [$][3];
    int probe [3];
    int total;
    int pattern;
    int term [3];
    int axis;
    int cases;

    write_reg(REG_COMMAND, 32'h1);
    open_gates();
    build_axis_terms();
    cases = 0;
    for (int power = 16; power <= 17; power++) begin
      for (int step = -1; step <= 1; step++) begin
        total = (1 << power) + 2 * step;
        for (pattern = 0; pattern < 8; pattern++) begin
          if (($countones(pattern) * 2 - total) % 4 != 0)
            continue;
          axis = pattern % 3;
          term = '{-1, -1, -1};
          for (int tries = 0; tries < 2000 && term[2] < 0; tries++) begin
            term[0] = random_term(total / 2, total * 3 / 4, (pattern >> axis) & 1);
            term[1] = random_term(-1, total - term[0] + 1, (pattern >> ((axis + 1) % 3)) & 1);
            if (term[0] < 0 || term[1] < 0)
              continue;
            if (axis_term.exists(total - term[0] - term[1]))
              term[2] = total - term[0] - term[1];
          end
          if (term[2] < 0) begin
            fail($sformatf("bench: no triangle found for trace %0d", total));
            continue;
          end
          points = {};
          repeat (3)
            points.push_back('{0, 0, 0});
          for (int k = 0; k < 3; k++)
            axis_offsets(term[k], points, (axis + k) % 3);
          probe = points[1];
          send_job(points, probe);
          cases++;
        end
      end
    end
    $display("NOTE %0d triangles at block shift boundaries", cases);
    sync();
  endtask

  // Three to six points and a probe within a random spread of a centre, all inside the voxel, and whether the
  // model passes the job at the open gates
  function automatic bit close_voxel(int widest, output int points [$][3], output int probe [3],
                                     output lane_trace_t info);
    int centre [3];
    int spread;
    int margin;
    lane_result_t result;
    spread = $urandom_range(widest, 1);
    margin = spread < 5 ? 5 : spread;
    foreach (centre[i])
      centre[i] = $urandom_range(255 - margin, margin);
    points = {};
    repeat ($urandom_range(6, 3))
      points.push_back('{centre[0] + $urandom_range(2 * spread) - spread, centre[1] + $urandom_range(2 * spread) - spread,
                         centre[2] + $urandom_range(2 * spread) - spread});
    foreach (probe[i])
      probe[i] = centre[i] + $urandom_range(2 * spread) - spread;
    result = lane_solve(offsets_job(points, probe), plan.min_points, plan.plane_gate, plan.dist_gate, info);
    return result.outcome == LANE_PASS;
  endfunction

  // Voxels of a few close points, kept only when no shift drops a bit before the second squaring, so every low
  // bit of the adjugate and of the first squaring reaches the normal
  task automatic small_voxels(int count);
    int points [$][3];
    int probe [3];
    int made;
    lane_trace_t info;

    write_reg(REG_COMMAND, 32'h1);
    open_gates();
    made = 0;
    for (int tries = 0; tries < 50 * count && made < count; tries++) begin
      if (!close_voxel(4, points, probe, info) || info.shifts[0] != 0 || info.shifts[1] != 0)
        continue;
      send_job(points, probe);
      made++;
    end
    $display("NOTE %0d small voxels keep every bit up to the second squaring", made);
    if (made < count)
      fail($sformatf("bench: only %0d small voxels found", made));
    sync();
  endtask

  // The first squaring shifts by 1 to 17 in turn, so that each bit of its NORM is the highest set bit in a
  // passing job. Shifts of 14 and more need wider voxels.
  task automatic square_shifts(int count);
    lane_trace_t info;
    int points [$][3];
    int probe [3];
    int found;

    write_reg(REG_COMMAND, 32'h1);
    open_gates();
    for (int shift = 1; shift <= 17; shift++) begin
      found = 0;
      for (int tries = 0; tries < 40000 && found < count; tries++) begin
        if (close_voxel(shift < 14 ? 4 : 32, points, probe, info) && info.shifts[1] == shift) begin
          send_job(points, probe);
          found++;
        end
      end
      if (found < count)
        fail($sformatf("bench: only %0d voxels found with a first squaring shift of %0d", found, shift));
    end
    sync();
  endtask

  int cluster_center [32][3];
  int cluster_spread [32];

  function automatic void cluster_point(int which, bit fold, bit associate);
    int offset [3];
    foreach (offset[i])
      offset[i] = clamp_offset(cluster_center[which][i] + $urandom_range(2 * cluster_spread[which]) -
                               cluster_spread[which]);
    send_point(pool_key[which], offset[0], offset[1], offset[2], fold, associate);
  endfunction

  // Live entries on every set of every bank, each then read back by a hit
  task automatic map_fill();
    key_t set_key [logic [10:0]];
    key_t key;
    logic [33:0] h;
    longint records_before;

    for (int tries = 0; tries < 2000000 && set_key.num() < BANKS * 256; tries++) begin
      key.kx = random_key(plan.voxel_shift);
      key.ky = random_key(plan.voxel_shift);
      key.kz = random_key(plan.voxel_shift);
      h = hash_keys(key.kx, key.ky, key.kz);
      if (h[33:31] == plan.slice_id && !set_key.exists(h[30:20]))
        set_key[h[30:20]] = key;
    end
    if (set_key.num() < BANKS * 256) begin
      fail("bench: no key found for some set of the map fill");
      return;
    end

    write_reg(REG_COMMAND, 32'h1);
    open_gates();
    for (int point = 0; point < 4; point++)
      for (int index = 0; index < 256; index++)
        for (int bank = 0; bank < BANKS; bank++)
          send_point(set_key[{3'(bank), 8'(index)}], $urandom_range(255), $urandom_range(255), $urandom_range(255),
                     1, 0);
    sync();

    records_before = records_seen;
    for (int index = 0; index < 256; index++)
      for (int bank = 0; bank < BANKS; bank++)
        send_point(set_key[{3'(bank), 8'(index)}], $urandom_range(255), $urandom_range(255), $urandom_range(255),
                   0, 1);
    sync();
    $display("NOTE map fill gave %0d records for %0d sets", records_seen - records_before, BANKS * 256);
  endtask

  // Test mode takes the port resets past the synchronizers, so in_ready must rise sooner after a release
  task automatic reset_release(bit core, output int edges);
    sync();
    fork
      pulse_reset(core, !core);
      first_access();
    join
    edges = 0;
    while (!in_ready && edges < 1000) begin
      if (core)
        @(posedge core_clk);
      else
        @(posedge fab_clk);
      edges++;
    end
    sync();
    plan = model.copy();
  endtask

  task automatic test_mode_resets();
    int normal_fab;
    int normal_core;
    int bypass_fab;
    int bypass_core;

    reset_release(0, normal_fab);
    reset_release(1, normal_core);

    // test_mode is static in silicon. Changed on a clock edge, it races the
    // flops of a zero-delay netlist through the reset synchronizers' bypass
    // muxes, so it changes off the edges as the resets do.
    off_edge();
    test_mode = 1'b1;
    reset_release(0, bypass_fab);
    reset_release(1, bypass_core);
    off_edge();
    test_mode = 1'b0;
    $display("NOTE in_ready rise after release: fab reset %0d fab cycles, %0d in test mode; core reset %0d core cycles, %0d in test mode",
             normal_fab, bypass_fab, normal_core, bypass_core);
    if (bypass_fab >= normal_fab)
      fail("test mode did not shorten the fab reset release");
    if (bypass_core >= normal_core)
      fail("test mode did not shorten the core reset release");
  endtask

  // MAIN
  string  test;
  int     seed;
  int     power_up_case;                        // -1 none, 0 read, 1 lone point

  task automatic finish();
    if (errors == 0 && (tx_queue.size() != 0 || accepted.size() != 0 || seen.size() != 0))
      fail($sformatf("left over: %0d unsent, %0d unanswered, %0d unmatched records", tx_queue.size(), accepted.size(),
                     seen.size()));
    $display("SUMMARY test %s seed %0d: %0d packets, %0d records, %0d answers, %0d core cycles", test, seed,
             packets_sent, records_seen, answers_seen, core_cycle);
    $display("NOTE %0d records and answers were taken at an edge with res_ready already low", late_transfers);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s (%0d errors)", first_error, errors);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.9375;
    fab_period = 1.25;
    if (!$value$plusargs("test=%s", test))
      test = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    fab_phase = 0.1 * real'($urandom_range(3, 1));

    errors = 0;
    first_error = "";
    lanes = 2;
    ident_seen = 0;
    fab_keep_expected = -1;
    reads_waiting = 0;
    model = new(2);
    models = {model};
    plan = new(2);
    next_tag = '0;
    records_seen = 0;
    answers_seen = 0;
    packets_sent = 0;
    capture_records = 0;
    in_mode = 0;
    in_percent = 100;
    in_burst = 0;
    in_offered = 0;
    in_checks = 0;
    out_mode = 0;
    out_percent = 100;
    out_stall = 0;
    out_checks = 0;
    core_reset_pending = 0;
    core_reset_deadline = 0.0;
    reset_fab_edges = 0;
    marker_pending = 0;
    core_reset_seen = 0;
    core_release_cycle = 0;
    ready_before = 1'b1;
    capture_port = 0;
    late_transfers = 0;

    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    res_ready = 1'b1;

    // Power-up reset of both domains at the minimum length. A run has one power-up, so the resets runs take
    // its two first-packet cases by seed.
    power_up_case = test == "resets" ? seed % 2 : -1;
    $assertoff;
    fork
      reset_hold(POWER_UP_FAB_CYCLES, POWER_UP_CORE_CYCLES);
      if (power_up_case == 0)
        early_read();
    join
    off_edge();
    in_checks = 1;
    out_checks = 1;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    core_release_cycle = core_cycle;
    core_reset_seen = 1;
    $asserton;

    if (power_up_case >= 0)
      first_packet(power_up_case == 0 ? "power-up reset, read" : "power-up reset, lone point", power_up_case == 1);
    read_reg(REG_IDENT);
    drain();
    plan.lanes = lanes;
    $display("NOTE LANES %0d", lanes);

    case (test)
      "workload": test_workload();
      "random": test_random();
      "banks": test_banks();
      "geometry": test_geometry();
      "config": test_config();
      "maint": test_maint();
      "stalls": test_stalls();
      "resets": test_resets();
      "transfer": test_transfer();
      "cases": test_cases();
      default: fail($sformatf("unknown test %s", test));
    endcase

    // Final counters
    out_mode = 0;
    in_mode = 0;
    read_counters();
    drain();
    wait_core(300);
    finish();
  end

  // WATCHDOG
  initial begin
    forever begin
      @(posedge core_clk);
      if (core_cycle > 2000000) begin
        fail("watchdog: the run did not end");
        finish();
      end
    end
  end

endmodule
