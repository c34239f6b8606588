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
  // The selects are kit cells, so that synthesis cannot fold the reset port
  // into the logic that reads them, where test_mode = 0 would no longer
  // block it.
  sg13g2_mux2_1   u_sync_select (.A0(stage2), .A1(rst_async_n), .S(test_mode), .X(rst_sync_n));
  sg13g2_nand2b_1 u_test_select (.A_N(rst_async_n), .B(test_mode), .Y(rst_test_n));

endmodule
