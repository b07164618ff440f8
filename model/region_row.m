-- ============================================================================
-- region_row.m  Frequency changes in three regions along a row
-- ============================================================================

const
  CAPACITY : 1;
  ONE_AT_A_TIME : true;

type
  region_t  : enum { WEST, MIDDLE, EAST };
  control_t : enum { RUN, DRAIN, ACK };
  count_t   : 0..CAPACITY;

var
  control         : array [region_t] of control_t;
  freq_req        : array [region_t] of boolean;
  west_out        : count_t;
  east_out        : count_t;
  middle_eastward : count_t;
  middle_westward : count_t;

-- ============================================================================
-- Helpers
-- ============================================================================

function accepts(r : region_t) : boolean;
begin
  return control[r] = RUN;
end;

function region_empty(r : region_t) : boolean;
begin
  switch r
    case WEST   : return west_out = 0;
    case EAST   : return east_out = 0;
    case MIDDLE : return middle_eastward = 0 & middle_westward = 0;
  end;
end;

-- A change runs from freq_req rising to freq_ack falling
function changing(r : region_t) : boolean;
begin
  return freq_req[r] | control[r] != RUN;
end;

function may_request(r : region_t) : boolean;
begin
  if ONE_AT_A_TIME then
    return forall other : region_t do !changing(other) end;
  end;
  return r != MIDDLE;
end;

-- ============================================================================
-- Traffic between the outer regions, through the middle
-- ============================================================================

rule "west device injects a packet"
  accepts(WEST) & west_out < CAPACITY
==>
begin
  west_out := west_out + 1;
end;

rule "east device injects a packet"
  accepts(EAST) & east_out < CAPACITY
==>
begin
  east_out := east_out + 1;
end;

rule "west sends to middle"
  west_out > 0 & accepts(MIDDLE) & middle_eastward < CAPACITY
==>
begin
  west_out := west_out - 1;
  middle_eastward := middle_eastward + 1;
end;

rule "east sends to middle"
  east_out > 0 & accepts(MIDDLE) & middle_westward < CAPACITY
==>
begin
  east_out := east_out - 1;
  middle_westward := middle_westward + 1;
end;

rule "middle delivers to east"
  middle_eastward > 0 & accepts(EAST)
==>
begin
  middle_eastward := middle_eastward - 1;
end;

rule "middle delivers to west"
  middle_westward > 0 & accepts(WEST)
==>
begin
  middle_westward := middle_westward - 1;
end;

-- ============================================================================
-- Controllers and the SoC side of the handshake
-- ============================================================================

ruleset r : region_t do
  rule "raise freq_req"
    control[r] = RUN & !freq_req[r] & may_request(r)
  ==>
  begin
    freq_req[r] := true;
  end;

  rule "start drain"
    control[r] = RUN & freq_req[r]
  ==>
  begin
    control[r] := DRAIN;
  end;

  rule "raise freq_ack"
    control[r] = DRAIN & region_empty(r)
  ==>
  begin
    control[r] := ACK;
  end;

  rule "drop freq_req"
    control[r] = ACK & freq_req[r]
  ==>
  begin
    freq_req[r] := false;
  end;

  rule "reload and drop freq_ack"
    control[r] = ACK & !freq_req[r]
  ==>
  begin
    control[r] := RUN;
  end;
endruleset;

startstate
begin
  for r : region_t do
    control[r] := RUN;
    freq_req[r] := false;
  end;
  west_out := 0;
  east_out := 0;
  middle_eastward := 0;
  middle_westward := 0;
end;

liveness "every drain reaches acknowledge"
  forall r : region_t do control[r] != DRAIN end;
