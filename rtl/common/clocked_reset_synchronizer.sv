// =====================================================================
// clocked_reset_synchronizer.sv   reset with clocked assertion and release
// =====================================================================

module clocked_reset_synchronizer (
  input  logic clk,
  input  logic rst_async_n,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_sync_n,
  output logic rst_test_n
);

  logic stage1;
  logic stage2;

  // No asynchronous clear, so that the output changes only after a clock
  // edge, in assertion as in release.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  // scan controls the reset from the port in test mode
  assign rst_sync_n = test_mode ? rst_async_n : stage2;
  assign rst_test_n = test_mode ? rst_async_n : 1'b1;

endmodule
