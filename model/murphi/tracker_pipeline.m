-- Tracker and delta pipeline model

const
  ENTRIES: 2;
  PAGES: 2;
  LINES: 2;
  WAYS: 1;
  BUFFERS: 1;
  META_DEPTH: 2;
  BUDGET: 2;
  TRANSFERS: 4 * PAGES * LINES;

  -- A delta of 0..1 and a step of 2 stand in for 0..15 and 16. One rebase
  -- of a page is granted and the next one is refused.
  DELTA_MAX: 1;
  STEP: DELTA_MAX + 1;
  LIMIT: STEP;
  VERSIONS: LIMIT + STEP;

type
  entry_t: 0..ENTRIES-1;
  length_t: 0..ENTRIES;
  page_t: 0..PAGES-1;
  line_t: 0..LINES-1;
  way_t: 0..WAYS-1;
  buffer_t: 0..BUFFERS-1;
  meta_depth_t: 0..META_DEPTH;
  count_t: 0..LIMIT;
  delta_t: 0..DELTA_MAX;
  version_t: 0..VERSIONS-1;
  row_t: array [line_t] of delta_t;

  -- one sector transfer in the ingress, compare or resolve register
  request_r: record
    valid: boolean;
    write: boolean;
    whole: boolean;
    sector: 0..1;
    page: page_t;
    line: line_t;
    join: boolean;
    join_entry: entry_t;
    match: array [entry_t] of boolean;
  end;

  phase_t: enum { FREE, WAIT, PARKED, VERSIONED, OWED };

  entry_r: record
    phase: phase_t;
    write: boolean;
    page: page_t;
    line: line_t;
    open: boolean;
    count: count_t;
    version: version_t;
    poison: boolean;
    asked: boolean;
    requested: boolean;
    after: array [entry_t] of boolean;
    done: boolean;
  end;

  tag_r: record
    valid: boolean;
    page: page_t;
    dirty: boolean;
  end;

  -- delta lookup in flight: the SRAM output of the previous cycle
  look_r: record
    valid: boolean;
    agent: boolean;
    entry: entry_t;
    page: page_t;
    tag: array [way_t] of tag_r;
    row: array [way_t] of row_t;
  end;

  -- row and tag write in flight, written at the end of this cycle
  update_r: record
    valid: boolean;
    way: way_t;
    tag: tag_r;
    row: row_t;
  end;

  fill_r: record
    valid: boolean;
    way: way_t;
    page: page_t;
  end;

  meta_r: record
    write: boolean;
    page: page_t;
    row: row_t;
  end;

  buffer_r: record
    valid: boolean;
    page: page_t;
    count: count_t;
  end;

  reply_r: record
    valid: boolean;
    entry: entry_t;
    page: page_t;
    count: count_t;
  end;

  message_r: record
    valid: boolean;
    is_end: boolean;
    page: page_t;
    old: count_t;
    count: count_t;
    refused: boolean;
  end;

  agent_state_t: enum { A_IDLE, A_DRAIN, A_CLEAR, A_CLEARING, A_DONE };

  agent_r: record
    state: agent_state_t;
    page: page_t;
    old: count_t;
    new: count_t;
  end;

  top_state_t: enum { T_IDLE, T_WAIT_DONE };

