-- ============================================================================
-- link_protocol.m  Credit, drain, window and reset protocol of one link
-- ============================================================================

const
  VCS        : 2;
  DEPTH      : 2;
  WINDOW_LOW : 1;
  RESETS     : false;

type
  vc_t      : scalarset(VCS);
  count_t   : 0..DEPTH;
  entry_t   : 0..DEPTH-1;
  window_t  : 0..DEPTH;

  flit_t : record
    head      : boolean;
    tail      : boolean;
    synthetic : boolean;
  end;

  control_t : enum { RUN, DRAIN, ACK, LOAD };

var
  -- ==========================================================================
  -- Sender (write clock)
  -- ==========================================================================
  sender_credits     : array [vc_t] of count_t;
  sender_open        : array [vc_t] of boolean;
  sender_sees_reset  : boolean;

  -- ==========================================================================
  -- Write side (write clock)
  -- ==========================================================================
  write_reset        : boolean;
  write_raw_reset    : boolean;
  write_sees_reset   : boolean;
  credits_held       : array [vc_t] of count_t;
  read_unseen        : array [vc_t] of count_t;
  write_open         : array [vc_t] of boolean;
  write_dropping     : array [vc_t] of boolean;
  write_window       : window_t;
  withhold_seen      : boolean;
  request_seen       : boolean;
  acknowledge        : boolean;
  queue              : array [vc_t] of array [entry_t] of flit_t;
  queue_count        : array [vc_t] of count_t;
  write_unseen       : array [vc_t] of count_t;

  -- ==========================================================================
  -- Read side and controller (region clock)
  -- ==========================================================================
  read_reset         : boolean;
  read_raw_reset     : boolean;
  read_sees_reset    : boolean;
  closing_tail       : array [vc_t] of boolean;
  forward_open       : array [vc_t] of boolean;
  read_window        : window_t;
  request            : boolean;
  held_window        : window_t;
  acknowledge_seen   : boolean;
  send_pending       : boolean;
  all_closed_seen    : boolean;
  control            : control_t;
  withhold           : boolean;
  freq_req           : boolean;

  -- ==========================================================================
  -- Checker
  -- ==========================================================================
  outstanding        : array [vc_t] of count_t;
  delivered          : boolean;
  resets_enabled     : boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

-- Flits stored as the write side counts them
function stored(v : vc_t) : count_t;
begin
  return queue_count[v] + read_unseen[v];
end;

function all_closed() : boolean;
begin
  return withhold_seen & forall v : vc_t do !write_open[v] end;
end;

function region_empty() : boolean;
begin
  return forall v : vc_t do
    queue_count[v] = write_unseen[v] & !closing_tail[v]
  end;
end;

-- Delivery check downstream of the read side
procedure deliver(v : vc_t; f : flit_t);
begin
  if f.synthetic then
    assert forward_open[v] "synthetic tail outside a packet";
  elsif f.head then
    assert !forward_open[v] "head inside an open packet";
    outstanding[v] := outstanding[v] - 1;
  else
    assert forward_open[v] "flit outside its packet";
    outstanding[v] := outstanding[v] - 1;
  end;
  forward_open[v] := f.head;
  delivered := true;
end;

-- Write side takes a flit from the link
procedure write_side_takes(v : vc_t; f : flit_t);
begin
  assert credits_held[v] > 0 "flit without credit";
  assert !(withhold_seen & !write_open[v] & !f.head) "body flit on closed VC";
  credits_held[v] := credits_held[v] - 1;

  if write_sees_reset then
    -- Dropped in the reset window, so the rest of its packet must go too
    write_dropping[v] := f.head;
  elsif write_dropping[v] & !f.head then
    write_dropping[v] := false;
  else
    write_dropping[v] := false;
    assert queue_count[v] < DEPTH "queue entry overwritten";
    queue[v][queue_count[v]] := f;
    queue_count[v] := queue_count[v] + 1;
    write_unseen[v] := write_unseen[v] + 1;
    outstanding[v] := outstanding[v] + 1;
  end;

  write_open[v] := f.head;
end;

-- ============================================================================
-- Sender
-- ============================================================================

ruleset v : vc_t do
  rule "sender sends a flit"
    !write_reset & !sender_sees_reset & sender_credits[v] > 0
  ==>
  var
    f : flit_t;
  begin
    f.synthetic := false;
    f.head := !sender_open[v];
    f.tail := sender_open[v];
    sender_open[v] := !sender_open[v];
    sender_credits[v] := sender_credits[v] - 1;
    write_side_takes(v, f);
  end;
endruleset;

