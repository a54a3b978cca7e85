const
  -- 0 is the rules as decided, and every other value breaks one rule
  -- (Model check of the merge protocol, section Variants)
  VARIANT: 0;

  ADDRESSES: 2;
  LINES: 2;
  TAGS: 2;
  BYTES: 2;
  COMMANDS: 4;
  DEPTH: 2;

type
  address_t: scalarset(ADDRESSES);
  line_t: scalarset(LINES);
  tag_t: scalarset(TAGS);
  byte_t: 0..BYTES-1;
  writer_t: 1..COMMANDS;
  version_t: 0..COMMANDS;
  number_t: 0..COMMANDS;
  count_t: 0..COMMANDS;
  slot_t: 0..DEPTH-1;
  fill_t: 0..DEPTH;
  line_slot_t: 0..LINES-1;
  line_fill_t: 0..LINES;

  mask_t: array[byte_t] of boolean;
  data_t: array[byte_t] of version_t;
  writers_t: array[writer_t] of boolean;

  kind_t: enum { WRITE, READ, MMIO };
  line_state_t: enum { FREE, OPEN, CLOSING, CLOSED };

  command_t: record
    kind: kind_t;
    address: address_t;
    enables: mask_t;
    version: version_t;
  end;

  beat_t: record
    mmio: boolean;
    version: version_t;
    enables: mask_t;
  end;

  line_record_t: record
    state: line_state_t;
    address: address_t;
    valid: mask_t;
    data: data_t;
    pending: count_t;
    number: number_t;
    aw_sent: boolean;
    first: version_t;
    writers: writers_t;
  end;

  context_t: record
    busy: boolean;
    kind: kind_t;
    address: address_t;
    wait: number_t;
    expected: data_t;
    before: version_t;
  end;

  landing_t: record
    tag: tag_t;
    line: line_t;
    enables: mask_t;
    version: version_t;
  end;

  aw_t: record
    address: address_t;
    first: version_t;
  end;

  w_t: record
    strobes: mask_t;
    data: data_t;
    writers: writers_t;
  end;

var
  issued: count_t;
  versions: version_t;
  owed: array[0..COMMANDS-1] of beat_t;
  owed_count: count_t;
  last: array[address_t] of data_t;
  accepted: version_t;

  command_fifo: array[slot_t] of command_t;
  command_count: fill_t;
  data_fifo: array[slot_t] of beat_t;
  data_count: fill_t;

  lines: array[line_t] of line_record_t;
  landing: array[0..COMMANDS-1] of landing_t;
  landing_count: count_t;
  drain: array[line_slot_t] of line_t;
  drain_count_fill: line_fill_t;
  drain_count: number_t;
  b_count: number_t;
  hash_count: count_t;

  tags: array[tag_t] of context_t;
  queue: array[0..TAGS-1] of tag_t;
  queue_count: 0..TAGS;

  aw_valid: boolean;
  aw_register: aw_t;
  fabric_w: array[line_slot_t] of w_t;
  fabric_w_count: line_fill_t;
  b_queue: array[line_slot_t] of writers_t;
  b_queue_count: line_fill_t;
  memory: array[address_t] of data_t;
  committed: array[address_t] of version_t;
  done: writers_t;

  ar_valid: boolean;
  ar_tag: tag_t;
  axil_valid: boolean;
  axil_tag: tag_t;

-- helpers

function open_hit(a: address_t): boolean;
begin
  return exists l: line_t do lines[l].state = OPEN & lines[l].address = a end;
end;

function free_line_exists(): boolean;
begin
  return exists l: line_t do lines[l].state = FREE end;
end;

function any_open(): boolean;
begin
  return exists l: line_t do lines[l].state = OPEN | lines[l].state = CLOSING end;
end;

function satisfied(t: tag_t): boolean;
begin
  if VARIANT = 4 & tags[t].kind = READ then
    return b_count >= tags[t].wait & hash_count = 0;
  end;
  return b_count >= tags[t].wait;
end;

procedure clear_line(l: line_t);
begin
  lines[l].state := FREE;
  undefine lines[l].address;
  undefine lines[l].valid;
  undefine lines[l].data;
  lines[l].pending := 0;
  undefine lines[l].number;
  undefine lines[l].aw_sent;
  undefine lines[l].first;
  undefine lines[l].writers;
end;

