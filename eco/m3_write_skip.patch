M3 written only where the word changes (design review R4-11, release 2.1)

M3 was written at every result beat, although most words keep their labels from one row to the next. The
write is skipped when the read of the same word at the previous beat was made and returned the word to be written.

--- a/rtl/fbd_label.sv
+++ b/rtl/fbd_label.sv
@@ -67,6 +67,7 @@
   logic [7:0]  resolved;
   logic [7:0]  resolved_older;
   logic [7:0]  resolved_recent;
+  logic [7:0]  next_raw;             // the word's label as read, before renaming
 
   // window, one previous-row word a beat
   logic [7:0]  west_label;
@@ -77,6 +78,8 @@
   logic [7:0]  next_label;
   logic [1:0]  next_present;
   logic        window_clk;
+  logic        current_read;         // the beat that moved into the window read its word
+  logic [7:0]  current_raw;
 
   // label decision
   logic        decide_first;
@@ -106,6 +109,12 @@
   logic [1:0]  result_flag;
   logic [BEAT_BITS-1:0] result_index;
   logic        result_last;
+  logic [15:0] result_word;
+  logic        north_read;           // the previous beat read this beat's word
+  logic [7:0]  north_raw;
+  logic [1:0]  north_present;
+  logic [15:0] north_word;
+  logic        write_skip;
   logic        merge_valid;
   logic [7:0]  merge_label;
   logic [7:0]  merge_survivor;
@@ -296,9 +305,9 @@
 `endif
     .clk           (clk),
     .test_enable   (scan_en),
-    .write_enable  (result_valid),
+    .write_enable  (result_valid && !write_skip),
     .write_address (result_index),
-    .write_data    ({result_flag[1] ? result_label : 8'd0, result_flag[0] ? result_label : 8'd0}),
+    .write_data    (result_word),
     .read_enable   (label_read_enable),
     .read_address  (label_read_address),
     .read_data     (label_read_data)
@@ -324,6 +333,7 @@
   always_ff @(posedge clk) begin
     next_label   <= rename(resolved_recent, beat_merge, beat_merged, beat_survivor);
     next_present <= looked_present;
+    next_raw     <= looked_label;
   end
 
   // LABEL DECISION
@@ -376,14 +386,17 @@
     previous_label <= rename(current_label, beat_merge, beat_merged, beat_survivor);
     previous_high  <= current_present[1] && stage_read_ok[5];
     current_label  <= rename(next_label, beat_merge, beat_merged, beat_survivor);
+    current_raw    <= next_raw;
   end
 
   // Cleared by reset so that the first row after reset starts from an empty word 0
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       current_present <= '0;
+      current_read    <= 1'b0;
     end else if (stage_valid[5]) begin
       current_present <= next_present;
+      current_read    <= stage_read_ok[5];
     end
   end
 
@@ -411,8 +424,20 @@
     merge_survivor       <= beat_survivor;
     merge_older_label    <= merge_label;
     merge_older_survivor <= merge_survivor;
+    north_read           <= current_read;
+    north_raw            <= current_raw;
+    north_present        <= current_present;
   end
 
+  // M3 WRITE SKIP
+  // A write is skipped when the read of the same word at the previous beat (for word 0, the last beat of the row
+  // before) was made and returned the word to be written. No other write reaches the word between that read and
+  // this write. Both halves of every word written hold the same label or zero, so the label as read and the two
+  // presence bits give back all 16 bits of the word.
+  assign result_word = {result_flag[1] ? result_label : 8'd0, result_flag[0] ? result_label : 8'd0};
+  assign north_word  = {north_present[1] ? north_raw : 8'd0, north_present[0] ? north_raw : 8'd0};
+  assign write_skip  = north_read && north_word == result_word;
+
   // LABEL TABLE
   fbd_label_table u_table (
     .clk            (clk),
