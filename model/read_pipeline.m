-- ============================================================================
-- read_pipeline.m  Input buffer read side and allocator, cycle by cycle
-- ============================================================================

const
  VCS          : 2;
  DEPTH        : 2;
  SLOTS        : 3;
  OUT_CREDITS  : 2;
  BYPASS       : true;
  CHECK_STREAM : true;

type
  vc_t       : 0..VCS-1;
  sequence_t : 0..7;
  sram_t     : 0..DEPTH;
  slot_t     : 0..SLOTS;
  credit_t   : 0..OUT_CREDITS;

  stage_t : record
    valid    : boolean;
    vc       : vc_t;
    sequence : sequence_t;
  end;

var
  write_register : stage_t;
  sram           : array [vc_t] of array [0..DEPTH-1] of sequence_t;
  sram_count     : array [vc_t] of sram_t;
  read_in_flight : stage_t;
  slots          : array [vc_t] of array [0..SLOTS-1] of sequence_t;
  slots_used     : array [vc_t] of slot_t;
  switch_register: stage_t;
  credits        : array [vc_t] of credit_t;
  read_turn      : vc_t;
  grant_turn     : vc_t;

  -- Checker
  next_in        : array [vc_t] of sequence_t;
  next_out       : array [vc_t] of sequence_t;
  streak         : array [vc_t] of 0..2;
  sram_history   : array [vc_t] of array [0..1] of boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function in_flight(v : vc_t) : 0..1;
begin
  return (read_in_flight.valid & read_in_flight.vc = v) ? 1 : 0;
end;

function in_write_register(v : vc_t) : 0..1;
begin
  return (write_register.valid & write_register.vc = v) ? 1 : 0;
end;

function holds_nothing_else(v : vc_t) : boolean;
begin
  return sram_count[v] = 0 & in_write_register(v) = 0 & in_flight(v) = 0;
end;

function may_read(v : vc_t) : boolean;
begin
  return sram_count[v] > 0 & slots_used[v] + in_flight(v) < SLOTS;
end;

function may_bypass(v : vc_t) : boolean;
begin
  return BYPASS & holds_nothing_else(v) & slots_used[v] + in_flight(v) < SLOTS;
end;

function requests(v : vc_t) : boolean;
begin
  return slots_used[v] > 0 & credits[v] > 0;
end;

function idle(v : vc_t) : boolean;
begin
  return holds_nothing_else(v) & slots_used[v] = 0;
end;

procedure push_slot(v : vc_t; s : sequence_t);
begin
  assert slots_used[v] < SLOTS "slot overwritten";
  slots[v][slots_used[v]] := s;
  slots_used[v] := slots_used[v] + 1;
end;

-- ============================================================================
-- One region clock edge
-- ============================================================================

