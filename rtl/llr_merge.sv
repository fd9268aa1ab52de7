// In-order merge of the four tile LLR streams with per-tile reservations.
module llr_merge (
  input  logic              clk,
  input  logic              fifo_clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              admit,
  input  logic [1:0]        admit_tile,
  input  logic [3:0]        return_valid,
  input  logic [3:0][143:0] return_data,
  input  logic [3:0]        return_first,
  output logic              fifo_write,
  output logic [3:0][2:0]   reserve_count,
  output logic              llr_valid,
  output logic [143:0]      llr_data,
  output logic              llr_first,
  input  logic              llr_ready
);

  // TILE FIFOS
  logic [144:0] fifo_entry [4][4];  // first flag above the LLR word
  logic [2:0]   write_pointer [4];
  logic [2:0]   read_pointer [4];
  logic [3:0]   fifo_nonempty;

  assign fifo_write = |return_valid;

  // Each entry loads on its own gate behind the unit gate, so its data
  // flip-flops need no enable mux.
  for (genvar tile = 0; tile < 4; tile++) begin : g_tile
    for (genvar entry = 0; entry < 4; entry++) begin : g_entry
      logic         entry_clk;
      logic [144:0] entry_word;

      clock_gate u_entry_gate (
        .clk         (fifo_clk),
        .enable      (return_valid[tile] && write_pointer[tile][1:0] == 2'(entry)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_word <= {return_first[tile], return_data[tile]};
      end

      assign fifo_entry[tile][entry] = entry_word;
    end
  end

  always_comb begin
    for (int tile = 0; tile < 4; tile++) begin
      fifo_nonempty[tile] = write_pointer[tile] != read_pointer[tile];
    end
  end

  // ADMISSION ORDER
  logic [15:0][1:0] order_tile;
  logic [4:0]       order_write;
  logic [4:0]       order_read;
  logic [1:0]       head_tile;
  logic             head_valid;
  logic             pop;

  always_ff @(posedge clk) begin
    if (admit) begin
      order_tile[order_write[3:0]] <= admit_tile;
    end
  end

  // The head registers are stale for one cycle after a pop, but the output
  // register is full in that cycle, so nothing reads them.
  always_ff @(posedge clk) begin
    head_tile <= order_tile[order_read[3:0]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= 5'd0;
      order_read <= 5'd0;
      head_valid <= 1'b0;
    end else begin
      if (admit) begin
        order_write <= order_write + 5'd1;
      end
      if (pop) begin
        order_read <= order_read + 5'd1;
      end
      head_valid <= order_write != order_read;
    end
  end

  // FIFO POINTERS
  always_ff @(posedge clk) begin
    for (int tile = 0; tile < 4; tile++) begin
      if (!rst_n) begin
        write_pointer[tile] <= 3'd0;
        read_pointer[tile] <= 3'd0;
      end else begin
        if (return_valid[tile]) begin
          write_pointer[tile] <= write_pointer[tile] + 3'd1;
        end
        if (pop && head_tile == 2'(tile)) begin
          read_pointer[tile] <= read_pointer[tile] + 3'd1;
        end
      end
    end
  end

  // HEAD WORD
  // One AND-OR level over all sixteen entries keeps the read path short.
  logic [3:0]   read_select [4];
  logic [144:0] head_word;

  always_comb begin
    head_word = '0;
    for (int tile = 0; tile < 4; tile++) begin
      for (int entry = 0; entry < 4; entry++) begin
        read_select[tile][entry] = head_tile == 2'(tile) && read_pointer[tile][1:0] == 2'(entry);
        head_word = head_word | ({145{read_select[tile][entry]}} & fifo_entry[tile][entry]);
      end
    end
  end

  // OUTPUT REGISTER
  // It loads only while empty, so llr_ready reaches just the valid flag and
  // the departure flag. A word is then followed by at least one empty cycle.
  logic [1:0] output_tile;

  assign pop = ~llr_valid & head_valid & fifo_nonempty[head_tile];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
    end else begin
      llr_valid <= pop | (llr_valid & ~llr_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (!llr_valid) begin
      llr_first <= head_word[144];
      llr_data <= head_word[143:0];
      output_tile <= head_tile;
    end
  end

  // RESERVATIONS
  // A departure is registered and subtracted from the reported count in the
  // cycle after it, so the count matches the port without llr_ready in the
  // counter logic.
  logic            departed;
  logic [3:0][2:0] reserved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      departed <= 1'b0;
    end else begin
      departed <= llr_valid & llr_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      for (int tile = 0; tile < 4; tile++) begin
        reserved[tile] <= reserve_count[tile] + {2'b00, admit && admit_tile == 2'(tile)};
      end
    end
  end

  always_comb begin
    for (int tile = 0; tile < 4; tile++) begin
      reserve_count[tile] = reserved[tile] - {2'b00, departed && output_tile == 2'(tile)};
    end
  end

endmodule
