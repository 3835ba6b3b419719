-- SIZES
const
  LINE_COUNT : 2;
  ENTRY_COUNT : 3;
  MAX_VERSION : 2;                      -- demand writes per line
  FAULT_LIMIT : 1;
  RESET_LIMIT : 1;
  GARBAGE : MAX_VERSION + 1;            -- data that no write produced

  -- 0 checks the rules as written, and each other value breaks one rule on
  -- purpose so that the checks are seen to fail
  MUTANT : 0;

type
  line_t : 0..LINE_COUNT - 1;
  entry_t : scalarset(ENTRY_COUNT);
  rank_t : enum { F, S };
  version_t : 0..GARBAGE;
  health_t : enum { CLEAN, CORRECTED, LOST };
  kind_t : enum { PATROL, COPY };
  phase_t : enum { READ_WAIT, FILLED, WRITE_WAIT, WRITTEN };

  -- A cell keeps the version its data descends from even when it is lost, so
  -- a poisoned copy of an old version is still seen as old.
  cell_t : record
    version : version_t;
    health : health_t;
  end;

  entry_rec : record
    valid : boolean;
    kind : kind_t;
    line : line_t;
    rank : rank_t;                      -- patrol rank R, F for a copy
    phase : phase_t;
    slot : cell_t;                      -- buffer slot and line status
    done_sent : boolean;
    acked : boolean;
    read_request : boolean;
    write_request : boolean;
    done_request : boolean;
  end;

var
  -- DRAM
  memory : array [rank_t] of array [line_t] of cell_t;

  -- BLOCK
  tracker : array [entry_t] of entry_rec;
  copy_active : boolean;
  copy_todo : array [line_t] of boolean;
  retired_request : array [line_t] of boolean;

  -- FRONT END
  route : array [line_t] of rank_t;
  held : array [line_t] of boolean;
  ack_pending : array [line_t] of boolean;
  ack_id : array [line_t] of entry_t;
  newest : array [line_t] of version_t;

  -- ENVIRONMENT
  fault_count : 0..FAULT_LIMIT;
  reset_count : 0..RESET_LIMIT;
  copy_runs : 0..RESET_LIMIT + 1;

-- TRACKER HELPERS
procedure FreeEntry(e : entry_t);
begin
  undefine tracker[e];
  tracker[e].valid := false;
end;

function Covers(e : entry_t; r : rank_t; l : line_t) : boolean;
begin
  return tracker[e].valid & tracker[e].line = l
         & (tracker[e].kind = COPY | tracker[e].rank = r);
end;

function PatrolMatch(r : rank_t; l : line_t) : boolean;
begin
  return exists e : entry_t do Covers(e, r, l) endexists;
end;

function CopyMatch(l : line_t) : boolean;
begin
  if MUTANT = 4 then
    return exists e : entry_t do Covers(e, F, l) endexists;
  endif;
  return exists e : entry_t do Covers(e, F, l) | Covers(e, S, l) endexists;
end;

procedure Redirect(e : entry_t; v : version_t);
begin
  tracker[e].slot.version := v;
  tracker[e].slot.health := CLEAN;
end;

-- DESCRIPTORS AT THE BLOCK
procedure DemandWrite(r : rank_t; l : line_t; v : version_t);
begin
  for e : entry_t do
    if tracker[e].valid & tracker[e].kind = COPY & tracker[e].line = l then
      if r = F & tracker[e].acked then
        error "protocol error: demand write to F:L after ACK";
      endif;
      if r = S & tracker[e].done_sent then
        error "protocol error: demand write to S:L after COPY_DONE";
      endif;
    endif;
  endfor;

  memory[r][l].version := v;
  memory[r][l].health := CLEAN;

  for e : entry_t do
    if tracker[e].valid & tracker[e].line = l then
      if tracker[e].kind = COPY & r = F & !tracker[e].acked then
        Redirect(e, v);
        if tracker[e].phase = WRITTEN & MUTANT != 3 then
          tracker[e].phase := FILLED;
        endif;
      elsif tracker[e].kind = PATROL & tracker[e].rank = r & MUTANT != 8 then
        Redirect(e, v);
      endif;
    endif;
  endfor;
end;

procedure ReadDescriptor(e : entry_t);
begin
  if !tracker[e].valid | tracker[e].phase != READ_WAIT then
    error "read descriptor for an entry that is not waiting for one";
  endif;
  tracker[e].read_request := false;
  tracker[e].slot := memory[tracker[e].rank][tracker[e].line];
  tracker[e].phase := FILLED;

  if tracker[e].kind = PATROL then
    switch tracker[e].slot.health
    case CLEAN:
      FreeEntry(e);
    case LOST:
      if MUTANT != 5 then
        FreeEntry(e);
      endif;
    else
    endswitch;
  endif;
