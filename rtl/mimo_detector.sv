// Top level of the MIMO detector: port units, spine, merge and four tiles.
module mimo_detector (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         obs_valid,
  input  logic [47:0]  obs_data,
  input  logic         obs_cfg,
  input  logic         obs_first,
  output logic         obs_ready,
  input  logic         fac_valid,
  input  logic [127:0] fac_data,
  input  logic         fac_first,
  input  logic         fac_last,
  output logic         fac_ready,
  output logic         llr_valid,
  output logic [143:0] llr_data,
  output logic         llr_first,
  input  logic         llr_ready,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESET
  logic       rst_sync_n;
  logic       top_rst_n;
  logic [3:0] tile_rst_n;

  reset_sync u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // OBSERVATIONS AND CONFIGURATION
  logic            load_pending;
  logic [3:0][2:0] reserve_count;
  logic [21:0]     tone_config;
  logic            config_valid;
  logic [47:0]     config_word;
  logic            tone_transfer;
  logic            admit;
  logic [1:0]      admit_tile;
  logic [3:0]      tone_route_valid;
  logic [47:0]     tone_route_data;
  logic [9:0]      tone_route_addr;
  logic [21:0]     tone_route_cfg;
  logic            tone_route_first;

  obs_ingress u_obs (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .obs_valid     (obs_valid),
    .obs_data      (obs_data),
    .obs_cfg       (obs_cfg),
    .obs_first     (obs_first),
    .obs_ready     (obs_ready),
    .load_pending  (load_pending),
    .reserve_count (reserve_count),
    .tone_config   (tone_config),
    .config_valid  (config_valid),
    .config_word   (config_word),
    .tone_transfer (tone_transfer),
    .admit         (admit),
    .admit_tile    (admit_tile),
    .route_valid   (tone_route_valid),
    .route_data    (tone_route_data),
    .route_addr    (tone_route_addr),
    .route_cfg     (tone_route_cfg),
    .route_first   (tone_route_first)
  );

  config_decoder u_config (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .config_valid (config_valid),
    .config_word  (config_word),
    .tone_config  (tone_config)
  );

  // FACTORS
  logic [3:0]   fac_route_valid;
  logic [9:0]   fac_route_addr;
  logic [127:0] fac_route_data;

  factor_ingress u_factor (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .fac_valid     (fac_valid),
    .fac_data      (fac_data),
    .fac_first     (fac_first),
    .fac_last      (fac_last),
    .fac_ready     (fac_ready),
    .admit         (admit),
    .tone_transfer (tone_transfer),
    .load_pending  (load_pending),
    .route_valid   (fac_route_valid),
    .route_addr    (fac_route_addr),
    .route_data    (fac_route_data)
  );

  // SPINE
  logic [3:0]            tile_tone_valid;
  logic [3:0][47:0]      tile_tone_data;
  logic [3:0][9:0]       tile_tone_addr;
  logic [3:0][21:0]      tile_tone_cfg;
  logic [3:0]            tile_tone_first;
  logic [3:0]            tile_fac_valid;
  logic [3:0][9:0]       tile_fac_addr;
  logic [3:0][127:0]     tile_fac_data;
  logic [3:0]            tile_llr_valid;
  logic [3:0][143:0]     tile_llr_data;
  logic [3:0]            tile_llr_first;
  logic [3:0]            return_valid;
  logic [3:0][143:0]     return_data;
  logic [3:0]            return_first;

  spine u_spine (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .top_rst_n     (top_rst_n),
    .tile_rst_n    (tile_rst_n),
    .tone_valid_in (tone_route_valid),
    .tone_data_in  (tone_route_data),
    .tone_addr_in  (tone_route_addr),
    .tone_cfg_in   (tone_route_cfg),
    .tone_first_in (tone_route_first),
    .fac_valid_in  (fac_route_valid),
    .fac_addr_in   (fac_route_addr),
    .fac_data_in   (fac_route_data),
    .tone_valid    (tile_tone_valid),
    .tone_data     (tile_tone_data),
    .tone_addr     (tile_tone_addr),
    .tone_cfg      (tile_tone_cfg),
    .tone_first    (tile_tone_first),
    .fac_valid     (tile_fac_valid),
    .fac_addr      (tile_fac_addr),
    .fac_data      (tile_fac_data),
    .llr_valid_in  (tile_llr_valid),
    .llr_data_in   (tile_llr_data),
    .llr_first_in  (tile_llr_first),
    .llr_valid     (return_valid),
    .llr_data      (return_data),
    .llr_first     (return_first)
  );

  // SCAN
  // Chain k enters through a register beside its scan_in pin and passes from each tile to the next
  // through a latch that is open while clk is low, so that skew between the tiles' trees and the top's
  // cannot break shift hold. The top's own segment is stitched in after placement, between the last
  // latch and scan_out[k].
  logic [7:0]      scan_entry;
  logic [3:0][7:0] tile_scan_out;
  logic [7:0]      scan_lockup_tile1;
  logic [7:0]      scan_lockup_tile2;
  logic [7:0]      scan_lockup_tile3;
  logic [7:0]      scan_lockup_top;

  always_ff @(posedge clk) begin
    scan_entry <= scan_in;
  end

  always_latch begin
    if (!clk) begin
      scan_lockup_tile1 <= tile_scan_out[0];
      scan_lockup_tile2 <= tile_scan_out[1];
      scan_lockup_tile3 <= tile_scan_out[2];
      scan_lockup_top <= tile_scan_out[3];
    end
  end

  assign scan_out = scan_lockup_top;

  // TILES
  det_tile u_tile0 (
    .clk        (clk),
    .rst_n      (tile_rst_n[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_entry),
    .scan_out   (tile_scan_out[0]),
    .tone_valid (tile_tone_valid[0]),
    .tone_data  (tile_tone_data[0]),
    .tone_addr  (tile_tone_addr[0]),
    .tone_cfg   (tile_tone_cfg[0]),
    .tone_first (tile_tone_first[0]),
    .fac_valid  (tile_fac_valid[0]),
    .fac_addr   (tile_fac_addr[0]),
    .fac_data   (tile_fac_data[0]),
    .llr_valid  (tile_llr_valid[0]),
    .llr_data   (tile_llr_data[0]),
    .llr_first  (tile_llr_first[0])
  );

  det_tile u_tile1 (
    .clk        (clk),
    .rst_n      (tile_rst_n[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_lockup_tile1),
    .scan_out   (tile_scan_out[1]),
    .tone_valid (tile_tone_valid[1]),
    .tone_data  (tile_tone_data[1]),
    .tone_addr  (tile_tone_addr[1]),
    .tone_cfg   (tile_tone_cfg[1]),
    .tone_first (tile_tone_first[1]),
    .fac_valid  (tile_fac_valid[1]),
    .fac_addr   (tile_fac_addr[1]),
    .fac_data   (tile_fac_data[1]),
    .llr_valid  (tile_llr_valid[1]),
    .llr_data   (tile_llr_data[1]),
    .llr_first  (tile_llr_first[1])
  );

  det_tile u_tile2 (
    .clk        (clk),
    .rst_n      (tile_rst_n[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_lockup_tile2),
    .scan_out   (tile_scan_out[2]),
    .tone_valid (tile_tone_valid[2]),
    .tone_data  (tile_tone_data[2]),
    .tone_addr  (tile_tone_addr[2]),
    .tone_cfg   (tile_tone_cfg[2]),
    .tone_first (tile_tone_first[2]),
    .fac_valid  (tile_fac_valid[2]),
    .fac_addr   (tile_fac_addr[2]),
    .fac_data   (tile_fac_data[2]),
    .llr_valid  (tile_llr_valid[2]),
    .llr_data   (tile_llr_data[2]),
    .llr_first  (tile_llr_first[2])
  );

  det_tile u_tile3 (
    .clk        (clk),
    .rst_n      (tile_rst_n[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_lockup_tile3),
    .scan_out   (tile_scan_out[3]),
    .tone_valid (tile_tone_valid[3]),
    .tone_data  (tile_tone_data[3]),
    .tone_addr  (tile_tone_addr[3]),
    .tone_cfg   (tile_tone_cfg[3]),
    .tone_first (tile_tone_first[3]),
    .fac_valid  (tile_fac_valid[3]),
    .fac_addr   (tile_fac_addr[3]),
    .fac_data   (tile_fac_data[3]),
    .llr_valid  (tile_llr_valid[3]),
    .llr_data   (tile_llr_data[3]),
    .llr_first  (tile_llr_first[3])
  );

  // MERGE
  logic fifo_write;
  logic fifo_clk;

  clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (fifo_write),
    .test_enable (scan_en),
    .gated_clk   (fifo_clk)
  );

  llr_merge u_merge (
    .clk           (clk),
    .fifo_clk      (fifo_clk),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .admit         (admit),
    .admit_tile    (admit_tile),
    .return_valid  (return_valid),
    .return_data   (return_data),
    .return_first  (return_first),
    .fifo_write    (fifo_write),
    .reserve_count (reserve_count),
    .llr_valid     (llr_valid),
    .llr_data      (llr_data),
    .llr_first     (llr_first),
    .llr_ready     (llr_ready)
  );

endmodule
