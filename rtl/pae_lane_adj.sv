// Lane stage 2: adjugate of the covariance, its trace and the first normalisation.
module pae_lane_adj #(
  parameter logic [2:0] START = 3'd1       // phase of the first slot
) (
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

  // SLOT DECODE
  logic [7:0] hot;

  always_ff @(posedge clk) begin
    hot <= 8'd1 << (phase + 3'd1 - START);
  end

  // OPERAND SELECT
  logic signed [15:0] m1_a;
  logic signed [15:0] m1_b;
  logic signed [15:0] m2_a;
  logic signed [15:0] m2_b;

  always_comb begin
    m1_a = '0;
    m1_b = '0;
    m2_a = '0;
    m2_b = '0;
    if (hot[0]) begin
      m1_a = ayy;
      m1_b = azz;
      m2_a = ayz;
      m2_b = ayz;
    end
    if (hot[1]) begin
      m1_a = axx;
      m1_b = azz;
      m2_a = axz;
      m2_b = axz;
    end
    if (hot[2]) begin
      m1_a = axx;
      m1_b = ayy;
      m2_a = axy;
      m2_b = axy;
    end
    if (hot[3]) begin
      m1_a = axz;
      m1_b = ayz;
      m2_a = axy;
      m2_b = azz;
    end
    if (hot[4]) begin
      m1_a = axy;
      m1_b = ayz;
      m2_a = axz;
      m2_b = ayy;
    end
    if (hot[5]) begin
      m1_a = axy;
      m1_b = axz;
      m2_a = axx;
      m2_b = ayz;
    end
  end

  // MULTIPLIERS
  logic [33:0] m1_s;
  logic [33:0] m1_c;
  logic [33:0] m2_s;
  logic [33:0] m2_c;

  pae_lane_mul #(.AW(16), .BW(16), .PW(34)) u_m1 (
    .clk     (clk),
    .a       (m1_a),
    .b       (m1_b),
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

  // MINORS
  logic [5:0][33:0] minor;
  logic [4:0]       norm_shift;
  logic [4:0]       shift;

  logic [34:0] first_s;
  logic [34:0] first_c;
  logic [34:0] second_s;
  logic [34:0] second_c;
  logic [34:0] trace_s;
  logic [34:0] trace_c;
  logic [34:0] difference;
  logic [34:0] trace_sum;

  assign {first_s, first_c} = compress(35'(m1_s), 35'(m1_c), ~35'(m2_s));
  assign {second_s, second_c} = compress(first_s, first_c | 35'd1, ~35'(m2_c));
  assign {trace_s, trace_c} = compress(35'($signed(minor[0])), 35'($signed(minor[1])), 35'($signed(minor[2])));

  pae_lane_add #(.W(35)) u_difference (
    .x        (second_s),
    .y        (second_c),
    .carry_in (1'b1),
    .sum      (difference)
  );

  pae_lane_add #(.W(35)) u_trace (
    .x        (trace_s),
    .y        (trace_c),
    .carry_in (1'b0),
    .sum      (trace_sum)
  );

  logic [7:2] slot_clk;

  for (genvar s = 2; s < 8; s++) begin : g_slot_gate
    pae_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (hot[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[s])
    );
  end

  for (genvar k = 0; k < 6; k++) begin : g_minor
    always_ff @(posedge slot_clk[k+2]) begin
      minor[k] <= difference[33:0];
    end
  end

  always_ff @(posedge slot_clk[5]) begin
    sigma2 <= trace_sum;
  end

  // Five flops are too few to pay for a gate.
  always_ff @(posedge clk) begin
    if (hot[0]) begin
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
    .enable      (hot[1]),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    for (int e = 0; e < 6; e++) begin
      m_out[e] <= 16'($signed(minor[e]) >>> shift);
    end
  end

  // Three rows in, two out: the sum bits and the carries moved up one place.
  function automatic logic [2*35-1:0] compress(input logic [34:0] x, input logic [34:0] y, input logic [34:0] z);
    return {x ^ y ^ z, ((x & y) | (x & z) | (y & z)) << 1};
  endfunction

endmodule
