-- match slice pipeline, smallest colliding size
--
-- rows, slots and limits are the slice's own scaled down: two spare rows per
-- store, so POST_LIMIT and TOKEN_LIMIT are (ROWS - 2) * SLOTS

const
  OPS: 5;
  KEYS: 2;
  ROWS: 3;
  SLOTS: 2;
  POST_LIMIT: 2;
  TOKEN_LIMIT: 2;
  -- one error per run, single or double
  ERRORS: 1;
  -- an arrival whose hit lies within the parked bound but cannot commit
  -- (completion output busy, refusal list full) is blocked. true, as built,
  -- resumes it at its hit; false resumes it at the parked bound, which
  -- skips its own receive.
  RESUME_AT_HIT: true;

type
  op_t: 0..OPS-1;
  opcount_t: 0..OPS;
  key_t: scalarset(KEYS);
  row_t: 0..ROWS-1;
  slot_t: 0..SLOTS-1;
  fill_t: 0..SLOTS;
  count_t: 0..ROWS*SLOTS;
  kind_t: enum { ARRIVAL, POST };
  err_t: enum { CLEAN, SINGLE, DOUBLE };
  outcome_t: enum { MATCHED, STORED, REFUSED, POISONED };
  store_t: enum { PRQ, UMQ };

  op_rec: record
    kind: kind_t;
    key: key_t;
    taken: boolean;
    committed: boolean;
    done: boolean;
    prq_hit: boolean;
    doomed: boolean;
    expect: outcome_t;
    partner: op_t;
  end;

  entry_t: record
    valid: boolean;
    id: op_t;
    err: err_t;
  end;

  queue_t: record
    slot: array [row_t] of array [slot_t] of entry_t;
    next: array [row_t] of row_t;
    free: array [row_t] of boolean;
    head: row_t;
    tail: row_t;
    fill: fill_t;
    count: count_t;
  end;

  pos_t: record
    row: row_t;
    n: fill_t;
  end;

  scan_t: record
    row: row_t;
    low: fill_t;
    stop: pos_t;
    beyond: boolean;
  end;

  writeback_t: record
    valid: boolean;
    row: row_t;
    slot: slot_t;
    id: op_t;
    dirty: boolean;
  end;

  compact_t: record
    active: boolean;
    source: row_t;
    target: row_t;
    packed: fill_t;
    before: row_t;
  end;

  hint_t: record
    valid: boolean;
    row: row_t;
    prev_valid: boolean;
    prev: row_t;
  end;

  arrival_state_t: enum { A_IDLE, A_SCAN, A_RESCAN, A_BLOCKED, A_APPEND };
  park_state_t: enum { P_NONE, P_WAIT, P_SCAN, P_APPEND };
  post_state_t: enum { Q_IDLE, Q_SCAN, Q_WAIT, Q_RESCAN, Q_APPEND };

  arrival_pipe_t: record
    state: arrival_state_t;
    seq: op_t;
    scan: scan_t;
    resume: pos_t;
  end;

  park_t: record
    state: park_state_t;
    seq: op_t;
    bound: pos_t;
    scan: scan_t;
  end;

  post_pipe_t: record
    state: post_state_t;
    seq: op_t;
    scan: scan_t;
  end;

  hit_t: record
    found: boolean;
    split: boolean;
    row: row_t;
    slot: slot_t;
    within: boolean;
  end;

var
  ops: array [op_t] of op_rec;
  delivered: opcount_t;
  singles: 0..ERRORS;
  doubles: 0..ERRORS;

  store: array [store_t] of queue_t;
  writeback: array [store_t] of writeback_t;
  compact: array [store_t] of compact_t;
  hint: array [store_t] of hint_t;

  apipe: arrival_pipe_t;
  park: park_t;
  ppipe: post_pipe_t;

  ref_prq: array [0..POST_LIMIT-1] of op_t;
  ref_prq_len: 0..POST_LIMIT;
  ref_umq: array [0..TOKEN_LIMIT-1] of op_t;
  ref_umq_len: 0..TOKEN_LIMIT;

-- helpers

function tokens_in_use(): opcount_t;
var n: opcount_t;
begin
  n := 0;
  for i: op_t do
    if i < delivered then
      if !ops[i].done then
        if ops[i].kind = ARRIVAL then n := n + 1; endif;
      endif;
    endif;
  endfor;
  return n;
end;

function older_committed(seq: op_t; kind: kind_t): boolean;
begin
  for i: op_t do
    if i < seq then
      if !ops[i].committed then
        if ops[i].kind = kind then return false; endif;
      endif;
    endif;
  endfor;
  return true;
end;

