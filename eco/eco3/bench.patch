diff --git a/model/README.rst b/model/README.rst
index 76dc472..9efb93c 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -128,6 +128,15 @@ filters all the same.
      - workload content with single idle clocks and runs of up to 120, and
        one input fault event in each of the rotations below.
        ``input_faults_inflags.hex`` holds the flagged beams (``0xf``)
+   * - ``early_rotation``
+     - 1,535 clocks
+     - 768 (3 rounds)
+     - workload content on consecutive clocks, except that the tag 0 of
+       rotation 21 follows the beam 1 sample of rotation 20 and closes it
+       three clocks after the previous hand-over, and rotation 21 leaves an
+       idle clock before its tag 3. Beams 2 and 3 get zero samples and input
+       fault flags in rotation 20, before their first frames, so the words
+       are the first three rounds of ``workload``
 
 The input fault events are far enough apart for a bench to read and clear
 the flags of each before the next: events less than 100 clocks apart form
@@ -193,9 +202,9 @@ scrub pass has finished before the first sample, and that the tolerance
 registers hold their reset values. Each stream carries one frame of beam 0
 beyond the last complete round, because the reorder buffer emits a round
 only when beam 0's next output window starts, and ends with 512 idle
-clocks, which is enough for that round to leave the stream. No rotation is
-handed over less than four clocks after the previous one. The files total
-about 364 kB.
+clocks, which is enough for that round to leave the stream. Apart from
+rotation 20 of ``early_rotation``, no rotation is handed over less than
+four clocks after the previous one. The files total about 385 kB.
 
 Three files hold frames for a test of the FFT core alone:
 ``checksum_faults_input.hex`` has 64 branch outputs ``{I[15:0], Q[15:0]}``
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 40d1988..24faa0e 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -25,6 +25,7 @@ WORKLOAD_ROUNDS = 12
 FULL_SCALE_ROUNDS = 10
 INPUT_FAULT_ROUNDS = 12
 LIMITS_ROUNDS = 24
