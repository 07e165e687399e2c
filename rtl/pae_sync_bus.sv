// Two-flop synchronizers for a bus whose value changes one bit at a time.
module pae_sync_bus #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] level,
  output logic [WIDTH-1:0] synced
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    pae_sync u_sync (
      .clk    (clk),
      .level  (level[i]),
      .synced (synced[i])
    );
  end

endmodule
