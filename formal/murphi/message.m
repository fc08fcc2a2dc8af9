-- Lane to SDRAM controller messages

const
  BUCKETS      : 3;
  WAYS         : 1;
  MISS_ENTRIES : 2;
  WB_SLOTS     : 3;
  PARK_SLOTS   : 3;
  OPS          : 4;
  RESETS       : 2;
  CORE_RESETS  : 0;
  EPOCHS       : 8;
  REQ_DEPTH    : 4;
  CPL_DEPTH    : 3;
  QUEUE_DEPTH  : 3;
  -- 1 spaces the resets by a purge window
  SPACED       : 0;
  WINDOW       : 4;
  -- nonzero selects one deliberately broken rule
  BREAK        : 0;

type
  bucket_t : scalarset(BUCKETS);
  way_t    : 0..WAYS-1;
  entry_t  : 0..MISS_ENTRIES-1;
  slot_t   : 0..WB_SLOTS-1;
  id_t     : 0..2;
  count_t  : 0..OPS;
  epoch_t  : 0..EPOCHS-1;
  kind_t   : enum { FILL, WRITE };

  -- old marks a request sent before a host core reset, for the checks only
  request_t : record
    old    : boolean;
    epoch  : epoch_t;
    kind   : kind_t;
    id     : id_t;
    bucket : bucket_t;
    value  : count_t;
  end;

  completion_t : record
    old   : boolean;
    epoch : epoch_t;
    kind  : kind_t;
    id    : id_t;
    value : count_t;
  end;

  -- used: the tag names a bucket, valid: the data is present
  way_state_t : record
    used   : boolean;
    valid  : boolean;
    bucket : bucket_t;
    value  : count_t;
  end;

  -- NO_WAY: waiting for a way, WAITING: waiting for the fill
  fill_state_t : enum { NO_WAY, WAITING, FILLED };

  -- pending: waiting to be sent, marked: sent again after a new epoch (broken variants only)
  miss_t : record
    busy         : boolean;
    bucket       : bucket_t;
    way          : way_t;
    state        : fill_state_t;
    pending      : boolean;
    marked       : boolean;
    parked       : array [0..PARK_SLOTS-1] of count_t;
    parked_count : 0..PARK_SLOTS;
  end;

  writeback_t : record
    busy    : boolean;
    bucket  : bucket_t;
    value   : count_t;
    pending : boolean;
    marked  : boolean;
  end;

  head_t : record
    valid  : boolean;
    bucket : bucket_t;
    seq    : count_t;
  end;

  -- the fill chosen a cycle ahead of the request register
  stage_t : record
    valid : boolean;
    entry : entry_t;
  end;

var
  way         : array [way_t] of way_state_t;
  miss        : array [entry_t] of miss_t;
  wb          : array [slot_t] of writeback_t;
  head        : head_t;
  stage       : stage_t;
  lane_epoch  : epoch_t;
  -- in-flight flags survive a host core reset and clear with the epoch that the lane sees
  fill_flight  : array [entry_t] of boolean;
  write_flight : array [slot_t] of boolean;
  core_resets  : 0..CORE_RESETS;
  -- the flags expire once a fixed time after a core reset
  expiry_due   : boolean;
  -- after a forced drain the cache contents are lost, so token values are no longer checked
  forced      : boolean;
  arrived     : array [bucket_t] of count_t;
  executed    : array [bucket_t] of count_t;
  total       : count_t;

  req         : array [0..REQ_DEPTH-1] of request_t;
  req_count   : 0..REQ_DEPTH;
  cpl         : array [0..CPL_DEPTH-1] of completion_t;
  cpl_count   : 0..CPL_DEPTH;

  queue       : array [0..QUEUE_DEPTH-1] of request_t;
  queue_count : 0..QUEUE_DEPTH;
  ctrl_epoch  : epoch_t;
  in_reset    : boolean;
  initialising : boolean;
  window      : 0..WINDOW;
  resets      : 0..RESETS;
  mem         : array [bucket_t] of count_t;

-- Lane lookups

function parked_total() : 0..PARK_SLOTS * MISS_ENTRIES;
var sum : 0..PARK_SLOTS * MISS_ENTRIES;
begin
  sum := 0;
  for e : entry_t do
    if miss[e].busy then sum := sum + miss[e].parked_count; endif;
  endfor;
  return sum;
end;

function has_entry(b : bucket_t) : boolean;
begin
  return exists e : entry_t do miss[e].busy & miss[e].bucket = b endexists;
