--- a/tests/lpcb_tb.sv
+++ b/tests/lpcb_tb.sv
@@ -1211,6 +1211,76 @@
     end
   endtask
 
+  // partial-write credits of the ECO version
+
+  task automatic expect_command_credits(string where);
+    for (int i = 0; i < 200 && command_credits != 8; i++)
+      @(posedge clk);
+    if (command_credits != 8)
+      bench_fail($sformatf("%s: the link holds %0d command credits, expected 8", where, command_credits));
+  endtask
+
+  task automatic partial_write_credits();
+    logic [63:0] base;
+    int unsigned sent_before;
+    logic [7:0] others[2];
+
+    base = 64'h0000_05C0_0000_0000;
+    others = '{OP_RD_MEM, OP_WRITE_MEM};
+    wait_quiet();
+
+    // every credit held by a partial write waiting for its beats
+    // the two-beat writes fill one half each, so either beat alone looks full
+    data_pause = 1;
+    sent_before = commands_sent;
+    for (int i = 0; i < 12; i++) begin
+      case (i % 3)
+        0: send(OP_PR_WR_MEM, base + 64 * i + 8, 3'd3);
+        1: queue_command(make_command(OP_WRITE_MEM_BE, base + 64 * i, 3'd0, 64'h0000_0000_FFFF_FFFF));
+        default: queue_command(make_command(OP_WRITE_MEM_BE, base + 64 * i, 3'd0, 64'hFFFF_FFFF_0000_0000));
+      endcase
+    end
+    wait_cycles(60);
+    if (commands_sent - sent_before != 8 || command_credits != 0)
+      bench_fail($sformatf("beats held: %0d partial writes sent and %0d command credits held by the link, expected 8 and 0",
+                           commands_sent - sent_before, command_credits));
+    data_pause = 0;
+    wait_quiet();
+    expect_command_credits("after the held beats");
+
+    // full-line writes still return their credit when accepted
+    data_pause = 1;
+    sent_before = commands_sent;
+    for (int i = 0; i < 12; i++)
+      queue_command(make_command(OP_WRITE_MEM_BE, base + 64'h800 + 64 * i, 3'd0, '1));
+    wait_cycles(60);
+    if (commands_sent - sent_before <= 8)
+      bench_fail($sformatf("beats held: only %0d full-line writes sent", commands_sent - sent_before));
+    data_pause = 0;
+    wait_quiet();
+    expect_command_credits("after the held full-line beats");
+
+    // the landing credit in the cycle in which another command returns its credit
+    // a delay of 1 puts the other command's acceptance in the landing cycle
+    foreach (others[kind]) begin
+      for (int delay = 0; delay < 4; delay++) begin
+        queue_command(make_command(OP_PR_WR_MEM, base + 64'h1000 + 64 * (4 * kind + delay), 3'd3), 0, 1);
+        wait_cycles(10);
+        data_release = 1;
+        send(others[kind], base + 64'h2000 + 64 * (4 * kind + delay), 3'd0, delay);
+        wait_quiet();
+        expect_command_credits($sformatf("landing against opcode %h at delay %0d", others[kind], delay));
+      end
+    end
+
+    // partial writes that land while the credits after reset are still owed
+    pulse_rst_n(16);
+    for (int i = 0; i < 3; i++)
+      send(OP_PR_WR_MEM, base + 64'h3000 + 8 * i, 3'd3);
+    wait_quiet();
+    expect_command_credits("partial writes right after rst_n");
+  endtask
+
   task automatic test_merge();
     logic [63:0] lines[4];
     logic [31:0] count_before;
@@ -1407,6 +1477,7 @@
     send(OP_RD_MEM, line);
     send(OP_RD_MEM, line + 64'h2000);
     send(OP_PR_RD_MEM, line + 64'h3000, 3'd2);
+    partial_write_credits();
   endtask
 
   // hazards
