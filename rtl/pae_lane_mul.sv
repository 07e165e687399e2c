// Signed multiplier built from two registered half products.
module pae_lane_mul #(
  parameter int AW = 17,
  parameter int BW = 17,
  parameter int LW = 9                     // width of the unsigned low half of b
) (
  input  logic                    clk,
  input  logic signed [AW-1:0]    a,
  input  logic signed [BW-1:0]    b,
  output logic signed [AW+BW-1:0] product
);

  localparam int PW = AW + BW;

  logic signed [AW+LW:0]      low;
  logic signed [AW+BW-LW-1:0] high;

  // HALF PRODUCTS
  always_ff @(posedge clk) begin
    low <= a * $signed({1'b0, b[LW-1:0]});
    high <= a * $signed(b[BW-1:LW]);
  end

  // The consumer adds the halves in its own cycle, usually with its accumulate.
  assign product = PW'(low) + (PW'(high) <<< LW);

endmodule
