// Spine pipeline: one forward bus tapped beside each pair, one return bus merged beside each pair, and the reset distribution.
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

  // The forward data lines are shared: a tile reads them only with its own valid. The return
  // lines are shared too, which needs at most one tile valid in any cycle. The top admits at most
  // one tone per edge, the tiles have one fixed latency and the near and far paths have equal depth,
  // so two tiles' words never arrive together; the assertion below checks it in every bench run.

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

  // FORWARD ROOT STAGE
  logic [3:0]   root_tone_valid;
  logic [47:0]  root_tone_data;
  logic [9:0]   root_tone_addr;
  logic [21:0]  root_tone_cfg;
  logic         root_tone_first;
  logic [3:0]   root_fac_valid;
  logic [9:0]   root_fac_addr;
  logic [127:0] root_fac_data;

  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      root_tone_valid <= 4'd0;
      root_fac_valid <= 4'd0;
    end else begin
      root_tone_valid <= tone_valid_in;
      root_fac_valid <= fac_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    root_tone_data <= tone_data_in;
    root_tone_addr <= tone_addr_in;
    root_tone_cfg <= tone_cfg_in;
    root_tone_first <= tone_first_in;
    root_fac_addr <= fac_addr_in;
    root_fac_data <= fac_data_in;
  end

  // RETURN RULE
  always_ff @(posedge clk) begin
    if (top_rst_n) begin
      assert ((llr_valid_in & (llr_valid_in - 4'd1)) == 4'd0);
    end
  end

  // PAIR STAGES
  // Pair 0 is the near pair (tiles 0 and 1), pair 1 the far pair (tiles 2 and 3).
  logic [1:0][1:0]   pair_llr_valid;
  logic [1:0][143:0] pair_llr_data;
  logic [1:0]        pair_llr_first;

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    localparam int Left = 2 * pair;
    localparam int Right = 2 * pair + 1;

    // Forward
    logic [1:0]   tone_valid_stage;
    logic [47:0]  tone_data_stage;
    logic [9:0]   tone_addr_stage;
    logic [21:0]  tone_cfg_stage;
    logic         tone_first_stage;
    logic [1:0]   fac_valid_stage;
    logic [9:0]   fac_addr_stage;
    logic [127:0] fac_data_stage;
    logic [1:0]   reset_stage1;
    logic [1:0]   reset_stage2;

    // Return: each tile's word is gated by its own valid, so the pair's word is the OR of the two.
    logic [1:0]   llr_valid_stage;
    logic [143:0] llr_data_stage;
    logic         llr_first_stage;

    always_ff @(posedge clk) begin
      if (!top_rst_n) begin
        tone_valid_stage <= 2'd0;
        fac_valid_stage <= 2'd0;
        llr_valid_stage <= 2'd0;
      end else begin
        tone_valid_stage <= root_tone_valid[Right:Left];
        fac_valid_stage <= root_fac_valid[Right:Left];
        llr_valid_stage <= llr_valid_in[Right:Left];
      end
    end

    always_ff @(posedge clk) begin
      tone_data_stage <= root_tone_data;
      tone_addr_stage <= root_tone_addr;
      tone_cfg_stage <= root_tone_cfg;
      tone_first_stage <= root_tone_first;
      fac_addr_stage <= root_fac_addr;
      fac_data_stage <= root_fac_data;
      llr_data_stage <= ({144{llr_valid_in[Left]}} & llr_data_in[Left])
                      | ({144{llr_valid_in[Right]}} & llr_data_in[Right]);
      llr_first_stage <= (llr_valid_in[Left] & llr_first_in[Left])
                       | (llr_valid_in[Right] & llr_first_in[Right]);
    end

    always_ff @(posedge clk) begin
      reset_stage1 <= {2{reset_root_second}};
      reset_stage2 <= reset_stage1;
    end

    for (genvar side = 0; side < 2; side++) begin : g_side
      assign tone_valid[Left + side] = tone_valid_stage[side];
      assign tone_data[Left + side] = tone_data_stage;
      assign tone_addr[Left + side] = tone_addr_stage;
      assign tone_cfg[Left + side] = tone_cfg_stage;
      assign tone_first[Left + side] = tone_first_stage;
      assign fac_valid[Left + side] = fac_valid_stage[side];
      assign fac_addr[Left + side] = fac_addr_stage;
      assign fac_data[Left + side] = fac_data_stage;
      assign tile_rst_n[Left + side] = reset_stage2[side];
    end

    assign pair_llr_valid[pair] = llr_valid_stage;
    assign pair_llr_data[pair] = llr_data_stage;
    assign pair_llr_first[pair] = llr_first_stage;
  end

  // RETURN ROOT STAGE
  // A pair's word is zero in a cycle without its valid, so the root ORs the two pairs.
  logic [3:0]   root_llr_valid;
  logic [143:0] root_llr_data;
  logic         root_llr_first;

  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      root_llr_valid <= 4'd0;
    end else begin
      root_llr_valid <= {pair_llr_valid[1], pair_llr_valid[0]};
    end
  end

  always_ff @(posedge clk) begin
    root_llr_data <= pair_llr_data[0] | pair_llr_data[1];
    root_llr_first <= pair_llr_first[0] | pair_llr_first[1];
  end

  assign llr_valid = root_llr_valid;
  for (genvar tile = 0; tile < 4; tile++) begin : g_return
    assign llr_data[tile] = root_llr_data;
    assign llr_first[tile] = root_llr_first;
  end

endmodule
