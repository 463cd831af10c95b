diff --git a/tb/lzd_top_tb.sv b/tb/lzd_top_tb.sv
index eb6ae37..b8d6075 100644
--- a/tb/lzd_top_tb.sv
+++ b/tb/lzd_top_tb.sv
@@ -164,7 +164,7 @@ real core_fall_time [16];
 int  core_fall_count = 0;
 real apb_fall_time = -1.0e9;
 real apb_rise_time = -1.0e9;
-real clear_time [3] = '{-1.0e9, -1.0e9, -1.0e9};
+real clear_time [12] = '{default: -1.0e9};   // last write of 1 to each ERR_STATUS bit
 
 // BENCH STATE
 int      failures = 0;
@@ -184,7 +184,7 @@ int      descriptors_taken = 0;
 int      input_records_done = 0;
 longint  output_beats_seen = 0;
 longint  input_stall_cycles = 0;
-logic [2:0] mask_shadow = 3'b000;
+logic [8:0] mask_shadow = '0;
 bit      ctrl_shadow = 1'b0;
 longint  mask_settle_pcycle = 0;
 
@@ -216,6 +216,8 @@ real         watched_end   [MAX_WATCHED];
 // One low phase of pclk is stretched by this much, then it returns to zero.
 real pclk_slip_ns = 0.0;
 
