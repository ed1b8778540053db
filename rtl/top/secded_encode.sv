module secded_encode (
  input  logic [31:0] data,
  output logic [6:0]  check
);

  import secded_pkg::*;

  logic [5:0] hamming;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      hamming[k] = ^(data & check_mask(k));
    end
  end

  // overall parity over data and the six hamming bits
  assign check[5:0] = hamming;
  assign check[6] = ^{data, hamming};

endmodule
