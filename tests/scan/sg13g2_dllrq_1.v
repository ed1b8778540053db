module sg13g2_dllrq_1 (D, GATE_N, RESET_B, Q);
  input D;
  input GATE_N;
  input RESET_B;
  output Q;
  reg state;

  always @(D or GATE_N or RESET_B)
    if (!RESET_B)
      state = 1'b0;
    else if (!GATE_N)
      state = D;

  assign Q = state;
endmodule
