diff --git a/model/README.rst b/model/README.rst
index 26b3fd7..76dc472 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -24,9 +24,10 @@ NumPy.
    * - Module
      - Content
    * - ``distributor.py``
-     - tag rules, zero samples and input fault flags, hand-over clock of
-       each rotation, the clock and beams of each input fault event,
-       frame alignment (``in_first`` at rotation ``16 b`` modulo 64)
+     - tag rules, zero samples and input fault flags, repeated beam-3
+       samples, hand-over clock of each rotation, the clock and beams of
+       each input fault event, frame alignment (``in_first`` at rotation
+       ``16 b`` modulo 64)
    * - ``polyphase.py``
      - branch sums over eight taps (exact, and the two lane sums), round
        half up by 12 bits, limit to plus or minus 16,383, saturation count
@@ -122,15 +123,18 @@ filters all the same.
        16,384, -16,382, -16,383 and -16,384 in I and in Q, some at the
        edges of the rounding step; 84 branch outputs saturate
    * - ``input_faults``
-     - 4,019 clocks
+     - 4,263 clocks
      - 3,072 (12 rounds)
-     - workload content with single idle clocks and runs of up to 20, and
+     - workload content with single idle clocks and runs of up to 120, and
        one input fault event in each of the rotations below.
        ``input_faults_inflags.hex`` holds the flagged beams (``0xf``)
 
 The input fault events are far enough apart for a bench to read and clear
 the flags of each before the next: events less than 100 clocks apart form
-one group, and groups are at least 220 clocks apart.
+one group, and groups are at least 220 clocks apart. The repeated beam-3
+samples have 120 idle clocks before and after them for that reason. They
+are dropped, so every rotation around them is handed over as sent, which
+the generator checks.
 
 .. list-table::
    :header-rows: 1
@@ -141,6 +145,10 @@ one group, and groups are at least 220 clocks apart.
    * - 40
      - 1, 2, 3
      - 0
+   * - 72 and 74
+     - 0, 1, 2, 3 with a second 3 in the next clock (72) and three clocks
+       later (74)
+     - 3
    * - 104
      - 0, 2, 3
      - 1
@@ -169,8 +177,8 @@ one group, and groups are at least 220 clocks apart.
    * - 620 and 621
      - 0, 1, then 0, 1, 2, 3
      - 2 and 3
-   * - 684
-     - 3
+   * - 684 to 686
+     - 3, each four clocks after the last
      - 0, 1, 2
    * - 748 and 749
      - 0, 2, then 1, 2, 3
@@ -187,7 +195,7 @@ beyond the last complete round, because the reorder buffer emits a round
 only when beam 0's next output window starts, and ends with 512 idle
 clocks, which is enough for that round to leave the stream. No rotation is
 handed over less than four clocks after the previous one. The files total
-about 362 kB.
+about 364 kB.
 
 Three files hold frames for a test of the FFT core alone:
 ``checksum_faults_input.hex`` has 64 branch outputs ``{I[15:0], Q[15:0]}``
@@ -431,3 +439,7 @@ The model takes these readings where the specification leaves a choice:
   not filtered, so that frame 0 of every beam sees only zeros before it.
 - After a backward tag (``t < e - 1``) the new rotation continues with
   ``e = t + 1``.
+- A tag-3 sample less than four clocks after the tag-3 sample that closed
+  the previous rotation is a repeated sample of beam 3 only while ``e`` is
+  0. A tag-3 sample four clocks or more after it is a rotation in which
+  beams 0 to 2 stopped.
diff --git a/model/distributor.py b/model/distributor.py
index efa378d..42f36cb 100644
--- a/model/distributor.py
+++ b/model/distributor.py
@@ -2,6 +2,10 @@ from dataclasses import dataclass, field
 
 BEAMS = 4
 
+# a tag-3 sample this many clocks or more after the one that closed the
+# previous rotation starts a rotation of its own
+REPEAT_CLOCKS = 4
+
 
 @dataclass
 class Rotation:
@@ -22,6 +26,7 @@ class Distributor:
     events: list = field(default_factory=list)
     clock: int = 0
     raised: int = 0
+    closed_at: int | None = None
 
     def _zero(self, first, last):
         for slot in range(first, last):
@@ -50,6 +55,13 @@ class Distributor:
 
     def _apply(self, tag, data):
         expected = self.expected
+        now = self.clock - 1
+        if (tag == BEAMS - 1 and expected == 0 and self.closed_at is not None
+                and now - self.closed_at < REPEAT_CLOCKS):
+            # a repeated sample of beam 3: dropped, and no rotation is handed over
+            self.raised |= 1 << tag
+            return
+
         if tag == expected - 1:
             self.slots[tag] = 0
             self.flags[tag] = True
@@ -64,6 +76,7 @@ class Distributor:
         self.slots[tag] = data
         if tag == BEAMS - 1:
             self._hand_over()
+            self.closed_at = now
         else:
             self.expected = tag + 1
 
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 52f9512..40d1988 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -140,6 +140,8 @@ def continuous_stream(content, rotations):
 # rotations of the input fault events, each apart from the others by enough
 # clocks for the bench to read and clear the flags that it raised
 SKIP_BEAM_0 = 40
+REPEAT_TAG_3 = 72
+REPEAT_TAG_3_LATE = 74
 SKIP_BEAM_1 = 104
 SKIP_BEAMS_0_1 = 168
 STOPPED_BEAM_2 = range(232, 244)
@@ -149,13 +151,17 @@ BACK_TO_TAG_0 = 428
 REPEAT_TAG_2 = 492
 BACK_TO_TAG_1 = 556
 BACK_FROM_TAG_2 = 620
-ONLY_TAG_3 = 684
+ONLY_TAG_3 = range(684, 687)
 SKIP_AND_BACK = 748
 SKIP_BEAMS_1_2 = 812
 
+# idle clocks before and after the repeated beam-3 samples, which lie
+# between two other events
+REPEAT_IDLE_CLOCKS = 120
+
 
 def input_fault_stream(content, rotations):
-    """Workload content with gaps, skipped beams, a stopped beam, repeated and backward tags.
+    """Workload content with gaps, skipped and stopped beams, repeated and backward tags.
 
     Every rotation takes at least four clocks, so the distributor never
     hands over faster than the partitions accept.
@@ -198,7 +204,12 @@ def input_fault_stream(content, rotations):
         elif r == BACK_FROM_TAG_2:
             lines += sample[:2] + idle + after[:1] + idle + after[1:]
             r += 1
