module mimo_detector (clk, rst_n, obs_valid, obs_data, obs_cfg, obs_first, obs_ready, fac_valid, fac_data,
    fac_first, fac_last, fac_ready, llr_valid, llr_data, llr_first, llr_ready, scan_en, test_mode, scan_in,
    scan_out);
 input clk;
 input rst_n;
 input obs_valid;
 input [47:0] obs_data;
 input obs_cfg;
 input obs_first;
 output obs_ready;
 input fac_valid;
 input [127:0] fac_data;
 input fac_first;
 input fac_last;
 output fac_ready;
 output llr_valid;
 output [143:0] llr_data;
 output llr_first;
 input llr_ready;
 input scan_en;
 input test_mode;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire [7:0] tile_scan0;
 wire [7:0] tile_scan1;
 wire [7:0] tile_scan2;
 wire [7:0] tile_scan3;
 wire [7:0] lockup;
 wire [7:0] top_q;
 wire gated_clk;

 det_tile u_tile0 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in),
    .scan_out(tile_scan0), .tone_valid(obs_valid), .tone_data(obs_data), .tone_addr(10'd0), .tone_cfg(22'd0),
    .tone_first(obs_first), .fac_valid(fac_valid), .fac_addr(10'd0), .fac_data(fac_data), .llr_valid(),
    .llr_data(), .llr_first());
 det_tile u_tile1 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .test_mode(test_mode), .scan_in(tile_scan0),
    .scan_out(tile_scan1), .tone_valid(obs_valid), .tone_data(obs_data), .tone_addr(10'd0), .tone_cfg(22'd0),
    .tone_first(obs_first), .fac_valid(fac_valid), .fac_addr(10'd0), .fac_data(fac_data), .llr_valid(),
    .llr_data(), .llr_first());
 det_tile u_tile2 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .test_mode(test_mode), .scan_in(tile_scan1),
    .scan_out(tile_scan2), .tone_valid(obs_valid), .tone_data(obs_data), .tone_addr(10'd0), .tone_cfg(22'd0),
    .tone_first(obs_first), .fac_valid(fac_valid), .fac_addr(10'd0), .fac_data(fac_data), .llr_valid(),
    .llr_data(), .llr_first());
 det_tile u_tile3 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .test_mode(test_mode), .scan_in(tile_scan2),
    .scan_out(tile_scan3), .tone_valid(obs_valid), .tone_data(obs_data), .tone_addr(10'd0), .tone_cfg(22'd0),
    .tone_first(obs_first), .fac_valid(fac_valid), .fac_addr(10'd0), .fac_data(fac_data), .llr_valid(),
    .llr_data(), .llr_first());
 ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(fac_valid), .SE(scan_en), .GCLK(gated_clk));
 DLLx1_ASAP7_75t_R u_lockup0 (.CLK(clk), .D(tile_scan3[0]), .Q(lockup[0]));
 SDFHx1_ASAP7_75t_R top_c0_f0 (.CLK(clk), .D(obs_data[0]), .SE(scan_en), .SI(lockup[0]), .QN(top_q[0]));
 SDFHx1_ASAP7_75t_R top_c0_f1 (.CLK(clk), .D(obs_data[8]), .SE(scan_en), .SI(top_q[0]), .QN(scan_out[0]));
 DLLx1_ASAP7_75t_R u_lockup1 (.CLK(clk), .D(tile_scan3[1]), .Q(lockup[1]));
 SDFHx1_ASAP7_75t_R top_c1_f0 (.CLK(gated_clk), .D(obs_data[1]), .SE(scan_en), .SI(lockup[1]), .QN(top_q[1]));
 SDFHx1_ASAP7_75t_R top_c1_f1 (.CLK(gated_clk), .D(obs_data[9]), .SE(scan_en), .SI(top_q[1]), .QN(scan_out[1]));
 DLLx1_ASAP7_75t_R u_lockup2 (.CLK(clk), .D(tile_scan3[2]), .Q(lockup[2]));
 SDFHx1_ASAP7_75t_R top_c2_f0 (.CLK(clk), .D(obs_data[2]), .SE(scan_en), .SI(lockup[2]), .QN(top_q[2]));
 SDFHx1_ASAP7_75t_R top_c2_f1 (.CLK(clk), .D(obs_data[10]), .SE(scan_en), .SI(top_q[2]), .QN(scan_out[2]));
 DLLx1_ASAP7_75t_R u_lockup3 (.CLK(clk), .D(tile_scan3[3]), .Q(lockup[3]));
 SDFHx1_ASAP7_75t_R top_c3_f0 (.CLK(gated_clk), .D(obs_data[3]), .SE(scan_en), .SI(lockup[3]), .QN(top_q[3]));
 SDFHx1_ASAP7_75t_R top_c3_f1 (.CLK(gated_clk), .D(obs_data[11]), .SE(scan_en), .SI(top_q[3]), .QN(scan_out[3]));
 DLLx1_ASAP7_75t_R u_lockup4 (.CLK(clk), .D(tile_scan3[4]), .Q(lockup[4]));
 SDFHx1_ASAP7_75t_R top_c4_f0 (.CLK(clk), .D(obs_data[4]), .SE(scan_en), .SI(lockup[4]), .QN(top_q[4]));
 SDFHx1_ASAP7_75t_R top_c4_f1 (.CLK(clk), .D(obs_data[12]), .SE(scan_en), .SI(top_q[4]), .QN(scan_out[4]));
 DLLx1_ASAP7_75t_R u_lockup5 (.CLK(clk), .D(tile_scan3[5]), .Q(lockup[5]));
 SDFHx1_ASAP7_75t_R top_c5_f0 (.CLK(gated_clk), .D(obs_data[5]), .SE(scan_en), .SI(lockup[5]), .QN(top_q[5]));
 SDFHx1_ASAP7_75t_R top_c5_f1 (.CLK(gated_clk), .D(obs_data[13]), .SE(scan_en), .SI(top_q[5]), .QN(scan_out[5]));
 DLLx1_ASAP7_75t_R u_lockup6 (.CLK(clk), .D(tile_scan3[6]), .Q(lockup[6]));
 SDFHx1_ASAP7_75t_R top_c6_f0 (.CLK(clk), .D(obs_data[6]), .SE(scan_en), .SI(lockup[6]), .QN(top_q[6]));
 SDFHx1_ASAP7_75t_R top_c6_f1 (.CLK(clk), .D(obs_data[14]), .SE(scan_en), .SI(top_q[6]), .QN(scan_out[6]));
 DLLx1_ASAP7_75t_R u_lockup7 (.CLK(clk), .D(tile_scan3[7]), .Q(lockup[7]));
 SDFHx1_ASAP7_75t_R top_c7_f0 (.CLK(gated_clk), .D(obs_data[7]), .SE(scan_en), .SI(lockup[7]), .QN(top_q[7]));
 SDFHx1_ASAP7_75t_R top_c7_f1 (.CLK(gated_clk), .D(obs_data[15]), .SE(scan_en), .SI(top_q[7]), .QN(scan_out[7]));
 TIELOx1_ASAP7_75t_R u_ready_tie (.L(obs_ready));
 TIELOx1_ASAP7_75t_R u_fac_ready_tie (.L(fac_ready));
 TIELOx1_ASAP7_75t_R u_valid_tie (.L(llr_valid));
 TIELOx1_ASAP7_75t_R u_first_tie (.L(llr_first));
 assign llr_data = 144'd0;
endmodule
