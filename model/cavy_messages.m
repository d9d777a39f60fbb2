-- Cavy-RF clause, bank, texture and export messages
--
-- Dispatch, the sequencer, the register banks, the ALU, the group memory, the
-- texture unit and the export port trade messages with no notion of time, and
-- the checker explores all the orders that the protocol allows. Each scenario
-- gives two wavefronts a short program, and each read is compared with a replay
-- of the program of its wavefront. A message that its receiver does not expect
-- in its state is an error.

const
  WAVES: 2;
  REGS: 2;
  COMPS: 2;
  WORDS: 3;
  SOURCES: 3;
  QUEUE_DEPTH: 2;
  WRITE_IDS: 4;
  FETCH_DEPTH: 2;
  WRITE_BUFFER_DEPTH: 2;
  GM_CREDITS: 2;
  READ_SLOTS: 3;
  ALU_SLOTS: 2;
  RESULT_SLOTS: 2;
  TEX_WORDS: 4;
  TAG_ERRORS: 1;
  SCENARIOS: 5;

  -- When true, a write-register or buffered row waits for every ALU row of
  -- its own bank row still on its way, as proposed in doc/models.rst.
  ROW_GUARD: false;

type
  wave_t: 0..WAVES-1;
  reg_t: 0..REGS-1;
  comp_t: 0..COMPS-1;
  seq_t: 0..WORDS-1;
  count_t: 0..WORDS;
  value_t: 0..WORDS;
  id_t: 0..WRITE_IDS-1;
  slot_t: 0..SOURCES-1;
  ctx_t: 0..1;
  scenario_t: 0..SCENARIOS-1;
  dreg_t: 0..REGS;

  queue_t: enum { Q_ALU0, Q_ALU1, Q_TEX, Q_GM, Q_EXP };
  kind_t: enum { K_NONE, K_ALU, K_TEX, K_LOAD, K_STORE, K_EXPORT };
  message_t: enum { M_CLAUSE, M_READ, M_BEAT, M_ROW, M_REQUEST };

  field_t: record
    used: boolean;
    r: reg_t;
    c: comp_t;
  end;

  word_t: record
    kind: kind_t;
    ctx: ctx_t;
    src: array [slot_t] of field_t;
    dst: array [comp_t] of field_t;
  end;

  message: record
    kind: message_t;
    wave: wave_t;
    seq: seq_t;
    r: reg_t;
    c: comp_t;
    value: value_t;
    good: boolean;
    load: boolean;
  end;

  name_t: record
    wave: wave_t;
    seq: seq_t;
  end;

  result_t: record
    wave: wave_t;
    seq: seq_t;
    r: reg_t;
    ahead: boolean;
  end;

  entry_t: record
    wave: wave_t;
    seq: seq_t;
    r: reg_t;
    c: comp_t;
  end;

  waiting_t: record
    wave: wave_t;
    seq: seq_t;
    waits: array [id_t] of boolean;
  end;

  fetch_t: record
    wave: wave_t;
    seq: seq_t;
    done: array [comp_t] of boolean;
  end;

  export_t: record
    wave: wave_t;
    seq: seq_t;
    captured: array [comp_t] of boolean;
    left: array [comp_t] of boolean;
  end;

var
  scenario: scenario_t;
  program: array [wave_t] of array [seq_t] of word_t;

  -- dispatch
  offered: array [wave_t] of count_t;
  clause: message;

  -- scoreboard and queues
  entry: array [id_t] of entry_t;
  queue: array [queue_t] of record
    count: 0..QUEUE_DEPTH;
    slot: array [0..QUEUE_DEPTH-1] of waiting_t;
  end;
  issued: array [wave_t] of count_t;
  holding: record
    wave: wave_t;
    seq: seq_t;
    step: 1..REGS-1;
  end;
  need: array [wave_t] of array [seq_t] of 0..SOURCES;

  -- banks and ALU
  reads: array [comp_t] of record
    count: 0..READ_SLOTS;
    slot: array [0..READ_SLOTS-1] of message;
  end;
  bank: array [wave_t] of array [reg_t] of array [comp_t] of value_t;
  landed: array [wave_t] of array [reg_t] of array [comp_t] of count_t;
  executed: record
    count: 0..ALU_SLOTS;
    slot: array [0..ALU_SLOTS-1] of name_t;
  end;
  results: array [comp_t] of record
    count: 0..RESULT_SLOTS;
    slot: array [0..RESULT_SLOTS-1] of result_t;
  end;
  wr: message;
  buffer: array [comp_t] of record
    count: 0..WRITE_BUFFER_DEPTH;
    slot: array [0..WRITE_BUFFER_DEPTH-1] of message;
  end;

  -- texture unit and texture port
  requested: record
    count: 0..TEX_WORDS;
    slot: array [0..TEX_WORDS-1] of name_t;
  end;
  sent: array [comp_t] of boolean;
  beat: message;
  open: record
    count: 0..FETCH_DEPTH;
    slot: array [0..FETCH_DEPTH-1] of fetch_t;
  end;
  dropped: array [wave_t] of array [seq_t] of array [comp_t] of boolean;
  tag_errors: 0..TAG_ERRORS;

  -- group memory
  gm: record
    count: 0..GM_CREDITS;
    slot: array [0..GM_CREDITS-1] of message;
  end;
  gm_contents: array [wave_t] of value_t;
  return_row: message;

  -- export
  export_buffer: export_t;

