-- Cavy-RF sequencer pipeline, one rule firing per core clock edge
--
-- Every firing of the clock rule is one edge of clk_core, and every table and
-- pipe register takes its next value from the values before the edge. Dispatch,
-- the texture unit, exp_ready and group memory bank conflicts are free inputs.
-- Reads are compared with a replay of their wavefront's program at the edge at
-- which the bank samples them, or at the command edge when they are bypassed.

const
  WAVES: 2;
  REGS: 2;
  COMPS: 2;
  CONTEXTS: 2;
  WORDS: 4;
  SOURCES: 3;
  QUEUE_DEPTH: 2;
  WRITE_IDS: 4;
  FETCH_DEPTH: 2;
  WRITE_BUFFER_DEPTH: 2;
  GM_CREDITS: 2;
  TAG_ERRORS: 1;
  SCENARIOS: 6;

  -- edges after the command edge
  READ_EDGE: 2;
  ALU_LATENCY: 4;
  WRITE_EDGE: 6 + ALU_LATENCY;
  LAND_EDGE: 6;
  GM_GRANT_EDGE: 5;

  -- 8 in the design, cut so that a short stream of reads outlasts it
  DRAIN_LIMIT: 2;
  MAX_WAIT: DRAIN_LIMIT + WRITE_EDGE + 1;

  -- When true, a write-register or buffered row waits for every ALU row of
  -- its own bank row still in the calendar, as proposed in doc/models.rst.
  ROW_GUARD: false;

type
  wave_t: 0..WAVES-1;
  reg_t: 0..REGS-1;
  comp_t: 0..COMPS-1;
  ctx_t: 0..CONTEXTS-1;
  seq_t: 0..WORDS-1;
  count_t: 0..WORDS;
  value_t: 0..WORDS;
  id_t: 0..WRITE_IDS-1;
  slot_t: 0..SOURCES-1;
  age_t: 0..WRITE_EDGE-1;
  step_t: 0..REGS-1;
  wait_t: 0..MAX_WAIT+1;
  scenario_t: 0..SCENARIOS-1;
  dest_t: 0..REGS+1;

  queue_t: enum { Q_ALU0, Q_ALU1, Q_TEX, Q_GM, Q_EXP };
  kind_t: enum { K_NONE, K_ALU, K_TEX, K_LOAD, K_STORE, K_EXPORT };
  place_t: enum { P_NONE, P_REG, P_TEMP };

  field_t: record
    place: place_t;
    r: reg_t;
    c: comp_t;
  end;

  word_t: record
    kind: kind_t;
    ctx: ctx_t;
    src: array [slot_t] of field_t;
    dst: array [comp_t] of field_t;
  end;

  name_t: record
    wave: wave_t;
    seq: seq_t;
  end;

  entry_t: record
    wave: wave_t;
    seq: seq_t;
    place: place_t;
    ctx: ctx_t;
    r: reg_t;
    c: comp_t;
  end;

  waiting_t: record
    wave: wave_t;
    seq: seq_t;
    waits: array [id_t] of boolean;
  end;

  read_t: record
    wave: wave_t;
    seq: seq_t;
    r: reg_t;
    checked: boolean;
  end;

  row_t: record
    wave: wave_t;
    seq: seq_t;
    r: reg_t;
    c: comp_t;
    value: value_t;
    load: boolean;
    waited: wait_t;
  end;

  fetch_t: record
    wave: wave_t;
    seq: seq_t;
    done: array [comp_t] of boolean;
  end;

  beat_t: record
    wave: wave_t;
    seq: seq_t;
    c: comp_t;
    good: boolean;
  end;

  gm_t: record
    wave: wave_t;
    seq: seq_t;
    load: boolean;
    age: 0..GM_GRANT_EDGE;
    late: boolean;
    value: value_t;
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

  -- dispatch and input register
  offered: array [wave_t] of count_t;
  offer: name_t;
  input_word: name_t;

  -- scoreboard, queues and pick
  entry: array [id_t] of entry_t;
  queue: array [queue_t] of record
    count: 0..QUEUE_DEPTH;
    slot: array [0..QUEUE_DEPTH-1] of waiting_t;
  end;
  issued: array [wave_t] of count_t;
  hold: record
    wave: wave_t;
    seq: seq_t;
    step: step_t;
    skip: array [comp_t] of boolean;
  end;
  last_ctx: ctx_t;
  next_other: 0..2;
  alu_wins: 0..3;

  -- calendar, ALU pipe, banks and temporaries
  pipe: array [age_t] of name_t;
  ordered: array [comp_t] of array [1..READ_EDGE] of read_t;
  bank: array [wave_t] of array [reg_t] of array [comp_t] of value_t;
  landed: array [wave_t] of array [reg_t] of array [comp_t] of count_t;
  temp: array [ctx_t] of array [comp_t] of value_t;

  -- write register and buffers
  wr: row_t;
  buffer: array [comp_t] of record
    count: 0..WRITE_BUFFER_DEPTH;
    slot: array [0..WRITE_BUFFER_DEPTH-1] of row_t;
  end;

  -- texture
  requested: record
    count: 0..WAVES*WORDS;
    slot: array [0..WAVES*WORDS-1] of name_t;
  end;
  sent: array [comp_t] of boolean;
  beat: beat_t;
  open: record
    count: 0..FETCH_DEPTH;
    slot: array [0..FETCH_DEPTH-1] of fetch_t;
  end;
  dropped: array [wave_t] of array [seq_t] of array [comp_t] of boolean;
  tag_errors: 0..TAG_ERRORS;

  -- group memory
  gm: record
    count: 0..GM_CREDITS;
    slot: array [0..GM_CREDITS-1] of gm_t;
  end;
  gm_contents: array [wave_t] of value_t;
  return_row: row_t;
  return_delay: 0..1;

  -- export
  export_buffer: export_t;

  -- toggles once every program has retired, so only a stuck pipeline stutters
  idle: boolean;

