`timescale 1ns / 1ps

module tb_registers_samp;

  localparam logic [3:0]  ENABLE_RESET = 4'hF;
  localparam logic [31:0] TOL_ENERGY_RESET = 32'h0100_0000;
  localparam logic [31:0] TOL_CHECKSUM_RESET = 32'h0020_0000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        config_rst_n = 1'b0;
  logic [3:0]  check_enable_ring = ENABLE_RESET;
  logic [31:0] tol_energy_ring = TOL_ENERGY_RESET;
  logic [31:0] tol_checksum_ring = TOL_CHECKSUM_RESET;
  logic        tolerance_toggle_ring = 1'b0;
  logic [4:0]  inject_armed_ring = 5'd0;
  logic [4:0]  inject_done;
  logic        count_request_ring = 1'b0;
  logic        count_ack;
  logic [31:0] frame_snapshot;
  logic [31:0] fail_snapshot;
  logic [31:0] sat_snapshot;
  logic [3:0]  verdict_snapshot;
  logic        chk_valid = 1'b0;
  logic [3:0]  chk_fail = 4'd0;
  logic        br_saturated = 1'b0;
  logic [3:0]  check_enable;
  logic [31:0] tol_energy;
  logic [31:0] tol_checksum;
  logic [4:0]  inject_arm;

  int          errors = 0;
  longint      edge_count = 0;

  always #3.7035 clk = ~clk;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  beam_registers_samp dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .config_rst_n          (config_rst_n),
    .check_enable_ring     (check_enable_ring),
    .tol_energy_ring       (tol_energy_ring),
    .tol_checksum_ring     (tol_checksum_ring),
    .tolerance_toggle_ring (tolerance_toggle_ring),
    .inject_armed_ring     (inject_armed_ring),
    .inject_done           (inject_done),
    .count_request_ring    (count_request_ring),
    .count_ack             (count_ack),
    .frame_snapshot        (frame_snapshot),
    .fail_snapshot         (fail_snapshot),
    .sat_snapshot          (sat_snapshot),
    .verdict_snapshot      (verdict_snapshot),
    .chk_valid             (chk_valid),
    .chk_fail              (chk_fail),
    .br_saturated          (br_saturated),
    .check_enable          (check_enable),
    .tol_energy            (tol_energy),
    .tol_checksum          (tol_checksum),
    .inject_arm            (inject_arm),
    .inject_applied        (5'd0)
  );

  task automatic error(input string message);
    $display("ERROR %0.3f ns: %s", $realtime, message);
    errors++;
  endtask

  // counters

  logic [31:0] frames_expected = '0;
  logic [31:0] fails_expected = '0;
  logic [31:0] saturations_expected = '0;
  logic [3:0]  verdict_expected = '0;

  function automatic logic [31:0] saturating_add(input logic [31:0] value, input int count);
    longint sum;
    sum = longint'(value) + longint'(count);
    return (sum > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : 32'(sum);
  endfunction

  // verdicts and saturations arrive in clk_samp, inputs change after the falling edge
  task automatic events(input int verdicts, input int failing, input int saturations);
    for (int k = 0; k < verdicts || k < saturations; k++) begin
      @(negedge clk);
      chk_valid = k < verdicts;
      chk_fail = (k < failing) ? 4'(k % 15 + 1) : 4'd0;
      br_saturated = k < saturations;
      if (chk_valid)
        verdict_expected = chk_fail;
      @(negedge clk);
      chk_valid = 1'b0;
      br_saturated = 1'b0;
      repeat (k % 3) @(negedge clk);
    end
    frames_expected = saturating_add(frames_expected, verdicts);
    fails_expected = saturating_add(fails_expected, failing);
    saturations_expected = saturating_add(saturations_expected, saturations);
  endtask

  // a long run is stood in for by loading the counters, as the ring could never wait for it
  logic [31:0] frames_loaded;
  logic [31:0] fails_loaded;
  logic [31:0] saturations_loaded;

  task automatic preload(input logic [31:0] frames, input logic [31:0] fails, input logic [31:0] saturations);
    @(negedge clk);
    frames_loaded = frames;
    fails_loaded = fails;
    saturations_loaded = saturations;
    force dut.frame_count = frames_loaded;
    force dut.fail_count = fails_loaded;
    force dut.sat_count = saturations_loaded;
    @(negedge clk);
    release dut.frame_count;
    release dut.fail_count;
    release dut.sat_count;
    frames_expected = frames;
    fails_expected = fails;
    saturations_expected = saturations;
  endtask

  // one copy request from the ring side, as its toggle arrives at any phase of clk_samp
  task automatic snapshot(input string why);
    logic acknowledge;
    acknowledge = count_ack;
    #1.3;
    count_request_ring = ~count_request_ring;
    repeat (8) @(posedge clk);
    #0.1;
    if (count_ack !== count_request_ring)
      error($sformatf("%s: count_ack %b eight clocks after the request toggled to %b", why, count_ack,
                      count_request_ring));
    if (frame_snapshot !== frames_expected)
      error($sformatf("%s: frame count %08h, expected %08h", why, frame_snapshot, frames_expected));
    if (fail_snapshot !== fails_expected)
      error($sformatf("%s: fail count %08h, expected %08h", why, fail_snapshot, fails_expected));
    if (sat_snapshot !== saturations_expected)
      error($sformatf("%s: saturation count %08h, expected %08h", why, sat_snapshot, saturations_expected));
    if (verdict_snapshot !== verdict_expected)
      error($sformatf("%s: last verdict %04b, expected %04b", why, verdict_snapshot, verdict_expected));
  endtask

  task automatic check_counters();
    logic [31:0] patterns [4];
    patterns = '{32'hAAAA_AAAA, 32'h5555_5555, 32'h03FF_FFF0, 32'hFFFF_FFFB};

    snapshot("after reset");
    events(40, 17, 25);
    snapshot("first events");

    // every bit of each counter holds between events, and the counters stop at all ones
    foreach (patterns[i]) begin
      preload(patterns[i], ~patterns[i], patterns[i] ^ 32'h0F0F_0F0F);
      repeat (20) @(negedge clk);
      snapshot($sformatf("pattern %08h held", patterns[i]));
      events(6, 6, 6);
      repeat (5) @(negedge clk);
      snapshot($sformatf("pattern %08h counted on", patterns[i]));
    end

    preload(32'hFFFF_FFFD, 32'hFFFF_FFFE, 32'hFFFF_FFFC);
    events(9, 9, 9);
    snapshot("saturated");

    // a clk_samp reset clears the counters
    @(negedge clk);
    rst_n = 1'b0;
    frames_expected = '0;
    fails_expected = '0;
    saturations_expected = '0;
    verdict_expected = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    count_request_ring = 1'b0;
    repeat (4) @(negedge clk);
    snapshot("after a second reset");
  endtask

  // tolerances and enables: reference model of the ring side and of the clk_samp copy

  logic [3:0]  enable_model = ENABLE_RESET;
  logic [31:0] energy_model = TOL_ENERGY_RESET;
  logic [31:0] checksum_model = TOL_CHECKSUM_RESET;
  longint      toggle_edge = -1;
  logic [31:0] energy_pending;
  logic [31:0] checksum_pending;

  // the copy takes the ring value only after the toggle has passed the two synchronizer
  // registers: not before the third clk_samp edge after the toggle, and by the fourth
  always @(posedge clk) begin
    #0.1;
    if (toggle_edge >= 0 && edge_count - toggle_edge >= 3) begin
      energy_model = energy_pending;
      checksum_model = checksum_pending;
      toggle_edge = -1;
    end
    if (config_rst_n === 1'b1 && (tol_energy !== energy_model || tol_checksum !== checksum_model))
      error($sformatf("tolerances %08h %08h, expected %08h %08h", tol_energy, tol_checksum, energy_model,
                      checksum_model));
  end

  task automatic ring_write(input logic [31:0] energy, input logic [31:0] checksum, input real phase_ns);
    @(posedge clk);
    #(phase_ns);
    tol_energy_ring = energy;
    tol_checksum_ring = checksum;
    tolerance_toggle_ring = ~tolerance_toggle_ring;
    energy_pending = energy;
    checksum_pending = checksum;
    toggle_edge = edge_count;
    repeat (6) @(posedge clk);
  endtask

  // the ring reset clears the ring registers and the copies together
  task automatic ring_reset(input real phase_ns, input int clocks);
    @(posedge clk);
    #(phase_ns);
    config_rst_n = 1'b0;
    tol_energy_ring = TOL_ENERGY_RESET;
    tol_checksum_ring = TOL_CHECKSUM_RESET;
    tolerance_toggle_ring = 1'b0;
    check_enable_ring = ENABLE_RESET;
    energy_model = TOL_ENERGY_RESET;
    checksum_model = TOL_CHECKSUM_RESET;
    toggle_edge = -1;
    #0.1;
    if (tol_energy !== TOL_ENERGY_RESET || tol_checksum !== TOL_CHECKSUM_RESET || check_enable !== ENABLE_RESET)
      error($sformatf("in reset: tolerances %08h %08h, enables %04b", tol_energy, tol_checksum, check_enable));
    if (clocks == 0) begin
      #1.0;
    end else begin
      repeat (clocks) @(posedge clk);
      #(phase_ns);
    end
    config_rst_n = 1'b1;
  endtask

  task automatic check_tolerances();
    real phases [3];
    phases = '{0.9, 3.0, 6.2};

    // writes at several phases of clk_samp
    foreach (phases[i]) begin
      ring_write(32'h1234_5678 + 32'(i), 32'h0000_9ABC + 32'(i), phases[i]);
      ring_write(32'h00FF_0000 - 32'(i), 32'h0001_0000 - 32'(i), phases[i]);
    end

    // data that change with no toggle are never taken
    @(posedge clk);
    #2.0;
    tol_energy_ring = 32'hDEAD_0001;
    tol_checksum_ring = 32'hDEAD_0002;
    repeat (12) @(posedge clk);
    ring_write(32'h0004_0000, 32'h0000_0400, 1.7);

    // ring resets with the toggle left high, each followed at once by a write: one spans
    // clock edges as in operation, and one falls between two edges, as the pin does in test mode
    if (tolerance_toggle_ring !== 1'b1)
      error("bench: the toggle should be high before the reset");
    ring_reset(1.0, 3);
    ring_write(32'h0070_0000, 32'h0000_7000, 0.8);
    if (tolerance_toggle_ring !== 1'b1)
      error("bench: the toggle should be high before the reset");
    ring_reset(2.0, 0);
    tol_energy_ring = 32'h0072_0000;
    tol_checksum_ring = 32'h0000_7200;
    tolerance_toggle_ring = 1'b1;
    energy_pending = tol_energy_ring;
    checksum_pending = tol_checksum_ring;
    toggle_edge = edge_count;
    repeat (8) @(posedge clk);

    // a reset alone returns the reset values, which hold without a write
    ring_reset(1.0, 0);
    repeat (12) @(posedge clk);

    // enables follow through their own synchronizer
    @(posedge clk);
    #1.1;
    check_enable_ring = 4'b0101;
    repeat (2) @(posedge clk);
    #0.1;
    if (check_enable !== 4'b0101)
      error($sformatf("CHECK_ENABLE copy %04b two clocks after the ring wrote 0101", check_enable));
  endtask

  initial begin
    #1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    config_rst_n = 1'b1;
    repeat (4) @(negedge clk);

    check_counters();
    check_tolerances();

    repeat (4) @(negedge clk);
    if (errors != 0)
      $fatal(1, "tb_registers_samp: %0d errors", errors);
    $display("tb_registers_samp: counters held and saturated, tolerances taken only after their toggle");
    $finish;
  end

endmodule
