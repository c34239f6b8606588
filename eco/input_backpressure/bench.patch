diff -ruN a/tb/fourstate/stompbox_fec_fourstate_tb.sv b/tb/fourstate/stompbox_fec_fourstate_tb.sv
--- a/tb/fourstate/stompbox_fec_fourstate_tb.sv
+++ b/tb/fourstate/stompbox_fec_fourstate_tb.sv
@@ -11,7 +11,7 @@
   localparam int    SETTLE       = 4;
   localparam int    RUN_CYCLES   = 400;
   localparam int    ACK_TIMEOUT  = 40;
-  localparam [31:0] ID_VALUE     = 32'h5BFE_C001;
+  localparam [31:0] ID_VALUE     = 32'h5BFE_C002;
 
   // ===================================================================
   // Device under test
diff -ruN a/tb/stompbox_fec_tb.sv b/tb/stompbox_fec_tb.sv
--- a/tb/stompbox_fec_tb.sv
+++ b/tb/stompbox_fec_tb.sv
@@ -32,6 +32,7 @@
   localparam logic [7:0] OP_READ_STALL       = 8'h10;
   localparam logic [7:0] OP_READ_MONITOR     = 8'h11;
   localparam logic [7:0] OP_WAIT_CORE        = 8'h12;
+  localparam logic [7:0] OP_READ_STATUS      = 8'h13;
   localparam logic [7:0] OP_END              = 8'hFF;
 
   localparam int FLAG_RANDOM_READY  = 1;
@@ -40,7 +41,9 @@
   localparam int FLAG_SWEEP         = 8;
   localparam int FLAG_PATTERN_READY = 16;
 
+  localparam logic [11:0] ADDRESS_STATUS         = 12'h002;
   localparam logic [11:0] ADDRESS_DECODER_STALL0 = 12'h015;
+  localparam int          BACKPRESSURE_BIT       = 5;
 
   logic [111:0] input_table    [INPUT_DEPTH];
   logic [127:0] script_table   [SCRIPT_DEPTH];
@@ -277,6 +280,12 @@
   logic        script_done;
   logic        flow_required;
 
+  logic        filler_requested;
+  logic        filler_offered;
+  int          filler_requests;
+  int          filler_words;
+  int          startup_offers;
+
   always @(posedge clk_core) begin
     logic driving;
 
@@ -287,6 +296,12 @@
       input_index  = input_jump_target;
       input_loaded = 1'b0;
       driving      = 1'b0;
+    end else if (dm_valid === 1'b1 && dm_ready === 1'b1 && filler_offered) begin
+      filler_offered = 1'b0;
+      filler_words++;
+      driving = 1'b0;
+      if (startup_offers == 0)
+        fail("filler word not offered before dm_ready rose after the core reset");
     end else if (dm_valid === 1'b1 && dm_ready === 1'b1) begin
       if (accepted_words == 0) begin
         first_accept_time  = $realtime;
@@ -302,6 +317,20 @@
       driving      = 1'b0;
     end
 
+    // The filler word is no input word. It is offered from the first edge
+    // of a core reset until it is taken, so that dm_valid is high in the
+    // cycles before dm_ready rises.
+    if (filler_requested) begin
+      filler_requested = 1'b0;
+      filler_offered   = 1'b1;
+      driving          = 1'b1;
+      idle_state       = next_random(idle_state);
+      dm_llr[31:0]    <= idle_state;
+      idle_state       = next_random(idle_state);
+      dm_llr[63:32]   <= idle_state;
+      dm_side         <= 24'hFFF000 | 24'(filler_words);
+    end
+
     if (!driving && rst_core_n && input_index < input_count) begin
       if (!input_loaded) begin
         input_entry = input_table[input_index];
@@ -517,6 +546,81 @@
   end
 
   // ===================================================================
