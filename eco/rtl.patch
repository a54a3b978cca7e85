--- a/rtl/lpcb.sv
+++ b/rtl/lpcb.sv
@@ -192,6 +192,8 @@
 
   // credits
   logic       cmd_pop;
+  logic       cmd_partial;
+  logic       cmd_landed;
   logic       dat_pop;
   logic       cmd_arrive;
   logic       dat_arrive;
@@ -206,6 +208,8 @@
     .clk            (clk),
     .reset_n        (reset_n),
     .cmd_pop        (cmd_pop),
+    .cmd_partial    (cmd_partial),
+    .cmd_landed     (cmd_landed),
     .dat_pop        (dat_pop),
     .cmd_arrive     (cmd_arrive),
     .dat_arrive     (dat_arrive),
@@ -246,6 +250,9 @@
   logic         dat_head_valid;
   logic [255:0] dat_head_data;
 
+  // a partial write keeps its command credit until its last beat is in the line buffer
+  assign cmd_partial = head_write && !head_full;
+
   // flag, os and reserved bits of the command flit carry nothing the bridge uses
   /* verilator lint_off UNUSEDSIGNAL */
   logic [167:158] cmd_flit_unused;
@@ -406,6 +413,7 @@
     .cq_enq_wstrb    (cq_enq_wstrb),
     .wr_rsp_valid    (wr_rsp_valid),
     .wr_rsp_tag      (wr_rsp_tag),
+    .partial_landed  (cmd_landed),
     .fail_rsp_valid  (fail_rsp_valid),
     .fail_rsp_tag    (fail_rsp_tag),
     .beat_wr_valid     (beat_wr_valid),
--- a/rtl/lpcb_credit.sv
+++ b/rtl/lpcb_credit.sv
@@ -3,6 +3,8 @@
   input  logic       reset_n,
 
   input  logic       cmd_pop,
+  input  logic       cmd_partial,
+  input  logic       cmd_landed,
   input  logic       dat_pop,
   input  logic       cmd_arrive,
   input  logic       dat_arrive,
@@ -37,13 +39,18 @@
     end
   end
 
-  // initial credits, one per cycle, postponed in a cycle that returns a popped entry
+  // initial and landing credits, one per cycle, postponed in a cycle that returns a popped entry
+  // a partial write's credit is owed from the cycle in which its last beat is
+  // written into the line buffer. The acceptance keeps the only direct path
+  // into the credit register, because it arrives late from the merge cone.
   logic [3:0] cmd_initial;
   logic [3:0] dat_initial;
   logic       cmd_initial_send;
   logic       dat_initial_send;
+  logic       cmd_return;
 
-  assign cmd_initial_send = wait_done && cmd_initial != 4'd0 && !cmd_pop;
+  assign cmd_return = cmd_pop && !cmd_partial;
+  assign cmd_initial_send = wait_done && (cmd_initial != 4'd0 || cmd_landed) && !cmd_return;
   assign dat_initial_send = wait_done && dat_initial != 4'd0 && !dat_pop;
 
   always_ff @(posedge clk) begin
@@ -53,13 +60,11 @@
       tl_cmd_credit <= 1'b0;
       tl_dat_credit <= 1'b0;
     end else begin
-      if (cmd_initial_send) begin
-        cmd_initial <= cmd_initial - 4'd1;
-      end
+      cmd_initial <= cmd_initial + {3'd0, cmd_landed} - {3'd0, cmd_initial_send};
       if (dat_initial_send) begin
         dat_initial <= dat_initial - 4'd1;
       end
-      tl_cmd_credit <= cmd_pop || cmd_initial_send;
+      tl_cmd_credit <= cmd_return || cmd_initial_send;
       tl_dat_credit <= dat_pop || dat_initial_send;
     end
   end
@@ -102,6 +107,9 @@
     end
   end
 
+  owed_command_credits : assert property (@(posedge clk) disable iff (!reset_n)
+    cmd_initial <= 4'd8);
+
   held_command_credits : assert property (@(posedge clk) disable iff (!reset_n)
     cmd_held <= 4'd8 && dat_held <= 4'd8);
 
--- a/rtl/lpcb_merge.sv
+++ b/rtl/lpcb_merge.sv
@@ -57,6 +57,7 @@
 
   output logic         wr_rsp_valid,
   output logic [5:0]   wr_rsp_tag,
+  output logic         partial_landed,
   output logic         fail_rsp_valid,
   output logic [5:0]   fail_rsp_tag,
 
@@ -900,6 +901,17 @@
   assign beat_wr_strb = head_half ? desc_be[desc_rd_ptr][63:32] : desc_be[desc_rd_ptr][31:0];
   assign dat_pop = desc_step || (s1_valid && s1_mmio && s1_mmio_write);
 
+  // first beat of a two-beat write
+  // only the half of the enables being written leaves the queue, so the
+  // first half's verdict is kept until the second beat lands.
+  logic first_half_partial;
+
+  always_ff @(posedge clk) begin
+    if (desc_step && !desc_last) begin
+      first_half_partial <= beat_wr_strb != ~32'd0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       desc_wr_ptr <= 3'd0;
@@ -910,6 +922,7 @@
       beats_owed <= 1'b0;
       wr_rsp_valid <= 1'b0;
       landed_valid <= 1'b0;
+      partial_landed <= 1'b0;
     end else begin
       if (s1_queue) begin
         desc_wr_ptr <= desc_wr_ptr + 3'd1;
@@ -926,6 +939,7 @@
                  || (accept && (head_beats != 2'd0));
       wr_rsp_valid <= desc_pop && desc_respond[desc_rd_ptr];
       landed_valid <= desc_pop && !desc_drop[desc_rd_ptr];
+      partial_landed <= desc_pop && beat_wr_valid && (!desc_two[desc_rd_ptr] || first_half_partial || beat_wr_strb != ~32'd0);
     end
   end
 
