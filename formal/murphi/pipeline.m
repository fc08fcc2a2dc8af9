-- Meter lane pipeline

const
  BUCKETS      : 3;
  WAYS         : 1;
  MISS_ENTRIES : 2;
  PARK_SLOTS   : 2;
  WB_SLOTS     : 2;
  OPS          : 3;
  SWEEPS       : 0;
  -- table reads on cached buckets that arrive beside the operations, to starve a claim
  RIVALS       : 0;
  -- failed claims of one entry allowed between two ways taken on its set, while a way of the set
  -- holds no entry
  CLAIM_FAILS  : 2;
  -- claims allowed to pass FT between two replays while an installed entry has parked operations
  REPLAY_WAIT  : 1;
  -- The RTL makes a held entry due 10 cycles after its failed claim. The model merges the four
  -- stages EC, PF, M1 and M2 into EX, so the same distance to WR is 6 cycles.
  HOLD_DELAY   : 6;
  IN_DEPTH     : 3;
  MAX_SEQ      : 4;
  -- content of a way that has never been written
  GARBAGE      : MAX_SEQ + 1;
  -- nonzero selects one deliberately broken rule
  BREAK        : 0;

  -- stages (EC, PF and M1 to M3 are merged into EX)
  PK : 0;
  IS : 1;
  TG : 2;
  FT : 3;
  RD : 4;
  EX : 5;
  AD : 6;
  DC : 7;
  WR : 8;
  DW : 9;

type
  -- buckets start alike, so the checker may treat them as a symmetric set
  bucket_t : scalarset(BUCKETS);
  way_t    : 0..WAYS-1;
  entry_t  : 0..MISS_ENTRIES-1;
  slot_t   : 0..WB_SLOTS-1;
  seq_t    : 0..GARBAGE;
  order_t  : 0..OPS + RIVALS;
  stage_t  : 0..9;
  kind_t   : enum { DESC, WRITE, READ, SWEEP, FILL, CLAIM };
  source_t : enum { FROM_FILL, FROM_REPLAY, FROM_CLAIM, FROM_SWEEP, FROM_INPUT };

  -- value stands for the token counts, last for the last visit, prof for the profile
  data_t : record
    value : seq_t;
    last  : seq_t;
    prof  : seq_t;
  end;

  tag_t : record
    used   : boolean;
    bucket : bucket_t;
  end;

  tag_set_t : array [way_t] of tag_t;

  -- view is the tag set that TG sees, hit, match and legal its lookup, carried into FT;
  -- carry marks a miss or claim that takes its victim's code word to the write-back slot at RD
  op_t : record
    valid  : boolean;
    kind   : kind_t;
    source : source_t;
    bucket : bucket_t;
    order  : order_t;
    spaced : boolean;
    -- the miss-table search of the first cycle in IS, for the broken variant only
    searched : boolean;
    found  : boolean;
    view   : tag_set_t;
    hit    : boolean;
    match  : boolean;
    legal  : array [way_t] of boolean;
    seq    : seq_t;
    entry  : entry_t;
    way    : way_t;
    carry  : boolean;
    slot   : slot_t;
    tokens : seq_t;
    prev   : seq_t;
    prof   : seq_t;
    data   : data_t;
  end;

  parked_t : record
    kind : kind_t;
    seq  : seq_t;
  end;

  -- NO_WAY: waiting for a way, WAITING: the fill has not been sent, SENT: sent and not returned,
  -- ISSUED: picked into PK and not yet past FT
  fill_state_t : enum { NO_WAY, WAITING, SENT, READY, ISSUED, INSTALLED };

  -- count includes the replays in PK to FT, which leave the chain at FT
  miss_t : record
    busy   : boolean;
    bucket : bucket_t;
    way    : way_t;
    state  : fill_state_t;
    filled : boolean;
    due    : boolean;
    fails  : 0..CLAIM_FAILS + 1;
    -- installed, and no replay has passed FT since
    fresh  : boolean;
    -- entries of the set that were already waiting when this one began to wait
    rank   : 0..MISS_ENTRIES - 1;
    data   : data_t;
    chain  : array [0..PARK_SLOTS-1] of parked_t;
    count  : 0..PARK_SLOTS;
  end;

  -- pending: waiting to be sent, loaded: the victim's code word has arrived from RD
  writeback_t : record
    busy    : boolean;
    bucket  : bucket_t;
    data    : data_t;
    pending : boolean;
    loaded  : boolean;
  end;

  tag_write_t : record
    valid : boolean;
    set   : tag_set_t;
  end;

  input_t : record
    kind   : kind_t;
    bucket : bucket_t;
    order  : order_t;
  end;

var
  pipe         : array [stage_t] of op_t;
  tag_ram      : tag_set_t;
  tag_write    : tag_write_t;
  data_ram     : array [way_t] of data_t;
  miss         : array [entry_t] of miss_t;
  wb           : array [slot_t] of writeback_t;
  fifo         : array [0..IN_DEPTH-1] of input_t;
  fifo_count   : 0..IN_DEPTH;
  in_issued    : 0..IN_DEPTH;
  generated    : 0..OPS;
  rivals       : 0..RIVALS;
  sweep_valid  : boolean;
  sweep_issued : boolean;
  -- the take is reported from a register, so the offer stays valid for a cycle after it passed FT
  sweep_ready  : boolean;
  sweep_bucket : bucket_t;
  sweeps       : 0..SWEEPS;
  -- A reject at FT squashes PK to FT in the next cycle, and nothing new is taken in the cycle
  -- after the squash, in which PK is loaded again.
  squash       : boolean;
  rewinding    : boolean;
  -- set held after a failed claim, the held entry and the cycles until it may be due again
  held         : boolean;
  held_entry   : entry_t;
  hold_wait    : 0..HOLD_DELAY;
  -- a claim has passed FT since the last replay, so the replays go first
  replay_turn  : boolean;
  passed_over  : 0..REPLAY_WAIT;
  mem          : array [bucket_t] of data_t;

  -- sequential reference
  arrived      : array [bucket_t] of seq_t;
  executed     : array [bucket_t] of seq_t;
  profile      : array [bucket_t] of seq_t;

