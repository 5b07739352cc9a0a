-- Rules under check, set as in the design.  Each is changed only to show
-- the failing case that it prevents.  The last settings bound one run.
const
  HOST_PORT_RESET : true;   -- fab_rst_n also resets the host's AXI port
  CORE_DRAIN      : true;   -- beats of transactions from before a core reset are dropped
  LOOKUP_GATE     : true;   -- lookups start only with LOOKUP_EN, cleared by core reset
  SKIP_ON_ERROR   : true;   -- a failed slot write skips the rest of its command
  FILL_BLOCK      : true;   -- no fill entry is recorded during fab-reset cleanup
  RETRY_REARM     : true;   -- a retried entry is marked and retried again
  MARKING         : true;   -- lookups of the moved key are marked and retried
  STRAY_DROP      : true;   -- the channel drops a host beat whose part the abort ended
  HOST_ERRORS     : true;   -- the host may answer a write with an error
  PROGRESS        : true;   -- check that every lookup and command finishes
  COMMANDS        : 1;      -- commands taken in one run
  RESETS          : 1;      -- fab or core resets in one run

type
  Chan   : scalarset(2);
  Sel    : 0..1;            -- bucket A or bucket B
  Bucket : 0..1;            -- both buckets lie in the one set of the one bank
  Key    : 0..1;
  Word   : 0..2;            -- slot contents: 0 empty, 1 + key
  Op     : enum { INSERT, DELETE, MOVE };
  Part   : enum { P_BANK, P_FETCH, P_HOST, P_HIT, P_NOHIT, P_ERR };
  Phase  : enum { E_IDLE, E_PEND, E_WAITB, E_INV, E_CLEAN };

  Entry : record
    busy        : boolean;
    key         : Key;
    bucket      : array [Sel] of Bucket;
    part        : array [Sel] of Part;
    mark        : boolean;
    retried     : boolean;
    sent        : boolean;
    seen_absent : boolean;                  -- key absent from both buckets at some time of its life
    seen_in     : array [Bucket] of boolean; -- key in that bucket at some time of its life
  end;

  Response : record
    valid  : boolean;                       -- host beat on its way from the bank to the channel
    data   : Word;
    stray  : boolean;                       -- its part has already been ended by the abort
  end;

  Read : record
    valid  : boolean;
    bucket : Bucket;
  end;

  Beat : record
    valid : boolean;
    data  : Word;
  end;

  Line : record
    valid : boolean;
    data  : Word;
  end;

  Fill : record
    live : boolean;
    chan : Chan;
    sel  : Sel;
  end;

  Engine : record
    phase : Phase;
    op    : Op;
    key   : Key;
    src   : Bucket;
    dst   : Bucket;
    write : 0..1;
    err   : boolean;
  end;

var
  mem         : array [Bucket] of Word;
  entry       : array [Chan] of Entry;
  request     : array [Chan] of array [Sel] of boolean;
  response    : array [Chan] of array [Sel] of Response;
  ar          : array [Chan] of array [Sel] of Read;
  r           : array [Chan] of array [Sel] of Beat;
  aw          : record valid : boolean; bucket : Bucket; data : Word; end;
  b           : record valid : boolean; err : boolean; end;
  line        : array [Bucket] of Line;
  fill        : array [Bucket] of Fill;
  engine      : Engine;
  pending     : array [Bucket] of boolean;
  mv_active   : boolean;
  mv_key      : Key;
  fab_reset   : boolean;
  fab_seen    : boolean;                     -- fab reset not yet taken up by the core
  cleanup     : boolean;
  fill_block  : boolean;
  host_abort  : boolean;
  draining    : boolean;
  lookup_en   : boolean;
  seeds_set   : boolean;
  resets      : 0..1;                        -- resets left to try, so that progress can be checked
  commands    : 0..2;                        -- commands left to take

-- HASHES
-- Key 0 has bucket A 0 and B 1, key 1 has A 1 and B 0, so one ARID
-- can stand for either bucket.  Seeds at their reset value of 0 send
-- both of every key's lookups to bucket 0.
function hash(k : Key; s : Sel) : Bucket;
begin
  if !seeds_set then
    return 0;
  end;
  if k = s then
    return 0;
  end;
  return 1;
