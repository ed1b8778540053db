diff -ruN a/rtl/beam/beam_filter.sv b/rtl/beam/beam_filter.sv
--- a/rtl/beam/beam_filter.sv
+++ b/rtl/beam/beam_filter.sv
@@ -35,7 +35,6 @@
 
   logic        ring_rst_n;
   logic        samp_ring_rst_n;
-  logic        counts_rst_n;
   logic        config_rst_n;
 
   logic [23:0] new_sample;
@@ -115,8 +114,6 @@
     .rst_n_out (samp_ring_rst_n)
   );
 
-  assign counts_rst_n = ring_rst_n & samp_ring_rst_n;
-
   // The clk_ring reset as seen in clk_samp starts with the pin, ahead of any register that
   // the reset clears in clk_ring, and ends after the clk_ring synchronizer has released them.
   assign ring_view_n = rst_ring_n & ring_rst_n;
@@ -272,7 +269,7 @@
   ) u_registers (
     .clk              (clk_ring),
     .rst_n            (ring_rst_n),
-    .counts_rst_n     (counts_rst_n),
+    .counts_rst_n     (samp_ring_rst_n),
     .ring_in_data     (ring_in_data),
     .ring_in_frame    (ring_in_frame),
     .ring_out_data    (ring_out_data),
diff -ruN a/rtl/beam/beam_registers.sv b/rtl/beam/beam_registers.sv
--- a/rtl/beam/beam_registers.sv
+++ b/rtl/beam/beam_registers.sv
@@ -142,14 +142,15 @@
     end
   end
 
-  // counter copies: request toggle, copy taken when the acknowledge matches;
-  // the copies clear while clk_samp is in reset, since no copy can arrive then
+  // Counter copies: request toggle, copy taken when the acknowledge matches. The copies and
+  // their handshake take the clk_samp reset alone, so that they go on following the counters
+  // through a ring reset and are read correctly by the first packet after it.
   sync2 #(
     .WIDTH       (1),
     .RESET_VALUE (1'b0)
   ) u_ack_sync (
     .clk      (clk),
-    .rst_n    (rst_n),
+    .rst_n    (counts_rst_n),
     .async_in (count_ack),
     .sync_out (ack_sync)
   );
@@ -161,7 +162,7 @@
       fail_copy <= 32'd0;
       sat_copy <= 32'd0;
       verdict_copy <= 4'd0;
-    end else if (settled && (ack_sync == count_request)) begin
+    end else if (ack_sync == count_request) begin
       count_request <= !count_request;
       frame_copy <= frame_count;
       fail_copy <= fail_count;
diff -ruN a/rtl/beam/filter_control.sv b/rtl/beam/filter_control.sv
--- a/rtl/beam/filter_control.sv
+++ b/rtl/beam/filter_control.sv
@@ -41,6 +41,9 @@
   logic [7:0]  fill_address;
   logic        started;
   logic        accept;
+  logic        issue_real;
+  logic        sequence_real;
+  logic        lanes_active;
   logic [24:0] queue_entry [QUEUE_DEPTH];
   logic [POINTER_BITS-1:0] queue_read;
   logic [POINTER_BITS-1:0] queue_write;
@@ -99,13 +102,16 @@
     end
   end
 
-  // the first frame is the first in_first after the fill
-  assign accept = input_valid && !fill_active && (started || input_first);
+  // Every sample after the fill takes its place in the issue schedule, so that the four
+  // partitions' schedules take the same waits whenever each starts. The samples ahead of the
+  // first in_first are issued as empty sequences that leave the lanes alone.
+  assign accept = input_valid && !fill_active;
+  assign issue_real = started || issue_first;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       started <= 1'b0;
-    end else if (accept) begin
+    end else if (issue && issue_first) begin
       started <= 1'b1;
     end
   end
@@ -173,9 +179,11 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       sequence_active <= 1'b0;
+      sequence_real <= 1'b0;
       sequence_step <= 2'd0;
     end else if (issue) begin
       sequence_active <= 1'b1;
+      sequence_real <= issue_real;
       sequence_step <= 2'd0;
     end else if (sequence_active) begin
       sequence_step <= next_step;
@@ -185,6 +193,8 @@
     end
   end
 
+  assign lanes_active = sequence_active && sequence_real;
+
   // branch and frame of the issued sample
   assign next_branch = issue_first ? 6'd0 : branch + 6'd1;
   assign next_frame = issue_first ? frame + 2'd1 : frame;
@@ -193,7 +203,7 @@
     if (!rst_n) begin
       branch <= 6'd0;
       frame <= 2'd0;
-    end else if (issue) begin
+    end else if (issue && issue_real) begin
       branch <= next_branch;
       frame <= next_frame;
     end
@@ -236,13 +246,13 @@
       line_rd_en1 <= 1'b0;
       coef_rd_en <= 1'b0;
     end else if (issue) begin
-      line_rd_en0 <= 1'b1;
+      line_rd_en0 <= issue_real;
       line_rd_en1 <= 1'b0;
-      coef_rd_en <= 1'b1;
+      coef_rd_en <= issue_real;
     end else begin
-      line_rd_en0 <= sequence_active && (sequence_step != 2'd3);
-      line_rd_en1 <= sequence_active && (sequence_step != 2'd3);
-      coef_rd_en <= sequence_active && (sequence_step != 2'd3);
+      line_rd_en0 <= lanes_active && (sequence_step != 2'd3);
+      line_rd_en1 <= lanes_active && (sequence_step != 2'd3);
+      coef_rd_en <= lanes_active && (sequence_step != 2'd3);
     end
   end
 
@@ -265,7 +275,7 @@
       line_wr_en1 <= 1'b0;
       line_clear <= 1'b0;
     end else begin
-      line_wr_en0 <= fill_active || (sequence_active && (sequence_step == 2'd0));
+      line_wr_en0 <= fill_active || (lanes_active && (sequence_step == 2'd0));
       line_wr_en1 <= fill_active || leaving_load;
       line_clear <= fill_active;
     end
@@ -293,7 +303,7 @@
       operand_valid <= 1'b0;
       operand_step <= 2'd0;
     end else begin
-      read_valid <= sequence_active;
+      read_valid <= lanes_active;
       read_step <= sequence_step;
       tap_valid <= read_valid;
       tap_step <= read_step;
diff -ruN a/rtl/common/ring_node.sv b/rtl/common/ring_node.sv
--- a/rtl/common/ring_node.sv
+++ b/rtl/common/ring_node.sv
@@ -102,9 +102,9 @@
       end else begin
         next_data[5:3] = header_hop - 3'd1;
       end
-    end else if (in_packet && serving && !serve_write && byte_index == 3'd2) begin
+    end else if (in_packet && serving && !serve_write && !in_frame && byte_index == 3'd2) begin
       next_data = reg_rdata[7:0];
-    end else if (in_packet && serving && !serve_write && byte_index > 3'd2) begin
+    end else if (in_packet && serving && !serve_write && !in_frame && byte_index > 3'd2) begin
       next_data = read_hold[7:0];
     end
   end
diff -ruN a/rtl/top/pfb_top.sv b/rtl/top/pfb_top.sv
--- a/rtl/top/pfb_top.sv
+++ b/rtl/top/pfb_top.sv
@@ -111,7 +111,7 @@
     .rst_n_out (ring_rst_n)
   );
 
-  // the scrubber's view of the partitions' clk_samp reset
+  // the clk_samp reset as seen in clk_ring
   reset_sync u_reset_partition_view (
     .clk       (clk_ring),
     .rst_n_in  (rst_samp_n),
@@ -418,13 +418,15 @@
     .dest_valid   (config_valid)
   );
 
+  // The fault registers' clk_ring copy takes the clk_samp reset alone, so that it goes on
+  // following them through a ring reset and is read correctly by the first packet after it.
   qualified_transfer #(.WIDTH(54)) u_status_transfer (
     .source_clk   (clk_samp),
     .source_rst_n (samp_rst_n),
     .source_data  ({voted_flags, voted_count}),
     .source_taken (),
     .dest_clk     (clk_ring),
-    .dest_rst_n   (ring_rst_n),
+    .dest_rst_n   (partition_rst_n),
     .dest_data    (status_ring),
     .dest_valid   ()
   );