var
  -- front end
  front_open: boolean;
  front_write: boolean;
  front_page: page_t;
  front_line: line_t;
  budget: 0..BUDGET;
  shown: request_r;

  -- ingress, compare and resolve
  ingress: request_r;
  compare: request_r;
  resolve: request_r;

  -- tracker
  entry: array [entry_t] of entry_r;
  order: array [entry_t] of entry_t;
  length: length_t;

  -- page-counter buffer
  buffer: array [buffer_t] of buffer_r;
  buffer_next: buffer_t;

  -- delta cache, one set
  tag: array [way_t] of tag_r;
  row: array [way_t] of row_t;
  victim_next: way_t;
  look: look_r;
  update: update_r;
  fill: fill_r;

  held: array [page_t] of boolean;
  agent: agent_r;
  rebase_ask: boolean;
  rebase_page: page_t;
  done_pulse: boolean;

  -- top and DRAM
  lookup: array [entry_t] of boolean;
  lookup_page: array [entry_t] of page_t;
  reply: reply_r;
  message: message_r;
  top_state: top_state_t;
  top_page: page_t;
  top_old: count_t;
  locked: array [page_t] of boolean;
  counter: array [page_t] of count_t;
  meta: array [0..META_DEPTH-1] of meta_r;
  meta_length: meta_depth_t;
  meta_return: boolean;
  meta_row: row_t;
  delta_memory: array [page_t] of row_t;

  -- reference state
  true_delta: array [page_t] of row_t;
  last_signed: array [page_t] of array [line_t] of version_t;
  poisoned: array [page_t] of array [line_t] of boolean;

-- Tracker functions

function live(e: entry_t): boolean;
begin
  return entry[e].phase != FREE & entry[e].phase != OWED;
end;

function placed(e: entry_t): boolean;
begin
  return live(e) & (!isundefined(entry[e].version) | entry[e].poison);
end;

-- An entry may take a version only once every older entry has one
function next_to_assign(e: entry_t): boolean;
var
  k: entry_t;
begin
  for i: entry_t do
    if i < length then
      k := order[i];
      if k = e then
        return true;
      endif;
      if !placed(k) then
        return false;
      endif;
    endif;
  endfor;
  return false;
end;

procedure clear_entry(e: entry_t);
begin
  undefine entry[e];
  entry[e].phase := FREE;
  entry[e].asked := false;
end;

procedure retire(e: entry_t);
var
  at: length_t;
  asked: boolean;
begin
  at := ENTRIES;
  for i: entry_t do
    if i < length then
      if order[i] = e then
        at := i;
      endif;
    endif;
  endfor;
  assert at < length "retired entry not in order";
  for i: entry_t do
    if i >= at & i + 1 < length then
      order[i] := order[i + 1];
    endif;
  endfor;
  length := length - 1;
  undefine order[length];

  for k: entry_t do
    if live(k) then
      entry[k].after[e] := false;
    endif;
  endfor;

  asked := entry[e].asked;
  clear_entry(e);
  if asked then
    entry[e].phase := OWED;
    entry[e].asked := true;
  endif;
end;

function buffer_hit(page: page_t): boolean;
begin
  return exists b: buffer_t do buffer[b].valid & buffer[b].page = page endexists;
end;

function buffer_count(page: page_t): count_t;
begin
  for b: buffer_t do
    if buffer[b].valid & buffer[b].page = page then
      return buffer[b].count;
    endif;
  endfor;
  error "page-counter buffer miss";
  return 0;
end;

procedure buffer_fill(page: page_t; count: count_t);
var
  found: boolean;
begin
  found := false;
  for b: buffer_t do
    if buffer[b].valid & buffer[b].page = page then
      buffer[b].count := count;
      found := true;
    endif;
  endfor;
  if !found then
    buffer[buffer_next].valid := true;
    buffer[buffer_next].page := page;
    buffer[buffer_next].count := count;
    buffer_next := (buffer_next + 1) % BUFFERS;
  endif;
end;

-- Versions of a line must rise strictly, which is stronger than never
-- reusing one
procedure sign(page: page_t; line: line_t; version: version_t);
begin
  if !isundefined(last_signed[page][line]) then
    assert version > last_signed[page][line] "line reuses a version";
  endif;
  last_signed[page][line] := version;
  poisoned[page][line] := false;
end;

procedure meta_push(write: boolean; page: page_t; r: row_t);
begin
  assert meta_length < META_DEPTH "metadata queue overflow";
  undefine meta[meta_length];
  meta[meta_length].write := write;
  meta[meta_length].page := page;
  if write then
    meta[meta_length].row := r;
  endif;
  meta_length := meta_length + 1;
