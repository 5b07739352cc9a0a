-- Rules under check, set as in the design.  Each is changed only to show
-- the failing case that it prevents.  The last settings bound one run.
const
  RMW_BLOCK   : true;       -- no grant to a bank in the cycle after a read-modify-write
  FILL_KILL   : true;       -- a pending write kills live fill entries of its bucket
  FILL_BLOCK  : true;       -- no fill entry is recorded during fab-reset cleanup
  STRAY_DROP  : true;       -- the channel drops a host beat whose part the abort ended
  ABORT_LATE  : false;      -- host_abort reaches the channels two cycles late
  PROGRESS    : false;      -- check that every lookup and write finishes
  WRITES      : 2;          -- slot writes in one run
  RESETS      : 1;          -- fab resets in one run

type
  Bucket : 0..2;            -- three buckets of one set in one bank
  Chan   : 0..1;            -- one miss-table entry and one bucket per lookup here
  Way    : 0..1;
  Ver    : 0..1;            -- version of a bucket in host memory
  Kind   : enum { NONE, LOOKUP, BEAT, INV };
  Status : enum { HIT, MISS, HOST, ERR };
  Part   : enum { Q_GRANT, Q_BANK, Q_FETCH, Q_HOST };
  Write  : enum { W_IDLE, W_HOST, W_B, W_INV, W_DONE };
  Clean  : enum { C_OFF, C_INV, C_ABORT };
  Read   : enum { R_NONE, R_AR, R_BEAT };

  Data : record
    src : Bucket;           -- bucket the data was read from
    ver : Ver;
  end;

  Op : record
    kind    : Kind;
    bucket  : Bucket;
    chan    : Chan;
    data    : Data;
    install : boolean;
    err     : boolean;
  end;

  Slice : record
    valid  : boolean;
    chan   : Chan;
    status : Status;
  end;

  Fill : record
    live   : boolean;
    chan   : Chan;                  -- stands for the ARID
    bucket : Bucket;
  end;

  Lookup : record
    active : boolean;
    bucket : Bucket;
    part   : Part;
    ended  : boolean;               -- ended by the abort while its beat may be on the way
  end;

  HostRead : record
    state : Read;
    bucket : Bucket;
    data  : Data;
  end;

var
  mem        : array [Bucket] of Ver;
  valid      : array [Way] of boolean;   -- tag SRAM word of the set
  tag        : array [Way] of Bucket;
  victim     : Way;
  data       : array [Way] of Data;      -- data SRAMs of the set
  init_done  : boolean;
  s3         : Op;                       -- bank request register
  s4         : Op;                       -- SRAM access
  s5         : Op;                       -- compare and tag write
  read_valid : array [Way] of boolean;   -- SRAM outputs seen in cycle 5
  read_tag   : array [Way] of Bucket;
  read_data  : array [Way] of Data;
  read_victim : Way;
  slice      : Slice;                    -- slice register below the partition
  fill       : array [0..1] of Fill;
  pw_valid   : boolean;
  pw_bucket  : Bucket;
  write      : Write;
  beat       : record valid : boolean; chan : Chan; data : Data; err : boolean; end;
  host       : array [Chan] of HostRead;
  lookup     : array [Chan] of Lookup;
  rr         : Chan;
  fab_reset  : boolean;
  clean      : Clean;
  fill_block : boolean;
  host_abort : boolean;
  abort_late : array [0..1] of boolean; -- host_abort delayed for the late variant
  resets     : 0..1;
  written    : 0..2;                     -- slot writes left to try

-- FUNCTIONS
procedure clear_op(var op : Op);
begin
  op.kind := NONE;
  undefine op.bucket;
  undefine op.chan;
  undefine op.data;
  undefine op.install;
  undefine op.err;
end;

procedure clear_slice(var s : Slice);
begin
  s.valid := false;
  undefine s.chan;
  undefine s.status;
end;

procedure free_fill(i : 0..1);
begin
  fill[i].live := false;
  undefine fill[i].chan;
  undefine fill[i].bucket;
end;

function is_rmw(op : Op) : boolean;
begin
  return (op.kind = BEAT & op.install) | op.kind = INV;
end;

