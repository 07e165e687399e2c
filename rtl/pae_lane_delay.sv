// Chain of registers that all load in the same cycle, once per lane beat.
module pae_lane_delay #(
  parameter int W = 8,
  parameter int DEPTH = 1
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         load,
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);

  logic                      gated_clk;
  logic [DEPTH-1:0][W-1:0]   link;

  pae_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    link[0] <= d;
    for (int i = 1; i < DEPTH; i++) begin
      link[i] <= link[i-1];
    end
  end

  assign q = link[DEPTH-1];

endmodule