end;

procedure clear_request(var r: request_r);
begin
  undefine r;
  r.valid := false;
end;

-- Delta lookup result, with the row write of this cycle forwarded

procedure evict(w: way_t; t: tag_r; r: row_t);
begin
  if t.valid then
    if t.dirty then
      assert r = true_delta[t.page] "dirty victim row lost an update";
      meta_push(true, t.page, r);
    else
      assert delta_memory[t.page] = true_delta[t.page] "delta lost on eviction of a clean way";
    endif;
  endif;
end;

procedure resolve_lookup(p: update_r);
var
  t: array [way_t] of tag_r;
  r: array [way_t] of row_t;
  hit: boolean;
  w: way_t;
  d: delta_t;
  n: row_t;
  e: entry_t;
begin
  for k: way_t do
    t[k] := look.tag[k];
    r[k] := look.row[k];
    if p.valid & p.way = k then
      t[k] := p.tag;
      r[k] := p.row;
    endif;
  endfor;

  hit := false;
  for k: way_t do
    if t[k].valid & t[k].page = look.page then
      hit := true;
      w := k;
    endif;
  endfor;

  -- miss: write back the victim, then fetch the row
  if !hit then
    if look.agent then
      agent.state := A_CLEAR;
    endif;
    evict(victim_next, t[victim_next], r[victim_next]);
    meta_push(false, look.page, r[victim_next]);
    fill.valid := true;
    fill.way := victim_next;
    fill.page := look.page;
    victim_next := (victim_next + 1) % WAYS;
    return;
  endif;

  assert r[w] = true_delta[look.page] "delta row differs from the updates made";

  -- agent clears the row of its page
  if look.agent then
    for l: line_t do
      n[l] := 0;
      true_delta[look.page][l] := 0;
    endfor;
    update.valid := true;
    update.way := w;
    update.tag := t[w];
    update.tag.dirty := true;
    update.row := n;
    agent.state := A_DONE;
    return;
  endif;

  e := look.entry;
  alias x: entry[e] do
    -- a command of this cycle stops the page
    if held[x.page] | isundefined(x.count) | x.phase != WAIT | !next_to_assign(e) then
      return;
    endif;

    d := r[w][x.line];
    if !x.write then
      x.version := (x.count + d) % VERSIONS;
      if !poisoned[x.page][x.line] & !isundefined(last_signed[x.page][x.line]) then
        assert x.version = last_signed[x.page][x.line] "read version differs from the last write";
      endif;
      x.phase := VERSIONED;
    elsif d = DELTA_MAX then
      x.phase := PARKED;
      if rebase_ask & rebase_page = x.page then
        x.requested := true;
      endif;
    else
      x.version := (x.count + d + 1) % VERSIONS;
      sign(x.page, x.line, x.version);
      x.phase := VERSIONED;
      n := r[w];
      n[x.line] := d + 1;
      true_delta[x.page][x.line] := d + 1;
      update.valid := true;
      update.way := w;
      update.tag := t[w];
      update.tag.dirty := true;
      update.row := n;
    endif;
  endalias;
end;

-- Oldest entry that still needs a version, other than the one in lookup
function lookup_candidate(): length_t;
var
  k: entry_t;
begin
  for i: entry_t do
    if i < length then
      k := order[i];
      if !placed(k) & !(look.valid & !look.agent & look.entry = k) then
        if entry[k].phase = WAIT & !isundefined(entry[k].count) & !held[entry[k].page] then
          return k;
        endif;
        return ENTRIES;
      endif;
    endif;
  endfor;
  return ENTRIES;
end;

-- One clock cycle of the partition

