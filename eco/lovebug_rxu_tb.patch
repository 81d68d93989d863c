--- a/tb/lovebug_rxu_tb.sv
+++ b/tb/lovebug_rxu_tb.sv
@@ -1438,7 +1438,8 @@
       expect_status({"start of ", block_name}, STATUS_BUSY | STATUS_DONE | STATUS_REFUSED |
                     STATUS_ABORTED | STATUS_TRUNCATED, STATUS_BUSY);
     end else begin
-      expect_status({"start of ", block_name}, STATUS_BUSY, STATUS_BUSY);
+      // Release 1.2.1: an accepted START clears DONE and TRUNCATED
+      expect_status({"start of ", block_name}, STATUS_BUSY | STATUS_DONE | STATUS_TRUNCATED, STATUS_BUSY);
     end
     start_input();
     wait_outputs(30000, ok);
@@ -2573,6 +2574,188 @@
   endtask
 
   // ==========================================================================
+  // Test: status (release 1.2.1)
+  // ==========================================================================
+  // From release 1.2.1 an accepted START clears DONE and TRUNCATED in the
+  // core cycle in which it is accepted; a refused START clears nothing.
+  // Interface specification, sections 5.2, 6 and 7.
+
+  // STATUS read back to back with the START's ack, then polled until the
+  // block ends: DONE and TRUNCATED read 0 while BUSY is 1 (TRUNCATED of a
+  // block that is itself truncated aside), DONE reads 1 after. keep is what the START leaves of REFUSED and ABORTED.
+  task automatic status_block(string where, logic [31:0] start_word, logic [31:0] keep,
+                              bit expect_truncated);
+    logic [31:0] data;
+    bit          ok;
+    int          polls;
+    arm_outputs();
+    reg_write_word(ADDR_CONTROL, start_word);
+    reg_read(ADDR_STATUS, data, 1'b1);
+    if ((data & STATUS_ALL) != (STATUS_BUSY | keep)) begin
+      bench_fail($sformatf("status %s: STATUS %s right after the START's ack, expected %s", where,
+                           status_text(data), status_text(STATUS_BUSY | keep)));
+    end
+    start_input();
+    ok = 1'b1;
+    polls = 0;
+    fork
+      wait_outputs(30000, ok);
+      begin
+        do begin
+          reg_read(ADDR_STATUS, data);
+          polls++;
+          // A truncated block sets its own TRUNCATED while it runs
+          if (data[0] && (data[2] || (data[5] && !expect_truncated))) begin
+            bench_fail($sformatf("status %s: STATUS %s while the block runs", where, status_text(data)));
+          end
+        end while (data[0] && polls < 4000);
+      end
+    join
+    if (ok) begin
+      finish_block(expect_truncated);
+    end
+    data = STATUS_DONE | keep | (expect_truncated ? STATUS_TRUNCATED : 32'h0);
+    expect_status({"status ", where, ", after the block"}, STATUS_ALL, data);
+    note($sformatf("status: %s, %0d polls with DONE 0 while BUSY", where, polls));
+  endtask
+
+  task automatic test_status();
+    string       names [$];
+    bit          ok;
+    int          ticket;
+    logic [31:0] data;
+
+    select_cases("workload_", 1'b0, names);
+    if (names.size() == 0) begin
+      bench_fail("status: no workload_ cases in the index");
+      return;
+    end
+    plain_traffic();
+
+    // A first block sets DONE; START alone then clears it at once
+    generate_block("status_first", 60, 40);
+    status_block("first block, START with CLEAR", CONTROL_START | CONTROL_CLEAR, 32'h0, 1'b0);
+    generate_block("status_second", 97, 60);
+    status_block("START alone after DONE", CONTROL_START, 32'h0, 1'b0);
+
+    // A truncated block sets TRUNCATED; the next accepted START clears it
+    load_case(names[0], ok);
+    if (!ok) return;
+    in_no_tlast = 1'b1;
+    status_block("truncated block, START alone after DONE", CONTROL_START, 32'h0, 1'b1);
+    in_no_tlast = 1'b0;
+    generate_block("status_after_truncated", 80, 50);
+    status_block("START alone after TRUNCATED", CONTROL_START, 32'h0, 1'b0);
+
+    // A refused START clears neither: TRUNCATED and DONE set, BIST running
+    load_case(names[0], ok);
+    if (!ok) return;
+    in_no_tlast = 1'b1;
+    status_block("truncated block before BIST", CONTROL_START, 32'h0, 1'b1);
+    in_no_tlast = 1'b0;
+    reg_write_word(ADDR_BIST_CONTROL, {15'h0, 1'b0, 4'h0, 12'h001});
+    reg_write_word(ADDR_CONTROL, CONTROL_START);
+    reg_read(ADDR_STATUS, data, 1'b1);
+    if ((data & STATUS_ALL) != (STATUS_BIST_BUSY | STATUS_DONE | STATUS_REFUSED | STATUS_TRUNCATED)) begin
+      bench_fail($sformatf("status: STATUS %s after a START refused during BIST", status_text(data)));
+    end
+    data = STATUS_BIST_BUSY;
+    for (int poll = 0; poll < 80 && data[1]; poll++) begin
+      wait_core_cycles(100);
+      reg_read(ADDR_STATUS, data);
+    end
+    if ((data & STATUS_ALL) != (STATUS_DONE | STATUS_REFUSED | STATUS_TRUNCATED)) begin
+      bench_fail($sformatf("status: STATUS %s after the BIST run", status_text(data)));
+    end
+    note("status: a START refused during BIST leaves DONE and TRUNCATED");
+
+    // An accepted START clears DONE and TRUNCATED and keeps REFUSED
+    generate_block("status_keeps_refused", 70, 40);
+    status_block("START alone keeps REFUSED", CONTROL_START, STATUS_REFUSED, 1'b0);
+
+    // START and CLEAR in one write: CLEAR first, then START
+    generate_block("status_start_clear", 50, 30);
+    status_block("START with CLEAR after DONE and REFUSED", CONTROL_START | CONTROL_CLEAR, 32'h0, 1'b0);
+
+    // A START refused while a block runs clears nothing and sets REFUSED
+    generate_block("status_refused_in_flight", 120, 80);
+    arm_outputs();
+    reg_write_word(ADDR_CONTROL, CONTROL_START);
+    start_input();
+    while (in_sent < 20) @(negedge core_clk);
+    reg_write_word(ADDR_CONTROL, CONTROL_START);
+    reg_read(ADDR_STATUS, data, 1'b1);
+    if ((data & STATUS_ALL) != (STATUS_BUSY | STATUS_REFUSED)) begin
+      bench_fail($sformatf("status: STATUS %s after a START refused during a block", status_text(data)));
+    end
+    wait_outputs(30000, ok);
+    if (ok) begin
+      finish_block(1'b0);
+    end
+    expect_status("status: after the block with a refused START", STATUS_ALL, STATUS_DONE | STATUS_REFUSED);
+    note("status: a START refused during a block");
+
+    // A core reset during a block, START alone as the first access after it
+    reg_write_word(ADDR_CONTROL, CONTROL_CLEAR);
+    load_case(names[0], ok);
+    if (!ok) return;
+    arm_outputs();
+    reg_write_word(ADDR_CONTROL, CONTROL_START);
+    start_input();
+    while (in_sent < 80) @(negedge core_clk);
+    #(0.3);
+    reset_core_pulse(reset_ns);
+    generate_block("status_after_core_reset", 65, 40);
+    arm_outputs();
+    start_input();
+    reg_post(1'b1, ADDR_CONTROL, CONTROL_START, 1'b0, ticket);
+    reg_complete(ticket, data, ok);
+    if (!ok) begin
+      bench_fail("status: START after the core reset not acknowledged");
+    end
+    reg_read(ADDR_STATUS, data, 1'b1);
+    if ((data & STATUS_ALL) != (STATUS_BUSY | STATUS_ABORTED)) begin
+      bench_fail($sformatf("status: STATUS %s after the first START after a core reset", status_text(data)));
+    end
+    wait_outputs(30000, ok);
+    if (ok) begin
+      finish_block(1'b0);
+    end
+    expect_status("status: block after the core reset", STATUS_ALL, STATUS_DONE | STATUS_ABORTED);
+    generate_block("status_after_core_reset_2", 45, 30);
+    status_block("START alone after a core reset and a block", CONTROL_START, STATUS_ABORTED, 1'b0);
+    note("status: core reset during a block, START first after it");
+
+    // A register reset alone with DONE and TRUNCATED set in the core, START
+    // alone as the first access after it
+    reg_write_word(ADDR_CONTROL, CONTROL_CLEAR);
+    load_case(names[0], ok);
+    if (!ok) return;
+    in_no_tlast = 1'b1;
+    status_block("truncated block before the register reset", CONTROL_START, 32'h0, 1'b1);
+    in_no_tlast = 1'b0;
+    generate_block("status_after_reg_reset", 90, 60);
+    arm_outputs();
+    reset_reg_pulse(reset_ns);
+    reg_post(1'b1, ADDR_CONTROL, CONTROL_START, 1'b0, ticket);
+    reg_complete(ticket, data, ok);
+    if (!ok) begin
+      bench_fail("status: START in the first cycle after the register reset not acknowledged");
+    end
+    reg_read(ADDR_STATUS, data, 1'b1);
+    if ((data & STATUS_ALL) != STATUS_BUSY) begin
+      bench_fail($sformatf("status: STATUS %s after the first START after a register reset", status_text(data)));
+    end
+    start_input();
+    wait_outputs(30000, ok);
+    if (ok) begin
+      finish_block(1'b0);
+    end
+    expect_status("status: block after the register reset", STATUS_ALL, STATUS_DONE);
+    note("status: register reset with DONE and TRUNCATED set, START first after it");
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
   initial begin
@@ -2640,6 +2823,7 @@
       "reset_reg":      watchdog_cycles = 60000;
       "reset_both":     watchdog_cycles = 40000;
       "reset_crossing": watchdog_cycles = 100000;
+      "status":         watchdog_cycles = 120000;
       default:          watchdog_cycles = 1000;
     endcase
 
@@ -2673,6 +2857,7 @@
       "reset_reg":      test_reset_reg();
       "reset_both":     test_reset_both();
       "reset_crossing": test_reset_crossing();
+      "status":         test_status();
       default:          bench_fail($sformatf("unknown test '%s'", test_name));
     endcase
 
