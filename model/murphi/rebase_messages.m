-- Rebase and counter message model

const
  PARTS: 2;
  LINES: 2;
  ENTRIES: 2;
  DEPTH: 2;
  INBOX: 2;
  BUDGET: 2;

  -- A delta of 0..1 and a step of 2 stand in for 0..15 and 16, so that a
  -- few writes reach an overflow. Counters stay multiples of STEP, as the
  -- real ones stay multiples of 16, and a rebase from LIMIT is refused, so
  -- one rebase of a page is granted and the next one is refused.
  DELTA_MAX: 1;
  STEP: DELTA_MAX + 1;
  LIMIT: STEP;
  VERSIONS: LIMIT + STEP;

type
  part_t: 0..PARTS-1;
  page_t: 0..PARTS-1;
  line_t: 0..LINES-1;
  entry_t: 0..ENTRIES-1;
  length_t: 0..ENTRIES;
  depth_t: 0..DEPTH;
  inbox_t: 0..INBOX;
  count_t: 0..LIMIT;
  delta_t: 0..DELTA_MAX;
  version_t: 0..VERSIONS-1;

  mark_t: enum { UNWRITTEN, SIGNED, POISONED };

  phase_t: enum {
    FREE,
    WAIT,
    PARKED,
    READ_READY,
    READ_OUT,
    ANSWER,
    WRITE_READY,
    OWED
  };

  entry_r: record
    phase: phase_t;
    write: boolean;
    page: page_t;
    line: line_t;
    count: count_t;
    version: version_t;
    asked: boolean;
    requested: boolean;
    poison: boolean;
  end;

  op_kind_t: enum {
    LINE_READ,
    LINE_WRITE,
    META_READ,
    META_WRITE,
    AGENT_REWRITE
  };

  op_r: record
    kind: op_kind_t;
    page: page_t;
    line: line_t;
    entry: entry_t;
    version: version_t;
    mark: mark_t;
    new: version_t;
    count: count_t;
  end;

  cell_r: record
    mark: mark_t;
    version: version_t;
  end;

  reply_r: record
    valid: boolean;
    page: page_t;
    count: count_t;
  end;

  message_r: record
    is_end: boolean;
    page: page_t;
    old: count_t;
    count: count_t;
    refused: boolean;
  end;

  agent_state_t: enum { IDLE, DRAIN, READ, READ_WAIT, FINISH };

  agent_r: record
    state: agent_state_t;
    page: page_t;
    old: count_t;
    new: count_t;
    line: line_t;
  end;

  part_r: record
    entry: array [entry_t] of entry_r;
    order: array [entry_t] of entry_t;
    length: length_t;
    buffer_valid: array [page_t] of boolean;
    buffer_count: array [page_t] of count_t;
    delta: array [page_t] of array [line_t] of delta_t;
    held: array [page_t] of boolean;
    rebase_ask: boolean;
    rebase_page: page_t;
    queue: array [0..DEPTH-1] of op_r;
    queue_length: depth_t;
    reply: array [entry_t] of reply_r;
    inbox: array [0..INBOX-1] of message_r;
    inbox_length: inbox_t;
    agent: agent_r;
    budget: 0..BUDGET;
  end;

  bank_r: record
    valid: boolean;
    dirty: boolean;
    count: count_t;
    filling: boolean;
    locked: boolean;
    lookup: array [part_t] of array [entry_t] of boolean;
  end;

  control_state_t: enum { C_IDLE, C_READ, C_WAIT_DONE };

  control_r: record
    state: control_state_t;
    page: page_t;
    old: count_t;
    done: array [part_t] of boolean;
  end;

  ghost_r: record
    poison: boolean;
  end;

var
  part: array [part_t] of part_r;
  bank: array [page_t] of bank_r;
  control: control_r;
  pending: array [page_t] of boolean;
  memory: array [part_t] of array [page_t] of array [line_t] of cell_r;
  stored_count: array [page_t] of count_t;
  ghost: array [part_t] of array [page_t] of array [line_t] of ghost_r;
  last_signed: array [part_t] of array [page_t] of array [line_t] of version_t;