procedure cycle();
var
  pending_update: update_r;
  was_live: array [entry_t] of boolean;
  was_page: array [entry_t] of page_t;
  was_line: array [entry_t] of line_t;
  was_open: array [entry_t] of boolean;
  allocated: boolean;
  joined: boolean;
  target: entry_t;
  free: entry_t;
  found: boolean;
  c: length_t;
  m: message_r;
  x: reply_r;
  was_busy: boolean;
begin
  was_busy := ingress.valid | compare.valid;

  -- take a snapshot for the compare stage
  for e: entry_t do
    was_live[e] := live(e);
    if live(e) then
      was_page[e] := entry[e].page;
      was_line[e] := entry[e].line;
      was_open[e] := entry[e].open;
    endif;
  endfor;

  -- apply a rebase message
  if message.valid then
    m := message;
    undefine message;
    message.valid := false;
    if !m.is_end then
      assert agent.state = A_IDLE & !held[m.page] "unexpected rebase command";
      held[m.page] := true;
      for b: buffer_t do
        if buffer[b].valid & buffer[b].page = m.page then
          undefine buffer[b];
          buffer[b].valid := false;
        endif;
      endfor;
      for e: entry_t do
        if live(e) then
          if entry[e].page = m.page & !placed(e) then
            undefine entry[e].count;
          endif;
        endif;
      endfor;
      agent.state := A_DRAIN;
      agent.page := m.page;
      agent.old := m.old;
      agent.new := m.count;
    elsif m.refused then
      assert !held[m.page] "refused end during a rebase";
      for e: entry_t do
        if entry[e].phase = PARKED & entry[e].page = m.page then
          entry[e].poison := true;
          entry[e].phase := VERSIONED;
          poisoned[entry[e].page][entry[e].line] := true;
        endif;
      endfor;
    else
      assert held[m.page] & agent.state = A_IDLE "unexpected rebase end";
      held[m.page] := false;
      for e: entry_t do
        if live(e) then
          if entry[e].page = m.page & !placed(e) then
            entry[e].count := m.count;
            entry[e].phase := WAIT;
            entry[e].requested := false;
          endif;
        endif;
      endfor;
    endif;
  endif;

  -- take a counter reply
  if reply.valid then
    x := reply;
    undefine reply;
    reply.valid := false;
    assert entry[x.entry].asked "counter reply without a lookup";
    entry[x.entry].asked := false;
    if held[x.page] then
      -- replies for a page under rebase are ignored until its end
    elsif entry[x.entry].phase = WAIT & entry[x.entry].page = x.page
          & isundefined(entry[x.entry].count) then
      entry[x.entry].count := x.count;
      buffer_fill(x.page, x.count);
    endif;
    if entry[x.entry].phase = OWED then
      clear_entry(x.entry);
    endif;
  endif;

  -- share buffered counters
  for e: entry_t do
    if entry[e].phase = WAIT then
      if isundefined(entry[e].count) & !held[entry[e].page] & buffer_hit(entry[e].page) then
        entry[e].count := buffer_count(entry[e].page);
      endif;
    endif;
  endfor;

  -- write the pending row and tag
  pending_update := update;
  if update.valid then
    tag[update.way] := update.tag;
    row[update.way] := update.row;
  endif;
  undefine update;
  update.valid := false;

  -- resolve the lookup read in the previous cycle
  if look.valid then
    resolve_lookup(pending_update);
    undefine look;
    look.valid := false;
  endif;

  -- start a lookup when the port is free
  if !pending_update.valid & !fill.valid & !look.valid then
    if agent.state = A_CLEAR then
      look.valid := true;
      look.agent := true;
      look.page := agent.page;
      agent.state := A_CLEARING;
    else
      c := lookup_candidate();
      if c < ENTRIES then
        look.valid := true;
        look.agent := false;
        look.entry := c;
        look.page := entry[c].page;
      endif;
    endif;
    if look.valid then
      for k: way_t do
        look.tag[k] := tag[k];
        look.row[k] := row[k];
      endfor;
    endif;
  endif;

  -- write a returned row into its way
  if fill.valid & meta_return & !update.valid then
    update.valid := true;
    update.way := fill.way;
    update.tag.valid := true;
    update.tag.page := fill.page;
    update.tag.dirty := false;
    update.row := meta_row;
    undefine fill;
    fill.valid := false;
    meta_return := false;
    undefine meta_row;
  endif;

  -- rebase agent
  if agent.state = A_DRAIN then
    if !(exists e: entry_t do
           placed(e) & entry[e].page = agent.page & !entry[e].done
         endexists) then
      for l: line_t do
        if !poisoned[agent.page][l] & !isundefined(last_signed[agent.page][l]) then
          sign(agent.page, l, agent.new);
        endif;
      endfor;
      agent.state := A_CLEAR;
    endif;
  elsif agent.state = A_DONE then
    done_pulse := true;
    undefine agent;
    agent.state := A_IDLE;
  endif;

  -- send a rebase request for a parked write
  if !rebase_ask then
    for e: entry_t do
      if !rebase_ask & entry[e].phase = PARKED & !entry[e].requested then
        rebase_ask := true;
        rebase_page := entry[e].page;
        entry[e].requested := true;
      endif;
    endfor;
  endif;

  -- retire finished entries
  for e: entry_t do
    if placed(e) then
      if entry[e].done & !entry[e].open then
        retire(e);
      endif;
    endif;
  endfor;

  -- resolve stage
  allocated := false;
  joined := false;
  if resolve.valid then
    if resolve.join then
      assert live(resolve.join_entry) & entry[resolve.join_entry].open "sector 1 joins a closed entry";
      entry[resolve.join_entry].open := false;
      joined := true;
      target := resolve.join_entry;
      clear_request(resolve);
    elsif !held[resolve.page] & exists e: entry_t do entry[e].phase = FREE endexists then
      assert !(resolve.whole & resolve.sector = 1) "line command split over two entries";
      found := false;
      for e: entry_t do
        if !found & entry[e].phase = FREE then
          free := e;
          found := true;
        endif;
      endfor;
      alias n: entry[free] do
        n.phase := WAIT;
        n.write := resolve.write;
        n.page := resolve.page;
        n.line := resolve.line;
        n.open := resolve.whole & resolve.sector = 0;
        n.poison := false;
        n.requested := false;
        n.done := false;
        -- drop match bits of entries that retired, this one included
        for k: entry_t do
          n.after[k] := k != free & resolve.match[k] & live(k);
        endfor;
        if buffer_hit(n.page) then
          n.count := buffer_count(n.page);
        else
          n.asked := true;
          lookup[free] := true;
          lookup_page[free] := n.page;
        endif;
      endalias;
      order[length] := free;
      length := length + 1;
      allocated := true;
      target := free;
      clear_request(resolve);
    endif;
  endif;

  -- compare stage, against the tracker and the resolve stage
  if compare.valid & !resolve.valid then
    resolve := compare;
    clear_request(compare);
    resolve.join := false;
    for k: entry_t do
      resolve.match[k] := was_live[k];
      if was_live[k] then
        resolve.match[k] := was_page[k] = resolve.page & was_line[k] = resolve.line;
      endif;
    endfor;
    if allocated | joined then
      if entry[target].page = resolve.page & entry[target].line = resolve.line then
        resolve.match[target] := true;
        if resolve.whole & resolve.sector = 1 & allocated & entry[target].open then
          resolve.join := true;
          resolve.join_entry := target;
        endif;
      endif;
    endif;
    if resolve.whole & resolve.sector = 1 & !resolve.join then
      for k: entry_t do
        if was_live[k] then
          if resolve.match[k] & was_open[k] then
            resolve.join := true;
            resolve.join_entry := k;
          endif;
        endif;
      endfor;
    endif;
  endif;

  -- ingress register
  if ingress.valid & !compare.valid then
    compare := ingress;
    clear_request(ingress);
  endif;

  -- take the transfer the front end shows
  if shown.valid then
    if shown.whole & shown.sector = 1 then
      assert !ingress.valid "sector 1 of a line command refused";
    endif;
    if !ingress.valid & (!shown.whole | shown.sector = 1 | !was_busy) then
      ingress := shown;
      clear_request(shown);
      if ingress.whole then
        front_open := ingress.sector = 0;
        if ingress.sector = 0 then
          front_write := ingress.write;
          front_page := ingress.page;
          front_line := ingress.line;
        else
          undefine front_write;
          undefine front_page;
          undefine front_line;
        endif;
      endif;
    endif;
  endif;
