const
  -- 0 is the rules as decided, and every other value breaks one rule
  -- (Model check of the merge protocol, section Variants)
  VARIANT: 0;

  ADDRESSES: 2;
  LINES: 2;
  COMMANDS: 3;
  NONE: LINES;

type
  address_t: 0..ADDRESSES-1;
  line_t: 0..LINES-1;
  line_or_none_t: 0..LINES;
  half_t: 0..1;
  version_t: 0..COMMANDS;
  count_t: 0..COMMANDS;
  number_t: 0..COMMANDS;
  mask_t: array[half_t] of boolean;
  data_t: array[half_t] of version_t;

  kind_t: enum { WRITE, READ, MMIO };
  line_state_t: enum { FREE, OPEN, CLOSED };
  drain_phase_t: enum { IDLE, READING };
  cause_t: enum { READ_HIT, WINDOW, FORCED, FENCE };

  head_t: record
    valid: boolean;
    kind: kind_t;
    address: address_t;
    enables: mask_t;
    version: version_t;
  end;

  line_record_t: record
    state: line_state_t;
    address: address_t;
    half: mask_t;
    pending: count_t;
    full: boolean;
    want: boolean;
    number: number_t;
    aw_sent: boolean;
    first: version_t;
    cause: cause_t;
  end;

  -- byte-enable check pipeline: read issued in stage 1, checked in stage 2,
  -- byte-valid row written in stage 3, stage 4 keeps the row just written
  stage_t: record
    valid: boolean;
    line: line_t;
    enables: mask_t;
    allocate: boolean;
    row: mask_t;
    unknown: boolean;
  end;

  landing_t: record
    line: line_t;
    enables: mask_t;
    version: version_t;
  end;

var
  issued: count_t;
  writes: count_t;
  delivered: count_t;
  landed: count_t;
  head: head_t;
  last: array[address_t] of data_t;

  lines: array[line_t] of line_record_t;
  free_next: line_or_none_t;
  byte_valid: array[line_t] of mask_t;
  line_data: array[line_t] of data_t;
  stage1: stage_t;
  stage2: stage_t;
  stage3: stage_t;
  stage4: stage_t;
  landing: array[0..COMMANDS-1] of landing_t;
  landing_count: count_t;
  answered: array[line_t] of mask_t;
  answered_data: array[line_t] of data_t;

  drain: array[line_t] of line_t;
  drain_fill: 0..LINES;
  drain_count: number_t;
  drain_phase: drain_phase_t;
  aw_valid: boolean;
  aw_half: mask_t;

  memory: array[address_t] of data_t;
  committed: array[address_t] of version_t;

function lowest_free(skip: line_or_none_t): line_or_none_t;
begin
  for l: line_t do
    if lines[l].state = FREE & l != skip then
      return l;
    end;
  end;
  return NONE;
end;

function is_open(l: line_t): boolean;
begin
  return lines[l].state = OPEN;
end;

function in_pipeline(l: line_t): boolean;
begin
  return (stage1.valid & stage1.line = l) | (stage2.valid & stage2.line = l)
       | (stage3.valid & stage3.line = l);
end;

function drain_ready(l: line_t): boolean;
begin
  return lines[l].aw_sent & (VARIANT = 3 | lines[l].pending = 0)
       & (VARIANT = 1 | VARIANT = 3 | !in_pipeline(l));
end;

function quiescent(): boolean;
begin
  return issued = COMMANDS & !head.valid & landing_count = 0 & !aw_valid
       & !stage1.valid & !stage2.valid & !stage3.valid & drain_phase = IDLE
       & (forall l: line_t do lines[l].state = FREE end);
end;

procedure clear_stage(var s: stage_t);
begin
  s.valid := false;
  undefine s.line;
  undefine s.enables;
  undefine s.allocate;
  undefine s.row;
  undefine s.unknown;
end;

procedure clear_line(l: line_t);
begin
  lines[l].state := FREE;
  undefine lines[l].address;
  undefine lines[l].half;
  lines[l].pending := 0;
  undefine lines[l].full;
  undefine lines[l].want;
  undefine lines[l].number;
  undefine lines[l].aw_sent;
  undefine lines[l].first;
  undefine lines[l].cause;
  undefine line_data[l];
  undefine answered[l];
  undefine answered_data[l];
end;