-- posts stored in sequence order at this post's turn: the arrivals younger
-- than it that have already taken a receive are counted back in
function prq_count_in_order(seq: op_t): 0..ROWS*SLOTS+OPS;
var n: 0..ROWS*SLOTS+OPS;
begin
  n := store[PRQ].count;
  for i: op_t do
    if i > seq & i < delivered then
      if ops[i].prq_hit then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

-- the oldest delivered operation of a kind that no pipe has taken
function untaken(kind: kind_t; var seq: op_t): boolean;
begin
  for i: op_t do
    if i < delivered then
      if !ops[i].taken then
        if ops[i].kind = kind then
          seq := i;
          return true;
        endif;
      endif;
    endif;
  endfor;
  return false;
end;

function has_space(q: store_t): boolean;
begin
  if store[q].fill < SLOTS then return true; endif;
  for r: row_t do
    if store[q].free[r] then return true; endif;
  endfor;
  return false;
end;

function free_rows(q: store_t): 0..ROWS;
var n: 0..ROWS;
begin
  n := 0;
  for r: row_t do
    if store[q].free[r] then n := n + 1; endif;
  endfor;
  return n;
end;

-- rows compaction must not enter: the tail and every bound still held
function protected(q: store_t; r: row_t): boolean;
begin
  if r = store[q].tail then return true; endif;
  if q = PRQ then
    if park.state != P_NONE & park.bound.row = r then return true; endif;
    if (apipe.state = A_BLOCKED | apipe.state = A_RESCAN) & apipe.resume.row = r then
      return true;
    endif;
  else
    if (ppipe.state = Q_WAIT | ppipe.state = Q_RESCAN) & ppipe.scan.stop.row = r then
      return true;
    endif;
  endif;
  return false;
end;

function row_full(q: store_t; r: row_t): boolean;
begin
  for s: slot_t do
    if !store[q].slot[r][s].valid then return false; endif;
  endfor;
  return true;
end;

function valid_count(q: store_t; r: row_t): fill_t;
var n: fill_t;
begin
  n := 0;
  for s: slot_t do
    if store[q].slot[r][s].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function scanner_matches(seq: op_t; id: op_t): boolean;
begin
  return ops[seq].key = ops[id].key;
end;