-- word builders

function reg(r: reg_t; c: comp_t): field_t;
var f: field_t;
begin
  f.place := P_REG; f.r := r; f.c := c;
  return f;
end;

function temporary(c: comp_t): field_t;
var f: field_t;
begin
  f.place := P_TEMP; f.r := 0; f.c := c;
  return f;
end;

function none(): field_t;
var f: field_t;
begin
  f.place := P_NONE; f.r := 0; f.c := 0;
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

-- destination code: a register number, REGS for the temporary, REGS + 1 for none
function alu(ctx: ctx_t; a: field_t; b: field_t; s: field_t; dx: dest_t; dy: dest_t): word_t;
var x: word_t;
begin
  x := blank();
  x.kind := K_ALU; x.ctx := ctx;
  x.src[0] := a; x.src[1] := b; x.src[2] := s;
  if dx < REGS then x.dst[0] := reg(dx, 0); elsif dx = REGS then x.dst[0] := temporary(0); end;
  if dy < REGS then x.dst[1] := reg(dy, 1); elsif dy = REGS then x.dst[1] := temporary(1); end;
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

-- scenario programs, the temporaries of context w used by wavefront w only

function prog(s: scenario_t; w: wave_t; i: seq_t): word_t;
begin
  -- bundles with two rows of bank x, then fetches overwriting their sources
  if s = 0 then
    if w = 0 then
      if i = 0 then return alu(0, reg(0, 0), reg(1, 0), reg(0, 1), REGS + 1, 0);
      elsif i = 1 then return tex(1, true, true);
      elsif i = 2 then return export(1, true, true);
      else return blank();
      end;
    else
      if i = 0 then return alu(1, reg(0, 0), reg(1, 0), reg(1, 1), 1, REGS + 1);
      elsif i = 1 then return tex(0, true, false);
      elsif i = 2 then return export(0, true, false);
      else return blank();
      end;
    end;

  -- ALU row, load row and texture beats for bank x while reads keep it busy
  elsif s = 1 then
    if w = 0 then
      if i = 0 then return alu(0, none(), none(), none(), 0, REGS + 1);
      elsif i = 1 then return load(1, 1, 1, 0);
      elsif i = 2 then return tex(0, true, false);
      else return blank();
      end;
    else
      if i = 0 then return alu(0, reg(0, 0), reg(1, 0), none(), REGS + 1, 1);
      elsif i = 1 then return tex(0, true, false);
      elsif i = 2 then return export(0, true, false);
      else return blank();
      end;
    end;

  -- a stream of bank x reads and ALU rows against a buffered texture row
  elsif s = 2 then
    if w = 0 then
      if i = 0 then return tex(0, true, false);
      elsif i = 1 then return alu(0, none(), none(), none(), 1, REGS + 1);
      elsif i = 2 then return export(0, true, false);
      else return blank();
      end;
    else
      return alu(1, reg(0, 0), reg(1, 0), none(), REGS + 1, REGS + 1);
    end;

  -- result bypass of registers and temporaries at every distance
  elsif s = 3 then
    if w = 0 then
      if i = 0 then return alu(0, none(), none(), none(), 0, REGS);
      elsif i = 1 then return alu(0, reg(0, 0), temporary(1), none(), REGS, REGS);
      elsif i = 2 then return export(0, true, false);
      else return blank();
      end;
    else
      if i = 0 then return alu(1, none(), none(), none(), REGS + 1, 1);
      elsif i = 1 then return alu(1, reg(1, 1), none(), none(), 0, REGS + 1);
      elsif i = 2 then return store(1, 1, 0, 0);
      else return blank();
      end;
    end;

  -- store and load in order, a fetch feeding a bundle, exports behind them
  elsif s = 4 then
    if w = 0 then
      if i = 0 then return store(0, 0, 1, 1);
      elsif i = 1 then return load(0, 0, 0, 1);
      elsif i = 2 then return export(0, true, true);
      else return blank();
      end;
    else
      if i = 0 then return tex(1, true, true);
      elsif i = 1 then return alu(0, reg(1, 0), reg(1, 1), none(), 0, REGS + 1);
      elsif i = 2 then return export(0, true, false);
      else return blank();
      end;
    end;

  -- texture and load rows behind an ALU row of the same register
  else
    if w = 0 then
      if i = 0 then return alu(0, none(), none(), none(), 0, REGS + 1);
      elsif i = 1 then return tex(0, true, false);
      elsif i = 2 then return export(0, true, false);
      else return blank();
      end;
    else
      if i = 0 then return alu(1, none(), none(), none(), REGS + 1, 1);
      elsif i = 1 then return load(0, 0, 1, 1);
      elsif i = 2 then return export(1, false, true);
      else return blank();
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
    if x.dst[c].place != P_NONE then n := n + 1; end;
  end;
  return n;