+  // Input back-pressure
+  // ===================================================================
+
+  // A word offered while dm_ready is low is back-pressure, except in the
+  // cycles after a core reset before dm_ready first rises. Times are those
+  // of the clk_core edges that sample it, and -1 stands for none since the
+  // core reset.
+  logic    ready_risen;
+  longint  backpressure_cycles;
+  realtime backpressure_last;
+  realtime backpressure_at_request;
+  realtime backpressure_at_acknowledge;
+  realtime request_time;
+  realtime acknowledge_time;
+  realtime clear_request_time;
+  realtime clear_acknowledge_time;
+  int      status_reads;
+  int      status_reads_set;
+
+  always @(posedge clk_core or negedge rst_core_n) begin
+    if (rst_core_n !== 1'b1) begin
+      ready_risen             = 1'b0;
+      backpressure_last       = -1.0;
+      backpressure_at_request = -1.0;
+      startup_offers          = 0;
+    end else begin
+      if (dm_valid === 1'b1 && dm_ready !== 1'b1 && ready_risen) begin
+        backpressure_last = $realtime;
+        backpressure_cycles++;
+      end
+      if (dm_valid === 1'b1 && !ready_risen)
+        startup_offers++;
+      if (dm_ready === 1'b1)
+        ready_risen = 1'b1;
+    end
+  end
+
+  always @(posedge reg_req) begin
+    request_time            = $realtime;
+    backpressure_at_request = backpressure_last;
+  end
+
+  always @(posedge reg_ack) begin
+    acknowledge_time            = $realtime;
+    backpressure_at_acknowledge = backpressure_last;
+  end
+
+  // A clearing write removes the back-pressure seen before its reg_req rose
+  // and keeps what comes after its reg_ack rose, and either is right in
+  // between. A read must therefore show bit 5 set after back-pressure
+  // between the clear's acknowledge and its own request, and may show it
+  // after back-pressure between the clear's request and its own acknowledge.
+  task automatic check_backpressure(input logic [31:0] data, output logic must_set,
+                                    output logic may_set);
+    must_set = backpressure_at_request > clear_acknowledge_time;
+    may_set  = backpressure_at_acknowledge > clear_request_time;
+    status_reads++;
+    if (data[BACKPRESSURE_BIT] === 1'b1)
+      status_reads_set++;
+    if (data[BACKPRESSURE_BIT] !== 1'b0 && data[BACKPRESSURE_BIT] !== 1'b1)
+      fail($sformatf("STATUS read %h: back-pressure bit unknown", data));
+    else if (must_set && data[BACKPRESSURE_BIT] !== 1'b1)
+      fail($sformatf("STATUS read %h: back-pressure bit clear after back-pressure at %0t ns",
+                     data, backpressure_at_request));
+    else if (!may_set && data[BACKPRESSURE_BIT] !== 1'b0)
+      fail($sformatf("STATUS read %h: back-pressure bit set with none since the core reset or the last clear",
+                     data));
+  endtask
+
+  task automatic record_clear();
+    clear_request_time     = request_time;
+    clear_acknowledge_time = acknowledge_time;
+  endtask
+
+  // ===================================================================
   // Register port
   // ===================================================================
 
@@ -600,11 +704,15 @@
     skip_to_segment();
   endtask
 
-  task automatic core_reset(input int cycles, input int next_input);
+  task automatic core_reset(input int cycles, input int next_input, input logic offer);
     @(negedge clk_core);
     assert_core_reset();
     input_jump_target = next_input;
     input_jump        = 1'b1;
+    if (offer) begin
+      filler_requested = 1'b1;
+      filler_requests++;
+    end
     repeat (cycles) @(negedge clk_core);
     rst_core_n = 1'b1;
   endtask
@@ -775,6 +883,8 @@
     logic [31:0]  data;
     int           attempts;
     int           wait_cycles;
+    logic         must_set;
+    logic         may_set;
 
     for (int pc = 0; pc < script_count; pc++) begin
       command = script_table[pc];
@@ -791,12 +901,33 @@
           reg_access(1'b1, address, a, data);
           if (flags[0] && data !== 32'h0)
             fail($sformatf("write %h gave read data %h, expected 0", address, data));
+          if (address == ADDRESS_STATUS && a[BACKPRESSURE_BIT])
+            record_clear();
         end
 
         OP_READ: begin
           reg_access(1'b0, address, 32'h0, data);
           if ((data & b) !== (a & b))
             fail($sformatf("read %h gave %h, expected %h under mask %h", address, data, a, b));
+          if (address == ADDRESS_STATUS)
+            check_backpressure(data, must_set, may_set);
+        end
+
+        // The case states the back-pressure bit that its traffic must leave,
+        // and the bench's own record must agree before the read is judged.
+        OP_READ_STATUS: begin
+          reg_access(1'b0, ADDRESS_STATUS, 32'h0, data);
+          if ((data & b) !== (a & b))
+            fail($sformatf("read %h gave %h, expected %h under mask %h", ADDRESS_STATUS, data, a, b));
+          check_backpressure(data, must_set, may_set);
+          if (must_set != may_set)
+            fail($sformatf("STATUS read %h: the case expects back-pressure bit %b, but the traffic allows either",
+                           data, a[BACKPRESSURE_BIT]));
+          else if (must_set != a[BACKPRESSURE_BIT])
+            fail($sformatf("STATUS read %h: the case expects back-pressure bit %b, but the traffic gives %b",
+                           data, a[BACKPRESSURE_BIT], must_set));
+          $display("STATUS read %h, back-pressure bit %b expected, at %0t ns", data,
+                   a[BACKPRESSURE_BIT], $realtime);
         end
 
         OP_POLL: begin
@@ -804,6 +935,8 @@
           do begin
             reg_access(1'b0, address, 32'h0, data);
             attempts++;
+            if (address == ADDRESS_STATUS)
+              check_backpressure(data, must_set, may_set);
             if (attempts > int'(c)) begin
               fail($sformatf("poll of %h stuck at %h, waiting for %h under mask %h",
                              address, data, a, b));
@@ -877,7 +1010,7 @@
           if (flags[0])
             core_reset_pulse(int'(b));
           else
-            core_reset(int'(a), int'(b));
+            core_reset(int'(a), int'(b), flags[1]);
         end
 
         OP_REG_RESET: reg_reset(int'(a));
@@ -979,6 +1112,22 @@
     reg_ack_seen      = 1'b0;
     stall_ceiling_taken = 1'b0;
     stall_reads       = 0;
+    filler_requested  = 1'b0;
+    filler_offered    = 1'b0;
+    filler_requests   = 0;
+    filler_words      = 0;
+    startup_offers    = 0;
+    ready_risen       = 1'b0;
+    backpressure_cycles = 0;
+    backpressure_last = -1.0;
+    backpressure_at_request = -1.0;
+    backpressure_at_acknowledge = -1.0;
+    request_time      = 0.0;
+    acknowledge_time  = 0.0;
+    clear_request_time = -1.0;
+    clear_acknowledge_time = -1.0;
+    status_reads      = 0;
+    status_reads_set  = 0;
     dm_valid          = 1'b0;
     dm_llr            = '0;
     dm_side           = '0;
@@ -1063,6 +1212,11 @@
     for (int port = 0; port < LANES; port++)
       $display("port %0d: %0d words", port, port_words[port]);
 
+    $display("%0d back-pressure cycles, %0d STATUS reads, %0d with bit 5 set, %0d filler words",
+             backpressure_cycles, status_reads, status_reads_set, filler_words);
+    if (filler_words != filler_requests)
+      fail($sformatf("%0d of %0d filler words taken after core resets", filler_words, filler_requests));
+
     if ((case_flags & FLAG_PATTERN_READY) != 0) begin
       $display("stall counters read %0d times", stall_reads);
       for (int port = 0; port < LANES; port++)
diff -ruN a/tb/unit/Makefile b/tb/unit/Makefile
--- a/tb/unit/Makefile
+++ b/tb/unit/Makefile
@@ -34,12 +34,12 @@
 # Targets
 # ---------------------------------------------------------------------
 
-.PHONY: all lint register_bridge monitor_control stall_counters
+.PHONY: all lint register_bridge monitor_control stall_counters input_backpressure
 
-all: lint register_bridge monitor_control stall_counters
+all: lint register_bridge monitor_control stall_counters input_backpressure
 
 lint:
-	for top in register_bridge control_registers monitor_control; do \
+	for top in register_bridge control_registers monitor_control input_skid_buffer; do \
 	  verilator --lint-only -Wall $(VERILATOR_FLAGS) kit_models.vlt $(KIT_MODELS) \
 	    $(COMMON) $(ROOT)/rtl/top/$$top.sv --top-module $$top || exit 1; \
 	done
@@ -69,3 +69,11 @@
 	  stall_counters_tb.sv
 	$(OUT)/$@/$@_tb +period_ns=$(PERIOD_NS) | tee $(OUT)/$@.log
 	tail -n 8 $(OUT)/$@.log | grep -q '^BENCH PASS'
+
+input_backpressure:
+	mkdir -p $(OUT)
+	verilator --binary --timing -Wno-fatal $(VERILATOR_FLAGS) --Mdir $(OUT)/$@ \
+	  --top-module input_backpressure_tb -o $@_tb \
+	  $(KIT_MODELS) $(COMMON) $(ROOT)/rtl/top/control_registers.sv input_backpressure_tb.sv
+	$(OUT)/$@/$@_tb +period_ns=$(PERIOD_NS) | tee $(OUT)/$@.log
+	tail -n 8 $(OUT)/$@.log | grep -q '^BENCH PASS'
diff -ruN a/tb/unit/input_backpressure_tb.sv b/tb/unit/input_backpressure_tb.sv
--- a/tb/unit/input_backpressure_tb.sv
+++ b/tb/unit/input_backpressure_tb.sv
@@ -0,0 +1,364 @@
+// =====================================================================
+// input_backpressure_tb.sv   unit bench of the back-pressure status bit
+// =====================================================================
+
+module input_backpressure_tb;
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  // clk_core's period comes from the run, in whole picoseconds.
+  function automatic real period_argument();
+    real value;
+    if (!$value$plusargs("period_ns=%f", value))
+      value = 10.0;
+    return real'(2 * longint'(value * 500.0)) / 1000.0;
+  endfunction
+
+  real core_period_ns = period_argument();
+
+  localparam logic [11:0] ID             = 12'h000;
+  localparam logic [11:0] CONTROL        = 12'h001;
+  localparam logic [11:0] STATUS         = 12'h002;
+  localparam logic [11:0] MONITOR_RESULT = 12'h014;
+  localparam logic [11:0] UNLISTED       = 12'h019;
+
+  localparam logic [31:0] ID_VALUE         = 32'h5BFE_C002;
+  localparam int          BACKPRESSURE_BIT = 5;
+  localparam logic [31:0] BACKPRESSURE     = 32'h1 << BACKPRESSURE_BIT;
+
+  // =================================================================
+  // Design
+  // =================================================================
+
+  logic        clk_core;
+  logic        rst_core_n;
+  logic        access_valid;
+  logic        access_we;
+  logic [11:0] access_address;
+  logic [31:0] access_wdata;
+  logic        access_done;
+  logic [31:0] access_rdata;
+  logic        input_offered;
+  logic        input_skid_full;
+  logic        cfg_run;
+  logic [9:0]  cfg_start_threshold;
+  logic [9:0]  cfg_end_threshold;
+  logic [31:0] cfg_start_pattern;
+  logic [31:0] cfg_end_pattern;
+  logic [15:0] cfg_profile_scale;
+  logic        bank_select_write;
+  logic        bank_select_value;
+  logic [31:0] map_read_data;
+  logic        mon_start;
+  logic [7:0]  mon_settle;
+  logic [15:0] mon_window;
+
+  // The other STATUS inputs stay low, so STATUS reads bit 5 alone.
+  control_registers u_registers (
+    .clk_core            (clk_core),
+    .rst_core_n          (rst_core_n),
+    .scan_en             (1'b0),
+    .access_valid        (access_valid),
+    .access_we           (access_we),
+    .access_address      (access_address),
+    .access_wdata        (access_wdata),
+    .access_done         (access_done),
+    .access_rdata        (access_rdata),
+    .cfg_run             (cfg_run),
+    .cfg_start_threshold (cfg_start_threshold),
+    .cfg_end_threshold   (cfg_end_threshold),
+    .cfg_start_pattern   (cfg_start_pattern),
+    .cfg_end_pattern     (cfg_end_pattern),
+    .cfg_profile_scale   (cfg_profile_scale),
+    .bank_select_write   (bank_select_write),
+    .bank_select_value   (bank_select_value),
+    .active_bank         (1'b0),
+    .switch_pending      (1'b0),
+    .map_read_valid      (1'b0),
+    .map_read_bank       (1'b0),
+    .map_read_address    (8'd0),
+    .map_read_data       (map_read_data),
+    .event_burst_found   (1'b0),
+    .event_burst_missed  (1'b0),
+    .event_end_missed    (1'b0),
+    .event_codeword      (1'b0),
+    .event_frame         (1'b0),
+    .mon_start           (mon_start),
+    .mon_settle          (mon_settle),
+    .mon_window          (mon_window),
+    .mon_busy            (1'b0),
+    .mon_result_valid    (1'b0),
+    .mon_result_count    (16'd0),
+    .decoder_stall       (4'd0),
+    .input_offered       (input_offered),
+    .input_skid_full     (input_skid_full)
+  );
+
+  // =================================================================
+  // Clock, watchdog and failures
+  // =================================================================
+
+  initial begin
+    clk_core = 1'b0;
+    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
+  end
+
+  initial begin
+    repeat (200000) @(posedge clk_core);
+    $error("watchdog expired");
+    $display("BENCH FAIL");
+    $finish;
+  end
+
+  int errors;
+
+  task automatic fail(input string message);
+    $error("%s", message);
+    errors++;
+  endtask
+
+  // =================================================================
+  // Cycle driver and reference
+  // =================================================================
+
+  // Each step drives one clk_core cycle at the falling edge before the
+  // rising edge that samples it. The reference bit is the value held in
+  // the cycle, and a read returns it in the next cycle.
+  typedef enum logic [1:0] {IDLE, READ, WRITE} access_kind_e;
+
+  logic        seen;
+  logic        seen_next;
+  logic        pending_valid;
+  logic        pending_write;
+  logic [11:0] pending_address;
+  logic [31:0] pending_data;
+  string       pending_label;
+
+  int set_and_clear_cycles;
+  int clear_cycles;
+  int zero_writes_while_set;
+  int other_writes_while_set;
+  int resets_while_set;
+  int reads_set;
+  int reads_clear;
+
+  function automatic logic [31:0] expected_read(input logic [11:0] address);
+    case (address)
+      ID:      return ID_VALUE;
+      STATUS:  return seen ? BACKPRESSURE : 32'd0;
+      default: return 32'd0;
+    endcase
+  endfunction
+
+  task automatic step(input logic reset, input logic offered, input logic skid_full,
+                      input access_kind_e kind, input logic [11:0] address,
+                      input logic [31:0] data, input string label);
+    logic clear;
+
+    @(negedge clk_core);
+    seen = seen_next;
+
+    // access of the previous cycle
+    if (access_done !== pending_valid) begin
+      fail($sformatf("%s: access_done %b, expected %b", pending_label, access_done, pending_valid));
+    end else if (pending_valid && access_rdata !== pending_data) begin
+      fail($sformatf("%s: access to 0x%03h (write %b) read 0x%08h, expected 0x%08h", pending_label,
+                     pending_address, pending_write, access_rdata, pending_data));
+    end
+
+    // this cycle
+    rst_core_n      = !reset;
+    input_offered   = offered;
+    input_skid_full = skid_full;
+    access_valid    = kind != IDLE && !reset;
+    access_we       = kind == WRITE;
+    access_address  = address;
+    access_wdata    = data;
+    if (reset)
+      seen = 1'b0;
+
+    pending_valid   = access_valid;
+    pending_write   = access_we;
+    pending_address = address;
+    pending_data    = kind == READ ? expected_read(address) : 32'd0;
+    pending_label   = label;
+
+    clear = access_valid && access_we && address == STATUS && data[BACKPRESSURE_BIT];
+    seen_next = !reset && ((offered && skid_full) || (seen && !clear));
+
+    // coverage
+    if (offered && skid_full && clear && seen) set_and_clear_cycles++;
+    if (clear && seen && !(offered && skid_full)) clear_cycles++;
+    if (access_valid && access_we && !data[BACKPRESSURE_BIT] && address == STATUS && seen)
+      zero_writes_while_set++;
+    if (access_valid && access_we && data[BACKPRESSURE_BIT] && address != STATUS && seen)
+      other_writes_while_set++;
+    if (access_valid && !access_we && address == STATUS) begin
+      if (seen) reads_set++;
+      else reads_clear++;
+    end
+  endtask
+
+  task automatic idle(input int cycles, input logic offered = 1'b0, input logic skid_full = 1'b0);
+    repeat (cycles) step(1'b0, offered, skid_full, IDLE, 12'd0, 32'd0, "idle");
+  endtask
+
+  task automatic read_status(input string label, input logic offered = 1'b0,
+                             input logic skid_full = 1'b0);
+    step(1'b0, offered, skid_full, READ, STATUS, 32'd0, label);
+  endtask
+
+  task automatic write(input logic [11:0] address, input logic [31:0] data, input string label,
+                       input logic offered = 1'b0, input logic skid_full = 1'b0);
+    step(1'b0, offered, skid_full, WRITE, address, data, label);
+  endtask
+
+  task automatic core_reset(input int cycles, input logic offered, input logic skid_full);
+    if (seen_next) resets_while_set++;
+    repeat (cycles) step(1'b1, offered, skid_full, IDLE, 12'd0, 32'd0, "core reset");
+  endtask
+
+  // =================================================================
+  // Tests
+  // =================================================================
+
+  int          choice;
+  logic        random_offered;
+  logic        random_skid_full;
+  logic [31:0] data;
+
+  initial begin
+    errors                 = 0;
+    seen                   = 1'b0;
+    seen_next              = 1'b0;
+    pending_valid          = 1'b0;
+    pending_write          = 1'b0;
+    pending_address        = '0;
+    pending_data           = '0;
+    pending_label          = "start";
+    set_and_clear_cycles   = 0;
+    clear_cycles           = 0;
+    zero_writes_while_set  = 0;
+    other_writes_while_set = 0;
+    resets_while_set       = 0;
+    reads_set              = 0;
+    reads_clear            = 0;
+    rst_core_n             = 1'b0;
+    input_offered          = 1'b1;
+    input_skid_full        = 1'b1;
+    access_valid           = 1'b0;
+    access_we              = 1'b0;
+    access_address         = '0;
+    access_wdata           = '0;
+
+    // held clear in reset, though back-pressure is offered
+    core_reset(4, 1'b1, 1'b1);
+    read_status("after the start-up reset");
+    step(1'b0, 1'b0, 1'b0, READ, ID, 32'd0, "ID");
+
+    // neither input alone sets the bit
+    idle(6, 1'b1, 1'b0);
+    read_status("offered alone");
+    idle(6, 1'b0, 1'b1);
+    read_status("skid entry full alone");
+
+    // one cycle of back-pressure, read in that cycle and after it
+    read_status("read in the back-pressure cycle", 1'b1, 1'b1);
+    read_status("read after one back-pressure cycle");
+    idle(20);
+    read_status("kept with no back-pressure");
+
+    // only a write of 1 to bit 5 of STATUS clears it
+    write(STATUS, 32'd0, "write of 0");
+    read_status("after a write of 0");
+    write(STATUS, ~BACKPRESSURE, "write of 1 to every other bit");
+    read_status("after a write of 1 to every other bit");
+    write(ID, 32'hFFFF_FFFF, "write to ID");
+    write(CONTROL, BACKPRESSURE, "write to CONTROL");
+    write(MONITOR_RESULT, 32'hFFFF_FFFF, "write to MONITOR_RESULT");
+    write(UNLISTED, 32'hFFFF_FFFF, "write to an unlisted address");
+    read_status("after writes to other registers");
+
+    // set and clear in one cycle leave the bit set
+    write(STATUS, BACKPRESSURE, "clear with back-pressure", 1'b1, 1'b1);
+    read_status("after a clear with back-pressure");
+    write(STATUS, 32'hFFFF_FFFF, "clear of every bit with back-pressure", 1'b1, 1'b1);
+    read_status("after a clear of every bit with back-pressure");
+    idle(3, 1'b1, 1'b1);
+    write(STATUS, BACKPRESSURE, "clear inside a run of back-pressure", 1'b1, 1'b1);
+    read_status("after a clear inside a run of back-pressure");
+
+    // a clear alone clears, with either input alone in its cycle
+    write(STATUS, BACKPRESSURE, "clear alone");
+    read_status("after a clear alone");
+    read_status("set again", 1'b1, 1'b1);
+    write(STATUS, 32'hFFFF_FFFF, "clear with the input offered alone", 1'b1, 1'b0);
+    read_status("after a clear with the input offered alone");
+    idle(1, 1'b1, 1'b1);
+    write(STATUS, BACKPRESSURE, "clear with the skid entry full alone", 1'b0, 1'b1);
+    read_status("after a clear with the skid entry full alone");
+
+    // back-pressure in the cycle after a clear sets the bit again
+    idle(1, 1'b1, 1'b1);
+    write(STATUS, BACKPRESSURE, "clear before back-pressure");
+    read_status("read in the cycle after the clear", 1'b1, 1'b1);
+    read_status("after back-pressure following a clear");
+
+    // the core reset clears the bit, and back-pressure in its last cycle
+    // is not kept
+    idle(3, 1'b1, 1'b1);
+    core_reset(3, 1'b1, 1'b1);
+    read_status("after a core reset");
+    idle(2, 1'b1, 1'b1);
+    core_reset(1, 1'b0, 1'b0);
+    read_status("after a one-cycle core reset");
+
+    // random inputs, accesses and resets against the reference
+    random_offered   = 1'b0;
+    random_skid_full = 1'b0;
+    for (int cycle = 0; cycle < 40000; cycle++) begin
+      if ($urandom_range(0, 7) == 0) random_offered = !random_offered;
+      if ($urandom_range(0, 5) == 0) random_skid_full = !random_skid_full;
+      choice = $urandom_range(0, 99);
+      data   = $urandom;
+      if (choice < 1 && $urandom_range(0, 3) == 0) begin
+        core_reset($urandom_range(1, 4), random_offered, random_skid_full);
+      end else if (choice < 35) begin
+        read_status("random read", random_offered, random_skid_full);
+      end else if (choice < 50) begin
+        write(STATUS, data, "random write", random_offered, random_skid_full);
+      end else if (choice < 55) begin
+        write(STATUS, data | BACKPRESSURE, "random clear", random_offered, random_skid_full);
+      end else if (choice < 58) begin
+        write($urandom_range(0, 1) ? CONTROL : UNLISTED, data | BACKPRESSURE, "random write elsewhere",
+              random_offered, random_skid_full);
+      end else if (choice < 60) begin
+        step(1'b0, random_offered, random_skid_full, READ, ID, 32'd0, "random ID read");
+      end else begin
+        idle(1, random_offered, random_skid_full);
+      end
+    end
+    idle(2);
+
+    // the bench must have reached what it claims to check
+    $display("%0d clears with back-pressure, %0d clears alone, %0d writes of 0 and %0d writes elsewhere while set",
+             set_and_clear_cycles, clear_cycles, zero_writes_while_set, other_writes_while_set);
+    $display("%0d core resets while set, %0d STATUS reads with the bit set and %0d with it clear",
+             resets_while_set, reads_set, reads_clear);
+    if (set_and_clear_cycles < 100) fail("too few clears with back-pressure in the same cycle");
+    if (clear_cycles < 100) fail("too few clears without back-pressure");
+    if (zero_writes_while_set < 100) fail("too few writes of 0 while the bit is set");
+    if (other_writes_while_set < 50) fail("too few writes to other registers while the bit is set");
+    if (resets_while_set < 20) fail("too few core resets while the bit is set");
+    if (reads_set < 1000 || reads_clear < 1000) fail("too few STATUS reads in either state");
+
+    if (errors == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("BENCH FAIL");
+    end
+    $finish;
+  end
+
+endmodule
diff -ruN a/tb/unit/register_bridge_tb.sv b/tb/unit/register_bridge_tb.sv
--- a/tb/unit/register_bridge_tb.sv
+++ b/tb/unit/register_bridge_tb.sv
@@ -158,7 +158,9 @@
     .mon_busy            (mon_busy),
     .mon_result_valid    (mon_result_valid),
     .mon_result_count    (mon_result_count),
-    .decoder_stall       (4'd0)
+    .decoder_stall       (4'd0),
+    .input_offered       (1'b0),
+    .input_skid_full     (1'b0)
   );
 
   monitor_control u_monitor_control (
@@ -350,7 +352,7 @@
     #100;
 
     // reset values
-    check_register(ID, 32'h5BFE_C001);
+    check_register(ID, 32'h5BFE_C002);
     check_register(CONTROL, 32'd0);
     check_register(STATUS, 32'd0);
     check_register(BANK_SELECT, 32'd0);
@@ -392,7 +394,7 @@
     if (cfg_profile_scale !== 16'h6543) fail("profile scale outputs wrong");
     if (mon_settle !== 8'hFF || mon_window !== 16'h2345) fail("monitor outputs wrong");
     write_register(ID, 32'd0);
-    check_register(ID, 32'h5BFE_C001);
+    check_register(ID, 32'h5BFE_C002);
     write_register(FRAMES, 32'd5);
     check_register(FRAMES, 32'd0);
 
diff -ruN a/tb/unit/stall_counters_tb.sv b/tb/unit/stall_counters_tb.sv
--- a/tb/unit/stall_counters_tb.sv
+++ b/tb/unit/stall_counters_tb.sv
@@ -166,7 +166,9 @@
     .mon_busy            (1'b0),
     .mon_result_valid    (1'b1),
     .mon_result_count    (MONITOR_COUNT),
-    .decoder_stall       (decoder_stall)
+    .decoder_stall       (decoder_stall),
+    .input_offered       (1'b0),
+    .input_skid_full     (1'b0)
   );
 
   // =================================================================
@@ -228,7 +230,7 @@
   function automatic logic [31:0] expected_read(input logic [11:0] address);
     if (stall_address(address)) return model_count[2'(address - DECODER_STALL0)];
     case (address)
-      ID:             return 32'h5BFE_C001;
+      ID:             return 32'h5BFE_C002;
       MONITOR_WINDOW: return 32'd100;
       MONITOR_RESULT: return {1'b1, 15'd0, MONITOR_COUNT};
       default:        return 32'd0;
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -24,3 +24,12 @@
 monitor model and rounded down. It takes the length from the period that it
 applies, and the ring period from the package ``process_monitor_timing``
 in ``tb/models/process_monitor_model.sv``.
+
+The testbench records input back-pressure at the ports, a cycle in which
+``dm_valid`` is high and ``dm_ready`` low once ``dm_ready`` has risen after
+the core reset, and checks bit 5 of every ``STATUS`` read against that
+record and the writes that clear the bit. Operation 13 reads ``STATUS``
+under the mask of its second argument and also requires the record to give
+exactly the bit 5 of its first argument. Flag bit 1 of a core reset
+(operation 07) keeps ``dm_valid`` high across the reset with a word outside
+any frame, until the block takes that word.
diff -ruN a/tests/cases/decoder_stall/script.hex b/tests/cases/decoder_stall/script.hex
--- a/tests/cases/decoder_stall/script.hex
+++ b/tests/cases/decoder_stall/script.hex
@@ -180,6 +180,10 @@
 02000002000000010000000100000000
 01000001000000010000000000000000
 06000000000000000000000000000000
+0d0000000000000f0000000000000000
+0e000000000000c80000000000009c40
+0d000000000000000000000000000000
+13000002000000200000002000000000
 0400000000001a7d0000000000000000
 10000017000000000000000000000000
 10000018000000000000000000000000
@@ -202,6 +206,7 @@
 10000017000000000000000000000000
 0200001400000000ffffffff00000000
 0200001900000000ffffffff00000000
+13000002000000200000002000000000
 040000000000257f0000000000000000
 10000016000000000000000000000000
 10000017000000000000000000000000
@@ -222,6 +227,7 @@
 10000016000000000000000000000000
 0200001400000000ffffffff00000000
 0200001900000000ffffffff00000000
+13000002000000000000002000000000
 01000004000000600000000000000000
 01000005000000600000000000000000
 010000065a3c96e10000000000000000
@@ -290,6 +296,10 @@
 02000002000000010000000100000000
 01000001000000010000000000000000
 06000000000000000000000000000000
+0d0000000000000f0000000000000000
+0e000000000000c80000000000009c40
+0d000000000000000000000000000000
+13000002000000200000002000000000
 0400000000002c7e0000000000000000
 01000011000000010000000000000000
 03000002000000120000001f000007d0
@@ -352,4 +362,18 @@
 10010015000000000000000000000000
 10010016000000000000000000000000
 10010017000000000000000000000000
+13000002000000200000002000000000
+01010002000000000000000000000000
+13000002000000200000002000000000
+01000002ffffffdf0000000000000000
+13000002000000200000002000000000
+08000000000000040000000000000000
+13000002000000200000002000000000
+01010002000000200000000000000000
+13000002000000000000002000000000
+10010015000000000000000000000000
+10010016000000000000000000000000
+10010017000000000000000000000000
+10010018000000000000000000000000
+13000002000000000000002000000000
 ff000000000000000000000000000000
diff -ruN a/tests/cases/decoder_stall/settings.hex b/tests/cases/decoder_stall/settings.hex
--- a/tests/cases/decoder_stall/settings.hex
+++ b/tests/cases/decoder_stall/settings.hex
@@ -1,6 +1,6 @@
 // generated by model/make_cases.py, do not edit
 00004010
-00000162
+0000017a
 00000010
 00030d40
 0000002a
diff -ruN a/tests/cases/ready_drops/script.hex b/tests/cases/ready_drops/script.hex
--- a/tests/cases/ready_drops/script.hex
+++ b/tests/cases/ready_drops/script.hex
@@ -285,6 +285,9 @@
 06000000000000000000000000000000
 0d0000000000000f0000000000000000
 0e000000000000c80000000000009c40
+13000002000000200000002000000000
+01000002000000200000000000000000
+13000002000000200000002000000000
 12000000000002580000000000000000
 0d0000000000000e0000000000000000
 0e000000000000c80000000000009c40
@@ -313,9 +316,17 @@
 04000000000053980000000000000000
 0f000000000000000000000000000000
 0b000000000053a0000000000000ea60
+13000002000000200000002000000000
+01000002000000000000000000000000
+13000002000000200000002000000000
+01000002ffffffdf0000000000000000
+13000002000000200000002000000000
+01000002000000200000000000000000
+13000002000000000000002000000000
 0200000c0000009bffffffff00000000
 0200000d00000000ffffffff00000000
 0200000e00000000ffffffff00000000
 0200000f0000009bffffffff00000000
 0200001000000003ffffffff00000000
+13000002000000000000002000000000
 ff000000000000000000000000000000
diff -ruN a/tests/cases/ready_drops/settings.hex b/tests/cases/ready_drops/settings.hex
--- a/tests/cases/ready_drops/settings.hex
+++ b/tests/cases/ready_drops/settings.hex
@@ -1,6 +1,6 @@
 // generated by model/make_cases.py, do not edit
 000053a0
-00000140
+0000014b
 00000001
 00061a80
 00000027
diff -ruN a/tests/cases/registers/script.hex b/tests/cases/registers/script.hex
--- a/tests/cases/registers/script.hex
+++ b/tests/cases/registers/script.hex
@@ -1,5 +1,5 @@
 // generated by model/make_cases.py, do not edit
-020000005bfec001ffffffff00000000
+020000005bfec002ffffffff00000000
 0200000100000000ffffffff00000000
 0200000200000000ffffffff00000000
 0200000300000000ffffffff00000000
@@ -84,7 +84,7 @@
 01000001000000010000000000000000
 0200000100000001ffffffff00000000
 01000000000000000000000000000000
-020000005bfec001ffffffff00000000
+020000005bfec002ffffffff00000000
 01000002ffffffff0000000000000000
 0200000200000002ffffffff00000000
 01000003000000010000000000000000
diff -ruN a/tests/cases/resets/script.hex b/tests/cases/resets/script.hex
--- a/tests/cases/resets/script.hex
+++ b/tests/cases/resets/script.hex
@@ -49,12 +49,13 @@
 01000001000000010000000000000000
 06000000000000000000000000000000
 04000000000006ac0000000000000000
-070000000000000c00000a0200000000
-020000005bfec001ffffffff00000000
+070200000000000c00000a0200000000
+020000005bfec002ffffffff00000000
 0200000100000000ffffffff00000000
 020000065a3c96e1ffffffff00000000
 0200000c00000000ffffffff00000000
 0200001000000000ffffffff00000000
+13000002000000000000002000000000
 01000004000000600000000000000000
 01000005000000600000000000000000
 010000065a3c96e10000000000000000
@@ -102,7 +103,7 @@
 01000001000000010000000000000000
 06000000000000000000000000000000
 0400000000000c710000000000000000
-070000000000000400000c7b00000000
+070200000000000400000c7b00000000
 01000004000000600000000000000000
 01000005000000600000000000000000
 010000065a3c96e10000000000000000
@@ -150,7 +151,7 @@
 01000001000000010000000000000000
 06000000000000000000000000000000
 0400000000000ef00000000000000000
-070000000000000600000ef800000000
+070200000000000600000ef800000000
 01000004000000600000000000000000
 01000005000000600000000000000000
 010000065a3c96e10000000000000000
@@ -198,7 +199,7 @@
 01000001000000010000000000000000
 06000000000000000000000000000000
 040000000000118a0000000000000000
-07000000000000040000119000000000
+07020000000000040000119000000000
 01000004000000600000000000000000
 01000005000000600000000000000000
 010000065a3c96e10000000000000000
@@ -246,7 +247,7 @@
 01000001000000010000000000000000
 06000000000000000000000000000000
 04000000000013ee0000000000000000
-0700000000000006000013f200000000
+0702000000000006000013f200000000
 01000004000000600000000000000000
 01000005000000600000000000000000
 010000065a3c96e10000000000000000
@@ -294,7 +295,7 @@
 01000001000000010000000000000000
 06000000000000000000000000000000
 04000000000016650000000000000000
-07000000000000040000166700000000
+07020000000000040000166700000000
 01000004000000600000000000000000
 01000005000000600000000000000000
 010000065a3c96e10000000000000000
@@ -342,7 +343,7 @@
 01000001000000010000000000000000
 06000000000000000000000000000000
 040000000000191e0000000000000000
-07000000000000060000191e00000000
+07020000000000060000191e00000000
 01000004000000600000000000000000
 01000005000000600000000000000000
 010000065e8bede20000000000000000
diff -ruN a/tests/cases/resets/settings.hex b/tests/cases/resets/settings.hex
--- a/tests/cases/resets/settings.hex
+++ b/tests/cases/resets/settings.hex
@@ -1,6 +1,6 @@
 // generated by model/make_cases.py, do not edit
 00002d4c
-000001ca
+000001cb
 00000002
 00030d40
 00000030
diff -ruN a/tests/cases/workload/script.hex b/tests/cases/workload/script.hex
--- a/tests/cases/workload/script.hex
+++ b/tests/cases/workload/script.hex
@@ -129,7 +129,14 @@
 02000002000000010000000100000000
 01000001000000010000000000000000
 06000000000000000000000000000000
+040000000000149f0000000000000000
+13000002000000000000002000000000
+040000000000293e0000000000000000
+13000002000000000000002000000000
+0400000000003ddd0000000000000000
+13000002000000000000002000000000
 0b0000000000527d000000000000ea60
+13000002000000000000002000000000
 0200000c0000003bffffffff00000000
 0200000d00000000ffffffff00000000
 0200000e00000000ffffffff00000000
diff -ruN a/tests/cases/workload/settings.hex b/tests/cases/workload/settings.hex
--- a/tests/cases/workload/settings.hex
+++ b/tests/cases/workload/settings.hex
@@ -1,6 +1,6 @@
 // generated by model/make_cases.py, do not edit
 0000527d
-00000089
+00000090
 00000006
 00030d40
 00000010
