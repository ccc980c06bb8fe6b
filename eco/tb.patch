--- a/tb/corvo_jd_tb.sv
+++ b/tb/corvo_jd_tb.sv
@@ -1106,7 +1106,22 @@
                            case_meta[index][8]));
   endtask
 
-  task automatic run_plain_case(input string name, input bit figures);
+  // Write CTRL.DAMP 100 cycles after the last beat of the case's third field, while the second
+  // slot runs the first pass of its second field. The write must not change that slot.
+  task automatic damp_in_mid_slot(input logic damp);
+    logic [1:0] response;
+    longint accepted;
+    while (field_ends < 3)
+      @(negedge core_clk);
+    wait_core(100);
+    axi_write(CTRL_ADDR, {31'd0, damp}, 4'h1, 0, 0, 0, response, accepted);
+    if (response != OKAY)
+      flag_error($sformatf("CTRL write in mid-slot got %b", response));
+    $display("  CTRL.DAMP written %0d in mid-slot, accepted at cfg_clk edge %0d", damp, accepted);
+  endtask
+
+  task automatic run_plain_case(input string name, input bit figures, input bit switch_damp = 1'b0,
+                                input logic damp = 1'b0);
     int index;
     logic [31:0] value;
 
@@ -1120,6 +1135,11 @@
       irq_watch = 1'b1;
     end
 
+    if (switch_damp) begin
+      write_register(CTRL_ADDR, {31'd0, damp}, 4'h1, OKAY);
+      $display("  CTRL.DAMP set to %0d before the case, to %0d in mid-slot", damp, !damp);
+    end
+
     phase = {"case ", name};
     $display("%s: streams never stall, every sym beat checked with its cycle", phase);
     start_case(index, 2'b00, 1'b0);
@@ -1133,10 +1153,14 @@
       flag_error($sformatf("STATUS reads %h during the first slot, expected BUSY and slot identifier %0d", value,
                            case_first_id[index]));
 
+    if (switch_damp)
+      damp_in_mid_slot(!damp);
     wait_case_done(index, longint'(case_meta[index][10]) + 20000);
     if (figures && irq_latency == 0)
       flag_error("cfg_irq never rose for SLOT_DONE");
     check_case_registers(index, 1'b0);
+    if (switch_damp)
+      expect_register(CTRL_ADDR, {31'd0, !damp}, "CTRL after the write in mid-slot");
     if (figures)
       $display("FIGURE slot_cycles %0d", max_slot_cycles);
   endtask
@@ -1144,7 +1168,11 @@
   // Tests
 
   task automatic test_workload();
-    run_plain_case("workload", 1'b1);
+    run_plain_case("workload", 1'b1, 1'b1, 1'b0);
+  endtask
+
+  task automatic test_damped();
+    run_plain_case("damped", 1'b1, 1'b1, 1'b1);
   endtask
 
   task automatic test_stalls();
@@ -1184,7 +1212,7 @@
     expect_register(ID_ADDR, ID_VALUE, "ID");
     expect_register(12'h003, ID_VALUE, "ID at byte address 0x003");
     read_register(CONFIG_ADDR, value);
-    if (!(value[3:0] inside {4'd6, 4'd7, 4'd8, 4'd10, 4'd12}) || value[8] != 1'b0 || (value & ~32'h10F) != 0)
+    if (!(value[3:0] inside {4'd6, 4'd7, 4'd8, 4'd10, 4'd12}) || value[8] != 1'b1 || (value & ~32'h10F) != 0)
       flag_error($sformatf("CONFIG reads %h", value));
     expect_register(CTRL_ADDR, 0, "CTRL");
     expect_register(CMD_ADDR, 0, "CMD");
@@ -1201,7 +1229,16 @@
     phase = "registers: CTRL and IRQ_ENABLE";
     $display("%s", phase);
     write_register(CTRL_ADDR, 32'hFFFF_FFFF, 4'hF, OKAY);
-    expect_register(CTRL_ADDR, 0, "CTRL after writing ones (DAMP reserved in the base revision)");
+    expect_register(CTRL_ADDR, 32'h1, "CTRL after writing ones");
+    write_register(CTRL_ADDR, 32'h0, 4'h0, OKAY);
+    expect_register(CTRL_ADDR, 32'h1, "CTRL after a write with no strobe");
+    write_register(CTRL_ADDR, 32'h0, 4'hE, OKAY);
+    expect_register(CTRL_ADDR, 32'h1, "CTRL after a write without the strobe of byte 0");
+    write_register(CTRL_ADDR, 32'hFFFF_FFFE, 4'h1, OKAY);
+    expect_register(CTRL_ADDR, 32'h0, "CTRL after writing 0 to DAMP");
+    write_register(12'h00B, 32'h1, 4'h1, OKAY);
+    expect_register(CTRL_ADDR, 32'h1, "CTRL after a write to byte address 0x00B");
+    write_register(CTRL_ADDR, 32'h0, 4'h1, OKAY);
     write_register(IRQ_ENABLE_ADDR, 32'hFFFF_FFFF, 4'hF, OKAY);
     expect_register(IRQ_ENABLE_ADDR, 32'hF, "IRQ_ENABLE after writing ones");
     write_register(IRQ_ENABLE_ADDR, 32'h0, 4'h0, OKAY);
@@ -1598,6 +1635,10 @@
     if (!cfg_irq)
       flag_error("cfg_irq low with SLOT_DONE set and enabled");
 
+    // Set CTRL.DAMP in slot 2, which the reset must clear before slot 3's header
+    write_register(CTRL_ADDR, 32'h1, 4'h1, OKAY);
+    expect_register(CTRL_ADDR, 32'h1, "CTRL before the first cfg reset");
+
     // Keep a CMD write with no strobe in flight, which must clear nothing
     phase = "cfg_reset: first reset";
     $display("%s: cfg_rst_n for %0d core_clk cycles in slot 2, CMD write in flight", phase, MIN_RESET_CYCLES);
@@ -1903,20 +1944,42 @@
       core_random = 1;
     $display("corvo_jd_tb: test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, period);
 
-    case (test_name)
-      "workload":   test_workload();
-      "partial":    run_plain_case("partial", 1'b0);
-      "r2":         run_plain_case("r2", 1'b0);
-      "extremes":   run_plain_case("extremes", 1'b0);
-      "stalls":     test_stalls();
-      "malformed":  run_plain_case("malformed", 1'b0);
-      "tuser":      run_plain_case("tuser", 1'b0);
-      "registers":  test_registers();
-      "core_reset": test_core_reset();
-      "cfg_reset":  test_cfg_reset();
-      "both_reset": test_both_reset();
-      default:      fail({"unknown test ", test_name});
-    endcase
+    // Run a list of tests one after the other, each from its own power-up reset
+    begin
+      string remaining;
+      string name;
+      int comma;
+      remaining = test_name;
+      while (remaining.len() > 0) begin
+        comma = -1;
+        for (int i = 0; i < remaining.len(); i++)
+          if (comma < 0 && remaining[i] == ",")
+            comma = i;
+        if (comma < 0) begin
+          name = remaining;
+          remaining = "";
+        end else begin
+          name = remaining.substr(0, comma - 1);
+          remaining = remaining.substr(comma + 1, remaining.len() - 1);
+        end
+        $display("test %s", name);
+        case (name)
+          "workload":   test_workload();
+          "damped":     test_damped();
+          "partial":    run_plain_case("partial", 1'b0);
+          "r2":         run_plain_case("r2", 1'b0);
+          "extremes":   run_plain_case("extremes", 1'b0);
+          "stalls":     test_stalls();
+          "malformed":  run_plain_case("malformed", 1'b0);
+          "tuser":      run_plain_case("tuser", 1'b0);
+          "registers":  test_registers();
+          "core_reset": test_core_reset();
+          "cfg_reset":  test_cfg_reset();
+          "both_reset": test_both_reset();
+          default:      fail({"unknown test ", name});
+        endcase
+      end
+    end
 
     phase = "end";
     foreach (protocol_counts[message])
