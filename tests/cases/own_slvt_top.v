// Bad input for the SLVT share of each level: a top whose own cells are two thirds SLVT.
module mimo_detector (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire [3:0] t;
  wire n1;
  wire n2;
  det_tile u_tile0 (.clk(clk), .a(a), .b(b), .y(t[0]));
  det_tile u_tile1 (.clk(clk), .a(t[0]), .b(b), .y(t[1]));
  det_tile u_tile2 (.clk(clk), .a(t[1]), .b(b), .y(t[2]));
  det_tile u_tile3 (.clk(clk), .a(t[2]), .b(b), .y(t[3]));
  NAND2xp5_ASAP7_75t_SL u_nand (.A(t[3]), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u_buf (.A(n2), .Y(y));
endmodule
