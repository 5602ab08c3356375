gre_respin testbench: result bit 63 and the respin's cases.

Bits 62 to 0 of every result are matched exactly as before. Bit 63 is
checked against the low-energy status rule of the interface specification
(Result word, Low-energy status): 0 for every word loaded before the first
group since the core reset that holds a low-energy member is accepted, 1
from that group's own word on, either value in between, and never 1 then 0
before the next core reset. The first such group is the one whose expected
word first carries bit 63 since the last core reset. +cases=DIR names the
folder of the case files (default tests/cases), for the case of +then as
well. A case played by +then starts from both resets, so the rule starts
afresh, and the bit 63 counts are printed for each case.

diff -ruN a/tb/gre_tb.sv b/tb/gre_tb.sv
--- a/tb/gre_tb.sv
+++ b/tb/gre_tb.sv
@@ -193,6 +193,18 @@
   int figure_run [$];
   real figure_time [$];
 
+  // low-energy status in bit 63
+  bit first_low_item [int];
+  bit tag_first_low [256];
+  bit status_accepted;
+  bit status_loaded;
+  bit status_shown;
+  int status_zero_words;
+  int status_one_words;
+  int status_free_words;
+  int status_free_ones;
+  int range_words;
+
   // monitor state
   bit armed;
   int fail_count;
@@ -292,6 +304,8 @@
     int last_group;
     logic [7:0] op;
     logic [63:0] word;
+    string case_dir;
+    bit status_expected;
 
     record_count = 0;
     segment_op.delete();
@@ -303,12 +317,16 @@
     req_items.delete();
     req_expect_kind.delete();
     req_expect_word.delete();
+    first_low_item.delete();
     beat_total = 0;
     group_total = 0;
     reset_total = 0;
     idle_total = 0;
 
-    case_path = {"tests/cases/", test_name, ".hex"};
+    if (!$value$plusargs("cases=%s", case_dir))
+      case_dir = "tests/cases";
+    case_path = {case_dir, "/", test_name, ".hex"};
+    status_expected = 1'b0;
     file = $fopen(case_path, "r");
     if (file == 0) begin
       case_error("cannot open the case file");
@@ -354,6 +372,14 @@
             case_error($sformatf("record %0d: tag or size differs from the request", record));
           req_expect_kind[last_group] = (op == OP_RESULT) ? EXPECT_REQUIRED : EXPECT_OPTIONAL;
           req_expect_word[last_group] = word;
+
+          // the model sets the status in request order, so its first 1 since a core reset marks the
+          // first group that holds a low-energy member
+          if (word[63] && !status_expected)
+            first_low_item[last_group] = 1'b1;
+          if (!word[63] && status_expected)
+            case_error($sformatf("record %0d: bit 63 falls back to 0 without a core reset", record));
+          status_expected = word[63];
         end
         OP_END, OP_BARRIER, OP_CORE_RESET, OP_INGEST_RESET, OP_BOTH_RESETS: begin
           segment_op.push_back(op);
@@ -365,6 +391,8 @@
           req_start_index = req_items.size();
           if (op != OP_END && op != OP_BARRIER)
             reset_total++;
+          if (op == OP_CORE_RESET || op == OP_BOTH_RESETS)
+            status_expected = 1'b0;
         end
         default:
           case_error($sformatf("record %0d: unknown operation %02x", record, op));
@@ -519,8 +547,10 @@
           repeat (rng_request.range(1, req_gap_max)) next_clk_edge();
 
         word = record_word(record);
-        if (word[63:62] == 2'b00)
+        if (word[63:62] == 2'b00) begin
           register_group(i);
+          tag_first_low[word[55:48]] = first_low_item.exists(i);
+        end
         req_valid <= 1'b1;
         req_data <= word;
         do
@@ -586,12 +616,54 @@
     results_taken++;
   endtask
 
+  // Bit 63 is the status when the word was loaded. It must be 0 until the first low-energy group
+  // since the core reset is accepted, and 1 from that group's own word on. In between it may take
+  // either value, but once a word shows 1 every later word must.
+  task automatic check_status(logic [63:0] word);
+    logic [7:0] tag;
+    bit first_low;
+    string reason;
+    tag = word[39:32];
+    first_low = tag_first_low[tag];
+    if (!status_accepted) begin
+      if (word[63] !== 1'b0)
+        fail($sformatf("tag %02x: bit 63 is %b before any low-energy group since the core reset was accepted",
+                       tag, word[63]));
+      status_zero_words++;
+    end else if (first_low || status_loaded || status_shown) begin
+      if (word[63] !== 1'b1) begin
+        if (first_low)
+          reason = "its group holds the first low-energy member since the core reset";
+        else if (status_loaded)
+          reason = "the word of the first low-energy group has been loaded";
+        else
+          reason = "an earlier word since the core reset showed 1";
+        fail($sformatf("tag %02x: bit 63 is %b, but %s", tag, word[63], reason));
+      end
+      status_one_words++;
+    end else begin
+      if ($isunknown(word[63]))
+        fail($sformatf("tag %02x: bit 63 unknown", tag));
+      status_free_words++;
+      status_free_ones += int'(word[63] === 1'b1);
+    end
+    status_shown |= (word[63] === 1'b1);
+    status_loaded |= first_low;
+    tag_first_low[tag] = 1'b0;
+    range_words += int'(word[62] === 1'b1);
+  endtask
+
   // core clock checks
   always @(negedge rst_n) begin
     core_fell = 1'b1;
     core_rise_edges = -1;
     core_fell_ing = 1'b1;
     core_low_ing_edges = 0;
+    status_accepted = 1'b0;
+    status_loaded = 1'b0;
+    status_shown = 1'b0;
+    for (int tag = 0; tag < 256; tag++)
+      tag_first_low[tag] = 1'b0;
   end
 
   always @(negedge rst_ing_n) begin
@@ -643,10 +715,13 @@
           else if (res_data !== res_held_data)
             fail($sformatf("res_data changed from %016x to %016x while held", res_held_data, res_data));
         end
-        if (res_valid && !res_held)
+        if (res_valid && !res_held) begin
           res_present_time = $realtime;
+          check_status(res_data);
+        end
         if (res_valid && res_ready) begin
-          take_result(res_data, res_present_time);
+          // bit 63 has its own check above, so the expected bit stands in for it here
+          take_result({tag_word[res_data[39:32]][63], res_data[62:0]}, res_present_time);
           stall_cycles = 0;
         end
         res_held = res_valid && !res_ready;
@@ -657,6 +732,8 @@
         if (req_valid && req_ready) begin
           requests_taken++;
           stall_cycles = 0;
+          if (req_data[63:62] == 2'b00 && tag_first_low[req_data[55:48]])
+            status_accepted = 1'b1;
         end
         req_held = req_valid && !req_ready;
         req_held_data = req_data;
@@ -1569,6 +1646,11 @@
       user_running[user] = 0;
       user_committed[user] = 0;
     end
+    status_zero_words = 0;
+    status_one_words = 0;
+    status_free_words = 0;
+    status_free_ones = 0;
+    range_words = 0;
   endtask
 
   task automatic play_case();
@@ -1606,6 +1688,8 @@
       fail($sformatf("%0d required and %0d optional results never arrived", live_required, live_optional));
 
     $display("taken: %0d beats, %0d requests, %0d results", beats_taken, requests_taken, results_taken);
+    $display("bit 63: %0d words held to 0, %0d held to 1, %0d free (%0d of them 1); bit 62 set in %0d words",
+             status_zero_words, status_one_words, status_free_words, status_free_ones, range_words);
     if (light_traffic)
       report_throughput();
   endtask