-- Table lookups

-- The newest tag set: the write register ahead of the RAM
function tag_used(w : way_t) : boolean;
begin
  if tag_write.valid then return tag_write.set[w].used; endif;
  return tag_ram[w].used;
end;

function tag_bucket(w : way_t) : bucket_t;
begin
  if tag_write.valid then return tag_write.set[w].bucket; endif;
  return tag_ram[w].bucket;
end;

function tagged(w : way_t; b : bucket_t) : boolean;
begin
  return tag_used(w) & tag_bucket(w) = b;
end;

function cached(b : bucket_t) : boolean;
begin
  return exists w : way_t do tagged(w, b) endexists;
end;

function way_of(b : bucket_t) : way_t;
begin
  for w : way_t do
    if tagged(w, b) then return w; endif;
  endfor;
  error "bucket not in the cache";
end;

function has_entry(b : bucket_t) : boolean;
begin
  return exists e : entry_t do miss[e].busy & miss[e].bucket = b endexists;
end;

function entry_of(b : bucket_t) : entry_t;
begin
  for e : entry_t do
    if miss[e].busy & miss[e].bucket = b then return e; endif;
  endfor;
  error "no miss-table entry for the bucket";
end;

function holds_way(e : entry_t) : boolean;
begin
  return miss[e].busy & miss[e].state != NO_WAY;
end;

-- an entry waiting for a way reserves none
function reserved(w : way_t) : boolean;
begin
  return exists e : entry_t do holds_way(e) & miss[e].way = w endexists;
end;

-- Operations in PK to FT still hold their park slots.
function parked_total() : 0..PARK_SLOTS * MISS_ENTRIES;
var sum : 0..PARK_SLOTS * MISS_ENTRIES;
begin
  sum := 0;
  for e : entry_t do
    if miss[e].busy then sum := sum + miss[e].count; endif;
  endfor;
  return sum;
end;

function in_flight(b : bucket_t) : boolean;
begin
  return exists s : stage_t do pipe[s].valid & pipe[s].bucket = b endexists;
end;

-- replays of the entry from stage first to FT
function replays(e : entry_t; first : stage_t) : 0..4;
var n : 0..4;
begin
  n := 0;
  for s := PK to FT do
    if s >= first & pipe[s].valid & pipe[s].source = FROM_REPLAY & pipe[s].entry = e then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function fill_issued(e : entry_t) : boolean;
begin
  return exists s : PK..FT do
    pipe[s].valid & pipe[s].source = FROM_FILL & pipe[s].entry = e
  endexists;
end;

function way_waited() : boolean;
begin
  return exists e : entry_t do miss[e].busy & miss[e].state = NO_WAY endexists;
end;

function claim_issued(e : entry_t) : boolean;
begin
  return exists s : PK..FT do
    pipe[s].valid & pipe[s].source = FROM_CLAIM & pipe[s].entry = e
  endexists;
end;

-- The operations in IS and TG have no fate yet and will see the new tag, so they do not pin the way.
function pins_way(b : bucket_t) : boolean;
begin
  return exists s : RD..WR do pipe[s].valid & pipe[s].bucket = b endexists;
end;

function slot_found(b : bucket_t) : boolean;
begin
  return exists s : slot_t do wb[s].busy & wb[s].bucket = b endexists;
end;

function free_slot() : boolean;
begin
  return exists s : slot_t do !wb[s].busy endexists;
end;

function writeback_pending() : boolean;
begin
  return exists s : slot_t do wb[s].busy & wb[s].pending endexists;
end;

-- a write-back of the bucket that the controller has taken and not yet completed
function write_ahead(b : bucket_t) : boolean;
begin
  return exists s : slot_t do wb[s].busy & !wb[s].pending & wb[s].bucket = b endexists;
end;

-- The broken variant counts a table write from issue until it executes, parked or not.
function write_parked() : boolean;
begin
  for e : entry_t do
    if miss[e].busy then
      for i := 0 to PARK_SLOTS - 1 do
        if i < miss[e].count then
          if miss[e].chain[i].kind = WRITE then return true; endif;
        endif;
      endfor;
    endif;
  endfor;
  return false;
end;

function new_op(op : op_t) : boolean;
begin
  return op.valid & (op.source = FROM_SWEEP | op.source = FROM_INPUT);
end;

-- an operation that reaches RD to be metered
function executes(op : op_t) : boolean;
begin
  return op.valid & !op.carry;
end;

-- The rule may take way v as the victim when v is legal, or v is 0 and nothing is.
function may_choose(v : way_t) : boolean;
begin
  if !new_op(pipe[FT]) & !(pipe[FT].valid & pipe[FT].source = FROM_CLAIM) then
    return v = 0;
  endif;
  if new_op(pipe[FT]) & (pipe[FT].match | pipe[FT].hit) then return v = 0; endif;
  if exists w : way_t do pipe[FT].legal[w] endexists then
    return pipe[FT].legal[v];
  endif;
  return v = 0;