procedure close_line(l: line_t; cause: cause_t);
begin
  lines[l].cause := cause;
  assert lines[l].state = OPEN "close of a line that is not open";
  drain_count := drain_count + 1;
  lines[l].state := CLOSED;
  lines[l].number := drain_count;
  lines[l].aw_sent := false;
  if VARIANT = 7 & drain_fill > 0 & drain_phase = IDLE then
    -- the newest close goes to the head of the drain FIFO
    drain[1] := drain[0];
    drain[0] := l;
  else
    drain[drain_fill] := l;
  end;
  drain_fill := drain_fill + 1;
end;

ruleset choice: 0..11; beat: boolean; expire: 0..LINES; awready: boolean do
rule "clk"
  (choice = 0 | issued < COMMANDS)
  & (!beat | delivered < writes)
  & (expire = NONE | lines[expire].state = OPEN)
==>
var
  next1: stage_t;
  next2: stage_t;
  next3: stage_t;
  row: mask_t;
  strobes: mask_t;
  port_claim: boolean;
  port_used: boolean;
  reading: boolean;
  own: line_or_none_t;
  other: line_or_none_t;
  hit: line_or_none_t;
  target: line_or_none_t;
  accepted: boolean;
  allocated: line_or_none_t;
  oldest: line_or_none_t;
  free_first: line_or_none_t;
  free_second: line_or_none_t;
  l: line_t;
  a: address_t;
