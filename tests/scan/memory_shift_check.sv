package memory_shift_pkg;
  int memories_clocked;
endpackage

module memory_shift_check (
  input logic clk,
  input logic enable
);

  logic clocked = 1'b0;

  // a macro port enabled in shift is written or read at random, and two-port collisions follow
  always @(posedge clk) begin
    if (!clocked) begin
      clocked <= 1'b1;
      memory_shift_pkg::memories_clocked++;
    end
    if (enable) begin
      $error("%m: memory port enabled during scan shift");
    end
  end

endmodule

bind RM_IHPSG13_2P_256x32_c2_bm_bist memory_shift_check u_check_a (.clk(A_CLK), .enable(A_MEN));
bind RM_IHPSG13_2P_256x32_c2_bm_bist memory_shift_check u_check_b (.clk(B_CLK), .enable(B_MEN));
bind RM_IHPSG13_1P_512x64_c2_bm_bist memory_shift_check u_check_a (.clk(A_CLK), .enable(A_MEN));
