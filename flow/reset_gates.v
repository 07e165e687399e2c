// Synchronous resets as a gate of their own in front of the flop.
//
// Yosys techmap file, read by flow/synth_names.tcl before synthesis proper.
// Each coarse flop with a synchronous reset ($sdff, $sdffe, $sdffce) becomes
// a plain $dff or $dffe whose D input passes one standard cell last, a cell
// whose reset input alone sets its output:
//   reset value 0, reset active high   NOR2x1 (~D, R)   = D & ~R
//   reset value 0, reset active low    AND2x2 (D, R)    = D & R
//   reset value 1, reset active high   OR2x2  (D, R)    = D | R
//   reset value 1, reset active low    NAND2x1(~D, R)   = D | ~R
// The cells are library cells, which ABC leaves as they are. Left as
// generic logic, ABC merged the reset into the flop's next-state cone, and
// for u_ingest.rbin[2] it built D = ~Q & (Q | x), which is 0 during reset for
// either value of Q but unknown in a four-state simulation that starts from
// X: the netlist then never left X after reset. With the gate last, reset
// alone sets every D input, whatever the rest of the cone holds.
//
// The flop keeps the name of the cell that it replaces (_TECHMAP_REPLACE_).

module pae_reset_gate #(
  parameter VALUE = 0,
  parameter POLARITY = 1
) (
  input  D,
  input  R,
  output Y
);
  generate
    if (VALUE == 0 && POLARITY == 1) begin : g_low_high
      NOR2x1_ASAP7_75t_R u_gate (.A(~D), .B(R), .Y(Y));
    end else if (VALUE == 0) begin : g_low_low
      AND2x2_ASAP7_75t_R u_gate (.A(D), .B(R), .Y(Y));
    end else if (POLARITY == 1) begin : g_high_high
      OR2x2_ASAP7_75t_R u_gate (.A(D), .B(R), .Y(Y));
    end else begin : g_high_low
      NAND2x1_ASAP7_75t_R u_gate (.A(~D), .B(R), .Y(Y));
    end
  endgenerate
endmodule

module pae_reset_gates #(
  parameter WIDTH = 1,
  parameter [WIDTH-1:0] VALUE = 0,
  parameter POLARITY = 1
) (
  input  [WIDTH-1:0] D,
  input              R,
  output [WIDTH-1:0] Y
);
  genvar i;
  generate
    for (i = 0; i < WIDTH; i = i + 1) begin : g_bit
      pae_reset_gate #(.VALUE(VALUE[i]), .POLARITY(POLARITY)) u_bit (.D(D[i]), .R(R), .Y(Y[i]));
    end
  endgenerate
endmodule

// Reset, no enable.
(* techmap_celltype = "$sdff" *)
module pae_map_sdff #(
  parameter WIDTH = 1,
  parameter CLK_POLARITY = 1,
  parameter SRST_POLARITY = 1,
  parameter [WIDTH-1:0] SRST_VALUE = 0
) (
  input              CLK,
  input              SRST,
  input  [WIDTH-1:0] D,
  output [WIDTH-1:0] Q
);
  wire [WIDTH-1:0] next;
  pae_reset_gates #(.WIDTH(WIDTH), .VALUE(SRST_VALUE), .POLARITY(SRST_POLARITY))
    u_reset (.D(D), .R(SRST), .Y(next));
  \$dff #(.WIDTH(WIDTH), .CLK_POLARITY(CLK_POLARITY))
    _TECHMAP_REPLACE_ (.CLK(CLK), .D(next), .Q(Q));
endmodule

// Reset over enable: the flop holds when not enabled, and reset acts either
// way, so the hold multiplexer comes before the gate.
(* techmap_celltype = "$sdffe" *)
module pae_map_sdffe #(
  parameter WIDTH = 1,
  parameter CLK_POLARITY = 1,
  parameter EN_POLARITY = 1,
  parameter SRST_POLARITY = 1,
  parameter [WIDTH-1:0] SRST_VALUE = 0
) (
  input              CLK,
  input              SRST,
  input              EN,
  input  [WIDTH-1:0] D,
  output [WIDTH-1:0] Q
);
  wire [WIDTH-1:0] held = (EN == EN_POLARITY) ? D : Q;
  wire [WIDTH-1:0] next;
  pae_reset_gates #(.WIDTH(WIDTH), .VALUE(SRST_VALUE), .POLARITY(SRST_POLARITY))
    u_reset (.D(held), .R(SRST), .Y(next));
  \$dff #(.WIDTH(WIDTH), .CLK_POLARITY(CLK_POLARITY))
    _TECHMAP_REPLACE_ (.CLK(CLK), .D(next), .Q(Q));
endmodule

// Enable over reset: reset acts only when enabled, so the gate stays inside
// the enable.
(* techmap_celltype = "$sdffce" *)
module pae_map_sdffce #(
  parameter WIDTH = 1,
  parameter CLK_POLARITY = 1,
  parameter EN_POLARITY = 1,
  parameter SRST_POLARITY = 1,
  parameter [WIDTH-1:0] SRST_VALUE = 0
) (
  input              CLK,
  input              SRST,
  input              EN,
  input  [WIDTH-1:0] D,
  output [WIDTH-1:0] Q
);
  wire [WIDTH-1:0] next;
  pae_reset_gates #(.WIDTH(WIDTH), .VALUE(SRST_VALUE), .POLARITY(SRST_POLARITY))
    u_reset (.D(D), .R(SRST), .Y(next));
  \$dffe #(.WIDTH(WIDTH), .CLK_POLARITY(CLK_POLARITY), .EN_POLARITY(EN_POLARITY))
    _TECHMAP_REPLACE_ (.CLK(CLK), .EN(EN), .D(next), .Q(Q));
endmodule
