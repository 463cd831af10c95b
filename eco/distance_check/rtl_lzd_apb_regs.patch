diff --git a/rtl/lzd_apb_regs.v b/rtl/lzd_apb_regs.v
index 8752ca6..177213f 100644
--- a/rtl/lzd_apb_regs.v
+++ b/rtl/lzd_apb_regs.v
@@ -74,7 +74,7 @@ module lzd_apb_regs (
   assign event_flags[1] = event_valid & (event_code == 4'd2);
   assign event_flags[2] = event_valid & (event_code == 4'd3);
 
-  // Code 4 has a lane per engine, reserved for the distance check.
+  // Code 4 has a lane per engine.
   assign event_distance[0] = event_valid & (event_code == 4'd4) & (event_source == 3'd0);
   assign event_distance[1] = event_valid & (event_code == 4'd4) & (event_source == 3'd1);
   assign event_distance[2] = event_valid & (event_code == 4'd4) & (event_source == 3'd2);
@@ -177,7 +177,9 @@ module lzd_apb_regs (
   localparam [31:0] BLOCK_ID = 32'h4C5A4401;
 
   reg [2:0]  err_status;
+  reg [3:0]  err_distance;                  // ERR_STATUS bits 11:8
   reg [2:0]  irq_mask;
+  reg        irq_mask_distance;             // IRQ_MASK bit 8
   reg [31:0] block_count;
   reg [31:0] error_count;
   reg [3:0]  status_busy;
@@ -191,20 +193,28 @@ module lzd_apb_regs (
   wire [2:0] err_next = (err_status & ~err_clear) | err_set;
   wire [2:0] mask_next = (write_access & (address == 10'd4)) ? pwdata[2:0] : irq_mask;
 
-  // ERR_STATUS bits 11:8 stay zero until the distance check is added, so
-  // xfer_distance has no register here yet.
+  // DISTANCE ERROR BITS
+  wire [3:0] distance_clear = (write_access & (address == 10'd3)) ? pwdata[11:8] : 4'd0;
+  wire [3:0] distance_set = capture ? xfer_distance : 4'd0;
+  wire [3:0] distance_next = (err_distance & ~distance_clear) | distance_set;
+  wire       mask_distance_next = (write_access & (address == 10'd4)) ? pwdata[8] : irq_mask_distance;
+
   always @(posedge pclk) begin
     if (!presetn) begin
       ctrl_pause <= 1'b0;
       err_status <= 3'd0;
+      err_distance <= 4'd0;
       irq_mask <= 3'd0;
+      irq_mask_distance <= 1'b0;
       irq <= 1'b0;
     end else begin
       if (write_access & (address == 10'd1))
         ctrl_pause <= pwdata[0];
       err_status <= err_next;
+      err_distance <= distance_next;
       irq_mask <= mask_next;
-      irq <= |(err_next & mask_next);
+      irq_mask_distance <= mask_distance_next;
+      irq <= |(err_next & mask_next) | (|distance_next & mask_distance_next);
     end
   end
 
@@ -238,8 +248,8 @@ module lzd_apb_regs (
       10'd0:   read_value = BLOCK_ID;
       10'd1:   read_value = {31'd0, ctrl_pause};
       10'd2:   read_value = {23'd0, !core_ready_apb, 4'd0, busy_read};
-      10'd3:   read_value = {29'd0, err_status};
-      10'd4:   read_value = {29'd0, irq_mask};
+      10'd3:   read_value = {20'd0, err_distance, 5'd0, err_status};
+      10'd4:   read_value = {23'd0, irq_mask_distance, 5'd0, irq_mask};
       10'd5:   read_value = block_count;
       10'd6:   read_value = error_count;
       default: read_value = 32'd0;
