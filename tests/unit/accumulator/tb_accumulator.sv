`timescale 1ns / 1ps

module tb_accumulator;

  localparam int FLIP_BIT = 30;
  localparam logic [39:0] ONES = '1;

  int errors = 0;
  int sums_checked = 0;

  task automatic error(input string message);
    if (errors < 20)
      $display("ERROR %0.3f ns: %s", $realtime, message);
    errors++;
  endtask

  // adder alone

  logic [39:0] a;
  logic [39:0] b;
  logic [39:0] sum;

  prefix_adder_40 u_adder (
    .a   (a),
    .b   (b),
    .sum (sum)
  );

  function automatic logic [39:0] run(input int low, input int high);
    return (ONES >> (39 - high)) & (ONES << low);
  endfunction

  task automatic add(input logic [39:0] left, input logic [39:0] right);
    logic [39:0] expected;
    expected = left + right;
    a = left;
    b = right;
    #1;
    if (sum !== expected)
      error($sformatf("%010h + %010h = %010h, expected %010h", left, right, sum, expected));
    a = right;
    b = left;
    #1;
    if (sum !== expected)
      error($sformatf("%010h + %010h = %010h, expected %010h", right, left, sum, expected));
    sums_checked++;
  endtask

  // every run of ones, alone and with a carry into each of its ends, so that every
  // generate and propagate merge of the tree is set and cleared
  task automatic check_adder();
    for (int low = 0; low < 40; low++) begin
      for (int high = low; high < 40; high++) begin
        add(run(low, high), 40'd0);
        add(run(low, high), 40'd1 << low);
        add(run(low, high), 40'd1 << high);
        if (low > 0) begin
          add(run(low, high), 40'd1 << (low - 1));
          add(run(low, high), run(0, low - 1));
          add(run(low, high) | run(0, low - 1), 40'd1);
        end
      end
    end
    for (int k = 0; k < 20000; k++)
      add({$urandom, $urandom}, {$urandom, $urandom});
  endtask

  // accumulator with its parity, as the input energy sum uses it

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        update = 1'b0;
  logic        restart = 1'b0;
  logic [39:0] addend = '0;
  logic        flip_value = 1'b0;
  logic        flip_parity = 1'b0;
  logic [39:0] value;
  logic        parity;
  logic        parity_error;

  logic [39:0] value_model = '0;
  logic        parity_model = 1'b0;
  int          updates = 0;

  parity_accumulator #(
    .FLIP_BIT (FLIP_BIT)
  ) u_accumulator (
    .clk          (clk),
    .rst_n        (rst_n),
    .update       (update),
    .restart      (restart),
    .addend       (addend),
    .flip_value   (flip_value),
    .flip_parity  (flip_parity),
    .value        (value),
    .parity       (parity),
    .parity_error (parity_error)
  );

  always #3.7035 clk = ~clk;

  always @(posedge clk) begin
    logic [39:0] next;
    if (rst_n && update) begin
      next = ((restart ? 40'd0 : value_model) + addend) ^ (40'(flip_value) << FLIP_BIT);
      value_model <= next;
      parity_model <= (^next) ^ flip_parity;
      updates++;
    end
  end

  always @(negedge clk) begin
    if (rst_n) begin
      if (value !== value_model || parity !== parity_model)
        error($sformatf("accumulator %010h parity %b, expected %010h parity %b", value, parity, value_model,
                        parity_model));
      if (parity_error !== ((^value_model) ^ parity_model))
        error($sformatf("parity error %b with value %010h and parity %b", parity_error, value, parity));
    end
  end

  // frames of 128 squares up to the branch output limit, plus long sums that reach the top bits
  task automatic check_accumulator();
    @(negedge clk);
    rst_n = 1'b1;
    for (int frame = 0; frame < 24; frame++) begin
      for (int k = 0; k < 128; k++) begin
        @(negedge clk);
        update = ($urandom % 5) != 0;
        restart = k == 0;
        if (frame < 8)
          addend = 40'(16383 * 16383 - ($urandom % 2000000));
        else if (frame < 16)
          addend = {8'd0, $urandom};
        else
          addend = {$urandom, $urandom} >> ($urandom % 12);
        flip_value = k == 0 && frame % 3 == 1;
        flip_parity = k == 5 && frame % 4 == 2;
      end
    end
    @(negedge clk);
    update = 1'b0;
    restart = 1'b0;
    flip_value = 1'b0;
    flip_parity = 1'b0;
    repeat (3) @(negedge clk);

    // a reset clears the value and its parity
    rst_n = 1'b0;
    #1;
    if (value !== 40'd0 || parity !== 1'b0)
      error($sformatf("in reset: accumulator %010h parity %b", value, parity));
    value_model = '0;
    parity_model = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
  endtask

  initial begin
    check_adder();
    check_accumulator();
    if (errors != 0)
      $fatal(1, "tb_accumulator: %0d errors", errors);
    $display("tb_accumulator: %0d sums and %0d accumulator updates as expected", sums_checked, updates);
    $finish;
  end

endmodule