end;

function writes_bank(x: word_t; b: comp_t): boolean;
begin
  return x.dst[b].place = P_REG;
end;

-- bank rows of a word, in source order

function rows(x: word_t; b: comp_t): 0..REGS;
var n: 0..REGS;
begin
  n := 0;
  for r: reg_t do
    if exists j: slot_t do x.src[j].place = P_REG & x.src[j].r = r & x.src[j].c = b end then
      n := n + 1;
    end;
  end;
  return n;
end;

function row(x: word_t; b: comp_t; k: step_t): reg_t;
var first: reg_t;
    have: boolean;
begin
  have := false;
  for j: slot_t do
    if x.src[j].place = P_REG & x.src[j].c = b then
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
  if x.kind = K_ALU then
    for b: comp_t do
      if rows(x, b) > n then n := rows(x, b); end;
    end;
  end;
  return n;
end;

-- program-order replay

function replay_reg(w: wave_t; upto: count_t; r: reg_t; c: comp_t): value_t;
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
          if x.dst[k].place = P_REG then v[x.dst[k].r][k] := i + 1; end;
        end;
      case K_TEX:
        for k: comp_t do
          if x.dst[k].place = P_REG & !dropped[w][i][k] then v[x.dst[k].r][k] := i + 1; end;
        end;
      case K_LOAD:
        for k: comp_t do
          if x.dst[k].place = P_REG then v[x.dst[k].r][k] := g; end;
        end;
      case K_STORE:
        g := v[x.src[1].r][x.src[1].c];
      else
      end;
    end;
  end;
  return v[r][c];
end;

function replay_gm(w: wave_t; upto: count_t): value_t;
var g: value_t;
    x: word_t;
begin
  g := 0;
  for i: seq_t do
    if i < upto then
      x := word(w, i);
      if x.kind = K_STORE then g := replay_reg(w, i, x.src[1].r, x.src[1].c); end;
    end;
  end;
  return g;
end;

function replay_temp(ctx: ctx_t; upto: count_t; c: comp_t): value_t;
var t: value_t;
    x: word_t;
begin
  t := 0;
  for i: seq_t do
    if i < upto then
      x := word(ctx, i);
      if x.kind = K_ALU & x.dst[c].place = P_TEMP then t := i + 1; end;
    end;
  end;
  return t;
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

function matches(e: id_t; w: wave_t; ctx: ctx_t; f: field_t): boolean;
begin
  if isundefined(entry[e].wave) | f.place != entry[e].place then return false; end;
  if f.place = P_REG then
    return entry[e].wave = w & entry[e].r = f.r & entry[e].c = f.c;
  elsif f.place = P_TEMP then
    return entry[e].ctx = ctx & entry[e].c = f.c;
  end;
  return false;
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

-- write register and buffers

function in_flight(b: comp_t): 0..WRITE_BUFFER_DEPTH + 1;
var n: 0..WRITE_BUFFER_DEPTH + 1;
begin
  n := buffer[b].count;
  if !isundefined(wr.wave) then
    if wr.c = b then n := n + 1; end;
  end;
  return n;
end;

function calendar_holds(b: comp_t; w: wave_t; r: reg_t): boolean;
var x: word_t;
begin
  for a: age_t do
    if !isundefined(pipe[a].wave) then
      x := word(pipe[a].wave, pipe[a].seq);
      if pipe[a].wave = w & x.dst[b].place = P_REG & x.dst[b].r = r then return true; end;
    end;
  end;
  return false;
end;

function row_blocked(m: row_t; b: comp_t): boolean;
begin
  return ROW_GUARD & calendar_holds(b, m.wave, m.r);
end;

procedure write_bank(m: row_t; b: comp_t);
begin
  if landed[m.wave][m.r][b] > m.seq then
    error "writes of one register component land out of program order";
  end;
  landed[m.wave][m.r][b] := m.seq + 1;
  bank[m.wave][m.r][b] := m.value;
end;

function drain_held(b: comp_t): boolean;
begin
  return buffer[b].count > 0 & buffer[b].slot[0].waited >= DRAIN_LIMIT;
end;

-- ALU pipe

