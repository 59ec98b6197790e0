-- ============================================================================
-- write_messages.m: write ordering and completion messages
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  CHANNELS      : 2;
  PAYLOAD_POOL  : 2;
  COMP_POOL     : 1;
  DONE_DEPTH    : 2;
  RING          : 8;
  WINDOW        : 3;
  INDEXES       : 16;
  PAGE          : 256;

  -- A record in the done FIFO keeps its payload entry booked, so the FIFO
  -- can never fill and bready stays high. With bready falling on a full FIFO
  -- instead, completion responses are held too and the completion pool never
  -- drains (set BOOK_DONE false to see it).
  BOOK_DONE     : true;

type
  Channel    : 0..CHANNELS-1;
  Index      : 0..INDEXES-1;
  Slot       : 0..RING-1;
  Group      : 1..4;
  Address    : 0..2*PAGE-1;
  SlotState  : enum { Posted, Open, Ended, Written, Landed };

  Descriptor : record
    state       : SlotState;
    outstanding : 0..2;
  end;

  PayloadWrite : record
    index : Index;
    last  : boolean;
  end;

  Entry : record
    null  : boolean;
    last  : boolean;
    index : Index;
  end;

  DoneRecord : record
    channel : Channel;
    index   : Index;
  end;

  CompWrite : record
    channel : Channel;
    first   : Index;
    count   : Group;
  end;

  CompResponse : record
    first : Index;
    count : Group;
  end;

var
  -- host rings
  ring     : array [Channel] of array [Slot] of Descriptor;
  consumed : array [Channel] of Index;
  written  : array [Channel] of Index;

  -- write engine
  claimed  : array [Channel] of Index;
  open     : array [Channel] of boolean;
  issued   : array [Channel] of 0..1;

  -- interconnect, one queue per AXI ID
  payload_bus    : array [Channel] of array [0..PAYLOAD_POOL-1] of PayloadWrite;
  payload_queued : array [Channel] of 0..PAYLOAD_POOL;
  comp_bus       : array [Channel] of array [0..COMP_POOL-1] of CompResponse;
  comp_queued    : array [Channel] of 0..COMP_POOL;

  -- tracker
  entries    : array [Channel] of array [0..PAYLOAD_POOL-1] of Entry;
  held       : array [Channel] of 0..PAYLOAD_POOL;
  comp_used  : 0..COMP_POOL;
  done_fifo  : array [0..DONE_DEPTH-1] of DoneRecord;
  done_count : 0..DONE_DEPTH;

  -- ring manager
  done_index : array [Channel] of Index;
  pending    : array [Channel] of 0..3;
  cw_fifo    : array [0..1] of CompWrite;
  cw_count   : 0..2;

-- ----------------------------------------------------------------------------
-- Ring configuration
-- ----------------------------------------------------------------------------

-- Channel 0 has its ring base 64 bytes below a 4 KB boundary (addresses in
-- 16-byte units), so index 4 starts a new page.
function coalesce(c : Channel) : Group;
begin
  if c = 0 then return 3; else return 2; endif;
end;

function base(c : Channel) : Address;
begin
  if c = 0 then return PAGE - 4; else return 0; endif;
end;

function address(c : Channel; i : Index) : Address;
begin
  return base(c) + i % RING;
end;

function next(i : Index; n : Index) : Index;
begin
  return (i + n) % INDEXES;
end;

function distance(start : Index; finish : Index) : Index;
begin
  return (finish + INDEXES - start) % INDEXES;
end;

-- ----------------------------------------------------------------------------
-- Pools
-- ----------------------------------------------------------------------------

function payload_used() : 0..CHANNELS*PAYLOAD_POOL;
var n : 0..CHANNELS*PAYLOAD_POOL;
begin
  n := 0;
  for c : Channel do n := n + held[c]; end;
  return n;
end;

function can_allocate() : boolean;
begin
  if BOOK_DONE then
    return payload_used() + done_count < PAYLOAD_POOL;
  else
    return payload_used() < PAYLOAD_POOL;
  endif;
end;

function bready() : boolean;
begin
  return BOOK_DONE | done_count < DONE_DEPTH;
end;

-- ----------------------------------------------------------------------------
-- Queues
-- ----------------------------------------------------------------------------

procedure push_done(c : Channel; i : Index);
begin
  assert done_count < DONE_DEPTH "done FIFO overflow";
  done_fifo[done_count].channel := c;
  done_fifo[done_count].index := i;
  done_count := done_count + 1;
end;

procedure pop_entry(c : Channel);
begin
  for k := 0 to PAYLOAD_POOL-2 do
    entries[c][k] := entries[c][k+1];
  end;
  undefine entries[c][PAYLOAD_POOL-1];
  held[c] := held[c] - 1;
