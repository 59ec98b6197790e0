-- ============================================================================
-- tracker_pipeline.m: write tracker and completion pipeline, per cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  CHANNELS   : 2;
  DEPTH      : 1;
  TURNAROUND : 2;
  ENTRIES    : DEPTH + TURNAROUND;
  COMP_POOL  : 1;
  DONE_DEPTH : ENTRIES;
  SCOREBOARD : 8;

  -- A response only marks its entry, one rank 0 entry retires per cycle,
  -- done records keep their entries booked and bready stays high. When false,
  -- a response retires its entry at once and bready follows the done FIFO,
  -- which retires a waiting null entry for the next write's response.
  MARK_THEN_RETIRE : true;

type
  Channel : 0..CHANNELS-1;
  EntryId : 0..ENTRIES-1;
  Rank    : 0..ENTRIES-1;
  Length  : 0..2;
  Status  : enum { Good, Errored, Truncated };
  Phase   : enum { Idle, Write };
  Kind    : enum { Append, Flush };

  Entry : record
    valid     : boolean;
    channel   : Channel;
    last      : boolean;
    null      : boolean;
    rank      : Rank;
    length    : Length;
    status    : Status;
    responded : boolean;
  end;

  Completion : record
    length : Length;
    status : Status;
  end;

  DoneRecord : record
    channel : Channel;
    length  : Length;
    status  : Status;
  end;

  Operation : record
    kind    : Kind;
    channel : Channel;
    result  : Completion;
  end;

  CompWrite : record
    channel : Channel;
    count   : 1..2;
    records : array [0..1] of Completion;
  end;

var
  -- tracker
  table      : array [EntryId] of Entry;
  full_seen  : array [1..TURNAROUND] of boolean;
  bready     : boolean;
  done_fifo  : array [0..DONE_DEPTH-1] of DoneRecord;
  done_count : 0..DONE_DEPTH;
  comp_used  : 0..COMP_POOL;

  -- ring manager
  phase      : Phase;
  operation  : Operation;
  pending    : array [Channel] of 0..1;
  held       : array [Channel] of Completion;
  cw_valid   : boolean;
  cw         : CompWrite;

  -- write engine
  writes     : array [Channel] of 0..1;

  -- interconnect, B register and outstanding writes per AXI ID
  bvalid         : boolean;
  bcomp          : boolean;
  bchannel       : Channel;
  payload_bus    : array [Channel] of array [0..ENTRIES-1] of EntryId;
  payload_queued : array [Channel] of 0..ENTRIES;
  comp_queued    : array [Channel] of 0..COMP_POOL;

  -- expected completions per channel in packet order
  expected : array [Channel] of array [0..SCOREBOARD-1] of Completion;
  expected_count : array [Channel] of 0..SCOREBOARD;

-- ----------------------------------------------------------------------------
-- Configuration and counts
-- ----------------------------------------------------------------------------

function coalesce(c : Channel) : 1..2;
begin
  if c = 0 then return 2; else return 1; endif;
end;

function used() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : EntryId do
    if table[e].valid then n := n + 1; endif;
  end;
  return n;
end;

function payload_full() : boolean;
begin
  if MARK_THEN_RETIRE then
    return used() + done_count >= DEPTH;
  else
    return used() >= DEPTH;
  endif;
end;

function channel_entries(c : Channel) : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : EntryId do
    if table[e].valid & table[e].channel = c then n := n + 1; endif;
  end;
  return n;
end;

-- ----------------------------------------------------------------------------
-- Tracker steps
-- ----------------------------------------------------------------------------

procedure push_done(e : EntryId);
begin
  assert done_count < DONE_DEPTH "done FIFO overflow";
  done_fifo[done_count].channel := table[e].channel;
  done_fifo[done_count].length := table[e].length;
  done_fifo[done_count].status := table[e].status;
  done_count := done_count + 1;
end;

procedure retire(e : EntryId);
var c : Channel;
begin
  assert table[e].valid "entry freed twice";
  assert table[e].rank = 0 "entry retired out of channel order";
  c := table[e].channel;
  if table[e].last | table[e].null then
    push_done(e);
  endif;
  for other : EntryId do
    if other != e & table[other].valid & table[other].channel = c then
      table[other].rank := table[other].rank - 1;
    endif;
  end;
  undefine table[e];
  table[e].valid := false;
end;

-- The entry at rank 0 of the channel, or -1 when there is none.
function head(c : Channel) : -1..ENTRIES-1;
var found : -1..ENTRIES-1;
begin
  found := -1;
  for e : EntryId do
    if table[e].valid & table[e].channel = c & table[e].rank = 0 then
      assert found = -1 "two entries at rank 0";
      found := e;
    endif;
  end;
  return found;
end;