end;

procedure WriteDescriptor(e : entry_t);
var l : line_t;
begin
  if !tracker[e].valid | tracker[e].phase != WRITE_WAIT then
    error "write descriptor for an entry that is not waiting for one";
  endif;
  l := tracker[e].line;
  tracker[e].write_request := false;

  if tracker[e].kind = COPY then
    memory[S][l] := tracker[e].slot;
    if tracker[e].slot.health != LOST then
      memory[S][l].health := CLEAN;
    endif;
    tracker[e].phase := WRITTEN;
    if !tracker[e].done_sent then
      tracker[e].done_sent := true;
      tracker[e].done_request := true;
    endif;
  else
    -- The writeback re-encodes whatever is in the slot, so an uncorrectable
    -- line would leave as clean data that no write produced.
    if tracker[e].slot.health = LOST then
      memory[tracker[e].rank][l].version := GARBAGE;
    else
      memory[tracker[e].rank][l].version := tracker[e].slot.version;
    endif;
    memory[tracker[e].rank][l].health := CLEAN;
    FreeEntry(e);
  endif;
end;

procedure AckDescriptor(l : line_t; e : entry_t);
begin
  if !tracker[e].valid | tracker[e].kind != COPY | tracker[e].line != l
     | !tracker[e].done_sent | tracker[e].acked then
    error "ACK for an entry that did not send COPY_DONE";
  endif;
  if MUTANT = 2 & tracker[e].phase != WRITTEN then
    -- dropped: the entry only retires on an ACK that finds nothing pending
  else
    tracker[e].acked := true;
  endif;
end;

-- START
startstate
begin
  for l : line_t do
    memory[F][l].version := 0;
    memory[F][l].health := CLEAN;
    memory[S][l].version := GARBAGE;
    memory[S][l].health := CLEAN;
    copy_todo[l] := false;
    retired_request[l] := false;
    route[l] := F;
    held[l] := false;
    ack_pending[l] := false;
    undefine ack_id[l];
    newest[l] := 0;
  endfor;
  for e : entry_t do
    FreeEntry(e);
  endfor;
  copy_active := false;
  fault_count := 0;
  reset_count := 0;
  copy_runs := 0;
end;

-- PATROL
ruleset e : entry_t; l : line_t; r : rank_t do
  rule "patrol allocates R:L"
    !tracker[e].valid & !PatrolMatch(r, l)
  ==>
  begin
    tracker[e].valid := true;
    tracker[e].kind := PATROL;
    tracker[e].line := l;
    tracker[e].rank := r;
    tracker[e].phase := READ_WAIT;
    tracker[e].read_request := true;
    tracker[e].write_request := false;
    tracker[e].done_request := false;
  end;
endruleset;

-- SPARING
rule "software starts the copy"
  !copy_active & copy_runs <= reset_count
  & (MUTANT = 7 | exists l : line_t do route[l] = F endexists)
==>
begin
  copy_active := true;
  copy_runs := copy_runs + 1;
  for l : line_t do
    copy_todo[l] := route[l] = F | MUTANT = 7
                    | (MUTANT = 9 & exists m : line_t do m <= l & route[m] = F endexists);
  endfor;
end;

ruleset e : entry_t; l : line_t do
  rule "copy allocates F:L"
    copy_active & copy_todo[l] & !tracker[e].valid & !CopyMatch(l)
    & forall m : line_t do m < l -> !copy_todo[m] endforall
  ==>
  begin
    copy_todo[l] := false;
    tracker[e].valid := true;
    tracker[e].kind := COPY;
    tracker[e].line := l;
    tracker[e].rank := F;
    tracker[e].phase := READ_WAIT;
    tracker[e].done_sent := false;
    tracker[e].acked := false;
    tracker[e].read_request := true;
    tracker[e].write_request := false;
    tracker[e].done_request := false;
  end;
endruleset;

rule "copy finishes"
  copy_active
  & forall l : line_t do !copy_todo[l] endforall
  & forall e : entry_t do !(tracker[e].valid & tracker[e].kind = COPY) endforall
==>
begin
  copy_active := false;
end;

