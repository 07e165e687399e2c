// Four-state model of the 256x128 SRAM macro for netlist simulation.
`timescale 1ns/1ps
module fakeram_256x128 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [127:0] wd_in,
  output reg [127:0] rd_out
);

  reg [127:0] memory [0:255];
  integer     word;

  // READ
  // The output is defined only in the cycle after a read, so every other
  // cycle makes it unknown. The delay keeps it behind the zero-delay clock
  // buffers of the netlist.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
      rd_out <= #0.01 memory[addr_in];
    end else begin
      rd_out <= #0.01 {128{1'bx}};
    end
  end

  // WRITE
  // A write that may have happened at an unknown address loses the array.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      for (word = 0; word < 256; word = word + 1) begin
        memory[word] <= {128{1'bx}};
      end
    end
  end

endmodule