-- Entry functions

procedure clear_entry(var e: entry_r);
begin
  undefine e;
  e.phase := FREE;
  e.asked := false;
end;

function live(e: entry_r): boolean;
begin
  return e.phase != FREE & e.phase != OWED;
end;

function has_version(e: entry_r): boolean;
begin
  return live(e) & !isundefined(e.version);
end;

function dram_work(e: entry_r): boolean;
begin
  return e.phase = READ_READY | e.phase = READ_OUT | e.phase = WRITE_READY;
end;

function position(p: part_t; e: entry_t): length_t;
begin
  for i: entry_t do
    if i < part[p].length then
      if part[p].order[i] = e then
        return i;
      endif;
    endif;
  endfor;
  return ENTRIES;
end;

-- Version assignment follows acceptance order, so only the oldest entry
-- without a version may take one.
function next_to_assign(p: part_t; e: entry_t): boolean;
var
  k: entry_t;
begin
  for i: entry_t do
    if i < part[p].length then
      k := part[p].order[i];
      if k = e then
        return true;
      endif;
      if isundefined(part[p].entry[k].version) then
        return false;
      endif;
    endif;
  endfor;
  return false;
end;

function older_read_waiting(p: part_t; e: entry_t): boolean;
var
  k: entry_t;
begin
  for i: entry_t do
    if i < part[p].length then
      k := part[p].order[i];
      if k = e then
        return false;
      endif;
      if !part[p].entry[k].write then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure retire(p: part_t; e: entry_t);
var
  at: length_t;
  asked: boolean;
begin
  at := position(p, e);
  assert at < part[p].length "retired entry not in order";
  for i: entry_t do
    if i >= at & i + 1 < part[p].length then
      part[p].order[i] := part[p].order[i + 1];
    endif;
  endfor;
  part[p].length := part[p].length - 1;
  undefine part[p].order[part[p].length];
  asked := part[p].entry[e].asked;
  clear_entry(part[p].entry[e]);
  if asked then
    part[p].entry[e].phase := OWED;
    part[p].entry[e].asked := true;
  endif;
end;

-- DRAM port functions

function port_free(p: part_t): boolean;
begin
  return part[p].queue_length < DEPTH;
end;

procedure push(p: part_t; op: op_r);
begin
  assert part[p].queue_length < DEPTH "DRAM queue overflow";
  part[p].queue[part[p].queue_length] := op;
  part[p].queue_length := part[p].queue_length + 1;
end;

procedure pop(p: part_t);
begin
  for i: 0..DEPTH-1 do
    if i + 1 < part[p].queue_length then
      part[p].queue[i] := part[p].queue[i + 1];
    endif;
  endfor;
  part[p].queue_length := part[p].queue_length - 1;
  undefine part[p].queue[part[p].queue_length];
end;

-- Record a signed line write. Versions of a line must rise strictly, which
-- is stronger than never reusing one and needs a single value a line.
procedure sign(p: part_t; page: page_t; line: line_t; version: version_t);
begin
  if !isundefined(last_signed[p][page][line]) then
    assert version > last_signed[p][page][line] "line reuses a version";
  endif;
  last_signed[p][page][line] := version;
end;

-- Rebase message functions

function inboxes_free(): boolean;
begin
  return forall p: part_t do part[p].inbox_length < INBOX endforall;
end;

procedure broadcast(m: message_r);
begin
  for p: part_t do
    assert part[p].inbox_length < INBOX "rebase message overflow";
    part[p].inbox[part[p].inbox_length] := m;
    part[p].inbox_length := part[p].inbox_length + 1;
  endfor;
end;

function check_line(p: part_t; page: page_t; line: line_t; version: version_t): boolean;
begin
  return memory[p][page][line].mark = SIGNED & memory[p][page][line].version = version;
end;

