// Lane gate stage: Rayleigh quotient, planarity test and point-to-plane distance.
module pae_lane_gate (
  input  logic             clk,
  input  logic [2:0]       phase,
  input  logic [15:0]      plane_gate,
  input  logic [23:0]      dist_gate,
  input  logic [5:0][15:0] a_in,             // xx, yy, zz, xy, xz, yz
  input  logic [14:0]      trace,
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

  // OPERAND SELECT
  logic signed [16:0] g_a [3];
  logic signed [18:0] g_b [3];
  logic signed [17:0] image [3];             // (A u) >>> 15
  logic [14:0]        lambda;
  logic [14:0]        lambda_rest;
  logic signed [35:0] residual;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      g_a[i] = $signed(normal[i]);
      g_b[i] = $signed(centre[i]);
    end
    case (phase)
      3'd0: begin
        g_b[0] = axx;
        g_b[1] = axy;
        g_b[2] = axz;
      end
      3'd1: begin
        g_b[0] = axy;
        g_b[1] = ayy;
        g_b[2] = ayz;
      end
      3'd2: begin
        g_b[0] = axz;
        g_b[1] = ayz;
        g_b[2] = azz;
      end
      3'd4: begin
        for (int i = 0; i < 3; i++) begin
          g_b[i] = image[i];
        end
      end
      3'd5: begin
        g_a[1] = $signed({1'b0, plane_gate});
        g_a[2] = $signed({1'b0, plane_gate});
        g_b[1] = $signed({2'b0, residual[16:0]});
        g_b[2] = residual[35:17];
      end
      3'd7: begin
        g_a[0] = $signed({2'b0, lambda});
        g_b[0] = $signed({4'b0, lambda_rest});
      end
      default: begin
      end
    endcase
  end

  // MULTIPLIERS
  logic signed [35:0] g_p [3];

  for (genvar i = 0; i < 3; i++) begin : g_mul
    pae_lane_mul #(.AW(17), .BW(19), .LW(10)) u_mul (
      .clk     (clk),
      .a       (g_a[i]),
      .b       (g_b[i]),
      .product (g_p[i])
    );
  end

  logic signed [37:0] product_sum;

  assign product_sum = 38'(g_p[0]) + 38'(g_p[1]) + 38'(g_p[2]);

  // RAYLEIGH QUOTIENT AND DISTANCE NUMERATOR
  logic signed [37:0] numerator;
  logic signed [22:0] lambda_raw;
  logic [16:0]        bound;
  logic [29:0]        q;
  logic               zero_held;
  logic               above_bound;
  logic signed [52:0] gated_residual;

  always_ff @(posedge clk) begin
    case (phase)
      3'd1: image[0] <= 18'(product_sum >>> 15);
      3'd2: image[1] <= 18'(product_sum >>> 15);
      3'd3: image[2] <= 18'(product_sum >>> 15);
      3'd4: numerator <= product_sum;
      3'd5: lambda_raw <= 23'(product_sum >>> 15);
      default: begin
      end
    endcase
    if (phase == 3'd6) begin
      lambda <= clamp(lambda_raw, trace);
      lambda_rest <= trace - clamp(lambda_raw, trace);
      bound <= {1'b0, trace, 1'b0} + 17'd8;
    end
    if (phase == 3'd7) begin
      zero_held <= zero;
    end
    if (phase == 3'd0) begin
      q <= 30'(g_p[0]);
    end
    if (phase == 3'd1) begin
      residual <= 36'($signed(sigma2) - $signed({1'b0, q}));
    end
    if (phase == 3'd2) begin
      above_bound <= (residual > $signed({19'b0, bound})) && !zero_held;
    end
    if (phase == 3'd6) begin
      gated_residual <= 53'(g_p[1]) + (53'(g_p[2]) <<< 17);
    end
    if (phase == 3'd7) begin
      plane_ok <= above_bound && (gated_residual >= $signed({11'b0, q, 12'b0}));
    end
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
  logic [35:0]          magnitude;

  assign magnitude = numerator[37] ? 36'(-numerator) : 36'(numerator);

  always_comb begin
    if (phase == 3'd6) begin
      partial = {dividend[28:18], dividend[17:15]};
    end else begin
      partial = {remainder, pending[14:12]};
    end
    digit = '0;
    for (int k = 1; k < 8; k++) begin
      if ({1'b0, partial} >= 15'(multiple[k-1])) begin
        digit = 3'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 3'd5) begin
      dividend <= 29'((magnitude + {20'b0, count, 6'b0}) >> 7);
      negative <= numerator[37];
      for (int k = 1; k < 8; k++) begin
        multiple[k-1] <= 13'(count * k);
      end
    end
    if (phase == 3'd6) begin
      pending <= dividend[14:0];
      quotient <= {15'b0, digit};
    end else if (phase <= 3'd3 || phase == 3'd7) begin
      pending <= {pending[11:0], 3'b0};
      quotient <= {quotient[14:0], digit};
    end
    if (phase != 3'd4 && phase != 3'd5) begin
      remainder <= 10'(partial - ((digit == 3'd0) ? 14'd0 : 14'(multiple[digit - 3'd1])));
    end
    if (phase == 3'd4) begin
      distance <= negative ? 24'(-$signed({6'b0, quotient})) : {6'b0, quotient};
      dist_ok <= {6'b0, quotient} <= dist_gate;
    end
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

endmodule