procedure close_line(l: line_t);
begin
  assert lines[l].state = OPEN | lines[l].state = CLOSING "close of a line that is not open";
  assert drain_count_fill < LINES "drain FIFO overflow";
  drain_count := drain_count + 1;
  lines[l].state := CLOSED;
  lines[l].number := drain_count;
  lines[l].aw_sent := false;
  drain[drain_count_fill] := l;
  drain_count_fill := drain_count_fill + 1;
end;

procedure free_tag(t: tag_t);
begin
  tags[t].busy := false;
  undefine tags[t].kind;
  undefine tags[t].address;
  undefine tags[t].wait;
  undefine tags[t].expected;
  undefine tags[t].before;
end;

procedure respond(t: tag_t; kind: kind_t);
begin
  assert tags[t].busy "response for a tag that is not outstanding";
  assert tags[t].kind = kind "response of the wrong kind";
  free_tag(t);
end;

procedure respond_read(t: tag_t; data: data_t);
begin
  assert tags[t].busy & tags[t].kind = READ "read data for a tag without a read";
  for b: byte_t do
    assert data[b] >= tags[t].expected[b] "read misses a byte of an earlier write";
  end;
  free_tag(t);
end;

procedure pop_queue();
begin
  for i: 0..TAGS-1 do
    if i + 1 < queue_count then
      queue[i] := queue[i+1];
    else
      undefine queue[i];
    end;
  end;
  queue_count := queue_count - 1;
end;

procedure pop_command();
begin
  for i: 0..DEPTH-1 do
    if i + 1 < command_count then
      command_fifo[i] := command_fifo[i+1];
    else
      undefine command_fifo[i];
    end;
  end;
  command_count := command_count - 1;
end;

procedure pop_data();
begin
  for i: 0..DEPTH-1 do
    if i + 1 < data_count then
      data_fifo[i] := data_fifo[i+1];
    else
      undefine data_fifo[i];
    end;
  end;
  data_count := data_count - 1;
end;

function quiescent(): boolean;
begin
  return command_count = 0 & data_count = 0 & owed_count = 0
       & (forall t: tag_t do !tags[t].busy end)
       & (forall l: line_t do lines[l].state = FREE end)
       & drain_count_fill = 0 & landing_count = 0 & !aw_valid
       & fabric_w_count = 0 & b_queue_count = 0
       & !ar_valid & !axil_valid;
end;

-- host

ruleset a: address_t; e0: boolean; e1: boolean do
  rule "host issues write"
    issued < COMMANDS & command_count < DEPTH
  ==>
  begin
    issued := issued + 1;
    versions := versions + 1;
    command_fifo[command_count].kind := WRITE;
    command_fifo[command_count].address := a;
    command_fifo[command_count].enables[0] := e0;
    command_fifo[command_count].enables[1] := e1;
    command_fifo[command_count].version := versions;
    command_count := command_count + 1;
    owed[owed_count].mmio := false;
    owed[owed_count].version := versions;
    owed[owed_count].enables[0] := e0;
    owed[owed_count].enables[1] := e1;
    owed_count := owed_count + 1;
  end;
end;

ruleset a: address_t do
  rule "host issues read"
    issued < COMMANDS & command_count < DEPTH
  ==>
  begin
    issued := issued + 1;
    command_fifo[command_count].kind := READ;
    command_fifo[command_count].address := a;
    command_count := command_count + 1;
  end;
end;

rule "host issues mmio write"
  issued < COMMANDS & command_count < DEPTH
==>
begin
  issued := issued + 1;
  command_fifo[command_count].kind := MMIO;
  command_count := command_count + 1;
  owed[owed_count].mmio := true;
  owed_count := owed_count + 1;
end;

rule "host sends data beat"
  owed_count > 0 & data_count < DEPTH
==>
begin
  data_fifo[data_count] := owed[0];
  data_count := data_count + 1;
  for i: 0..COMMANDS-1 do
    if i + 1 < owed_count then
      owed[i] := owed[i+1];
    else
      undefine owed[i];
    end;
  end;
  owed_count := owed_count - 1;
end;

-- merge decision at the command FIFO head

procedure accept_write(t: tag_t; l: line_t);
var c: command_t;
begin
  c := command_fifo[0];
  lines[l].pending := lines[l].pending + 1;
  lines[l].writers[c.version] := true;
  tags[t].busy := true;
  tags[t].kind := WRITE;
  landing[landing_count].tag := t;
  landing[landing_count].line := l;
  landing[landing_count].enables := c.enables;
  landing[landing_count].version := c.version;
  landing_count := landing_count + 1;
  for b: byte_t do
    if c.enables[b] then
      last[c.address][b] := c.version;
    end;
  end;
  accepted := c.version;
  pop_command();

  -- the tag goes back before the response is sent
  if VARIANT = 6 then
    free_tag(t);
  end;