+`include "lzd_top_tb_distance.svh"
+
 // REPORTING
 function automatic void fail(input string message);
   $display("%12.3f ns  FAIL  %s", $realtime, message);
@@ -386,6 +388,7 @@ function automatic void check_output_beat();
     if (close_log_count < MAX_CLOSINGS) begin
       close_log_time[close_log_count] = $realtime;
       close_log_status[close_log_count] = int'(m_axis_tuser);
+      close_log_engine[close_log_count] = record_engine[record];
       close_log_count++;
     end
   end
@@ -394,6 +397,7 @@ endfunction
 // APB SIDE MONITOR
 function automatic void sample_apb();
   pcycle++;
+  watch_apb_edges();
   pready_seen = pready;
   pslverr_seen = pslverr;
   prdata_seen = prdata;
@@ -406,7 +410,7 @@ function automatic void sample_apb();
                    pready, pslverr, prdata, irq));
   if (presetn && pcycle - apb_release_pcycle <= 2 && pready)
     fail($sformatf("pready high %0d pclk cycles after the APB reset was released", pcycle - apb_release_pcycle));
-  if (presetn && mask_shadow == 3'b000 && pcycle > mask_settle_pcycle && irq)
+  if (presetn && mask_shadow == '0 && pcycle > mask_settle_pcycle && irq)
     fail("irq high while IRQ_MASK is zero");
 endfunction
 
@@ -782,11 +786,11 @@ task automatic write_register(input logic [11:0] address, input logic [31:0] val
   case (address)
     CTRL_ADDR: ctrl_shadow = value[0];
     IRQ_MASK_ADDR: begin
-      mask_shadow = value[2:0];
+      mask_shadow = value[8:0] & 9'h107;
       mask_settle_pcycle = pcycle + 1;
     end
     ERR_STATUS_ADDR:
-      for (int b = 0; b < 3; b++)
+      foreach (clear_time[b])
         if (value[b])
           clear_time[b] = apb_end_ns;
     default: ;
@@ -840,25 +844,27 @@ endtask
 
 task automatic check_err_status(input bit check_irq);
   logic [31:0] value;
-  logic [2:0]  must;
-  logic [2:0]  may;
-  int          status;
+  logic [11:0] must;
+  logic [11:0] may;
+  logic [11:0] bits;
   read_register(ERR_STATUS_ADDR, value);
-  must = 3'b000;
-  may = 3'b000;
+  must = '0;
+  may = '0;
   for (int i = 0; i < close_log_count; i++) begin
-    status = close_log_status[i];
-    if (status < 1 || status > 3)
-      continue;
-    if (event_certain(i, apb_start_ns) && close_log_time[i] > clear_time[status - 1] + STATUS_LAG_NS)
-      must[status - 1] = 1'b1;
-    if (event_possible(i, apb_end_ns) && close_log_time[i] > clear_time[status - 1] - STATUS_LAG_NS)
-      may[status - 1] = 1'b1;
+    bits = error_bits(close_log_status[i], close_log_engine[i]);
+    for (int b = 0; b < 12; b++) begin
+      if (!bits[b])
+        continue;
+      if ($countones(bits) == 1 && event_certain(i, apb_start_ns) && close_log_time[i] > clear_time[b] + STATUS_LAG_NS)
+        must[b] = 1'b1;
+      if (event_possible(i, apb_end_ns) && close_log_time[i] > clear_time[b] - STATUS_LAG_NS)
+        may[b] = 1'b1;
+    end
   end
-  if (value[31:3] != '0 || (value[2:0] & must) != must || (value[2:0] & ~may) != 3'b000)
-    fail($sformatf("ERR_STATUS reads %08h, expected bits %03b set and at most %03b", value, must, may));
-  if (check_irq && irq_seen != |(value[2:0] & mask_shadow))
-    fail($sformatf("irq %b with ERR_STATUS %03b and IRQ_MASK %03b", irq_seen, value[2:0], mask_shadow));
+  if (value[31:12] != '0 || value[7:3] != '0 || (value[11:0] & must) != must || (value[11:0] & ~may) != '0)
+    fail($sformatf("ERR_STATUS reads %08h, expected bits %03h set and at most %03h", value, must, may));
+  if (check_irq && irq_seen != irq_expected(value))
+    fail($sformatf("irq %b with ERR_STATUS %03h and IRQ_MASK %03h", irq_seen, value[11:0], mask_shadow));
 endtask
 
 // A record counts as held by an engine from its first beat to its closing beat.
@@ -901,7 +907,7 @@ task automatic check_registers_idle();
   wait_pclk(10);
   expect_register(ID_ADDR, ID_VALUE, "ID");
   expect_register(CTRL_ADDR, {31'h0, ctrl_shadow}, "CTRL");
-  expect_register(IRQ_MASK_ADDR, {29'h0, mask_shadow}, "IRQ_MASK");
+  expect_register(IRQ_MASK_ADDR, {23'h0, mask_shadow}, "IRQ_MASK");
   check_status_busy(1'b1);
   check_err_status(1'b1);
   check_count_register(BLOCK_COUNT_ADDR, 1'b0, "BLOCK_COUNT");
@@ -935,7 +941,7 @@ task automatic start_up();
       presetn = 1'b1;
       apb_rise_time = $realtime;
       apb_release_pcycle = pcycle;
-      for (int b = 0; b < 3; b++)
+      foreach (clear_time[b])
         clear_time[b] = apb_fall_time;
     end
   join
@@ -1514,7 +1520,7 @@ task automatic test_apb_reset();
       psel = 1'b0;
       penable = 1'b0;
       pwrite = 1'b0;
-      mask_shadow = 3'b000;
+      mask_shadow = '0;
       ctrl_shadow = 1'b0;
       wait_pclk(3);
 
@@ -1523,7 +1529,7 @@ task automatic test_apb_reset();
       presetn = 1'b1;
       apb_rise_time = $realtime;
       apb_release_pcycle = pcycle;
-      for (int b = 0; b < 3; b++)
+      foreach (clear_time[b])
         clear_time[b] = apb_fall_time;
       apb_check_wait = 1'b0;
       apb_access(1'b0, IRQ_MASK_ADDR, 32'h0, value, error);
@@ -1582,7 +1588,7 @@ task automatic test_apb();
   foreach (read_only[i])
     write_register(read_only[i], 32'hFFFF_FFFF);
   write_register(CTRL_ADDR, 32'hFFFF_FFFE);
-  write_register(IRQ_MASK_ADDR, 32'hFFFF_FFF8);
+  write_register(IRQ_MASK_ADDR, 32'hFFFF_FEF8);
   write_register(ERR_STATUS_ADDR, 32'hFFFF_FFFF);
   expect_register(ID_ADDR, ID_VALUE, "ID after writes");
   expect_register(CTRL_ADDR, 32'h0, "CTRL after a write of reserved bits");
@@ -1594,7 +1600,7 @@ task automatic test_apb();
   write_register(CTRL_ADDR, 32'hFFFF_FFFF);
   expect_register(CTRL_ADDR, 32'h1, "CTRL after a write of all ones");
   write_register(IRQ_MASK_ADDR, 32'hFFFF_FFFF);
-  expect_register(IRQ_MASK_ADDR, 32'h7, "IRQ_MASK after a write of all ones");
+  expect_register(IRQ_MASK_ADDR, 32'h107, "IRQ_MASK after a write of all ones");
   write_register(IRQ_MASK_ADDR, 32'h0);
 
   // CTRL.PAUSE holds every record back
@@ -1674,6 +1680,7 @@ initial begin : main
     record_of_tag[i] = -1;
   note($sformatf("test %s, clk period %0.3f ns", test_name, period_ns));
   case (test_name)
+    "distance": ;
     "workload", "copy_sweep", "contexts", "errors", "many_blocks", "backpressure", "core_reset", "apb_reset", "apb",
     "copy_queue", "copy_conflict": ;
     default: begin
@@ -1684,6 +1691,7 @@ initial begin : main
   load_set(set_of_test(test_name), test_name == "copy_sweep" || test_name == "copy_conflict");
   start_up();
   case (test_name)
+    "distance":     test_distance();
     "workload":     test_workload();
     "copy_sweep":   test_copy_sweep();
     "contexts":     test_contexts();
