`timescale 1ns / 1ps

module tb_fault_vote;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [3:0]  verdict_valid = '0;
  logic [15:0] verdict_fail = '0;
  logic [3:0]  input_fault = '0;
  logic        config_valid = 1'b0;
  logic [20:0] config_mask = '0;
  logic [20:0] config_clear = '0;
  logic        config_double_error = 1'b0;
  logic [20:0] peer_flags [2];
  logic [31:0] peer_count [2];
  logic [20:0] peer_mask [2];
  logic [20:0] flags;
  logic [31:0] count;
  logic [20:0] mask;
  logic        irq;

  int errors = 0;
  int votes = 0;

  always #3.7035 clk = ~clk;

  fault_collector dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .verdict_valid       (verdict_valid),
    .verdict_fail        (verdict_fail),
    .input_fault         (input_fault),
    .config_valid        (config_valid),
    .config_mask         (config_mask),
    .config_clear        (config_clear),
    .config_double_error (config_double_error),
    .peer_flags          (peer_flags),
    .peer_count          (peer_count),
    .peer_mask           (peer_mask),
    .flags               (flags),
    .count               (count),
    .mask                (mask),
    .irq                 (irq)
  );

  task automatic error(input string message);
    if (errors < 20)
      $display("ERROR %0.3f ns: %s", $realtime, message);
    errors++;
  endtask

  // the two other copies, as the tb presents them for the next clock edge
  task automatic peers(input logic [20:0] flags0, input logic [20:0] flags1, input logic [31:0] count0,
                       input logic [31:0] count1, input logic [20:0] mask0, input logic [20:0] mask1);
    peer_flags[0] = flags0;
    peer_flags[1] = flags1;
    peer_count[0] = count0;
    peer_count[1] = count1;
    peer_mask[0] = mask0;
    peer_mask[1] = mask1;
  endtask

  // fault-free copies hold what this copy holds
  task automatic agree();
    peers(flags, flags, count, count, mask, mask);
  endtask

  task automatic step_and_check(input logic [20:0] flags_expected, input logic [31:0] count_expected,
                                input logic [20:0] mask_expected, input string why);
    @(posedge clk);
    #0.1;
    if (flags !== flags_expected || count !== count_expected || mask !== mask_expected)
      error($sformatf("%s: flags %06h count %08h mask %06h, expected %06h %08h %06h", why, flags, count, mask,
                      flags_expected, count_expected, mask_expected));
    if (irq !== ((flags_expected & ~mask_expected) != 21'd0))
      error($sformatf("%s: irq %b with flags %06h and mask %06h", why, irq, flags_expected, mask_expected));
    @(negedge clk);
  endtask

  // flags, count and mask of beam verdicts, input faults and ring writes, copies in agreement
  task automatic check_function();
    logic [20:0] flags_now;
    logic [31:0] count_now;

    agree();
    step_and_check('0, '0, '0, "after reset");

    verdict_valid = 4'b0100;
    verdict_fail = 16'h0500;
    agree();
    step_and_check(21'h0_1400, 32'd1, '0, "failing verdict of beam 2");
    verdict_valid = 4'b1000;
    verdict_fail = 16'h0000;
    input_fault = 4'b0001;
    agree();
    step_and_check(21'h0_1410, 32'd1, '0, "passing verdict of beam 3 and an input fault of beam 0");
    verdict_valid = '0;
    input_fault = '0;
    config_valid = 1'b1;
    config_mask = 21'h0_1400;
    config_double_error = 1'b1;
    agree();
    step_and_check(21'h10_1410, 32'd1, 21'h0_1400, "double error and mask");
    config_double_error = 1'b0;
    config_mask = 21'h1F_FFFF;
    config_clear = 21'h0_0010;
    verdict_valid = 4'b0001;
    verdict_fail = 16'h0001;
    agree();
    step_and_check(21'h10_1401, 32'd2, 21'h1F_FFFF, "clear beside a new fault, all masked");
    config_clear = 21'h0_0001;
    agree();
    step_and_check(21'h10_1401, 32'd3, 21'h1F_FFFF, "a new fault wins over its clear");
    verdict_valid = '0;
    config_clear = 21'h1F_FFFF;
    config_mask = '0;
    agree();
    step_and_check('0, 32'd3, '0, "all cleared");
    config_valid = 1'b0;

    // the count stops at all ones
    peers('0, '0, 32'hFFFF_FFFE, 32'hFFFF_FFFE, '0, '0);
    step_and_check('0, 32'hFFFF_FFFE, '0, "count loaded by the other copies");
    for (int k = 0; k < 3; k++) begin
      verdict_valid = 4'b0010;
      verdict_fail = 16'h0040;
      agree();
      step_and_check(21'h0_0080, 32'hFFFF_FFFF, '0, "saturated count");
    end
    verdict_valid = '0;
    flags_now = flags;
    count_now = count;
    agree();
    step_and_check(flags_now, count_now, '0, "held");
  endtask

  // one upset bit in any one copy is outvoted at the next edge, whichever copy holds it
  task automatic check_votes();
    logic [20:0] flags_base;
    logic [31:0] count_base;
    logic [20:0] mask_base;
    logic [20:0] flags_upset;
    logic [31:0] count_upset;
    logic [20:0] mask_upset;

    for (int pattern = 0; pattern < 2; pattern++) begin
      flags_base = pattern ? 21'h1F_FFFF : 21'h0;
      count_base = pattern ? 32'hFFFF_FFFF : 32'h0;
      mask_base = pattern ? 21'h0A_5A5A : 21'h15_A5A5;
      peers(flags_base, flags_base, count_base, count_base, mask_base, mask_base);
      step_and_check(flags_base, count_base, mask_base, "state loaded by the other copies");

      for (int field = 0; field < 3; field++) begin
        for (int i = 0; i < ((field == 1) ? 32 : 21); i++) begin
          flags_upset = flags_base ^ ((field == 0) ? 21'(1) << i : 21'd0);
          count_upset = count_base ^ ((field == 1) ? 32'(1) << i : 32'd0);
          mask_upset = mask_base ^ ((field == 2) ? 21'(1) << i : 21'd0);

          peers(flags_upset, flags_base, count_upset, count_base, mask_upset, mask_base);
          step_and_check(flags_base, count_base, mask_base, $sformatf("field %0d bit %0d upset in the first peer", field, i));
          peers(flags_base, flags_upset, count_base, count_upset, mask_base, mask_upset);
          step_and_check(flags_base, count_base, mask_base, $sformatf("field %0d bit %0d upset in the second peer", field, i));

          // both peers carry the bit, so this copy takes it; then this copy alone holds it
          peers(flags_upset, flags_upset, count_upset, count_upset, mask_upset, mask_upset);
          step_and_check(flags_upset, count_upset, mask_upset, $sformatf("field %0d bit %0d taken from both peers", field, i));
          peers(flags_base, flags_base, count_base, count_base, mask_base, mask_base);
          step_and_check(flags_base, count_base, mask_base, $sformatf("field %0d bit %0d upset in this copy", field, i));
          votes += 4;
        end
      end
    end
  endtask

  initial begin
    peers('0, '0, '0, '0, '0, '0);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    check_function();
    check_votes();

    if (errors != 0)
      $fatal(1, "tb_fault_vote: %0d errors", errors);
    $display("tb_fault_vote: %0d single upsets outvoted", votes);
    $finish;
  end

endmodule
