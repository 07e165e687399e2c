// Parallel-prefix adder that resolves a carry-save pair in one cycle.
module pae_lane_add #(
  parameter int W = 34,
  parameter bit COMPACT = 1'b1             // Brent-Kung tree, else Han-Carlson
) (
  input  logic [W-1:0] x,
  input  logic [W-1:0] y,
  input  logic         carry_in,
  output logic [W-1:0] sum
);

  localparam int LEVELS = $clog2(W);

  logic [W-1:0] carry;

  if (COMPACT) begin : g_brent_kung
    // About two thirds of the Han-Carlson cells at 2 LEVELS - 1 prefix levels,
    // so it is used only where the adder has that much slack.
    (* keep *) logic [2*LEVELS-1:0][W-1:0] generate_bits;
    (* keep *) logic [2*LEVELS-1:0][W-1:0] propagate_bits;

    assign generate_bits[0] = {x[W-1:1] & y[W-1:1], (x[0] & y[0]) | ((x[0] ^ y[0]) & carry_in)};
    assign propagate_bits[0] = x ^ y;

    // UP SWEEP
    for (genvar l = 0; l < LEVELS; l++) begin : g_up
      localparam int SPAN = 1 << l;

      for (genvar i = 0; i < W; i++) begin : g_bit
        if ((i + 1) % (2 * SPAN) == 0) begin : g_merge
          assign generate_bits[l+1][i] = generate_bits[l][i] | (propagate_bits[l][i] & generate_bits[l][i-SPAN]);
          assign propagate_bits[l+1][i] = propagate_bits[l][i] & propagate_bits[l][i-SPAN];
        end else begin : g_copy
          assign generate_bits[l+1][i] = generate_bits[l][i];
          assign propagate_bits[l+1][i] = propagate_bits[l][i];
        end
      end
    end

    // DOWN SWEEP
    for (genvar d = 0; d < LEVELS - 1; d++) begin : g_down
      localparam int SPAN = 1 << (LEVELS - 2 - d);

      for (genvar i = 0; i < W; i++) begin : g_bit
        if ((i + 1) % (2 * SPAN) == SPAN && i >= 2 * SPAN) begin : g_merge
          assign generate_bits[LEVELS+d+1][i] = generate_bits[LEVELS+d][i] | (propagate_bits[LEVELS+d][i] & generate_bits[LEVELS+d][i-SPAN]);
          assign propagate_bits[LEVELS+d+1][i] = propagate_bits[LEVELS+d][i] & propagate_bits[LEVELS+d][i-SPAN];
        end else begin : g_copy
          assign generate_bits[LEVELS+d+1][i] = generate_bits[LEVELS+d][i];
          assign propagate_bits[LEVELS+d+1][i] = propagate_bits[LEVELS+d][i];
        end
      end
    end

    assign carry = {generate_bits[2*LEVELS-1][W-2:0], carry_in};
    assign sum = propagate_bits[0] ^ carry;
  end else begin : g_han_carlson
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

    assign carry = {generate_bits[LEVELS+1][W-2:0], carry_in};
    assign sum = propagate_bits[0] ^ carry;
  end

endmodule
