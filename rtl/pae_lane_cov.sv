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

  // SLOT DECODE
  logic [7:0] hot;

  always_ff @(posedge clk) begin
    hot <= 8'd1 << (phase + 3'd1);
  end

  // OPERAND SELECT
  logic signed [10:0] count_s;
  logic signed [26:0] ma_a;
  logic signed [18:0] mb_a;
  logic signed [18:0] mb_b;
  logic signed [8:0]  mc_b;

  assign count_s = $signed({1'b0, job.count});

  always_comb begin
    ma_a = '0;
    mb_a = '0;
    mb_b = '0;
    mc_b = '0;
    if (hot[0]) begin
      ma_a = $signed({1'b0, job.sxx});
      mb_a = $signed({1'b0, job.s1x});
      mb_b = $signed({1'b0, job.s1x});
      mc_b = $signed({1'b0, job.ox});
    end
    if (hot[1]) begin
      ma_a = $signed({1'b0, job.syy});
      mb_a = $signed({1'b0, job.s1y});
      mb_b = $signed({1'b0, job.s1y});
      mc_b = $signed({1'b0, job.oy});
    end
    if (hot[2]) begin
      ma_a = $signed({1'b0, job.szz});
      mb_a = $signed({1'b0, job.s1z});
      mb_b = $signed({1'b0, job.s1z});
      mc_b = $signed({1'b0, job.oz});
    end
    if (hot[3]) begin
      ma_a = $signed({1'b0, job.sxy});
      mb_a = $signed({1'b0, job.s1x});
      mb_b = $signed({1'b0, job.s1y});
    end
    if (hot[4]) begin
      ma_a = $signed({1'b0, job.sxz});
      mb_a = $signed({1'b0, job.s1x});
      mb_b = $signed({1'b0, job.s1z});
    end
    if (hot[5]) begin
      ma_a = $signed({1'b0, job.syz});
      mb_a = $signed({1'b0, job.s1y});
      mb_b = $signed({1'b0, job.s1z});
    end
  end

  // MULTIPLIERS
  logic [37:0] ma_s;
  logic [37:0] ma_c;
  logic [37:0] mb_s;
  logic [37:0] mb_c;
  logic [19:0] mc_s;
  logic [19:0] mc_c;

  pae_lane_mul #(.AW(27), .BW(11)) u_ma (
    .clk     (clk),
    .a       (ma_a),
    .b       (count_s),
    .sum     (ma_s),
    .carry   (ma_c)
  );

  pae_lane_mul #(.AW(19), .BW(19)) u_mb (
    .clk     (clk),
    .a       (mb_a),
    .b       (mb_b),
    .sum     (mb_s),
    .carry   (mb_c)
  );

  pae_lane_mul #(.AW(11), .BW(9)) u_mc (
    .clk     (clk),
    .a       (count_s),
    .b       (mc_b),
    .sum     (mc_s),
    .carry   (mc_c)
  );

  // COVARIANCE AND CENTRED POINT
  // Products arrive two slots after their operands are selected.
  logic [5:0][37:0]   cov;
  logic [35:0]        trace_full;
  logic [4:0]         shift;

  // ma - mb is taken as ma_s + ma_c + ~mb_s + ~mb_c + 2, with each 1 in a
  // free low bit of a carry row, so one adder resolves it.
  logic [37:0] first_s;
  logic [37:0] first_c;
  logic [37:0] second_s;
  logic [37:0] second_c;
  logic [37:0] trace_s;
  logic [37:0] trace_c;
  logic [37:0] difference;
  logic [37:0] trace_sum;
  logic [18:0] s1_now;
  logic [18:0] centre_s;
  logic [18:0] centre_c;
  logic [18:0] centre_now;

  assign {first_s, first_c} = compress(ma_s, ma_c, ~mb_s);
  assign {second_s, second_c} = compress(first_s, first_c | 38'd1, ~mb_c);
  assign {trace_s, trace_c} = compress(cov[0], cov[1], cov[2]);

  pae_lane_add #(.W(38)) u_difference (
    .x        (second_s),
    .y        (second_c),
    .carry_in (1'b1),
    .sum      (difference)
  );

  pae_lane_add #(.W(38)) u_trace (
    .x        (trace_s),
    .y        (trace_c),
    .carry_in (1'b0),
    .sum      (trace_sum)
  );

  // n o - s1 is taken as mc_s + mc_c + ~s1 + 1.
  always_comb begin
    s1_now = {1'b0, job.s1z};
    if (hot[2]) begin
      s1_now = {1'b0, job.s1x};
    end
    if (hot[3]) begin
      s1_now = {1'b0, job.s1y};
    end
  end

  assign centre_s = mc_s[18:0] ^ mc_c[18:0] ^ ~s1_now;
  assign centre_c = {(mc_s[17:0] & mc_c[17:0]) | (mc_s[17:0] & ~s1_now[17:0]) | (mc_c[17:0] & ~s1_now[17:0]), 1'b0};

  pae_lane_add #(.W(19)) u_centre (
    .x        (centre_s),
    .y        (centre_c),
    .carry_in (1'b1),
    .sum      (centre_now)
  );

  // SLOT REGISTERS
  logic [7:2] slot_clk;

  for (genvar s = 2; s < 8; s++) begin : g_slot_gate
    pae_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (hot[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[s])
    );
  end

  for (genvar k = 0; k < 6; k++) begin : g_cov
    always_ff @(posedge slot_clk[k+2]) begin
      cov[k] <= difference;
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_centre
    always_ff @(posedge slot_clk[k+2]) begin
      centre[k] <= centre_now;
    end
  end

  always_ff @(posedge slot_clk[5]) begin
    trace_full <= trace_sum[35:0];
  end

  always_ff @(posedge slot_clk[6]) begin
    shift <= 5'(trace_shift(trace_full));
  end

  // BLOCK SHIFT
  logic                    out_clk;
  logic [5:0][15:0]        shifted;

  for (genvar e = 0; e < 6; e++) begin : g_shift
    assign shifted[e] = 16'($signed(cov[e]) >>> shift);
  end

  pae_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (hot[0]),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    a_out <= shifted;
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

  // Three rows in, two out: the sum bits and the carries moved up one place.
  function automatic logic [2*38-1:0] compress(input logic [37:0] x, input logic [37:0] y, input logic [37:0] z);
    return {x ^ y ^ z, ((x & y) | (x & z) | (y & z)) << 1};
  endfunction

endmodule