-- word builders

function reg(r: reg_t; c: comp_t): field_t;
var f: field_t;
begin
  f.used := true; f.r := r; f.c := c;
  return f;
end;

function none(): field_t;
var f: field_t;
begin
  f.used := false; f.r := 0; f.c := 0;
  return f;
end;

function blank(): word_t;
var x: word_t;
begin
  x.kind := K_NONE; x.ctx := 0;
  for j: slot_t do x.src[j] := none(); end;
  for c: comp_t do x.dst[c] := none(); x.dst[c].c := c; end;
  return x;
end;

function alu(ctx: ctx_t; a: field_t; b: field_t; s: field_t; dx: dreg_t; dy: dreg_t): word_t;
var x: word_t;
begin
  x := blank();
  x.kind := K_ALU; x.ctx := ctx;
  x.src[0] := a; x.src[1] := b; x.src[2] := s;
  if dx < REGS then x.dst[0] := reg(dx, 0); end;
  if dy < REGS then x.dst[1] := reg(dy, 1); end;
  return x;
end;

function tex(r: reg_t; mx: boolean; my: boolean): word_t;
var x: word_t;
begin
  x := blank();
  x.kind := K_TEX;
  if mx then x.dst[0] := reg(r, 0); end;
  if my then x.dst[1] := reg(r, 1); end;
  return x;
end;

function load(ar: reg_t; ac: comp_t; dr: reg_t; dc: comp_t): word_t;
var x: word_t;
begin
  x := blank();
  x.kind := K_LOAD;
  x.src[0] := reg(ar, ac);
  x.dst[dc] := reg(dr, dc);
  return x;
end;

function store(ar: reg_t; ac: comp_t; dr: reg_t; dc: comp_t): word_t;
var x: word_t;
begin
  x := blank();
  x.kind := K_STORE;
  x.src[0] := reg(ar, ac);
  x.src[1] := reg(dr, dc);
  return x;
end;

function export(r: reg_t; mx: boolean; my: boolean): word_t;
var x: word_t;
begin
  x := blank();
  x.kind := K_EXPORT;
  if mx then x.src[0] := reg(r, 0); end;
  if my then x.src[1] := reg(r, 1); end;
  return x;
end;

-- scenario programs

