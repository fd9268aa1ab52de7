`timescale 1ns/1ps

// Four-state check of the top's control outputs after a reset of minimum length.
module mimo_detector_xcheck_tb;

  localparam real PERIOD_NS      = 0.941;
  localparam int  RESET_CYCLES   = 2;    // the specification's minimum rst_n pulse
  localparam int  IDLE_CYCLES    = 30;
  localparam int  ACCEPT_LIMIT   = 100;
  localparam int  DELIVERY_LIMIT = 100;
  localparam int  TAIL_CYCLES    = 20;
  localparam int  OUTPUTS        = 4;

  // CLOCK, RESET AND PORTS
  logic         clk = 1'b0;
  logic         rst_n;
  logic         obs_valid = 1'b0;
  logic [47:0]  obs_data = 'x;
  logic         obs_cfg = 1'bx;
  logic         obs_first = 1'bx;
  logic         obs_ready;
  logic         fac_valid = 1'b0;
  logic [127:0] fac_data = 'x;
  logic         fac_first = 1'bx;
  logic         fac_last = 1'bx;
  logic         fac_ready;
  logic         llr_valid;
  logic [143:0] llr_data;
  logic         llr_first;
  logic         llr_ready = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // DEVICE UNDER TEST
  mimo_detector dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .obs_valid (obs_valid),
    .obs_data  (obs_data),
    .obs_cfg   (obs_cfg),
    .obs_first (obs_first),
    .obs_ready (obs_ready),
    .fac_valid (fac_valid),
    .fac_data  (fac_data),
    .fac_first (fac_first),
    .fac_last  (fac_last),
    .fac_ready (fac_ready),
    .llr_valid (llr_valid),
    .llr_data  (llr_data),
    .llr_first (llr_first),
    .llr_ready (llr_ready),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CONTROL OUTPUTS
  string names [OUTPUTS] = '{"obs_ready", "fac_ready", "llr_valid", "llr_first"};
  logic  [OUTPUTS-1:0] controls;
  int    unknown_samples [OUTPUTS];
  int    first_unknown [OUTPUTS];

  // llr_first qualifies a word, like llr_data, so it counts only while
  // llr_valid is high.
  assign controls = {(llr_valid === 1'b1) ? llr_first : 1'b0, llr_valid, fac_ready, obs_ready};

  // SAMPLING
  // Edge 1 is the first rising edge that samples rst_n high. Every rising
  // edge from there on is checked, with the values that it takes.
  bit released = 1'b0;
  int edge_number = 0;
  int samples = 0;
  int accept_edge = 0;
  int delivery_edge = 0;

  always @(posedge clk) begin
    if (released) begin
      edge_number++;
      samples++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if ($isunknown(controls[i])) begin
          if (unknown_samples[i] == 0) begin
            first_unknown[i] = edge_number;
          end
          unknown_samples[i]++;
        end
      end
      if (accept_edge == 0 && obs_valid && obs_ready === 1'b1) begin
        accept_edge = edge_number;
      end
      if (accept_edge != 0 && delivery_edge == 0 && llr_valid === 1'b1 && llr_ready) begin
        delivery_edge = edge_number;
      end
    end
  end

  // STIMULUS
  // Inputs change at falling edges. Data and flags are unknown while their
  // valid is low, so that no don't-care input can reach a control output
  // unseen.
  int  failures = 0;
  int  offer_edge = 0;
  bit  skip_reset;

  function automatic string cycles(int count);
    if (count == 1) begin
      return "1 cycle";
    end
    return $sformatf("%0d cycles", count);
  endfunction

  task automatic report(string name, string figure, bit passed);
    $display("%s  xcheck %s: %s", passed ? "PASS" : "FAIL", name, figure);
    if (!passed) begin
      failures++;
    end
  endtask

  initial begin
    skip_reset = $test$plusargs("skip_reset");
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_samples[i] = 0;
      first_unknown[i] = 0;
    end

    // Reset of minimum length, from registers that all start unknown
    if (skip_reset) begin
      $display("xcheck: rst_n held high from the start, so no register is reset");
    end else begin
      #(PERIOD_NS / 4.0);
      rst_n = 1'b0;
      repeat (RESET_CYCLES) @(posedge clk);
      @(negedge clk);
    end
    rst_n = 1'b1;
    released = 1'b1;

    // Idle
    repeat (IDLE_CYCLES) @(negedge clk);

    // One tone, the first of a symbol
    obs_valid = 1'b1;
    obs_cfg = 1'b0;
    obs_first = 1'b1;
    obs_data = {12'sd300, -12'sd420, 12'sd96, -12'sd75};
    offer_edge = edge_number + 1;
    for (int cycle = 0; cycle < ACCEPT_LIMIT && accept_edge == 0; cycle++) begin
      @(negedge clk);
    end
    obs_valid = 1'b0;
    obs_cfg = 1'bx;
    obs_first = 1'bx;
    obs_data = 'x;

    // Its LLR word
    for (int cycle = 0; cycle < DELIVERY_LIMIT && accept_edge != 0 && delivery_edge == 0; cycle++) begin
      @(negedge clk);
    end
    repeat (TAIL_CYCLES) @(posedge clk);
    #(PERIOD_NS / 4.0);

    // VERDICT
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_samples[i] == 0) begin
        report(names[i], $sformatf("0 unknown of %0d samples, limit 0", samples), 1'b1);
      end else begin
        report(names[i], $sformatf("%0d unknown of %0d samples from edge %0d, limit 0",
                                   unknown_samples[i], samples, first_unknown[i]), 1'b0);
      end
    end
    if (accept_edge != 0) begin
      report("tone accepted", $sformatf("%s after the offer, limit %0d", cycles(accept_edge - offer_edge),
             ACCEPT_LIMIT), 1'b1);
    end else begin
      report("tone accepted", $sformatf("not within %0d cycles of the offer", ACCEPT_LIMIT), 1'b0);
    end
    if (delivery_edge != 0) begin
      report("LLR word delivered", $sformatf("%s after acceptance, limit %0d", cycles(delivery_edge - accept_edge),
             DELIVERY_LIMIT), 1'b1);
    end else begin
      report("LLR word delivered", $sformatf("not within %0d cycles of acceptance", DELIVERY_LIMIT), 1'b0);
    end
    $display("XCHECK %s (%0d failed)", failures == 0 ? "PASS" : "FAIL", failures);
    $finish;
  end

endmodule
