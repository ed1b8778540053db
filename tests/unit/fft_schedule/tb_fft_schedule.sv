`timescale 1ns / 1ps

module tb_fft_schedule;

  localparam int FRAMES = 6;
  localparam int FRAMES_AFTER_RESET = 2;

  // edges after the first stage 1 read of a frame (clock -45 of the frame memory schedule)
  localparam int STAGE2_START = 66;
  localparam int STAGE3_START = 134;
  localparam int OUTPUT_START = 142;
  localparam int VERDICT = 210;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        br_valid = 1'b0;
  logic [5:0]  br_index = 6'd0;
  logic [31:0] br_data = 32'd0;
  logic [31:0] tol_energy = 32'd0;
  logic [31:0] tol_checksum = 32'd0;
  logic [4:0]  inject_applied;
  logic        out_valid;
  logic [5:0]  out_channel;
  logic [31:0] out_data;
  logic        chk_valid;
  logic [3:0]  chk_fail;

  int          errors = 0;

  always #3.7035 clk = ~clk;

  fft_core dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .br_valid        (br_valid),
    .br_index        (br_index),
    .br_data         (br_data),
    .br_parity_error (1'b0),
    .check_enable    (4'hF),
    .tol_energy      (tol_energy),
    .tol_checksum    (tol_checksum),
    .inject_arm      (5'd0),
    .inject_applied  (inject_applied),
    .out_valid       (out_valid),
    .out_channel     (out_channel),
    .out_data        (out_data),
    .chk_valid       (chk_valid),
    .chk_fail        (chk_fail)
  );

  task automatic error(input string message);
    if (errors < 30)
      $display("ERROR %0.3f ns: %s", $realtime, message);
    errors++;
  endtask

  function automatic logic [5:0] rev4(input logic [5:0] word);
    return {word[1:0], word[3:2], word[5:4]};
  endfunction

  // what the frame memory's read port, the outputs and the verdict do, edge by edge; the
  // macro's pins are sampled at the edge, before the registers behind them move on
  longint      edge_count = 0;
  logic [7:0]  reads [longint];
  longint      output_edges [$];
  logic [5:0]  output_channels [$];
  longint      verdict_edges [$];
  longint      input_edges [$];

  always @(posedge clk) begin
    edge_count = edge_count + 1;
    if (dut.u_engine.u_frame_memory.u_macro.A_MEN === 1'b1)
      reads[edge_count] = dut.u_engine.u_frame_memory.u_macro.A_ADDR;
    if (out_valid === 1'b1) begin
      output_edges.push_back(edge_count - 1);
      output_channels.push_back(out_channel);
    end
    if (chk_valid === 1'b1)
      verdict_edges.push_back(edge_count - 1);
    if (br_valid === 1'b1 && br_index == 6'd48)
      input_edges.push_back(edge_count);
  end

  // branch outputs one every four clocks, within the limit of 16,383
  function automatic logic [15:0] branch_part();
    return 16'($signed($urandom_range(0, 32766)) - 16383);
  endfunction

  task automatic play(input int frames);
    for (int f = 0; f < frames; f++) begin
      for (int n = 0; n < 64; n++) begin
        @(negedge clk);
        br_valid = 1'b1;
        br_index = 6'(n);
        br_data = {branch_part(), branch_part()};
        @(negedge clk);
        br_valid = 1'b0;
        repeat (2) @(negedge clk);
      end
    end
  endtask

  task automatic start(input int clocks);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (clocks) @(negedge clk);
    rst_n = 1'b1;
    repeat (280) @(negedge clk);
  endtask

  // port A of every frame against the schedule of the specification: stage 1 butterfly n
  // reads words n, n+16 and n+32 on three clocks from 4n, stage 2 one butterfly's four
  // words a, a+4, a+8, a+12 on each four clocks, stage 3 word p, and nothing else
  task automatic check_frames(input int frames, input string epoch);
    logic [7:0]  expected [longint];
    logic        bank;
    logic        last_bank;
    longint      first;
    longint      latency;
    logic [15:0] butterflies;
    logic [7:0]  word;

    if (input_edges.size() != frames) begin
      error($sformatf("%s: %0d frames played, %0d expected", epoch, input_edges.size(), frames));
      return;
    end
    for (int f = 0; f < frames; f++) begin
      first = input_edges[f];
      while (!reads.exists(first) && first < input_edges[f] + 8)
        first++;
      if (!reads.exists(first)) begin
        error($sformatf("%s frame %0d: no read within 8 clocks of x[48]", epoch, f));
        continue;
      end
      if (f == 0)
        latency = first - input_edges[f];
      else if (first - input_edges[f] != latency)
        error($sformatf("%s frame %0d: first read %0d clocks after x[48], %0d in frame 0", epoch, f,
                        first - input_edges[f], latency));
      bank = reads[first][6];
      if (f > 0 && bank == last_bank)
        error($sformatf("%s frame %0d: the same memory half as the frame before", epoch, f));
      last_bank = bank;

      for (int n = 0; n < 16; n++)
        for (int k = 0; k < 3; k++)
          expected[first + 4 * n + k] = {1'b0, bank, 6'(n + 16 * k)};

      butterflies = '0;
      for (int j = 0; j < 16; j++) begin
        word = reads.exists(first + STAGE2_START + 4 * j) ? reads[first + STAGE2_START + 4 * j] : 8'hFF;
        if (word[3:2] != 2'd0 || word == 8'hFF)
          error($sformatf("%s frame %0d: stage 2 butterfly %0d starts at word %02h", epoch, f, j, word));
        else
          butterflies[{word[5:4], word[1:0]}] = 1'b1;
        for (int q = 0; q < 4; q++)
          expected[first + STAGE2_START + 4 * j + q] = {1'b0, bank, word[5:0] + 6'(4 * q)};
      end
      if (butterflies != 16'hFFFF)
        error($sformatf("%s frame %0d: stage 2 butterflies %04h, each of the 16 expected once", epoch, f,
                        butterflies));

      for (int p = 0; p < 64; p++)
        expected[first + STAGE3_START + p] = {1'b0, bank, 6'(p)};

      // outputs and verdict
      for (int p = 0; p < 64; p++) begin
        if (output_edges.size() == 0) begin
          error($sformatf("%s frame %0d: output %0d missing", epoch, f, p));
          break;
        end
        if (output_edges[0] != first + OUTPUT_START + p || output_channels[0] != rev4(6'(p)))
          error($sformatf("%s frame %0d: output %0d channel %0d at %0d, expected channel %0d at %0d", epoch, f,
                          p, output_channels[0], output_edges[0] - first, rev4(6'(p)), OUTPUT_START + p));
        void'(output_edges.pop_front());
        void'(output_channels.pop_front());
      end
      if (verdict_edges.size() == 0)
        error($sformatf("%s frame %0d: no verdict", epoch, f));
      else if (verdict_edges.pop_front() != first + VERDICT)
        error($sformatf("%s frame %0d: verdict not at clock %0d", epoch, f, VERDICT));
    end

    foreach (reads[e]) begin
      if (!expected.exists(e))
        error($sformatf("%s: read of word %02h at clock %0d, which the schedule leaves idle", epoch, reads[e], e));
      else if (reads[e] != expected[e])
        error($sformatf("%s: read of word %02h at clock %0d, the schedule gives %02h", epoch, reads[e], e,
                        expected[e]));
    end
    foreach (expected[e])
      if (!reads.exists(e))
        error($sformatf("%s: no read at clock %0d, the schedule gives word %02h", epoch, e, expected[e]));
    $display("%s: %0d frames, %0d reads on the schedule, first read %0d clocks after x[48]", epoch, frames,
             reads.size(), latency);
    if (output_edges.size() != 0 || verdict_edges.size() != 0)
      error($sformatf("%s: %0d outputs and %0d verdicts beyond the frames", epoch, output_edges.size(),
                      verdict_edges.size()));
    reads.delete();
    input_edges.delete();
  endtask

  // the verdict outputs return to zero with the reset, whatever the last verdict held
  task automatic check_verdict_reset();
    if (chk_fail === 4'd0)
      error("bench: the last verdict before the reset passed, so the reset of chk_fail is not seen");
    @(negedge clk);
    rst_n = 1'b0;
    #0.5;
    if (chk_fail !== 4'd0 || chk_valid !== 1'b0 || out_valid !== 1'b0)
      error($sformatf("in reset: chk_fail %04b chk_valid %b out_valid %b", chk_fail, chk_valid, out_valid));
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (40) begin
      @(negedge clk);
      if (chk_fail !== 4'd0 || chk_valid !== 1'b0)
        error($sformatf("after reset: chk_fail %04b chk_valid %b", chk_fail, chk_valid));
    end
  endtask

  initial begin
    #1;
    start(5);

    // zero tolerances, so that rounding alone fails the frames
    play(FRAMES);
    repeat (300) @(negedge clk);
    check_frames(FRAMES, "first run");
    check_verdict_reset();

    tol_energy = 32'h0100_0000;
    tol_checksum = 32'h0020_0000;
    repeat (240) @(negedge clk);
    play(FRAMES_AFTER_RESET);
    repeat (300) @(negedge clk);
    check_frames(FRAMES_AFTER_RESET, "after a reset");

    if (errors != 0)
      $fatal(1, "tb_fft_schedule: %0d errors", errors);
    $display("tb_fft_schedule: %0d frames read, written out and judged on the schedule", FRAMES + FRAMES_AFTER_RESET);
    $finish;
  end

endmodule
