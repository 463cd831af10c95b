--- a/rtl/lzd_copier.v
+++ b/rtl/lzd_copier.v
@@ -207,15 +207,21 @@
   wire       high_held = ~high_cur & ~high_last & ~high_prev & held_valid & (held_index == src_word_next);
   wire       high_read = need_high & ~high_cur & ~high_last & ~high_prev & ~high_held;
 
+  // The window writes a word from its conflict register three words behind the
+  // write position, and a read of it would return the old contents. That word is
+  // still in prev_word in this cycle, so held_word takes it instead of a read.
+  wire       low_pending = head_copy & low_read & cw_pend_valid & (src_word == cw_pend_word);
+  wire       low_bank = low_read & ~low_pending;
+
   // Both words from the banks: fetch the low one into held_word first. After a
   // copy's first chunk, a high word that only supplies the returned match byte
   // is read in the same cycle from its own bank instead. Only the previous
   // chunk's read can have put a word in the conflict register, and that read
   // was the word below the pair, so the pair never meets that bank.
-  wire       bubble = low_read & high_read & (span_high | ~copy_started);
-  wire       read_pair = head_copy & copy_started & low_read & high_read & ~span_high;
-  wire       read_need = head_copy & (low_read | high_read);
-  wire [9:0] read_word = low_read ? src_word : src_word_next;
+  wire       bubble = low_bank & high_read & (span_high | ~copy_started);
+  wire       read_pair = head_copy & copy_started & low_bank & high_read & ~span_high;
+  wire       read_need = head_copy & (low_bank | high_read);
+  wire [9:0] read_word = low_bank ? src_word : src_word_next;
 
   // A word in the conflict register is written this cycle whatever is read,
   // so a read of that word or of its bank waits a cycle.
@@ -271,21 +277,21 @@
   assign low_src[SRC_CUR] = low_cur;
   assign low_src[SRC_LAST] = low_last;
   assign low_src[SRC_PREV] = low_prev;
-  assign low_src[SRC_HELD] = low_held;
+  assign low_src[SRC_HELD] = low_held | low_pending;
   assign high_src[SRC_CUR] = need_high & high_cur;
   assign high_src[SRC_LAST] = need_high & high_last;
   assign high_src[SRC_PREV] = need_high & high_prev;
   assign high_src[SRC_HELD] = need_high & high_held;
   generate
     for (gk = 0; gk < 4; gk = gk + 1) begin : g_bank_sel
-      assign low_src[SRC_BANK+gk] = low_read & (src_word[1:0] == gk);
+      assign low_src[SRC_BANK+gk] = low_bank & (src_word[1:0] == gk);
       assign high_src[SRC_BANK+gk] = high_read & ~bubble & (src_word_next[1:0] == gk);
     end
   endgenerate
 
   // held_word reloads only from a complete word that may be needed again
   wire       held_from_high = need_high & ~bubble;
-  wire       held_load = (launch_chunk | launch_bubble) & (held_from_high ? (high_prev | high_read) : (low_prev | low_read));
+  wire       held_load = (launch_chunk | launch_bubble) & (held_from_high ? (high_prev | high_read) : (low_prev | low_bank));
   wire [9:0] held_load_index = held_from_high ? src_word_next : src_word;
 
   always @(posedge clk) begin
@@ -314,7 +320,7 @@
         copy_started <= ~chunk_last;
       else if (launch_bubble)
         copy_started <= 1'b1;
-      if (held_load)
+      if (held_load | low_pending)
         held_valid <= 1'b1;
     end
   end
@@ -334,6 +340,8 @@
   always @(posedge clk) begin
     if (held_load)
       held_index <= held_load_index;
+    else if (low_pending)
+      held_index <= src_word;
   end
 
   always @(posedge clk) begin
@@ -460,8 +468,12 @@
     end
   end
 
+  // low_pending overrides the load of the item in execute, because no later
+  // item reads that word.
   always @(posedge clk) begin
-    if (ex_held_load)
+    if (low_pending)
+      held_word <= prev_word;
+    else if (ex_held_load)
       held_word <= ex_held_high ? high_word : low_word;
   end
 