function pipe_writes(a: age_t; w: wave_t; ctx: ctx_t; f: field_t): boolean;
var x: word_t;
begin
  if isundefined(pipe[a].wave) then return false; end;
  x := word(pipe[a].wave, pipe[a].seq);
  if f.place = P_REG then
    return pipe[a].wave = w & x.dst[f.c].place = P_REG & x.dst[f.c].r = f.r;
  elsif f.place = P_TEMP then
    return x.ctx = ctx & x.dst[f.c].place = P_TEMP;
  end;
  return false;
end;

function row_due(a: age_t; b: comp_t): boolean;
var x: word_t;
begin
  if isundefined(pipe[a].wave) then return false; end;
  x := word(pipe[a].wave, pipe[a].seq);
  return x.dst[b].place = P_REG;
end;

-- pick

function reads_bank(x: word_t; b: comp_t): boolean;
begin
  return exists j: slot_t do x.src[j].place = P_REG & x.src[j].c = b end;
end;

-- the word's read of bank b in command step k falls on an ALU row
function meets_row(x: word_t; b: comp_t; k: step_t): boolean;
begin
  if x.kind = K_ALU then
    if rows(x, b) <= k then return false; end;
  elsif k > 0 | !reads_bank(x, b) then
    return false;
  end;
  return row_due(WRITE_EDGE - READ_EDGE - 1 - k, b);
end;

function candidate(q: queue_t): boolean;
var x: word_t;
    w: wave_t;
begin
  if queue[q].count = 0 then return false; end;
  w := queue[q].slot[0].wave;
  if queue[q].slot[0].seq != issued[w] then return false; end;
  if exists e: id_t do queue[q].slot[0].waits[e] end then return false; end;
  x := word(w, queue[q].slot[0].seq);

  for b: comp_t do
    if drain_held(b) & (reads_bank(x, b) | writes_bank(x, b)) then return false; end;
    for k: step_t do
      if k < steps(x) & meets_row(x, b, k) then return false; end;
    end;
  end;

  switch x.kind
  case K_TEX: return open.count < FETCH_DEPTH;
  case K_LOAD, K_STORE: return gm.count < GM_CREDITS;
  case K_EXPORT: return isundefined(export_buffer.wave);
  else return true;
  end;
end;

function other_queue(i: 0..2): queue_t;
begin
  if i = 0 then return Q_TEX; elsif i = 1 then return Q_GM; else return Q_EXP; end;
end;

-- 0 to 4: queue picked, 5: none, 6: the bundle in the issue stage goes on
function pick(): 0..6;
var alu0: boolean;
    alu1: boolean;
    other: boolean;
    i: 0..2;
begin
  if !isundefined(hold.wave) then return 6; end;
  alu0 := candidate(Q_ALU0);
  alu1 := candidate(Q_ALU1);
  other := exists k: 0..2 do candidate(other_queue(k)) end;
  if other & (!(alu0 | alu1) | alu_wins = 3) then
    i := next_other;
    while !candidate(other_queue(i)) do
      if i = 2 then i := 0; else i := i + 1; end;
    end;
    switch other_queue(i)
    case Q_TEX: return 2;
    case Q_GM: return 3;
    else return 4;
    end;
  end;
  if alu0 & alu1 then
    if last_ctx = 0 then return 1; else return 0; end;
  end;
  if alu0 then return 0; end;
  if alu1 then return 1; end;
  return 5;
end;

function queue_index(i: 0..4): queue_t;
begin
  switch i
  case 0: return Q_ALU0;
  case 1: return Q_ALU1;
  case 2: return Q_TEX;
  case 3: return Q_GM;
  else return Q_EXP;
  end;
end;

-- value an operand takes in its word's first command cycle, called after the
-- pipe has moved, or WORDS + 1 when it comes from a bank read
function bypass(w: wave_t; ctx: ctx_t; f: field_t): 0..WORDS + 1;
var t: value_t;
begin
  if pipe_writes(LAND_EDGE, w, ctx, f) then return pipe[LAND_EDGE].seq + 1; end;
  if pipe_writes(LAND_EDGE + 1, w, ctx, f) then return pipe[LAND_EDGE + 1].seq + 1; end;
  if f.place != P_TEMP then return WORDS + 1; end;

  -- temporaries are read after the next two edges, so their writes count
  t := temp[ctx][f.c];
  if pipe_writes(WRITE_EDGE - 1, w, ctx, f) then t := pipe[WRITE_EDGE - 1].seq + 1; end;
  if pipe_writes(WRITE_EDGE - 2, w, ctx, f) then t := pipe[WRITE_EDGE - 2].seq + 1; end;
  return t;
end;

function expected(w: wave_t; s: seq_t; f: field_t): value_t;
var x: word_t;
begin
  if f.place = P_TEMP then
    x := word(w, s);
    return replay_temp(x.ctx, s, f.c);
  end;
  return replay_reg(w, s, f.r, f.c);
end;

-- completion

