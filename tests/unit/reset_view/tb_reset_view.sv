module tb_reset_view;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime SAMP_PERIOD = 7.407;
  localparam realtime RING_PERIOD = 40.0;
  localparam logic [7:0] BANKS = 8'h50;

  logic clk_samp = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_samp_n = 1'b1;
  logic rst_ring_n = 1'b1;

  realtime samp_rise_at = 0.0;
  realtime ring_rise_at = 0.0;

  initial begin
    #1.0;
    forever begin
      #3.703 clk_samp = 1'b1;
      #3.704 clk_samp = 1'b0;
    end
  end

  initial begin
    #13.117;
    forever begin
      #20.0 clk_ring = 1'b1;
      #20.0 clk_ring = 1'b0;
    end
  end

  always @(posedge clk_samp) samp_rise_at = $realtime;
  always @(posedge clk_ring) ring_rise_at = $realtime;

  logic [7:0]   ring_in_data = '0;
  logic         ring_in_frame = 1'b0;
  logic [31:0]  chan_data;
  logic [7:0]   chan_tag;
  logic         chan_valid;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic         fault_irq;
  logic [27:0]  scan_out;

  pfb_top u_top (
    .clk_samp       (clk_samp),
    .rst_samp_n     (rst_samp_n),
    .samp_data      (24'd0),
    .samp_beam      (2'd0),
    .samp_valid     (1'b0),
    .chan_data      (chan_data),
    .chan_tag       (chan_tag),
    .chan_valid     (chan_valid),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .fault_irq      (fault_irq),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (28'd0),
    .scan_out       (scan_out)
  );

  // probes
  logic [3:0]  coef_req;
  logic [3:0]  coef_ack;
  logic [31:0] coef_addr;
  logic [127:0] coef_data;
  logic [3:0]  accept;
  logic [3:0]  store_write;
  logic [7:0]  store_address [4];
  logic [31:0] store_data [4];
  logic [3:0]  partition_samp_rst_n;

  assign coef_req = u_top.coef_req;
  assign coef_ack = u_top.coef_ack;
  assign coef_addr = u_top.coef_addr;
  assign coef_data = u_top.coef_data;

  // the scrubber takes a lane's acknowledge as the word written
  for (genvar b = 0; b < 4; b++) begin : g_accept
    assign accept[b] = u_top.u_scrubber.partition_ready && !u_top.u_scrubber.resend[b]
                       && u_top.u_scrubber.waiting[b]
                       && u_top.u_scrubber.ack_sync[b] != u_top.u_scrubber.ack_reference[b];
  end

  assign store_write[0] = u_top.u_beam0.u_filter.u_coef_store.u_memory.wr_en;
  assign store_write[1] = u_top.u_beam1.u_filter.u_coef_store.u_memory.wr_en;
  assign store_write[2] = u_top.u_beam2.u_filter.u_coef_store.u_memory.wr_en;
  assign store_write[3] = u_top.u_beam3.u_filter.u_coef_store.u_memory.wr_en;
  assign store_address[0] = u_top.u_beam0.u_filter.u_coef_store.u_memory.wr_addr;
  assign store_address[1] = u_top.u_beam1.u_filter.u_coef_store.u_memory.wr_addr;
  assign store_address[2] = u_top.u_beam2.u_filter.u_coef_store.u_memory.wr_addr;
  assign store_address[3] = u_top.u_beam3.u_filter.u_coef_store.u_memory.wr_addr;
  assign store_data[0] = u_top.u_beam0.u_filter.u_coef_store.u_memory.wr_data;
  assign store_data[1] = u_top.u_beam1.u_filter.u_coef_store.u_memory.wr_data;
  assign store_data[2] = u_top.u_beam2.u_filter.u_coef_store.u_memory.wr_data;
  assign store_data[3] = u_top.u_beam3.u_filter.u_coef_store.u_memory.wr_data;
  assign partition_samp_rst_n[0] = u_top.u_beam0.u_filter.samp_rst_n;
  assign partition_samp_rst_n[1] = u_top.u_beam1.u_filter.samp_rst_n;
  assign partition_samp_rst_n[2] = u_top.u_beam2.u_filter.samp_rst_n;
  assign partition_samp_rst_n[3] = u_top.u_beam3.u_filter.samp_rst_n;

  function automatic logic [31:0] stored(input int beam, input int address);
    case (beam)
      0: return u_top.u_beam0.u_filter.u_coef_store.u_memory.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      1: return u_top.u_beam1.u_filter.u_coef_store.u_memory.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      2: return u_top.u_beam2.u_filter.u_coef_store.u_memory.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      default: return u_top.u_beam3.u_filter.u_coef_store.u_memory.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
    endcase
  endfunction

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 40)
        $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endtask

  // golden copy, SEC-DED code of the specification
  function automatic logic [6:0] encode(input logic [31:0] word);
    logic [6:0] result;
    int position;
    int found;
    result = '0;
    found = 0;
    position = 2;
    while (found < 32) begin
      position++;
      if ((position & (position - 1)) != 0) begin
        for (int k = 0; k < 6; k++) begin
          if (((position >> k) & 1) == 1)
            result[k] = result[k] ^ word[found];
        end
        found++;
      end
    end
    result[6] = ^{word, result[5:0]};
    return result;
  endfunction

  function automatic logic [31:0] golden_word(input int bank, input int address);
    return 32'(address * 32'h9e37_79b9 + bank * 32'h3c6e_f372 + 32'h0bad_f00d);
  endfunction

  function automatic int beam_bank(input int beam);
    return int'(BANKS[4 + beam]);
  endfunction

  task automatic load_golden();
    logic [31:0] word;
    for (int bank = 0; bank < 2; bank++) begin
      for (int a = 0; a < 256; a++) begin
        word = golden_word(bank, a);
        u_top.u_scrubber.u_golden.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[256 * bank + a] = {25'd0, encode(word), word};
      end
    end
  endtask

  // ring write, one packet, bytes set up in the low phase
  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [8:0] packet [6];
    packet[0] = {1'b1, 8'h80};
    packet[1] = {1'b0, address};
    for (int i = 0; i < 4; i++)
      packet[2 + i] = {1'b0, data[8*i +: 8]};
    for (int i = 0; i < 6; i++) begin
      @(negedge clk_ring);
      {ring_in_frame, ring_in_data} = packet[i];
    end
    @(negedge clk_ring);
    {ring_in_frame, ring_in_data} = '0;
    repeat (8) @(negedge clk_ring);
  endtask

  // scoreboard: one open word per lane, from its request to the acknowledge that the scrubber accepts
  bit          open [4];
  bit          written [4];
  bit          reset_seen [4];
  logic [7:0]  open_address [4];
  logic [31:0] open_data [4];
  logic [3:0]  request_before = '0;
  int          requests = 0;
  int          resends = 0;
  int          writes = 0;
  int          accepted = 0;
  int          accepted_after_reset = 0;

  initial begin
    for (int b = 0; b < 4; b++) begin
      open[b] = 0;
      written[b] = 0;
      reset_seen[b] = 0;
    end
  end

  always @(negedge clk_ring) begin
    if (rst_ring_n && u_top.ring_rst_n) begin
      for (int b = 0; b < 4; b++) begin
        if (coef_req[b] !== request_before[b]) begin
          requests++;
          if (open[b]) begin
            resends++;
            check(open_address[b] == coef_addr[8*b +: 8] && open_data[b] == coef_data[32*b +: 32],
                  $sformatf("beam %0d: request for %08h at %02h while %08h at %02h was not accepted",
                            b, coef_data[32*b +: 32], coef_addr[8*b +: 8], open_data[b], open_address[b]));
          end else begin
            open[b] = 1;
            written[b] = 0;
            reset_seen[b] = 0;
            open_address[b] = coef_addr[8*b +: 8];
            open_data[b] = coef_data[32*b +: 32];
          end
        end
      end
    end
    request_before = coef_req;
  end

  always @(posedge clk_samp) begin
    for (int b = 0; b < 4; b++) begin
      if (partition_samp_rst_n[b] !== 1'b1)
        reset_seen[b] = 1;
      if (store_write[b] === 1'b1) begin
        writes++;
        check(open[b] && store_address[b] == open_address[b] && store_data[b] == open_data[b],
              $sformatf("beam %0d: coefficient store wrote %08h to %02h, the open word is %08h at %02h%s",
                        b, store_data[b], store_address[b], open_data[b], open_address[b], open[b] ? "" : " (none open)"));
        if (open[b] && store_address[b] == open_address[b] && store_data[b] == open_data[b])
          written[b] = 1;
      end
    end
  end

  always @(posedge clk_ring) begin
    for (int b = 0; b < 4; b++) begin
      if (accept[b] === 1'b1) begin
        accepted++;
        accepted_after_reset += reset_seen[b];
        check(open[b] && written[b] && coef_addr[8*b +: 8] == open_address[b] && coef_data[32*b +: 32] == open_data[b],
              $sformatf("beam %0d: acknowledge of %08h at %02h accepted with no matching write%s",
                        b, coef_data[32*b +: 32], coef_addr[8*b +: 8],
                        reset_seen[b] ? ", the partition was in reset after the request" : ""));
        open[b] = 0;
      end
    end
  end

  // rst_samp_n pulses
  int      pulses = 72;
  int      near_edge = 0;
  int      mid_cycle = 0;
  int      coincident = 0;
  int      not_coincident = 0;
  int      swept = 0;
  realtime fall_at;
  realtime request_at;
  realtime target_edge;
  realtime anchor;
  realtime width;
  realtime window_ns;
  int      tries;

  // the clk_samp edge at or before a time
  function automatic realtime samp_edge_before(input realtime at);
    return samp_rise_at + SAMP_PERIOD * $floor((at - samp_rise_at) / SAMP_PERIOD);
  endfunction

  function automatic bit samp_edge_near(input realtime at);
    return at - samp_edge_before(at) < 0.8 * window_ns
           || samp_edge_before(at) + SAMP_PERIOD - at < 0.8 * window_ns;
  endfunction

  // the next request while an acknowledge level is 1, which a partition reset clears
  task automatic wait_request();
    forever begin
      @(coef_req);
      if (coef_ack !== 4'h0 && u_top.u_scrubber.partition_ready === 1'b1) begin
        request_at = ring_rise_at;
        target_edge = request_at + RING_PERIOD;
        return;
      end
    end
  endtask

  int          passes_before;
  int          wrong;
  logic [31:0] expected;

  initial begin
    if (!$value$plusargs("pulses=%d", pulses))
      pulses = 72;
    if (!$value$plusargs("window_ns=%f", window_ns))
      window_ns = 0.5;

    #0.001;
    rst_samp_n = 1'b0;
    rst_ring_n = 1'b0;
    #100.0;
    rst_samp_n = 1'b1;
    #60.0;
    rst_ring_n = 1'b1;
    repeat (12) @(posedge clk_ring);
    load_golden();
    ring_write(8'h01, {24'd0, BANKS | 8'h01});
    check(u_top.u_scrubber.pass_running === 1'b1, "scrubber: no pass after the enable write");

    // Most pulses are placed against the first clk_ring edge after a request (target_edge),
    // before the partition writes the word. A pin change near a clk_samp edge lets the
    // partitions' and the top's clk_samp reset synchronizers part by one clock around the
    // target edge, a mid-cycle one does not, and a coincident one clears the acknowledge
    // within the window of the target edge. The swept pulses meet the rest of the handshake.
    for (int k = 0; k < pulses; k++) begin
      wait_request();
      anchor = samp_edge_before(target_edge - SAMP_PERIOD);
      case (k % 8)
        0: fall_at = anchor - 0.8 * window_ns;
        1: fall_at = anchor - 0.3 * window_ns;
        2: fall_at = anchor + 0.3 * window_ns;
        3: fall_at = anchor + 0.8 * window_ns;
        4: fall_at = anchor - 0.5 * SAMP_PERIOD;
        5: begin
          tries = 0;
          while (tries < 80 && !samp_edge_near(target_edge)) begin
            wait_request();
            tries++;
          end
          fall_at = samp_edge_before(target_edge + 0.5 * SAMP_PERIOD) - 1.5 * SAMP_PERIOD;
        end
        default: fall_at = request_at + 2.3 + 23.9 * k - 170.0 * $floor((2.3 + 23.9 * k) / 170.0);
      endcase
      if (k % 8 < 4)
        near_edge++;
      else if (k % 8 == 4)
        mid_cycle++;
      else if (k % 8 == 5 && samp_edge_near(target_edge))
        coincident++;
      else if (k % 8 == 5)
        not_coincident++;
      else
        swept++;

      case ((k / 8) % 3)
        0: width = SAMP_PERIOD;
        1: width = 2.0 * SAMP_PERIOD;
        default: width = 3.0;
      endcase
      check(fall_at >= $realtime, $sformatf("bench: pulse %0d planned %0.3f ns in the past", k, $realtime - fall_at));
      if (fall_at > $realtime)
        #(fall_at - $realtime);
      rst_samp_n = 1'b0;
      #(width);
      rst_samp_n = 1'b1;
      repeat (16) @(posedge clk_ring);
    end

    // a whole pass after the last pulse leaves every store equal to its bank
    passes_before = u_top.u_scrubber.passes_completed;
    while (u_top.u_scrubber.passes_completed < 16'(passes_before + 2))
      @(posedge clk_ring);
    repeat (4) @(posedge clk_ring);
    for (int b = 0; b < 4; b++) begin
      wrong = 0;
      for (int a = 0; a < 256; a++) begin
        expected = golden_word(beam_bank(b), a);
        if (stored(b, a) !== expected)
          wrong++;
      end
      check(wrong == 0, $sformatf("beam %0d: %0d coefficient words differ from bank %0d after a clean pass", b, wrong, beam_bank(b)));
    end
    check(u_top.u_scrubber.loaded === 4'hF, $sformatf("scrubber: loaded %b after a clean pass", u_top.u_scrubber.loaded));

    $display("reset view: %0d rst_samp_n pulses, %0d near a clk_samp edge, %0d mid-cycle, %0d coincident, %0d swept, window %0.2f ns",
             pulses, near_edge, mid_cycle, coincident + not_coincident, swept, window_ns);
    $display("reset view: %0d requests, %0d resent, %0d store writes, %0d acknowledges accepted, %0d of them after a partition reset",
             requests, resends, writes, accepted, accepted_after_reset);
    $display("reset view: changes taken one clock early or late: %0d by the view, %0d by the acknowledge synchronizer, %0d by the partitions' clk_samp reset synchronizers",
             u_top.u_reset_partition_view.moved, u_top.u_scrubber.u_ack_sync.moved,
             u_top.u_beam0.u_filter.u_reset_samp.moved + u_top.u_beam1.u_filter.u_reset_samp.moved
             + u_top.u_beam2.u_filter.u_reset_samp.moved + u_top.u_beam3.u_filter.u_reset_samp.moved);
    check(resends >= pulses / 2, $sformatf("bench: only %0d resends for %0d pulses", resends, pulses));
    check(accepted_after_reset > 0, "bench: no acknowledge accepted after a partition reset");
    check(not_coincident == 0, $sformatf("bench: %0d pulses found no clk_samp edge near the target edge", not_coincident));
    if (errors != 0)
      $fatal(1, "reset view: FAIL, %0d of %0d checks", errors, checks);
    $display("%0d passed, %0d failed", checks, errors);
    $finish;
  end

  initial begin
    #3ms;
    $fatal(1, "reset view: time-out");
  end

endmodule
