diff -ru a/rtl/scd_row_assembler.sv b/rtl/scd_row_assembler.sv
--- a/rtl/scd_row_assembler.sv	2026-12-24 22:42:58.459565206 +0000
+++ b/rtl/scd_row_assembler.sv	2026-12-24 22:42:58.635795301 +0000
@@ -81,7 +81,9 @@
   assign beat_block   = block_number;
   assign beat_bank    = bank_number;
   assign beat_history = history;
-  assign beat_decode  = first_beat ? start_decode : block_decode;
+  // A sob on beats 1 to 31 withdraws the block's decode from that beat on,
+  // since the rows from there hold beats of two blocks.
+  assign beat_decode  = first_beat ? start_decode : block_decode & ~misplaced_sob;
 
   logic framing_clk;
 
@@ -106,8 +108,8 @@
       eligible_count <= 3'd0;
     end else begin
       expect_index <= expect_index + 5'd1;
+      block_decode <= beat_decode;
       if (first_beat) begin
-        block_decode <= start_decode;
         if (!eligible_count[2]) begin
           eligible_count <= eligible_count + 3'd1;
         end