function beat_in_flight() : boolean;
begin
  return beat.valid | s3.kind = BEAT | s4.kind = BEAT | s5.kind = BEAT
       | (slice.valid & slice.status != HIT & slice.status != MISS);
end;

procedure end_lookup(c : Chan);
begin
  lookup[c].active := false;
  undefine lookup[c].bucket;
  undefine lookup[c].part;
end;

startstate
begin
  for x : Bucket do
    mem[x] := 0;
  end;
  -- The tag SRAM powers up with any contents; the clear at reset must cover it.
  valid[0] := true;
  valid[1] := true;
  tag[0] := 0;
  tag[1] := 0;
  victim := 1;
  undefine data;
  init_done := false;
  clear_op(s3);
  clear_op(s4);
  clear_op(s5);
  undefine read_valid;
  undefine read_tag;
  undefine read_data;
  undefine read_victim;
  clear_slice(slice);
  for i : 0..1 do
    free_fill(i);
  end;
  pw_valid := false;
  undefine pw_bucket;
  write := W_IDLE;
  beat.valid := false;
  undefine beat.chan;
  undefine beat.data;
  undefine beat.err;
  for c : Chan do
    end_lookup(c);
    lookup[c].ended := false;
    host[c].state := R_NONE;
    undefine host[c].bucket;
    undefine host[c].data;
  end;
  rr := 0;
  fab_reset := false;
  clean := C_OFF;
  fill_block := false;
  host_abort := false;
  abort_late[0] := false;
  abort_late[1] := false;
  resets := RESETS;
  written := WRITES;
end;

-- ONE CORE CYCLE
-- start: channel (start - 1) / 3 starts a lookup of bucket (start - 1) % 3, or none starts
-- event: what the host, the fab side or the insert engine does in this cycle (13: nothing)
ruleset start : 0..6; event : 0..13 do
rule "core cycle"
  -- events that cannot happen are not tried, to keep the state graph small
  (event < 2 -> host[event].state = R_AR)
  & ((event = 2 | event = 3) -> (host[event - 2].state = R_BEAT & !beat.valid))
  & (event = 4 -> write = W_HOST)
  & (event = 5 -> write = W_B)
  & (event = 6 -> (write = W_HOST & !fab_reset))
  & ((event = 7 | event = 8) -> (!fab_reset & resets > 0))
  & (event = 8 -> write = W_HOST)
  & (event = 9 -> fab_reset)
  & (event >= 10 & event < 13 -> (write = W_IDLE & written > 0 & clean = C_OFF & !fab_reset))
  & (start > 0 -> (!lookup[(start - 1) / 3].active & init_done & clean = C_OFF & !fab_reset))

==>
var
  grant_kind : Kind;
  grant_chan : Chan;
  write_now  : boolean;
  free_slot  : 0..2;
  target     : Way;
  status     : Status;
  hit_way    : 0..2;
  next_s3    : Op;
  inv_done   : boolean;
  response   : Slice;
  running    : boolean;
  abort_now  : boolean;
