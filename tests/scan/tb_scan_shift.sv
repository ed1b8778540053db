`timescale 1ns / 1ps

module tb_scan_shift #(
  parameter int CHAINS = 1
);

  localparam int PATTERN = 64;
  localparam int WALKING_ONE = 40;

  // both scan clocks at 40 ns, in phase
  logic clk = 1'b1;
  always #20.0 clk = !clk;

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_dut dut (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // 0011 repeated, then a single one among zeros
  function automatic logic stream_bit(int t);
    if (t < 32) begin
      return (t % 4) >= 2;
    end
    return t == WALKING_ONE;
  endfunction

  logic [31:0] chain_table [CHAINS];
  int length [CHAINS];
  logic inverted [CHAINS];
  int mismatches [CHAINS];
  int last_one [CHAINS];
  int longest;
  int memories;
  int failed;
  string chain_file;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file) || !$value$plusargs("memories=%d", memories)) begin
      $fatal(1, "usage: +chains=FILE +memories=N");
    end
    $readmemh(chain_file, chain_table);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = int'(chain_table[c][23:0]);
      inverted[c] = chain_table[c][31];
      mismatches[c] = 0;
      last_one[c] = -1;
      if (length[c] < 1) begin
        $fatal(1, "chain %0d has no length in %s", c, chain_file);
      end
      longest = length[c] > longest ? length[c] : longest;
    end

    // scan_out at the falling edge before cycle t holds what entered t - length cycles earlier
    for (int t = 0; t < longest + PATTERN; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= length[c]) begin
          if ((scan_out[c] ^ inverted[c]) !== stream_bit(t - length[c])) begin
            mismatches[c]++;
          end
          if ((scan_out[c] ^ inverted[c]) === 1'b1) begin
            last_one[c] = t;
          end
        end
      end
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = stream_bit(t);
      end
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("CHAIN %0d length %0d arrival %0d mismatches %0d", c, length[c], last_one[c] - WALKING_ONE, mismatches[c]);
      if (mismatches[c] != 0 || last_one[c] - WALKING_ONE != length[c]) begin
        failed++;
      end
    end
    $display("MEMORY PORTS clocked %0d expected %0d", memory_shift_pkg::memories_clocked, memories);
    if (memory_shift_pkg::memories_clocked != memories) begin
      failed++;
    end
    $display("SCAN SHIFT %s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
