module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);
  timeunit 1ns;
  timeprecision 1ps;

  // The two stages that sample an asynchronous level are the first stage on the release
  // and the first plain stage on the assertion. Each takes a pin change within window_ns
  // of a rising edge, before or after it, at that edge or at the next one, at random.

  logic            stage1;
  logic            stage2;
  logic            stage3;
  logic            stage4;
  realtime         fell_at;
  realtime         rose_at;
  realtime         edge_at;
  realtime         window_ns;
  longint unsigned state;
  int              seed;
  string           path;
  int              moved = 0;

  // splitmix64, so that neighbouring seeds give unrelated draws
  function automatic bit coin();
    longint unsigned mixed;
    state += 64'h9e37_79b9_7f4a_7c15;
    mixed = state;
    mixed = (mixed ^ (mixed >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94d0_49bb_1331_11eb;
    mixed = mixed ^ (mixed >> 31);
    return mixed[63];
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("window_ns=%f", window_ns))
      window_ns = 0.5;
    path = $sformatf("%m");
    state = 64'hc2b2_ae3d_27d4_eb4f ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
    for (int i = 0; i < path.len(); i++)
      state = (state ^ 64'(path[i])) * 64'h0000_0100_0000_01b3;
    fell_at = -1.0e9;
    rose_at = -1.0e9;
    edge_at = -1.0e9;
  end

  always @(posedge clk) begin
    stage4 <= stage3;

    // assertion: stage2 fell with the pin
    if ($realtime - fell_at < window_ns && stage3 === 1'b1 && stage2 === 1'b0 && coin()) begin
      stage3 = 1'b1;
      moved++;
    end else begin
      stage3 = stage2;
    end

    // release: stage1 samples the pin level
    if (rst_n_in === 1'b1) begin
      stage2 = stage1;
      if ($realtime - rose_at < window_ns && coin()) begin
        stage1 = 1'b0;
        moved++;
      end else begin
        stage1 = 1'b1;
      end
    end else begin
      stage1 = 1'b0;
      stage2 = 1'b0;
    end

    edge_at = $realtime;
  end

  always @(rst_n_in) begin
    if (rst_n_in === 1'b0) begin
      if (stage2 === 1'b1) begin
        fell_at = $realtime;
        if ($realtime - edge_at < window_ns && coin()) begin
          stage3 = 1'b0;
          moved++;
        end
      end
      stage1 = 1'b0;
      stage2 = 1'b0;
    end else if (rst_n_in === 1'b1) begin
      rose_at = $realtime;
      if ($realtime - edge_at < window_ns && coin()) begin
        stage1 = 1'b1;
        moved++;
      end
    end
  end

  sg13g2_mux2_1 u_test_select (
    .A0 (stage4),
    .A1 (rst_n_in),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
