diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -42,13 +42,14 @@
 UNLISTED        = 0x019
 MAP_BANK        = [0x100, 0x200]
 
-ID_VALUE = 0x5BFEC001
+ID_VALUE = 0x5BFEC002
 
-STATUS_PENDING = 0x01
-STATUS_ACTIVE  = 0x02
-STATUS_REFUSED = 0x04
-STATUS_BUSY    = 0x08
-STATUS_VALID   = 0x10
+STATUS_PENDING      = 0x01
+STATUS_ACTIVE       = 0x02
+STATUS_REFUSED      = 0x04
+STATUS_BUSY         = 0x08
+STATUS_VALID        = 0x10
+STATUS_BACKPRESSURE = 0x20
 
 # ---------------------------------------------------------------------
 # Script operations (bench command codes)
@@ -70,6 +71,7 @@
 OP_READ_STALL       = 0x10
 OP_READ_MONITOR     = 0x11
 OP_WAIT_CORE        = 0x12
+OP_READ_STATUS      = 0x13
 OP_END              = 0xFF
 
 # settings word flags
@@ -252,6 +254,9 @@
     def read_monitor(self, window, mask):
         self.command(OP_READ_MONITOR, MONITOR_RESULT, window, MONITOR_TOLERANCE, mask)
 
+    def read_backpressure(self, seen):
+        self.command(OP_READ_STATUS, STATUS, STATUS_BACKPRESSURE if seen else 0, STATUS_BACKPRESSURE)
+
     def read_stall(self, port, exact=False):
         self.command(OP_READ_STALL, DECODER_STALL + port, flags=int(exact))
 
@@ -266,9 +271,9 @@
         self.command(OP_MARK)
         return self.marks
 
-    def core_reset(self, cycles, next_input, test_mode=False):
+    def core_reset(self, cycles, next_input, test_mode=False, offer=False):
         self.resets += 1
-        self.command(OP_CORE_RESET, a=cycles, b=next_input, flags=int(test_mode))
+        self.command(OP_CORE_RESET, a=cycles, b=next_input, flags=int(test_mode) | 2 * int(offer))
 
     def reg_reset(self, cycles):
         self.command(OP_REG_RESET, a=cycles)
@@ -482,8 +487,17 @@
 
     segment.add_frame(frame_length(plan), plan)
     first = case.configure(segment)