-- Compare a line check with what the last write left. A stale image
-- carries an older version, so it fails the check where a pass is due.
procedure expect_check(p: part_t; page: page_t; line: line_t; ok: boolean);
begin
  assert ok = !ghost[p][page][line].poison "line check differs from the last write";
  if ok then
    assert memory[p][page][line].version = last_signed[p][page][line] "line holds a stale image";
  endif;
end;

-- Front end

function quiet(): boolean;
begin
  return forall p: part_t do
      part[p].length = 0
      & part[p].queue_length = 0
      & part[p].inbox_length = 0
      & !part[p].rebase_ask
      & forall e: entry_t do part[p].entry[e].phase = FREE endforall
    endforall
    & control.state = C_IDLE
    & forall page: page_t do !pending[page] endforall;
end;

-- Lines in use. Partition 0 has one line of each page and fetches the
-- counter of page 1 through partition 1. Partition 1 has one line of page
-- 0, whose counter it fetches through partition 0, and one entry. The
-- other lines stay unwritten to keep the run inside five minutes.
function in_use(p: part_t; page: page_t; line: line_t): boolean;
begin
  if p = 0 then
    return line = 0;
  else
    return page = 0 & line = 0;
  endif;
end;

function next_line(p: part_t; page: page_t; from: 0..LINES): 0..LINES;
begin
  for l: line_t do
    if l >= from & in_use(p, page, l) then
      return l;
    endif;
  endfor;
  return LINES;
end;

-- The rebase agent visits the lines in use only, since the others never
-- leave the unwritten state.
procedure agent_step(p: part_t; from: 0..LINES);
var
  l: 0..LINES;
begin
  l := next_line(p, part[p].agent.page, from);
  if l < LINES then
    part[p].agent.line := l;
    part[p].agent.state := READ;
  else
    undefine part[p].agent.line;
    part[p].agent.state := FINISH;
  endif;
end;

ruleset p: part_t; page: page_t; line: line_t; write: boolean do
  rule "accept request"
    in_use(p, page, line)
    & (p = 0 | part[p].length = 0)
    & part[p].budget > 0
    & part[p].length < ENTRIES
    & exists e: entry_t do part[p].entry[e].phase = FREE endexists
    & !part[p].held[page]
    & !(exists e: entry_t do
          live(part[p].entry[e]) & part[p].entry[e].page = page & part[p].entry[e].line = line
        endexists)
  ==>
  var
    free: entry_t;
    found: boolean;
  begin
    found := false;
    for e: entry_t do
      if !found & part[p].entry[e].phase = FREE then
        free := e;
        found := true;
      endif;
    endfor;
    alias n: part[p].entry[free] do
      n.phase := WAIT;
      n.write := write;
      n.page := page;
      n.line := line;
      n.poison := false;
      n.requested := false;
      if part[p].buffer_valid[page] then
        n.count := part[p].buffer_count[page];
      endif;
    endalias;
    part[p].order[part[p].length] := free;
    part[p].length := part[p].length + 1;
    if p = 0 then
      part[p].budget := part[p].budget - 1;
    else
      part[p].budget := 0;
    endif;
  endrule;
endruleset;

-- Partition 0 may accept up to BUDGET requests and partition 1 one request
-- between two points at which the whole system is idle. This bounds how
-- far traffic overlaps and keeps the run inside five minutes.
rule "front end budget renews"
  quiet() & exists p: part_t do part[p].budget < BUDGET endexists
==>
begin
  for p: part_t do
    part[p].budget := BUDGET;
  endfor;
endrule;

-- Counter lookup