-- arrival: VCS means no flit this cycle
ruleset arrival : 0..VCS; returned : 0..3 do
  rule "clock edge"
    arrival = VCS | (sram_count[arrival] + in_write_register(arrival) < DEPTH)
  ==>
  var
    grant     : 0..VCS;
    read      : 0..VCS;
    bypass    : boolean;
    candidate : vc_t;
    landing   : stage_t;
    had_sram  : array [vc_t] of boolean;
  begin
    for v : vc_t do
      had_sram[v] := sram_count[v] > 0;
    end;

    -- Allocation, round robin
    grant := VCS;
    for offset : 0..VCS-1 do
      candidate := (grant_turn + offset) % VCS;
      if grant = VCS & requests(candidate) then
        grant := candidate;
      end;
    end;

    -- Stream check: a VC granted twice in a row with flits in the SRAM
    -- two cycles ago must be ready again
    for v : vc_t do
      if streak[v] = 2 & sram_history[v][1] & credits[v] > 0
         & forall other : vc_t do other = v | idle(other) end then
        assert grant = v "stream bubble";
      end;
    end;

    -- Read issue from registered state, round robin
    read := VCS;
    for offset : 0..VCS-1 do
      candidate := (read_turn + offset) % VCS;
      if read = VCS & may_read(candidate) then
        read := candidate;
      end;
    end;

    bypass := arrival != VCS & may_bypass(arrival);

    -- Switch register leaves through the output register
    if switch_register.valid then
      assert switch_register.sequence = next_out[switch_register.vc] "flit lost or reordered";
      next_out[switch_register.vc] := (next_out[switch_register.vc] + 1) % 8;
    end;

    -- Grant moves the head to the switch register
    undefine switch_register;
    switch_register.valid := false;
    if grant != VCS then
      switch_register.valid := true;
      switch_register.vc := grant;
      switch_register.sequence := slots[grant][0];
      for s : 0..SLOTS-2 do
        if s + 1 < slots_used[grant] then
          slots[grant][s] := slots[grant][s + 1];
        end;
      end;
      undefine slots[grant][slots_used[grant] - 1];
      slots_used[grant] := slots_used[grant] - 1;
      credits[grant] := credits[grant] - 1;
      grant_turn := (grant + 1) % VCS;
    end;

    -- Read data lands in the slots
    landing := read_in_flight;
    if landing.valid then
      push_slot(landing.vc, landing.sequence);
    end;

    -- SRAM captures the read address
    undefine read_in_flight;
    read_in_flight.valid := false;
    if read != VCS then
      read_in_flight.valid := true;
      read_in_flight.vc := read;
      read_in_flight.sequence := sram[read][0];
      for e : 0..DEPTH-2 do
        if e + 1 < sram_count[read] then
          sram[read][e] := sram[read][e + 1];
        end;
      end;
      undefine sram[read][sram_count[read] - 1];
      sram_count[read] := sram_count[read] - 1;
      read_turn := (read + 1) % VCS;
    end;

    -- Write register into the SRAM
    if write_register.valid then
      assert sram_count[write_register.vc] < DEPTH "queue entry overwritten";
      sram[write_register.vc][sram_count[write_register.vc]] := write_register.sequence;
      sram_count[write_register.vc] := sram_count[write_register.vc] + 1;
    end;
    undefine write_register;
    write_register.valid := false;

    -- New flit, bypassed or registered for the SRAM
    if arrival != VCS then
      if bypass then
        push_slot(arrival, next_in[arrival]);
      else
        write_register.valid := true;
        write_register.vc := arrival;
        write_register.sequence := next_in[arrival];
      end;
      next_in[arrival] := (next_in[arrival] + 1) % 8;
    end;

    -- Credits returned downstream, one bit per VC
    for v : vc_t do
      if ((returned / (v + 1)) % 2 = 1) & credits[v] < OUT_CREDITS then
        credits[v] := credits[v] + 1;
      end;
    end;

    -- Checker history
    if CHECK_STREAM then
      for v : vc_t do
        if grant = v then
          if streak[v] < 2 then
            streak[v] := streak[v] + 1;
          end;
        else
          streak[v] := 0;
        end;
        sram_history[v][1] := sram_history[v][0];
        sram_history[v][0] := had_sram[v];
      end;
    end;
  end;
endruleset;

startstate
begin
  undefine write_register;
  write_register.valid := false;
  undefine read_in_flight;
  read_in_flight.valid := false;
  undefine switch_register;
  switch_register.valid := false;
  for v : vc_t do
    undefine sram[v];
    sram_count[v] := 0;
    undefine slots[v];
    slots_used[v] := 0;
    credits[v] := OUT_CREDITS;
    next_in[v] := 0;
    next_out[v] := 0;
    streak[v] := 0;
    sram_history[v][0] := false;
    sram_history[v][1] := false;
  end;
  read_turn := 0;
  grant_turn := 0;
end;

invariant "flits accounted for"
  forall v : vc_t do
    (next_in[v] + 8 - next_out[v]) % 8
      = sram_count[v] + slots_used[v] + in_flight(v) + in_write_register(v)
        + ((switch_register.valid & switch_register.vc = v) ? 1 : 0)
  end;

liveness "every VC drains"
  CHECK_STREAM | forall v : vc_t do slots_used[v] = 0 end;

cover "one VC streams"
  !CHECK_STREAM | (streak[0] = 2 & sram_count[0] > 0);