end;

-- Counter bank, rebase control and DRAM

function can_answer(e: 0..ENTRIES): boolean;
begin
  if e = ENTRIES then
    return true;
  endif;
  return lookup[e] & !locked[lookup_page[e]];
end;

function can_finish(e: entry_t): boolean;
begin
  return placed(e) & !entry[e].done & !entry[e].open
    & !(exists k: entry_t do entry[e].after[k] endexists);
end;

-- Other partitions can overflow a page at any time, so the top may start a
-- rebase of any page that has an entry here. A request from this partition
-- is merged into that choice. Rebases of pages with no entry here are left
-- out, since they only clear a row.
function can_start(page: 0..PAGES): boolean;
begin
  if page = PAGES then
    return true;
  endif;
  return top_state = T_IDLE & !message.valid
    & exists e: entry_t do live(e) & entry[e].page = page endexists;
end;

-- Line work and metadata requests finish in the cycle after they can.
-- Their latency matters to the message model, not here, and a fixed one
-- keeps the run inside five minutes.
procedure environment(start: 0..PAGES);
begin
  -- finish line work
  for e: entry_t do
    if can_finish(e) then
      entry[e].done := true;
    endif;
  endfor;

  -- serve the head of the metadata queue
  if meta_length > 0 & !meta_return then
    if meta[0].write then
      delta_memory[meta[0].page] := meta[0].row;
    else
      meta_return := true;
      meta_row := delta_memory[meta[0].page];
    endif;
    for i: 0..META_DEPTH-1 do
      if i + 1 < meta_length then
        meta[i] := meta[i + 1];
      endif;
    endfor;
    meta_length := meta_length - 1;
    undefine meta[meta_length];
  endif;

  -- take a rebase request
  if rebase_ask then
    rebase_ask := false;
    undefine rebase_page;
  endif;

  -- end a rebase once the agent is done
  if top_state = T_WAIT_DONE & done_pulse & !message.valid then
    done_pulse := false;
    counter[top_page] := top_old + STEP;
    message.valid := true;
    message.is_end := true;
    message.refused := false;
    message.page := top_page;
    message.count := top_old + STEP;
    locked[top_page] := false;
    top_state := T_IDLE;
    undefine top_page;
    undefine top_old;
  endif;

  -- start a rebase, or refuse it at the counter limit
  if start < PAGES then
    message.valid := true;
    message.page := start;
    if counter[start] >= LIMIT then
      message.is_end := true;
      message.refused := true;
      message.count := counter[start];
    else
      locked[start] := true;
      message.is_end := false;
      message.refused := false;
      message.old := counter[start];
      message.count := counter[start] + STEP;
      top_state := T_WAIT_DONE;
      top_page := start;
      top_old := counter[start];
    endif;
  endif;