end;

function quiet() : boolean;
begin
  return generated = OPS & sweeps = SWEEPS & !sweep_valid & !sweep_ready & fifo_count = 0
       & (forall s : stage_t do !pipe[s].valid endforall)
       & !tag_write.valid & !squash & !held
       & (forall e : entry_t do !miss[e].busy endforall)
       & (forall s : slot_t do !wb[s].busy endforall);
end;

-- Stage records

procedure clear_op(var op : op_t);
begin
  undefine op;
  op.valid := false;
end;

procedure drop_lookup(var op : op_t);
begin
  undefine op.order;
  undefine op.spaced;
  undefine op.view;
  undefine op.hit;
  undefine op.match;
  undefine op.legal;
end;

-- Look up in TG, after this cycle's FT update; the tags come from the view taken at IS.
procedure lookup(var op : op_t; write : tag_write_t);
var b : bucket_t;
begin
  if new_op(op) | (op.valid & op.source = FROM_CLAIM) then
    b := op.bucket;
    if write.valid then
      op.view := write.set;
    endif;
    if new_op(op) then
      op.match := has_entry(b);
      if op.match then
        op.entry := entry_of(b);
      else
        undefine op.entry;
      endif;
      op.hit := exists w : way_t do op.view[w].used & op.view[w].bucket = b endexists;
      undefine op.way;
      if op.hit then
        for w : way_t do
          if op.view[w].used & op.view[w].bucket = b then op.way := w; endif;
        endfor;
      endif;
    endif;
    for w : way_t do
      op.legal[w] := (!reserved(w) | BREAK = 7)
                     & !(tag_used(w) & BREAK != 5
                         & !(BREAK = 20 & op.source = FROM_CLAIM)
                         & pins_way(tag_bucket(w)));
    endfor;
  endif;
end;

-- Source queues, popped when the operation passes FT

procedure slot_free(s : slot_t);
begin
  undefine wb[s];
  wb[s].busy := false;
end;

procedure free_entry(e : entry_t);
begin
  undefine miss[e];
  miss[e].busy := false;
end;

procedure pop_chain(e : entry_t);
begin
  for i := 0 to PARK_SLOTS - 2 do
    if i + 1 < miss[e].count then
      miss[e].chain[i] := miss[e].chain[i + 1];
    endif;
  endfor;
  miss[e].count := miss[e].count - 1;
  undefine miss[e].chain[miss[e].count];
end;

-- New operations enter the lane here; an input operation must be the oldest of its bucket.
procedure enter(op : op_t);
begin
  if op.source = FROM_INPUT then
    for i := 0 to IN_DEPTH - 1 do
      if i < fifo_count then
        if fifo[i].bucket = op.bucket & fifo[i].order < op.order then
          error "input order";
        endif;
      endif;
    endfor;
    for i := 0 to IN_DEPTH - 2 do
      if i + 1 < fifo_count then
        fifo[i] := fifo[i + 1];
      endif;
    endfor;
    fifo_count := fifo_count - 1;
    undefine fifo[fifo_count];
    in_issued := in_issued - 1;
  else
    if !sweep_valid | sweep_ready then
      error "sweep offer taken twice";
    endif;
    sweep_issued := false;
    sweep_ready := true;
  endif;
end;

-- A reject gives back every operation in PK to FT. The queues were never popped, so only the claims go.
procedure give_back();
var held : input_t;
begin
  -- the broken variant puts them back one by one, youngest at the head
  if BREAK = 12 & in_issued >= 2 then
    held := fifo[0];
    fifo[0] := fifo[in_issued - 1];
    fifo[in_issued - 1] := held;
  endif;
  in_issued := 0;
  sweep_issued := false;
end;

-- Return a new operation that cannot enter IS
procedure unclaim(op : op_t);
begin
  if op.valid then
    switch op.source
    case FROM_SWEEP:
      sweep_issued := false;
    case FROM_INPUT:
      in_issued := in_issued - 1;
    else
    endswitch;
  endif;
end;

-- A replay of the entry may be picked while IS holds none of it and the entry has more parked
-- operations than replays in TG and FT. Replays of one entry then enter IS three cycles apart. The
-- broken variant picks beside a replay in IS, two cycles apart.
function replay_ready(e : entry_t; issuing : op_t) : boolean;
begin
  return miss[e].busy & miss[e].state = INSTALLED
         & !(BREAK != 29 & issuing.valid & issuing.source = FROM_REPLAY & issuing.entry = e)
         & miss[e].count > replays(e, IS);
end;

procedure pick_replay(var op : op_t; e : entry_t);
var index : 0..4;
begin
  index := replays(e, IS);
  op.valid := true;
  op.kind := miss[e].chain[index].kind;
  op.source := FROM_REPLAY;
  op.bucket := miss[e].bucket;
  op.seq := miss[e].chain[index].seq;
  op.entry := e;
  op.way := miss[e].way;
  op.carry := false;
end;

