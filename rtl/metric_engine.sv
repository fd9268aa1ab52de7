// One metric engine: interference cancellation, bottom-layer slicing and the 13 metrics of a candidate.
module metric_engine (
  input  logic                      clk,
  input  logic                      gated_clk,
  input  logic                      rst_n,
  input  logic                      in_load,
  input  logic                      in_first,
  input  logic                      in_last,
  input  logic                      in_valid,
  input  logic [5:0]                in_index_i,
  input  logic [5:0]                in_index_q,
  input  logic [1:0][21:0]          base_u,
  input  logic [1:0][20:0]          base_t,
  input  logic [3:0][1:0][15:0]     ic_multiples,
  input  logic [3:0][17:0]          step_multiples,
  input  logic [3:0][17:0]          trial_multiples,
  input  logic [7:0][17:0]          slice_multiples,
  input  logic [17:0]               slice_shifted_r00,
  input  logic [17:0]               slice_shifted_r00_neg,
  input  logic [2:0]                slice_shift,
  input  logic                      slice_bpsk,
  output logic                      busy,
  output logic                      out_active,
  output logic                      out_first,
  output logic                      out_last,
  output logic                      out_valid,
  output logic [17:0]               out_metric,
  output logic [11:0][17:0]         out_counter,
  output logic [11:0]               out_top_bits,
  output logic [11:0]               out_bottom_bits
);

  localparam int STAGES = 6;

  typedef logic [6:0][21:0] ic_rows_t;

  logic [STAGES-1:0]        active;
  logic [STAGES-1:0]        first;
  logic [STAGES-1:0]        last;

  logic                     valid_s0;
  logic [11:0]              top_bits_s0;
  logic [1:0][21:0]         u_sum_s0;
  logic [1:0][21:0]         u_carry_s0;
  logic [1:0][20:0]         t_sum_s0;
  logic [1:0][20:0]         t_carry_s0;

  logic                     valid_s1;
  logic [11:0]              top_bits_s1;
  logic signed [1:0][21:0]  u_s1;
  logic [1:0][2:0]          fine_high_s1;
  logic signed [1:0][9:0]   top_residual_s1;

  logic                     valid_s2;
  logic [11:0]              top_bits_s2;
  logic [1:0][2:0]          fine_high_s2;
  logic signed [1:0][17:0]  remainder_s2;
  logic signed [1:0][2:0][18:0] trial_s2;
  logic [1:0][17:0]         top_square_s2;

  logic                     valid_s3;
  logic [11:0]              top_bits_s3;
  logic [11:0]              bottom_bits_s3;
  logic signed [1:0][9:0]   ml_residual_s3;
  logic signed [1:0][5:0][9:0] counter_residual_s3;
  logic [1:0][17:0]         top_square_s3;

  logic                     valid_s4;
  logic [11:0]              top_bits_s4;
  logic [11:0]              bottom_bits_s4;
  logic [1:0][17:0]         ml_square_s4;
  logic [1:0][5:0][17:0]    counter_square_s4;
  logic [18:0]              top_metric_s4;

  // 3:2 COMPRESSOR
  function automatic logic [1:0][21:0] add3(input logic [21:0] a, input logic [21:0] b, input logic [21:0] c);
    logic [1:0][21:0] result;
    result[0] = a ^ b ^ c;
    result[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  // PRODUCT ROWS OF A 6-BIT INDEX
  // Radix-4 digits of the index select 0, X, 2X or 3X from the tone's
  // multiples, so no row needs a correction.
  function automatic logic [2:0][21:0] index_rows(input logic [5:0] index, input logic signed [1:0][15:0] multiple);
    logic [2:0][21:0] result;
    logic [21:0] one;
    logic [21:0] three;
    one = 22'($signed(multiple[0]));
    three = 22'($signed(multiple[1]));
    for (int k = 0; k < 3; k++) begin
      case (index[2*k +: 2])
        2'd1:    result[k] = one << (2 * k);
        2'd2:    result[k] = one << (2 * k + 1);
        2'd3:    result[k] = three << (2 * k);
        default: result[k] = '0;
      endcase
    end
    return result;
  endfunction

  // SEVEN ROWS TO CARRY-SAVE
  function automatic logic [1:0][21:0] reduce7(input ic_rows_t v);
    logic [1:0][21:0] a;
    logic [1:0][21:0] b;
    logic [1:0][21:0] c;
    logic [1:0][21:0] d;
    a = add3(v[0], v[1], v[2]);
    b = add3(v[3], v[4], v[5]);
    c = add3(a[0], a[1], b[0]);
    d = add3(c[0], c[1], b[1]);
    return add3(d[0], d[1], v[6]);
  endfunction

  // STEP-1 OFFSETS
  // -16 r00 i for i = 0 to 7, from the tone's negated odd multiples.
  function automatic logic [7:0][21:0] step_offsets(input logic [3:0][17:0] multiple);
    logic [7:0][21:0] result;
    result[0] = '0;
    result[1] = 22'($signed(multiple[0])) <<< 4;
    result[2] = 22'($signed(multiple[0])) <<< 5;
    result[3] = 22'($signed(multiple[1])) <<< 4;
    result[4] = 22'($signed(multiple[0])) <<< 6;
    result[5] = 22'($signed(multiple[2])) <<< 4;
    result[6] = 22'($signed(multiple[1])) <<< 5;
    result[7] = 22'($signed(multiple[3])) <<< 4;
    return result;
  endfunction

  // LIMITS
  // A remainder beyond +-2^17 or a trial beyond +-2^18 saturates every
  // residual formed from it, so the register holds it clamped.
  function automatic logic [17:0] limit18(input logic signed [21:0] v);
    if (v[21:17] == 5'b00000 || v[21:17] == 5'b11111) begin
      return v[17:0];
    end else begin
      return v[21] ? 18'h20000 : 18'h1ffff;
    end
  endfunction

  function automatic logic [18:0] limit19(input logic signed [21:0] v);
    if (v[21:18] == 4'b0000 || v[21:18] == 4'b1111) begin
      return v[18:0];
    end else begin
      return v[21] ? 19'h40000 : 19'h3ffff;
    end
  endfunction

  // RESIDUAL
  // floor(v / 64) saturated to -511 .. 511
  function automatic logic signed [9:0] residual(input logic signed [21:0] v);
    logic signed [15:0] quotient;
    quotient = 16'(v >>> 6);
    if (quotient > 16'sd511) begin
      return 10'sd511;
    end else if (quotient < -16'sd511) begin
      return -10'sd511;
    end else begin
      return quotient[9:0];
    end
  endfunction

  // SQUARE OF A RESIDUAL
  // x is |d| - 1 for negative d, and |d|^2 = x^2 + 2x + 1 adds one row.
  function automatic logic [17:0] square(input logic signed [9:0] d);
    logic [8:0]       x;
    logic [17:0]      row;
    logic [9:0][17:0] rows;
    x = d[8:0] ^ {9{d[9]}};
    for (int i = 0; i < 9; i++) begin
      row = '0;
      row[2*i] = x[i];
      for (int j = i + 1; j < 9; j++) begin
        row[i+j+1] = x[i] & x[j];
      end
      rows[i] = row;
    end
    rows[9] = d[9] ? {8'd0, x, 1'b1} : 18'd0;
    return rows[0] + rows[1] + rows[2] + rows[3] + rows[4] + rows[5] + rows[6] + rows[7] + rows[8] + rows[9];
  endfunction

  // METRIC SUM
  // The three terms meet in a 3:2 compressor first, so that no partial sum
  // is shared between metrics and added twice in series.
  function automatic logic [17:0] metric(input logic [18:0] top, input logic [17:0] a, input logic [17:0] b);
    logic [1:0][21:0] pair;
    logic [20:0]      total;
    pair = add3(22'(top), 22'(a), 22'(b));
    total = pair[0][20:0] + pair[1][20:0];
    return (total[20:18] != 3'd0) ? 18'h3ffff : total[17:0];
  endfunction

  // CONTROL PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
    end else begin
      active <= {active[STAGES-2:0], in_load};
    end
  end

  always_ff @(posedge clk) begin
    first <= {first[STAGES-2:0], in_first};
    last <= {last[STAGES-2:0], in_last};
  end

  assign busy = in_load | (|active[STAGES-2:0]);
  assign out_active = active[STAGES-1];
  assign out_first = first[STAGES-1];
  assign out_last = last[STAGES-1];

  // S0: ISSUE REGISTER, INTERFERENCE CANCELLATION AND TOP RESIDUAL
  // u = 64 y'0 + 64 r00 - R01 a and t = 64 y'1 - r11 a in carry-save, with
  // the coordinate offsets folded into the tone's bases.
  always_ff @(posedge gated_clk) begin
    ic_rows_t         rows_i;
    ic_rows_t         rows_q;
    logic [2:0][21:0] ti;
    logic [2:0][21:0] tq;
    logic [1:0][21:0] pair;
    rows_i[0] = base_u[0];
    rows_i[3:1] = index_rows(in_index_i, ic_multiples[0]);
    rows_i[6:4] = index_rows(in_index_q, ic_multiples[1]);
    rows_q[0] = base_u[1];
    rows_q[3:1] = index_rows(in_index_q, ic_multiples[0]);
    rows_q[6:4] = index_rows(in_index_i, ic_multiples[2]);
    ti = index_rows(in_index_i, ic_multiples[3]);
    tq = index_rows(in_index_q, ic_multiples[3]);
    {u_carry_s0[0], u_sum_s0[0]} <= reduce7(rows_i);
    {u_carry_s0[1], u_sum_s0[1]} <= reduce7(rows_q);
    pair = add3(22'($signed(base_t[0])), ti[0], ti[1]);
    pair = add3(pair[0], pair[1], ti[2]);
    t_sum_s0[0] <= pair[0][20:0];
    t_carry_s0[0] <= pair[1][20:0];
    pair = add3(22'($signed(base_t[1])), tq[0], tq[1]);
    pair = add3(pair[0], pair[1], tq[2]);
    t_sum_s0[1] <= pair[0][20:0];
    t_carry_s0[1] <= pair[1][20:0];
    valid_s0 <= in_valid;
    for (int p = 0; p < 6; p++) begin
      top_bits_s0[p] <= in_index_i[5-p] ^ ((p == 0) ? 1'b0 : in_index_i[6-p]);
      top_bits_s0[6+p] <= in_index_q[5-p] ^ ((p == 0) ? 1'b0 : in_index_q[6-p]);
    end
  end

  // S1: BOTTOM STEP 1 DECISION, FINE INDEX BITS 5 TO 3
  // Only the signs of u - 16 r00 i are formed here. They fall off with i.
  always_ff @(posedge gated_clk) begin
    logic [7:0][21:0] offset;
    logic [7:1]       clear;
    logic [2:0]       high;
    logic [21:0]      difference;
    logic [1:0][21:0] pair;
    logic signed [20:0] top_value;
    offset = step_offsets(step_multiples);
    for (int d = 0; d < 2; d++) begin
      for (int i = 1; i < 8; i++) begin
        pair = add3(u_sum_s0[d], u_carry_s0[d], offset[i]);
        difference = pair[0] + pair[1];
        clear[i] = ~difference[21];
      end
      high[2] = clear[4];
      high[1] = (clear[2] & ~clear[4]) | clear[6];
      high[0] = (clear[1] & ~clear[2]) | (clear[3] & ~clear[4]) | (clear[5] & ~clear[6]) | clear[7];
      fine_high_s1[d] <= high;
      u_s1[d] <= u_sum_s0[d] + u_carry_s0[d];
      top_value = t_sum_s0[d] + t_carry_s0[d];
      top_residual_s1[d] <= residual(22'(top_value));
    end
    valid_s1 <= valid_s0;
    top_bits_s1 <= top_bits_s0;
  end

  // S2: BOTTOM STEP 1 REMAINDER AND TRIALS
  // The trial of bit j is the difference that bit's decision tested.
  always_ff @(posedge gated_clk) begin
    logic [7:0][21:0]   offset;
    logic signed [21:0] value;
    logic [2:0]         high;
    logic [2:0][18:0]   trial;
    offset = step_offsets(trial_multiples);
    for (int d = 0; d < 2; d++) begin
      high = fine_high_s1[d];
      value = u_s1[d] + offset[high];
      remainder_s2[d] <= limit18(value);
      value = u_s1[d] + offset[4];
      trial[0] = limit19(value);
      value = u_s1[d] + offset[{high[2], 2'b10}];
      trial[1] = limit19(value);
      value = u_s1[d] + offset[{high[2:1], 1'b1}];
      trial[2] = limit19(value);
      trial_s2[d] <= trial;
      top_square_s2[d] <= square(top_residual_s1[d]);
    end
    fine_high_s2 <= fine_high_s1;
    valid_s2 <= valid_s1;
    top_bits_s2 <= top_bits_s1;
  end

  // S3: BOTTOM STEP 2 AND RESIDUALS
  // With remainder r, c[i] = r - 2 r00 i decide bits 2 to 0 and o[k] =
  // r - (2k + 1) r00 are the residuals of 4096-QAM levels. Smaller
  // constellations find theirs among c[i], or as trial +- r00 << (6 - m)
  // for bits decided in step 1.
  always_ff @(posedge gated_clk) begin
    logic signed [7:0][19:0] offset;
    logic signed [7:0][19:0] value_c;
    logic signed [7:0][19:0] value_o;
    logic signed [7:0][9:0]  res_c;
    logic signed [7:0][9:0]  res_o;
    logic signed [2:0][9:0]  res_trial;
    logic signed [9:0]       res_high;
    logic signed [19:0]      value;
    logic [2:0][18:0]        trial;
    logic [2:0]              high;
    logic signed [18:0]      high_trial;
    logic [7:1]  clear;
    logic [2:0]  low;
    logic [5:0]  fine;
    logic [5:0]  aligned;
    logic [5:0]  low_mask;
    logic        high_bit;
    logic signed [9:0] ml;
    logic signed [5:0][9:0] counter;
    offset[0] = '0;
    offset[1] = 20'($signed(slice_multiples[0])) <<< 1;
    offset[2] = 20'($signed(slice_multiples[0])) <<< 2;
    offset[3] = 20'($signed(slice_multiples[1])) <<< 1;
    offset[4] = 20'($signed(slice_multiples[0])) <<< 3;
    offset[5] = 20'($signed(slice_multiples[2])) <<< 1;
    offset[6] = 20'($signed(slice_multiples[1])) <<< 2;
    offset[7] = 20'($signed(slice_multiples[3])) <<< 1;
    low_mask = 6'((7'd1 << slice_shift) - 7'd1);
    for (int d = 0; d < 2; d++) begin
      trial = trial_s2[d];
      high = fine_high_s2[d];
      for (int i = 0; i < 8; i++) begin
        value_c[i] = 20'($signed(remainder_s2[d])) + offset[i];
        value_o[i] = 20'($signed(remainder_s2[d])) + 20'($signed(slice_multiples[i]));
        res_c[i] = residual(22'($signed(value_c[i])));
        res_o[i] = residual(22'($signed(value_o[i])));
      end
      for (int i = 1; i < 8; i++) begin
        value = value_c[i];
        clear[i] = ~value[19];
      end
      low[2] = clear[4];
      low[1] = (clear[2] & ~clear[4]) | clear[6];
      low[0] = (clear[1] & ~clear[2]) | (clear[3] & ~clear[4]) | (clear[5] & ~clear[6]) | clear[7];
      for (int j = 0; j < 3; j++) begin
        value = 20'($signed(trial[j])) + 20'($signed(high[2-j] ? slice_shifted_r00 : slice_shifted_r00_neg));
        res_trial[j] = residual(22'(value));
      end
      case (slice_shift)
        3'd5:    begin high_trial = trial[0]; high_bit = high[2]; end
        3'd4:    begin high_trial = trial[1]; high_bit = high[1]; end
        default: begin high_trial = trial[2]; high_bit = high[0]; end
      endcase
      value = 20'(high_trial) + 20'($signed(high_bit ? slice_shifted_r00_neg : slice_shifted_r00));
      res_high = residual(22'(value));

      counter[0] = res_trial[0];
      counter[1] = res_trial[1];
      counter[2] = res_trial[2];
      case (slice_shift)
        3'd0: begin
          ml = '0;
          for (int k = 0; k < 8; k++) begin
            ml = ml | (res_o[k] & {10{low == 3'(k)}});
          end
          counter[3] = low[2] ? res_o[3] : res_o[4];
          counter[4] = low[1] ? res_o[{low[2], 2'b01}] : res_o[{low[2], 2'b10}];
          counter[5] = low[0] ? res_o[{low[2:1], 1'b0}] : res_o[{low[2:1], 1'b1}];
        end
        3'd1: begin
          ml = res_c[{low[2:1], 1'b1}];
          counter[3] = low[2] ? res_c[3] : res_c[5];
          counter[4] = low[1] ? res_c[{low[2], 2'b01}] : res_c[{low[2], 2'b11}];
          counter[5] = '0;
        end
        3'd2: begin
          ml = res_c[{low[2], 2'b10}];
          counter[3] = low[2] ? res_c[2] : res_c[6];
          counter[4] = '0;
          counter[5] = '0;
        end
        default: begin
          ml = res_high;
          counter[3] = '0;
          counter[4] = '0;
          counter[5] = '0;
        end
      endcase
      // A BPSK bottom layer has no Q level: its residual is z itself, which
      // is the trial of bit 5.
      if (d == 1 && slice_bpsk) begin
        ml = residual(22'($signed(trial[0])));
      end
      ml_residual_s3[d] <= ml;
      counter_residual_s3[d] <= counter;

      fine = {high, low};
      aligned = fine & ~low_mask;
      for (int p = 0; p < 6; p++) begin
        bottom_bits_s3[6*d+p] <= aligned[5-p] ^ ((p == 0) ? 1'b0 : aligned[6-p]);
      end
      top_square_s3[d] <= top_square_s2[d];
    end
    valid_s3 <= valid_s2;
    top_bits_s3 <= top_bits_s2;
  end

  // S4: SQUARES
  always_ff @(posedge gated_clk) begin
    for (int d = 0; d < 2; d++) begin
      ml_square_s4[d] <= square(ml_residual_s3[d]);
    end
    for (int p = 0; p < 6; p++) begin
      counter_square_s4[0][p] <= square(counter_residual_s3[0][p]);
      counter_square_s4[1][p] <= square(counter_residual_s3[1][p]);
    end
    top_metric_s4 <= 19'(top_square_s3[0]) + 19'(top_square_s3[1]);
    valid_s4 <= valid_s3;
    top_bits_s4 <= top_bits_s3;
    bottom_bits_s4 <= bottom_bits_s3;
  end

  // S5: METRICS
  always_ff @(posedge gated_clk) begin
    out_metric <= metric(top_metric_s4, ml_square_s4[0], ml_square_s4[1]);
    for (int p = 0; p < 6; p++) begin
      out_counter[p] <= metric(top_metric_s4, ml_square_s4[1], counter_square_s4[0][p]);
      out_counter[6+p] <= metric(top_metric_s4, ml_square_s4[0], counter_square_s4[1][p]);
    end
    out_valid <= valid_s4;
    out_top_bits <= top_bits_s4;
    out_bottom_bits <= bottom_bits_s4;
  end

endmodule
