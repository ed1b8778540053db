module sync2 #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);
  timeunit 1ns;
  timeprecision 1ps;

  // A change of async_in within window_ns of a rising edge, before or after it, is taken
  // at that edge or at the next one, at random. In plain simulation every change lands
  // in the clock after it, which hides a crossing that is one clock out.

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] seen;
  logic [WIDTH-1:0] before_change;
  realtime          changed_at [WIDTH];
  realtime          edge_at;
  realtime          window_ns;
  longint unsigned  state;
  int               seed;
  string            path;
  int               moved = 0;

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
    state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
    for (int i = 0; i < path.len(); i++)
      state = (state ^ 64'(path[i])) * 64'h0000_0100_0000_01b3;
    edge_at = -1.0e9;
    for (int i = 0; i < WIDTH; i++)
      changed_at[i] = -1.0e9;
    seen = async_in;
    before_change = async_in;
  end

  // first stage at the edge: a change just before it may still be missed
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 = RESET_VALUE;
      sync_out <= RESET_VALUE;
    end else begin
      sync_out <= stage1;
      for (int i = 0; i < WIDTH; i++) begin
        if ($realtime - changed_at[i] < window_ns && async_in[i] != before_change[i] && coin()) begin
          stage1[i] = before_change[i];
          moved++;
        end else begin
          stage1[i] = async_in[i];
        end
      end
      edge_at = $realtime;
    end
  end

  // a change just after the edge may already have been taken by it
  always @(async_in) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (async_in[i] !== seen[i]) begin
        before_change[i] = seen[i];
        seen[i] = async_in[i];
        changed_at[i] = $realtime;
        if (rst_n === 1'b1 && $realtime - edge_at < window_ns && coin()) begin
          stage1[i] = async_in[i];
          moved++;
        end
      end
    end
  end

endmodule