ruleset p: part_t; e: entry_t do
  rule "take buffered counter"
    part[p].entry[e].phase = WAIT
    & isundefined(part[p].entry[e].count)
    & !part[p].held[part[p].entry[e].page]
    & part[p].buffer_valid[part[p].entry[e].page]
  ==>
  begin
    part[p].entry[e].count := part[p].buffer_count[part[p].entry[e].page];
  endrule;

  rule "send lookup"
    part[p].entry[e].phase = WAIT
    & isundefined(part[p].entry[e].count)
    & !part[p].entry[e].asked
    & !part[p].held[part[p].entry[e].page]
    & !part[p].buffer_valid[part[p].entry[e].page]
  ==>
  begin
    part[p].entry[e].asked := true;
    bank[part[p].entry[e].page].lookup[p][e] := true;
  endrule;

  rule "counter reply arrives"
    part[p].reply[e].valid
  ==>
  var
    page: page_t;
    count: count_t;
  begin
    page := part[p].reply[e].page;
    count := part[p].reply[e].count;
    undefine part[p].reply[e];
    part[p].reply[e].valid := false;
    assert part[p].entry[e].asked "counter reply without a lookup";
    part[p].entry[e].asked := false;

    -- replies for a page under rebase are ignored until its end
    if part[p].held[page] then
      -- ignored
    elsif part[p].entry[e].phase = WAIT
          & part[p].entry[e].page = page
          & isundefined(part[p].entry[e].count) then
      part[p].entry[e].count := count;
      part[p].buffer_valid[page] := true;
      part[p].buffer_count[page] := count;
    endif;

    if part[p].entry[e].phase = OWED then
      clear_entry(part[p].entry[e]);
    endif;
  endrule;
endruleset;

ruleset b: page_t; p: part_t; e: entry_t do
  rule "bank answers lookup"
    bank[b].lookup[p][e] & bank[b].valid & !bank[b].locked
  ==>
  begin
    assert !part[p].reply[e].valid "second reply for one entry";
    bank[b].lookup[p][e] := false;
    part[p].reply[e].valid := true;
    part[p].reply[e].page := b;
    part[p].reply[e].count := bank[b].count;
  endrule;
endruleset;

-- Counter bank fills and evictions through the owning partition. The
-- request enters that partition's DRAM queue at once, which stands for
-- metadata winning its arbiter.

ruleset b: page_t do
  rule "bank fill"
    !bank[b].valid & !bank[b].filling & port_free(b)
    & ((exists p: part_t do exists e: entry_t do bank[b].lookup[p][e] endexists endexists)
       | (control.state = C_READ & control.page = b))
  ==>
  var
    op: op_r;
  begin
    bank[b].filling := true;
    undefine op;
    op.kind := META_READ;
    op.page := b;
    push(b, op);
  endrule;

  -- Evictions stand for conflict misses in the real eight-way sets. They
  -- are taken only while no lookup waits, which keeps the run short.
  rule "bank evict"
    bank[b].valid & !bank[b].locked & port_free(b)
    & !(exists p: part_t do exists e: entry_t do bank[b].lookup[p][e] endexists endexists)
  ==>
  var
    op: op_r;
  begin
    if bank[b].dirty then
      undefine op;
      op.kind := META_WRITE;
      op.page := b;
      op.count := bank[b].count;
      push(b, op);
    endif;
    bank[b].valid := false;
    bank[b].dirty := false;
    undefine bank[b].count;
  endrule;
endruleset;

procedure issue_read(p: part_t; e: entry_t);
var
  op: op_r;
begin
  undefine op;
  op.page := part[p].entry[e].page;
  op.line := part[p].entry[e].line;
  op.entry := e;
  op.kind := LINE_READ;
  op.version := part[p].entry[e].version;
  push(p, op);
  part[p].entry[e].phase := READ_OUT;
end;

procedure issue_write(p: part_t; e: entry_t);
var
  op: op_r;
  page: page_t;
  line: line_t;
begin
  page := part[p].entry[e].page;
  line := part[p].entry[e].line;
  undefine op;
  op.kind := LINE_WRITE;
  op.page := page;
  op.line := line;
  if part[p].entry[e].poison then
    op.mark := POISONED;
  else
    op.mark := SIGNED;
    op.version := part[p].entry[e].version;
    sign(p, page, line, op.version);
  endif;
  push(p, op);
  ghost[p][page][line].poison := part[p].entry[e].poison;
  retire(p, e);
