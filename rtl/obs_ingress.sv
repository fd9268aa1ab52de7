// Observation port with tone admission and routing of tone i to tile i mod 4.
module obs_ingress (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            obs_valid,
  input  logic [47:0]     obs_data,
  input  logic            obs_cfg,
  input  logic            obs_first,
  output logic            obs_ready,
  input  logic            load_pending,
  input  logic [3:0][2:0] reserve_count,
  input  logic [21:0]     tone_config,
  output logic            config_valid,
  output logic [47:0]     config_word,
  output logic            tone_transfer,
  output logic            admit,
  output logic [1:0]      admit_tile,
  output logic [3:0]      route_valid,
  output logic [47:0]     route_data,
  output logic [9:0]      route_addr,
  output logic [21:0]     route_cfg,
  output logic            route_first
);

  // PORT REGISTER
  logic        port_valid;
  logic        port_cfg;
  logic        port_first;
  logic [47:0] port_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= obs_valid & obs_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_cfg <= obs_cfg;
    port_first <= obs_first;
    port_data <= obs_data;
  end

  assign tone_transfer = obs_valid & obs_ready & ~obs_cfg;
  assign config_valid = port_valid & port_cfg;
  assign config_word = port_data;

  // TONE COUNT AND DISCARD
  logic        port_tone;
  logic        discard;     // tones are dropped until one with obs_first
  logic [11:0] tone_count;  // index of the next tone
  logic [11:0] tone_index;

  assign port_tone = port_valid & ~port_cfg;
  assign admit = port_tone & (port_first | ~discard);
  assign tone_index = port_first ? 12'd0 : tone_count;
  assign admit_tile = tone_index[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard <= 1'b1;
      tone_count <= 12'd0;
    end else begin
      if (port_tone & port_first) begin
        discard <= 1'b0;
      end
      if (admit) begin
        tone_count <= tone_index + 12'd1;
      end
    end
  end

  // ROUTING REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route_valid <= 4'b0000;
    end else begin
      route_valid <= {4{admit}} & (4'b0001 << admit_tile);
    end
  end

  always_ff @(posedge clk) begin
    route_data <= port_data;
    route_addr <= tone_index[11:2];
    route_cfg <= tone_config;
    route_first <= port_first;
  end

  // TILE SPACING
  // Loaded with 9 at the edge after an admission, it reaches 0 in the cycle
  // that decides obs_ready for an acceptance 12 cycles after that admission.
  logic [3:0][3:0] busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      for (int tile = 0; tile < 4; tile++) begin
        if (admit && admit_tile == 2'(tile)) begin
          busy[tile] <= 4'd9;
        end else if (busy[tile] != 4'd0) begin
          busy[tile] <= busy[tile] - 4'd1;
        end
      end
    end
  end

  // ADMISSION DECISION
  // The tone in the port register is not yet counted by busy or by the
  // reservations, so its tile is closed here. That also covers its
  // reservation, because the spacing rule keeps the tile closed for longer.
  logic [3:0] tile_open;
  logic [1:0] next_tile;
  logic       discard_next;
  logic       later_tone_open;
  logic       tone_open;
  logic       ready_next;

  always_comb begin
    for (int tile = 0; tile < 4; tile++) begin
      tile_open[tile] = busy[tile] == 4'd0 && reserve_count[tile] < 3'd4 && !(admit && admit_tile == 2'(tile));
    end
  end

  assign next_tile = admit ? admit_tile + 2'd1 : tone_count[1:0];
  assign discard_next = discard & ~(port_tone & port_first);
  assign later_tone_open = discard_next | tile_open[next_tile];
  assign tone_open = ~load_pending & (obs_first ? tile_open[0] : later_tone_open);
  assign ready_next = obs_valid & ~obs_ready & (obs_cfg | tone_open);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      obs_ready <= 1'b0;
    end else begin
      obs_ready <= ready_next;
    end
  end

endmodule