end;

-- Null entries retire as soon as they are oldest of their channel and the
-- done FIFO has room.
procedure retire_nulls();
begin
  for c : Channel do
    while held[c] > 0 & entries[c][0].null & done_count < DONE_DEPTH do
      push_done(c, entries[c][0].index);
      pop_entry(c);
    end;
  end;
end;

procedure emit(c : Channel);
var first : Index;
    count : 0..4;
    split : 0..4;
    room  : 0..PAGE;
begin
  first := done_index[c];
  count := pending[c];
  split := count;
  room := RING - first % RING;
  if room < split then split := room; endif;
  room := PAGE - address(c, first) % PAGE;
  if room < split then split := room; endif;

  cw_fifo[cw_count].channel := c;
  cw_fifo[cw_count].first := first;
  cw_fifo[cw_count].count := split;
  cw_count := cw_count + 1;
  if split < count then
    cw_fifo[cw_count].channel := c;
    cw_fifo[cw_count].first := next(first, split);
    cw_fifo[cw_count].count := count - split;
    cw_count := cw_count + 1;
  endif;

  done_index[c] := next(first, count);
  pending[c] := 0;
end;

-- ----------------------------------------------------------------------------
-- Guards
-- ----------------------------------------------------------------------------

function can_claim(c : Channel) : boolean;
begin
  return !open[c]
       & ring[c][claimed[c] % RING].state = Posted
       & distance(consumed[c], claimed[c]) < WINDOW;
end;

function can_write(c : Channel; last : boolean) : boolean;
begin
  return open[c] & (last | issued[c] = 0) & can_allocate();
end;

function can_null(c : Channel) : boolean;
begin
  return open[c] & issued[c] = 0 & can_allocate();
end;

function can_respond_payload(c : Channel) : boolean;
begin
  return payload_queued[c] > 0 & bready();
end;

function can_respond_comp(c : Channel) : boolean;
begin
  return comp_queued[c] > 0 & bready();
end;

function can_take() : boolean;
begin
  return done_count > 0 & cw_count = 0;
end;

function can_flush(c : Channel) : boolean;
begin
  return pending[c] > 0 & cw_count = 0;
end;

function can_complete() : boolean;
begin
  return cw_count > 0 & comp_used < COMP_POOL;
end;

function can_consume(c : Channel) : boolean;
begin
  return ring[c][consumed[c] % RING].state = Landed;
end;

function idle() : boolean;
begin
  return forall c : Channel do !open[c] & claimed[c] = consumed[c] end;
end;

function progress() : boolean;
begin
  return can_take() | can_complete()
       | exists c : Channel do
           can_write(c, true) | can_respond_payload(c) | can_respond_comp(c)
         | can_flush(c) | can_consume(c)
         end;
end;

-- ----------------------------------------------------------------------------
-- Write engine
-- ----------------------------------------------------------------------------

ruleset c : Channel do

  rule "claim descriptor"
    can_claim(c)
  ==>
  begin
    ring[c][claimed[c] % RING].state := Open;
    ring[c][claimed[c] % RING].outstanding := 0;
    claimed[c] := next(claimed[c], 1);
    open[c] := true;
    issued[c] := 0;
  end;

  ruleset last : boolean do
    rule "payload write"
      can_write(c, last)
    ==>
    var i : Index;
    begin
      i := next(claimed[c], INDEXES - 1);
      assert ring[c][i % RING].state = Open "write to a closed packet";

      payload_bus[c][payload_queued[c]].index := i;
      payload_bus[c][payload_queued[c]].last := last;
      payload_queued[c] := payload_queued[c] + 1;

      entries[c][held[c]].null := false;
      entries[c][held[c]].last := last;
      entries[c][held[c]].index := i;
      held[c] := held[c] + 1;

      ring[c][i % RING].outstanding := ring[c][i % RING].outstanding + 1;
      if last then
        ring[c][i % RING].state := Ended;
        open[c] := false;
        undefine issued[c];
      else
        issued[c] := 1;
      endif;
    end;
  end;

  rule "null packet"
    can_null(c)
  ==>
  var i : Index;
  begin
    i := next(claimed[c], INDEXES - 1);
    entries[c][held[c]].null := true;
    entries[c][held[c]].last := false;
    entries[c][held[c]].index := i;
    held[c] := held[c] + 1;

    ring[c][i % RING].state := Ended;
    open[c] := false;
    undefine issued[c];
    retire_nulls();
  end;