-- an operation committed and no longer in a store keeps only its flags
-- (committed, done, taken and the refusal count's mark), so that finished
-- histories merge
procedure retire(i: op_t);
begin
  undefine ops[i].kind;
  undefine ops[i].key;
  undefine ops[i].doomed;
  undefine ops[i].expect;
  undefine ops[i].partner;
end;

-- a receive taken by an arrival counts for the refusal of older posts only,
-- so the mark is dropped once every older post has committed
procedure settle_hits();
begin
  for i: op_t do
    if i < delivered then
      if ops[i].prq_hit then
        if older_committed(i, POST) then ops[i].prq_hit := false; endif;
      endif;
    endif;
  endfor;
end;

-- outcome checks against the reference queue

procedure check_hit(seq: op_t; partner: op_t);
begin
  assert !ops[partner].done "entry consumed twice";
  assert ops[seq].expect = MATCHED & ops[seq].partner = partner & partner < seq
    "hit differs from the one-at-a-time outcome";
  ops[seq].committed := true;
  ops[seq].done := true;
  ops[partner].done := true;
  retire(seq);
  retire(partner);
end;

procedure check_stored(seq: op_t);
begin
  assert ops[seq].expect = STORED | ops[seq].expect = POISONED
         | (ops[seq].expect = MATCHED & ops[seq].partner > seq)
    "stored differs from the one-at-a-time outcome";
  ops[seq].committed := true;
end;

procedure mark_dirty(q: store_t; r: row_t; s: slot_t);
begin
  if writeback[q].valid & writeback[q].row = r & writeback[q].slot = s then
    writeback[q].dirty := true;
  endif;
end;

procedure clear_hint(q: store_t);
begin
  hint[q].valid := false;
  undefine hint[q].row;
  undefine hint[q].prev_valid;
  undefine hint[q].prev;
end;


-- prev is read only when prev_valid is set. A hint at the head walks the
-- same rows as no hint, so it is kept as none and the two states merge.
procedure set_hint(q: store_t; r: row_t; prev_valid: boolean; var prev: row_t);
begin
  if prev_valid then
    hint[q].valid := true;
    hint[q].row := r;
    hint[q].prev_valid := true;
    hint[q].prev := prev;
  else
    assert r = store[q].head "walk hint without a previous row is not the head";
    clear_hint(q);
  endif;
end;

-- a slot freed before the hint row breaks the hint's rule
procedure hint_after_consume(q: store_t; r: row_t);
begin
  if hint[q].valid & r != store[q].tail & r != hint[q].row then clear_hint(q); endif;
end;

procedure clear_slot(q: store_t; r: row_t; s: slot_t);
begin
  store[q].slot[r][s].valid := false;
  undefine store[q].slot[r][s].id;
  undefine store[q].slot[r][s].err;
end;

procedure poison(q: store_t; r: row_t; s: slot_t);
var id: op_t;
begin
  id := store[q].slot[r][s].id;
  assert !ops[id].done "poisoned entry already consumed";
  assert ops[id].expect = POISONED "poisoned entry was not the corrupted one";
  cover "corrupted entry poisoned" true;
  clear_slot(q, r, s);
  store[q].count := store[q].count - 1;
  hint_after_consume(q, r);
  ops[id].done := true;
  retire(id);
end;

procedure append(q: store_t; id: op_t; err: err_t);
var r: row_t;
var found: boolean;
begin
  if store[q].fill = SLOTS then
    found := false;
    for f: row_t do
      if !found & store[q].free[f] then r := f; found := true; endif;
    endfor;
    assert found "append without a free row";
    for s: slot_t do
      assert !store[q].slot[r][s].valid "free row holds an entry";
    endfor;
    store[q].free[r] := false;
    store[q].next[store[q].tail] := r;
    store[q].tail := r;
    store[q].fill := 0;
  endif;
  store[q].slot[store[q].tail][store[q].fill].valid := true;
  store[q].slot[store[q].tail][store[q].fill].id := id;
  store[q].slot[store[q].tail][store[q].fill].err := err;
  mark_dirty(q, store[q].tail, store[q].fill);
  store[q].fill := store[q].fill + 1;
  store[q].count := store[q].count + 1;
end;

procedure store_entry(q: store_t; id: op_t; flip: boolean);
begin
  if ops[id].doomed then
    append(q, id, DOUBLE);
  elsif flip then
    singles := singles + 1;
    append(q, id, SINGLE);
  else
    append(q, id, CLEAN);
  endif;
end;

-- one row of a scan: poisons double errors and reports the first hit. The
-- first slot with a single error stops the step: it is corrected, its
-- write-back is scheduled and it is compared, and when it does not match the
-- rest of the row is scanned in a later step
procedure scan_row(q: store_t; var sc: scan_t; seq: op_t; var hit: hit_t);
var r: row_t;
var high: fill_t;
var e: entry_t;
begin
  r := sc.row;
  high := SLOTS;
  if r = sc.stop.row then high := sc.stop.n; endif;
  hit.found := false;
  hit.split := false;
  undefine hit.row;
  undefine hit.slot;
  hit.within := false;
  for s: slot_t do
    if !hit.found & !hit.split & s >= sc.low & s < high then
      e := store[q].slot[r][s];
      if e.valid then
        if e.err = DOUBLE then
          poison(q, r, s);
        else
          if e.err = SINGLE & !writeback[q].valid then
            writeback[q].valid := true;
            writeback[q].row := r;
            writeback[q].slot := s;
            writeback[q].id := e.id;
            writeback[q].dirty := false;
          endif;
          if scanner_matches(seq, e.id) then
            hit.found := true;
            hit.row := r;
            hit.slot := s;
            hit.within := !sc.beyond
                          & (park.state = P_NONE | r != park.bound.row | s < park.bound.n);
          elsif e.err = SINGLE then
            cover "scan goes on after a corrected slot that does not match" true;
            hit.split := true;
            sc.low := s + 1;
          endif;
        endif;
      endif;
    endif;
  endfor;
  if !hit.split then
    if q = PRQ & park.state != P_NONE & r = park.bound.row then sc.beyond := true; endif;
    sc.low := 0;
  endif;
end;

procedure consume(q: store_t; r: row_t; s: slot_t);
begin
  clear_slot(q, r, s);
  store[q].count := store[q].count - 1;
  hint_after_consume(q, r);
end;

procedure start_scan(q: store_t; var sc: scan_t; from: pos_t);
begin
  sc.row := from.row;
  sc.low := from.n;
  sc.stop.row := store[q].tail;
  sc.stop.n := store[q].fill;
  sc.beyond := false;
end;

procedure idle_arrival();
begin
  apipe.state := A_IDLE;
  undefine apipe.seq;
  undefine apipe.scan;
  undefine apipe.resume;
end;

procedure idle_park();
begin
  park.state := P_NONE;
  undefine park.seq;
  undefine park.bound;
  undefine park.scan;
end;

procedure idle_post();
begin
  ppipe.state := Q_IDLE;
  undefine ppipe.seq;
  undefine ppipe.scan;
end;

-- one source row of a compaction pass: live entries packed in age order
-- into the target row, the target moving on to the next row when full
procedure compact_row(q: store_t);
var c: compact_t;
var e: entry_t;
var after: row_t;
var done: boolean;
begin
  c := compact[q];
  cover "entries packed while a bound is held"
    (q = PRQ & (park.state != P_NONE | apipe.state = A_BLOCKED)) | (q = UMQ & ppipe.state = Q_WAIT);
  after := store[q].next[c.source];
  for s: slot_t do
    e := store[q].slot[c.source][s];
    if e.valid then
      if c.packed = SLOTS then
        assert store[q].next[c.target] = c.source "compaction target not linked to source";
        c.before := c.target;
        c.target := c.source;
        c.packed := 0;
      endif;
      if !(c.target = c.source & c.packed = s) then
        store[q].slot[c.target][c.packed] := e;
        mark_dirty(q, c.target, c.packed);
        clear_slot(q, c.source, s);
      endif;
      c.packed := c.packed + 1;
    endif;
  endfor;
  if c.target != c.source then
    -- one row freed: the pass ends and the owning pipe gets its turn
    store[q].next[c.target] := after;
    store[q].free[c.source] := true;
    undefine store[q].next[c.source];
    done := true;
  else
    c.source := after;
    done := protected(q, c.source);
    if done & c.packed = 0 then
      if store[q].head = c.target then
        store[q].head := store[q].next[c.target];
      else
        store[q].next[c.before] := store[q].next[c.target];
      endif;
      store[q].free[c.target] := true;
      undefine store[q].next[c.target];
    endif;
  endif;
  if done then
    c.active := false;
    undefine c.source;
    undefine c.target;
    undefine c.packed;
    undefine c.before;
  endif;
  compact[q] := c;
end;

-- a run starts with empty stores, with chains that still hold two rows
-- consumed by earlier traffic, or with a PRQ that already holds two receives
-- behind holes, so that compaction has to move entries
ruleset start: 0..2; first: key_t; second: key_t do
  startstate
  begin
    undefine ops;
    delivered := 0;
    singles := 0;
    doubles := 0;
    for q: store_t do
      for r: row_t do
        for s: slot_t do
          clear_slot(q, r, s);
        endfor;
        undefine store[q].next[r];
      endfor;
      store[q].head := 0;
      if start != 0 then
        for r: row_t do store[q].free[r] := r > 1; endfor;
        store[q].next[0] := 1;
        store[q].tail := 1;
        store[q].fill := SLOTS;
      else
        for r: row_t do store[q].free[r] := r != 0; endfor;
        store[q].tail := 0;
        store[q].fill := 0;
      endif;
      store[q].count := 0;
      writeback[q].valid := false;
      undefine writeback[q].row;
      undefine writeback[q].slot;
      undefine writeback[q].id;
      undefine writeback[q].dirty;
      compact[q].active := false;
      undefine compact[q].source;
      undefine compact[q].target;
      undefine compact[q].packed;
      undefine compact[q].before;
      clear_hint(q);
    endfor;
    idle_arrival();
    idle_park();
    idle_post();
    undefine ref_prq;
    ref_prq_len := 0;
    undefine ref_umq;
    ref_umq_len := 0;
    if start = 2 then
      -- rows 0 and 1 hold posts 0 and 1 behind holes, row 2 is a full tail
      -- whose entries were consumed
      for i: 0..1 do
        ops[i].kind := POST;
        if i = 0 then ops[i].key := first; else ops[i].key := second; endif;
        ops[i].taken := true;
        ops[i].committed := true;
        ops[i].done := false;
        ops[i].prq_hit := false;
        ops[i].doomed := false;
        ops[i].expect := STORED;
        undefine ops[i].partner;
        ref_prq[i] := i;
      endfor;
      ref_prq_len := 2;
      delivered := 2;
      store[PRQ].slot[0][SLOTS-1].valid := true;
      store[PRQ].slot[0][SLOTS-1].id := 0;
      store[PRQ].slot[0][SLOTS-1].err := CLEAN;
      store[PRQ].slot[1][0].valid := true;
      store[PRQ].slot[1][0].id := 1;
      store[PRQ].slot[1][0].err := CLEAN;
      store[PRQ].next[1] := 2;
      store[PRQ].free[2] := false;
      store[PRQ].tail := 2;
      store[PRQ].count := 2;
    endif;
  end;
endruleset;

-- environment: operations in sequence order, one reference step each

ruleset kind: kind_t; key: key_t; doom: boolean do
  rule "deliver"
    delivered < OPS
    & (kind = POST | tokens_in_use() < TOKEN_LIMIT)
    & (!doom | (kind = ARRIVAL & singles + doubles < ERRORS))
  ==>
  var d: op_t;
  var found: boolean;
  var at: 0..TOKEN_LIMIT;
  begin
    d := delivered;
    ops[d].kind := kind;
    ops[d].key := key;
    ops[d].taken := false;
    ops[d].committed := false;
    ops[d].done := false;
    ops[d].prq_hit := false;
    ops[d].doomed := false;
    undefine ops[d].partner;
    found := false;
    if kind = ARRIVAL then
      for i: 0..POST_LIMIT-1 do
        if !found & i < ref_prq_len then
          if ops[ref_prq[i]].key = key then
            found := true;
            ops[d].expect := MATCHED;
            ops[d].partner := ref_prq[i];
            ops[ref_prq[i]].expect := MATCHED;
            ops[ref_prq[i]].partner := d;
            for j: 0..POST_LIMIT-2 do
              if j >= i & j + 1 < ref_prq_len then ref_prq[j] := ref_prq[j + 1]; endif;
            endfor;
            ref_prq_len := ref_prq_len - 1;
            undefine ref_prq[ref_prq_len];
          endif;
        endif;
      endfor;
      if !found then
        if doom then
          ops[d].expect := POISONED;
          ops[d].doomed := true;
          doubles := doubles + 1;
        else
          ops[d].expect := STORED;
          ref_umq[ref_umq_len] := d;
          ref_umq_len := ref_umq_len + 1;
        endif;
      endif;
    else
      for i: 0..TOKEN_LIMIT-1 do
        if !found & i < ref_umq_len then
          if ops[ref_umq[i]].key = key then
            found := true;
            ops[d].expect := MATCHED;
            ops[d].partner := ref_umq[i];
            ops[ref_umq[i]].expect := MATCHED;
            ops[ref_umq[i]].partner := d;
            for j: 0..TOKEN_LIMIT-2 do
              if j >= i & j + 1 < ref_umq_len then ref_umq[j] := ref_umq[j + 1]; endif;
            endfor;
            ref_umq_len := ref_umq_len - 1;
            undefine ref_umq[ref_umq_len];
          endif;
        endif;
      endfor;
      if !found then
        if ref_prq_len >= POST_LIMIT then
          ops[d].expect := REFUSED;
        else
          ops[d].expect := STORED;
          ref_prq[ref_prq_len] := d;
          ref_prq_len := ref_prq_len + 1;
        endif;
      endif;
    endif;
    delivered := delivered + 1;
  end;
endruleset;

ruleset q: store_t; r: row_t; s: slot_t do
  -- scrubber read in an idle cycle of the owning pipe's read port
  rule "scrub single error"
    store[q].slot[r][s].valid & store[q].slot[r][s].err = SINGLE & !writeback[q].valid
    & !compact[q].active
    & (q = UMQ -> ppipe.state != Q_SCAN)
    & (q = PRQ -> apipe.state != A_SCAN & park.state != P_SCAN)
  ==>
  begin
    writeback[q].valid := true;
    writeback[q].row := r;
    writeback[q].slot := s;
    writeback[q].id := store[q].slot[r][s].id;
    writeback[q].dirty := false;
  end;

  rule "scrub double error"
    store[q].slot[r][s].valid & store[q].slot[r][s].err = DOUBLE & !compact[q].active
    & (q = UMQ -> ppipe.state != Q_SCAN)
    & (q = PRQ -> apipe.state != A_SCAN & park.state != P_SCAN)
  ==>
  begin
    poison(q, r, s);
  end;
endruleset;

ruleset q: store_t do
  rule "write back"
    writeback[q].valid
  ==>
  var r: row_t;
  var s: slot_t;
  begin
    r := writeback[q].row;
    s := writeback[q].slot;
    if !writeback[q].dirty & store[q].slot[r][s].valid then
      assert store[q].slot[r][s].id = writeback[q].id "write-back reverts a newer write";
      store[q].slot[r][s].err := CLEAN;
    endif;
    writeback[q].valid := false;
    undefine writeback[q].row;
    undefine writeback[q].slot;
    undefine writeback[q].id;
    undefine writeback[q].dirty;
  end;

  -- the walk starts at the hint, or at the head without one, passes full
  -- rows and stops at a held bound or the tail, unlinks an empty row or
  -- starts a pass at a row with holes
  rule "compaction start"
    !compact[q].active
    & (q = PRQ -> (apipe.state = A_IDLE | apipe.state = A_BLOCKED | apipe.state = A_RESCAN)
                  & (park.state = P_NONE | park.state = P_WAIT))
    & (q = UMQ -> ppipe.state = Q_IDLE | ppipe.state = Q_WAIT | ppipe.state = Q_RESCAN)
  ==>
  var r: row_t;
  var prev: row_t;
  var prev_valid: boolean;
  var link: row_t;
  var walking: boolean;
  begin
    if hint[q].valid then
      cover "walk starts at the hint, past the head" hint[q].row != store[q].head;
      r := hint[q].row;
      prev_valid := hint[q].prev_valid;
      if prev_valid then prev := hint[q].prev; else undefine prev; endif;
    else
      r := store[q].head;
      prev_valid := false;
      undefine prev;
    endif;
    cover "walk while an arrival waits to re-scan" q = PRQ & apipe.state = A_RESCAN;
    cover "walk while a post waits to re-scan" q = UMQ & ppipe.state = Q_RESCAN;
    walking := true;
    while walking do
      if protected(q, r) then
        cover "walk stops at a held bound" r != store[q].tail;
        set_hint(q, r, prev_valid, prev);
        walking := false;
      elsif row_full(q, r) then
        prev := r;
        prev_valid := true;
        r := store[q].next[r];
      else
        cover "PRQ row freed while an arrival is parked" q = PRQ & park.state = P_WAIT;
        cover "UMQ row freed while a post waits" q = UMQ & ppipe.state = Q_WAIT;
        if valid_count(q, r) = 0 then
          link := store[q].next[r];
          if store[q].head = r then
            store[q].head := link;
          else
            store[q].next[prev] := link;
          endif;
          store[q].free[r] := true;
          undefine store[q].next[r];
          set_hint(q, link, prev_valid, prev);
        else
          clear_hint(q);
          compact[q].active := true;
          compact[q].source := r;
          compact[q].target := r;
          compact[q].packed := 0;
          if prev_valid then compact[q].before := prev; else undefine compact[q].before; endif;
        endif;
        walking := false;
      endif;
    endwhile;
  end;

  rule "compaction row"
    compact[q].active
  ==>
  begin
    compact_row(q);
  end;
endruleset;

-- arrival pipe, owner of the PRQ. One scan at a time: the parked arrival
-- and the current one take turns in the same pipe

rule "arrival issue"
  apipe.state = A_IDLE & (park.state = P_NONE | park.state = P_WAIT) & !compact[PRQ].active
==>
var seq: op_t;
var from: pos_t;
begin
  if untaken(ARRIVAL, seq) then
    ops[seq].taken := true;
    apipe.state := A_SCAN;
    apipe.seq := seq;
    from.row := store[PRQ].head;
    from.n := 0;
    start_scan(PRQ, apipe.scan, from);
  endif;
end;

-- busy stands for a hit that cannot commit in this step (completion output
-- full, refusal list full). Without a parked arrival the pipe only waits,
-- which is the same as a later step, so busy matters only with one parked.
ruleset busy: boolean do
  rule "arrival scan"
    apipe.state = A_SCAN & (busy -> park.state != P_NONE)
  ==>
  var hit: hit_t;
  var a: op_t;
  begin
    a := apipe.seq;
    scan_row(PRQ, apipe.scan, a, hit);
    if hit.found then
      if (park.state = P_NONE | hit.within) & !busy then
        check_hit(a, store[PRQ].slot[hit.row][hit.slot].id);
        ops[a].prq_hit := !older_committed(a, POST);
        consume(PRQ, hit.row, hit.slot);
        idle_arrival();
      elsif park.state = P_NONE | hit.within then
        cover "hit within the parked bound meets a busy output" true;
        apipe.state := A_BLOCKED;
        undefine apipe.scan;
        if RESUME_AT_HIT then
          apipe.resume.row := hit.row;
          apipe.resume.n := hit.slot;
        else
          apipe.resume := park.bound;
        endif;
      else
        apipe.state := A_BLOCKED;
        undefine apipe.scan;
        apipe.resume := park.bound;
      endif;
    elsif hit.split then
      -- the rest of the row in the next step
    elsif apipe.scan.row = apipe.scan.stop.row then
      if park.state != P_NONE then
        apipe.state := A_BLOCKED;
        apipe.resume := apipe.scan.stop;
        undefine apipe.scan;
      elsif older_committed(a, POST) then
        if store[PRQ].tail = apipe.scan.stop.row & store[PRQ].fill = apipe.scan.stop.n then
          apipe.state := A_APPEND;
        else
          apipe.state := A_RESCAN;
          apipe.resume := apipe.scan.stop;
        endif;
        undefine apipe.scan;
      else
        park.state := P_WAIT;
        park.seq := a;
        park.bound := apipe.scan.stop;
        undefine park.scan;
        idle_arrival();
      endif;
    else
      apipe.scan.row := store[PRQ].next[apipe.scan.row];
    endif;
  end;
endruleset;

-- a miss whose older posts have all committed re-scans what was appended
-- after its bound, and a compaction pass may run before it starts
rule "arrival re-scan"
  apipe.state = A_RESCAN & !compact[PRQ].active
==>
var from: pos_t;
begin
  from := apipe.resume;
  undefine apipe.resume;
  apipe.state := A_SCAN;
  start_scan(PRQ, apipe.scan, from);
  apipe.scan.beyond := true;
end;

-- the current or the parked arrival, whichever holds the pipe. flip writes
-- the entry with a single error, as the test injection does with the next
-- slot written.
ruleset flip: boolean do
  rule "arrival append"
    (apipe.state = A_APPEND | park.state = P_APPEND) & has_space(UMQ)
    & (flip -> singles + doubles < ERRORS)
  ==>
  begin
    if park.state = P_APPEND then
      check_stored(park.seq);
      store_entry(UMQ, park.seq, flip);
      idle_park();
    else
      check_stored(apipe.seq);
      store_entry(UMQ, apipe.seq, flip);
      idle_arrival();
    endif;
  end;
endruleset;

rule "parked re-scan"
  park.state = P_WAIT & older_committed(park.seq, POST)
  & (apipe.state = A_IDLE | apipe.state = A_BLOCKED) & !compact[PRQ].active
==>
begin
  park.state := P_SCAN;
  start_scan(PRQ, park.scan, park.bound);
end;

rule "parked scan"
  park.state = P_SCAN
==>
var hit: hit_t;
var a: op_t;
begin
  a := park.seq;
  scan_row(PRQ, park.scan, a, hit);
  if hit.found then
    check_hit(a, store[PRQ].slot[hit.row][hit.slot].id);
    ops[a].prq_hit := !older_committed(a, POST);
    consume(PRQ, hit.row, hit.slot);
    idle_park();
  elsif hit.split then
    -- the rest of the row in the next step
  elsif park.scan.row = park.scan.stop.row then
    assert store[PRQ].tail = park.scan.stop.row & store[PRQ].fill = park.scan.stop.n
      "receive appended after the last older post committed";
    park.state := P_APPEND;
    undefine park.scan;
  else
    park.scan.row := store[PRQ].next[park.scan.row];
  endif;
end;

-- a blocked arrival goes on from its resume point once the parked one has
-- completed and no compaction pass is moving entries
rule "blocked arrival resumes"
  apipe.state = A_BLOCKED & park.state = P_NONE & !compact[PRQ].active
==>
var from: pos_t;
begin
  cover "blocked arrival resumes" true;
  from := apipe.resume;
  undefine apipe.resume;
  apipe.state := A_SCAN;
  start_scan(PRQ, apipe.scan, from);
  apipe.scan.beyond := true;
end;

-- post pipe, owner of the UMQ

rule "post issue"
  ppipe.state = Q_IDLE & !compact[UMQ].active
==>
var seq: op_t;
var from: pos_t;
begin
  if untaken(POST, seq) then
    ops[seq].taken := true;
    ppipe.state := Q_SCAN;
    ppipe.seq := seq;
    from.row := store[UMQ].head;
    from.n := 0;
    start_scan(UMQ, ppipe.scan, from);
  endif;
end;

rule "post scan"
  ppipe.state = Q_SCAN
==>
var hit: hit_t;
var p: op_t;
begin
  p := ppipe.seq;
  scan_row(UMQ, ppipe.scan, p, hit);
  if hit.found then
    check_hit(p, store[UMQ].slot[hit.row][hit.slot].id);
    consume(UMQ, hit.row, hit.slot);
    settle_hits();
    idle_post();
  elsif hit.split then
    -- the rest of the row in the next step
  elsif ppipe.scan.row = ppipe.scan.stop.row then
    if older_committed(p, ARRIVAL) then
      if store[UMQ].tail = ppipe.scan.stop.row & store[UMQ].fill = ppipe.scan.stop.n then
        ppipe.state := Q_APPEND;
        undefine ppipe.scan;
      else
        ppipe.state := Q_RESCAN;
      endif;
    else
      ppipe.state := Q_WAIT;
    endif;
  else
    ppipe.scan.row := store[UMQ].next[ppipe.scan.row];
  endif;
end;

rule "post re-scan"
  (ppipe.state = Q_RESCAN | (ppipe.state = Q_WAIT & older_committed(ppipe.seq, ARRIVAL)))
  & !compact[UMQ].active
==>
var from: pos_t;
begin
  from := ppipe.scan.stop;
  ppipe.state := Q_SCAN;
  start_scan(UMQ, ppipe.scan, from);
end;

rule "post refuse"
  ppipe.state = Q_APPEND & prq_count_in_order(ppipe.seq) >= POST_LIMIT
==>
var p: op_t;
begin
  p := ppipe.seq;
  assert ops[p].expect = REFUSED "refusal differs from the one-at-a-time outcome";
  cover "post refused" true;
  ops[p].committed := true;
  ops[p].done := true;
  retire(p);
  settle_hits();
  idle_post();
end;

ruleset flip: boolean do
  rule "post append"
    ppipe.state = Q_APPEND & prq_count_in_order(ppipe.seq) < POST_LIMIT & has_space(PRQ)
    & (flip -> singles + doubles < ERRORS)
  ==>
  var p: op_t;
  begin
    p := ppipe.seq;
    check_stored(p);
    store_entry(PRQ, p, flip);
    settle_hits();
    idle_post();
  end;
endruleset;

-- end of a run: all operations delivered and completed

function all_done(): boolean;
begin
  if delivered < OPS then return false; endif;
  for i: op_t do
    if !ops[i].committed then return false; endif;
  endfor;
  if apipe.state != A_IDLE | park.state != P_NONE | ppipe.state != Q_IDLE then return false; endif;
  return true;
end;

rule "finished"
  all_done() & !writeback[PRQ].valid & !writeback[UMQ].valid
  & !compact[PRQ].active & !compact[UMQ].active
==>
begin
end;

liveness "every operation completes"
  all_done();

-- invariants

function valid_slots(q: store_t): count_t;
var n: count_t;
begin
  n := 0;
  for r: row_t do
    for s: slot_t do
      if store[q].slot[r][s].valid then n := n + 1; endif;
    endfor;
  endfor;
  return n;
end;

invariant "counts match valid slots"
  forall q: store_t do store[q].count = valid_slots(q) endforall;

invariant "posts within the limit"
  store[PRQ].count <= POST_LIMIT;

invariant "free rows hold no entry and are off the chain"
  forall q: store_t do forall r: row_t do
    store[q].free[r] ->
      (r != store[q].head & r != store[q].tail
       & forall s: slot_t do !store[q].slot[r][s].valid endforall)
  endforall endforall;

invariant "every entry stored once"
  forall q: store_t do forall r1: row_t do forall s1: slot_t do
    forall r2: row_t do forall s2: slot_t do
      (store[q].slot[r1][s1].valid & store[q].slot[r2][s2].valid
       & (r1 != r2 | s1 != s2))
      -> store[q].slot[r1][s1].id != store[q].slot[r2][s2].id
    endforall endforall
  endforall endforall endforall;

-- walks the chain from head to tail: every row not free is on it once,
-- and the entries appear in increasing sequence order
function chain_ok(q: store_t): boolean;
var r: row_t;
var rows: 0..ROWS;
var last: 0..OPS;
var seen: array [row_t] of boolean;
var ended: boolean;
begin
  for i: row_t do seen[i] := false; endfor;
  r := store[q].head;
  rows := 0;
  last := 0;
  ended := false;
  while !ended do
    if seen[r] | store[q].free[r] then return false; endif;
    seen[r] := true;
    rows := rows + 1;
    for s: slot_t do
      if store[q].slot[r][s].valid then
        if store[q].slot[r][s].id + 1 <= last then return false; endif;
        last := store[q].slot[r][s].id + 1;
      endif;
    endfor;
    if r = store[q].tail then
      ended := true;
    else
      r := store[q].next[r];
    endif;
  endwhile;
  return rows + free_rows(q) = ROWS;
end;

invariant "chain covers every row in use, in age order"
  forall q: store_t do chain_ok(q) endforall;

-- the walk hint: every row before it on the chain is full, and its
-- previous row is the one that links to it
function hint_ok(q: store_t): boolean;
var r: row_t;
var prev_valid: boolean;
var prev: row_t;
var rows: 0..ROWS;
begin
  if store[q].free[hint[q].row] then return false; endif;
  r := store[q].head;
  prev_valid := false;
  rows := 0;
  while r != hint[q].row do
    if r = store[q].tail | !row_full(q, r) | rows = ROWS - 1 then return false; endif;
    rows := rows + 1;
    prev := r;
    prev_valid := true;
    r := store[q].next[r];
  endwhile;
  if hint[q].prev_valid != prev_valid then return false; endif;
  if prev_valid then
    if hint[q].prev != prev then return false; endif;
  endif;
  return true;
end;

invariant "walk hint: rows before it full, previous row linked to it"
  forall q: store_t do hint[q].valid -> hint_ok(q) endforall;

-- reachability of the cases the model exists for


cover "arrival parked while a younger one scans"
  park.state = P_WAIT & apipe.state = A_SCAN;

cover "younger arrival blocked behind the parked one"
  apipe.state = A_BLOCKED;

cover "parked arrival re-scans"
  park.state = P_SCAN;

cover "post waits for older arrivals"
  ppipe.state = Q_WAIT;

cover "refused although the store holds fewer than the limit"
  ppipe.state = Q_APPEND & store[PRQ].count < POST_LIMIT
  & (ppipe.state = Q_APPEND -> prq_count_in_order(ppipe.seq) >= POST_LIMIT);

cover "write-back pending and overtaken by a write"
  exists q: store_t do writeback[q].valid & writeback[q].dirty endexists;

cover "append waits for a free row"
  ppipe.state = Q_APPEND & !has_space(PRQ);

cover "store with no free row"
  free_rows(PRQ) = 0 | free_rows(UMQ) = 0;