end;

function tagged(w : way_t; b : bucket_t) : boolean;
begin
  return way[w].used & way[w].bucket = b;
end;

function cached(b : bucket_t) : boolean;
begin
  return exists w : way_t do tagged(w, b) endexists;
end;

-- an entry waiting for a way reserves none
function reserved(w : way_t) : boolean;
begin
  return exists e : entry_t do miss[e].busy & miss[e].state != NO_WAY & miss[e].way = w endexists;
end;

-- the broken variant reuses an entry or slot whose request may still complete
function entry_free(e : entry_t) : boolean;
begin
  return !miss[e].busy & (!fill_flight[e] | BREAK = 17);
end;

function slot_free(s : slot_t) : boolean;
begin
  return !wb[s].busy & (!write_flight[s] | BREAK = 17);
end;

function first_free_entry() : entry_t;
begin
  for e : entry_t do
    if entry_free(e) then return e; endif;
  endfor;
  error "no free miss-table entry";
end;

function free_slots() : 0..WB_SLOTS;
var n : 0..WB_SLOTS;
begin
  n := 0;
  for s : slot_t do
    if slot_free(s) then n := n + 1; endif;
  endfor;
  return n;
end;

function first_free_slot() : slot_t;
begin
  for s : slot_t do
    if slot_free(s) then return s; endif;
  endfor;
  error "no free write-back slot";
end;

-- a victim way for a miss or a claim (the broken variant lets a claim take a reserved way)
function way_free(w : way_t; claim : boolean) : boolean;
begin
  return (!reserved(w) | BREAK = 7 | (BREAK = 18 & claim)) & (!way[w].used | free_slots() > 0);
end;

function slot_found(b : bucket_t) : boolean;
begin
  return exists s : slot_t do wb[s].busy & wb[s].bucket = b endexists;
end;

function way_waited() : boolean;
begin
  return exists e : entry_t do miss[e].busy & miss[e].state = NO_WAY endexists;
end;

-- requests and completions of before a core reset still in the channel
function old_in_channel() : boolean;
begin
  return (exists i : 0..REQ_DEPTH-1 do i < req_count & req[i].old endexists)
       | (exists i : 0..QUEUE_DEPTH-1 do i < queue_count & queue[i].old endexists)
       | (exists i : 0..CPL_DEPTH-1 do i < cpl_count & cpl[i].old endexists);
end;

function writeback_pending() : boolean;
begin
  return exists s : slot_t do wb[s].busy & wb[s].pending endexists;
end;

-- The broken variant sends marked requests of either kind ahead of every new one.
function marked_pending() : boolean;
begin
  return (exists e : entry_t do miss[e].busy & miss[e].pending & miss[e].marked endexists)
       | (exists s : slot_t do wb[s].busy & wb[s].pending & wb[s].marked endexists);
end;

function quiet() : boolean;
begin
  return total = OPS & !head.valid & !stage.valid & req_count = 0 & cpl_count = 0
       & queue_count = 0 & !in_reset & !initialising & lane_epoch = ctrl_epoch
       & (forall e : entry_t do !fill_flight[e] endforall)
       & (forall s : slot_t do !write_flight[s] endforall)
       & (forall e : entry_t do !miss[e].busy endforall)
       & (forall s : slot_t do !wb[s].busy endforall);
end;

-- The controller drops a request of another epoch at the FIFO head, during initialisation too.
function purge_ready() : boolean;
begin
  return !in_reset & req_count > 0 & req[0].epoch != ctrl_epoch & BREAK != 2
       & (!initialising | BREAK != 13);
end;

function stale_completion() : boolean;
begin
  return exists i : 0..CPL_DEPTH-1 do i < cpl_count & cpl[i].epoch != ctrl_epoch endexists;
end;

-- Lane actions

procedure send(kind : kind_t; id : id_t; b : bucket_t; value : count_t);
begin
  assert req_count < REQ_DEPTH "request FIFO overflow";
  req[req_count].old := false;
  req[req_count].epoch := lane_epoch;
  req[req_count].kind := kind;
  req[req_count].id := id;
  req[req_count].bucket := b;
  if kind = WRITE then
    req[req_count].value := value;
  else
    undefine req[req_count].value;
  endif;
  req_count := req_count + 1;
end;

procedure execute(b : bucket_t; seq : count_t; w : way_t);
begin
  assert tagged(w, b) & way[w].valid "operation without its bucket";
  assert seq = executed[b] + 1 "per-bucket order";
  assert forced | way[w].value = seq - 1 "token value";
  way[w].value := seq;
  executed[b] := seq;