function prog(s: scenario_t; w: wave_t; i: seq_t): word_t;
begin
  -- bundles with two rows of bank x, then fetches overwriting their sources
  if s = 0 then
    if w = 0 then
      if i = 0 then return alu(0, reg(0, 0), reg(1, 0), reg(0, 1), REGS, 0);
      elsif i = 1 then return tex(1, true, true);
      else return export(1, true, true);
      end;
    else
      if i = 0 then return alu(1, reg(0, 0), reg(1, 0), none(), 1, REGS);
      elsif i = 1 then return tex(0, true, false);
      else return export(0, true, false);
      end;
    end;

  -- ALU row, load row and texture beats for bank x while reads keep it busy
  elsif s = 1 then
    if w = 0 then
      if i = 0 then return alu(0, none(), none(), none(), 0, REGS);
      elsif i = 1 then return load(1, 1, 1, 0);
      else return tex(0, true, false);
      end;
    else
      if i = 0 then return alu(0, reg(0, 0), reg(1, 0), none(), REGS, 1);
      elsif i = 1 then return tex(0, true, false);
      else return export(0, true, false);
      end;
    end;

  -- store and load in order, fetch feeding a bundle, exports behind them
  elsif s = 2 then
    if w = 0 then
      if i = 0 then return store(0, 0, 1, 1);
      elsif i = 1 then return load(0, 0, 0, 1);
      else return export(0, true, true);
      end;
    else
      if i = 0 then return tex(1, true, true);
      elsif i = 1 then return alu(0, reg(1, 0), reg(1, 1), none(), 0, REGS);
      else return export(0, true, false);
      end;
    end;

  -- read after write and write after write through bypass and fetch
  elsif s = 3 then
    if w = 0 then
      if i = 0 then return tex(0, true, false);
      elsif i = 1 then return alu(0, reg(0, 0), none(), none(), 0, REGS);
      else return export(0, true, false);
      end;
    else
      if i = 0 then return alu(1, none(), none(), none(), REGS, 1);
      elsif i = 1 then return alu(1, reg(1, 1), none(), none(), REGS, 1);
      else return export(1, false, true);
      end;
    end;

  -- empty fetch, two fetches open, load behind a fetch of its address
  else
    if w = 0 then
      if i = 0 then return tex(0, false, false);
      elsif i = 1 then return tex(1, true, false);
      else return alu(0, reg(1, 0), none(), none(), REGS, 1);
      end;
    else
      if i = 0 then return tex(0, false, true);
      elsif i = 1 then return load(0, 1, 1, 0);
      else return export(1, true, false);
      end;
    end;
  end;
end;

function word(w: wave_t; i: seq_t): word_t;
begin
  return program[w][i];
end;

function length(w: wave_t): count_t;
var n: count_t;
    x: word_t;
begin
  n := 0;
  for i: seq_t do
    x := word(w, i);
    if x.kind != K_NONE then n := i + 1; end;
  end;
  return n;
end;

function queue_of(x: word_t): queue_t;
begin
  switch x.kind
  case K_ALU: if x.ctx = 0 then return Q_ALU0; else return Q_ALU1; end;
  case K_TEX: return Q_TEX;
  case K_LOAD, K_STORE: return Q_GM;
  else return Q_EXP;
  end;
end;

function writes(x: word_t): 0..COMPS;
var n: 0..COMPS;
begin
  n := 0;
  for c: comp_t do
    if x.dst[c].used then n := n + 1; end;
  end;
  return n;
end;

-- rows of one bank that a bundle reads, in source order

function rows(x: word_t; b: comp_t): 0..REGS;
var n: 0..REGS;
begin
  n := 0;
  for r: reg_t do
    if exists j: slot_t do x.src[j].used & x.src[j].r = r & x.src[j].c = b end then
      n := n + 1;
    end;
  end;
  return n;
end;

function row(x: word_t; b: comp_t; k: 0..REGS-1): reg_t;
var first: reg_t;
    have: boolean;
begin
  have := false;
  for j: slot_t do
    if x.src[j].used & x.src[j].c = b then
      if !have then
        first := x.src[j].r;
        have := true;
        if k = 0 then return first; end;
      elsif x.src[j].r != first then
        return x.src[j].r;
      end;
    end;
  end;
  error "row out of range";
  return 0;
end;

function steps(x: word_t): 1..REGS;
var n: 1..REGS;
begin
  n := 1;
  for b: comp_t do
    if rows(x, b) > n then n := rows(x, b); end;
  end;
  return n;
end;

-- program-order replay of one wavefront

function expect_reg(w: wave_t; upto: count_t; r: reg_t; c: comp_t): value_t;
var v: array [reg_t] of array [comp_t] of value_t;
    g: value_t;
    x: word_t;
begin
  for i: reg_t do for k: comp_t do v[i][k] := 0; end; end;
  g := 0;
  for i: seq_t do
    if i < upto then
      x := word(w, i);
      switch x.kind
      case K_ALU:
        for k: comp_t do
          if x.dst[k].used then v[x.dst[k].r][k] := i + 1; end;
        end;
      case K_TEX:
        for k: comp_t do
          if x.dst[k].used & !dropped[w][i][k] then v[x.dst[k].r][k] := i + 1; end;
        end;
      case K_LOAD:
        for k: comp_t do
          if x.dst[k].used then v[x.dst[k].r][k] := g; end;
        end;
      case K_STORE:
        g := v[x.src[1].r][x.src[1].c];
      else
      end;
    end;
  end;
  return v[r][c];
