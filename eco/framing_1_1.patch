diff -ru a/rtl/scd_row_assembler.sv b/rtl/scd_row_assembler.sv
--- a/rtl/scd_row_assembler.sv	2026-12-25 08:42:10.034114726 +0000
+++ b/rtl/scd_row_assembler.sv	2026-12-25 08:56:43.360434205 +0000
@@ -81,7 +81,9 @@
   assign beat_block   = block_number;
   assign beat_bank    = bank_number;
   assign beat_history = history;
-  assign beat_decode  = first_beat ? start_decode : block_decode;
+  // A sob on beats 1 to 31 withdraws the block's decode from that beat on,
+  // since the rows from there hold beats of two blocks.
+  assign beat_decode  = first_beat ? start_decode : block_decode & ~misplaced_sob;
 
   logic framing_clk;
 
@@ -93,7 +95,9 @@
   );
 
   // A discarded beat restarts the eligibility count and leaves the block
-  // numbering alone, which keeps the output sequence running.
+  // numbering alone, which keeps the output sequence running. A sob on beats
+  // 1 to 31 withdraws the block's decode and restarts the count as well,
+  // since the four blocks after it would read the mixed block.
   always_ff @(posedge framing_clk) begin
     if (!rst_n) begin
       expect_index   <= 5'd0;
@@ -111,6 +115,11 @@
         if (!eligible_count[2]) begin
           eligible_count <= eligible_count + 3'd1;
         end
+      end else begin
+        block_decode <= block_decode & ~misplaced_sob;
+        if (misplaced_sob) begin
+          eligible_count <= 3'd0;
+        end
       end
       if (last_beat) begin
         block_number <= block_number + 3'd1;
