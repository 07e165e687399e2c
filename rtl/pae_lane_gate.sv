// Lane gate stage: Rayleigh quotient, planarity test and point-to-plane distance.
module pae_lane_gate #(
  parameter logic [2:0] START = 3'd2       // phase of the first slot
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [2:0]       phase,
  input  logic [15:0]      plane_gate,
  input  logic [23:0]      dist_gate,
  input  logic [5:0][15:0] a_in,             // xx, yy, zz, xy, xz, yz
  input  logic [2:0][18:0] centre,
  input  logic [9:0]       count,
  input  logic [34:0]      sigma2,
  input  logic [2:0][15:0] normal,
  input  logic             zero,
  output logic             plane_ok,
  output logic [23:0]      distance,
  output logic             dist_ok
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
  // A point stays 25 cycles in this stage. Every register is written in fixed
  // slots and is read before the point eight cycles behind overwrites it.
  logic [7:0] hot;

  always_ff @(posedge clk) begin
    hot <= 8'd1 << (phase + 3'd1 - START);
  end

  // SLOT CLOCK GATES
  // Nothing loads in slot 1. The divider steps in every slot but 5 and 6.
  logic [7:0] slot_clk;
  logic       step_clk;

  for (genvar s = 0; s < 8; s++) begin : g_slot_gate
    if (s != 1) begin : g_used
      pae_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (hot[s]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk[s])
      );
    end
  end

  pae_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (!hot[5] && !hot[6]),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // OPERAND SELECT
  logic signed [16:0] g_a [3];
  logic signed [18:0] g_b [3];
  logic [2:0][17:0]   image;                 // (A u) >>> 15
  logic [14:0]        lambda;
  logic [14:0]        lambda_rest;
  logic signed [35:0] residual;

  // Slot 4 serves two points: m0 forms q for one, m1 and m2 the gated residual for the other.
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      g_a[i] = '0;
      g_b[i] = '0;
    end
    if (hot[0]) begin
      for (int i = 0; i < 3; i++) begin
        g_a[i] = $signed(normal[i]);
      end
      g_b[0] = axx;
      g_b[1] = axy;
      g_b[2] = axz;
    end
    if (hot[1]) begin
      for (int i = 0; i < 3; i++) begin
        g_a[i] = $signed(normal[i]);
      end
      g_b[0] = axy;
      g_b[1] = ayy;
      g_b[2] = ayz;
    end
    if (hot[2]) begin
      for (int i = 0; i < 3; i++) begin
        g_a[i] = $signed(normal[i]);
      end
      g_b[0] = axz;
      g_b[1] = ayz;
      g_b[2] = azz;
    end
    if (hot[3]) begin
      for (int i = 0; i < 3; i++) begin
        g_a[i] = $signed(normal[i]);
        g_b[i] = $signed(centre[i]);
      end
    end
    if (hot[5]) begin
      for (int i = 0; i < 3; i++) begin
        g_a[i] = $signed(normal[i]);
        g_b[i] = $signed(image[i]);
      end
    end
    if (hot[4]) begin
      g_a[0] = $signed({2'b0, lambda});
      g_b[0] = $signed({4'b0, lambda_rest});
      g_a[1] = $signed({1'b0, plane_gate});
      g_a[2] = $signed({1'b0, plane_gate});
      g_b[1] = $signed({2'b0, residual[16:0]});
      g_b[2] = residual[35:17];
    end
  end

  // MULTIPLIERS
  // m1 is wider because the gated residual needs its product at 53 bits.
  logic [37:0] g0_s;
  logic [37:0] g0_c;
  logic [29:0] g0_p;
  logic [52:0] g1_s;
  logic [52:0] g1_c;
  logic [37:0] g2_s;
  logic [37:0] g2_c;

  pae_lane_mul #(.AW(19), .BW(17), .PW(38)) u_m0 (
    .clk     (clk),
    .a       (g_b[0]),
    .b       (g_a[0]),
    .sum     (g0_s),
    .carry   (g0_c)
  );

  pae_lane_mul #(.AW(19), .BW(17), .PW(53)) u_m1 (
    .clk     (clk),
    .a       (g_b[1]),
    .b       (g_a[1]),
    .sum     (g1_s),
    .carry   (g1_c)
  );

  pae_lane_mul #(.AW(19), .BW(17), .PW(38)) u_m2 (
    .clk     (clk),
    .a       (g_b[2]),
    .b       (g_a[2]),
    .sum     (g2_s),
    .carry   (g2_c)
  );

  pae_lane_add #(.W(30)) u_q (
    .x        (g0_s[29:0]),
    .y        (g0_c[29:0]),
    .carry_in (1'b0),
    .sum      (g0_p)
  );

  logic signed [37:0] product_sum;

  logic [37:0] first_s;
  logic [37:0] first_c;
  logic [37:0] second_s;
  logic [37:0] second_c;
  logic [37:0] third_s;
  logic [37:0] third_c;
  logic [37:0] fourth_s;
  logic [37:0] fourth_c;
  logic [52:0] gated_s;
  logic [52:0] gated_c;
  logic [52:0] gated_sum;
  logic [52:0] gated_carry;
  logic [52:0] gated_next;

  assign {first_s, first_c} = compress38(g0_s, g0_c, g1_s[37:0]);
  assign {second_s, second_c} = compress38(g1_c[37:0], g2_s, g2_c);
  assign {third_s, third_c} = compress38(first_s, first_c, second_s);
  assign {fourth_s, fourth_c} = compress38(third_s, third_c, second_c);
  pae_lane_add #(.W(38), .COMPACT(1'b0)) u_product_sum (
    .x        (fourth_s),
    .y        (fourth_c),
    .carry_in (1'b0),
    .sum      (product_sum)
  );

  assign {gated_s, gated_c} = compress53(g1_s, g1_c, {g2_s[35:0], 17'b0});
  assign {gated_sum, gated_carry} = compress53(gated_s, gated_c, {g2_c[35:0], 17'b0});

  pae_lane_add #(.W(53)) u_gated (
    .x        (gated_sum),
    .y        (gated_carry),
    .carry_in (1'b0),
    .sum      (gated_next)
  );

  // RAYLEIGH QUOTIENT AND DISTANCE NUMERATOR
  logic signed [37:0] numerator;
  logic signed [22:0] lambda_raw;
  logic [14:0]        trace_held;
  logic [14:0]        rest_inside;
  logic [14:0]        rest;

  // tr - L is formed beside the clamp compares, which then only select it.
  assign rest_inside = trace_held - lambda_raw[14:0];
  assign rest = (lambda_raw < 0) ? trace_held : ((lambda_raw > $signed({8'b0, trace_held})) ? 15'd0 : rest_inside);
  logic [16:0]        bound;
  logic [29:0]        q;
  logic [29:0]        q_late;
  logic               zero_held;
  logic               zero_late;
  logic               above_bound;
  logic signed [52:0] gated_residual;

  logic [35:0] residual_next;

  pae_lane_add #(.W(36)) u_residual (
    .x        ({sigma2[34], sigma2}),
    .y        (~{6'b0, q}),
    .carry_in (1'b1),
    .sum      (residual_next)
  );

  for (genvar i = 0; i < 3; i++) begin : g_image
    always_ff @(posedge slot_clk[i+2]) begin
      image[i] <= 18'(product_sum >>> 15);
    end
  end

  always_ff @(posedge slot_clk[5]) begin
    numerator <= product_sum;
  end

  always_ff @(posedge slot_clk[6]) begin
    q <= g0_p;
    gated_residual <= $signed(gated_next);
  end

  always_ff @(posedge slot_clk[7]) begin
    lambda_raw <= 23'(product_sum >>> 15);
    zero_held <= zero;
    residual <= $signed(residual_next);
    q_late <= q;
    plane_ok <= above_bound && (gated_residual >= $signed({11'b0, q_late, 12'b0}));
  end

  always_ff @(posedge slot_clk[0]) begin
    trace_held <= 15'(axx + ayy + azz);
    lambda <= clamp(lambda_raw, trace_held);
    lambda_rest <= rest;
    bound <= {1'b0, trace_held, 1'b0} + 17'd8;
    zero_late <= zero_held;
    above_bound <= (residual > $signed({19'b0, bound})) && !zero_late;
  end

  // DISTANCE DIVIDER
  // N / n in six radix-8 steps. N >> 18 is below n because the quotient is
  // below 2^18, so the first remainder needs no test.
  logic [28:0]          dividend;
  logic                 negative;
  logic [6:0][12:0]     multiple;
  logic [9:0]           remainder;
  logic [14:0]          pending;
  logic [17:0]          quotient;
  logic [13:0]          partial;
  logic [2:0]           digit;
  logic [9:0]           remainder_next;
  logic [35:0]          rounded;               // |N| + 64 n
  logic [7:1][14:0]     trial;
  logic [8:0]           above;                 // above[k]: partial >= k n

  pae_lane_add #(.W(36)) u_rounded (
    .x        (numerator[35:0] ^ {36{numerator[37]}}),
    .y        ({20'b0, count, 6'b0}),
    .carry_in (numerator[37]),
    .sum      (rounded)
  );

  always_comb begin
    if (hot[7]) begin
      partial = {dividend[28:18], dividend[17:15]};
    end else begin
      partial = {remainder, pending[14:12]};
    end
  end

  // All seven trial subtractions run in parallel. The multiples rise with k,
  // so the signs form a thermometer and the digit is its length.
  always_comb begin
    above[0] = 1'b1;
    above[8] = 1'b0;
    for (int k = 1; k < 8; k++) begin
      trial[k] = {1'b0, partial} - {2'b0, multiple[k-1]};
      above[k] = !trial[k][14];
    end
    digit = '0;
    remainder_next = '0;
    for (int k = 1; k < 8; k++) begin
      if (above[k]) begin
        digit = 3'(k);
      end
    end
    if (!above[1]) begin
      remainder_next = partial[9:0];
    end
    for (int k = 1; k < 8; k++) begin
      if (above[k] && !above[k+1]) begin
        remainder_next = remainder_next | trial[k][9:0];
      end
    end
  end

  // The result is copied once more because the record is loaded eleven cycles after it.
  logic [23:0] distance_early;
  logic        dist_ok_early;

  always_ff @(posedge slot_clk[6]) begin
    dividend <= rounded[35:7];
    negative <= numerator[37];
    for (int k = 1; k < 8; k++) begin
      multiple[k-1] <= 13'(count * k);
    end
  end

  always_ff @(posedge step_clk) begin
    if (hot[7]) begin
      pending <= dividend[14:0];
      quotient <= {15'b0, digit};
    end else begin
      pending <= {pending[11:0], 3'b0};
      quotient <= {quotient[14:0], digit};
    end
    remainder <= remainder_next;
  end

  always_ff @(posedge slot_clk[5]) begin
    distance_early <= negative ? 24'(-$signed({6'b0, quotient})) : {6'b0, quotient};
    dist_ok_early <= {6'b0, quotient} <= dist_gate;
    distance <= distance_early;
    dist_ok <= dist_ok_early;
  end

  function automatic logic [14:0] clamp(input logic signed [22:0] value, input logic [14:0] limit);
    if (value < 0) begin
      return '0;
    end
    if (value > $signed({8'b0, limit})) begin
      return limit;
    end
    return value[14:0];
  endfunction

  // Three rows in, two out: the sum bits and the carries moved up one place.
  function automatic logic [75:0] compress38(input logic [37:0] x, input logic [37:0] y, input logic [37:0] z);
    return {x ^ y ^ z, ((x & y) | (x & z) | (y & z)) << 1};
  endfunction

  function automatic logic [105:0] compress53(input logic [52:0] x, input logic [52:0] y, input logic [52:0] z);
    return {x ^ y ^ z, ((x & y) | (x & z) | (y & z)) << 1};
  endfunction

endmodule
