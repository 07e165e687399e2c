// Two-flop synchronizer for a level that crosses into clk.
module pae_sync (
  input  logic clk,
  input  logic level,
  output logic synced
);

  logic first;                             // metastable stage, feeds only the second

  always_ff @(posedge clk) begin
    first <= level;
    synced <= first;
  end

endmodule
