--- a/tests/lpcb_tb.sv
+++ b/tests/lpcb_tb.sv
@@ -126,12 +126,14 @@
     logic [255:0] beat1;
     bit           forced;
     int           delay;
+    int           serial;
   } host_command_t;
 
   typedef struct {
     logic [255:0] data;
     bit           forced;
     bit           hold;
+    int           owner;
   } host_beat_t;
 
   host_command_t command_queue[$];
@@ -149,6 +151,148 @@
   longint last_command_cycle = 0;
   int unsigned commands_sent = 0;
 
+  // command credit ledger
+  // A partial write's credit can return 3 cycles after its last beat and 5 or
+  // 6 cycles after its command, for one or two beats, and any other command's
+  // 2 cycles after the command. Owed credits leave in every cycle that carries
+  // no other credit, so in a cycle without a credit every command answered
+  // before it has had its credit.
+
+  typedef struct {
+    bit     sent;
+    bit     partial;
+    int     beats;
+    int     beats_left;
+    longint sent_cycle;
+    longint last_beat_cycle;
+    longint earliest;
+  } credit_record_t;
+
+  typedef longint cycle_list_t[$];
+
+  credit_record_t credit_records[int];
+  int             serial_of_capptag[int unsigned];
+  int             eligible_at[longint];
+  longint         answer_cycles[$];
+  longint         credit_cycles[$];
+  int             next_serial = 0;
+  int unsigned    credits_returned = 0;
+  int unsigned    credits_eligible = 8;
+  int unsigned    credits_answered = 0;
+  int unsigned    partial_writes_sent = 0;
+
+  function automatic void clear_ledger();
+    credit_records.delete();
+    serial_of_capptag.delete();
+    eligible_at.delete();
+    answer_cycles.delete();
+    credits_returned = 0;
+    credits_eligible = 8;
+    credits_answered = 0;
+  endfunction
+
+  function automatic int ledger_open(int beats);
+    credit_record_t record;
+    record.sent = 0;
+    record.partial = 0;
+    record.beats = beats;
+    record.beats_left = beats;
+    record.sent_cycle = -1;
+    record.last_beat_cycle = -1;
+    record.earliest = -1;
+    credit_records[next_serial] = record;
+    return next_serial++;
+  endfunction
+
+  function automatic void ledger_due(int serial);
+    credit_record_t record;
+    record = credit_records[serial];
+    if (!record.sent || record.earliest >= 0 || (record.partial && record.beats_left > 0))
+      return;
+    if (!record.partial)
+      record.earliest = record.sent_cycle + 2;
+    else begin
+      record.earliest = record.sent_cycle + (record.beats == 1 ? 5 : 6);
+      if (record.last_beat_cycle + 3 > record.earliest)
+        record.earliest = record.last_beat_cycle + 3;
+    end
+    credit_records[serial] = record;
+    if (eligible_at.exists(record.earliest))
+      eligible_at[record.earliest]++;
+    else
+      eligible_at[record.earliest] = 1;
+  endfunction
+
+  function automatic void ledger_sent(host_command_t item, entry_t entry, longint at);
+    logic [63:0] enables;
+    if (!credit_records.exists(item.serial))
+      return;
+    enables = item.command.be;
+    credit_records[item.serial].sent = 1;
+    credit_records[item.serial].sent_cycle = at;
+    credit_records[item.serial].partial = entry.kind == KIND_WRITE
+      && (item.command.opcode == OP_PR_WR_MEM || (item.command.opcode == OP_WRITE_MEM_BE && enables != '0 && enables != '1));
+    if (credit_records[item.serial].partial)
+      partial_writes_sent++;
+    serial_of_capptag[int'(item.command.capptag)] = item.serial;
+    ledger_due(item.serial);
+  endfunction
+
+  function automatic void ledger_beat(int serial, longint at);
+    if (serial < 0 || !credit_records.exists(serial))
+      return;
+    credit_records[serial].beats_left--;
+    credit_records[serial].last_beat_cycle = at;
+    ledger_due(serial);
+  endfunction
+
+  function automatic void ledger_answered(int unsigned capptag);
+    if (!serial_of_capptag.exists(capptag))
+      return;
+    serial_of_capptag.delete(capptag);
+    answer_cycles.push_back(cycle);
+  endfunction
+
+  // every cycle of the link, ahead of its own credit count
+  function automatic void check_command_credit();
+    if (tl_cmd_credit) begin
+      credits_returned++;
+      credit_cycles.push_back(cycle);
+    end
+    if (eligible_at.exists(cycle)) begin
+      credits_eligible += eligible_at[cycle];
+      eligible_at.delete(cycle);
+    end
+    while (answer_cycles.size() > 0 && answer_cycles[0] < cycle) begin
+      void'(answer_cycles.pop_front());
+      credits_answered++;
+    end
+    if (credits_returned > credits_eligible) begin
+      bench_fail($sformatf("command credit in cycle %0d: %0d returned since reset, but only %0d could have been freed",
+                           cycle, credits_returned, credits_eligible));
+      credits_eligible = credits_returned;
+    end
+    if (credits_returned > 0 && !tl_cmd_credit && credits_returned < 8 + credits_answered) begin
+      bench_fail($sformatf("no command credit in cycle %0d with %0d owed: %0d returned since reset, %0d commands answered",
+                           cycle, 8 + credits_answered - credits_returned, credits_returned, credits_answered));
+      credits_answered = credits_returned - 8;
+    end
+  endfunction
+
+  function automatic void close_ledger();
+    int unsigned spent;
+    spent = 0;
+    foreach (credit_records[serial])
+      if (credit_records[serial].sent)
+        spent++;
+    if (credits_returned != 8 + spent)
+      bench_fail($sformatf("credit ledger: %0d command credits returned for %0d commands since reset, expected %0d",
+                           credits_returned, spent, 8 + spent));
+    $display("credit ledger: %0d command credits returned since reset, %0d partial writes in the run", credits_returned,
+             partial_writes_sent);
+  endfunction
+
+
   // egress credits the link keeps the bridge supplied with
   int     response_target = 64;
   int     read_data_target = 128;
@@ -173,6 +317,7 @@
       read_data_held = 0;
       command_queue.delete();
       beat_queue.delete();
+      clear_ledger();
     end else begin
       if (!link_out_of_reset) begin
         link_out_of_reset = 1;
@@ -180,6 +325,7 @@
       end
 
       // ingress credits
+      check_command_credit();
       if (tl_cmd_credit) begin
         command_credits++;
         if (command_credits > 8)
@@ -240,7 +386,7 @@
           if (!item.forced) begin
             command_credits--;
             commands_sent++;
-            void'(model.accept(item.command, item.beat0, item.beat1, cycle + 1));
+            ledger_sent(item, model.accept(item.command, item.beat0, item.beat1, cycle + 1), cycle + 1);
           end
         end
       end
@@ -255,6 +401,7 @@
           tl_dat_flit <= beat.data;
           if (!beat.forced)
             data_credits--;
+          ledger_beat(beat.owner, cycle + 1);
           if (beat.hold)
             data_release = 0;
         end
@@ -294,6 +441,7 @@
         if (message != "")
           bench_fail(message);
         answered_cycle[int'(tl_rsp_flit[23:8])] = cycle;
+        ledger_answered(int'(tl_rsp_flit[23:8]));
         responses_seen++;
       end
       if (tl_rsp_valid && tl_rsp_flit[25:24] != 2'd0) begin
@@ -323,6 +471,7 @@
         if (message != "")
           bench_fail(message);
         answered_cycle[int'(response_flit[23:8])] = cycle;
+        ledger_answered(int'(response_flit[23:8]));
         response_open = 0;
         responses_seen++;
       end
@@ -476,6 +625,22 @@
     end
   end
 
+  // ahb_irq after hrst_n
+  // The reset synchronizer holds the hclk registers through the second edge
+  // after hrst_n rises, and the interrupt's own synchronizer adds two edges,
+  // so ahb_irq cannot be high at the first four edges. In test mode the
+  // reset synchronizer is bypassed.
+  int hreset_release_edges = 0;
+  always @(posedge hclk or negedge hrst_n) begin
+    if (!hrst_n)
+      hreset_release_edges = 0;
+    else if (hreset_release_edges < 4 && !test_mode) begin
+      hreset_release_edges++;
+      if (ahb_irq)
+        bench_fail($sformatf("ahb_irq high at hclk edge %0d after hrst_n rose", hreset_release_edges));
+    end
+  end
+
   // AHB-Lite master
 
   typedef enum int {AHB_IDLE, AHB_ADDRESS, AHB_DATA} ahb_state_e;
@@ -667,6 +832,10 @@
   endfunction
 
   function automatic void queue_command(command_t command, int delay = 0, bit hold_data = 0);
+    void'(queue_held(command, delay, hold_data ? 0 : -1));
+  endfunction
+
+  function automatic int queue_held(command_t command, int delay, int held_beat);
     host_command_t item;
     host_beat_t beat;
     item.command = command;
@@ -674,13 +843,16 @@
     item.beat1 = random_beat();
     item.forced = 0;
     item.delay = delay;
+    item.serial = ledger_open(data_beats(command.opcode));
     command_queue.push_back(item);
     for (int i = 0; i < data_beats(command.opcode); i++) begin
       beat.data = i == 0 ? item.beat0 : item.beat1;
       beat.forced = 0;
-      beat.hold = hold_data && i == 0;
+      beat.hold = i == held_beat;
+      beat.owner = item.serial;
       beat_queue.push_back(beat);
     end
+    return item.serial;
   endfunction
 
   function automatic void send(logic [7:0] opcode, logic [63:0] pa, logic [2:0] pl = 3'd0, int delay = 0);
@@ -956,6 +1128,7 @@
     check_memory();
     if (command_credits != 8 || data_credits != 8)
       bench_fail($sformatf("at the end the link holds %0d command and %0d data credits, expected 8 and 8", command_credits, data_credits));
+    close_ledger();
     reg_expect(REG_STATUS, expected_status);
     reg_expect(REG_FAIL_COUNT, model.fail_count);
     check_error_address();
@@ -1212,6 +1385,436 @@
     end
   endtask
 
+  // partial-write credits
+
+  function automatic string cycle_text(cycle_list_t cycles);
+    string text;
+    text = "";
+    foreach (cycles[i])
+      if (i == 0)
+        text = $sformatf("%0d", cycles[i]);
+      else
+        text = {text, $sformatf(" %0d", cycles[i])};
+    return cycles.size() == 0 ? "none" : text;
+  endfunction
+
+  // Accepted commands pulse in their own cycle. Owed credits wait for the
+  // first cycle from their earliest one that no accepted command takes.
+  function automatic cycle_list_t credit_schedule(int serials[$]);
+    cycle_list_t accepts;
+    cycle_list_t owed;
+    cycle_list_t pulses;
+    longint at;
+    int waiting;
+    int next;
+    foreach (serials[i])
+      if (credit_records[serials[i]].partial)
+        owed.push_back(credit_records[serials[i]].earliest);
+      else
+        accepts.push_back(credit_records[serials[i]].earliest);
+    accepts.sort();
+    owed.sort();
+    waiting = 0;
+    next = 0;
+    at = accepts.size() > 0 ? accepts[0] : owed[0];
+    if (owed.size() > 0 && owed[0] < at)
+      at = owed[0];
+    while (next < owed.size() || waiting > 0 || (accepts.size() > 0 && accepts[$] >= at)) begin
+      while (next < owed.size() && owed[next] <= at) begin
+        waiting++;
+        next++;
+      end
+      if (at inside {accepts})
+        pulses.push_back(at);
+      else if (waiting > 0) begin
+        pulses.push_back(at);
+        waiting--;
+      end
+      at++;
+    end
+    return pulses;
+  endfunction
+
+  function automatic cycle_list_t credits_between(longint from, longint to);
+    cycle_list_t seen;
+    foreach (credit_cycles[i])
+      if (credit_cycles[i] >= from && credit_cycles[i] <= to)
+        seen.push_back(credit_cycles[i]);
+    return seen;
+  endfunction
+
+  int unsigned credit_checks = 0;
+
+  // The pulses from the first command of the case on are exactly those of the
+  // schedule. With a start cycle, the first pulses from there are compared,
+  // as many as the schedule has.
+  task automatic expect_schedule(string name, int serials[$], longint start = -1);
+    cycle_list_t expected;
+    cycle_list_t seen;
+    longint from;
+    longint to;
+    foreach (serials[i])
+      if (credit_records[serials[i]].earliest < 0) begin
+        bench_fail($sformatf("credits, %s: command %0d not sent or its beats not seen", name, i));
+        return;
+      end
+    expected = credit_schedule(serials);
+    from = credit_records[serials[0]].sent_cycle;
+    foreach (serials[i])
+      if (credit_records[serials[i]].sent_cycle < from)
+        from = credit_records[serials[i]].sent_cycle;
+    to = expected[$] + 12;
+    while (cycle <= to)
+      @(posedge clk);
+    seen = credits_between(start < 0 ? from : start, to);
+    if (start >= 0)
+      while (seen.size() > expected.size())
+        void'(seen.pop_back());
+    credit_checks++;
+    if (seen != expected) begin
+      bench_fail($sformatf("credits, %s: command credits in cycles %s, expected %s", name, cycle_text(seen), cycle_text(expected)));
+      foreach (serials[i])
+        $display("  command %0d: %s on the pins in cycle %0d, last beat in cycle %0d, credit due from cycle %0d", i,
+                 credit_records[serials[i]].partial ? "partial write" : "other command", credit_records[serials[i]].sent_cycle,
+                 credit_records[serials[i]].last_beat_cycle, credit_records[serials[i]].earliest);
+    end
+  endtask
+
+  task automatic expect_command_credits(string where);
+    for (int i = 0; i < 200 && command_credits != 8; i++)
+      @(posedge clk);
+    if (command_credits != 8)
+      bench_fail($sformatf("credits, %s: the link holds %0d command credits, expected 8", where, command_credits));
+  endtask
+
+  task automatic credit_case_start(string where);
+    wait_quiet();
+    expect_command_credits(where);
+  endtask
+
+  task automatic release_beats(int serial);
+    data_release = 1;
+    for (int i = 0; i < 200 && credit_records[serial].beats_left > 0; i++)
+      @(posedge clk);
+    if (credit_records[serial].beats_left > 0)
+      bench_fail($sformatf("credits: the beats of command %0d were never sent", serial));
+  endtask
+
+  // full-line writes, reads, MMIO and failed commands return the credit in
+  // their decision cycle, writes even with their beats held back
+  task automatic credits_frozen_rule(logic [63:0] base);
+    command_t commands[$];
+    bit held[$];
+    string names[$];
+    int serial;
+    int sent_before;
+
+    commands = '{make_command(OP_RD_MEM, base), make_command(OP_PR_RD_MEM, base + 64'h48, 3'd3),
+                 make_command(OP_WRITE_MEM, base + 64'h80), make_command(OP_WRITE_MEM_BE, base + 64'hC0, 3'd0, '1),
+                 make_command(OP_WRITE_MEM_BE, base + 64'h100, 3'd0, 64'h0), make_command(OP_PR_RD_MEM, MMIO_BASE + 64'h500, 3'd3),
+                 make_command(OP_PR_WR_MEM, MMIO_BASE + 64'h508, 3'd3), make_command(OP_PR_WR_MEM, base + 64'h144, 3'd3),
+                 make_command(OP_WRITE_MEM, MMIO_BASE + 64'h540), make_command(8'h33, base + 64'h180)};
+    held = '{0, 0, 1, 1, 1, 0, 0, 1, 1, 0};
+    names = '{"rd_mem", "pr_rd_mem", "write_mem with its beats held", "write_mem.be with all enables and its beats held",
+              "write_mem.be without enables and its beats held", "MMIO read", "MMIO write",
+              "failed pr_wr_mem with its beat held", "failed write_mem with its beats held", "unknown opcode"};
+    foreach (commands[i]) begin
+      credit_case_start(names[i]);
+      serial = queue_held(commands[i], 0, held[i] ? 0 : -1);
+      wait_sent();
+      expect_schedule(names[i], '{serial});
+      if (held[i])
+        release_beats(serial);
+    end
+
+    // more full-line writes than credits go out while every beat is held
+    credit_case_start("full-line writes with their beats held");
+    data_pause = 1;
+    sent_before = commands_sent;
+    for (int i = 0; i < 12; i++)
+      queue_command(make_command(OP_WRITE_MEM_BE, base + 64'h800 + 64 * i, 3'd0, '1));
+    wait_cycles(60);
+    credit_checks++;
+    if (commands_sent - sent_before <= 8)
+      bench_fail($sformatf("credits: beats held, but only %0d full-line writes sent", commands_sent - sent_before));
+    data_pause = 0;
+  endtask
+
+  // the only beat of a pr_wr_mem, or either beat of a partial write_mem.be, comes late or early
+  task automatic credits_late_beat(logic [63:0] base);
+    int serial;
+    int lateness[$];
+    lateness = '{0, 1, 2, 3, 4, 7, 20};
+    foreach (lateness[i]) begin
+      credit_case_start("late beat");
+      serial = queue_held(make_command(OP_PR_WR_MEM, base + 64'h40 * i + 8, 3'd3), 0, 0);
+      wait_sent();
+      wait_cycles(lateness[i]);
+      release_beats(serial);
+      expect_schedule($sformatf("pr_wr_mem with its beat released %0d cycles after the command", lateness[i]), '{serial});
+    end
+    for (int held_beat = 0; held_beat < 2; held_beat++)
+      foreach (lateness[i]) begin
+        credit_case_start("late beat");
+        serial = queue_held(make_command(OP_WRITE_MEM_BE, base + 64'h1000 + 64'h40 * i, 3'd0, 64'h00FF_0000_0000_FF00), 0, held_beat);
+        wait_sent();
+        wait_cycles(lateness[i]);
+        release_beats(serial);
+        expect_schedule($sformatf("write_mem.be with beat %0d released %0d cycles after the command", held_beat, lateness[i]),
+                        '{serial});
+      end
+    foreach (lateness[i]) begin
+      credit_case_start("early beat");
+      serial = queue_held(make_command(i % 2 ? OP_WRITE_MEM_BE : OP_PR_WR_MEM, base + 64'h2000 + 64'h40 * i, 3'd3,
+                                       64'h0000_00FF_FF00_0000), lateness[i] + 1, -1);
+      wait_sent();
+      expect_schedule($sformatf("partial write with its beats %0d cycles ahead of the command", lateness[i] + 1), '{serial});
+    end
+  endtask
+
+  // a partial write whose beats queue behind those of an earlier write that waits for data
+  task automatic credits_earlier_write(logic [63:0] base);
+    command_t earlier[$];
+    string names[$];
+    int first;
+    int second;
+    int third;
+    earlier = '{make_command(OP_WRITE_MEM, base), make_command(OP_PR_WR_MEM, base + 64'h40, 3'd3),
+                make_command(OP_WRITE_MEM_BE, base + 64'h80, 3'd0, 64'h0),
+                make_command(OP_WRITE_MEM_BE, base + 64'hC0, 3'd0, 64'hFFFF_0000_0000_0000)};
+    names = '{"write_mem", "pr_wr_mem", "write_mem.be without enables", "partial write_mem.be"};
+    foreach (earlier[i]) begin
+      credit_case_start("earlier write");
+      first = queue_held(earlier[i], 0, 0);
+      second = queue_held(make_command(OP_PR_WR_MEM, base + 64'h1000 + 64'h40 * i + 16, 3'd3), 0, -1);
+      third = queue_held(make_command(OP_WRITE_MEM_BE, base + 64'h2000 + 64'h40 * i, 3'd0, 64'h0000_0000_0F0F_0F0F), i, -1);
+      wait_sent();
+      wait_cycles(15);
+      release_beats(third);
+      expect_schedule($sformatf("partial writes behind a %s that waits for its beats", names[i]), '{first, second, third});
+    end
+  endtask
+
+  // a line closes while a partial write to it waits for its beat
+  task automatic credits_line_closed(logic [63:0] base);
+    logic [63:0] line;
+    int opener;
+    int waiting;
+    int reader;
+    string cause;
+    for (int step = 0; step < 3; step++) begin
+      line = base + 64'h1000 * step;
+      cause = step == 0 ? "a read, AW busy" : (step == 1 ? "the idle rule or a read, AW free" : "a flush, AW busy");
+      credit_case_start(cause);
+      if (step != 1)
+        occupy_aw();
+      opener = queue_held(make_command(OP_PR_WR_MEM, line, 3'd3), 0, -1);
+      waiting = queue_held(make_command(OP_PR_WR_MEM, line + 40, 3'd3), 0, 0);
+      if (step < 2) begin
+        reader = queue_held(make_command(OP_RD_MEM, line), 0, -1);
+        wait_sent();
+        wait_cycles(30);
+      end else begin
+        wait_sent();
+        flush();
+        wait_cycles(10);
+      end
+      release_beats(waiting);
+      if (step < 2)
+        expect_schedule($sformatf("line closed by %s while a partial write waits", cause), '{opener, waiting, reader});
+      else
+        expect_schedule($sformatf("line closed by %s while a partial write waits", cause), '{opener, waiting});
+      free_aw();
+      wait_quiet();
+      expect_drains(line[47:0], '{byte_mask(0, 8) | byte_mask(40, 8)}, '{8'd1});
+    end
+  endtask
+
+  // overlapping partial writes are merged without a stall
+  task automatic credits_overlap(logic [63:0] base);
+    logic [31:0] count_before;
+    logic [31:0] count_after;
+    int serials[$];
+    credit_case_start("overlap");
+    reg_read(REG_OVERLAP_COUNT, count_before);
+    occupy_aw();
+    serials.push_back(queue_held(make_command(OP_PR_WR_MEM, base, 3'd3), 0, -1));
+    serials.push_back(queue_held(make_command(OP_PR_WR_MEM, base + 4, 3'd2), 0, -1));
+    serials.push_back(queue_held(make_command(OP_WRITE_MEM_BE, base, 3'd0, 64'h0000_0000_0000_0FF0), 0, -1));
+    serials.push_back(queue_held(make_command(OP_PR_WR_MEM, base + 8, 3'd3), 0, -1));
+    serials.push_back(queue_held(make_command(OP_PR_WR_MEM, base + 8, 3'd3), 0, -1));
+    wait_sent();
+    expect_schedule("overlapping partial writes", serials);
+    free_aw();
+    wait_quiet();
+    reg_read(REG_OVERLAP_COUNT, count_after);
+    if (count_after - count_before != 4)
+      bench_fail($sformatf("credits: OVERLAP_COUNT rose by %0d, expected 4", count_after - count_before));
+    expect_drains(base[47:0], '{byte_mask(0, 16)});
+  endtask
+
+  // The landing credit meets credits of accepted commands. The AW channel is
+  // held, so the partial line does not drain, because a drain reserves the
+  // byte-valid port and stalls a write's decision for a cycle.
+  task automatic credits_contention(logic [63:0] base);
+    logic [7:0] others[2];
+    int serials[$];
+    others = '{OP_RD_MEM, OP_WRITE_MEM};
+    foreach (others[kind])
+      for (int delay = 0; delay < 5; delay++) begin
+        credit_case_start("contention");
+        occupy_aw();
+        serials = '{};
+        serials.push_back(queue_held(make_command(OP_PR_WR_MEM, base + 64'h40 * (8 * kind + delay), 3'd3), 0, 0));
+        wait_sent();
+        wait_cycles(10);
+        data_release = 1;
+        serials.push_back(queue_held(make_command(others[kind], base + 64'h1000 + 64'h40 * (8 * kind + delay)), delay, -1));
+        wait_sent();
+        expect_schedule($sformatf("landing credit against opcode %h sent %0d cycles after the release", others[kind], delay),
+                        serials);
+        free_aw();
+      end
+
+    // a run of reads that takes every cycle around the landing
+    for (int delay = 0; delay < 4; delay++) begin
+      credit_case_start("contention");
+      serials = '{};
+      serials.push_back(queue_held(make_command(OP_PR_WR_MEM, base + 64'h2000 + 64'h40 * delay, 3'd3), 0, 0));
+      serials.push_back(queue_held(make_command(OP_WRITE_MEM_BE, base + 64'h3000 + 64'h40 * delay, 3'd0, 64'h00F0), 0, -1));
+      wait_sent();
+      wait_cycles(10);
+      data_release = 1;
+      for (int i = 0; i < 6; i++)
+        serials.push_back(queue_held(make_command(OP_RD_MEM, base + 64'h4000 + 64'h400 * delay + 64'h40 * i), i == 0 ? delay : 0, -1));
+      wait_sent();
+      expect_schedule($sformatf("two landing credits against six reads from %0d cycles after the release", delay), serials);
+    end
+  endtask
+
+  // every credit held by a partial write that waits for its beats
+  task automatic credits_at_limit(logic [63:0] base);
+    int serials[$];
+    int sent_before;
+    longint held_from;
+    credit_case_start("credit limit");
+    data_pause = 1;
+    sent_before = commands_sent;
+    for (int i = 0; i < 12; i++)
+      case (i % 3)
+        0: serials.push_back(queue_held(make_command(OP_PR_WR_MEM, base + 64 * i + 8, 3'd3), 0, -1));
+        1: serials.push_back(queue_held(make_command(OP_WRITE_MEM_BE, base + 64 * i, 3'd0, 64'h0000_0000_FFFF_FFFF), 0, -1));
+        default: serials.push_back(queue_held(make_command(OP_WRITE_MEM_BE, base + 64 * i, 3'd0, 64'hFFFF_FFFF_0000_0000), 0, -1));
+      endcase
+    wait_cycles(20);
+    held_from = cycle;
+    wait_cycles(60);
+    credit_checks++;
+    if (commands_sent - sent_before != 8 || command_credits != 0 || credits_between(held_from, cycle).size() != 0)
+      bench_fail($sformatf("credits: beats held, %0d partial writes sent, %0d command credits with the link and %0d returned, expected 8, 0 and 0",
+                           commands_sent - sent_before, command_credits, credits_between(held_from, cycle).size()));
+    data_pause = 0;
+
+    // the first six were accepted while the queue of writes waiting for data had room
+    wait_sent();
+    expect_schedule("six partial writes released from the credit limit", serials[0:5], held_from);
+    wait_quiet();
+    expect_command_credits("after the credit limit");
+  endtask
+
+  // partial writes that land while the credits after reset are still owed
+  task automatic credits_after_reset(logic [63:0] base);
+    int serials[$];
+    cycle_list_t seen;
+    wait_quiet();
+    pulse_rst_n(16);
+    for (int i = 0; i < 3; i++)
+      serials.push_back(queue_held(make_command(OP_PR_WR_MEM, base + 8 * i, 3'd3), 0, -1));
+    wait_sent();
+    wait_quiet();
+    seen = credits_between(release_cycle, cycle);
+    credit_checks++;
+    if (seen.size() != 11 || seen[10] - seen[0] != 10)
+      bench_fail($sformatf("credits: after rst_n, command credits in cycles %s, expected 11 in a row", cycle_text(seen)));
+    else if (seen[0] - release_cycle < 16 || seen[0] - release_cycle > 20)
+      bench_fail($sformatf("credits: first command credit %0d cycles after rst_n rose, expected 16 to 20", seen[0] - release_cycle));
+    else
+      $display("credits: first command credit %0d cycles after rst_n rose", seen[0] - release_cycle);
+    expect_command_credits("partial writes right after rst_n");
+  endtask
+
+  // rst_n while partial writes hold credits, in each cycle from the release of their beats
+  task automatic credits_rst_n(logic [63:0] base);
+    int first;
+    cycle_list_t seen;
+    for (int offset = 0; offset < 8; offset++) begin
+      credit_case_start("rst_n");
+      first = queue_held(make_command(OP_PR_WR_MEM, base + 64'h40 * offset, 3'd3), 0, 0);
+      queue_command(make_command(OP_WRITE_MEM_BE, base + 64'h1000 + 64'h40 * offset, 3'd0, 64'h0F00_0000_0000_00F0));
+      send(OP_RD_MEM, base + 64'h2000 + 64'h40 * offset);
+      queue_command(make_command(OP_WRITE_MEM, base + 64'h3000 + 64'h40 * offset));
+      wait_sent();
+      wait_cycles(10);
+      data_release = 1;
+      wait_cycles(offset);
+      pulse_rst_n(16);
+      data_release = 0;
+      wait_credits();
+      wait_cycles(100);
+      seen = credits_between(release_cycle, cycle);
+      credit_checks++;
+      if (seen.size() != 8 || seen[7] - seen[0] != 7)
+        bench_fail($sformatf("credits: rst_n %0d cycles after the beats were released, then command credits in cycles %s, expected 8 in a row",
+                             offset, cycle_text(seen)));
+      if (data_credits != 8)
+        bench_fail($sformatf("credits: after rst_n the link holds %0d data credits, expected 8", data_credits));
+    end
+  endtask
+
+  // hrst_n leaves the credits of waiting partial writes held, and they return as usual
+  task automatic credits_hrst_n(logic [63:0] base);
+    int serials[$];
+    longint reset_cycle;
+    for (int offset = 0; offset < 6; offset++) begin
+      credit_case_start("hrst_n");
+      serials = '{};
+      serials.push_back(queue_held(make_command(OP_PR_WR_MEM, base + 64'h40 * offset, 3'd3), 0, 0));
+      serials.push_back(queue_held(make_command(OP_WRITE_MEM_BE, base + 64'h1000 + 64'h40 * offset, 3'd0, 64'h0F00_0000_0000_00F0), 0, -1));
+      serials.push_back(queue_held(make_command(OP_RD_MEM, base + 64'h2000 + 64'h40 * offset), 0, -1));
+      wait_sent();
+      wait_cycles(5);
+      reset_cycle = cycle;
+      pulse_hrst_n(4);
+      if (offset == 0) begin
+        wait_cycles(20);
+        credit_checks++;
+        if (command_credits != 6)
+          bench_fail($sformatf("credits: after hrst_n the link holds %0d command credits, expected 6", command_credits));
+        release_beats(serials[1]);
+      end else begin
+        wait_cycles(offset - 1);
+        release_beats(serials[1]);
+      end
+      expect_schedule($sformatf("partial writes released %0d cycles after hrst_n", offset), serials);
+    end
+  endtask
+
+  task automatic test_credits();
+    memory.b_latency = 20;
+    memory.r_latency = 20;
+    credits_frozen_rule(64'h0000_05C0_0000_0000);
+    credits_late_beat(64'h0000_05C1_0000_0000);
+    credits_earlier_write(64'h0000_05C2_0000_0000);
+    credits_line_closed(64'h0000_05C3_0000_0000);
+    credits_overlap(64'h0000_05C4_0000_0000);
+    credits_contention(64'h0000_05C5_0000_0000);
+    credits_at_limit(64'h0000_05C6_0000_0000);
+    credits_hrst_n(64'h0000_05C7_0000_0000);
+    credits_rst_n(64'h0000_05C8_0000_0000);
+    credits_after_reset(64'h0000_05C9_0000_0000);
+    $display("credits: %0d credit schedules checked", credit_checks);
+  endtask
+
   task automatic test_merge();
     logic [63:0] lines[4];
     logic [31:0] count_before;
@@ -2031,22 +2634,8 @@
     end
     if (quiet < 100)
       bench_fail("overflow: the command FIFO never filled");
-    for (int i = 0; i < 4; i++) begin
-      host_beat_t beat;
-      host_command_t item;
-      item.command = make_command(OP_WRITE_MEM, 64'h0000_0820_0000_0000 + 64 * i);
-      item.beat0 = random_beat();
-      item.beat1 = random_beat();
-      item.forced = 0;
-      item.delay = 0;
-      command_queue.push_back(item);
-      beat.forced = 0;
-      beat.hold = 0;
-      beat.data = item.beat0;
-      beat_queue.push_back(beat);
-      beat.data = item.beat1;
-      beat_queue.push_back(beat);
-    end
+    for (int i = 0; i < 4; i++)
+      send(OP_WRITE_MEM, 64'h0000_0820_0000_0000 + 64 * i);
     quiet = 0;
     for (int i = 0; i < 2000 && quiet < 50; i++) begin
       @(posedge clk);
@@ -2062,10 +2651,12 @@
       item.beat1 = '0;
       item.forced = 1;
       item.delay = 0;
+      item.serial = -1;
       command_queue.push_front(item);
       beat.data = random_beat();
       beat.forced = 1;
       beat.hold = 0;
+      beat.owner = -1;
       beat_queue.push_front(beat);
     end
     wait_cycles(30);
@@ -2603,7 +3194,15 @@
 
   initial begin
     wait (test_go);
-    if (!(test_name inside {"workload", "tag_bound", "latency", "merge", "hazards", "mmio", "errors", "random", "reset", "handshake"})) begin
+    if (test_name == "credits") begin
+      test_credits();
+      test_done = 1;
+    end
+  end
+
+  initial begin
+    wait (test_go);
+    if (!(test_name inside {"workload", "tag_bound", "latency", "merge", "hazards", "mmio", "errors", "random", "reset", "handshake", "credits"})) begin
       bench_fail($sformatf("unknown test '%s'", test_name));
       test_done = 1;
     end
--- a/tests/tests.mk
+++ b/tests/tests.mk
@@ -7,7 +7,7 @@
 
 # one run per entry; commas separate the plusargs of a run
 BENCH_RUNS := test=workload test=tag_bound test=latency test=merge test=hazards test=mmio test=errors \
-              test=random,seed=1 test=random,seed=2 test=reset test=handshake
+              test=random,seed=1 test=random,seed=2 test=reset test=handshake test=credits
 
 VERILATOR_FLAGS := --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