end;

-- Version assignment

ruleset p: part_t; e: entry_t do
  rule "assign version"
    part[p].entry[e].phase = WAIT
    & !isundefined(part[p].entry[e].count)
    & !part[p].held[part[p].entry[e].page]
    & next_to_assign(p, e)
  ==>
  var
    d: delta_t;
  begin
    alias n: part[p].entry[e] do
      d := part[p].delta[n.page][n.line];
      if !n.write then
        n.version := (n.count + d) % VERSIONS;
        n.phase := READ_READY;
      elsif d = DELTA_MAX then
        n.phase := PARKED;

        -- a request for the page that still waits in the register covers it
        if part[p].rebase_ask & part[p].rebase_page = n.page then
          n.requested := true;
        endif;
      else
        n.version := (n.count + d + 1) % VERSIONS;
        part[p].delta[n.page][n.line] := d + 1;
        n.phase := WRITE_READY;
      endif;
    endalias;
    if port_free(p) then
      if part[p].entry[e].phase = READ_READY then
        issue_read(p, e);
      elsif part[p].entry[e].phase = WRITE_READY then
        issue_write(p, e);
      endif;
    endif;
  endrule;
endruleset;

-- Rebase request register

ruleset p: part_t; e: entry_t do
  rule "send rebase request"
    part[p].entry[e].phase = PARKED
    & !part[p].entry[e].requested
    & !part[p].rebase_ask
  ==>
  begin
    part[p].rebase_ask := true;
    part[p].rebase_page := part[p].entry[e].page;
    part[p].entry[e].requested := true;
  endrule;
endruleset;

-- DRAM requests from the partition

-- An entry that finds the port free issues in the cycle it gets its
-- version, so these rules fire only after the port was busy.
ruleset p: part_t; e: entry_t do
  rule "issue line read"
    part[p].entry[e].phase = READ_READY & port_free(p)
  ==>
  begin
    issue_read(p, e);
  endrule;

  rule "issue line write"
    part[p].entry[e].phase = WRITE_READY & port_free(p)
  ==>
  begin
    issue_write(p, e);
  endrule;

  -- The data was checked against the latest write when it came back. No
  -- write to the line can be accepted while the read is in flight.
  rule "return read"
    part[p].entry[e].phase = ANSWER & !older_read_waiting(p, e)
  ==>
  begin
    retire(p, e);
  endrule;
endruleset;

-- DRAM returns in request order

ruleset p: part_t do
  rule "DRAM serves head"
    part[p].queue_length > 0
  ==>
  var
    ok: boolean;
  begin
    alias op: part[p].queue[0] do
      switch op.kind
      case LINE_WRITE:
        memory[p][op.page][op.line].mark := op.mark;
        if op.mark = SIGNED then
          memory[p][op.page][op.line].version := op.version;
        else
          undefine memory[p][op.page][op.line].version;
        endif;

      case META_WRITE:
        stored_count[op.page] := op.count;

      case META_READ:
        assert bank[p].filling "metadata return without a fill";
        bank[p].filling := false;
        bank[p].valid := true;
        bank[p].dirty := false;
        bank[p].count := stored_count[op.page];

      case LINE_READ:
        alias n: part[p].entry[op.entry] do
          assert n.phase = READ_OUT "line return for an entry that is not reading";
          ok := check_line(p, op.page, op.line, op.version);
          expect_check(p, op.page, op.line, ok);
          n.poison := !ok;
          n.phase := ANSWER;
        endalias;
        if !older_read_waiting(p, op.entry) then
          retire(p, op.entry);
        endif;

      -- The agent's read, check and write-back of a line are taken as one
      -- step at the head of the queue. A line that fails stays unwritten.
      case AGENT_REWRITE:
        alias a: part[p].agent do
          assert a.state = READ_WAIT "line return for an idle rebase agent";
          ok := check_line(p, op.page, op.line, op.version);
          expect_check(p, op.page, op.line, ok);
          if ok then
            sign(p, op.page, op.line, op.new);
            memory[p][op.page][op.line].version := op.new;
          endif;
          agent_step(p, a.line + 1);
        endalias;
      endswitch;
    endalias;
    pop(p);
  endrule;
