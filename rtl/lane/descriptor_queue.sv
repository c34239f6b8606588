// =====================================================================
// descriptor_queue.sv   descriptors and scales of stored codewords
// =====================================================================

module descriptor_queue (
  input  logic        clk,
  input  logic        rst_n,
  // reset port, read by the checks alone
  input  logic        rst_async_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [31:0] push_descriptor,
  input  logic [3:0]  push_scale,
  input  logic        pop,

  output logic        full,
  output logic [31:0] head_descriptor,
  output logic [3:0]  head_scale
);

  localparam int ENTRIES = 8;

  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic [35:0] entry [ENTRIES];

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [35:0] value;

    always_ff @(posedge entry_clk) begin
      value <= {push_descriptor, push_scale};
    end

    assign entry[i] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count         <= 4'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (push && !pop) begin
        count <= count + 4'd1;
      end else if (pop && !push) begin
        count <= count - 4'd1;
      end
    end
  end

  assign full            = count[3];
  assign head_descriptor = entry[read_pointer][35:4];
  assign head_scale      = entry[read_pointer][3:0];

  // =====================================================================
  // Assertions
  // =====================================================================

  assert property (@(posedge clk) disable iff (!rst_n || !rst_async_n) !(push && full))
    else $error("descriptor queue overflow");

  assert property (@(posedge clk) disable iff (!rst_n || !rst_async_n) !(pop && count == 4'd0))
    else $error("descriptor queue underflow");

endmodule