function finished(): boolean;
begin
  return (forall w: wave_t do offered[w] = length(w) & issued[w] = length(w) end)
    & isundefined(offer.wave) & isundefined(input_word.wave)
    & (forall q: queue_t do queue[q].count = 0 end)
    & isundefined(hold.wave)
    & (forall a: age_t do isundefined(pipe[a].wave) end)
    & (forall b: comp_t do buffer[b].count = 0 & isundefined(ordered[b][1].wave) & isundefined(ordered[b][2].wave) end)
    & isundefined(wr.wave)
    & requested.count = 0 & isundefined(beat.wave) & open.count = 0
    & gm.count = 0 & isundefined(return_row.wave)
    & isundefined(export_buffer.wave)
    & free_ids() = WRITE_IDS;
end;

-- free inputs

function takes_word(): boolean;
var x: word_t;
begin
  if isundefined(input_word.wave) then return true; end;
  x := word(input_word.wave, input_word.seq);
  return queue[queue_of(x)].count < QUEUE_DEPTH & free_ids() >= writes(x);
end;

function load_moves(): boolean;
begin
  return !isundefined(return_row.wave) & return_delay = 0 & in_flight(return_row.c) < WRITE_BUFFER_DEPTH;
end;

function fetch_next(): comp_t;
begin
  for k: comp_t do
    if !open.slot[0].done[k] then return k; end;
  end;
  error "open fetch with no beat left";
  return 0;
end;

-- Load rows take the write register first, because a beat can be held off.
function tex_ready(): boolean;
begin
  return open.count > 0 & !load_moves() & in_flight(fetch_next()) < WRITE_BUFFER_DEPTH;
end;

function export_next(): comp_t;
begin
  for k: comp_t do
    if export_buffer.left[k] then return k; end;
  end;
  error "export buffer with no beat left";
  return 0;
end;

function export_can_leave(): boolean;
begin
  return !isundefined(export_buffer.wave) & export_buffer.captured[export_next()];
end;

-- A load's last grant waits while the return register holds an older row.
function grant_due(): boolean;
begin
  return gm.count > 0 & gm.slot[0].age + 1 >= GM_GRANT_EDGE
    & (!gm.slot[0].load | isundefined(return_row.wave));
end;

-- one clock edge

procedure command(w: wave_t; s: seq_t; k: step_t);
var x: word_t;
    v: 0..WORDS + 1;
    m: read_t;
    n: 0..COMPS;
    g: gm_t;
    skip: array [comp_t] of boolean;
begin
  x := word(w, s);
  for b: comp_t do
    undefine ordered[b][READ_EDGE];
    skip[b] := false;
    if k > 0 then skip[b] := hold.skip[b]; end;
  end;

  -- bank reads two edges on, bypass checked now
  for b: comp_t do
    if (x.kind = K_ALU & rows(x, b) > k) | (x.kind != K_ALU & reads_bank(x, b)) then
      undefine m;
      m.wave := w; m.seq := s; m.checked := true;
      if x.kind = K_ALU then
        m.r := row(x, b, k);
      else
        for j: slot_t do
          if x.src[j].place = P_REG & x.src[j].c = b then m.r := x.src[j].r; end;
        end;
      end;
      if k = 0 then
        m.checked := bypass(w, x.ctx, reg(m.r, b)) > WORDS;
      else
        m.checked := !skip[b];
      end;
      ordered[b][READ_EDGE] := m;
    end;
  end;

  if k = 0 then
    for j: slot_t do
      if x.src[j].place != P_NONE then
        v := bypass(w, x.ctx, x.src[j]);
        if v <= WORDS & v != expected(w, s, x.src[j]) then
          error "bypassed operand has a wrong value";
        end;
      end;
    end;
  end;

  switch x.kind
  case K_ALU:
    if k + 1 = steps(x) then
      pipe[0].wave := w; pipe[0].seq := s;
      issued[w] := issued[w] + 1;
      undefine hold;
    else
      hold.wave := w; hold.seq := s; hold.step := k + 1;
      for b: comp_t do
        hold.skip[b] := false;
        if rows(x, b) > k + 1 then
          hold.skip[b] := bypass(w, x.ctx, reg(row(x, b, k + 1), b)) <= WORDS;
        end;
      end;
    end;

  case K_TEX:
    if writes(x) > 0 then
      open.slot[open.count].wave := w;
      open.slot[open.count].seq := s;
      for c: comp_t do open.slot[open.count].done[c] := x.dst[c].place = P_NONE; end;
      open.count := open.count + 1;
    end;
    issued[w] := issued[w] + 1;

  case K_LOAD, K_STORE:
    undefine g;
    g.wave := w; g.seq := s; g.load := x.kind = K_LOAD; g.age := 0; g.late := false;
    if x.kind = K_STORE then
      v := bypass(w, x.ctx, x.src[1]);
      if v <= WORDS then g.value := v; end;
    end;
    gm.slot[gm.count] := g;
    gm.count := gm.count + 1;
    issued[w] := issued[w] + 1;

  case K_EXPORT:
    n := 0;
    export_buffer.wave := w; export_buffer.seq := s;
    for c: comp_t do
      export_buffer.captured[c] := false;
      export_buffer.left[c] := x.src[c].place = P_REG;
      if x.src[c].place = P_REG then n := n + 1; end;
    end;
    if n = 0 then undefine export_buffer; end;
    issued[w] := issued[w] + 1;

  else
    error "issue of an empty word";
  end;
