// Scan shift driver that measures each chain's length and polarity and compares a random pattern.
module scan_shift #(
  parameter int CHAINS = 8
) (
  output logic              clk,
  output logic              scan_en,
  output logic              test_mode,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int                depth;
  int                pattern;
  int                seed;
  int                length     [CHAINS];
  int                inversions [CHAINS];
  int                flushed    [CHAINS];
  int                compared   [CHAINS];
  int                errors     [CHAINS];
  int                first      [CHAINS];
  int                longest;
  logic [CHAINS-1:0] settled;
  logic [CHAINS-1:0] observed;
  logic [CHAINS-1:0] sent [];

  // One shift cycle, with scan_out sampled just before the rising edge
  task automatic shift(input logic [CHAINS-1:0] value);
    scan_in = value;
    #4;
    observed = scan_out;
    #1 clk = 1'b1;
    #5 clk = 1'b0;
  endtask

  initial begin
    clk = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;

    // SETTINGS
    if (!$value$plusargs("depth=%d", depth)) depth = 0;
    if (!$value$plusargs("pattern=%d", pattern)) pattern = 1024;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k])) length[k] = -1;
      if (!$value$plusargs($sformatf("inversions%0d=%%d", k), inversions[k])) inversions[k] = 0;
      longest = (length[k] > longest) ? length[k] : longest;
      flushed[k] = -1;
      compared[k] = 0;
      errors[k] = 0;
      first[k] = -1;
    end
    if (depth <= longest) begin
      $display("SCAN error depth %0d does not exceed the longest chain %0d", depth, longest);
      $finish;
    end

    // FLUSH WITH ZEROS, THEN A STEP TO ONES
    repeat (depth) shift('0);
    settled = observed;
    for (int cycle = 0; cycle < depth; cycle++) begin
      shift('1);
      for (int k = 0; k < CHAINS; k++) begin
        if (flushed[k] < 0 && observed[k] != settled[k]) flushed[k] = cycle;
      end
    end

    // RANDOM PATTERN
    void'($urandom(seed));
    sent = new[longest + pattern];
    for (int cycle = 0; cycle < longest + pattern; cycle++) begin
      sent[cycle] = CHAINS'($urandom);
      shift(sent[cycle]);
      for (int k = 0; k < CHAINS; k++) begin
        if (length[k] >= 0 && cycle >= length[k]) begin
          compared[k]++;
          if (observed[k] != (sent[cycle - length[k]][k] ^ inversions[k][0])) begin
            if (errors[k] == 0) first[k] = cycle - length[k];
            errors[k]++;
          end
        end
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("SCAN chain=%0d flushed=%0d parity=%0d compared=%0d errors=%0d first=%0d",
               k, flushed[k], settled[k], compared[k], errors[k], first[k]);
    end
    $display("SCAN done");
    $finish;
  end

endmodule
