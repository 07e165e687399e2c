// Queue of lane jobs between fold and the lanes, with dispatch to the next free lane.
module pae_lane_queue
  import pae_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             job_valid,
  input  lane_job_t        job,
  output logic             job_pop,
  input  logic [LANES-1:0] lane_free,
  output logic [LANES-1:0] lane_start,
  output lane_job_t        lane_job,
  output logic             busy
);

  localparam int DEPTH = LANE_QUEUE_DEPTH;
  localparam int PTR_W = $clog2(DEPTH);
  localparam int LANE_W = (LANES > 1) ? $clog2(LANES) : 1;

  // POINTERS
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W:0]   fill;
  logic             empty;

  assign empty = (fill == '0);
  assign busy = !empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      fill <= '0;
    end else begin
      if (job_valid) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (job_pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      fill <= fill + (PTR_W+1)'(job_valid) - (PTR_W+1)'(job_pop);
    end
  end

  // Fold holds a credit for every free entry, so a push into a full queue is a fold fault.
  always_ff @(posedge clk) begin
    if (!rst && job_valid) begin
      assert (fill != (PTR_W+1)'(DEPTH));
    end
  end

  // ENTRIES
  lane_job_t [DEPTH-1:0] entry;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    pae_clock_gate u_gate (
      .clk         (clk),
      .enable      (job_valid && write_ptr == PTR_W'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry[e] <= job;
    end
  end

  assign lane_job = entry[read_ptr];

  // DISPATCH
  logic [LANE_W-1:0] last_lane;
  logic [LANE_W-1:0] next_lane;
  logic              found;

  always_comb begin
    next_lane = '0;
    found = 1'b0;
    for (int k = 1; k <= LANES; k++) begin
      if (!found && lane_free[(int'(last_lane) + k) % LANES]) begin
        next_lane = LANE_W'((int'(last_lane) + k) % LANES);
        found = 1'b1;
      end
    end
  end

  assign job_pop = found && !empty && !rst;

  always_comb begin
    lane_start = '0;
    if (job_pop) begin
      lane_start[next_lane] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_lane <= LANE_W'(LANES - 1);
    end else if (job_pop) begin
      last_lane <= next_lane;
    end
  end

endmodule
