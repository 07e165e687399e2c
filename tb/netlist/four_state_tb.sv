`timescale 1ns/1ps

`include "bench_clocks.svh"

module four_state_tb;

  // RESET LENGTHS
  localparam int POWER_UP_FAB_CYCLES = 24;
  localparam int POWER_UP_CORE_CYCLES = 32;
  localparam int RESET_FAB_CYCLES = 12;
  localparam int RESET_CORE_CYCLES = 16;
  localparam int READY_TIMEOUT_CORE_CYCLES = 600;    // twice the map clear after a core reset
  localparam int RESPONSE_TIMEOUT_CORE_CYCLES = 3000;
  localparam int UNKNOWN_LIMIT = 10;

  // CLOCKS
  // The rising edges of the two clocks stay at least 150 ps apart, well
  // clear of the 10 ps that the cell models give each flop.
  wire core_clk;
  wire fab_clk;

  bench_clocks #(.CORE_PERIOD(0.9375), .FAB_PERIOD(1.25), .FAB_PHASE(0.15)) clocks (
    .core_clk (core_clk),
    .fab_clk  (fab_clk)
  );

  // DESIGN
  reg         core_rst_n;
  reg         fab_rst_n;
  reg         in_valid;
  reg  [95:0] in_data;
  wire        in_ready;
  wire        res_valid;
  reg         res_ready;
  wire [95:0] res_data;
  wire [15:0] scan_out;

  pae_slice dut (
    .core_clk   (core_clk),
    .fab_clk    (fab_clk),
    .core_rst_n (core_rst_n),
    .fab_rst_n  (fab_rst_n),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_ready   (in_ready),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  // CONTROL OUTPUTS
  // Each is sampled at the falling edge of its own clock once the power-up
  // reset has been released, through every later reset as well. The first
  // unknown sample asks the generated probe to name the unknown flops behind
  // the outputs.
  event   report_flops;
  reg     checking;
  integer fab_samples;
  integer core_samples;
  integer unknown_samples;

  task automatic judge(input reg value, input [8*16-1:0] name, inout integer samples);
    begin
      samples = samples + 1;
      if (value !== 1'b0 && value !== 1'b1) begin
        unknown_samples = unknown_samples + 1;
        $display("%t: %0s is %b in sampled cycle %0d", $realtime, name, value, samples);
        if (unknown_samples == 1) begin
          -> report_flops;
        end
        if (unknown_samples == UNKNOWN_LIMIT) begin
          $display("FOUR STATE FAIL: %0d unknown samples of control outputs", unknown_samples);
          $finish;
        end
      end
    end
  endtask

  always @(negedge fab_clk) begin
    if (checking) begin
      judge(in_ready, "in_ready", fab_samples);
    end
  end

  always @(negedge core_clk) begin
    if (checking) begin
      judge(res_valid, "res_valid", core_samples);
    end
  end

  // FABRIC
  // Packets wait in a queue and are offered in order, each held until it is
  // taken.
  reg [95:0] queue [0:63];
  integer    queue_head;
  integer    queue_tail;
  integer    taken;

  function automatic [95:0] write_packet(input [7:0] address, input [31:0] data);
    write_packet = {2'd1, 6'd0, address, 48'd0, data};
  endfunction

  function automatic [95:0] read_packet(input [7:0] address);
    read_packet = {2'd2, 6'd0, address, 80'd0};
  endfunction

  function automatic [95:0] point_packet(input [19:0] tag, input [23:0] x, input [23:0] y, input [23:0] z);
    point_packet = {2'd0, 1'b1, 1'b1, tag, z, y, x};
  endfunction

  task automatic offer(input [95:0] packet);
    begin
      queue[queue_tail % 64] = packet;
      queue_tail = queue_tail + 1;
    end
  endtask

  always @(posedge fab_clk) begin
    if (in_valid === 1'b1 && in_ready === 1'b1) begin
      queue_head = queue_head + 1;
      taken = taken + 1;
    end
  end

  always @(negedge fab_clk) begin
    in_valid <= queue_head != queue_tail;
    in_data <= queue[queue_head % 64];
  end

  // ACCUMULATOR
  integer responses;
  integer records;
  integer core_cycle;

  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
    if (res_valid === 1'b1) begin
      if (res_data[95:94] === 2'd1) begin
        responses = responses + 1;
        $display("%t: read response address 0x%h data 0x%h", $realtime, res_data[87:80], res_data[31:0]);
      end else begin
        records = records + 1;
      end
    end
  end

  always @(negedge core_clk) begin
    res_ready <= core_cycle % 4 != 3;
  end

  // SEQUENCE STEPS
  task automatic hold_reset(input reg core, input reg fab, input integer fab_cycles, input integer core_cycles);
    integer start;
    integer fab_count;
    begin
      @(negedge fab_clk);
      core_rst_n = !core;
      fab_rst_n = !fab;
      start = core_cycle;
      fab_count = 0;
      while (fab_count < fab_cycles || core_cycle - start < core_cycles) begin
        @(negedge fab_clk);
        fab_count = fab_count + 1;
      end
      core_rst_n = 1'b1;
      fab_rst_n = 1'b1;
      $display("%t: %0s reset released after %0d fab_clk and %0d core_clk cycles", $realtime,
               core && fab ? "core and fab" : core ? "core" : "fab", fab_count, core_cycle - start);
    end
  endtask

  task automatic wait_ready;
    integer start;
    begin
      start = core_cycle;
      while (in_ready !== 1'b1 && core_cycle - start < READY_TIMEOUT_CORE_CYCLES) begin
        @(negedge fab_clk);
      end
      if (in_ready !== 1'b1) begin
        -> report_flops;
        #1;
        $display("FOUR STATE FAIL: in_ready is %b %0d core_clk cycles after the reset", in_ready,
                 READY_TIMEOUT_CORE_CYCLES);
        $finish;
      end
      $display("%t: in_ready rose %0d core_clk cycles after the reset", $realtime, core_cycle - start);
    end
  endtask

  task automatic wait_responses(input integer count);
    integer start;
    begin
      start = core_cycle;
      while ((responses < count || queue_head != queue_tail) && core_cycle - start < RESPONSE_TIMEOUT_CORE_CYCLES) begin
        @(negedge core_clk);
      end
      if (responses < count) begin
        $display("FOUR STATE FAIL: %0d of %0d read responses after %0d core_clk cycles", responses, count,
                 RESPONSE_TIMEOUT_CORE_CYCLES);
        $finish;
      end
    end
  endtask

  // Points on the plane z = 512 inside the voxel at key 0, which hashes to
  // slice 0, so that they fold and give records once the entry is full.
  task automatic offer_points(input integer count, input [19:0] first_tag);
    integer point;
    begin
      for (point = 0; point < count; point = point + 1) begin
        offer(point_packet(first_tag + point, 24'd64 + 24'd89 * ((point * 7) % 11),
                           24'd64 + 24'd71 * ((point * 5) % 13), 24'd512));
      end
    end
  endtask

  // The reset comes four fab_clk cycles into a burst of twelve points, and a
  // register read follows once in_ready is back.
  task automatic reset_in_traffic(input reg core, input reg fab, input [19:0] first_tag, input [7:0] address,
                                  input integer response_count);
    begin
      offer_points(12, first_tag);
      repeat (4) @(negedge fab_clk);
      hold_reset(core, fab, RESET_FAB_CYCLES, RESET_CORE_CYCLES);
      wait_ready();
      offer(read_packet(address));
      wait_responses(response_count);
    end
  endtask

  // RUN
  initial begin
    $timeformat(-9, 3, " ns", 0);
    checking = 1'b0;
    fab_samples = 0;
    core_samples = 0;
    unknown_samples = 0;
    queue_head = 0;
    queue_tail = 0;
    taken = 0;
    responses = 0;
    records = 0;
    core_cycle = 0;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = 96'd0;
    res_ready = 1'b0;

    // Power-up, both ports from an unknown state
    hold_reset(1'b1, 1'b1, POWER_UP_FAB_CYCLES, POWER_UP_CORE_CYCLES);
    checking = 1'b1;
    wait_ready();
    offer(write_packet(8'h00, 32'd10));
    offer(write_packet(8'h01, 32'd0));
    offer(read_packet(8'h0A));
    offer_points(8, 20'h100);
    offer(read_packet(8'h10));
    wait_responses(2);

    // Fab reset alone in mid-traffic
    reset_in_traffic(1'b0, 1'b1, 20'h200, 8'h14, 3);

    // Core reset alone in mid-traffic
    reset_in_traffic(1'b1, 1'b0, 20'h300, 8'h0A, 4);
    repeat (20) @(negedge core_clk);

    // The sample of this last edge is still counted in its own task call,
    // so the summary waits for the end of the active events.
    #0;
    $display("summary: %0d packets taken, %0d read responses, %0d records", taken, responses, records);
    $display("summary: %0d in_ready and %0d res_valid samples after the power-up reset", fab_samples,
             core_samples);
    if (unknown_samples == 0) begin
      $display("FOUR STATE PASS: no control output unknown in %0d samples", fab_samples + core_samples);
    end else begin
      $display("FOUR STATE FAIL: %0d unknown samples of control outputs", unknown_samples);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #10000;
    $display("FOUR STATE FAIL: watchdog");
    $finish;
  end

endmodule
