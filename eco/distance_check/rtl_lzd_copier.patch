diff --git a/rtl/lzd_copier.v b/rtl/lzd_copier.v
index 06393cc..ce54adf 100644
--- a/rtl/lzd_copier.v
+++ b/rtl/lzd_copier.v
@@ -13,6 +13,7 @@ module lzd_copier #(
   input  wire [8:0]   cq_length,
   input  wire [13:0]  cq_rep0,
   input  wire [3:0]   cq_status,
+  output wire [13:0]  cq_position,
 
   output reg          rt_valid,
   output reg  [7:0]   rt_prev_byte,
@@ -85,6 +86,8 @@ module lzd_copier #(
   reg [2:0]  queue_count;
   reg [13:0] tail_pos;                         // write position after the queued commands
 
+  assign cq_position = tail_pos;
+
   wire       push = cq_valid & cq_ready;
   wire       pop;
   wire [2:0] push_index = queue_count - {2'b00, pop};