end;

-- Answer one lookup. The reply arrives in the next cycle, so a reply can
-- be in flight when the command for its page arrives.
procedure answer_lookup(e: entry_t);
begin
  assert !reply.valid "reply register overrun";
  reply.valid := true;
  reply.entry := e;
  reply.page := lookup_page[e];
  reply.count := counter[lookup_page[e]];
  lookup[e] := false;
  undefine lookup_page[e];
end;

function quiet(): boolean;
begin
  return length = 0 & !front_open & !shown.valid & !ingress.valid & !compare.valid & !resolve.valid
    & !look.valid & !update.valid & !fill.valid & meta_length = 0 & !meta_return
    & top_state = T_IDLE & agent.state = A_IDLE & !message.valid & !reply.valid
    & !rebase_ask & !done_pulse
    & forall e: entry_t do entry[e].phase = FREE endforall;
end;

-- The front end may send BUDGET transfers between two points at which the
-- whole model is idle. This bounds how far traffic overlaps and keeps the
-- run inside five minutes.
rule "front end budget renews"
  quiet() & budget < BUDGET
==>
begin
  budget := BUDGET;
endrule;

-- The front end shows one transfer and holds it until it is taken. A
-- transfer is write + 2 whole + 4 (page + PAGES line). Sector 0 of a line
-- command is taken only while the ingress and compare registers are empty,
-- so that its sector 1 always finds the ingress register free.
ruleset code: 0..TRANSFERS-1 do
  rule "front end shows transfer"
    !shown.valid & !front_open
    & (budget >= 2 | ((code / 2) % 2 = 0 & budget >= 1))
  ==>
  begin
    shown.valid := true;
    shown.write := code % 2 = 1;
    shown.whole := (code / 2) % 2 = 1;
    shown.sector := 0;
    shown.page := (code / 4) % PAGES;
    shown.line := (code / 4) / PAGES;
    budget := budget - 1;
    if shown.whole then
      budget := budget - 1;
    endif;
  endrule;
