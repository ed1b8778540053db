module tb_clock_reset (
  output logic   clk_samp,
  output logic   clk_ring,
  output logic   rst_samp_n,
  output logic   rst_ring_n,
  output longint samp_edge,
  output longint ring_edge
);
  timeunit 1ns;
  timeprecision 1ps;

  real samp_period_ns = 7.407;
  real ring_period_ns = 40.0;

  // the ring clock starts at an offset unrelated to either period
  real ring_offset_ns = 13.117;

  // each count is advanced at the falling edge to the number of the next
  // rising edge, so that it has settled wherever the rising edge is seen

  // first edge after each release, and the edge before each assertion
  longint samp_release_edge = 0;
  longint ring_release_edge = 0;
  longint samp_assert_edge = 0;
  longint ring_assert_edge = 0;

  // a stopped clock stays low for whole periods, so that it keeps its phase
  bit samp_stopped = 0;
  bit ring_stopped = 0;

  initial begin
    clk_samp = 1'b0;
    clk_ring = 1'b0;
    samp_edge = 1;
    ring_edge = 1;
    rst_samp_n = 1'b1;
    rst_ring_n = 1'b1;
    if (!$value$plusargs("period_ns=%f", samp_period_ns))
      samp_period_ns = 7.407;
  end

  // both resets fall before the first clock edge, so that every register with a reset
  // sees an edge of it, whatever its start value
  initial begin
    #0.001;
    rst_samp_n = 1'b0;
    rst_ring_n = 1'b0;
  end

  initial begin
    longint period_ps;
    longint high_ps;
    #0.001;
    period_ps = longint'(samp_period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      while (samp_stopped)
        #(real'(period_ps) / 1000.0);
      clk_samp = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk_samp = 1'b0;
      samp_edge = samp_edge + 1;
    end
  end

  initial begin
    #(ring_offset_ns);
    forever begin
      while (ring_stopped)
        #(ring_period_ns);
      clk_ring = 1'b1;
      #(ring_period_ns / 2.0);
      clk_ring = 1'b0;
      ring_edge = ring_edge + 1;
      #(ring_period_ns / 2.0);
    end
  end

  // resets are moved a fraction of a period away from every edge
  task automatic samp_reset_assert();
    rst_samp_n = 1'b0;
    samp_assert_edge = clk_samp ? samp_edge : samp_edge - 1;
  endtask

  task automatic samp_reset_release();
    rst_samp_n = 1'b1;
    samp_release_edge = clk_samp ? samp_edge + 1 : samp_edge;
  endtask

  task automatic ring_reset_assert();
    rst_ring_n = 1'b0;
    ring_assert_edge = clk_ring ? ring_edge : ring_edge - 1;
  endtask

  task automatic ring_reset_release();
    rst_ring_n = 1'b1;
    ring_release_edge = clk_ring ? ring_edge + 1 : ring_edge;
  endtask

  task automatic samp_clock_stop();
    samp_stopped = 1;
    #(samp_period_ns);
  endtask

  task automatic samp_clock_start();
    samp_stopped = 0;
    @(posedge clk_samp);
  endtask

  // both clocks held low, each last rising edge at least one ring period back
  task automatic clocks_stop();
    samp_stopped = 1;
    ring_stopped = 1;
    #(ring_period_ns);
  endtask

  task automatic clocks_start();
    samp_stopped = 0;
    ring_stopped = 0;
  endtask

  // a point in the high phase, away from both clocks' edges
  task automatic samp_mid_cycle();
    @(posedge clk_samp);
    #(samp_period_ns * 0.4);
  endtask

  task automatic ring_mid_cycle();
    @(posedge clk_ring);
    #(ring_period_ns * 0.3);
  endtask

  task automatic wait_samp(longint edges);
    repeat (edges) @(posedge clk_samp);
  endtask

  task automatic wait_ring(longint edges);
    repeat (edges) @(posedge clk_ring);
  endtask

  task automatic wait_samp_edge(longint number);
    while (samp_edge < number || clk_samp == 1'b0)
      @(posedge clk_samp);
  endtask

  task automatic wait_ring_edge(longint number);
    while (ring_edge < number || clk_ring == 1'b0)
      @(posedge clk_ring);
  endtask

endmodule