end;

procedure pop_parked(e : entry_t);
begin
  for i := 0 to PARK_SLOTS - 2 do
    if i + 1 < miss[e].parked_count then
      miss[e].parked[i] := miss[e].parked[i + 1];
    endif;
  endfor;
  miss[e].parked_count := miss[e].parked_count - 1;
  undefine miss[e].parked[miss[e].parked_count];
end;

procedure clear_head();
begin
  head.valid := false;
  undefine head.bucket;
  undefine head.seq;
end;

procedure clear_stage();
begin
  stage.valid := false;
  undefine stage.entry;
end;

-- Controller actions

procedure drop_queued(i : 0..QUEUE_DEPTH-1);
begin
  for j := 0 to QUEUE_DEPTH - 2 do
    if j >= i & j + 1 < queue_count then
      queue[j] := queue[j + 1];
    endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

startstate
begin
  for w : way_t do
    way[w].used := false;
    way[w].valid := false;
    undefine way[w].bucket;
    undefine way[w].value;
  endfor;
  for e : entry_t do
    undefine miss[e];
    miss[e].busy := false;
  endfor;
  for s : slot_t do
    undefine wb[s];
    wb[s].busy := false;
  endfor;
  undefine head;
  head.valid := false;
  undefine stage;
  stage.valid := false;
  lane_epoch := 0;
  for e : entry_t do
    fill_flight[e] := false;
  endfor;
  for s : slot_t do
    write_flight[s] := false;
  endfor;
  core_resets := 0;
  expiry_due := false;
  forced := false;
  for b : bucket_t do
    arrived[b] := 0;
    executed[b] := 0;
    mem[b] := 0;
  endfor;
  total := 0;
  undefine req;
  req_count := 0;
  undefine cpl;
  cpl_count := 0;
  undefine queue;
  queue_count := 0;
  ctrl_epoch := 0;
  in_reset := false;
  initialising := false;
  resets := 0;
  if SPACED = 1 then
    window := WINDOW;
  else
    undefine window;
  endif;
end;

-- Arrival at the lane

ruleset b : bucket_t do
  rule "arrive"
    total < OPS & !head.valid
  ==>
  begin
    arrived[b] := arrived[b] + 1;
    total := total + 1;
    head.valid := true;
    head.bucket := b;
    head.seq := arrived[b];
  end;
endruleset;

-- Hit

ruleset w : way_t do
  rule "hit"
    head.valid & tagged(w, head.bucket) & way[w].valid
    & (!has_entry(head.bucket) | BREAK = 3)
  ==>
  begin
    execute(head.bucket, head.seq, w);
    clear_head();
  end;
endruleset;

-- Park behind an open miss

ruleset e : entry_t do
  rule "park"
    head.valid & miss[e].busy & miss[e].bucket = head.bucket
    & parked_total() < PARK_SLOTS
    & !(BREAK = 3 & miss[e].state = FILLED)
  ==>
  begin
    miss[e].parked[miss[e].parked_count] := head.seq;
    miss[e].parked_count := miss[e].parked_count + 1;
    clear_head();
  end;
endruleset;

-- Miss: allocate an entry, reserve a victim, leave both requests pending

-- Take victim way w for entry e: evict it, retag it, and leave the fill pending
procedure take_way(e : entry_t; w : way_t);
var s : slot_t;
begin
  if way[w].used & way[w].valid then
    s := first_free_slot();
    wb[s].busy := true;
    wb[s].bucket := way[w].bucket;
    wb[s].value := way[w].value;
    wb[s].pending := true;
    wb[s].marked := false;
  endif;

  way[w].used := true;
  way[w].valid := false;
  way[w].bucket := miss[e].bucket;
  undefine way[w].value;
  miss[e].way := w;
  miss[e].state := WAITING;
  miss[e].pending := true;
  miss[e].marked := false;
end;

procedure open_entry(e : entry_t);
begin
  miss[e].busy := true;
  miss[e].bucket := head.bucket;
  undefine miss[e].way;
  undefine miss[e].parked;
  miss[e].parked[0] := head.seq;
  miss[e].parked_count := 1;
  clear_head();
end;

ruleset w : way_t do
  rule "miss"
    head.valid & !cached(head.bucket) & !has_entry(head.bucket)
    & (exists e : entry_t do entry_free(e) endexists)
    & parked_total() < PARK_SLOTS
    & way_free(w, false) & !way_waited()
  ==>
  var e : entry_t;
  begin
    e := first_free_entry();
    open_entry(e);
    take_way(e, w);
  end;