+EARLY_ROTATION_ROUNDS = 3
 
 # channel (in channel spacings), amplitude, phase; noise sigma; seed
 WORKLOAD_BEAMS = [
@@ -226,6 +227,49 @@ def input_fault_stream(content, rotations):
     return lines + [0] * FLUSH_CLOCKS
 
 
+# Rotation 20 is closed by the next rotation's tag 0 after its beam 1
+# sample, three clocks after the hand-over before it, while beams 2 and 3
+# have not started a frame yet.
+EARLY_ROTATION = 20
+
+
+def early_rotation_stream(content, rotations):
+    """Consecutive rotations with one of them closed early by the next rotation's tag 0.
+
+    The next rotation leaves an idle clock before its tag 3, so tag-3
+    samples stay seven clocks apart, and every other rotation takes four
+    consecutive clocks.
+    """
+    lines = []
+    idle = [0]
+    r = 0
+    while r < rotations:
+        sample = [line(beam, content[beam][r]) for beam in range(BEAMS)]
+        if r == EARLY_ROTATION:
+            after = [line(beam, content[beam][r + 1]) for beam in range(BEAMS)]
+            lines += sample[:2] + after[:3] + idle + after[3:]
+            r += 1
+        else:
+            lines += sample
+        r += 1
+    return lines + [0] * FLUSH_CLOCKS
+
+
+def check_early_rotation(handed, rotations):
+    """One hand-over three clocks after the last, zero samples in its slots 2 and 3 alone."""
+    if len(handed) != rotations:
+        raise AssertionError(f"early_rotation: {len(handed)} rotations, {rotations} planned")
+    clocks = [rotation.clock for rotation in handed]
+    for r in range(1, rotations):
+        gap = clocks[r] - clocks[r - 1]
+        if gap != (3 if r == EARLY_ROTATION else 4):
+            raise AssertionError(f"early_rotation: rotation {r} handed over {gap} clocks after the last")
+    for r, rotation in enumerate(handed):
+        flags = [True, True] if r == EARLY_ROTATION else [False, False]
+        if rotation.flags != [False, False] + flags:
+            raise AssertionError(f"early_rotation: rotation {r} flags {rotation.flags}")
+
+
 def check_repeated_tag_3(handed, content):
     """The repeated beam-3 samples leave every rotation around them as sent."""
     for r in range(REPEAT_TAG_3 - 1, REPEAT_TAG_3_LATE + 2):
@@ -334,6 +378,13 @@ def generate(directory=CASES):
     hexfile.write(os.path.join(directory, "input_faults_inflags.hex"), [flags], 1)
     summary["input_faults"] = results
 
+    rotations = round_rotations(EARLY_ROTATION_ROUNDS)
+    lines = early_rotation_stream(workload_content(rotations), rotations)
+    handed, results = model_stream(lines)
+    check_early_rotation(handed, rotations)
+    write_case("early_rotation", lines, handed, results, EARLY_ROTATION_ROUNDS, directory)
+    summary["early_rotation"] = results
+
     write_checksum_faults(directory)
 
     with open(os.path.join(directory, "tolerances.txt"), "w") as handle:
diff --git a/tb/tb_pfb_top.sv b/tb/tb_pfb_top.sv
index db7f631..ab35782 100644
--- a/tb/tb_pfb_top.sv
+++ b/tb/tb_pfb_top.sv
@@ -2787,6 +2787,38 @@ module tb_pfb_top;
       @(posedge clk_samp);
   endtask
 
+  // Frames counted in test mode, with every beam muted by a golden write so that nothing
+  // leaves, give the partition counters a value when rst_samp_n falls. Their ring copies
+  // must read 0 while the reset is low, whatever the phase of the copy handshake.
+  task automatic test_mode_counter_reset(int offset);
+    logic [31:0] count;
+    scrub_enable(4'b0000);
+    clocks.wait_ring(1600);
+    ring.write(HOP_TOP, SCRUB_CTRL, 32'h0);
+    clocks.wait_ring(1600);
+    ring.write(HOP_TOP, GOLD_ADDR, 32'h0);
+    ring.write(HOP_TOP, GOLD_WDATA, golden[0][31:0]);
+    driver.load("workload");
+    driver.play(0);
+    clocks.wait_samp(1500);
+    driver.stop();
+    clocks.wait_samp(400);
+    ring.read(HOP_BEAM0, FRAME_COUNT, count);
+    if (count == 32'h0)
+      fail("bench: no frame counted in test mode before rst_samp_n");
+    clocks.wait_ring(1 + offset);
+    clocks.clocks_stop();
+    clocks.samp_reset_assert();
+    #20.0;
+    clocks.clocks_start();
+    for (int b = 0; b < 4; b++)
+      ring.expect_register(HOP_BEAM0 + b, FRAME_COUNT, 32'hFFFF_FFFF, 32'h0);
+    clocks.clocks_stop();
+    clocks.samp_reset_release();
+    #20.0;
+    clocks.clocks_start();
+  endtask
+
   task automatic run_test_reset();
     real pass_ns;
     logic [31:0] flag;
@@ -2864,6 +2896,10 @@ module tb_pfb_top;
     ring.expect_register(HOP_TOP, FAULT_FLAGS, 32'h001F_FFFF, 32'h0);
     check_configuration(0, "after rst_samp_n alone in test mode");
 
+    // the copy handshake takes six ring clocks
+    for (int offset = 0; offset < 6; offset++)
+      test_mode_counter_reset(offset);
+
     // session end: both resets low and both clocks running while test_mode falls
     clocks.clocks_stop();
     clocks.ring_reset_assert();
@@ -2878,6 +2914,248 @@ module tb_pfb_top;
     ring.expect_register(HOP_TOP, FAULT_FLAGS, 32'h001F_FFFF, 32'h0);
   endtask
 
+  // reads cut at a node by the header of the next packet
+
+  // partition b holds TOL_ENERGY 0x0100_0000 + b, whose bytes all read as
+  // headers of reads with done clear and hop count 0
+  function automatic logic [31:0] marked_energy(int beam);
+    return 32'h0100_0000 + 32'(beam);
+  endfunction
+
+  // a packet and the first keep bytes of a read ahead of it
+  function automatic void cut_read(output logic [8:0] bytes [$], input int hop, input logic [7:0] address,
+                                   input int keep, input logic [8:0] packet [$]);
+    ring.build(bytes, ring.header(0, 0, hop), address, 32'h0);
+    while (bytes.size() > keep)
+      void'(bytes.pop_back());
+    foreach (packet[i])
+      bytes.push_back(packet[i]);
+  endfunction
+
+  task automatic run_ring_cut();
+    logic [8:0] bytes [$];
+    logic [8:0] packet [$];
+    logic [8:0] returned [$];
+    logic [7:0] address;
+    logic [31:0] expected;
+    logic [31:0] data;
+    string sent;
+    string seen;
+    int served;
+    for (int b = 0; b < 4; b++)
+      ring.write(HOP_BEAM0 + b, TOL_ENERGY, marked_energy(b));
+
+    // a packet with done set passes unchanged a node that answers a read it cuts
+    for (int hop = HOP_TOP; hop <= HOP_BEAM0 + 3; hop++)
+      for (int keep = 2; keep < 6; keep++) begin
+        address = (hop == HOP_TOP) ? SCRUB_STATUS : TOL_ENERGY;
+        ring.build(packet, ring.header(0, 1, 7), 8'h5A, 32'hC3A5_0F96 ^ 32'(keep << 8));
+        cut_read(bytes, hop, address, keep, packet);
+        ring.exchange(bytes, returned);
+        sent = "";
+        seen = "";
+        for (int i = 0; i < 6; i++) begin
+          sent = {sent, $sformatf(" %03h", packet[i])};
+          seen = {seen, $sformatf(" %03h", returned[keep + i])};
+        end
+        if (seen != sent)
+          fail($sformatf("read of %s cut after %0d bytes: the cutting packet%s left the ring as%s",
+                         ring.register_name(hop, address), keep, sent, seen));
+      end
+
+    // A read served by the node ahead of one that answers a cut read reaches
+    // it with done set, and must come back with that node's value.
+    served = 0;
+    for (int b = 0; b < 4; b++)
+      for (int keep = 2; keep < 6; keep++) begin
+        address = (b == 0) ? TOP_ID : TOL_ENERGY;
+        expected = (b == 0) ? TOP_ID_VALUE : marked_energy(b - 1);
+        ring.build(packet, ring.header(0, 0, HOP_BEAM0 + b - 1), address, 32'h0);
+        cut_read(bytes, HOP_BEAM0 + b, TOL_ENERGY, keep, packet);
+        ring.exchange(bytes, returned);
+        for (int i = 0; i < 4; i++)
+          data[8 * i +: 8] = returned[keep + 2 + i][7:0];
+        if (returned[keep] !== {1'b1, ring.header(0, 1, 0)} || data !== expected)
+          fail($sformatf("read of %s behind a read of partition %0d TOL_ENERGY cut after %0d bytes returned header %03h data %08h, expected %03h and %08h",
+                         ring.register_name(HOP_BEAM0 + b - 1, address), b, keep, returned[keep], data,
+                         {1'b1, ring.header(0, 1, 0)}, expected));
+        else
+          served++;
+      end
+    $display("INFO %0d of 16 reads behind a cut read served by their own node", served);
+
+    for (int b = 0; b < 4; b++)
+      ring.write_read(HOP_BEAM0 + b, TOL_ENERGY, 32'hFFFF_FFFF, reset_tol_energy);
+    check_reset_values();
+  endtask
+
+  // counter copies of both levels across rst_ring_n alone, each read by the
+  // first packet after the reset
+
+  localparam int COPIES = 18;
+
+  // rst_ring_n low across no edge (low_clocks 0) or across low_clocks edges,
+  // then a read whose header reaches the top node at the first edge that
+  // serves it, since in simulation the synchronizers release the nodes after
+  // the fourth edge
+  task automatic ring_reset_then_read(int low_clocks, int hop, logic [7:0] address,
+                                      output logic [8:0] head, output logic [31:0] data);
+    logic [8:0] packet [$];
+    longint header_edge;
+    int slot;
+    ring.build(packet, ring.header(0, 0, hop), address, 32'h0);
+    ring.acquire();
+    clocks.ring_mid_cycle();
+    clocks.ring_reset_assert();
+    if (low_clocks == 0) begin
+      #(clocks.ring_period_ns * 0.25);
+    end else begin
+      clocks.wait_ring(low_clocks);
+      #(clocks.ring_period_ns * 0.3);
+    end
+    clocks.ring_reset_release();
+    header_edge = clocks.ring_release_edge + RESET_RELEASE_EDGES;
+    clocks.wait_ring_edge(header_edge - 2);
+    ring.queue_bytes(packet);
+    clocks.wait_ring_edge(header_edge + RING_NODES + 6);
+    if (ring.captured[int'(header_edge % tb_ring_agent::DEPTH)] !== packet[0])
+      fail($sformatf("bench: header not at ring_in at edge %0d, %0d edges after the release", header_edge, RESET_RELEASE_EDGES));
+    slot = int'((header_edge + RING_NODES) % tb_ring_agent::DEPTH);
+    head = ring.emitted[slot];
+    for (int i = 0; i < 4; i++)
+      data[8 * i +: 8] = ring.emitted[(slot + 2 + i) % tb_ring_agent::DEPTH][7:0];
+    ring.busy = 0;
+  endtask
+
+  task automatic run_ring_reset_copies();
+    real pass_ns;
+    int rounds;
+    int hops [0:COPIES-1];
+    logic [7:0] addresses [0:COPIES-1];
+    logic [31:0] masks [0:COPIES-1];
+    logic [31:0] kept [0:COPIES-1];
+    logic [31:0] data;
+    logic [8:0] head;
+    logic [31:0] status;
+    longint before_read;
+    longint after_read;
+    logic [31:0] flags;
+    int low_edges [0:2];
+    int matched;
+
+    // every frame fails: energy in partitions 0 and 2, checksums in 1 and 3
+    prepare_golden(pass_ns);
+    for (int b = 0; b < 4; b++)
+      ring.write(HOP_BEAM0 + b, (b % 2 == 0) ? TOL_ENERGY : TOL_CHECKSUM, 32'h10);
+    monitor.allow(1);
+    scoreboard.load(0, "full_scale_expect");
+    driver.load("full_scale");
+    start_stream(0, 0);
+    end_stream();
+    check_whole_stream("every verdict failing", rounds);
+
+    // scrubbing stops first, so that no ring reset cuts a pass
+    ring.write(HOP_TOP, SCRUB_CTRL, 32'h0);
+    poll_status(32'h10, 32'h0, 150.0, "end of the pass after scrubbing stopped", before_read, after_read, status);
+    clocks.wait_ring(20);
+
+    for (int b = 0; b < 4; b++) begin
+      hops[4 * b] = HOP_BEAM0 + b;
+      addresses[4 * b] = FRAME_COUNT;
+      hops[4 * b + 1] = HOP_BEAM0 + b;
+      addresses[4 * b + 1] = FAIL_COUNT;
+      hops[4 * b + 2] = HOP_BEAM0 + b;
+      addresses[4 * b + 2] = SAT_COUNT;
+      hops[4 * b + 3] = HOP_BEAM0 + b;
+      addresses[4 * b + 3] = LAST_VERDICT;
+    end
+    hops[16] = HOP_TOP;
+    addresses[16] = FAULT_FLAGS;
+    hops[17] = HOP_TOP;
+    addresses[17] = FAULT_COUNT;
+    for (int i = 0; i < COPIES; i++) begin
+      masks[i] = (addresses[i] == LAST_VERDICT && hops[i] != HOP_TOP) ? 32'hF
+               : (addresses[i] == FAULT_FLAGS && hops[i] == HOP_TOP) ? 32'h003F_FFFF : 32'hFFFF_FFFF;
+      ring.read(hops[i], addresses[i], data);
+      kept[i] = data & masks[i];
+      $display("INFO %s %08h before the ring resets", ring.register_name(hops[i], addresses[i]), kept[i]);
+      if (kept[i] == 0)
+        fail($sformatf("bench: %s reads 0 before the ring resets", ring.register_name(hops[i], addresses[i])));
+    end
+    flags = '0;
+    for (int b = 0; b < 4; b++) begin
+      flags[flag_bit(b, b % 2)] = 1'b1;
+      if (kept[4 * b + 1] != kept[4 * b] || kept[4 * b + 3] != 32'(1 << (b % 2)))
+        fail($sformatf("partition %0d: FAIL_COUNT %0d of FRAME_COUNT %0d, LAST_VERDICT %h, with every frame failing",
+                       b, kept[4 * b + 1], kept[4 * b], kept[4 * b + 3]));
+    end
+    if (kept[16] != flags)
+      fail($sformatf("FAULT_FLAGS %08h, expected %08h", kept[16], flags));
+    if (kept[17] != kept[1] + kept[5] + kept[9] + kept[13])
+      fail($sformatf("FAULT_COUNT %0d, the partitions' FAIL_COUNT add up to %0d",
+                     kept[17], kept[1] + kept[5] + kept[9] + kept[13]));
+
+    // no edge, one edge and three edges low, each register read alone
+    low_edges = '{0, 1, 3};
+    foreach (low_edges[k]) begin
+      matched = 0;
+      for (int i = 0; i < COPIES; i++) begin
+        ring_reset_then_read(low_edges[k], hops[i], addresses[i], head, data);
+        if (head !== {1'b1, ring.header(0, 1, 0)})
+          fail($sformatf("first read of %s after rst_ring_n low for %0d clk_ring edges returned header %03h",
+                         ring.register_name(hops[i], addresses[i]), low_edges[k], head));
+        else if ((data & masks[i]) !== kept[i])
+          fail($sformatf("first read of %s after rst_ring_n low for %0d clk_ring edges returned %08h, expected the kept %08h",
+                         ring.register_name(hops[i], addresses[i]), low_edges[k], data & masks[i], kept[i]));
+        else
+          matched++;
+      end
+      $display("INFO rst_ring_n low for %0d clk_ring edges: %0d of %0d first reads returned the kept value",
+               low_edges[k], matched, COPIES);
+    end
+
+    clocks.wait_ring(20);
+    for (int i = 0; i < COPIES; i++)
+      ring.expect_register(hops[i], addresses[i], masks[i], kept[i]);
+  endtask
+
+  // Rotation 20 is closed three clocks after rotation 19 by a tag 0, before
+  // beams 2 and 3 have started a frame. The rotation waits at each started
+  // partition's input, and the output windows must stay 64 clocks apart.
+
+  localparam int EARLY_ROTATION = 20;
+
+  task automatic run_early_rotation();
+    real pass_ns;
+    int rounds;
+    logic [31:0] flags;
+    longint gap;
+    prepare_golden(pass_ns);
+    monitor.allow(1);
+    scoreboard.load(0, "early_rotation_expect");
+    driver.load("early_rotation");
+    start_stream(0, 0);
+    end_stream();
+
+    for (int r = 1; r < driver.rotations; r++) begin
+      gap = driver.rotation_edge[r] - driver.rotation_edge[r - 1];
+      if (gap != ((r == EARLY_ROTATION) ? 3 : 4))
+        fail($sformatf("bench: rotation %0d closed %0d clocks after the one before", r, gap));
+    end
+    if (driver.rotation_edge[driver.rotations - 1] - clocks.samp_release_edge < 4 * longint'(driver.rotations))
+      fail("bench: more than one rotation in four clocks on average since rst_samp_n");
+    if (driver.input_flags != 4'b1100)
+      fail($sformatf("bench: input faults on beams %b by the distributor rules, expected beams 2 and 3", driver.input_flags));
+
+    check_whole_stream("rotation 20 closed early", rounds);
+    if (rounds != scoreboard.expect_rounds[0])
+      fail($sformatf("%0d of %0d rounds emitted", rounds, scoreboard.expect_rounds[0]));
+    flags = (32'(1) << flag_bit(2, CLASS_INPUT)) | (32'(1) << flag_bit(3, CLASS_INPUT));
+    ring.expect_register(HOP_TOP, FAULT_FLAGS, 32'h003F_FFFF, flags);
+    ring.expect_register(HOP_TOP, FAULT_COUNT, 32'hFFFF_FFFF, 32'h0);
+    check_counters();
+  endtask
+
   // each run is a process of its own, started once both resets are released
   bit ready = 0;
 
@@ -2936,6 +3214,8 @@ module tb_pfb_top;
       run_reset_pins();
       restart("unloaded_start");
       run_unloaded_start();
+      restart("ring_reset_copies");
+      run_ring_reset_copies();
       finish();
     end
   end
@@ -2964,6 +3244,8 @@ module tb_pfb_top;
     wait (ready);
     if (test_name == "input_faults") begin
       run_input_faults();
+      restart("early_rotation");
+      run_early_rotation();
       finish();
     end
   end
@@ -2980,6 +3262,8 @@ module tb_pfb_top;
     wait (ready);
     if (test_name == "registers") begin
       run_registers();
+      restart("ring_cut");
+      run_ring_cut();
       finish();
     end
   end
diff --git a/tb/tb_ring_agent.sv b/tb/tb_ring_agent.sv
index 4a1ee05..a9affa3 100644
--- a/tb/tb_ring_agent.sv
+++ b/tb/tb_ring_agent.sv
@@ -15,6 +15,8 @@ class tb_ring_agent;
   logic [8:0] expected [DEPTH];
   bit expected_known [DEPTH];
   bit low_at [DEPTH];
+  bit fell_at [DEPTH];
+  int falls_seen;
 
   // packet parser on the captured bytes
   int position;
@@ -36,12 +38,14 @@ class tb_ring_agent;
     packets_sent = 0;
     errors = 0;
     direct_reset = 0;
+    falls_seen = 0;
     for (int i = 0; i < DEPTH; i++) begin
       captured[i] = '0;
       emitted[i] = '0;
       expected[i] = '0;
       expected_known[i] = 0;
       low_at[i] = 1;
+      fell_at[i] = 1;
     end
   endfunction
 
@@ -82,18 +86,29 @@ class tb_ring_agent;
     return 0;
   endfunction
 
-  // edges at which the first node ignores its input, and those whose
-  // input leaves ring_out as a zero byte
+  function bit fall_within(longint first, longint last);
+    for (longint k = first; k <= last; k++)
+      if (k >= 0 && fell_at[int'(k % DEPTH)])
+        return 1;
+    return 0;
+  endfunction
+
+  // Edges at which the first node ignores its input, and those whose input
+  // leaves ring_out as a zero byte. A pulse that ends before the next edge
+  // is asserted as if the pin were low at that edge, and released one edge
+  // sooner.
   function bit node_in_reset(longint n);
     if (direct_reset)
       return reset_within(n, n);
-    return reset_within(n - tb_pfb_pkg::RESET_RELEASE_EDGES, n - tb_pfb_pkg::RESET_ASSERT_EDGES);
+    return reset_within(n - tb_pfb_pkg::RESET_RELEASE_EDGES, n - tb_pfb_pkg::RESET_ASSERT_EDGES)
+           || fall_within(n - tb_pfb_pkg::RESET_RELEASE_EDGES + 1, n - tb_pfb_pkg::RESET_ASSERT_EDGES);
   endfunction
 
   function bit byte_lost(longint n);
     if (direct_reset)
       return reset_within(n, n + tb_pfb_pkg::RING_NODES);
-    return reset_within(n - tb_pfb_pkg::RESET_RELEASE_EDGES, n + tb_pfb_pkg::RING_NODES - tb_pfb_pkg::RESET_ASSERT_EDGES);
+    return reset_within(n - tb_pfb_pkg::RESET_RELEASE_EDGES, n + tb_pfb_pkg::RING_NODES - tb_pfb_pkg::RESET_ASSERT_EDGES)
+           || fall_within(n - tb_pfb_pkg::RESET_RELEASE_EDGES + 1, n + tb_pfb_pkg::RING_NODES - tb_pfb_pkg::RESET_ASSERT_EDGES);
   endfunction
 
   // every byte must leave five clocks after it entered, changed only as the
@@ -111,6 +126,8 @@ class tb_ring_agent;
       n = vif.ring_edge;
       slot = int'(n % DEPTH);
       low_at[slot] = !vif.rst_ring_n;
+      fell_at[slot] = vif.reset_falls != falls_seen;
+      falls_seen = vif.reset_falls;
       byte_in = {vif.in_frame, vif.in_data};
       byte_out = {vif.out_frame, vif.out_data};
       captured[slot] = byte_in;
diff --git a/tb/tb_ring_if.sv b/tb/tb_ring_if.sv
index 6693fda..6ea0ef3 100644
--- a/tb/tb_ring_if.sv
+++ b/tb/tb_ring_if.sv
@@ -9,6 +9,12 @@ interface tb_ring_if (
   logic [7:0] out_data;
   logic       out_frame;
 
+  // falls of the reset pin, which a pulse between two edges leaves as its only trace
+  int reset_falls = 0;
+
+  always @(negedge rst_ring_n)
+    reset_falls++;
+
   // the agent sets the next byte in the low phase; it is driven here, at
   // the rising edge, so that the design sees it like any other input
   always @(posedge clk_ring) begin
diff --git a/tests/cases/early_rotation_expect.hex b/tests/cases/early_rotation_expect.hex
new file mode 100644
index 0000000..80b7d1b
--- /dev/null
+++ b/tests/cases/early_rotation_expect.hex
@@ -0,0 +1,769 @@
+00000300
+0000020001
+0100030001
+020009000a
+03ffdffff6
+04000cfffd
+0500030000
+0600020001
+0700010001
+0800000000
+0900010000
+0a00000000
+0b00000000
+0c00000000
+0d0000ffff
+0e00010000
+0f0000ffff
+100000ffff
+11000dfffd
+12fff60008
+13ffffffff
+1400000000
+1500000000
+1600000000
+1700000000
+1800000000
+1900010000
+1a00000000
+1b00000000
+1c00000000
+1d00000000
+1e00000000
+1f00000000
+2000000000
+2100000000
+2200000000
+2300000000
+2400000000
+2500000000
+2600000001
+2700000000
+2800000000
+2900000000
+2a00010000
+2b00000000
+2c00000000
+2d00000000
+2e00000000
+2f00000001
+3000000000
+3100000001
+3200000001
+3300000000
+3400000001
+3500000001
+36fffc0002
+370005fff6
+3800000004
+3900000001
+3a00000001
+3b00000000
+3c00000000
+3d00000000
+3e00000001
+3f00010001
+4000070005
+41ffea0000
+420007fffc
+4300030000
+4400010000
+4500010000
+4600010000
+4700000000
+4800000000
+4900000000
+4affffffff
+4bfffffffc
+4c00150005
+4dfff30003
+4efffeffff
+4fffff0000
+5000000000
+5100000000
+5200000000
+5300000000
+5400000000
+5500000000
+5600000000
+5700000000
+5800000000
+5900000000
+5a00000000
+5b00000000
+5c00000000
+5d00000000
+5e00000000
+5f00000000
+6000000000
+6100000000
+6200010000
+6300000000
+6400000000
+6500010000
+6600010001
+6700020005
+68fff5fff7
+6900060000
+6a00010001
+6b00000000
+6c00000000
+6d00000000
+6e00000001
+6f00000000
+7000000000
+7100000000
+7200000001
+7300000000
+7400000000
+7500000000
+7600000000
+7700000000
+7800000000
+7900000000
+7a00000000
+7b00000000
+7c00010000
+7d00000000
+7e00010001
+7f00030001
+8000000001
+8100010000
+8200000000
+8300000001
+8400000000
+8500010000
+8600000000
+8700000000
+8800000000
+8900000000
+8a00000000
+8b00000000
+8c00000000
+8d00000000
+8effff0000
+8f00000000
+9000000000
+9100000000
+9200000000
+9300000000
+9400000000
+9500000000
+9600000001
+9700000001
+9800000001
+9900000001
+9a00000001
+9b00000001
+9cffff0003
+9dfff50009
+9e000cffda
+9f00080003
+a0ffff000f
+a1ffff0002
+a2ffff0001
+a300000001
+a400000000
+a500000001
+a600000001
+a700000000
+a800000001
+a900000000
+aa00000000
+ab00000001
+ac00000000
+ad00000000
+ae00000000
+af00000001
+b000000000
+b100000000
+b200000000
+b300000000
+b400000000
+b500000000
+b600000000
+b700000000
+b800000000
+b900000000
+ba00000000
+bb00000000
+bc00000000
+bd00000001
+be00000000
+bf00000000
+c000010001
+c100000001
+c200010002
+c300010001
+c400030008
+c5ffe1fff1
+c60022fff9
+c7fffc0007
+c8ffff0001
+c900000001
+ca00010000
+cb00000000
+cc00000000
+cd00000000
+ce00000000
+cf00000000
+d000000001
+d100000000
+d200000000
+d300010000
+d400000000
+d500000000
+d600000000
+d700010000
+d800000000
+d900010000
+da00000000
+db00000000
+dc00010000
+dd00000000
+de00000000
+df0000ffff
+e000000001
+e100000000
+e200000000
+e300000000
+e400000000
+e500010000
+e600000000
+e700000000
+e800000000
+e900000000
+ea00000001
+eb00010000
+ec00000000
+ed00000000
+ee00010000
+ef00040003
+f0fff9fffd
+f100010000
+f200000000
+f300010000
+f400010000
+f500000000
+f600000000
+f700000000
+f800000000
+f900000000
+fa00010001
+fbffff0000
+fc00000000
+fd00000000
+fe00000000
+ff00000000
+00fffcffff
+01fffafffe
+02ffe2ffe4
+03006b0020
+04ffd70007
+05fff9ffff
+06fffcffff
+07fffeffff
+080000ffff
+0900010000
+0a00000001
+0b0000ffff
+0c00010000
+0d00010002
+0efffe0001
+0f00020003
+1000020006
+11ffbd0014
+120038ffd6
+1300040006
+1400010002
+1500010002
+1600000001
+1700000000
+1800010000
+19ffff0002
+1a0000ffff
+1b0001ffff
+1c00000001
+1d00000000
+1e00010000
+1f00010001
+20ffff0000
+2100010001
+22ffff0000
+23ffff0000
+240001ffff
+2500010000
+2600000000
+27ffff0000
+2800010001
+2900000001
+2a0000ffff
+2b00000000
+2c00010000
+2d00000000
+2e00000000
+2f00000000
+3000000000
+3100000001
+320000ffff
+3300010001
+340001ffff
+35fffffffe
+36000bfff8
+37fff00022
+380000fff3
+39fffffffd
+3a0002ffff
+3bffff0000
+3c00000000
+3dffff0000
+3effff0000
+3fffff0000
+40ffeafff3
+41004b0000
+42ffe8000d
+43fff90001
+4400000000
+45ffff0000
+46ffff0000
+4700010001
+4800000000
+4900030001
+4a00050003
+4b000d000d
+4cffa10000
+4d0035ffe9
+4e00080003
+4f00040001
+5000000002
+510002ffff
+5200010000
+5300010001
+54ffff0001
+55ffff0000
+5600020001
+5700010000
+5800010001
+59ffff0000
+5a00000000
+5b00010000
+5c00000000
+5d00000000
+5effff0001
+5f00000001
+600000ffff
+6100010000
+62fffd0000
+6300010000
+640000ffff
+65fffeffff
+66ffffffff
+67fff8fff0
+680024001e
+69ffeffffd
+6afffdfffe
+6bfffffffe
+6c00010000
+6dffff0001
+6effffffff
+6f0000ffff
+7000010000
+7100000001
+720000fffe
+7300000001
+7400000000
+7500000000
+7600000001
+7700000001
+7800010000
+7900000001
+7affff0000
+7b00000000
+7cffff0001
+7d00000002
+7efffdffff
+7ffff90001
+8000010000
+810000ffff
+8200010000
+8300000000
+8400010001
+85ffff0000
+860000ffff
+8700000000
+8800010000
+8900000001
+8a00000000
+8b0000ffff
+8c00000000
+8d00000000
+8e00010001
+8f0000ffff
+9000000000
+9100010000
+9200000000
+93ffffffff
+9400010000
+950000ffff
+9600010000
+97ffffffff
+980001ffff
+990001ffff
+9a0001fffe
+9b0002fffe
+9c0004fff8
+9d0024ffde
+9effdc007d
+9fffe40008
+a00004ffbb
+a10007fffd
+a20004fffe
+a30001ffff
+a400010000
+a50001ffff
+a600010000
+a700010000
+a8ffffffff
+a900010001
+aa00000000
+ab00000000
+ac00010000
+ad00000001
+ae0000ffff
+af00000000
+b000010001
+b100000000
+b200010000
+b300010000
+b400000000
+b500010001
+b600000000
+b70000ffff
+b800010001
+b900000000
+ba00010001
+bb00000000
+bc00010000
+bd00000000
+be00000000
+bf00000001
+c0ffffffff
+c100000001
+c20000fffc
+c3fffdfffd
+c4fff6ffe7
+c50067002f
+c6ff910013
+c70011ffeb
+c80003fffb
+c90002ffff
+caffffffff
+cb00030000
+cc0000ffff
+cd0001ffff
+ce00000001
+cf00010000
+d00000ffff
+d100000000
+d200010000
+d300000000
+d40001ffff
+d5ffff0001
+d600020000
+d7ffff0001
+d80001ffff
+d9ffff0000
+da00010001
+db00000000
+dcffff0001
+dd0000ffff
+de00010000
+dfffff0003
+e00000fffe
+e100000002
+e200000000
+e30000ffff
+e400000002
+e5fffeffff
+e600010001
+e700020001
+e8ffff0001
+e900000001
+eaffffffff
+eb00000000
+ecffff0000
+ed0000fffe
+eefffe0000
+effff3ffed
+f0001d0015
+f1fffbffff
+f2ffff0002
+f3ffff0000
+f4fffd0001
+f50001ffff
+f6ffffffff
+f700010000
+f800000000
+f900000001
+fafffe0000
+fb0003ffff
+fc00010001
+fd0000ffff
+feffff0002
+ffffff0001
+00000e0007
+010016000a
+0200620052
+03fe9fff95
+040081fff1
+0500190005
+06000d0005
+0700070002
+0800020004
+0900000000
+0a0003ffff
+0b00010003
+0cfffe0001
+0dfffdfffa
+0e0006fffc
+0ffffafff7
+10fffbffed
+1100f7ffb4
+12ff2f0096
+13fff2ffef
+14fffefff9
+15fffffffc
+160000fffe
+17fffe0001
+18fffeffff
+190005fff9
+1a00000005
+1bfffe0002
+1c0001fffd
+1d0001ffff
+1efffe0002
+1ffffffffe
+2000030000
+21fffcffff
+220003ffff
+2300020001
+24ffff0001
+25fffe0001
+2600010000
+2700030000
+28fffefffe
+290001fffe
+2a00020003
+2b00010003
+2cfffeffff
+2d00020002
+2e0000ffff
+2f00000001
+30ffff0000
+310001fffe
+32fffe0005
+330000ffff
+34fffe0004
+3500020009
+36ffdf001d
+370033ff90
+38fffe0029
+390001000b
+3afffb0005
+3b00040000
+3c00000001
+3d00040001
+3e00040002
+3f00050001
+4000490026
+41ff090001
+42004dffda
+430019ffff
+4400030001
+4500040001
+4600030003
+47fffdffff
+4800010001
+49fff9ffff
+4afff0fffa
+4bffd4ffe4
+4c0128ffe4
+4dff62004e
+4effe7fff9
+4ffff3ffff
+500001fffb
+51fffa0004
+52fffe0000
+53fffdfffc
+540002fffe
+5500040003
+56fffaffff
+5700000000
+58fffefffe
+5900040000
+5a00000001
+5bfffe0001
+5c00010000
+5dffff0000
+5e0003ffff
+5ffffffffc
+6000010004
+61fffd0000
+620009ffff
+63fffd0000
+6400010003
+6500080004
+6600050006
+67001b0032
+68ff8aff9e
+690034000d
+6a000a0006
+6b00030007
+6cffff0000
+6d0003fffd
+6e00020003
+6f00030004
+70ffff0000
+71fffffffd
+7200010006
+73fffffffe
+7400020000
+75ffff0002
+760000fffe
+770002ffff
+7800000002
+790001ffff
+7a00030001
+7b00000001
+7c0005fffe
+7dfffffffc
+7e00090005
+7f0019ffff
+8000000000
+8100010002
+82fffe0000
+8300010002
+84fffcfffd
+8500040002
+8600010001
+8700000001
+88fffffffe
+890002fffe
+8a00000001
+8b00010003
+8c00020000
+8d00000000
+8efffefffe
+8f00000002
+9000010001
+91fffe0001
+9200000001
+9300030003
+94fffffffe
+9500000006
+96fffe0002
+9700010003
+98fffe0004
+99ffff0004
+9afffd0008
+9bfff8000a
+9cfff3001d
+9dff95006f
+9e0077fe63
+9f0059ffca
+a0fff000f9
+a1ffe8000a
+a2fff40008
+a3fffc0003
+a4fffd0001
+a5fffe0004
+a6fffb0001
+a7fffd0000
+a800020003
+a9fffdffff
+aaffff0000
+ab00000002
+acfffe0000
+ad0000fffc
+ae00000002
+af00010002
+b0fffefffe
+b100020002
+b2fffe0000
+b3fffe0000
+b400020001
+b5fffdfffe
+b60002ffff
+b700010004
+b8fffeffff
+b900020001
+bafffffffe
+bb00010001
+bcffff0000
+bd00020001
+be00010000
+bf00000000
+c000030007
+c10002ffff
+c20001000f
+c3000a000c
+c40023004d
+c5feb2ff6b
+c60169ffc6
+c7ffcb003f
+c8fff50011
+c9fffb0005
+ca00030005
+cbfff8fffe
+cc00020004
+cdffff0002
+ce0001fffd
+cffffd0002
+d000010003
+d100020001
+d2fffe0000
+d30001ffff
+d4fffd0004
+d50005fffc
+d6fff8fffe
+d70005fffe
+d8ffff0003
+d900050001
+dafffffffe
+dbffff0001
+dc0003fffe
+ddfffe0005
+deffff0000
+df0004fff7
+e0ffff0009
+e1fffffffb
+e200010002
+e300000004
+e40000fffc
+e500060004
+e6fffefffd
+e7fff70001
+e80006fffe
+e900000000
+ea00020003
+eb00010001
+ec0005ffff
+ed00000005
+ee00080003
+ef0026003f
+f0ffa9ffb1
+f100120008
+f20002fffb
+f30005ffff
+f4000b0000
+f5fffb0002
+f600040004
+f7fffc0001
+f8ffff0001
+f90002ffff
+fa00070003
+fbfff80002
+fcfffffffd
+fd00000005
+fe0002fffb
+ff00050000
diff --git a/tests/cases/early_rotation_residuals.hex b/tests/cases/early_rotation_residuals.hex
new file mode 100644
index 0000000..b327b2a
--- /dev/null
+++ b/tests/cases/early_rotation_residuals.hex
@@ -0,0 +1,13 @@
+0000000c
+000012ae00014aa2
+000003840000d9c7
+000004120000492f
+00000f3a00012c0a
+00001a480000d361
+00001c5f00015a79
+000009c400007a32
+000002c900005e51
+00004e760000afae
+0000126b00005bb1
+0000a1ae00005982
+000035db00003e84
diff --git a/tests/cases/early_rotation_saturation.hex b/tests/cases/early_rotation_saturation.hex
new file mode 100644
index 0000000..bfa71de
--- /dev/null
+++ b/tests/cases/early_rotation_saturation.hex
@@ -0,0 +1,5 @@
+00000004
+00000000
+00000000
+00000000
+00000000
diff --git a/tests/cases/early_rotation_stim.hex b/tests/cases/early_rotation_stim.hex
new file mode 100644
index 0000000..d7efad0
--- /dev/null
+++ b/tests/cases/early_rotation_stim.hex
@@ -0,0 +1,1536 @@
+000005ff
+425f2a1
+500607c
+6ef239d
+7046184
+4152260
+5e9fd2f
+6064c6d
+705f1ee
+422b0ec
+5f59d8a
+600b3bc
+7f96139
+42ae1b9
+52b1d97
+6f60c73
+7e2408f
+40142c3
+511beee
+6138368
+7d8005d
+4dc917b
+505d107
+6e4fcd1
+7e7cf93
+4e8d128
+5fd0e1f
+62102bb
+7f30de0
+4eea2f4
+5f2fd6d
+6da6da6
+7fd2d11
+4d8d2ec
+5304e48
+62af1e7
+70e5e28
+4dc6fd3
+5269e94
+6d12eb0
+72b3f11
+4f29eaa
+50cf182
+63030c3
+7307ff5
+4e53f57
+50ccfb0
+6cf8fda
+71f010d
+4c86e2b
+5fa9db2
+62eafad
+71172e9
+4db2d1d
+523cf16
+6d650ec
+704f379
+400fe69
+53a3edf
+625decc
+7ebc229
+4002f93
+5119170
+6e31186
+7cab0b9
+4044dbc
+50fa197
+6161e39
+7c45fe5
+42a9c86
+5024e76
+6f2a1f6
+7ddce3e
+42d6e93
+5145fa3
+6088e16
+7f2ac5d
+40daf44
+541601d
+60101e9
+701ac55
+40d9ed1
+5198149
+42c3080
+50712da
+60fa180
+0000000
+73e0f22
+42992f1
+5064fa6
+6ec4ece
+73a904a
+4126235
+5019f65
+61ad0c6
+71fa23d
+41b408a
+534e129
+6e50f9e
+709d3e9
+41f81b9
+521115d
+61d5fdf
+7f9c3c3
+4f0e2da
+5f79357
+6e07090
+7da11e5
+4d3818d
+500d12c
+61bbee4
+7c0407f
+4e5914e
+5f5ff4a
+6e901a1
+7c53f7c
+4ef72ca
+51b4192
+6141df0
+7e49dbb
+4d821f9
+5268186
+6f2a254
+7f9cc55
+4db9eef
+5ee935e
+6078d79
+7091cb5
+4f19e04
+5f5628b
+601f2bf
+727de85
+4e19f00
+5ef9f7b
+6f5ed23
+73b3fe2
+4c8de24
+50230f3
+61202d8
+72f709d
+4e7ad1b
+51e71de
+6e5dd38
+7147237
+40bde86
+5efc287
+623c280
+703f384
+40b8f42
+5df2322
+6d7cde3
+7f30294
+40cdd45
+5eb7fa3
+62f81b1
+7dc50ed
+42accbb
+5e89fc4
+6cbdec4
+7cddfe7
+42adeee
+51231b3
+63850a6
+7db3f63
+40a300e
+5f7113e
+6c65ffb
+7f6cdd6
+4114f96
+5d1b2a2
+63a5fa7
+7033d23
+434814d
+5e66002
+6c59101
+7093e74
+428f335
+5dc6e63
+6367e5b
+719efc8
+410f20a
+502e0e3
+6d09203
+726d047
+40ff065
+50180bf
+62c4d7d
+710b072
+40de1b8
+5cd5195
+6de22ce
+7fe4139
+4e53308
+5da0057
+618ecf2
+7fd71cd
+4cfd1c9
+5df1d54
+6ee134d
+7ffb096
+4ec815c
+5f1cf87
+6099c8d
+7ef4fed
+4f1a25c
+50f4065
+6fff35e
+7eb5fe4
+4d7a0ce
+5d4e04f
+6f6fce0
+7f9b021
+4da4def
+5d2f079
+61012d4
+705df79
+4eebdcd
+5e91d00
+6e7ed76
+7fecf42
+4de6efb
+5edde06
+61ce243
+7f68030
+4d02e51
+510cffa
+6df3e39
+705a05f
+4f78d23
+5ed5f5d
+6245129
+7023fa4
+41c7e86
+5cf9fe9
+6db6f2d
+7f72f6e
+413ef20
+5f12d64
+622c038
+7f6bfaf
+4123d3a
+5f3fc8b
+6df404b
+70b2021
+4289ce5
+514af8a
+61d2f46
+7155f12
+4273fa3
+50cdf16
+6e7c118
+70caf6d
+40960e2
+5da2f90
+613ae9c
+70a50d8
+413e059
+5f6ee3c
+6f631b4
+713b174
+43781b2
+5053bb4
+6038e56
+70df13d
+4250336
+515bed3
+60511ba
+7ee8131
+40681cb
+5254fd0
+6f43e5d
+7dc6182
+406404d
+5ef2f08
+613a180
+7e4e072
+400a213
+5f62f23
+6e48eb9
+7e4be6d
+4d98332
+5140c58
+61ef0e1
+7e47dc7
+4d161ce
+5178e0e
+6da5fa2
+7f98e0f
+4eee10c
+52fd092
+6271fe4
+71a6e02
+4f1c1af
+5090f7b
+6d8a0ab
+728ee3c
+4d73017
+5f32fff
+627eec7
+723bf84
+4d5dd3b
+51bddc2
+6d8d194
+71f022e
+4ed6d9d
+51d9dbd
+6219de8
+71c42cb
+4e12f4f
+52f4139
+6e43289
+702f28c
+4db4e43
+51f00a9
+6158d19
+7db2238
+406dd57
+5ef2053
+6f2e344
+7c8d19b
+4280e85
+514ff59
+6058ca0
+7d2efc9
+4183ea4
+5238dc8
+604737b
+7da8d95
+4100d0e
+525e16b
+6f28c91
+7e55c6a
+4285dba
+52b71ec
+6142369
+7093d43
+423a0b5
+5f460dc
+6e19cd9
+72e4dc1
+40a51b2
+502a0c2
+624d2cc
+7396e72
+41ba0cb
+524be76
+6d45d97
+72eb079
+438d1d2
+51ce11f
+63271e2
+726f305
+41f62fd
+526336a
+6cade8d
+718b349
+4f95167
+5fff165
+63670e5
+7f4b2f3
+4f7f076
+5ec0179
+6c70fb4
+7ce8212
+4f7c25d
+51c3fcc
+6392fb0
+7c7c152
+4d5234f
+5120022
+6caf0d4
+7d3cee6
+4d19129
+5193398
+6320eab
+7dc6d09
+4f3b01d
+5011200
+6d421c2
+7efccb0
+4f040ab
+5dbf16e
+6250df6
+712cd72
+4cfef2b
+508008b
+6e3e24d
+72e8e0f
+4d60d04
+50fff95
+615cd7c
+7349f36
+4eeedef
+5076320
+6f4129b
+723c155
+4e8df5d
+501b2eb
+6052d56
+71dc2e0
+4e73e41
+5d060e7
+603325e
+70aa2ac
+415ad28
+5e740e2
+6f3fdc0
+7e811f4
+430de21
+50b2f8a
+60ff1d8
+7d1517a
+417be8f
+5f6c1cc
+6ebae7e
+7d62096
+40e1d77
+5f9e337
+61b2119
+7e39ea9
+426de8e
+5d5f096
+6e3ff6e
+7ebed2c
+42531a5
+5cff0ac
+61d100a
+7f52de3
+4113236
+5044f14
+6e4b083
+7109ece
+41fb109
+5f57034
+617df22
+7247efd
+43531c7
+5f222e3
+6ecd136
+71aefc8
+41182d7
+5dc90ca
+60e3e5a
+70be151
+4eba177
+5c2ff77
+6f6f1dc
+70fb1e6
+4ef10c7
+5f5ceee
+6ffddfe
+7076129
+4f1a2c3
+5fd2eb0
+606c223
+7f1b056
+4d64332
+5eb61a7
+6efeddf
+7e5c09e
+4d840c2
+5e8d08b
+614c1fb
+7f83030
+4f49f93
+5c33e70
+6e0ce30
+7033f67
+4ebefe6
+5e81eaf
+625b16f
+7f68eff
+4cb0e8e
+50bad80
+6d50ef6
+7fb4041
+4d50cca
+5f0a015
+62fd0a0
+706f05a
+4f3de24
+5eeb11a
+6ce9fdc
+7073fa4
+4f32fa5
+5d3cddb
+6331f93
+7f57f63
+4f6bded
+5de4e15
+6ccf100
+7f47023
+4202ce1
+5155d78
+631ee6f
+7049fd9
+431ce34
+5fd0ea5
+6d1522f
+70bbef0
+413eed1
+5fab122
+6268d71
+7057efa
+40aae31
+5ed9e52
+6de430a
+7099039
+4263fa6
+5dcfd33
+61a0ca8
+71b80ad
+428b259
+5190dbd
+6eed38d
+71150cb
+4119289
+51b4deb
+607bc53
+7fb0133
+41f80f6
+5feb0b8
+60063a1
+7ee521f
+42b1186
+502df3c
+6f4ec6d
+7f07163
+40422bb
+5e7ecfe
+615736a
+7e26f9a
+4de116c
+514ae30
+6e32ce1
+7da7e78
+4e9811b
+52e4d9b
+622f2b2
+7e95ec4
+4ef22f1
+50a7040
+6d78d9e
+705fda8
+4d642ba
+50c70e5
+62d01cf
+7177d1c
+4db1fcc
+5fb6d6f
+6d0feb4
+71dae5c
+4f46ea7
+50c5e58
+62f20c0
+72a70db
+4e6bf7d
+539deb7
+6d0bfc1
+7300191
+4c9ce3e
+51eafe7
+62e1fb7
+716d20e
+4dd5ce5
+50f01d9
+6d580cd
+7f3130a
+4ff4e6f
+50b1eb1
+6241eda
+7e07306
+4004f93
+501be84
+6e10176
+7d95173
+4036da7
+537ff7f
+6163e31
+7cd6ef6
+428dc86
+52c800e
+6f101e4
+7cbee07
+42fce77
+50a62a2
+6083e00
+7e8ed4c
+40eef5d
+51010b4
+6015209
+7131cac
+40beed0
+5feaeba
+6f84e3c
+7233cda
+42da053
+526308a
+60ea183
+72e0ef5
+42de2fe
+5367097
+6eb2ed2
+736d18b
+4119249
+50672a8
+61870cd
+732527c
+41be08a
+507e216
+6e40faa
+70d129e
+41cd1ae
+5f8af10
+61e6fef
+7e71390
+4f222e9
+50d9091
+6e1d0af
+7d35308
+4d3d1a7
+5374129
+61d5ee5
+7d420a1
+4e8e16a
+505a257
+6e7e1aa
+7c9de70
+4f112d8
+5f6837e
+6131dfd
+7d52d9b
+4d951e7
+5f86fd0
+6f0d263
+7f82d37
+4d99ecd
+5f5e035
+6060d71
+71b4cc5
+4f3de2e
+52381ff
+600c2ab
+7248d74
+4e30eff
+50be1e1
+6f6ed26
+72b300b
+4c9de39
+5e703a6
+61322c9
+72e01f1
+4e89d49
+5f0011d
+6e51d5d
+7227232
+40d2e95
+5e6df5c
+6221263
+7ff526d
+40b6f5a
+50b419b
+6d4dde6
+7e3f2ca
+40d3d6b
+50f018b
+62eb1a6
+7e031f6
+42a7ca2
+5d8d2cb
+6cb9ec6
+7df3fb5
+42a2ecc
+5e301e4
+63a10cb
+7d7ce16
+409401a
+5ddfe9e
+6c63fd9
+7e5fe56
+40f8fa5
+5f3b079
+63a6f96
+705be4f
+4347121
+50e412e
+6c8d108
+7184dd2
+428f34d
+5dd819c
+6366e5f
+7166e8c
+40e8204
+5d371d3
+6d00208
+7136096
+410706e
+5dffe54
+62afd80
+71aa1a3
+40d91c6
+5e3bee7
+6dbc2c9
+71000c5
+4e44310
+50b10cf
+61a7ce4
+7f8d0fd
+4cd71dc
+5ebd05d
+6ecd352
+7ec8140
+4eb814a
+5c64152
+608dcae
+7f960c5
+4f19251
+5e12ea1
+6006350
+7fa0f49
+4d9a106
+5e1bd23
+6f77ce4
+7f03f48
+4dc2de0
+505600f
+60f52db
+7f81000
+4ed3db8
+500cfcc
+6e9dd83
+707d04a
+4de1f13
+5cac02c
+61c1228
+7067f86
+4cede5e
+5e3deeb
+6de5e4f
+7f41fb6
+4f5bd42
+5ee0c37
+6241149
+7f86075
+41bce87
+5011ee3
+6dc7f5c
+7ffcff2
+4120ef2
+5143fb1
+624e03c
+7fe6ee2
+411bd02
+5ddcf49
+6dec040
+7fb4f2c
+42aad1b
+5e38f94
+61f4f5e
+7050024
+4282fa6
+5006c10
+6e78120
+7191fdd
+40970ed
+5ffad76
+6137e99
+7171ff3
+4180048
+5209fe3
+6f441b4
+70430d9
+434c19f
+5fb7f1e
+6036e49
+700b250
+4269336
+5e08f97
+60231dd
+701a1ca
+40431d5
+509ad17
+6f5ae6c
+7e8e071
+407f048
+50b8ca1
+6146183
+7dbb014
+4ffb21e
+5269017
+6e5aec8
+7df5f82
+4d9734e
+51acf9f
+61f40b6
+7f34e26
+4cec1cd
+5ebcf9c
+6dabf9d
+7034cd8
+4ede0e9
+5085e59
+6270fec
+70bbda6
+4f3a180
+51b7ca7
+6d79093
+7268f4c
+4d4bffb
+523dfd1
+625fef2
+734c025
+4d77d55
+52d80c1
+6d9d1ac
+7272118
+4ed0d92
+5f99fb8
+621fdd8
+70be29c
+4e01f39
+501f006
+6e4a29f
+7fd338c
+4da5e5c
+524cd56
+615fd24
+7ef02a9
+4071d40
+5201f81
+6f2f32a
+7cf608a
+42a1e83
+533020e
+605cc90
+7c43f7b
+417eead
+509f07f
+602437a
+7d90e68
+4105d0e
+5f610e5
+6f2bc90
+7f1fcd1
+4290d8d
+523aec5
+6168387
+708ac03
+423f0ae
+51e7f1b
+6e18cd0
+71b5daf
+40a8192
+528f29e
+62592d8
+7336f8f
+41e90c6
+518319a
+6d39d96
+73f40a0
+43691eb
+5ec214c
+631d1f4
+72111ea
+41e42f9
+5150059
+6c9ce92
+70793a6
+4f91187
+51fff04
+637f0e5
+7f383be
+4f70084
+51b42a5
+6c8cfc0
+7ddb237
+4f8528a
+51bc2f7
+6397f98
+7c6100c
+4d5734c
+5e63157
+6ca70e1
+7bf9f06
+4d2e130
+5f9e13e
+62ffeb5
+7e2fdc6
+4f30059
+51b7f6c
+6d441d2
+700cc3c
+4f1b0b4
+50a91cd
+6274dee
+70a8c6a
+4d13f2e
+51273d3
+6e3a252
+71f6e4c
+4d82cd2
+5eab184
+6156d62
+7379024
+4f05db3
+5dd9146
+6f0a290
+73270db
+4e77f77
+50cdfc4
+6046d61
+714b1f2
+4e9ee79
+50210a4
+6031276
+7fde349
+416bd16
+502b391
+6f34dd9
+7f0930c
+42f6e65
+5ef1190
+61111f3
+7dfe101
+4174eac
+5c6c0ad
+6e7be70
+7d11fce
+40c0d5d
+5f9902f
+6192112
+7d9af2b
+4264ea4
+5002f74
+6e55f81
+7f43e31
+42531a9
+5f152a7
+61dc029
+707cd7d
+40de20d
+5f00206
+6e3b075
+709fdf9
+42110df
+5c43fde
+6181f34
+716df93
+432e1be
+5e05009
+6eb112e
+7244089
+41092c7
+5052e9c
+60e6e58
+7192033
+4eb2156
+5eba0e1
+6f691db
+7fef140
+4edc0e5
+5f1f233
+6fefded
+7f8a1d3
+4f052b4
+5ccff02
+607520f
+7fe2131
+4d3933b
+5d04f1a
+6f0dde3
+7f9ffdd
+4d590ab
+508fe41
+61601fa
+7ec0fdb
+4f6ef79
+5f3cf44
+6e1ae49
+7f49fef
+4edcfe6
+5ed21cc
+624a174
+7064fbf
+4cbbe7d
+5e00f3a
+6d46ef4
+7013f2c
+4d65ccc
+5cc0e51
+62f6098
+7f94fe4
+4f47e0a
+5016e08
+6cd9ffe
+7fa20a5
+4f1ff90
+507fde3
+631ef80
+7072ff6
+4f68e13
+5f290ec
+6ce40f1
+7fd6f29
+4220cc0
+5ef7fad
+631ee67
+7f3bf1f
+4329e2c
+5d37d36
+6d3220b
+7040fb9
+4122ee2
+5ff5dcf
+629ad6b
+714bf8c
+40cee02
+51ccd30
+6dd82fe
+7130f3a
+42a8f84
+5fa6fb2
+61b2cc0
+70a3053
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
diff --git a/tests/model/test_cases.py b/tests/model/test_cases.py
index 1c2cc42..743f07e 100644
--- a/tests/model/test_cases.py
+++ b/tests/model/test_cases.py
@@ -12,7 +12,7 @@ from model.polyphase import lane_sums
 from model.prototype import tap_matrix
 
 CASES = os.path.join(os.path.dirname(__file__), "..", "cases")
-CASE_NAMES = ("workload", "full_scale", "limits", "input_faults")
+CASE_NAMES = ("workload", "full_scale", "limits", "input_faults", "early_rotation")
 FILES = ["golden.hex", "workload_expect_bank1.hex", "input_faults_inflags.hex", "input_faults_events.hex",
          "tolerances.txt", "checksum_faults_input.hex", "checksum_faults_expect.hex", "checksum_faults_control.hex"]
 FILES += [f"{case}_{kind}.hex" for case in CASE_NAMES for kind in ("stim", "expect", "residuals", "saturation")]
@@ -102,6 +102,24 @@ def test_input_fault_events_are_the_flags_per_clock():
         assert second - first < gen_cases.EVENT_GROUP_CLOCKS or second - first >= gen_cases.EVENT_SPACING_CLOCKS
 
 
+def test_early_rotation_keeps_the_workload_frames():
+    stim = read_case("early_rotation", "stim")
+    rotations = distribute(gen_cases.decode_stream(stim))
+    early = gen_cases.EARLY_ROTATION
+    assert rotations[early].clock - rotations[early - 1].clock == 3
+    assert rotations[early].flags == [False, False, True, True]
+
+    # tag-3 samples stay four or more clocks apart
+    clocks = [clock for clock, value in enumerate(stim) if value >> 24 == 0b111]
+    assert min(b - a for a, b in zip(clocks, clocks[1:])) >= 4
+
+    # the zero samples lie before the first frames of beams 2 and 3
+    assert early < 16 * 2
+    workload = hexfile.read(os.path.join(CASES, "workload_expect.hex"))
+    expect = read_case("early_rotation", "expect")
+    assert expect == workload[:len(expect)]
+
+
 @pytest.fixture(scope="module")
 def limits_rotations():
     return distribute(gen_cases.decode_stream(read_case("limits", "stim")))