-- ----------------------------------------------------------------------------
-- Write responses
-- ----------------------------------------------------------------------------

  rule "payload response"
    can_respond_payload(c)
  ==>
  var response : PayloadWrite;
  begin
    response := payload_bus[c][0];
    for k := 0 to PAYLOAD_POOL-2 do
      payload_bus[c][k] := payload_bus[c][k+1];
    end;
    undefine payload_bus[c][PAYLOAD_POOL-1];
    payload_queued[c] := payload_queued[c] - 1;

    if held[c] = 0 | entries[c][0].null then
      error "payload response behind a null entry or with no entry";
    endif;
    assert entries[c][0].index = response.index & entries[c][0].last = response.last
      "payload response matches another write";
    pop_entry(c);

    assert ring[c][response.index % RING].outstanding > 0 "unexpected payload response";
    ring[c][response.index % RING].outstanding := ring[c][response.index % RING].outstanding - 1;
    if response.last then
      push_done(c, response.index);
    endif;
    retire_nulls();
  end;

  rule "completion response"
    can_respond_comp(c)
  ==>
  var response : CompResponse;
      k        : 0..COMP_POOL;
  begin
    response := comp_bus[c][0];
    k := 0;
    while k + 1 < COMP_POOL do
      comp_bus[c][k] := comp_bus[c][k+1];
      k := k + 1;
    end;
    undefine comp_bus[c][COMP_POOL-1];
    comp_queued[c] := comp_queued[c] - 1;
    comp_used := comp_used - 1;

    for k := 0 to 3 do
      if k < response.count then
        assert ring[c][next(response.first, k) % RING].state = Written "unexpected completion response";
        ring[c][next(response.first, k) % RING].state := Landed;
      endif;
    end;
  end;

-- ----------------------------------------------------------------------------
-- Ring manager and host
-- ----------------------------------------------------------------------------

  rule "timer flush"
    can_flush(c)
  ==>
  begin
    emit(c);
  end;

  rule "host reads completion"
    can_consume(c)
  ==>
  begin
    ring[c][consumed[c] % RING].state := Posted;
    undefine ring[c][consumed[c] % RING].outstanding;
    consumed[c] := next(consumed[c], 1);
  end;

end;

rule "ring manager takes record"
  can_take()
==>
var head : DoneRecord;
    k    : 0..DONE_DEPTH;
begin
  head := done_fifo[0];
  k := 0;
  while k + 1 < DONE_DEPTH do
    done_fifo[k] := done_fifo[k+1];
    k := k + 1;
  end;
  undefine done_fifo[DONE_DEPTH-1];
  done_count := done_count - 1;

  assert head.index = next(done_index[head.channel], pending[head.channel])
    "completion record out of packet order";
  pending[head.channel] := pending[head.channel] + 1;
  if pending[head.channel] = coalesce(head.channel) then
    emit(head.channel);
  endif;
  retire_nulls();
end;

rule "completion write"
  can_complete()
==>
var write : CompWrite;
    c     : Channel;
    i     : Index;
begin
  write := cw_fifo[0];
  cw_fifo[0] := cw_fifo[1];
  undefine cw_fifo[1];
  cw_count := cw_count - 1;
  c := write.channel;

  -- records in place
  assert write.first = written[c] "completions out of packet order";
  assert address(c, write.first) + write.count <= base(c) + RING "completion outside the ring";
  assert address(c, write.first) / PAGE = (address(c, write.first) + write.count - 1) / PAGE
    "completion write crosses 4 KB";

  -- payload responses in
  for k := 0 to 3 do
    if k < write.count then
      i := next(write.first, k);
      assert distance(consumed[c], i) < RING "completion in the wrong ring pass";
      assert ring[c][i % RING].state = Ended "second completion or completion of an open packet";
      assert ring[c][i % RING].outstanding = 0 "completion before its payload responses";
      ring[c][i % RING].state := Written;
      undefine ring[c][i % RING].outstanding;
    endif;
  end;
  written[c] := next(written[c], write.count);

  comp_bus[c][comp_queued[c]].first := write.first;
  comp_bus[c][comp_queued[c]].count := write.count;
  comp_queued[c] := comp_queued[c] + 1;
  comp_used := comp_used + 1;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate
begin
  for c : Channel do
    for s : Slot do
      ring[c][s].state := Posted;
      undefine ring[c][s].outstanding;
    end;
    consumed[c] := 0;
    written[c] := 0;
    claimed[c] := 0;
    open[c] := false;
    undefine issued[c];
    undefine payload_bus[c];
    payload_queued[c] := 0;
    undefine comp_bus[c];
    comp_queued[c] := 0;
    undefine entries[c];
    held[c] := 0;
    done_index[c] := 0;
    pending[c] := 0;
  end;
  comp_used := 0;
  undefine done_fifo;
  done_count := 0;
  undefine cw_fifo;
  cw_count := 0;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "payload pool bound"
  payload_used() <= PAYLOAD_POOL;

invariant "no stuck state"
  idle() | progress();

liveness "every packet completes"
  idle();
