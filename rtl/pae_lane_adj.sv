// Lane stage 2: adjugate of the covariance, its trace and the first normalisation.
module pae_lane_adj (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [2:0]       phase,
  input  logic [5:0][15:0] a_in,             // xx, yy, zz, xy, xz, yz
  output logic [34:0]      sigma2,
  output logic [5:0][15:0] m_out
);

  logic signed [15:0] axx;
  logic signed [15:0] ayy;
  logic signed [15:0] azz;
  logic signed [15:0] axy;
  logic signed [15:0] axz;
  logic signed [15:0] ayz;

  assign axx = a_in[0];
  assign ayy = a_in[1];
  assign azz = a_in[2];
  assign axy = a_in[3];
  assign axz = a_in[4];
  assign ayz = a_in[5];

  // OPERAND SELECT
  logic signed [16:0] m1_a;
  logic signed [16:0] m1_b;
  logic signed [16:0] m2_a;
  logic signed [16:0] m2_b;

  always_comb begin
    m1_a = axy;
    m1_b = axz;
    m2_a = axx;
    m2_b = ayz;
    case (phase)
      3'd0: begin
        m1_a = ayy;
        m1_b = azz;
        m2_a = ayz;
        m2_b = ayz;
      end
      3'd1: begin
        m1_a = axx;
        m1_b = azz;
        m2_a = axz;
        m2_b = axz;
      end
      3'd2: begin
        m1_a = axx;
        m1_b = ayy;
        m2_a = axy;
        m2_b = axy;
      end
      3'd3: begin
        m1_a = axz;
        m1_b = ayz;
        m2_a = axy;
        m2_b = azz;
      end
      3'd4: begin
        m1_a = axy;
        m1_b = ayz;
        m2_a = axz;
        m2_b = ayy;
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

  // MINORS
  logic [5:0][33:0] minor;
  logic [4:0]       norm_shift;
  logic [4:0]       shift;

  always_ff @(posedge clk) begin
    if (phase != 3'd0 && phase != 3'd7) begin
      minor[phase - 3'd1] <= m1_p - m2_p;
    end
    if (phase == 3'd4) begin
      sigma2 <= 35'($signed(minor[0]) + $signed(minor[1]) + $signed(minor[2]));
    end
    if (phase == 3'd7) begin
      shift <= norm_shift;
    end
  end

  pae_lane_norm #(.W(34)) u_norm (
    .entry (minor),
    .shift (norm_shift)
  );

  // NORMALISED OUTPUT
  logic out_clk;

  pae_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (phase == 3'd0),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    for (int e = 0; e < 6; e++) begin
      m_out[e] <= 16'($signed(minor[e]) >>> shift);
    end
  end

endmodule
