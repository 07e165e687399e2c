// Two-flop synchronizer for a level that crosses into clk, held high while set is asserted.
module pae_sync_set (
  input  logic clk,
  input  logic set,                        // asynchronous, released on clk
  input  logic level,
  output logic synced
);

  logic first;                             // metastable stage, feeds only the second

  always_ff @(posedge clk or posedge set) begin
    if (set) begin
      first <= 1'b1;
      synced <= 1'b1;
    end else begin
      first <= level;
      synced <= first;
    end
  end

endmodule