-    _, result = case.add_segment(segment, first)
-    finish(case, result)
+    start, result = case.add_segment(segment, first)
+
+    # no back-pressure with every decoder ready
+    for share in (1, 2, 3):
+        case.wait_input(start + len(segment.words) * share // 4)
+        case.read_backpressure(False)
+    case.wait_drain()
+    case.read_backpressure(False)
+    case.check_counters(result)
+    case.end()
+    case.emit()
 
 
 def case_back_to_back():
@@ -615,6 +629,14 @@
     case.hold_ports(*range(model.LANES))
     for lane in range(model.LANES):
         case.wait_stall()
+        if lane == 0:
+            # A clear while every port is held and the input stalls is
+            # followed by back-pressure at once, so bit 5 reads 1 again.
+            # Nothing moves while all ports are held, so the accesses leave
+            # the holds below at the same cycles.
+            case.read_backpressure(True)
+            case.write(STATUS, STATUS_BACKPRESSURE)
+            case.read_backpressure(True)
         case.wait_core(600)
         case.hold_ports(*range(port + lane + 1, port + model.LANES))
 
@@ -645,7 +667,20 @@
     assert lanes[-111:][71::4] == [(port + 3) % model.LANES] * 10
     assert [len(codeword.words) for _, _, burst in result.bursts[-111:][75::32]
             for _, codeword in burst] == [1013, 117]
-    finish(case, result)
+
+    # bit 5 kept until a write of 1, with no word offered
+    case.wait_drain()
+    case.read_backpressure(True)
+    case.write(STATUS, 0)
+    case.read_backpressure(True)
+    case.write(STATUS, 0xFFFFFFFF & ~STATUS_BACKPRESSURE)
+    case.read_backpressure(True)
+    case.write(STATUS, STATUS_BACKPRESSURE)
+    case.read_backpressure(False)
+    case.check_counters(result)
+    case.read_backpressure(False)
+    case.end()
+    case.emit()
 
 
 def case_markers():
@@ -914,12 +949,13 @@
     middle = base + len(before.words) * 2 // 3
 
     case.wait_input(middle)
-    case.core_reset(12, len(case.inputs))
+    case.core_reset(12, len(case.inputs), offer=True)
     case.read(ID, ID_VALUE)
     case.read(CONTROL, 0)
     case.read(START_PATTERN, model.DEFAULTS["start_pattern"])
     case.read(BURSTS_FOUND, 0)
     case.read(FRAMES, 0)
+    case.read_backpressure(False)
 
     # core reset swept over the last words of a lane 0 codeword on their way
     # into its banks; the next lane 0 codeword is interleaved and read in full
@@ -932,7 +968,7 @@
         first = case.configure(segment)
         start, _ = case.add_segment(segment, first)
         case.wait_input(start + (plan[4].end - 33) // 16 + step)
-        case.core_reset(3 + step % 4, len(case.inputs))
+        case.core_reset(3 + step % 4, len(case.inputs), offer=step % 2 == 1)
 
     # core reset pulse in test_mode in mid-traffic, with no clock edge inside it
     pulse = traffic(0x8080, random_pattern(rng))
@@ -1034,6 +1070,14 @@
         for step in range(model.LANES):
             case.read_stall((first + step) % model.LANES, exact)
 
+    # every decoder held from the first word of a period until the input
+    # stalls, which sets bit 5 of STATUS
+    def back_pressure():
+        case.hold_ports(*range(model.LANES))
+        case.wait_stall()
+        case.hold_ports()
+        case.read_backpressure(True)
+
     # the stall read register is followed by other accesses at once
     def read_neighbours(measured):
         if measured:
@@ -1063,6 +1107,7 @@
     base = len(case.inputs)
     first = case.configure(middle)
     case.add_segment(middle, first)
+    back_pressure()
     for share in (2, 4):
         case.wait_input(base + len(middle.words) * share // 10)
         read_counters(share)
@@ -1073,6 +1118,7 @@
     case.reg_reset(6)
     read_counters(3)
     read_neighbours(False)
+    case.read_backpressure(True)
     case.wait_input(base + len(middle.words) * 7 // 10)
     read_counters(1)
     case.reg_reset(3)
@@ -1084,12 +1130,14 @@
     case.core_reset(5, len(case.inputs))
     read_counters(2)
     read_neighbours(False)
+    case.read_backpressure(False)
 
     # last period with a monitor result beside the counters
     after = traffic(0xB200)
     base = len(case.inputs)
     first = case.configure(after)
     _, result = case.add_segment(after, first)
+    back_pressure()
     case.wait_input(base + 100)
     case.write(MONITOR_CONTROL, 1)
     case.poll(STATUS, STATUS_VALID | STATUS_ACTIVE, 0x1F, limit=2000)
@@ -1110,6 +1158,20 @@
         case.write(UNLISTED, 0xFFFFFFFF, check_read_data=True)
         read_neighbours(True)
     read_counters(3, exact=True)
+
+    # bit 5 kept through writes of 0 and a register port reset, with no
+    # word offered, and cleared by a write of 1
+    case.read_backpressure(True)
+    case.write(STATUS, 0, check_read_data=True)
+    case.read_backpressure(True)
+    case.write(STATUS, 0xFFFFFFFF & ~STATUS_BACKPRESSURE)
+    case.read_backpressure(True)
+    case.reg_reset(4)
+    case.read_backpressure(True)
+    case.write(STATUS, STATUS_BACKPRESSURE, check_read_data=True)
+    case.read_backpressure(False)
+    read_counters(0, exact=True)
+    case.read_backpressure(False)
     case.end()
     case.emit()
 
@@ -1152,6 +1214,15 @@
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
 """
 
 