end;

ruleset t: tag_t; l: line_t do
  rule "accept write into an open line"
    command_count > 0 & command_fifo[0].kind = WRITE & !tags[t].busy
    & lines[l].state = OPEN & lines[l].address = command_fifo[0].address
  ==>
  begin
    accept_write(t, l);
  end;

  rule "accept write into a free line"
    command_count > 0 & command_fifo[0].kind = WRITE & !tags[t].busy
    & !open_hit(command_fifo[0].address) & lines[l].state = FREE
  ==>
  begin
    lines[l].state := OPEN;
    lines[l].address := command_fifo[0].address;
    for b: byte_t do
      lines[l].valid[b] := false;
      lines[l].data[b] := 0;
    end;
    lines[l].first := command_fifo[0].version;
    for w: writer_t do
      lines[l].writers[w] := false;
    end;
    accept_write(t, l);
  end;
end;

ruleset l: line_t do
  rule "forced close of an open line for a missing write"
    command_count > 0 & command_fifo[0].kind = WRITE & !open_hit(command_fifo[0].address)
    & !free_line_exists() & lines[l].state = OPEN
    & (forall k: line_t do lines[k].state != OPEN | lines[k].first >= lines[l].first end)
  ==>
  begin
    close_line(l);
  end;
end;

ruleset t: tag_t do
  rule "accept read"
    command_count > 0 & command_fifo[0].kind = READ & !tags[t].busy & queue_count < TAGS
  ==>
  var a: address_t; youngest: line_t; found: boolean;
  begin
    a := command_fifo[0].address;
    tags[t].busy := true;
    tags[t].kind := READ;
    tags[t].address := a;
    tags[t].expected := last[a];
    tags[t].before := accepted;
    found := false;

    -- youngest line on this address, by its first write
    for k: line_t do
      if lines[k].state != FREE & lines[k].address = a then
        if !found then
          youngest := k;
          found := true;
        elsif lines[k].first > lines[youngest].first then
          youngest := k;
        end;
      end;
    end;

    if found then
      if lines[youngest].state = OPEN | lines[youngest].state = CLOSING then
        close_line(youngest);
      end;
      tags[t].wait := lines[youngest].number;
    elsif hash_count > 0 then
      tags[t].wait := drain_count;
    else
      tags[t].wait := 0;
    end;

    queue[queue_count] := t;
    queue_count := queue_count + 1;
    pop_command();
  end;
end;

ruleset l: line_t do
  rule "fence closes an open line"
    VARIANT != 2 & command_count > 0 & command_fifo[0].kind = MMIO & lines[l].state = OPEN
  ==>
  begin
    close_line(l);
  end;
end;

ruleset t: tag_t do
  rule "accept mmio write"
    command_count > 0 & command_fifo[0].kind = MMIO & !tags[t].busy & queue_count < TAGS
    & (VARIANT = 2 | !any_open()) & data_count > 0 & data_fifo[0].mmio
  ==>
  begin
    tags[t].busy := true;
    tags[t].kind := MMIO;
    tags[t].before := accepted;
    tags[t].wait := VARIANT = 2 ? 0 : drain_count;
    queue[queue_count] := t;
    queue_count := queue_count + 1;
    pop_command();
    pop_data();
  end;
end;

-- line close for window expiry, idle, flush or full

ruleset l: line_t do
  rule "close request"
    VARIANT = 3 & lines[l].state = OPEN
  ==>
  begin
    -- a requested line leaves the compare before it has a drain FIFO place
    lines[l].state := CLOSING;
  end;

  rule "close enters drain FIFO"
    (VARIANT = 3 & lines[l].state = CLOSING) | (VARIANT != 3 & lines[l].state = OPEN)
  ==>
  begin
    close_line(l);
  end;
end;

-- write data into the line buffer

rule "data beat lands"
  landing_count > 0 & data_count > 0
