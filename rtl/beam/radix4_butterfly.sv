module radix4_butterfly (
  input  logic        clk,
  input  logic        load,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic [31:0] operand_c,
  input  logic [31:0] operand_d,
  input  logic [1:0]  output_index,
  output logic [15:0] result_i,
  output logic [15:0] result_q
);

  logic signed [15:0] a_i;
  logic signed [15:0] a_q;
  logic signed [15:0] b_i;
  logic signed [15:0] b_q;
  logic signed [15:0] c_i;
  logic signed [15:0] c_q;
  logic signed [15:0] d_i;
  logic signed [15:0] d_q;
  logic signed [17:0] sum_ac_i;
  logic signed [17:0] sum_ac_q;
  logic signed [17:0] difference_ac_i;
  logic signed [17:0] difference_ac_q;
  logic signed [17:0] sum_bd_i;
  logic signed [17:0] sum_bd_q;
  logic signed [17:0] difference_bd_i;
  logic signed [17:0] difference_bd_q;
  logic signed [17:0] first_i;
  logic signed [17:0] first_q;
  logic signed [17:0] second_i;
  logic signed [17:0] second_q;
  logic signed [17:0] total_i;
  logic signed [17:0] total_q;

  assign a_i = operand_a[31:16];
  assign a_q = operand_a[15:0];
  assign b_i = operand_b[31:16];
  assign b_q = operand_b[15:0];
  assign c_i = operand_c[31:16];
  assign c_q = operand_c[15:0];
  assign d_i = operand_d[31:16];
  assign d_q = operand_d[15:0];

  // a +/- c carry the rounding constant of the 1/4 scaling
  always_ff @(posedge clk) begin
    if (load) begin
      sum_ac_i <= a_i + c_i + 18'sd2;
      sum_ac_q <= a_q + c_q + 18'sd2;
      difference_ac_i <= a_i - c_i + 18'sd2;
      difference_ac_q <= a_q - c_q + 18'sd2;
      sum_bd_i <= b_i + d_i;
      sum_bd_q <= b_q + d_q;
      difference_bd_i <= b_i - d_i;
      difference_bd_q <= b_q - d_q;
    end
  end

  // t0 = A + C, t1 = B - jE, t2 = A - C, t3 = B + jE
  assign first_i = output_index[0] ? difference_ac_i : sum_ac_i;
  assign first_q = output_index[0] ? difference_ac_q : sum_ac_q;
  assign second_i = output_index[0] ? difference_bd_q : sum_bd_i;
  assign second_q = output_index[0] ? difference_bd_i : sum_bd_q;
  assign total_i = output_index[1] ? first_i - second_i : first_i + second_i;
  assign total_q = (output_index[1] ^ output_index[0]) ? first_q - second_q : first_q + second_q;

  always_ff @(posedge clk) begin
    result_i <= total_i[17:2];
    result_q <= total_q[17:2];
  end

endmodule
