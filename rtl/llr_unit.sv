// LLR scaling, saturation and field mapping of a tone's 24 bits, with the tile's output register.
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

  logic               valid_e27;
  logic               valid_e28;

  logic [23:0][9:0]   low_e27;
  logic [23:0]        borrow_e27;
  logic [23:0][8:0]   high_e27;
  logic [23:0][8:0]   high_less_e27;
  logic [8:0]         digit_one_e27;
  logic [8:0]         digit_two_e27;
  logic [8:0]         digit_neg_e27;
  logic [17:0]        range_mask_e27;
  logic [5:0]         codes_e27;
  logic               first_e27;

  logic [23:0][23:0]  sum_e28;
  logic [23:0][23:0]  carry_e28;
  logic [23:0]        saturate_e28;
  logic [23:0]        negative_e28;
  logic [5:0]         codes_e28;
  logic               first_e28;

  logic [23:0][5:0]   llr;

  // 3:2 COMPRESSOR
  function automatic logic [1:0][23:0] add3(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    logic [1:0][23:0] result;
    result[0] = a ^ b ^ c;
    result[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e27 <= 1'b0;
      valid_e28 <= 1'b0;
      llr_valid <= 1'b0;
    end else begin
      valid_e27 <= in_valid;
      valid_e28 <= valid_e27;
      llr_valid <= valid_e28;
    end
  end

  assign busy = in_valid | valid_e27 | valid_e28;

  // E27 INPUT REGISTER
  // The difference m1 - m0 starts here as a low part with its borrow and
  // both candidates of the high part, so that E28 only selects.
  always_ff @(posedge gated_clk) begin
    logic [10:0] low;
    logic [18:0] bits;
    logic [15:0] scale;
    for (int h = 0; h < 24; h++) begin
      low = {1'b0, in_minimum[2*h+1][9:0]} - {1'b0, in_minimum[2*h][9:0]};
      low_e27[h] <= low[9:0];
      borrow_e27[h] <= low[10];
      high_e27[h] <= {1'b0, in_minimum[2*h+1][17:10]} - {1'b0, in_minimum[2*h][17:10]};
      high_less_e27[h] <= {1'b0, in_minimum[2*h+1][17:10]} + {1'b1, ~in_minimum[2*h][17:10]};
    end

    // Radix-4 Booth digits of the scale, shared by the 24 bits.
    scale = in_cfg[21:6];
    bits = {2'b00, scale, 1'b0};
    for (int k = 0; k < 9; k++) begin
      logic [2:0] triple;
      triple = bits[2*k +: 3];
      digit_one_e27[k] <= triple[1] ^ triple[0];
      digit_two_e27[k] <= (triple == 3'b100) || (triple == 3'b011);
      digit_neg_e27[k] <= triple[2];
    end

    // A difference beyond 2^(21-k), k the scale's leading one, saturates
    // whatever its low bits, and below it the product fits in 24 bits.
    for (int b = 0; b < 18; b++) begin
      range_mask_e27[b] <= (b >= 6) ? (|(scale >> (21 - b))) : 1'b0;
    end
    codes_e27 <= in_cfg[5:0];
    first_e27 <= in_first;
  end

  // E28 PRODUCT, CARRY-SAVE
  // Nine Booth rows of (m1 - m0) S, truncated to 24 bits. Row 8 starts at
  // bit 16 and carries the rows' increments and the rounding constant 2^15
  // in its free low bits.
  always_ff @(posedge gated_clk) begin
    logic signed [18:0] difference;
    logic [23:0]        wide;
    logic [23:0]        magnitude;
    logic [8:0][23:0]   rows;
    logic [15:0]        constant;
    logic [1:0][23:0]   a;
    logic [1:0][23:0]   b;
    logic [1:0][23:0]   c;
    logic [1:0][23:0]   d;
    logic [1:0][23:0]   e;
    logic [1:0][23:0]   f;
    logic [1:0][23:0]   g;
    constant = 16'h8000;
    for (int k = 0; k < 8; k++) begin
      constant[2*k] = digit_neg_e27[k];
    end
    for (int h = 0; h < 24; h++) begin
      difference = {(borrow_e27[h] ? high_less_e27[h] : high_e27[h]), low_e27[h]};
      wide = 24'(difference);
      for (int k = 0; k < 8; k++) begin
        magnitude = digit_one_e27[k] ? wide : (digit_two_e27[k] ? (wide << 1) : 24'd0);
        rows[k] = (magnitude ^ {24{digit_neg_e27[k]}}) << (2 * k);
      end
      rows[8] = (digit_one_e27[8] ? (wide << 16) : 24'd0) | 24'(constant);
      a = add3(rows[0], rows[1], rows[2]);
      b = add3(rows[3], rows[4], rows[5]);
      c = add3(rows[6], rows[7], rows[8]);
      d = add3(a[0], a[1], b[0]);
      e = add3(b[1], c[0], c[1]);
      f = add3(d[0], d[1], e[0]);
      g = add3(f[0], f[1], e[1]);
      sum_e28[h] <= g[0];
      carry_e28[h] <= g[1];
      saturate_e28[h] <= |((difference[17:0] ^ {18{difference[18]}}) & range_mask_e27);
      negative_e28[h] <= difference[18];
    end
    codes_e28 <= codes_e27;
    first_e28 <= first_e27;
  end

  // ROUND AND SATURATE
  always_comb begin
    for (int h = 0; h < 24; h++) begin
      logic [23:0]       total;
      logic signed [7:0] rounded;
      total = sum_e28[h] + carry_e28[h];
      rounded = total[23:16];
      if (saturate_e28[h]) begin
        llr[h] = negative_e28[h] ? -6'sd31 : 6'sd31;
      end else if (rounded > 8'sd31) begin
        llr[h] = 6'sd31;
      end else if (rounded < -8'sd31) begin
        llr[h] = -6'sd31;
      end else begin
        llr[h] = rounded[5:0];
      end
    end
  end

  // E29 OUTPUT REGISTER
  // Field k of a stream with m bits per dimension carries I bit k for k < m
  // and Q bit k - m for m <= k < 2m. BPSK has its I bit alone.
  always_ff @(posedge gated_clk) begin
    logic [2:0] code;
    logic [2:0] m;
    for (int s = 0; s < 2; s++) begin
      code = codes_e28[3*s +: 3];
      m = (code == 3'd0) ? 3'd1 : code;
      for (int k = 0; k < 12; k++) begin
        logic [5:0] field;
        field = '0;
        for (int bits = 1; bits <= 6; bits++) begin
          if (m == 3'(bits)) begin
            if (k < bits) begin
              field = llr[12*s + k];
            end else if (k < 2 * bits && code != 3'd0) begin
              field = llr[12*s + 6 + k - bits];
            end
          end
        end
        llr_data[6*(12*s+k) +: 6] <= field;
      end
    end
    llr_first <= first_e28;
  end

endmodule
