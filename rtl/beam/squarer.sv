module squarer (
  input  logic               clk,
  input  logic signed [15:0] value,
  output logic        [31:0] square
);

  logic signed [7:0]  high;
  logic        [7:0]  low;
  logic        [15:0] high_square;
  logic signed [16:0] mixed_term;
  logic        [15:0] low_square;
  logic signed [33:0] total;

  assign high = value[15:8];
  assign low = value[7:0];

  // value^2 = high^2 2^16 + 2 high low 2^8 + low^2
  always_ff @(posedge clk) begin
    high_square <= high * high;
    mixed_term <= high * $signed({1'b0, low});
    low_square <= low * low;
  end

  assign total = $signed({2'b00, high_square, 16'd0}) + ($signed(mixed_term) <<< 9) + $signed({18'd0, low_square});

  always_ff @(posedge clk) begin
    square <= total[31:0];
  end

endmodule