end;

function expect_gm(w: wave_t; upto: count_t): value_t;
var g: value_t;
    x: word_t;
begin
  g := 0;
  for i: seq_t do
    if i < upto then
      x := word(w, i);
      if x.kind = K_STORE then g := expect_reg(w, i, x.src[1].r, x.src[1].c); end;
    end;
  end;
  return g;
end;

-- scoreboard

function free_ids(): 0..WRITE_IDS;
var n: 0..WRITE_IDS;
begin
  n := 0;
  for e: id_t do
    if isundefined(entry[e].wave) then n := n + 1; end;
  end;
  return n;
end;

procedure land(w: wave_t; s: seq_t; c: comp_t);
var found: boolean;
begin
  found := false;
  for e: id_t do
    if !isundefined(entry[e].wave) then
      if entry[e].wave = w & entry[e].seq = s & entry[e].c = c then
        assert !found "two entries for one write";
        found := true;
        undefine entry[e];
        for q: queue_t do
          for k: 0..QUEUE_DEPTH-1 do
            if k < queue[q].count then queue[q].slot[k].waits[e] := false; end;
          end;
        end;
      end;
    end;
  end;
  if !found then error "landing for a write that has no entry"; end;
end;

-- bank contents

procedure write_bank(m: message; b: comp_t);
begin
  if landed[m.wave][m.r][b] > m.seq then
    error "writes of one register component land out of program order";
  end;
  landed[m.wave][m.r][b] := m.seq + 1;
  bank[m.wave][m.r][b] := m.value;
end;

function newest_result(b: comp_t; w: wave_t; r: reg_t): 0..RESULT_SLOTS;
var n: 0..RESULT_SLOTS;
begin
  n := 0;
  for k: 0..RESULT_SLOTS-1 do
    if k < results[b].count then
      if results[b].slot[k].wave = w & results[b].slot[k].r = r then n := k + 1; end;
    end;
  end;
  return n;
end;

function room(b: comp_t): boolean;
var n: 0..WRITE_BUFFER_DEPTH + 1;
begin
  n := buffer[b].count;
  if !isundefined(wr.kind) then
    if wr.c = b then n := n + 1; end;
  end;
  return n < WRITE_BUFFER_DEPTH;
end;

function row_blocked(m: message; b: comp_t): boolean;
begin
  for k: 0..RESULT_SLOTS-1 do
    if k < results[b].count then
      -- Rows already landed when a load issues are written before the load's
      -- row, because a load takes eight cycles to its bank and such a row four.
      if m.load & results[b].slot[k].ahead then return true; end;
      if ROW_GUARD & results[b].slot[k].wave = m.wave & results[b].slot[k].r = m.r then return true; end;
    end;
  end;
  return false;
end;

-- issue

function reads_fit(x: word_t; k: 0..REGS-1): boolean;
begin
  for b: comp_t do
    if rows(x, b) > k & reads[b].count = READ_SLOTS then return false; end;
  end;
  return true;
end;

procedure send_read(w: wave_t; s: seq_t; r: reg_t; b: comp_t);
var m: message;
begin
  undefine m;
  m.kind := M_READ; m.wave := w; m.seq := s; m.r := r; m.c := b;
  reads[b].slot[reads[b].count] := m;
  reads[b].count := reads[b].count + 1;
end;

procedure command(w: wave_t; s: seq_t; k: 0..REGS-1);
var x: word_t;
begin
  x := word(w, s);
  for b: comp_t do
    if rows(x, b) > k then send_read(w, s, row(x, b, k), b); end;
  end;
end;

procedure execute(w: wave_t; s: seq_t);
begin
  assert executed.count < ALU_SLOTS "ALU overflow";
  executed.slot[executed.count].wave := w;
  executed.slot[executed.count].seq := s;
  executed.count := executed.count + 1;
  issued[w] := issued[w] + 1;
end;

function head_ready(q: queue_t): boolean;
var x: word_t;
    w: wave_t;
begin
  if !isundefined(holding.wave) | queue[q].count = 0 then return false; end;
  w := queue[q].slot[0].wave;
  if queue[q].slot[0].seq != issued[w] then return false; end;
  if exists e: id_t do queue[q].slot[0].waits[e] end then return false; end;
  x := word(w, queue[q].slot[0].seq);
  switch q
  case Q_TEX: return open.count < FETCH_DEPTH;
  case Q_GM: return gm.count < GM_CREDITS & reads[0].count < READ_SLOTS & reads[1].count < READ_SLOTS;
  case Q_EXP: return isundefined(export_buffer.wave) & reads[0].count < READ_SLOTS & reads[1].count < READ_SLOTS;
  else return reads_fit(x, 0) & executed.count < ALU_SLOTS;
  end;
