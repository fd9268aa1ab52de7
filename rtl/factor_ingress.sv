// Factor port with the load window and routing of word j to tile j mod 4.
module factor_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fac_valid,
  input  logic [127:0] fac_data,
  input  logic         fac_first,
  input  logic         fac_last,
  output logic         fac_ready,
  input  logic         admit,
  input  logic         tone_transfer,
  output logic         load_pending,
  output logic [3:0]   route_valid,
  output logic [9:0]   route_addr,
  output logic [127:0] route_data
);

  // WINDOW CONTROL
  logic       transfer;
  logic       window;       // a load is pending or under way
  logic [1:0] quiet;        // cycles since the last admission, saturating
  logic       window_start;
  logic       ready_next;

  assign transfer = fac_valid & fac_ready;
  assign load_pending = (window | (fac_valid & fac_first)) & ~(transfer & fac_last);

  // A tone taken at this edge is admitted before the load, so it also holds
  // fac_ready low until its factors have been read.
  assign window_start = quiet == 2'd3 && !admit && !tone_transfer;
  assign ready_next = load_pending ? (fac_ready | window_start) : (fac_valid & ~fac_first & ~transfer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window <= 1'b0;
      fac_ready <= 1'b0;
      quiet <= 2'd3;
    end else begin
      window <= load_pending;
      fac_ready <= ready_next;
      if (admit) begin
        quiet <= 2'd0;
      end else if (quiet != 2'd3) begin
        quiet <= quiet + 2'd1;
      end
    end
  end

  // PORT REGISTER
  logic         port_valid;
  logic         port_first;
  logic [127:0] port_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= transfer & (window | fac_first);
    end
  end

  always_ff @(posedge clk) begin
    port_first <= fac_first;
    port_data <= fac_data;
  end

  // WORD COUNT
  logic [11:0] word_count;  // index of the next word in the window
  logic [11:0] word_index;

  assign word_index = port_first ? 12'd0 : word_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count <= 12'd0;
    end else if (port_valid) begin
      word_count <= word_index + 12'd1;
    end
  end

  // ROUTING REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route_valid <= 4'b0000;
    end else begin
      route_valid <= {4{port_valid}} & (4'b0001 << word_index[1:0]);
    end
  end

  always_ff @(posedge clk) begin
    route_addr <= word_index[11:2];
    route_data <= port_data;
  end

endmodule
