// =====================================================================
// input_skid_buffer.sv   two-entry demapper input buffer
// =====================================================================

module input_skid_buffer #(
  parameter int WIDTH = 66
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  input  logic             advance,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] entry [2];
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       count;
  logic             push;
  logic             pop;
  logic [1:0]       count_next;

  assign push       = in_valid & in_ready;
  assign pop        = advance & (count != 2'd0);
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  // entry storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= in_data;
    end
  end

  // pointers and ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= 2'd0;
      in_ready      <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      count    <= count_next;
      in_ready <= (count_next != 2'd2);
      assert (!(push && count == 2'd2))
        else $error("input_skid_buffer: push into a full buffer");
    end
  end

  assign out_valid = (count != 2'd0);
  assign out_data  = entry[read_pointer];

endmodule
