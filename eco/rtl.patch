diff --git a/rtl/beam/beam_registers.sv b/rtl/beam/beam_registers.sv
index 6d68148..84772f6 100644
--- a/rtl/beam/beam_registers.sv
+++ b/rtl/beam/beam_registers.sv
@@ -41,6 +41,8 @@ module beam_registers #(
   logic [31:0] reg_rdata;
   logic [2:0]  settle;
   logic        settled;
+  logic        tolerance_write;
+  logic [7:0]  refresh_count;
   logic [4:0]  done_sync;
   logic [4:0]  done_seen;
   logic [4:0]  done_rise;
@@ -81,7 +83,6 @@ module beam_registers #(
       check_enable <= 4'hF;
       tol_energy <= TOL_ENERGY_RESET;
       tol_checksum <= TOL_CHECKSUM_RESET;
-      tolerance_toggle <= 1'b0;
     end else if (reg_write) begin
       if (reg_addr == ADDR_CHECK_ENABLE) begin
         check_enable <= reg_wdata[3:0];
@@ -92,7 +93,20 @@ module beam_registers #(
       if (reg_addr == ADDR_TOL_CHECKSUM) begin
         tol_checksum <= reg_wdata;
       end
-      if (reg_addr == ADDR_TOL_ENERGY || reg_addr == ADDR_TOL_CHECKSUM) begin
+    end
+  end
+
+  // The tolerances are sent to clk_samp again every 256 clocks, so that an upset of the copies
+  // there lasts until the next refresh. A write in the clock of a refresh toggles once for both.
+  assign tolerance_write = reg_write && (reg_addr == ADDR_TOL_ENERGY || reg_addr == ADDR_TOL_CHECKSUM);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      refresh_count <= 8'd0;
+      tolerance_toggle <= 1'b0;
+    end else begin
+      refresh_count <= refresh_count + 8'd1;
+      if (tolerance_write || refresh_count == 8'hff) begin
         tolerance_toggle <= !tolerance_toggle;
       end
     end
diff --git a/rtl/top/beam_distributor.sv b/rtl/top/beam_distributor.sv
index 4226217..31c5fc7 100644
--- a/rtl/top/beam_distributor.sv
+++ b/rtl/top/beam_distributor.sv
@@ -23,6 +23,7 @@ module beam_distributor (
   logic [2:0]  present;
   logic [23:0] slot_data [3];
   logic [5:0]  rotation;
+  logic [1:0]  repeat_window;
 
   logic        take;
   logic        tag_equal;
@@ -60,11 +61,12 @@ module beam_distributor (
     input_data <= samp_data;
   end
 
-  // tag cases
+  // tag cases; a tag 3 within three clocks of the one that closed a rotation repeats it, since
+  // a source that stops beams 0 to 2 still spaces its rotations by four clocks
   assign take = input_valid && (aligned || input_tag == 2'd0);
   assign tag_equal = (input_tag == expected);
-  assign tag_skip = (input_tag > expected);
-  assign tag_repeat = (expected != 2'd0) && (input_tag == expected - 2'd1);
+  assign tag_repeat = (input_tag == expected - 2'd1) && (expected != 2'd0 || repeat_window != 2'd0);
+  assign tag_skip = (input_tag > expected) && !tag_repeat;
   assign tag_back = (expected >= 2'd2) && (input_tag < expected - 2'd1);
   assign complete = take && (tag_equal || tag_skip) && (input_tag == 2'd3);
   assign handoff = complete || (take && tag_back);
@@ -95,6 +97,17 @@ module beam_distributor (
     end
   end
 
+  // clocks after a completed rotation in which a tag 3 is a repeat
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      repeat_window <= 2'd0;
+    end else if (complete) begin
+      repeat_window <= 2'd3;
+    end else if (repeat_window != 2'd0) begin
+      repeat_window <= repeat_window - 2'd1;
+    end
+  end
+
   // rotation state
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -119,7 +132,7 @@ module beam_distributor (
         end else begin
           expected <= 2'd0;
         end
-      end else if (tag_repeat) begin
+      end else if (tag_repeat && input_tag != 2'd3) begin
         present[input_tag] <= 1'b0;
       end else if (tag_back) begin
         for (int b = 0; b < 3; b++) begin
diff --git a/rtl/top/fault_collector.sv b/rtl/top/fault_collector.sv
index 854ef97..c9eddd8 100644
--- a/rtl/top/fault_collector.sv
+++ b/rtl/top/fault_collector.sv
@@ -5,29 +5,30 @@ module fault_collector (
   input  logic [15:0] verdict_fail,
   input  logic [3:0]  input_fault,
   input  logic        config_valid,
-  input  logic [20:0] config_mask,
-  input  logic [20:0] config_clear,
+  input  logic [21:0] config_mask,
+  input  logic [21:0] config_clear,
   input  logic        config_double_error,
-  input  logic [20:0] peer_flags [2],
+  input  logic        config_abandoned,
+  input  logic [21:0] peer_flags [2],
   input  logic [31:0] peer_count [2],
-  input  logic [20:0] peer_mask [2],
-  output logic [20:0] flags,
+  input  logic [21:0] peer_mask [2],
+  output logic [21:0] flags,
   output logic [31:0] count,
-  output logic [20:0] mask,
+  output logic [21:0] mask,
   output logic        irq
 );
 
-  logic [20:0] voted_flags;
+  logic [21:0] voted_flags;
   logic [31:0] voted_count;
-  logic [20:0] voted_mask;
-  logic [20:0] new_faults;
-  logic [20:0] clear;
-  logic [20:0] next_flags;
-  logic [20:0] next_mask;
+  logic [21:0] voted_mask;
+  logic [21:0] new_faults;
+  logic [21:0] clear;
+  logic [21:0] next_flags;
+  logic [21:0] next_mask;
   logic [3:0]  failing;
 
   // state is voted with the other two copies every clock
-  majority_vote #(.WIDTH(21)) u_vote_flags (
+  majority_vote #(.WIDTH(22)) u_vote_flags (
     .copy_a (flags),
     .copy_b (peer_flags[0]),
     .copy_c (peer_flags[1]),
@@ -41,14 +42,14 @@ module fault_collector (
     .voted  (voted_count)
   );
 
-  majority_vote #(.WIDTH(21)) u_vote_mask (
+  majority_vote #(.WIDTH(22)) u_vote_mask (
     .copy_a (mask),
     .copy_b (peer_mask[0]),
     .copy_c (peer_mask[1]),
     .voted  (voted_mask)
   );
 
-  // flag layout: bit 5b + c for beam b and class c, bit 20 golden double error
+  // flag layout: bit 5b + c for beam b and class c, bit 20 golden double error, bit 21 scrub pass abandoned
   always_comb begin
     for (int b = 0; b < 4; b++) begin
       failing[b] = verdict_valid[b] && (verdict_fail[4*b +: 4] != 4'd0);
@@ -58,17 +59,18 @@ module fault_collector (
       new_faults[5*b + 4] = input_fault[b];
     end
     new_faults[20] = config_valid && config_double_error;
+    new_faults[21] = config_valid && config_abandoned;
   end
 
   // a new fault wins over a clear in the same clock
-  assign clear = config_valid ? config_clear : 21'd0;
+  assign clear = config_valid ? config_clear : 22'd0;
   assign next_flags = (voted_flags & ~clear) | new_faults;
   assign next_mask = config_valid ? config_mask : voted_mask;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      flags <= 21'd0;
-      mask <= 21'd0;
+      flags <= 22'd0;
+      mask <= 22'd0;
       count <= 32'd0;
       irq <= 1'b0;
     end else begin
@@ -79,7 +81,7 @@ module fault_collector (
       end else begin
         count <= voted_count;
       end
-      irq <= (next_flags & ~next_mask) != 21'd0;
+      irq <= (next_flags & ~next_mask) != 22'd0;
     end
   end
 
diff --git a/rtl/top/pfb_top.sv b/rtl/top/pfb_top.sv
index e0ee3d7..1e84cdf 100644
--- a/rtl/top/pfb_top.sv
+++ b/rtl/top/pfb_top.sv
@@ -51,24 +51,33 @@ module pfb_top (
   logic [3:0]   verdict_valid;
   logic [15:0]  verdict_fail;
 
-  logic [20:0]  collector_flags [3];
+  logic [21:0]  collector_flags [3];
   logic [31:0]  collector_count [3];
-  logic [20:0]  collector_mask [3];
+  logic [21:0]  collector_mask [3];
   logic [2:0]   collector_irq;
-  logic [20:0]  voted_flags;
+  logic [21:0]  voted_flags;
   logic [31:0]  voted_count;
   logic         voted_irq;
 
-  logic [42:0]  config_ring;
+  logic [45:0]  config_ring;
   logic         config_taken;
-  logic [42:0]  config_samp;
+  logic [45:0]  config_samp;
   logic         config_valid;
-  logic [52:0]  status_ring;
+  logic [53:0]  status_ring;
+  logic [21:0]  mask_ring;
+  logic [21:0]  clear_ring;
+  logic         double_error_ring;
+  logic         abandoned_ring;
+  logic [21:0]  mask_samp;
+  logic [21:0]  clear_samp;
 
   logic         scrub_enable;
   logic [3:0]   bank_select;
   logic         pass_running;
   logic [15:0]  passes_completed;
+  logic [7:0]   passes_abandoned;
+  logic         pass_abandoned;
+  logic [1:0]   bank_checked;
   logic [15:0]  single_count;
   logic [15:0]  double_count;
   logic [8:0]   ded_address;
@@ -310,9 +319,10 @@ module pfb_top (
     .verdict_fail        (verdict_fail),
     .input_fault         (fault_input_late),
     .config_valid        (config_valid),
-    .config_mask         (config_samp[20:0]),
-    .config_clear        (config_samp[41:21]),
+    .config_mask         (mask_samp),
+    .config_clear        (clear_samp),
     .config_double_error (config_samp[42]),
+    .config_abandoned    (config_samp[45]),
     .peer_flags          ('{collector_flags[1], collector_flags[2]}),
     .peer_count          ('{collector_count[1], collector_count[2]}),
     .peer_mask           ('{collector_mask[1], collector_mask[2]}),
@@ -329,9 +339,10 @@ module pfb_top (
     .verdict_fail        (verdict_fail),
     .input_fault         (fault_input_late),
     .config_valid        (config_valid),
-    .config_mask         (config_samp[20:0]),
-    .config_clear        (config_samp[41:21]),
+    .config_mask         (mask_samp),
+    .config_clear        (clear_samp),
     .config_double_error (config_samp[42]),
+    .config_abandoned    (config_samp[45]),
     .peer_flags          ('{collector_flags[0], collector_flags[2]}),
     .peer_count          ('{collector_count[0], collector_count[2]}),
     .peer_mask           ('{collector_mask[0], collector_mask[2]}),
@@ -348,9 +359,10 @@ module pfb_top (
     .verdict_fail        (verdict_fail),
     .input_fault         (fault_input_late),
     .config_valid        (config_valid),
-    .config_mask         (config_samp[20:0]),
-    .config_clear        (config_samp[41:21]),
+    .config_mask         (mask_samp),
+    .config_clear        (clear_samp),
     .config_double_error (config_samp[42]),
+    .config_abandoned    (config_samp[45]),
     .peer_flags          ('{collector_flags[0], collector_flags[1]}),
     .peer_count          ('{collector_count[0], collector_count[1]}),
     .peer_mask           ('{collector_mask[0], collector_mask[1]}),
@@ -374,7 +386,7 @@ module pfb_top (
     end
   end
 
-  majority_vote #(.WIDTH(21)) u_vote_flags (
+  majority_vote #(.WIDTH(22)) u_vote_flags (
     .copy_a (collector_flags[0]),
     .copy_b (collector_flags[1]),
     .copy_c (collector_flags[2]),
@@ -388,8 +400,13 @@ module pfb_top (
     .voted  (voted_count)
   );
 
-  // clock crossings of the fault registers
-  qualified_transfer #(.WIDTH(43)) u_config_transfer (
+  // clock crossings of the fault registers; the bits of flag 21 follow the first 43, so that
+  // those keep their registers in the layout
+  assign config_ring = {abandoned_ring, clear_ring[21], mask_ring[21], double_error_ring, clear_ring[20:0], mask_ring[20:0]};
+  assign mask_samp = {config_samp[43], config_samp[20:0]};
+  assign clear_samp = {config_samp[44], config_samp[41:21]};
+
+  qualified_transfer #(.WIDTH(46)) u_config_transfer (
     .source_clk   (clk_ring),
     .source_rst_n (ring_rst_n),
     .source_data  (config_ring),
@@ -400,7 +417,7 @@ module pfb_top (
     .dest_valid   (config_valid)
   );
 
-  qualified_transfer #(.WIDTH(53)) u_status_transfer (
+  qualified_transfer #(.WIDTH(54)) u_status_transfer (
     .source_clk   (clk_samp),
     .source_rst_n (samp_rst_n),
     .source_data  ({voted_flags, voted_count}),
@@ -424,6 +441,9 @@ module pfb_top (
     .loaded              (loaded_ring),
     .pass_running        (pass_running),
     .passes_completed    (passes_completed),
+    .passes_abandoned    (passes_abandoned),
+    .pass_abandoned      (pass_abandoned),
+    .bank_checked        (bank_checked),
     .single_count        (single_count),
     .double_count        (double_count),
     .ded_address         (ded_address),
@@ -435,11 +455,12 @@ module pfb_top (
     .gold_codeword       (gold_codeword),
     .gold_read_valid     (gold_read_valid),
     .gold_read_data      (gold_read_data),
-    .fault_flags         (status_ring[52:32]),
+    .fault_flags         (status_ring[53:32]),
     .fault_count         (status_ring[31:0]),
-    .config_mask         (config_ring[20:0]),
-    .config_clear        (config_ring[41:21]),
-    .config_double_error (config_ring[42]),
+    .config_mask         (mask_ring),
+    .config_clear        (clear_ring),
+    .config_double_error (double_error_ring),
+    .config_abandoned    (abandoned_ring),
     .config_taken        (config_taken)
   );
 
@@ -465,6 +486,9 @@ module pfb_top (
     .loaded           (loaded_ring),
     .pass_running     (pass_running),
     .passes_completed (passes_completed),
+    .passes_abandoned (passes_abandoned),
+    .pass_abandoned   (pass_abandoned),
+    .bank_checked     (bank_checked),
     .single_count     (single_count),
     .double_count     (double_count),
     .ded_address      (ded_address),
diff --git a/rtl/top/reorder_buffer.sv b/rtl/top/reorder_buffer.sv
index c432696..5bf8798 100644
--- a/rtl/top/reorder_buffer.sv
+++ b/rtl/top/reorder_buffer.sv
@@ -81,6 +81,11 @@ module reorder_buffer (
           frame_emit[b] <= emit_now[b];
           output_slot[b] <= ~output_slot[b];
         end
+        // a traffic pause can hold a frame between hand-over and output for any time, so a
+        // frame stays unmuted only while its beam stays loaded
+        if (!loaded[b]) begin
+          start_unmuted[b] <= 2'b00;
+        end
       end
     end
   end
diff --git a/rtl/top/scrubber.sv b/rtl/top/scrubber.sv
index 9e37cc4..de7796a 100644
--- a/rtl/top/scrubber.sv
+++ b/rtl/top/scrubber.sv
@@ -19,6 +19,9 @@ module scrubber (
   output logic [3:0]   loaded,
   output logic         pass_running,
   output logic [15:0]  passes_completed,
+  output logic [7:0]   passes_abandoned,
+  output logic         pass_abandoned,
+  output logic [1:0]   bank_checked,
   output logic [15:0]  single_count,
   output logic [15:0]  double_count,
   output logic [8:0]   ded_address,
@@ -31,15 +34,24 @@ module scrubber (
 
   logic        pass_start;
   logic        pass_done;
+  logic [10:0] pass_clocks;
+  logic        overflow;
   logic [3:0]  bank_in_use;
   logic [3:0]  next_bank_in_use;
   logic [3:0]  missed;
   logic        last_sent;
+  logic [8:0]  words_sent;
+  logic        head_ready;
+  logic        in_order;
+  logic        out_of_order;
+  logic        half_valid;
+  logic        unpaired;
 
   logic        fetch_active;
   logic [7:0]  fetch_address;
   logic        fetch_bank;
   logic [1:0]  reserved;
+  logic [1:0]  bank_written;
 
   logic        ring_write_now;
   logic [1:0]  writeback_issue;
@@ -67,6 +79,7 @@ module scrubber (
   logic        double_error;
   logic [6:0]  corrected_check;
   logic        scrub_result;
+  logic        scrub_checked;
   logic [31:0] half_data;
   logic        half_double;
 
@@ -107,10 +120,29 @@ module scrubber (
 
   // pass control
   assign pass_start = enable && !pass_running;
-  assign pass_done = pass_running && last_sent && all_done;
+  // the count's top bit alone would let one upset complete a pass at its start
+  assign pass_done = pass_running && last_sent && words_sent[8] && all_done;
+  assign pass_abandoned = pass_running && !pass_done
+                          && (pass_clocks == 11'h7ff || overflow || out_of_order || unpaired);
   assign next_bank_in_use = pass_start ? bank_select : bank_in_use;
   assign ring_write_now = ring_request && ring_write;
 
+  // A word that arrives for a full queue overwrites one not yet sent. The order check below
+  // would stop the pass later, but a second such word wraps the count to empty and leaves it
+  // to the watchdog, so the pass is abandoned in the clock after the first.
+  assign overflow = (fifo_count == 2'd3);
+
+  // pass watchdog: a clk_samp reset stops it, since no word can be written then
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pass_clocks <= 11'd0;
+    end else if (!pass_running) begin
+      pass_clocks <= 11'd0;
+    end else if (partition_ready) begin
+      pass_clocks <= pass_clocks + 11'd1;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       pass_running <= 1'b0;
@@ -118,6 +150,7 @@ module scrubber (
       missed <= 4'd0;
       loaded <= 4'd0;
       passes_completed <= 16'd0;
+      passes_abandoned <= 8'd0;
     end else begin
       if (pass_start) begin
         pass_running <= 1'b1;
@@ -126,6 +159,11 @@ module scrubber (
       end else if (pass_done) begin
         pass_running <= 1'b0;
         passes_completed <= passes_completed + 16'd1;
+      end else if (pass_abandoned) begin
+        pass_running <= 1'b0;
+        if (passes_abandoned != 8'hff) begin
+          passes_abandoned <= passes_abandoned + 8'd1;
+        end
       end
       for (int b = 0; b < 4; b++) begin
         if (pass_running && pop && !word_ok[b]) begin
@@ -190,6 +228,8 @@ module scrubber (
       fetch_active <= 1'b1;
       fetch_address <= 8'd0;
       fetch_bank <= 1'b0;
+    end else if (pass_abandoned) begin
+      fetch_active <= 1'b0;
     end else if (read_issue) begin
       fetch_bank <= ~fetch_bank;
       if (fetch_bank) begin
@@ -201,23 +241,27 @@ module scrubber (
     end
   end
 
-  // addresses between their first read and their hand-over to the partitions
+  // Addresses between their first read and their hand-over to the partitions. The count is
+  // cleared at the start of a pass as well, because an upset that left it one high would
+  // otherwise hold the reads to one address ahead, and slow every later pass, until a reset.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       reserved <= 2'd0;
+    end else if (pass_start || pass_abandoned) begin
+      reserved <= 2'd0;
     end else begin
       reserved <= reserved + 2'(read_issue && !fetch_bank) - 2'(pop);
     end
   end
 
-  // read tags follow the macro and its output register
+  // read tags follow the macro and its output register; an abandoned pass drops its reads
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       tag1_valid <= 1'b0;
       tag2_valid <= 1'b0;
     end else begin
-      tag1_valid <= read_issue || (ring_request && !ring_write);
-      tag2_valid <= tag1_valid;
+      tag1_valid <= (read_issue && !pass_abandoned) || (ring_request && !ring_write);
+      tag2_valid <= tag1_valid && !(pass_abandoned && !tag1_ring);
     end
   end
 
@@ -250,6 +294,19 @@ module scrubber (
 
   assign scrub_result = tag2_valid && !tag2_ring;
 
+  // a bank is checked once the ring has written it, or while scrubbing is on with a beam set to it
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      bank_written <= 2'd0;
+    end else if (ring_write_now) begin
+      bank_written[ring_address[8]] <= 1'b1;
+    end
+  end
+
+  assign bank_checked[0] = bank_written[0] || (enable && bank_select != 4'hf);
+  assign bank_checked[1] = bank_written[1] || (enable && bank_select != 4'h0);
+  assign scrub_checked = scrub_result && bank_checked[tag2_bank];
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       ring_read_valid <= 1'b0;
@@ -258,6 +315,15 @@ module scrubber (
     end
   end
 
+  // bank 0 result taken since the last push
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      half_valid <= 1'b0;
+    end else if (scrub_result) begin
+      half_valid <= !tag2_bank;
+    end
+  end
+
   always_ff @(posedge datapath_clk) begin
     if (tag2_valid && tag2_ring) begin
       ring_read_data <= sram_read_data[38:0];
@@ -271,7 +337,7 @@ module scrubber (
   // write-backs of corrected words
   always_comb begin
     for (int k = 0; k < 2; k++) begin
-      writeback_set[k] = scrub_result && tag2_bank == 1'(k) && single_error && !tag2_keep && !tag2_hit;
+      writeback_set[k] = scrub_checked && tag2_bank == 1'(k) && single_error && !tag2_keep && !tag2_hit;
       writeback_cancel[k] = ring_write_now && ring_address == {1'(k), writeback_address[k]};
     end
   end
@@ -308,11 +374,11 @@ module scrubber (
       ded_found <= 1'b0;
       ded_event <= 1'b0;
     end else begin
-      ded_event <= scrub_result && double_error;
-      if (scrub_result && single_error && single_count != 16'hffff) begin
+      ded_event <= scrub_checked && double_error;
+      if (scrub_checked && single_error && single_count != 16'hffff) begin
         single_count <= single_count + 16'd1;
       end
-      if (scrub_result && double_error) begin
+      if (scrub_checked && double_error) begin
         ded_address <= {tag2_bank, tag2_address};
         ded_found <= 1'b1;
         if (double_count != 16'hffff) begin
@@ -325,9 +391,14 @@ module scrubber (
   // words waiting for the partitions, two addresses deep
   assign push = scrub_result && tag2_bank;
 
+  // a bank 1 word without its bank 0 word ends the pass before it is queued
+  assign unpaired = push && !half_valid;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       fifo_count <= 2'd0;
+    end else if (pass_abandoned) begin
+      fifo_count <= 2'd0;
     end else begin
       fifo_count <= fifo_count + 2'(push) - 2'(pop);
     end
@@ -387,7 +458,12 @@ module scrubber (
   end
 
   assign all_done = (lane_done == 4'hf);
-  assign pop = (fifo_count != 2'd0) && all_done && partition_ready;
+
+  // words leave in address order, one for each count of the pass
+  assign head_ready = (fifo_count != 2'd0) && all_done && partition_ready;
+  assign in_order = !words_sent[8] && (fifo_address[0] == words_sent[7:0]);
+  assign pop = head_ready && in_order;
+  assign out_of_order = head_ready && !in_order;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -396,14 +472,21 @@ module scrubber (
       waiting <= 4'd0;
       resend <= 4'd0;
       last_sent <= 1'b0;
+      words_sent <= 9'd0;
     end else begin
       if (pass_start) begin
         last_sent <= 1'b0;
+        words_sent <= 9'd0;
       end else if (pop) begin
         last_sent <= (fifo_address[0] == 8'd255);
+        words_sent <= words_sent + 9'd1;
       end
       for (int b = 0; b < 4; b++) begin
-        if (!partition_ready) begin
+        if (pass_abandoned) begin
+          ack_reference[b] <= ack_sync[b];
+          waiting[b] <= 1'b0;
+          resend[b] <= 1'b0;
+        end else if (!partition_ready) begin
           ack_reference[b] <= ack_sync[b];
           resend[b] <= waiting[b];
         end else if (resend[b]) begin
diff --git a/rtl/top/top_registers.sv b/rtl/top/top_registers.sv
index 6a6d73e..3975b69 100644
--- a/rtl/top/top_registers.sv
+++ b/rtl/top/top_registers.sv
@@ -10,6 +10,9 @@ module top_registers (
   input  logic [3:0]  loaded,
   input  logic        pass_running,
   input  logic [15:0] passes_completed,
+  input  logic [7:0]  passes_abandoned,
+  input  logic        pass_abandoned,
+  input  logic [1:0]  bank_checked,
   input  logic [15:0] single_count,
   input  logic [15:0] double_count,
   input  logic [8:0]  ded_address,
@@ -21,11 +24,12 @@ module top_registers (
   output logic [38:0] gold_codeword,
   input  logic        gold_read_valid,
   input  logic [38:0] gold_read_data,
-  input  logic [20:0] fault_flags,
+  input  logic [21:0] fault_flags,
   input  logic [31:0] fault_count,
-  output logic [20:0] config_mask,
-  output logic [20:0] config_clear,
+  output logic [21:0] config_mask,
+  output logic [21:0] config_clear,
   output logic        config_double_error,
+  output logic        config_abandoned,
   input  logic        config_taken
 );
 
@@ -57,8 +61,9 @@ module top_registers (
   logic [6:0]  encoded_check;
   logic [31:0] read_data;
   logic [6:0]  read_check;
-  logic [20:0] clear_pending;
+  logic [21:0] clear_pending;
   logic        double_pending;
+  logic        abandon_pending;
   logic        write_flags;
 
   ring_node u_ring_node (
@@ -79,15 +84,15 @@ module top_registers (
     case (reg_addr)
       ADDR_ID: reg_rdata = ID_VALUE;
       ADDR_SCRUB_CTRL: reg_rdata = {24'd0, bank_select, 3'd0, scrub_enable};
-      ADDR_SCRUB_STATUS: reg_rdata = {passes_completed, 11'd0, pass_running, loaded};
+      ADDR_SCRUB_STATUS: reg_rdata = {passes_completed, passes_abandoned, bank_checked, 1'b0, pass_running, loaded};
       ADDR_SCRUB_ERRORS: reg_rdata = {double_count, single_count};
       ADDR_DED_ADDR: reg_rdata = {ded_found, 22'd0, ded_address};
       ADDR_GOLD_ADDR: reg_rdata = {23'd0, gold_pointer};
       ADDR_GOLD_CHECK: reg_rdata = {raw_enable, 24'd0, raw_check};
       ADDR_GOLD_RDATA: reg_rdata = read_data;
       ADDR_GOLD_RCHECK: reg_rdata = {25'd0, read_check};
-      ADDR_FAULT_FLAGS: reg_rdata = {11'd0, fault_flags};
-      ADDR_FAULT_MASK: reg_rdata = {11'd0, config_mask};
+      ADDR_FAULT_FLAGS: reg_rdata = {10'd0, fault_flags};
+      ADDR_FAULT_MASK: reg_rdata = {10'd0, config_mask};
       ADDR_FAULT_COUNT: reg_rdata = fault_count;
       default: reg_rdata = 32'd0;
     endcase
@@ -100,7 +105,7 @@ module top_registers (
       bank_select <= 4'd0;
       raw_check <= 7'd0;
       raw_enable <= 1'b0;
-      config_mask <= 21'd0;
+      config_mask <= 22'd0;
     end else if (reg_write) begin
       case (reg_addr)
         ADDR_SCRUB_CTRL: begin
@@ -112,7 +117,7 @@ module top_registers (
           raw_enable <= reg_wdata[31];
         end
         ADDR_FAULT_MASK: begin
-          config_mask <= reg_wdata[20:0];
+          config_mask <= reg_wdata[21:0];
         end
         default: begin
         end
@@ -164,18 +169,21 @@ module top_registers (
     end
   end
 
-  // clears and double errors wait here until the clk_samp transfer takes them
+  // clears, double errors and abandoned passes wait here until the clk_samp transfer takes them
   assign write_flags = reg_write && reg_addr == ADDR_FAULT_FLAGS;
   assign config_clear = clear_pending;
   assign config_double_error = double_pending;
+  assign config_abandoned = abandon_pending;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      clear_pending <= 21'd0;
+      clear_pending <= 22'd0;
       double_pending <= 1'b0;
+      abandon_pending <= 1'b0;
     end else begin
-      clear_pending <= (config_taken ? 21'd0 : clear_pending) | (write_flags ? reg_wdata[20:0] : 21'd0);
+      clear_pending <= (config_taken ? 22'd0 : clear_pending) | (write_flags ? reg_wdata[21:0] : 22'd0);
       double_pending <= (!config_taken && double_pending) || ded_event;
+      abandon_pending <= (!config_taken && abandon_pending) || pass_abandoned;
     end
   end
 
