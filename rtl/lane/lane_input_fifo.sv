// =====================================================================
// lane_input_fifo.sv   lane input queue and credit return
// =====================================================================

module lane_input_fifo #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic        push_first,
  input  logic        push_last,
  input  logic [63:0] push_data,
  input  logic [31:0] push_descriptor,
  input  logic [3:0]  push_scale,

  input  logic        pop,
  output logic        empty,
  output logic        full,
  output logic        head_valid,
  output logic        head_first,
  output logic        head_last,
  output logic [63:0] head_data,

  output logic        codeword_valid,
  output logic        codeword_full,
  output logic [31:0] codeword_descriptor,
  output logic [3:0]  codeword_scale,
  output logic [10:0] codeword_words,
  output logic [8:0]  codeword_pairs,
  output logic [6:0]  codeword_columns,

  output logic        credit
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);

  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(DEPTH - 1);
  localparam logic [COUNT_WIDTH-1:0]   ENTRIES    = COUNT_WIDTH'(DEPTH);

  // =====================================================================
  // Word entries
  // =====================================================================

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic [65:0]              entry [DEPTH];
  logic [65:0]              head_entry;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_WIDTH'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [65:0] value;

    always_ff @(posedge entry_clk) begin
      value <= {push_first, push_last, push_data};
    end

    assign entry[i] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  assign empty      = (count == '0);
  assign full       = (count == ENTRIES);
  assign head_valid = !empty;
  // read mux defined for every pointer value, as the depth need not be a power of two
  always_comb begin
    head_entry = entry[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (read_pointer == POINTER_WIDTH'(i)) begin
        head_entry = entry[i];
      end
    end
  end

  assign head_first = head_entry[65];
  assign head_last  = head_entry[64];
  assign head_data  = head_entry[63:0];

  // =====================================================================
  // Codeword start queue
  // =====================================================================

  // One entry for each codeword start held in the FIFO. Codewords are at
  // least 18 words long, so two entries cover any depth up to 36.
  logic [13:0] push_length;
  logic [10:0] push_words;
  logic [8:0]  push_pairs;
  logic [6:0]  push_columns;
  logic [62:0] start_entry [2];
  logic        start_write_pointer;
  logic        start_read_pointer;
  logic [1:0]  start_count;
  logic        start_push;
  logic        start_pop;

  assign push_length = push_descriptor[29:16];
  assign push_words   = 11'(({1'b0, push_length} + 15'd15) >> 4);
  assign push_pairs   = 9'((push_length - 14'd1) >> 5);
  assign push_columns = 7'(({1'b0, push_length} + 15'd223) >> 8);
  assign start_push   = push && push_first;
  assign start_pop    = pop && head_first;

  for (genvar i = 0; i < 2; i++) begin : g_start_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (start_push && start_write_pointer == 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [62:0] value;

    always_ff @(posedge entry_clk) begin
      value <= {push_descriptor, push_scale, push_words, push_pairs, push_columns};
    end

    assign start_entry[i] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_write_pointer <= 1'b0;
      start_read_pointer  <= 1'b0;
      start_count         <= 2'd0;
    end else begin
      if (start_push) begin
        start_write_pointer <= !start_write_pointer;
      end
      if (start_pop) begin
        start_read_pointer <= !start_read_pointer;
      end
      if (start_push && !start_pop) begin
        start_count <= start_count + 2'd1;
      end else if (start_pop && !start_push) begin
        start_count <= start_count - 2'd1;
      end
    end
  end

  assign codeword_valid      = (start_count != 2'd0);
  assign codeword_full       = start_count[1];
  assign codeword_descriptor = start_entry[start_read_pointer][62:31];
  assign codeword_scale      = start_entry[start_read_pointer][30:27];
  assign codeword_words      = start_entry[start_read_pointer][26:16];
  assign codeword_pairs      = start_entry[start_read_pointer][15:7];
  assign codeword_columns    = start_entry[start_read_pointer][6:0];

  // =====================================================================
  // Credit return
  // =====================================================================

  logic [1:0]             startup_count;
  logic                   started;
  logic [COUNT_WIDTH-1:0] credits_owed;
  logic                   credit_send;

  assign credit_send = pop || credits_owed != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      startup_count <= 2'd0;
      started       <= 1'b0;
      credits_owed  <= '0;
      credit        <= 1'b0;
    end else begin
      credit <= credit_send;
      if (!started) begin
        startup_count <= startup_count + 2'd1;
        if (startup_count == 2'd2) begin
          started      <= 1'b1;
          credits_owed <= ENTRIES;
        end
      end else if (!pop && credits_owed != '0) begin
        credits_owed <= credits_owed - 1'b1;
      end
    end
  end

endmodule
