diff -ru a/rtl/scd_hard_engine.sv b/rtl/scd_hard_engine.sv
--- a/rtl/scd_hard_engine.sv	2026-12-23 18:06:05.456986667 +0000
+++ b/rtl/scd_hard_engine.sv	2026-12-23 18:10:50.818635475 +0000
@@ -111,26 +111,27 @@
   logic [5:0][3:0] check_row;
   logic [5:0]      check_written;
 
-  // Beat k of row r visits codeword n - FIRST_PASS (odd k) or n - SECOND_PASS
+  // Beat k of row r visits codeword n - LATE_PASS (odd k) or n - SECOND_PASS
   // (even k), with n = 16B + r.
-  localparam logic [4:0] FIRST_PASS  = 5'd8;
-  localparam logic [4:0] SECOND_PASS = 5'd25;
+  localparam logic [6:0] LATE_PASS   = 7'd88;
+  localparam logic [6:0] SECOND_PASS = 7'd25;
 
   logic [3:0] beat_row;
-  logic [4:0] visit_distance;
-  logic [1:0] blocks_back;
+  logic [6:0] visit_distance;
+  logic [2:0] blocks_back;
   logic       visit_start;
   logic [2:0] start_bank;
   logic [2:0] start_tag;
   logic [3:0] start_row;
 
+  // Six blocks back is the same bank.
   assign beat_row       = beat_index[4:1];
-  assign visit_distance = beat_index[0] ? FIRST_PASS : SECOND_PASS;
-  assign blocks_back    = {1'b0, visit_distance[4]} + {1'b0, (beat_row < visit_distance[3:0])};
-  assign visit_start    = beat_accept & (beat_history >= {2'b00, blocks_back});
-  assign start_bank     = (beat_bank >= {1'b0, blocks_back}) ? beat_bank - {1'b0, blocks_back}
-                                                             : beat_bank + 3'd6 - {1'b0, blocks_back};
-  assign start_tag      = beat_block - {1'b0, blocks_back};
+  assign visit_distance = beat_index[0] ? LATE_PASS : SECOND_PASS;
+  assign blocks_back    = visit_distance[6:4] + {2'b00, (beat_row < visit_distance[3:0])};
+  assign visit_start    = beat_accept & (beat_history >= {1'b0, blocks_back});
+  assign start_bank     = (beat_bank >= blocks_back) ? beat_bank - blocks_back
+                                                     : beat_bank + 3'd6 - blocks_back;
+  assign start_tag      = beat_block - blocks_back;
   assign start_row      = beat_row - visit_distance[3:0];
 
   logic       visit_valid;
@@ -369,6 +370,24 @@
     .cross_tag    (cross_tag_b)
   );
 
+  // Block age (condition 6), against the block of the last beat accepted
+  // before cycle A. Between blocks beat_block already names the next block,
+  // so it is taken one back unless a beat is accepted in this cycle. A
+  // diagonal bit of tile column c lies 1 + c/2 blocks behind the codeword.
+  logic [2:0] prior_block;
+  logic [2:0] block_age;
+  logic [3:0] flip_age_a;
+  logic [3:0] flip_age_b;
+  logic       flips_live;
+
+  assign prior_block = beat_block - {2'b00, (beat_index == 5'd0) & ~beat_accept};
+  assign block_age   = prior_block - solve3_tag;
+  assign flip_age_a  = {1'b0, block_age}
+                     + (kernel_position_a[7] ? 4'd0 : {2'b00, kernel_position_a[6:5]} + 4'd1);
+  assign flip_age_b  = {1'b0, block_age}
+                     + (kernel_position_b[7] ? 4'd0 : {2'b00, kernel_position_b[6:5]} + 4'd1);
+  assign flips_live  = (flip_age_a <= 4'd6) & (~kernel_count[1] | (flip_age_b <= 4'd6));
+
   // Toggle table search
   logic [7:0] search_match_a;
   logic [7:0] search_match_b;
@@ -395,7 +414,7 @@
     if (!rst_n) begin
       apply_valid <= 1'b0;
     end else begin
-      apply_valid <= found & ~check_written[4];
+      apply_valid <= found & ~check_written[4] & flips_live;
     end
   end
 
@@ -528,8 +547,8 @@
   logic same_word;
   logic insert_ready;
 
-  // The block age and in-flight rules are kept by the visit schedule, so
-  // they are not checked here.
+  // The in-flight rule is kept by the visit schedule, so it is not checked
+  // here. The block age is judged a cycle early, into apply_valid.
   assign same_word = apply_two & (apply_position_a[7:4] == apply_position_b[7:4]);
   assign apply     = apply_valid & ~check_written[5] & ~queue_valid & insert_ready;
 
