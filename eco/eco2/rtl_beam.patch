diff -ruN a/rtl/beam/beam_filter.sv b/rtl/beam/beam_filter.sv
--- a/rtl/beam/beam_filter.sv
+++ b/rtl/beam/beam_filter.sv
@@ -68,6 +68,12 @@
   logic        lane0_done;
 
   logic        br_saturated;
+  logic        coef_complete;
+  logic        branch_counted;
+  logic        br_counted;
+  logic        verdict_counted;
+  logic        counted_verdict;
+  logic        counted_saturation;
 
   logic [3:0]  check_enable_ring;
   logic [31:0] tol_energy_ring;
@@ -149,7 +155,9 @@
     .tap_last            (tap_last),
     .tap_parity_error    (tap_parity_error),
     .branch_index        (branch_index),
-    .branch_parity_error (branch_parity_error)
+    .branch_parity_error (branch_parity_error),
+    .coef_complete       (coef_complete),
+    .branch_counted      (branch_counted)
   );
 
   delay_line u_delay_line (
@@ -175,20 +183,21 @@
   );
 
   coef_store u_coef_store (
-    .clk_samp   (clk_samp),
-    .clk_ring   (clk_ring),
-    .rst_samp_n (samp_rst_n),
-    .rst_ring_n (ring_rst_n),
-    .ring_ready (config_rst_n),
-    .scan_en    (scan_en),
-    .test_mode  (test_mode),
-    .coef_addr  (coef_addr),
-    .coef_data  (coef_data),
-    .coef_req   (coef_req),
-    .coef_ack   (coef_ack),
-    .rd_en      (coef_rd_en),
-    .rd_addr    (coef_rd_addr),
-    .rd_data    (coef_rd_data)
+    .clk_samp      (clk_samp),
+    .clk_ring      (clk_ring),
+    .rst_samp_n    (samp_rst_n),
+    .rst_ring_n    (ring_rst_n),
+    .ring_ready    (config_rst_n),
+    .scan_en       (scan_en),
+    .test_mode     (test_mode),
+    .coef_addr     (coef_addr),
+    .coef_data     (coef_data),
+    .coef_req      (coef_req),
+    .coef_ack      (coef_ack),
+    .rd_en         (coef_rd_en),
+    .rd_addr       (coef_rd_addr),
+    .rd_data       (coef_rd_data),
+    .coef_complete (coef_complete)
   );
 
   mac_lane #(
@@ -235,8 +244,24 @@
     .br_index            (br_index),
     .br_data             (br_data),
     .br_parity_error     (br_parity_error),
-    .br_saturated        (br_saturated)
-  );
+    .br_saturated        (br_saturated),
+    .branch_counted      (branch_counted),
+    .br_counted          (br_counted)
+  );
+
+  // The counters take only frames whose first sample was issued with the coefficient set
+  // complete. The bit is held from the frame's last branch output to its verdict, which the
+  // core gives before the next frame's last branch output.
+  always_ff @(posedge clk_samp or negedge samp_rst_n) begin
+    if (!samp_rst_n) begin
+      verdict_counted <= 1'b0;
+    end else if (br_valid && br_index == 6'd63) begin
+      verdict_counted <= br_counted;
+    end
+  end
+
+  assign counted_verdict = chk_valid && verdict_counted;
+  assign counted_saturation = br_saturated && br_counted;
 
   // registers
   assign inject_applied = {core_applied[4], line_applied, core_applied[2:0]};
@@ -285,9 +310,9 @@
     .fail_snapshot         (fail_snapshot),
     .sat_snapshot          (sat_snapshot),
     .verdict_snapshot      (verdict_snapshot),
-    .chk_valid             (chk_valid),
+    .chk_valid             (counted_verdict),
     .chk_fail              (chk_fail),
-    .br_saturated          (br_saturated),
+    .br_saturated          (counted_saturation),
     .check_enable          (check_enable),
     .tol_energy            (tol_energy),
     .tol_checksum          (tol_checksum),
diff -ruN a/rtl/beam/branch_output.sv b/rtl/beam/branch_output.sv
--- a/rtl/beam/branch_output.sv
+++ b/rtl/beam/branch_output.sv
@@ -12,7 +12,9 @@
   output logic [5:0]         br_index,
   output logic [31:0]        br_data,
   output logic               br_parity_error,
-  output logic               br_saturated
+  output logic               br_saturated,
+  input  logic               branch_counted,
+  output logic               br_counted
 );
 
   localparam logic signed [18:0] LIMIT = 19'sd16383;
@@ -22,6 +24,7 @@
   logic signed [30:0] sum_q;
   logic [5:0]         sum_index;
   logic               sum_error;
