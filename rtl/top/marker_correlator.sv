// =====================================================================
// marker_correlator.sv   start and end marker correlation
// =====================================================================

module marker_correlator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,

  // configuration
  input  logic [9:0]  cfg_start_threshold,
  input  logic [9:0]  cfg_end_threshold,
  input  logic [31:0] cfg_end_pattern,

  // stage 2 word
  input  logic        word_valid,
  input  logic        word_first,
  input  logic [63:0] word_data,

  // grant at the head of the queue
  input  logic        head_valid,
  input  logic        head_empty,
  input  logic [3:0]  head_offset,
  input  logic [31:0] head_window,
  input  logic        head_at_word,
  input  logic        head_passed,
  output logic        head_pop,
  output logic        head_take,

  // coded length of the started burst
  input  logic [19:0] burst_length,
  input  logic        burst_length_valid,

  // stage 4 word
  output logic        stage4_valid,
  output logic [63:0] stage4_data,
  output logic        stage4_start,

  // events
  output logic        event_burst_found,
  output logic        event_burst_missed,
  output logic        event_end_missed
);

  // =====================================================================
  // Helpers
  // =====================================================================

  function automatic logic signed [4:0] marker_term(
    input logic [3:0] llr,
    input logic       negate,
    input logic       member
  );
    logic signed [4:0] value;
    value = {llr[3], llr};
    if (!member) begin
      return 5'sd0;
    end
    return negate ? -value : value;
  endfunction

  function automatic logic signed [7:0] half_sum(
    input logic [31:0] llrs,
    input logic [7:0]  negate,
    input logic [7:0]  member
  );
    logic signed [7:0] sum;
    sum = 8'sd0;
    for (int j = 0; j < 8; j++) begin
      sum = sum + 8'(marker_term(llrs[4*j +: 4], negate[j], member[j]));
    end
    return sum;
  endfunction

  // pattern bit k moves to LLR position k + offset, modulo 32
  function automatic logic [31:0] rotate_pattern(input logic [31:0] pattern, input logic [3:0] offset);
    return 32'({pattern, pattern} >> (6'd32 - {2'b00, offset}));
  endfunction

  function automatic logic [15:0] mask_from(input logic [3:0] offset);
    logic [15:0] mask;
    for (int j = 0; j < 16; j++) begin
      mask[j] = (4'(j) >= offset);
    end
    return mask;
  endfunction

  // =====================================================================
  // Stage 2: position and start marker search
  // =====================================================================

  logic        step2;
  logic        frame_word;

  logic        marker_active;
  logic [1:0]  marker_index;
  logic        marker_live;
  logic        marker_last;

  logic        declare_pending;
  logic        region_active;
  logic        end_known;
  logic signed [21:0] end_distance;
  logic        end_zone0;
  logic        end_zone1;
  logic        end_zone2;
  logic [3:0]  end_offset;
  logic        end_in_word;
  logic        end_last_word;
  logic        start_legal;

  logic        consider;
  logic        skip;
  logic        begin_marker;
  logic        missed_early;
  logic        abandon;
  logic        take;

  assign step2      = advance & word_valid;
  assign frame_word = word_valid & word_first;

  // a frame start abandons a marker in progress
  assign marker_live = marker_active & !frame_word;
  assign marker_last = (marker_index == 2'd2) || (head_offset == 4'd0);

  // end marker of the current burst
  assign end_offset    = end_distance[3:0];
  assign end_in_word   = region_active & end_known & (end_zone0 | end_zone1 | end_zone2);
  assign end_last_word = region_active & end_known & ((end_zone1 & (end_offset == 4'd0)) | end_zone2);
  assign start_legal   = !declare_pending
                       & (!region_active | (end_known & end_zone2 & (end_offset <= head_offset)));

  // grant decisions
  assign consider     = step2 & head_valid & !head_empty & !marker_live;
  assign skip         = head_valid & head_empty & !marker_live & (!frame_word | step2);
  assign begin_marker = consider & head_at_word & start_legal;
  assign missed_early = consider & ((head_at_word & !start_legal) | head_passed);
  assign abandon      = step2 & frame_word & marker_active;
  assign take         = step2 & marker_live & marker_last;

  assign head_pop  = skip | missed_early | take;
  assign head_take = take;

  // start marker window slice
  logic [15:0] start_negate;
  logic [15:0] start_member;

  always_comb begin
    if (marker_live && marker_index == 2'd2) begin
      start_negate = head_window[15:0];
      start_member = ~mask_from(head_offset);
    end else if (marker_live) begin
      start_negate = head_window[31:16];
      start_member = 16'hFFFF;
    end else begin
      start_negate = head_window[15:0];
      start_member = mask_from(head_offset);
    end
  end

  // end marker window slice
  logic [31:0] end_window;
  logic [15:0] end_negate;
  logic [15:0] end_member;

  always_comb begin
    if (end_zone2) begin
      end_negate = end_window[15:0];
      end_member = ~mask_from(end_offset);
    end else if (end_zone1) begin
      end_negate = end_window[31:16];
      end_member = 16'hFFFF;
    end else begin
      end_negate = end_window[15:0];
      end_member = mask_from(end_offset);
    end
  end

  // partial sums
  logic signed [7:0] start_low;
  logic signed [7:0] start_high;
  logic signed [7:0] end_low;
  logic signed [7:0] end_high;

  assign start_low  = half_sum(word_data[31:0],  start_negate[7:0],  start_member[7:0]);
  assign start_high = half_sum(word_data[63:32], start_negate[15:8], start_member[15:8]);
  assign end_low    = half_sum(word_data[31:0],  end_negate[7:0],    end_member[7:0]);
  assign end_high   = half_sum(word_data[63:32], end_negate[15:8],   end_member[15:8]);

  // search state
  logic [3:0] take_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_active <= 1'b0;
      marker_index  <= 2'd0;
      take_offset   <= 4'd0;
    end else begin
      if (begin_marker) begin
        marker_active <= 1'b1;
        marker_index  <= 2'd1;
      end else if (take || abandon) begin
        marker_active <= 1'b0;
      end else if (step2 && marker_live) begin
        marker_index <= 2'd2;
      end
      if (take) begin
        take_offset <= head_offset;
      end
    end
  end

  // =====================================================================
  // Stage 3: partial sums
  // =====================================================================

  logic              stage3_valid;
  logic [63:0]       stage3_data;
  logic signed [7:0] stage3_start_low;
  logic signed [7:0] stage3_start_high;
  logic              stage3_start_member;
  logic              stage3_start_first;
  logic              stage3_start_last;
  logic signed [7:0] stage3_end_low;
  logic signed [7:0] stage3_end_high;
  logic              stage3_end_member;
  logic              stage3_end_first;
  logic              stage3_end_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid        <= 1'b0;
      stage3_start_member <= 1'b0;
      stage3_start_first  <= 1'b0;
      stage3_start_last   <= 1'b0;
      stage3_end_member   <= 1'b0;
      stage3_end_first    <= 1'b0;
      stage3_end_last     <= 1'b0;
    end else if (advance) begin
      stage3_valid        <= word_valid;
      stage3_start_member <= begin_marker | (step2 & marker_live);
      stage3_start_first  <= begin_marker;
      stage3_start_last   <= take;
      stage3_end_member   <= step2 & end_in_word;
      stage3_end_first    <= step2 & end_in_word & end_zone0;
      stage3_end_last     <= step2 & end_last_word;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage3_data       <= word_data;
      stage3_start_low  <= start_low;
      stage3_start_high <= start_high;
      stage3_end_low    <= end_low;
      stage3_end_high   <= end_high;
    end
  end

  // =====================================================================
  // Stage 4: totals and thresholds
  // =====================================================================

  logic               step3;
  logic signed [10:0] start_accumulator;
  logic signed [10:0] end_accumulator;
  logic signed [10:0] start_total;
  logic signed [10:0] end_total;
  logic               start_pass;
  logic               end_pass;
  logic               found;
  logic               missed_threshold;
  logic               end_failed;

  assign step3 = advance & stage3_valid;

  assign start_total = (stage3_start_first ? 11'sd0 : start_accumulator)
                     + 11'(stage3_start_low) + 11'(stage3_start_high);
  assign end_total   = (stage3_end_first ? 11'sd0 : end_accumulator)
                     + 11'(stage3_end_low) + 11'(stage3_end_high);

  assign start_pass = (start_total >= 11'($signed(cfg_start_threshold)));
  assign end_pass   = (end_total   >= 11'($signed(cfg_end_threshold)));

  assign found            = step3 & stage3_start_last & start_pass;
  assign missed_threshold = step3 & stage3_start_last & !start_pass;
  assign end_failed       = step3 & stage3_end_last & !end_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_accumulator <= 11'sd0;
      end_accumulator   <= 11'sd0;
      stage4_valid      <= 1'b0;
      stage4_start      <= 1'b0;
    end else begin
      if (step3 && stage3_start_member) begin
        start_accumulator <= start_total;
      end
      if (step3 && stage3_end_member) begin
        end_accumulator <= end_total;
      end
      if (advance) begin
        stage4_valid <= stage3_valid;
        stage4_start <= found;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage4_data <= stage3_data;
    end
  end

  // =====================================================================
  // Burst region and end marker position
  // =====================================================================

  // distance from LLR 0 of the next stage 2 word to the end marker
  // A word's step is applied to the stored distance one cycle late, so
  // that no sum waits for the stall: the distance is end_distance less 16
  // when end_step is set. The zone checks compare the stored upper bits
  // with the values that the pending and the new step reach, and the
  // stall only chooses between them. The coded length is added in one
  // cycle and the distance is taken as known in the next.
  logic signed [21:0] start_distance;
  logic signed [21:0] end_stepped;
  logic               end_step;
  logic               grow;
  logic               held_step;
  logic               known_pending;
  logic               region_next;
  logic               known_next;

  assign start_distance = (take_offset == 4'd0) ? 22'sd0 : (22'($signed({1'b0, take_offset})) - 22'sd16);
  assign end_stepped    = end_step ? end_distance - 22'sd16 : end_distance;
  assign grow           = burst_length_valid & region_active;
  assign held_step      = step2 & region_active;

  // upper bits of the stored distances against the zone values
  logic start_zero;
  logic start_minus1;
  logic start_minus2;
  logic start_offset;
  logic end_plus2;
  logic end_plus1;
  logic end_zero;
  logic end_minus1;
  logic end_minus2;
  logic end_offset_set;

  assign start_zero     = (start_distance[21:4] == 18'h00000);
  assign start_minus1   = (start_distance[21:4] == 18'h3FFFF);
  assign start_minus2   = (start_distance[21:4] == 18'h3FFFE);
  assign start_offset   = (start_distance[3:0] != 4'd0);
  assign end_plus2      = (end_distance[21:4] == 18'h00002);
  assign end_plus1      = (end_distance[21:4] == 18'h00001);
  assign end_zero       = (end_distance[21:4] == 18'h00000);
  assign end_minus1     = (end_distance[21:4] == 18'h3FFFF);
  assign end_minus2     = (end_distance[21:4] == 18'h3FFFE);
  assign end_offset_set = (end_distance[3:0] != 4'd0);

  // zones after this cycle: held, or one step further
  logic zone0_held;
  logic zone1_held;
  logic zone2_held;
  logic zone0_step;
  logic zone1_step;
  logic zone2_step;

  assign zone0_held = end_step ? end_plus1  : end_zero;
  assign zone1_held = end_step ? end_zero   : end_minus1;
  assign zone2_held = end_step ? end_minus1 : end_minus2;
  assign zone0_step = end_step ? end_plus2  : end_plus1;
  assign zone1_step = end_step ? end_plus1  : end_zero;
  assign zone2_step = end_step ? end_zero   : end_minus1;

  always_comb begin
    region_next = region_active;
    known_next  = end_known;
    if (found) begin
      region_next = 1'b1;
      known_next  = 1'b0;
    end else begin
      if (known_pending && region_active) begin
        known_next = 1'b1;
      end
      if (step2 && end_last_word) begin
        region_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      declare_pending <= 1'b0;
      region_active   <= 1'b0;
      known_pending   <= 1'b0;
      end_known       <= 1'b0;
      end_distance    <= 22'sd0;
      end_step        <= 1'b0;
      end_zone0       <= 1'b0;
      end_zone1       <= 1'b0;
      end_zone2       <= 1'b0;
    end else begin
      if (take) begin
        declare_pending <= 1'b1;
      end else if (step3 && stage3_start_last) begin
        declare_pending <= 1'b0;
      end
      region_active <= region_next;
      known_pending <= grow & !found;
      end_known     <= known_next;

      if (found) begin
        end_distance <= start_distance;
        end_step     <= step2;
        end_zone0    <= step2 ? 1'b0 : start_zero;
        end_zone1    <= step2 ? start_zero : start_minus1;
        end_zone2    <= (step2 ? start_minus1 : start_minus2) & start_offset;
      end else begin
        end_distance <= grow ? end_stepped + 22'($signed({2'b00, burst_length})) : end_stepped;
        end_step     <= held_step;
        end_zone0    <= held_step ? zone0_step : zone0_held;
        end_zone1    <= held_step ? zone1_step : zone1_held;
        end_zone2    <= (held_step ? zone2_step : zone2_held) & end_offset_set;
      end
    end
  end

  // end pattern aligned to the end marker offset
  always_ff @(posedge clk) begin
    end_window <= rotate_pattern(cfg_end_pattern, end_distance[3:0]);
  end

  // =====================================================================
  // Events
  // =====================================================================

  logic [2:0] missed_pending;
  logic [2:0] missed_total;

  assign missed_total = missed_pending + {2'b00, missed_early} + {2'b00, abandon}
                      + {2'b00, missed_threshold};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      missed_pending     <= 3'd0;
      event_burst_missed <= 1'b0;
      event_burst_found  <= 1'b0;
      event_end_missed   <= 1'b0;
    end else begin
      event_burst_missed <= (missed_total != 3'd0);
      missed_pending     <= (missed_total != 3'd0) ? missed_total - 3'd1 : 3'd0;
      event_burst_found  <= found;
      event_end_missed   <= end_failed;
    end
  end

endmodule
