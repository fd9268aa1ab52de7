// Rotation of the received samples by the tone's Q^H, one row of Q^H per cycle.
module rotation_unit (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic [21:0]        in_cfg,
  input  logic [47:0]        in_data,
  input  logic [127:0]       in_factor,
  output logic               out_valid,
  output logic               out_first,
  output logic [21:0]        out_cfg,
  output logic signed [13:0] out_y0re,
  output logic signed [13:0] out_y0im,
  output logic signed [13:0] out_y1re,
  output logic signed [13:0] out_y1im,
  output logic [11:0]        out_r00,
  output logic [11:0]        out_r11,
  output logic signed [11:0] out_r01re,
  output logic signed [11:0] out_r01im
);

  typedef logic [23:0][23:0]     row_set_t;
  typedef logic [5:0][23:0]      product_rows_t;
  typedef struct packed {
    logic one;
    logic two;
    logic neg;
  } digit_t;
  typedef digit_t [4:0]          digits_t;

  // Every Booth row is sign-extended by inverting its top bit. The weights
  // removed that way from the four products of one part, 4 x 341 x 4096, are
  // given back here together with the rounding constant 128 and a bias of
  // 8192 on the quotient, which the saturation removes again.
  localparam logic [23:0] OFFSET = 24'(128 + 8192 * 256 - 4 * 341 * 4096);

  logic               valid_e4;
  logic               valid_e5;
  logic               valid_e6;
  logic               second_row;   // valid_e4 without reset
  logic               select_a;
  logic               select_b;
  logic               select_c;
  logic signed [11:0] y0re;
  logic signed [11:0] y0im;
  logic signed [11:0] y1re;
  logic signed [11:0] y1im;
  digits_t            q0re;
  digits_t            q0im;
  digits_t            q1re;
  digits_t            q1im;
  digits_t            q0re_im_part;
  digits_t            q0im_im_part;
  digits_t            q1re_im_part;
  digits_t            q1im_im_part;
  row_set_t           rows [2];
  logic [11:0][23:0]  level1 [2];
  logic [7:0][23:0]   level2 [2];
  logic [7:0][23:0]   partial [2];
  logic [3:0][23:0]   level3 [2];
  logic [1:0][23:0]   level4 [2];
  logic               low_carry [2];
  logic [3:0][3:0]    block_sum [2];
  logic [3:0]         block_carry [2];
  logic               low_carry_next [2];
  logic [3:0][3:0]    block_sum_next [2];
  logic [3:0]         block_carry_next [2];
  logic signed [13:0] rotated [2];
  logic signed [13:0] first_re;
  logic signed [13:0] first_im;

  // 3:2 COMPRESSOR
  // Row c is the latest and enters the last XOR.
  function automatic logic [1:0][23:0] add3(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    logic [1:0][23:0] result;
    result[0] = (a ^ b) ^ c;
    result[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  // 4:2 COMPRESSOR
  // The inner carry meets row d first, so the sum is three XORs deep.
  function automatic logic [1:0][23:0] add4(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c, input logic [23:0] d);
    logic [1:0][23:0] inner;
    logic [1:0][23:0] result;
    inner = add3(a, b, c);
    result[0] = (d ^ inner[1]) ^ inner[0];
    result[1] = ((d & inner[1]) | (d & inner[0]) | (inner[1] & inner[0])) << 1;
    return result;
  endfunction

  // RADIX-4 BOOTH DIGITS OF AN ENTRY
  // A digit selects y when one is set, else 2y when two is set, else zero.
  // Leaving two unmasked by one takes a gate off the first stage.
  function automatic digits_t booth_digits(input logic signed [9:0] q);
    digits_t     result;
    digit_t      digit;
    logic [10:0] code;
    logic [2:0]  triple;
    code = {q, 1'b0};
    for (int i = 0; i < 5; i++) begin
      triple = code[2*i +: 3];
      digit.one = triple[1] ^ triple[0];
      digit.two = triple[2] ^ triple[1];
      digit.neg = triple[2];
      result[i] = digit;
    end
    return result;
  endfunction

  // DIGITS OF THE ENTRY OF THE SELECTED ROW
  function automatic digits_t select_digits(input logic second, input logic signed [9:0] first_entry, input logic signed [9:0] second_entry);
    return second ? booth_digits(second_entry) : booth_digits(first_entry);
  endfunction

  // SAME DIGITS WITH THEIR OWN SIGN MULTIPLEXERS
  function automatic digits_t with_signs(input digits_t d, input logic second, input logic [9:0] first_entry, input logic [9:0] second_entry);
    digits_t result;
    digit_t  digit;
    result = d;
    for (int i = 0; i < 5; i++) begin
      digit = d[i];
      digit.neg = second ? second_entry[2*i + 1] : first_entry[2*i + 1];
      result[i] = digit;
    end
    return result;
  endfunction

  // BOOTH ROWS OF ONE PRODUCT
  // The increment that completes the negation of row i sits in the free
  // column 2i of row i + 1, and row 5 holds the one of row 4.
  function automatic product_rows_t booth_rows(input logic signed [11:0] y, input digits_t d, input logic negate);
    product_rows_t result;
    digit_t        digit;
    logic          neg;
    logic          carry_in;
    logic [12:0]   selected;
    logic [12:0]   magnitude;
    logic [23:0]   row;
    carry_in = 1'b0;
    for (int i = 0; i < 5; i++) begin
      digit = d[i];
      neg = digit.neg ^ negate;
      selected = digit.one ? {y[11], y} : (digit.two ? {y, 1'b0} : 13'd0);
      magnitude = selected ^ {13{neg}};
      row = 24'({~magnitude[12], magnitude[11:0]}) << (2 * i);
      if (i > 0) begin
        row[2*i - 2] = carry_in;
      end
      result[i] = row;
      carry_in = neg;
    end
    result[5] = 24'(carry_in) << 8;
    return result;
  endfunction

  // ROWS OF ONE PART, GROUPED BY WEIGHT
  function automatic row_set_t part_rows(input product_rows_t a, input product_rows_t b, input product_rows_t c, input product_rows_t d);
    row_set_t result;
    for (int i = 0; i < 6; i++) begin
      result[4*i]     = a[i];
      result[4*i + 1] = b[i];
      result[4*i + 2] = c[i];
      result[4*i + 3] = d[i];
    end
    result[23] = d[5] | OFFSET;
    return result;
  endfunction

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e4  <= 1'b0;
      valid_e5  <= 1'b0;
      valid_e6  <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_e4  <= in_valid;
      valid_e5  <= valid_e4;
      valid_e6  <= valid_e5;
      out_valid <= valid_e6;
    end
  end

  always_ff @(posedge clk) begin
    second_row <= in_valid;
  end

  // ROW SELECT
  // Row 0 of Q^H is multiplied in the cycle of in_valid, row 1 in the next.
  // Three equivalent signals select row 1 and share the 80 multiplexers, and
  // the imaginary part has its own sign multiplexers. Both keep long buffer
  // chains out of the first stage. The inverted in_valid is high in the
  // second cycle because tones come at least 12 cycles apart.
  assign select_a = valid_e4;
  assign select_b = second_row;
  assign select_c = !in_valid;

  // OPERANDS
  assign y0re = in_data[11:0];
  assign y0im = in_data[23:12];
  assign y1re = in_data[35:24];
  assign y1im = in_data[47:36];
  assign q0re = select_digits(select_a, in_factor[9:0], in_factor[49:40]);
  assign q0im = select_digits(select_a, in_factor[19:10], in_factor[59:50]);
  assign q1re = select_digits(select_c, in_factor[29:20], in_factor[69:60]);
  assign q1im = select_digits(select_b, in_factor[39:30], in_factor[79:70]);
  assign q0re_im_part = with_signs(q0re, select_b, in_factor[9:0], in_factor[49:40]);
  assign q0im_im_part = with_signs(q0im, select_b, in_factor[19:10], in_factor[59:50]);
  assign q1re_im_part = with_signs(q1re, select_a, in_factor[29:20], in_factor[69:60]);
  assign q1im_im_part = with_signs(q1im, select_c, in_factor[39:30], in_factor[79:70]);

  // PARTIAL PRODUCTS
  // Part 0 is the real and part 1 the imaginary part of the selected row.
  assign rows[0] = part_rows(booth_rows(y0re, q0re, 1'b0), booth_rows(y0im, q0im, 1'b1),
                             booth_rows(y1re, q1re, 1'b0), booth_rows(y1im, q1im, 1'b1));
  assign rows[1] = part_rows(booth_rows(y0im, q0re_im_part, 1'b0), booth_rows(y0re, q0im_im_part, 1'b0),
                             booth_rows(y1im, q1re_im_part, 1'b0), booth_rows(y1re, q1im_im_part, 1'b0));

  // STAGE A: 4:2 LEVEL, 3:2 LEVEL
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int g = 0; g < 6; g++) begin
        {level1[k][2*g + 1], level1[k][2*g]} = add4(rows[k][4*g], rows[k][4*g + 1], rows[k][4*g + 2], rows[k][4*g + 3]);
      end
      for (int g = 0; g < 4; g++) begin
        {level2[k][2*g + 1], level2[k][2*g]} = add3(level1[k][3*g], level1[k][3*g + 1], level1[k][3*g + 2]);
      end
    end
  end

  // PIPELINE REGISTERS
  // Each part has registers of its own. Synthesis names the registers of an
  // unpacked array after its first element, which the RTL comparison cannot pair.
  logic [7:0][23:0]   partial_re;
  logic [7:0][23:0]   partial_im;
  logic               low_carry_re;
  logic               low_carry_im;
  logic [3:0][3:0]    block_sum_re;
  logic [3:0][3:0]    block_sum_im;
  logic [3:0]         block_carry_re;
  logic [3:0]         block_carry_im;

  always_ff @(posedge clk) begin
    partial_re <= level2[0];
    partial_im <= level2[1];
  end

  assign partial[0] = partial_re;
  assign partial[1] = partial_im;

  // STAGE B: TWO 4:2 LEVELS, BLOCK ADDS
  // Bits 23:8 are added in 4-bit blocks without carry in. The carry out of
  // bits 7:0 and of each block go on to the next stage.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      {level3[k][1], level3[k][0]} = add4(partial[k][0], partial[k][1], partial[k][2], partial[k][3]);
      {level3[k][3], level3[k][2]} = add4(partial[k][4], partial[k][5], partial[k][6], partial[k][7]);
      {level4[k][1], level4[k][0]} = add4(level3[k][0], level3[k][1], level3[k][2], level3[k][3]);
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      low_carry_next[k] = 1'((9'(level4[k][0][7:0]) + 9'(level4[k][1][7:0])) >> 8);
      for (int b = 0; b < 4; b++) begin
        {block_carry_next[k][b], block_sum_next[k][b]} = 5'(level4[k][0][8 + 4*b +: 4]) + 5'(level4[k][1][8 + 4*b +: 4]);
      end
    end
  end

  always_ff @(posedge clk) begin
    low_carry_re   <= low_carry_next[0];
    low_carry_im   <= low_carry_next[1];
    block_sum_re   <= block_sum_next[0];
    block_sum_im   <= block_sum_next[1];
    block_carry_re <= block_carry_next[0];
    block_carry_im <= block_carry_next[1];
  end

  assign low_carry[0]   = low_carry_re;
  assign low_carry[1]   = low_carry_im;
  assign block_sum[0]   = block_sum_re;
  assign block_sum[1]   = block_sum_im;
  assign block_carry[0] = block_carry_re;
  assign block_carry[1] = block_carry_im;

  // STAGE C: BLOCK CARRIES, SATURATION
  // With the bias the quotient is in range exactly when its bits 15:14 are
  // zero, and bit 13 comes out inverted.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic        carry;
      logic [15:0] quotient;
      carry = low_carry[k];
      for (int b = 0; b < 4; b++) begin
        quotient[4*b +: 4] = block_sum[k][b] + 4'(carry);
        carry = block_carry[k][b] | (carry & (&block_sum[k][b]));
      end
      if (quotient[15]) begin
        rotated[k] = 14'sh2000;
      end else if (quotient[14]) begin
        rotated[k] = 14'sh1fff;
      end else begin
        rotated[k] = {~quotient[13], quotient[12:0]};
      end
    end
  end

  // ROW 0 RESULT
  always_ff @(posedge clk) begin
    first_re <= rotated[0];
    first_im <= rotated[1];
  end

  // OUTPUT REGISTER
  // First flag, configuration and R come straight from the inputs, which
  // tile_ingress holds until the next tone, at least 12 cycles later.
  always_ff @(posedge clk) begin
    if (valid_e6) begin
      out_y0re  <= first_re;
      out_y0im  <= first_im;
      out_y1re  <= rotated[0];
      out_y1im  <= rotated[1];
      out_first <= in_first;
      out_cfg   <= in_cfg;
      out_r00   <= in_factor[91:80];
      out_r11   <= in_factor[103:92];
      out_r01re <= in_factor[115:104];
      out_r01im <= in_factor[127:116];
    end
  end

endmodule
