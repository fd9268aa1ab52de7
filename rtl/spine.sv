// Spine pipeline registers beside each tile and the reset distribution.
module spine (
  input  logic                 clk,
  input  logic                 rst_sync_n,
  output logic                 top_rst_n,
  output logic [3:0]           tile_rst_n,
  input  logic [3:0]           tone_valid_in,
  input  logic [47:0]          tone_data_in,
  input  logic [9:0]           tone_addr_in,
  input  logic [21:0]          tone_cfg_in,
  input  logic                 tone_first_in,
  input  logic [3:0]           fac_valid_in,
  input  logic [9:0]           fac_addr_in,
  input  logic [127:0]         fac_data_in,
  output logic [3:0]           tone_valid,
  output logic [3:0][47:0]     tone_data,
  output logic [3:0][9:0]      tone_addr,
  output logic [3:0][21:0]     tone_cfg,
  output logic [3:0]           tone_first,
  output logic [3:0]           fac_valid,
  output logic [3:0][9:0]      fac_addr,
  output logic [3:0][127:0]    fac_data,
  input  logic [3:0]           llr_valid_in,
  input  logic [3:0][143:0]    llr_data_in,
  input  logic [3:0]           llr_first_in,
  output logic [3:0]           llr_valid,
  output logic [3:0][143:0]    llr_data,
  output logic [3:0]           llr_first
);

  // TOP RESET
  // The top leaves reset ten edges after the synchronizer releases, which is
  // after the tiles (four pipeline stages and their boundary register) and
  // after the two return stages have drained.
  logic [8:0] reset_history;
  logic       reset_released;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[7:0], rst_sync_n};
    reset_released <= &reset_history;
  end

  // Assertion passes straight through so that the top is reset from the
  // first edge at which rst_n is low.
  assign top_rst_n = rst_sync_n & reset_released;

  // RESET PIPELINE ROOT
  logic reset_root_first;
  logic reset_root_second;

  always_ff @(posedge clk) begin
    reset_root_first <= rst_sync_n;
    reset_root_second <= reset_root_first;
  end

  // PER-TILE STAGES
  for (genvar tile = 0; tile < 4; tile++) begin : g_tile

    // Forward
    logic         tone_valid_stage1;
    logic [47:0]  tone_data_stage1;
    logic [9:0]   tone_addr_stage1;
    logic [21:0]  tone_cfg_stage1;
    logic         tone_first_stage1;
    logic         fac_valid_stage1;
    logic [9:0]   fac_addr_stage1;
    logic [127:0] fac_data_stage1;
    logic         reset_stage1;
    logic         tone_valid_stage2;
    logic [47:0]  tone_data_stage2;
    logic [9:0]   tone_addr_stage2;
    logic [21:0]  tone_cfg_stage2;
    logic         tone_first_stage2;
    logic         fac_valid_stage2;
    logic [9:0]   fac_addr_stage2;
    logic [127:0] fac_data_stage2;
    logic         reset_stage2;

    // Return
    logic         llr_valid_stage1;
    logic [143:0] llr_data_stage1;
    logic         llr_first_stage1;
    logic         llr_valid_stage2;
    logic [143:0] llr_data_stage2;
    logic         llr_first_stage2;

    always_ff @(posedge clk) begin
      if (!top_rst_n) begin
        tone_valid_stage1 <= 1'b0;
        tone_valid_stage2 <= 1'b0;
        fac_valid_stage1 <= 1'b0;
        fac_valid_stage2 <= 1'b0;
        llr_valid_stage1 <= 1'b0;
        llr_valid_stage2 <= 1'b0;
      end else begin
        tone_valid_stage1 <= tone_valid_in[tile];
        tone_valid_stage2 <= tone_valid_stage1;
        fac_valid_stage1 <= fac_valid_in[tile];
        fac_valid_stage2 <= fac_valid_stage1;
        llr_valid_stage1 <= llr_valid_in[tile];
        llr_valid_stage2 <= llr_valid_stage1;
      end
    end

    always_ff @(posedge clk) begin
      tone_data_stage1 <= tone_data_in;
      tone_addr_stage1 <= tone_addr_in;
      tone_cfg_stage1 <= tone_cfg_in;
      tone_first_stage1 <= tone_first_in;
      fac_addr_stage1 <= fac_addr_in;
      fac_data_stage1 <= fac_data_in;
      tone_data_stage2 <= tone_data_stage1;
      tone_addr_stage2 <= tone_addr_stage1;
      tone_cfg_stage2 <= tone_cfg_stage1;
      tone_first_stage2 <= tone_first_stage1;
      fac_addr_stage2 <= fac_addr_stage1;
      fac_data_stage2 <= fac_data_stage1;
      llr_data_stage1 <= llr_data_in[tile];
      llr_first_stage1 <= llr_first_in[tile];
      llr_data_stage2 <= llr_data_stage1;
      llr_first_stage2 <= llr_first_stage1;
    end

    always_ff @(posedge clk) begin
      reset_stage1 <= reset_root_second;
      reset_stage2 <= reset_stage1;
    end

    assign tone_valid[tile] = tone_valid_stage2;
    assign tone_data[tile] = tone_data_stage2;
    assign tone_addr[tile] = tone_addr_stage2;
    assign tone_cfg[tile] = tone_cfg_stage2;
    assign tone_first[tile] = tone_first_stage2;
    assign fac_valid[tile] = fac_valid_stage2;
    assign fac_addr[tile] = fac_addr_stage2;
    assign fac_data[tile] = fac_data_stage2;
    assign tile_rst_n[tile] = reset_stage2;
    assign llr_valid[tile] = llr_valid_stage2;
    assign llr_data[tile] = llr_data_stage2;
    assign llr_first[tile] = llr_first_stage2;

  end

endmodule