endruleset;

-- With no way free to take, or an entry of the set already waiting, the entry waits for one and
-- its bucket's operations park.
rule "miss without a way"
  head.valid & !cached(head.bucket) & !has_entry(head.bucket)
  & (exists e : entry_t do entry_free(e) endexists)
  & parked_total() < PARK_SLOTS
  & (!(exists w : way_t do way_free(w, false) endexists) | way_waited())
==>
var e : entry_t;
begin
  e := first_free_entry();
  open_entry(e);
  miss[e].state := NO_WAY;
  miss[e].pending := false;
  miss[e].marked := false;
end;

ruleset e : entry_t; w : way_t do
  rule "claim"
    miss[e].busy & miss[e].state = NO_WAY & way_free(w, true)
  ==>
  begin
    take_way(e, w);
  end;
endruleset;

-- Replay parked operations, free the entry when none is left

ruleset e : entry_t do
  rule "replay"
    miss[e].busy & miss[e].state = FILLED & miss[e].parked_count > 0
  ==>
  begin
    execute(miss[e].bucket, miss[e].parked[0], miss[e].way);
    pop_parked(e);
  end;

  rule "free entry"
    miss[e].busy & miss[e].state = FILLED & miss[e].parked_count = 0
  ==>
  begin
    undefine miss[e];
    miss[e].busy := false;
  end;
endruleset;

-- Send requests: write-backs in any order, a fill only while no write-back is pending

ruleset s : slot_t do
  rule "send write-back"
    wb[s].busy & wb[s].pending & req_count < REQ_DEPTH
    & (BREAK != 9 | wb[s].marked | !marked_pending())
  ==>
  begin
    send(WRITE, s, wb[s].bucket, wb[s].value);
    write_flight[s] := true;
    wb[s].pending := false;
    wb[s].marked := false;
    if BREAK = 12 then
      undefine wb[s];
      wb[s].busy := false;
    endif;
  end;
endruleset;

ruleset e : entry_t do
  rule "stage fill"
    !stage.valid & miss[e].busy & miss[e].state = WAITING & miss[e].pending
    & (!writeback_pending() | BREAK = 4 | (BREAK = 14 & miss[e].marked))
    & (BREAK != 9 | miss[e].marked | !marked_pending())
  ==>
  begin
    stage.valid := true;
    stage.entry := e;
  end;
endruleset;

-- A staged fill leaves even if a write-back has become pending since it was chosen.
rule "send fill"
  stage.valid & req_count < REQ_DEPTH
==>
var e : entry_t;
begin
  e := stage.entry;
  assert miss[e].busy & miss[e].state = WAITING & miss[e].pending "staged fill not pending";
  send(FILL, e, miss[e].bucket, 0);
  fill_flight[e] := true;
  miss[e].pending := false;
  miss[e].marked := false;
  clear_stage();
end;

-- Completions from the controller, in order unless broken

ruleset i : 0..CPL_DEPTH-1 do
  rule "completion"
    i < cpl_count & (i = 0 | BREAK = 10)
  ==>
  var c : completion_t;
  var e : entry_t;
  var s : slot_t;
  var w : way_t;
  begin
    c := cpl[i];
    for j := 0 to CPL_DEPTH - 2 do
      if j >= i & j + 1 < cpl_count then
        cpl[j] := cpl[j + 1];
      endif;
    endfor;
    cpl_count := cpl_count - 1;
    undefine cpl[cpl_count];

    -- A completion of a request sent before a core reset only clears its flag. Any other
    -- completion must find its entry or slot waiting for it.
    if c.epoch != lane_epoch & BREAK != 1 then
      -- stale, the request has been sent again
    elsif c.kind = FILL then
      e := c.id;
      if BREAK != 17 & !fill_flight[e] then
        error "unexpected fill completion";
      endif;
      fill_flight[e] := false;
      if miss[e].busy & miss[e].state = WAITING & !miss[e].pending then
        if c.old then
          error "unexpected fill completion";
        endif;
        w := miss[e].way;
        assert !way[w].valid "duplicate fill install";
        way[w].valid := true;
        way[w].value := c.value;
        miss[e].state := FILLED;
      elsif !c.old then
        error "unexpected fill completion";
      endif;
    else
      s := c.id;
      if BREAK != 17 & !write_flight[s] then
        error "unexpected write completion";
      endif;
      write_flight[s] := false;
      if wb[s].busy & !wb[s].pending then
        if c.old then
          error "unexpected write completion";
        endif;
        undefine wb[s];
        wb[s].busy := false;
      elsif !c.old then
        error "unexpected write completion";
      endif;
    endif;
  end;
