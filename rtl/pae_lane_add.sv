// Han-Carlson adder that resolves a carry-save pair in one cycle.
module pae_lane_add #(
  parameter int W = 34
) (
  input  logic [W-1:0] x,
  input  logic [W-1:0] y,
  input  logic         carry_in,
  output logic [W-1:0] sum
);

  localparam int LEVELS = $clog2(W);

  // The prefix levels are kept as nets because technology mapping for area
  // otherwise folds the tree back into a ripple carry of about 20 ps a bit.
  // Odd bits form their prefixes in LEVELS steps and even bits take one more.
  (* keep *) logic [LEVELS+1:0][W-1:0] generate_bits;
  (* keep *) logic [LEVELS+1:0][W-1:0] propagate_bits;

  assign generate_bits[0] = {x[W-1:1] & y[W-1:1], (x[0] & y[0]) | ((x[0] ^ y[0]) & carry_in)};
  assign propagate_bits[0] = x ^ y;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int SPAN = 1 << l;

    for (genvar i = 0; i < W; i++) begin : g_bit
      if (i % 2 == 1 && i >= SPAN) begin : g_merge
        assign generate_bits[l+1][i] = generate_bits[l][i] | (propagate_bits[l][i] & generate_bits[l][i-SPAN]);
        assign propagate_bits[l+1][i] = propagate_bits[l][i] & propagate_bits[l][i-SPAN];
      end else begin : g_copy
        assign generate_bits[l+1][i] = generate_bits[l][i];
        assign propagate_bits[l+1][i] = propagate_bits[l][i];
      end
    end
  end

  for (genvar i = 0; i < W; i++) begin : g_even
    if (i % 2 == 0 && i >= 2) begin : g_merge
      assign generate_bits[LEVELS+1][i] = generate_bits[LEVELS][i] | (propagate_bits[LEVELS][i] & generate_bits[LEVELS][i-1]);
    end else begin : g_copy
      assign generate_bits[LEVELS+1][i] = generate_bits[LEVELS][i];
    end
    assign propagate_bits[LEVELS+1][i] = propagate_bits[LEVELS][i];
  end

  assign sum = propagate_bits[0] ^ {generate_bits[LEVELS+1][W-2:0], carry_in};

endmodule
