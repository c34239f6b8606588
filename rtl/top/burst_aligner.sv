// =====================================================================
// burst_aligner.sv   grant fetch, bank switch and codeword cutting
// =====================================================================

module burst_aligner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,

  // configuration
  input  logic        cfg_run,
  input  logic [31:0] cfg_start_pattern,
  input  logic [15:0] cfg_profile_scale,

  // bank select
  input  logic        bank_select_write,
  input  logic        bank_select_value,
  output logic        active_bank,
  output logic        switch_pending,
  output logic        switch_armed,

  // map read port
  output logic        map_read_valid,
  output logic        map_read_bank,
  output logic [7:0]  map_read_address,
  input  logic [31:0] map_read_data,

  // stage 2 word
  input  logic        word_valid,
  input  logic        word_first,
  input  logic        word_armed,

  // grant at the head of the queue
  output logic        head_valid,
  output logic        head_empty,
  output logic [19:0] head_start,
  output logic [47:0] head_window,
  input  logic        head_pop,
  input  logic        head_take,

  // coded length of the started burst
  output logic [19:0] burst_length,
  output logic        burst_length_valid,

  // stage 4 word
  input  logic        stage4_valid,
  input  logic [63:0] stage4_data,
  input  logic        stage4_start,

  // stage 5 word and cut
  output logic        stage5_valid,
  output logic [63:0] stage5_data,
  output logic        main_valid,
  output logic [3:0]  main_rotation,
  output logic [4:0]  main_count,
  output logic        main_first,
  output logic        main_last,
  output logic [1:0]  main_lane,
  output logic [31:0] main_descriptor,
  output logic [3:0]  main_scale,
  output logic        late_valid,
  output logic [3:0]  late_rotation,
  output logic [4:0]  late_count,
  output logic [1:0]  late_lane,
  output logic [31:0] late_descriptor,
  output logic [3:0]  late_scale,

  // events
  output logic        event_frame
);

  // =====================================================================
  // Grant records and the cutting rule
  // =====================================================================

  typedef struct packed {
    logic [18:0] first_rest;
    logic [1:0]  first_code;
    logic [13:0] first_length;
    logic [15:0] burst_id;
    logic        empty;
    logic        last;
    logic [1:0]  profile;
    logic [19:0] start;
  } grant_t;

  typedef struct packed {
    logic        exists;
    logic [13:0] length;
    logic [1:0]  code;
    logic [18:0] rest;
  } cut_t;

  localparam logic [18:0] LONG_PAYLOAD   = 19'd14400;
  localparam logic [18:0] MEDIUM_PAYLOAD = 19'd5040;
  localparam logic [18:0] SHORT_PAYLOAD  = 19'd840;

  function automatic cut_t cut_step(input logic [18:0] payload);
    cut_t cut;
    cut.exists = 1'b1;
    cut.rest   = 19'd0;
    if (payload >= LONG_PAYLOAD) begin
      cut.length = 14'd16200;
      cut.code   = 2'd0;
      cut.rest   = payload - LONG_PAYLOAD;
    end else if (payload > MEDIUM_PAYLOAD) begin
      cut.length = 14'(payload + 19'd1800);
      cut.code   = 2'd0;
    end else if (payload > SHORT_PAYLOAD) begin
      cut.length = 14'(payload + 19'd900);
      cut.code   = 2'd1;
    end else if (payload != 19'd0) begin
      cut.length = 14'(payload + 19'd280);
      cut.code   = 2'd2;
    end else begin
      cut.exists = 1'b0;
      cut.length = 14'd0;
      cut.code   = 2'd0;
    end
    return cut;
  endfunction

  // reserved grant bits and the always-present first cut are not stored
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic grant_t make_grant(input logic [31:0] word0, input logic [31:0] word1);
    grant_t grant;
    cut_t   first;
    first              = cut_step({word1[15:0], 3'b000});
    grant.start        = word0[19:0];
    grant.profile      = word0[21:20];
    grant.last         = word0[31];
    grant.empty        = (word1[15:0] == 16'd0);
    grant.burst_id     = word1[31:16];
    grant.first_length = first.length;
    grant.first_code   = first.code;
    grant.first_rest   = first.rest;
    return grant;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [47:0] align_pattern(input logic [31:0] pattern, input logic [3:0] offset);
    return {16'd0, pattern} << offset;
  endfunction

  // =====================================================================
  // Bank switch and frame start
  // =====================================================================

  logic       frame_take;
  logic       switch_request;
  logic [3:0] switch_age;
  logic       reload_from_next;
  logic       running;

  assign frame_take       = advance & word_valid & word_first;
  assign switch_request   = bank_select_write & !switch_pending & (bank_select_value != active_bank);
  assign reload_from_next = !switch_pending | word_armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_bank    <= 1'b0;
      switch_pending <= 1'b0;
      switch_age     <= 4'd0;
      switch_armed   <= 1'b0;
      running        <= 1'b0;
      event_frame    <= 1'b0;
    end else begin
      event_frame <= frame_take;
      if (switch_request) begin
        switch_pending <= 1'b1;
        switch_age     <= 4'd1;
        switch_armed   <= 1'b0;
      end else if (frame_take && switch_pending && word_armed) begin
        active_bank    <= ~active_bank;
        switch_pending <= 1'b0;
        switch_armed   <= 1'b0;
      end else if (switch_pending) begin
        if (switch_age != 4'd8) begin
          switch_age <= switch_age + 4'd1;
        end
        switch_armed <= (switch_age >= 4'd7);
      end
      if (!cfg_run) begin
        running <= 1'b0;
      end else if (frame_take) begin
        running <= 1'b1;
      end
    end
  end

  // =====================================================================
  // Map reads
  // =====================================================================

  // next frame grants: four reads after reset and after each switch
  logic       next_bank;
  logic [2:0] next_reads_left;

  // queue grants: two reads each
  logic [6:0] fetch_index;
  logic       fetch_second;
  logic       fetch_done;
  logic [1:0] fetch_inflight;
  logic       list_closed;

  logic       issue_next;
  logic       issue_queue;
  logic       issue_queue_first;
  logic [1:0] queue_count;

  assign issue_next        = (next_reads_left != 3'd0);
  assign issue_queue_first = !fetch_second & running & !fetch_done & !frame_take
                           & ({1'b0, queue_count} + {1'b0, fetch_inflight} < 3'd2);
  assign issue_queue       = !switch_request & !issue_next & !frame_take
                           & (fetch_second | issue_queue_first);

  always_comb begin
    map_read_valid   = 1'b0;
    map_read_bank    = active_bank;
    map_read_address = {fetch_index, fetch_second};
    if (switch_request) begin
      map_read_valid   = 1'b1;
      map_read_bank    = bank_select_value;
      map_read_address = 8'd0;
    end else if (issue_next) begin
      map_read_valid   = 1'b1;
      map_read_bank    = next_bank;
      map_read_address = {6'd0, 2'(3'd4 - next_reads_left)};
    end else if (issue_queue) begin
      map_read_valid   = 1'b1;
    end
  end

  // read tags follow the fixed latency of the map read port
  logic [2:0] tag_valid;
  logic [2:0] tag_next;
  logic [2:0] tag_slot;
  logic [2:0] tag_word;
  logic       issue_valid;
  logic       issue_to_next;
  logic       issue_slot;
  logic       issue_word;

  assign issue_valid   = map_read_valid;
  assign issue_to_next = switch_request | issue_next;
  assign issue_slot    = switch_request ? 1'b0 : (3'd4 - next_reads_left >= 3'd2);
  assign issue_word    = switch_request ? 1'b0 : (issue_next ? next_reads_left[0] : fetch_second);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 3'b000;
      tag_next  <= 3'b000;
      tag_slot  <= 3'b000;
      tag_word  <= 3'b000;
    end else begin
      tag_valid <= {tag_valid[1:0], issue_valid};
      tag_next  <= {tag_next[1:0],  issue_to_next};
      tag_slot  <= {tag_slot[1:0],  issue_slot};
      tag_word  <= {tag_word[1:0],  issue_word};
      // a frame start cancels queue reads of the old frame
      if (frame_take) begin
        tag_valid <= {tag_valid[1:0] & tag_next[1:0], issue_valid & issue_to_next};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_bank       <= 1'b0;
      next_reads_left <= 3'd4;
      fetch_second    <= 1'b0;
    end else begin
      if (switch_request) begin
        next_bank       <= bank_select_value;
        next_reads_left <= 3'd3;
      end else if (issue_next) begin
        next_reads_left <= next_reads_left - 3'd1;
      end
      if (frame_take) begin
        fetch_second <= 1'b0;
      end else if (issue_queue) begin
        fetch_second <= ~fetch_second;
      end
    end
  end

  // assemble grant words
  logic [31:0] queue_word0;
  logic [31:0] next_word0;
  logic        raw_valid;
  logic        raw_next;
  logic        raw_slot;
  logic [31:0] raw_word0;
  logic [31:0] raw_word1;
  logic        arrive;
  logic        arrive_next;

  assign arrive      = tag_valid[2];
  assign arrive_next = tag_next[2];

  always_ff @(posedge clk) begin
    if (arrive && !tag_word[2] && arrive_next) begin
      next_word0 <= map_read_data;
    end
    if (arrive && !tag_word[2] && !arrive_next) begin
      queue_word0 <= map_read_data;
    end
    if (arrive && tag_word[2]) begin
      raw_word0 <= arrive_next ? next_word0 : queue_word0;
      raw_word1 <= map_read_data;
      raw_next  <= arrive_next;
      raw_slot  <= tag_slot[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_valid <= 1'b0;
    end else begin
      raw_valid <= arrive & tag_word[2];
      if (frame_take && !(arrive && tag_word[2] && arrive_next)) begin
        raw_valid <= 1'b0;
      end
    end
  end

  grant_t raw_grant;
  logic   push_queue;
  logic   push_next;

  assign raw_grant  = make_grant(raw_word0, raw_word1);
  assign push_queue = raw_valid & !raw_next & !frame_take;
  assign push_next  = raw_valid & raw_next;

  // =====================================================================
  // Grant queue and next frame grants
  // =====================================================================

  grant_t queue0;
  grant_t queue1;
  logic   queue0_valid;
  logic   queue1_valid;
  grant_t next0;
  grant_t next1;
  logic   next0_valid;
  logic   next1_valid;
  logic [47:0] queue0_window;
  logic [47:0] next0_window;

  assign queue_count = {1'b0, queue0_valid} + {1'b0, queue1_valid};

  // head seen by the correlator
  always_comb begin
    if (word_valid && word_first) begin
      head_valid  = cfg_run & reload_from_next & next0_valid;
      head_empty  = next0.empty;
      head_start  = next0.start;
      head_window = next0_window;
    end else begin
      head_valid  = running & queue0_valid;
      head_empty  = queue0.empty;
      head_start  = queue0.start;
      head_window = queue0_window;
    end
  end

  // queue update
  grant_t base0;
  grant_t base1;
  logic   base0_valid;
  logic   base1_valid;
  grant_t after0;
  grant_t after1;
  logic   after0_valid;
  logic   after1_valid;
  logic   keep_record;

  always_comb begin
    base0       = queue0;
    base1       = queue1;
    base0_valid = queue0_valid;
    base1_valid = queue1_valid;
    if (frame_take) begin
      base0       = next0;
      base1       = next1;
      base0_valid = reload_from_next & next0_valid;
      base1_valid = reload_from_next & next1_valid & !next0.last;
    end

    after0       = base0;
    after1       = base1;
    after0_valid = base0_valid;
    after1_valid = base1_valid;
    if (head_pop) begin
      after0       = base1;
      after0_valid = base1_valid;
      after1_valid = 1'b0;
    end

    keep_record = push_queue & !list_closed;
    if (keep_record && !after0_valid) begin
      after0       = raw_grant;
      after0_valid = 1'b1;
    end else if (keep_record) begin
      after1       = raw_grant;
      after1_valid = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue0_valid   <= 1'b0;
      queue1_valid   <= 1'b0;
      next0_valid    <= 1'b0;
      next1_valid    <= 1'b0;
      fetch_index    <= 7'd0;
      fetch_done     <= 1'b0;
      fetch_inflight <= 2'd0;
      list_closed    <= 1'b0;
    end else begin
      queue0_valid <= after0_valid;
      queue1_valid <= after1_valid;

      if (switch_request) begin
        next0_valid <= 1'b0;
        next1_valid <= 1'b0;
      end else if (push_next && !raw_slot) begin
        next0_valid <= 1'b1;
      end else if (push_next && raw_slot) begin
        next1_valid <= 1'b1;
      end

      if (frame_take) begin
        fetch_inflight <= 2'd0;
        if (reload_from_next) begin
          fetch_index <= 7'd2;
          list_closed <= next0.last | next1.last;
          fetch_done  <= next0.last | next1.last;
        end else begin
          fetch_index <= 7'd0;
          list_closed <= 1'b0;
          fetch_done  <= 1'b0;
        end
      end else begin
        fetch_inflight <= fetch_inflight + {1'b0, issue_queue & !fetch_second}
                        - {1'b0, push_queue};
        if (issue_queue && fetch_second) begin
          fetch_index <= fetch_index + 7'd1;
          if (fetch_index == 7'd127) begin
            fetch_done <= 1'b1;
          end
        end
        if (keep_record && raw_grant.last) begin
          list_closed <= 1'b1;
          fetch_done  <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    queue0 <= after0;
    queue1 <= after1;
    if (push_next && !raw_slot) begin
      next0 <= raw_grant;
    end
    if (push_next && raw_slot) begin
      next1 <= raw_grant;
    end
    queue0_window <= align_pattern(cfg_start_pattern, after0.start[3:0]);
    next0_window  <= align_pattern(cfg_start_pattern, next0.start[3:0]);
  end

  // =====================================================================
  // Burst start precomputation
  // =====================================================================

  // the candidate's empty and last flags served the queue already
  /* verilator lint_off UNUSEDSIGNAL */
  grant_t      candidate;
  /* verilator lint_on UNUSEDSIGNAL */
  cut_t        start_next;
  logic [14:0] start_remaining;
  logic [3:0]  start_scale;

  always_ff @(posedge clk) begin
    if (head_take) begin
      candidate <= queue0;
    end
    start_next      <= cut_step(candidate.first_rest);
    start_remaining <= {1'b0, candidate.first_length} - {11'd0, 4'(5'd16 - {1'b0, candidate.start[3:0]})};
    start_scale     <= cfg_profile_scale[4*candidate.profile +: 4];
  end

  // coded length of the burst by repeated subtraction
  logic        length_busy;
  logic [19:0] length_sum;
  logic [18:0] length_rest;
  // the last step of the sum leaves no rest and no code
  /* verilator lint_off UNUSEDSIGNAL */
  cut_t        length_cut;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        burst_start;

  assign burst_start = advance & stage4_valid & stage4_start;
  assign length_cut  = cut_step(length_rest);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length_busy        <= 1'b0;
      length_sum         <= 20'd0;
      length_rest        <= 19'd0;
      burst_length_valid <= 1'b0;
    end else begin
      burst_length_valid <= 1'b0;
      if (burst_start) begin
        length_busy <= 1'b1;
        length_sum  <= {6'd0, candidate.first_length};
        length_rest <= candidate.first_rest;
      end else if (length_busy && length_cut.exists) begin
        length_sum  <= length_sum + {6'd0, length_cut.length};
        length_rest <= length_cut.rest;
      end else if (length_busy) begin
        length_busy        <= 1'b0;
        burst_length_valid <= 1'b1;
      end
    end
  end

  assign burst_length = length_sum;

  // =====================================================================
  // Stage 5: codeword cut and remaining count
  // =====================================================================

  logic        in_data;
  logic [14:0] remaining;
  logic [3:0]  rotation;
  logic        first_pending;
  logic [31:0] descriptor;
  logic [1:0]  lane;
  logic [3:0]  scale;
  cut_t        upcoming;
  logic [14:0] upcoming_less;
  cut_t        following;

  logic        step4;
  logic        ends_here;
  logic [4:0]  end_count;
  logic        late_now;

  assign step4     = advance & stage4_valid;
  assign ends_here = (remaining <= 15'd16);
  assign end_count = remaining[4:0];
  assign late_now  = ends_here & (rotation != 4'd0) & (end_count > {1'b0, rotation});

  // next codeword after the upcoming one
  always_ff @(posedge clk) begin
    following <= cut_step(upcoming.rest);
  end

  logic        late_pending;
  logic [3:0]  late_pending_rotation;
  logic [4:0]  late_pending_count;
  logic [1:0]  late_pending_lane;
  logic [31:0] late_pending_descriptor;
  logic [3:0]  late_pending_scale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data       <= 1'b0;
      first_pending <= 1'b0;
      lane          <= 2'd3;
      late_pending  <= 1'b0;
      stage5_valid  <= 1'b0;
      main_valid    <= 1'b0;
      late_valid    <= 1'b0;
    end else if (advance) begin
      stage5_valid <= stage4_valid;
      main_valid   <= 1'b0;
      late_valid   <= late_pending;
      late_pending <= 1'b0;

      if (step4 && stage4_start) begin
        in_data       <= 1'b1;
        first_pending <= 1'b1;
        lane          <= lane + 2'd1;
      end else if (step4 && in_data) begin
        main_valid <= 1'b1;
        if (!ends_here) begin
          first_pending <= 1'b0;
        end else begin
          late_pending <= late_now;
          if (upcoming.exists) begin
            first_pending <= 1'b1;
            lane          <= lane + 2'd1;
          end else begin
            in_data <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage5_data <= stage4_data;

      late_rotation   <= late_pending_rotation;
      late_count      <= late_pending_count;
      late_lane       <= late_pending_lane;
      late_descriptor <= late_pending_descriptor;
      late_scale      <= late_pending_scale;

      main_rotation   <= rotation;
      main_first      <= first_pending;
      main_lane       <= lane;
      main_descriptor <= descriptor;
      main_scale      <= scale;
      main_last       <= ends_here;
      main_count      <= 5'd16;

      // last word of the codeword ends in this input word
      if (ends_here) begin
        if (rotation == 4'd0) begin
          main_count <= end_count;
        end else if (end_count < {1'b0, rotation}) begin
          main_count <= 5'd16 - {1'b0, rotation} + end_count;
        end else begin
          main_last <= (end_count == {1'b0, rotation});
        end
      end

      if (late_now) begin
        late_pending_rotation   <= rotation;
        late_pending_count      <= end_count - {1'b0, rotation};
        late_pending_lane       <= lane;
        late_pending_descriptor <= descriptor;
        late_pending_scale      <= scale;
      end

      if (step4 && stage4_start) begin
        remaining  <= start_remaining;
        rotation   <= candidate.start[3:0];
        descriptor <= {candidate.first_code, candidate.first_length, candidate.burst_id};
        scale      <= start_scale;
        upcoming   <= start_next;
      end else if (step4 && in_data && !ends_here) begin
        remaining <= remaining - 15'd16;
      end else if (step4 && in_data) begin
        remaining  <= upcoming_less + {10'd0, end_count};
        rotation   <= end_count[3:0];
        descriptor <= {upcoming.code, upcoming.length, descriptor[15:0]};
        upcoming   <= following;
      end
    end
  end

  // upcoming length less one word, ready before the cut
  always_ff @(posedge clk) begin
    upcoming_less <= {1'b0, upcoming.length} - 15'd16;
  end

endmodule
