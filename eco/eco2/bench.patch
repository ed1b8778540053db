diff -ruN base/tb/tb_pfb_top.sv src/tb/tb_pfb_top.sv
--- a/tb/tb_pfb_top.sv
+++ b/tb/tb_pfb_top.sv
@@ -451,10 +451,13 @@
       ring.write(HOP_BEAM0 + b, TOL_ENERGY, energy[b]);
   endtask
 
-  // the beams are muted after a ring reset, so the partitions' counters alone
-  // give the verdicts: FAIL_COUNT must count exactly the frames whose
-  // residuals exceed the tolerances in use
-  task automatic count_failing_frames(string name, logic [31:0] energy [0:3], bit expect_failures, string why);
+  // A partition counts no frame after a ring reset until its coefficient
+  // memory has received a complete set again. Once it has, FAIL_COUNT must
+  // count exactly the frames whose residuals exceed the tolerances in use.
+  // The beams stay muted throughout, so the partitions' counters alone give
+  // the verdicts.
+  task automatic count_failing_frames(string name, logic [31:0] energy [0:3], bit expect_failures, bit counted,
+                                      string why);
     int index;
     int known_failing;
     int open;
@@ -477,6 +480,15 @@
       end
       if (expect_failures && known_failing == 0)
         fail($sformatf("bench: no frame of partition %0d fails with TOL_ENERGY %0d", b, energy[b]));
+      if (!counted) begin
+        ring.expect_register(HOP_BEAM0 + b, FRAME_COUNT, 32'hFFFF_FFFF, 32'h0);
+        ring.expect_register(HOP_BEAM0 + b, FAIL_COUNT, 32'hFFFF_FFFF, 32'h0);
+        ring.expect_register(HOP_BEAM0 + b, SAT_COUNT, 32'hFFFF_FFFF, 32'h0);
+        ring.expect_register(HOP_BEAM0 + b, LAST_VERDICT, 32'hF, 32'h0);
+        $display("INFO %s: partition %0d counted none of %0d frames, %0d of them failing under TOL_ENERGY %0d",
+                 why, b, frames_done(b), known_failing, energy[b]);
+        continue;
+      end
       ring.expect_register(HOP_BEAM0 + b, FRAME_COUNT, 32'hFFFF_FFFF, 32'(frames_done(b)));
       ring.read(HOP_BEAM0 + b, FAIL_COUNT, count);
       $display("INFO %s: partition %0d FAIL_COUNT %0d with TOL_ENERGY %0d, %0d known failing and %0d open",
@@ -488,6 +500,21 @@
     check_clean_faults();
   endtask
 
+  // one pass writes the complete set again, and a golden write with
+  // scrubbing off mutes the beams that the pass unmuted
+  task automatic reload_muted(string why);
+    longint seen;
+    longint earlier;
+    logic [31:0] status;
+    scrub_enable(4'b0000);
+    wait_status(4'hF, 1, 150.0, why, seen, earlier, status);
+    ring.write(HOP_TOP, SCRUB_CTRL, 32'h0);
+    poll_status(32'h0000_0010, 32'h0, 150.0, {why, ": end of the pass after scrubbing stopped"}, earlier, seen, status);
+    ring.write(HOP_TOP, GOLD_ADDR, 32'h0);
+    ring.write(HOP_TOP, GOLD_WDATA, golden[0][31:0]);
+    ring.expect_register(HOP_TOP, SCRUB_STATUS, 32'h0000_001F, 32'h0);
+  endtask
+
   // tolerance refresh, counted from the release of the clk_ring reset
   localparam int REFRESH_RING_CLOCKS = 256;
 
@@ -541,7 +568,7 @@
   endtask
 
   // the reset values are in use after a ring reset, and a value written right
-  // after one takes effect from the first verdict on, also where clk_samp
+  // after one is in use from the first counted verdict on, also where clk_samp
   // stops from before the reset until after the write
   task automatic run_ring_reset_tolerances();
     logic [31:0] boundary [0:3];
@@ -558,14 +585,19 @@
 
     ring_reset_pulse();
     write_energy_tolerances(boundary);
-    count_failing_frames("workload", boundary, 1, "tolerances written");
+    reload_muted("tolerances written");
+    count_failing_frames("workload", boundary, 1, 1, "tolerances written");
     ring_reset_pulse();
-    count_failing_frames("workload", reset_values, 0, "reset values after a ring reset");
+    reload_muted("reset values after a ring reset");
+    count_failing_frames("workload", reset_values, 0, 1, "reset values after a ring reset");
 
     // a toggle left high by a ring reset would be inverted by the write back
     // to the level that clk_samp was reset to, and the written value would
     // wait for the first refresh. One write and an even number of refreshes
     // come between the two resets, so that one of them finds the toggle high.
+    // The verdicts before the first refresh are not counted, because no pass
+    // can complete the coefficient set that early, so the counters must stay
+    // at 0 until a pass and then count with the written value.
     for (int k = 0; k < 2; k++) begin
       if (k > 0)
         wait_even_refreshes();
@@ -576,8 +608,10 @@
       clocks.wait_ring(8);
       clocks.samp_clock_start();
       refresh_edge = samp_edge + longint'($floor((refresh_ns - $realtime) / clocks.samp_period_ns));
-      count_failing_frames("workload", early, 1, "written after a ring reset with clk_samp stopped");
+      count_failing_frames("workload", early, 1, 0, "written after a ring reset with clk_samp stopped");
       check_early_verdicts(early, refresh_edge);
+      reload_muted("written after a ring reset with clk_samp stopped");
+      count_failing_frames("workload", early, 1, 1, "written after a ring reset with clk_samp stopped, set rewritten");
     end
   endtask
 
@@ -2370,6 +2404,192 @@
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
+  // The last coefficient word of a pass reaches a partition within its
+  // handshake of at most 6 clk_ring clocks before the pass ends; two more
+  // cover the SCRUB_STATUS read.
+  localparam int LAST_WORD_RING_CLOCKS = 8;
+
+  // clk_samp clocks from the partition's last write to its synchronized
+  // loaded flag, with margin
+  localparam int LOADED_SYNC_CLOCKS = 8;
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
@@ -2649,7 +2869,7 @@
     release_resets();
     if (!(test_name inside {"workload", "faults", "reset_samp", "reset_ring", "scrub", "bank_switch",
                             "input_faults", "full_scale", "registers", "handshake", "limits",
-                            "test_reset"})) begin
+                            "test_reset", "unloaded_start"})) begin
       fail({"unknown run ", test_name});
       finish();
     end
@@ -2688,6 +2908,8 @@
       run_reset_ring();
       restart("reset_pins");
       run_reset_pins();
+      restart("unloaded_start");
+      run_unloaded_start();
       finish();
     end
   end
@@ -2759,6 +2981,14 @@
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
