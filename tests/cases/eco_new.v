module eco_small(clk, rst, en, d, scan_en, scan_in, fire, scan_out);
  input clk;
  wire clk;
  input rst;
  wire rst;
  input en;
  wire en;
  input [3:0] d;
  wire [3:0] d;
  input scan_en;
  wire scan_en;
  input scan_in;
  wire scan_in;
  output fire;
  wire fire;
  output scan_out;
  wire scan_out;
  wire [3:0] count;
  wire [3:0] _00_;
  wire [3:0] _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire _05_;
  wire _06_;
  wire _07_;
  wire _08_;
  wire _09_;
  wire _10_;
  wire _11_;
  wire _12_;
  wire _13_;
  wire _14_;
  wire _15_;
  wire _16_;
  INVx1_ASAP7_75t_R _20_ (
    .A(rst),
    .Y(_02_)
  );
  NAND2xp5_ASAP7_75t_R _21_ (
    .A(en),
    .B(en),
    .Y(_03_)
  );
  AO22x1_ASAP7_75t_R _22_ (
    .A1(en),
    .A2(d[0]),
    .B1(_03_),
    .B2(count[0]),
    .Y(_00_[0])
  );
  AO22x1_ASAP7_75t_R _23_ (
    .A1(en),
    .A2(d[1]),
    .B1(_03_),
    .B2(count[1]),
    .Y(_00_[1])
  );
  AO22x1_ASAP7_75t_R _24_ (
    .A1(en),
    .A2(d[2]),
    .B1(_03_),
    .B2(count[2]),
    .Y(_00_[2])
  );
  AO22x1_ASAP7_75t_R _25_ (
    .A1(en),
    .A2(d[3]),
    .B1(_03_),
    .B2(count[3]),
    .Y(_00_[3])
  );
  AND2x2_ASAP7_75t_R _26_ (
    .A(_02_),
    .B(_00_[0]),
    .Y(_01_[0])
  );
  AND2x2_ASAP7_75t_R _27_ (
    .A(_02_),
    .B(_00_[1]),
    .Y(_01_[1])
  );
  AND2x2_ASAP7_75t_R _28_ (
    .A(_02_),
    .B(_00_[2]),
    .Y(_01_[2])
  );
  AND2x2_ASAP7_75t_R _29_ (
    .A(_02_),
    .B(_00_[3]),
    .Y(_01_[3])
  );
  INVx1_ASAP7_75t_R _30_ (
    .A(_04_),
    .Y(count[0])
  );
  INVx1_ASAP7_75t_R _31_ (
    .A(_05_),
    .Y(count[1])
  );
  INVx1_ASAP7_75t_R _32_ (
    .A(_06_),
    .Y(count[2])
  );
  INVx1_ASAP7_75t_R _33_ (
    .A(_07_),
    .Y(count[3])
  );
  AND4x1_ASAP7_75t_R _34_ (
    .A(count[0]),
    .B(count[1]),
    .C(count[2]),
    .D(count[3]),
    .Y(_08_)
  );
  INVx1_ASAP7_75t_R _35_ (
    .A(_09_),
    .Y(_10_)
  );
  AND2x2_ASAP7_75t_R _36_ (
    .A(count[0]),
    .B(_10_),
    .Y(_11_)
  );
  OR2x2_ASAP7_75t_R _37_ (
    .A(_08_),
    .B(_11_),
    .Y(_12_)
  );
  AND3x1_ASAP7_75t_R _38_ (
    .A(en),
    .B(d[3]),
    .C(_02_),
    .Y(_13_)
  );
  AO22x1_ASAP7_75t_R _39_ (
    .A1(_13_),
    .A2(d[0]),
    .B1(_15_),
    .B2(_10_),
    .Y(_14_)
  );
  NOR2xp33_ASAP7_75t_R _40_ (
    .A(_13_),
    .B(rst),
    .Y(_15_)
  );
  DFFHQNx1_ASAP7_75t_R \count[0]$_DFF_P_  (
    .CLK(clk),
    .D(_01_[0]),
    .QN(_04_)
  );
  DFFHQNx1_ASAP7_75t_R \count[1]$_DFF_P_  (
    .CLK(clk),
    .D(_01_[1]),
    .QN(_05_)
  );
  DFFHQNx1_ASAP7_75t_R \count[2]$_DFF_P_  (
    .CLK(clk),
    .D(_01_[2]),
    .QN(_06_)
  );
  DFFHQNx1_ASAP7_75t_R \count[3]$_DFF_P_  (
    .CLK(clk),
    .D(_01_[3]),
    .QN(_07_)
  );
  DFFHQNx1_ASAP7_75t_R \fire$_DFF_P_  (
    .CLK(clk),
    .D(_12_),
    .QN(_16_)
  );
  DFFHQNx1_ASAP7_75t_R \low_mark$_SDFFE_PP0P_  (
    .CLK(clk),
    .D(_14_),
    .QN(_09_)
  );
  INVx1_ASAP7_75t_R _41_ (
    .A(_16_),
    .Y(fire)
  );
  TIELOx1_ASAP7_75t_R _42_ (
    .L(scan_out)
  );
endmodule
