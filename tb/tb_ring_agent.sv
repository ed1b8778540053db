class tb_ring_agent;

  localparam int DEPTH = 64;

  virtual tb_ring_if vif;

  logic [8:0] transmit [$];
  bit busy;
  longint header_capture_edge;
  bit mark_next;

  // history by edge: what the first node captured, what left the ring
  logic [8:0] captured [DEPTH];
  logic [8:0] emitted [DEPTH];
  logic [8:0] expected [DEPTH];
  bit expected_known [DEPTH];
  bit low_at [DEPTH];

  // packet parser on the captured bytes
  int position;
  bit served_read;

  longint packets_sent;
  int errors;

  // in test mode the reset pin clears and releases every node directly
  bit direct_reset;

  function new(virtual tb_ring_if ring);
    vif = ring;
    busy = 0;
    header_capture_edge = 0;
    mark_next = 0;
    position = 6;
    served_read = 0;
    packets_sent = 0;
    errors = 0;
    direct_reset = 0;
    for (int i = 0; i < DEPTH; i++) begin
      captured[i] = '0;
      emitted[i] = '0;
      expected[i] = '0;
      expected_known[i] = 0;
      low_at[i] = 1;
    end
  endfunction

  function void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR %0.3f ns ring edge %0d: %s", $realtime, vif.ring_edge, message);
  endfunction

  task start();
    fork
      transmitter();
      monitor();
    join_none
  endtask

  task transmitter();
    logic [8:0] entry;
    forever begin
      @(negedge vif.clk_ring);
      if (transmit.size() > 0) begin
        entry = transmit.pop_front();
        vif.next_byte = entry;
        if (entry[8] && mark_next) begin
          header_capture_edge = vif.ring_edge + 1;
          mark_next = 0;
        end
      end else begin
        vif.next_byte = {1'b0, 8'($urandom)};
      end
    end
  endtask

  function bit reset_within(longint first, longint last);
    for (longint k = first; k <= last; k++)
      if (k >= 0 && low_at[int'(k % DEPTH)])
        return 1;
    return 0;
  endfunction

  // edges at which the first node ignores its input, and those whose
  // input leaves ring_out as a zero byte
  function bit node_in_reset(longint n);
    if (direct_reset)
      return reset_within(n, n);
    return reset_within(n - tb_pfb_pkg::RESET_RELEASE_EDGES, n - tb_pfb_pkg::RESET_ASSERT_EDGES);
  endfunction

  function bit byte_lost(longint n);
    if (direct_reset)
      return reset_within(n, n + tb_pfb_pkg::RING_NODES);
    return reset_within(n - tb_pfb_pkg::RESET_RELEASE_EDGES, n + tb_pfb_pkg::RING_NODES - tb_pfb_pkg::RESET_ASSERT_EDGES);
  endfunction

  // every byte must leave five clocks after it entered, changed only as the
  // ring protocol allows; bytes that met a node in reset leave as zero bytes
  task monitor();
    longint n;
    int slot;
    int old_slot;
    logic [8:0] byte_in;
    logic [8:0] byte_out;
    logic [8:0] byte_expected;
    bit known;
    forever begin
      @(posedge vif.clk_ring);
      n = vif.ring_edge;
      slot = int'(n % DEPTH);
      low_at[slot] = !vif.rst_ring_n;
      byte_in = {vif.in_frame, vif.in_data};
      byte_out = {vif.out_frame, vif.out_data};
      captured[slot] = byte_in;
      emitted[slot] = byte_out;

      known = 0;
      byte_expected = byte_in;
      if (node_in_reset(n)) begin
        position = 6;
        served_read = 0;
      end else if (byte_in[8]) begin
        position = 0;
        served_read = 0;
        known = 1;
        if (!byte_in[6]) begin
          if (byte_in[5:3] < 3'(tb_pfb_pkg::RING_NODES)) begin
            byte_expected[6] = 1'b1;
            byte_expected[5:3] = 3'd0;
            served_read = !byte_in[7];
          end else begin
            byte_expected[5:3] = byte_in[5:3] - 3'(tb_pfb_pkg::RING_NODES);
          end
        end
      end else begin
        if (position < 6)
          position++;
        known = !(served_read && position >= 2 && position <= 5);
      end
      expected[slot] = byte_expected;
      expected_known[slot] = known;

      if (n > 12) begin
        old_slot = int'((n - tb_pfb_pkg::RING_NODES) % DEPTH);
        if (byte_lost(n - tb_pfb_pkg::RING_NODES)) begin
          if (byte_out[8] !== 1'b0)
            fail("frame bit at ring_out from a byte that met a node in reset");
          else if (byte_out[7:0] !== 8'h00)
            fail($sformatf("byte %02h at ring_out from a node in reset, expected a zero byte", byte_out[7:0]));
        end else if (expected_known[old_slot] && byte_out !== expected[old_slot]) begin
          fail($sformatf("byte %03h entered at edge %0d: expected %03h at ring_out five clocks later, seen %03h",
                         captured[old_slot], n - tb_pfb_pkg::RING_NODES, expected[old_slot], byte_out));
        end else if (!expected_known[old_slot] && byte_out[8] !== 1'b0) begin
          fail($sformatf("frame bit on a data byte of a read that entered at edge %0d", n - tb_pfb_pkg::RING_NODES));
        end
      end
    end
  endtask

  task acquire();
    while (busy)
      @(posedge vif.clk_ring);
    busy = 1;
  endtask

  // queue bytes and return once the last one is on ring_in
  task send_bytes(logic [8:0] packet [$], output longint capture_edge);
    mark_next = 1;
    foreach (packet[i])
      transmit.push_back(packet[i]);
    while (transmit.size() > 0)
      @(posedge vif.clk_ring);
    capture_edge = header_capture_edge;
    packets_sent++;
  endtask

  function logic [7:0] header(bit write, bit done, int hop);
    return {write, done, 3'(hop), 3'b000};
  endfunction

  function void build(output logic [8:0] packet [$], input logic [7:0] head,
                      input logic [7:0] address, input logic [31:0] data);
    packet = {};
    packet.push_back({1'b1, head});
    packet.push_back({1'b0, address});
    for (int i = 0; i < 4; i++)
      packet.push_back({1'b0, data[8*i +: 8]});
  endfunction

  task send(logic [8:0] packet [$]);
    longint capture_edge;
    acquire();
    send_bytes(packet, capture_edge);
    busy = 0;
  endtask

  // queue bytes for the next clocks and return at once
  function void queue_bytes(logic [8:0] packet [$]);
    foreach (packet[i])
      transmit.push_back(packet[i]);
  endfunction

  // a write whose header the first node captures at the given edge
  task write_at(int hop, logic [7:0] address, logic [31:0] data, longint capture_edge, output bit late);
    logic [8:0] packet [$];
    longint captured_at;
    build(packet, header(1, 0, hop), address, data);
    acquire();
    while (vif.ring_edge < capture_edge - 2 || vif.clk_ring == 1'b0)
      @(posedge vif.clk_ring);
    late = vif.ring_edge != capture_edge - 2;
    send_bytes(packet, captured_at);
    busy = 0;
    late = late || captured_at != capture_edge;
  endtask

  // two writes back to back, with no other packet between them
  task write_pair(int hop, logic [7:0] first_address, logic [31:0] first_data,
                  logic [7:0] second_address, logic [31:0] second_data);
    logic [8:0] packet [$];
    logic [8:0] second [$];
    longint capture_edge;
    build(packet, header(1, 0, hop), first_address, first_data);
    build(second, header(1, 0, hop), second_address, second_data);
    foreach (second[i])
      packet.push_back(second[i]);
    acquire();
    send_bytes(packet, capture_edge);
    packets_sent++;
    busy = 0;
  endtask

  task write(int hop, logic [7:0] address, logic [31:0] data);
    logic [8:0] packet [$];
    build(packet, header(1, 0, hop), address, data);
    send(packet);
  endtask

  // a packet and the bytes that left the ring five clocks behind it
  task exchange(logic [8:0] packet [$], output logic [8:0] returned [$]);
    longint capture_edge;
    acquire();
    send_bytes(packet, capture_edge);
    while (vif.ring_edge < capture_edge + tb_pfb_pkg::RING_NODES + packet.size())
      @(posedge vif.clk_ring);
    returned = {};
    foreach (packet[i])
      returned.push_back(emitted[int'((capture_edge + tb_pfb_pkg::RING_NODES + i) % DEPTH)]);
    busy = 0;
  endtask

  task read_header(logic [7:0] head, logic [7:0] address, output logic [31:0] data,
                   output logic [7:0] returned_head);
    logic [8:0] packet [$];
    logic [8:0] returned [$];
    build(packet, head, address, 32'h0);
    exchange(packet, returned);
    returned_head = returned[0][7:0];
    data = {returned[5][7:0], returned[4][7:0], returned[3][7:0], returned[2][7:0]};
  endtask

  task read(int hop, logic [7:0] address, output logic [31:0] data);
    logic [7:0] returned_head;
    read_header(header(0, 0, hop), address, data, returned_head);
    if (returned_head[6] !== 1'b1)
      fail($sformatf("read of hop %0d address %02h returned with done clear", hop, address));
  endtask

  // reads sent back to back until a field takes a value; each read takes the
  // register two clocks after its header reaches the first node, so the
  // edges returned are those of the last read without the value and the
  // first read with it
  task poll(int hop, logic [7:0] address, logic [31:0] mask, logic [31:0] value, int limit,
            output longint before_edge, output longint after_edge, output logic [31:0] data,
            output bit found);
    logic [8:0] packet [$];
    longint sent [$];
    longint capture_edge;
    longint edge_number;
    build(packet, header(0, 0, hop), address, 32'h0);
    acquire();
    found = 0;
    data = '0;
    before_edge = vif.ring_edge;
    after_edge = vif.ring_edge;
    send_bytes(packet, capture_edge);
    sent.push_back(capture_edge);
    for (int k = 0; k < limit && !found; k++) begin
      send_bytes(packet, capture_edge);
      sent.push_back(capture_edge);
      edge_number = sent.pop_front() + tb_pfb_pkg::RING_NODES;
      while (vif.ring_edge <= edge_number + 5)
        @(posedge vif.clk_ring);
      if (emitted[int'(edge_number % DEPTH)][6] !== 1'b1)
        fail($sformatf("read of hop %0d address %02h returned with done clear", hop, address));
      for (int i = 0; i < 4; i++)
        data[8 * i +: 8] = emitted[int'((edge_number + 2 + i) % DEPTH)][7:0];
      if ((data & mask) === (value & mask)) begin
        found = 1;
        after_edge = edge_number - tb_pfb_pkg::RING_NODES + 2;
      end else begin
        before_edge = edge_number - tb_pfb_pkg::RING_NODES + 2;
      end
    end
    while (vif.ring_edge <= sent[0] + tb_pfb_pkg::RING_NODES + 6)
      @(posedge vif.clk_ring);
    busy = 0;
  endtask

  task idle(int clocks);
    acquire();
    repeat (clocks) @(posedge vif.clk_ring);
    busy = 0;
  endtask

  // registers

  function string register_name(int hop, logic [7:0] address);
    if (hop == tb_pfb_pkg::HOP_TOP) begin
      case (address)
        tb_pfb_pkg::TOP_ID: return "ID";
        tb_pfb_pkg::SCRUB_CTRL: return "SCRUB_CTRL";
        tb_pfb_pkg::SCRUB_STATUS: return "SCRUB_STATUS";
        tb_pfb_pkg::SCRUB_ERRORS: return "SCRUB_ERRORS";
        tb_pfb_pkg::DED_ADDR: return "DED_ADDR";
        tb_pfb_pkg::GOLD_ADDR: return "GOLD_ADDR";
        tb_pfb_pkg::GOLD_CHECK: return "GOLD_CHECK";
        tb_pfb_pkg::GOLD_RDATA: return "GOLD_RDATA";
        tb_pfb_pkg::GOLD_RCHECK: return "GOLD_RCHECK";
        tb_pfb_pkg::FAULT_FLAGS: return "FAULT_FLAGS";
        tb_pfb_pkg::FAULT_MASK: return "FAULT_MASK";
        tb_pfb_pkg::FAULT_COUNT: return "FAULT_COUNT";
        default: return $sformatf("top address %02h", address);
      endcase
    end
    case (address)
      tb_pfb_pkg::BEAM_ID: return $sformatf("partition %0d ID", hop - 1);
      tb_pfb_pkg::CHECK_ENABLE: return $sformatf("partition %0d CHECK_ENABLE", hop - 1);
      tb_pfb_pkg::TOL_ENERGY: return $sformatf("partition %0d TOL_ENERGY", hop - 1);
      tb_pfb_pkg::TOL_CHECKSUM: return $sformatf("partition %0d TOL_CHECKSUM", hop - 1);
      tb_pfb_pkg::INJECT: return $sformatf("partition %0d INJECT", hop - 1);
      tb_pfb_pkg::FRAME_COUNT: return $sformatf("partition %0d FRAME_COUNT", hop - 1);
      tb_pfb_pkg::FAIL_COUNT: return $sformatf("partition %0d FAIL_COUNT", hop - 1);
      tb_pfb_pkg::SAT_COUNT: return $sformatf("partition %0d SAT_COUNT", hop - 1);
      tb_pfb_pkg::LAST_VERDICT: return $sformatf("partition %0d LAST_VERDICT", hop - 1);
      default: return $sformatf("partition %0d address %02h", hop - 1, address);
    endcase
  endfunction

  task expect_register(int hop, logic [7:0] address, logic [31:0] mask, logic [31:0] value);
    logic [31:0] data;
    read(hop, address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s reads %08h, expected %08h under mask %08h",
                     register_name(hop, address), data, value, mask));
  endtask

  task write_read(int hop, logic [7:0] address, logic [31:0] mask, logic [31:0] value);
    write(hop, address, value);
    expect_register(hop, address, mask, value);
  endtask

  // golden copy through the top's registers

  task golden_read(int address, output logic [31:0] data, output logic [6:0] check);
    logic [31:0] word;
    write(tb_pfb_pkg::HOP_TOP, tb_pfb_pkg::GOLD_ADDR, 32'(address));
    write(tb_pfb_pkg::HOP_TOP, tb_pfb_pkg::GOLD_CMD, 32'd1);
    idle(8);
    read(tb_pfb_pkg::HOP_TOP, tb_pfb_pkg::GOLD_RDATA, data);
    read(tb_pfb_pkg::HOP_TOP, tb_pfb_pkg::GOLD_RCHECK, word);
    check = word[6:0];
  endtask

  task expect_golden(int address, logic [63:0] value, string why);
    logic [31:0] data;
    logic [6:0] check;
    golden_read(address, data, check);
    if (data !== value[31:0] || check !== value[38:32])
      fail($sformatf("golden word %0d (%s) reads check %02h data %08h, expected check %02h data %08h",
                     address, why, check, data, value[38:32], value[31:0]));
  endtask

  task golden_write_raw(int address, logic [31:0] data, logic [6:0] check);
    write(tb_pfb_pkg::HOP_TOP, tb_pfb_pkg::GOLD_CHECK, {1'b1, 24'b0, check});
    write(tb_pfb_pkg::HOP_TOP, tb_pfb_pkg::GOLD_ADDR, 32'(address));
    write(tb_pfb_pkg::HOP_TOP, tb_pfb_pkg::GOLD_WDATA, data);
    write(tb_pfb_pkg::HOP_TOP, tb_pfb_pkg::GOLD_CHECK, 32'h0);
  endtask

endclass