end;

procedure issue(q: queue_t);
var x: word_t;
    w: wave_t;
    s: seq_t;
    n: 0..SOURCES;
    m: message;
begin
  w := queue[q].slot[0].wave;
  s := queue[q].slot[0].seq;
  x := word(w, s);
  for k: 0..QUEUE_DEPTH-2 do
    if k + 1 < queue[q].count then queue[q].slot[k] := queue[q].slot[k + 1]; end;
  end;
  undefine queue[q].slot[queue[q].count - 1];
  queue[q].count := queue[q].count - 1;

  switch x.kind
  case K_ALU:
    n := 0;
    for b: comp_t do n := n + rows(x, b); end;
    need[w][s] := n;
    command(w, s, 0);
    if steps(x) > 1 then
      holding.wave := w; holding.seq := s; holding.step := 1;
    else
      execute(w, s);
    end;

  case K_TEX:
    if writes(x) > 0 then
      open.slot[open.count].wave := w;
      open.slot[open.count].seq := s;
      for c: comp_t do open.slot[open.count].done[c] := !x.dst[c].used; end;
      open.count := open.count + 1;
    end;
    issued[w] := issued[w] + 1;

  case K_LOAD, K_STORE:
    n := 0;
    for j: slot_t do
      if x.src[j].used then send_read(w, s, x.src[j].r, x.src[j].c); n := n + 1; end;
    end;
    need[w][s] := n;
    undefine m;
    m.kind := M_REQUEST; m.wave := w; m.seq := s; m.load := x.kind = K_LOAD;
    gm.slot[gm.count] := m;
    gm.count := gm.count + 1;
    if x.kind = K_LOAD then
      for b: comp_t do
        for k: 0..RESULT_SLOTS-1 do
          if k < results[b].count then results[b].slot[k].ahead := true; end;
        end;
      end;
    end;
    issued[w] := issued[w] + 1;

  case K_EXPORT:
    n := 0;
    export_buffer.wave := w; export_buffer.seq := s;
    for c: comp_t do
      export_buffer.captured[c] := false;
      export_buffer.left[c] := x.src[c].used;
      if x.src[c].used then send_read(w, s, x.src[c].r, c); n := n + 1; end;
    end;
    need[w][s] := n;
    if n = 0 then undefine export_buffer; end;
    issued[w] := issued[w] + 1;

  else
    error "issue of an empty word";
  end;
end;

-- completion

function finished(): boolean;
begin
  return (forall w: wave_t do offered[w] = length(w) & issued[w] = length(w) end)
    & isundefined(clause.kind)
    & (forall q: queue_t do queue[q].count = 0 end)
    & isundefined(holding.wave)
    & (forall b: comp_t do reads[b].count = 0 & results[b].count = 0 & buffer[b].count = 0 end)
    & executed.count = 0
    & isundefined(wr.kind)
    & requested.count = 0 & isundefined(beat.kind) & open.count = 0
    & gm.count = 0 & isundefined(return_row.kind)
    & isundefined(export_buffer.wave)
    & free_ids() = WRITE_IDS;
end;

ruleset s: scenario_t do
  startstate "reset"
  begin
    scenario := s;
    for w: wave_t do
      for i: seq_t do program[w][i] := prog(s, w, i); end;
    end;
    undefine clause;
    undefine entry;
    for q: queue_t do
      queue[q].count := 0;
      undefine queue[q].slot;
    end;
    undefine holding;
    for w: wave_t do
      offered[w] := 0;
      issued[w] := 0;
      gm_contents[w] := 0;
      for i: seq_t do
        need[w][i] := 0;
        for c: comp_t do dropped[w][i][c] := false; end;
      end;
      for r: reg_t do
        for c: comp_t do
          bank[w][r][c] := 0;
          landed[w][r][c] := 0;
        end;
      end;
    end;
    for b: comp_t do
      reads[b].count := 0; undefine reads[b].slot;
      results[b].count := 0; undefine results[b].slot;
      buffer[b].count := 0; undefine buffer[b].slot;
      sent[b] := false;
    end;
    executed.count := 0; undefine executed.slot;
    undefine wr;
    requested.count := 0; undefine requested.slot;
    undefine beat;
    open.count := 0; undefine open.slot;
    tag_errors := 0;
    gm.count := 0; undefine gm.slot;
    undefine return_row;
    undefine export_buffer;
  end;