-- ============================================================================
-- Write side
-- ============================================================================

ruleset v : vc_t do
  rule "write side returns a credit"
    !write_reset & !write_sees_reset & write_window > 0
    & credits_held[v] + stored(v) < write_window
    & (!withhold_seen | (write_open[v] & credits_held[v] = 0))
  ==>
  begin
    credits_held[v] := credits_held[v] + 1;
    sender_credits[v] := sender_credits[v] + 1;
  end;
endruleset;

rule "write side loads window"
  !write_reset & request_seen & !acknowledge
==>
begin
  write_window := held_window;
  acknowledge := true;
end;

rule "write side drops acknowledge"
  !write_reset & !request_seen & acknowledge
==>
begin
  acknowledge := false;
end;

-- ============================================================================
-- Synchronizers
-- ============================================================================

ruleset v : vc_t do
  rule "sync read count to write clock"
    !write_sees_reset & read_unseen[v] > 0
  ==>
  begin
    read_unseen[v] := read_unseen[v] - 1;
  end;

  rule "sync write pointer to region clock"
    !read_sees_reset & write_unseen[v] > 0
  ==>
  begin
    write_unseen[v] := write_unseen[v] - 1;
  end;
endruleset;

rule "sync withhold"
  withhold_seen != withhold
==>
begin
  withhold_seen := withhold;
end;

rule "sync request"
  !write_sees_reset & request_seen != request
==>
begin
  request_seen := request;
end;

rule "sync acknowledge"
  !read_reset & !read_sees_reset & acknowledge_seen != acknowledge
==>
begin
  acknowledge_seen := acknowledge;
end;

rule "sync all closed"
  all_closed_seen != all_closed()
==>
begin
  all_closed_seen := all_closed();
end;

-- ============================================================================
-- Read side
-- ============================================================================

ruleset v : vc_t do
  rule "read side forwards a flit"
    !read_reset & !read_sees_reset & !closing_tail[v]
    & queue_count[v] > write_unseen[v]
  ==>
  begin
    deliver(v, queue[v][0]);
    for e : entry_t do
      if e < DEPTH - 1 then
        queue[v][e] := queue[v][e + 1];
      end;
    end;
    undefine queue[v][DEPTH - 1];
    queue_count[v] := queue_count[v] - 1;
    read_unseen[v] := read_unseen[v] + 1;
  end;

  rule "read side forwards the closing tail"
    !read_reset & closing_tail[v]
  ==>
  var
    f : flit_t;
  begin
    f.head := false;
    f.tail := true;
    f.synthetic := true;
    deliver(v, f);
    closing_tail[v] := false;
  end;
endruleset;

rule "read side sends window"
  !read_reset & send_pending & read_window > 0 & !request & !acknowledge_seen
==>
begin
  request := true;
  held_window := read_window;
  send_pending := false;
end;

rule "read side drops request"
  !read_reset & request & acknowledge_seen
==>
begin
  request := false;
end;

-- ============================================================================
-- Controller and frequency handshake
-- ============================================================================

rule "request frequency change"
  control = RUN & !freq_req
==>
begin
  freq_req := true;
end;

rule "release frequency request"
  control = ACK & freq_req
==>
begin
  freq_req := false;
end;

rule "start drain"
  !read_reset & control = RUN & freq_req
==>
begin
  control := DRAIN;
  withhold := true;
end;

rule "acknowledge drain"
  !read_reset & control = DRAIN & all_closed_seen & region_empty()
==>
begin
  control := ACK;
end;

rule "fetch windows"
  !read_reset & control = ACK & !freq_req
==>
begin
  control := LOAD;
end;

ruleset window : WINDOW_LOW..DEPTH do
  rule "load windows"
    !read_reset & control = LOAD
  ==>
  begin
    read_window := window;
    send_pending := true;
    withhold := false;
    control := RUN;
    delivered := false;
  end;
endruleset;

-- ============================================================================
-- Write-side reset alone
-- ============================================================================

rule "assert write-side reset"
  resets_enabled & !write_raw_reset & !write_reset & !read_sees_reset
==>
begin
  write_raw_reset := true;
  write_reset := true;
  read_sees_reset := true;

  -- Sender and its stations share the write-side reset
  for v : vc_t do
    sender_credits[v] := 0;
    sender_open[v] := false;
    outstanding[v] := 0;
    credits_held[v] := 0;
    write_open[v] := false;
    write_dropping[v] := false;
  end;
  write_window := 0;
  acknowledge := false;
  request_seen := false;
  acknowledge_seen := false;

  -- Read side discards the queue and closes forwarded packets. Pointer
  -- copies in both clocks are cleared too, because a stale copy read after
  -- release points at discarded entries.
  for v : vc_t do
    queue_count[v] := 0;
    write_unseen[v] := 0;
    read_unseen[v] := 0;
    for e : entry_t do
      undefine queue[v][e];
    end;
    closing_tail[v] := forward_open[v];
  end;
