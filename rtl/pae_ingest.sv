// Fabric input: pin registers, the clock-crossing FIFO and packet decode with the barrier.
module pae_ingest
  import pae_pkg::*;
(
  input  logic                core_clk,
  input  logic                fab_clk,
  input  logic                core_rst,
  input  logic                fab_rst,
  input  logic                core_fab_rst,
  input  logic                fab_core_rst,
  input  logic                scan_en,

  input  logic                in_valid,
  output logic                in_ready,
  input  logic [PACKET_W-1:0] in_data,

  input  logic                map_ready,
  input  logic                points_idle,

  output logic                point_valid,
  input  logic                point_ready,
  output logic                point_fold,
  output logic                point_associate,
  output logic [PTAG_W-1:0]   point_tag,
  output logic [COORD_W-1:0]  point_x,
  output logic [COORD_W-1:0]  point_y,
  output logic [COORD_W-1:0]  point_z,

  output logic                cmd_valid,
  input  logic                cmd_ready,
  output logic                cmd_write,
  output logic [7:0]          cmd_addr,
  output logic [31:0]         cmd_data,

  output logic                evt_point_in,
  output logic                evt_reserved
);

  localparam int DEPTH = 8;
  localparam int PTR_W = 4;                // slot index and wrap bit

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] to_binary(input logic [PTR_W-1:0] value);
    logic [PTR_W-1:0] result;
    result[PTR_W-1] = value[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // CROSSINGS
  logic [PTR_W-1:0] wgray;
  logic [PTR_W-1:0] rgray;
  logic [PTR_W-1:0] wgray_synced;
  logic [PTR_W-1:0] rgray_synced;
  logic             open_core;             // core out of reset with the map cleared
  logic             open_fab;

  pae_sync_bus #(
    .WIDTH (PTR_W)
  ) u_wptr_sync (
    .clk    (core_clk),
    .level  (wgray),
    .synced (wgray_synced)
  );

  pae_sync_bus #(
    .WIDTH (PTR_W)
  ) u_rptr_sync (
    .clk    (fab_clk),
    .level  (rgray),
    .synced (rgray_synced)
  );

  pae_sync u_open_sync (
    .clk    (fab_clk),
    .level  (open_core),
    .synced (open_fab)
  );

  // PIN REGISTERS
  logic                pin_valid;
  logic [PACKET_W-1:0] pin_data;
  logic                ready_q;

  assign in_ready = ready_q && !fab_rst && !fab_core_rst;

  always_ff @(posedge fab_clk) begin
    pin_data <= in_data;
    if (fab_rst) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= in_valid && in_ready;
    end
  end

  // FIFO WRITE
  logic [PTR_W-1:0] wbin;
  logic [PTR_W-1:0] wbin_next;

  assign wbin_next = wbin + PTR_W'(1);

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      wbin <= '0;
      wgray <= '0;
    end else if (pin_valid) begin
      wbin <= wbin_next;
      wgray <= to_gray(wbin_next);
    end
  end

  logic [DEPTH-1:0][PACKET_W-1:0] slot;

  for (genvar s = 0; s < DEPTH; s++) begin : g_slot
    logic                slot_clk;
    logic [PACKET_W-1:0] data;

    pae_clock_gate u_gate (
      .clk         (fab_clk),
      .enable      (pin_valid && !fab_rst && (wbin[PTR_W-2:0] == s)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= pin_data;
    end

    assign slot[s] = data;
  end

  // ROOM
  // Count the packet in the pin register and the one that in_ready may take
  // now, so that in_ready can stay registered without overrunning the FIFO.
  logic [PTR_W-1:0] rbin_seen;
  logic [PTR_W:0]   committed;

  assign rbin_seen = to_binary(rgray_synced);
  assign committed = {1'b0, wbin - rbin_seen} + (PTR_W+1)'(pin_valid) + (PTR_W+1)'(in_ready);

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= open_fab && (committed < (PTR_W+1)'(DEPTH));
    end
  end

  // FIFO READ
  logic                rbin_valid;
  logic [PTR_W-1:0]    rbin;
  logic [PTR_W-1:0]    rbin_next;
  logic                empty;
  logic                load;
  logic                taken;
  logic                dec_valid;
  logic [PACKET_W-1:0] dec_data;
  logic                dec_clk;

  assign rbin_valid = !core_rst && !core_fab_rst;
  assign rbin_next = rbin + PTR_W'(1);
  assign empty = (rgray == wgray_synced) || !rbin_valid;
  assign load = !empty && (!dec_valid || taken);

  always_ff @(posedge core_clk) begin
    if (!rbin_valid) begin
      rbin <= '0;
      rgray <= '0;
    end else if (load) begin
      rbin <= rbin_next;
      rgray <= to_gray(rbin_next);
    end
  end

  pae_clock_gate u_dec_gate (
    .clk         (core_clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (dec_clk)
  );

  always_ff @(posedge dec_clk) begin
    dec_data <= slot[rbin[PTR_W-2:0]];
  end

  // DECODE
  logic [1:0] kind;
  logic       is_point;
  logic       is_barrier;
  logic       is_reserved;
  logic       drained;                     // points_idle seen with the barrier held

  assign kind = dec_data[95:94];
  assign is_point = (kind == KIND_POINT);
  assign is_barrier = (kind == KIND_WRITE) || (kind == KIND_READ);
  assign is_reserved = (kind == KIND_RESERVED);

  assign point_valid = dec_valid && is_point;
  assign point_fold = dec_data[93];
  assign point_associate = dec_data[92];
  assign point_tag = dec_data[91:72];
  assign point_z = dec_data[71:48];
  assign point_y = dec_data[47:24];
  assign point_x = dec_data[23:0];

  assign cmd_valid = dec_valid && is_barrier && drained;
  assign cmd_write = (kind == KIND_WRITE);
  assign cmd_addr = dec_data[87:80];
  assign cmd_data = dec_data[31:0];

  assign taken = (point_valid && point_ready) || (cmd_valid && cmd_ready) || (dec_valid && is_reserved);

  // A point handed to hash in the cycle before the barrier arrived is only
  // visible in points_idle one cycle later, so drained samples it with the
  // barrier already in place.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      dec_valid <= 1'b0;
      drained <= 1'b0;
      evt_point_in <= 1'b0;
      evt_reserved <= 1'b0;
      open_core <= 1'b0;
    end else begin
      if (load) begin
        dec_valid <= 1'b1;
      end else if (taken) begin
        dec_valid <= 1'b0;
      end
      drained <= dec_valid && is_barrier && !taken && points_idle;
      evt_point_in <= point_valid && point_ready;
      evt_reserved <= dec_valid && is_reserved;
      open_core <= map_ready && !core_fab_rst;
    end
  end

  // ASSERTIONS
  assert property (@(posedge fab_clk) disable iff (fab_core_rst)
    (wbin - rbin_seen) <= PTR_W'(DEPTH));

  assert property (@(posedge fab_clk) disable iff (fab_rst)
    !pin_valid || ($countones(wgray ^ to_gray(wbin_next)) == 1));

  assert property (@(posedge core_clk) disable iff (!rbin_valid)
    !load || ($countones(rgray ^ to_gray(rbin_next)) == 1));

  assert property (@(posedge core_clk) disable iff (core_rst)
    !load || !core_fab_rst);

endmodule