end;

-- dispatch

ruleset w: wave_t do
  rule "dispatch raises disp_valid"
    isundefined(clause.kind) & offered[w] < length(w)
  ==>
  begin
    clause.kind := M_CLAUSE;
    clause.wave := w;
    clause.seq := offered[w];
    offered[w] := offered[w] + 1;
  end;
end;

rule "sequencer takes the clause word"
  !isundefined(clause.kind)
  & queue[queue_of(word(clause.wave, clause.seq))].count < QUEUE_DEPTH
  & free_ids() >= writes(word(clause.wave, clause.seq))
==>
var x: word_t;
    q: queue_t;
    t: waiting_t;
    w: wave_t;
    taken: boolean;
begin
  if clause.kind != M_CLAUSE then error "unexpected message on the clause port"; end;
  w := clause.wave;
  x := word(w, clause.seq);
  q := queue_of(x);

  t.wave := w;
  t.seq := clause.seq;
  for e: id_t do
    t.waits[e] := false;
    if !isundefined(entry[e].wave) then
      if entry[e].wave = w then
        for j: slot_t do
          if x.src[j].used & x.src[j].r = entry[e].r & x.src[j].c = entry[e].c then t.waits[e] := true; end;
        end;
        for c: comp_t do
          if x.dst[c].used & x.dst[c].r = entry[e].r & c = entry[e].c then t.waits[e] := true; end;
        end;
      end;
    end;
  end;

  for c: comp_t do
    taken := !x.dst[c].used;
    for e: id_t do
      if !taken & isundefined(entry[e].wave) then
        entry[e].wave := w; entry[e].seq := clause.seq;
        entry[e].r := x.dst[c].r; entry[e].c := c;
        taken := true;
      end;
    end;
  end;

  queue[q].slot[queue[q].count] := t;
  queue[q].count := queue[q].count + 1;

  if x.kind = K_TEX & writes(x) > 0 then
    assert requested.count < TEX_WORDS "texture request overflow";
    requested.slot[requested.count].wave := w;
    requested.slot[requested.count].seq := clause.seq;
    requested.count := requested.count + 1;
  end;
  undefine clause;
end;

-- pick and issue

ruleset q: queue_t do
  rule "sequencer issues a queue head"
    head_ready(q)
  ==>
  begin
    issue(q);
  end;
end;

rule "multi-row bundle issues its next command"
  !isundefined(holding.wave) & reads_fit(word(holding.wave, holding.seq), holding.step)
==>
var x: word_t;
begin
  x := word(holding.wave, holding.seq);
  command(holding.wave, holding.seq, holding.step);
  if holding.step + 1 < steps(x) then
    holding.step := holding.step + 1;
  else
    execute(holding.wave, holding.seq);
    undefine holding;
  end;
end;

-- bank ports

