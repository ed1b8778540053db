module complex_multiplier (
  input  logic               clk,
  input  logic signed [15:0] data_i,
  input  logic signed [15:0] data_q,
  input  logic signed [15:0] weight_i,
  input  logic signed [15:0] weight_q,
  input  logic               round_enable,
  output logic signed [31:0] product_i,
  output logic signed [31:0] product_q
);

  logic signed [8:0]  weight_i_low;
  logic signed [8:0]  weight_q_low;
  logic signed [7:0]  weight_i_high;
  logic signed [7:0]  weight_q_high;
  logic signed [24:0] ii_low;
  logic signed [24:0] ii_high;
  logic signed [24:0] qq_low;
  logic signed [24:0] qq_high;
  logic signed [24:0] iq_low;
  logic signed [24:0] iq_high;
  logic signed [24:0] qi_low;
  logic signed [24:0] qi_high;
  logic               round_partial;
  logic signed [31:0] ii;
  logic signed [31:0] qq;
  logic signed [31:0] iq;
  logic signed [31:0] qi;
  logic               round_product;
  logic signed [31:0] rounding;

  assign weight_i_low = $signed({1'b0, weight_i[7:0]});
  assign weight_q_low = $signed({1'b0, weight_q[7:0]});
  assign weight_i_high = weight_i[15:8];
  assign weight_q_high = weight_q[15:8];

  // partial products on the weight bytes
  always_ff @(posedge clk) begin
    ii_low <= data_i * weight_i_low;
    ii_high <= data_i * weight_i_high;
    qq_low <= data_q * weight_q_low;
    qq_high <= data_q * weight_q_high;
    iq_low <= data_i * weight_q_low;
    iq_high <= data_i * weight_q_high;
    qi_low <= data_q * weight_i_low;
    qi_high <= data_q * weight_i_high;
    round_partial <= round_enable;
  end

  // whole products
  always_ff @(posedge clk) begin
    ii <= (ii_high <<< 8) + ii_low;
    qq <= (qq_high <<< 8) + qq_low;
    iq <= (iq_high <<< 8) + iq_low;
    qi <= (qi_high <<< 8) + qi_low;
    round_product <= round_partial;
  end

  // half of the 2^14 output step, added only when the caller rounds
  assign rounding = round_product ? 32'sd8192 : 32'sd0;

  always_ff @(posedge clk) begin
    product_i <= ii - qq + rounding;
    product_q <= iq + qi + rounding;
  end

endmodule
