// Common right shift that brings six signed entries into 16-bit words.
module pae_lane_norm #(
  parameter int W = 34
) (
  input  logic [5:0][W-1:0] entry,
  output logic [4:0]        shift
);

  logic [5:0][W-1:0] term;
  logic [W-1:0]      magnitude;

  // A negative entry counts as its complement, so -2^k needs no more bits than 2^k - 1.
  for (genvar e = 0; e < 6; e++) begin : g_term
    assign term[e] = entry[e] ^ {W{entry[e][W-1]}};
  end

  always_comb begin
    magnitude = '0;
    for (int e = 0; e < 6; e++) begin
      magnitude = magnitude | term[e];
    end
  end

  always_comb begin
    shift = '0;
    for (int i = 15; i < W; i++) begin
      if (magnitude[i]) begin
        shift = 5'(i - 14);
      end
    end
  end

endmodule
