diff -ru a/rtl/chest_arith_pkg.sv b/rtl/chest_arith_pkg.sv
--- a/rtl/chest_arith_pkg.sv	2026-12-24 14:21:13.138474505 +0000
+++ b/rtl/chest_arith_pkg.sv	2026-12-24 14:21:13.153672413 +0000
@@ -9,7 +9,7 @@
   localparam logic [3:0] OP_GRAM_FIRST = 4'd1;
   localparam logic [3:0] OP_GRAM_FIRST_DIAG = 4'd2;
   localparam logic [3:0] OP_GRAM_NEXT = 4'd3;
-  localparam logic [3:0] OP_INIT_SHIFT12 = 4'd4;
+  localparam logic [3:0] OP_INIT_SHIFT11 = 4'd4;
   localparam logic [3:0] OP_INIT_CHANNEL = 4'd5;
   localparam logic [3:0] OP_INIT_RAW = 4'd6;
   localparam logic [3:0] OP_SUB_AB = 4'd7;
@@ -17,8 +17,8 @@
   localparam logic [3:0] OP_SUB_CONJ_A_B = 4'd9;
   localparam logic [3:0] OP_LOAD_AB = 4'd10;
 
-  // Result rounding shifts; codes 4 to 7 take 17 - lz of reciprocal 0 to 3
-  localparam logic [2:0] SHIFT_K12 = 3'd0;
+  // Result rounding shifts; codes 4 to 7 take 18 - lz of reciprocal 0 to 3
+  localparam logic [2:0] SHIFT_K11 = 3'd0;
   localparam logic [2:0] SHIFT_K16 = 3'd1;
   localparam logic [2:0] SHIFT_GRAM = 3'd2;
   localparam logic [2:0] SHIFT_RECIP0 = 3'd4;
@@ -99,7 +99,7 @@
     return table_value;
   endfunction
 
-  // Round half to even by 2^shift and saturate to 16 bits, for shifts from -15 to 17
+  // Round half to even by 2^shift and saturate to 16 bits, for shifts from -15 to 18
   // Callers pass the biased shift (shift + 15) from a register, so the bias add stays off this path.
   function automatic logic [15:0] round_saturate(input logic signed [31:0] value, input logic [5:0] amount);
     logic [47:0] extended;
diff -ru a/rtl/chest_lane.sv b/rtl/chest_lane.sv
--- a/rtl/chest_lane.sv	2026-12-24 14:21:13.139322222 +0000
+++ b/rtl/chest_lane.sv	2026-12-24 14:21:13.148619024 +0000
@@ -202,7 +202,7 @@
                      + 34'({negate[2], 1'b0}) + 34'({negate[3], 1'b0});
   assign carried_re = carried_a[15:0];
   assign carried_im = carried_a[31:16];
-  assign init_shift = (opcode2 == OP_INIT_CHANNEL) ? 5'd10 + 5'(channel_shift) : 5'd12;
+  assign init_shift = (opcode2 == OP_INIT_CHANNEL) ? 5'd9 + 5'(channel_shift) : 5'd11;
 
   always_comb begin
     term_re_next = '0;
@@ -232,7 +232,7 @@
         term_im_next = sum_pair_im;
         base_next = BASE_ZERO;
       end
-      OP_INIT_SHIFT12, OP_INIT_CHANNEL: begin
+      OP_INIT_SHIFT11, OP_INIT_CHANNEL: begin
         term_re_next = 34'(carried_re) <<< init_shift;
         term_im_next = 34'(carried_im) <<< init_shift;
         if (opcode2 == OP_INIT_CHANNEL) begin
@@ -285,7 +285,7 @@
   // Pick the result shift with the last term
   always_comb begin
     case (shift3)
-      SHIFT_K12:  result_shift_next = 6'sd12;
+      SHIFT_K11:  result_shift_next = 6'sd11;
       SHIFT_K16:  result_shift_next = 6'sd16;
       SHIFT_GRAM: result_shift_next = gram_shift;
       default:    result_shift_next = $signed({1'b0, recip_shift[2'(shift3 - SHIFT_RECIP0)]});
diff -ru a/rtl/chest_normalizer.sv b/rtl/chest_normalizer.sv
--- a/rtl/chest_normalizer.sv	2026-12-24 14:21:13.139405218 +0000
+++ b/rtl/chest_normalizer.sv	2026-12-24 14:21:13.151275967 +0000
@@ -132,7 +132,7 @@
         width = 6'(bit_index + 2);
       end
     end
-    offset = 8'(lz_max_held) + 8'(exponent_held) - 8'(solve_shift(exponent_held)) - 8'sd12;
+    offset = 8'(lz_max_held) + 8'(exponent_held) - 8'(solve_shift(exponent_held)) - 8'sd11;
     exponent_free = ((width > 6'd16) ? 8'(width - 6'd16) : 8'sd0) + offset;
     if (exponent_free < 8'sd0) begin
       exponent_next = 4'd0;
diff -ru a/rtl/chest_reciprocal.sv b/rtl/chest_reciprocal.sv
--- a/rtl/chest_reciprocal.sv	2026-12-24 14:21:13.139500145 +0000
+++ b/rtl/chest_reciprocal.sv	2026-12-24 14:21:13.145636401 +0000
@@ -160,7 +160,7 @@
   assign port_rp = address_rp[2] ? scaled[address_rp[1:0]] : mant[address_rp[1:0]];
 
   for (genvar column = 0; column < 4; column++) begin : g_shift
-    assign recip_shift[column] = 5'(5'd17 - 5'(lz_store[column]));
+    assign recip_shift[column] = 5'(5'd18 - 5'(lz_store[column]));
   end
 
   function automatic logic [14:0] scale_mantissa(input logic [14:0] value, input logic [3:0] shift);