-- Pick a fill, claim or replay into PK from the registers of the cycle
procedure pick(var op : op_t; issuing : op_t);
var done : boolean;
var waits : boolean;
begin
  clear_op(op);
  done := false;

  for e : entry_t do
    if !done & miss[e].busy & miss[e].state = READY then
      miss[e].state := ISSUED;
      op.valid := true;
      op.kind := FILL;
      op.source := FROM_FILL;
      op.bucket := miss[e].bucket;
      op.entry := e;
      op.way := miss[e].way;
      op.carry := false;
      done := true;
    endif;
  endfor;

  -- A claim only for the entry that has waited longest, and not while it is the replays' turn. The
  -- broken variants claim only when neither the sweep nor the input offers anything (21), take the
  -- lowest due entry (31), or ignore the replays' turn (32).
  waits := exists e : entry_t do replay_ready(e, issuing) endexists;
  for e : entry_t do
    if !done & miss[e].busy & miss[e].state = NO_WAY & miss[e].due
       & (miss[e].rank = 0 | BREAK = 31)
       & !(replay_turn & waits & BREAK != 32)
       & (BREAK != 21 | (!sweep_valid & fifo_count = 0)) then
      op.valid := true;
      op.kind := CLAIM;
      op.source := FROM_CLAIM;
      op.bucket := miss[e].bucket;
      op.entry := e;
      op.carry := false;
      miss[e].due := false;
      done := true;
    endif;
  endfor;

  -- the first replay after a fill first, then the lowest entry
  for e : entry_t do
    if !done & replay_ready(e, issuing) & miss[e].fresh then
      pick_replay(op, e);
      done := true;
    endif;
  endfor;
  for e : entry_t do
    if !done & replay_ready(e, issuing) then
      pick_replay(op, e);
      done := true;
    endif;
  endfor;
end;

-- Take a new operation for IS: sweep, then input
procedure select(var op : op_t);
begin
  clear_op(op);

  -- skip the offer in the cycle of its take report (the broken variant takes it again)
  -- take no new operation in the cycle after the squash, so that PK is loaded first (the broken
  -- variants still take the sweep or the input then)
  -- take nothing new while the set is held after a failed claim, because the model has one set
  if held & BREAK != 30 then
    return;
  endif;
  if sweep_valid & !sweep_issued & (!sweep_ready | BREAK = 17) & (!rewinding | BREAK = 24) then
    op.valid := true;
    op.kind := SWEEP;
    op.source := FROM_SWEEP;
    op.bucket := sweep_bucket;
    op.carry := false;
    sweep_issued := true;
  elsif (!rewinding | BREAK = 28) & fifo_count > in_issued then
    op.valid := true;
    op.kind := fifo[in_issued].kind;
    op.source := FROM_INPUT;
    op.bucket := fifo[in_issued].bucket;
    op.order := fifo[in_issued].order;
    op.carry := false;
    in_issued := in_issued + 1;
  endif;
end;

-- Execute at DC and check against the sequential reference
procedure execute(var op : op_t);
var b : bucket_t;
begin
  b := op.bucket;
  if op.kind = FILL then
    return;
  endif;

  -- a table read finds the state that the operations before it left, and changes nothing
  if op.kind = READ then
    assert op.seq = executed[b] "per-bucket order";
    assert op.tokens = op.seq "token value";
  else
    assert op.seq = executed[b] + 1 "per-bucket order";
  endif;
  assert op.prev = executed[b] "previous timestamp";
  assert op.prof = profile[b] "profile version";
  if op.kind != WRITE & op.kind != READ then
    assert op.tokens = op.seq - 1 "token value";
  endif;

  executed[b] := op.seq;
  if op.kind = WRITE then
    profile[b] := op.seq;
  endif;
  op.data.value := op.seq;
  op.data.last := op.seq;
  op.data.prof := profile[b];
end;

-- Take a victim at FT for a miss or a claim: retag at once, and send an entry to a slot through RD
procedure take_way(var op : op_t; e : entry_t; victim : way_t; var write : tag_write_t;
                   var carrier : op_t);
var found : boolean;
begin
  -- a claim must not take a way ahead of an entry that began to wait before it
  if op.source = FROM_CLAIM then
    if miss[e].rank > 0 then
      error "waiting entry overtaken";
    endif;
    for f : entry_t do
      if f != e & miss[f].busy & miss[f].state = NO_WAY & miss[f].rank > miss[e].rank then
        miss[f].rank := miss[f].rank - 1;
      endif;
    endfor;
  endif;
  undefine miss[e].rank;

  miss[e].way := victim;
  miss[e].state := WAITING;
  miss[e].filled := false;
  undefine miss[e].due;
  undefine miss[e].fails;

  -- a way has been taken on the set, so the other waiting entries start counting again
  for f : entry_t do
    if miss[f].busy & miss[f].state = NO_WAY then
      miss[f].fails := 0;
    endif;
  endfor;

  write.valid := true;
  write.set := op.view;
  write.set[victim].used := true;
  write.set[victim].bucket := op.bucket;

  clear_op(carrier);
  if op.view[victim].used then
    found := false;
    for t : slot_t do
      if !found & !wb[t].busy then
        found := true;
        wb[t].busy := true;
        wb[t].bucket := op.view[victim].bucket;
        wb[t].pending := true;
        wb[t].loaded := false;
        undefine wb[t].data;
        carrier.valid := true;
        carrier.kind := op.kind;
        carrier.source := op.source;
        carrier.bucket := op.bucket;
        carrier.way := victim;
        carrier.carry := true;
        carrier.slot := t;
      endif;
    endfor;
  endif;
end;

-- A table read among the rivals changes nothing, so it takes the number of the last arrival.
procedure count_arrival(op : op_t);
begin
  if op.kind != READ then
    arrived[op.bucket] := arrived[op.bucket] + 1;
  endif;
end;

