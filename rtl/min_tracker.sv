// Pre-reduction over the engines and the 48 one-cycle running minima of a tone.
module min_tracker #(
  parameter int NUM_ENGINES = 2
) (
  input  logic                                clk,
  input  logic                                gated_clk,
  input  logic                                rst_n,
  input  logic                                in_active,
  input  logic                                in_first,
  input  logic                                in_last,
  input  logic [NUM_ENGINES-1:0]              in_valid,
  input  logic [NUM_ENGINES-1:0][17:0]        in_metric,
  input  logic [NUM_ENGINES-1:0][11:0][17:0]  in_counter,
  input  logic [NUM_ENGINES-1:0][11:0]        in_top_bits,
  input  logic [NUM_ENGINES-1:0][11:0]        in_bottom_bits,
  input  logic [21:0]                         tone_cfg,
  input  logic                                tone_first,
  output logic                                busy,
  output logic                                final_valid,
  output logic [47:0][17:0]                   final_minimum,
  output logic [21:0]                         final_cfg,
  output logic                                final_first
);

  localparam logic [17:0] ABSENT = 18'h3ffff;

  logic              reduced_active;
  logic              reduced_first;
  logic              reduced_last;
  logic [47:0][17:0] reduced;
  logic [47:0][17:0] minimum;
  logic [47:0]       take;
  logic [NUM_ENGINES-1:0][NUM_ENGINES-1:0] metric_less;

  // MINIMUM OVER THE ENGINES
  // Pairwise compares side by side and a one-hot select keep the fan-in to
  // one compare level for every engine count. Ties go to the lower engine.
  function automatic logic [17:0] engine_minimum(input logic [NUM_ENGINES-1:0][17:0] value);
    logic [NUM_ENGINES-1:0] win;
    logic [17:0]            result;
    for (int a = 0; a < NUM_ENGINES; a++) begin
      win[a] = 1'b1;
      for (int b = 0; b < NUM_ENGINES; b++) begin
        if (b < a) begin
          win[a] = win[a] & (value[a] < value[b]);
        end else if (b > a) begin
          win[a] = win[a] & (value[a] <= value[b]);
        end
      end
    end
    result = '0;
    for (int a = 0; a < NUM_ENGINES; a++) begin
      result = result | (value[a] & {18{win[a]}});
    end
    return result;
  endfunction

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reduced_active <= 1'b0;
    end else begin
      reduced_active <= in_active;
    end
  end

  always_ff @(posedge clk) begin
    reduced_first <= in_first;
    reduced_last <= in_last;
  end

  assign busy = in_active | reduced_active;
  assign final_valid = reduced_active & reduced_last;

  // PRE-REDUCTION (E26)
  // Tracker 2h + v holds bit h at value v, h = 12 s + 6 d + p. A top-layer
  // bit gets the own metric at the candidate's value, so its trackers share
  // one set of compares between the engines' own metrics. A bottom-layer bit
  // gets the own metric at the bottom ML value and the counter metric at the
  // other.
  always_comb begin
    logic [NUM_ENGINES-1:0] less;
    for (int a = 0; a < NUM_ENGINES; a++) begin
      for (int b = 0; b < NUM_ENGINES; b++) begin
        less[b] = (b < a) ? (in_metric[a] < in_metric[b]) : (in_metric[a] <= in_metric[b]);
      end
      metric_less[a] = less;
    end
  end

  always_ff @(posedge gated_clk) begin
    logic [NUM_ENGINES-1:0][17:0] contribution;
    logic [NUM_ENGINES-1:0]       eligible;
    logic [NUM_ENGINES-1:0]       win;
    logic [NUM_ENGINES-1:0]       less;
    logic [11:0][17:0]            counter;
    logic [11:0]                  bits;
    logic [17:0]                  best;
    for (int h = 0; h < 12; h++) begin
      for (int v = 0; v < 2; v++) begin
        for (int e = 0; e < NUM_ENGINES; e++) begin
          if (!in_valid[e]) begin
            contribution[e] = ABSENT;
          end else begin
            bits = in_bottom_bits[e];
            counter = in_counter[e];
            contribution[e] = (bits[h] == 1'(v)) ? in_metric[e] : counter[h];
          end
        end
        reduced[2*h+v] <= engine_minimum(contribution);
      end
    end
    for (int h = 12; h < 24; h++) begin
      for (int v = 0; v < 2; v++) begin
        for (int e = 0; e < NUM_ENGINES; e++) begin
          bits = in_top_bits[e];
          eligible[e] = in_valid[e] && (bits[h-12] == 1'(v));
        end
        best = ABSENT;
        for (int a = 0; a < NUM_ENGINES; a++) begin
          win[a] = eligible[a];
          less = metric_less[a];
          for (int b = 0; b < NUM_ENGINES; b++) begin
            if (b != a) begin
              win[a] = win[a] & (!eligible[b] | less[b]);
            end
          end
        end
        if (|eligible) begin
          best = '0;
          for (int a = 0; a < NUM_ENGINES; a++) begin
            best = best | (in_metric[a] & {18{win[a]}});
          end
        end
        reduced[2*h+v] <= best;
      end
    end
  end

  // RUNNING MINIMA
  // The compare serves the loop and the tone's final value alike.
  always_comb begin
    for (int k = 0; k < 48; k++) begin
      take[k] = reduced[k] < minimum[k];
      final_minimum[k] = take[k] ? reduced[k] : minimum[k];
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 48; k++) begin
      if (reduced_active && (reduced_first || take[k])) begin
        minimum[k] <= reduced[k];
      end
    end
  end

  // TONE CONTEXT
  // The candidate generator holds the tone's context through its 12 issue
  // cycles, which cover the tone's first tracker cycle.
  always_ff @(posedge gated_clk) begin
    if (reduced_active && reduced_first) begin
      final_cfg <= tone_cfg;
      final_first <= tone_first;
    end
  end

endmodule
