module tb_pfb_top;
  timeunit 1ns;
  timeprecision 1ps;
  import tb_pfb_pkg::*;

  logic        clk_samp;
  logic        clk_ring;
  logic        rst_samp_n;
  logic        rst_ring_n;
  longint      samp_edge;
  longint      ring_edge;
  logic [23:0] samp_data;
  logic [1:0]  samp_beam;
  logic        samp_valid;
  logic [31:0] chan_data;
  logic [7:0]  chan_tag;
  logic        chan_valid;
  logic [7:0]  ring_in_data;
  logic        ring_in_frame;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic        fault_irq;
  logic [27:0] scan_out;
  logic        test_mode = 1'b0;

  tb_clock_reset clocks (
    .clk_samp   (clk_samp),
    .clk_ring   (clk_ring),
    .rst_samp_n (rst_samp_n),
    .rst_ring_n (rst_ring_n),
    .samp_edge  (samp_edge),
    .ring_edge  (ring_edge)
  );

  tb_sample_driver driver (
    .clk_samp   (clk_samp),
    .samp_edge  (samp_edge),
    .samp_data  (samp_data),
    .samp_beam  (samp_beam),
    .samp_valid (samp_valid)
  );

  tb_ring_if ring_port (
    .clk_ring   (clk_ring),
    .rst_ring_n (rst_ring_n),
    .ring_edge  (ring_edge)
  );

  assign ring_in_data = ring_port.in_data;
  assign ring_in_frame = ring_port.in_frame;
  assign ring_port.out_data = ring_out_data;
  assign ring_port.out_frame = ring_out_frame;

  tb_channel_scoreboard scoreboard (
    .clk_samp   (clk_samp),
    .samp_edge  (samp_edge),
    .rst_samp_n (rst_samp_n),
    .chan_data  (chan_data),
    .chan_tag   (chan_tag),
    .chan_valid (chan_valid)
  );

  tb_fault_monitor monitor (
    .clk_samp   (clk_samp),
    .samp_edge  (samp_edge),
    .rst_samp_n (rst_samp_n),
    .fault_irq  (fault_irq),
    .chan_valid (chan_valid)
  );

  pfb_top dut (
    .clk_samp       (clk_samp),
    .rst_samp_n     (rst_samp_n),
    .samp_data      (samp_data),
    .samp_beam      (samp_beam),
    .samp_valid     (samp_valid),
    .chan_data      (chan_data),
    .chan_tag       (chan_tag),
    .chan_valid     (chan_valid),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .fault_irq      (fault_irq),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (28'b0),
    .scan_out       (scan_out)
  );

  tb_ring_agent ring;

  string test_name = "";
  int errors = 0;
  real watchdog_us = 1500.0;

  logic [63:0] golden [0:512];
  logic [31:0] reset_tol_energy = '0;
  logic [31:0] reset_tol_checksum = '0;

  task automatic fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR %0.3f ns samp edge %0d: %s", $realtime, samp_edge, message);
  endtask

  task automatic finish();
    int total;
    total = errors + driver.errors + ring.errors + scoreboard.errors + monitor.errors;
    $display("INFO run %s: %0d frames compared, %0d frames not compared, %0d ring packets",
             test_name, scoreboard.frames_checked, scoreboard.frames_unchecked, ring.packets_sent);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in run %s", total, test_name);
    $finish;
  endtask

  function automatic real edge_ns(longint number);
    return clocks.samp_period_ns * real'(number);
  endfunction

  // register access

  task automatic read_tolerances();
    int handle;
    int count;
    string name;
    longint value;
    handle = $fopen("tests/cases/tolerances.txt", "r");
    if (handle == 0) begin
      fail("cannot open tests/cases/tolerances.txt");
      return;
    end
    for (int i = 0; i < 2; i++) begin
      count = $fscanf(handle, "%s %d", name, value);
      if (count != 2)
        fail("tests/cases/tolerances.txt: unreadable line");
      else if (name == "TOL_ENERGY")
        reset_tol_energy = 32'(value);
      else if (name == "TOL_CHECKSUM")
        reset_tol_checksum = 32'(value);
    end
    $fclose(handle);
  endtask

  // golden copy

  task automatic read_golden_file();
    int handle;
    handle = $fopen("tests/cases/golden.hex", "r");
    if (handle == 0) begin
      fail("cannot open tests/cases/golden.hex");
      return;
    end
    $fclose(handle);
    for (int i = 0; i <= 512; i++)
      golden[i] = '0;
    $readmemh("tests/cases/golden.hex", golden);
    if (golden[0] != 64'd512)
      fail($sformatf("tests/cases/golden.hex holds %0d words", golden[0]));
    for (int a = 0; a < 512; a++) begin
      golden[a] = golden[a + 1];
      if (golden[a] != golden_word(golden[a][31:0]))
        fail($sformatf("golden.hex word %0d is %016h, not a SEC-DED code word", a, golden[a]));
    end
  endtask

  // per-frame residuals and saturation counts of a case

  localparam int MAX_RESIDUALS = 256;

  logic [63:0] residuals [0:MAX_RESIDUALS];
  int residual_count = 0;

  task automatic read_residuals(string name);
    string path;
    int handle;
    path = {"tests/cases/", name, "_residuals.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"cannot open ", path});
      residual_count = 0;
      return;
    end
    $fclose(handle);
    for (int i = 0; i <= MAX_RESIDUALS; i++)
      residuals[i] = '0;
    $readmemh(path, residuals);
    residual_count = int'(residuals[0]);
    if (residual_count != scoreboard.expect_frames[0]) begin
      fail($sformatf("%s holds %0d frames, the expected stream %0d", path, residual_count, scoreboard.expect_frames[0]));
      residual_count = 0;
    end
  endtask

  task automatic check_saturation(string name);
    string path;
    int handle;
    logic [31:0] counts [0:4];
    path = {"tests/cases/", name, "_saturation.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"cannot open ", path});
      return;
    end
    $fclose(handle);
    $readmemh(path, counts);
    if (counts[0] != 32'd4)
      fail($sformatf("%s holds %0d counts", path, counts[0]));
    for (int b = 0; b < 4; b++)
      ring.expect_register(HOP_BEAM0 + b, SAT_COUNT, 32'hFFFF_FFFF, counts[b + 1]);
  endtask

  task automatic load_golden(int first, int count);
    ring.write(HOP_TOP, GOLD_ADDR, 32'(first));
    for (int a = first; a < first + count; a++)
      ring.write(HOP_TOP, GOLD_WDATA, golden[a][31:0]);
    ring.expect_register(HOP_TOP, GOLD_ADDR, 32'h1FF, 32'((first + count) % 512));
    ring.expect_golden(first, golden[first], "loaded");
    ring.expect_golden(first + count - 1, golden[first + count - 1], "loaded");
  endtask

  // scrubber

  task automatic scrub_enable(logic [3:0] banks);
    ring.write(HOP_TOP, SCRUB_CTRL, {24'b0, banks, 3'b0, 1'b1});
  endtask

  // poll SCRUB_STATUS until the loaded beams and the pass count are reached
  task automatic wait_status(logic [3:0] loaded, int passes, real timeout_us, string why,
                             output longint seen_edge, output longint before_edge,
                             output logic [31:0] status);
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    before_edge = samp_edge;
    forever begin
      ring.read(HOP_TOP, SCRUB_STATUS, status);
      if (status[3:0] == loaded && int'(status[31:16]) >= passes) begin
        seen_edge = samp_edge;
        return;
      end
      before_edge = samp_edge;
      if ($realtime > limit) begin
        fail($sformatf("%s: SCRUB_STATUS %08h after %0.1f us, waiting for beams %b loaded and %0d passes",
                       why, status, timeout_us, loaded, passes));
        seen_edge = samp_edge;
        return;
      end
      ring.idle(4);
    end
  endtask

  task automatic prepare_golden(output real pass_ns);
    longint seen;
    longint earlier;
    longint start;
    logic [31:0] status;
    load_golden(0, 512);
    start = samp_edge;
    scrub_enable(4'b0000);
    wait_status(4'hF, 1, 150.0, "first scrub pass", seen, earlier, status);
    pass_ns = edge_ns(seen - start);
  endtask

  // sample stream and frame timing

  task automatic start_stream(bit loop, bit sequential);
    clocks.wait_samp_edge(clocks.samp_release_edge + START_CLOCKS + 16);
    driver.play(loop);
    if (sequential)
      scoreboard.start_sequential();
    else
      scoreboard.start_timed(driver.start_edge, loop ? driver.loop_lines / 256 : 0);
  endtask

  task automatic end_stream();
    while (driver.playing())
      @(posedge clk_samp);
    clocks.wait_samp(1000);
    scoreboard.stop();
  endtask

  task automatic stop_stream();
    driver.stop();
    clocks.wait_samp(1000);
    scoreboard.stop();
  endtask

  function automatic longint rotation_edge(longint rotation);
    return driver.predicted_edge(rotation);
  endfunction

  function automatic longint handover_edge(int frame, int beam);
    return rotation_edge(64 * frame + 16 * beam) + CAPTURE_TO_PARTITION;
  endfunction

  function automatic longint last_output_edge(int frame, int beam);
    return rotation_edge(64 * frame + 16 * beam + 63) + LAST_OUTPUT_AFTER_E;
  endfunction

  function automatic longint first_output_edge(int frame, int beam);
    return last_output_edge(frame, beam) - 63;
  endfunction

  function automatic int frame_after(int beam, longint after);
    int frame;
    frame = 0;
    while (handover_edge(frame, beam) <= after)
      frame++;
    return frame;
  endfunction

  // rounds whose last frame, beam 3's, the stream played so far completes
  function automatic int rounds_emitted();
    if (driver.rotations < 112)
      return 0;
    return (driver.rotations - 112) / 64 + 1;
  endfunction

  function automatic int frames_done(int beam);
    if (driver.rotations < 16 * beam + 64)
      return 0;
    return (driver.rotations - 16 * beam - 64) / 64 + 1;
  endfunction

  task automatic check_counters();
    for (int b = 0; b < 4; b++) begin
      ring.expect_register(HOP_BEAM0 + b, FRAME_COUNT, 32'hFFFF_FFFF, 32'(frames_done(b)));
      ring.expect_register(HOP_BEAM0 + b, FAIL_COUNT, 32'hFFFF_FFFF, 32'h0);
      ring.expect_register(HOP_BEAM0 + b, LAST_VERDICT, 32'hF, 32'h0);
    end
  endtask

  task automatic check_clean_faults();
    ring.expect_register(HOP_TOP, FAULT_FLAGS, 32'h001F_FFFF, 32'h0);
    ring.expect_register(HOP_TOP, FAULT_COUNT, 32'hFFFF_FFFF, 32'h0);
  endtask

  // every expected round must come out whole and equal to the model
  task automatic check_whole_stream(string why, output int rounds);
    int matched;
    rounds = rounds_emitted();
    if (rounds > scoreboard.expect_rounds[0])
      rounds = scoreboard.expect_rounds[0];
    scoreboard.require_frames(4'hF, 0, rounds - 1, why);
    matched = scoreboard.whole_rounds_matched(0, rounds - 1, 2'b01);
    $display("INFO %0d of %0d rounds compared whole", matched, rounds);
    if (matched != rounds)
      fail($sformatf("%0d of %0d rounds matched whole (%s)", matched, rounds, why));
  endtask

  // runs

  task automatic run_workload();
    real pass_ns;
    int rounds;
    longint rate;
    prepare_golden(pass_ns);
    scoreboard.load(0, "workload_expect");
    driver.load("workload");
    start_stream(0, 0);
    end_stream();
    check_whole_stream("continuous traffic", rounds);
    if (rounds < 10)
      fail($sformatf("only %0d rounds, fewer than 8 in steady state", rounds));
    rate = scoreboard.words_per_kilocycle(1, rounds - 2);
    $display("FIGURE channel_words_per_kcycle %0d", rate);
    if (rate != 1000)
      fail($sformatf("%0d channel words per 1,000 clocks in steady traffic, expected 1000", rate));
    $display("FIGURE steady_start_ns %0d", longint'(edge_ns(scoreboard.first_edge[1][0])));
    $display("FIGURE steady_end_ns %0d", longint'(edge_ns(scoreboard.first_edge[rounds - 1][0])));
    check_counters();
    check_clean_faults();
    ring.expect_register(HOP_TOP, SCRUB_ERRORS, 32'hFFFF_FFFF, 32'h0);
    ring.expect_register(HOP_TOP, DED_ADDR, 32'hFFFF_FFFF, 32'h0);
    check_saturation("workload");
  endtask

  task automatic run_full_scale();
    real pass_ns;
    int rounds;
    prepare_golden(pass_ns);
    scoreboard.load(0, "full_scale_expect");
    driver.load("full_scale");
    start_stream(0, 0);
    end_stream();
    check_whole_stream("full-scale traffic", rounds);
    check_counters();
    check_clean_faults();
    check_saturation("full_scale");
  endtask

  // each stream twice, after a rst_samp_n, with exact tolerances; the limits
  // case also holds branch sums at the limit
  task automatic play_with_tolerances(string name, bit second);
    int rounds;
    int failing;
    scoreboard.load(0, {name, "_expect"});
    read_residuals(name);
    driver.load(name);
    start_stream(0, 0);
    start_tolerance_tests(second);
    end_stream();
    end_tolerance_tests();
    check_whole_stream(name, rounds);
    check_saturation(name);
    for (int b = 0; b < 4; b++)
      ring.expect_register(HOP_BEAM0 + b, FRAME_COUNT, 32'hFFFF_FFFF, 32'(frames_done(b)));
    check_tolerance_verdicts(failing);
    $display("INFO %s: %0d failing verdicts under the test tolerances", name, failing);
    for (int b = 0; b < 4; b++) begin
      ring.write(HOP_BEAM0 + b, TOL_ENERGY, reset_tol_energy);
      ring.write(HOP_BEAM0 + b, TOL_CHECKSUM, reset_tol_checksum);
    end
  endtask

  task automatic samp_reset_pulse();
    clocks.samp_mid_cycle();
    clocks.samp_reset_assert();
    clocks.wait_samp(4);
    clocks.samp_mid_cycle();
    clocks.samp_reset_release();
  endtask

  // tolerances across ring resets

  task automatic ring_reset_pulse();
    clocks.ring_mid_cycle();
    clocks.ring_reset_assert();
    clocks.wait_ring(3);
    clocks.ring_mid_cycle();
    clocks.ring_reset_release();
    clocks.wait_ring(4);
  endtask

  // one energy tolerance per partition, one less than the residual of its
  // tenth frame, so that frame fails by one
  task automatic boundary_tolerances(output logic [31:0] energy [0:3]);
    int index;
    for (int b = 0; b < 4; b++) begin
      index = residual_index(10, b);
      energy[b] = (index < 0) ? 32'd0 : residuals[1 + index][63:32] - 32'd1;
    end
  endtask

  task automatic write_energy_tolerances(logic [31:0] energy [0:3]);
    for (int b = 0; b < 4; b++)
      ring.write(HOP_BEAM0 + b, TOL_ENERGY, energy[b]);
  endtask

  // the beams are muted after a ring reset, so the partitions' counters alone
  // give the verdicts: FAIL_COUNT must count exactly the frames whose
  // residuals exceed the tolerances in use
  task automatic count_failing_frames(string name, logic [31:0] energy [0:3], bit expect_failures, string why);
    int index;
    int known_failing;
    int open;
    logic [31:0] count;
    samp_reset_pulse();
    scoreboard.load(0, {name, "_expect"});
    read_residuals(name);
    driver.load(name);
    start_stream(0, 0);
    end_stream();
    for (int b = 0; b < 4; b++) begin
      known_failing = 0;
      open = 0;
      for (int f = 0; f < frames_done(b); f++) begin
        index = residual_index(f, b);
        if (index < 0)
          open++;
        else if (residuals[1 + index][63:32] > energy[b] || residuals[1 + index][31:0] > reset_tol_checksum)
          known_failing++;
      end
      if (expect_failures && known_failing == 0)
        fail($sformatf("bench: no frame of partition %0d fails with TOL_ENERGY %0d", b, energy[b]));
      ring.expect_register(HOP_BEAM0 + b, FRAME_COUNT, 32'hFFFF_FFFF, 32'(frames_done(b)));
      ring.read(HOP_BEAM0 + b, FAIL_COUNT, count);
      $display("INFO %s: partition %0d FAIL_COUNT %0d with TOL_ENERGY %0d, %0d known failing and %0d open",
               why, b, count, energy[b], known_failing, open);
      if (count < known_failing || count > known_failing + open)
        fail($sformatf("%s: partition %0d FAIL_COUNT %0d with TOL_ENERGY %0d, expected %0d to %0d",
                       why, b, count, energy[b], known_failing, known_failing + open));
    end
    check_clean_faults();
  endtask

  // the reset values are in use after a ring reset, and a value written right
  // after one takes effect, also where clk_samp stops from before the reset
  // until after the write; played twice, so that one write of each play
  // leaves the tolerance toggle at either level
  task automatic run_ring_reset_tolerances();
    logic [31:0] boundary [0:3];
    logic [31:0] reset_values [0:3];
    for (int b = 0; b < 4; b++)
      reset_values[b] = reset_tol_energy;
    scoreboard.load(0, "workload_expect");
    read_residuals("workload");
    boundary_tolerances(boundary);

    ring_reset_pulse();
    write_energy_tolerances(boundary);
    count_failing_frames("workload", boundary, 1, "tolerances written");
    ring_reset_pulse();
    count_failing_frames("workload", reset_values, 0, "reset values after a ring reset");

    for (int k = 0; k < 2; k++) begin
      clocks.samp_clock_stop();
      ring_reset_pulse();
      write_energy_tolerances(boundary);
      clocks.wait_ring(8);
      clocks.samp_clock_start();
      count_failing_frames("workload", boundary, 1, "written after a ring reset with clk_samp stopped");
    end
  endtask

  // verdicts of the tolerance tests, read and checked or left unread
  int verdicts_checked [0:3];
  int verdicts_unread [0:3];

  task automatic run_limits();
    real pass_ns;
    string cases [0:2];
    prepare_golden(pass_ns);
    monitor.allow(1);
    for (int b = 0; b < 4; b++) begin
      verdicts_checked[b] = 0;
      verdicts_unread[b] = 0;
    end
    cases = '{"limits", "full_scale", "workload"};
    foreach (cases[i])
      for (int second = 0; second < 2; second++) begin
        if (i > 0 || second > 0)
          samp_reset_pulse();
        play_with_tolerances(cases[i], second[0]);
      end
    for (int b = 0; b < 4; b++) begin
      $display("INFO partition %0d: %0d verdicts read and checked against exact tolerances, %0d reads skipped",
               b, verdicts_checked[b], verdicts_unread[b]);
      if (verdicts_checked[b] < 16)
        fail($sformatf("bench: only %0d verdicts of partition %0d checked against exact tolerances", verdicts_checked[b], b));
    end
    run_ring_reset_tolerances();
  endtask

  // each group of input fault events raises exactly its beams' flags and
  // fault_irq, which are cleared before the next group arrives
  localparam int EVENT_GROUP_LINES = 100;

  task automatic check_input_events(output logic [3:0] all_beams);
    logic [31:0] events [0:256];
    int handle;
    int count;
    int i;
    int rises;
    int groups;
    longint margin;
    longint first_line;
    longint last_line;
    logic [3:0] beams;
    logic [31:0] flags;
    logic [31:0] expected;
    bit low;
    all_beams = '0;
    handle = $fopen("tests/cases/input_faults_events.hex", "r");
    if (handle == 0) begin
      fail("cannot open tests/cases/input_faults_events.hex");
      return;
    end
    $fclose(handle);
    $readmemh("tests/cases/input_faults_events.hex", events);
    count = int'(events[0]);
    i = 1;
    groups = 0;
    margin = 1 << 30;
    rises = monitor.rises;
    while (i <= count) begin
      beams = events[i][3:0];
      first_line = longint'(events[i] >> 4);
      last_line = first_line;
      while (i < count && longint'(events[i + 1] >> 4) - last_line < EVENT_GROUP_LINES) begin
        i++;
        beams |= events[i][3:0];
        last_line = longint'(events[i] >> 4);
      end
      all_beams |= beams;
      expected = '0;
      for (int b = 0; b < 4; b++)
        if (beams[b])
          expected[flag_bit(b, CLASS_INPUT)] = 1'b1;

      clocks.wait_samp_edge(driver.start_edge + last_line + 16);
      clocks.wait_ring(9);
      ring.read(HOP_TOP, FAULT_FLAGS, flags);
      if ((flags & 32'h001F_FFFF) != expected)
        fail($sformatf("input fault events at stimulus lines %0d to %0d: FAULT_FLAGS %08h, expected %08h",
                       first_line, last_line, flags, expected));
      if (monitor.rises != rises + 1 || fault_irq !== 1'b1)
        fail($sformatf("input fault events at stimulus lines %0d to %0d: fault_irq rose %0d times and is %b",
                       first_line, last_line, monitor.rises - rises, fault_irq));
      ring.write(HOP_TOP, FAULT_FLAGS, expected);
      monitor.wait_low(samp_edge + 100, low);
      if (!low)
        fail($sformatf("fault_irq still high after clearing %08h", expected));
      rises = monitor.rises;
      groups++;
      i++;
      if (i <= count && driver.start_edge + longint'(events[i] >> 4) - samp_edge < margin)
        margin = driver.start_edge + longint'(events[i] >> 4) - samp_edge;
      if (i <= count && driver.start_edge + longint'(events[i] >> 4) <= samp_edge + 4)
        fail($sformatf("bench: input fault events at lines %0d and %0d too close to check apart",
                       last_line, events[i] >> 4));
    end
    $display("INFO %0d groups of input fault events checked one by one, the next event at least %0d clocks after a clear",
             groups, margin);
  endtask

  task automatic run_input_faults();
    real pass_ns;
    int handle;
    logic [31:0] inflags [0:1];
    logic [3:0] event_beams;
    prepare_golden(pass_ns);
    handle = $fopen("tests/cases/input_faults_inflags.hex", "r");
    if (handle == 0) begin
      fail("cannot open tests/cases/input_faults_inflags.hex");
      return;
    end
    $fclose(handle);
    $readmemh("tests/cases/input_faults_inflags.hex", inflags);
    scoreboard.load(0, "input_faults_expect");
    driver.load("input_faults");
    monitor.allow(1);
    start_stream(0, 1);
    fork
      check_input_events(event_beams);
      end_stream();
    join
    if (driver.input_flags != inflags[1][3:0] || event_beams != inflags[1][3:0])
      fail($sformatf("input faults on beams %b by the distributor rules, %b by the events, %b by the case file",
                     driver.input_flags, event_beams, inflags[1][3:0]));
    if (driver.rotations < 64 * scoreboard.expect_rounds[0] + 64)
      fail($sformatf("the stimulus completes %0d rotations, too few to emit %0d rounds",
                     driver.rotations, scoreboard.expect_rounds[0]));
    if (scoreboard.rounds_sequenced() != scoreboard.expect_rounds[0])
      fail($sformatf("%0d of %0d rounds received", scoreboard.rounds_sequenced(), scoreboard.expect_rounds[0]));
    $display("INFO %0d frames matched in order", scoreboard.frames_checked);

    ring.expect_register(HOP_TOP, FAULT_FLAGS, 32'h001F_FFFF, 32'h0);
    ring.expect_register(HOP_TOP, FAULT_COUNT, 32'hFFFF_FFFF, 32'h0);
    for (int b = 0; b < 4; b++)
      ring.expect_register(HOP_BEAM0 + b, FAIL_COUNT, 32'hFFFF_FFFF, 32'h0);
    if (fault_irq !== 1'b0)
      fail("fault_irq high with every input fault flag cleared");
    check_saturation("input_faults");
    monitor.allow(0);
  endtask

  // fault injection through INJECT, with the verdict's latency at the pin

  int fail_counts [0:3];
  int fault_count = 0;
  longint worst_latency = -1;

  task automatic arm_fault(int beam, logic [4:0] bits, bit split, output int frame);
    longint handover;
    logic [31:0] value;
    frame = frame_after(beam, samp_edge + 260);
    handover = handover_edge(frame, beam);
    clocks.wait_samp_edge(handover - 220);
    if (split) begin
      for (int i = 0; i < 5; i++)
        if (bits[i])
          ring.write(HOP_BEAM0 + beam, INJECT, 32'(1) << i);
    end else begin
      ring.write(HOP_BEAM0 + beam, INJECT, {27'b0, bits});
    end
    if (samp_edge > handover - 60)
      fail("bench: INJECT write ended too close to the frame start");
    ring.read(HOP_BEAM0 + beam, INJECT, value);
    if ((value[4:0] & bits) != bits)
      fail($sformatf("partition %0d INJECT reads %02h right after arming %02h", beam, value[4:0], bits));
  endtask

  task automatic clear_flags(logic [31:0] flags);
    bit low;
    ring.write(HOP_TOP, FAULT_FLAGS, 32'(1) << FLAG_DOUBLE_ERROR);
    ring.idle(20);
    ring.expect_register(HOP_TOP, FAULT_FLAGS, 32'h001F_FFFF, flags);
    if (fault_irq !== 1'b1)
      fail("fault_irq fell after writing 1 to a flag that was not set");
    ring.write(HOP_TOP, FAULT_FLAGS, flags);
    monitor.wait_low(samp_edge + 400, low);
    if (!low)
      fail($sformatf("fault_irq still high after writing %08h to FAULT_FLAGS", flags));
    monitor.allow(0);
    ring.idle(20);
    ring.expect_register(HOP_TOP, FAULT_FLAGS, 32'h001F_FFFF, 32'h0);
  endtask

  task automatic check_fault(int beam, logic [4:0] bits, string what);
    int frame;
    int failing;
    longint last_output;
    longint rise;
    longint latency;
    logic [31:0] flags;
    logic [31:0] verdict;
    logic [31:0] value;
    logic [31:0] beam_flags;
    logic [3:0] classes;
    int repeats;

    monitor.allow(1);
    arm_fault(beam, bits, $countones(bits) > 1, frame);
    failing = frame + (bits == 5'b01000 ? 1 : 0);
    repeats = (bits == 5'b01000) ? 7 : 1;
    if (bits[4])
      scoreboard.set_exempt(failing, beam);
    last_output = last_output_edge(failing, beam);
    monitor.wait_rise(last_output + 60, rise);
    if (rise < 0) begin
      fail($sformatf("%s: no fault_irq for frame %0d of beam %0d, whose last output is at edge %0d",
                     what, failing, beam, last_output));
      return;
    end
    latency = rise - last_output;
    $display("INFO %s: frame %0d of beam %0d, last output at edge %0d, fault_irq at edge %0d, %0d clocks",
             what, failing, beam, last_output, rise, latency);
    if (latency < 0 || latency > VERDICT_LIMIT)
      fail($sformatf("%s: fault_irq %0d clocks after the last output of frame %0d, expected 0 to %0d",
                     what, latency, failing, VERDICT_LIMIT));
    if (latency > worst_latency)
      worst_latency = latency;

    clocks.wait_ring(17);
    ring.read(HOP_BEAM0 + beam, LAST_VERDICT, verdict);
    ring.read(HOP_TOP, FAULT_FLAGS, flags);
    classes = bits[4] ? 4'b0011 : bits[3:0];
    beam_flags = flags >> (5 * beam);
    if (bits[4] ? (verdict[3:0] == 0 || (verdict[3:0] & ~classes) != 0) : verdict[3:0] != classes)
      fail($sformatf("%s: LAST_VERDICT %01h", what, verdict[3:0]));
    if ((flags & ~(32'h1F << (5 * beam))) != 0 || (bits[4] ? (beam_flags[3:0] == 0 || (beam_flags[4:0] & ~5'b00011) != 0)
                                                          : beam_flags[4:0] != {1'b0, classes}))
      fail($sformatf("%s: FAULT_FLAGS %08h", what, flags));
    ring.expect_register(HOP_BEAM0 + beam, INJECT, 32'h1F, 32'h0);

    if (repeats > 1)
      clocks.wait_samp_edge(last_output_edge(frame + repeats + 1, beam) + 60);
    fail_counts[beam] += repeats;
    fault_count += repeats;
    ring.expect_register(HOP_BEAM0 + beam, FAIL_COUNT, 32'hFFFF_FFFF, 32'(fail_counts[beam]));
    ring.expect_register(HOP_TOP, FAULT_COUNT, 32'hFFFF_FFFF, 32'(fault_count));
    clear_flags(flags);
  endtask

  task automatic check_masked_fault(int beam);
    int frame;
    longint rise;
    logic [31:0] flag;
    flag = 32'(1) << flag_bit(beam, 0);
    ring.write(HOP_TOP, FAULT_MASK, flag);
    monitor.allow(0);
    arm_fault(beam, 5'b00001, 0, frame);
    clocks.wait_samp_edge(last_output_edge(frame, beam) + 60);
    clocks.wait_ring(17);
    ring.expect_register(HOP_TOP, FAULT_FLAGS, 32'h001F_FFFF, flag);
    fail_counts[beam]++;
    fault_count++;
    monitor.allow(1);
    ring.write(HOP_TOP, FAULT_MASK, 32'h0);
    monitor.wait_rise(samp_edge + 400, rise);
    if (rise < 0)
      fail("fault_irq stays low after the mask of a set flag was cleared");
    clear_flags(flag);
  endtask

  task automatic check_disabled_fault(int beam);
    int frame;
    ring.write(HOP_BEAM0 + beam, CHECK_ENABLE, 32'hD);
    monitor.allow(0);
    arm_fault(beam, 5'b00010, 0, frame);
    clocks.wait_samp_edge(last_output_edge(frame, beam) + 60);
    clocks.wait_ring(17);
    ring.expect_register(HOP_BEAM0 + beam, INJECT, 32'h1F, 32'h0);
    ring.expect_register(HOP_BEAM0 + beam, LAST_VERDICT, 32'hF, 32'h0);
    ring.expect_register(HOP_TOP, FAULT_FLAGS, 32'h001F_FFFF, 32'h0);
    ring.expect_register(HOP_BEAM0 + beam, FAIL_COUNT, 32'hFFFF_FFFF, 32'(fail_counts[beam]));
    ring.write(HOP_BEAM0 + beam, CHECK_ENABLE, 32'hF);
  endtask

  task automatic run_faults();
    real pass_ns;
    int rounds;
    int frame;
    for (int b = 0; b < 4; b++)
      fail_counts[b] = 0;
    prepare_golden(pass_ns);
    scoreboard.load(0, "workload_expect");
    driver.load("workload");
    start_stream(1, 0);
    clocks.wait_samp_edge(scoreboard.start_edge + 1200);

    check_fault(0, 5'b00001, "energy fault on partition 0");
    check_fault(1, 5'b00010, "checksum fault on partition 1");
    check_fault(2, 5'b00100, "accumulator parity fault on partition 2");
    check_fault(3, 5'b01000, "delay-line parity fault on partition 3");
    check_fault(0, 5'b10000, "stage 1 fault on partition 0");
    check_fault(3, 5'b00011, "energy and checksum faults armed together on partition 3");
    check_masked_fault(1);
    check_disabled_fault(2);

    stop_stream();
    rounds = rounds_emitted();
    scoreboard.require_frames(4'hF, 0, rounds - 1, "no beam is muted");
    for (int f = 0; f < rounds; f++)
      if (scoreboard.exempt[f][0] && scoreboard.matched_bank[f][0] >= 0)
        fail($sformatf("round %0d of beam 0 is unchanged by the stage 1 fault", f));
    $display("FIGURE verdict_latency_cycles %0d", worst_latency);
  endtask

  // tolerances set to a frame's exact residuals through the ring

  // a LAST_VERDICT read that starts this long after a verdict surely holds
  // it: one clock to the counter and 16 ring clocks to its copy
  localparam int VERDICT_COPY_CLOCKS = 96;

  // two tolerance writes, from their start until clk_samp uses the values
  localparam int TOLERANCE_WRITE_CLOCKS = 110;

  localparam int MAX_BURSTS = 64;

  // tolerance writes of each partition: span in samp edges and values
  longint burst_start [0:3][0:MAX_BURSTS-1];
  longint burst_end [0:3][0:MAX_BURSTS-1];
  logic [31:0] burst_energy [0:3][0:MAX_BURSTS-1];
  logic [31:0] burst_checksum [0:3][0:MAX_BURSTS-1];
  int bursts [0:3];
  logic [31:0] initial_energy [0:3];
  logic [31:0] initial_checksum [0:3];
  int tolerance_processes = 0;
  int first_bursts = 0;

  function automatic longint verdict_edge(int frame, int beam);
    return last_output_edge(frame, beam) + 5;
  endfunction

  function automatic int residual_index(int frame, int beam);
    int index;
    index = scoreboard.expected_frame(0, frame, beam);
    return (index >= 0 && index < residual_count) ? index : -1;
  endfunction

  // -1 while a tolerance write overlaps the frame, which may then use either value
  function automatic int frame_burst(int frame, int beam);
    longint first;
    longint last;
    int chosen;
    first = handover_edge(frame, beam) - 8;
    last = verdict_edge(frame, beam) + 2;
    chosen = MAX_BURSTS;
    for (int k = 0; k < bursts[beam]; k++) begin
      if (burst_end[beam][k] >= first && burst_start[beam][k] <= last)
        return -1;
      if (burst_end[beam][k] < first)
        chosen = k;
    end
    return chosen;
  endfunction

  function automatic logic [3:0] expected_verdict(int frame, int beam, int burst);
    logic [31:0] energy;
    logic [31:0] checksum;
    logic [63:0] residual;
    residual = residuals[1 + residual_index(frame, beam)];
    energy = (burst < MAX_BURSTS) ? burst_energy[beam][burst] : initial_energy[beam];
    checksum = (burst < MAX_BURSTS) ? burst_checksum[beam][burst] : initial_checksum[beam];
    return {2'b00, residual[31:0] > checksum, residual[63:32] > energy};
  endfunction

  // test values from a frame's residuals: in the second play of a stream each
  // tolerance is the residual where the first play had one less, and the
  // other way round, so every tested frame is held to its exact residuals
  function automatic logic [63:0] test_values(int frame, int beam, bit second);
    logic [63:0] residual;
    logic [31:0] energy;
    logic [31:0] checksum;
    int pattern;
    residual = residuals[1 + residual_index(frame, beam)];
    energy = residual[63:32];
    checksum = residual[31:0];
    pattern = frame / 3 + beam;
    if (pattern % 8 == 7)
      return second ? {32'd0, 32'hFFFF_FFFF} : {32'hFFFF_FFFF, 32'd0};
    if ((pattern % 2 == 1) != second && energy != 0)
      energy = energy - 32'd1;
    if ((pattern / 2 % 2 == 1) != second && checksum != 0)
      checksum = checksum - 32'd1;
    return {energy, checksum};
  endfunction

  // a LAST_VERDICT read takes the copy when byte 2 passes the node, 20 to
  // 50 clocks before the read returns
  task automatic check_verdict_read(int beam, longint finish_edge, logic [3:0] value);
    int frame;
    int burst;
    logic [3:0] expected;
    frame = -1;
    while (verdict_edge(frame + 1, beam) + VERDICT_COPY_CLOCKS <= finish_edge - 50)
      frame++;
    if (frame < 0 || verdict_edge(frame + 1, beam) + 1 < finish_edge - 20 || residual_index(frame, beam) < 0) begin
      verdicts_unread[beam]++;
      return;
    end
    burst = frame_burst(frame, beam);
    if (burst < 0) begin
      verdicts_unread[beam]++;
      return;
    end
    expected = expected_verdict(frame, beam, burst);
    verdicts_checked[beam]++;
    if (value !== expected)
      fail($sformatf("partition %0d frame %0d: LAST_VERDICT %01h with TOL_ENERGY %0d and TOL_CHECKSUM %0d, expected %01h (residuals %0d and %0d)",
                     beam, frame, value,
                     (burst < MAX_BURSTS) ? burst_energy[beam][burst] : initial_energy[beam],
                     (burst < MAX_BURSTS) ? burst_checksum[beam][burst] : initial_checksum[beam],
                     expected, residuals[1 + residual_index(frame, beam)][63:32],
                     residuals[1 + residual_index(frame, beam)][31:0]));
  endtask

  task automatic tolerance_burst(int beam, int frame, bit second);
    longint begin_edge;
    logic [63:0] values;
    values = test_values(frame, beam, second);
    begin_edge = samp_edge;
    ring.write_pair(HOP_BEAM0 + beam, TOL_ENERGY, values[63:32], TOL_CHECKSUM, values[31:0]);
    clocks.wait_ring(HOP_BEAM0 + beam + 3);
    burst_start[beam][bursts[beam]] = begin_edge;
    burst_end[beam][bursts[beam]] = samp_edge + 5;
    burst_energy[beam][bursts[beam]] = values[63:32];
    burst_checksum[beam][bursts[beam]] = values[31:0];
    bursts[beam]++;
  endtask

  // partitions test every third frame, at phases that keep their ring
  // accesses 192 clocks apart: a read of the verdict, then the tolerances
  // for the frame three ahead
  task automatic tolerance_tests(int beam, bit second);
    int phase;
    int frame;
    logic [31:0] value;
    phase = (3 - beam) % 3;

    // the first writes go in the order of their first frames: 3, 2, 1, 0
    while (first_bursts != 3 - beam)
      @(posedge clk_samp);
    frame = 0;
    while (frame % 3 != phase || handover_edge(frame, beam) - 8 - TOLERANCE_WRITE_CLOCKS <= samp_edge)
      frame++;
    if (residual_index(frame, beam) >= 0)
      tolerance_burst(beam, frame, second);
    first_bursts++;
    while (residual_index(frame, beam) >= 0 && bursts[beam] < MAX_BURSTS) begin
      clocks.wait_samp_edge(verdict_edge(frame, beam) + VERDICT_COPY_CLOCKS);
      ring.read(HOP_BEAM0 + beam, LAST_VERDICT, value);
      check_verdict_read(beam, samp_edge, value[3:0]);
      frame += 3;
      if (residual_index(frame, beam) >= 0)
        tolerance_burst(beam, frame, second);
    end
    tolerance_processes--;
  endtask

  task automatic start_tolerance_tests(bit second);
    for (int b = 0; b < 4; b++) begin
      initial_energy[b] = reset_tol_energy;
      initial_checksum[b] = reset_tol_checksum;
      bursts[b] = 0;
    end
    tolerance_processes = 4;
    first_bursts = 0;
    for (int b = 0; b < 4; b++) begin
      fork
        automatic int beam = b;
        tolerance_tests(beam, second);
      join_none
    end
  endtask

  task automatic end_tolerance_tests();
    while (tolerance_processes > 0)
      @(posedge clk_samp);
  endtask

  // every verdict of the stream: those that no write overlapped are known,
  // the others may pass or fail
  task automatic check_tolerance_verdicts(output int failing);
    int burst;
    int known_failing;
    int open;
    int count;
    logic [3:0] verdict;
    logic [31:0] flags;
    logic [31:0] allowed;
    logic [31:0] required;
    longint total;
    failing = 0;
    allowed = '0;
    required = '0;
    total = 0;
    ring.read(HOP_TOP, FAULT_FLAGS, flags);
    for (int b = 0; b < 4; b++) begin
      known_failing = 0;
      open = 0;
      for (int f = 0; f < frames_done(b); f++) begin
        burst = (residual_index(f, b) < 0) ? -1 : frame_burst(f, b);
        if (burst < 0) begin
          open++;
          allowed[5 * b +: 2] = 2'b11;
        end else begin
          verdict = expected_verdict(f, b, burst);
          known_failing += (verdict != 0);
          allowed[5 * b +: 2] |= verdict[1:0];
          required[5 * b +: 2] |= verdict[1:0];
        end
      end
      ring.read(HOP_BEAM0 + b, FAIL_COUNT, count);
      total += count;
      $display("INFO partition %0d: %0d tolerance writes, FAIL_COUNT %0d, %0d known failing verdicts and %0d open",
               b, bursts[b], count, known_failing, open);
      if (count < known_failing || count > known_failing + open)
        fail($sformatf("partition %0d FAIL_COUNT %0d, expected %0d to %0d", b, count, known_failing, known_failing + open));
      failing += count;
    end
    if ((flags & 32'h001F_FFFF & ~allowed) != 0 || (flags & required) != required)
      fail($sformatf("FAULT_FLAGS %08h, expected every flag of %08h and none outside %08h", flags, required, allowed));
    ring.expect_register(HOP_TOP, FAULT_COUNT, 32'hFFFF_FFFF, 32'(total));
  endtask

  // rst_samp_n alone in mid-traffic

  task automatic run_reset_samp();
    real pass_ns;
    int rounds;
    longint assert_edge;
    longint release_edge;
    logic [31:0] status;
    logic [31:0] value;
    prepare_golden(pass_ns);
    ring.write(HOP_TOP, FAULT_MASK, 32'(1) << flag_bit(3, CLASS_INPUT));
    ring.write(HOP_BEAM0 + 3, TOL_ENERGY, reset_tol_energy + 32'd1);
    scoreboard.load(0, "workload_expect");
    driver.load("workload");
    start_stream(0, 0);
    clocks.wait_samp_edge(scoreboard.start_edge + 612 + 256 * 3 + 100);

    driver.garbage();
    clocks.samp_mid_cycle();
    clocks.samp_reset_assert();
    assert_edge = samp_edge;
    clocks.wait_samp(3);
    rounds = 0;
    while (scoreboard.received[rounds][3] && rounds < 8)
      rounds++;
    scoreboard.require_frames(4'hF, 0, rounds - 1, "before the reset");
    if (rounds < 2)
      fail($sformatf("only %0d whole rounds before the reset", rounds));
    scoreboard.abandon();

    ring.expect_register(HOP_TOP, SCRUB_STATUS, 32'hF, 32'hF);
    ring.expect_register(HOP_TOP, TOP_ID, 32'hFFFF_FFFF, TOP_ID_VALUE);
    for (int b = 0; b < 4; b++)
      ring.expect_register(HOP_BEAM0 + b, BEAM_ID, 32'hFFFF_FFFF, BEAM_ID_VALUE);
    clocks.wait_ring(17);
    for (int b = 0; b < 4; b++)
      ring.expect_register(HOP_BEAM0 + b, FRAME_COUNT, 32'hFFFF_FFFF, 32'h0);
    ring.expect_register(HOP_TOP, FAULT_MASK, 32'h001F_FFFF, 32'(1) << flag_bit(3, CLASS_INPUT));

    // a delay-line fault armed while no frame runs stays armed until the
    // first frame after the reset
    ring.write(HOP_BEAM0, INJECT, 32'h8);
    clocks.wait_samp(40);
    ring.expect_register(HOP_BEAM0, INJECT, 32'h1F, 32'h8);

    clocks.samp_mid_cycle();
    driver.garbage_tag = 0;
    clocks.samp_mid_cycle();
    clocks.samp_reset_release();
    // the distributor counts from the synchronized release
    release_edge = clocks.samp_release_edge + RESET_RELEASE_EDGES - 2;
    ring.expect_register(HOP_BEAM0, INJECT, 32'h1F, 32'h8);
    clocks.wait_samp_edge(release_edge + START_CLOCKS - 3);
    #(clocks.samp_period_ns * 0.4);
    driver.stop();

    clocks.wait_samp_edge(release_edge + START_CLOCKS + 3);
    ring.expect_register(HOP_BEAM0, INJECT, 32'h1F, 32'h8);
    monitor.allow(1);
    #(clocks.samp_period_ns * 0.4);
    driver.play(0);
    scoreboard.start_timed(driver.start_edge, 0);
    $display("INFO rst_samp_n from edge %0d, released before edge %0d, stream again from edge %0d",
             assert_edge, release_edge, driver.start_edge);

    // no verdict yet in the new stream; the ring registers kept their values
    for (int b = 0; b < 4; b++)
      ring.expect_register(HOP_BEAM0 + b, FRAME_COUNT, 32'hFFFF_FFFF, 32'h0);
    ring.expect_register(HOP_TOP, FAULT_MASK, 32'h001F_FFFF, 32'(1) << flag_bit(3, CLASS_INPUT));
    ring.expect_register(HOP_BEAM0 + 3, TOL_ENERGY, 32'hFFFF_FFFF, reset_tol_energy + 32'd1);
    ring.read(HOP_TOP, SCRUB_STATUS, status);
    if (status[3:0] != 4'hF)
      fail($sformatf("SCRUB_STATUS %08h after rst_samp_n: beams muted", status));
    end_stream();
    check_whole_stream("after rst_samp_n", rounds);

    // frames 1 to 7 of beam 0 read the word with the inverted parity
    ring.expect_register(HOP_BEAM0, INJECT, 32'h1F, 32'h0);
    for (int b = 0; b < 4; b++) begin
      ring.expect_register(HOP_BEAM0 + b, FRAME_COUNT, 32'hFFFF_FFFF, 32'(frames_done(b)));
      ring.expect_register(HOP_BEAM0 + b, FAIL_COUNT, 32'hFFFF_FFFF, (b == 0) ? 32'd7 : 32'd0);
      ring.expect_register(HOP_BEAM0 + b, LAST_VERDICT, 32'hF, 32'h0);
    end
    ring.expect_register(HOP_TOP, FAULT_COUNT, 32'hFFFF_FFFF, 32'd7);
    ring.expect_register(HOP_TOP, FAULT_FLAGS, 32'h001F_FFFF, 32'(1) << flag_bit(0, 3));
    clear_flags(32'(1) << flag_bit(0, 3));
    check_saturation("workload");
    ring.expect_register(HOP_TOP, SCRUB_STATUS, 32'hF, 32'hF);
  endtask

  // rst_ring_n alone in mid-traffic

  task automatic run_reset_ring();
    real pass_ns;
    longint mute_edge;
    longint enable_edge;
    longint unmute_edge;
    longint muted_until;
    longint end_edge;
    logic [31:0] status;
    logic [8:0] packet [$];
    int first_required;
    int last_round;
    int compared;
    prepare_golden(pass_ns);
    ring.write(HOP_TOP, FAULT_MASK, 32'h0008_0000);
    ring.write(HOP_BEAM0 + 2, CHECK_ENABLE, 32'h7);
    ring.write(HOP_BEAM0 + 3, TOL_CHECKSUM, reset_tol_checksum + 32'd5);
    scoreboard.load(0, "workload_expect");
    driver.load("workload");
    start_stream(1, 0);
    clocks.wait_samp_edge(scoreboard.start_edge + 612 + 256 * 3 + 100);

    clocks.ring_mid_cycle();
    clocks.ring_reset_assert();
    mute_edge = samp_edge;
    clocks.wait_ring(6);

    // a write whose header reaches the top node in the first clock after release
    ring.build(packet, ring.header(1, 0, HOP_TOP), FAULT_MASK, 32'h001F_FFFF);
    clocks.ring_mid_cycle();
    ring.queue_bytes(packet);
    clocks.ring_mid_cycle();
    clocks.ring_reset_release();
    clocks.wait_ring(8);

    ring.expect_register(HOP_TOP, FAULT_MASK, 32'h001F_FFFF, 32'h0);
    ring.expect_register(HOP_TOP, SCRUB_CTRL, 32'hF1, 32'h0);
    ring.expect_register(HOP_TOP, SCRUB_STATUS, 32'hFFFF_FFFF, 32'h0);
    ring.expect_register(HOP_TOP, SCRUB_ERRORS, 32'hFFFF_FFFF, 32'h0);
    ring.expect_register(HOP_BEAM0 + 2, CHECK_ENABLE, 32'hF, 32'hF);
    ring.expect_register(HOP_BEAM0 + 3, TOL_CHECKSUM, 32'hFFFF_FFFF, reset_tol_checksum);
    clocks.wait_samp(256 * 2);

    enable_edge = samp_edge;
    scrub_enable(4'b0000);
    wait_status(4'hF, 1, 150.0, "pass after rst_ring_n", unmute_edge, muted_until, status);
    $display("INFO rst_ring_n at edge %0d, scrubbing again from edge %0d, beams loaded by edge %0d",
             mute_edge, enable_edge, unmute_edge);

    // run on until two rounds after the unmute can be compared with the model
    first_required = frame_after(0, unmute_edge + 16);
    last_round = first_required;
    compared = 0;
    while (compared < 2) begin
      if (scoreboard.expected_round(last_round, 0) >= 0 && scoreboard.expected_round(last_round, 3) >= 0)
        compared++;
      last_round++;
    end
    end_edge = scoreboard.frame_edge(last_round, 0) + 64;
    clocks.wait_samp_edge(end_edge);
    stop_stream();

    for (int f = 0; f < last_round; f++)
      for (int b = 0; b < 4; b++) begin
        if (first_output_edge(f, b) < mute_edge - 16)
          scoreboard.require_frames(4'(1 << b), f, f, "first output before rst_ring_n");
        else if ((handover_edge(f, b) > mute_edge + 16 && handover_edge(f, b) < muted_until - 60)
                 || (first_output_edge(f, b) > mute_edge + 16 && first_output_edge(f, b) < muted_until - 60))
          scoreboard.forbid_frames(4'(1 << b), f, f, "beams muted after rst_ring_n");
        else if (handover_edge(f, b) > unmute_edge + 16)
          scoreboard.require_frames(4'(1 << b), f, f, "beams loaded again");
      end
    compared = scoreboard.whole_rounds_matched(first_required, last_round - 1, 2'b01);
    $display("INFO %0d whole rounds compared after the beams were loaded again", compared);
    if (compared < 2)
      fail($sformatf("%0d whole rounds compared after rst_ring_n, expected 2", compared));
    check_clean_faults();
  endtask

  // scrubbing: corrections, double errors, ring writes racing write-backs

  int trials [0:15];

  // the scrubber's visits follow the enable write at fixed distances, so a
  // pass timed once is repeated after a ring reset and a new enable
  task automatic run_scrub();
    longint start;
    longint seen;
    longint earlier;
    longint longest;
    longint enable_edge;
    longint sample;
    longint previous_sample;
    real middle [0:15];
    real mean_address;
    real mean_middle;
    real spread;
    real slope;
    real intercept;
    longint target;
    bit late;
    logic [31:0] status;
    logic [31:0] count;
    logic [63:0] planted;
    int address;
    int visited;
    int double_address;
    logic [63:0] double_word;
    realtime limit;
    int compared;
    int last_round;
    bit low;

    load_golden(0, 512);
    for (int k = 0; k < 16; k++)
      trials[k] = 128 + 4 * k;

    // single errors: a data bit, check bit c[2], and c[6] in bank 1
    ring.golden_write_raw(10, golden[10][31:0] ^ 32'h0002_0000, golden[10][38:32]);
    ring.golden_write_raw(77, golden[77][31:0], golden[77][38:32] ^ 7'h04);
    ring.golden_write_raw(289, golden[289][31:0], golden[289][38:32] ^ 7'h40);

    // single errors in bank 1, which no beam uses, to time the scrubber
    for (int k = 0; k < 16; k++)
      ring.golden_write_raw(256 + trials[k], golden[256 + trials[k]][31:0] ^ 32'h0000_0004, golden[256 + trials[k]][38:32]);

    start = samp_edge;
    scrub_enable(4'b0000);
    enable_edge = ring.header_capture_edge;
    visited = 0;
    previous_sample = enable_edge;
    limit = $realtime + 100000.0;
    while (visited < 16 && $realtime < limit) begin
      ring.read(HOP_TOP, SCRUB_ERRORS, count);
      sample = ring.header_capture_edge + 2;
      while (visited < int'(count[15:0]) - 3 && visited < 16) begin
        middle[visited] = real'(previous_sample + sample) / 2.0 - real'(enable_edge);
        visited++;
      end
      previous_sample = sample;
    end
    if (visited < 16)
      fail($sformatf("SCRUB_ERRORS %08h: the first pass corrected %0d of 16 planted single errors in bank 1", count, visited));
    mean_address = 0.0;
    mean_middle = 0.0;
    for (int k = 0; k < 16; k++) begin
      mean_address += real'(trials[k]) / 16.0;
      mean_middle += middle[k] / 16.0;
    end
    slope = 0.0;
    spread = 0.0;
    for (int k = 0; k < 16; k++) begin
      slope += (real'(trials[k]) - mean_address) * (middle[k] - mean_middle);
      spread += (real'(trials[k]) - mean_address) * (real'(trials[k]) - mean_address);
    end
    slope = slope / spread;
    intercept = mean_middle - slope * mean_address;
    $display("INFO scrubber corrects golden address a about %0.1f + %0.2f a ring clocks after its enable", intercept, slope);

    wait_status(4'hF, 1, 150.0, "first scrub pass", seen, earlier, status);
    longest = seen - start;
    ring.expect_register(HOP_TOP, SCRUB_ERRORS, 32'hFFFF_FFFF, 32'd19);
    ring.expect_golden(10, golden[10], "single data error corrected");
    ring.expect_golden(77, golden[77], "single check error corrected");
    ring.expect_golden(289, golden[289], "single c[6] error corrected");
    ring.expect_golden(256 + trials[15], golden[256 + trials[15]], "single data error corrected");

    // ring reads of the bank in use mute no beam
    ring.expect_register(HOP_TOP, SCRUB_STATUS, 32'hF, 32'hF);

    // a ring reset, then words that hold a single error of another code
    // word, each rewritten by the ring with its true word at another
    // distance from the scrubber's write-back
    clocks.ring_mid_cycle();
    clocks.ring_reset_assert();
    clocks.wait_ring(3);
    clocks.ring_mid_cycle();
    clocks.ring_reset_release();
    clocks.wait_ring(4);
    for (int k = 0; k < 16; k++) begin
      address = 256 + trials[k];
      planted = golden_word(golden[address][31:0] ^ 32'h0000_0100);
      ring.golden_write_raw(address, planted[31:0] ^ 32'h0000_0020, planted[38:32]);
    end
    start = samp_edge;
    scrub_enable(4'b0000);
    enable_edge = ring.header_capture_edge;
    for (int k = 0; k < 16; k++) begin
      target = enable_edge + longint'(intercept + slope * real'(trials[k])) + longint'(k - 8) - 6;
      ring.write(HOP_TOP, GOLD_ADDR, 32'(256 + trials[k]));
      ring.write_at(HOP_TOP, GOLD_WDATA, golden[256 + trials[k]][31:0], target, late);
      if (late)
        fail($sformatf("bench: write-back trial %0d could not be sent at ring edge %0d", k, target));
    end
    wait_status(4'hF, 1, 150.0, "pass after the ring reset", seen, earlier, status);
    if (seen - start > longest)
      longest = seen - start;
    ring.read(HOP_TOP, SCRUB_ERRORS, count);
    $display("INFO write-back trials: %0d of 16 ring writes came after the scrubber's read", count[15:0]);
    if (count[31:16] != 0 || count[15:0] > 16)
      fail($sformatf("SCRUB_ERRORS %08h after the write-back trials", count));
    else if (count[15:0] == 0 || count[15:0] == 16)
      fail("bench: the write-back trials did not straddle the scrubber's reads");
    for (int k = 0; k < 16; k++)
      ring.expect_golden(256 + trials[k], golden[256 + trials[k]], "ring write during a pending write-back");

    // a double error in bank 1 ahead of the scrubber, with traffic running
    scoreboard.load(0, "workload_expect");
    driver.load("workload");
    start_stream(1, 0);
    monitor.allow(1);
    double_address = 256 + 60;
    double_word = {25'b0, golden[double_address][38:32], golden[double_address][31:0] ^ 32'h0000_0011};
    wait_status(4'hF, 2, 150.0, "second pass after the ring reset", seen, earlier, status);
    ring.golden_write_raw(double_address, double_word[31:0], double_word[38:32]);
    limit = $realtime + 100000.0;
    count = '0;
    while (count[31:16] == 0 && $realtime < limit)
      ring.read(HOP_TOP, SCRUB_ERRORS, count);
    if (count[31:16] != 1)
      fail($sformatf("SCRUB_ERRORS %08h: expected one double error", count));
    ring.expect_golden(double_address, double_word, "double error neither corrected nor written back");
    ring.write(HOP_TOP, GOLD_ADDR, 32'(double_address));
    ring.write(HOP_TOP, GOLD_WDATA, golden[double_address][31:0]);
    ring.expect_register(HOP_TOP, DED_ADDR, 32'h8000_01FF, 32'h8000_0000 | 32'(double_address));
    ring.expect_register(HOP_TOP, FAULT_FLAGS, 32'h001F_FFFF, 32'(1) << FLAG_DOUBLE_ERROR);
    if (fault_irq !== 1'b1)
      fail("fault_irq low with the golden double error flag set");
    ring.expect_register(HOP_TOP, SCRUB_STATUS, 32'hF, 32'hF);
    ring.write(HOP_TOP, FAULT_FLAGS, 32'(1) << FLAG_DOUBLE_ERROR);
    monitor.wait_low(samp_edge + 400, low);
    if (!low)
      fail("fault_irq still high after the double error flag was cleared");
    monitor.allow(0);

    // the partitions kept good words: two more rounds compared
    last_round = frame_after(0, samp_edge);
    compared = 0;
    while (compared < 2) begin
      if (scoreboard.expected_round(last_round, 0) >= 0 && scoreboard.expected_round(last_round, 3) >= 0)
        compared++;
      last_round++;
    end
    clocks.wait_samp_edge(scoreboard.frame_edge(last_round, 0) + 64);
    stop_stream();
    scoreboard.require_frames(4'hF, 0, last_round - 1, "no beam is muted");
    compared = scoreboard.whole_rounds_matched(0, last_round - 1, 2'b01);
    $display("INFO %0d whole rounds compared while scrubbing", compared);

    $display("FIGURE scrub_pass_ns %0d", longint'(edge_ns(longest)));
    if (edge_ns(longest) > 100000.0)
      fail($sformatf("scrub pass takes %0.0f ns, limit 100 us", edge_ns(longest)));
  endtask

  // coefficient sets and the channel model

  localparam int SET_BANK0 = 0;
  localparam int SET_BANK1 = 1;
  localparam int SET_BANK0_WORD_150 = 2;
  localparam int SETS = 3;

  logic [31:0] coefficient_sets [0:SETS-1][0:255];

  function automatic void build_coefficient_sets();
    for (int a = 0; a < 256; a++) begin
      coefficient_sets[SET_BANK0][a] = golden[a][31:0];
      coefficient_sets[SET_BANK1][a] = golden[256 + a][31:0];
      coefficient_sets[SET_BANK0_WORD_150][a] = golden[a][31:0];
    end
    coefficient_sets[SET_BANK0_WORD_150][150] = golden[256 + 150][31:0];
  endfunction

  function automatic string set_name(int set);
    case (set)
      SET_BANK0: return "bank 0";
      SET_BANK1: return "bank 1";
      default: return "bank 0 with word 150 of bank 1";
    endcase
  endfunction

  // sample of a beam in a rotation of the looped stream
  function automatic logic [23:0] played_sample(int beam, longint rotation);
    return driver.stim[1 + int'((4 * rotation + beam) % longint'(driver.loop_lines))][23:0];
  endfunction

  function automatic void model_frame(int set, int beam, int round, output logic [31:0] words [0:63]);
    logic [23:0] history [0:7][0:63];
    for (int p = 0; p < 8; p++)
      for (int n = 0; n < 64; n++)
        history[p][n] = (round < p) ? 24'h0 : played_sample(beam, 64 * longint'(round - p) + 16 * beam + n);
    channel_frame(coefficient_sets[set], history, words);
  endfunction

  function automatic bit [SETS-1:0] matching_sets(int beam, int round);
    logic [31:0] words [0:63];
    bit [SETS-1:0] matched;
    for (int set = 0; set < SETS; set++) begin
      model_frame(set, beam, round, words);
      matched[set] = 1;
      for (int k = 0; k < 64; k++)
        if (words[k] !== scoreboard.frame_words[round][beam][k])
          matched[set] = 0;
    end
    return matched;
  endfunction

  // the model must give every frame of the loaded expected streams
  task automatic check_channel_model();
    logic [31:0] words [0:63];
    int differing;
    if (driver.loop_lines == 0)
      fail("bench: the channel model needs a looped stream");
    for (int bank = 0; bank < 2; bank++) begin
      if (!scoreboard.bank_loaded[bank])
        continue;
      differing = 0;
      for (int i = 0; i < scoreboard.expect_frames[bank]; i++) begin
        model_frame(bank, scoreboard.frame_beam[bank][i], scoreboard.frame_round[bank][i], words);
        for (int k = 0; k < 64; k++)
          if (words[k] !== scoreboard.expect_words[bank][1 + 64 * i + k][31:0]) begin
            differing++;
            break;
          end
      end
      if (differing > 0)
        fail($sformatf("bench: the channel model differs from the expected stream of bank %0d in %0d of %0d frames",
                       bank, differing, scoreboard.expect_frames[bank]));
      else
        $display("INFO channel model gives all %0d frames of the expected stream of bank %0d",
                 scoreboard.expect_frames[bank], bank);
    end
  endtask

  // muting seen through SCRUB_STATUS

  localparam int RING_EDGES = 65536;

  // clk_samp clocks for a clk_ring register to reach the datapath
  localparam int MUTE_TRANSFER = 4;

  longint samp_before_ring [0:RING_EDGES-1];

  always @(posedge clk_ring)
    samp_before_ring[int'(ring_edge % RING_EDGES)] = clk_samp ? samp_edge : samp_edge - 1;

  function automatic longint samp_before(longint ring_number);
    return samp_before_ring[int'(ring_number % RING_EDGES)];
  endfunction

  task automatic poll_status(logic [31:0] mask, logic [31:0] value, real timeout_us, string why,
                             output longint before_sample, output longint after_sample,
                             output logic [31:0] status);
    bit found;
    ring.poll(HOP_TOP, SCRUB_STATUS, mask, value, int'(timeout_us * 1000.0 / (6.0 * clocks.ring_period_ns)) + 1,
              before_sample, after_sample, status, found);
    if (!found)
      fail($sformatf("%s: SCRUB_STATUS %08h after %0.1f us, waiting for %08h under mask %08h",
                     why, status, timeout_us, value, mask));
  endtask

  // Mutes of the beam under test in clk_samp edges. A change of the mute
  // state is seen only between two SCRUB_STATUS reads six or seven ring
  // clocks apart and reaches the reorder buffer up to MUTE_TRANSFER clocks
  // after the later read, so the state is open in that span and known
  // outside it.
  localparam int MAX_MUTES = 4;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF;

  int mute_count = 0;
  longint unmuted_through [0:MAX_MUTES-1];
  longint muted_after [0:MAX_MUTES-1];
  longint muted_through [0:MAX_MUTES-1];
  longint unmuted_after [0:MAX_MUTES-1];
  int set_after [0:MAX_MUTES-1];

  // ring edges of the last read with the beam loaded (or of a ring write's
  // effect) and of the first read with it muted
  task automatic open_mute(longint loaded_sample, longint muted_sample, int set);
    if (mute_count == MAX_MUTES) begin
      fail("bench: too many mutes");
      return;
    end
    unmuted_through[mute_count] = samp_before(loaded_sample);
    muted_after[mute_count] = samp_before(muted_sample) + MUTE_TRANSFER;
    muted_through[mute_count] = NEVER;
    unmuted_after[mute_count] = NEVER;
    set_after[mute_count] = set;
    mute_count++;
  endtask

  task automatic close_mute(longint muted_sample, longint loaded_sample);
    muted_through[mute_count - 1] = samp_before(muted_sample);
    unmuted_after[mute_count - 1] = samp_before(loaded_sample) + MUTE_TRANSFER;
  endtask

  // 1 if muted at every edge of the span, 0 if unmuted at every edge, -1 if open
  function automatic int muting_state(longint first, longint last);
    for (int i = 0; i < mute_count; i++)
      if (first > muted_after[i] && last <= muted_through[i])
        return 1;
    for (int i = 0; i < mute_count; i++)
      if (last > unmuted_through[i] && first <= unmuted_after[i])
        return -1;
    return 0;
  endfunction

  // A frame muted at its hand-over or first output must be absent, and one
  // unmuted at both present. The hand-over spans the three edges from the
  // distributor's register to the partition's capture, and the first output
  // is allowed as many stages back to the reorder buffer as on the way in.
  // An emitted frame must equal the model with the set in use at its
  // hand-over and with no other set in play.
  task automatic check_beam_frames(int beam, int last_round, int set_before, bit muted_beam,
                                   string why, output int after_last_mute);
    longint handed_edge;
    longint output_edge;
    int handed;
    int reached;
    int expected;
    bit [SETS-1:0] matched;
    bit [SETS-1:0] in_play;
    string found;
    int compared;
    int open;
    in_play = '0;
    in_play[set_before] = 1;
    for (int i = 0; muted_beam && i < mute_count; i++)
      in_play[set_after[i]] = 1;
    compared = 0;
    open = 0;
    after_last_mute = 0;
    for (int f = 0; f < last_round; f++) begin
      handed_edge = handover_edge(f, beam);
      output_edge = first_output_edge(f, beam);
      handed = muted_beam ? muting_state(handed_edge - 3, handed_edge) : 0;
      reached = muted_beam ? muting_state(output_edge, output_edge + CAPTURE_TO_PARTITION) : 0;
      expected = set_before;
      for (int i = 0; muted_beam && i < mute_count; i++)
        if (handed_edge > muted_through[i])
          expected = set_after[i];
      if (scoreboard.received[f][beam]) begin
        compared++;
        matched = matching_sets(beam, f);
        if (!matched[expected] || (matched & in_play & ~(SETS'(1) << expected)) != 0) begin
          found = "";
          for (int set = 0; set < SETS; set++)
            if (matched[set])
              found = {found, " ", set_name(set), ";"};
          fail($sformatf("round %0d beam %0d handed over at edge %0d: expected %s alone, the frame matches:%s (%s)",
                         f, beam, handed_edge, set_name(expected), found == "" ? " no whole set" : found, why));
        end
        if (handed == 1 || reached == 1)
          fail($sformatf("round %0d beam %0d emitted at edge %0d, muted at its hand-over (edge %0d) or first output (edge %0d) (%s)",
                         f, beam, scoreboard.first_edge[f][beam], handed_edge, output_edge, why));
        if (muted_beam && mute_count > 0 && handed_edge > unmuted_after[mute_count - 1])
          after_last_mute++;
      end else if (handed == 0 && reached == 0) begin
        fail($sformatf("round %0d beam %0d missing, unmuted at its hand-over (edge %0d) and first output (edge %0d) (%s)",
                       f, beam, handed_edge, output_edge, why));
      end
      if (handed < 0 || reached < 0) begin
        open++;
        $display("INFO round %0d beam %0d: hand-over at edge %0d or first output at edge %0d within a mute change, %s",
                 f, beam, handed_edge, output_edge, scoreboard.received[f][beam] ? "emitted" : "not emitted");
      end
    end
    $display("INFO beam %0d: %0d frames emitted in rounds 0 to %0d, each compared with the model; %0d frames within a mute change",
             beam, compared, last_round - 1, open);
  endtask

  task automatic show_mutes(int beam);
    for (int i = 0; i < mute_count; i++)
      $display("INFO beam %0d mute %0d: unmuted through edge %0d, muted from edge %0d through %0d, unmuted from edge %0d",
               beam, i, unmuted_through[i], muted_after[i] + 1, muted_through[i], unmuted_after[i] + 1);
  endtask

  function automatic int rounds_after(int beam, longint edge_number, int count);
    return frame_after(beam, edge_number) + count;
  endfunction

  // bank switch of a running beam in mid-pass, then a ring write to the bank it uses

  task automatic run_bank_switch();
    longint start;
    longint seen;
    longint earlier;
    longint pass_edges;
    longint old_read;
    longint new_read;
    longint write_edge;
    logic [31:0] status;
    int passes;
    int last_round;
    int compared;

    load_golden(0, 512);
    build_coefficient_sets();
    start = samp_edge;
    scrub_enable(4'b0000);
    wait_status(4'hF, 1, 150.0, "first scrub pass", seen, earlier, status);
    pass_edges = seen - start;
    scoreboard.load(0, "workload_expect");
    scoreboard.load(1, "workload_expect_bank1");
    driver.load("workload");
    check_channel_model();
    start_stream(1, 0);
    scoreboard.set_accept(1, 2'b11);
    mute_count = 0;

    // the switch mutes beam 1 at the start of the next pass, not before
    clocks.wait_samp_edge(seen + pass_edges / 2);
    ring.read(HOP_TOP, SCRUB_STATUS, status);
    passes = int'(status[31:16]);
    scrub_enable(4'b0010);
    poll_status(32'hF, 32'hD, 150.0, "pass after the bank switch starts", old_read, new_read, status);
    if (int'(status[31:16]) != passes + 1)
      fail($sformatf("SCRUB_STATUS %08h: beam 1 muted before the pass after the switch (pass count %0d at the switch)",
                     status, passes));
    open_mute(old_read, new_read, SET_BANK1);
    poll_status(32'hF, 32'hF, 150.0, "pass with bank 1 for beam 1", old_read, new_read, status);
    if (int'(status[31:16]) != passes + 2)
      fail($sformatf("SCRUB_STATUS %08h: beam 1 loaded again after %0d passes, expected one whole pass",
                     status, int'(status[31:16]) - passes - 1));
    close_mute(old_read, new_read);

    // a ring write to bank 1 mutes beam 1 at once, past the end of the
    // pass in progress, until a pass that started after it has ended
    clocks.wait_samp_edge(unmuted_after[0] + pass_edges / 4);
    ring.write(HOP_TOP, GOLD_ADDR, 32'(256 + 77));
    ring.write(HOP_TOP, GOLD_WDATA, golden[256 + 77][31:0]);
    write_edge = ring.header_capture_edge + 6;
    ring.read(HOP_TOP, SCRUB_STATUS, status);
    if (status[3:0] != 4'hD)
      fail($sformatf("SCRUB_STATUS %08h right after a ring write to bank 1: beam 1 not muted", status));
    passes = int'(status[31:16]);
    open_mute(write_edge, ring.header_capture_edge + 2, SET_BANK1);
    poll_status(32'hF, 32'hF, 150.0, "pass after the ring write", old_read, new_read, status);
    if (int'(status[31:16]) < passes + 2)
      fail($sformatf("SCRUB_STATUS %08h: beam 1 loaded again by the pass that ran during the ring write", status));
    close_mute(old_read, new_read);
    show_mutes(1);

    last_round = rounds_after(1, unmuted_after[1], 3);
    clocks.wait_samp_edge(scoreboard.frame_edge(last_round, 0) + 64);
    stop_stream();

    scoreboard.require_frames(4'b1101, 0, last_round - 1, "beams that keep bank 0");
    for (int b = 0; b < 4; b++)
      if (b != 1)
        check_beam_frames(b, last_round, SET_BANK0, 0, "beams that keep bank 0", compared);
    check_beam_frames(1, last_round, SET_BANK0, 1, "beam 1 switched to bank 1", compared);
    if (compared < 2)
      fail($sformatf("%0d frames of beam 1 after the last mute, expected 2", compared));
    check_clean_faults();
  endtask

  // bank 0, used by beam 2 alone, rewritten by the ring word by word with
  // bank 1's words while passes run: first word 150 alone, with the pass at
  // about address 100, then the whole bank from the middle of a later pass

  task automatic run_bank_rewrite();
    longint old_read;
    longint new_read;
    longint first_end;
    longint pass_ring;
    longint target;
    longint write_edge;
    bit late;
    logic [31:0] status;
    int passes;
    int last_round;
    int compared;

    load_golden(0, 512);
    build_coefficient_sets();
    scrub_enable(4'b1011);
    poll_status(32'hFFFF_000F, 32'h0001_000F, 150.0, "first scrub pass", old_read, new_read, status);
    first_end = new_read;
    scoreboard.load(0, "workload_expect");
    scoreboard.load(1, "workload_expect_bank1");
    driver.load("workload");
    check_channel_model();
    start_stream(1, 0);
    for (int b = 0; b < 4; b++)
      scoreboard.set_accept(b, (b == 2) ? 2'b11 : 2'b10);
    mute_count = 0;

    // the scrubber's address follows the pass start at a steady rate
    poll_status(32'hFFFF_0000, 32'h0002_0000, 150.0, "second scrub pass", old_read, new_read, status);
    pass_ring = new_read - first_end;
    target = new_read + pass_ring * 100 / 256;
    ring.write(HOP_TOP, GOLD_ADDR, 32'd150);
    ring.write_at(HOP_TOP, GOLD_WDATA, coefficient_sets[SET_BANK1][150], target - 6, late);
    if (late)
      fail($sformatf("bench: the write of word 150 could not be sent for ring edge %0d", target));
    write_edge = target;
    ring.read(HOP_TOP, SCRUB_STATUS, status);
    if (status[3:0] != 4'hB)
      fail($sformatf("SCRUB_STATUS %08h right after a ring write of word 150 of bank 0: expected beam 2 muted alone", status));
    passes = int'(status[31:16]);
    open_mute(write_edge, ring.header_capture_edge + 2, SET_BANK1);
    $display("INFO word 150 of bank 0 written at ring edge %0d, about address %0d of a pass of %0d ring clocks",
             write_edge, (write_edge - new_read) * 256 / pass_ring, pass_ring);

    // the pass in progress carries the new word 150 and must not unmute beam 2
    poll_status(32'hFFFF_000F, {16'(passes + 1), 16'hB}, 60.0, "end of the pass during the write of word 150",
                old_read, new_read, status);

    // the next pass began after word 150 and would unmute beam 2, so the
    // rest of the bank is written from its middle on
    clocks.wait_ring_edge(new_read + pass_ring / 2);
    ring.write(HOP_TOP, GOLD_ADDR, 32'd0);
    for (int a = 0; a < 255; a++)
      ring.write(HOP_TOP, GOLD_WDATA, coefficient_sets[SET_BANK1][a]);
    ring.read(HOP_TOP, SCRUB_STATUS, status);
    if (status[3:0] != 4'hB)
      fail($sformatf("SCRUB_STATUS %08h while bank 0 is rewritten: expected beam 2 muted alone", status));
    passes = int'(status[31:16]);
    ring.write(HOP_TOP, GOLD_WDATA, coefficient_sets[SET_BANK1][255]);
    write_edge = ring.header_capture_edge + 6;
    poll_status(32'hF, 32'hF, 150.0, "pass after the last ring write", old_read, new_read, status);
    if (int'(status[31:16]) < passes + 2)
      fail($sformatf("SCRUB_STATUS %08h: beam 2 loaded again by the pass that ran during the last ring write (pass count %0d before it)",
                     status, passes));
    close_mute(old_read, new_read);
    show_mutes(2);
    $display("INFO bank 0 rewritten by ring edge %0d, beam 2 loaded again by ring edge %0d", write_edge, new_read);
    ring.expect_golden(0, golden_word(coefficient_sets[SET_BANK1][0]), "bank 0 rewritten with bank 1");
    ring.expect_golden(150, golden_word(coefficient_sets[SET_BANK1][150]), "bank 0 rewritten with bank 1");
    ring.expect_golden(255, golden_word(coefficient_sets[SET_BANK1][255]), "bank 0 rewritten with bank 1");

    last_round = rounds_after(2, unmuted_after[0], 3);
    clocks.wait_samp_edge(scoreboard.frame_edge(last_round, 0) + 64);
    stop_stream();

    scoreboard.require_frames(4'b1011, 0, last_round - 1, "beams on bank 1");
    for (int b = 0; b < 4; b++)
      if (b != 2)
        check_beam_frames(b, last_round, SET_BANK1, 0, "beams on bank 1", compared);
    check_beam_frames(2, last_round, SET_BANK0, 1, "beam 2 on bank 0 while the ring rewrites it", compared);
    if (compared < 2)
      fail($sformatf("%0d frames of beam 2 after the rewrite, expected 2", compared));
    check_clean_faults();
  endtask

  // rst_ring_n falls in the clock after the top node passed on a header, so
  // no node may see that frame bit after the release
  task automatic assert_behind_header(int k);
    longint capture_edge;
    logic [8:0] packet [$];
    ring.build(packet, ring.header(0, 0, HOP_BEAM0 + 1), BEAM_ID, 32'h0);
    capture_edge = ring_edge + 3;
    clocks.wait_ring_edge(capture_edge - 2);
    ring.queue_bytes(packet);
    clocks.wait_ring_edge(capture_edge);
    #(4.0 + 5.0 * k);
    clocks.ring_reset_assert();
  endtask

  // the top node captures the header k - 1 clocks after the first edge with
  // rst_ring_n high; the first three meet it in reset and must vanish
  task automatic release_around_header(int k);
    longint release_edge;
    logic [8:0] packet [$];
    ring.build(packet, ring.header(0, 0, HOP_TOP), TOP_ID, 32'h0);
    release_edge = ring_edge + 3;
    fork
      begin
        clocks.wait_ring_edge(release_edge);
        #(3.0 + 2.0 * k);
        clocks.ring_reset_release();
      end
      begin
        clocks.wait_ring_edge(release_edge + k - 2);
        ring.queue_bytes(packet);
      end
    join
    clocks.wait_ring(12);
  endtask

  // resets of either domain at several phases of the coefficient handshake

  task automatic run_handshake();
    longint seen;
    longint earlier;
    longint start;
    logic [31:0] status;
    int rounds;

    load_golden(0, 512);

    // passes cut short by rst_ring_n, each at another phase, and released
    // around a read header
    for (int k = 0; k < 6; k++) begin
      scrub_enable(4'b0000);
      #(500.0 + 47.0 * k);
      assert_behind_header(k);
      #(3 * 40.0 + 7.0 * k);
      release_around_header(k);
      clocks.wait_ring(4);
    end

    // one whole pass with rst_samp_n pulses 1.5 us apart, which meet the word
    // handshake at many phases; clearing the enable lets that pass finish and
    // starts no other
    start = samp_edge;
    scrub_enable(4'b0000);
    for (int k = 0; k < 24; k++) begin
      clocks.wait_samp_edge(start + longint'((3000.0 + 1500.0 * k + 29.0 * k) / clocks.samp_period_ns));
      #(0.5 + 0.9 * k);
      clocks.samp_reset_assert();
      #(3 * clocks.samp_period_ns + 11.0 * k);
      clocks.samp_reset_release();
      if (k == 0)
        ring.write(HOP_TOP, SCRUB_CTRL, 32'h0);
    end
    wait_status(4'hF, 1, 150.0, "pass with rst_samp_n pulses", seen, earlier, status);
    clocks.wait_ring(40);
    ring.expect_register(HOP_TOP, SCRUB_STATUS, 32'hFFFF_001F, 32'h0001_000F);

    scoreboard.load(0, "workload_expect");
    driver.load("workload");
    start_stream(0, 0);
    end_stream();
    check_whole_stream("coefficients after one pass", rounds);
    check_clean_faults();
  endtask

  // short rst_samp_n pulses at many phases of the coefficient handshake

  task automatic run_samp_pulses();
    longint seen;
    longint earlier;
    logic [31:0] status;
    real widths [0:2];
    int passes;
    int rounds;
    load_golden(0, 512);
    scrub_enable(4'b0000);
    wait_status(4'hF, 1, 150.0, "first scrub pass", seen, earlier, status);

    // one clock, two clocks and 3 ns, each at six phases of a clock
    widths = '{clocks.samp_period_ns, 2.0 * clocks.samp_period_ns, 3.0};
    for (int k = 0; k < 18; k++) begin
      clocks.wait_samp(97 + 13 * k);
      #(0.3 + clocks.samp_period_ns * real'(k / 3) / 6.0);
      clocks.samp_reset_assert();
      #(widths[k % 3]);
      clocks.samp_reset_release();
    end
    $display("INFO 18 rst_samp_n pulses of one clock, two clocks and 3 ns during scrubbing");

    ring.read(HOP_TOP, SCRUB_STATUS, status);
    passes = int'(status[31:16]);
    wait_status(4'hF, passes + 2, 150.0, "scrubbing after short rst_samp_n pulses", seen, earlier, status);
    scoreboard.load(0, "workload_expect");
    driver.load("workload");
    start_stream(0, 0);
    end_stream();
    check_whole_stream("after short rst_samp_n pulses", rounds);
    check_clean_faults();
  endtask

  // resets that fall between clock edges while writes are at the SRAM pins,
  // which the pin checks bound to the macros watch

  task automatic plant_writebacks(int first, int count);
    logic [31:0] data;
    data = golden[first][31:0];
    ring.write(HOP_TOP, GOLD_CHECK, {1'b1, 24'b0, secded_check(data)});
    ring.write(HOP_TOP, GOLD_ADDR, 32'(first));
    for (int a = 0; a < count; a++)
      ring.write(HOP_TOP, GOLD_WDATA, data ^ 32'h0000_0400);
    ring.write(HOP_TOP, GOLD_CHECK, 32'h0);
  endtask

  task automatic run_reset_pins();
    longint seen;
    longint earlier;
    longint capture;
    logic [31:0] status;
    logic [31:0] data;
    logic [6:0] check;
    bit late;
    int rounds;
    real pass_ns;
    prepare_golden(pass_ns);
    scoreboard.load(0, "workload_expect");
    driver.load("workload");
    start_stream(1, 0);
    clocks.wait_samp_edge(scoreboard.start_edge + 1200);

    // rst_samp_n in traffic, then in the clearing of the delay lines and frame
    // memory, with coefficient writes at the pins; the samples sent meanwhile
    // are dropped, since each reset comes before the distributor starts again
    for (int k = 0; k < 6; k++) begin
      if (k > 0)
        clocks.wait_samp(150 + 23 * k);
      #(clocks.samp_period_ns * (0.15 + 0.13 * k));
      scoreboard.abandon();
      clocks.samp_reset_assert();
      if (k == 0)
        driver.garbage();
      clocks.wait_samp(3);
      clocks.samp_mid_cycle();
      clocks.samp_reset_release();
    end
    clocks.wait_samp(100);
    stop_stream();

    // rst_ring_n around a ring write of the golden copy
    for (int k = 0; k < 8; k++) begin
      ring.write(HOP_TOP, GOLD_ADDR, 32'(300 + k));
      capture = ring_edge + 4;
      fork
        ring.write_at(HOP_TOP, GOLD_WDATA, golden[300 + k][31:0] ^ 32'h0101_0000, capture, late);
        begin
          clocks.wait_ring_edge(capture + 3 + k);
          #(clocks.ring_period_ns * 0.3 + 2.0 * k);
          clocks.ring_reset_assert();
        end
      join
      clocks.wait_ring(3);
      clocks.ring_mid_cycle();
      clocks.ring_reset_release();
      clocks.wait_ring(8);
      ring.golden_read(300 + k, data, check);
      if ({check, data} != golden[300 + k][38:0] && {check, data} != golden_word(golden[300 + k][31:0] ^ 32'h0101_0000))
        fail($sformatf("golden word %0d reads check %02h data %08h after rst_ring_n during its ring write", 300 + k, check, data));
    end

    // rst_ring_n during scrub write-backs of 64 words with single errors in bank 1
    for (int k = 0; k < 6; k++) begin
      plant_writebacks(256 + 64 * (k % 2), 64);
      scrub_enable(4'b0000);
      #(2012.0 + 11000.0 * (k % 2) + 700.0 * k + 3.3 * k);
      clocks.ring_reset_assert();
      clocks.wait_ring(3);
      clocks.ring_mid_cycle();
      clocks.ring_reset_release();
      clocks.wait_ring(8);
    end

    // the golden copy restored, then every beam must match after a full pass
    load_golden(256, 256);
    for (int k = 0; k < 8; k++)
      ring.expect_golden(300 + k, golden[300 + k], "rewritten");
    scrub_enable(4'b0000);
    wait_status(4'hF, 1, 150.0, "pass after the resets", seen, earlier, status);
    samp_reset_pulse();
    scoreboard.load(0, "workload_expect");
    driver.load("workload");
    start_stream(0, 0);
    end_stream();
    check_whole_stream("after resets at the SRAM pins", rounds);
    check_clean_faults();
  endtask

  // every register of both levels

  task automatic check_reset_values();
    ring.expect_register(HOP_TOP, TOP_ID, 32'hFFFF_FFFF, TOP_ID_VALUE);
    ring.expect_register(HOP_TOP, SCRUB_CTRL, 32'hF1, 32'h0);
    ring.expect_register(HOP_TOP, SCRUB_STATUS, 32'hFFFF_FFFF, 32'h0);
    ring.expect_register(HOP_TOP, SCRUB_ERRORS, 32'hFFFF_FFFF, 32'h0);
    ring.expect_register(HOP_TOP, DED_ADDR, 32'hFFFF_FFFF, 32'h0);
    ring.expect_register(HOP_TOP, GOLD_ADDR, 32'h1FF, 32'h0);
    ring.expect_register(HOP_TOP, GOLD_CHECK, 32'h8000_007F, 32'h0);
    ring.expect_register(HOP_TOP, GOLD_RDATA, 32'hFFFF_FFFF, 32'h0);
    ring.expect_register(HOP_TOP, GOLD_RCHECK, 32'h7F, 32'h0);
    ring.expect_register(HOP_TOP, FAULT_FLAGS, 32'h001F_FFFF, 32'h0);
    ring.expect_register(HOP_TOP, FAULT_MASK, 32'h001F_FFFF, 32'h0);
    ring.expect_register(HOP_TOP, FAULT_COUNT, 32'hFFFF_FFFF, 32'h0);
    for (int b = 0; b < 4; b++) begin
      ring.expect_register(HOP_BEAM0 + b, BEAM_ID, 32'hFFFF_FFFF, BEAM_ID_VALUE);
      ring.expect_register(HOP_BEAM0 + b, CHECK_ENABLE, 32'hF, 32'hF);
      ring.expect_register(HOP_BEAM0 + b, TOL_ENERGY, 32'hFFFF_FFFF, reset_tol_energy);
      ring.expect_register(HOP_BEAM0 + b, TOL_CHECKSUM, 32'hFFFF_FFFF, reset_tol_checksum);
      ring.expect_register(HOP_BEAM0 + b, INJECT, 32'h1F, 32'h0);
      ring.expect_register(HOP_BEAM0 + b, FRAME_COUNT, 32'hFFFF_FFFF, 32'h0);
      ring.expect_register(HOP_BEAM0 + b, FAIL_COUNT, 32'hFFFF_FFFF, 32'h0);
      ring.expect_register(HOP_BEAM0 + b, SAT_COUNT, 32'hFFFF_FFFF, 32'h0);
      ring.expect_register(HOP_BEAM0 + b, LAST_VERDICT, 32'hF, 32'h0);
    end
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [7:0] head;
    logic [8:0] packet [$];
    logic [8:0] cut [$];
    logic [31:0] flag;
    logic [7:0] unused_top [0:8];
    logic [7:0] unused_beam [0:6];
    longint rise;
    bit low;

    check_reset_values();

    // read and write
    ring.write_read(HOP_TOP, SCRUB_CTRL, 32'hF1, 32'hF0);
    ring.write_read(HOP_TOP, SCRUB_CTRL, 32'hF1, 32'h50);
    ring.write_read(HOP_TOP, SCRUB_CTRL, 32'hF1, 32'hA0);
    ring.write_read(HOP_TOP, SCRUB_CTRL, 32'hF1, 32'h00);
    ring.write_read(HOP_TOP, GOLD_ADDR, 32'h1FF, 32'h1A5);
    ring.write_read(HOP_TOP, GOLD_ADDR, 32'h1FF, 32'h05A);
    ring.write_read(HOP_TOP, GOLD_ADDR, 32'h1FF, 32'h000);
    ring.write_read(HOP_TOP, GOLD_CHECK, 32'h8000_007F, 32'h8000_0055);
    ring.write_read(HOP_TOP, GOLD_CHECK, 32'h8000_007F, 32'h0000_002A);
    ring.write_read(HOP_TOP, GOLD_CHECK, 32'h8000_007F, 32'h0);
    ring.write_read(HOP_TOP, FAULT_MASK, 32'h001F_FFFF, 32'h0015_5555);
    ring.write_read(HOP_TOP, FAULT_MASK, 32'h001F_FFFF, 32'h000A_AAAA);
    ring.write_read(HOP_TOP, FAULT_MASK, 32'h001F_FFFF, 32'h0);
    for (int b = 0; b < 4; b++) begin
      ring.write(HOP_BEAM0 + b, CHECK_ENABLE, 32'(b + 3) & 32'hF);
      ring.write(HOP_BEAM0 + b, TOL_ENERGY, 32'h1234_5678 ^ (32'(b) << 28));
      ring.write(HOP_BEAM0 + b, TOL_CHECKSUM, 32'hEDCB_A987 ^ (32'(b) << 4));
    end
    for (int b = 0; b < 4; b++) begin
      ring.expect_register(HOP_BEAM0 + b, CHECK_ENABLE, 32'hF, 32'(b + 3) & 32'hF);
      ring.expect_register(HOP_BEAM0 + b, TOL_ENERGY, 32'hFFFF_FFFF, 32'h1234_5678 ^ (32'(b) << 28));
      ring.expect_register(HOP_BEAM0 + b, TOL_CHECKSUM, 32'hFFFF_FFFF, 32'hEDCB_A987 ^ (32'(b) << 4));
    end
    for (int b = 0; b < 4; b++) begin
      ring.write_read(HOP_BEAM0 + b, CHECK_ENABLE, 32'hF, 32'hF);
      ring.write_read(HOP_BEAM0 + b, TOL_ENERGY, 32'hFFFF_FFFF, reset_tol_energy);
      ring.write_read(HOP_BEAM0 + b, TOL_CHECKSUM, 32'hFFFF_FFFF, reset_tol_checksum);
    end

    // read-only registers ignore writes
    ring.write(HOP_TOP, TOP_ID, 32'hFFFF_FFFF);
    ring.write(HOP_TOP, SCRUB_STATUS, 32'hFFFF_FFFF);
    ring.write(HOP_TOP, SCRUB_ERRORS, 32'hFFFF_FFFF);
    ring.write(HOP_TOP, DED_ADDR, 32'hFFFF_FFFF);
    ring.write(HOP_TOP, GOLD_RDATA, 32'hFFFF_FFFF);
    ring.write(HOP_TOP, GOLD_RCHECK, 32'hFFFF_FFFF);
    ring.write(HOP_TOP, FAULT_COUNT, 32'hFFFF_FFFF);
    for (int b = 0; b < 4; b++) begin
      ring.write(HOP_BEAM0 + b, BEAM_ID, 32'hFFFF_FFFF);
      ring.write(HOP_BEAM0 + b, FRAME_COUNT, 32'hFFFF_FFFF);
      ring.write(HOP_BEAM0 + b, FAIL_COUNT, 32'hFFFF_FFFF);
      ring.write(HOP_BEAM0 + b, SAT_COUNT, 32'hFFFF_FFFF);
      ring.write(HOP_BEAM0 + b, LAST_VERDICT, 32'hFFFF_FFFF);
    end

    // unused addresses read 0 and ignore writes
    unused_top = '{8'h0B, 8'h0C, 8'h0F, 8'h13, 8'h1F, 8'h20, 8'h7F, 8'h80, 8'hFF};
    unused_beam = '{8'h09, 8'h0F, 8'h10, 8'h12, 8'h40, 8'h80, 8'hFF};
    foreach (unused_top[i]) begin
      ring.write(HOP_TOP, unused_top[i], 32'hFFFF_FFFF);
      ring.expect_register(HOP_TOP, unused_top[i], 32'hFFFF_FFFF, 32'h0);
    end
    for (int b = 0; b < 4; b++)
      foreach (unused_beam[i]) begin
        ring.write(HOP_BEAM0 + b, unused_beam[i], 32'hFFFF_FFFF);
        ring.expect_register(HOP_BEAM0 + b, unused_beam[i], 32'hFFFF_FFFF, 32'h0);
      end
    check_reset_values();

    // packets that no node serves
    for (int hop = 5; hop < 8; hop++) begin
      ring.read_header(ring.header(0, 0, hop), TOP_ID, data, head);
      if (head[6] !== 1'b0 || int'(head[5:3]) != hop - 5 || data !== 32'h0)
        fail($sformatf("read with hop %0d returned header %02h data %08h", hop, head, data));
      ring.write(hop, CHECK_ENABLE, 32'h0);
      ring.write(hop, SCRUB_CTRL, 32'hF0);
    end
    ring.read_header(ring.header(0, 1, 0), TOP_ID, data, head);
    if (head !== ring.header(0, 1, 0) || data !== 32'h0)
      fail($sformatf("read with done set returned header %02h data %08h", head, data));
    ring.build(packet, ring.header(1, 1, 0), SCRUB_CTRL, 32'hF0);
    ring.send(packet);
    ring.build(packet, ring.header(1, 1, 1), CHECK_ENABLE, 32'h0);
    ring.send(packet);

    // a write cut by the next header has no effect
    for (int keep = 2; keep < 6; keep++) begin
      ring.build(cut, ring.header(1, 0, HOP_BEAM0 + 1), CHECK_ENABLE, 32'h0);
      ring.build(packet, ring.header(1, 0, HOP_TOP), GOLD_ADDR, 32'(keep));
      while (cut.size() > keep)
        void'(cut.pop_back());
      foreach (packet[i])
        cut.push_back(packet[i]);
      ring.send(cut);
    end
    ring.build(cut, ring.header(1, 0, HOP_TOP), SCRUB_CTRL, 32'hF0);
    void'(cut.pop_back());
    ring.build(packet, ring.header(0, 0, HOP_TOP), TOP_ID, 32'h0);
    foreach (packet[i])
      cut.push_back(packet[i]);
    ring.send(cut);
    ring.expect_register(HOP_TOP, GOLD_ADDR, 32'h1FF, 32'd5);
    ring.write(HOP_TOP, GOLD_ADDR, 32'h0);
    check_reset_values();

    // golden copy access: coded writes, raw writes, raw reads, address steps
    ring.write(HOP_TOP, GOLD_ADDR, 32'h010);
    ring.write(HOP_TOP, GOLD_WDATA, 32'hDEAD_BEEF);
    ring.write(HOP_TOP, GOLD_WDATA, 32'h0000_0001);
    ring.write(HOP_TOP, GOLD_WDATA, 32'h8000_0000);
    ring.expect_register(HOP_TOP, GOLD_ADDR, 32'h1FF, 32'h013);
    ring.write(HOP_TOP, GOLD_CHECK, 32'h8000_0055);
    ring.write(HOP_TOP, GOLD_WDATA, 32'h1357_9BDF);
    ring.write(HOP_TOP, GOLD_CHECK, 32'h0000_002A);
    ring.write(HOP_TOP, GOLD_WDATA, 32'h2468_ACE0);
    ring.write(HOP_TOP, GOLD_ADDR, 32'h010);
    ring.write(HOP_TOP, GOLD_CMD, 32'h1);
    ring.idle(8);
    ring.expect_register(HOP_TOP, GOLD_RDATA, 32'hFFFF_FFFF, 32'hDEAD_BEEF);
    ring.expect_register(HOP_TOP, GOLD_RCHECK, 32'h7F, 32'(secded_check(32'hDEAD_BEEF)));
    ring.expect_register(HOP_TOP, GOLD_ADDR, 32'h1FF, 32'h011);
    ring.write(HOP_TOP, GOLD_CMD, 32'h0);
    ring.idle(8);
    ring.expect_register(HOP_TOP, GOLD_ADDR, 32'h1FF, 32'h011);
    ring.expect_register(HOP_TOP, GOLD_RDATA, 32'hFFFF_FFFF, 32'hDEAD_BEEF);
    ring.expect_golden(32'h011, golden_word(32'h0000_0001), "coded write");
    ring.expect_golden(32'h012, golden_word(32'h8000_0000), "coded write");
    ring.expect_golden(32'h013, {25'b0, 7'h55, 32'h1357_9BDF}, "raw write");
    ring.expect_golden(32'h014, golden_word(32'h2468_ACE0), "coded write with raw mode off");
    ring.write(HOP_TOP, GOLD_ADDR, 32'h1FF);
    ring.write(HOP_TOP, GOLD_WDATA, 32'h0F0F_0F0F);
    ring.expect_register(HOP_TOP, GOLD_ADDR, 32'h1FF, 32'h000);
    ring.expect_golden(32'h1FF, golden_word(32'h0F0F_0F0F), "coded write at the last address");
    ring.expect_register(HOP_TOP, GOLD_ADDR, 32'h1FF, 32'h000);
    ring.write(HOP_TOP, GOLD_CHECK, 32'h0);

    // an input fault flag: fault_irq, mask, write 1 to clear
    driver.load("workload");
    clocks.wait_samp_edge(clocks.samp_release_edge + START_CLOCKS + 16);
    monitor.allow(1);
    driver.stim[1 + 4] = driver.stim[1 + 3];
    driver.stim[1 + 3] = driver.stim[1 + 2];
    driver.lines = 5;
    driver.play(0);
    clocks.wait_samp(8);
    flag = 32'(1) << flag_bit(2, CLASS_INPUT);
    monitor.wait_rise(samp_edge + 40, rise);
    if (rise < 0)
      fail("no fault_irq after a repeated sample of beam 2");
    clocks.wait_ring(17);
    ring.expect_register(HOP_TOP, FAULT_FLAGS, 32'h001F_FFFF, flag);
    ring.expect_register(HOP_TOP, FAULT_COUNT, 32'hFFFF_FFFF, 32'h0);
    ring.write(HOP_TOP, FAULT_MASK, flag);
    clocks.wait_samp(60);
    if (fault_irq !== 1'b0)
      fail("fault_irq high with its only flag masked");
    ring.write_read(HOP_TOP, FAULT_MASK, 32'h001F_FFFF, 32'h001F_FFFF ^ flag);
    clocks.wait_samp(60);
    if (fault_irq !== 1'b1)
      fail("fault_irq low with an unmasked flag set");
    ring.write(HOP_TOP, FAULT_MASK, 32'h0);
    ring.write(HOP_TOP, FAULT_FLAGS, 32'h000F_BFFF);
    ring.idle(20);
    ring.expect_register(HOP_TOP, FAULT_FLAGS, 32'h001F_FFFF, flag);
    ring.write(HOP_TOP, FAULT_FLAGS, flag);
    monitor.wait_low(samp_edge + 400, low);
    if (!low)
      fail("fault_irq still high after its flag was cleared");
    monitor.allow(0);
    ring.idle(20);
    ring.expect_register(HOP_TOP, FAULT_FLAGS, 32'h001F_FFFF, 32'h0);
  endtask

  // both resets released as at power-up, the ring first

  task automatic release_resets();
    clocks.wait_ring(3);
    clocks.ring_mid_cycle();
    clocks.ring_reset_release();
    clocks.wait_samp(3);
    clocks.samp_mid_cycle();
    clocks.samp_reset_release();
    clocks.wait_samp(4);
    monitor.start();
    clocks.wait_ring_edge(clocks.ring_release_edge + 4);
  endtask

  // Both resets between two parts of a run, so that the next part starts
  // from the reset values as after power-up. The golden copy and the
  // coefficient memories keep their words, so each part loads the golden copy.
  task automatic restart(string part);
    $display("INFO run %s: part %s from edge %0d, %0d frames compared so far",
             test_name, part, samp_edge, scoreboard.frames_checked);
    driver.stop();
    scoreboard.abandon();
    for (int b = 0; b < 4; b++)
      scoreboard.set_accept(b, 2'b01);
    monitor.allow(0);
    clocks.ring_mid_cycle();
    clocks.ring_reset_assert();
    clocks.samp_mid_cycle();
    clocks.samp_reset_assert();
    release_resets();
  endtask

  // resets in test mode

  localparam int CONFIG_REGISTERS = 16;

  // clk_ring registers of both levels with a stated reset value, and the bits compared
  int config_hop [0:CONFIG_REGISTERS-1];
  logic [7:0] config_address [0:CONFIG_REGISTERS-1];
  logic [31:0] config_mask [0:CONFIG_REGISTERS-1];
  logic [31:0] config_reset [0:CONFIG_REGISTERS-1];

  int config_count = 0;

  function automatic void add_configuration(int hop, logic [7:0] address, logic [31:0] mask, logic [31:0] reset_value);
    config_hop[config_count] = hop;
    config_address[config_count] = address;
    config_mask[config_count] = mask;
    config_reset[config_count] = reset_value;
    config_count++;
  endfunction

  // SCRUB_CTRL keeps the scrubber off, and FAULT_MASK leaves beam 2's
  // input flag unmasked, so that fault_irq shows it
  function automatic void list_configuration();
    config_count = 0;
    add_configuration(HOP_TOP, SCRUB_CTRL, 32'h0000_00F0, 32'h0);
    add_configuration(HOP_TOP, GOLD_ADDR, 32'h0000_01FF, 32'h0);
    add_configuration(HOP_TOP, GOLD_CHECK, 32'h8000_007F, 32'h0);
    add_configuration(HOP_TOP, FAULT_MASK, 32'h001F_FFFF & ~(32'(1) << flag_bit(2, CLASS_INPUT)), 32'h0);
    for (int b = 0; b < 4; b++) begin
      add_configuration(HOP_BEAM0 + b, CHECK_ENABLE, 32'hF, 32'hF);
      add_configuration(HOP_BEAM0 + b, TOL_ENERGY, 32'hFFFF_FFFF, reset_tol_energy);
      add_configuration(HOP_BEAM0 + b, TOL_CHECKSUM, 32'hFFFF_FFFF, reset_tol_checksum);
    end
  endfunction

  // two sets of values, each unlike the reset value in every register
  function automatic logic [31:0] config_value(int index, int variant);
    logic [31:0] value;
    value = (variant == 0) ? 32'h3A5C_96E1 : 32'hC5A3_691E;
    value = (value ^ (32'(index) * 32'h0111_1111)) & config_mask[index];
    if (value == (config_reset[index] & config_mask[index]))
      value ^= config_mask[index] & (~config_mask[index] + 32'd1);
    return value;
  endfunction

  task automatic write_configuration(int variant);
    for (int i = 0; i < config_count; i++)
      ring.write(config_hop[i], config_address[i], config_value(i, variant));
  endtask

  // variant -1 stands for the reset values
  task automatic check_configuration(int variant, string why);
    logic [31:0] expected;
    logic [31:0] data;
    for (int i = 0; i < config_count; i++) begin
      expected = (variant < 0) ? config_reset[i] : config_value(i, variant);
      ring.read(config_hop[i], config_address[i], data);
      if ((data & config_mask[i]) !== (expected & config_mask[i]))
        fail($sformatf("%s reads %08h %s, expected %08h under mask %08h",
                       ring.register_name(config_hop[i], config_address[i]), data, why,
                       expected & config_mask[i], config_mask[i]));
    end
  endtask

  // test_mode changes with both resets low and both clocks stopped, away from every edge
  task automatic set_test_mode(bit level);
    clocks.clocks_stop();
    test_mode = level;
    ring.direct_reset = level;
    #20.0;
    clocks.clocks_start();
  endtask

  // idle bytes of a known value fill the ring, then rst_ring_n falls with
  // both clocks stopped and ring_out must read a zero byte before any edge
  task automatic ring_reset_assert_stopped();
    logic [8:0] pattern [$];
    for (int i = 0; i < 8; i++)
      pattern.push_back({1'b0, 8'h5A});
    ring.acquire();
    clocks.ring_mid_cycle();
    ring.queue_bytes(pattern);
    clocks.wait_ring(6);
    clocks.ring_mid_cycle();
    clocks.clocks_stop();
    if ({ring_out_frame, ring_out_data} !== 9'h05A)
      fail($sformatf("bench: ring_out %b %02h before rst_ring_n, expected the idle byte 5a",
                     ring_out_frame, ring_out_data));
    clocks.ring_reset_assert();
    #20.0;
    if ({ring_out_frame, ring_out_data} !== 9'h000)
      fail($sformatf("ring_out %b %02h 20 ns after rst_ring_n fell in test mode, expected a zero byte at once",
                     ring_out_frame, ring_out_data));
    clocks.clocks_start();
    ring.busy = 0;
  endtask

  // rst_ring_n rises with both clocks stopped, while the top node's input
  // holds a read header, so the first clk_ring edge after the release
  // brings the header in
  task automatic ring_reset_release_with_read(int hop, logic [7:0] address, output logic [7:0] head,
                                              output logic [31:0] data);
    logic [8:0] packet [$];
    longint header_edge;
    int slot;
    ring.build(packet, ring.header(0, 0, hop), address, 32'h0);
    ring.acquire();
    clocks.ring_mid_cycle();
    header_edge = ring_edge + 2;
    ring.queue_bytes(packet);
    clocks.ring_mid_cycle();
    clocks.clocks_stop();
    clocks.ring_reset_release();
    #20.0;
    clocks.clocks_start();
    if (clocks.ring_release_edge != header_edge)
      fail($sformatf("bench: header at ring edge %0d, first edge after the release %0d",
                     header_edge, clocks.ring_release_edge));
    $display("INFO rst_ring_n released in test mode before ring edge %0d, which brings in a read header", header_edge);
    clocks.wait_ring_edge(header_edge + RING_NODES + 6);
    slot = int'((header_edge + RING_NODES) % tb_ring_agent::DEPTH);
    head = ring.emitted[slot][7:0];
    for (int i = 0; i < 4; i++)
      data[8 * i +: 8] = ring.emitted[(slot + 2 + i) % tb_ring_agent::DEPTH][7:0];
    ring.busy = 0;
  endtask

  // one rotation with beam 2's sample sent twice
  task automatic send_repeated_sample();
    int tags [0:4];
    tags = '{0, 1, 2, 2, 3};
    driver.lines = 5;
    for (int i = 0; i < 5; i++)
      driver.stim[1 + i] = {5'b0, 1'b1, 2'(tags[i]), 24'h5A5 * 24'(i + 1)};
    driver.play(0);
    while (driver.playing())
      @(posedge clk_samp);
  endtask

  task automatic run_test_reset();
    real pass_ns;
    logic [31:0] flag;
    logic [31:0] data;
    logic [7:0] head;
    flag = 32'(1) << flag_bit(2, CLASS_INPUT);
    list_configuration();

    // functional mode. The SRAMs keep their last read data through test mode, so a rotation
    // with the coefficients loaded leaves known data there for the test-mode rotation.
    prepare_golden(pass_ns);
    clocks.wait_samp_edge(clocks.samp_release_edge + START_CLOCKS + 16);
    monitor.allow(1);
    send_repeated_sample();
    clocks.wait_samp(8);
    clocks.wait_ring(9);
    ring.expect_register(HOP_TOP, FAULT_FLAGS, 32'h001F_FFFF, flag);
    write_configuration(0);
    check_configuration(0, "after its write in the functional mode");

    // session start: both resets low, both clocks running, then test_mode and the resets rise
    clocks.ring_mid_cycle();
    clocks.ring_reset_assert();
    clocks.samp_mid_cycle();
    clocks.samp_reset_assert();
    clocks.wait_ring(8);
    set_test_mode(1'b1);
    clocks.clocks_stop();
    clocks.ring_reset_release();
    clocks.samp_reset_release();
    #20.0;
    clocks.clocks_start();
    check_configuration(-1, "after both resets in test mode");
    ring.expect_register(HOP_TOP, FAULT_FLAGS, 32'h001F_FFFF, 32'h0);
    write_configuration(1);
    check_configuration(1, "after its write in test mode");

    // an input fault, which only rst_samp_n clears
    clocks.wait_samp_edge(clocks.samp_release_edge + START_CLOCKS + 16);
    monitor.allow(1);
    send_repeated_sample();
    clocks.wait_samp(8);
    clocks.wait_ring(9);
    ring.expect_register(HOP_TOP, FAULT_FLAGS, 32'h001F_FFFF, flag);
    if (fault_irq !== 1'b1)
      fail("fault_irq low in test mode with beam 2's input flag set");

    // rst_ring_n for three clk_ring clocks, then a read in the first clock after its release
    ring_reset_assert_stopped();
    clocks.wait_ring(3);
    ring_reset_release_with_read(HOP_BEAM0, CHECK_ENABLE, head, data);
    if (head !== ring.header(0, 1, 0) || data[3:0] !== 4'hF)
      fail($sformatf("read of partition 0 CHECK_ENABLE in the first clk_ring clock after rst_ring_n in test mode returned header %02h data %08h, expected header %02h and 0000000f",
                     head, data, ring.header(0, 1, 0)));
    check_configuration(-1, "right after rst_ring_n in test mode");
    ring.expect_register(HOP_TOP, FAULT_FLAGS, 32'h001F_FFFF, flag);
    if (fault_irq !== 1'b1)
      fail("fault_irq fell with rst_ring_n in test mode");

    // rst_samp_n for nine clk_ring clocks, long enough for the ring's view of the flags
    write_configuration(0);
    check_configuration(0, "after its write in test mode");
    clocks.clocks_stop();
    clocks.samp_reset_assert();
    #20.0;
    if (fault_irq !== 1'b0)
      fail("fault_irq still high 20 ns after rst_samp_n fell in test mode");
    clocks.clocks_start();
    clocks.wait_ring(9);
    clocks.clocks_stop();
    clocks.samp_reset_release();
    #20.0;
    clocks.clocks_start();
    monitor.allow(0);
    ring.expect_register(HOP_TOP, FAULT_FLAGS, 32'h001F_FFFF, 32'h0);
    check_configuration(0, "after rst_samp_n alone in test mode");

    // session end: both resets low and both clocks running while test_mode falls
    clocks.clocks_stop();
    clocks.ring_reset_assert();
    clocks.samp_reset_assert();
    #20.0;
    clocks.clocks_start();
    clocks.wait_ring(8);
    set_test_mode(1'b0);
    release_resets();
    ring.expect_register(HOP_BEAM0, CHECK_ENABLE, 32'hF, 32'hF);
    ring.write_read(HOP_BEAM0, TOL_ENERGY, 32'hFFFF_FFFF, 32'h0F1E_2D3C);
    ring.expect_register(HOP_TOP, FAULT_FLAGS, 32'h001F_FFFF, 32'h0);
  endtask

  // each run is a process of its own, started once both resets are released
  bit ready = 0;

  initial begin
    ring = new(ring_port);
    ring.start();
    for (int b = 0; b < 4; b++)
      fail_counts[b] = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("INFO run %s, clk_samp period %0.3f ns", test_name, clocks.samp_period_ns);
    read_tolerances();
    read_golden_file();

    release_resets();
    if (!(test_name inside {"workload", "faults", "reset_samp", "reset_ring", "scrub", "bank_switch",
                            "input_faults", "full_scale", "registers", "handshake", "limits",
                            "test_reset"})) begin
      fail({"unknown run ", test_name});
      finish();
    end
    ready = 1;
  end

  initial begin
    wait (ready);
    if (test_name == "workload") begin
      run_workload();
      finish();
    end
  end

  initial begin
    wait (ready);
    if (test_name == "faults") begin
      run_faults();
      finish();
    end
  end

  initial begin
    wait (ready);
    if (test_name == "reset_samp") begin
      run_reset_samp();
      restart("samp_pulses");
      run_samp_pulses();
      finish();
    end
  end

  initial begin
    wait (ready);
    if (test_name == "reset_ring") begin
      run_reset_ring();
      restart("reset_pins");
      run_reset_pins();
      finish();
    end
  end

  initial begin
    wait (ready);
    if (test_name == "scrub") begin
      run_scrub();
      finish();
    end
  end

  initial begin
    wait (ready);
    if (test_name == "bank_switch") begin
      run_bank_switch();
      restart("bank_rewrite");
      run_bank_rewrite();
      finish();
    end
  end

  initial begin
    wait (ready);
    if (test_name == "input_faults") begin
      run_input_faults();
      finish();
    end
  end

  initial begin
    wait (ready);
    if (test_name == "full_scale") begin
      run_full_scale();
      finish();
    end
  end

  initial begin
    wait (ready);
    if (test_name == "registers") begin
      run_registers();
      finish();
    end
  end

  initial begin
    wait (ready);
    if (test_name == "handshake") begin
      run_handshake();
      finish();
    end
  end

  initial begin
    wait (ready);
    if (test_name == "limits") begin
      run_limits();
      finish();
    end
  end

  initial begin
    wait (ready);
    if (test_name == "test_reset") begin
      run_test_reset();
      finish();
    end
  end

  initial begin
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
    finish();
  end

endmodule