end;

procedure read_bank(b: comp_t; m: read_t);
var v: value_t;
    x: word_t;
begin
  v := bank[m.wave][m.r][b];
  if m.checked & v != replay_reg(m.wave, m.seq, m.r, b) then
    error "bank read returns a wrong value";
  end;
  x := word(m.wave, m.seq);
  switch x.kind
  case K_EXPORT:
    if isundefined(export_buffer.wave) then error "export row with no export open"; end;
    if export_buffer.wave != m.wave | export_buffer.seq != m.seq then error "export row for another word"; end;
    export_buffer.captured[b] := true;
  case K_STORE:
    if x.src[1].c = b & m.checked then
      for i: 0..GM_CREDITS-1 do
        if i < gm.count then
          if gm.slot[i].wave = m.wave & gm.slot[i].seq = m.seq then gm.slot[i].value := v; end;
        end;
      end;
    end;
  else
  end;
end;

procedure push(b: comp_t; m: row_t);
begin
  if buffer[b].count = WRITE_BUFFER_DEPTH then error "write buffer overflow, row lost"; end;
  buffer[b].slot[buffer[b].count] := m;
  buffer[b].slot[buffer[b].count].waited := 0;
  buffer[b].count := buffer[b].count + 1;
end;

procedure drain(b: comp_t);
var m: row_t;
begin
  m := buffer[b].slot[0];
  for i: 0..WRITE_BUFFER_DEPTH-2 do
    if i + 1 < buffer[b].count then buffer[b].slot[i] := buffer[b].slot[i + 1]; end;
  end;
  undefine buffer[b].slot[buffer[b].count - 1];
  buffer[b].count := buffer[b].count - 1;
  write_bank(m, b);
  land(m.wave, m.seq, b);
end;

