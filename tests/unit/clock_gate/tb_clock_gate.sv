`timescale 1ns / 1ps

module tb_clock_gate;

  localparam real HALF_PERIOD = 3.7035;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_mode = 1'b0;
  logic gated_clk;

  int      errors = 0;
  int      checks = 0;
  int      pulses = 0;
  int      expected_pulses = 0;
  realtime clock_change = 0.0;
  logic    open_for_high = 1'b0;

  clock_gate dut (
    .clk       (clk),
    .enable    (enable),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  always #(HALF_PERIOD) clk = ~clk;

  task automatic error(input string message);
    if (errors < 20)
      $display("ERROR %0.3f ns: %s", $realtime, message);
    errors++;
  endtask

  // the gate takes its enable while clk is low, so the value at the rising edge decides
  // the whole high phase
  always @(clk) begin
    clock_change = $realtime;
    if (clk) begin
      open_for_high = enable | test_mode;
      if (open_for_high)
        expected_pulses++;
    end
  end

  always @(posedge gated_clk) begin
    pulses++;
  end

  // away from clk's edges, gated_clk is low with clk and otherwise follows the decision
  always begin
    #0.137;
    if ($realtime - clock_change > 0.05 && $realtime - clock_change < HALF_PERIOD - 0.05) begin
      checks++;
      if (!clk && gated_clk !== 1'b0)
        error($sformatf("gated_clk %b while clk is low", gated_clk));
      if (clk && gated_clk !== open_for_high)
        error($sformatf("gated_clk %b while clk is high, enable was %b at the rising edge", gated_clk,
                        open_for_high));
    end
  end

  // enables change at every phase of the clock, also in the high phase
  initial begin
    for (int k = 0; k < 4000; k++) begin
      #(0.3 + real'($urandom % 1000) / 100.0);
      if (k % 500 == 250)
        test_mode = ~test_mode;
      enable = ($urandom % 3) != 0;
    end
    #20;
    if (expected_pulses < 1000 || pulses != expected_pulses)
      error($sformatf("%0d gated clock pulses, %0d expected", pulses, expected_pulses));
    if (errors != 0)
      $fatal(1, "tb_clock_gate: %0d errors", errors);
    $display("tb_clock_gate: %0d pulses and %0d samples as expected", pulses, checks);
    $finish;
  end

endmodule
