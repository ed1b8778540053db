module secded_decode (
  input  logic [38:0] codeword,
  output logic [31:0] data,
  output logic        single_error,
  output logic        double_error
);

  import secded_pkg::*;

  logic [6:0]  recomputed;
  logic [5:0]  syndrome;
  logic        parity;
  logic        position_known;
  logic [31:0] flip;

  secded_encode u_encode (
    .data  (codeword[31:0]),
    .check (recomputed)
  );

  assign syndrome = recomputed[5:0] ^ codeword[37:32];
  assign parity = ^codeword;

  // data bit at the syndrome position
  always_comb begin
    for (int index = 0; index < 32; index++) begin
      flip[index] = parity && (syndrome == data_position(index));
    end
  end

  // a syndrome beyond position 38 names no bit, so the word cannot be corrected
  assign position_known = (syndrome <= 6'd38);

  assign data = codeword[31:0] ^ flip;
  assign single_error = parity && position_known;
  assign double_error = (!parity && (syndrome != 6'd0)) || (parity && !position_known);

endmodule
