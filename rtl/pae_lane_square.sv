// Lane squaring stage: square of a symmetric 3x3 matrix, normalised to 16-bit words.
module pae_lane_square #(
  parameter logic [2:0] START = 3'd1       // phase of the first slot
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [2:0]       phase,
  input  logic [5:0][15:0] m_in,             // xx, yy, zz, xy, xz, yz
  output logic [5:0][15:0] m_out
);

  // SLOT DECODE
  logic [7:0] hot;

  always_ff @(posedge clk) begin
    hot <= 8'd1 << (phase + 3'd1 - START);
  end

  logic signed [15:0] mxx;
  logic signed [15:0] myy;
  logic signed [15:0] mzz;
  logic signed [15:0] mxy;
  logic signed [15:0] mxz;
  logic signed [15:0] myz;

  assign mxx = m_in[0];
  assign myy = m_in[1];
  assign mzz = m_in[2];
  assign mxy = m_in[3];
  assign mxz = m_in[4];
  assign myz = m_in[5];

  // DIAGONAL SUMS
  logic signed [16:0] sum_xy;
  logic signed [16:0] sum_xz;
  logic signed [16:0] sum_yz;

  logic first_clk;

  pae_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (hot[0]),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    sum_xy <= 17'(mxx) + 17'(myy);
    sum_xz <= 17'(mxx) + 17'(mzz);
    sum_yz <= 17'(myy) + 17'(mzz);
  end

  // OPERAND SELECT
  logic signed [15:0] m1_a;
  logic signed [16:0] m1_b;                 // carries the diagonal sums
  logic signed [15:0] m2_a;
  logic signed [15:0] m2_b;

  always_comb begin
    m1_a = '0;
    m1_b = '0;
    m2_a = '0;
    m2_b = '0;
    if (hot[0]) begin
      m1_a = mxy;
      m1_b = mxy;
      m2_a = mxz;
      m2_b = mxz;
    end
    if (hot[1]) begin
      m1_a = mxx;
      m1_b = mxx;
      m2_a = myz;
      m2_b = myz;
    end
    if (hot[2]) begin
      m1_a = myy;
      m1_b = myy;
      m2_a = mzz;
      m2_b = mzz;
    end
    if (hot[3]) begin
      m1_a = mxy;
      m1_b = sum_xy;
      m2_a = mxz;
      m2_b = myz;
    end
    if (hot[4]) begin
      m1_a = mxz;
      m1_b = sum_xz;
      m2_a = mxy;
      m2_b = myz;
    end
    if (hot[5]) begin
      m1_a = myz;
      m1_b = sum_yz;
      m2_a = mxy;
      m2_b = mxz;
    end
  end

  // MULTIPLIERS
  logic [33:0] m1_s;
  logic [33:0] m1_c;
  logic [33:0] m2_s;
  logic [33:0] m2_c;

  pae_lane_mul #(.AW(17), .BW(16), .PW(34)) u_m1 (
    .clk     (clk),
    .a       (m1_b),
    .b       (m1_a),
    .sum     (m1_s),
    .carry   (m1_c)
  );

  pae_lane_mul #(.AW(16), .BW(16), .PW(34)) u_m2 (
    .clk     (clk),
    .a       (m2_a),
    .b       (m2_b),
    .sum     (m2_s),
    .carry   (m2_c)
  );

  // ACCUMULATE
  // Squares of the off-diagonal entries are formed once and added into both
  // diagonals that use them. Products arrive two slots after their operands.
  logic signed [33:0] pxx;
  logic signed [33:0] pyy;
  logic signed [33:0] pzz;
  logic signed [33:0] pxy;
  logic signed [33:0] pxz;
  logic signed [33:0] pyz;

  // Each register has one adder. The first slot of a diagonal selects zero
  // or the second product in place of the running sum.
  logic [33:0] pair_s;
  logic [33:0] pair_c;
  logic [33:0] both_s;
  logic [33:0] both_c;
  logic [33:0] both;
  logic [33:0] xx_first;
  logic [33:0] xx_second;
  logic [33:0] xx_s;
  logic [33:0] xx_c;
  logic [33:0] xx_sum_s;
  logic [33:0] xx_sum_c;
  logic [33:0] xx_next;
  logic [33:0] yy_base;
  logic [33:0] yy_add_s;
  logic [33:0] yy_add_c;
  logic [33:0] yy_s;
  logic [33:0] yy_c;
  logic [33:0] yy_next;
  logic [33:0] zz_base;
  logic [33:0] zz_s;
  logic [33:0] zz_c;
  logic [33:0] zz_next;

  assign {pair_s, pair_c} = compress(m1_s, m1_c, m2_s);
  assign {both_s, both_c} = compress(pair_s, pair_c, m2_c);

  assign xx_first = hot[2] ? m2_s : pxx;
  assign xx_second = hot[2] ? m2_c : '0;
  assign {xx_s, xx_c} = compress(m1_s, m1_c, xx_first);
  assign {xx_sum_s, xx_sum_c} = compress(xx_s, xx_c, xx_second);

  assign yy_base = hot[2] ? '0 : pyy;
  assign yy_add_s = hot[3] ? m2_s : m1_s;
  assign yy_add_c = hot[3] ? m2_c : m1_c;
  assign {yy_s, yy_c} = compress(yy_base, yy_add_s, yy_add_c);

  assign zz_base = hot[2] ? '0 : pzz;
  assign {zz_s, zz_c} = compress(zz_base, m2_s, m2_c);

  pae_lane_add #(.W(34)) u_both (
    .x        (both_s),
    .y        (both_c),
    .carry_in (1'b0),
    .sum      (both)
  );

  pae_lane_add #(.W(34)) u_xx (
    .x        (xx_sum_s),
    .y        (xx_sum_c),
    .carry_in (1'b0),
    .sum      (xx_next)
  );

  pae_lane_add #(.W(34)) u_yy (
    .x        (yy_s),
    .y        (yy_c),
    .carry_in (1'b0),
    .sum      (yy_next)
  );

  pae_lane_add #(.W(34)) u_zz (
    .x        (zz_s),
    .y        (zz_c),
    .carry_in (1'b0),
    .sum      (zz_next)
  );

  logic [4:0] sum_enable;
  logic [4:0] sum_clk;                      // pxx, pyy and pzz, pxy, pxz, pyz

  assign sum_enable = {hot[7], hot[6], hot[5], hot[2] || hot[3] || hot[4], hot[2] || hot[3]};

  for (genvar g = 0; g < 5; g++) begin : g_sum_gate
    pae_clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (sum_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (sum_clk[g])
    );
  end

  always_ff @(posedge sum_clk[0]) begin
    pxx <= $signed(xx_next);
  end

  always_ff @(posedge sum_clk[1]) begin
    pyy <= $signed(yy_next);
    pzz <= $signed(zz_next);
  end

  always_ff @(posedge sum_clk[2]) begin
    pxy <= $signed(both);
  end

  always_ff @(posedge sum_clk[3]) begin
    pxz <= $signed(both);
  end

  always_ff @(posedge sum_clk[4]) begin
    pyz <= $signed(both);
  end

  // NORMALISE
  logic [5:0][33:0] product;
  logic [4:0]       norm_shift;
  logic [4:0]       shift;

  assign product = {pyz, pxz, pxy, pzz, pyy, pxx};

  pae_lane_norm #(.W(34)) u_norm (
    .entry (product),
    .shift (norm_shift)
  );

  always_ff @(posedge first_clk) begin
    shift <= norm_shift;
  end

  logic out_clk;

  pae_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (hot[1]),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    for (int e = 0; e < 6; e++) begin
      m_out[e] <= 16'($signed(product[e]) >>> shift);
    end
  end

  // Three rows in, two out: the sum bits and the carries moved up one place.
  function automatic logic [2*34-1:0] compress(input logic [33:0] x, input logic [33:0] y, input logic [33:0] z);
    return {x ^ y ^ z, ((x & y) | (x & z) | (y & z)) << 1};
  endfunction

endmodule