-- TRACKER
ruleset e : entry_t do
  rule "drain and request the write"
    tracker[e].valid & tracker[e].phase = FILLED
    & (tracker[e].kind = COPY | tracker[e].slot.health != CLEAN)
  ==>
  begin
    tracker[e].phase := WRITE_WAIT;
    tracker[e].write_request := true;
  end;

  -- A redirect before the drain began made the line clean.
  rule "patrol entry retires without writeback"
    tracker[e].valid & tracker[e].kind = PATROL & tracker[e].phase = FILLED
    & tracker[e].slot.health = CLEAN
  ==>
  begin
    FreeEntry(e);
  end;

  rule "copy entry retires"
    tracker[e].valid & tracker[e].kind = COPY & tracker[e].acked
    & tracker[e].phase = WRITTEN
  ==>
  var l : line_t;
  begin
    l := tracker[e].line;
    FreeEntry(e);
    retired_request[l] := true;
  end;
endruleset;

-- FRONT END
ruleset l : line_t do
  rule "front end sends a demand write"
    !held[l] & newest[l] < MAX_VERSION
  ==>
  begin
    newest[l] := newest[l] + 1;
    DemandWrite(route[l], l, newest[l]);
  end;

  rule "front end sends ACK"
    ack_pending[l]
  ==>
  begin
    ack_pending[l] := false;
    AckDescriptor(l, ack_id[l]);
  end;

  rule "front end takes RETIRED"
    retired_request[l]
  ==>
  begin
    retired_request[l] := false;
    if MUTANT != 1 then
      if !held[l] | ack_pending[l] then
        error "RETIRED for a line that is not held after its ACK";
      endif;
      held[l] := false;
    endif;
  end;
endruleset;

ruleset e : entry_t do
  rule "front end answers a read request"
    tracker[e].valid & tracker[e].read_request
  ==>
  begin
    ReadDescriptor(e);
  end;

  rule "front end answers a write request"
    tracker[e].valid & tracker[e].write_request
  ==>
  begin
    WriteDescriptor(e);
  end;

  rule "front end takes COPY_DONE"
    tracker[e].valid & tracker[e].done_request
  ==>
  var l : line_t;
  begin
    l := tracker[e].line;
    tracker[e].done_request := false;
    if route[l] != F | held[l] then
      error "COPY_DONE for a line that is already moved";
    endif;
    route[l] := S;
    held[l] := MUTANT != 1;
    ack_pending[l] := true;
    ack_id[l] := e;
  end;
endruleset;

-- FAULTS AND CORE RESET
ruleset r : rank_t; l : line_t; h : health_t do
  rule "a cell fails"
    fault_count < FAULT_LIMIT & h != CLEAN & memory[r][l].health = CLEAN
  ==>
  begin
    fault_count := fault_count + 1;
    memory[r][l].health := h;
  end;
endruleset;

-- The reset is one step: fe_ready falls, both sides flush, fe_ready rises.
rule "core reset"
  reset_count < RESET_LIMIT
==>
begin
  reset_count := reset_count + 1;
  for e : entry_t do
    FreeEntry(e);
  endfor;
  copy_active := false;
  for l : line_t do
    copy_todo[l] := false;
    retired_request[l] := false;
    if held[l] & MUTANT != 6 then
      route[l] := F;
    endif;
    held[l] := false;
    ack_pending[l] := false;
    undefine ack_id[l];
  endfor;
end;

-- CHECKS
invariant "data: the routed rank holds the newest version"
  forall l : line_t do
    !held[l] -> memory[route[l]][l].version = newest[l]
  endforall;

invariant "ownership: no two live entries cover one rank and line"
  forall a : entry_t do forall b : entry_t do
    (a != b & tracker[a].valid & tracker[b].valid & tracker[a].line = tracker[b].line)
    -> (tracker[a].kind = PATROL & tracker[b].kind = PATROL & tracker[a].rank != tracker[b].rank)
  endforall endforall;

invariant "ownership: a released line on the spare has no copy write to come"
  forall l : line_t do
    (route[l] = S & !held[l])
    -> forall e : entry_t do
         (tracker[e].valid & tracker[e].kind = COPY & tracker[e].line = l)
         -> tracker[e].phase = WRITTEN
       endforall
  endforall;

invariant "order: a held line is routed to the spare"
  forall l : line_t do held[l] -> route[l] = S endforall;

invariant "order: COPY_DONE before ACK"
  forall e : entry_t do
    (tracker[e].valid & tracker[e].kind = COPY & tracker[e].acked)
    -> (tracker[e].done_sent & !tracker[e].done_request)
  endforall;

liveness "every entry retires and the copy finishes"
  !copy_active
  & forall l : line_t do route[l] = S & !held[l] & !retired_request[l] endforall
  & forall e : entry_t do !tracker[e].valid endforall;