endruleset;

rule "front end shows sector 1"
  !shown.valid & front_open
==>
begin
  shown.valid := true;
  shown.write := front_write;
  shown.whole := true;
  shown.sector := 1;
  shown.page := front_page;
  shown.line := front_line;
endrule;

-- One clock cycle. The environment acts first, then the partition, and
-- the bank answers last.
ruleset answer: 0..ENTRIES; start: 0..PAGES do
  rule "clock"
    can_answer(answer) & can_start(start)
  ==>
  begin
    environment(start);
    cycle();
    if answer < ENTRIES then
      answer_lookup(answer);
    endif;
  endrule;
endruleset;

-- Start state after the initialization walk

startstate
begin
  front_open := false;
  budget := BUDGET;
  clear_request(shown);
  clear_request(ingress);
  clear_request(compare);
  clear_request(resolve);
  for e: entry_t do
    clear_entry(e);
    lookup[e] := false;
  endfor;
  length := 0;
  for b: buffer_t do
    buffer[b].valid := false;
  endfor;
  buffer_next := 0;
  for w: way_t do
    tag[w].valid := false;
    tag[w].dirty := false;
  endfor;
  victim_next := 0;
  look.valid := false;
  update.valid := false;
  fill.valid := false;
  agent.state := A_IDLE;
  rebase_ask := false;
  done_pulse := false;
  reply.valid := false;
  message.valid := false;
  top_state := T_IDLE;
  meta_length := 0;
  meta_return := false;
  for page: page_t do
    held[page] := false;
    locked[page] := false;
    counter[page] := 0;
    for l: line_t do
      delta_memory[page][l] := 0;
      true_delta[page][l] := 0;
      poisoned[page][l] := false;
    endfor;
  endfor;
end;

-- Ordering

invariant "every entry is ordered behind older entries of its line"
  forall y: entry_t do forall x: entry_t do
    (live(x) & live(y) & x != y
     & entry[x].page = entry[y].page & entry[x].line = entry[y].line)
      -> (entry[y].after[x] | entry[x].after[y])
  endforall endforall;

invariant "one entry a line waits for sector 1"
  forall y: entry_t do forall x: entry_t do
    (live(x) & live(y) & x != y & entry[x].open & entry[y].open)
      -> !(entry[x].page = entry[y].page & entry[x].line = entry[y].line)
  endforall endforall;

invariant "lock held through the rebase"
  top_state = T_WAIT_DONE -> locked[top_page];
