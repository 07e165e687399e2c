module bench_clocks #(
  parameter real CORE_PERIOD = 10.0,
  parameter real FAB_PERIOD = 10.0,
  parameter real FAB_PHASE = 0.0               // fab_clk starts this much after core_clk
) (
  output reg core_clk,
  output reg fab_clk
);

  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  end

  initial begin
    fab_clk = 1'b0;
    #(FAB_PHASE);
    forever #(FAB_PERIOD / 2.0) fab_clk = !fab_clk;
  end

endmodule