begin
  abort_now := host_abort;

  -- TAG CLEAR AFTER RESET
  if !init_done then
    valid[0] := false;
    valid[1] := false;
    undefine tag;
    victim := 0;
    init_done := true;
  end;

  -- STAGE 5: COMPARE, TAG WRITE
  write_now := false;
  inv_done := false;
  clear_slice(response);
  if s5.kind != NONE then
    hit_way := 2;
    for w : Way do
      if read_valid[w] & read_tag[w] = s5.bucket then
        hit_way := w;
      end;
    end;
    switch s5.kind
    case LOOKUP:
      response.valid := true;
      response.chan := s5.chan;
      if hit_way < 2 then
        response.status := HIT;
        assert read_data[hit_way].src = s5.bucket "hit returns data of another bucket";
        assert read_data[hit_way].ver = mem[s5.bucket] | (pw_valid & pw_bucket = s5.bucket)
               "hit returns stale data with no write pending";
      else
        response.status := MISS;
        free_slot := 2;
        for i : 0..1 do
          if !fill[i].live then
            free_slot := i;
          end;
        end;
        if free_slot < 2
           & !(exists i : 0..1 do fill[i].live & fill[i].bucket = s5.bucket end)
           & !(pw_valid & pw_bucket = s5.bucket)
           & !(fill_block & FILL_BLOCK) then
          fill[free_slot].live := true;
          fill[free_slot].chan := s5.chan;
          fill[free_slot].bucket := s5.bucket;
        end;
      end;
    case BEAT:
      response.valid := true;
      response.chan := s5.chan;
      if s5.err then
        response.status := ERR;
      else
        response.status := HOST;
      end;
      if s5.install then
        -- Way that holds the tag, else an invalid way, else the victim.
        target := read_victim;
        for w : Way do
          if !read_valid[w] then
            target := w;
          end;
        end;
        if hit_way < 2 then
          target := hit_way;
        end;
        write_now := true;
        valid[target] := true;
        tag[target] := s5.bucket;
        data[target] := s5.data;
        victim := 1 - target;
      end;
    case INV:
      write_now := true;
      inv_done := true;
      if hit_way < 2 then
        valid[hit_way] := false;
        undefine tag[hit_way];
        undefine data[hit_way];
      end;
    end;
  end;

  -- STAGE 4: SRAM READ
  if s4.kind != NONE then
    assert !write_now "SRAM read and write in one cycle";
    read_valid := valid;
    read_tag := tag;
    read_data := data;
    read_victim := victim;
  else
    undefine read_valid;
    undefine read_tag;
    undefine read_data;
    undefine read_victim;
  end;

  -- CHANNEL
  -- The channel takes the response one cycle after the slice register and
  -- sees host_abort through its input register, so both are one cycle
  -- later than here and the fill record still leads the fetch decision by
  -- the same two cycles.
  if slice.valid then
    alias c : slice.chan do
      if lookup[c].active & lookup[c].part = Q_BANK & (slice.status = HIT | slice.status = MISS) then
        if slice.status = MISS & !(ABORT_LATE & abort_late[1]) & !(!ABORT_LATE & host_abort) then
          lookup[c].part := Q_FETCH;
        else
          end_lookup(c);
        end;
      elsif lookup[c].active & lookup[c].part = Q_HOST & (slice.status = HOST | slice.status = ERR) then
        end_lookup(c);
      elsif lookup[c].ended & STRAY_DROP & (slice.status = HOST | slice.status = ERR) then
        lookup[c].ended := false;
      else
        error "response that the channel does not expect";
      end;
    end;
  end;
  slice := response;

  -- FILL KILL AND FLUSH
  if FILL_KILL & pw_valid then
    for i : 0..1 do
      if fill[i].live & fill[i].bucket = pw_bucket then
        free_fill(i);
      end;
    end;
  end;

  -- ALLOCATOR
  grant_kind := NONE;
  clear_op(next_s3);
  if init_done & !(RMW_BLOCK & is_rmw(s3)) then
    if beat.valid then
      grant_kind := BEAT;
      next_s3.kind := BEAT;
      next_s3.chan := beat.chan;
      next_s3.data := beat.data;
      next_s3.err := beat.err;
      next_s3.install := false;
      next_s3.bucket := beat.data.src;
      for i : 0..1 do
        if fill[i].live & fill[i].chan = beat.chan then
          next_s3.install := !beat.err;
          next_s3.bucket := fill[i].bucket;
          free_fill(i);
        end;
      end;
      beat.valid := false;
      undefine beat.chan;
      undefine beat.data;
      undefine beat.err;
    elsif write = W_INV then
      grant_kind := INV;
      next_s3.kind := INV;
      next_s3.bucket := pw_bucket;
      write := W_DONE;
    else
      for i : 0..1 do
        grant_chan := (rr + i) % 2;
        if grant_kind = NONE & lookup[grant_chan].active & lookup[grant_chan].part = Q_GRANT then
          grant_kind := LOOKUP;
          next_s3.kind := LOOKUP;
          next_s3.chan := grant_chan;
          next_s3.bucket := lookup[grant_chan].bucket;
          lookup[grant_chan].part := Q_BANK;
          rr := 1 - grant_chan;
        end;
      end;
    end;
  end;
  s5 := s4;
  s4 := s3;
  s3 := next_s3;

  -- INSERT ENGINE
  if inv_done then
    assert write = W_DONE "invalidate done with no write waiting";
    pw_valid := false;
    undefine pw_bucket;
    write := W_IDLE;
  end;
  if event >= 10 & event < 13 then
    write := W_HOST;
    written := written - 1;
    pw_valid := true;
    pw_bucket := event - 10;
  end;

  -- CHANNELS
  running := clean = C_OFF & !fab_reset;
  for c : Chan do
    if lookup[c].active & lookup[c].part = Q_FETCH & running then
      lookup[c].part := Q_HOST;
      assert host[c].state = R_NONE "ARID reused while its read is outstanding";
      host[c].state := R_AR;
      host[c].bucket := lookup[c].bucket;
    end;
  end;
  if start > 0 then
    lookup[(start - 1) / 3].active := true;
    lookup[(start - 1) / 3].bucket := (start - 1) % 3;
    lookup[(start - 1) / 3].part := Q_GRANT;
  end;

  -- HOST AND FAB SIDE
  if event < 2 then
    -- a read is served now, its data fixed
    alias h : host[event] do
      h.state := R_BEAT;
      h.data.src := h.bucket;
      h.data.ver := mem[h.bucket];
    end;
  elsif event < 4 then
    -- its beat reaches the allocator
    alias h : host[event - 2] do
      beat.valid := true;
      beat.chan := event - 2;
      beat.data := h.data;
      beat.err := false;
      h.state := R_NONE;
      undefine h.bucket;
      undefine h.data;
    end;
  elsif event = 4 then
    -- the slot write reaches memory
    mem[pw_bucket] := 1 - mem[pw_bucket];
    write := W_B;
  elsif event = 5 then
    -- BRESP: invalidate next
    write := W_INV;
  elsif event = 6 then
    -- BRESP error with nothing written: invalidate all the same
    write := W_INV;
  elsif event = 7 | event = 8 then
    -- fab reset, which also resets the host port
    resets := resets - 1;
    fab_reset := true;
    if event = 8 then
      mem[pw_bucket] := 1 - mem[pw_bucket];
    end;
    for c : Chan do
      host[c].state := R_NONE;
      undefine host[c].bucket;
      undefine host[c].data;
    end;
    beat.valid := false;
    undefine beat.chan;
    undefine beat.data;
    undefine beat.err;
    -- core side of the cleanup: block and flush fills, invalidate the pending bucket
    clean := C_INV;
    fill_block := true;
    for i : 0..1 do
      free_fill(i);
    end;
    if write = W_HOST | write = W_B then
      write := W_INV;
    end;
  elsif event = 9 then
    fab_reset := false;
  end;

  -- CLEANUP
  if clean = C_INV & !pw_valid then
    clean := C_ABORT;
    host_abort := true;
    for c : Chan do
      if lookup[c].active then
        if lookup[c].part = Q_HOST then
          lookup[c].ended := true;
          end_lookup(c);
        elsif lookup[c].part = Q_FETCH then
          end_lookup(c);
        end;
      end;
    end;
  elsif clean = C_ABORT & !fab_reset & !beat_in_flight() then
    -- the 32-cycle hold after the fab reset ends covers the bank pipeline
    clean := C_OFF;
    fill_block := false;
    host_abort := false;
    for c : Chan do
      lookup[c].ended := false;
    end;
  end;
  abort_late[1] := abort_late[0];
  abort_late[0] := abort_now;
end;
end;

-- PROPERTIES
invariant "cached data is the bucket's own and current unless a write to it is pending"
  forall w : Way do
    (init_done & valid[w]) -> (data[w].src = tag[w] & (data[w].ver = mem[tag[w]] | (pw_valid & pw_bucket = tag[w])))
  end;

invariant "a bucket is cached in one way at most"
  init_done -> !(valid[0] & valid[1] & tag[0] = tag[1]);

invariant "one fill entry per bucket"
  !(fill[0].live & fill[1].live & fill[0].bucket = fill[1].bucket);

invariant "one fill entry per ARID"
  !(fill[0].live & fill[1].live & fill[0].chan = fill[1].chan);

liveness "every lookup and slot write finishes"
  !PROGRESS | (write = W_IDLE & forall c : Chan do !lookup[c].active end);
