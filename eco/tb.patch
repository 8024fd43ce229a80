--- a/tb/chest_tb.sv
+++ b/tb/chest_tb.sv
@@ -7,8 +7,8 @@
   parameter int LANES = 2;
 
   localparam int BINS = 128;
-  localparam int BLOCKS = 4;
-  localparam int SETS = 8;
+  localparam int BLOCKS = 6;
+  localparam int SETS = 10;
   localparam int STREAM_MAX = 1024;
   localparam int PASS_LIMIT = BINS * 288 / LANES;
   localparam int CLEAR_MIN = 256;
@@ -16,7 +16,7 @@
   localparam int WAIT_MAX = 30;
   localparam realtime STATUS_SETTLE_NS = 10_000.0;
 
-  // Weight sets, in the order of tests/cases/weights.hex; 0 is the cleared state
+  // Weight sets, in the order of tests/cases/eco1/weights.hex; 0 is the cleared state
   localparam int SET_ZERO = 0;
   localparam int SET_WORKLOAD_1 = 1;
   localparam int SET_WORKLOAD_2 = 2;
@@ -26,8 +26,14 @@
   localparam int SET_RESTART = 6;
   localparam int SET_RING_RESET_1 = 7;
   localparam int SET_RING_RESET_2 = 8;
+  localparam int SET_WEAK_ANTENNA = 9;
+  localparam int SET_STRONG_ANTENNA = 10;
 
-  // Entries of tests/cases/table.hex
+  // Blocks of the antenna runs in tests/cases/eco1/blocks.hex
+  localparam int BLOCK_WEAK_ANTENNA = 4;
+  localparam int BLOCK_STRONG_ANTENNA = 5;
+
+  // Entries of tests/cases/eco1/table.hex
   localparam int CFG_DEFAULTS = 0;
   localparam int CFG_C = 1;
   localparam int CFG_C2 = 2;
@@ -45,6 +51,8 @@
   localparam int DROPS_RESETS_BOTH = 14;
   localparam int PASSES_RESETS_BOTH = 15;
   localparam int STREAM_LENGTH = 16;
+  localparam int CFG_WEAK_ANTENNA = 17;
+  localparam int CFG_STRONG_ANTENNA = 18;
 
   localparam logic [23:0] PASS_REQUEST = 24'h10;
 
@@ -111,11 +119,11 @@
   logic [31:0] table_entry [32];
 
   initial begin
-    $readmemh("tests/cases/blocks.hex", block_table);
-    $readmemh("tests/cases/weights.hex", weight_table);
-    $readmemh("tests/cases/exponents.hex", exponent_table);
-    $readmemh("tests/cases/stream.hex", stream_table);
-    $readmemh("tests/cases/table.hex", table_entry);
+    $readmemh("tests/cases/eco1/blocks.hex", block_table);
+    $readmemh("tests/cases/eco1/weights.hex", weight_table);
+    $readmemh("tests/cases/eco1/exponents.hex", exponent_table);
+    $readmemh("tests/cases/eco1/stream.hex", stream_table);
+    $readmemh("tests/cases/eco1/table.hex", table_entry);
   end
 
   // Clocks
@@ -1077,6 +1085,21 @@
     end
   endtask
 
+  // Train one block with a = 0 from cleared banks and read every bin of its pass
+  task automatic run_antenna(string what, int index, int set, int config_entry);
+    power_up();
+    ring_write(table_entry[config_entry][23:0]);
+    core_idle(40);
+    detector_mode = DETECTOR_CYCLIC;
+    note($sformatf("%s block, pass to weight set %0d", what, set));
+    send_pass_block(index, set);
+    wait_pass_done({"the ", what, " pass"});
+    wait_all_bins_read();
+    detector_mode = DETECTOR_IDLE;
+    note($sformatf("every %s bin read after det_pass_done", what));
+    ring_check_status(table_entry[config_entry][23:0], 0, 1);
+  endtask
+
   // Watchdog
   initial begin
     #(4_000_000.0);
@@ -1100,6 +1123,8 @@
       "transfer_core": run_transfer_core();
       "transfer_ring": run_transfer_ring();
       "powerup": run_powerup();
+      "weak_antenna": run_antenna("weak antenna", BLOCK_WEAK_ANTENNA, SET_WEAK_ANTENNA, CFG_WEAK_ANTENNA);
+      "strong_antenna": run_antenna("strong antenna", BLOCK_STRONG_ANTENNA, SET_STRONG_ANTENNA, CFG_STRONG_ANTENNA);
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     core_idle(20);