end;

function holds(w : Word; k : Key) : boolean;
begin
  return w = k + 1;
end;

function in_table(k : Key) : boolean;
begin
  return exists x : Bucket do mem[x] = k + 1 end;
end;

function host_ready() : boolean;
begin
  return !fab_reset & !fab_seen & !cleanup & !draining;
end;

function running() : boolean;
begin
  return (lookup_en | !LOOKUP_GATE) & host_ready();
end;

function outstanding() : boolean;
begin
  return aw.valid | b.valid
       | (exists c : Chan do exists s : Sel do ar[c][s].valid | r[c][s].valid end end);
end;

-- HOST TABLE
procedure write_mem(x : Bucket; w : Word);
begin
  mem[x] := w;
  for c : Chan do
    if entry[c].busy then
      if holds(w, entry[c].key) then
        entry[c].seen_in[x] := true;
      end;
      if !in_table(entry[c].key) then
        entry[c].seen_absent := true;
      end;
    end;
  end;
end;

-- CACHE
-- Both buckets fit in the two ways of the set, so the cache is kept per
-- bucket here.  The way choice is checked in the bank pipeline model.
procedure install(x : Bucket; w : Word);
begin
  line[x].valid := true;
  line[x].data := w;
end;

procedure invalidate(x : Bucket);
begin
  line[x].valid := false;
  undefine line[x].data;
end;

procedure free_fill(x : Bucket);
begin
  fill[x].live := false;
  undefine fill[x].chan;
  undefine fill[x].sel;
end;

-- CHANNEL RESULT
procedure free_entry(c : Chan);
begin
  entry[c].busy := false;
  undefine entry[c].key;
  undefine entry[c].bucket;
  undefine entry[c].part;
  entry[c].mark := false;
  entry[c].retried := false;
  entry[c].sent := false;
  entry[c].seen_absent := false;
  for x : Bucket do
    entry[c].seen_in[x] := false;
  end;
end;

function final(p : Part) : boolean;
begin
  return p = P_HIT | p = P_NOHIT | p = P_ERR;
end;

procedure compare(c : Chan; s : Sel; w : Word);
begin
  if holds(w, entry[c].key) then
    entry[c].part[s] := P_HIT;
  else
    entry[c].part[s] := P_NOHIT;
  end;
end;

procedure decide(c : Chan);
begin
  alias e : entry[c] do
    if !e.sent then
      if exists s : Sel do e.part[s] = P_HIT end then
        for s : Sel do
          if e.part[s] = P_HIT then
            assert e.seen_in[e.bucket[s]] "hit names a bucket that never held the key";
          end;
        end;
        e.sent := true;
      elsif final(e.part[0]) & final(e.part[1]) then
        if e.part[0] = P_ERR | e.part[1] = P_ERR then
          e.sent := true;
        elsif e.mark & (RETRY_REARM | !e.retried) then
          -- waits for mv_active to fall, then rule "retry"
        else
          assert e.seen_absent "miss reported for a key that was never absent";
          e.sent := true;
        end;
      end;
    end;
    if e.sent & final(e.part[0]) & final(e.part[1]) then
      free_entry(c);
    end;
  end;
end;

procedure abort_waiting();
begin
  for c : Chan do
    if entry[c].busy then
      for s : Sel do
        if entry[c].part[s] = P_FETCH | entry[c].part[s] = P_HOST then
          entry[c].part[s] := P_ERR;
          if STRAY_DROP & response[c][s].valid then
            response[c][s].stray := true;
          end;
        end;
      end;
      decide(c);
    end;
  end;
end;

-- INSERT ENGINE
function writes(op : Op) : 0..2;
begin
  if op = MOVE then
    return 2;
  end;
  return 1;
end;

function write_bucket() : Bucket;
begin
  if engine.op = DELETE | (engine.op = MOVE & engine.write = 1) then
    return engine.src;
  end;
  return engine.dst;
end;

