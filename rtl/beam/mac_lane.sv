module mac_lane #(
  parameter logic signed [29:0] ROUND = '0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load,
  input  logic               first,
  input  logic               last,
  input  logic [23:0]        sample,
  input  logic [15:0]        coef,
  output logic signed [29:0] acc_i,
  output logic signed [29:0] acc_q,
  output logic               done
);

  logic signed [11:0] operand_i;
  logic signed [11:0] operand_q;
  logic signed [15:0] operand_coef;
  logic signed [27:0] product_i;
  logic signed [27:0] product_q;
  logic [2:0]         operand_token;
  logic [2:0]         multiply_token;
  logic [2:0]         product_token;

  // operand registers
  always_ff @(posedge clk) begin
    operand_i <= sample[23:12];
    operand_q <= sample[11:0];
    operand_coef <= coef;
  end

  // valid, first and last travel with the data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_token <= 3'd0;
      multiply_token <= 3'd0;
      product_token <= 3'd0;
    end else begin
      operand_token <= {load, load && first, load && last};
      multiply_token <= operand_token;
      product_token <= multiply_token;
    end
  end

  coef_multiplier u_multiply_i (
    .clk     (clk),
    .sample  (operand_i),
    .coef    (operand_coef),
    .product (product_i)
  );

  coef_multiplier u_multiply_q (
    .clk     (clk),
    .sample  (operand_q),
    .coef    (operand_coef),
    .product (product_q)
  );

  // four taps per branch; the first tap restarts from the rounding constant
  always_ff @(posedge clk) begin
    if (product_token[2]) begin
      acc_i <= (product_token[1] ? ROUND : acc_i) + 30'(product_i);
      acc_q <= (product_token[1] ? ROUND : acc_q) + 30'(product_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= product_token[2] && product_token[0];
    end
  end

endmodule
