// Two-stage reset synchronizer with a test-mode bypass.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage_first;
  logic stage_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_first <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first <= 1'b1;
      stage_second <= stage_first;
    end
  end

  // Scan drives the reset straight from the port
  assign rst_sync_n = test_mode ? rst_n : stage_second;

endmodule