function write_word() : Word;
begin
  if engine.op = DELETE | (engine.op = MOVE & engine.write = 1) then
    return 0;
  end;
  return engine.key + 1;
end;

-- Table word before the command in hand
function before(x : Bucket) : Word;
begin
  if (engine.op = INSERT | engine.op = MOVE) & x = engine.dst then
    return 0;
  end;
  if (engine.op = DELETE | engine.op = MOVE) & x = engine.src then
    return engine.key + 1;
  end;
  return mem[x];
end;

procedure finish_command();
begin
  if engine.op = MOVE then
    assert in_table(engine.key) "moved key lost from the table";
    mv_active := false;
    undefine mv_key;
  end;
  engine.phase := E_IDLE;
  undefine engine.op;
  undefine engine.key;
  undefine engine.src;
  undefine engine.dst;
  undefine engine.write;
  undefine engine.err;
end;

procedure take_command(op : Op; k : Key; src : Bucket; dst : Bucket);
begin
  commands := commands - 1;
  engine.phase := E_PEND;
  engine.op := op;
  engine.key := k;
  engine.src := src;
  engine.dst := dst;
  engine.write := 0;
  engine.err := false;
  if op = MOVE then
    mv_active := true;
    mv_key := k;
    for c : Chan do
      if MARKING & entry[c].busy & entry[c].key = k then
        entry[c].mark := true;
      end;
    end;
  end;
end;

-- CORE RESET STATE
procedure clear_core();
begin
  for c : Chan do
    free_entry(c);
    for s : Sel do
      request[c][s] := false;
      response[c][s].valid := false;
      response[c][s].stray := false;
      undefine response[c][s].data;
    end;
  end;
  for x : Bucket do
    invalidate(x);
  end;
  for x : Bucket do
    free_fill(x);
    pending[x] := false;
  end;
  engine.phase := E_IDLE;
  undefine engine.op;
  undefine engine.key;
  undefine engine.src;
  undefine engine.dst;
  undefine engine.write;
  undefine engine.err;
  mv_active := false;
  undefine mv_key;
  cleanup := false;
  fill_block := false;
  host_abort := false;
end;

startstate
begin
  mem[0] := 1;
  mem[1] := 0;
  clear_core();
  for c : Chan do
    for s : Sel do
      ar[c][s].valid := false;
      undefine ar[c][s].bucket;
      r[c][s].valid := false;
      undefine r[c][s].data;
    end;
  end;
  aw.valid := false;
  undefine aw.bucket;
  undefine aw.data;
  b.valid := false;
  undefine b.err;
  fab_reset := false;
  fab_seen := false;
  draining := false;
  lookup_en := true;
  seeds_set := true;
  resets := RESETS;
  commands := COMMANDS;
end;

-- LOOKUPS
ruleset c : Chan; k : Key do
  rule "lookup allocated"
    !entry[c].busy & running()
  ==>
  begin
    alias e : entry[c] do
      e.busy := true;
      e.key := k;
      for s : Sel do
        e.bucket[s] := hash(k, s);
        e.part[s] := P_BANK;
        request[c][s] := true;
      end;
      e.mark := MARKING & mv_active & mv_key = k;
      e.retried := false;
      e.sent := false;
      e.seen_absent := !in_table(k);
      for x : Bucket do
        e.seen_in[x] := holds(mem[x], k);
      end;
      if engine.phase != E_IDLE then
        e.seen_absent := e.seen_absent | !exists x : Bucket do holds(before(x), k) end;
        for x : Bucket do
          e.seen_in[x] := e.seen_in[x] | holds(before(x), k);
        end;
      end;
    end;
  end;
end;

ruleset c : Chan do
  rule "marked entry retried"
    entry[c].busy & !entry[c].sent & entry[c].mark & !mv_active
    & entry[c].part[0] = P_NOHIT & entry[c].part[1] = P_NOHIT
    & (RETRY_REARM | !entry[c].retried)
  ==>
  begin
    entry[c].mark := false;
    entry[c].retried := !RETRY_REARM;
    for s : Sel do
      entry[c].part[s] := P_BANK;
      request[c][s] := true;
    end;
  end;
