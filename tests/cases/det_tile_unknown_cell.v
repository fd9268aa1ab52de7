// Bad input for the Vt share check: a cell that is neither a kit cell, a
// macro nor a module of the netlist.
module det_tile (a, y);
  input a;
  output y;
  INVx1_ASAP7_75t_R u_inv (.A(a), .Y(n1));
  MYSTERY_CELL u_unknown (.A(n1), .Y(y));
endmodule
