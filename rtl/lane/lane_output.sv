// =====================================================================
// lane_output.sv   codeword read sequencing and decoder port
// =====================================================================

module lane_output #(
  parameter int PREFETCH_DEPTH = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  // reset port, read by the checks alone
  input  logic        rst_async_n,
  input  logic        scan_en,

  input  logic        codeword_written,
  input  logic        write_valid,
  input  logic        write_bank,

  input  logic [31:0] queue_descriptor,
  input  logic [3:0]  queue_scale,
  output logic        queue_pop,

  output logic        read_issued,
  output logic [10:0] read_address,
  output logic        bank0_capture,
  output logic        bank1_capture,
  input  logic [63:0] bank0_read_data,
  input  logic [63:0] bank1_read_data,

  output logic        dec_valid,
  output logic [63:0] dec_data,
  output logic [31:0] dec_desc,
  output logic        dec_last,
  input  logic        dec_ready
);

  localparam int POINTER_WIDTH = $clog2(PREFETCH_DEPTH);
  localparam int COUNT_WIDTH   = $clog2(PREFETCH_DEPTH + 1);

  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(PREFETCH_DEPTH - 1);
  localparam logic [COUNT_WIDTH-1:0]   ENTRIES    = COUNT_WIDTH'(PREFETCH_DEPTH);

  // =====================================================================
  // Read sequencer
  // =====================================================================

  logic [3:0]             complete_count;
  logic                   reading;
  logic                   read_first;
  logic [9:0]             read_remaining;
  logic [3:0]             read_scale;
  logic [31:0]            read_descriptor;
  logic [COUNT_WIDTH-1:0] reserved;
  logic                   conflict;
  logic                   issue_last;
  logic                   start;
  logic [9:0]             words_less_one;
  logic                   prefetch_pop;

  // The writer owns a bank in a conflict cycle, so the read waits one cycle.
  assign conflict        = write_valid && (write_bank == read_address[0]);
  assign read_issued     = reading && reserved != ENTRIES && !conflict;
  assign issue_last      = read_issued && read_remaining == 10'd0;
  assign start           = (!reading || issue_last) && complete_count != 4'd0;
  assign queue_pop       = start;
  assign words_less_one  = 10'((queue_descriptor[29:16] - 14'd1) >> 4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete_count <= 4'd0;
      reading        <= 1'b0;
      read_first     <= 1'b0;
      read_remaining <= 10'd0;
      read_address   <= 11'd0;
      reserved       <= '0;
    end else begin
      if (codeword_written && !start) begin
        complete_count <= complete_count + 4'd1;
      end else if (start && !codeword_written) begin
        complete_count <= complete_count - 4'd1;
      end

      if (start) begin
        reading        <= 1'b1;
        read_first     <= 1'b1;
        read_remaining <= words_less_one;
      end else if (read_issued) begin
        reading        <= !issue_last;
        read_first     <= 1'b0;
        read_remaining <= read_remaining - 10'd1;
      end

      if (read_issued) begin
        read_address <= read_address + 11'd1;
      end

      if (read_issued && !prefetch_pop) begin
        reserved <= reserved + 1'b1;
      end else if (prefetch_pop && !read_issued) begin
        reserved <= reserved - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_scale      <= queue_scale;
      read_descriptor <= queue_descriptor;
    end
  end

  // =====================================================================
  // Read pipeline
  // =====================================================================

  // Stage 1 holds the bank request, stage 2 the macro access and stage 3
  // the captured word.
  logic       access_valid;
  logic       access_bank;
  logic       access_first;
  logic       access_last;
  logic [3:0] access_scale;
  logic       output_valid;
  logic       output_bank;
  logic       output_first;
  logic       output_last;
  logic [3:0] output_scale;
  logic       scale_valid;
  logic       scale_bank;
  logic       scale_first;
  logic       scale_last;
  logic [3:0] scale_factor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      output_valid <= 1'b0;
      scale_valid  <= 1'b0;
    end else begin
      access_valid <= read_issued;
      output_valid <= access_valid;
      scale_valid  <= output_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_bank  <= read_address[0];
    access_first <= read_first;
    access_last  <= issue_last;
    access_scale <= read_scale;
    output_bank  <= access_bank;
    output_first <= access_first;
    output_last  <= access_last;
    output_scale <= access_scale;
    scale_bank   <= output_bank;
    scale_first  <= output_first;
    scale_last   <= output_last;
    scale_factor <= output_scale;
  end

  assign bank0_capture = output_valid && !output_bank;
  assign bank1_capture = output_valid && output_bank;

  // =====================================================================
  // Scaling
  // =====================================================================

  logic [63:0] scale_input;
  logic [63:0] scaled_data;

  assign scale_input = scale_bank ? bank1_read_data : bank0_read_data;

  llr_scaler u_scaler (
    .llr_in  (scale_input),
    .scale   (scale_factor),
    .llr_out (scaled_data)
  );

  // =====================================================================
  // Prefetch queue
  // =====================================================================

  // Holds every word read ahead of the output buffer. Reads are reserved
  // against its free entries, so the decoder port can stop at any time.
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic [65:0]              entry [PREFETCH_DEPTH];
  logic                     spare_valid;
  logic [65:0]              pop_entry;
  logic                     pop_first;
  logic                     pop_last;
  logic [63:0]              pop_data;

  for (genvar i = 0; i < PREFETCH_DEPTH; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (scale_valid && write_pointer == POINTER_WIDTH'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [65:0] value;

    always_ff @(posedge entry_clk) begin
      value <= {scale_first, scale_last, scaled_data};
    end

    assign entry[i] = value;
  end

  // read mux defined for every pointer value, as the depth need not be a power of two
  always_comb begin
    pop_entry = entry[0];
    for (int i = 1; i < PREFETCH_DEPTH; i++) begin
      if (read_pointer == POINTER_WIDTH'(i)) begin
        pop_entry = entry[i];
      end
    end
  end

  assign prefetch_pop = count != '0 && !spare_valid;
  assign pop_first    = pop_entry[65];
  assign pop_last     = pop_entry[64];
  assign pop_data     = pop_entry[63:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (scale_valid) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (prefetch_pop) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      if (scale_valid && !prefetch_pop) begin
        count <= count + 1'b1;
      end else if (prefetch_pop && !scale_valid) begin
        count <= count - 1'b1;
      end
    end
  end

  // =====================================================================
  // Output buffer
  // =====================================================================

  // The reader may start the next codeword while words of this one are
  // still queued, so each codeword's descriptor is taken with its first word.
  logic [31:0] output_descriptor;
  logic [31:0] pop_descriptor;
  logic        spare_last;
  logic [63:0] spare_data;
  logic [31:0] spare_descriptor;
  logic        out_load;

  assign pop_descriptor = pop_first ? read_descriptor : output_descriptor;

  always_ff @(posedge clk) begin
    if (prefetch_pop && pop_first) begin
      output_descriptor <= read_descriptor;
    end
  end

  // dec_ready selects the buffer moves directly, and all else is registered.
  assign out_load = !dec_valid || dec_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid   <= 1'b0;
      dec_last    <= 1'b0;
      spare_valid <= 1'b0;
      spare_last  <= 1'b0;
    end else begin
      // The head entry is unwritten until its first word, so its last flag
      // is loaded only with a pop.
      if (out_load) begin
        dec_valid <= spare_valid || prefetch_pop;
        dec_last  <= spare_valid ? spare_last : prefetch_pop && pop_last;
      end
      if (spare_valid) begin
        spare_valid <= !out_load;
      end else begin
        spare_valid <= prefetch_pop && !out_load;
        spare_last  <= prefetch_pop && pop_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      dec_data <= spare_valid ? spare_data : pop_data;
      dec_desc <= spare_valid ? spare_descriptor : pop_descriptor;
    end
    if (!spare_valid) begin
      spare_data       <= pop_data;
      spare_descriptor <= pop_descriptor;
    end
  end

  // =====================================================================
  // Assertions
  // =====================================================================

  // Words counted at the port from each codeword's first word.
  logic [10:0] port_words;
  logic [13:0] port_length;

  assign port_length = dec_desc[29:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_words <= 11'd0;
    end else if (dec_valid && dec_ready) begin
      port_words <= dec_last ? 11'd0 : port_words + 11'd1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !rst_async_n)
                   (dec_valid && dec_ready) |-> (dec_last == ({port_words, 4'b0000} + 15'd16 >= {1'b0, port_length})))
    else $error("decoder last flag not on the codeword's last word");

  assert property (@(posedge clk) disable iff (!rst_n || !rst_async_n) !(scale_valid && count == ENTRIES && !prefetch_pop))
    else $error("prefetch queue overflow");

endmodule
