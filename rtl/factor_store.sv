// Four-bank factor memory with a registered read port.
module factor_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         read_enable,
  input  logic [9:0]   read_address,
  input  logic         write_enable,
  input  logic [9:0]   write_address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic [9:0]   address;
  logic [3:0]   bank_enable;
  logic [127:0] bank_data [4];
  logic         read_pending;
  logic [1:0]   read_bank;

  // BANK DECODE
  assign address = write_enable ? write_address : read_address;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_enable[b] = (read_enable | write_enable) & (address[9:8] == 2'(b));
    end
  end

  // BANKS
  sram_256x128 u_bank0 (
    .clk          (clk),
    .chip_enable  (bank_enable[0]),
    .write_enable (write_enable),
    .address      (address[7:0]),
    .write_data   (write_data),
    .read_data    (bank_data[0])
  );

  sram_256x128 u_bank1 (
    .clk          (clk),
    .chip_enable  (bank_enable[1]),
    .write_enable (write_enable),
    .address      (address[7:0]),
    .write_data   (write_data),
    .read_data    (bank_data[1])
  );

  sram_256x128 u_bank2 (
    .clk          (clk),
    .chip_enable  (bank_enable[2]),
    .write_enable (write_enable),
    .address      (address[7:0]),
    .write_data   (write_data),
    .read_data    (bank_data[2])
  );

  sram_256x128 u_bank3 (
    .clk          (clk),
    .chip_enable  (bank_enable[3]),
    .write_enable (write_enable),
    .address      (address[7:0]),
    .write_data   (write_data),
    .read_data    (bank_data[3])
  );

  // READ SELECT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= read_address[9:8];
  end

  // Load only after a read, as a disabled macro leaves its output undefined.
  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= bank_data[read_bank];
    end
  end

endmodule