-- One core clock cycle; victim is the way a miss or claim in FT would take
procedure clock(victim : way_t);
var cur : array [stage_t] of op_t;
var next_is : op_t;
var next_pk : op_t;
var carrier : op_t;
var op : op_t;
var write : tag_write_t;
var view : tag_set_t;
var b : bucket_t;
var e : entry_t;
var older : boolean;
var found : boolean;
var hold : boolean;
var reject : boolean;
var go : boolean;
var from_pk : boolean;
var report : boolean;
var spacing : boolean;
var ahead : boolean;
var squashing : boolean;
var start_found : boolean;
var search : boolean;
var waited : boolean;
var loaded : boolean;
begin
  cur := pipe;
  squashing := squash;
  if hold_wait > 0 then
    hold_wait := hold_wait - 1;
  endif;
  clear_op(next_is);
  clear_op(carrier);
  undefine write;
  write.valid := false;
  report := sweep_ready;

  -- lookup without the FT update, for the broken variant only
  if BREAK = 14 then
    lookup(cur[TG], write);
  endif;

  -- Stall IS behind a table write in FT to DC on its set. The buckets of the model share one
  -- set, so every such write holds IS, whatever its bucket.
  go := false;
  if cur[IS].valid then
    go := true;
    if BREAK != 10 & exists s : FT..DC do cur[s].valid & cur[s].kind = WRITE endexists then
      go := false;
    endif;
    if BREAK = 16 & write_parked() then
      go := false;
    endif;

    -- spacing stall registered as the operation entered IS
    if new_op(cur[IS]) & cur[IS].spaced then
      go := false;
    endif;
  endif;

  -- take PK, unless IS holds a replay of the same entry, else the sweep or the input
  -- take nothing into IS and load nothing into PK in the squash cycle
  from_pk := false;
  clear_op(next_pk);
  if !squashing & (!cur[IS].valid | go) then
    if cur[PK].valid
       & !(cur[PK].source = FROM_REPLAY & cur[IS].valid & cur[IS].source = FROM_REPLAY
           & cur[IS].entry = cur[PK].entry) then
      next_is := cur[PK];
      from_pk := true;
    else
      select(next_is);
    endif;
  endif;

  -- Load PK from the registers of this cycle when it is empty or IS takes a fill from it. PK stays
  -- empty for a cycle after IS takes a replay or claim (the broken variant loads it then as well).
  loaded := false;
  if squashing then
  elsif !cur[PK].valid | (from_pk & (cur[PK].source = FROM_FILL | BREAK = 19)) then
    pick(next_pk, cur[IS]);
    loaded := true;
  elsif !from_pk then
    next_pk := cur[PK];
  endif;

  -- the miss-table search of the operation in IS, before FT's update of this cycle
  start_found := new_op(cur[IS]) & has_entry(cur[IS].bucket);

  -- predict whether the new operation and the one leaving IS will both execute
  spacing := false;
  ahead := false;
  if new_op(next_is) & cur[IS].valid & go & cur[IS].bucket = next_is.bucket & BREAK != 4 then
    switch cur[IS].source
    case FROM_REPLAY:
      spacing := BREAK != 18 & miss[cur[IS].entry].count <= replays(cur[IS].entry, IS);
    case FROM_SWEEP, FROM_INPUT:
      spacing := true;
      ahead := true;
    else
    endswitch;
  endif;

  -- read at RD: fill data, or the code word chosen as the operation left FT
  if cur[RD].valid & cur[RD].carry then
    wb[cur[RD].slot].data := cur[RD].data;
    wb[cur[RD].slot].loaded := true;
  elsif cur[RD].valid & cur[RD].kind = FILL then
    e := cur[RD].entry;
    cur[RD].data := miss[e].data;
    undefine miss[e].data;
  elsif cur[RD].valid then
    cur[RD].tokens := cur[RD].data.value;
    cur[RD].prev := cur[RD].data.last;
    cur[RD].prof := cur[RD].data.prof;
    undefine cur[RD].data;
    older := false;
    if BREAK != 6 then
      for s2 : EX..WR do
        if !older & cur[s2].valid & cur[s2].bucket = cur[RD].bucket then
          older := true;
          if cur[s2].kind = FILL then
            cur[RD].prev := cur[s2].data.last;
            cur[RD].prof := cur[s2].data.prof;
          elsif cur[s2].kind = WRITE & BREAK != 10 then
            cur[RD].prev := cur[s2].seq;
            cur[RD].prof := cur[s2].seq;
          else
            cur[RD].prev := cur[s2].seq;
            cur[RD].prof := cur[s2].prof;
          endif;
        endif;
      endfor;
    endif;
  endif;

  -- the way is pinned up to WR
  if cur[WR].valid then
    assert tagged(cur[WR].way, cur[WR].bucket) "operation without its bucket";
  endif;

  -- forward the WR result to younger operations on the bucket
  for s2 : RD..AD do
    if executes(cur[s2]) & cur[s2].kind != FILL & cur[WR].valid
       & cur[WR].bucket = cur[s2].bucket & (s2 = AD | BREAK != 2) then
      cur[s2].tokens := cur[WR].data.value;
    endif;
  endfor;

  -- execute at DC
  if cur[DC].valid then
    execute(cur[DC]);
  endif;

  -- lower pipeline never stalls; a carrier is done at RD
  pipe[DW] := cur[WR];
  pipe[WR] := cur[DC];
  pipe[DC] := cur[AD];
  pipe[AD] := cur[EX];
  if cur[RD].valid & cur[RD].carry then
    clear_op(pipe[EX]);
  else
    pipe[EX] := cur[RD];
  endif;
  clear_op(pipe[RD]);

  -- decide the fate at FT, where a sweep operation that passes sets the take report
  sweep_ready := false;
  hold := false;
  reject := false;
  op := cur[FT];
  if op.valid & !squashing then
    b := op.bucket;
    if op.kind = FILL then
      e := op.entry;
      assert tagged(op.way, b) "fill into a way of another bucket";
      assert !miss[e].filled "duplicate fill install";
      miss[e].filled := true;
      miss[e].state := INSTALLED;
      miss[e].fresh := true;
      pipe[RD] := op;
    elsif op.source = FROM_REPLAY then
      e := op.entry;
      if !miss[e].busy | miss[e].bucket != b then
        error "replay without its miss-table entry";
      endif;
      pop_chain(e);
      miss[e].fresh := false;
      replay_turn := false;
      passed_over := 0;
      if miss[e].count = 0 | (BREAK = 11 & miss[e].count = replays(e, PK) - 1) then
        free_entry(e);
      endif;
      drop_lookup(op);
      pipe[RD] := op;
    elsif op.source = FROM_CLAIM then
      e := op.entry;
      if !miss[e].busy | miss[e].bucket != b | miss[e].state != NO_WAY then
        error "claim for an entry that has a way";
      endif;

      -- count the claims that pass while replays wait
      if exists f : entry_t do miss[f].busy & miss[f].state = INSTALLED endexists then
        if passed_over = REPLAY_WAIT then
          error "replay starved";
        endif;
        passed_over := passed_over + 1;
      endif;
      replay_turn := true;
      if held & held_entry = e then
        held := false;
        undefine held_entry;
        hold_wait := 0;
      endif;
      if op.legal[victim] & (!op.view[victim].used | free_slot()) then
        take_way(op, e, victim, write, carrier);
        pipe[RD] := carrier;
      elsif !op.legal[victim] & exists w : way_t do !reserved(w) endexists then
        -- only pins keep the claim out, so count the failure and hold the set
        if miss[e].fails = CLAIM_FAILS then
          error "claim starved";
        endif;
        miss[e].fails := miss[e].fails + 1;
        if !held & BREAK != 30 then
          held := true;
          held_entry := e;
          hold_wait := HOLD_DELAY;
        endif;
      endif;
    elsif op.match & !(BREAK = 3 & miss[op.entry].state = INSTALLED) then
      e := op.entry;
      if parked_total() < PARK_SLOTS then
        enter(op);
        count_arrival(op);
        miss[e].chain[miss[e].count].kind := op.kind;
        miss[e].chain[miss[e].count].seq := arrived[b];
        miss[e].count := miss[e].count + 1;
      else
        reject := true;
      endif;
    elsif op.hit then
      enter(op);
      count_arrival(op);
      op.seq := arrived[b];
      drop_lookup(op);
      pipe[RD] := op;
    elsif (exists f : entry_t do !miss[f].busy endexists) & parked_total() < PARK_SLOTS then
      -- open an entry and park the miss itself first in its chain
      waited := way_waited();
      enter(op);
      count_arrival(op);
      found := false;
      for f : entry_t do
        if !found & !miss[f].busy then
          e := f;
          found := true;
        endif;
      endfor;
      undefine miss[e];
      miss[e].busy := true;
      miss[e].bucket := b;
      miss[e].chain[0].kind := op.kind;
      miss[e].chain[0].seq := arrived[b];
      miss[e].count := 1;
      miss[e].fresh := false;

      -- take the victim now, or wait for a way, also behind an entry that already waits on the set
      if op.legal[victim] & (!op.view[victim].used | free_slot()) & !waited then
        take_way(op, e, victim, write, carrier);
        pipe[RD] := carrier;
      else
        miss[e].rank := 0;
        for f : entry_t do
          if f != e & miss[f].busy & miss[f].state = NO_WAY then
            miss[e].rank := miss[e].rank + 1;
          endif;
        endfor;
        miss[e].state := NO_WAY;
        miss[e].filled := false;
        miss[e].due := false;
        miss[e].fails := 0;
      endif;
    else
      if BREAK = 1 then
        hold := true;
      else
        reject := true;
      endif;
    endif;
  endif;

  -- The data RAM read for RD is made now. It misses the writes of WR and DW, so take their code words.
  if pipe[RD].valid & pipe[RD].kind != FILL then
    if executes(cur[WR]) & cur[WR].way = pipe[RD].way then
      pipe[RD].data := cur[WR].data;
    elsif BREAK != 23 & executes(cur[DW]) & cur[DW].way = pipe[RD].way then
      pipe[RD].data := cur[DW].data;
    else
      pipe[RD].data := data_ram[pipe[RD].way];
    endif;
  endif;

  -- The tag RAM read for TG is made now. It misses FT's write and the one in the register.
  if write.valid then
    view := write.set;
  elsif tag_write.valid & BREAK != 22 then
    view := tag_write.set;
  else
    view := tag_ram;
  endif;

  -- write the data RAM from DW and the tag RAM from the write register
  if cur[DW].valid then
    data_ram[cur[DW].way] := cur[DW].data;
  endif;
  if tag_write.valid then
    tag_ram := tag_write.set;
  endif;
  tag_write := write;
  if !tag_write.valid then
    undefine tag_write.set;
  endif;

  -- A new operation behind a new one that finds an entry in its last IS cycle, which FT does not
  -- free, parks with it. The broken variant keeps the search of the first cycle in IS.
  search := start_found & has_entry(cur[IS].bucket);
  if BREAK = 25 & new_op(cur[IS]) then
    if cur[IS].searched then
      search := cur[IS].found;
    endif;
  endif;
  if ahead & search then
    spacing := false;
  endif;
  if next_is.valid then
    next_is.spaced := spacing;
    if BREAK = 25 & new_op(next_is) then
      next_is.searched := false;
    endif;
  endif;

  -- move PK to TG on, or hold, or squash PK to FT a cycle after a reject
  if hold then
    pipe[FT] := cur[FT];
    pipe[TG] := cur[TG];
    if cur[IS].valid then
      if !from_pk then unclaim(next_is); endif;

      -- undo the pick that PK does not take
      if loaded & next_pk.valid then
        if next_pk.source = FROM_FILL then
          miss[next_pk.entry].state := READY;
        elsif next_pk.source = FROM_CLAIM then
          miss[next_pk.entry].due := true;
        endif;
      endif;
      pipe[PK] := cur[PK];
      pipe[IS].spaced := false;
    else
      pipe[IS] := next_is;
      pipe[PK] := next_pk;
    endif;
    lookup(pipe[FT], write);
  elsif squashing then
    give_back();

    -- a squashed claim is due again at once
    for s : PK..FT do
      if cur[s].valid & cur[s].source = FROM_CLAIM then
        miss[cur[s].entry].due := true;
      endif;
    endfor;
    clear_op(pipe[FT]);
    clear_op(pipe[TG]);
    clear_op(pipe[IS]);
    clear_op(pipe[PK]);

    -- return every issued fill, the one picked into PK at the reject included (the broken
    -- variants keep that one issued, or let IS take it in this cycle)
    for f : entry_t do
      if miss[f].busy & miss[f].state = ISSUED
         & !(BREAK = 26 & cur[PK].valid & cur[PK].source = FROM_FILL & cur[PK].entry = f) then
        miss[f].state := READY;
      endif;
    endfor;
    if BREAK = 27 & cur[PK].valid & cur[PK].source = FROM_FILL then
      pipe[IS] := cur[PK];
    endif;
  else
    pipe[FT] := cur[TG];
    if go then
      pipe[TG] := cur[IS];
      undefine pipe[TG].spaced;
      undefine pipe[TG].searched;
      undefine pipe[TG].found;
      if new_op(cur[IS]) | cur[IS].source = FROM_CLAIM then
        pipe[TG].view := view;
      endif;
      pipe[IS] := next_is;
    else
      clear_op(pipe[TG]);
      if !cur[IS].valid then
        pipe[IS] := next_is;
      else
        pipe[IS].spaced := false;
        if BREAK = 25 & new_op(cur[IS]) then
          if !cur[IS].searched then
            pipe[IS].searched := true;
            pipe[IS].found := start_found & has_entry(cur[IS].bucket);
          endif;
        endif;
      endif;
    endif;
    pipe[PK] := next_pk;
    if BREAK != 14 then
      lookup(pipe[FT], write);
    endif;
  endif;
  for s : PK..IS do
    if pipe[s].valid & !new_op(pipe[s]) then undefine pipe[s].spaced; endif;
  endfor;

  rewinding := squashing;
  squash := reject;

  -- clear the offer a cycle after its take, as the sweep engine does on the report
  if report & sweep_valid then
    sweep_valid := false;
    sweep_issued := false;
    undefine sweep_bucket;
  endif;
