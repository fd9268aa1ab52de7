// Bad case for flow/check_scan_links.py, two chains: scan_entry[0] and scan_lockup_tile1[1] also feed a
// gate, scan_lockup_tile2 has one latch, and scan_lockup_tile3[1] enters chain 0 of u_tile3. The latches
// that exist are open while clk is low.
module mimo_detector (clk, scan_in, scan_out, y);
  input clk;
  input [1:0] scan_in;
  output [1:0] scan_out;
  output y;
  wire e0, e1, b0, l1_0, l1_1, l2_0, l3_0, l3_1, so0_0, so0_1, so1_0, so1_1, so2_0, so2_1, so3_0, so3_1;
  DFFHQNx1_ASAP7_75t_R \scan_entry[0]$_DFF_P_ (.CLK(clk), .D(scan_in[0]), .QN(e0));
  DFFHQNx1_ASAP7_75t_R \scan_entry[1]$_DFF_P_ (.CLK(clk), .D(scan_in[1]), .QN(e1));
  BUFx2_ASAP7_75t_R link_buffer (.A(e0), .Y(b0));
  DLLx1_ASAP7_75t_R \scan_lockup_tile1[0]$_DLATCH_N_ (.CLK(clk), .D(so0_0), .Q(l1_0));
  DLLx1_ASAP7_75t_R \scan_lockup_tile1[1]$_DLATCH_N_ (.CLK(clk), .D(so0_1), .Q(l1_1));
  DLLx1_ASAP7_75t_R \scan_lockup_tile2[0]$_DLATCH_N_ (.CLK(clk), .D(so1_0), .Q(l2_0));
  DLLx1_ASAP7_75t_R \scan_lockup_tile3[0]$_DLATCH_N_ (.CLK(clk), .D(so2_0), .Q(l3_0));
  DLLx1_ASAP7_75t_R \scan_lockup_tile3[1]$_DLATCH_N_ (.CLK(clk), .D(so2_1), .Q(l3_1));
  DLLx1_ASAP7_75t_R \scan_out[0]$_DLATCH_N_ (.CLK(clk), .D(so3_0), .Q(scan_out[0]));
  DLLx1_ASAP7_75t_R \scan_out[1]$_DLATCH_N_ (.CLK(clk), .D(so3_1), .Q(scan_out[1]));
  AND2x2_ASAP7_75t_R functional_gate (.A(l1_1), .B(b0), .Y(y));
  det_tile u_tile0 (.clk(clk), .scan_in({e1, b0}), .scan_out({so0_1, so0_0}));
  det_tile u_tile1 (.clk(clk), .scan_in({l1_1, l1_0}), .scan_out({so1_1, so1_0}));
  det_tile u_tile2 (.clk(clk), .scan_in({so1_1, l2_0}), .scan_out({so2_1, so2_0}));
  det_tile u_tile3 (.clk(clk), .scan_in({l3_0, l3_1}), .scan_out({so3_1, so3_0}));
endmodule
