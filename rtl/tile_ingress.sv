// Boundary registers, tone buffer and factor-store access of the tile.
module tile_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tone_valid,
  input  logic [47:0]  tone_data,
  input  logic [9:0]   tone_addr,
  input  logic [21:0]  tone_cfg,
  input  logic         tone_first,
  input  logic         fac_valid,
  input  logic [9:0]   fac_addr,
  input  logic [127:0] fac_data,
  output logic         read_enable,
  output logic [9:0]   read_address,
  output logic         write_enable,
  output logic [9:0]   write_address,
  output logic [127:0] write_data,
  input  logic [127:0] read_data,
  output logic         tone_out_valid,
  output logic         tone_out_first,
  output logic [21:0]  tone_out_cfg,
  output logic [47:0]  tone_out_data,
  output logic [127:0] tone_out_factor
);

  logic         tone_valid_q;
  logic [47:0]  tone_data_q;
  logic [9:0]   tone_addr_q;
  logic [21:0]  tone_cfg_q;
  logic         tone_first_q;
  logic         fac_valid_q;
  logic [9:0]   fac_addr_q;
  logic [127:0] fac_data_q;
  logic         held_valid;

  // BOUNDARY REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tone_valid_q <= 1'b0;
      fac_valid_q  <= 1'b0;
    end else begin
      tone_valid_q <= tone_valid;
      fac_valid_q  <= fac_valid;
    end
  end

  always_ff @(posedge clk) begin
    tone_data_q  <= tone_data;
    tone_addr_q  <= tone_addr;
    tone_cfg_q   <= tone_cfg;
    tone_first_q <= tone_first;
    fac_addr_q   <= fac_addr;
    fac_data_q   <= fac_data;
  end

  // FACTOR STORE ACCESS
  assign read_enable   = tone_valid_q;
  assign read_address  = tone_addr_q;
  assign write_enable  = fac_valid_q;
  assign write_address = fac_addr_q;
  assign write_data    = fac_data_q;

  // TONE BUFFER
  // The buffer holds the tone until the next one arrives, at least 12 cycles
  // later, and rotation_unit relies on that hold for its second row.
  always_ff @(posedge clk) begin
    if (tone_valid_q) begin
      tone_out_data  <= tone_data_q;
      tone_out_cfg   <= tone_cfg_q;
      tone_out_first <= tone_first_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid     <= 1'b0;
      tone_out_valid <= 1'b0;
    end else begin
      held_valid     <= tone_valid_q;
      tone_out_valid <= held_valid;
    end
  end

  assign tone_out_factor = read_data;

endmodule
