// Configuration registers written by in-band configuration words.
module config_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        config_valid,
  input  logic [47:0] config_word,
  output logic [21:0] tone_config
);

  logic [2:0]      stream0_code;
  logic [2:0]      stream1_code;
  logic [7:0]      llr_scale;
  logic [7:0]      noise_scale;
  logic [7:0]      llr_scale_next;
  logic [9:0]      llr_scale_triple;   // 3 x LLR scale for the radix-4 digits
  logic [3:0][9:0] multiple;
  logic [11:0]     product_low;
  logic [11:0]     product_high;
  logic [6:0]      sum_low;
  logic [5:0]      sum_high;
  logic [5:0]      sum_high_carry;
  logic            code_write;
  logic            llr_scale_write;
  logic            noise_scale_write;

  // WRITE ENABLES
  // Code 7 is reserved, so a word carrying it in either field keeps both codes
  assign code_write = config_valid & config_word[40] & (config_word[2:0] != 3'd7) & (config_word[6:4] != 3'd7);
  assign llr_scale_write = config_valid & config_word[41];
  assign noise_scale_write = config_valid & config_word[42];
  assign llr_scale_next = llr_scale_write ? config_word[15:8] : llr_scale;

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream0_code <= 3'd6;
      stream1_code <= 3'd6;
      llr_scale <= 8'd16;
      noise_scale <= 8'd16;
    end else begin
      if (code_write) begin
        stream0_code <= config_word[2:0];
        stream1_code <= config_word[6:4];
      end
      llr_scale <= llr_scale_next;
      if (noise_scale_write) begin
        noise_scale <= config_word[23:16];
      end
    end
  end

  // COMBINED SCALE
  // S = LLR scale x noise scale takes three stages so that a tone accepted
  // two cycles after a configuration word carries the new product: the
  // triple of the LLR scale with the scales, radix-4 partial products, then
  // the final addition in front of the routing register.
  always_ff @(posedge clk) begin
    llr_scale_triple <= {2'b00, llr_scale_next} + {1'b0, llr_scale_next, 1'b0};
  end

  always_comb begin
    for (int digit = 0; digit < 4; digit++) begin
      case (noise_scale[2 * digit +: 2])
        2'd0:    multiple[digit] = 10'd0;
        2'd1:    multiple[digit] = {2'b00, llr_scale};
        2'd2:    multiple[digit] = {1'b0, llr_scale, 1'b0};
        default: multiple[digit] = llr_scale_triple;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    product_low <= {2'b00, multiple[0]} + {multiple[1], 2'b00};
    product_high <= {2'b00, multiple[2]} + {multiple[3], 2'b00};
  end

  // Carry-select in two halves
  assign sum_low = {1'b0, product_low[9:4]} + {1'b0, product_high[5:0]};
  assign sum_high = {4'd0, product_low[11:10]} + product_high[11:6];
  assign sum_high_carry = sum_high + 6'd1;

  assign tone_config = {sum_low[6] ? sum_high_carry : sum_high, sum_low[5:0], product_low[3:0], stream1_code, stream0_code};

endmodule
