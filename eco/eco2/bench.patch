diff -ruN a/tb/tb_pfb_top.sv b/tb/tb_pfb_top.sv
--- a/tb/tb_pfb_top.sv
+++ b/tb/tb_pfb_top.sv
@@ -425,6 +425,27 @@
     clocks.samp_reset_release();
   endtask
 
+  // The counters take frames again only after a complete coefficient set
+  // has followed the sample reset. The pass running at the read may have
+  // begun before the reset, so with scrubbing on the next one is awaited.
+  task automatic samp_reset_reloaded(bit enable);
+    longint seen;
+    longint earlier;
+    logic [31:0] status;
+    int passes;
+    samp_reset_pulse();
+    clocks.wait_samp(2 * RESET_RELEASE_EDGES);
+    ring.read(HOP_TOP, SCRUB_STATUS, status);
+    passes = int'(status[31:16]) + 2;
+    if (enable) begin
+      if (status[4] !== 1'b0)
+        fail($sformatf("bench: SCRUB_STATUS %08h, a pass running with scrubbing off", status));
+      scrub_enable(4'b0000);
+      passes = int'(status[31:16]) + 1;
+    end
+    wait_status(4'hF, passes, 150.0, "complete set after rst_samp_n", seen, earlier, status);
+  endtask
+
   // tolerances across ring resets
 
   task automatic ring_reset_pulse();
@@ -459,7 +480,6 @@
     int known_failing;
     int open;
     logic [31:0] count;
-    samp_reset_pulse();
     scoreboard.load(0, {name, "_expect"});
     read_residuals(name);
     driver.load(name);
@@ -556,9 +576,14 @@
     boundary_tolerances(boundary);
     early_tolerances(early);
 
+    // The sample reset comes ahead of each ring reset, because it clears
+    // the complete sets and the ring reset stops scrubbing. The partitions
+    // keep their sets through the ring reset and count every frame.
+    samp_reset_reloaded(0);
     ring_reset_pulse();
     write_energy_tolerances(boundary);
     count_failing_frames("workload", boundary, 1, "tolerances written");
+    samp_reset_reloaded(1);
     ring_reset_pulse();
     count_failing_frames("workload", reset_values, 0, "reset values after a ring reset");
 
@@ -567,6 +592,7 @@
     // wait for the first refresh. One write and an even number of refreshes
     // come between the two resets, so that one of them finds the toggle high.
     for (int k = 0; k < 2; k++) begin
+      samp_reset_reloaded(1);
       if (k > 0)
         wait_even_refreshes();
       clocks.samp_clock_stop();
@@ -598,7 +624,7 @@
     foreach (cases[i])
       for (int second = 0; second < 2; second++) begin
         if (i > 0 || second > 0)
-          samp_reset_pulse();
+          samp_reset_reloaded(0);
         play_with_tolerances(cases[i], second[0]);
       end
     for (int b = 0; b < 4; b++) begin
@@ -1106,20 +1132,49 @@
 
   // rst_samp_n alone in mid-traffic
 
+  // The last coefficient word of a pass reaches a partition within its
+  // handshake of at most 6 clk_ring clocks before the pass ends; two more
+  // cover the SCRUB_STATUS read.
+  localparam int LAST_WORD_RING_CLOCKS = 8;
+
+  // clk_samp clocks from the partition's last write to its synchronized
+  // loaded flag, with margin
+  localparam int LOADED_SYNC_CLOCKS = 8;
+
+  // word 0 reaches a partition within 12 clk_ring clocks of the pass start,
+  // the first toggle after 6 and its handshake within 6 more
+  localparam int FIRST_WORD_RING_CLOCKS = 12;
+
   task automatic run_reset_samp();
     real pass_ns;
     int rounds;
     longint assert_edge;
     longint release_edge;
+    longint passes_read_edge;
+    longint old_read;
+    longint new_read;
+    longint earliest_write;
+    longint latest_loaded;
     logic [31:0] status;
     logic [31:0] value;
+    logic [15:0] passes_before;
+    int last_round;
     prepare_golden(pass_ns);
+    build_coefficient_sets();
     ring.write(HOP_TOP, FAULT_MASK, 32'(1) << flag_bit(3, CLASS_INPUT));
     ring.write(HOP_BEAM0 + 3, TOL_ENERGY, reset_tol_energy + 32'd1);
     scoreboard.load(0, "workload_expect");
     driver.load("workload");
-    start_stream(0, 0);
+    start_stream(1, 0);
+
+    // The pass running at this read must have sent word 0 before the reset,
+    // so that the next pass is the first complete sequence after it.
+    ring.read(HOP_TOP, SCRUB_STATUS, status);
+    passes_before = status[31:16];
+    passes_read_edge = samp_edge;
     clocks.wait_samp_edge(scoreboard.start_edge + 612 + 256 * 3 + 100);
+    if (samp_edge - passes_read_edge < longint'($ceil(FIRST_WORD_RING_CLOCKS * clocks.ring_period_ns / clocks.samp_period_ns)))
+      fail("bench: SCRUB_STATUS read too close to rst_samp_n to tell the pass that wrote word 0");
 
     driver.garbage();
     clocks.samp_mid_cycle();
@@ -1164,8 +1219,8 @@
     ring.expect_register(HOP_BEAM0, INJECT, 32'h1F, 32'h8);
     monitor.allow(1);
     #(clocks.samp_period_ns * 0.4);
-    driver.play(0);
-    scoreboard.start_timed(driver.start_edge, 0);
+    driver.play(1);
+    scoreboard.start_timed(driver.start_edge, driver.loop_lines / 256);
     $display("INFO rst_samp_n from edge %0d, released before edge %0d, stream again from edge %0d",
              assert_edge, release_edge, driver.start_edge);
 
@@ -1177,20 +1232,34 @@
     ring.read(HOP_TOP, SCRUB_STATUS, status);
     if (status[3:0] != 4'hF)
       fail($sformatf("SCRUB_STATUS %08h after rst_samp_n: beams muted", status));
-    end_stream();
+    if (status[31:16] != passes_before)
+      fail($sformatf("bench: pass count %0d after rst_samp_n, %0d before it", status[31:16], passes_before));
+
+    // counting starts with the pass after the one that ran across the reset
+    poll_status(32'hFFFF_0000, {passes_before + 16'd2, 16'h0}, 150.0, "second pass after rst_samp_n",
+                old_read, new_read, status);
+    earliest_write = samp_before(old_read) - longint'($ceil(LAST_WORD_RING_CLOCKS * clocks.ring_period_ns / clocks.samp_period_ns));
+    latest_loaded = samp_before(new_read) + LOADED_SYNC_CLOCKS;
+    $display("INFO complete coefficient sets again between edges %0d and %0d, frames %0d to %0d of beam 0 first counted",
+             earliest_write, latest_loaded, frame_after(0, earliest_write), frame_after(0, latest_loaded));
+    if (frame_after(0, earliest_write) <= 7)
+      fail("bench: the frames with the injected parity error are not all ahead of the complete set");
+    last_round = rounds_after(3, latest_loaded, 4);
+    if (last_round < scoreboard.expect_rounds[0])
+      last_round = scoreboard.expect_rounds[0];
+    clocks.wait_samp_edge(scoreboard.frame_edge(last_round, 0) + 64);
+    stop_stream();
     check_whole_stream("after rst_samp_n", rounds);
 
-    // frames 1 to 7 of beam 0 read the word with the inverted parity
+    // Frames 1 to 7 of beam 0 read the word with the inverted parity. They
+    // start before the complete set, so the top counts their verdicts and
+    // the partition does not.
     ring.expect_register(HOP_BEAM0, INJECT, 32'h1F, 32'h0);
-    for (int b = 0; b < 4; b++) begin
-      ring.expect_register(HOP_BEAM0 + b, FRAME_COUNT, 32'hFFFF_FFFF, 32'(frames_done(b)));
-      ring.expect_register(HOP_BEAM0 + b, FAIL_COUNT, 32'hFFFF_FFFF, (b == 0) ? 32'd7 : 32'd0);
-      ring.expect_register(HOP_BEAM0 + b, LAST_VERDICT, 32'hF, 32'h0);
-    end
+    for (int b = 0; b < 4; b++)
+      check_loaded_counters(b, frame_after(b, earliest_write), frame_after(b, latest_loaded), "after rst_samp_n");
     ring.expect_register(HOP_TOP, FAULT_COUNT, 32'hFFFF_FFFF, 32'd7);
     ring.expect_register(HOP_TOP, FAULT_FLAGS, 32'h001F_FFFF, 32'(1) << flag_bit(0, 3));
     clear_flags(32'(1) << flag_bit(0, 3));
-    check_saturation("workload");
     ring.expect_register(HOP_TOP, SCRUB_STATUS, 32'hF, 32'hF);
   endtask
 
@@ -2370,6 +2439,183 @@
     ring.expect_register(HOP_TOP, FAULT_FLAGS, 32'h001F_FFFF, 32'h0);
   endtask
 
+  // samples with no beam loaded, then the first scrub pass
+
+  // A pass of scratch words fills the coefficient memories, and both resets
+  // then leave every beam unloaded with those words in place, as at power-up
+  // with definite content. The simulator's own start-up content (unknown, or
+  // zero in a two-state simulator) would not show what a real SRAM gives.
+  function automatic logic [31:0] scratch_word(string kind, int seed, int address);
+    logic [31:0] mixed;
+    case (kind)
+      "zero": return 32'h0000_0000;
+      "ones": return 32'hFFFF_FFFF;
+      "max": return 32'h7FFF_7FFF;
+      "min": return 32'h8000_8000;
+      default: ;
+    endcase
+
+    // the same words in every simulator, so no $urandom
+    mixed = 32'(seed) * 32'h9E37_79B9;
+    mixed = mixed ^ (32'(address + 1) * 32'h85EB_CA6B);
+    mixed = mixed ^ (mixed >> 16);
+    mixed = mixed * 32'h7FEB_352D;
+    mixed = mixed ^ (mixed >> 15);
+    mixed = mixed * 32'h846C_A68B;
+    mixed = mixed ^ (mixed >> 16);
+    return mixed;
+  endfunction
+
+  // beams 1 and 3 take bank 1, so that no two neighbours hold the same words
+  task automatic fill_coefficient_memories();
+    string kind;
+    int seed;
+    longint seen;
+    longint earlier;
+    logic [31:0] status;
+
+    if (!$value$plusargs("coef_preset=%s", kind))
+      kind = "random";
+    if (!$value$plusargs("coef_seed=%d", seed))
+      seed = 1;
+    if (!(kind inside {"zero", "ones", "max", "min", "random"}))
+      fail({"coef_preset=", kind, ": not one of zero, ones, max, min, random"});
+
+    ring.write(HOP_TOP, GOLD_ADDR, 32'h0);
+    for (int a = 0; a < 512; a++)
+      ring.write(HOP_TOP, GOLD_WDATA, scratch_word(kind, seed, a));
+    scrub_enable(4'b1010);
+    wait_status(4'hF, 1, 150.0, "pass of scratch words", seen, earlier, status);
+    $display("INFO coefficient memories filled with %s words, seed %0d: golden words 0, 255, 256 %08h %08h %08h",
+             kind, seed, scratch_word(kind, seed, 0), scratch_word(kind, seed, 255), scratch_word(kind, seed, 256));
+  endtask
+
+  localparam int UNLOADED_CLOCKS = 4000;
+
+  // saturated branch outputs of a frame filtered with one coefficient set
+  function automatic int saturated_branches(int set, int beam, int round);
+    longint sum_i;
+    longint sum_q;
+    longint coefficient;
+    logic [23:0] sample;
+    int count;
+    count = 0;
+    for (int n = 0; n < 64; n++) begin
+      sum_i = 0;
+      sum_q = 0;
+      for (int p = 0; p < 8; p++) begin
+        coefficient = (p < 4) ? longint'($signed(coefficient_sets[set][4 * n + p][15:0]))
+                              : longint'($signed(coefficient_sets[set][4 * n + p - 4][31:16]));
+        sample = (round < p) ? 24'h0 : played_sample(beam, 64 * longint'(round - p) + 16 * beam + n);
+        sum_i += coefficient * longint'($signed(sample[23:12]));
+        sum_q += coefficient * longint'($signed(sample[11:0]));
+      end
+      if (limit_branch((sum_i + 2048) >>> 12) != (sum_i + 2048) >>> 12
+          || limit_branch((sum_q + 2048) >>> 12) != (sum_q + 2048) >>> 12)
+        count++;
+    end
+    return count;
+  endfunction
+
+  // Counters and records of a partition hold only the frames whose first
+  // sample reached it after its last coefficient write, so frames from
+  // first_counted on, where first_counted lies between the two arguments.
+  task automatic check_loaded_counters(int beam, int earliest_first, int latest_first, string why);
+    logic [31:0] frames;
+    logic [31:0] failing;
+    logic [31:0] saturated;
+    logic [31:0] verdict;
+    int done;
+    int least_frames;
+    int most_frames;
+    int least_saturated;
+    int most_saturated;
+
+    done = frames_done(beam);
+    least_frames = (done > latest_first) ? done - latest_first : 0;
+    most_frames = (done > earliest_first) ? done - earliest_first : 0;
+    least_saturated = 0;
+    most_saturated = 0;
+    for (int f = earliest_first; f < done; f++) begin
+      most_saturated += saturated_branches(SET_BANK0, beam, f);
+      if (f >= latest_first)
+        least_saturated += saturated_branches(SET_BANK0, beam, f);
+    end
+
+    ring.read(HOP_BEAM0 + beam, FRAME_COUNT, frames);
+    ring.read(HOP_BEAM0 + beam, FAIL_COUNT, failing);
+    ring.read(HOP_BEAM0 + beam, SAT_COUNT, saturated);
+    ring.read(HOP_BEAM0 + beam, LAST_VERDICT, verdict);
+    $display("INFO beam %0d %s: FRAME_COUNT %0d SAT_COUNT %0d FAIL_COUNT %0d LAST_VERDICT %h",
+             beam, why, frames, saturated, failing, verdict);
+
+    if ($isunknown(frames) || int'(frames) < least_frames || int'(frames) > most_frames)
+      fail($sformatf("beam %0d FRAME_COUNT %0d %s, expected the %0d to %0d frames started after its last coefficient write",
+                     beam, frames, why, least_frames, most_frames));
+    if ($isunknown(saturated) || int'(saturated) < least_saturated || int'(saturated) > most_saturated)
+      fail($sformatf("beam %0d SAT_COUNT %0d %s, the frames started after its last coefficient write give %0d to %0d",
+                     beam, saturated, why, least_saturated, most_saturated));
+    if (failing !== 32'h0)
+      fail($sformatf("beam %0d FAIL_COUNT %0d %s, expected 0", beam, failing, why));
+    if (verdict[3:0] !== 4'h0)
+      fail($sformatf("beam %0d LAST_VERDICT %h %s, expected 0", beam, verdict, why));
+  endtask
+
+  task automatic run_unloaded_start();
+    longint old_read;
+    longint new_read;
+    longint earliest_write;
+    longint latest_loaded;
+    logic [31:0] status;
+    int last_round;
+    int compared;
+
+    fill_coefficient_memories();
+    restart("unloaded samples");
+    load_golden(0, 512);
+    build_coefficient_sets();
+    scoreboard.load(0, "workload_expect");
+    driver.load("workload");
+    start_stream(1, 0);
+
+    // muted from reset until the first pass ends
+    mute_count = 1;
+    unmuted_through[0] = -1;
+    muted_after[0] = -1;
+    muted_through[0] = NEVER;
+    unmuted_after[0] = NEVER;
+    set_after[0] = SET_BANK0;
+
+    clocks.wait_samp(UNLOADED_CLOCKS);
+    ring.read(HOP_TOP, SCRUB_STATUS, status);
+    if (status[3:0] !== 4'h0)
+      fail($sformatf("SCRUB_STATUS %08h with scrubbing never enabled, expected no beam loaded", status));
+    $display("INFO %0d rotations played with no beam loaded, %0d frames of beam 0",
+             driver.rotations, frames_done(0));
+    for (int b = 0; b < 4; b++)
+      check_loaded_counters(b, frames_done(b), frames_done(b), "before any coefficient write");
+
+    scrub_enable(4'b0000);
+    poll_status(32'hF, 32'hF, 150.0, "first pass with samples running", old_read, new_read, status);
+    close_mute(old_read, new_read);
+    show_mutes(0);
+    earliest_write = samp_before(old_read) - longint'($ceil(LAST_WORD_RING_CLOCKS * clocks.ring_period_ns / clocks.samp_period_ns));
+    latest_loaded = samp_before(new_read) + LOADED_SYNC_CLOCKS;
+
+    last_round = rounds_after(3, unmuted_after[0], 4);
+    clocks.wait_samp_edge(scoreboard.frame_edge(last_round, 0) + 64);
+    stop_stream();
+
+    for (int b = 0; b < 4; b++) begin
+      check_beam_frames(b, last_round, SET_BANK0, 1, "first pass with samples running", compared);
+      if (compared < 3)
+        fail($sformatf("beam %0d: %0d frames after the first pass, expected 3", b, compared));
+    end
+    check_clean_faults();
+    for (int b = 0; b < 4; b++)
+      check_loaded_counters(b, frame_after(b, earliest_write), frame_after(b, latest_loaded), "after the first pass");
+  endtask
+
   // both resets released as at power-up, the ring first
 
   task automatic release_resets();
@@ -2649,7 +2895,7 @@
     release_resets();
     if (!(test_name inside {"workload", "faults", "reset_samp", "reset_ring", "scrub", "bank_switch",
                             "input_faults", "full_scale", "registers", "handshake", "limits",
-                            "test_reset"})) begin
+                            "test_reset", "unloaded_start"})) begin
       fail({"unknown run ", test_name});
       finish();
     end
@@ -2688,6 +2934,8 @@
       run_reset_ring();
       restart("reset_pins");
       run_reset_pins();
+      restart("unloaded_start");
+      run_unloaded_start();
       finish();
     end
   end
@@ -2759,6 +3007,14 @@
       finish();
     end
   end
+
+  initial begin
+    wait (ready);
+    if (test_name == "unloaded_start") begin
+      run_unloaded_start();
+      finish();
+    end
+  end
 
   initial begin
     #(watchdog_us * 1000.0);
