// Scan shift bench of the detector partition's gate netlist.
module det_tile_scan_tb;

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

  det_tile dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .tone_valid (1'b0),
    .tone_data  (48'd0),
    .tone_addr  (10'd0),
    .tone_cfg   (22'd0),
    .tone_first (1'b0),
    .fac_valid  (1'b0),
    .fac_addr   (10'd0),
    .fac_data   (128'd0),
    .llr_valid  (),
    .llr_data   (),
    .llr_first  ()
  );

endmodule