==>
var entry: landing_t; l: line_t;
begin
  entry := landing[0];
  l := entry.line;
  assert !data_fifo[0].mmio "mmio beat ahead of a memory write beat";
  assert data_fifo[0].version = entry.version "data beat of another write";
  assert lines[l].state != FREE "data for a freed line";
  for b: byte_t do
    if entry.enables[b] then
      lines[l].valid[b] := true;
      lines[l].data[b] := entry.version;
    end;
  end;
  lines[l].pending := lines[l].pending - 1;
  pop_data();
  for i: 0..COMMANDS-1 do
    if i + 1 < landing_count then
      landing[i] := landing[i+1];
    else
      undefine landing[i];
    end;
  end;
  landing_count := landing_count - 1;
  respond(entry.tag, WRITE);
end;

-- drain

ruleset position: line_slot_t do
  rule "drain sends aw"
    position < drain_count_fill & !aw_valid & !lines[drain[position]].aw_sent
    & (VARIANT = 1 | position = 0 | lines[drain[position-1]].aw_sent)
    & (VARIANT != 9 | exists b: byte_t do lines[drain[position]].valid[b] end)
  ==>
  var l: line_t; start: line_slot_t;
  begin
    l := drain[position];

    -- any closed line may start, as with a pick by age or index
    if VARIANT = 1 then
      start := position;
      while start > 0 & !lines[drain[start-1]].aw_sent do
        drain[start] := drain[start-1];
        start := start - 1;
      end;
      drain[start] := l;
    end;

    lines[l].aw_sent := true;
    aw_valid := true;
    aw_register.address := lines[l].address;
    aw_register.first := lines[l].first;
    if VARIANT = 7 then
      -- line handed back when its aw leaves
      lines[l].state := FREE;
    end;
  end;
end;

rule "drain reads w beats and frees the line"
  drain_count_fill > 0 & lines[drain[0]].aw_sent & fabric_w_count < LINES
  & (VARIANT = 5 | lines[drain[0]].pending = 0)
==>
var l: line_t;
begin
  l := drain[0];
  assert lines[l].state = CLOSED "drained line is not closed";
  fabric_w[fabric_w_count].strobes := lines[l].valid;
  fabric_w[fabric_w_count].data := lines[l].data;
  fabric_w[fabric_w_count].writers := lines[l].writers;
  fabric_w_count := fabric_w_count + 1;
  clear_line(l);
  for i: 0..LINES-1 do
    if i + 1 < drain_count_fill then
      drain[i] := drain[i+1];
    else
      undefine drain[i];
    end;
  end;
  drain_count_fill := drain_count_fill - 1;
  if VARIANT != 8 then
    hash_count := hash_count + 1;
  end;
end;

-- an empty line gives up its drain FIFO place without a burst
rule "drain drops an empty line"
  VARIANT = 9 & drain_count_fill > 0 & lines[drain[0]].pending = 0
  & (forall b: byte_t do !lines[drain[0]].valid[b] end)
==>
begin
  for w: writer_t do
    if lines[drain[0]].writers[w] then
      done[w] := true;
    end;
  end;
  clear_line(drain[0]);
  for i: 0..LINES-1 do
    if i + 1 < drain_count_fill then
      drain[i] := drain[i+1];
    else
      undefine drain[i];
    end;
  end;
  drain_count_fill := drain_count_fill - 1;
end;

-- fabric writes in order and answers in order

-- awready is low until this rule fires, so the aw register stalls
rule "fabric takes aw and commits a write"
  aw_valid & fabric_w_count > 0 & b_queue_count < LINES
==>
var a: address_t;
begin
  a := aw_register.address;
  assert aw_register.first > committed[a] "two lines on one address reach memory out of order";
  committed[a] := aw_register.first;
  aw_valid := false;
  undefine aw_register;
  if VARIANT = 8 then
    hash_count := hash_count + 1;
  end;
  for b: byte_t do
    if fabric_w[0].strobes[b] then
      memory[a][b] := fabric_w[0].data[b];
    end;
  end;
  b_queue[b_queue_count] := fabric_w[0].writers;
  b_queue_count := b_queue_count + 1;
  for i: 0..LINES-1 do
    if i + 1 < fabric_w_count then
      fabric_w[i] := fabric_w[i+1];
    else
      undefine fabric_w[i];
    end;
  end;
  fabric_w_count := fabric_w_count - 1;
end;

rule "bridge takes b"
  b_queue_count > 0
