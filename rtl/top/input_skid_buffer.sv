// =====================================================================
// input_skid_buffer.sv   two-entry demapper input buffer
// =====================================================================

module input_skid_buffer #(
  parameter int WIDTH = 67
) (
  input  logic             clk,
  input  logic             rst_n,
  // reset port, read by the checks alone
  input  logic             rst_async_n,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  input  logic             advance,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             skid_full
);

  // The output entry is read straight from its register, because its word
  // and frame flag feed the whole of stage 2. The skid entry catches the
  // word that arrives while the output entry waits.
  logic [WIDTH-1:0] skid_data;
  logic             skid_valid;
  logic             push;
  logic             pop;
  logic             load_output;
  logic             load_skid;
  logic             output_next;
  logic             skid_next;

  assign push        = in_valid & in_ready;
  assign pop         = advance & out_valid;
  assign load_output = (pop & skid_valid) | (push & (!out_valid | pop));
  assign load_skid   = push & out_valid & !pop;
  assign output_next = skid_valid | push | (out_valid & !pop);
  assign skid_next   = (skid_valid & !pop) | load_skid;
  assign skid_full   = skid_valid;

  // entry storage
  always_ff @(posedge clk) begin
    if (load_output) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (load_skid) begin
      skid_data <= in_data;
    end
  end

  // occupancy and ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      out_valid  <= output_next;
      skid_valid <= skid_next;
      in_ready   <= !skid_next;
      assert (!rst_async_n || !(push && skid_valid))
        else $error("input_skid_buffer: push into a full buffer");
    end
  end

endmodule
