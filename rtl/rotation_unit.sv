// Rotation of the received samples by the tone's Q^H.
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

  typedef logic [5:0][23:0]  term_rows_t;
  typedef logic [23:0][23:0] sum_rows_t;
  typedef logic [7:0][23:0]  carry_save_t;

  // Each Booth row is sign-extended by inverting its top bit. The removed
  // sign weights of four products of five rows are added back once as this
  // constant, together with the rounding constant 128. Its bits (7, 14, 15,
  // 17, 19, 21, 23) miss bit 8, the only bit of the sixth row of a product.
  localparam logic [23:0] OFFSET = 24'(128 - 4 * 4096 * 341);

  logic               valid_e4;
  logic               valid_e5;
  logic signed [11:0] y0re;
  logic signed [11:0] y0im;
  logic signed [11:0] y1re;
  logic signed [11:0] y1im;
  logic signed [9:0]  q00re;
  logic signed [9:0]  q00im;
  logic signed [9:0]  q01re;
  logic signed [9:0]  q01im;
  logic signed [9:0]  q10re;
  logic signed [9:0]  q10im;
  logic signed [9:0]  q11re;
  logic signed [9:0]  q11im;
  sum_rows_t          rows [4];
  carry_save_t        partial [4];
  logic [11:0]        upper_sum [4];
  logic [11:0]        upper_carry [4];
  logic [4:0]         lower [4];
  logic signed [13:0] rotated [4];

  // 3:2 COMPRESSOR
  function automatic logic [1:0][23:0] add3(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    logic [1:0][23:0] result;
    result[0] = a ^ b ^ c;
    result[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  // RADIX-4 BOOTH ROWS OF ONE PRODUCT
  // The increment that completes the two's complement of row i sits in the
  // free column 2i of row i + 1, and row 5 holds the one of row 4.
  function automatic term_rows_t booth_rows(input logic signed [11:0] y, input logic signed [9:0] q, input logic negate);
    term_rows_t  result;
    logic [10:0] code;
    logic [2:0]  triple;
    logic        one;
    logic        two;
    logic        neg;
    logic        previous_neg;
    logic [12:0] selected;
    logic [12:0] magnitude;
    code = {q, 1'b0};
    previous_neg = 1'b0;
    for (int i = 0; i < 5; i++) begin
      triple = code[2*i +: 3];
      one = triple[1] ^ triple[0];
      two = (triple == 3'b100) || (triple == 3'b011);
      neg = triple[2] ^ negate;
      selected = one ? {y[11], y} : (two ? {y, 1'b0} : 13'd0);
      magnitude = selected ^ {13{neg}};
      result[i] = (24'({~magnitude[12], magnitude[11:0]}) << (2 * i)) | ((24'(previous_neg) << (2 * i)) >> 2);
      previous_neg = neg;
    end
    result[5] = 24'(previous_neg) << 8;
    return result;
  endfunction

  // FOUR PRODUCTS OF ONE OUTPUT, ROWS GROUPED BY WEIGHT
  function automatic sum_rows_t sum_rows(input term_rows_t a, input term_rows_t b, input term_rows_t c, input term_rows_t d);
    sum_rows_t result;
    for (int i = 0; i < 6; i++) begin
      result[4*i]     = a[i];
      result[4*i + 1] = b[i];
      result[4*i + 2] = c[i];
      result[4*i + 3] = d[i];
    end
    result[23] = d[5] | OFFSET;
    return result;
  endfunction

  // TREE LEVELS 1 TO 3, 24 ROWS TO 8
  function automatic carry_save_t reduce_rows(input sum_rows_t v);
    logic [15:0][23:0] level1;
    logic [10:0][23:0] level2;
    carry_save_t       level3;
    for (int j = 0; j < 8; j++) begin
      {level1[2*j + 1], level1[2*j]} = add3(v[3*j], v[3*j + 1], v[3*j + 2]);
    end
    for (int j = 0; j < 5; j++) begin
      {level2[2*j + 1], level2[2*j]} = add3(level1[3*j], level1[3*j + 1], level1[3*j + 2]);
    end
    level2[10] = level1[15];
    for (int j = 0; j < 3; j++) begin
      {level3[2*j + 1], level3[2*j]} = add3(level2[3*j], level2[3*j + 1], level2[3*j + 2]);
    end
    level3[6] = level2[9];
    level3[7] = level2[10];
    return level3;
  endfunction

  // TREE LEVELS 4 TO 7, 8 ROWS TO 2
  function automatic logic [1:0][23:0] reduce_partial(input carry_save_t v);
    logic [5:0][23:0] level4;
    logic [3:0][23:0] level5;
    logic [2:0][23:0] level6;
    logic [1:0][23:0] level7;
    {level4[1], level4[0]} = add3(v[0], v[1], v[2]);
    {level4[3], level4[2]} = add3(v[3], v[4], v[5]);
    level4[4] = v[6];
    level4[5] = v[7];
    {level5[1], level5[0]} = add3(level4[0], level4[1], level4[2]);
    {level5[3], level5[2]} = add3(level4[3], level4[4], level4[5]);
    {level6[1], level6[0]} = add3(level5[0], level5[1], level5[2]);
    level6[2] = level5[3];
    level7 = add3(level6[0], level6[1], level6[2]);
    return level7;
  endfunction

  // ROUND AND SATURATE
  function automatic logic signed [13:0] saturate(input logic signed [15:0] quotient);
    if (quotient[15:13] == 3'b000 || quotient[15:13] == 3'b111) begin
      return quotient[13:0];
    end else if (quotient[15]) begin
      return 14'sh2000;
    end else begin
      return 14'sh1fff;
    end
  endfunction

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e4  <= 1'b0;
      valid_e5  <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_e4  <= in_valid;
      valid_e5  <= valid_e4;
      out_valid <= valid_e5;
    end
  end

  // OPERANDS
  assign y0re  = in_data[11:0];
  assign y0im  = in_data[23:12];
  assign y1re  = in_data[35:24];
  assign y1im  = in_data[47:36];
  assign q00re = in_factor[9:0];
  assign q00im = in_factor[19:10];
  assign q01re = in_factor[29:20];
  assign q01im = in_factor[39:30];
  assign q10re = in_factor[49:40];
  assign q10im = in_factor[59:50];
  assign q11re = in_factor[69:60];
  assign q11im = in_factor[79:70];

  // PARTIAL PRODUCTS
  // Outputs 0 to 3 are y'0 real, y'0 imaginary, y'1 real, y'1 imaginary.
  assign rows[0] = sum_rows(booth_rows(y0re, q00re, 1'b0), booth_rows(y0im, q00im, 1'b1),
                            booth_rows(y1re, q01re, 1'b0), booth_rows(y1im, q01im, 1'b1));
  assign rows[1] = sum_rows(booth_rows(y0im, q00re, 1'b0), booth_rows(y0re, q00im, 1'b0),
                            booth_rows(y1im, q01re, 1'b0), booth_rows(y1re, q01im, 1'b0));
  assign rows[2] = sum_rows(booth_rows(y0re, q10re, 1'b0), booth_rows(y0im, q10im, 1'b1),
                            booth_rows(y1re, q11re, 1'b0), booth_rows(y1im, q11im, 1'b1));
  assign rows[3] = sum_rows(booth_rows(y0im, q10re, 1'b0), booth_rows(y0re, q10im, 1'b0),
                            booth_rows(y1im, q11re, 1'b0), booth_rows(y1re, q11im, 1'b0));

  // E4 CARRY-SAVE REGISTER
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      partial[k] <= reduce_rows(rows[k]);
    end
  end

  // E5 REGISTER
  // The low 12 bits are added here, and of them only bits 11:8 and the carry
  // are kept. The register holds until the next tone, so the rotated samples
  // after it hold too and the output register needs no enable on them.
  always_ff @(posedge clk) begin
    if (valid_e4) begin
      for (int k = 0; k < 4; k++) begin
        logic [1:0][23:0] pair;
        pair = reduce_partial(partial[k]);
        upper_sum[k]   <= pair[0][23:12];
        upper_carry[k] <= pair[1][23:12];
        lower[k]       <= 5'((13'(pair[0][11:0]) + 13'(pair[1][11:0])) >> 8);
      end
    end
  end

  // UPPER ADD, ROUND AND SATURATE
  // The carry enters through a constant one below the sum, so that the add
  // stays a two-operand prefix adder in synthesis.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      rotated[k] = saturate({12'(({upper_sum[k], 1'b1} + {upper_carry[k], lower[k][4]}) >> 1), lower[k][3:0]});
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    out_y0re <= rotated[0];
    out_y0im <= rotated[1];
    out_y1re <= rotated[2];
    out_y1im <= rotated[3];
  end

  // First flag, configuration and R come straight from the inputs, which
  // tile_ingress holds until the next tone, at least 12 cycles later.
  always_ff @(posedge clk) begin
    if (valid_e5) begin
      out_first <= in_first;
      out_cfg   <= in_cfg;
      out_r00   <= in_factor[91:80];
      out_r11   <= in_factor[103:92];
      out_r01re <= in_factor[115:104];
      out_r01im <= in_factor[127:116];
    end
  end

endmodule