==>
begin
  assert b_count < drain_count "b response without a drained line";
  assert hash_count > 0 "b response with no write counted";
  b_count := b_count + 1;
  hash_count := hash_count - 1;
  for w: writer_t do
    if b_queue[0][w] then
      done[w] := true;
    end;
  end;
  for i: 0..LINES-1 do
    if i + 1 < b_queue_count then
      b_queue[i] := b_queue[i+1];
    else
      undefine b_queue[i];
    end;
  end;
  b_queue_count := b_queue_count - 1;
end;

-- command queue issue

rule "queue issues ar"
  queue_count > 0 & tags[queue[0]].kind = READ & satisfied(queue[0]) & !ar_valid
==>
begin
  ar_valid := true;
  ar_tag := queue[0];
  pop_queue();
end;

rule "queue issues axi4-lite write"
  queue_count > 0 & tags[queue[0]].kind = MMIO & satisfied(queue[0]) & !axil_valid
==>
var t: tag_t;
begin
  t := queue[0];
  for w: writer_t do
    if w <= tags[t].before then
      assert done[w] "axi4-lite write ahead of the b response of an earlier write";
    end;
  end;
  axil_valid := true;
  axil_tag := t;
  pop_queue();
end;

rule "fabric answers ar and the read is answered"
  ar_valid
==>
begin
  respond_read(ar_tag, memory[tags[ar_tag].address]);
  ar_valid := false;
  undefine ar_tag;
end;

rule "device answers axi4-lite write"
  axil_valid
==>
begin
  respond(axil_tag, MMIO);
  axil_valid := false;
  undefine axil_tag;
end;

rule "finished"
  issued = COMMANDS & quiescent()
==>
begin
end;

startstate
begin
  issued := 0;
  versions := 0;
  accepted := 0;
  undefine owed;
  owed_count := 0;
  for a: address_t do
    for b: byte_t do
      last[a][b] := 0;
      memory[a][b] := 0;
    end;
    committed[a] := 0;
  end;
  undefine command_fifo;
  command_count := 0;
  undefine data_fifo;
  data_count := 0;
  for l: line_t do
    clear_line(l);
  end;
  undefine landing;
  landing_count := 0;
  undefine drain;
  drain_count_fill := 0;
  drain_count := 0;
  b_count := 0;
  hash_count := 0;
  for t: tag_t do
    free_tag(t);
  end;
  undefine queue;
  queue_count := 0;
  aw_valid := false;
  undefine aw_register;
  undefine fabric_w;
  fabric_w_count := 0;
  undefine b_queue;
  b_queue_count := 0;
  for w: writer_t do
    done[w] := false;
  end;
  ar_valid := false;
  undefine ar_tag;
  axil_valid := false;
  undefine axil_tag;
end;

-- ownership

invariant "one open line per address"
  forall l: line_t do forall k: line_t do
    l = k | lines[l].state != OPEN | lines[k].state != OPEN | lines[l].address != lines[k].address
  end end;

invariant "drain FIFO holds closed lines once each"
  forall i: line_slot_t do
    i >= drain_count_fill
    | (lines[drain[i]].state = CLOSED
       & forall j: line_slot_t do j >= drain_count_fill | j = i | drain[j] != drain[i] end)
  end;

invariant "free line has nothing pending"
  forall l: line_t do lines[l].state != FREE | lines[l].pending = 0 end;

-- data

invariant "memory ends with the last write to each byte"
  !quiescent() | forall a: address_t do forall b: byte_t do memory[a][b] = last[a][b] end end;

-- a waiting read depends only on writes accepted before it
invariant "read waits only for earlier writes"
  queue_count = 0 | tags[queue[0]].kind != READ
  | (exists w: writer_t do w <= tags[queue[0]].before & !done[w] end)
  | satisfied(queue[0]);

-- deadlock

liveness "every accepted command is answered"
  forall t: tag_t do !tags[t].busy end;

-- scenarios that must be reached

cover "two closed lines on one address"
  exists l: line_t do exists k: line_t do
    l != k & lines[l].state = CLOSED & lines[k].state = CLOSED & lines[l].address = lines[k].address
  end end;

cover "aw stalled with a second line closed behind it"
  aw_valid & drain_count_fill = 2;

cover "read waits behind a drained line while a newer write is counted"
  queue_count > 0 & tags[queue[0]].kind = READ & !satisfied(queue[0]) & hash_count > 1;

cover "mmio accepted with a b response outstanding"
  queue_count > 0 & tags[queue[0]].kind = MMIO & !satisfied(queue[0]);
