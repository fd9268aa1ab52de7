// Scan shift bench of the detector's top netlist with its four partition netlists.
module mimo_detector_scan_tb;

  logic       clk;
  logic       scan_en;
  logic       test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  scan_shift #(.CHAINS(8)) u_shift (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  mimo_detector dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .obs_valid (1'b0),
    .obs_data  (48'd0),
    .obs_cfg   (1'b0),
    .obs_first (1'b0),
    .obs_ready (),
    .fac_valid (1'b0),
    .fac_data  (128'd0),
    .fac_first (1'b0),
    .fac_last  (1'b0),
    .fac_ready (),
    .llr_valid (),
    .llr_data  (),
    .llr_first (),
    .llr_ready (1'b1),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
