diff -ru a/rtl/scd_row_assembler.sv b/rtl/scd_row_assembler.sv
--- a/rtl/scd_row_assembler.sv	2026-12-24 22:55:50.681242282 +0000
+++ b/rtl/scd_row_assembler.sv	2026-12-24 22:55:50.689092351 +0000
@@ -81,7 +81,9 @@
   assign beat_block   = block_number;
   assign beat_bank    = bank_number;
   assign beat_history = history;
-  assign beat_decode  = first_beat ? start_decode : block_decode;
+  // A sob on beats 1 to 31 withdraws the block's decode from that beat on,
+  // since the rows from there hold beats of two blocks.
+  assign beat_decode  = first_beat ? start_decode : block_decode & ~misplaced_sob;
 
   logic framing_clk;
 
@@ -111,6 +113,8 @@
         if (!eligible_count[2]) begin
           eligible_count <= eligible_count + 3'd1;
         end
+      end else begin
+        block_decode <= block_decode & ~misplaced_sob;
       end
       if (last_beat) begin
         block_number <= block_number + 3'd1;
