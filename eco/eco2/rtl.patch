diff -ruN a/rtl/top/beam_distributor.sv b/rtl/top/beam_distributor.sv
--- a/rtl/top/beam_distributor.sv
+++ b/rtl/top/beam_distributor.sv
@@ -24,6 +24,19 @@
   logic [23:0] slot_data [3];
   logic [5:0]  rotation;
   logic [1:0]  repeat_window;
+  logic        next_aligned;
+  logic [1:0]  next_expected;
+  logic [1:0]  next_window;
+  logic [3:0]  next_handoff_tags;
+  logic [3:0]  next_store_tags;
+  logic [3:0]  handoff_tags;
+  logic [3:0]  store_tags;
+  logic [3:0]  held_handoff_tags;
+  logic [3:0]  held_store_tags;
+  logic [3:0]  decode_error;
+  logic        checked_valid;
+  logic [1:0]  checked_tag;
+  logic        decode_fault;
 
   logic        take;
   logic        tag_equal;
@@ -69,7 +82,7 @@
   assign tag_skip = (input_tag > expected) && !tag_repeat;
   assign tag_back = (expected >= 2'd2) && (input_tag < expected - 2'd1);
   assign complete = take && (tag_equal || tag_skip) && (input_tag == 2'd3);
-  assign handoff = complete || (take && tag_back);
+  assign handoff = input_valid && handoff_tags[input_tag];
 
   always_comb begin
     for (int b = 0; b < 4; b++) begin
@@ -98,16 +111,75 @@
   end
 
   // clocks after a completed rotation in which a tag 3 is a repeat
+  always_comb begin
+    if (complete) begin
+      next_window = 2'd3;
+    end else if (repeat_window != 2'd0) begin
+      next_window = repeat_window - 2'd1;
+    end else begin
+      next_window = 2'd0;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       repeat_window <= 2'd0;
-    end else if (complete) begin
-      repeat_window <= 2'd3;
-    end else if (repeat_window != 2'd0) begin
-      repeat_window <= repeat_window - 2'd1;
+    end else begin
+      repeat_window <= next_window;
     end
   end
 
+  // hand-over and slot write decode for every tag, {store, handoff}
+  function automatic logic [7:0] tag_decode(input logic state_aligned, input logic [1:0] state_expected,
+                                            input logic [1:0] state_window);
+    logic repeat_tag;
+    logic skip_tag;
+    logic back_tag;
+    tag_decode = 8'd0;
+    for (int t = 0; t < 4; t++) begin
+      repeat_tag = (2'(t) == state_expected - 2'd1) && (state_expected != 2'd0 || state_window != 2'd0);
+      skip_tag = (2'(t) > state_expected) && !repeat_tag;
+      back_tag = (state_expected >= 2'd2) && (2'(t) < state_expected - 2'd1);
+      tag_decode[t] = (state_aligned || t == 0) && ((t == 3 && (state_expected == 2'd3 || skip_tag)) || back_tag);
+      tag_decode[4 + t] = (state_aligned || t == 0) && t != 3 && !repeat_tag;
+    end
+  endfunction
+
+  // The hand-over and the slot writes are decoded a clock ahead for every tag, from the next
+  // rotation state, because their decode from the registers was the longest path of the top.
+  assign next_aligned = aligned || take;
+  assign next_expected = (take && (tag_equal || tag_skip || tag_back)) ? input_tag + 2'd1 : expected;
+  assign {next_store_tags, next_handoff_tags} = tag_decode(next_aligned, next_expected, next_window);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      handoff_tags <= 4'b0000;
+      store_tags <= 4'b0001;
+    end else begin
+      handoff_tags <= next_handoff_tags;
+      store_tags <= next_store_tags;
+    end
+  end
+
+  // The held decode is compared with the decode of the rotation registers, and the result
+  // is selected by the sample's tag a clock later, so the tag meets no new logic in the
+  // clock of the sample. A mismatch for the tag used flags every beam.
+  assign {held_store_tags, held_handoff_tags} = tag_decode(aligned, expected, repeat_window);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      decode_error <= 4'd0;
+      checked_valid <= 1'b0;
+      checked_tag <= 2'd0;
+    end else begin
+      decode_error <= (handoff_tags ^ held_handoff_tags) | ((store_tags ^ held_store_tags) & 4'b0111);
+      checked_valid <= input_valid;
+      checked_tag <= input_tag;
+    end
+  end
+
+  assign decode_fault = checked_valid && decode_error[checked_tag];
+
   // rotation state
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -147,7 +219,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (take && input_tag != 2'd3 && !tag_repeat) begin
+    if (input_valid && store_tags[input_tag]) begin
       slot_data[input_tag] <= input_data;
     end
   end
@@ -161,7 +233,7 @@
     end else begin
       handoff_valid <= handoff;
       handoff_first <= handoff ? first : 4'd0;
-      input_fault <= fault;
+      input_fault <= fault | {4{decode_fault}};
     end
   end
 
diff -ruN a/rtl/top/fault_collector.sv b/rtl/top/fault_collector.sv
--- a/rtl/top/fault_collector.sv
+++ b/rtl/top/fault_collector.sv
@@ -1,7 +1,11 @@
+// Synthesis keeps each copy's logic inside its own border, so that no gate serves two copies
+// and one transient cannot change the state of all three.
+(* keep_hierarchy *)
 module fault_collector (
   input  logic        clk,
   input  logic        rst_n,
-  input  logic [3:0]  verdict_valid,
+  input  logic [3:0]  chk_valid,
+  input  logic [3:0]  frame_emit,
   input  logic [15:0] verdict_fail,
   input  logic [3:0]  input_fault,
   input  logic        config_valid,
@@ -18,6 +22,7 @@
   output logic        irq
 );
 
+  logic [3:0]  verdict_valid;
   logic [21:0] voted_flags;
   logic [31:0] voted_count;
   logic [21:0] voted_mask;
@@ -26,6 +31,12 @@
   logic [21:0] next_flags;
   logic [21:0] next_mask;
   logic [3:0]  failing;
+  logic        increment;
+  logic [15:0] next_low;
+  logic [15:0] next_high;
+  logic        next_low_full;
+  logic        low_full;
+  logic        count_full;
 
   // state is voted with the other two copies every clock
   majority_vote #(.WIDTH(22)) u_vote_flags (
@@ -49,7 +60,10 @@
     .voted  (voted_mask)
   );
 
-  // flag layout: bit 5b + c for beam b and class c, bit 20 golden double error, bit 21 scrub pass abandoned
+  // verdicts of emitted frames only
+  assign verdict_valid = chk_valid & frame_emit;
+
+  // flag layout: bit 5b + c for beam b and class c, bit 20 golden double error, bit 21 scrub recovery or abandon
   always_comb begin
     for (int b = 0; b < 4; b++) begin
       failing[b] = verdict_valid[b] && (verdict_fail[4*b +: 4] != 4'd0);
@@ -67,20 +81,27 @@
   assign next_flags = (voted_flags & ~clear) | new_faults;
   assign next_mask = config_valid ? config_mask : voted_mask;
 
+  // The saturation and the carry into the upper half are taken from registers written with
+  // the count, so that the vote feeds two 16-bit increments side by side.
+  assign increment = (failing != 4'd0) && !count_full;
+  assign next_low = increment ? voted_count[15:0] + 16'd1 : voted_count[15:0];
+  assign next_high = (increment && low_full) ? voted_count[31:16] + 16'd1 : voted_count[31:16];
+  assign next_low_full = (&voted_count[15:1]) && (voted_count[0] != increment);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       flags <= 22'd0;
       mask <= 22'd0;
       count <= 32'd0;
+      low_full <= 1'b0;
+      count_full <= 1'b0;
       irq <= 1'b0;
     end else begin
       flags <= next_flags;
       mask <= next_mask;
-      if (failing != 4'd0 && voted_count != 32'hffff_ffff) begin
-        count <= voted_count + 32'd1;
-      end else begin
-        count <= voted_count;
-      end
+      count <= {next_high, next_low};
+      low_full <= next_low_full;
+      count_full <= next_low_full && (&voted_count[31:16]);
       irq <= (next_flags & ~next_mask) != 22'd0;
     end
   end
diff -ruN a/rtl/top/pfb_top.sv b/rtl/top/pfb_top.sv
--- a/rtl/top/pfb_top.sv
+++ b/rtl/top/pfb_top.sv
@@ -48,7 +48,6 @@
   logic [3:0]   loaded_ring;
   logic [3:0]   loaded_samp;
   logic [3:0]   frame_emit;
-  logic [3:0]   verdict_valid;
   logic [15:0]  verdict_fail;
 
   logic [21:0]  collector_flags [3];
@@ -309,13 +308,13 @@
   );
 
   // fault collector, three voted copies
-  assign verdict_valid = return_chk_valid & frame_emit;
   assign verdict_fail = return_chk_fail;
 
   fault_collector u_collector0 (
     .clk                 (clk_samp),
     .rst_n               (samp_rst_n),
-    .verdict_valid       (verdict_valid),
+    .chk_valid           (return_chk_valid),
+    .frame_emit          (frame_emit),
     .verdict_fail        (verdict_fail),
     .input_fault         (fault_input_late),
     .config_valid        (config_valid),
@@ -335,7 +334,8 @@
   fault_collector u_collector1 (
     .clk                 (clk_samp),
     .rst_n               (samp_rst_n),
-    .verdict_valid       (verdict_valid),
+    .chk_valid           (return_chk_valid),
+    .frame_emit          (frame_emit),
     .verdict_fail        (verdict_fail),
     .input_fault         (fault_input_late),
     .config_valid        (config_valid),
@@ -355,7 +355,8 @@
   fault_collector u_collector2 (
     .clk                 (clk_samp),
     .rst_n               (samp_rst_n),
-    .verdict_valid       (verdict_valid),
+    .chk_valid           (return_chk_valid),
+    .frame_emit          (frame_emit),
     .verdict_fail        (verdict_fail),
     .input_fault         (fault_input_late),
     .config_valid        (config_valid),
diff -ruN a/rtl/top/scrubber.sv b/rtl/top/scrubber.sv
--- a/rtl/top/scrubber.sv
+++ b/rtl/top/scrubber.sv
@@ -33,21 +33,47 @@
   logic        busy;
 
   logic        pass_start;
+  logic        fresh_start;
+  logic        resume;
   logic        pass_done;
+  logic        abandon;
   logic [10:0] pass_clocks;
+  logic [4:0]  word_clocks;
+  logic        word_timeout;
+  logic        watchdog_due;
+  logic        resend_due;
+  logic        order_fault;
+  logic        restart_allowed;
+  logic        refetch;
+  logic        recount;
+  logic        recovery;
+  logic        step_back;
+  logic        step_allowed;
+  logic        resent_unpaired;
+  logic        count_sound;
+  logic        words_parity;
   logic        overflow;
   logic [3:0]  bank_in_use;
+  logic [3:0]  bank_copy_b;
+  logic [3:0]  bank_copy_c;
+  logic [3:0]  bank_voted;
   logic [3:0]  next_bank_in_use;
   logic [3:0]  missed;
   logic        last_sent;
   logic [8:0]  words_sent;
+  logic [8:0]  next_words;
   logic        head_ready;
+  logic        head_sound;
+  logic        head_wrong;
   logic        in_order;
   logic        out_of_order;
   logic        half_valid;
   logic        unpaired;
 
   logic        fetch_active;
+  logic        fetch_restart;
+  logic        flush;
+  logic [7:0]  fetch_from;
   logic [7:0]  fetch_address;
   logic        fetch_bank;
   logic [1:0]  reserved;
@@ -82,8 +108,12 @@
   logic        scrub_checked;
   logic [31:0] half_data;
   logic        half_double;
+  logic        half_parity;
+  logic        push_parity;
 
   logic [1:0]  writeback_valid;
+  logic [1:0]  writeback_held;
+  logic [1:0]  writeback_pending;
   logic [1:0]  writeback_set;
   logic [1:0]  writeback_cancel;
   logic [7:0]  writeback_address [2];
@@ -97,6 +127,7 @@
   logic        fifo_double0 [2];
   logic [31:0] fifo_data1 [2];
   logic        fifo_double1 [2];
+  logic        fifo_parity [2];
 
   logic [3:0]  ack_sync;
   logic [3:0]  ack_reference;
@@ -107,9 +138,12 @@
   logic [3:0]  lane_done;
   logic        all_done;
   logic [3:0]  word_ok;
+  logic [3:0]  lane_parity;
+  logic [3:0]  lane_corrupt;
+  logic        lane_fault;
 
   // datapath clock runs only during a pass or a ring access
-  assign busy = pass_running || ring_request || tag1_valid || tag2_valid || (writeback_valid != 2'd0);
+  assign busy = pass_running || ring_request || tag1_valid || tag2_valid || (writeback_pending != 2'd0);
 
   clock_gate u_clock_gate (
     .clk       (clk),
@@ -120,11 +154,50 @@
 
   // pass control
   assign pass_start = enable && !pass_running;
+  assign count_sound = (^words_sent) == words_parity;
+
+  // A start with a sound count between 1 and 255 follows an upset of pass_running in
+  // mid-pass, and the pass goes on from its count instead of starting over.
+  assign resume = pass_start && count_sound && (words_sent != 9'd0) && !words_sent[8];
+  assign fresh_start = pass_start && !resume;
+
   // the count's top bit alone would let one upset complete a pass at its start
-  assign pass_done = pass_running && last_sent && words_sent[8] && all_done;
-  assign pass_abandoned = pass_running && !pass_done
-                          && (pass_clocks == 11'h7ff || overflow || out_of_order || unpaired);
-  assign next_bank_in_use = pass_start ? bank_select : bank_in_use;
+  assign pass_done = pass_running && last_sent && words_sent[8] && all_done && !lane_fault && !resent_unpaired;
+
+  // recovery from an upset within the pass
+  assign word_timeout = pass_running && partition_ready && !pop && (word_clocks == 5'd31);
+  assign watchdog_due = word_timeout && (pass_clocks == 11'h7ff);
+  assign order_fault = head_wrong || overflow || unpaired;
+  assign restart_allowed = enable && count_sound && !words_sent[8];
+
+  // A lane register found corrupt while its word is outstanding, or a lone bank 1 word for
+  // the address just handed over, means that the partitions may hold a wrong word. The count
+  // and the fetch then go back by one, so that word is read and sent again.
+  assign step_allowed = enable && count_sound && (words_sent != 9'd0) && (words_sent <= 9'd256);
+  assign resent_unpaired = unpaired && ((words_sent - 9'd1) == {1'b0, tag2_address});
+  assign step_back = pass_running && !watchdog_due && step_allowed && (lane_fault || resent_unpaired);
+
+  assign refetch = pass_running && !pass_done && !watchdog_due && !lane_fault && !step_back && restart_allowed
+                   && (order_fault || word_timeout);
+  assign recount = pass_running && !pass_done && !watchdog_due && !lane_fault && !count_sound && out_of_order;
+  assign resend_due = word_timeout && !watchdog_due && !lane_fault && (waiting != 4'd0);
+  assign abandon = pass_running && !pass_done
+                   && (watchdog_due
+                       || ((order_fault || word_timeout || lane_fault)
+                           && !refetch && !recount && !resend_due && !step_back));
+  assign recovery = resume || refetch || recount || resend_due || step_back;
+  assign pass_abandoned = abandon || recovery;
+
+  // The bank select of each beam is held three times and voted every clock, since an upset
+  // of a single copy would send the beam the other bank's words for the rest of the pass.
+  majority_vote #(.WIDTH(4)) u_vote_bank (
+    .copy_a (bank_in_use),
+    .copy_b (bank_copy_b),
+    .copy_c (bank_copy_c),
+    .voted  (bank_voted)
+  );
+
+  assign next_bank_in_use = fresh_start ? bank_select : bank_voted;
   assign ring_write_now = ring_request && ring_write;
 
   // A word that arrives for a full queue overwrites one not yet sent. The order check below
@@ -138,35 +211,52 @@
       pass_clocks <= 11'd0;
     end else if (!pass_running) begin
       pass_clocks <= 11'd0;
-    end else if (partition_ready) begin
+    end else if (partition_ready && pass_clocks != 11'h7ff) begin
       pass_clocks <= pass_clocks + 11'd1;
     end
   end
 
+  // ready clocks since the last hand-over
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      word_clocks <= 5'd0;
+    end else if (!pass_running || !partition_ready || pop || word_timeout) begin
+      word_clocks <= 5'd0;
+    end else begin
+      word_clocks <= word_clocks + 5'd1;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       pass_running <= 1'b0;
       bank_in_use <= 4'd0;
+      bank_copy_b <= 4'd0;
+      bank_copy_c <= 4'd0;
       missed <= 4'd0;
       loaded <= 4'd0;
       passes_completed <= 16'd0;
       passes_abandoned <= 8'd0;
     end else begin
-      if (pass_start) begin
+      bank_in_use <= next_bank_in_use;
+      bank_copy_b <= next_bank_in_use;
+      bank_copy_c <= next_bank_in_use;
+      if (fresh_start) begin
         pass_running <= 1'b1;
-        bank_in_use <= bank_select;
         missed <= 4'd0;
+      end else if (resume) begin
+        pass_running <= 1'b1;
       end else if (pass_done) begin
         pass_running <= 1'b0;
         passes_completed <= passes_completed + 16'd1;
-      end else if (pass_abandoned) begin
+      end else if (abandon) begin
         pass_running <= 1'b0;
-        if (passes_abandoned != 8'hff) begin
-          passes_abandoned <= passes_abandoned + 8'd1;
-        end
+      end
+      if (pass_abandoned && passes_abandoned != 8'hff) begin
+        passes_abandoned <= passes_abandoned + 8'd1;
       end
       for (int b = 0; b < 4; b++) begin
-        if (pass_running && pop && !word_ok[b]) begin
+        if ((pass_running && pop && !word_ok[b]) || recovery) begin
           missed[b] <= 1'b1;
         end
         if (ring_write_now && next_bank_in_use[b] == ring_address[8]) begin
@@ -174,7 +264,7 @@
           if (pass_running) begin
             missed[b] <= 1'b1;
           end
-        end else if (pass_start && bank_select[b] != bank_in_use[b]) begin
+        end else if (fresh_start && bank_select[b] != bank_voted[b]) begin
           loaded[b] <= 1'b0;
         end else if (pass_done && !missed[b]) begin
           loaded[b] <= 1'b1;
@@ -184,12 +274,13 @@
   end
 
   // golden copy port: ring access first, then write-backs, then pass reads
-  assign writeback_issue[0] = !ring_request && writeback_valid[0];
-  assign writeback_issue[1] = !ring_request && !writeback_valid[0] && writeback_valid[1];
-  assign read_issue = !ring_request && (writeback_valid == 2'd0) && fetch_active && (fetch_bank || reserved != 2'd2);
+  assign writeback_pending = writeback_valid & writeback_held;
+  assign writeback_issue[0] = !ring_request && writeback_pending[0];
+  assign writeback_issue[1] = !ring_request && !writeback_pending[0] && writeback_pending[1];
+  assign read_issue = !ring_request && (writeback_pending == 2'd0) && fetch_active && (fetch_bank || reserved != 2'd2);
 
-  assign sram_enable = ring_request || (writeback_valid != 2'd0) || read_issue;
-  assign sram_write = ring_request ? ring_write : (writeback_valid != 2'd0);
+  assign sram_enable = ring_request || (writeback_pending != 2'd0) || read_issue;
+  assign sram_write = ring_request ? ring_write : (writeback_pending != 2'd0);
 
   always_comb begin
     if (ring_request) begin
@@ -218,17 +309,24 @@
     .rd_data   (sram_read_data)
   );
 
-  // fetch addresses, both banks of one address in turn
+  // fetch addresses, both banks of one address in turn, from the count of words sent
+  assign fetch_restart = pass_start || refetch || step_back;
+  assign fetch_from = fresh_start ? 8'd0
+                      : step_back ? words_sent[7:0] - 8'd1
+                      : pop ? next_words[7:0]
+                      : words_sent[7:0];
+  assign flush = fetch_restart || abandon;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       fetch_active <= 1'b0;
       fetch_address <= 8'd0;
       fetch_bank <= 1'b0;
-    end else if (pass_start) begin
+    end else if (fetch_restart) begin
       fetch_active <= 1'b1;
-      fetch_address <= 8'd0;
+      fetch_address <= fetch_from;
       fetch_bank <= 1'b0;
-    end else if (pass_abandoned) begin
+    end else if (abandon) begin
       fetch_active <= 1'b0;
     end else if (read_issue) begin
       fetch_bank <= ~fetch_bank;
@@ -247,21 +345,21 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       reserved <= 2'd0;
-    end else if (pass_start || pass_abandoned) begin
+    end else if (flush) begin
       reserved <= 2'd0;
     end else begin
       reserved <= reserved + 2'(read_issue && !fetch_bank) - 2'(pop);
     end
   end
 
-  // read tags follow the macro and its output register; an abandoned pass drops its reads
+  // read tags follow the macro and its output register; a restart drops the scrub reads
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       tag1_valid <= 1'b0;
       tag2_valid <= 1'b0;
     end else begin
-      tag1_valid <= (read_issue && !pass_abandoned) || (ring_request && !ring_write);
-      tag2_valid <= tag1_valid && !(pass_abandoned && !tag1_ring);
+      tag1_valid <= (read_issue && !flush) || (ring_request && !ring_write);
+      tag2_valid <= tag1_valid && !(flush && !tag1_ring);
     end
   end
 
@@ -331,6 +429,7 @@
     if (scrub_result && !tag2_bank) begin
       half_data <= corrected;
       half_double <= double_error;
+      half_parity <= ^{corrected, double_error};
     end
   end
 
@@ -342,25 +441,37 @@
     end
   end
 
+  // A write-back needs both flags, and a flag set without the other is cleared, so that
+  // one upset cannot write the held word into the golden copy.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       writeback_valid <= 2'd0;
+      writeback_held <= 2'd0;
     end else begin
       for (int k = 0; k < 2; k++) begin
         if (writeback_set[k]) begin
           writeback_valid[k] <= 1'b1;
-        end else if (writeback_issue[k] || writeback_cancel[k]) begin
+          writeback_held[k] <= 1'b1;
+        end else if (writeback_issue[k] || writeback_cancel[k] || !writeback_pending[k]) begin
           writeback_valid[k] <= 1'b0;
+          writeback_held[k] <= 1'b0;
         end
       end
     end
   end
 
-  always_ff @(posedge datapath_clk) begin
-    for (int k = 0; k < 2; k++) begin
-      if (writeback_set[k]) begin
-        writeback_address[k] <= tag2_address;
-        writeback_codeword[k] <= {corrected_check, corrected};
+  always_ff @(posedge datapath_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      for (int k = 0; k < 2; k++) begin
+        writeback_address[k] <= 8'd0;
+        writeback_codeword[k] <= 39'd0;
+      end
+    end else begin
+      for (int k = 0; k < 2; k++) begin
+        if (writeback_set[k]) begin
+          writeback_address[k] <= tag2_address;
+          writeback_codeword[k] <= {corrected_check, corrected};
+        end
       end
     end
   end
@@ -391,13 +502,19 @@
   // words waiting for the partitions, two addresses deep
   assign push = scrub_result && tag2_bank;
 
-  // a bank 1 word without its bank 0 word ends the pass before it is queued
+  // a bank 1 word without its bank 0 word restarts the fetch before it is queued
   assign unpaired = push && !half_valid;
 
+  // Each entry keeps a parity bit over its address, both words and both double flags. The
+  // bank 0 half brings its own parity, so an upset while it waits for the push is seen too.
+  assign push_parity = half_parity ^ (^{tag2_address, corrected, double_error});
+  assign head_sound = !(^{fifo_address[0], fifo_data0[0], fifo_double0[0], fifo_data1[0], fifo_double1[0],
+                          fifo_parity[0]});
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       fifo_count <= 2'd0;
-    end else if (pass_abandoned) begin
+    end else if (flush) begin
       fifo_count <= 2'd0;
     end else begin
       fifo_count <= fifo_count + 2'(push) - 2'(pop);
@@ -411,6 +528,7 @@
       fifo_double0[0] <= fifo_double0[1];
       fifo_data1[0] <= fifo_data1[1];
       fifo_double1[0] <= fifo_double1[1];
+      fifo_parity[0] <= fifo_parity[1];
     end
     if (push) begin
       if (fifo_count == 2'd0 || (fifo_count == 2'd1 && pop)) begin
@@ -419,12 +537,14 @@
         fifo_double0[0] <= half_double;
         fifo_data1[0] <= corrected;
         fifo_double1[0] <= double_error;
+        fifo_parity[0] <= push_parity;
       end else begin
         fifo_address[1] <= tag2_address;
         fifo_data0[1] <= half_data;
         fifo_double0[1] <= half_double;
         fifo_data1[1] <= corrected;
         fifo_double1[1] <= double_error;
+        fifo_parity[1] <= push_parity;
       end
     end
   end
@@ -453,17 +573,24 @@
   always_comb begin
     for (int b = 0; b < 4; b++) begin
       lane_done[b] = !waiting[b] || (partition_ready && !resend[b] && ack_sync[b] != ack_reference[b]);
-      word_ok[b] = bank_in_use[b] ? !fifo_double1[0] : !fifo_double0[0];
+      word_ok[b] = bank_voted[b] ? !fifo_double1[0] : !fifo_double0[0];
+      lane_corrupt[b] = waiting[b] && (^{coef_addr[8*b +: 8], coef_data[32*b +: 32], lane_parity[b]});
     end
   end
 
   assign all_done = (lane_done == 4'hf);
+  assign lane_fault = pass_running && (lane_corrupt != 4'd0);
 
-  // words leave in address order, one for each count of the pass
-  assign head_ready = (fifo_count != 2'd0) && all_done && partition_ready;
+  // Words leave in address order, one for each count of the pass, and only while a pass runs.
+  // An upset of pass_running in the clock of a hand-over would otherwise stop the datapath
+  // clock with the count moved on and the lane registers not.
+  assign head_ready = pass_running && (fifo_count != 2'd0) && all_done && partition_ready
+                      && !lane_fault && !unpaired;
   assign in_order = !words_sent[8] && (fifo_address[0] == words_sent[7:0]);
-  assign pop = head_ready && in_order;
-  assign out_of_order = head_ready && !in_order;
+  assign pop = head_ready && head_sound && in_order;
+  assign out_of_order = head_ready && head_sound && !in_order;
+  assign head_wrong = head_ready && !(head_sound && in_order);
+  assign next_words = words_sent + 9'd1;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -473,22 +600,38 @@
       resend <= 4'd0;
       last_sent <= 1'b0;
       words_sent <= 9'd0;
+      words_parity <= 1'b0;
     end else begin
-      if (pass_start) begin
+      // The count is cleared at the end of a pass as well, so that an upset of pass_running
+      // between passes cannot complete a pass at once. The parity bit tells a count hit by an
+      // upset from a head hit by one.
+      if (fresh_start || pass_done || abandon) begin
         last_sent <= 1'b0;
         words_sent <= 9'd0;
+        words_parity <= 1'b0;
+      end else if (step_back) begin
+        last_sent <= 1'b0;
+        words_sent <= words_sent - 9'd1;
+        words_parity <= ^(words_sent - 9'd1);
+      end else if (recount) begin
+        words_sent <= {1'b0, fifo_address[0]};
+        words_parity <= ^fifo_address[0];
       end else if (pop) begin
         last_sent <= (fifo_address[0] == 8'd255);
-        words_sent <= words_sent + 9'd1;
+        words_sent <= next_words;
+        words_parity <= ^next_words;
       end
       for (int b = 0; b < 4; b++) begin
-        if (pass_abandoned) begin
+        if (abandon) begin
           ack_reference[b] <= ack_sync[b];
           waiting[b] <= 1'b0;
           resend[b] <= 1'b0;
         end else if (!partition_ready) begin
           ack_reference[b] <= ack_sync[b];
           resend[b] <= waiting[b];
+        end else if (resend_due && waiting[b]) begin
+          ack_reference[b] <= ack_sync[b];
+          resend[b] <= 1'b1;
         end else if (resend[b]) begin
           coef_req[b] <= ~coef_req[b];
           resend[b] <= 1'b0;
@@ -511,10 +654,16 @@
       for (int b = 0; b < 4; b++) begin
         if (word_ok[b]) begin
           coef_addr[8*b +: 8] <= fifo_address[0];
-          coef_data[32*b +: 32] <= bank_in_use[b] ? fifo_data1[0] : fifo_data0[0];
+          coef_data[32*b +: 32] <= bank_voted[b] ? fifo_data1[0] : fifo_data0[0];
+          lane_parity[b] <= ^{fifo_address[0], bank_voted[b] ? fifo_data1[0] : fifo_data0[0]};
         end
       end
     end
+    for (int b = 0; b < 4; b++) begin
+      if (lane_corrupt[b] && step_back) begin
+        lane_parity[b] <= ~lane_parity[b];
+      end
+    end
   end
 
 `ifndef SYNTHESIS
@@ -531,7 +680,7 @@
   always_ff @(posedge clk) begin
     if (rst_n && checking) begin
       for (int k = 0; k < 2; k++) begin
-        assert (!(writeback_set[k] && writeback_valid[k] && !writeback_issue[k]))
+        assert (!(writeback_set[k] && writeback_pending[k] && !writeback_issue[k]))
           else $error("scrubber: write-back %0d overrun", k);
       end
     end
