module tb_reorder;

  logic         clk;
  logic         rst_n;
  logic [3:0]   part_valid;
  logic [23:0]  part_channel;
  logic [127:0] part_data;
  logic [3:0]   frame_start;
  logic [3:0]   loaded;
  logic [3:0]   frame_emit;
  logic [31:0]  chan_data;
  logic [7:0]   chan_tag;
  logic         chan_valid;

  reorder_buffer u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .part_valid   (part_valid),
    .part_channel (part_channel),
    .part_data    (part_data),
    .frame_start  (frame_start),
    .loaded       (loaded),
    .frame_emit   (frame_emit),
    .chan_data    (chan_data),
    .chan_tag     (chan_tag),
    .chan_valid   (chan_valid)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  localparam int ROUNDS = 12;
  localparam int WINDOW0 = 400;
  localparam int START_LEAD = 360;
  localparam int LATENCY = 5;

  int  cycle;
  bit  overlap;
  bit  emitted [ROUNDS][4];
  int  expected_edge [$];
  logic [39:0] expected_word [$];
  int  errors;
  int  words;
  int  first_word_edge;
  int  last_word_edge;

  function automatic int rev4(input int p);
    return (p % 4) * 16 + ((p / 4) % 4) * 4 + p / 16;
  endfunction

  function automatic logic [31:0] word_of(input int frame, input int beam, input int channel);
    return {8'(frame), 2'(beam), 6'(channel), 16'(frame * 977 + beam * 131 + channel * 7)};
  endfunction

  function automatic int window_start(input int frame, input int beam);
    return WINDOW0 + 256 * frame + 64 * beam;
  endfunction

  // muting plan: beam 2 muted across the output of frame 3, beam 1 at the start of frame 6
  function automatic bit loaded_at(input int beam, input int at_cycle);
    if (beam == 2 && at_cycle >= window_start(3, 2) - 20 && at_cycle < window_start(3, 2) + 10) begin
      return 0;
    end
    if (beam == 1 && at_cycle >= window_start(6, 1) - START_LEAD - 5 && at_cycle < window_start(6, 1) - START_LEAD + 5) begin
      return 0;
    end
    return 1;
  endfunction

  // stimulus: everything for the clock that ends at the next edge
  always @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  always_comb begin
    part_valid = '0;
    part_channel = '0;
    part_data = '0;
    frame_start = '0;
    for (int b = 0; b < 4; b++) begin
      loaded[b] = loaded_at(b, cycle);
      for (int f = 0; f < ROUNDS; f++) begin
        int offset;
        offset = cycle - window_start(f, b) + ((overlap && b == 1) ? 1 : 0);
        if (offset >= 0 && offset < 64) begin
          part_valid[b] = 1'b1;
          part_channel[6*b +: 6] = 6'(rev4(offset));
          part_data[32*b +: 32] = word_of(f, b, rev4(offset));
        end
        if (cycle == window_start(f, b) - START_LEAD) begin
          frame_start[b] = 1'b1;
        end
      end
    end
  end

  // expected stream: round f leaves once beam 3 has written its last channel
  initial begin
    for (int f = 0; f < ROUNDS; f++) begin
      for (int b = 0; b < 4; b++) begin
        emitted[f][b] = loaded_at(b, window_start(f, b) - START_LEAD) && loaded_at(b, window_start(f, b));
        if (emitted[f][b]) begin
          for (int ch = 0; ch < 64; ch++) begin
            expected_edge.push_back(window_start(f, 3) + 63 + LATENCY + 64 * b + ch);
            expected_word.push_back({2'(b), 6'(ch), word_of(f, b, ch)});
          end
        end
      end
    end
  end

  // check every word and the clock it leaves at
  always @(posedge clk) begin
    #1;
    if (rst_n && chan_valid) begin
      if (expected_word.size() == 0) begin
        $error("cycle %0d: unexpected word %h %h", cycle, chan_tag, chan_data);
        errors++;
      end else begin
        int at_edge;
        logic [39:0] word;
        at_edge = expected_edge.pop_front();
        word = expected_word.pop_front();
        if (words == 0) begin
          first_word_edge = cycle;
        end
        last_word_edge = cycle;
        words++;
        if ({chan_tag, chan_data} !== word || cycle != at_edge) begin
          $error("cycle %0d: word %h %h, expected %h at %0d", cycle, chan_tag, chan_data, word, at_edge);
          errors++;
        end
      end
    end
  end

  // the emit decision of a frame is held from its first output
  always @(posedge clk) begin
    #1;
    for (int b = 0; b < 4; b++) begin
      for (int f = 0; f + 1 < ROUNDS; f++) begin
        if (rst_n && cycle == window_start(f, b) + 70 && frame_emit[b] !== emitted[f][b]) begin
          $error("beam %0d frame %0d: frame_emit %b, expected %b", b, f, frame_emit[b], emitted[f][b]);
          errors++;
        end
      end
    end
  end

  initial begin
    errors = 0;
    words = 0;
    overlap = $test$plusargs("overlap");
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    wait (cycle == window_start(ROUNDS, 0) + 300);
    $display("reorder: %0d words, %0d left unseen, steady stream %0d words in %0d clocks, %0d errors",
             words, expected_word.size(), words, last_word_edge - first_word_edge + 1, errors);
    if (expected_word.size() != 0 || words == 0) begin
      $error("reorder: words missing");
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "reorder: FAIL");
    end
    $display("%0d passed, %0d failed", words, errors);
    $finish;
  end

endmodule