end;

-- BANK
ruleset c : Chan; s : Sel do
  rule "bank answers a lookup"
    request[c][s]
  ==>
  var x : Bucket;
  begin
    x := entry[c].bucket[s];
    request[c][s] := false;
    if line[x].valid then
      compare(c, s, line[x].data);
    else
      if !fill[x].live & !pending[x] & !(fill_block & FILL_BLOCK) then
        fill[x].live := true;
        fill[x].chan := c;
        fill[x].sel := s;
      end;
      if host_abort then
        entry[c].part[s] := P_ERR;
      else
        entry[c].part[s] := P_FETCH;
      end;
    end;
    decide(c);
  end;

  rule "host beat reaches the bank"
    r[c][s].valid & !draining
  ==>
  begin
    if response[c][s].valid then
      error "two responses for one channel slot";
    end;
    for x : Bucket do
      if fill[x].live & fill[x].chan = c & fill[x].sel = s then
        install(x, r[c][s].data);
        free_fill(x);
      end;
    end;
    response[c][s].valid := true;
    response[c][s].stray := false;
    response[c][s].data := r[c][s].data;
    r[c][s].valid := false;
    undefine r[c][s].data;
  end;

  rule "host beat dropped by the drain"
    r[c][s].valid & draining
  ==>
  begin
    r[c][s].valid := false;
    undefine r[c][s].data;
  end;

-- CHANNEL
  rule "host beat reaches the channel"
    response[c][s].valid
  ==>
  begin
    alias e : entry[c]; m : response[c][s] do
      if m.stray then
        -- Dropped, because the abort has already ended this part.
        m.valid := false;
        m.stray := false;
        undefine m.data;
        return;
      end;
      if !e.busy then
        error "response for a free entry";
      end;
      if e.part[s] != P_HOST then
        error "host beat not expected";
      end;
      compare(c, s, m.data);
      m.valid := false;
      undefine m.data;
      decide(c);
    end;
  end;

  rule "fetch issued"
    entry[c].busy & entry[c].part[s] = P_FETCH & host_ready()
  ==>
  begin
    if ar[c][s].valid | r[c][s].valid then
      error "ARID reused while its read is outstanding";
    end;
    ar[c][s].valid := true;
    ar[c][s].bucket := entry[c].bucket[s];
    entry[c].part[s] := P_HOST;
  end;

-- HOST
  rule "host serves a read"
    ar[c][s].valid & !fab_reset
  ==>
  begin
    r[c][s].valid := true;
    r[c][s].data := mem[ar[c][s].bucket];
    ar[c][s].valid := false;
    undefine ar[c][s].bucket;
  end;
end;

ruleset fails : boolean; lands : boolean do
  rule "host serves a write"
    aw.valid & !b.valid & !fab_reset & (fails -> HOST_ERRORS) & (!fails -> lands)
  ==>
  begin
    if lands then
      write_mem(aw.bucket, aw.data);
    end;
    b.valid := true;
    b.err := fails;
    aw.valid := false;
    undefine aw.bucket;
    undefine aw.data;
  end;
end;

ruleset drop : boolean do
  rule "B dropped or delivered"
    b.valid & (drop = draining)
  ==>
  begin
    if !drop then
      if engine.phase != E_WAITB then
        error "B response not expected";
      end;
      engine.err := engine.err | b.err;
      engine.phase := E_INV;
    end;
    b.valid := false;
    undefine b.err;
  end;
end;

-- CONNECTION MANAGER
ruleset k : Key; x : Bucket do
  rule "INSERT taken"
    commands > 0 & engine.phase = E_IDLE & !cleanup & !fab_seen & !draining & mem[x] = 0 & !in_table(k)
  ==>
  begin
    take_command(INSERT, k, x, x);
  end;

  rule "DELETE taken"
    commands > 0 & engine.phase = E_IDLE & !cleanup & !fab_seen & !draining & mem[x] = k + 1
  ==>
  begin
    take_command(DELETE, k, x, x);
  end;

  rule "MOVE taken"
    commands > 0 & engine.phase = E_IDLE & !cleanup & !fab_seen & !draining & mem[x] = k + 1 & mem[1 - x] = 0
  ==>
  begin
    take_command(MOVE, k, x, 1 - x);
  end;
