// Top-layer slicing, candidate list and issue, with the tone context of every engine stage.
module candidate_gen #(
  parameter int NUM_ENGINES = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         in_valid,
  input  logic                         in_first,
  input  logic [21:0]                  in_cfg,
  input  logic signed [13:0]           in_y0re,
  input  logic signed [13:0]           in_y0im,
  input  logic signed [13:0]           in_y1re,
  input  logic signed [13:0]           in_y1im,
  input  logic [11:0]                  in_r00,
  input  logic [11:0]                  in_r11,
  input  logic signed [11:0]           in_r01re,
  input  logic signed [11:0]           in_r01im,
  output logic                         next_load,
  output logic                         next_first,
  output logic                         next_last,
  output logic [NUM_ENGINES-1:0]       next_valid,
  output logic [NUM_ENGINES-1:0][5:0]  next_index_i,
  output logic [NUM_ENGINES-1:0][5:0]  next_index_q,
  output logic [1:0][21:0]             base_u,
  output logic [1:0][20:0]             base_t,
  output logic [3:0][1:0][15:0]        ic_multiples,
  output logic [3:0][17:0]             step_multiples,
  output logic [3:0][17:0]             trial_multiples,
  output logic [7:0][17:0]             slice_multiples,
  output logic [17:0]                  slice_shifted_r00,
  output logic [17:0]                  slice_shifted_r00_neg,
  output logic [2:0]                   slice_shift,
  output logic                         slice_bpsk,
  output logic [21:0]                  tone_cfg,
  output logic                         tone_first
);

  typedef struct packed {
    logic [5:0]       ml;
    logic [5:0][5:0]  counter;
    logic [6:0]       step_valid;
    logic [6:0][5:0]  step;
  } dimension_t;

  typedef struct packed {
    logic       valid;
    logic [5:0] index_i;
    logic [5:0] index_q;
  } candidate_t;

  typedef struct packed {
    logic [7:0][17:0] multiples;
    logic [17:0]      shifted;
    logic [17:0]      shifted_neg;
    logic [2:0]       shift;
    logic             bpsk;
  } slice_context_t;

  logic                valid_e7;
  logic                valid_e8;
  logic                issuing;
  logic [3:0]          cycle;

  logic [1:0][2:0]     fine_high_e7;
  logic [1:0][17:0]    remainder_e7;
  logic [11:0]         r00_e7;
  logic [11:0]         r11_e7;
  logic [13:0]         r11x3_e7;
  logic [6:0][16:0]    r00_odd_e7;
  logic signed [11:0]  r01re_e7;
  logic signed [11:0]  r01im_e7;
  logic signed [13:0]  r01rex3_e7;
  logic signed [13:0]  r01imx3_e7;
  logic [1:0][15:0]    base_part_u_e7;
  logic [1:0][13:0]    base_slope_u_e7;
  logic [1:0][15:0]    base_part_t_e7;
  logic [1:0][13:0]    base_slope_t_e7;
  logic [21:0]         cfg_e7;
  logic                first_e7;

  logic [1:0][5:0]     fine_e8;
  logic [2:0]          top_bits_e8;
  logic                top_bpsk_e8;
  candidate_t [NUM_ENGINES-1:0] first_cycle_e8;

  dimension_t          table_i;
  dimension_t          table_q;
  logic [2:0]          top_bits_held;
  logic                top_bpsk_held;

  slice_context_t      issue_slice;
  slice_context_t      step_slice;
  slice_context_t      trial_slice;
  slice_context_t      last_slice;

  logic [2:0]          top_bits_e7;
  logic                top_bpsk_e7;
  logic [1:0][5:0]     fine_now;
  dimension_t          table_now_i;
  dimension_t          table_now_q;

  // 3:2 COMPRESSOR
  function automatic logic [1:0][21:0] add3(input logic [21:0] a, input logic [21:0] b, input logic [21:0] c);
    logic [1:0][21:0] result;
    result[0] = a ^ b ^ c;
    result[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  // SUM OF THREE
  function automatic logic [21:0] sum3(input logic [21:0] a, input logic [21:0] b, input logic [21:0] c);
    logic [1:0][21:0] pair;
    pair = add3(a, b, c);
    return pair[0] + pair[1];
  endfunction

  // a - b - c for an even a: both increments of the complements sit in free
  // low bits, so the compressor needs no extra row.
  function automatic logic [21:0] subtract3(input logic [21:0] a, input logic [21:0] b, input logic [21:0] c);
    logic [1:0][21:0] pair;
    pair = add3(a | 22'd1, ~b, ~c);
    pair[1][0] = 1'b1;
    return pair[0] + pair[1];
  endfunction

  // CONFIGURATION FIELDS
  function automatic logic [2:0] bits_per_dimension(input logic [2:0] code);
    return (code == 3'd0) ? 3'd1 : code;
  endfunction

  // RADIX-8 SLICING STEP
  // Returns the count of non-negative differences, which fall off
  // monotonically with their index, and the difference it selects.
  function automatic logic [20:0] slice_step(input logic signed [7:0][21:0] difference);
    logic [7:0]  sign_clear;
    logic [7:0]  pick;
    logic [2:0]  count;
    logic [17:0] remainder;
    logic [17:0] limited;
    logic [21:0] value;
    sign_clear[0] = 1'b1;
    for (int i = 1; i < 8; i++) begin
      value = difference[i];
      sign_clear[i] = ~value[21];
    end
    for (int i = 0; i < 7; i++) begin
      pick[i] = sign_clear[i] & ~sign_clear[i+1];
    end
    pick[7] = sign_clear[7];
    count[2] = sign_clear[4];
    count[1] = (sign_clear[2] & ~sign_clear[4]) | sign_clear[6];
    count[0] = pick[1] | pick[3] | pick[5] | pick[7];
    remainder = '0;
    for (int i = 0; i < 8; i++) begin
      value = difference[i];
      if (value[21:17] == 5'b00000 || value[21:17] == 5'b11111) begin
        limited = value[17:0];
      end else if (value[21]) begin
        limited = 18'sh20000;
      end else begin
        limited = 18'sh1fff0;
      end
      remainder = remainder | (limited & {18{pick[i]}});
    end
    return {count, remainder};
  endfunction

  // TOP STEP 1, FINE INDEX BITS 5 TO 3
  function automatic logic [20:0] top_step1(input logic signed [13:0] y, input logic [11:0] r);
    logic signed [7:0][21:0] difference;
    logic signed [21:0] y64;
    logic signed [21:0] r16;
    logic signed [21:0] r32;
    logic signed [21:0] r64;
    y64 = 22'(y) <<< 6;
    r16 = 22'(r) << 4;
    r32 = 22'(r) << 5;
    r64 = 22'(r) << 6;
    difference[0] = y64 + r64;
    difference[1] = sum3(y64, r32, r16);
    difference[2] = y64 + r32;
    difference[3] = y64 + r16;
    difference[4] = y64;
    difference[5] = y64 - r16;
    difference[6] = y64 - r32;
    difference[7] = subtract3(y64, r32, r16);
    return slice_step(difference);
  endfunction

  // TOP STEP 2, FINE INDEX BITS 2 TO 0
  function automatic logic [2:0] top_step2(input logic [17:0] remainder, input logic [11:0] r, input logic [13:0] r3);
    logic signed [7:0][21:0] difference;
    logic signed [21:0] value;
    logic [20:0] result;
    value = 22'($signed(remainder));
    difference[0] = value;
    difference[1] = value - (22'(r) << 1);
    difference[2] = value - (22'(r) << 2);
    difference[3] = value - (22'(r3) << 1);
    difference[4] = value - (22'(r) << 3);
    difference[5] = subtract3(value, 22'(r) << 3, 22'(r) << 1);
    difference[6] = value - (22'(r3) << 2);
    difference[7] = sum3(value | 22'd1, ~(22'(r) << 4), 22'(r) << 1);
    result = slice_step(difference);
    return result[20:18];
  endfunction

  // CANDIDATE TABLE OF ONE DIMENSION
  // Indices are fine-aligned (c << (6 - m)), so Gray bit p is bit 5 - p xor
  // bit 6 - p for every constellation.
  function automatic dimension_t dimension_table(input logic [5:0] fine, input logic [2:0] bits, input logic present);
    dimension_t  result;
    logic [5:0][5:0] counter;
    logic [6:0][5:0] steps;
    logic [6:0]  step_valid;
    logic [2:0]  shift;
    logic [5:0]  low_mask;
    logic [5:0]  ml;
    logic [5:0]  above;
    logic signed [8:0] step;
    shift = 3'd6 - bits;
    low_mask = 6'((7'd1 << shift) - 7'd1);
    ml = present ? (fine & ~low_mask) : 6'd0;
    result.ml = ml;
    for (int p = 0; p < 6; p++) begin
      above = ml & 6'(8'hff << (6 - p));
      if (ml[5-p]) begin
        counter[p] = above | (6'((7'd1 << (5 - p)) - 7'd1) & ~low_mask);
      end else begin
        counter[p] = above | 6'(7'd1 << (5 - p));
      end
    end
    for (int d = 0; d < 7; d++) begin
      step = $signed(9'(ml)) + (9'(d - 3) <<< shift);
      steps[d] = step[5:0];
      step_valid[d] = (step >= 0) && (step <= 63);
    end
    result.counter = counter;
    result.step_valid = step_valid;
    result.step = steps;
    return result;
  endfunction

  // NEIGHBOUR OFFSETS (dI, dQ) OF SLOTS 13 AND UP
  function automatic logic [7:0] neighbour(input int entry);
    case (entry)
      0:  return {4'sd1, 4'sd0};
      1:  return {-4'sd1, 4'sd0};
      2:  return {4'sd0, 4'sd1};
      3:  return {4'sd0, -4'sd1};
      4:  return {4'sd1, 4'sd1};
      5:  return {4'sd1, -4'sd1};
      6:  return {-4'sd1, 4'sd1};
      7:  return {-4'sd1, -4'sd1};
      8:  return {4'sd2, 4'sd0};
      9:  return {-4'sd2, 4'sd0};
      10: return {4'sd0, 4'sd2};
      11: return {4'sd0, -4'sd2};
      12: return {4'sd2, 4'sd1};
      13: return {4'sd2, -4'sd1};
      14: return {-4'sd2, 4'sd1};
      15: return {-4'sd2, -4'sd1};
      16: return {4'sd1, 4'sd2};
      17: return {4'sd1, -4'sd2};
      18: return {-4'sd1, 4'sd2};
      19: return {-4'sd1, -4'sd2};
      20: return {4'sd2, 4'sd2};
      21: return {4'sd2, -4'sd2};
      22: return {-4'sd2, 4'sd2};
      23: return {-4'sd2, -4'sd2};
      24: return {4'sd3, 4'sd0};
      25: return {-4'sd3, 4'sd0};
      26: return {4'sd0, 4'sd3};
      27: return {4'sd0, -4'sd3};
      28: return {4'sd3, 4'sd1};
      29: return {4'sd3, -4'sd1};
      30: return {-4'sd3, 4'sd1};
      31: return {-4'sd3, -4'sd1};
      32: return {4'sd1, 4'sd3};
      33: return {4'sd1, -4'sd3};
      34: return {-4'sd1, 4'sd3};
      default: return 8'd0;
    endcase
  endfunction

  // CANDIDATE OF ONE SLOT
  function automatic candidate_t slot_candidate(input int slot, input dimension_t di, input dimension_t dq,
                                                input logic [2:0] bits, input logic bpsk);
    candidate_t result;
    int         j;
    int         entry;
    logic signed [3:0] offset_i;
    logic signed [3:0] offset_q;
    logic [5:0][5:0]   counter_i;
    logic [5:0][5:0]   counter_q;
    logic [6:0]        step_valid_i;
    logic [6:0]        step_valid_q;
    logic [6:0][5:0]   step_i;
    logic [6:0][5:0]   step_q;
    counter_i = di.counter;
    counter_q = dq.counter;
    step_valid_i = di.step_valid;
    step_valid_q = dq.step_valid;
    step_i = di.step;
    step_q = dq.step;
    if (slot == 0) begin
      result.valid = 1'b1;
      result.index_i = di.ml;
      result.index_q = dq.ml;
    end else if (slot <= 12) begin
      j = slot - 1;
      if (j < 6) begin
        result.valid = 3'(j) < bits;
        result.index_i = counter_i[j];
        result.index_q = dq.ml;
      end else begin
        result.valid = (3'(j - 6) < bits) && !bpsk;
        result.index_i = di.ml;
        result.index_q = counter_q[j-6];
      end
    end else begin
      entry = slot - 13;
      {offset_i, offset_q} = neighbour(entry);
      result.valid = step_valid_i[offset_i+3] && step_valid_q[offset_q+3] && (!bpsk || offset_q == 0);
      result.index_i = step_i[offset_i+3];
      result.index_q = step_q[offset_q+3];
    end
    return result;
  endfunction

  // E7 VALID, E8 VALID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e7 <= 1'b0;
      valid_e8 <= 1'b0;
    end else begin
      valid_e7 <= in_valid;
      valid_e8 <= valid_e7;
    end
  end

  // E7 REGISTER
  // Bases of the issue stage are 64 P + W << (6 - m1), with P and W formed
  // here. The Q coordinate of a BPSK top layer is zero.
  always_ff @(posedge clk) begin
    logic q;
    q = (in_cfg[5:3] != 3'd0);
    if (in_valid) begin
      {fine_high_e7[0], remainder_e7[0]} <= top_step1(in_y1re, in_r11);
      {fine_high_e7[1], remainder_e7[1]} <= top_step1(in_y1im, in_r11);
      r00_e7     <= in_r00;
      r11_e7     <= in_r11;
      r11x3_e7   <= 14'(in_r11) + (14'(in_r11) << 1);
      r00_odd_e7[0] <= 17'(in_r00) + (17'(in_r00) << 1);
      r00_odd_e7[1] <= 17'(in_r00) + (17'(in_r00) << 2);
      r00_odd_e7[2] <= (17'(in_r00) << 3) - 17'(in_r00);
      r00_odd_e7[3] <= (17'(in_r00) << 3) + 17'(in_r00);
      r00_odd_e7[4] <= 17'(sum3(22'(in_r00) << 3, 22'(in_r00) << 1, 22'(in_r00)));
      r00_odd_e7[5] <= 17'(sum3(22'(in_r00) << 3, 22'(in_r00) << 2, 22'(in_r00)));
      r00_odd_e7[6] <= (17'(in_r00) << 4) - 17'(in_r00);
      r01re_e7   <= in_r01re;
      r01im_e7   <= in_r01im;
      r01rex3_e7 <= 14'(in_r01re) + (14'(in_r01re) <<< 1);
      r01imx3_e7 <= 14'(in_r01im) + (14'(in_r01im) <<< 1);
      base_part_u_e7[0]  <= 16'(in_y0re) + 16'(in_r00) + 16'(in_r01re) - (q ? 16'(in_r01im) : 16'd0);
      base_slope_u_e7[0] <= (q ? 14'(in_r01im) : 14'd0) - 14'(in_r01re);
      base_part_u_e7[1]  <= 16'(in_y0im) + 16'(in_r00) + (q ? 16'(in_r01re) : 16'd0) + 16'(in_r01im);
      base_slope_u_e7[1] <= -(q ? 14'(in_r01re) : 14'd0) - 14'(in_r01im);
      base_part_t_e7[0]  <= 16'(in_y1re) + 16'(in_r11);
      base_slope_t_e7[0] <= -14'(in_r11);
      base_part_t_e7[1]  <= 16'(in_y1im) + (q ? 16'(in_r11) : 16'd0);
      base_slope_t_e7[1] <= q ? -14'(in_r11) : 14'd0;
      cfg_e7 <= in_cfg;
      first_e7 <= in_first;
    end
  end

  // TOP STEP 2 AND CYCLE-0 CANDIDATES
  assign top_bits_e7 = bits_per_dimension(cfg_e7[5:3]);
  assign top_bpsk_e7 = (cfg_e7[5:3] == 3'd0);
  assign fine_now[0] = {fine_high_e7[0], top_step2(remainder_e7[0], r11_e7, r11x3_e7)};
  assign fine_now[1] = {fine_high_e7[1], top_step2(remainder_e7[1], r11_e7, r11x3_e7)};
  assign table_now_i = dimension_table(fine_now[0], top_bits_e7, 1'b1);
  assign table_now_q = dimension_table(fine_now[1], top_bits_e7, !top_bpsk_e7);

  // E8 REGISTER
  // Also the issue-stage context, held until the next tone reaches E8, no
  // sooner than the tone's last issue cycle has ended.
  always_ff @(posedge clk) begin
    logic [2:0] shift0;
    logic [2:0] shift1;
    logic [7:0][17:0] multiples;
    shift0 = 3'd6 - bits_per_dimension(cfg_e7[2:0]);
    shift1 = 3'd6 - top_bits_e7;
    if (valid_e7) begin
      fine_e8 <= fine_now;
      top_bits_e8 <= top_bits_e7;
      top_bpsk_e8 <= top_bpsk_e7;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        first_cycle_e8[e] <= slot_candidate(e, table_now_i, table_now_q, top_bits_e7, top_bpsk_e7);
      end
      for (int d = 0; d < 2; d++) begin
        base_u[d] <= (22'($signed(base_part_u_e7[d])) <<< 6) + (22'($signed(base_slope_u_e7[d])) <<< shift1);
        base_t[d] <= (21'($signed(base_part_t_e7[d])) <<< 6) + (21'($signed(base_slope_t_e7[d])) <<< shift1);
      end
      ic_multiples[0][0] <= -(16'(r01re_e7) <<< 1);
      ic_multiples[0][1] <= -(16'(r01rex3_e7) <<< 1);
      ic_multiples[1][0] <= 16'(r01im_e7) <<< 1;
      ic_multiples[1][1] <= 16'(r01imx3_e7) <<< 1;
      ic_multiples[2][0] <= -(16'(r01im_e7) <<< 1);
      ic_multiples[2][1] <= -(16'(r01imx3_e7) <<< 1);
      ic_multiples[3][0] <= -(16'(r11_e7) << 1);
      ic_multiples[3][1] <= -(16'(r11x3_e7) << 1);
      multiples[0] = -18'(r00_e7);
      for (int k = 1; k < 8; k++) begin
        multiples[k] = -18'(r00_odd_e7[k-1]);
      end
      issue_slice.multiples <= multiples;
      issue_slice.shifted     <= 18'(r00_e7) << shift0;
      issue_slice.shifted_neg <= -(18'(r00_e7) << shift0);
      issue_slice.shift       <= shift0;
      issue_slice.bpsk        <= (cfg_e7[2:0] == 3'd0);
      tone_cfg <= cfg_e7;
      tone_first <= first_e7;
    end
  end

  // E9 TABLE
  always_ff @(posedge clk) begin
    if (valid_e8) begin
      table_i <= dimension_table(fine_e8[0], top_bits_e8, 1'b1);
      table_q <= dimension_table(fine_e8[1], top_bits_e8, !top_bpsk_e8);
      top_bits_held <= top_bits_e8;
      top_bpsk_held <= top_bpsk_e8;
    end
  end

  // ISSUE CONTROL
  // The engines' issue registers load cycle 0 at E9 and cycle 11 at E20.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      cycle <= 4'd0;
    end else if (valid_e8) begin
      issuing <= 1'b1;
      cycle <= 4'd1;
    end else if (issuing) begin
      issuing <= (cycle != 4'd11);
      cycle <= cycle + 4'd1;
    end
  end

  assign next_load = valid_e8 | issuing;
  assign next_first = valid_e8;
  assign next_last = issuing && (cycle == 4'd11);

  always_comb begin
    candidate_t candidate;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      candidate = first_cycle_e8[e];
      // Slot 0 is the ML point and always valid. Its register bit is constant once loaded, and
      // synthesis drops it, so the constant is written here and the netlist matches from power-up.
      if (e == 0) begin
        candidate.valid = 1'b1;
      end
      for (int c = 1; c < 12; c++) begin
        if (!valid_e8 && cycle == 4'(c)) begin
          candidate = slot_candidate(c * NUM_ENGINES + e, table_i, table_q, top_bits_held, top_bpsk_held);
        end
      end
      next_valid[e] = candidate.valid;
      next_index_i[e] = candidate.index_i;
      next_index_q[e] = candidate.index_q;
    end
  end

  // STAGE CONTEXT
  // The engines run in lockstep, so one copy per stage serves them all. Each
  // copy trails the issue-stage context by its stage's depth.
  always_ff @(posedge clk) begin
    step_slice <= issue_slice;
    trial_slice <= step_slice;
    last_slice <= trial_slice;
  end

  assign step_multiples = step_slice.multiples[3:0];
  assign trial_multiples = trial_slice.multiples[3:0];
  assign slice_multiples = last_slice.multiples;
  assign slice_shifted_r00 = last_slice.shifted;
  assign slice_shifted_r00_neg = last_slice.shifted_neg;
  assign slice_shift = last_slice.shift;
  assign slice_bpsk = last_slice.bpsk;

endmodule
