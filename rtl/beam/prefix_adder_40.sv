module prefix_adder_40 (
  input  logic [39:0] a,
  input  logic [39:0] b,
  output logic [39:0] sum
);

  localparam int WIDTH = 40;
  localparam int LEVELS = 6;

  logic [LEVELS:0][WIDTH-1:0] group_generate;
  logic [LEVELS:0][WIDTH-1:0] group_propagate;
  logic [WIDTH-1:0]           half_sum;
  logic [WIDTH-1:0]           carry;

  assign half_sum = a ^ b;
  assign group_generate[0] = a & b;
  assign group_propagate[0] = a | b;

  // sklansky tree: at level l every bit in the upper half of a 2^(l+1) block
  // merges with the top bit of the lower half, so the fanout stays at 2^l
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (((i >> level) & 1) == 1) begin : g_merge
        localparam int SOURCE = ((i >> level) << level) - 1;
        assign group_generate[level+1][i] = group_generate[level][i] | (group_propagate[level][i] & group_generate[level][SOURCE]);
        assign group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][SOURCE];
      end else begin : g_pass
        assign group_generate[level+1][i] = group_generate[level][i];
        assign group_propagate[level+1][i] = group_propagate[level][i];
      end
    end
  end

  assign carry = {group_generate[LEVELS][WIDTH-2:0], 1'b0};
  assign sum = half_sum ^ carry;

endmodule
