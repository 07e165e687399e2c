// Lane stage 1: scaled covariance, centred point and block shift to 16-bit words.
module pae_lane_cov
  import pae_pkg::*;
(
  input  logic             clk,
  input  logic             scan_en,
  input  logic [2:0]       phase,
  input  logic             start,
  input  lane_job_t        job_in,
  output lane_job_t        job,
  output logic [5:0][15:0] a_out,            // xx, yy, zz, xy, xz, yz
  output logic [14:0]      trace_out,
  output logic [2:0][18:0] centre            // n * o - s1, x y z
);

  // JOB REGISTER
  logic job_clk;

  pae_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    job <= job_in;
  end

  // OPERAND SELECT
  logic signed [10:0] count_s;
  logic signed [26:0] ma_b;
  logic signed [18:0] mb_a;
  logic signed [18:0] mb_b;
  logic signed [8:0]  mc_b;
  logic [S1_W-1:0]    s1_now;

  assign count_s = $signed({1'b0, job.count});

  always_comb begin
    ma_b = $signed({1'b0, job.syz});
    mb_a = $signed({1'b0, job.s1y});
    mb_b = $signed({1'b0, job.s1z});
    mc_b = $signed({1'b0, job.oz});
    case (phase)
      3'd0: begin
        ma_b = $signed({1'b0, job.sxx});
        mb_a = $signed({1'b0, job.s1x});
        mb_b = $signed({1'b0, job.s1x});
        mc_b = $signed({1'b0, job.ox});
      end
      3'd1: begin
        ma_b = $signed({1'b0, job.syy});
        mb_a = $signed({1'b0, job.s1y});
        mb_b = $signed({1'b0, job.s1y});
        mc_b = $signed({1'b0, job.oy});
      end
      3'd2: begin
        ma_b = $signed({1'b0, job.szz});
        mb_a = $signed({1'b0, job.s1z});
        mb_b = $signed({1'b0, job.s1z});
      end
      3'd3: begin
        ma_b = $signed({1'b0, job.sxy});
        mb_a = $signed({1'b0, job.s1x});
        mb_b = $signed({1'b0, job.s1y});
      end
      3'd4: begin
        ma_b = $signed({1'b0, job.sxz});
        mb_a = $signed({1'b0, job.s1x});
        mb_b = $signed({1'b0, job.s1z});
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    case (phase)
      3'd1: s1_now = job.s1x;
      3'd2: s1_now = job.s1y;
      default: s1_now = job.s1z;
    endcase
  end

  // MULTIPLIERS
  logic signed [37:0] ma_p;
  logic signed [37:0] mb_p;
  logic signed [19:0] mc_p;

  pae_lane_mul #(.AW(11), .BW(27), .LW(13)) u_ma (
    .clk     (clk),
    .a       (count_s),
    .b       (ma_b),
    .product (ma_p)
  );

  pae_lane_mul #(.AW(19), .BW(19), .LW(9)) u_mb (
    .clk     (clk),
    .a       (mb_a),
    .b       (mb_b),
    .product (mb_p)
  );

  pae_lane_mul #(.AW(11), .BW(9), .LW(4)) u_mc (
    .clk     (clk),
    .a       (count_s),
    .b       (mc_b),
    .product (mc_p)
  );

  // COVARIANCE AND CENTRED POINT
  logic signed [37:0] cov [6];
  logic [35:0]        trace_full;
  logic [4:0]         shift;

  always_ff @(posedge clk) begin
    if (phase != 3'd0 && phase != 3'd7) begin
      cov[phase - 3'd1] <= ma_p - mb_p;
    end
    if (phase >= 3'd1 && phase <= 3'd3) begin
      centre[phase - 3'd1] <= 19'(mc_p - $signed({2'b0, s1_now}));
    end
    if (phase == 3'd4) begin
      trace_full <= 36'(cov[0] + cov[1] + cov[2]);
    end
    if (phase == 3'd5) begin
      shift <= 5'(trace_shift(trace_full));
    end
  end

  // BLOCK SHIFT
  logic                    out_clk;
  logic [5:0][15:0]        shifted;

  for (genvar e = 0; e < 6; e++) begin : g_shift
    assign shifted[e] = 16'(cov[e] >>> shift);
  end

  pae_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (phase == 3'd7),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    a_out <= shifted;
    trace_out <= 15'(shifted[0] + shifted[1] + shifted[2]);
  end

  function automatic int trace_shift(input logic [35:0] value);
    int length;
    length = 0;
    for (int i = 0; i < 36; i++) begin
      if (value[i]) begin
        length = i + 1;
      end
    end
    return (length > 15) ? length - 15 : 0;
  endfunction

endmodule
