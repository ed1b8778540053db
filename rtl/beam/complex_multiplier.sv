module complex_multiplier (
  input  logic               clk,
  input  logic signed [15:0] data_i,
  input  logic signed [15:0] data_q,
  input  logic signed [15:0] weight_i,
  input  logic signed [16:0] weight_difference,
  input  logic signed [16:0] weight_sum,
  input  logic               round_enable,
  output logic signed [31:0] product_i,
  output logic signed [31:0] product_q
);

  logic signed [15:0] held_i;
  logic signed [15:0] held_q;
  logic signed [16:0] data_sum;
  logic signed [15:0] held_weight_i;
  logic signed [16:0] held_difference;
  logic signed [16:0] held_sum;
  logic               round_held;
  logic signed [25:0] common_low;
  logic signed [25:0] common_high;
  logic signed [25:0] real_low;
  logic signed [25:0] real_high;
  logic signed [25:0] imaginary_low;
  logic signed [25:0] imaginary_high;
  logic               round_partial;
  logic signed [32:0] common;
  logic signed [32:0] real_part;
  logic signed [32:0] imaginary_part;
  logic               round_product;
  logic signed [32:0] rounding;

  // three products: (a + jb)(c + jd) = c(a + b) - b(c + d) + j (c(a + b) + a(d - c))
  always_ff @(posedge clk) begin
    held_i <= data_i;
    held_q <= data_q;
    data_sum <= data_i + data_q;
    held_weight_i <= weight_i;
    held_difference <= weight_difference;
    held_sum <= weight_sum;
    round_held <= round_enable;
  end

  // partial products on the bytes of the weight factors
  always_ff @(posedge clk) begin
    common_low <= data_sum * $signed({1'b0, held_weight_i[7:0]});
    common_high <= data_sum * $signed(held_weight_i[15:8]);
    real_low <= held_q * $signed({1'b0, held_sum[7:0]});
    real_high <= held_q * $signed(held_sum[16:8]);
    imaginary_low <= held_i * $signed({1'b0, held_difference[7:0]});
    imaginary_high <= held_i * $signed(held_difference[16:8]);
    round_partial <= round_held;
  end

  // whole products
  always_ff @(posedge clk) begin
    common <= (common_high <<< 8) + common_low;
    real_part <= (real_high <<< 8) + real_low;
    imaginary_part <= (imaginary_high <<< 8) + imaginary_low;
    round_product <= round_partial;
  end

  // half of the 2^14 output step, added only when the caller rounds
  assign rounding = round_product ? 33'sd8192 : 33'sd0;

  always_ff @(posedge clk) begin
    product_i <= 32'(common - real_part + rounding);
    product_q <= 32'(common + imaginary_part + rounding);
  end

endmodule