end;

startstate
begin
  for s : stage_t do
    clear_op(pipe[s]);
  endfor;
  for w : way_t do
    undefine tag_ram[w];
    tag_ram[w].used := false;
    data_ram[w].value := GARBAGE;
    data_ram[w].last := GARBAGE;
    data_ram[w].prof := GARBAGE;
  endfor;
  undefine tag_write;
  tag_write.valid := false;
  for e : entry_t do
    undefine miss[e];
    miss[e].busy := false;
  endfor;
  for s : slot_t do
    undefine wb[s];
    wb[s].busy := false;
  endfor;
  undefine fifo;
  fifo_count := 0;
  in_issued := 0;
  generated := 0;
  sweep_valid := false;
  sweep_issued := false;
  sweep_ready := false;
  undefine sweep_bucket;
  sweeps := 0;
  squash := false;
  rewinding := false;
  held := false;
  undefine held_entry;
  hold_wait := 0;
  rivals := 0;
  replay_turn := false;
  passed_over := 0;
  for b : bucket_t do
    mem[b].value := 0;
    mem[b].last := 0;
    mem[b].prof := 0;
    arrived[b] := 0;
    executed[b] := 0;
    profile[b] := 0;
  endfor;
end;

-- Clock

ruleset v : way_t do
  rule "clock"
    !quiet() & may_choose(v)
  ==>
  begin
    clock(v);
  end;
