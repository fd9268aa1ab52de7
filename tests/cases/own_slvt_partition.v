// Bad input for the SLVT share of each level: a partition with one SLVT cell in ten.
module det_tile (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;
  wire n8;
  wire n9;
  NAND2xp5_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_R u_inv0 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_R u_inv1 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_R u_buf0 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_R u_buf1 (.A(n4), .Y(n5));
  BUFx2_ASAP7_75t_L u_buf2 (.A(n5), .Y(n6));
  BUFx2_ASAP7_75t_L u_buf3 (.A(n6), .Y(n7));
  INVx1_ASAP7_75t_SL u_inv2 (.A(n7), .Y(n8));
  INVx1_ASAP7_75t_L u_inv3 (.A(n8), .Y(n9));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n9), .QN(y));
  TAPCELL_ASAP7_75t_R u_tap ();
  FILLERxp5_ASAP7_75t_SL u_fill ();
endmodule
