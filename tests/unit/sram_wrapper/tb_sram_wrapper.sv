`timescale 1ns / 1ps

module tb_sram_wrapper;

  logic        clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic        rd_en = 1'b0;
  logic [7:0]  rd_addr = 8'd0;
  logic [31:0] rd_data;
  logic        wr_en = 1'b0;
  logic [7:0]  wr_addr = 8'd0;
  logic [31:0] wr_data = 32'd0;

  logic [31:0] contents [256];
  int          errors = 0;
  int          reads = 0;

  always #3.7035 clk = ~clk;

  sram_2p_256x32 dut (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data),
    .wr_en     (wr_en),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data)
  );

  task automatic error(input string message);
    if (errors < 20)
      $display("ERROR %0.3f ns: %s", $realtime, message);
    errors++;
  endtask

  function automatic logic [31:0] pattern(input int address, input int pass);
    return 32'(address * 32'h0101_0101) ^ 32'(pass * 32'h9E37_79B9);
  endfunction

  // inputs change after the falling edge; a read sampled at one edge is in rd_data after the next
  task automatic clock(input logic read, input logic [7:0] read_address, input logic write,
                       input logic [7:0] write_address, input logic [31:0] data);
    @(negedge clk);
    rd_en = read;
    rd_addr = read_address;
    wr_en = write;
    wr_addr = write_address;
    wr_data = data;
  endtask

  task automatic idle();
    clock(1'b0, 8'($urandom), 1'b0, 8'($urandom), $urandom);
  endtask

  task automatic expect_data(input logic [31:0] value, input string why);
    #0.5;
    if (rd_data !== value)
      error($sformatf("%s: rd_data %08h, expected %08h", why, rd_data, value));
  endtask

  task automatic fill(input int pass);
    for (int a = 0; a < 256; a++) begin
      contents[a] = pattern(a, pass);
      clock(1'b0, 8'(a + 1), 1'b1, 8'(a), contents[a]);
    end
    idle();
  endtask

  // every word read back, each read followed by idle clocks on other addresses, in which the
  // read data hold
  task automatic read_back(input string why);
    for (int a = 0; a < 256; a++) begin
      clock(1'b1, 8'(a), 1'b0, 8'd0, 32'd0);
      idle();
      @(negedge clk);
      expect_data(contents[a], $sformatf("%s, word %0d", why, a));
      for (int k = 0; k < a % 3; k++) begin
        idle();
        @(negedge clk);
        expect_data(contents[a], $sformatf("%s, word %0d held while the read port is idle", why, a));
      end
      reads++;
    end
  endtask

  initial begin
    repeat (2) idle();
    fill(0);
    read_back("first pass");

    // reads and writes together on different addresses
    for (int a = 0; a < 256; a++) begin
      clock(1'b1, 8'(a), 1'b1, 8'(a + 128), pattern(a + 128, 1));
      idle();
      @(negedge clk);
      expect_data(contents[a], $sformatf("word %0d beside a write", a));
      contents[(a + 128) % 256] = pattern(a + 128, 1);
      reads++;
    end

    // in test mode and in scan shift both ports stay off: reads leave rd_data, writes the words
    clock(1'b1, 8'd5, 1'b0, 8'd0, 32'd0);
    idle();
    for (int mode = 0; mode < 2; mode++) begin
      test_mode = mode == 0;
      scan_en = mode == 1;
      for (int k = 0; k < 64; k++) begin
        clock(1'b1, 8'($urandom), 1'b1, 8'($urandom), $urandom);
        @(negedge clk);
        expect_data(contents[5], $sformatf("test mode %b, scan_en %b", test_mode, scan_en));
      end
      idle();
      test_mode = 1'b0;
      scan_en = 1'b0;
    end
    read_back("after test mode");

    if (errors != 0)
      $fatal(1, "tb_sram_wrapper: %0d errors", errors);
    $display("tb_sram_wrapper: %0d reads as expected, read data held while idle and both ports off in test", reads);
    $finish;
  end

endmodule
