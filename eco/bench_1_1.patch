diff -ru a/tb/scd_tb.sv b/tb/scd_tb.sv
--- a/tb/scd_tb.sv	2026-12-25 08:44:34.507016480 +0000
+++ b/tb/scd_tb.sv	2026-12-25 08:44:41.261954923 +0000
@@ -93,6 +93,7 @@
   // --------------------------------------------------------------------------
 
   string       test_name;
+  string       test_names [$];
   real         core_period_ns = DEFAULT_PERIOD;
   int          error_count  = 0;
   bit          run_finished = 1'b0;
@@ -104,6 +105,7 @@
   logic [67:0]  expected [MAX_CYCLES];
   logic [31:0]  final_values [4];
   int           cycle_count         = 0;
+  int           planned_cycles      = 0;
   bit           playback_active     = 1'b0;
   bit           playback_done       = 1'b0;
   bit           traffic_seen        = 1'b0;
@@ -461,6 +463,30 @@
     end
   endtask
 
+  // Line i of NAME.sent.hex belongs to core cycle i. For an output beat of a
+  // block that arrived whole it holds 1 in bits 91:88, the encoder block in
+  // 87:72, the beat in 71:64 and the encoder's 64 bits, else it is zero.
+  logic [92:0] sent_lines [MAX_CYCLES];
+  bit          encoder_check = 1'b0;
+  longint      encoder_beats = 0;
+
+  task automatic compare_sent(input int cycle);
+    logic [91:0] line;
+    line = sent_lines[cycle][91:0];
+    if (line[91:88] == 4'h0)
+      return;
+
+    if (dec_out_valid !== 1'b1) begin
+      fail($sformatf("cycle %0d: encoder block %0d beat %0d: no output beat, the encoder sent %016h",
+                     cycle, line[87:72], line[71:64], line[63:0]));
+    end else begin
+      encoder_beats++;
+      if (dec_out_data !== line[63:0])
+        fail($sformatf("cycle %0d: encoder block %0d beat %0d: dec_out_data %016h, the encoder sent %016h (differs in %016h)",
+                       cycle, line[87:72], line[71:64], dec_out_data, line[63:0], dec_out_data ^ line[63:0]));
+    end
+  endtask
+
   task automatic drive_line(input int cycle);
     logic [263:0] line;
     line         = stimulus[cycle];
@@ -503,6 +529,8 @@
     if (playback_active) begin
       cycle = int'(edge_index - playback_first_edge);
       compare_vector(cycle);
+      if (encoder_check)
+        compare_sent(cycle);
 
       if (stimulus[cycle][263:260] != CMD_NONE)
         command_queue.push_back(stimulus[cycle][263:260]);
@@ -674,14 +702,63 @@
     return 1'b1;
   endfunction
 
-  task automatic load_case();
+  // Vector folder from +cases=DIR, tests/cases by default
+  function automatic string case_base(input string name);
     string folder;
-    string base;
-
-    // Vector folder from +cases=DIR, tests/cases by default
     if (!$value$plusargs("cases=%s", folder))
       folder = "tests/cases";
-    base = {folder, "/", test_name};
+    return {folder, "/", name};
+  endfunction
+
+  function automatic int case_cycles(input string name);
+    logic [31:0] values [4];
+    values[0] = 32'h0;
+    if (file_exists({case_base(name), ".final.hex"}))
+      $readmemh({case_base(name), ".final.hex"}, values);
+    return int'(values[0]);
+  endfunction
+
+  // Encoder data of the whole blocks
+  task automatic load_sent(input string base);
+    int flagged;
+
+    if (!file_exists({base, ".sent.hex"})) begin
+      fail($sformatf("vector file %s.sent.hex is missing", base));
+      finish_run();
+    end
+    for (int i = 0; i < MAX_CYCLES; i++)
+      sent_lines[i] = {1'b1, 92'h0};
+    $readmemh({base, ".sent.hex"}, sent_lines);
+    if (sent_lines[cycle_count - 1][92] || !sent_lines[cycle_count][92]) begin
+      fail($sformatf("%s.sent.hex does not hold exactly %0d lines", base, cycle_count));
+      finish_run();
+    end
+
+    flagged = 0;
+    for (int i = 0; i < cycle_count; i++) begin
+      if (sent_lines[i][91:88] == 4'h0 && sent_lines[i][87:0] == '0)
+        continue;
+      if (sent_lines[i][91:88] != 4'h1 || sent_lines[i][71:64] >= BEATS) begin
+        fail($sformatf("%s.sent.hex line %0d is malformed: %023h", base, i + 1, sent_lines[i][91:0]));
+        finish_run();
+      end
+      if (!expected[i][65] || expected[i][63:0] !== sent_lines[i][63:0]) begin
+        fail($sformatf("%s.sent.hex line %0d disagrees with .out.hex", base, i + 1));
+        finish_run();
+      end
+      flagged++;
+    end
+    if (flagged == 0) begin
+      fail($sformatf("%s.sent.hex marks no output beat", base));
+      finish_run();
+    end
+    $display("test %s: %0d output beats of whole blocks to compare with the encoder's data",
+             test_name, flagged);
+  endtask
+
+  task automatic load_case();
+    string base;
+    base = case_base(test_name);
 
     if (!file_exists({base, ".in.hex"}) || !file_exists({base, ".out.hex"}) ||
         !file_exists({base, ".final.hex"})) begin
@@ -713,22 +790,40 @@
       finish_run();
     end
     $display("test %s: %0d cycles at %0.3f ns", test_name, cycle_count, core_period_ns);
+
+    // Error-free cases, which must send every whole block as encoded
+    encoder_check = (test_name == "framing_cut") || (test_name == "framing_double_cut");
+    if (encoder_check)
+      load_sent(base);
   endtask
 
-  task automatic run_case();
+  // A later case of the same run starts from the state that the one before
+  // left, with CTRL = 1. Its own lines begin with a core reset, and no case
+  // sends a beat 0 within 120 cycles of its first line, so the model's
+  // enable of 0 there decides nothing.
+  task automatic run_case(input bit first);
     logic [31:0] value;
     logic        error;
     int          cycles;
 
     load_case();
     follow_core_reset = (test_name == "core_reset");
+    traffic_seen      = 1'b0;
+    judged_resets     = 0;
+    compared_beats    = 0;
+    encoder_beats     = 0;
+    sob_count         = 0;
+    counter_reads     = 0;
+    playback_done     = 1'b0;
 
     // Both resets are asserted in the preamble, and the APB reset is released
     // early so that the APB side is idle when the first line is driven.
-    #15;
-    apb_presetn = 1'b1;
-    while ($realtime < PREAMBLE_NS)
-      @(negedge core_clk);
+    if (first) begin
+      #15;
+      apb_presetn = 1'b1;
+      while ($realtime < PREAMBLE_NS)
+        @(negedge core_clk);
+    end
 
     @(negedge core_clk);
     drive_line(0);
@@ -760,6 +855,11 @@
 
     $display("test %s: %0d output beats compared, %0d output blocks, %0d counter reads",
              test_name, compared_beats, sob_count, counter_reads);
+    if (encoder_check) begin
+      $display("test %s: %0d output beats compared with the encoder's data", test_name, encoder_beats);
+      if (encoder_beats == 0)
+        fail("no output beat was compared with the encoder's data");
+    end
     if (follow_core_reset && judged_resets == 0)
       fail("no core reset in mid-traffic lasted two APB cycles, so the first-cycle CORRECTED read was never judged");
     if (test_name == "workload") begin
@@ -981,27 +1081,55 @@
   // Main sequence and watchdog
   // --------------------------------------------------------------------------
 
+  // +test=NAME, or several case names separated by commas, which then run
+  // one after the other
+  function automatic void split_tests(input string list);
+    int start;
+    start = 0;
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i == list.len() || list.getc(i) == ",") begin
+        test_names.push_back(list.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+  endfunction
+
   initial begin : main
-    if (!$value$plusargs("test=%s", test_name)) begin
+    string list;
+
+    if (!$value$plusargs("test=%s", list)) begin
       $display("no +test=NAME given");
       error_count = 1;
       finish_run();
     end
+    split_tests(list);
+    test_name = test_names[0];
+    foreach (test_names[i]) begin
+      if (test_names[i].len() == 0 || (test_names.size() > 1 && test_names[i] == "apb")) begin
+        fail($sformatf("+test=%s is not a case name or a list of them", list));
+        finish_run();
+      end
+      planned_cycles += case_cycles(test_names[i]);
+    end
 
-    if (test_name == "apb")
+    if (test_name == "apb") begin
       run_apb_test();
-    else
-      run_case();
+    end else begin
+      foreach (test_names[i]) begin
+        test_name = test_names[i];
+        run_case(i == 0);
+      end
+    end
 
     finish_run();
   end
 
-  // The limit is the case length plus a margin of 2,000 core cycles and
-  // 20 us, which is far longer than any run that makes progress.
+  // The limit is the length of the cases plus a margin of 2,000 core cycles
+  // and 20 us for each, which is far longer than any run that makes progress.
   initial begin : watchdog
     real limit_ns;
     #1;
-    limit_ns = 20000.0 + (cycle_count + 2000) * core_period_ns;
+    limit_ns = test_names.size() * 20000.0 + (planned_cycles + test_names.size() * 2000) * core_period_ns;
     if (test_name == "apb")
       limit_ns = 40000.0;
     #(limit_ns);
