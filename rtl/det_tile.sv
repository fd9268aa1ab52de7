// Detector partition: factor store, rotation, candidate issue, metric engines, minimum trackers and LLRs.
module det_tile #(
  parameter int NUM_ENGINES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         tone_valid,
  input  logic [47:0]  tone_data,
  input  logic [9:0]   tone_addr,
  input  logic [21:0]  tone_cfg,
  input  logic         tone_first,
  input  logic         fac_valid,
  input  logic [9:0]   fac_addr,
  input  logic [127:0] fac_data,
  output logic         llr_valid,
  output logic [143:0] llr_data,
  output logic         llr_first
);

  localparam int TONE_SPACING = 12;

  logic                 tile_rst_n;
  logic [3:0]           since_tone;

  // ingress and store
  logic                 read_enable;
  logic [9:0]           read_address;
  logic                 write_enable;
  logic [9:0]           write_address;
  logic [127:0]         write_data;
  logic [127:0]         read_data;
  logic                 ingress_valid;
  logic                 ingress_first;
  logic [21:0]          ingress_cfg;
  logic [47:0]          ingress_data;
  logic [127:0]         ingress_factor;

  // rotation
  logic                 rotated_valid;
  logic                 rotated_first;
  logic [21:0]          rotated_cfg;
  logic signed [13:0]   rotated_y0re;
  logic signed [13:0]   rotated_y0im;
  logic signed [13:0]   rotated_y1re;
  logic signed [13:0]   rotated_y1im;
  logic [11:0]          rotated_r00;
  logic [11:0]          rotated_r11;
  logic signed [11:0]   rotated_r01re;
  logic signed [11:0]   rotated_r01im;

  // candidate issue and stage context
  logic                                next_load;
  logic                                next_first;
  logic                                next_last;
  logic [NUM_ENGINES-1:0]              next_valid;
  logic [NUM_ENGINES-1:0][5:0]         next_index_i;
  logic [NUM_ENGINES-1:0][5:0]         next_index_q;
  logic [1:0][21:0]                    base_u;
  logic [1:0][20:0]                    base_t;
  logic [3:0][1:0][15:0]               ic_multiples;
  logic [3:0][17:0]                    step_multiples;
  logic [3:0][17:0]                    trial_multiples;
  logic [7:0][17:0]                    slice_multiples;
  logic [17:0]                         slice_shifted_r00;
  logic [17:0]                         slice_shifted_r00_neg;
  logic [2:0]                          slice_shift;
  logic                                slice_bpsk;
  logic [21:0]                         held_cfg;
  logic                                held_first;

  // engines
  logic [NUM_ENGINES-1:0]              engine_busy;
  logic [NUM_ENGINES-1:0]              engine_active;
  logic [NUM_ENGINES-1:0]              engine_first;
  logic [NUM_ENGINES-1:0]              engine_last;
  logic [NUM_ENGINES-1:0]              engine_valid;
  logic [NUM_ENGINES-1:0][17:0]        engine_metric;
  logic [NUM_ENGINES-1:0][11:0][17:0]  engine_counter;
  logic [NUM_ENGINES-1:0][11:0]        engine_top_bits;
  logic [NUM_ENGINES-1:0][11:0]        engine_bottom_bits;

  // trackers and LLRs
  logic                 tracker_busy;
  logic                 final_valid;
  logic [47:0][17:0]    final_minimum;
  logic [21:0]          final_cfg;
  logic                 final_first;
  logic                 llr_busy;

  // clocks
  logic                 engine_clk;
  logic                 tracker_clk;
  logic                 llr_clk;

  // RESET AND SCAN
  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
  end

  assign scan_out = 8'd0;

  // INPUT RULES
  // The top keeps these rules, and the fixed latency depends on them.
  always_ff @(posedge clk) begin
    if (!tile_rst_n) begin
      since_tone <= 4'(TONE_SPACING);
    end else if (tone_valid) begin
      since_tone <= 4'd1;
    end else if (since_tone != 4'(TONE_SPACING)) begin
      since_tone <= since_tone + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_rst_n) begin
      assert (!tone_valid || since_tone == 4'(TONE_SPACING));
      assert (!(tone_valid && fac_valid));
    end
  end

  // INGRESS AND FACTOR STORE
  tile_ingress u_ingress (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .tone_valid      (tone_valid),
    .tone_data       (tone_data),
    .tone_addr       (tone_addr),
    .tone_cfg        (tone_cfg),
    .tone_first      (tone_first),
    .fac_valid       (fac_valid),
    .fac_addr        (fac_addr),
    .fac_data        (fac_data),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data),
    .read_data       (read_data),
    .tone_out_valid  (ingress_valid),
    .tone_out_first  (ingress_first),
    .tone_out_cfg    (ingress_cfg),
    .tone_out_data   (ingress_data),
    .tone_out_factor (ingress_factor)
  );

  factor_store u_store (
    .clk           (clk),
    .rst_n         (tile_rst_n),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_data     (read_data)
  );

  // ROTATION
  rotation_unit u_rotation (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .in_valid  (ingress_valid),
    .in_first  (ingress_first),
    .in_cfg    (ingress_cfg),
    .in_data   (ingress_data),
    .in_factor (ingress_factor),
    .out_valid (rotated_valid),
    .out_first (rotated_first),
    .out_cfg   (rotated_cfg),
    .out_y0re  (rotated_y0re),
    .out_y0im  (rotated_y0im),
    .out_y1re  (rotated_y1re),
    .out_y1im  (rotated_y1im),
    .out_r00   (rotated_r00),
    .out_r11   (rotated_r11),
    .out_r01re (rotated_r01re),
    .out_r01im (rotated_r01im)
  );

  // CANDIDATE ISSUE
  candidate_gen #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_candidates (
    .clk                   (clk),
    .rst_n                 (tile_rst_n),
    .in_valid              (rotated_valid),
    .in_first              (rotated_first),
    .in_cfg                (rotated_cfg),
    .in_y0re               (rotated_y0re),
    .in_y0im               (rotated_y0im),
    .in_y1re               (rotated_y1re),
    .in_y1im               (rotated_y1im),
    .in_r00                (rotated_r00),
    .in_r11                (rotated_r11),
    .in_r01re              (rotated_r01re),
    .in_r01im              (rotated_r01im),
    .next_load             (next_load),
    .next_first            (next_first),
    .next_last             (next_last),
    .next_valid            (next_valid),
    .next_index_i          (next_index_i),
    .next_index_q          (next_index_q),
    .base_u                (base_u),
    .base_t                (base_t),
    .ic_multiples          (ic_multiples),
    .step_multiples        (step_multiples),
    .trial_multiples       (trial_multiples),
    .slice_multiples       (slice_multiples),
    .slice_shifted_r00     (slice_shifted_r00),
    .slice_shifted_r00_neg (slice_shifted_r00_neg),
    .slice_shift           (slice_shift),
    .slice_bpsk            (slice_bpsk),
    .tone_cfg              (held_cfg),
    .tone_first            (held_first)
  );

  // METRIC ENGINES
  // The gate opens while a candidate is being issued or is in flight.
  clock_gate u_gate_engines (
    .clk         (clk),
    .enable      (|engine_busy),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
    metric_engine u_engine (
      .clk                   (clk),
      .gated_clk             (engine_clk),
      .rst_n                 (tile_rst_n),
      .in_load               (next_load),
      .in_first              (next_first),
      .in_last               (next_last),
      .in_valid              (next_valid[e]),
      .in_index_i            (next_index_i[e]),
      .in_index_q            (next_index_q[e]),
      .base_u                (base_u),
      .base_t                (base_t),
      .ic_multiples          (ic_multiples),
      .step_multiples        (step_multiples),
      .trial_multiples       (trial_multiples),
      .slice_multiples       (slice_multiples),
      .slice_shifted_r00     (slice_shifted_r00),
      .slice_shifted_r00_neg (slice_shifted_r00_neg),
      .slice_shift           (slice_shift),
      .slice_bpsk            (slice_bpsk),
      .busy                  (engine_busy[e]),
      .out_active            (engine_active[e]),
      .out_first             (engine_first[e]),
      .out_last              (engine_last[e]),
      .out_valid             (engine_valid[e]),
      .out_metric            (engine_metric[e]),
      .out_counter           (engine_counter[e]),
      .out_top_bits          (engine_top_bits[e]),
      .out_bottom_bits       (engine_bottom_bits[e])
    );
  end

  // MINIMUM TRACKERS
  clock_gate u_gate_trackers (
    .clk         (clk),
    .enable      (tracker_busy),
    .test_enable (scan_en),
    .gated_clk   (tracker_clk)
  );

  min_tracker #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_tracker (
    .clk            (clk),
    .gated_clk      (tracker_clk),
    .rst_n          (tile_rst_n),
    .in_active      (engine_active[0]),
    .in_first       (engine_first[0]),
    .in_last        (engine_last[0]),
    .in_valid       (engine_valid),
    .in_metric      (engine_metric),
    .in_counter     (engine_counter),
    .in_top_bits    (engine_top_bits),
    .in_bottom_bits (engine_bottom_bits),
    .tone_cfg       (held_cfg),
    .tone_first     (held_first),
    .busy           (tracker_busy),
    .final_valid    (final_valid),
    .final_minimum  (final_minimum),
    .final_cfg      (final_cfg),
    .final_first    (final_first)
  );

  // LLR UNIT
  clock_gate u_gate_llr (
    .clk         (clk),
    .enable      (llr_busy),
    .test_enable (scan_en),
    .gated_clk   (llr_clk)
  );

  llr_unit u_llr (
    .clk        (clk),
    .gated_clk  (llr_clk),
    .rst_n      (tile_rst_n),
    .in_valid   (final_valid),
    .in_minimum (final_minimum),
    .in_cfg     (final_cfg),
    .in_first   (final_first),
    .busy       (llr_busy),
    .llr_valid  (llr_valid),
    .llr_data   (llr_data),
    .llr_first  (llr_first)
  );

endmodule