-        elif r == ONLY_TAG_3:
+        elif r == REPEAT_TAG_3:
+            lines += idle * REPEAT_IDLE_CLOCKS + sample + sample[3:]
+        elif r == REPEAT_TAG_3_LATE:
+            lines += sample + idle * 2 + sample[3:] + idle * REPEAT_IDLE_CLOCKS
+        elif r in ONLY_TAG_3:
+            # beams 0 to 2 stopped: tag 3 four clocks after the last
             lines += idle * 3 + sample[3:]
         elif r == SKIP_AND_BACK:
             lines += [sample[0], sample[2]] + idle + after[1:2] + idle * 2 + after[2:]
@@ -215,6 +226,14 @@ def input_fault_stream(content, rotations):
     return lines + [0] * FLUSH_CLOCKS
 
 
+def check_repeated_tag_3(handed, content):
+    """The repeated beam-3 samples leave every rotation around them as sent."""
+    for r in range(REPEAT_TAG_3 - 1, REPEAT_TAG_3_LATE + 2):
+        samples = [pack_sample(*content[beam][r]) for beam in range(BEAMS)]
+        if handed[r].samples != samples or any(handed[r].flags):
+            raise AssertionError(f"input_faults: rotation {r} changed by a repeated beam-3 sample")
+
+
 def decode_stream(lines):
     return [(value >> 26 & 1, value >> 24 & 3, value & 0xFFFFFF) for value in lines]
 
@@ -305,6 +324,7 @@ def generate(directory=CASES):
     check_rate(handed)
     if len(handed) != rotations:
         raise AssertionError(f"input_faults: {len(handed)} rotations, {rotations} planned")
+    check_repeated_tag_3(handed, workload_content(rotations))
     write_case("input_faults", lines, handed, results, INPUT_FAULT_ROUNDS, directory)
     hexfile.write(os.path.join(directory, "input_faults_events.hex"), event_lines(lines), 8)
     flags = 0
