--- a/tb/lzd_top_tb.sv
+++ b/tb/lzd_top_tb.sv
@@ -1129,6 +1129,24 @@
   check_registers_idle();
 endtask
 
+// Each record runs alone, as in copy_sweep. The far copies write their words
+// through the window's conflict register, and each near copy starts on the
+// word boundary where a far copy ends. The figures are compared between
+// steppings.
+task automatic test_copy_conflict();
+  longint cycles;
+  ready_mode = READY_ALWAYS;
+  run_serial(0, record_count - 1);
+  cycles = 0;
+  for (int r = 0; r < record_count; r++)
+    cycles += record_last_cycle[r] - record_first_cycle[r];
+  $display("FIGURE conflict_cycles %0d", cycles);
+  print_copy_rate("conflict_bpc_band1", 1, 1'b0);
+  print_copy_rate("conflict_bpc_band2", 2, 1'b0);
+  print_copy_rate("conflict_bpc_band3", 3, 1'b0);
+  check_registers_idle();
+endtask
+
 task automatic test_contexts();
   ready_mode = READY_RANDOM;
   gap_percent = 30;
@@ -1657,13 +1675,13 @@
   note($sformatf("test %s, clk period %0.3f ns", test_name, period_ns));
   case (test_name)
     "workload", "copy_sweep", "contexts", "errors", "many_blocks", "backpressure", "core_reset", "apb_reset", "apb",
-    "copy_queue": ;
+    "copy_queue", "copy_conflict": ;
     default: begin
       fail($sformatf("unknown test %s", test_name));
       finish_run();
     end
   endcase
-  load_set(set_of_test(test_name), test_name == "copy_sweep");
+  load_set(set_of_test(test_name), test_name == "copy_sweep" || test_name == "copy_conflict");
   start_up();
   case (test_name)
     "workload":     test_workload();
@@ -1675,6 +1693,7 @@
     "core_reset":   test_core_reset();
     "apb_reset":    test_apb_reset();
     "copy_queue":   test_copy_queue();
+    "copy_conflict": test_copy_conflict();
     default:        test_apb();
   endcase
   note($sformatf("%0d records closed, %0d output beats, %0d cycles", closed_count, output_beats_seen, cycle));
