module twiddle_table (
  input  logic [5:0]  exponent,
  output logic [15:0] weight_i,
  output logic [16:0] weight_difference,
  output logic [16:0] weight_sum
);

  logic [49:0] weights;

  // w = round(16384 exp(-2 pi j e / 64)) as w_I, w_Q - w_I and w_I + w_Q,
  // the three factors that the complex multiplier uses
  always_comb begin
    case (exponent)
      6'd0: weights = {16'h4000, 17'h1C000, 17'h04000};
      6'd1: weights = {16'h3FB1, 17'h1BA09, 17'h0396B};
      6'd2: weights = {16'h3EC5, 17'h1B4BF, 17'h03249};
      6'd3: weights = {16'h3D3F, 17'h1B02D, 17'h02AAB};
      6'd4: weights = {16'h3B21, 17'h1AC61, 17'h022A3};
      6'd5: weights = {16'h3871, 17'h1A964, 17'h01A46};
      6'd6: weights = {16'h3537, 17'h1A73B, 17'h011A9};
      6'd7: weights = {16'h3179, 17'h1A5ED, 17'h008DF};
      6'd8: weights = {16'h2D41, 17'h1A57E, 17'h00000};
      6'd9: weights = {16'h289A, 17'h1A5ED, 17'h1F721};
      6'd10: weights = {16'h238E, 17'h1A73B, 17'h1EE57};
      6'd11: weights = {16'h1E2B, 17'h1A964, 17'h1E5BA};
      6'd12: weights = {16'h187E, 17'h1AC61, 17'h1DD5D};
      6'd13: weights = {16'h1294, 17'h1B02D, 17'h1D555};
      6'd14: weights = {16'h0C7C, 17'h1B4BF, 17'h1CDB7};
      6'd15: weights = {16'h0646, 17'h1BA09, 17'h1C695};
      6'd16: weights = {16'h0000, 17'h1C000, 17'h1C000};
      6'd17: weights = {16'hF9BA, 17'h1C695, 17'h1BA09};
      6'd18: weights = {16'hF384, 17'h1CDB7, 17'h1B4BF};
      6'd19: weights = {16'hED6C, 17'h1D555, 17'h1B02D};
      6'd20: weights = {16'hE782, 17'h1DD5D, 17'h1AC61};
      6'd21: weights = {16'hE1D5, 17'h1E5BA, 17'h1A964};
      6'd22: weights = {16'hDC72, 17'h1EE57, 17'h1A73B};
      6'd23: weights = {16'hD766, 17'h1F721, 17'h1A5ED};
      6'd24: weights = {16'hD2BF, 17'h00000, 17'h1A57E};
      6'd25: weights = {16'hCE87, 17'h008DF, 17'h1A5ED};
      6'd26: weights = {16'hCAC9, 17'h011A9, 17'h1A73B};
      6'd27: weights = {16'hC78F, 17'h01A46, 17'h1A964};
      6'd28: weights = {16'hC4DF, 17'h022A3, 17'h1AC61};
      6'd29: weights = {16'hC2C1, 17'h02AAB, 17'h1B02D};
      6'd30: weights = {16'hC13B, 17'h03249, 17'h1B4BF};
      6'd31: weights = {16'hC04F, 17'h0396B, 17'h1BA09};
      6'd32: weights = {16'hC000, 17'h04000, 17'h1C000};
      6'd33: weights = {16'hC04F, 17'h045F7, 17'h1C695};
      6'd34: weights = {16'hC13B, 17'h04B41, 17'h1CDB7};
      6'd35: weights = {16'hC2C1, 17'h04FD3, 17'h1D555};
      6'd36: weights = {16'hC4DF, 17'h0539F, 17'h1DD5D};
      6'd37: weights = {16'hC78F, 17'h0569C, 17'h1E5BA};
      6'd38: weights = {16'hCAC9, 17'h058C5, 17'h1EE57};
      6'd39: weights = {16'hCE87, 17'h05A13, 17'h1F721};
      6'd40: weights = {16'hD2BF, 17'h05A82, 17'h00000};
      6'd41: weights = {16'hD766, 17'h05A13, 17'h008DF};
      6'd42: weights = {16'hDC72, 17'h058C5, 17'h011A9};
      6'd43: weights = {16'hE1D5, 17'h0569C, 17'h01A46};
      6'd44: weights = {16'hE782, 17'h0539F, 17'h022A3};
      6'd45: weights = {16'hED6C, 17'h04FD3, 17'h02AAB};
      6'd46: weights = {16'hF384, 17'h04B41, 17'h03249};
      6'd47: weights = {16'hF9BA, 17'h045F7, 17'h0396B};
      6'd48: weights = {16'h0000, 17'h04000, 17'h04000};
      6'd49: weights = {16'h0646, 17'h0396B, 17'h045F7};
      6'd50: weights = {16'h0C7C, 17'h03249, 17'h04B41};
      6'd51: weights = {16'h1294, 17'h02AAB, 17'h04FD3};
      6'd52: weights = {16'h187E, 17'h022A3, 17'h0539F};
      6'd53: weights = {16'h1E2B, 17'h01A46, 17'h0569C};
      6'd54: weights = {16'h238E, 17'h011A9, 17'h058C5};
      6'd55: weights = {16'h289A, 17'h008DF, 17'h05A13};
      6'd56: weights = {16'h2D41, 17'h00000, 17'h05A82};
      6'd57: weights = {16'h3179, 17'h1F721, 17'h05A13};
      6'd58: weights = {16'h3537, 17'h1EE57, 17'h058C5};
      6'd59: weights = {16'h3871, 17'h1E5BA, 17'h0569C};
      6'd60: weights = {16'h3B21, 17'h1DD5D, 17'h0539F};
      6'd61: weights = {16'h3D3F, 17'h1D555, 17'h04FD3};
      6'd62: weights = {16'h3EC5, 17'h1CDB7, 17'h04B41};
      6'd63: weights = {16'h3FB1, 17'h1C695, 17'h045F7};
    endcase
  end

  assign weight_i = weights[49:34];
  assign weight_difference = weights[33:17];
  assign weight_sum = weights[16:0];

endmodule