endruleset;

-- Rebase messages at a partition, in the order they were sent

ruleset p: part_t do
  rule "rebase message arrives"
    part[p].inbox_length > 0
  ==>
  var
    m: message_r;
  begin
    m := part[p].inbox[0];
    for i: 0..INBOX-1 do
      if i + 1 < part[p].inbox_length then
        part[p].inbox[i] := part[p].inbox[i + 1];
      endif;
    endfor;
    part[p].inbox_length := part[p].inbox_length - 1;
    undefine part[p].inbox[part[p].inbox_length];

    if !m.is_end then
      assert part[p].agent.state = IDLE & !part[p].held[m.page] "unexpected rebase command";
      part[p].held[m.page] := true;
      part[p].buffer_valid[m.page] := false;
      undefine part[p].buffer_count[m.page];

      -- entries of the page without a version are left out of the drain
      for e: entry_t do
        if live(part[p].entry[e]) & part[p].entry[e].page = m.page
           & isundefined(part[p].entry[e].version) then
          undefine part[p].entry[e].count;
        endif;
      endfor;
      part[p].agent.state := DRAIN;
      part[p].agent.page := m.page;
      part[p].agent.old := m.old;
      part[p].agent.new := m.count;

    elsif m.refused then
      assert !part[p].held[m.page] "refused end during a rebase";
      for e: entry_t do
        if part[p].entry[e].phase = PARKED & part[p].entry[e].page = m.page then
          part[p].entry[e].poison := true;
          part[p].entry[e].phase := WRITE_READY;
        endif;
      endfor;

    else
      assert part[p].held[m.page] & part[p].agent.state = IDLE "unexpected rebase end";
      part[p].held[m.page] := false;
      for e: entry_t do
        if live(part[p].entry[e]) & part[p].entry[e].page = m.page
           & isundefined(part[p].entry[e].version) then
          part[p].entry[e].count := m.count;
          part[p].entry[e].phase := WAIT;
        endif;
      endfor;
    endif;
  endrule;
endruleset;

-- Rebase agent

ruleset p: part_t do
  rule "agent starts"
    part[p].agent.state = DRAIN
    & !(exists e: entry_t do
          dram_work(part[p].entry[e]) & part[p].entry[e].page = part[p].agent.page
        endexists)
  ==>
  begin
    agent_step(p, 0);
  endrule;

  rule "agent rewrites line"
    part[p].agent.state = READ & port_free(p)
  ==>
  var
    op: op_r;
  begin
    alias a: part[p].agent do
      undefine op;
      op.kind := AGENT_REWRITE;
      op.page := a.page;
      op.line := a.line;
      op.version := (a.old + part[p].delta[a.page][a.line]) % VERSIONS;
      op.new := a.new;
      push(p, op);
      a.state := READ_WAIT;
    endalias;
  endrule;

  rule "agent finishes"
    part[p].agent.state = FINISH
  ==>
  begin
    alias a: part[p].agent do
      assert control.state = C_WAIT_DONE & control.page = a.page & !control.done[p]
        "rebase done without a command";
      for l: line_t do
        part[p].delta[a.page][l] := 0;
      endfor;
      control.done[p] := true;
      undefine a;
      a.state := IDLE;
    endalias;
  endrule;
endruleset;

-- Rebase control at the top

ruleset p: part_t do
  rule "top takes rebase request"
    part[p].rebase_ask
  ==>
  var
    page: page_t;
  begin
    page := part[p].rebase_page;
    part[p].rebase_ask := false;
    undefine part[p].rebase_page;

    -- merge with the page being served or already waiting
    if !(control.state != C_IDLE & control.page = page) then
      pending[page] := true;
    endif;
  endrule;
endruleset;

