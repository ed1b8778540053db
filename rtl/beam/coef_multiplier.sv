module coef_multiplier (
  input  logic               clk,
  input  logic signed [11:0] sample,
  input  logic signed [15:0] coef,
  output logic signed [27:0] product
);

  logic signed [20:0] low_product;
  logic signed [19:0] high_product;
  logic signed [27:0] high_shifted;
  logic signed [27:0] low_extended;

  // stage 1: the coefficient split into an unsigned low byte and a signed high byte
  always_ff @(posedge clk) begin
    low_product <= sample * $signed({1'b0, coef[7:0]});
    high_product <= sample * $signed(coef[15:8]);
  end

  // stage 2: partial products added
  assign high_shifted = {high_product, 8'd0};
  assign low_extended = 28'(low_product);

  always_ff @(posedge clk) begin
    product <= high_shifted + low_extended;
  end

endmodule
