// two of five logic cells are SLVT (40%); the tap cell is not counted
module slvt_heavy (a, b, clk, y, q);
  input a;
  input b;
  input clk;
  output y;
  output q;
  wire n1;
  wire n2;
  wire n3;

  TAPCELL_ASAP7_75t_R tap_0 ();
  NAND2xp5_ASAP7_75t_SL g1 (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL g2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_R g3 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_L g4 (.A(n3), .Y(y));
  DFFHQNx1_ASAP7_75t_L r1 (.CLK(clk), .D(n3), .QN(q));
endmodule
