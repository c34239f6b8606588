// =====================================================================
// codeword_bank_port.sv   codeword bank with its interface flops
// =====================================================================

module codeword_bank_port (
  input  logic        clk,
  input  logic        rst_n,
  // reset port, read by the checks alone
  input  logic        rst_async_n,
  input  logic        scan_en,

  input  logic        write_request,
  input  logic [9:0]  write_row,
  input  logic [63:0] write_data,
  input  logic        read_request,
  input  logic [9:0]  read_row,

  input  logic        capture,
  output logic [63:0] read_data
);

  // =====================================================================
  // Macro input flops
  // =====================================================================

  logic        enable;
  logic        write_enable;
  logic [9:0]  address;
  logic [63:0] data;
  logic        address_clk;
  logic        data_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable       <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      enable       <= write_request || read_request;
      write_enable <= write_request;
    end
  end

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (write_request || read_request),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address <= write_request ? write_row : read_row;
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write_request),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= write_data;
  end

  // =====================================================================
  // Macro and read capture
  // =====================================================================

  logic [63:0] bank_read_data;
  logic        capture_clk;

  sram_codeword_bank u_bank (
    .clk          (clk),
    .enable       (enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (data),
    .read_data    (bank_read_data)
  );

  // The read access takes up to 7.44 ns at the slow corner, so each output
  // bit goes straight into its capture flop.
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= bank_read_data;
  end

  // =====================================================================
  // Assertions
  // =====================================================================

  assert property (@(posedge clk) disable iff (!rst_n || !rst_async_n) !(write_request && read_request))
    else $error("bank conflict reached the bank port");

endmodule
