// =====================================================================
// stompbox_fec.sv   Stompbox-FEC top level
// =====================================================================

module stompbox_fec (
  input  logic        clk_core,
  // The checks read the reset port as well as the synchronized reset,
  // because the synchronizer holds no known value before the first edge.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_core_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        scan_en,
  input  logic        test_mode,
  // top chains are stitched after placement, so their inputs have no load here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [25:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [25:0] scan_out,

  // demapper
  input  logic        dm_valid,
  input  logic [63:0] dm_llr,
  input  logic [23:0] dm_side,
  output logic        dm_ready,

  // decoders
  output logic        dec0_valid,
  output logic [63:0] dec0_data,
  output logic [31:0] dec0_desc,
  output logic        dec0_last,
  input  logic        dec0_ready,
  output logic        dec1_valid,
  output logic [63:0] dec1_data,
  output logic [31:0] dec1_desc,
  output logic        dec1_last,
  input  logic        dec1_ready,
  output logic        dec2_valid,
  output logic [63:0] dec2_data,
  output logic [31:0] dec2_desc,
  output logic        dec2_last,
  input  logic        dec2_ready,
  output logic        dec3_valid,
  output logic [63:0] dec3_data,
  output logic [31:0] dec3_desc,
  output logic        dec3_last,
  input  logic        dec3_ready,

  // register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata
);

  // =====================================================================
  // Resets
  // =====================================================================

  logic core_reset_n;
  logic reg_reset_n;

  reset_synchronizer u_reset_core (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_reset_n)
  );

  reset_synchronizer u_reset_reg (
    .clk         (clk_reg),
    .rst_async_n (rst_reg_n),
    .test_mode   (test_mode),
    .rst_sync_n  (reg_reset_n)
  );

  // register access path and bank switch
  // These flops decide the map bank writes and the register port's
  // acknowledge. Their reset follows the core reset by two clk_core edges
  // in assertion and release, and never changes between edges outside
  // test mode.
  logic core_sync_reset_n;
  logic core_test_reset_n;

  clocked_reset_synchronizer u_reset_access (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .rst_in_n    (core_reset_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_sync_reset_n),
    .rst_test_n  (core_test_reset_n)
  );

  // =====================================================================
  // Register port and configuration
  // =====================================================================

  logic        access_valid;
  logic        access_we;
  logic [11:0] access_address;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  register_bridge u_bridge (
    .clk_reg          (clk_reg),
    .rst_reg_n        (reg_reset_n),
    .rst_core_async_n (rst_core_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .clk_core         (clk_core),
    .rst_core_sync_n  (core_sync_reset_n),
    .rst_core_test_n  (core_test_reset_n),
    .access_valid     (access_valid),
    .access_we        (access_we),
    .access_address   (access_address),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_rdata     (access_rdata)
  );

  logic        cfg_run;
  logic [9:0]  cfg_start_threshold;
  logic [9:0]  cfg_end_threshold;
  logic [31:0] cfg_start_pattern;
  logic [31:0] cfg_end_pattern;
  logic [15:0] cfg_profile_scale;
  logic        bank_select_write;
  logic        bank_select_value;
  logic        active_bank;
  logic        switch_pending;
  logic        map_read_valid;
  logic        map_read_bank;
  logic [7:0]  map_read_address;
  logic [31:0] map_read_data;
  logic [1:0][127:0] grant_skip;
  logic        event_burst_found;
  logic        event_burst_missed;
  logic        event_end_missed;
  logic        event_codeword;
  logic        event_frame;
  logic        mon_start;
  logic [7:0]  mon_settle;
  logic [15:0] mon_window;
  logic        mon_busy;
  logic        mon_result_valid;
  logic [15:0] mon_result_count;
  logic [3:0]  decoder_stall;
  logic        input_skid_full;

  // decoder stalls, formed at the ports
  assign decoder_stall[0] = dec0_valid & ~dec0_ready;
  assign decoder_stall[1] = dec1_valid & ~dec1_ready;
  assign decoder_stall[2] = dec2_valid & ~dec2_ready;
  assign decoder_stall[3] = dec3_valid & ~dec3_ready;

  control_registers u_registers (
    .clk_core            (clk_core),
    .rst_core_n          (core_reset_n),
    .rst_sync_n          (core_sync_reset_n),
    .rst_test_n          (core_test_reset_n),
    .scan_en             (scan_en),
    .access_valid        (access_valid),
    .access_we           (access_we),
    .access_address      (access_address),
    .access_wdata        (access_wdata),
    .access_done         (access_done),
    .access_rdata        (access_rdata),
    .cfg_run             (cfg_run),
    .cfg_start_threshold (cfg_start_threshold),
    .cfg_end_threshold   (cfg_end_threshold),
    .cfg_start_pattern   (cfg_start_pattern),
    .cfg_end_pattern     (cfg_end_pattern),
    .cfg_profile_scale   (cfg_profile_scale),
    .bank_select_write   (bank_select_write),
    .bank_select_value   (bank_select_value),
    .active_bank         (active_bank),
    .switch_pending      (switch_pending),
    .map_read_valid      (map_read_valid),
    .map_read_bank       (map_read_bank),
    .map_read_address    (map_read_address),
    .map_read_data       (map_read_data),
    .grant_skip          (grant_skip),
    .event_burst_found   (event_burst_found),
    .event_burst_missed  (event_burst_missed),
    .event_end_missed    (event_end_missed),
    .event_codeword      (event_codeword),
    .event_frame         (event_frame),
    .mon_start           (mon_start),
    .mon_settle          (mon_settle),
    .mon_window          (mon_window),
    .mon_busy            (mon_busy),
    .mon_result_valid    (mon_result_valid),
    .mon_result_count    (mon_result_count),
    .decoder_stall       (decoder_stall),
    .input_offered       (dm_valid),
    .input_skid_full     (input_skid_full)
  );

  // =====================================================================
  // Process monitor
  // =====================================================================

  logic        monitor_enable;
  logic        monitor_gate;
  logic        monitor_done;
  logic [15:0] monitor_count;

  monitor_control u_monitor_control (
    .clk_core      (clk_core),
    .rst_core_n    (core_reset_n),
    .test_mode     (test_mode),
    .start         (mon_start),
    .settle        (mon_settle),
    .window        (mon_window),
    .busy          (mon_busy),
    .result_valid  (mon_result_valid),
    .result_count  (mon_result_count),
    .monitor_enable(monitor_enable),
    .monitor_gate  (monitor_gate),
    .monitor_done  (monitor_done),
    .monitor_count (monitor_count)
  );

  process_monitor u_monitor (
    .gate   (monitor_gate),
    .enable (monitor_enable),
    .count  (monitor_count),
    .done   (monitor_done)
  );

  // =====================================================================
  // Stage 1 and 2: demapper input
  // =====================================================================

  logic        advance;
  logic        switch_armed;
  logic        run_armed;
  logic        frame_first;
  logic        input_valid;
  logic [66:0] input_word;

  // a sideband of all zeros marks the first word of a frame
  assign frame_first = (dm_side == 24'd0);

  input_skid_buffer #(
    .WIDTH (67)
  ) u_input (
    .clk         (clk_core),
    .rst_n       (core_reset_n),
    .rst_async_n (rst_core_n),
    .in_valid    (dm_valid),
    .in_data     ({run_armed, switch_armed, frame_first, dm_llr}),
    .in_ready    (dm_ready),
    .advance     (advance),
    .out_valid   (input_valid),
    .out_data    (input_word),
    .skid_full   (input_skid_full)
  );

  // =====================================================================
  // Stage 3 and 4: marker correlation
  // =====================================================================

  logic        head_valid;
  logic        head_empty;
  logic [3:0]  head_offset;
  logic [31:0] head_window;
  logic        head_at_word;
  logic        head_passed;
  logic        head_pop;
  logic        head_take;
  logic [19:0] burst_length;
  logic        burst_length_valid;
  logic        stage4_valid;
  logic [63:0] stage4_data;
  logic        stage4_start;

  marker_correlator u_correlator (
    .clk                 (clk_core),
    .rst_n               (core_reset_n),
    .advance             (advance),
    .cfg_start_threshold (cfg_start_threshold),
    .cfg_end_threshold   (cfg_end_threshold),
    .cfg_end_pattern     (cfg_end_pattern),
    .word_valid          (input_valid),
    .word_first          (input_word[64]),
    .word_data           (input_word[63:0]),
    .head_valid          (head_valid),
    .head_empty          (head_empty),
    .head_offset         (head_offset),
    .head_window         (head_window),
    .head_at_word        (head_at_word),
    .head_passed         (head_passed),
    .head_pop            (head_pop),
    .head_take           (head_take),
    .burst_length        (burst_length),
    .burst_length_valid  (burst_length_valid),
    .stage4_valid        (stage4_valid),
    .stage4_data         (stage4_data),
    .stage4_start        (stage4_start),
    .event_burst_found   (event_burst_found),
    .event_burst_missed  (event_burst_missed),
    .event_end_missed    (event_end_missed)
  );

  // =====================================================================
  // Stage 5: grants and codeword cut
  // =====================================================================

  logic        stage5_valid;
  logic [63:0] stage5_data;
  logic        cut_main_valid;
  logic [3:0]  cut_main_rotation;
  logic [4:0]  cut_main_count;
  logic        cut_main_first;
  logic        cut_main_last;
  logic [1:0]  cut_main_lane;
  logic [31:0] cut_main_descriptor;
  logic [3:0]  cut_main_scale;
  logic        cut_late_valid;
  logic [3:0]  cut_late_rotation;
  logic [4:0]  cut_late_count;
  logic [1:0]  cut_late_lane;
  logic [31:0] cut_late_descriptor;
  logic [3:0]  cut_late_scale;

  burst_aligner u_aligner (
    .clk                (clk_core),
    .rst_n              (core_reset_n),
    .rst_async_n        (rst_core_n),
    .rst_sync_n         (core_sync_reset_n),
    .rst_test_n         (core_test_reset_n),
    .advance            (advance),
    .cfg_run            (cfg_run),
    .cfg_start_pattern  (cfg_start_pattern),
    .cfg_profile_scale  (cfg_profile_scale),
    .bank_select_write  (bank_select_write),
    .bank_select_value  (bank_select_value),
    .active_bank        (active_bank),
    .switch_pending     (switch_pending),
    .switch_armed       (switch_armed),
    .run_armed          (run_armed),
    .map_read_valid     (map_read_valid),
    .map_read_bank      (map_read_bank),
    .map_read_address   (map_read_address),
    .map_read_data      (map_read_data),
    .grant_skip         (grant_skip),
    .word_valid         (input_valid),
    .word_first         (input_word[64]),
    .word_armed         (input_word[65]),
    .word_run_armed     (input_word[66]),
    .head_valid         (head_valid),
    .head_empty         (head_empty),
    .head_offset        (head_offset),
    .head_window        (head_window),
    .head_at_word       (head_at_word),
    .head_passed        (head_passed),
    .head_pop           (head_pop),
    .head_take          (head_take),
    .burst_length       (burst_length),
    .burst_length_valid (burst_length_valid),
    .stage4_valid       (stage4_valid),
    .stage4_data        (stage4_data),
    .stage4_start       (stage4_start),
    .stage5_valid       (stage5_valid),
    .stage5_data        (stage5_data),
    .main_valid         (cut_main_valid),
    .main_rotation      (cut_main_rotation),
    .main_count         (cut_main_count),
    .main_first         (cut_main_first),
    .main_last          (cut_main_last),
    .main_lane          (cut_main_lane),
    .main_descriptor    (cut_main_descriptor),
    .main_scale         (cut_main_scale),
    .late_valid         (cut_late_valid),
    .late_rotation      (cut_late_rotation),
    .late_count         (cut_late_count),
    .late_lane          (cut_late_lane),
    .late_descriptor    (cut_late_descriptor),
    .late_scale         (cut_late_scale),
    .event_frame        (event_frame)
  );

  // =====================================================================
  // Stage 6: realignment
  // =====================================================================

  logic        word_main_valid;
  logic [63:0] word_main_data;
  logic        word_main_first;
  logic        word_main_last;
  logic [1:0]  word_main_lane;
  logic [31:0] word_main_descriptor;
  logic [3:0]  word_main_scale;
  logic        word_late_valid;
  logic [63:0] word_late_data;
  logic [1:0]  word_late_lane;
  logic [31:0] word_late_descriptor;
  logic [3:0]  word_late_scale;
  logic [3:0]  lane_request;

  realign_shifter u_shifter (
    .clk                 (clk_core),
    .rst_n               (core_reset_n),
    .rst_async_n         (rst_core_n),
    .advance             (advance),
    .stage5_valid        (stage5_valid),
    .stage5_data         (stage5_data),
    .main_valid          (cut_main_valid),
    .main_rotation       (cut_main_rotation),
    .main_count          (cut_main_count),
    .main_first          (cut_main_first),
    .main_last           (cut_main_last),
    .main_lane           (cut_main_lane),
    .main_descriptor     (cut_main_descriptor),
    .main_scale          (cut_main_scale),
    .late_valid          (cut_late_valid),
    .late_rotation       (cut_late_rotation),
    .late_count          (cut_late_count),
    .late_lane           (cut_late_lane),
    .late_descriptor     (cut_late_descriptor),
    .late_scale          (cut_late_scale),
    .out_main_valid      (word_main_valid),
    .out_main_data       (word_main_data),
    .out_main_first      (word_main_first),
    .out_main_last       (word_main_last),
    .out_main_lane       (word_main_lane),
    .out_main_descriptor (word_main_descriptor),
    .out_main_scale      (word_main_scale),
    .out_late_valid      (word_late_valid),
    .out_late_data       (word_late_data),
    .out_late_lane       (word_late_lane),
    .out_late_descriptor (word_late_descriptor),
    .out_late_scale      (word_late_scale),
    .lane_request        (lane_request)
  );

  // =====================================================================
  // Stage 7: dispatch
  // =====================================================================

  logic [3:0]       lane_valid;
  logic [3:0]       lane_first;
  logic [3:0]       lane_last;
  logic [3:0][63:0] lane_data;
  logic [3:0][31:0] lane_descriptor;
  logic [3:0][3:0]  lane_scale;
  logic [3:0]       lane_credit;

  lane_dispatcher u_dispatcher (
    .clk             (clk_core),
    .rst_n           (core_reset_n),
    .rst_async_n     (rst_core_n),
    .advance         (advance),
    .main_valid      (word_main_valid),
    .main_data       (word_main_data),
    .main_first      (word_main_first),
    .main_last       (word_main_last),
    .main_lane       (word_main_lane),
    .main_descriptor (word_main_descriptor),
    .main_scale      (word_main_scale),
    .late_valid      (word_late_valid),
    .late_data       (word_late_data),
    .late_lane       (word_late_lane),
    .late_descriptor (word_late_descriptor),
    .late_scale      (word_late_scale),
    .lane_request    (lane_request),
    .lane_valid      (lane_valid),
    .lane_first      (lane_first),
    .lane_last       (lane_last),
    .lane_data       (lane_data),
    .lane_descriptor (lane_descriptor),
    .lane_scale      (lane_scale),
    .lane_credit     (lane_credit),
    .event_codeword  (event_codeword)
  );

  // =====================================================================
  // Lanes
  // =====================================================================

  fec_lane u_lane0 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[10:6]),
    .scan_out   (scan_out[10:6]),
    .in_valid   (lane_valid[0]),
    .in_first   (lane_first[0]),
    .in_last    (lane_last[0]),
    .in_data    (lane_data[0]),
    .in_desc    (lane_descriptor[0]),
    .in_scale   (lane_scale[0]),
    .in_credit  (lane_credit[0]),
    .dec_valid  (dec0_valid),
    .dec_ready  (dec0_ready),
    .dec_data   (dec0_data),
    .dec_desc   (dec0_desc),
    .dec_last   (dec0_last)
  );

  fec_lane u_lane1 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:11]),
    .scan_out   (scan_out[15:11]),
    .in_valid   (lane_valid[1]),
    .in_first   (lane_first[1]),
    .in_last    (lane_last[1]),
    .in_data    (lane_data[1]),
    .in_desc    (lane_descriptor[1]),
    .in_scale   (lane_scale[1]),
    .in_credit  (lane_credit[1]),
    .dec_valid  (dec1_valid),
    .dec_ready  (dec1_ready),
    .dec_data   (dec1_data),
    .dec_desc   (dec1_desc),
    .dec_last   (dec1_last)
  );

  fec_lane u_lane2 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[20:16]),
    .scan_out   (scan_out[20:16]),
    .in_valid   (lane_valid[2]),
    .in_first   (lane_first[2]),
    .in_last    (lane_last[2]),
    .in_data    (lane_data[2]),
    .in_desc    (lane_descriptor[2]),
    .in_scale   (lane_scale[2]),
    .in_credit  (lane_credit[2]),
    .dec_valid  (dec2_valid),
    .dec_ready  (dec2_ready),
    .dec_data   (dec2_data),
    .dec_desc   (dec2_desc),
    .dec_last   (dec2_last)
  );

  fec_lane u_lane3 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[25:21]),
    .scan_out   (scan_out[25:21]),
    .in_valid   (lane_valid[3]),
    .in_first   (lane_first[3]),
    .in_last    (lane_last[3]),
    .in_data    (lane_data[3]),
    .in_desc    (lane_descriptor[3]),
    .in_scale   (lane_scale[3]),
    .in_credit  (lane_credit[3]),
    .dec_valid  (dec3_valid),
    .dec_ready  (dec3_ready),
    .dec_data   (dec3_data),
    .dec_desc   (dec3_desc),
    .dec_last   (dec3_last)
  );

  // top chain outputs until the flow stitches them
  assign scan_out[5:0] = 6'd0;

  // =====================================================================
  // Start latency check
  // =====================================================================

  // The start flag sits with the marker's last word in stage 4 three
  // cycles after its handshake unless a stall queued it in the input
  // buffer, so the check is skipped for starts that follow a stall.
  // The first data word must follow the marker's last word directly.
  logic [7:0] stall_history;
  logic [2:0] latency_count;
  logic       latency_open;
  logic       latency_clean;

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      stall_history <= 8'd0;
      latency_open  <= 1'b0;
      latency_count <= 3'd0;
      latency_clean <= 1'b0;
    end else begin
      stall_history <= {stall_history[6:0], ~advance};
      if (advance && stage4_valid && stage4_start) begin
        latency_open  <= 1'b1;
        latency_count <= 3'd1;
        latency_clean <= (stall_history == 8'd0);
      end else if (latency_open) begin
        latency_count <= latency_count + 3'd1;
        // a demapper gap behind the marker delays the first data word
        if (!advance || (latency_count == 3'd1 && !stage4_valid)) begin
          latency_clean <= 1'b0;
        end
        if (|(lane_valid & lane_first)) begin
          latency_open <= 1'b0;
          assert (!rst_core_n || !latency_clean || latency_count <= 3'd4)
            else $error("stompbox_fec: first codeword word left %0d cycles after the start", latency_count);
        end else begin
          assert (!rst_core_n || !latency_clean || latency_count < 3'd4)
            else $error("stompbox_fec: first codeword word missed cycle 7");
        end
      end
    end
  end

endmodule