ruleset d: 0..WAVES; t: 0..2; ready: boolean; late: boolean do
  rule "clock edge"
    (d = WAVES | (offered[d] < length(d) & (isundefined(offer.wave) | takes_word())))
    & (t = 0 | (requested.count > 0 & (isundefined(beat.wave) | tex_ready())))
    & (t != 2 | tag_errors < TAG_ERRORS)
    & (ready | export_can_leave())
    & (!late | (grant_due() & !gm.slot[0].late))
  ==>
  var p: 0..6;
      moves: boolean;
      taking: boolean;
      beat_taken: boolean;
      loading: boolean;
      leaving: boolean;
      granting: boolean;
      wr_before: row_t;
      was_free: array [id_t] of boolean;
      pipe_before: array [age_t] of name_t;
      x: word_t;
      q: queue_t;
      f: waiting_t;
      m: row_t;
      c: comp_t;
      written: boolean;
      done: boolean;
      g: gm_t;
      due: boolean;
      others: boolean;
  begin
    -- decisions from the registers before the edge
    p := pick();
    moves := !isundefined(input_word.wave) & takes_word();
    taking := !isundefined(offer.wave) & takes_word();
    loading := load_moves();
    beat_taken := !isundefined(beat.wave) & tex_ready();
    leaving := ready & export_can_leave();
    due := grant_due();
    granting := due & !late;
    others := candidate(Q_TEX) | candidate(Q_GM) | candidate(Q_EXP);
    wr_before := wr;
    pipe_before := pipe;
    for e: id_t do was_free[e] := isundefined(entry[e].wave); end;

    -- bank ports
    for b: comp_t do
      written := false;
      if !isundefined(ordered[b][1].wave) then
        if row_due(WRITE_EDGE - 1, b) then error "bank read meets an ALU row"; end;
        read_bank(b, ordered[b][1]);
      elsif row_due(WRITE_EDGE - 1, b) then
        x := word(pipe[WRITE_EDGE - 1].wave, pipe[WRITE_EDGE - 1].seq);
        undefine m;
        m.wave := pipe[WRITE_EDGE - 1].wave; m.seq := pipe[WRITE_EDGE - 1].seq;
        m.r := x.dst[b].r; m.c := b; m.value := m.seq + 1;
        write_bank(m, b);
      elsif buffer[b].count > 0 then
        if !row_blocked(buffer[b].slot[0], b) then drain(b); end;
      elsif !isundefined(wr_before.wave) then
        if wr_before.c = b & !row_blocked(wr_before, b) then
          write_bank(wr_before, b);
          land(wr_before.wave, wr_before.seq, b);
          written := true;
        end;
      end;
      for i: 0..WRITE_BUFFER_DEPTH-1 do
        if i < buffer[b].count then
          if buffer[b].slot[i].waited <= MAX_WAIT then
            buffer[b].slot[i].waited := buffer[b].slot[i].waited + 1;
          end;
        end;
      end;
      if !isundefined(wr_before.wave) then
        if wr_before.c = b & !written then push(b, wr_before); end;
      end;
    end;
    undefine wr;

    -- temporaries written, ALU writes land
    if !isundefined(pipe_before[WRITE_EDGE - 1].wave) then
      x := word(pipe_before[WRITE_EDGE - 1].wave, pipe_before[WRITE_EDGE - 1].seq);
      for k: comp_t do
        if x.dst[k].place = P_TEMP then temp[x.ctx][k] := pipe_before[WRITE_EDGE - 1].seq + 1; end;
      end;
    end;

    -- An ALU write clears its wait bits five edges after execution, so a
    -- reader can take command edge c + 6, the first row of the bypass table.
    if !isundefined(pipe_before[LAND_EDGE - 2].wave) then
      x := word(pipe_before[LAND_EDGE - 2].wave, pipe_before[LAND_EDGE - 2].seq);
      for k: comp_t do
        if x.dst[k].place != P_NONE then
          land(pipe_before[LAND_EDGE - 2].wave, pipe_before[LAND_EDGE - 2].seq, k);
        end;
      end;
    end;

    -- write register loads a load row or a texture beat
    if loading then
      wr := return_row;
      wr.waited := 0;
      undefine return_row;
    elsif beat_taken then
      c := fetch_next();
      if beat.wave != open.slot[0].wave | beat.seq != open.slot[0].seq | beat.c != c then
        error "beat taken for a fetch that is not the oldest open one";
      end;
      x := word(beat.wave, beat.seq);
      if beat.good then
        undefine m;
        m.wave := beat.wave; m.seq := beat.seq; m.r := x.dst[c].r; m.c := c;
        m.value := beat.seq + 1; m.load := false; m.waited := 0;
        wr := m;
      else
        dropped[beat.wave][beat.seq][c] := true;
        land(beat.wave, beat.seq, c);
      end;
      open.slot[0].done[c] := true;
      if forall k: comp_t do open.slot[0].done[k] end then
        for i: 0..FETCH_DEPTH-2 do
          if i + 1 < open.count then open.slot[i] := open.slot[i + 1]; end;
        end;
        undefine open.slot[open.count - 1];
        open.count := open.count - 1;
      end;
      undefine beat;
    end;
    if !isundefined(return_row.wave) & return_delay > 0 then return_delay := return_delay - 1; end;

    -- group memory grants in issue order
    if due & late then gm.slot[0].late := true; end;
    if granting then
      g := gm.slot[0];
      for i: 0..GM_CREDITS-2 do
        if i + 1 < gm.count then gm.slot[i] := gm.slot[i + 1]; end;
      end;
      undefine gm.slot[gm.count - 1];
      gm.count := gm.count - 1;
      x := word(g.wave, g.seq);
      if g.load then
        if gm_contents[g.wave] != replay_gm(g.wave, g.seq) then error "load misses an older store"; end;
        for k: comp_t do
          if x.dst[k].place = P_REG then
            undefine return_row;
            return_row.wave := g.wave; return_row.seq := g.seq; return_row.r := x.dst[k].r; return_row.c := k;
            return_row.value := gm_contents[g.wave]; return_row.load := true; return_row.waited := 0;
            return_delay := 1;
          end;
        end;
      else
        gm_contents[g.wave] := g.value;
      end;
    end;
    for i: 0..GM_CREDITS-1 do
      if i < gm.count then
        if gm.slot[i].age < GM_GRANT_EDGE then gm.slot[i].age := gm.slot[i].age + 1; end;
      end;
    end;

    -- export beat
    if leaving then
      export_buffer.left[export_next()] := false;
      if forall k: comp_t do !export_buffer.left[k] end then undefine export_buffer; end;
    end;

    -- calendar and ALU pipe advance
    for b: comp_t do
      ordered[b][1] := ordered[b][2];
    end;
    for a: age_t do
      if a > 0 then pipe[a] := pipe_before[a - 1]; end;
    end;
    undefine pipe[0];

    -- issue
    if p = 6 then
      command(hold.wave, hold.seq, hold.step);
    elsif p < 5 then
      q := queue_index(p);
      f := queue[q].slot[0];
      for k: 0..QUEUE_DEPTH-2 do
        if k + 1 < queue[q].count then queue[q].slot[k] := queue[q].slot[k + 1]; end;
      end;
      undefine queue[q].slot[queue[q].count - 1];
      queue[q].count := queue[q].count - 1;

      if q = Q_ALU0 | q = Q_ALU1 then
        if others then alu_wins := alu_wins + 1; end;
        if q = Q_ALU0 then last_ctx := 0; else last_ctx := 1; end;
      else
        if alu_wins = 3 then alu_wins := 0; end;
        switch q
        case Q_TEX: next_other := 1;
        case Q_GM: next_other := 2;
        else next_other := 0;
        end;
      end;
      command(f.wave, f.seq, 0);
    else
      for b: comp_t do undefine ordered[b][READ_EDGE]; end;
    end;

    -- queue write with the wait mask, cleared by this edge's landings
    if moves then
      x := word(input_word.wave, input_word.seq);
      q := queue_of(x);
      f.wave := input_word.wave;
      f.seq := input_word.seq;
      for e: id_t do
        f.waits[e] := false;
        for j: slot_t do
          if matches(e, input_word.wave, x.ctx, x.src[j]) then f.waits[e] := true; end;
        end;
        for k: comp_t do
          if matches(e, input_word.wave, x.ctx, x.dst[k]) then f.waits[e] := true; end;
        end;
      end;
      for k: comp_t do
        done := x.dst[k].place = P_NONE;
        for e: id_t do
          if !done & was_free[e] & isundefined(entry[e].wave) then
            entry[e].wave := input_word.wave; entry[e].seq := input_word.seq;
            entry[e].place := x.dst[k].place; entry[e].ctx := x.ctx;
            entry[e].r := x.dst[k].r; entry[e].c := k;
            done := true;
          end;
        end;
        assert done "no free write ID";
      end;
      queue[q].slot[queue[q].count] := f;
      queue[q].count := queue[q].count + 1;
      undefine input_word;
    end;

    -- input register takes the clause word
    if taking then
      input_word := offer;
      x := word(offer.wave, offer.seq);
      if x.kind = K_TEX & writes(x) > 0 then
        requested.slot[requested.count].wave := offer.wave;
        requested.slot[requested.count].seq := offer.seq;
        requested.count := requested.count + 1;
      end;
      undefine offer;
    end;

    -- dispatch and texture unit drive their next values
    if d < WAVES then
      offer.wave := d;
      offer.seq := offered[d];
      offered[d] := offered[d] + 1;
    end;
    if t > 0 then
      x := word(requested.slot[0].wave, requested.slot[0].seq);
      done := false;
      for k: comp_t do
        if !done & x.dst[k].place = P_REG & !sent[k] then c := k; done := true; end;
      end;
      beat.wave := requested.slot[0].wave;
      beat.seq := requested.slot[0].seq;
      beat.c := c;
      beat.good := t = 1;
      if t = 2 then tag_errors := tag_errors + 1; end;
      sent[c] := true;
      if forall k: comp_t do x.dst[k].place != P_REG | sent[k] end then
        for k: comp_t do sent[k] := false; end;
        for i: 0..WAVES*WORDS-2 do
          if i + 1 < requested.count then requested.slot[i] := requested.slot[i + 1]; end;
        end;
        undefine requested.slot[requested.count - 1];
        requested.count := requested.count - 1;
      end;
    end;
  end;
