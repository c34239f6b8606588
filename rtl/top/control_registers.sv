// =====================================================================
// control_registers.sv   configuration, status, counters and map banks
// =====================================================================

module control_registers (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_sync_n,
  input  logic        rst_test_n,
  input  logic        scan_en,
  input  logic        access_valid,
  input  logic        access_we,
  input  logic [11:0] access_address,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,
  output logic        cfg_run,
  output logic [9:0]  cfg_start_threshold,
  output logic [9:0]  cfg_end_threshold,
  output logic [31:0] cfg_start_pattern,
  output logic [31:0] cfg_end_pattern,
  output logic [15:0] cfg_profile_scale,
  output logic        bank_select_write,
  output logic        bank_select_value,
  input  logic        active_bank,
  input  logic        switch_pending,
  input  logic        map_read_valid,
  input  logic        map_read_bank,
  input  logic [7:0]  map_read_address,
  output logic [31:0] map_read_data,
  output logic [1:0][127:0] grant_skip,
  input  logic        event_burst_found,
  input  logic        event_burst_missed,
  input  logic        event_end_missed,
  input  logic        event_codeword,
  input  logic        event_frame,
  output logic        mon_start,
  output logic [7:0]  mon_settle,
  output logic [15:0] mon_window,
  input  logic        mon_busy,
  input  logic        mon_result_valid,
  input  logic [15:0] mon_result_count,
  input  logic [3:0]  decoder_stall,
  input  logic        input_offered,
  input  logic        input_skid_full
);

  // =================================================================
  // Address map
  // =================================================================

  localparam logic [11:0] ADDRESS_ID              = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL         = 12'h001;
  localparam logic [11:0] ADDRESS_STATUS          = 12'h002;
  localparam logic [11:0] ADDRESS_BANK_SELECT     = 12'h003;
  localparam logic [11:0] ADDRESS_START_THRESHOLD = 12'h004;
  localparam logic [11:0] ADDRESS_END_THRESHOLD   = 12'h005;
  localparam logic [11:0] ADDRESS_START_PATTERN   = 12'h006;
  localparam logic [11:0] ADDRESS_END_PATTERN     = 12'h007;
  localparam logic [11:0] ADDRESS_PROFILE_SCALE   = 12'h008;
  localparam logic [11:0] ADDRESS_BURSTS_FOUND    = 12'h00C;
  localparam logic [11:0] ADDRESS_BURSTS_MISSED   = 12'h00D;
  localparam logic [11:0] ADDRESS_ENDS_MISSED     = 12'h00E;
  localparam logic [11:0] ADDRESS_CODEWORDS       = 12'h00F;
  localparam logic [11:0] ADDRESS_FRAMES          = 12'h010;
  localparam logic [11:0] ADDRESS_MONITOR_CONTROL = 12'h011;
  localparam logic [11:0] ADDRESS_MONITOR_SETTLE  = 12'h012;
  localparam logic [11:0] ADDRESS_MONITOR_WINDOW  = 12'h013;
  localparam logic [11:0] ADDRESS_MONITOR_RESULT  = 12'h014;
  localparam logic [11:0] ADDRESS_DECODER_STALL0  = 12'h015;
  localparam logic [11:0] ADDRESS_DECODER_STALL3  = 12'h018;

  localparam logic [31:0] IDENTIFIER              = 32'h5BFE_C003;

  // =================================================================
  // Access decode
  // =================================================================

  logic write_access;
  logic read_access;
  logic map_address;
  logic map_bank;
  logic map_refused;
  logic [1:0] bank_held;

  assign write_access = access_valid & access_we;
  assign read_access  = access_valid & ~access_we;

  assign map_address = (access_address[11:8] == 4'h1) | (access_address[11:8] == 4'h2);
  assign map_bank    = access_address[9];

  // The aligner reads the wanted bank in the cycle of the switch request,
  // before switch_pending rises, so both banks are held in that cycle too.
  // No port access can fall in it, as it follows the access that wrote
  // BANK_SELECT.
  assign bank_held[0] = switch_pending | bank_select_write | (active_bank == 1'b0);
  assign bank_held[1] = switch_pending | bank_select_write | (active_bank == 1'b1);

  assign map_refused = map_address & bank_held[map_bank];

  // =================================================================
  // Configuration registers
  // =================================================================

  // clock gates for the wide registers
  // Every gate also opens during reset, so that the reset value loads at
  // a clock edge too. A simulation that starts with the reset already low
  // has no falling reset edge for these registers.
  logic reset_active;

  assign reset_active = ~rst_core_n;

  logic write_start_threshold;
  logic write_end_threshold;
  logic write_start_pattern;
  logic write_end_pattern;
  logic write_monitor_settle;
  logic write_monitor_window;
  logic clk_start_threshold;
  logic clk_end_threshold;
  logic clk_start_pattern;
  logic clk_end_pattern;
  logic clk_monitor_settle;
  logic clk_monitor_window;

  assign write_start_threshold = write_access & (access_address == ADDRESS_START_THRESHOLD);
  assign write_end_threshold   = write_access & (access_address == ADDRESS_END_THRESHOLD);
  assign write_start_pattern   = write_access & (access_address == ADDRESS_START_PATTERN);
  assign write_end_pattern     = write_access & (access_address == ADDRESS_END_PATTERN);
  assign write_monitor_settle  = write_access & (access_address == ADDRESS_MONITOR_SETTLE);
  assign write_monitor_window  = write_access & (access_address == ADDRESS_MONITOR_WINDOW);

  clock_gate u_gate_start_threshold (
    .clk         (clk_core),
    .enable      (write_start_threshold | reset_active),
    .test_enable (scan_en),
    .gated_clk   (clk_start_threshold)
  );

  clock_gate u_gate_end_threshold (
    .clk         (clk_core),
    .enable      (write_end_threshold | reset_active),
    .test_enable (scan_en),
    .gated_clk   (clk_end_threshold)
  );

  clock_gate u_gate_start_pattern (
    .clk         (clk_core),
    .enable      (write_start_pattern | reset_active),
    .test_enable (scan_en),
    .gated_clk   (clk_start_pattern)
  );

  clock_gate u_gate_end_pattern (
    .clk         (clk_core),
    .enable      (write_end_pattern | reset_active),
    .test_enable (scan_en),
    .gated_clk   (clk_end_pattern)
  );

  clock_gate u_gate_monitor_settle (
    .clk         (clk_core),
    .enable      (write_monitor_settle | reset_active),
    .test_enable (scan_en),
    .gated_clk   (clk_monitor_settle)
  );

  clock_gate u_gate_monitor_window (
    .clk         (clk_core),
    .enable      (write_monitor_window | reset_active),
    .test_enable (scan_en),
    .gated_clk   (clk_monitor_window)
  );

  // marker thresholds and patterns
  always_ff @(posedge clk_start_threshold or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_start_threshold <= 10'h060;
    end else begin
      cfg_start_threshold <= access_wdata[9:0];
    end
  end

  always_ff @(posedge clk_end_threshold or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_end_threshold <= 10'h060;
    end else begin
      cfg_end_threshold <= access_wdata[9:0];
    end
  end

  always_ff @(posedge clk_start_pattern or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_start_pattern <= 32'h5A3C_96E1;
    end else begin
      cfg_start_pattern <= access_wdata;
    end
  end

  always_ff @(posedge clk_end_pattern or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_end_pattern <= 32'hA5C3_691E;
    end else begin
      cfg_end_pattern <= access_wdata;
    end
  end

  // monitor settle and window
  always_ff @(posedge clk_monitor_settle or negedge rst_core_n) begin
    if (!rst_core_n) begin
      mon_settle <= 8'd16;
    end else begin
      mon_settle <= access_wdata[7:0];
    end
  end

  always_ff @(posedge clk_monitor_window or negedge rst_core_n) begin
    if (!rst_core_n) begin
      mon_window <= 16'd100;
    end else begin
      mon_window <= access_wdata[15:0];
    end
  end

  // control, bank select, profile scales, strobes
  logic write_profile_scale;

  assign write_profile_scale = write_access & (access_address[11:2] == ADDRESS_PROFILE_SCALE[11:2]);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_run           <= 1'b0;
      cfg_profile_scale <= 16'h4444;
      mon_start         <= 1'b0;
    end else begin
      mon_start <= write_access & (access_address == ADDRESS_MONITOR_CONTROL) & access_wdata[0];

      if (write_access && access_address == ADDRESS_CONTROL) begin
        cfg_run <= access_wdata[0];
      end

      // Each scale has its own decode. Synthesis turns a part-select
      // written at a variable index into a shift by a negative amount,
      // which loads zero when that reading is simulated.
      for (int profile = 0; profile < 4; profile++) begin
        if (write_profile_scale && access_address[1:0] == 2'(profile)) begin
          cfg_profile_scale[4*profile +: 4] <= access_wdata[3:0];
        end
      end
    end
  end

  // bank select
  // Reset at clock edges only, with the bank switch and the register
  // access, because they decide which bank the port may write.
  always_ff @(posedge clk_core or negedge rst_test_n) begin
    if (!rst_test_n) begin
      bank_select_write <= 1'b0;
      bank_select_value <= 1'b0;
    end else if (!rst_sync_n) begin
      bank_select_write <= 1'b0;
      bank_select_value <= 1'b0;
    end else begin
      bank_select_write <= write_access & (access_address == ADDRESS_BANK_SELECT);

      if (write_access && access_address == ADDRESS_BANK_SELECT && !switch_pending) begin
        bank_select_value <= access_wdata[0];
      end
    end
  end

  // =================================================================
  // Event counters
  // =================================================================

  logic [4:0]  event_pulse;
  logic [4:0]  clk_counter;
  logic [31:0] event_count [5];

  assign event_pulse = {event_frame, event_codeword, event_end_missed, event_burst_missed, event_burst_found};

  for (genvar index = 0; index < 5; index++) begin : g_counter
    logic [31:0] count;

    clock_gate u_gate_counter (
      .clk         (clk_core),
      .enable      (event_pulse[index] | reset_active),
      .test_enable (scan_en),
      .gated_clk   (clk_counter[index])
    );

    always_ff @(posedge clk_counter[index] or negedge rst_core_n) begin
      if (!rst_core_n) begin
        count <= '0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign event_count[index] = count;
  end

  // =================================================================
  // Decoder stall counters
  // =================================================================

  logic [3:0]  stall_sample;
  logic [3:0]  clk_stall_counter;
  logic [31:0] stall_count [4];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stall_sample <= '0;
    end else begin
      stall_sample <= decoder_stall;
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_stall_counter
    logic [31:0] count;

    clock_gate u_gate_counter (
      .clk         (clk_core),
      .enable      (stall_sample[index] | reset_active),
      .test_enable (scan_en),
      .gated_clk   (clk_stall_counter[index])
    );

    always_ff @(posedge clk_stall_counter[index] or negedge rst_core_n) begin
      if (!rst_core_n) begin
        count <= '0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign stall_count[index] = count;
  end

  // =================================================================
  // Status and register reads
  // =================================================================

  logic        map_refused_sticky;
  logic        input_backpressure_seen;
  logic [31:0] status_word;
  logic [31:0] register_word;
  logic        register_done;
  logic [31:0] register_read_data;
  logic        stall_address;
  logic [1:0]  stall_index;
  logic [31:0] stall_read_data;

  // The identifier's low byte comes from tie cells that a metal change can
  // rewire, so synthesis must not fold it into the read multiplexer.
  logic [7:0]  revision;

  revision_code u_revision (
    .revision (revision)
  );

  assign status_word = {26'd0, input_backpressure_seen, mon_result_valid, mon_busy, map_refused_sticky, active_bank, switch_pending};

  always_comb begin
    register_word = 32'd0;
    case (access_address)
      ADDRESS_ID              : register_word = {IDENTIFIER[31:8], revision};
      ADDRESS_CONTROL         : register_word = {31'd0, cfg_run};
      ADDRESS_STATUS          : register_word = status_word;
      ADDRESS_BANK_SELECT     : register_word = {31'd0, bank_select_value};
      ADDRESS_START_THRESHOLD : register_word = {22'd0, cfg_start_threshold};
      ADDRESS_END_THRESHOLD   : register_word = {22'd0, cfg_end_threshold};
      ADDRESS_START_PATTERN   : register_word = cfg_start_pattern;
      ADDRESS_END_PATTERN     : register_word = cfg_end_pattern;
      ADDRESS_BURSTS_FOUND    : register_word = event_count[0];
      ADDRESS_BURSTS_MISSED   : register_word = event_count[1];
      ADDRESS_ENDS_MISSED     : register_word = event_count[2];
      ADDRESS_CODEWORDS       : register_word = event_count[3];
      ADDRESS_FRAMES          : register_word = event_count[4];
      ADDRESS_MONITOR_SETTLE  : register_word = {24'd0, mon_settle};
      ADDRESS_MONITOR_WINDOW  : register_word = {16'd0, mon_window};
      ADDRESS_MONITOR_RESULT  : register_word = {mon_result_valid, 15'd0, mon_result_count};
      default                 : register_word = 32'd0;
    endcase

    if (access_address[11:2] == ADDRESS_PROFILE_SCALE[11:2]) begin
      register_word = {28'd0, cfg_profile_scale[4 * access_address[1:0] +: 4]};
    end
  end

  // The stall counters are read through a register of their own, which
  // holds 0 after any other access. register_read_data reads 0 at their
  // addresses, so the two are ORed.
  assign stall_address = (access_address >= ADDRESS_DECODER_STALL0) & (access_address <= ADDRESS_DECODER_STALL3);
  assign stall_index   = 2'(access_address - ADDRESS_DECODER_STALL0);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stall_read_data <= '0;
    end else if (access_valid) begin
      stall_read_data <= read_access & stall_address ? stall_count[stall_index] : 32'd0;
    end
  end

  // Register accesses and refused map accesses end in the next cycle.
  always_ff @(posedge clk_core or negedge rst_test_n) begin
    if (!rst_test_n) begin
      register_done <= 1'b0;
    end else if (!rst_sync_n) begin
      register_done <= 1'b0;
    end else begin
      register_done <= access_valid & (~map_address | map_refused);
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      register_read_data <= '0;
      map_refused_sticky <= 1'b0;
    end else begin
      if (access_valid) begin
        register_read_data <= read_access & ~map_address ? register_word : 32'd0;
      end

      if (write_access && access_address == ADDRESS_STATUS && access_wdata[2]) begin
        map_refused_sticky <= 1'b0;
      end

      if (access_valid && map_refused) begin
        map_refused_sticky <= 1'b1;
      end
    end
  end

  // input back-pressure seen
  // A word offered while the skid entry is full sets the bit even in the
  // cycle of a clearing write, so that no back-pressure is lost.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      input_backpressure_seen <= 1'b0;
    end else if (input_offered && input_skid_full) begin
      input_backpressure_seen <= 1'b1;
    end else if (write_access && access_address == ADDRESS_STATUS && access_wdata[5]) begin
      input_backpressure_seen <= 1'b0;
    end
  end

  // =================================================================
  // Map banks
  // =================================================================

  logic [1:0]  aligner_read;
  logic [1:0]  port_access;
  logic [1:0]  port_write;
  logic [1:0]  bank_enable;
  logic [1:0]  bank_write;
  logic [1:0]  clk_bank_data;
  logic [7:0]  bank_address    [2];
  logic [31:0] bank_write_data [2];
  logic [31:0] bank_dout       [2];
  logic [31:0] bank_capture    [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_interface
    assign aligner_read[bank] = map_read_valid & (map_read_bank == bank[0]) & bank_held[bank];
    assign port_access[bank]  = access_valid & map_address & (map_bank == bank[0]) & ~bank_held[bank];
    assign port_write[bank]   = port_access[bank] & access_we;

    // interface flops at the macro pins
    // No reset, so that a core reset cannot change a macro input between
    // clock edges. Their inputs are reset at clock edges, so enable and
    // write fall at the first edge after the access path enters reset. The
    // port address has priority, so that a write never depends on the
    // aligner's read address.
    always_ff @(posedge clk_core) begin
      bank_enable[bank] <= aligner_read[bank] | port_access[bank];
      bank_write[bank]  <= port_write[bank];

      if (port_access[bank]) begin
        bank_address[bank] <= access_address[7:0];
      end else if (aligner_read[bank]) begin
        bank_address[bank] <= map_read_address;
      end
    end

    clock_gate u_gate_bank_data (
      .clk         (clk_core),
      .enable      (port_write[bank]),
      .test_enable (scan_en),
      .gated_clk   (clk_bank_data[bank])
    );

    logic [31:0] write_data;

    always_ff @(posedge clk_bank_data[bank]) begin
      write_data <= access_wdata;
    end

    assign bank_write_data[bank] = write_data;

    // read data capture at the macro pins
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        bank_capture[bank] <= '0;
      end else begin
        bank_capture[bank] <= bank_dout[bank];
      end
    end
  end

  sram_map_bank u_map_bank0 (
    .clk          (clk_core),
    .enable       (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (bank_write_data[0]),
    .read_data    (bank_dout[0])
  );

  sram_map_bank u_map_bank1 (
    .clk          (clk_core),
    .enable       (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (bank_write_data[1]),
    .read_data    (bank_dout[1])
  );

  // aligner read pipeline
  logic [2:0] read_bank_stage;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_bank_stage <= '0;
    end else begin
      read_bank_stage <= {read_bank_stage[1:0], map_read_bank};
    end
  end

  assign map_read_data = bank_capture[read_bank_stage[2]];

  // register port map pipeline
  logic [2:0] port_stage;
  logic       map_done;

  always_ff @(posedge clk_core or negedge rst_test_n) begin
    if (!rst_test_n) begin
      port_stage <= '0;
    end else if (!rst_sync_n) begin
      port_stage <= '0;
    end else begin
      port_stage <= {port_stage[1:0], |port_access};
    end
  end

  assign map_done = port_stage[2];

  // =================================================================
  // Access completion
  // =================================================================

  assign access_done  = register_done | map_done;
  assign access_rdata = map_done & ~access_we ? bank_capture[map_bank] : register_read_data | stall_read_data;

  // =================================================================
  // Grant records
  // =================================================================

  // Each bank's last and empty flags are kept in registers beside it, so
  // that the aligner passes over empty grants without reading them. A
  // record takes its flag from the bank's own pin registers at the edge at
  // which the bank writes, and like the bank it has no reset. Grant 127
  // ends every list and is never skipped, so it has no record. The records
  // stay on the free-running clock, because a gated group of 127 flops
  // needs a deeper tree than the band's and arrives late.
  logic [1:0] record_write_last;
  logic [1:0] record_write_empty;

  for (genvar bank = 0; bank < 2; bank++) begin : g_grant_record
    logic [126:0] last_flag;
    logic [126:0] empty_flag;

    assign record_write_last[bank]  = bank_enable[bank] & bank_write[bank] & ~bank_address[bank][0];
    assign record_write_empty[bank] = bank_enable[bank] & bank_write[bank] &  bank_address[bank][0];

    always_ff @(posedge clk_core) begin
      for (int grant = 0; grant < 127; grant++) begin
        if (record_write_last[bank] && bank_address[bank][7:1] == 7'(grant)) begin
          last_flag[grant] <= bank_write_data[bank][31];
        end
        if (record_write_empty[bank] && bank_address[bank][7:1] == 7'(grant)) begin
          empty_flag[grant] <= (bank_write_data[bank][15:0] == 16'd0);
        end
      end
    end

    assign grant_skip[bank] = {1'b0, empty_flag & ~last_flag};

    // The aligner's searches take up to three cycles to follow a record,
    // so a bank must not be read within three cycles of a record change.
    logic [2:0] record_recent;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        record_recent <= '0;
      end else begin
        record_recent <= {record_recent[1:0], record_write_last[bank] | record_write_empty[bank]};
        assert (!(map_read_valid && map_read_bank == bank[0]) || record_recent == 3'd0)
          else $error("control_registers: map bank %0d read within three cycles of a grant record change", bank);
      end
    end
  end

endmodule

// =====================================================================
// Revision byte
// =====================================================================

// Kept in this file, so that every file list that builds the register unit
// finds it.
/* verilator lint_off DECLFILENAME */
module revision_code (
  output logic [7:0] revision
);

  // Each bit has a tie-high and a tie-low cell. The bit's net stands on the
  // cell of its present value and the other cell's output is left open, so
  // that a change in metal alone moves the bit to the other cell of its
  // pair. Present value 0x04.
  /* verilator lint_off PINCONNECTEMPTY */
  sg13g2_tiehi u_bit0_high (.L_HI());
  sg13g2_tielo u_bit0_low  (.L_LO(revision[0]));
  sg13g2_tiehi u_bit1_high (.L_HI());
  sg13g2_tielo u_bit1_low  (.L_LO(revision[1]));
  sg13g2_tiehi u_bit2_high (.L_HI(revision[2]));
  sg13g2_tielo u_bit2_low  (.L_LO());
  sg13g2_tiehi u_bit3_high (.L_HI());
  sg13g2_tielo u_bit3_low  (.L_LO(revision[3]));
  sg13g2_tiehi u_bit4_high (.L_HI());
  sg13g2_tielo u_bit4_low  (.L_LO(revision[4]));
  sg13g2_tiehi u_bit5_high (.L_HI());
  sg13g2_tielo u_bit5_low  (.L_LO(revision[5]));
  sg13g2_tiehi u_bit6_high (.L_HI());
  sg13g2_tielo u_bit6_low  (.L_LO(revision[6]));
  sg13g2_tiehi u_bit7_high (.L_HI());
  sg13g2_tielo u_bit7_low  (.L_LO(revision[7]));
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