endruleset;

-- Epoch change seen through the synchroniser

rule "new epoch"
  lane_epoch != ctrl_epoch
==>
begin
  lane_epoch := ctrl_epoch;
  for e : entry_t do
    fill_flight[e] := false;
  endfor;
  for s : slot_t do
    write_flight[s] := false;
  endfor;
  for e : entry_t do
    if miss[e].busy & miss[e].state = WAITING & BREAK != 8 then
      miss[e].pending := true;
      miss[e].marked := BREAK = 9 | BREAK = 14;
    endif;
  endfor;
  for s : slot_t do
    if wb[s].busy then
      wb[s].pending := true;
      wb[s].marked := BREAK = 9;
    endif;
  endfor;

  -- the staged choice was made under the old epoch
  if BREAK != 11 then
    clear_stage();
  endif;
end;

-- SDRAM controller

procedure count_window();
begin
  if SPACED = 1 & resets < RESETS & lane_epoch = ctrl_epoch & window < WINDOW then
    window := window + 1;
  endif;
end;

procedure pop_request();
begin
  for i := 0 to REQ_DEPTH - 2 do
    if i + 1 < req_count then
      req[i] := req[i + 1];
    endif;
  endfor;
  req_count := req_count - 1;
  undefine req[req_count];
end;

-- A request of the current epoch waits at the FIFO head until initialisation is done. The RTL
-- holds it in the intake register instead, which a reset clears, and the purge after the release
-- drops it here, so the model has every behaviour of the RTL and a few more.
rule "accept request"
  !in_reset & !initialising & req_count > 0 & queue_count < QUEUE_DEPTH
  & (req[0].epoch = ctrl_epoch | BREAK = 2)
==>
begin
  queue[queue_count] := req[0];
  queue_count := queue_count + 1;
  pop_request();
end;

rule "purge request"
  purge_ready()
==>
begin
  pop_request();
  count_window();
end;

-- Count controller cycles with nothing to purge once the lane has seen the epoch.
rule "controller cycle"
  SPACED = 1 & !in_reset & resets < RESETS & lane_epoch = ctrl_epoch & window < WINDOW
  & !purge_ready()
==>
begin
  count_window();
end;

-- Requests to one entry execute in arrival order, and completions leave in execution order.
ruleset i : 0..QUEUE_DEPTH-1 do
  rule "execute request"
    !in_reset & i < queue_count & cpl_count < CPL_DEPTH
    & (BREAK = 5 | !(exists j : 0..QUEUE_DEPTH-1 do
                       j < i & queue[j].bucket = queue[i].bucket
                       & !(BREAK = 6 & queue[i].kind = FILL & queue[j].kind = WRITE)
                     endexists))
  ==>
  var r : request_t;
  begin
    r := queue[i];
    cpl[cpl_count].old := r.old;
    cpl[cpl_count].epoch := ctrl_epoch;
    cpl[cpl_count].kind := r.kind;
    cpl[cpl_count].id := r.id;
    if r.kind = WRITE then
      mem[r.bucket] := r.value;
      undefine cpl[cpl_count].value;
    else
      cpl[cpl_count].value := mem[r.bucket];
    endif;
    cpl_count := cpl_count + 1;
    drop_queued(i);
  end;
endruleset;

-- A spaced reset begins WINDOW controller cycles after the lane has seen the epoch, enough to
-- purge a full request FIFO, and after the lane has taken every completion of the old epoch.
-- Without SPACED a reset may begin at any time.
rule "sdram reset"
  !in_reset & resets < RESETS
  & (SPACED = 0 | BREAK = 15 | (window = WINDOW & (!stale_completion() | BREAK = 16)))
==>
begin
  in_reset := true;
  initialising := false;
  resets := resets + 1;
  undefine window;
  undefine queue;
  queue_count := 0;
end;

rule "sdram reset release"
  in_reset
==>
begin
  in_reset := false;
  initialising := true;
  ctrl_epoch := (ctrl_epoch + 1) % EPOCHS;
  if SPACED = 1 & resets < RESETS then
    window := 0;
  endif;
end;

rule "initialisation done"
  initialising