endruleset;

-- Environment: arrivals, sweep, claim marks, requests to SDRAM and their completions

ruleset b : bucket_t; k : kind_t do
  rule "arrive"
    generated < OPS & fifo_count < IN_DEPTH & (k = DESC | k = WRITE)
  ==>
  begin
    generated := generated + 1;
    fifo[fifo_count].kind := k;
    fifo[fifo_count].bucket := b;
    fifo[fifo_count].order := generated + rivals;
    fifo_count := fifo_count + 1;
  end;
endruleset;

-- rivals read buckets that are cached without an entry, so they hit and pin their ways
ruleset b : bucket_t do
  rule "rival arrives"
    rivals < RIVALS & fifo_count < IN_DEPTH & cached(b) & !has_entry(b)
  ==>
  begin
    rivals := rivals + 1;
    fifo[fifo_count].kind := READ;
    fifo[fifo_count].bucket := b;
    fifo[fifo_count].order := generated + rivals;
    fifo_count := fifo_count + 1;
  end;
endruleset;

ruleset b : bucket_t do
  rule "sweep"
    sweeps < SWEEPS & !sweep_valid
  ==>
  begin
    sweep_valid := true;
    sweep_issued := false;
    sweep_bucket := b;
    sweeps := sweeps + 1;
  end;
