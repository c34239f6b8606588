// =====================================================================
// fec_lane.sv   deinterleaver and decoder port lane partition
// =====================================================================

module fec_lane (
  input  logic        clk_core,
  // The checks read the reset port as well as the synchronized reset,
  // because the synchronizer holds no known value before the first edge.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_core_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        test_mode,
  input  logic        scan_en,
  // chains are stitched after placement, so the scan inputs have no load here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]  scan_out,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [63:0] in_data,
  input  logic [31:0] in_desc,
  input  logic [3:0]  in_scale,
  output logic        in_credit,

  output logic        dec_valid,
  output logic [63:0] dec_data,
  output logic [31:0] dec_desc,
  output logic        dec_last,
  input  logic        dec_ready
);

  localparam int FIFO_DEPTH = 20;

  // =====================================================================
  // Reset and scan
  // =====================================================================

  // The assertions' disable condition is the only synchronous use of the reset.
  /* verilator lint_off SYNCASYNCNET */
  logic rst_n;
  /* verilator lint_on SYNCASYNCNET */

  reset_synchronizer u_reset (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_n)
  );

  assign scan_out = 5'd0;

  // =====================================================================
  // Lane input register
  // =====================================================================

  logic        input_valid;
  logic        input_first;
  logic        input_last;
  logic [63:0] input_data;
  logic [31:0] input_descriptor;
  logic [3:0]  input_scale;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_first <= 1'b0;
      input_last  <= 1'b0;
    end else begin
      input_valid <= in_valid;
      input_first <= in_first;
      input_last  <= in_last;
    end
  end

  always_ff @(posedge clk_core) begin
    input_data       <= in_data;
    input_descriptor <= in_desc;
    input_scale      <= in_scale;
  end

  // =====================================================================
  // Input FIFO
  // =====================================================================

  logic        fifo_empty;
  logic        fifo_full;
  logic        head_valid;
  logic        head_first;
  logic        head_last;
  logic [63:0] head_data;
  logic        codeword_valid;
  logic        codeword_full;
  logic [31:0] codeword_descriptor;
  logic [3:0]  codeword_scale;
  logic [10:0] codeword_words;
  logic [8:0]  codeword_pairs;
  logic [6:0]  codeword_columns;
  logic        fifo_pop;

  lane_input_fifo #(
    .DEPTH (FIFO_DEPTH)
  ) u_input_fifo (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .push                (input_valid),
    .push_first          (input_first),
    .push_last           (input_last),
    .push_data           (input_data),
    .push_descriptor     (input_descriptor),
    .push_scale          (input_scale),
    .pop                 (fifo_pop),
    .empty               (fifo_empty),
    .full                (fifo_full),
    .head_valid          (head_valid),
    .head_first          (head_first),
    .head_last           (head_last),
    .head_data           (head_data),
    .codeword_valid      (codeword_valid),
    .codeword_full       (codeword_full),
    .codeword_descriptor (codeword_descriptor),
    .codeword_scale      (codeword_scale),
    .codeword_words      (codeword_words),
    .codeword_pairs      (codeword_pairs),
    .codeword_columns    (codeword_columns),
    .credit              (in_credit)
  );

  // =====================================================================
  // Deinterleaver and descriptor queue
  // =====================================================================

  logic        queue_full;
  logic        queue_push;
  logic        queue_pop;
  logic [31:0] queue_descriptor;
  logic [3:0]  queue_scale;
  logic        read_issued;
  logic [10:0] read_address;
  logic        write_valid;
  logic        write_first;
  logic [10:0] write_address;
  logic [63:0] write_data;
  logic        codeword_written;
  logic        region_free;

  deinterleaver u_deinterleaver (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .rst_async_n         (rst_core_n),
    .scan_en             (scan_en),
    .head_valid          (head_valid),
    .head_first          (head_first),
    .head_last           (head_last),
    .head_data           (head_data),
    .codeword_valid      (codeword_valid),
    .codeword_length     (codeword_descriptor[29:16]),
    .codeword_words      (codeword_words),
    .codeword_pairs      (codeword_pairs),
    .codeword_columns    (codeword_columns),
    .input_length        (input_descriptor[29:16]),
    .pop                 (fifo_pop),
    .queue_full          (queue_full),
    .queue_push          (queue_push),
    .read_issued         (read_issued),
    .read_address        (read_address),
    .write_valid         (write_valid),
    .write_first         (write_first),
    .write_address       (write_address),
    .write_data          (write_data),
    .codeword_written    (codeword_written),
    .region_free         (region_free)
  );

  descriptor_queue u_descriptor_queue (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .rst_async_n     (rst_core_n),
    .scan_en         (scan_en),
    .push            (queue_push),
    .push_descriptor (codeword_descriptor),
    .push_scale      (codeword_scale),
    .pop             (queue_pop),
    .full            (queue_full),
    .head_descriptor (queue_descriptor),
    .head_scale      (queue_scale)
  );

  // =====================================================================
  // Codeword banks
  // =====================================================================

  logic        bank0_capture;
  logic        bank1_capture;
  logic [63:0] bank0_read_data;
  logic [63:0] bank1_read_data;

  codeword_bank_port u_bank0 (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .rst_async_n   (rst_core_n),
    .scan_en       (scan_en),
    .write_request (write_valid & ~write_address[0]),
    .write_row     (write_address[10:1]),
    .write_data    (write_data),
    .read_request  (read_issued & ~read_address[0]),
    .read_row      (read_address[10:1]),
    .capture       (bank0_capture),
    .read_data     (bank0_read_data)
  );

  codeword_bank_port u_bank1 (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .rst_async_n   (rst_core_n),
    .scan_en       (scan_en),
    .write_request (write_valid & write_address[0]),
    .write_row     (write_address[10:1]),
    .write_data    (write_data),
    .read_request  (read_issued & read_address[0]),
    .read_row      (read_address[10:1]),
    .capture       (bank1_capture),
    .read_data     (bank1_read_data)
  );

  // =====================================================================
  // Read side and decoder port
  // =====================================================================

  lane_output u_output (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .rst_async_n      (rst_core_n),
    .scan_en          (scan_en),
    .codeword_written (codeword_written),
    .write_valid      (write_valid),
    .write_bank       (write_address[0]),
    .queue_descriptor (queue_descriptor),
    .queue_scale      (queue_scale),
    .queue_pop        (queue_pop),
    .read_issued      (read_issued),
    .read_address     (read_address),
    .bank0_capture    (bank0_capture),
    .bank1_capture    (bank1_capture),
    .bank0_read_data  (bank0_read_data),
    .bank1_read_data  (bank1_read_data),
    .dec_valid        (dec_valid),
    .dec_data         (dec_data),
    .dec_desc         (dec_desc),
    .dec_last         (dec_last),
    .dec_ready        (dec_ready)
  );

  // =====================================================================
  // Assertions
  // =====================================================================

  // input word lost
  assert property (@(posedge clk_core) disable iff (!rst_n || !rst_core_n) input_valid |-> !fifo_full)
    else $error("input word arrived without a credit");

  assert property (@(posedge clk_core) disable iff (!rst_n || !rst_core_n) (input_valid && input_first) |-> !codeword_full)
    else $error("codeword start arrived with the start queue full");

  // start latency
  logic start_candidate;

  assign start_candidate = input_valid && input_first && fifo_empty && region_free;

  assert property (@(posedge clk_core) disable iff (!rst_n || !rst_core_n) $past(start_candidate, 2) |-> write_first)
    else $error("codeword start missed its bank write cycle");

endmodule