end;

rule "release write-side reset"
  write_raw_reset
==>
begin
  write_raw_reset := false;
end;

rule "write side leaves reset"
  !write_raw_reset & write_reset
==>
begin
  write_reset := false;
end;

rule "read side sees write side leave reset"
  !write_raw_reset & read_sees_reset
==>
begin
  read_sees_reset := false;
  send_pending := true;
end;

-- ============================================================================
-- Read-side reset alone
-- ============================================================================

rule "assert read-side reset"
  resets_enabled & !read_raw_reset & !read_reset & !write_sees_reset & !sender_sees_reset
==>
begin
  read_raw_reset := true;
  read_reset := true;
  write_sees_reset := true;
  sender_sees_reset := true;

  for v : vc_t do
    queue_count[v] := 0;
    write_unseen[v] := 0;
    read_unseen[v] := 0;
    closing_tail[v] := false;
    forward_open[v] := false;
    for e : entry_t do
      undefine queue[v][e];
    end;
    write_dropping[v] := write_open[v];
    outstanding[v] := 0;
  end;
  -- Handshake synchronizers clear with either reset, because a stale
  -- request or acknowledge pairs with the next handshake and loses its window
  request_seen := false;
  acknowledge := false;
  acknowledge_seen := false;
  read_window := 0;
  request := false;
  held_window := 0;
  send_pending := false;
  control := LOAD;
  withhold := false;
end;

rule "release read-side reset"
  read_raw_reset
==>
begin
  read_raw_reset := false;
end;

rule "read side leaves reset"
  !read_raw_reset & read_reset
==>
begin
  read_reset := false;
end;

rule "write side sees read side leave reset"
  !read_raw_reset & write_sees_reset
==>
begin
  write_sees_reset := false;
end;

rule "sender sees read side leave reset"
  !read_raw_reset & sender_sees_reset
==>
begin
  sender_sees_reset := false;
end;

rule "stop resets"
  resets_enabled
==>
begin
  resets_enabled := false;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  for v : vc_t do
    sender_credits[v] := 0;
    sender_open[v] := false;
    credits_held[v] := 0;
    queue_count[v] := 0;
    write_unseen[v] := 0;
    read_unseen[v] := 0;
    write_open[v] := false;
    write_dropping[v] := false;
    closing_tail[v] := false;
    forward_open[v] := false;
    outstanding[v] := 0;
    for e : entry_t do
      undefine queue[v][e];
    end;
  end;
  sender_sees_reset := false;
  write_reset := false;
  write_raw_reset := false;
  write_sees_reset := false;
  write_window := 0;
  withhold_seen := false;
  request_seen := false;
  acknowledge := false;
  read_reset := false;
  read_raw_reset := false;
  read_sees_reset := false;
  -- Handshake synchronizers clear with either reset, because a stale
  -- request or acknowledge pairs with the next handshake and loses its window
  request_seen := false;
  acknowledge := false;
  acknowledge_seen := false;
  read_window := 0;
  request := false;
  held_window := 0;
  acknowledge_seen := false;
  send_pending := false;
  all_closed_seen := false;
  control := LOAD;
  withhold := false;
  freq_req := false;
  delivered := false;
  resets_enabled := RESETS;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "credits held match the sender"
  write_reset | forall v : vc_t do
    credits_held[v] = sender_credits[v]
  end;

invariant "credits and stored flits within the queue depth"
  forall v : vc_t do credits_held[v] + queue_count[v] <= DEPTH end;

invariant "no flit lost or duplicated"
  forall v : vc_t do
    outstanding[v] = queue_count[v]
  end;

invariant "window within the queue depth"
  write_window <= DEPTH & read_window <= DEPTH;

liveness "drain reaches acknowledge"
  resets_enabled | !freq_req | control = ACK;

liveness "traffic moves after reload"
  resets_enabled | delivered;

cover "drain with packets open on every VC"
  control = DRAIN & forall v : vc_t do write_open[v] end;

cover "write-side reset in mid-packet"
  !RESETS | read_sees_reset & exists v : vc_t do forward_open[v] end;

cover "read-side reset in mid-packet"
  !RESETS | write_sees_reset & exists v : vc_t do write_dropping[v] end;
