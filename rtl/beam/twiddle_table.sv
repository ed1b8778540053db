module twiddle_table (
  input  logic [5:0]  exponent,
  output logic [31:0] twiddle
);

  // round(16384 exp(-2 pi j e / 64)), I in the upper half
  always_comb begin
    case (exponent)
      6'd0: twiddle = 32'h4000_0000;
      6'd1: twiddle = 32'h3FB1_F9BA;
      6'd2: twiddle = 32'h3EC5_F384;
      6'd3: twiddle = 32'h3D3F_ED6C;
      6'd4: twiddle = 32'h3B21_E782;
      6'd5: twiddle = 32'h3871_E1D5;
      6'd6: twiddle = 32'h3537_DC72;
      6'd7: twiddle = 32'h3179_D766;
      6'd8: twiddle = 32'h2D41_D2BF;
      6'd9: twiddle = 32'h289A_CE87;
      6'd10: twiddle = 32'h238E_CAC9;
      6'd11: twiddle = 32'h1E2B_C78F;
      6'd12: twiddle = 32'h187E_C4DF;
      6'd13: twiddle = 32'h1294_C2C1;
      6'd14: twiddle = 32'h0C7C_C13B;
      6'd15: twiddle = 32'h0646_C04F;
      6'd16: twiddle = 32'h0000_C000;
      6'd17: twiddle = 32'hF9BA_C04F;
      6'd18: twiddle = 32'hF384_C13B;
      6'd19: twiddle = 32'hED6C_C2C1;
      6'd20: twiddle = 32'hE782_C4DF;
      6'd21: twiddle = 32'hE1D5_C78F;
      6'd22: twiddle = 32'hDC72_CAC9;
      6'd23: twiddle = 32'hD766_CE87;
      6'd24: twiddle = 32'hD2BF_D2BF;
      6'd25: twiddle = 32'hCE87_D766;
      6'd26: twiddle = 32'hCAC9_DC72;
      6'd27: twiddle = 32'hC78F_E1D5;
      6'd28: twiddle = 32'hC4DF_E782;
      6'd29: twiddle = 32'hC2C1_ED6C;
      6'd30: twiddle = 32'hC13B_F384;
      6'd31: twiddle = 32'hC04F_F9BA;
      6'd32: twiddle = 32'hC000_0000;
      6'd33: twiddle = 32'hC04F_0646;
      6'd34: twiddle = 32'hC13B_0C7C;
      6'd35: twiddle = 32'hC2C1_1294;
      6'd36: twiddle = 32'hC4DF_187E;
      6'd37: twiddle = 32'hC78F_1E2B;
      6'd38: twiddle = 32'hCAC9_238E;
      6'd39: twiddle = 32'hCE87_289A;
      6'd40: twiddle = 32'hD2BF_2D41;
      6'd41: twiddle = 32'hD766_3179;
      6'd42: twiddle = 32'hDC72_3537;
      6'd43: twiddle = 32'hE1D5_3871;
      6'd44: twiddle = 32'hE782_3B21;
      6'd45: twiddle = 32'hED6C_3D3F;
      6'd46: twiddle = 32'hF384_3EC5;
      6'd47: twiddle = 32'hF9BA_3FB1;
      6'd48: twiddle = 32'h0000_4000;
      6'd49: twiddle = 32'h0646_3FB1;
      6'd50: twiddle = 32'h0C7C_3EC5;
      6'd51: twiddle = 32'h1294_3D3F;
      6'd52: twiddle = 32'h187E_3B21;
      6'd53: twiddle = 32'h1E2B_3871;
      6'd54: twiddle = 32'h238E_3537;
      6'd55: twiddle = 32'h289A_3179;
      6'd56: twiddle = 32'h2D41_2D41;
      6'd57: twiddle = 32'h3179_289A;
      6'd58: twiddle = 32'h3537_238E;
      6'd59: twiddle = 32'h3871_1E2B;
      6'd60: twiddle = 32'h3B21_187E;
      6'd61: twiddle = 32'h3D3F_1294;
      6'd62: twiddle = 32'h3EC5_0C7C;
      6'd63: twiddle = 32'h3FB1_0646;
    endcase
  end

endmodule