begin
  free_first := lowest_free(NONE);
  free_second := NONE;
  if free_first != NONE then
    free_second := lowest_free(free_first);
  end;
  clear_stage(next1);
  clear_stage(next2);
  clear_stage(next3);
  port_used := false;
  reading := false;
  port_claim := false;
  allocated := NONE;

  -- stage 1 reads the byte-valid row
  if stage1.valid then
    next2 := stage1;
    port_used := true;
    next2.unknown := stage3.valid & stage3.line = stage1.line;
    if !next2.unknown then
      next2.row := byte_valid[stage1.line];
    else
      undefine next2.row;
    end;
  end;

  -- stage 2 checks with the bypass from stages 3 and 4
  if stage2.valid then
    next3 := stage2;
    if VARIANT != 6 & stage3.valid & stage3.line = stage2.line then
      row := stage3.row;
    elsif VARIANT != 6 & stage4.valid & stage4.line = stage2.line then
      row := stage4.row;
    else
      assert !stage2.unknown "byte-valid row used in the cycle it was written";
      row := stage2.row;
    end;
    for h: half_t do
      next3.row[h] := stage2.enables[h] | (!stage2.allocate & row[h]);
    end;
    next3.unknown := false;
  end;

  -- stage 3 writes the byte-valid row
  if stage3.valid then
    l := stage3.line;
    assert lines[l].state != FREE "byte-valid write to a free line";
    for h: half_t do
      if stage3.enables[h] then
        byte_valid[l][h] := true;
      elsif stage3.allocate & VARIANT != 4 then
        byte_valid[l][h] := false;
      end;
    end;
    if stage3.row[0] & stage3.row[1] then
      lines[l].full := true;
      if lines[l].state = OPEN then
        lines[l].want := true;
      end;
    end;
  end;

  -- data beat into the line buffer
  if landing_count > 0 & delivered > landed then
    l := landing[0].line;
    assert lines[l].state != FREE "write data for a free line";
    for h: half_t do
      if landing[0].enables[h] then
        line_data[l][h] := landing[0].version;
        answered[l][h] := true;
        answered_data[l][h] := landing[0].version;
      end;
    end;
    lines[l].pending := lines[l].pending - 1;
    landed := landed + 1;
    for i: 0..COMMANDS-1 do
      if i + 1 < landing_count then
        landing[i] := landing[i+1];
      else
        undefine landing[i];
      end;
    end;
    landing_count := landing_count - 1;
  end;

  -- drain reads the line and sends its w beats
  if drain_phase = READING then
    l := drain[0];
    assert !port_used "byte-valid read port used twice";
    assert !(stage3.valid & stage3.line = l) "byte-valid row of a draining line written in the cycle it is read";
    a := lines[l].address;
    for h: half_t do
      if lines[l].full then
        strobes[h] := true;
      else
        strobes[h] := byte_valid[l][h];
      end;
    end;

    -- a beat goes out only for a half that awlen and awaddr cover
    for h: half_t do
      if lines[l].half[0] & lines[l].half[1] then
      elsif lines[l].half[h] | (!lines[l].half[0] & !lines[l].half[1] & h = 0) then
      else
        strobes[h] := false;
      end;
      assert strobes[h] = answered[l][h] "drain strobes differ from the answered bytes";
      assert !strobes[h] | line_data[l][h] = answered_data[l][h] "drain data differs from the answered bytes";
    end;

    assert lines[l].first > committed[a] "two lines on one address reach memory out of order";
    committed[a] := lines[l].first;
    for h: half_t do
      if strobes[h] then
        memory[a][h] := line_data[l][h];
      end;
    end;
    clear_line(l);
    for i: 0..LINES-1 do
      if i + 1 < drain_fill then
        drain[i] := drain[i+1];
      else
        undefine drain[i];
      end;
    end;
    drain_fill := drain_fill - 1;
    drain_phase := IDLE;
    reading := true;
  end;

  -- aw register, awready is an input
  if aw_valid & awready then
    aw_valid := false;
    undefine aw_half;
  end;
  if !aw_valid then
    for i: 0..LINES-1 do
      if !aw_valid & i < drain_fill then
        l := drain[i];
        if lines[l].state = CLOSED & !lines[l].aw_sent then
          lines[l].aw_sent := true;
          aw_valid := true;
          if VARIANT = 5 then
            aw_half := byte_valid[l];
          else
            aw_half := lines[l].half;
          end;
          -- awlen and awaddr follow the flags the aw left with
          lines[l].half := aw_half;
        end;
      end;
    end;
  end;

  -- w beats wait for the writes to the line, and may follow the aw loaded
  -- in this cycle
  if !reading & drain_fill > 0 then
    if drain_ready(drain[0]) then
      port_claim := true;
      drain_phase := READING;
    end;
  end;

  -- merge decision at the command FIFO head
  own := NONE;
  other := NONE;
  accepted := false;
  if head.valid & head.kind != WRITE then
    hit := NONE;
    for k: line_t do
      if is_open(k) & lines[k].address = head.address then
        hit := k;
      end;
    end;
    if head.kind = READ then
      own := hit;
      accepted := true;
    else
      for k: line_t do
        if own = NONE & is_open(k) then
          own := k;
        end;
      end;
      accepted := own = NONE;
    end;
  end;

  -- one close a cycle, the command's own first
  if own = NONE then
    for k: line_t do
      if other = NONE & is_open(k) & lines[k].want then
        other := k;
      end;
    end;
  end;

  if head.valid & head.kind = WRITE & !(port_claim & VARIANT != 8) then
    hit := NONE;
    for k: line_t do
      if is_open(k) & lines[k].address = head.address & k != other then
        hit := k;
      end;
    end;
    target := NONE;
    if hit != NONE then
      target := hit;
    elsif free_next != NONE then
      target := free_next;
      assert lines[target].state = FREE "allocation of a line in use";
      allocated := target;
      lines[target].state := OPEN;
      lines[target].address := head.address;
      lines[target].half[0] := false;
      lines[target].half[1] := false;
      lines[target].pending := 0;
      lines[target].full := false;
      lines[target].want := false;
      lines[target].first := head.version;
      answered[target][0] := false;
      answered[target][1] := false;
      answered_data[target][0] := 0;
      answered_data[target][1] := 0;
      line_data[target][0] := 0;
      line_data[target][1] := 0;
    elsif other = NONE then
      oldest := NONE;
      for k: line_t do
        if is_open(k) then
          if oldest = NONE then
            oldest := k;
          elsif lines[k].first < lines[oldest].first then
            oldest := k;
          end;
        end;
      end;
      own := oldest;
    end;

    if target != NONE then
      accepted := true;
      for h: half_t do
        if head.enables[h] then
          lines[target].half[h] := true;
          last[head.address][h] := head.version;
        end;
      end;
      lines[target].pending := lines[target].pending + 1;
      landing[landing_count].line := target;
      landing[landing_count].enables := head.enables;
      landing[landing_count].version := head.version;
      landing_count := landing_count + 1;
      next1.valid := true;
      next1.line := target;
      next1.enables := head.enables;
      next1.allocate := hit = NONE;
    end;
  end;

  if own != NONE then
    if head.kind = READ then
      close_line(own, READ_HIT);
    elsif head.kind = MMIO then
      close_line(own, FENCE);
    else
      close_line(own, FORCED);
    end;
  elsif other != NONE then
    close_line(other, WINDOW);
  end;

  -- free line for the next cycle
  if VARIANT != 2 & allocated != NONE & allocated = free_first then
    free_next := free_second;
  else
    free_next := free_first;
  end;

  -- window expiry, idle close or flush
  if expire != NONE then
    if lines[expire].state = OPEN then
      lines[expire].want := true;
    end;
  end;

  stage4 := stage3;
  stage3 := next3;
  stage2 := next2;
  stage1 := next1;

  -- host side
  if accepted then
    head.valid := false;
    undefine head.kind;
    undefine head.address;
    undefine head.enables;
    undefine head.version;
  end;
  if choice != 0 & !head.valid then
    issued := issued + 1;
    head.valid := true;
    if choice <= 8 then
      head.kind := WRITE;
      head.address := (choice - 1) / 4;
      head.enables[0] := (choice - 1) % 2 = 1;
      head.enables[1] := ((choice - 1) / 2) % 2 = 1;
      writes := writes + 1;
      head.version := writes;
    elsif choice <= 10 then
      head.kind := READ;
      head.address := choice - 9;
    else
      head.kind := MMIO;
      head.address := 0;
    end;
  end;
  if beat then
    delivered := delivered + 1;
  end;
