// LLR scaling, saturation and field mapping of a tone's 24 bits on six multipliers over four cycles.
module llr_unit (
  input  logic              clk,
  input  logic              gated_clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic [47:0][17:0] in_minimum,
  input  logic [21:0]       in_cfg,
  input  logic              in_first,
  output logic              busy,
  output logic              llr_valid,
  output logic [143:0]      llr_data,
  output logic              llr_first
);

  localparam int LANES = 6;
  localparam int GROUPS = 4;
  localparam int COPIES = 6;
  localparam int WIDTH = 23;                      // product bits kept
  localparam int LOW = 10;                        // product bits summed in stage 2

  // Bit h = 12 s + 6 d + p of each lane in each group, d = 0 for I. Group
  // 3 goes from the multipliers straight into the output register, so it
  // holds the bits whose fields take at most one other source: I b0, I b1
  // and Q b5.
  function automatic int slot_bit(input int group, input int lane);
    logic [0:LANES-1][4:0] row;
    case (group)
      0:       row = {5'd2, 5'd3, 5'd4, 5'd5, 5'd6, 5'd7};
      1:       row = {5'd8, 5'd9, 5'd10, 5'd14, 5'd15, 5'd16};
      2:       row = {5'd17, 5'd18, 5'd19, 5'd20, 5'd21, 5'd22};
      default: row = {5'd0, 5'd1, 5'd11, 5'd12, 5'd13, 5'd23};
    endcase
    return row[lane];
  endfunction

  logic [5:0]                      stage_valid;   // cycles 1 to 6 after in_valid

  logic [GROUPS-1:0][LANES-1:0][1:0][17:0] stash;
  logic [COPIES-1:0][7:0]          digit_one;
  logic [COPIES-1:0][7:0]          digit_two;
  logic [COPIES-1:0][7:0]          digit_neg;
  logic [COPIES-1:0]               digit_top;
  logic [17:6]                     range_mask;
  logic [5:0]                      codes;
  logic                            first;

  logic [GROUPS-1:0][LANES-1:0]    slot_present;
  logic [LANES-1:0][18:0]          difference;
  logic [LANES-1:0][WIDTH-1:LOW]   product_sum;
  logic [LANES-1:0][WIDTH-1:LOW]   product_carry;
  logic [LANES-1:0]                product_low;
  logic [LANES-1:0]                saturate;
  logic [LANES-1:0]                negative;

  logic [LANES-1:0][5:0]           llr;
  logic [2:0][LANES-1:0][5:0]      held;          // groups 2, 1 and 0 in cycle 6
  logic [23:0][5:0]                bit_llr;

  // 3:2 COMPRESSOR
  function automatic logic [1:0][WIDTH-1:0] add3(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b,
                                                 input logic [WIDTH-1:0] c);
    logic [1:0][WIDTH-1:0] result;
    result[0] = a ^ b ^ c;
    result[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      llr_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[4:0], in_valid};
      llr_valid <= stage_valid[5];
    end
  end

  assign busy = in_valid | (|stage_valid);

  // The capture chain and the scale are reloaded by the next tone, so tones
  // must be at least 7 cycles apart.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(in_valid && (|stage_valid)));
    end
  end

  // CAPTURE CHAIN
  // The minima change in the cycle after in_valid, so all four groups are
  // captured at once and shift towards the multipliers one group a cycle.
  always_ff @(posedge gated_clk) begin
    logic [LANES-1:0][1:0][17:0] group;
    for (int g = 0; g < GROUPS; g++) begin
      group = stash[(g + 1) % GROUPS];
      for (int l = 0; l < LANES; l++) begin
        if (in_valid || g == GROUPS - 1) begin
          group[l] = {in_minimum[2 * slot_bit(g, l) + 1], in_minimum[2 * slot_bit(g, l)]};
        end
      end
      stash[g] <= group;
    end
  end

  // TONE CONTEXT
  // Radix-4 Booth digits of S and the range mask, held for the whole tone.
  always_ff @(posedge gated_clk) begin
    logic [18:0] bits;
    logic [15:0] scale;
    if (in_valid) begin
      scale = in_cfg[21:6];
      bits = {2'b00, scale, 1'b0};
      for (int k = 0; k < 8; k++) begin
        digit_one[0][k] <= bits[2*k+1] ^ bits[2*k];
        digit_two[0][k] <= (bits[2*k +: 3] == 3'b100) || (bits[2*k +: 3] == 3'b011);
        digit_neg[0][k] <= bits[2*k+2];
      end
      digit_top[0] <= scale[15];

      // A difference at or beyond 2^(21-k), k the leading one of S, saturates
      // whatever its low bits, and below it |(m1 - m0) S| < 2^22.
      for (int b = 6; b < 18; b++) begin
        range_mask[b] <= |(scale >> (21 - b));
      end
      codes <= in_cfg[5:0];
      first <= in_first;
    end
  end

  // DIGIT COPIES
  // Each lane has its own copy of the digits to cut their fanout. The copies
  // reload from the first one at different cycles within the tone, which
  // keeps synthesis from merging them back into one.
  always_ff @(posedge gated_clk) begin
    for (int c = 1; c < COPIES; c++) begin
      if (stage_valid[0] || stage_valid[c]) begin
        digit_one[c] <= digit_one[0];
        digit_two[c] <= digit_two[0];
        digit_neg[c] <= digit_neg[0];
        digit_top[c] <= digit_top[0];
      end
    end
  end

  // LANE DIFFERENCE
  // A bit that its stream's constellation lacks gets a zero difference,
  // which the lane turns into a zero LLR. Q bits 1 to 4 reach a field only
  // through the select in the output register, which passes present ones
  // alone, so they are never zeroed here.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [LANES-1:0] group_present;
      for (int l = 0; l < LANES; l++) begin
        logic [2:0] code;
        int         p;
        logic       always_present;
        code = codes[3 * (slot_bit(g, l) / 12) +: 3];
        p = slot_bit(g, l) % 6;
        always_present = (slot_bit(g, l) % 12 < 6) ? (p == 0) : (p >= 1 && p <= 4);
        group_present[l] = always_present || code > 3'(p);
      end
      slot_present[g] = group_present;
    end
  end

  // The subtraction is split at bit 9, with both high halves formed while
  // the low borrow settles, since short adders map much faster.
  always_ff @(posedge gated_clk) begin
    for (int l = 0; l < LANES; l++) begin
      logic       present;
      logic [9:0] low;
      logic [9:0] high;
      logic [9:0] high_borrow;
      logic [LANES-1:0] group_present;
      logic [1:0][17:0] pair;
      present = 1'b0;
      for (int g = 0; g < GROUPS; g++) begin
        group_present = slot_present[g];
        present = present | (stage_valid[g] & group_present[l]);
      end
      pair = stash[0][l];
      low = {1'b0, pair[1][8:0]} - {1'b0, pair[0][8:0]};
      high = {1'b0, pair[1][17:9]} - {1'b0, pair[0][17:9]};
      high_borrow = high - 10'd1;
      difference[l] <= present ? {low[9] ? high_borrow : high, low[8:0]} : 19'd0;
    end
  end

  // LANE PRODUCT, CARRY-SAVE
  // Nine Booth rows of (m1 - m0) S modulo 2^23. Row 8 starts at bit 16 and
  // carries the rows' increments and the rounding constant 2^15 in its
  // free low bits. The low bits are summed here already.
  always_ff @(posedge gated_clk) begin
    logic [WIDTH-1:0]      wide;
    logic [8:0][WIDTH-1:0] rows;
    logic [15:0]           constant;
    logic [1:0][WIDTH-1:0] a;
    logic [1:0][WIDTH-1:0] b;
    logic [1:0][WIDTH-1:0] c;
    logic [1:0][WIDTH-1:0] d;
    logic [1:0][WIDTH-1:0] e;
    logic [1:0][WIDTH-1:0] f;
    logic [1:0][WIDTH-1:0] t;
    logic [LOW:0]          low;
    int                    copy;
    logic [7:0]            one;
    logic [7:0]            two;
    logic [7:0]            neg;
    logic [18:0]           lane_difference;
    constant = 16'h8000;
    for (int l = 0; l < LANES; l++) begin
      copy = l * COPIES / LANES;
      one = digit_one[copy];
      two = digit_two[copy];
      neg = digit_neg[copy];
      for (int k = 0; k < 8; k++) begin
        constant[2*k] = neg[k];
      end
      lane_difference = difference[l];
      wide = WIDTH'($signed(lane_difference));
      for (int k = 0; k < 8; k++) begin
        rows[k] = (((wide & {WIDTH{one[k]}}) | ((wide << 1) & {WIDTH{two[k]}}))
                   ^ {WIDTH{neg[k]}}) << (2 * k);
      end
      rows[8] = ((wide << 16) & {WIDTH{digit_top[copy]}}) | WIDTH'(constant);
      a = add3(rows[0], rows[1], rows[2]);
      b = add3(rows[3], rows[4], rows[5]);
      c = add3(rows[6], rows[7], rows[8]);
      d = add3(a[0], a[1], b[0]);
      e = add3(b[1], c[0], c[1]);
      f = add3(d[0], d[1], e[0]);
      t = add3(f[0], f[1], e[1]);
      low = {1'b0, t[0][LOW-1:0]} + {1'b0, t[1][LOW-1:0]};
      product_sum[l] <= t[0][WIDTH-1:LOW];
      product_carry[l] <= t[1][WIDTH-1:LOW];
      product_low[l] <= low[LOW];
      saturate[l] <= |((lane_difference[17:6] ^ {12{lane_difference[18]}}) & range_mask);
      negative[l] <= lane_difference[18];
    end
  end

  // LANE ROUND AND SATURATE
  // The rounded value lies in -64 to 64 below the range mask, and its sign
  // is the sign of m1 - m0, so its low 7 bits tell it apart. Both roundings
  // are judged while the carry into bit 16 settles, which then picks one.
  function automatic logic beyond(input logic [6:0] value, input logic sign);
    if (sign) begin
      return value[6] && (!value[5] || value[4:0] == 5'd0);
    end else begin
      return value[6] || value[5];
    end
  endfunction

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [16-LOW:0] carry;
      logic [6:0]      value;
      logic [6:0]      value_next;
      logic            over;
      logic [WIDTH-1:LOW] sum;
      logic [WIDTH-1:LOW] carry_save;
      sum = product_sum[l];
      carry_save = product_carry[l];
      carry = (16-LOW+1)'(sum[15:LOW]) + (16-LOW+1)'(carry_save[15:LOW]) + (16-LOW+1)'(product_low[l]);
      value = sum[22:16] + carry_save[22:16];
      value_next = sum[22:16] + carry_save[22:16] + 7'd1;
      if (carry[16-LOW]) begin
        over = beyond(value_next, negative[l]);
        llr[l] = value_next[5:0];
      end else begin
        over = beyond(value, negative[l]);
        llr[l] = value[5:0];
      end
      if (saturate[l] || over) begin
        llr[l] = negative[l] ? -6'sd31 : 6'sd31;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    held <= {held[1:0], llr};
  end

  // OUTPUT REGISTER
  // Field k of a stream with m bits per dimension carries I bit k for k < m
  // and Q bit k - m for m <= k < 2m. Absent bits are zero already, so each
  // field only selects its source, and Q b5, present only at m = 6, needs
  // no select.
  always_comb begin
    logic [LANES-1:0][5:0] group_llr;
    for (int l = 0; l < LANES; l++) begin
      for (int g = 0; g < GROUPS - 1; g++) begin
        group_llr = held[GROUPS-2-g];
        bit_llr[slot_bit(g, l)] = group_llr[l];
      end
      bit_llr[slot_bit(GROUPS-1, l)] = llr[l];
    end
  end

  always_ff @(posedge gated_clk) begin
    logic [2:0] m;
    for (int s = 0; s < 2; s++) begin
      m = (codes[3*s +: 3] == 3'd0) ? 3'd1 : codes[3*s +: 3];
      for (int k = 0; k < 12; k++) begin
        logic [5:0] field;
        field = (k < 6) ? bit_llr[12*s + k] : 6'd0;
        for (int p = 0; p < 6; p++) begin
          if (k - p > p && k - p <= 6 && (int'(m) == k - p || p == 5)) begin
            field = field | bit_llr[12*s + 6 + p];
          end
        end
        llr_data[6*(12*s+k) +: 6] <= field;
      end
    end
    llr_first <= first;
  end

endmodule
