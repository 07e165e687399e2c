// Solver lane: plane fit, gates and residual record for one point every eight cycles.
module pae_lane
  import pae_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic [COUNT_W-1:0]  min_points,
  input  logic [15:0]         plane_gate,
  input  logic [23:0]         dist_gate,
  input  logic                start,
  input  lane_job_t           job,
  output logic                free,
  output logic                busy,
  output logic                rec_valid,
  input  logic                rec_ready,
  output logic [PACKET_W-1:0] rec_data,
  output logic                evt_count_fail,
  output logic                evt_plane_fail,
  output logic                evt_dist_fail
);

  // A point finishes in cycle 98, which is phase 2 of beat 12.
  localparam int LAST = 12;
  localparam logic [2:0] FINISH = 3'd2;

  // FLOW CONTROL
  logic [2:0]      phase;
  logic [LAST:0]   valid;                    // one bit per beat of the schedule
  logic            active;
  logic            pause;
  logic            lane_clk;
  logic            beat;
  logic            count_ok;
  logic            plane_ok;
  logic            dist_ok;
  logic            pass;
  logic            finish;
  logic            finish_ahead;
  logic [1:0]      held;                     // records waiting in the record buffer
  logic [1:0]      held_next;
  logic            record_load;
  logic            record_pop;

  assign active = (|valid) || start;
  assign finish = (phase == FINISH) && valid[LAST] && !pause;
  assign free = (phase == 3'd7) && !rst;
  assign busy = (|valid) || (held != 2'd0);
  assign beat = (phase == 3'd7) && active;

  always_ff @(posedge clk) begin
    if (rst || !active) begin
      phase <= 3'd7;
    end else if (!pause) begin
      phase <= phase + 3'd1;
    end
  end

  // The lane pauses for a whole cycle when a point would finish while both
  // record slots are full. The pause is a register, so rec_ready never
  // reaches a clock gate enable.
  assign finish_ahead = valid[LAST] && (pause ? (phase == FINISH) : (phase == FINISH - 3'd1));
  assign held_next = held + 2'(record_load) - 2'(record_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      pause <= 1'b0;
    end else begin
      pause <= finish_ahead && (held_next == 2'd2);
    end
  end

  pae_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      ((active && !pause) || rst),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      valid <= '0;
    end else if (phase == 3'd7) begin
      valid <= {valid[LAST-1:0], start};
    end
  end

  // COVARIANCE
  lane_job_t        job_held;
  logic [5:0][15:0] a_first;
  logic [2:0][18:0] centre_first;

  pae_lane_cov u_cov (
    .clk       (lane_clk),
    .scan_en   (scan_en),
    .phase     (phase),
    .start     (start),
    .job_in    (job),
    .job       (job_held),
    .a_out     (a_first),
    .centre    (centre_first)
  );

  // ADJUGATE AND SQUARINGS
  logic [34:0]           sigma2_first;
  logic [3:0][5:0][15:0] power;

  pae_lane_adj #(
    .START (3'd1)
  ) u_adj (
    .clk     (lane_clk),
    .scan_en (scan_en),
    .phase   (phase),
    .a_in    (a_first),
    .sigma2  (sigma2_first),
    .m_out   (power[0])
  );

  for (genvar k = 0; k < 3; k++) begin : g_square
    pae_lane_square #(
      .START (3'(2 * k + 3))
    ) u_square (
      .clk     (lane_clk),
      .scan_en (scan_en),
      .phase   (phase),
      .m_in    (power[k]),
      .m_out   (power[k+1])
    );
  end

  // NORMAL
  logic [2:0][15:0] normal;
  logic             zero;

  pae_lane_normal #(
    .START (3'd1)
  ) u_normal (
    .clk        (lane_clk),
    .scan_en    (scan_en),
    .phase      (phase),
    .m_in       (power[3]),
    .normal_out (normal),
    .zero_out   (zero)
  );

  // CARRIED DATA
  logic [PTAG_W+COUNT_W-1:0] info_gate;
  logic [PTAG_W+COUNT_W-1:0] info_last;
  logic [2:0][18:0]          centre_gate;
  logic [5:0][15:0]          a_gate;
  logic [34:0]               sigma2_gate;
  logic [2:0][15:0]          normal_last;

  pae_lane_delay #(.W(PTAG_W + COUNT_W), .DEPTH(10)) u_info_early (
    .clk     (lane_clk),
    .scan_en (scan_en),
    .load    (beat),
    .d       ({job_held.point_tag, job_held.count}),
    .q       (info_gate)
  );

  pae_lane_delay #(.W(PTAG_W + COUNT_W), .DEPTH(2)) u_info_late (
    .clk     (lane_clk),
    .scan_en (scan_en),
    .load    (beat),
    .d       (info_gate),
    .q       (info_last)
  );

  pae_lane_delay #(.W(57), .DEPTH(9)) u_centre (
    .clk     (lane_clk),
    .scan_en (scan_en),
    .load    (beat),
    .d       (centre_first),
    .q       (centre_gate)
  );

  pae_lane_delay #(.W(96), .DEPTH(8)) u_matrix (
    .clk     (lane_clk),
    .scan_en (scan_en),
    .load    (beat),
    .d       (a_first),
    .q       (a_gate)
  );

  pae_lane_delay #(.W(35), .DEPTH(10)) u_sigma2 (
    .clk     (lane_clk),
    .scan_en (scan_en),
    .load    (beat),
    .d       (sigma2_first),
    .q       (sigma2_gate)
  );

  pae_lane_delay #(.W(48), .DEPTH(3)) u_normal_late (
    .clk     (lane_clk),
    .scan_en (scan_en),
    .load    (beat),
    .d       (normal),
    .q       (normal_last)
  );

  // GATES
  logic [23:0] distance;

  pae_lane_gate #(
    .START (3'd2)
  ) u_gate (
    .clk        (lane_clk),
    .scan_en    (scan_en),
    .phase      (phase),
    .plane_gate (plane_gate),
    .dist_gate  (dist_gate),
    .a_in       (a_gate),
    .centre     (centre_gate),
    .count      (info_gate[COUNT_W-1:0]),
    .sigma2     (sigma2_gate),
    .normal     (normal),
    .zero       (zero),
    .plane_ok   (plane_ok),
    .distance   (distance),
    .dist_ok    (dist_ok)
  );

  assign count_ok = info_last[COUNT_W-1:0] >= min_points;
  assign pass = count_ok && plane_ok && dist_ok;

  // RECORD BUFFER
  // Two record slots written and read in turn. Only the pointers see
  // rec_ready, and each slot's clock gate opens on record_load alone.
  logic [1:0][PACKET_W-1:0] record;
  logic                     write_slot;
  logic                     read_slot;

  assign record_load = finish && pass;
  assign record_pop = rec_valid && rec_ready;
  assign rec_valid = (held != 2'd0);
  assign rec_data = record[read_slot];

  for (genvar s = 0; s < 2; s++) begin : g_record
    logic slot_clk;

    pae_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (record_load && (write_slot == 1'(s))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      record[s] <= {KIND_RESIDUAL, 2'b00, info_last[PTAG_W+COUNT_W-1:COUNT_W], distance, normal_last[0], normal_last[1], normal_last[2]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 2'd0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      held <= held_next;
      if (record_load) begin
        write_slot <= !write_slot;
      end
      if (record_pop) begin
        read_slot <= !read_slot;
      end
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      evt_count_fail <= 1'b0;
      evt_plane_fail <= 1'b0;
      evt_dist_fail <= 1'b0;
    end else begin
      evt_count_fail <= finish && !count_ok;
      evt_plane_fail <= finish && count_ok && !plane_ok;
      evt_dist_fail <= finish && count_ok && plane_ok && !dist_ok;
    end
  end

endmodule