endruleset;

-- The lane counter marks waiting entries due once in 16 cycles, far longer than a claim's trip
-- to FT, so the model marks an entry at any step while no claim of it is in PK to FT. The marks
-- at any step also stand for the claims of waiting entries on other sets, which the model lacks.
ruleset e : entry_t do
  rule "claim due"
    miss[e].busy & miss[e].state = NO_WAY & !miss[e].due & !claim_issued(e)
    & (!held | held_entry != e | hold_wait = 0)
  ==>
  begin
    miss[e].due := true;
  end;
endruleset;

-- send a loaded write-back, in any order
ruleset s : slot_t do
  rule "send write-back"
    wb[s].busy & wb[s].pending & wb[s].loaded
  ==>
  begin
    wb[s].pending := false;
  end;
endruleset;

-- A fill is sent only while no write-back is pending. The controller executes requests to one
-- address in arrival order, so the fill returns the data of a write-back sent before it.
ruleset e : entry_t do
  rule "send fill"
    miss[e].busy & miss[e].state = WAITING & (!writeback_pending() | BREAK = 13)
  ==>
  var b : bucket_t;
  begin
    b := miss[e].bucket;
    miss[e].state := SENT;
    miss[e].data := mem[b];
    for s : slot_t do
      if wb[s].busy & !wb[s].pending & wb[s].bucket = b then
        miss[e].data := wb[s].data;
      endif;
    endfor;
  end;
endruleset;

-- Completions leave the controller in execution order, so a fill returns after the write of
-- its bucket that went ahead of it.
ruleset e : entry_t do
  rule "fill return"
    miss[e].busy & (miss[e].state = SENT | (BREAK = 8 & miss[e].state = INSTALLED))
    & (!write_ahead(miss[e].bucket) | BREAK = 15)
  ==>
  begin
    if miss[e].state = INSTALLED then
      miss[e].data := mem[miss[e].bucket];
    endif;
    miss[e].state := READY;
  end;
endruleset;

-- free a slot on its write completion
ruleset s : slot_t do
  rule "write-back done"
    wb[s].busy & !wb[s].pending
  ==>
  begin
    mem[wb[s].bucket] := wb[s].data;
    slot_free(s);
  end;
endruleset;

-- Properties

invariant "single owner"
  forall b : bucket_t do
    (forall w : way_t do forall u : way_t do
       (tagged(w, b) & tagged(u, b)) -> w = u
     endforall endforall)
    & (forall e : entry_t do
         (holds_way(e) & miss[e].bucket = b) -> tagged(miss[e].way, b)
       endforall)
    & (forall e : entry_t do forall f : entry_t do
         (miss[e].busy & miss[f].busy & miss[e].bucket = b & miss[f].bucket = b) -> e = f
       endforall endforall)
  endforall;

-- A bucket that waits for a way is neither cached nor metered until it has one.
invariant "waiting entry holds no way"
  forall e : entry_t do
    (miss[e].busy & miss[e].state = NO_WAY) ->
      (!cached(miss[e].bucket)
       & forall s : RD..DW do !(executes(pipe[s]) & pipe[s].bucket = miss[e].bucket) endforall)
  endforall;

-- Nothing in the lane refuses a second copy. Only the order of sends and completions prevents it.
invariant "one write-back copy per bucket"
  forall s : slot_t do forall t : slot_t do
    (wb[s].busy & wb[t].busy & wb[s].bucket = wb[t].bucket) -> s = t
  endforall endforall;

invariant "current copy"
  forall b : bucket_t do
    (!cached(b) ->
       (forall s : slot_t do
          (wb[s].busy & wb[s].loaded & wb[s].bucket = b) -> wb[s].data.value = executed[b]
        endforall)
       & (!slot_found(b) -> mem[b].value = executed[b]))
    & ((cached(b) & !has_entry(b) & !in_flight(b)) ->
       data_ram[way_of(b)].value = executed[b])
  endforall;

-- an issued fill is on its way from PK to FT
invariant "issued fill in flight"
  forall e : entry_t do
    (miss[e].busy & miss[e].state = ISSUED) -> fill_issued(e)
  endforall;

-- a replay on its way to FT still has its entry
invariant "replay without its miss-table entry"
  forall s : PK..FT do
    (pipe[s].valid & pipe[s].source = FROM_REPLAY) ->
      (miss[pipe[s].entry].busy & miss[pipe[s].entry].bucket = pipe[s].bucket)
  endforall;

-- a chain replays at most one operation per three cycles
invariant "replays three cycles apart"
  forall e : entry_t do
    replays(e, IS) <= 1
  endforall;

invariant "every operation executed"
  quiet() -> forall b : bucket_t do executed[b] = arrived[b] endforall;

liveness "all operations complete"
  quiet();