ruleset b: comp_t do
  rule "bank answers a read"
    reads[b].count > 0
  ==>
  var m: message;
      v: value_t;
      k: 0..RESULT_SLOTS;
      x: word_t;
  begin
    m := reads[b].slot[0];
    for i: 0..READ_SLOTS-2 do
      if i + 1 < reads[b].count then reads[b].slot[i] := reads[b].slot[i + 1]; end;
    end;
    undefine reads[b].slot[reads[b].count - 1];
    reads[b].count := reads[b].count - 1;
    if m.kind != M_READ then error "unexpected message at a bank read port"; end;

    k := newest_result(b, m.wave, m.r);
    if k > 0 then
      v := results[b].slot[k - 1].seq + 1;
    else
      v := bank[m.wave][m.r][b];
    end;
    if v != expect_reg(m.wave, m.seq, m.r, b) then error "read returns a wrong value"; end;

    if need[m.wave][m.seq] = 0 then error "read data for a word that expects none"; end;
    need[m.wave][m.seq] := need[m.wave][m.seq] - 1;
    x := word(m.wave, m.seq);
    switch x.kind
    case K_ALU:
    case K_EXPORT:
      if isundefined(export_buffer.wave) then error "export row with no export open"; end;
      if export_buffer.wave != m.wave | export_buffer.seq != m.seq | export_buffer.captured[b] then error "unexpected export row"; end;
      export_buffer.captured[b] := true;
    case K_LOAD, K_STORE:
      if x.src[1].used & x.src[1].c = b & x.src[1].r = m.r then
        for i: 0..GM_CREDITS-1 do
          if i < gm.count then
            if gm.slot[i].wave = m.wave & gm.slot[i].seq = m.seq then gm.slot[i].value := v; end;
          end;
        end;
      end;
    else
      error "read for a word that reads nothing";
    end;
  end;

  rule "bank writes an ALU row"
    reads[b].count = 0 & results[b].count > 0
  ==>
  var t: result_t;
      m: message;
  begin
    t := results[b].slot[0];
    for i: 0..RESULT_SLOTS-2 do
      if i + 1 < results[b].count then results[b].slot[i] := results[b].slot[i + 1]; end;
    end;
    undefine results[b].slot[results[b].count - 1];
    results[b].count := results[b].count - 1;
    undefine m;
    m.kind := M_ROW; m.wave := t.wave; m.seq := t.seq; m.r := t.r; m.c := b; m.value := t.seq + 1;
    write_bank(m, b);
  end;

  rule "bank writes the oldest buffered row"
    reads[b].count = 0 & buffer[b].count > 0 & !row_blocked(buffer[b].slot[0], b)
  ==>
  var m: message;
  begin
    m := buffer[b].slot[0];
    for i: 0..WRITE_BUFFER_DEPTH-2 do
      if i + 1 < buffer[b].count then buffer[b].slot[i] := buffer[b].slot[i + 1]; end;
    end;
    undefine buffer[b].slot[buffer[b].count - 1];
    buffer[b].count := buffer[b].count - 1;
    if m.kind != M_ROW then error "unexpected message in a write buffer"; end;
    write_bank(m, b);
    land(m.wave, m.seq, b);
  end;

  rule "bank writes the write register"
    !isundefined(wr.kind) & wr.c = b & reads[b].count = 0 & buffer[b].count = 0 & !row_blocked(wr, b)
  ==>
  begin
    if wr.kind != M_ROW then error "unexpected message in the write register"; end;
    write_bank(wr, b);
    land(wr.wave, wr.seq, b);
    undefine wr;
  end;

  rule "write register row goes to the buffer"
    !isundefined(wr.kind) & wr.c = b
  ==>
  begin
    if buffer[b].count = WRITE_BUFFER_DEPTH then error "write buffer overflow, row lost"; end;
    buffer[b].slot[buffer[b].count] := wr;
    buffer[b].count := buffer[b].count + 1;
    undefine wr;
  end;
end;

-- ALU

rule "ALU returns the oldest bundle's result"
  executed.count > 0
  & need[executed.slot[0].wave][executed.slot[0].seq] = 0
  & (forall b: comp_t do reads[b].count = 0 & results[b].count < RESULT_SLOTS end)
==>
var x: word_t;
    w: wave_t;
    s: seq_t;
begin
  w := executed.slot[0].wave;
  s := executed.slot[0].seq;
  x := word(w, s);
  if x.kind != K_ALU then error "result for a word that is not a bundle"; end;
  for i: 0..ALU_SLOTS-2 do
    if i + 1 < executed.count then executed.slot[i] := executed.slot[i + 1]; end;
  end;
  undefine executed.slot[executed.count - 1];
  executed.count := executed.count - 1;

  for c: comp_t do
    if x.dst[c].used then
      land(w, s, c);
      results[c].slot[results[c].count].wave := w;
      results[c].slot[results[c].count].seq := s;
      results[c].slot[results[c].count].r := x.dst[c].r;
      results[c].slot[results[c].count].ahead := false;
      results[c].count := results[c].count + 1;
    end;
  end;
end;

-- texture unit

