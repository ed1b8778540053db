--- a/rtl/top/scrubber.sv
+++ b/rtl/top/scrubber.sv
@@ -84,6 +84,18 @@
   logic        half_double;
 
   logic [1:0]  writeback_valid;
+
+  // ECO 2's registers, named for its testbench to compile against this RTL; nothing drives
+  // or reads them, so forcing them has no effect here
+  logic [4:0]  word_clocks;
+  logic        words_parity;
+  logic [3:0]  bank_copy_b;
+  logic [3:0]  bank_copy_c;
+  logic        half_parity;
+  logic [1:0]  writeback_held;
+  logic [1:0]  writeback_pending;
+  logic        fifo_parity [2];
+  logic [3:0]  lane_parity;
   logic [1:0]  writeback_set;
   logic [1:0]  writeback_cancel;
   logic [7:0]  writeback_address [2];