==>
begin
  initialising := false;
end;

-- Host core reset after a forced drain. The drain answers every operation still in the lane as
-- dropped and sends nothing, and the reset clears the lane's tables but not the in-flight flags.
-- Requests already sent complete later, at any time.
rule "core reset"
  core_resets < CORE_RESETS
==>
begin
  core_resets := core_resets + 1;
  forced := true;
  for b : bucket_t do
    executed[b] := arrived[b];
  endfor;
  clear_head();
  clear_stage();
  for w : way_t do
    way[w].used := false;
    way[w].valid := false;
    undefine way[w].bucket;
    undefine way[w].value;
  endfor;
  for e : entry_t do
    undefine miss[e];
    miss[e].busy := false;
  endfor;
  for s : slot_t do
    undefine wb[s];
    wb[s].busy := false;
  endfor;
  for i : 0..REQ_DEPTH-1 do
    if i < req_count then req[i].old := true; endif;
  endfor;
  for i : 0..QUEUE_DEPTH-1 do
    if i < queue_count then queue[i].old := true; endif;
  endfor;
  for i : 0..CPL_DEPTH-1 do
    if i < cpl_count then cpl[i].old := true; endif;
  endfor;
  expiry_due := true;
end;

-- A request in the lane's register or in the core side of the channel, and a completion there,
-- is lost by the core reset. The model lets any of them go at any later time.
ruleset i : 0..REQ_DEPTH-1 do
  rule "lose old request"
    i < req_count & req[i].old
  ==>
  begin
    for j := 0 to REQ_DEPTH - 2 do
      if j >= i & j + 1 < req_count then
        req[j] := req[j + 1];
      endif;
    endfor;
    req_count := req_count - 1;
    undefine req[req_count];
  end;
endruleset;

ruleset i : 0..CPL_DEPTH-1 do
  rule "lose old completion"
    i < cpl_count & cpl[i].old
  ==>
  begin
    for j := 0 to CPL_DEPTH - 2 do
      if j >= i & j + 1 < cpl_count then
        cpl[j] := cpl[j + 1];
      endif;
    endfor;
    cpl_count := cpl_count - 1;
    undefine cpl[cpl_count];
  end;
endruleset;

-- The flags of free entries and slots clear a fixed time after the core reset, by which the
-- channel holds no request of before it. A busy entry or slot was taken after the reset, so its
-- flag belongs to a request sent since. The broken variants never expire the flags, expire them
-- at once, or expire the flags of busy entries and slots too.
rule "flag expiry"
  expiry_due & BREAK != 19 & (!old_in_channel() | BREAK = 20)
==>
begin
  expiry_due := false;
  for e : entry_t do
    if !miss[e].busy | BREAK = 21 then
      fill_flight[e] := false;
    endif;
  endfor;
  for s : slot_t do
    if !wb[s].busy | BREAK = 21 then
      write_flight[s] := false;
    endif;
  endfor;
end;

rule "idle"
  quiet()
==>
begin
end;

-- Properties

invariant "single owner"
  forall b : bucket_t do
    (forall w : way_t do forall v : way_t do
       (tagged(w, b) & tagged(v, b)) -> w = v
     endforall endforall)
    & (forall e : entry_t do
         (miss[e].busy & miss[e].state != NO_WAY & miss[e].bucket = b) -> tagged(miss[e].way, b)
       endforall)
    & (forall e : entry_t do
         (miss[e].busy & miss[e].state = NO_WAY & miss[e].bucket = b) -> !cached(b)
       endforall)
    & (forall e : entry_t do forall f : entry_t do
         (miss[e].busy & miss[f].busy & miss[e].bucket = b & miss[f].bucket = b) -> e = f
       endforall endforall)
  endforall;

invariant "one write-back copy per bucket"
  forall s : slot_t do forall t : slot_t do
    (wb[s].busy & wb[t].busy & wb[s].bucket = wb[t].bucket) -> s = t
  endforall endforall;

-- A bucket outside the cache is owned by its write-back slot, or else by SDRAM.
invariant "current copy"
  forall b : bucket_t do
    (!cached(b) & !forced) ->
      (forall s : slot_t do
         (wb[s].busy & wb[s].bucket = b) -> wb[s].value = executed[b]
       endforall)
      & (!slot_found(b) -> mem[b] = executed[b])
  endforall;

invariant "every operation executed"
  quiet() -> forall b : bucket_t do executed[b] = arrived[b] endforall;

liveness "all operations complete"
  quiet();