-- The oldest entry of the channel that still waits for its response.
function awaiting(c : Channel) : -1..ENTRIES-1;
var found : -1..ENTRIES-1;
begin
  found := -1;
  for e : EntryId do
    if table[e].valid & table[e].channel = c & !table[e].null & !table[e].responded then
      if found = -1 then
        found := e;
      elsif table[e].rank < table[found].rank then
        found := e;
      endif;
    endif;
  end;
  return found;
end;

procedure respond_payload(c : Channel);
var e : -1..ENTRIES-1;
begin
  assert payload_queued[c] > 0 "payload response with no write";
  if MARK_THEN_RETIRE then
    e := awaiting(c);
  else
    e := head(c);
  endif;
  if e = -1 then
    error "payload response with no entry";
  endif;
  assert !table[e].null "payload response retires a null entry";
  assert e = payload_bus[c][0] "payload response retires another write";

  for k := 0 to ENTRIES-2 do
    if k + 1 < payload_queued[c] then
      payload_bus[c][k] := payload_bus[c][k+1];
    endif;
  end;
  undefine payload_bus[c][payload_queued[c]-1];
  payload_queued[c] := payload_queued[c] - 1;

  if MARK_THEN_RETIRE then
    table[e].responded := true;
  else
    retire(e);
  endif;
end;

-- Without marking, a null entry at rank 0 retires in a cycle with no response
-- push. With marking, one rank 0 entry that is null or responded retires.
procedure retire_one(pushed : boolean);
var e : -1..ENTRIES-1;
begin
  for c : Channel do
    e := head(c);
    if e != -1 & !pushed then
      if MARK_THEN_RETIRE then
        if table[e].null | table[e].responded then
          retire(e);
          return;
        endif;
      elsif table[e].null & done_count < DONE_DEPTH then
        retire(e);
        return;
      endif;
    endif;
  end;
end;

procedure allocate(c : Channel; last : boolean; null : boolean; status : Status);
var free : -1..ENTRIES-1;
begin
  free := -1;
  for e : EntryId do
    if !table[e].valid & free = -1 then free := e; endif;
  end;
  if free = -1 then
    error "allocation with the payload pool full";
  endif;

  table[free].valid := true;
  table[free].channel := c;
  table[free].last := last;
  table[free].null := null;
  table[free].rank := channel_entries(c) - 1;
  table[free].responded := false;
  if null then
    table[free].length := 0;
    table[free].status := Truncated;
  else
    table[free].length := writes[c] + 1;
    table[free].status := status;
    payload_bus[c][payload_queued[c]] := free;
    payload_queued[c] := payload_queued[c] + 1;
  endif;

  if last | null then
    assert expected_count[c] < SCOREBOARD "scoreboard too small";
    expected[c][expected_count[c]].length := table[free].length;
    expected[c][expected_count[c]].status := table[free].status;
    expected_count[c] := expected_count[c] + 1;
    writes[c] := 0;
  else
    writes[c] := 1;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Ring manager and completion write
-- ----------------------------------------------------------------------------

procedure emit(c : Channel; result : Completion; include : boolean);
begin
  assert !cw_valid "completion write overrun";
  cw_valid := true;
  cw.channel := c;
  undefine cw.records;
  if pending[c] > 0 then
    cw.records[0] := held[c];
  endif;
  if include then
    cw.records[pending[c]] := result;
    cw.count := pending[c] + 1;
  else
    cw.count := pending[c];
  endif;
  pending[c] := 0;
  undefine held[c];
end;

procedure ring_write();
var c : Channel;
begin
  c := operation.channel;
  if operation.kind = Flush then
    if pending[c] > 0 then
      emit(c, operation.result, false);
    endif;
  elsif pending[c] + 1 = coalesce(c) then
    emit(c, operation.result, true);
  else
    held[c] := operation.result;
    pending[c] := pending[c] + 1;
  endif;
  undefine operation;
  phase := Idle;
end;

procedure ring_read(flush : 0..2);
begin
  if done_count > 0 & !cw_valid then
    operation.kind := Append;
    operation.channel := done_fifo[0].channel;
    operation.result.length := done_fifo[0].length;
    operation.result.status := done_fifo[0].status;
    for k := 0 to DONE_DEPTH-2 do
      if k + 1 < done_count then
        done_fifo[k] := done_fifo[k+1];
      endif;
    end;
    undefine done_fifo[done_count-1];
    done_count := done_count - 1;
    phase := Write;
  elsif done_count = 0 & flush > 0 & !cw_valid then
    operation.kind := Flush;
    operation.channel := flush - 1;
    undefine operation.result;
    phase := Write;
  endif;
end;

