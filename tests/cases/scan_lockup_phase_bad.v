// Bad case for flow/check_scan_links.py, two chains with every link in place: scan_lockup_tile1 is
// open while clk is high, scan_lockup_tile2[1] is a latch open while its clock is low behind an
// inverter, the last latch of chain 0 (named after scan_out, as synthesis names it) takes its clock
// from a gate, and the cell after u_tile3 on chain 1 is not a latch.
// scan_lockup_tile3 passes: one latch behind a clock buffer, the other open while its clock is high
// behind an inverter.
module mimo_detector (clk, scan_in, scan_out, scan_en);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire e0, e1, l1_0, l1_1, l2_0, l2_1, l3_0, l3_1, so0_0, so0_1, so1_0, so1_1, so2_0, so2_1, so3_0, so3_1;
  wire clk_buffered, clk_inverted, clk_gated;
  BUFx4_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_buffered));
  INVx2_ASAP7_75t_R clock_inverter (.A(clk_buffered), .Y(clk_inverted));
  AND2x2_ASAP7_75t_R clock_gate (.A(clk), .B(scan_en), .Y(clk_gated));
  DFFHQNx1_ASAP7_75t_R \scan_entry[0]$_DFF_P_ (.CLK(clk), .D(scan_in[0]), .QN(e0));
  DFFHQNx1_ASAP7_75t_R \scan_entry[1]$_DFF_P_ (.CLK(clk), .D(scan_in[1]), .QN(e1));
  DHLx1_ASAP7_75t_R \scan_lockup_tile1[0]$_DLATCH_P_ (.CLK(clk), .D(so0_0), .Q(l1_0));
  DHLx1_ASAP7_75t_R \scan_lockup_tile1[1]$_DLATCH_P_ (.CLK(clk), .D(so0_1), .Q(l1_1));
  DLLx1_ASAP7_75t_R \scan_lockup_tile2[0]$_DLATCH_N_ (.CLK(clk), .D(so1_0), .Q(l2_0));
  DLLx1_ASAP7_75t_R \scan_lockup_tile2[1]$_DLATCH_N_ (.CLK(clk_inverted), .D(so1_1), .Q(l2_1));
  DLLx1_ASAP7_75t_R \scan_lockup_tile3[0]$_DLATCH_N_ (.CLK(clk_buffered), .D(so2_0), .Q(l3_0));
  DHLx1_ASAP7_75t_R \scan_lockup_tile3[1]$_DLATCH_P_ (.CLK(clk_inverted), .D(so2_1), .Q(l3_1));
  DLLx1_ASAP7_75t_R \scan_out[0]$_DLATCH_N_ (.CLK(clk_gated), .D(so3_0), .Q(scan_out[0]));
  DFFHQNx1_ASAP7_75t_R \scan_out[1]$_DFF_P_ (.CLK(clk), .D(so3_1), .QN(scan_out[1]));
  det_tile u_tile0 (.clk(clk), .scan_in({e1, e0}), .scan_out({so0_1, so0_0}));
  det_tile u_tile1 (.clk(clk), .scan_in({l1_1, l1_0}), .scan_out({so1_1, so1_0}));
  det_tile u_tile2 (.clk(clk), .scan_in({l2_1, l2_0}), .scan_out({so2_1, so2_0}));
  det_tile u_tile3 (.clk(clk), .scan_in({l3_1, l3_0}), .scan_out({so3_1, so3_0}));
endmodule
