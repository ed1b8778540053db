module parity_accumulator #(
  parameter int FLIP_BIT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        update,
  input  logic        restart,
  input  logic [39:0] addend,
  input  logic        flip_value,
  input  logic        flip_parity,
  output logic [39:0] value,
  output logic        parity,
  output logic        parity_error
);

  logic [39:0] base;
  logic [39:0] sum;
  logic [39:0] flip_mask;
  logic [39:0] next_value;

  assign base = restart ? 40'd0 : value;

  prefix_adder_40 u_adder (
    .a   (base),
    .b   (addend),
    .sum (sum)
  );

  assign flip_mask = {39'd0, flip_value} << FLIP_BIT;
  assign next_value = sum ^ flip_mask;

  // even parity, written from the new value on every update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= 40'd0;
      parity <= 1'b0;
    end else if (update) begin
      value <= next_value;
      parity <= (^next_value) ^ flip_parity;
    end
  end

  assign parity_error = ^{value, parity};

endmodule