ruleset good: boolean do
  rule "texture unit raises tex_valid"
    isundefined(beat.kind) & requested.count > 0 & (good | tag_errors < TAG_ERRORS)
  ==>
  var x: word_t;
      w: wave_t;
      s: seq_t;
      c: comp_t;
      found: boolean;
  begin
    w := requested.slot[0].wave;
    s := requested.slot[0].seq;
    x := word(w, s);
    found := false;
    for k: comp_t do
      if !found & x.dst[k].used & !sent[k] then c := k; found := true; end;
    end;
    assert found "texture request with nothing to send";
    beat.kind := M_BEAT; beat.wave := w; beat.seq := s;
    beat.r := x.dst[c].r; beat.c := c; beat.good := good;
    if !good then tag_errors := tag_errors + 1; end;
    sent[c] := true;
    if forall k: comp_t do !x.dst[k].used | sent[k] end then
      for k: comp_t do sent[k] := false; end;
      for i: 0..TEX_WORDS-2 do
        if i + 1 < requested.count then requested.slot[i] := requested.slot[i + 1]; end;
      end;
      undefine requested.slot[requested.count - 1];
      requested.count := requested.count - 1;
    end;
  end;
end;

rule "texture port takes the beat"
  !isundefined(beat.kind) & open.count > 0 & isundefined(wr.kind) & room(beat.c)
==>
var f: fetch_t;
    c: comp_t;
    found: boolean;
begin
  if beat.kind != M_BEAT then error "unexpected message at the texture port"; end;
  f := open.slot[0];
  found := false;
  for k: comp_t do
    if !found & !f.done[k] then c := k; found := true; end;
  end;
  if !found then error "open fetch with no beat left"; end;
  if beat.wave != f.wave | beat.seq != f.seq | beat.c != c then
    error "beat taken for a fetch that is not the oldest open one";
  end;

  if beat.good then
    wr := beat;
    wr.kind := M_ROW;
    wr.value := beat.seq + 1;
    wr.load := false;
    undefine wr.good;
  else
    dropped[beat.wave][beat.seq][c] := true;
    land(beat.wave, beat.seq, c);
  end;
  undefine beat;

  open.slot[0].done[c] := true;
  if forall k: comp_t do open.slot[0].done[k] end then
    for i: 0..FETCH_DEPTH-2 do
      if i + 1 < open.count then open.slot[i] := open.slot[i + 1]; end;
    end;
    undefine open.slot[open.count - 1];
    open.count := open.count - 1;
  end;
end;

-- group memory

rule "group memory grants the oldest word"
  gm.count > 0
  & need[gm.slot[0].wave][gm.slot[0].seq] = 0
  & (!gm.slot[0].load | isundefined(return_row.kind))
==>
var m: message;
    x: word_t;
begin
  m := gm.slot[0];
  for i: 0..GM_CREDITS-2 do
    if i + 1 < gm.count then gm.slot[i] := gm.slot[i + 1]; end;
  end;
  undefine gm.slot[gm.count - 1];
  gm.count := gm.count - 1;
  if m.kind != M_REQUEST then error "unexpected message at the group memory"; end;

  x := word(m.wave, m.seq);
  if m.load then
    if gm_contents[m.wave] != expect_gm(m.wave, m.seq) then error "load misses an older store"; end;
    for c: comp_t do
      if x.dst[c].used then
        undefine return_row;
        return_row.kind := M_ROW; return_row.wave := m.wave; return_row.seq := m.seq;
        return_row.r := x.dst[c].r; return_row.c := c; return_row.value := gm_contents[m.wave]; return_row.load := true;
      end;
    end;
  else
    gm_contents[m.wave] := m.value;
  end;
end;

rule "return register sends the load row"
  !isundefined(return_row.kind) & isundefined(wr.kind) & room(return_row.c)
==>
begin
  if return_row.kind != M_ROW then error "unexpected message in the return register"; end;
  wr := return_row;
  undefine return_row;
end;

-- export port

function export_next(): comp_t;
begin
  for k: comp_t do
    if export_buffer.left[k] then return k; end;
  end;
  error "export buffer with no beat left";
  return 0;
end;

rule "export beat leaves while exp_ready is high"
  !isundefined(export_buffer.wave) & export_buffer.captured[export_next()]
==>
begin
  export_buffer.left[export_next()] := false;
  if forall k: comp_t do !export_buffer.left[k] end then undefine export_buffer; end;
end;

rule "all words retired"
  finished()
==>
begin
end;

-- properties

invariant "finished banks hold the program's last writes"
  finished() ->
    forall w: wave_t do forall r: reg_t do forall c: comp_t do
      bank[w][r][c] = expect_reg(w, WORDS, r, c)
    end end end;

invariant "finished group memory holds the last store"
  finished() -> forall w: wave_t do gm_contents[w] = expect_gm(w, WORDS) end;

liveness "every program retires"
  finished();