diff --git a/tb/tb_channel_scoreboard.sv b/tb/tb_channel_scoreboard.sv
index ba79930..afff752 100644
--- a/tb/tb_channel_scoreboard.sv
+++ b/tb/tb_channel_scoreboard.sv
@@ -43,6 +43,10 @@ module tb_channel_scoreboard (
   longint offset = 0;
   bit [1:0] accept [0:3];
 
+  // rounds from pause_round on leave pause_clocks later
+  int pause_round = -1;
+  longint pause_clocks = 0;
+
   // per received frame
   bit received [0:MAX_ROUNDS-1][0:3];
   int matched_bank [0:MAX_ROUNDS-1][0:3];
@@ -151,6 +155,8 @@ module tb_channel_scoreboard (
     start_edge = stream_start;
     loop_rounds = rounds_in_loop;
     offset_known = 0;
+    pause_round = -1;
+    pause_clocks = 0;
     assembling = 0;
     clear_records();
   endtask
@@ -175,6 +181,11 @@ module tb_channel_scoreboard (
     assembling = 0;
   endtask
 
+  task automatic set_pause(int round, longint clocks);
+    pause_round = round;
+    pause_clocks = clocks;
+  endtask
+
   task automatic set_accept(int beam, bit [1:0] banks);
     accept[beam] = banks;
   endtask
@@ -273,6 +284,8 @@ module tb_channel_scoreboard (
     int expect_round;
     if (mode == TIMED) begin
       nominal = current_first - start_edge - 64 * current_beam - NOMINAL_OFFSET;
+      if (pause_round >= 0 && nominal - offset >= 256 * pause_round - 32)
+        nominal -= pause_clocks;
       round = int'((nominal + 128 + 256 * 1024) / 256) - 1024;
       if (round < 0 || round >= MAX_ROUNDS) begin
         fail($sformatf("frame of beam %0d at edge %0d lies outside the stream's rounds", current_beam, current_first));
@@ -364,6 +377,8 @@ module tb_channel_scoreboard (
 
   // nominal edge of the first word of a frame, once the offset is known
   function automatic longint frame_edge(int round, int beam);
+    if (pause_round >= 0 && round >= pause_round)
+      return start_edge + NOMINAL_OFFSET + offset + 256 * round + 64 * beam + pause_clocks;
     return start_edge + NOMINAL_OFFSET + offset + 256 * round + 64 * beam;
   endfunction
 
diff --git a/tb/tb_pfb_top.sv b/tb/tb_pfb_top.sv
index fb65bc1..e137c73 100644
--- a/tb/tb_pfb_top.sv
+++ b/tb/tb_pfb_top.sv
@@ -488,18 +488,73 @@ module tb_pfb_top;
     check_clean_faults();
   endtask
 
+  // tolerance refresh, counted from the release of the clk_ring reset
+  localparam int REFRESH_RING_CLOCKS = 256;
+
+  function automatic longint first_refresh_edge();
+    return clocks.ring_release_edge + RESET_RELEASE_EDGES + REFRESH_RING_CLOCKS - 1;
+  endfunction
+
+  // one energy tolerance per partition, one less than the smaller residual
+  // of its first two frames, so that its first verdicts fail with it and
+  // pass with the reset value
+  task automatic early_tolerances(output logic [31:0] energy [0:3]);
+    int index;
+    for (int b = 0; b < 4; b++) begin
+      energy[b] = reset_tol_energy;
+      for (int f = 0; f < 2; f++) begin
+        index = residual_index(f, b);
+        if (index >= 0 && residuals[1 + index][63:32] != 0 && residuals[1 + index][63:32] <= energy[b])
+          energy[b] = residuals[1 + index][63:32] - 32'd1;
+      end
+    end
+  endtask
+
+  // the first refresh would hide a write that was never taken, so each
+  // partition needs verdicts before it that the written value alone fails
+  task automatic check_early_verdicts(logic [31:0] energy [0:3], longint refresh_edge);
+    int index;
+    int early;
+    for (int b = 0; b < 4; b++) begin
+      early = 0;
+      for (int f = 0; f < frames_done(b) && verdict_edge(f, b) < refresh_edge; f++) begin
+        index = residual_index(f, b);
+        if (index >= 0 && residuals[1 + index][63:32] > energy[b] && residuals[1 + index][63:32] <= reset_tol_energy
+            && residuals[1 + index][31:0] <= reset_tol_checksum)
+          early++;
+      end
+      $display("INFO partition %0d: %0d verdicts before the first refresh at edge %0d fail under the written value only",
+               b, early, refresh_edge);
+      if (early == 0)
+        fail($sformatf("bench: no verdict of partition %0d before the first refresh tells the written tolerance from the reset value", b));
+    end
+  endtask
+
+  // waits until an even number of refreshes has followed the ring reset,
+  // 16 clocks clear of the last one
+  task automatic wait_even_refreshes();
+    longint target;
+    target = first_refresh_edge() - REFRESH_RING_CLOCKS + 16;
+    while (target <= ring_edge)
+      target += 2 * REFRESH_RING_CLOCKS;
+    clocks.wait_ring_edge(target);
+  endtask
+
   // the reset values are in use after a ring reset, and a value written right
-  // after one takes effect, also where clk_samp stops from before the reset
-  // until after the write; played twice, so that one write of each play
-  // leaves the tolerance toggle at either level
+  // after one takes effect from the first verdict on, also where clk_samp
+  // stops from before the reset until after the write
   task automatic run_ring_reset_tolerances();
     logic [31:0] boundary [0:3];
+    logic [31:0] early [0:3];
     logic [31:0] reset_values [0:3];
+    real refresh_ns;
+    longint refresh_edge;
     for (int b = 0; b < 4; b++)
       reset_values[b] = reset_tol_energy;
     scoreboard.load(0, "workload_expect");
     read_residuals("workload");
     boundary_tolerances(boundary);
+    early_tolerances(early);
 
     ring_reset_pulse();
     write_energy_tolerances(boundary);
@@ -507,13 +562,22 @@ module tb_pfb_top;
     ring_reset_pulse();
     count_failing_frames("workload", reset_values, 0, "reset values after a ring reset");
 
+    // a toggle left high by a ring reset would be inverted by the write back
+    // to the level that clk_samp was reset to, and the written value would
+    // wait for the first refresh. One write and an even number of refreshes
+    // come between the two resets, so that one of them finds the toggle high.
     for (int k = 0; k < 2; k++) begin
+      if (k > 0)
+        wait_even_refreshes();
       clocks.samp_clock_stop();
       ring_reset_pulse();
-      write_energy_tolerances(boundary);
+      refresh_ns = $realtime + real'(first_refresh_edge() - ring_edge) * clocks.ring_period_ns;
+      write_energy_tolerances(early);
       clocks.wait_ring(8);
       clocks.samp_clock_start();
-      count_failing_frames("workload", boundary, 1, "written after a ring reset with clk_samp stopped");
+      refresh_edge = samp_edge + longint'($floor((refresh_ns - $realtime) / clocks.samp_period_ns));
+      count_failing_frames("workload", early, 1, "written after a ring reset with clk_samp stopped");
+      check_early_verdicts(early, refresh_edge);
     end
   endtask
 
@@ -1210,6 +1274,80 @@ module tb_pfb_top;
     check_clean_faults();
   endtask
 
+  // bank 1 left as it powered up while the beams use bank 0: its words are
+  // read but neither counted nor flagged until the ring writes into it
+
+  task automatic run_unused_bank();
+    longint seen;
+    longint earlier;
+    longint before_read;
+    longint after_read;
+    logic [31:0] status;
+    logic [31:0] count;
+    logic [31:0] address;
+    logic [63:0] broken [0:1];
+    int addresses [0:1];
+    realtime limit;
+    bit low;
+
+    load_golden(0, 256);
+    scrub_enable(4'b0000);
+    wait_status(4'hF, 3, 200.0, "three passes with bank 1 unwritten", seen, earlier, status);
+    if (status[7:6] != 2'b01)
+      fail($sformatf("SCRUB_STATUS %08h after three passes with bank 1 unwritten: expected bank 0 checked and bank 1 not",
+                     status));
+    ring.expect_register(HOP_TOP, SCRUB_ERRORS, 32'hFFFF_FFFF, 32'h0);
+    ring.expect_register(HOP_TOP, DED_ADDR, 32'hFFFF_FFFF, 32'h0);
+    check_clean_faults();
+
+    // Scrubbing stops while bank 1 is written, because a checked bank is
+    // read whole: in four states the unwritten words would be unknown.
+    ring.write(HOP_TOP, SCRUB_CTRL, 32'h0);
+    poll_status(32'h0000_0010, 32'h0, 150.0, "end of the pass after scrubbing stopped", before_read, after_read, status);
+
+    // double errors written raw into bank 1, the rest of it coded
+    addresses = '{256 + 37, 256 + 200};
+    for (int k = 0; k < 2; k++) begin
+      broken[k] = {25'b0, golden[addresses[k]][38:32], golden[addresses[k]][31:0] ^ (32'h0000_0011 << (4 * k))};
+      ring.golden_write_raw(addresses[k], broken[k][31:0], broken[k][38:32]);
+    end
+    ring.read(HOP_TOP, SCRUB_STATUS, status);
+    if (status[7:6] != 2'b11)
+      fail($sformatf("SCRUB_STATUS %08h right after raw writes into bank 1: expected both banks checked", status));
+    load_golden(256, addresses[0] - 256);
+    load_golden(addresses[0] + 1, addresses[1] - addresses[0] - 1);
+    load_golden(addresses[1] + 1, 511 - addresses[1]);
+
+    monitor.allow(1);
+    scrub_enable(4'b0000);
+    limit = $realtime + 150000.0;
+    count = '0;
+    while (count[31:16] < 2 && $realtime < limit)
+      ring.read(HOP_TOP, SCRUB_ERRORS, count);
+    if (count[31:16] < 2 || count[15:0] != 0)
+      fail($sformatf("SCRUB_ERRORS %08h: expected the two double errors written into bank 1 and no single error", count));
+    ring.read(HOP_TOP, DED_ADDR, address);
+    if (address[31] !== 1'b1 || (address[8:0] != 9'(addresses[0]) && address[8:0] != 9'(addresses[1])))
+      fail($sformatf("DED_ADDR %08h after double errors at golden addresses %0d and %0d", address, addresses[0], addresses[1]));
+    ring.expect_register(HOP_TOP, FAULT_FLAGS, 32'h001F_FFFF, 32'(1) << FLAG_DOUBLE_ERROR);
+    if (fault_irq !== 1'b1)
+      fail("fault_irq low with double errors in bank 1");
+    for (int k = 0; k < 2; k++)
+      ring.expect_golden(addresses[k], broken[k], "double error in bank 1 neither corrected nor written back");
+    ring.expect_register(HOP_TOP, SCRUB_STATUS, 32'h0000_00CF, 32'h0000_00CF);
+    $display("INFO SCRUB_ERRORS %08h and DED_ADDR %08h after the double errors written into bank 1", count, address);
+
+    for (int k = 0; k < 2; k++) begin
+      ring.write(HOP_TOP, GOLD_ADDR, 32'(addresses[k]));
+      ring.write(HOP_TOP, GOLD_WDATA, golden[addresses[k]][31:0]);
+    end
+    ring.write(HOP_TOP, FAULT_FLAGS, 32'(1) << FLAG_DOUBLE_ERROR);
+    monitor.wait_low(samp_edge + 400, low);
+    if (!low)
+      fail("fault_irq still high after the double error flag was cleared");
+    monitor.allow(0);
+  endtask
+
   // scrubbing: corrections, double errors, ring writes racing write-backs
 
   int trials [0:15];
@@ -1526,29 +1664,34 @@ module tb_pfb_top;
     unmuted_after[mute_count - 1] = samp_before(loaded_sample) + MUTE_TRANSFER;
   endtask
 
-  // 1 if muted at every edge of the span, 0 if unmuted at every edge, -1 if open
-  function automatic int muting_state(longint first, longint last);
-    for (int i = 0; i < mute_count; i++)
-      if (first > muted_after[i] && last <= muted_through[i])
+  // 1 if muted at some edge from first to last, 0 if unmuted at every edge
+  // from the earliest to the latest, -1 if open
+  function automatic int muting_state(longint earliest, longint first, longint last, longint latest);
+    longint overlap_first;
+    longint overlap_last;
+    for (int i = 0; i < mute_count; i++) begin
+      overlap_first = (first > muted_after[i]) ? first : muted_after[i] + 1;
+      overlap_last = (last < muted_through[i]) ? last : muted_through[i];
+      if (overlap_first <= overlap_last)
         return 1;
+    end
     for (int i = 0; i < mute_count; i++)
-      if (last > unmuted_through[i] && first <= unmuted_after[i])
+      if (latest > unmuted_through[i] && earliest <= unmuted_after[i])
         return -1;
     return 0;
   endfunction
 
-  // A frame muted at its hand-over or first output must be absent, and one
-  // unmuted at both present. The hand-over spans the three edges from the
-  // distributor's register to the partition's capture, and the first output
-  // is allowed as many stages back to the reorder buffer as on the way in.
-  // An emitted frame must equal the model with the set in use at its
-  // hand-over and with no other set in play.
+  // A frame muted at any clock from its hand-over to its first output must be
+  // absent, and one unmuted throughout present. The hand-over spans the three
+  // edges from the distributor's register to the partition's capture, and
+  // the first output is allowed as many stages back to the reorder buffer as
+  // on the way in. An emitted frame must equal the model with the set in use
+  // at its hand-over and with no other set in play.
   task automatic check_beam_frames(int beam, int last_round, int set_before, bit muted_beam,
                                    string why, output int after_last_mute);
     longint handed_edge;
     longint output_edge;
-    int handed;
-    int reached;
+    int muted;
     int expected;
     bit [SETS-1:0] matched;
     bit [SETS-1:0] in_play;
@@ -1565,8 +1708,7 @@ module tb_pfb_top;
     for (int f = 0; f < last_round; f++) begin
       handed_edge = handover_edge(f, beam);
       output_edge = first_output_edge(f, beam);
-      handed = muted_beam ? muting_state(handed_edge - 3, handed_edge) : 0;
-      reached = muted_beam ? muting_state(output_edge, output_edge + CAPTURE_TO_PARTITION) : 0;
+      muted = muted_beam ? muting_state(handed_edge - 3, handed_edge, output_edge, output_edge + CAPTURE_TO_PARTITION) : 0;
       expected = set_before;
       for (int i = 0; muted_beam && i < mute_count; i++)
         if (handed_edge > muted_through[i])
@@ -1582,16 +1724,16 @@ module tb_pfb_top;
           fail($sformatf("round %0d beam %0d handed over at edge %0d: expected %s alone, the frame matches:%s (%s)",
                          f, beam, handed_edge, set_name(expected), found == "" ? " no whole set" : found, why));
         end
-        if (handed == 1 || reached == 1)
-          fail($sformatf("round %0d beam %0d emitted at edge %0d, muted at its hand-over (edge %0d) or first output (edge %0d) (%s)",
+        if (muted == 1)
+          fail($sformatf("round %0d beam %0d emitted at edge %0d, muted between its hand-over (edge %0d) and first output (edge %0d) (%s)",
                          f, beam, scoreboard.first_edge[f][beam], handed_edge, output_edge, why));
         if (muted_beam && mute_count > 0 && handed_edge > unmuted_after[mute_count - 1])
           after_last_mute++;
-      end else if (handed == 0 && reached == 0) begin
-        fail($sformatf("round %0d beam %0d missing, unmuted at its hand-over (edge %0d) and first output (edge %0d) (%s)",
+      end else if (muted == 0) begin
+        fail($sformatf("round %0d beam %0d missing, unmuted from its hand-over (edge %0d) to its first output (edge %0d) (%s)",
                        f, beam, handed_edge, output_edge, why));
       end
-      if (handed < 0 || reached < 0) begin
+      if (muted < 0) begin
         open++;
         $display("INFO round %0d beam %0d: hand-over at edge %0d or first output at edge %0d within a mute change, %s",
                  f, beam, handed_edge, output_edge, scoreboard.received[f][beam] ? "emitted" : "not emitted");
@@ -1611,7 +1753,8 @@ module tb_pfb_top;
     return frame_after(beam, edge_number) + count;
   endfunction
 
-  // bank switch of a running beam in mid-pass, then a ring write to the bank it uses
+  // bank switch of a running beam in mid-pass, a ring write to the bank it
+  // uses, then a switch back while the stream pauses
 
   task automatic run_bank_switch();
     longint start;
@@ -1625,6 +1768,9 @@ module tb_pfb_top;
     int passes;
     int last_round;
     int compared;
+    int pause_frame;
+    longint pause_line;
+    int delayed_round;
 
     load_golden(0, 512);
     build_coefficient_sets();
@@ -1671,9 +1817,34 @@ module tb_pfb_top;
     if (int'(status[31:16]) < passes + 2)
       fail($sformatf("SCRUB_STATUS %08h: beam 1 loaded again by the pass that ran during the ring write", status));
     close_mute(old_read, new_read);
+
+    // samp_valid stops halfway through a frame of beam 1, which goes back to
+    // bank 0 and is loaded again before the stream resumes. The branches of
+    // that frame would mix both sets, so it must not be emitted.
+    pause_frame = frame_after(1, samp_edge + 300);
+    pause_line = 4 * (64 * longint'(pause_frame) + 16 + 32);
+    driver.pause_before(pause_line);
+    while (!driver.paused())
+      @(posedge clk_samp);
+    clocks.wait_samp(200);
+    scrub_enable(4'b0000);
+    poll_status(32'hF, 32'hD, 150.0, "pass after the switch back during the pause", old_read, new_read, status);
+    open_mute(old_read, new_read, SET_BANK0);
+    poll_status(32'hF, 32'hF, 150.0, "pass with bank 0 for beam 1 during the pause", old_read, new_read, status);
+    close_mute(old_read, new_read);
+    clocks.wait_samp(2 * MUTE_TRANSFER);
+    clocks.samp_mid_cycle();
+    driver.resume();
+    clocks.wait_samp(2);
+    delayed_round = 0;
+    while (4 * (64 * longint'(delayed_round) + 111) + 3 < pause_line)
+      delayed_round++;
+    scoreboard.set_pause(delayed_round, driver.pause_clocks);
+    $display("INFO samp_valid low for %0d clocks from stimulus line %0d, in frame %0d of beam 1",
+             driver.pause_clocks, pause_line, pause_frame);
     show_mutes(1);
 
-    last_round = rounds_after(1, unmuted_after[1], 3);
+    last_round = rounds_after(1, unmuted_after[2], 3);
     clocks.wait_samp_edge(scoreboard.frame_edge(last_round, 0) + 64);
     stop_stream();
 
@@ -1681,9 +1852,14 @@ module tb_pfb_top;
     for (int b = 0; b < 4; b++)
       if (b != 1)
         check_beam_frames(b, last_round, SET_BANK0, 0, "beams that keep bank 0", compared);
-    check_beam_frames(1, last_round, SET_BANK0, 1, "beam 1 switched to bank 1", compared);
+    check_beam_frames(1, last_round, SET_BANK0, 1, "beam 1 switched to bank 1 and back", compared);
     if (compared < 2)
       fail($sformatf("%0d frames of beam 1 after the last mute, expected 2", compared));
+    if (muting_state(handover_edge(pause_frame, 1) - 3, handover_edge(pause_frame, 1),
+                     first_output_edge(pause_frame, 1), first_output_edge(pause_frame, 1) + CAPTURE_TO_PARTITION) != 1)
+      fail($sformatf("bench: frame %0d of beam 1 does not span the mute of the pause", pause_frame));
+    if (scoreboard.received[pause_frame][1])
+      fail($sformatf("frame %0d of beam 1, handed over before the pause and muted during it, was emitted", pause_frame));
     check_clean_faults();
   endtask
 
@@ -2519,6 +2695,8 @@ module tb_pfb_top;
   initial begin
     wait (ready);
     if (test_name == "scrub") begin
+      run_unused_bank();
+      restart("scrub");
       run_scrub();
       finish();
     end
diff --git a/tb/tb_sample_driver.sv b/tb/tb_sample_driver.sv
index 6c7b54b..cd73a3a 100644
--- a/tb/tb_sample_driver.sv
+++ b/tb/tb_sample_driver.sv
@@ -11,7 +11,7 @@ module tb_sample_driver (
   localparam int MAX_LINES = 16384;
   localparam int MAX_ROTATIONS = 32768;
 
-  typedef enum int {IDLE, PLAY, GARBAGE} mode_t;
+  typedef enum int {IDLE, PLAY, PAUSED, GARBAGE} mode_t;
 
   logic [31:0] stim [0:MAX_LINES];
   int lines = 0;
@@ -27,8 +27,14 @@ module tb_sample_driver (
   bit started = 0;
   int garbage_tag = 0;
 
+  // one pause of the stream: the line held back and the clocks it waited
+  longint pause_line = -1;
+  longint pause_clocks = 0;
+  bit resuming = 0;
+
   // distributor rules, tracked from the start of the stream
   int expected_tag = 0;
+  longint closed_edge = -1;
   int rotations = 0;
   longint rotation_edge [0:MAX_ROTATIONS-1];
   logic [3:0] input_flags = '0;
@@ -78,7 +84,9 @@ module tb_sample_driver (
 
   // the distributor's tag rules, to know when rotations end
   task automatic track(int tag, longint capture_edge);
-    if (tag == expected_tag) begin
+    if (tag == 3 && expected_tag == 0 && closed_edge >= 0 && capture_edge - closed_edge < 4) begin
+      input_flags[3] = 1'b1;
+    end else if (tag == expected_tag) begin
       complete_or_advance(tag, capture_edge);
     end else if (tag > expected_tag) begin
       for (int slot = expected_tag; slot < tag; slot++)
@@ -99,6 +107,7 @@ module tb_sample_driver (
   task automatic complete_or_advance(int tag, longint capture_edge);
     if (tag == 3) begin
       close_rotation(capture_edge);
+      closed_edge = capture_edge;
       expected_tag = 0;
     end else begin
       expected_tag = tag + 1;
@@ -113,6 +122,9 @@ module tb_sample_driver (
 
   always @(posedge clk_samp) begin
     logic [31:0] word;
+    if (mode == PLAY && played == pause_line && !resuming)
+      mode = PAUSED;
+    resuming = 0;
     case (mode)
       PLAY: begin
         word = stim[1 + position];
@@ -133,6 +145,12 @@ module tb_sample_driver (
           mode = IDLE;
         end
       end
+      PAUSED: begin
+        samp_valid <= 1'b0;
+        samp_beam <= 2'($urandom);
+        samp_data <= 24'($urandom);
+        pause_clocks++;
+      end
       GARBAGE: begin
         samp_valid <= 1'b1;
         samp_beam <= 2'(garbage_tag);
@@ -156,8 +174,12 @@ module tb_sample_driver (
     played = 0;
     started = 0;
     expected_tag = 0;
+    closed_edge = -1;
     rotations = 0;
     input_flags = '0;
+    pause_line = -1;
+    pause_clocks = 0;
+    resuming = 0;
     mode = PLAY;
     @(posedge clk_samp);
     #0.001;
@@ -173,12 +195,28 @@ module tb_sample_driver (
     looping = 0;
   endtask
 
+  // samp_valid stays low from the given line of the stream until resume
+  task automatic pause_before(longint line);
+    pause_line = line;
+  endtask
+
+  function automatic bit paused();
+    return mode == PAUSED;
+  endfunction
+
+  task automatic resume();
+    resuming = 1;
+    mode = PLAY;
+  endtask
+
   function automatic bit playing();
     return mode == PLAY;
   endfunction
 
   // edge at which rotation r is completed in a continuous stream
   function automatic longint predicted_edge(longint rotation);
+    if (pause_line >= 0 && 4 * rotation + 3 >= pause_line)
+      return start_edge + 4 * rotation + 3 + pause_clocks;
     return start_edge + 4 * rotation + 3;
   endfunction
 
diff --git a/tests/cases/input_faults_events.hex b/tests/cases/input_faults_events.hex
index 4dcb7d6..43bbd8a 100644
--- a/tests/cases/input_faults_events.hex
+++ b/tests/cases/input_faults_events.hex
@@ -1,26 +1,30 @@
-00000019
+0000001d
 00000a61
-00001bd2
-00002cf3
-00003e44
-00003e84
-00003ec4
-00003f04
-00003f44
-00003f84
-00003fc4
-00004004
-00004044
-00004084
-000040c4
-00004104
-00004f62
-00005f81
-00007098
-00008164
-00009399
-0000a40c
-0000b467
-0000c502
-0000c529
-0000d596
+00001a28
+00001c18
+00002b12
+00003c33
+00004d84
+00004dc4
+00004e04
+00004e44
+00004e84
+00004ec4
+00004f04
+00004f44
+00004f84
+00004fc4
+00005004
+00005044
+00005ea2
+00006ec1
+00007fd8
+000090a4
+0000a2d9
+0000b34c
+0000c3a7
+0000c3e7
+0000c427
+0000d442
+0000d469
+0000e4d6
diff --git a/tests/cases/input_faults_expect.hex b/tests/cases/input_faults_expect.hex
index 7e37b51..1e8e81b 100644
--- a/tests/cases/input_faults_expect.hex
+++ b/tests/cases/input_faults_expect.hex
@@ -2559,114 +2559,114 @@ fcfff6fffc
 fd0007ffe1
 feffdcffe8
 fffffdfff2
-00fff3000c
-0100160014
-02001efffa
-0311d00578
-04ffde0035
-05ffeeffed
-06fffbfff4
-07fff00003
-08fff7ffdc
-09001efff8
-0a001f0005
-0bffe7fff2
-0c0009ffd0
-0d00100002
-0e0009001a
-0f0002ffdb
+00fff3000d
+0100150014
+02001efff9
+0311d10578
+04ffde0036
+05ffedffec
+06fffcfff3
+07fff10004
+08fff6ffdc
+09001efff7
+0a00200006
+0bffe7fff3
+0c0008ffd0
+0d00110002
+0e0009001b
+0f0001ffda
 100001fffb
 11024c0429
-1201f00411
-13003ffffd
-140006001c
-15ffe7ffea
-16fffcfff1
-17ffe50009
-18ffecfff2
+1201ef0412
+13003ffffc
+140007001c
+15ffe6ffeb
+16fffbfff1
+17ffe60009
+18ffecfff3
 19001ffff1
 1affebffe1
 1bfffa001a
 1c001affee
 1d00200002
-1e0002ffe9
-1f00020003
-2000020013
-21ffecfff4
-22fff20003
-230023ffff
+1e0002ffea
+1f00010004
+2000020012
+21ffedfff4
+22fff20004
+230023fffe
 2400170011
-2500030001
-26ffe9fff2
-27000f0009
-2800030012
-2900190010
-2a00090003
-2bfff0fff3
-2c001afffa
-2dffec0012
-2e0011fffb
-2ffff50012
-30ffff0006
-310006fffa
-32ffff0009
-33fff00016
-34ffdd0013
-350007ffe8
-36fff80022
-37fd6405b6
-380000001c
-390027fff8
-3afffb0006
-3b0001fff5
-3c0011ffef
-3d000b0012
-3effd5000c
-3f000bffee
-4000530021
-410cc30023
-420073002e
-430047fffe
-44003e0030
-450095006f
-4600500046
-4700a6007b
-4800d00067
-4900c600cc
-4a00f80108
-4b01ce0223
-4c04e30632
-4dfb9df963
-4efeb9fdc0
-4fff45fe8f
-50ff5aff03
-51ffb5ff15
-52ffe4ff43
-53fffeff74
-54ffddff8b
-55fff4ff8c
-56ffeeff8b
-57fff3ffc3
-58fff4ffb0
-590026ffbf
-5a002affed
-5bfff5ffe2
-5c0017ffd1
-5d0014ffb7
-5effdeffc7
-5ffffbffbe
-600013fff8
-610005ffab
-62ffefffd7
-630014ffa1
-6400280000
+2500030002
+26ffe8fff1
+27000f0008
+2800040013
+2900180010
+2a000a0002
+2bfff1fff3
+2c0019fffb
+2dffeb0011
+2e0013fffa
+2ffff60013
+30fffe0006
+310006fff9
+320000000a
+33fff00017
+34ffdc0012
+350008ffe7
+36fff80023
+37fd6305b6
+380000001b
+390028fff8
+3afffa0007
+3b0000fff4
+3c0013ffef
+3d000b0013
+3effd3000c
+3f000cffed
+4000510021
+410cc40023
+420071002e
+430048ffff
+44003d002f
+4500950071
+4600500044
+4700a6007d
+4800d10065
+4900c500cd
+4a00f90107
+4b01cc0223
+4c04e40631
+4dfb9bf962
+4efebafdc1
+4fff43fe8f
+50ff5bff04
+51ffb4ff13
+52ffe4ff45
+53ffffff72
+54ffdcff8c
+55fff5ff8a
+56ffedff8c
+57fff4ffc2
+58fff2ffb0
+590027ffbf
+5a0028ffec
+5bfff6ffe3
+5c0016ffd0
+5d0014ffb9
+5effdeffc5
+5ffffbffbf
+600014fff7
+610004ffac
+62fff0ffd7
+630013ffa1
+6400290000
 650041ffc9
 66000cffc7
-670049ffbc
-68061d04eb
-69003d000b
+670048ffbc
+68061d04ec
+69003e000b
 6a006efff8
-6b002cffe0
+6b002cffdf
 6c0053ffed
 6d0033ffef
 6e0028fff9
@@ -2674,83 +2674,83 @@ fffffdfff2
 700050000f
 710031ffd4
 72004f0001
-730037ffe7
+730036ffe7
 74002c001d
-750041fff6
+750040fff6
 7600550006
-77005d000d
-780048000a
-7900310007
-7a003cfffe
-7b005c0011
-7c004f001d
-7d0034000d
-7e00560017
-7f00590006
+77005c000c
+780049000b
+7900300006
+7a003cffff
+7b005c0010
+7c004f001e
+7d0035000c
+7e00550018
+7f005b0006
 80fff6fffe
 8100100027
 820015000f
 83ffedfffc
-84ffebfff7
+84ffeafff7
 85ffea000b
-86fff70010
-870008fff3
-88000e0006
+86fff60010
+870008fff4
+88000e0005
 890011fff2
-8affec0001
-8b0010000a
+8affeb0001
+8b0010000b
 8c00080009
-8d0010fff1
-8e0009fffa
-8fffe50009
-90ffff0003
-91ffe9000d
-920023fff9
-93001affea
+8d0010fff0
+8e0008fffa
+8fffe5000a
+90fffe0003
+91ffe9000e
+920024fff8
+930019ffe9
 94000fffed
-95ffef0011
-96fff50000
-9700140008
-98000bffdd
-990012ffee
-9affe7fff9
-9bfffafff5
-9cfff6ffef
-9dfffb0007
-9ef8f4147e
-9f03d500c1
-a003c900d9
-a100030014
-a2001d0019
-a3001bffec
-a4001bffea
-a5ffe80006
-a6ffef000a
-a700130002
-a8ffeafff4
-a9fff5fff8
+95ffef0012
+96fff60000
+9700140006
+98000affdc
+990011ffee
+9affe8fffa
+9bfffbfff5
+9cfff6ffee
+9dfffa0007
+9ef8f4147f
+9f03d500c2
+a003ca00d8
+a100030013
+a2001c0019
+a3001affed
+a4001cffea
+a5ffe90005
+a6ffee000a
+a700120003
+a8ffebfff5
+a9fff6fff8
 aaffe0fffb
-abfff60003
-acfff9fffd
-ad000d0007
-aefffcfff7
+abfff50003
+acfff8fffe
+ad000e0007
+aefffdfff7
 affffbfff8
-b00008000a
-b1fffbfff6
-b20029fff6
-b30012fff6
-b4fffdffe8
+b000070009
+b1fffafff6
+b2002afff7
+b30013fff5
+b4fffcffe7
 b5fff90002
-b6fff90025
-b7000a000f
+b6fff90026
+b7000a000e
 b800180006
-b900020001
+b900020000
 bafff10010
 bbffe4001f
 bc00080006
 bd000efff5
 be0011fff4
-bf0001ffea
+bf0000ffeb
 c0ffbe004b
 c1ffa90017
 c2ff880019
@@ -2815,195 +2815,195 @@ fc001e0054
 fd003a007c
 feffcd004a
 ffff990057
-00ffc7ffcd
-0100320014
-02ffdd0042
-0311910568
-04001dffd4
-05001a0025
-06ffae0028
-07001fffb0
-0800220015
-09ffd40037
-0affe5ffbe
-0b005b0006
-0cfffa0035
-0dffbfffec
-0e0030ffca
-0f00390039
-10ffd3000f
-11fdeafb98
-12fe47fbd1
-13ffdc003c
-14ffbaffe0
-150030fff8
-16fff60056
-17ffbcfff0
-18000fffc6
-1900460029
-1affd10024
-1bffceffcf
-1c003c0012
-1dffff003f
-1effdbffdf
-1f0026fff4
-20002d002d
-21ffa9000c
-22ffebffc9
-23001ffff7
-24ffe20049
-25ffd4ffd5
-260027ffef
-27ffe60024
-28ffd8ffca
-290021ffdb
-2a0033004b
-2bffe00021
-2c0018ffca
-2d002f0011
-2effdf0047
-2fffd5ffe5
-30003bffeb
-31001c004c
-32ffe10007
-33000dffd9
-34002c0022
-35ffcb0015
-36ffe7ffc5
-37fdd5059a
-3800030018
-39ffccffee
-3a002bfff3
-3b00170059
-3cffb50010
-3d0036ffca
-3e00440010
-3fffc40022
-400000002c
-410c2b0049
-42fff7006c
-43ffcd005f
-44ffd4005d
-45ffad0095
-46ff650075
-47ff9b007f
-48ff910095
-49ff4300a9
-4afeca0121
-4bfe0401b0
-4cf9a704bc
-4d0681fb92
-4e0224fe83
-4f014eff49
-5000f7ff78
-5100c9ff8e
-520091ffbd
-5300aeffe0
-540082ffe3
-550091ffde
-560066ffe3
-570067fff8
-580029ffcf
-590054fff9
-5a0046001c
-5b0024fffc
-5c0046ffda
-5d00610006
-5e006a0019
-5f0040001e
-60003c003e
-610023000b
-6200300020
-6300480000
-64003d002b
-6500480000
-660006fff9
-67001e0038
-68060e0531
-69002a0017
-6a0045002c
-6b0032004e
-6c00240001
-6d0044fffd
-6e0008001e
-6f0020003a
-700005003f
-71002d0002
-7200430045
-73001c0022
-740012002b
-75fffc0033
-76fffc0025
-77ffee002a
-78fffa002a
-79ffdd0043
-7a0007003e
-7b0014003b
-7cffd90031
-7dfff90062
-7effe5000e
-7fffcb004e
-80ffd10016
-810014002b
+00ffc4ffc9
+0100370012
+02ffde0047
+03118c0568
+04001fffd0
+05001e0028
+06ffab002a
+07001effab
+0800260014
+09ffd3003b
+0affe2ffbc
+0b005e0003
+0cfffc0038
+0dffbcffed
+0e0030ffc7
+0f003c003a
+10ffd10011
+11fde9fb96
+12fe49fbd0
+13ffdc003f
+14ffb9ffdf
+150032fff7
+16fff70057
+17ffbafff0
+18000fffc4
+190047002b
+1affd00025
+1bffceffcd
+1c003e0013
+1dfffd0040
+1effdaffdd
+1f0028fff4
+20002c0030
+21ffa6000a
+22ffedffc7
+230021fffa
+24ffdf004a
+25ffd5ffd1
+26002bfff0
+27ffe40027
+28ffd5ffc7
+290025ffda
+2a0033004f
+2bffdc0021
+2c001bffc6
+2d00330014
+2effdb004a
+2fffd3ffe0
+300040ffea
+31001b0052
+32ffdb0005
+330010ffd5
+3400300026
+35ffc60017
+36ffe7ffbf
+37fddb059b
+380001001d
+39ffc8ffeb
+3a002fffef
+3b0019005e
+3cffb00010
+3d0037ffc5
+3e00490012
+3fffc10026
+400007002c
+410c240047
+42fffd0070
+43ffc8005a
+44ffd80063
+45ffab008e
+46ff65007d
+47ff9c0077
+48ff8d009c
+49ff4900a3
+4afec40126
+4bfe0c01ad
+4cf99e04bd
+4d0689fb93
+4e021dfe80
+4f0155ff4e
+5000f2ff72
+5100cdff96
+520090ffb5
+5300adffe8
+540085ffdb
+55008dffe4
+56006cffde
+570060fffc
+580030ffce
+59004dfff9
+5a004d001e
+5b001efff8
+5c004bffdf
+5d005e0001
+5e006b001e
+5f00400019
+60003b0043
+6100260007
+62002c0023
+63004cfffe
+640039002c
+65004c0000
+660003fff8
+670021003a
+68060d052e
+69002b0019
+6a0046002a
+6b00310050
+6c00250000
+6d0043fffd
+6e000a001f
+6f001f0039
+7000050041
+71002e0000
+7200410047
+73001e0021
+740010002b
+75ffff0033
+76fff80023
+77fff1002c
+78fff80027
+79ffde0048
+7a00070039
+7b00130040
+7cffdc002d
+7dfff50066
+7effea000a
+7fffc50050
+80ffd10017
+810015002b
 82001e0015
-830015ffcb
-84ffe7ffcc
-85ffcdfff2
-86fffc004b
-8700280032
-880025ffe3
-89fffaffe1
-8affccfffd
-8bffe00025
-8c0024003b
-8d001d0003
-8e000cffef
-8fffe1ffec
-90ffd5ffff
-91fff00029
-92002f000f
-93002effd0
-94ffdfffc6
-95ffbe0007
-96fff00035
-970026001e
-98002affea
-99fff8ffcb
-9affc60007
-9bffda0028
-9c0015001d
-9d00340001
-9ef920145b
-9ffc0bff46
-a0fc10ff31
-a1000f001d
-a200250008
-a3002dffde
-a4ffeeffe0
-a5ffbafffe
-a6fff10032
-a700260027
-a8001effd2
-a9fff9ffb8
-aaffb6ffe7
-abffe1002c
-ac00120019
-ad00230002
-ae0018ffcb
-afffd3ffd3
-b0ffcc0020
-b1fffe001e
-b20028000f
-b3002bffe0
-b4ffdaffc2
-b5ffd10005
-b6fff90024
-b7003c0020
-b80025ffe8
-b9fff9ffab
-baffdffff0
-bbffc40021
-bc00080033
+830014ffca
+84ffe6ffcd
+85ffcffff3
+86fffd004a
+8700270030
+880023ffe3
+89fffaffe3
+8affcffffe
+8bffe10022
+8c00220039
+8d001b0004
+8e000dfff2
+8fffe4ffec
+90ffd6fffb
+91ffec0028
+92002d0012
+930031ffd3
+94ffe3ffc4
+95ffbd0003
+96ffec0035
+9700240023
+98002effec
+99fffbffc8
+9affc30003
+9bffd50029
+9c00150022
+9d00390002
+9ef9211456
+9ffc08ff44
+a0fc0dff34
+a100110021
+a200290007
+a3002dffda
+a4ffeaffde
+a5ffb80002
+a6fff40035
+a7002a0025
+a8001cffce
+a9fff5ffb8
+aaffb6ffeb
+abffe4002d
+ac00140016
+ad0021ffff
+ae0015ffcd
+afffd4ffd6
+b0ffcf0021
+b1ffff001c
+b20026000d
+b30029ffe2
+b4ffdbffc4
+b5ffd30004
+b6fffa0022
+b7003b0020
+b80024ffea
+b9fffaffac
+baffdfffef
+bbffc40020
+bc00080034
 bd0039fff8
 beffffffd5
 bfffc1ffd5
diff --git a/tests/cases/input_faults_residuals.hex b/tests/cases/input_faults_residuals.hex
index 9d3cec8..78c4b99 100644
--- a/tests/cases/input_faults_residuals.hex
+++ b/tests/cases/input_faults_residuals.hex
@@ -39,11 +39,11 @@
 00014ed3000052c3
 000531f20000a54f
 00029afd0000821e
-00017be60000f093
-00019c050000b8eb
-0001910400014525
+0000266c00012980
+0003a68700014b86
+000110c800009fcc
 000074480000c425
-0004000b00005d2d
-0003ee0b000114ad
-0000bfd40000e21e
+0004b3170000747d
+00044a450000fe96
+0006e9d6000083c5
 00037e5f0000b5d9
diff --git a/tests/cases/input_faults_stim.hex b/tests/cases/input_faults_stim.hex
index 997104a..cea34e9 100644
--- a/tests/cases/input_faults_stim.hex
+++ b/tests/cases/input_faults_stim.hex
@@ -1,4 +1,4 @@
-00000fb3
+000010a7
 425f2a1
 500607c
 6ef239d
@@ -293,10 +293,131 @@
 5178e0e
 6da5fa2
 7f98e0f
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
 4eee10c
 52fd092
 6271fe4
 71a6e02
+71a6e02
 0000000
 0000000
 0000000
@@ -325,6 +446,129 @@
 5f32fff
 627eec7
 723bf84
+0000000
+0000000
+723bf84
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
+0000000
 4d5dd3b
 51bddc2
 6d8d194
@@ -2886,13 +3130,13 @@
 0000000
 0000000
 71c2fb4
-40db23c
-5d141cb
-6ce5203
+0000000
+0000000
+0000000
 725f026
-412e088
-5e3be50
-62a0d8e
+0000000
+0000000
+0000000
 716e087
 40d41ca
 5e36eb7