end;
end;

startstate
begin
  issued := 0;
  writes := 0;
  delivered := 0;
  landed := 0;
  head.valid := false;
  undefine head.kind;
  undefine head.address;
  undefine head.enables;
  undefine head.version;
  for a: address_t do
    for h: half_t do
      last[a][h] := 0;
      memory[a][h] := 0;
    end;
    committed[a] := 0;
  end;
  for l: line_t do
    clear_line(l);
  end;
  undefine byte_valid;
  free_next := 0;
  clear_stage(stage1);
  clear_stage(stage2);
  clear_stage(stage3);
  clear_stage(stage4);
  undefine landing;
  landing_count := 0;
  undefine drain;
  drain_fill := 0;
  drain_count := 0;
  drain_phase := IDLE;
  aw_valid := false;
  undefine aw_half;
end;

invariant "one open line per address"
  forall l: line_t do forall k: line_t do
    l = k | lines[l].state != OPEN | lines[k].state != OPEN | lines[l].address != lines[k].address
  end end;

invariant "memory ends with the last write to each byte"
  !quiescent() | forall a: address_t do forall h: half_t do memory[a][h] = last[a][h] end end;

liveness "every command drains"
  quiescent();

cover "read hit in the first cycle after a write to the line"
  stage2.valid & lines[stage2.line].state = CLOSED & lines[stage2.line].cause = READ_HIT
  & lines[stage2.line].number = drain_count;

cover "read hit in the second cycle after a write to the line"
  stage3.valid & lines[stage3.line].state = CLOSED & lines[stage3.line].cause = READ_HIT
  & lines[stage3.line].number = drain_count;

cover "read hit in the third cycle after a write to the line"
  stage4.valid & lines[stage4.line].state = CLOSED & lines[stage4.line].cause = READ_HIT
  & lines[stage4.line].number = drain_count;

cover "window expiry in the first cycle after a write to the line"
  stage2.valid & lines[stage2.line].state = CLOSED & lines[stage2.line].cause = WINDOW
  & lines[stage2.line].number = drain_count;

cover "window expiry in the second cycle after a write to the line"
  stage3.valid & lines[stage3.line].state = CLOSED & lines[stage3.line].cause = WINDOW
  & lines[stage3.line].number = drain_count;

cover "window expiry in the third cycle after a write to the line"
  stage4.valid & lines[stage4.line].state = CLOSED & lines[stage4.line].cause = WINDOW
  & lines[stage4.line].number = drain_count;

cover "forced close in the first cycle after a write to the line"
  stage2.valid & lines[stage2.line].state = CLOSED & lines[stage2.line].cause = FORCED
  & lines[stage2.line].number = drain_count;

cover "forced close in the second cycle after a write to the line"
  stage3.valid & lines[stage3.line].state = CLOSED & lines[stage3.line].cause = FORCED
  & lines[stage3.line].number = drain_count;

cover "forced close in the third cycle after a write to the line"
  stage4.valid & lines[stage4.line].state = CLOSED & lines[stage4.line].cause = FORCED
  & lines[stage4.line].number = drain_count;

cover "drain reading while a write waits for its data"
  drain_phase = READING & landing_count > 0;

cover "two lines on one address"
  lines[0].state != FREE & lines[1].state != FREE & lines[0].address = lines[1].address;
