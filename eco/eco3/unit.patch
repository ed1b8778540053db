diff --git a/tests/unit/beam_ring/files.f b/tests/unit/beam_ring/files.f
new file mode 100644
index 0000000..b6223f4
--- /dev/null
+++ b/tests/unit/beam_ring/files.f
@@ -0,0 +1,34 @@
+-DFUNCTIONAL
+${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
+${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
+tb/models/sg13g2_slgcp_1.v
+tb/models/sg13g2_mux2_1.v
+rtl/common/sync2.sv
+rtl/common/reset_sync.sv
+rtl/common/ring_node.sv
+rtl/common/clock_gate.sv
+rtl/common/sram_2p_256x32.sv
+rtl/beam/filter_control.sv
+rtl/beam/delay_line.sv
+rtl/beam/coef_store.sv
+rtl/beam/coef_multiplier.sv
+rtl/beam/mac_lane.sv
+rtl/beam/branch_output.sv
+rtl/beam/beam_registers.sv
+rtl/beam/beam_registers_samp.sv
+rtl/beam/beam_filter.sv
+rtl/beam/prefix_adder_40.sv
+rtl/beam/parity_accumulator.sv
+rtl/beam/squarer.sv
+rtl/beam/complex_multiplier.sv
+rtl/beam/twiddle_table.sv
+rtl/beam/skid_buffer.sv
+rtl/beam/radix4_butterfly.sv
+rtl/beam/checksum_weights_pkg.sv
+rtl/beam/fft_engine.sv
+rtl/beam/energy_check.sv
+rtl/beam/checksum_input.sv
+rtl/beam/checksum_unit.sv
+rtl/beam/fft_core.sv
+rtl/beam/pfb_beam.sv
+tests/unit/beam_ring/tb_beam_ring.sv
diff --git a/tests/unit/beam_ring/tb_beam_ring.sv b/tests/unit/beam_ring/tb_beam_ring.sv
new file mode 100644
index 0000000..c16d8c8
--- /dev/null
+++ b/tests/unit/beam_ring/tb_beam_ring.sv
@@ -0,0 +1,413 @@
+`timescale 1ns / 1ps
+
+module tb_beam_ring;
+
+  localparam logic [7:0] BEAM_ID = 8'h00;
+  localparam logic [7:0] TOL_ENERGY = 8'h02;
+  localparam logic [7:0] TOL_CHECKSUM = 8'h03;
+  localparam logic [7:0] FRAME_COUNT = 8'h05;
+  localparam logic [7:0] FAIL_COUNT = 8'h06;
+  localparam logic [7:0] SAT_COUNT = 8'h07;
+  localparam logic [7:0] LAST_VERDICT = 8'h08;
+
+  localparam logic [31:0] BEAM_ID_VALUE = 32'h5046_4242;
+  localparam logic [31:0] TOL_ENERGY_RESET = 32'h0100_0000;
+  localparam logic [31:0] TOL_CHECKSUM_RESET = 32'h0020_0000;
+
+  // reset synchronizers release after the fourth edge that follows the pin's rise
+  localparam int RELEASE_EDGES = 4;
+  localparam int HISTORY = 64;
+
+  logic clk_samp = 1'b0;
+  logic clk_ring = 1'b0;
+  logic rst_samp_n = 1'b0;
+  logic rst_ring_n = 1'b0;
+
+  always #3.7035 clk_samp = !clk_samp;
+
+  initial begin
+    #13.117;
+    forever begin
+      #20.0 clk_ring = 1'b1;
+      #20.0 clk_ring = 1'b0;
+    end
+  end
+
+  logic [23:0] in_data = '0;
+  logic        in_valid = 1'b0;
+  logic        in_first = 1'b0;
+  logic [31:0] out_data;
+  logic [5:0]  out_channel;
+  logic        out_valid;
+  logic        chk_valid;
+  logic [3:0]  chk_fail;
+  logic [7:0]  coef_addr = '0;
+  logic [31:0] coef_data = '0;
+  logic        coef_req = 1'b0;
+  logic        coef_ack;
+  logic [7:0]  ring_in_data = '0;
+  logic        ring_in_frame = 1'b0;
+  logic [7:0]  ring_out_data;
+  logic        ring_out_frame;
+  logic [5:0]  scan_out;
+
+  pfb_beam dut (
+    .clk_samp       (clk_samp),
+    .clk_ring       (clk_ring),
+    .rst_samp_n     (rst_samp_n),
+    .rst_ring_n     (rst_ring_n),
+    .in_data        (in_data),
+    .in_valid       (in_valid),
+    .in_first       (in_first),
+    .out_data       (out_data),
+    .out_channel    (out_channel),
+    .out_valid      (out_valid),
+    .chk_valid      (chk_valid),
+    .chk_fail       (chk_fail),
+    .coef_addr      (coef_addr),
+    .coef_data      (coef_data),
+    .coef_req       (coef_req),
+    .coef_ack       (coef_ack),
+    .ring_in_data   (ring_in_data),
+    .ring_in_frame  (ring_in_frame),
+    .ring_out_data  (ring_out_data),
+    .ring_out_frame (ring_out_frame),
+    .scan_en        (1'b0),
+    .test_mode      (1'b0),
+    .scan_in        (6'd0),
+    .scan_out       (scan_out)
+  );
+
+  int errors = 0;
+  int checks = 0;
+
+  task automatic check(input bit condition, input string message);
+    checks++;
+    if (!condition) begin
+      errors++;
+      $display("ERROR %0t: %s", $time, message);
+    end
+  endtask
+
+  function automatic string register_name(input logic [7:0] address);
+    case (address)
+      FRAME_COUNT: return "FRAME_COUNT";
+      FAIL_COUNT: return "FAIL_COUNT";
+      SAT_COUNT: return "SAT_COUNT";
+      LAST_VERDICT: return "LAST_VERDICT";
+      default: return $sformatf("address %02h", address);
+    endcase
+  endfunction
+
+  // ring bytes: sent at the falling edge before the edge that captures
+  // them, and each leaves the node one edge later
+  logic [8:0] transmit [$];
+  logic [8:0] in_at [HISTORY];
+  logic [8:0] out_at [HISTORY];
+  longint     ring_edge = 0;
+  logic [7:0] idle_byte = 8'h3C;
+
+  always @(negedge clk_ring) begin
+    if (transmit.size() > 0) begin
+      {ring_in_frame, ring_in_data} <= transmit.pop_front();
+    end else begin
+      idle_byte = {idle_byte[6:0], idle_byte[7] ^ idle_byte[5] ^ idle_byte[4] ^ idle_byte[3]};
+      {ring_in_frame, ring_in_data} <= {1'b0, idle_byte};
+    end
+  end
+
+  always @(posedge clk_ring) begin
+    ring_edge = ring_edge + 1;
+    in_at[ring_edge % HISTORY] = {ring_in_frame, ring_in_data};
+    out_at[ring_edge % HISTORY] = {ring_out_frame, ring_out_data};
+  end
+
+  // just after a rising edge, with ring_edge counting it
+  task automatic after_ring_edge();
+    @(posedge clk_ring);
+    #1.0;
+  endtask
+
+  function automatic logic [8:0] header(input bit write, input bit done, input int hop);
+    return {1'b1, write, done, 3'(hop), 3'b000};
+  endfunction
+
+  function automatic void build(output logic [8:0] packet [$], input logic [8:0] head,
+                                input logic [7:0] address, input logic [31:0] data);
+    packet = {};
+    packet.push_back(head);
+    packet.push_back({1'b0, address});
+    for (int i = 0; i < 4; i++) begin
+      packet.push_back({1'b0, data[8 * i +: 8]});
+    end
+  endfunction
+
+  // bytes sent back to back and the bytes that left the node behind them
+  task automatic exchange(input logic [8:0] packet [$], output logic [8:0] returned [$]);
+    longint first_edge;
+    while (transmit.size() > 0) begin
+      after_ring_edge();
+    end
+    after_ring_edge();
+    first_edge = ring_edge + 1;
+    foreach (packet[i]) begin
+      transmit.push_back(packet[i]);
+    end
+    while (ring_edge < first_edge + packet.size() + 1) begin
+      after_ring_edge();
+    end
+    returned = {};
+    foreach (packet[i]) begin
+      returned.push_back(out_at[(first_edge + 1 + i) % HISTORY]);
+    end
+  endtask
+
+  function automatic logic [31:0] data_of(input logic [8:0] returned [$], input int first);
+    logic [31:0] data;
+    for (int i = 0; i < 4; i++) begin
+      data[8 * i +: 8] = returned[first + 2 + i][7:0];
+    end
+    return data;
+  endfunction
+
+  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
+    logic [8:0] packet [$];
+    logic [8:0] returned [$];
+    build(packet, header(1, 0, 0), address, data);
+    exchange(packet, returned);
+    check(returned[0] == header(1, 1, 0), $sformatf("write of %02h returned header %03h", address, returned[0]));
+  endtask
+
+  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
+    logic [8:0] packet [$];
+    logic [8:0] returned [$];
+    build(packet, header(0, 0, 0), address, 32'h0);
+    exchange(packet, returned);
+    check(returned[0] == header(0, 1, 0), $sformatf("read of %02h returned header %03h", address, returned[0]));
+    data = data_of(returned, 0);
+  endtask
+
+  // scrubber side of the coefficient crossing
+  logic [1:0] ack_sync = '0;
+
+  always @(posedge clk_ring) begin
+    ack_sync <= {ack_sync[0], coef_ack};
+  end
+
+  task automatic coef_write(input logic [7:0] address, input logic [31:0] data);
+    logic reference;
+    reference = ack_sync[1];
+    @(negedge clk_ring);
+    coef_addr = address;
+    coef_data = data;
+    coef_req = !coef_req;
+    while (ack_sync[1] == reference) begin
+      @(posedge clk_ring);
+    end
+  endtask
+
+  // verdicts at the partition's pins
+  int verdicts = 0;
+  int failing = 0;
+  logic [3:0] last_fail = '0;
+
+  always @(posedge clk_samp) begin
+    if (rst_samp_n && chk_valid) begin
+      verdicts++;
+      last_fail = chk_fail;
+      if (chk_fail != 4'd0) begin
+        failing++;
+      end
+    end
+  end
+
+  // case files: a count line, then the data lines
+  logic [63:0] golden [513];
+  logic [26:0] stimulus [3329];
+  logic [31:0] saturation [5];
+  logic [23:0] beam_samples [1024];
+  int          sample_count = 0;
+
+  initial begin
+    $readmemh("tests/cases/golden.hex", golden);
+    $readmemh("tests/cases/full_scale_stim.hex", stimulus);
+    $readmemh("tests/cases/full_scale_saturation.hex", saturation);
+    for (int k = 1; k <= int'(stimulus[0]); k++) begin
+      if (stimulus[k][26] && stimulus[k][25:24] == 2'd0) begin
+        beam_samples[sample_count] = stimulus[k][23:0];
+        sample_count++;
+      end
+    end
+  end
+
+  // Reads and writes cut after 2 to 5 bytes by the header of another
+  // packet. A packet with done set must leave the node unchanged, and one
+  // addressed to the node must be served, whatever it cuts.
+  task automatic cut_packets();
+    logic [8:0] cutting [0:3];
+    logic [8:0] cut [$];
+    logic [8:0] packet [$];
+    logic [8:0] returned [$];
+    logic [31:0] data;
+    string sent;
+    string seen;
+    cutting = '{header(0, 1, 7), header(1, 1, 0), header(0, 1, 0), header(0, 0, 0)};
+    for (int kind = 0; kind < 4; kind++) begin
+      for (int keep = 2; keep < 6; keep++) begin
+        build(cut, header(0, 0, 0), TOL_ENERGY, 32'h0);
+        while (cut.size() > keep) begin
+          void'(cut.pop_back());
+        end
+        if (kind == 3) begin
+          build(packet, cutting[kind], BEAM_ID, 32'h0);
+        end else begin
+          build(packet, cutting[kind], TOL_CHECKSUM, 32'hA55A_0F00 | 32'(keep));
+        end
+        foreach (packet[i]) begin
+          cut.push_back(packet[i]);
+        end
+        exchange(cut, returned);
+        sent = "";
+        seen = "";
+        for (int i = 0; i < 6; i++) begin
+          sent = {sent, $sformatf(" %03h", packet[i])};
+          seen = {seen, $sformatf(" %03h", returned[keep + i])};
+        end
+        if (kind == 3) begin
+          data = data_of(returned, keep);
+          check(returned[keep] == header(0, 1, 0) && data == BEAM_ID_VALUE,
+                $sformatf("read of ID behind a read cut after %0d bytes returned header %03h data %08h",
+                          keep, returned[keep], data));
+        end else begin
+          check(seen == sent, $sformatf("read cut after %0d bytes: the packet%s behind it left the node as%s",
+                                        keep, sent, seen));
+        end
+      end
+    end
+
+    // neither the cut reads nor the writes with done set changed a register
+    ring_read(TOL_ENERGY, data);
+    check(data == TOL_ENERGY_RESET, $sformatf("TOL_ENERGY %08h after the cut packets", data));
+    ring_read(TOL_CHECKSUM, data);
+    check(data == TOL_CHECKSUM_RESET, $sformatf("TOL_CHECKSUM %08h after writes with done set", data));
+  endtask
+
+  // rst_ring_n low across no edge (low_edges 0) or across low_edges edges,
+  // then a read whose header the node captures at the first edge after its
+  // synchronized release
+  task automatic ring_reset_then_read(input int low_edges, input logic [7:0] address,
+                                      output logic [8:0] head, output logic [31:0] data);
+    logic [8:0] packet [$];
+    logic [8:0] returned [$];
+    longint header_edge;
+    build(packet, header(0, 0, 0), address, 32'h0);
+    after_ring_edge();
+    #11.0;
+    rst_ring_n = 1'b0;
+    if (low_edges == 0) begin
+      #10.0;
+    end else begin
+      repeat (low_edges) begin
+        after_ring_edge();
+      end
+      #11.0;
+    end
+    rst_ring_n = 1'b1;
+    header_edge = ring_edge + 1 + RELEASE_EDGES;
+    while (ring_edge < header_edge - 1) begin
+      after_ring_edge();
+    end
+    foreach (packet[i]) begin
+      transmit.push_back(packet[i]);
+    end
+    while (ring_edge < header_edge + 7) begin
+      after_ring_edge();
+    end
+    check(in_at[header_edge % HISTORY] == packet[0],
+          $sformatf("bench: header not at ring_in at edge %0d", header_edge));
+    head = out_at[(header_edge + 1) % HISTORY];
+    for (int i = 0; i < 4; i++) begin
+      data[8 * i +: 8] = out_at[(header_edge + 3 + i) % HISTORY][7:0];
+    end
+  endtask
+
+  // counter copies through rst_ring_n alone, with every verdict failing
+  task automatic counter_copies();
+    logic [7:0] addresses [0:3];
+    logic [31:0] masks [0:3];
+    logic [31:0] kept [0:3];
+    logic [31:0] data;
+    logic [8:0] head;
+    int low_edges [0:2];
+
+    ring_write(TOL_ENERGY, 32'h10);
+    for (int k = 0; k < sample_count; k++) begin
+      @(negedge clk_samp);
+      in_valid = 1'b1;
+      in_first = (k % 64 == 0);
+      in_data = beam_samples[k];
+      @(negedge clk_samp);
+      in_valid = 1'b0;
+      in_first = 1'b0;
+      repeat (2) @(negedge clk_samp);
+    end
+    repeat (400) @(negedge clk_samp);
+    repeat (20) after_ring_edge();
+
+    addresses = '{FRAME_COUNT, FAIL_COUNT, SAT_COUNT, LAST_VERDICT};
+    masks = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hF};
+    for (int i = 0; i < 4; i++) begin
+      ring_read(addresses[i], data);
+      kept[i] = data & masks[i];
+    end
+    $display("%0d verdicts, %0d failing: FRAME_COUNT %0d FAIL_COUNT %0d SAT_COUNT %0d LAST_VERDICT %h",
+             verdicts, failing, kept[0], kept[1], kept[2], kept[3]);
+    check(verdicts == sample_count / 64 && failing == verdicts,
+          $sformatf("bench: %0d verdicts, %0d failing, for %0d frames", verdicts, failing, sample_count / 64));
+    check(kept[0] == 32'(verdicts), $sformatf("FRAME_COUNT %0d after %0d verdicts", kept[0], verdicts));
+    check(kept[1] == 32'(failing), $sformatf("FAIL_COUNT %0d after %0d failing verdicts", kept[1], failing));
+    check(kept[2] == saturation[1], $sformatf("SAT_COUNT %0d, the case gives %0d", kept[2], saturation[1]));
+    check(kept[3] == 32'(last_fail) && kept[3] != 0, $sformatf("LAST_VERDICT %h, the last chk_fail %h", kept[3], last_fail));
+
+    low_edges = '{0, 1, 3};
+    foreach (low_edges[k]) begin
+      for (int i = 0; i < 4; i++) begin
+        ring_reset_then_read(low_edges[k], addresses[i], head, data);
+        check(head == header(0, 1, 0) && (data & masks[i]) == kept[i],
+              $sformatf("first read of %s after rst_ring_n low for %0d clk_ring edges returned header %03h data %08h, expected %08h",
+                        register_name(addresses[i]), low_edges[k], head, data & masks[i], kept[i]));
+      end
+    end
+
+    repeat (20) after_ring_edge();
+    for (int i = 0; i < 4; i++) begin
+      ring_read(addresses[i], data);
+      check((data & masks[i]) == kept[i], $sformatf("%s reads %08h after the ring resets, expected %08h",
+                                                    register_name(addresses[i]), data & masks[i], kept[i]));
+    end
+  endtask
+
+  initial begin
+    #100;
+    rst_samp_n = 1'b1;
+    rst_ring_n = 1'b1;
+    repeat (300) @(negedge clk_samp);
+
+    // bank 0 of the golden copy, a complete set before the first frame
+    for (int a = 0; a < 256; a++) begin
+      coef_write(8'(a), golden[a + 1][31:0]);
+    end
+
+    cut_packets();
+    counter_copies();
+
+    if (errors == 0) begin
+      $display("%0d passed, 0 failed", checks);
+    end else begin
+      $display("%0d passed, %0d failed", checks - errors, errors);
+      $fatal(1, "tb_beam_ring failed");
+    end
+    $finish;
+  end
+
+endmodule
