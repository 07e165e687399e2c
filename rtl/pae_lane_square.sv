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

  logic [2:0] slot;

  assign slot = phase - START;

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

  always_ff @(posedge clk) begin
    if (slot == 3'd0) begin
      sum_xy <= 17'(mxx) + 17'(myy);
      sum_xz <= 17'(mxx) + 17'(mzz);
      sum_yz <= 17'(myy) + 17'(mzz);
    end
  end

  // OPERAND SELECT
  logic signed [16:0] m1_a;
  logic signed [16:0] m1_b;
  logic signed [16:0] m2_a;
  logic signed [16:0] m2_b;

  always_comb begin
    m1_a = myz;
    m1_b = sum_yz;
    m2_a = mxy;
    m2_b = mxz;
    case (slot)
      3'd0: begin
        m1_a = mxy;
        m1_b = mxy;
        m2_a = mxz;
        m2_b = mxz;
      end
      3'd1: begin
        m1_a = mxx;
        m1_b = mxx;
        m2_a = myz;
        m2_b = myz;
      end
      3'd2: begin
        m1_a = myy;
        m1_b = myy;
        m2_a = mzz;
        m2_b = mzz;
      end
      3'd3: begin
        m1_a = mxy;
        m1_b = sum_xy;
        m2_a = mxz;
        m2_b = myz;
      end
      3'd4: begin
        m1_a = mxz;
        m1_b = sum_xz;
        m2_a = mxy;
        m2_b = myz;
      end
      default: begin
      end
    endcase
  end

  // MULTIPLIERS
  logic signed [33:0] m1_p;
  logic signed [33:0] m2_p;

  pae_lane_mul #(.AW(17), .BW(17), .LW(9)) u_m1 (
    .clk     (clk),
    .a       (m1_a),
    .b       (m1_b),
    .product (m1_p)
  );

  pae_lane_mul #(.AW(17), .BW(17), .LW(9)) u_m2 (
    .clk     (clk),
    .a       (m2_a),
    .b       (m2_b),
    .product (m2_p)
  );

  // ACCUMULATE
  // Squares of the off-diagonal entries are formed once and added into both diagonals that use them.
  logic signed [33:0] pxx;
  logic signed [33:0] pyy;
  logic signed [33:0] pzz;
  logic signed [33:0] pxy;
  logic signed [33:0] pxz;
  logic signed [33:0] pyz;

  always_ff @(posedge clk) begin
    case (slot)
      3'd1: begin
        pxx <= m1_p + m2_p;
        pyy <= m1_p;
        pzz <= m2_p;
      end
      3'd2: begin
        pxx <= pxx + m1_p;
        pyy <= pyy + m2_p;
        pzz <= pzz + m2_p;
      end
      3'd3: begin
        pyy <= pyy + m1_p;
        pzz <= pzz + m2_p;
      end
      3'd4: begin
        pxy <= m1_p + m2_p;
      end
      3'd5: begin
        pxz <= m1_p + m2_p;
      end
      3'd6: begin
        pyz <= m1_p + m2_p;
      end
      default: begin
      end
    endcase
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

  always_ff @(posedge clk) begin
    if (slot == 3'd7) begin
      shift <= norm_shift;
    end
  end

  logic out_clk;

  pae_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (slot == 3'd0),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    for (int e = 0; e < 6; e++) begin
      m_out[e] <= 16'($signed(product[e]) >>> shift);
    end
  end

endmodule
