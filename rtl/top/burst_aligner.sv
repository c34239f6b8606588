// =====================================================================
// burst_aligner.sv   grant fetch, bank switch and codeword cutting
// =====================================================================

module burst_aligner (
  input  logic        clk,
  input  logic        rst_n,
  // reset port, read by the checks alone
  input  logic        rst_async_n,
  // reset of the bank switch, at clock edges outside test mode
  input  logic        rst_sync_n,
  input  logic        rst_test_n,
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
  output logic        run_armed,

  // map read port
  output logic        map_read_valid,
  output logic        map_read_bank,
  output logic [7:0]  map_read_address,
  input  logic [31:0] map_read_data,
  // grants that the searches pass over, none where the port is left open
  input  logic [1:0][127:0] grant_skip = '0,

  // stage 2 word
  input  logic        word_valid,
  input  logic        word_first,
  input  logic        word_armed,
  input  logic        word_run_armed,

  // grant at the head of the queue
  output logic        head_valid,
  output logic        head_empty,
  output logic [3:0]  head_offset,
  output logic [31:0] head_window,
  output logic        head_at_word,
  output logic        head_passed,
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
  function automatic grant_t make_grant(input logic [31:0] word0, input logic [31:0] word1,
                                        input logic final_grant);
    grant_t grant;
    cut_t   first;
    first              = cut_step({word1[15:0], 3'b000});
    grant.start        = word0[19:0];
    grant.profile      = word0[21:20];
    // grant 127 ends the list whatever its last flag
    grant.last         = word0[31] | final_grant;
    grant.empty        = (word1[15:0] == 16'd0);
    grant.burst_id     = word1[31:16];
    grant.first_length = first.length;
    grant.first_code   = first.code;
    grant.first_rest   = first.rest;
    return grant;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // pattern bit k moves to LLR position k + offset, modulo 32
  function automatic logic [31:0] rotate_pattern(input logic [31:0] pattern, input logic [3:0] offset);
    return 32'({pattern, pattern} >> (6'd32 - {2'b00, offset}));
  endfunction

  // lowest set bit as a tree of pairs, 127 when none is set
  function automatic logic [6:0] lowest_set(input logic [127:0] bits);
    logic       valid [8][128];
    logic [6:0] index [8][128];
    for (int i = 0; i < 128; i++) begin
      valid[0][i] = bits[i];
      index[0][i] = 7'd0;
    end
    for (int level = 1; level < 8; level++) begin
      for (int i = 0; i < (128 >> level); i++) begin
        valid[level][i] = valid[level-1][2*i] | valid[level-1][2*i+1];
        index[level][i] = valid[level-1][2*i] ? index[level-1][2*i]
                                              : index[level-1][2*i+1] | (7'd1 << (level - 1));
      end
    end
    return index[7][0];
  endfunction

  // first grant after the given one that is not skipped
  function automatic logic [6:0] next_kept(input logic [127:0] skip, input logic [6:0] after);
    logic [127:0] open;
    for (int i = 0; i < 128; i++) begin
      open[i] = !skip[i] && (7'(i) > after);
    end
    return lowest_set(open);
  endfunction

  // =====================================================================
  // Bank switch and frame start
  // =====================================================================

  logic       frame_take;
  logic       frame_run;
  logic       step2;
  logic       switch_request;
  logic       use_switch;
  logic       switch_taken;
  logic [3:0] switch_age;
  logic       run_previous;
  logic       run_rise;
  logic [3:0] run_age;
  logic       running;

  assign frame_take     = advance & word_valid & word_first;
  assign step2          = advance & word_valid;
  assign switch_request = bank_select_write & !switch_pending & (bank_select_value != active_bank);
  assign run_rise       = cfg_run & !run_previous;

  // Cycle 0 is the cycle of the bank_select_write pulse or the first one
  // with cfg_run high. The head reads go out in cycles 0 to 3, both grants
  // are in their set by cycle 8, and words accepted from cycle 8 on are
  // armed.
  assign use_switch   = switch_pending & word_armed;
  assign switch_taken = frame_take & use_switch;
  assign frame_run    = cfg_run & word_run_armed;

  // The bank switch decides which map bank the register port may write,
  // so it is reset at clock edges, with the register access path.
  always_ff @(posedge clk or negedge rst_test_n) begin
    if (!rst_test_n) begin
      active_bank    <= 1'b0;
      switch_pending <= 1'b0;
      switch_age     <= 4'd0;
      switch_armed   <= 1'b0;
    end else if (!rst_sync_n) begin
      active_bank    <= 1'b0;
      switch_pending <= 1'b0;
      switch_age     <= 4'd0;
      switch_armed   <= 1'b0;
    end else begin
      // a rise of run refetches the pending switch's grants too
      if (switch_request || (run_rise && switch_pending && !switch_taken)) begin
        switch_pending <= 1'b1;
        switch_age     <= 4'd1;
        switch_armed   <= 1'b0;
      end else if (switch_taken) begin
        active_bank    <= ~active_bank;
        switch_pending <= 1'b0;
        switch_armed   <= 1'b0;
      end else if (switch_pending) begin
        if (switch_age != 4'd8) begin
          switch_age <= switch_age + 4'd1;
        end
        switch_armed <= (switch_age >= 4'd7);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_previous <= 1'b0;
      run_age      <= 4'd0;
      run_armed    <= 1'b0;
      running      <= 1'b0;
      event_frame  <= 1'b0;
    end else begin
      event_frame  <= frame_take;
      run_previous <= cfg_run;

      if (!cfg_run) begin
        run_age   <= 4'd0;
        run_armed <= 1'b0;
      end else if (run_rise) begin
        run_age   <= 4'd1;
        run_armed <= 1'b0;
      end else begin
        if (run_age != 4'd8) begin
          run_age <= run_age + 4'd1;
        end
        run_armed <= (run_age >= 4'd7);
      end

      if (!cfg_run) begin
        running <= 1'b0;
      end else if (frame_take) begin
        running <= word_run_armed;
      end
    end
  end

  // word position of the stage 2 word within its frame
  logic [15:0] word_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_position <= 16'd0;
    end else if (step2) begin
      word_position <= (word_first ? 16'd0 : word_position) + 16'd1;
    end
  end

  // =====================================================================
  // Map reads
  // =====================================================================

  // Frame head grants: four reads into the switch set from each switch
  // request, and four from each rise of run into the set that the next
  // frame takes. The two grants are the bank's first two that are not
  // skipped. Nothing is fetched from reset, as the active bank has not
  // been written yet.
  logic       head_start;
  logic       start_bank;
  logic       start_to_switch;
  logic       head_bank;
  logic       head_to_switch;
  logic [2:0] head_reads_left;

  // queue grants: two reads each
  logic [6:0] fetch_index;
  logic       fetch_second;
  logic       fetch_done;
  logic [1:0] fetch_inflight;
  logic       list_closed;

  logic       issue_head;
  logic       issue_queue;
  logic       issue_queue_first;
  logic [1:0] queue_count;

  logic [6:0] fetch_index_next;
  logic       active_bank_next;

  // Grant search
  // Each bank's first grant that is not skipped waits in a register, and
  // one search serves the rest. In the two cycles after a head start it
  // finds the head's second grant, then the grant at which the queue
  // resumes after the frame set. Otherwise it finds the grant after
  // fetch_index, a cycle before the read that needs it. The search starts
  // from registers of its own, loaded with the next cycle's bank and
  // index, because the 128-bit search leaves no time for a select.
  logic [6:0] first_kept [2];
  logic       search_bank;
  logic [6:0] search_after;
  logic       search_bank_next;
  logic [6:0] search_after_next;
  logic [6:0] search_result;
  logic [6:0] search_index;
  logic [6:0] head_second;
  logic [6:0] next_resume;
  logic [6:0] switch_resume;

  assign head_start        = switch_request | run_rise;
  assign start_bank        = (switch_request | switch_pending) ? bank_select_value : active_bank;
  assign start_to_switch   = switch_request | (switch_pending & !switch_taken);
  assign issue_head        = (head_reads_left != 3'd0);
  assign issue_queue_first = !fetch_second & running & !fetch_done & !frame_take
                           & ({1'b0, queue_count} + {1'b0, fetch_inflight} < 3'd2);
  assign issue_queue       = !head_start & !issue_head & !frame_take
                           & (fetch_second | issue_queue_first);

  always_comb begin
    map_read_valid   = 1'b0;
    map_read_bank    = active_bank;
    map_read_address = {fetch_index, fetch_second};
    if (head_start) begin
      map_read_valid   = 1'b1;
      map_read_bank    = start_bank;
      map_read_address = {first_kept[start_bank], 1'b0};
    end else if (issue_head) begin
      map_read_valid   = 1'b1;
      map_read_bank    = head_bank;
      case (head_reads_left)
        3'd3    : map_read_address = {first_kept[head_bank], 1'b1};
        3'd2    : map_read_address = {search_index, 1'b0};
        default : map_read_address = {head_second, 1'b1};
      endcase
    end else if (issue_queue) begin
      map_read_valid   = 1'b1;
    end
  end

  assign search_result = next_kept(grant_skip[search_bank], search_after);

  always_comb begin
    search_bank_next  = active_bank_next;
    search_after_next = fetch_index_next;
    if (head_start) begin
      search_bank_next  = start_bank;
      search_after_next = first_kept[start_bank];
    end else if (head_reads_left == 3'd3) begin
      search_bank_next  = head_bank;
      search_after_next = search_result;
    end
  end

  always_ff @(posedge clk) begin
    first_kept[0] <= lowest_set(~grant_skip[0]);
    first_kept[1] <= lowest_set(~grant_skip[1]);
    search_bank   <= search_bank_next;
    search_after  <= search_after_next;
    search_index  <= search_result;
    if (head_reads_left == 3'd2) begin
      head_second <= search_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_bank       <= 1'b0;
      head_to_switch  <= 1'b0;
      head_reads_left <= 3'd0;
      fetch_second    <= 1'b0;
    end else begin
      if (head_start) begin
        head_bank       <= start_bank;
        head_to_switch  <= start_to_switch;
        head_reads_left <= 3'd3;
      end else if (issue_head) begin
        head_reads_left <= head_reads_left - 3'd1;
      end
      if (frame_take) begin
        fetch_second <= 1'b0;
      end else if (issue_queue) begin
        fetch_second <= ~fetch_second;
      end
    end
  end

  // read tags follow the fixed latency of the map read port
  logic [2:0] tag_valid;
  logic [2:0] tag_head;
  logic [2:0] tag_switch;
  logic [2:0] tag_slot;
  logic [2:0] tag_word;
  logic [2:0] tag_final;
  logic       issue_to_head;
  logic       issue_to_switch;
  logic       issue_slot;
  logic       issue_word;
  logic       issue_final;

  assign issue_to_head   = head_start | issue_head;
  assign issue_to_switch = head_start ? start_to_switch : head_to_switch;
  assign issue_slot      = !head_start & (3'd4 - head_reads_left >= 3'd2);
  assign issue_word      = head_start ? 1'b0 : (issue_head ? head_reads_left[0] : fetch_second);
  assign issue_final     = (map_read_address[7:1] == 7'd127);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid  <= 3'b000;
      tag_head   <= 3'b000;
      tag_switch <= 3'b000;
      tag_slot   <= 3'b000;
      tag_word   <= 3'b000;
      tag_final  <= 3'b000;
    end else begin
      tag_valid  <= {tag_valid[1:0],  map_read_valid};
      tag_head   <= {tag_head[1:0],   issue_to_head};
      tag_switch <= {tag_switch[1:0], issue_to_switch};
      tag_slot   <= {tag_slot[1:0],   issue_slot};
      tag_word   <= {tag_word[1:0],   issue_word};
      tag_final  <= {tag_final[1:0],  issue_final};
      // a frame start cancels queue reads of the old frame
      if (frame_take) begin
        tag_valid <= {tag_valid[1:0] & tag_head[1:0], map_read_valid & issue_to_head};
      end
    end
  end

  // =====================================================================
  // Fetched grant
  // =====================================================================

  logic        arrive;
  logic [31:0] queue_word0;
  logic [31:0] head_word0;
  logic [31:0] arrive_word0;

  assign arrive       = tag_valid[2];
  assign arrive_word0 = tag_head[2] ? head_word0 : queue_word0;

  grant_t      fetched;
  logic        fetched_valid;
  logic        fetched_head;
  logic        fetched_switch;
  logic        fetched_slot;

  // The first cut is built as the second word arrives, so that a grant
  // enters the queue from registers alone.
  always_ff @(posedge clk) begin
    if (arrive && !tag_word[2] && tag_head[2]) begin
      head_word0 <= map_read_data;
    end
    if (arrive && !tag_word[2] && !tag_head[2]) begin
      queue_word0 <= map_read_data;
    end
    if (arrive && tag_word[2]) begin
      fetched        <= make_grant(arrive_word0, map_read_data, tag_final[2]);
      fetched_head   <= tag_head[2];
      fetched_switch <= tag_switch[2];
      fetched_slot   <= tag_slot[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetched_valid <= 1'b0;
    end else begin
      fetched_valid <= arrive & tag_word[2];
      if (frame_take && !(arrive && tag_word[2] && tag_head[2])) begin
        fetched_valid <= 1'b0;
      end
    end
  end

  logic push_queue;
  logic push_next;
  logic push_switch;

  assign push_queue  = fetched_valid & !fetched_head & !frame_take;
  assign push_next   = fetched_valid & fetched_head & !fetched_switch;
  assign push_switch = fetched_valid & fetched_head & fetched_switch;

  // =====================================================================
  // Frame head grants
  // =====================================================================

  // The next frame set holds the first two grants of the active bank and
  // the switch set those of the wanted bank. A switch request refills only
  // the switch set, so a frame that starts before the switch takes effect
  // still finds the old bank's first grants ready.
  grant_t      next0;
  grant_t      next1;
  logic        next0_valid;
  logic        next1_valid;
  grant_t      switch0;
  grant_t      switch1;
  logic        switch0_valid;
  logic        switch1_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next0_valid   <= 1'b0;
      next1_valid   <= 1'b0;
      switch0_valid <= 1'b0;
      switch1_valid <= 1'b0;
    end else begin
      // a rise of run drops the grants fetched while run was low
      if (run_rise) begin
        next0_valid <= 1'b0;
        next1_valid <= 1'b0;
      end else if (switch_taken) begin
        next0_valid <= switch0_valid;
        next1_valid <= switch1_valid;
      end else if (push_next && !fetched_slot) begin
        next0_valid <= 1'b1;
      end else if (push_next && fetched_slot) begin
        next1_valid <= 1'b1;
      end

      if (switch_request || switch_taken || run_rise) begin
        switch0_valid <= 1'b0;
        switch1_valid <= 1'b0;
      end else if (push_switch && !fetched_slot) begin
        switch0_valid <= 1'b1;
      end else if (push_switch && fetched_slot) begin
        switch1_valid <= 1'b1;
      end

      assert (!rst_async_n || !switch_taken || (switch0_valid && (switch1_valid || switch0.last)))
        else $error("burst_aligner: switch took effect before its head grants arrived");
    end
  end

  always_ff @(posedge clk) begin
    if (switch_taken) begin
      next0 <= switch0;
      next1 <= switch1;
    end
    if (push_next && !fetched_slot) begin
      next0 <= fetched;
    end
    if (push_next && fetched_slot) begin
      next1 <= fetched;
    end
    if (push_switch && !fetched_slot) begin
      switch0 <= fetched;
    end
    if (push_switch && fetched_slot) begin
      switch1 <= fetched;
    end
  end

  // grant at which the queue resumes after each set
  always_ff @(posedge clk) begin
    if (switch_taken) begin
      next_resume <= switch_resume;
    end
    if (head_reads_left == 3'd1 && !head_to_switch) begin
      next_resume <= search_index;
    end
    if (head_reads_left == 3'd1 && head_to_switch) begin
      switch_resume <= search_index;
    end
  end

  // set that the frame word takes
  grant_t      frame0;
  grant_t      frame1;
  logic        frame0_valid;
  logic        frame1_valid;

  assign frame0       = use_switch ? switch0       : next0;
  assign frame1       = use_switch ? switch1       : next1;
  assign frame0_valid = use_switch ? switch0_valid : next0_valid;
  assign frame1_valid = use_switch ? switch1_valid : next1_valid;

  // =====================================================================
  // Pattern windows
  // =====================================================================

  // Every grant that can become the head next cycle has its window ready
  // in a register or rotated from one, so that a pop or a frame start only
  // selects one. The windows of the two first grants of a frame are
  // registered, because the frame word correlates against them at once.
  logic [31:0] next0_window;
  logic [31:0] switch0_window;
  logic [31:0] frame0_window;
  logic [31:0] frame1_window;
  logic [31:0] fetched_window;

  always_ff @(posedge clk) begin
    if (switch_taken) begin
      next0_window <= switch0_window;
    end else if (push_next && !fetched_slot) begin
      next0_window <= fetched_window;
    end else begin
      next0_window <= rotate_pattern(cfg_start_pattern, next0.start[3:0]);
    end

    if (push_switch && !fetched_slot) begin
      switch0_window <= fetched_window;
    end else begin
      switch0_window <= rotate_pattern(cfg_start_pattern, switch0.start[3:0]);
    end
  end

  assign frame0_window  = use_switch ? switch0_window : next0_window;
  assign frame1_window  = rotate_pattern(cfg_start_pattern, frame1.start[3:0]);
  assign fetched_window = rotate_pattern(cfg_start_pattern, fetched.start[3:0]);

  // =====================================================================
  // Grant queue
  // =====================================================================

  // The queue is a ring of two entries. A pop moves only the front index
  // and the valid flags, and a fetched grant is written at the back, which
  // does not depend on the pop. The pop waits for the stall and the marker
  // search, so it must select no record, window or distance.
  //
  // Each entry keeps its word distance to the stage 2 word (start word
  // less word position), so that the head's position checks read a
  // register and do not wait for the stall.
  grant_t             queue_grant [2];
  logic [31:0]        queue_window [2];
  logic signed [16:0] queue_gap [2];
  logic [1:0]         queue_valid;
  logic               queue_front;
  logic               queue_back;

  assign queue_count = {1'b0, queue_valid[0]} + {1'b0, queue_valid[1]};
  assign queue_back  = queue_valid[queue_front] ? ~queue_front : queue_front;

  // front entry
  grant_t             front;
  logic               front_valid;
  logic [31:0]        front_window;
  logic               front_passed;
  logic               front_at_word;

  assign front         = queue_grant[queue_front];
  assign front_valid   = queue_valid[queue_front];
  assign front_window  = queue_window[queue_front];
  assign front_passed  = queue_front ? queue_gap[1][16] : queue_gap[0][16];
  assign front_at_word = queue_front ? (queue_gap[1] == 17'sd0) : (queue_gap[0] == 17'sd0);

  // first grant of each frame set at the frame word
  logic next0_at_word;
  logic switch0_at_word;

  assign next0_at_word   = (next0.start[19:4] == 16'd0);
  assign switch0_at_word = (switch0.start[19:4] == 16'd0);

  // the flags of a grant that was never fetched are not read
  logic frame_last;

  assign frame_last = (frame0_valid & frame0.last) | (frame1_valid & frame1.last);

  // Head seen by the correlator. The three sources are selected by flags
  // decoded from registers, so that the frame word's grant does not wait
  // for the switch select, which fans out to both frame sets.
  logic head_from_switch;
  logic head_from_next;
  logic head_from_queue;

  assign head_from_switch = word_valid & word_first & switch_pending & word_armed;
  assign head_from_next   = word_valid & word_first & !(switch_pending & word_armed);
  assign head_from_queue  = !(word_valid & word_first);

  always_comb begin
    head_valid   = (head_from_switch & frame_run & switch0_valid)
                 | (head_from_next & frame_run & next0_valid)
                 | (head_from_queue & running & front_valid);
    head_empty   = (head_from_switch & switch0.empty)
                 | (head_from_next & next0.empty)
                 | (head_from_queue & front.empty);
    head_offset  = ({4{head_from_switch}} & switch0.start[3:0])
                 | ({4{head_from_next}} & next0.start[3:0])
                 | ({4{head_from_queue}} & front.start[3:0]);
    head_window  = ({32{head_from_switch}} & switch0_window)
                 | ({32{head_from_next}} & next0_window)
                 | ({32{head_from_queue}} & front_window);
    head_at_word = (head_from_switch & switch0_at_word)
                 | (head_from_next & next0_at_word)
                 | (head_from_queue & front_at_word);
    head_passed  = head_from_queue & front_passed;
  end

  // frame set as the queue takes it
  grant_t             frame_grant [2];
  logic [31:0]        frame_window [2];
  logic signed [16:0] frame_gap [2];
  logic [1:0]         frame_kept;

  assign frame_grant[0]  = frame0;
  assign frame_grant[1]  = frame1;
  assign frame_window[0] = frame0_window;
  assign frame_window[1] = frame1_window;
  assign frame_gap[0]    = $signed({1'b0, frame0.start[19:4]}) - 17'sd1;
  assign frame_gap[1]    = $signed({1'b0, frame1.start[19:4]}) - 17'sd1;
  assign frame_kept[0]   = frame0_valid;
  assign frame_kept[1]   = frame1_valid & !(frame0_valid & frame0.last);

  // A record waits in the fetched register from its second word, so the
  // entry selects are decoded from registers and only the frame start
  // depends on the stall.
  logic               record_ready;
  logic               keep_record;
  logic signed [16:0] fetched_gap_held;
  logic signed [16:0] fetched_gap_less;

  assign record_ready     = fetched_valid & !fetched_head & !list_closed;
  assign keep_record      = record_ready & !frame_take;
  assign fetched_gap_held = $signed({1'b0, fetched.start[19:4]}) - $signed({1'b0, word_position});
  assign fetched_gap_less = $signed({1'b0, fetched.start[19:4]}) + $signed({1'b1, ~word_position});

  // records, windows and distances
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (frame_take) begin
        queue_grant[i]  <= frame_grant[i];
        queue_window[i] <= frame_window[i];
        queue_gap[i]    <= frame_gap[i];
      end else if (record_ready && queue_back == 1'(i)) begin
        queue_grant[i]  <= fetched;
        queue_window[i] <= fetched_window;
        queue_gap[i]    <= step2 ? fetched_gap_less : fetched_gap_held;
      end else begin
        queue_window[i] <= rotate_pattern(cfg_start_pattern, queue_grant[i].start[3:0]);
        // a passed grant stays passed
        if (step2 && !queue_gap[i][16]) begin
          queue_gap[i] <= queue_gap[i] - 17'sd1;
        end
      end
    end
  end

  // front index and valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= 2'b00;
      queue_front <= 1'b0;
    end else if (frame_take) begin
      queue_valid <= {frame_kept[1], frame_kept[0] & !head_pop};
      queue_front <= head_pop;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (keep_record && queue_back == 1'(i)) begin
          queue_valid[i] <= 1'b1;
        end else if (head_pop && queue_front == 1'(i)) begin
          queue_valid[i] <= 1'b0;
        end
      end
      if (head_pop) begin
        queue_front <= ~queue_front;
      end
      assert (!rst_async_n || !(keep_record && queue_valid == 2'b11))
        else $error("burst_aligner: grant fetched into a full queue");
    end
  end

  // fetch state
  // A frame resumes the queue after its set's second grant, and each
  // fetched grant moves the fetch to the next grant that is not skipped.
  always_comb begin
    fetch_index_next = fetch_index;
    if (frame_take) begin
      fetch_index_next = use_switch ? switch_resume : next_resume;
    end else if (issue_queue && fetch_second) begin
      fetch_index_next = search_index;
    end
  end

  assign active_bank_next = active_bank ^ switch_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_index    <= 7'd0;
      fetch_done     <= 1'b0;
      fetch_inflight <= 2'd0;
      list_closed    <= 1'b0;
    end else begin
      fetch_index <= fetch_index_next;
      if (frame_take) begin
        fetch_inflight <= 2'd0;
        list_closed    <= frame_last;
        fetch_done     <= frame_last;
      end else begin
        fetch_inflight <= fetch_inflight + {1'b0, issue_queue & !fetch_second}
                        - {1'b0, push_queue};
        if (issue_queue && fetch_second) begin
          if (fetch_index == 7'd127) begin
            fetch_done <= 1'b1;
          end
        end
        if (keep_record && fetched.last) begin
          list_closed <= 1'b1;
          fetch_done  <= 1'b1;
        end
      end
    end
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
      candidate <= front;
    end
    start_next      <= cut_step(candidate.first_rest);
    start_remaining <= {1'b0, candidate.first_length} - {11'd0, 4'(5'd16 - {1'b0, candidate.start[3:0]})};
    start_scale     <= cfg_profile_scale[4*candidate.profile +: 4];
  end

  // coded length of the burst by repeated subtraction
  // Each step's codeword length is registered before it is added, so the
  // cutting rule and the sum take one cycle each.
  logic        length_busy;
  logic [19:0] length_sum;
  logic [18:0] length_rest;
  logic        length_step_valid;
  logic [13:0] length_step;
  // the code of each step is not needed for the sum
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
      length_step_valid  <= 1'b0;
      length_step        <= 14'd0;
      burst_length_valid <= 1'b0;
    end else begin
      burst_length_valid <= 1'b0;
      length_step_valid  <= 1'b0;
      if (burst_start) begin
        length_busy <= 1'b1;
        length_sum  <= {6'd0, candidate.first_length};
        length_rest <= candidate.first_rest;
      end else begin
        if (length_step_valid) begin
          length_sum <= length_sum + {6'd0, length_step};
        end
        if (length_busy && length_cut.exists) begin
          length_rest       <= length_cut.rest;
          length_step       <= length_cut.length;
          length_step_valid <= 1'b1;
        end else if (length_busy) begin
          length_busy        <= 1'b0;
          burst_length_valid <= 1'b1;
        end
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
