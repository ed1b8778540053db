module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;
  logic stage3;
  logic stage4;

  // caught by the pin and held until a clock edge has sampled it
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // plain stages, so that the logic and the SRAM pins change only just after a clock edge
  always_ff @(posedge clk) begin
    stage3 <= stage2;
    stage4 <= stage3;
  end

  // in test the reset pin drives the registers directly, through a mux cell because a choice
  // built of gates can pulse the clears when test_mode and an arm change together
  sg13g2_mux2_1 u_test_select (
    .A0 (stage4),
    .A1 (rst_n_in),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
