// Reset synchronizer with asynchronous assertion and release on the second edge.
module pae_reset_sync (
  input  logic clk,
  input  logic rst_n,                      // port reset, active low
  input  logic test_mode,
  output logic rst                         // active high, released synchronously
);

  logic first;
  logic second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b1;
      second <= 1'b1;
    end else begin
      first <= 1'b0;
      second <= first;
    end
  end

  // Test mode takes the port reset straight, so scan controls every reset
  assign rst = test_mode ? !rst_n : second;

endmodule
