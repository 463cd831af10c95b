deliberate test bug: held_word is not loaded from prev_word, so an item that takes the
word in the conflict register from held_word copies stale bytes

--- a/rtl/lzd_copier.v
+++ b/rtl/lzd_copier.v
@@ -471,9 +471,7 @@
   // low_pending overrides the load of the item in execute, because no later
   // item reads that word.
   always @(posedge clk) begin
-    if (low_pending)
-      held_word <= prev_word;
-    else if (ex_held_load)
+    if (ex_held_load)
       held_word <= ex_held_high ? high_word : low_word;
   end
 