ruleset page: page_t do
  rule "top starts rebase"
    control.state = C_IDLE & pending[page]
  ==>
  begin
    pending[page] := false;
    bank[page].locked := true;
    control.state := C_READ;
    control.page := page;
  endrule;
endruleset;

rule "top reads counter"
  control.state = C_READ & bank[control.page].valid & inboxes_free()
==>
var
  m: message_r;
  count: count_t;
begin
  count := bank[control.page].count;
  m.page := control.page;
  if count >= LIMIT then
    m.is_end := true;
    m.refused := true;
    m.count := count;
    undefine m.old;
    broadcast(m);
    bank[control.page].locked := false;
    undefine control;
    control.state := C_IDLE;
  else
    m.is_end := false;
    m.refused := false;
    m.old := count;
    m.count := count + STEP;
    broadcast(m);
    control.old := count;
    control.state := C_WAIT_DONE;
    for p: part_t do
      control.done[p] := false;
    endfor;
  endif;
endrule;

rule "top ends rebase"
  control.state = C_WAIT_DONE
  & (forall p: part_t do control.done[p] endforall)
  & inboxes_free()
==>
var
  m: message_r;
begin
  assert bank[control.page].valid & bank[control.page].locked "rebase lost its counter";
  bank[control.page].count := control.old + STEP;
  bank[control.page].dirty := true;
  m.is_end := true;
  m.refused := false;
  m.page := control.page;
  m.count := control.old + STEP;
  undefine m.old;
  broadcast(m);

  -- held lookups are answered only after this point
  bank[control.page].locked := false;
  undefine control;
  control.state := C_IDLE;
endrule;

-- Start state after the initialization walk

startstate
begin
  for p: part_t do
    undefine part[p];
    for e: entry_t do
      clear_entry(part[p].entry[e]);
      part[p].reply[e].valid := false;
    endfor;
    part[p].length := 0;
    for page: page_t do
      part[p].buffer_valid[page] := false;
      part[p].held[page] := false;
      for l: line_t do
        part[p].delta[page][l] := 0;
        memory[p][page][l].mark := UNWRITTEN;
        undefine memory[p][page][l].version;
        ghost[p][page][l].poison := true;
        undefine last_signed[p][page][l];
      endfor;
    endfor;
    part[p].rebase_ask := false;
    part[p].queue_length := 0;
    part[p].inbox_length := 0;
    part[p].agent.state := IDLE;
    part[p].budget := BUDGET;
  endfor;

  for b: page_t do
    undefine bank[b];
    bank[b].valid := false;
    bank[b].dirty := false;
    bank[b].filling := false;
    bank[b].locked := false;
    for p: part_t do
      for e: entry_t do
        bank[b].lookup[p][e] := false;
      endfor;
    endfor;
    pending[b] := false;
    stored_count[b] := 0;
  endfor;

  undefine control;
  control.state := C_IDLE;
end;

-- Ownership

invariant "one page locked, by the rebase in progress"
  forall b: page_t do
    bank[b].locked -> (control.state != C_IDLE & control.page = b)
  endforall
  & (control.state != C_IDLE -> bank[control.page].locked);

invariant "agent works only for the rebase in progress"
  forall p: part_t do
    part[p].agent.state != IDLE
      -> (control.state = C_WAIT_DONE & control.page = part[p].agent.page & !control.done[p])
  endforall;

invariant "page held only until its end arrives"
  forall p: part_t do forall page: page_t do
    part[p].held[page]
      -> ((control.state = C_WAIT_DONE & control.page = page)
          | exists i: 0..INBOX-1 do
              i < part[p].inbox_length & part[p].inbox[i].is_end & part[p].inbox[i].page = page
            endexists)
  endforall endforall;

invariant "buffered counter matches the bank"
  forall p: part_t do forall page: page_t do
    (part[p].buffer_valid[page] & bank[page].valid & !part[p].held[page]
     & control.state = C_IDLE)
      -> part[p].buffer_count[page] = bank[page].count
  endforall endforall;
