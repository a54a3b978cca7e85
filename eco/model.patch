--- a/model/messages.m
+++ b/model/messages.m
@@ -9,6 +9,7 @@
   BYTES: 2;
   COMMANDS: 4;
   DEPTH: 2;
+  CREDITS: 2;
 
 type
   address_t: scalarset(ADDRESSES);
@@ -23,6 +24,8 @@
   fill_t: 0..DEPTH;
   line_slot_t: 0..LINES-1;
   line_fill_t: 0..LINES;
+  credit_t: 0..CREDITS;
+  owed_t: 0..2*CREDITS;
 
   mask_t: array[byte_t] of boolean;
   data_t: array[byte_t] of version_t;
@@ -124,8 +127,39 @@
   axil_valid: boolean;
   axil_tag: tag_t;
 
+  link_credits: credit_t;
+  owed_credits: owed_t;
+
 -- helpers
 
+function partial(enables: mask_t): boolean;
+begin
+  return (exists b: byte_t do enables[b] end) & (exists b: byte_t do !enables[b] end);
+end;
+
+function held_credits(): count_t;
+var held: count_t;
+begin
+  held := 0;
+  for i: 0..COMMANDS-1 do
+    if i < landing_count then
+      if partial(landing[i].enables) then
+        held := held + 1;
+      end;
+    end;
+  end;
+  return held;
+end;
+
+procedure return_credit(landed: boolean);
+begin
+  -- in variant 11 a single credit register stands in for the owed count
+  if VARIANT = 11 & landed & owed_credits > 0 then
+    return;
+  end;
+  owed_credits := owed_credits + 1;
+end;
+
 function open_hit(a: address_t): boolean;
 begin
   return exists l: line_t do lines[l].state = OPEN & lines[l].address = a end;
@@ -214,6 +248,9 @@
 
 procedure pop_command();
 begin
+  if command_fifo[0].kind != WRITE | !partial(command_fifo[0].enables) | VARIANT = 10 then
+    return_credit(false);
+  end;
   for i: 0..DEPTH-1 do
     if i + 1 < command_count then
       command_fifo[i] := command_fifo[i+1];
@@ -243,16 +280,18 @@
        & (forall l: line_t do lines[l].state = FREE end)
        & drain_count_fill = 0 & landing_count = 0 & !aw_valid
        & fabric_w_count = 0 & b_queue_count = 0
-       & !ar_valid & !axil_valid;
+       & !ar_valid & !axil_valid & owed_credits = 0;
 end;
 
 -- host
 
 ruleset a: address_t; e0: boolean; e1: boolean do
   rule "host issues write"
-    issued < COMMANDS & command_count < DEPTH
+    issued < COMMANDS & link_credits > 0
   ==>
   begin
+    assert command_count < DEPTH "command without room in the command FIFO";
+    link_credits := link_credits - 1;
     issued := issued + 1;
     versions := versions + 1;
     command_fifo[command_count].kind := WRITE;
@@ -271,9 +310,11 @@
 
 ruleset a: address_t do
   rule "host issues read"
-    issued < COMMANDS & command_count < DEPTH
+    issued < COMMANDS & link_credits > 0
   ==>
   begin
+    assert command_count < DEPTH "command without room in the command FIFO";
+    link_credits := link_credits - 1;
     issued := issued + 1;
     command_fifo[command_count].kind := READ;
     command_fifo[command_count].address := a;
@@ -282,9 +323,11 @@
 end;
 
 rule "host issues mmio write"
-  issued < COMMANDS & command_count < DEPTH
+  issued < COMMANDS & link_credits > 0
 ==>
 begin
+  assert command_count < DEPTH "command without room in the command FIFO";
+  link_credits := link_credits - 1;
   issued := issued + 1;
   command_fifo[command_count].kind := MMIO;
   command_count := command_count + 1;
@@ -292,8 +335,9 @@
   owed_count := owed_count + 1;
 end;
 
+-- in variant 12 the link sends data only while it holds a command credit
 rule "host sends data beat"
-  owed_count > 0 & data_count < DEPTH
+  owed_count > 0 & data_count < DEPTH & (VARIANT != 12 | link_credits > 0)
 ==>
 begin
   data_fifo[data_count] := owed[0];
@@ -308,6 +352,14 @@
   owed_count := owed_count - 1;
 end;
 
+rule "bridge returns a credit"
+  owed_credits > 0
+==>
+begin
+  owed_credits := owed_credits - 1;
+  link_credits := link_credits + 1;
+end;
+
 -- merge decision at the command FIFO head
 
 procedure accept_write(t: tag_t; l: line_t);
@@ -483,6 +535,9 @@
     end;
   end;
   lines[l].pending := lines[l].pending - 1;
+  if partial(entry.enables) then
+    return_credit(true);
+  end;
   pop_data();
   for i: 0..COMMANDS-1 do
     if i + 1 < landing_count then
@@ -729,6 +784,8 @@
   undefine ar_tag;
   axil_valid := false;
   undefine axil_tag;
+  link_credits := 0;
+  owed_credits := CREDITS;
 end;
 
 -- ownership
@@ -759,6 +816,11 @@
   | (exists w: writer_t do w <= tags[queue[0]].before & !done[w] end)
   | satisfied(queue[0]);
 
+-- credits
+
+invariant "command credits are neither lost nor returned twice"
+  link_credits + command_count + held_credits() + owed_credits = CREDITS;
+
 -- deadlock
 
 liveness "every accepted command is answered"
@@ -779,3 +841,9 @@
 
 cover "mmio accepted with a b response outstanding"
   queue_count > 0 & tags[queue[0]].kind = MMIO & !satisfied(queue[0]);
+
+cover "every credit held by a partial write waiting for its data"
+  held_credits() = CREDITS & data_count = 0;
+
+cover "partial write lands while another credit is owed"
+  owed_credits > 0 & landing_count > 0 & partial(landing[0].enables) & data_count > 0;