procedure complete();
var c : Channel;
begin
  c := cw.channel;
  for k := 0 to 1 do
    if k < cw.count then
      assert expected_count[c] > 0 "completion with no packet";
      assert cw.records[k] = expected[c][0] "completion out of order or with wrong data";
      for j := 0 to SCOREBOARD-2 do
        if j + 1 < expected_count[c] then
          expected[c][j] := expected[c][j+1];
        endif;
      end;
      undefine expected[c][expected_count[c]-1];
      expected_count[c] := expected_count[c] - 1;
    endif;
  end;
  comp_queued[c] := comp_queued[c] + 1;
  comp_used := comp_used + 1;
  cw_valid := false;
  undefine cw;
end;

-- ----------------------------------------------------------------------------
-- Environment choices
-- ----------------------------------------------------------------------------

-- action 0 idles, 1..8 give channel and write kind, 9 takes the completion
function action_allowed(action : 0..9) : boolean;
var c : Channel;
begin
  if action = 0 then return true; endif;
  if action = 9 then return cw_valid & comp_used < COMP_POOL; endif;
  c := (action - 1) / 4;
  if full_seen[TURNAROUND] then return false; endif;
  switch (action - 1) % 4
    case 0: return writes[c] = 0;
    case 3: return writes[c] = 0;
  else
    return true;
  endswitch;
end;

-- response 0 presents nothing, 1..2 a payload response, 3..4 a completion one
function response_allowed(response : 0..4; queued : array [Channel] of 0..ENTRIES) : boolean;
begin
  if response = 0 then return true; endif;
  if response <= 2 then return queued[response - 1] > 0; endif;
  return comp_queued[response - 3] > 0;
end;

function idle() : boolean;
begin
  return used() = 0 & done_count = 0 & phase = Idle & !cw_valid & comp_used = 0
       & !bvalid
       & forall c : Channel do pending[c] = 0 & writes[c] = 0 end;
end;

-- ----------------------------------------------------------------------------
-- Clock cycle
-- ----------------------------------------------------------------------------

ruleset action : 0..9; response : 0..4; flush : 0..2 do
  rule "cycle"
    action_allowed(action)
    & (flush = 0 | pending[flush - 1] > 0)
  ==>
  var pushed   : boolean;
      before   : 0..DONE_DEPTH;
      c        : Channel;
      queued   : array [Channel] of 0..ENTRIES;
  begin
    -- response handshake
    before := done_count;
    if bvalid & bready then
      if bcomp then
        assert comp_queued[bchannel] > 0 & comp_used > 0 "unexpected completion response";
        comp_queued[bchannel] := comp_queued[bchannel] - 1;
        comp_used := comp_used - 1;
      else
        respond_payload(bchannel);
      endif;
      bvalid := false;
      undefine bcomp;
      undefine bchannel;
    endif;
    pushed := done_count != before;

    -- retire
    retire_one(pushed);

    -- ring manager port
    if phase = Write then
      ring_write();
    else
      ring_read(flush);
    endif;

    -- allocation and completion write
    if action = 9 then
      complete();
    elsif action > 0 then
      c := (action - 1) / 4;
      switch (action - 1) % 4
        case 0: allocate(c, false, false, Good);
        case 1: allocate(c, true, false, Good);
        case 2: allocate(c, true, false, Errored);
        case 3: allocate(c, false, true, Truncated);
      endswitch;
    endif;

    -- registered flags
    for k := TURNAROUND to 2 by -1 do
      full_seen[k] := full_seen[k-1];
    end;
    full_seen[1] := payload_full();
    bready := MARK_THEN_RETIRE | done_count < DONE_DEPTH;

    -- next response, never for a write issued in this cycle
    for d : Channel do queued[d] := payload_queued[d]; end;
    if action >= 1 & action <= 8 & (action - 1) % 4 != 3 then
      queued[(action - 1) / 4] := queued[(action - 1) / 4] - 1;
    endif;
    if !bvalid & response_allowed(response, queued) & response > 0 then
      bvalid := true;
      bcomp := response > 2;
      bchannel := (response - 1) % 2;
    endif;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate
begin
  for e : EntryId do
    undefine table[e];
    table[e].valid := false;
  end;
  for k := 1 to TURNAROUND do full_seen[k] := false; end;
  bready := true;
  undefine done_fifo;
  done_count := 0;
  comp_used := 0;
  phase := Idle;
  undefine operation;
  undefine held;
  cw_valid := false;
  undefine cw;
  bvalid := false;
  undefine bcomp;
  undefine bchannel;
  undefine payload_bus;
  undefine expected;
  for c : Channel do
    pending[c] := 0;
    writes[c] := 0;
    payload_queued[c] := 0;
    comp_queued[c] := 0;
    expected_count[c] := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "ranks are unique per channel"
  forall e : EntryId do forall f : EntryId do
    (e != f & table[e].valid & table[f].valid & table[e].channel = table[f].channel)
    -> table[e].rank != table[f].rank
  end end;

invariant "ranks count older entries"
  forall e : EntryId do
    table[e].valid -> table[e].rank < channel_entries(table[e].channel)
  end;

liveness "every packet completes"
  idle();