+  logic               sum_counted;
   logic signed [18:0] scaled_i;
   logic signed [18:0] scaled_q;
   logic               high_i;
@@ -46,6 +49,7 @@
       sum_q <= 31'(lane0_q) + 31'(lane1_q);
       sum_index <= branch_index;
       sum_error <= branch_parity_error;
+      sum_counted <= branch_counted;
     end
   end
 
@@ -83,6 +87,7 @@
       br_data <= 32'd0;
       br_parity_error <= 1'b0;
       br_saturated <= 1'b0;
+      br_counted <= 1'b0;
     end else begin
       br_valid <= sum_valid;
       br_saturated <= sum_valid && (high_i || low_i || high_q || low_q);
@@ -90,6 +95,7 @@
         br_index <= sum_index;
         br_data <= {limited_i, limited_q};
         br_parity_error <= sum_error;
+        br_counted <= sum_counted;
       end
     end
   end
diff -ruN a/rtl/beam/coef_store.sv b/rtl/beam/coef_store.sv
--- a/rtl/beam/coef_store.sv
+++ b/rtl/beam/coef_store.sv
@@ -12,7 +12,8 @@
   output logic        coef_ack,
   input  logic        rd_en,
   input  logic [7:0]  rd_addr,
-  output logic [31:0] rd_data
+  output logic [31:0] rd_data,
+  output logic        coef_complete
 );
 
   logic        request_ring;
@@ -27,6 +28,8 @@
   logic [7:0]  write_addr;
   logic [31:0] write_data;
   logic        write_enable;
+  logic [7:0]  sequence_address;
+  logic [7:0]  sequence_next;
 
   // clk_ring input registers
   always_ff @(posedge clk_ring or negedge rst_ring_n) begin
@@ -101,6 +104,28 @@
     end
   end
 
+  // complete set of words since the sample reset
+  // The sequence address rests at 255 after a reset or an out-of-order write, so that only
+  // address 0 can start a sequence. The sample reset clears it with the counters that it
+  // qualifies; a ring reset leaves both running, as it leaves the rest of the clk_samp side.
+  assign sequence_next = sequence_address + 8'd1;
+
+  always_ff @(posedge clk_samp or negedge rst_samp_n) begin
+    if (!rst_samp_n) begin
+      sequence_address <= 8'd255;
+      coef_complete <= 1'b0;
+    end else if (write_enable) begin
+      if (write_addr == 8'd0 || write_addr == sequence_next) begin
+        sequence_address <= write_addr;
+      end else if (write_addr != sequence_address) begin
+        sequence_address <= 8'd255;
+      end
+      if (write_addr == 8'd255 && sequence_address == 8'd254) begin
+        coef_complete <= 1'b1;
+      end
+    end
+  end
+
   sram_2p_256x32 u_memory (
     .clk       (clk_samp),
     .scan_en   (scan_en),
diff -ruN a/rtl/beam/filter_control.sv b/rtl/beam/filter_control.sv
--- a/rtl/beam/filter_control.sv
+++ b/rtl/beam/filter_control.sv
@@ -26,7 +26,9 @@
   output logic        tap_last,
   input  logic        tap_parity_error,
   output logic [5:0]  branch_index,
-  output logic        branch_parity_error
+  output logic        branch_parity_error,
+  input  logic        coef_complete,
+  output logic        branch_counted
 );
 
   localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
@@ -66,6 +68,8 @@
   logic [1:0]  operand_step;
   logic [5:0]  operand_index;
   logic        parity_accumulator;
+  logic        frame_counted;
+  logic        operand_counted;
 
   // input register
   always_ff @(posedge clk or negedge rst_n) begin
@@ -195,6 +199,15 @@
     end
   end
 
+  // coefficient set complete when the frame's first sample is issued
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      frame_counted <= 1'b0;
+    end else if (issue && issue_first) begin
+      frame_counted <= coef_complete;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (issue) begin
       new_sample <= issue_entry[23:0];
@@ -296,18 +309,22 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       operand_index <= 6'd0;
+      operand_counted <= 1'b0;
       parity_accumulator <= 1'b0;
       branch_index <= 6'd0;
+      branch_counted <= 1'b0;
       branch_parity_error <= 1'b0;
     end else begin
       if (tap_first) begin
         operand_index <= branch;
+        operand_counted <= frame_counted;
         parity_accumulator <= tap_parity_error;
       end else if (tap_valid) begin
         parity_accumulator <= parity_accumulator || tap_parity_error;
       end
       if (operand_valid && (operand_step == 2'd3)) begin
         branch_index <= operand_index;
+        branch_counted <= operand_counted;
         branch_parity_error <= parity_accumulator;
       end
     end
