// =====================================================================
// llr_scaler.sv   profile scaling of sixteen four-bit LLRs
// =====================================================================

module llr_scaler (
  input  logic [63:0] llr_in,
  input  logic [3:0]  scale,
  output logic [63:0] llr_out
);

  logic signed [4:0] factor;

  assign factor = {1'b0, scale};

  for (genvar j = 0; j < 16; j++) begin : g_llr
    logic signed [3:0] llr;
    logic signed [8:0] product;
    logic signed [6:0] quotient;

    assign llr      = llr_in[4*j+3:4*j];
    assign product  = llr * factor;
    assign quotient = 7'(product >>> 2);

    // saturate to -8 and +7
    always_comb begin
      if (quotient > 7'sd7) begin
        llr_out[4*j+3:4*j] = 4'sd7;
      end else if (quotient < -7'sd8) begin
        llr_out[4*j+3:4*j] = -4'sd8;
      end else begin
        llr_out[4*j+3:4*j] = quotient[3:0];
      end
    end
  end

endmodule
