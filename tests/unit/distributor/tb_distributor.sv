module tb_distributor;

  logic        clk;
  logic        rst_n;
  logic [23:0] samp_data;
  logic [1:0]  samp_beam;
  logic        samp_valid;
  logic        handoff_valid;
  logic [3:0]  handoff_first;
  logic [95:0] handoff_data;
  logic [3:0]  input_fault;

  beam_distributor u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .samp_data     (samp_data),
    .samp_beam     (samp_beam),
    .samp_valid    (samp_valid),
    .handoff_valid (handoff_valid),
    .handoff_first (handoff_first),
    .handoff_data  (handoff_data),
    .input_fault   (input_fault)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // reference model of the tag rules, with plain integer compares
  int          edge_count;
  bit          model_aligned;
  int          model_expected;
  logic [23:0] model_slot [4];
  int          model_rotation;
  bit          expect_valid;
  logic [3:0]  expect_first;
  logic [95:0] expect_data;
  logic [3:0]  expect_fault;
  int          errors;
  int          handoffs;
  int          fault_total [4];
  int          compared;

  task automatic model_reset();
    model_aligned = 0;
    model_expected = 0;
    model_rotation = 0;
    for (int b = 0; b < 4; b++) begin
      model_slot[b] = '0;
    end
  endtask

  task automatic model_handoff();
    expect_valid = 1;
    for (int b = 0; b < 4; b++) begin
      expect_data[24*b +: 24] = model_slot[b];
      expect_first[b] = (model_rotation % 64) == 16 * b;
    end
    model_rotation++;
  endtask

  task automatic model_sample(input int tag, input logic [23:0] value);
    expect_valid = 0;
    expect_first = '0;
    expect_fault = '0;
    if (!model_aligned) begin
      if (tag != 0) begin
        return;
      end
      model_aligned = 1;
    end
    if (tag >= model_expected) begin
      for (int b = model_expected; b < tag; b++) begin
        model_slot[b] = '0;
        expect_fault[b] = 1'b1;
      end
      model_slot[tag] = value;
      if (tag == 3) begin
        model_handoff();
        model_expected = 0;
      end else begin
        model_expected = tag + 1;
      end
    end else if (tag == model_expected - 1) begin
      model_slot[tag] = '0;
      expect_fault[tag] = 1'b1;
    end else begin
      for (int b = model_expected; b < 4; b++) begin
        model_slot[b] = '0;
        expect_fault[b] = 1'b1;
      end
      model_handoff();
      for (int b = 0; b < tag; b++) begin
        model_slot[b] = '0;
        expect_fault[b] = 1'b1;
      end
      model_slot[tag] = value;
      model_expected = tag + 1;
    end
  endtask

  task automatic compare();
    compared++;
    if (handoff_valid !== expect_valid || input_fault !== expect_fault) begin
      $error("edge %0d: handoff %b fault %b, expected %b %b", edge_count, handoff_valid, input_fault, expect_valid, expect_fault);
      errors++;
    end else if (expect_valid && (handoff_data !== expect_data || handoff_first !== expect_first)) begin
      $error("edge %0d: handoff data %h first %b, expected %h %b", edge_count, handoff_data, handoff_first, expect_data, expect_first);
      errors++;
    end
    if (handoff_valid) begin
      handoffs++;
    end
    for (int b = 0; b < 4; b++) begin
      fault_total[b] += int'(input_fault[b]);
    end
  endtask

  // back-to-back samples: the gather register of one sample is checked while the next is taken
  logic [26:0] stream [$];

  task automatic run_stream();
    bit          pending_valid;
    int          pending_tag;
    logic [23:0] pending_value;
    pending_valid = 0;
    pending_tag = 0;
    pending_value = '0;
    while (stream.size() > 0 || pending_valid) begin
      logic [26:0] word;
      bit valid;
      word = (stream.size() > 0) ? stream.pop_front() : 27'd0;
      valid = word[26];
      samp_valid <= valid;
      samp_beam <= word[25:24];
      samp_data <= word[23:0];
      @(posedge clk);
      edge_count++;
      #1;
      // outputs now show the sample captured one edge earlier
      if (pending_valid) begin
        model_sample(pending_tag, pending_value);
      end else begin
        expect_valid = 0;
        expect_first = '0;
        expect_fault = '0;
      end
      compare();
      pending_valid = valid && edge_count >= 289;
      pending_tag = int'(word[25:24]);
      pending_value = word[23:0];
      if (stream.size() == 0 && !valid) begin
        break;
      end
    end
  endtask

  function automatic logic [26:0] sample(input bit valid, input int tag, input int index);
    return {valid, 2'(tag), 24'(index * 7919 + tag * 131)};
  endfunction

  task automatic push_rotation(input int index);
    for (int b = 0; b < 4; b++) begin
      stream.push_back(sample(1, b, index * 4 + b));
    end
  endtask

  task automatic push_tags(input int tags [], input int index);
    for (int n = 0; n < tags.size(); n++) begin
      if (tags[n] < 0) begin
        stream.push_back(27'd0);
      end else begin
        stream.push_back(sample(1, tags[n], index * 16 + n));
      end
    end
  endtask

  task automatic start_after_reset();
    rst_n <= 1'b0;
    samp_valid <= 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n <= 1'b1;
    model_reset();
    edge_count = 0;
  endtask

  int seed;

  initial begin
    errors = 0;
    handoffs = 0;
    compared = 0;
    for (int b = 0; b < 4; b++) begin
      fault_total[b] = 0;
    end
    start_after_reset();

    // samples before the start delay and before the first tag 0 are dropped
    for (int n = 0; n < 300; n++) begin
      stream.push_back(sample(1, (n + 2) % 4, n));
    end
    for (int r = 0; r < 70; r++) begin
      push_rotation(r);
    end

    // gaps, skips, repeats and backward jumps
    push_tags('{0, -1, 1, -1, -1, 2, 3}, 1);
    push_tags('{0, 2, 3, -1}, 2);
    push_tags('{0, 1, 3, -1}, 3);
    push_tags('{1, 2, 3, -1}, 4);
    push_tags('{3, -1, -1, -1}, 5);
    push_tags('{0, 1, 1, 2, 3}, 6);
    push_tags('{0, 0, 1, 2, 3}, 7);
    push_tags('{0, 1, 2, 2, 3}, 8);
    push_tags('{0, 1, 2, 0, 1, 2, 3}, 9);
    push_tags('{0, 1, 2, 1, 2, 3}, 10);
    push_tags('{0, 1, 0, 1, 2, 3}, 11);
    push_tags('{0, 1, 2, 3, 3, -1, -1, -1}, 12);
    push_tags('{0, 1, 3, -1, 0, 1, 3, -1, 0, 1, 3, -1}, 13);
    push_tags('{1, 1, 1, 1, 2, 3}, 14);
    for (int r = 0; r < 10; r++) begin
      push_rotation(100 + r);
    end
    run_stream();

    // random tags and gaps
    seed = 7;
    for (int n = 0; n < 4000; n++) begin
      int roll;
      roll = $urandom(seed + n) % 10;
      if (roll < 2) begin
        stream.push_back(27'd0);
      end else if (roll < 7) begin
        stream.push_back(sample(1, n % 4, n));
      end else begin
        stream.push_back(sample(1, $urandom(seed * 3 + n) % 4, n));
      end
    end
    run_stream();

    // reset in mid-traffic: nothing is handed over until the start delay has passed again
    for (int r = 0; r < 5; r++) begin
      push_rotation(200 + r);
    end
    run_stream();
    rst_n <= 1'b0;
    #1;
    if (handoff_valid !== 1'b0 || input_fault !== 4'd0) begin
      $error("outputs not cleared by reset");
      errors++;
    end
    start_after_reset();
    for (int n = 0; n < 288; n++) begin
      stream.push_back(sample(1, n % 4, n));
    end
    for (int r = 0; r < 20; r++) begin
      push_rotation(300 + r);
    end
    run_stream();

    $display("distributor: %0d clocks compared, %0d hand-overs, faults per beam %0d %0d %0d %0d, %0d errors",
             compared, handoffs, fault_total[0], fault_total[1], fault_total[2], fault_total[3], errors);
    if (handoffs < 150 || fault_total[2] == 0) begin
      $error("distributor: stimulus did not reach its cases");
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "distributor: FAIL");
    end
    $display("%0d passed, %0d failed", compared - errors, errors);
    $finish;
  end

endmodule