end;

-- INSERT ENGINE STEPS
-- The pending entry, the kill of live fill entries and the write are one
-- step here.  The bank pipeline model checks them cycle by cycle.
rule "slot write sent"
  engine.phase = E_PEND & !cleanup & host_ready() & !aw.valid
==>
var x : Bucket;
begin
  x := write_bucket();
  pending[x] := true;
  if fill[x].live then
    free_fill(x);
  end;
  aw.valid := true;
  aw.bucket := x;
  aw.data := write_word();
  engine.phase := E_WAITB;
end;

rule "cache invalidated and pending entry removed"
  engine.phase = E_INV & !cleanup
==>
var x : Bucket;
begin
  x := write_bucket();
  invalidate(x);
  pending[x] := false;
  if (engine.err & SKIP_ON_ERROR) | engine.write + 1 = writes(engine.op) then
    finish_command();
  else
    engine.write := engine.write + 1;
    engine.phase := E_PEND;
  end;
end;

-- FAB RESET
ruleset lands : boolean do
  rule "fab reset asserted"
    !fab_reset & resets > 0 & (lands -> aw.valid)
  ==>
  begin
    resets := resets - 1;
    fab_reset := true;
    fab_seen := true;
    if HOST_PORT_RESET then
      if lands then
        write_mem(aw.bucket, aw.data);
      end;
      aw.valid := false;
      undefine aw.bucket;
      undefine aw.data;
      b.valid := false;
      undefine b.err;
      for c : Chan do
        for s : Sel do
          ar[c][s].valid := false;
          undefine ar[c][s].bucket;
          r[c][s].valid := false;
          undefine r[c][s].data;
        end;
      end;
      draining := false;
    end;
  end;
end;

rule "fab reset released"
  fab_reset
==>
begin
  fab_reset := false;
end;

rule "cleanup starts"
  fab_seen & !cleanup
==>
begin
  fab_seen := false;
  cleanup := true;
  fill_block := true;
  for x : Bucket do
    free_fill(x);
  end;
  if engine.phase != E_IDLE then
    engine.phase := E_CLEAN;
  end;
end;

rule "cleanup invalidates pending buckets and aborts"
  cleanup & !host_abort
==>
begin
  for x : Bucket do
    if pending[x] then
      invalidate(x);
      pending[x] := false;
    end;
  end;
  host_abort := true;
  abort_waiting();
  if engine.phase = E_CLEAN then
    finish_command();
  end;
end;

-- The 32 cycles that the cleanup holds after the fab reset ends cover the
-- bank pipeline, so no stray response is left when it ends.
rule "cleanup ends"
  cleanup & host_abort & !fab_reset & !fab_seen
  & !(exists c : Chan do exists s : Sel do response[c][s].valid & response[c][s].stray end end)
==>
begin
  cleanup := false;
  fill_block := false;
  host_abort := false;
end;

-- CORE RESET
rule "core reset"
  resets > 0
==>
begin
  resets := resets - 1;
  clear_core();
  fab_seen := fab_reset;
  draining := CORE_DRAIN & outstanding();
  lookup_en := false;
  seeds_set := false;
end;

rule "drain ends"
  draining & !outstanding()
==>
begin
  draining := false;
end;

rule "software writes the seeds and sets LOOKUP_EN"
  !lookup_en
==>
begin
  seeds_set := true;
  lookup_en := true;
end;

-- PROPERTIES
invariant "cached bucket equals host memory unless a write to it is pending"
  forall x : Bucket do
    line[x].valid -> (line[x].data = mem[x] | pending[x])
  end;

invariant "fill entries only for buckets without a pending write"
  forall x : Bucket do
    fill[x].live -> !pending[x]
  end;

liveness "every lookup and command finishes"
  !PROGRESS | (engine.phase = E_IDLE & forall c : Chan do !entry[c].busy end);