end;

ruleset s: scenario_t do
  startstate "reset"
  begin
    scenario := s;
    for w: wave_t do
      for i: seq_t do program[w][i] := prog(s, w, i); end;
    end;
    undefine offer;
    undefine input_word;
    undefine entry;
    for q: queue_t do
      queue[q].count := 0;
      undefine queue[q].slot;
    end;
    undefine hold;
    last_ctx := 1;
    next_other := 0;
    alu_wins := 0;
    undefine pipe;
    undefine ordered;
    for w: wave_t do
      offered[w] := 0;
      issued[w] := 0;
      gm_contents[w] := 0;
      for i: seq_t do
        for c: comp_t do dropped[w][i][c] := false; end;
      end;
      for r: reg_t do
        for c: comp_t do
          bank[w][r][c] := 0;
          landed[w][r][c] := 0;
        end;
      end;
    end;
    for x: ctx_t do
      for c: comp_t do temp[x][c] := 0; end;
    end;
    undefine wr;
    for b: comp_t do
      buffer[b].count := 0;
      undefine buffer[b].slot;
      sent[b] := false;
    end;
    requested.count := 0; undefine requested.slot;
    undefine beat;
    open.count := 0; undefine open.slot;
    tag_errors := 0;
    gm.count := 0; undefine gm.slot;
    undefine return_row;
    return_delay := 0;
    undefine export_buffer;
    idle := false;
  end;
end;

rule "all words retired"
  finished()
==>
begin
  idle := !idle;
end;

-- properties

invariant "a buffered row drains within its bound"
  forall b: comp_t do forall i: 0..WRITE_BUFFER_DEPTH-1 do
    i < buffer[b].count -> buffer[b].slot[i].waited <= MAX_WAIT
  end end;

invariant "finished banks hold the program's last writes"
  finished() ->
    forall w: wave_t do forall r: reg_t do forall c: comp_t do
      bank[w][r][c] = replay_reg(w, WORDS, r, c)
    end end end;

invariant "finished group memory holds the last store"
  finished() -> forall w: wave_t do gm_contents[w] = replay_gm(w, WORDS) end;
