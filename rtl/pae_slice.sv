// Voxel-map plane-association slice of the lidar odometry SoC.
module pae_slice
  import pae_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic                core_clk,
  input  logic                fab_clk,
  input  logic                core_rst_n,
  input  logic                fab_rst_n,

  input  logic                in_valid,
  output logic                in_ready,
  input  logic [PACKET_W-1:0] in_data,

  output logic                res_valid,
  input  logic                res_ready,
  output logic [PACKET_W-1:0] res_data,

  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out
);

  // Scan chains are stitched in the layout flow, which rewires these outputs
  assign scan_out = '0;

  // RESETS
  logic core_rst;                 // core_clk domain control reset
  logic fab_rst;                  // FIFO write side cleared, either reset
  logic core_fab_rst;             // FIFO read side stopped, either reset
  logic fab_core_rst;             // in_ready held low, either reset

  pae_resets u_resets (
    .core_clk     (core_clk),
    .fab_clk      (fab_clk),
    .core_rst_n   (core_rst_n),
    .fab_rst_n    (fab_rst_n),
    .test_mode    (test_mode),
    .core_rst     (core_rst),
    .fab_rst      (fab_rst),
    .core_fab_rst (core_fab_rst),
    .fab_core_rst (fab_core_rst)
  );

  // CONFIGURATION
  logic [4:0]         voxel_shift;
  logic [SLICE_W-1:0] slice_id;
  logic [COUNT_W-1:0] min_points;
  logic [15:0]        plane_gate;
  logic [23:0]        dist_gate;
  logic [STAMP_W-1:0] age_limit;
  logic [STAMP_W-1:0] epoch;

  // INGEST
  logic               map_ready;
  logic               points_idle;
  logic               point_valid;
  logic               point_ready;
  logic               point_fold;
  logic               point_associate;
  logic [PTAG_W-1:0]  point_tag;
  logic [COORD_W-1:0] point_x;
  logic [COORD_W-1:0] point_y;
  logic [COORD_W-1:0] point_z;
  logic               cmd_valid;
  logic               cmd_ready;
  logic               cmd_write;
  logic [7:0]         cmd_addr;
  logic [31:0]        cmd_data;
  logic               evt_point_in;
  logic               evt_reserved;

  pae_ingest u_ingest (
    .core_clk        (core_clk),
    .fab_clk         (fab_clk),
    .core_rst        (core_rst),
    .fab_rst         (fab_rst),
    .core_fab_rst    (core_fab_rst),
    .fab_core_rst    (fab_core_rst),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .map_ready       (map_ready),
    .points_idle     (points_idle),
    .point_valid     (point_valid),
    .point_ready     (point_ready),
    .point_fold      (point_fold),
    .point_associate (point_associate),
    .point_tag       (point_tag),
    .point_x         (point_x),
    .point_y         (point_y),
    .point_z         (point_z),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_write       (cmd_write),
    .cmd_addr        (cmd_addr),
    .cmd_data        (cmd_data),
    .evt_point_in    (evt_point_in),
    .evt_reserved    (evt_reserved)
  );

  // HASH
  logic          hashed_valid;
  logic          hashed_ready;
  hashed_point_t hashed;
  logic          hash_busy;
  logic          evt_slice_drop;

  pae_hash u_hash (
    .clk             (core_clk),
    .rst             (core_rst),
    .voxel_shift     (voxel_shift),
    .slice_id        (slice_id),
    .point_valid     (point_valid),
    .point_ready     (point_ready),
    .point_fold      (point_fold),
    .point_associate (point_associate),
    .point_tag       (point_tag),
    .point_x         (point_x),
    .point_y         (point_y),
    .point_z         (point_z),
    .hashed_valid    (hashed_valid),
    .hashed_ready    (hashed_ready),
    .hashed          (hashed),
    .busy            (hash_busy),
    .evt_slice_drop  (evt_slice_drop)
  );

  // FOLD AND BANK PORTS
  logic                           clear_start;
  logic                           sweep_start;
  logic                           maint_busy;
  logic                           fold_busy;
  logic                           job_valid;
  lane_job_t                      job;
  logic                           job_pop;
  logic                           evt_issue_wait;
  logic                           evt_issued;
  logic                           evt_replaced;
  logic [BANKS-1:0]               bank_rd_valid;
  logic [BANKS-1:0][INDEX_W-1:0]  bank_rd_index;
  logic [BANKS-1:0]               bank_wr_valid;
  logic [BANKS-1:0][INDEX_W-1:0]  bank_wr_index;
  logic [BANKS-1:0][ENTRY_W-1:0]  bank_wr_data;
  logic [BANKS-1:0][ENTRY_W-1:0]  bank_rd_data;

  pae_fold u_fold (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .age_limit      (age_limit),
    .epoch          (epoch),
    .clear_start    (clear_start),
    .sweep_start    (sweep_start),
    .maint_busy     (maint_busy),
    .map_ready      (map_ready),
    .hashed_valid   (hashed_valid),
    .hashed_ready   (hashed_ready),
    .hashed         (hashed),
    .busy           (fold_busy),
    .job_valid      (job_valid),
    .job            (job),
    .job_pop        (job_pop),
    .evt_issue_wait (evt_issue_wait),
    .evt_issued     (evt_issued),
    .evt_replaced   (evt_replaced),
    .bank_rd_valid  (bank_rd_valid),
    .bank_rd_index  (bank_rd_index),
    .bank_wr_valid  (bank_wr_valid),
    .bank_wr_index  (bank_wr_index),
    .bank_wr_data   (bank_wr_data),
    .bank_rd_data   (bank_rd_data)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    pae_bank_port u_port (
      .clk      (core_clk),
      .rst      (core_rst),
      .scan_en  (scan_en),
      .rd_valid (bank_rd_valid[b]),
      .rd_index (bank_rd_index[b]),
      .wr_valid (bank_wr_valid[b]),
      .wr_index (bank_wr_index[b]),
      .wr_data  (bank_wr_data[b]),
      .rd_data  (bank_rd_data[b])
    );
  end

  // LANE QUEUE AND LANES
  logic                            queue_busy;
  logic [LANES-1:0]                lane_start;
  logic [LANES-1:0]                lane_free;
  lane_job_t                       lane_job;
  logic [LANES-1:0]                lane_busy;
  logic [LANES-1:0]                rec_valid;
  logic [LANES-1:0]                rec_ready;
  logic [LANES-1:0][PACKET_W-1:0]  rec_data;
  logic [LANES-1:0]                evt_count_fail;
  logic [LANES-1:0]                evt_plane_fail;
  logic [LANES-1:0]                evt_dist_fail;

  pae_lane_queue #(
    .LANES (LANES)
  ) u_queue (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .job_valid  (job_valid),
    .job        (job),
    .job_pop    (job_pop),
    .lane_free  (lane_free),
    .lane_start (lane_start),
    .lane_job   (lane_job),
    .busy       (queue_busy)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    pae_lane u_lane (
      .clk            (core_clk),
      .rst            (core_rst),
      .scan_en        (scan_en),
      .min_points     (min_points),
      .plane_gate     (plane_gate),
      .dist_gate      (dist_gate),
      .start          (lane_start[l]),
      .job            (lane_job),
      .free           (lane_free[l]),
      .busy           (lane_busy[l]),
      .rec_valid      (rec_valid[l]),
      .rec_ready      (rec_ready[l]),
      .rec_data       (rec_data[l]),
      .evt_count_fail (evt_count_fail[l]),
      .evt_plane_fail (evt_plane_fail[l]),
      .evt_dist_fail  (evt_dist_fail[l])
    );
  end

  // REGISTERS
  logic                rsp_valid;
  logic                rsp_ready;
  logic [PACKET_W-1:0] rsp_data;
  logic                evt_record;

  pae_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk            (core_clk),
    .rst            (core_rst),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_write      (cmd_write),
    .cmd_addr       (cmd_addr),
    .cmd_data       (cmd_data),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_data       (rsp_data),
    .voxel_shift    (voxel_shift),
    .slice_id       (slice_id),
    .min_points     (min_points),
    .plane_gate     (plane_gate),
    .dist_gate      (dist_gate),
    .age_limit      (age_limit),
    .epoch          (epoch),
    .clear_start    (clear_start),
    .sweep_start    (sweep_start),
    .maint_busy     (maint_busy),
    .evt_point_in   (evt_point_in),
    .evt_slice_drop (evt_slice_drop),
    .evt_reserved   (evt_reserved),
    .evt_issue_wait (evt_issue_wait),
    .evt_issued     (evt_issued),
    .evt_replaced   (evt_replaced),
    .evt_count_fail (evt_count_fail),
    .evt_plane_fail (evt_plane_fail),
    .evt_dist_fail  (evt_dist_fail),
    .evt_record     (evt_record)
  );

  // OUTPUT
  logic out_busy;

  pae_output #(
    .LANES (LANES)
  ) u_output (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .rec_data   (rec_data),
    .rsp_valid  (rsp_valid),
    .rsp_ready  (rsp_ready),
    .rsp_data   (rsp_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .busy       (out_busy),
    .evt_record (evt_record)
  );

  // BARRIER DRAIN
  assign points_idle = !hash_busy && !fold_busy && !queue_busy && !(|lane_busy) && !out_busy;

endmodule
