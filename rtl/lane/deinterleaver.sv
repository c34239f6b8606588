// =====================================================================
// deinterleaver.sv   offset sequence and circular store writes
// =====================================================================

module deinterleaver (
  input  logic        clk,
  input  logic        rst_n,
  // reset port, read by the checks alone
  input  logic        rst_async_n,
  input  logic        scan_en,

  input  logic        head_valid,
  input  logic        head_first,
  input  logic        head_last,
  input  logic [63:0] head_data,
  input  logic        codeword_valid,
  input  logic [13:0] codeword_length,
  input  logic [10:0] codeword_words,
  input  logic [8:0]  codeword_pairs,
  input  logic [6:0]  codeword_columns,
  input  logic [13:0] input_length,
  output logic        pop,

  input  logic        queue_full,
  output logic        queue_push,

  input  logic        read_issued,
  input  logic [10:0] read_address,

  output logic        write_valid,
  output logic        write_first,
  output logic [10:0] write_address,
  output logic [63:0] write_data,
  output logic        codeword_written,
  output logic        region_free
);

  localparam logic [11:0] STORE_WORDS = 12'd2048;

  // =====================================================================
  // Codeword start check
  // =====================================================================

  // A codeword of L LLRs needs ceil(L/16) words, which fit exactly when
  // L <= 16 * free words, so the check needs no adder.
  logic        start_allowed;
  logic        start;
  logic [11:0] free_words;
  logic [13:0] candidate_length;

  assign candidate_length = codeword_valid ? codeword_length : input_length;
  assign region_free      = ({2'b00, candidate_length} <= {free_words, 4'b0000}) && !queue_full;

  assign pop        = head_valid && (!head_first || start_allowed);
  assign start      = pop && head_first;
  assign queue_push = start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_allowed <= 1'b0;
    end else begin
      start_allowed <= region_free;
    end
  end

  // =====================================================================
  // Store allocation
  // =====================================================================

  logic [10:0] write_base;
  logic [10:0] next_base;
  logic [10:0] write_words;
  logic [11:0] free_after_read;
  logic [11:0] free_after_start;

  // Both sums are formed ahead of the start decision, which only selects.
  assign free_after_read  = free_words + {11'd0, read_issued};
  assign free_after_start = free_after_read - {1'b0, codeword_words};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_base  <= 11'd0;
      next_base   <= 11'd0;
      write_words <= 11'd0;
      free_words  <= STORE_WORDS;
    end else begin
      if (start) begin
        write_base  <= next_base;
        next_base   <= next_base + codeword_words;
        write_words <= codeword_words;
      end
      free_words <= start ? free_after_start : free_after_read;
    end
  end

  // =====================================================================
  // Offset sequence
  // =====================================================================

  typedef enum logic [1:0] {
    PAIR_EVEN,
    PAIR_ODD,
    TAIL
  } offset_state_t;

  offset_state_t offset_state;
  logic [9:0]    even_offset;
  logic [9:0]    column;
  logic [9:0]    two_columns;
  logic [9:0]    two_pairs;
  logic [9:0]    row_limit;
  logic [9:0]    column_limit;
  logic [9:0]    next_even;
  logic [9:0]    next_column;
  logic          next_tail;
  logic [9:0]    offset;
  logic [9:0]    row_down;
  logic [9:0]    column_up;
  logic          row_ok;
  logic          column_ok;

  assign offset = start ? 10'd0 : {even_offset[9:1], even_offset[0] | (offset_state == PAIR_ODD)};

  // Next pair one cycle ahead: an odd word always separates two pair moves.
  assign row_down  = even_offset + two_columns;
  assign column_up = column + 10'd2;
  assign row_ok    = even_offset < row_limit;
  assign column_ok = column < column_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_state <= PAIR_EVEN;
      even_offset  <= 10'd0;
      column       <= 10'd0;
      two_columns  <= 10'd0;
      two_pairs    <= 10'd0;
      row_limit    <= 10'd0;
      column_limit <= 10'd0;
      next_even    <= 10'd0;
      next_column  <= 10'd0;
      next_tail    <= 1'b0;
    end else if (start) begin
      offset_state <= PAIR_ODD;
      even_offset  <= 10'd0;
      column       <= 10'd0;
      two_columns  <= {2'b00, codeword_columns, 1'b0};
      two_pairs    <= {codeword_pairs, 1'b0};
      row_limit    <= {codeword_pairs - {2'b00, codeword_columns}, 1'b0};
      column_limit <= {2'b00, codeword_columns - 7'd1, 1'b0};
      next_even    <= {2'b00, codeword_columns, 1'b0};
      next_column  <= 10'd0;
      next_tail    <= 1'b0;
    end else begin
      if (pop) begin
        case (offset_state)
          PAIR_EVEN: begin
            offset_state <= PAIR_ODD;
          end
          PAIR_ODD: begin
            even_offset  <= next_even;
            column       <= next_column;
            offset_state <= next_tail ? TAIL : PAIR_EVEN;
          end
          default: begin
            even_offset <= even_offset + 10'd1;
          end
        endcase
      end
      next_even   <= row_ok ? row_down : (column_ok ? column_up : two_pairs);
      next_column <= row_ok ? column : column_up;
      next_tail   <= !row_ok && !column_ok;
    end
  end

  // =====================================================================
  // Write stage
  // =====================================================================

  logic       stage_valid;
  logic       stage_first;
  logic       stage_last;
  logic [9:0] stage_offset;
  logic       stage_clk;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    write_data   <= head_data;
    stage_offset <= offset;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_first <= 1'b0;
      stage_last  <= 1'b0;
    end else begin
      stage_valid <= pop;
      stage_first <= start;
      stage_last  <= pop && head_last;
    end
  end

  assign write_valid      = stage_valid;
  assign write_first      = stage_valid && stage_first;
  assign write_address    = write_base + {1'b0, stage_offset};
  assign codeword_written = stage_valid && stage_last;

  // =====================================================================
  // Assertions
  // =====================================================================

  // Unread words lie in the circular span that starts at the read address.
  // The word written must fall in the newest codeword's part of that span.
  logic [10:0] store_distance;
  logic [11:0] unread_words;

  assign store_distance = write_address - read_address;
  assign unread_words   = STORE_WORDS - free_words;

  assert property (@(posedge clk) disable iff (!rst_n || !rst_async_n) stage_valid |-> {1'b0, store_distance} < unread_words)
    else $error("write outside the allocated store region");

  assert property (@(posedge clk) disable iff (!rst_n || !rst_async_n)
                   stage_valid |-> {1'b0, store_distance} + {1'b0, write_words} >= unread_words)
    else $error("write into a region holding unread words");

  assert property (@(posedge clk) disable iff (!rst_n || !rst_async_n) stage_valid |-> {1'b0, stage_offset} < write_words)
    else $error("deinterleaved offset beyond the codeword");

  assert property (@(posedge clk) disable iff (!rst_n || !rst_async_n) start |-> {1'b0, codeword_words} <= free_words)
    else $error("codeword started without a free region");

  assert property (@(posedge clk) disable iff (!rst_n || !rst_async_n) codeword_written |-> {1'b0, stage_offset} == write_words - 11'd1)
    else $error("last channel word is not the last offset");

endmodule
