-- TIMING AND SIZES
const
  RL : 4;
  F_OFF : 4;
  WR_LAT : 8;
  DEPTH : RL + F_OFF + 2;               -- descriptor ages 0 .. DEPTH-1
  LINE_COUNT : 2;
  ENTRY_COUNT : 2;
  MAX_VERSION : 2;                      -- demand writes per line
  WRITE_LIMIT : 2;
  PATROL_LIMIT : 2;
  FAULT_LIMIT : 1;
  GARBAGE : MAX_VERSION + 1;            -- uncorrected symbols, or the spare's old contents
  POISON : MAX_VERSION + 2;             -- poison pattern

  -- 0 checks the rules as written, and each other value breaks one rule on
  -- purpose so that the checks are seen to fail
  MUTANT : 0;

type
  age_t : 0..DEPTH - 1;
  beat_t : 0..1;
  line_t : 0..LINE_COUNT - 1;
  entry_t : 0..ENTRY_COUNT - 1;
  macro_t : 0..2;                       -- copy beat 0, copy beat 1, scrub
  rank_t : enum { F, S };
  value_t : 0..POISON;
  status_t : enum { CLEAN, CORRECTED, UNCORRECTABLE };
  kind_t : enum { PATROL, COPY };
  op_t : enum { WR, PATROL_RD, SCRUB_WR, COPY_RD, COPY_WR, ACK };
  phase_t : enum { READ_WAIT, FILLED, STAGING, REQUESTED, SENT, WRITTEN };
  action_t : enum { IDLE, DEMAND_WRITE, ANSWER_READ, ANSWER_WRITE, SEND_ACK,
                    TAKE_DONE };
  alloc_t : enum { NO_ALLOC, COPY_ALLOC, PATROL_ALLOC };
  busy_t : array [macro_t] of boolean;

  descriptor_t : record
    valid : boolean;
    op : op_t;
    line : line_t;
    rank : rank_t;
    entry : entry_t;
    data : value_t;                     -- demand write version
    status : status_t;                  -- decoder outcome of a read
    sample : array [beat_t] of value_t;
    expect : value_t;                   -- target contents by descriptor order
    hit : boolean;
    hit_entry : entry_t;
    hit_kind : kind_t;
    overwrite : boolean;                -- staged beats replaced as demand beats leave
  end;

  entry_rec : record
    valid : boolean;
    kind : kind_t;
    line : line_t;
    phase : phase_t;
    slot : array [beat_t] of value_t;
    status : status_t;
    rearm : boolean;
    done_sent : boolean;
    acked : boolean;
    read_request : boolean;
    write_request : boolean;
    done_request : boolean;
  end;

  staging_t : record
    valid : boolean;
    owner : entry_t;
    loaded : array [beat_t] of boolean;
    data : array [beat_t] of value_t;
    poison : array [beat_t] of boolean;
  end;

var
  -- BLOCK
  pipe : array [age_t] of descriptor_t;
  tracker : array [entry_t] of entry_rec;
  staging : array [kind_t] of staging_t;
  copy_next : 0..LINE_COUNT;
  patrol_count : 0..PATROL_LIMIT;

  -- DRAM
  memory : array [rank_t] of array [line_t] of array [beat_t] of value_t;

  -- FRONT END
  route : array [line_t] of rank_t;
  held : array [line_t] of boolean;
  ack_due : array [line_t] of boolean;
  ack_entry : array [line_t] of entry_t;
  retired_request : array [line_t] of boolean;
  newest : array [line_t] of value_t;
  write_count : 0..WRITE_LIMIT;

  -- GHOSTS (contents of each line by descriptor order)
  contents : array [rank_t] of array [line_t] of value_t;
  lost : array [rank_t] of array [line_t] of boolean;
  copy_lost : array [line_t] of boolean;  -- the copy read F:L as uncorrectable
  fault_count : 0..FAULT_LIMIT;
  finished_mark : boolean;

-- HELPERS
procedure ClearDescriptor(a : age_t);
begin
  undefine pipe[a];
  pipe[a].valid := false;
end;

procedure ClearStaging(k : kind_t);
begin
  undefine staging[k];
  staging[k].valid := false;
end;

function RedirectWaiting(e : entry_t) : boolean;
begin
  return exists a : age_t do
    pipe[a].valid & pipe[a].op = WR & pipe[a].hit & a <= RL + F_OFF + 1
    & pipe[a].hit_entry = e
  endexists;
end;

procedure FreeEntry(e : entry_t);
begin
  if RedirectWaiting(e) then
    error "entry retires with a redirect into it still waiting";
  endif;
  undefine tracker[e];
  tracker[e].valid := false;
end;

function Macro(k : kind_t; b : beat_t) : macro_t;
begin
  if k = COPY then
    return b;
  endif;
  return 2;
end;

procedure Access(var busy : busy_t; m : macro_t);
begin
  if busy[m] then
    error "two accesses to one buffer macro in one edge";
  endif;
  busy[m] := true;
end;

function LineLive(l : line_t) : boolean;
begin
  return exists e : entry_t do tracker[e].valid & tracker[e].line = l endexists;
end;

function FreeEntryExists() : boolean;
begin
  return exists e : entry_t do !tracker[e].valid endexists;
end;

function CopyExpect(l : line_t) : value_t;
begin
  if lost[F][l] then
    return POISON;
  endif;
  return contents[F][l];
end;

-- HIT AND ACK (age 2)
procedure PortStage(a : age_t);
var l : line_t;
begin
  l := pipe[a].line;

  if pipe[a].op = ACK then
    if !tracker[pipe[a].entry].valid | tracker[pipe[a].entry].kind != COPY
       | tracker[pipe[a].entry].line != l | !tracker[pipe[a].entry].done_sent
       | tracker[pipe[a].entry].acked then
      error "ACK for an entry that did not send COPY_DONE";
    endif;
    if MUTANT != 7 | tracker[pipe[a].entry].phase = WRITTEN then
      tracker[pipe[a].entry].acked := true;
    endif;
  endif;

  if pipe[a].op = WR then
    for e : entry_t do
      if tracker[e].valid & tracker[e].kind = COPY & tracker[e].line = l then
        if pipe[a].rank = F & tracker[e].acked then
          error "protocol error: demand write to F:L after ACK";
        endif;
        if pipe[a].rank = S & tracker[e].done_sent then
          error "protocol error: demand write to S:L after COPY_DONE";
        endif;
      endif;
    endfor;

    for e : entry_t do
      if tracker[e].valid & tracker[e].line = l & pipe[a].rank = F
         & (tracker[e].kind = PATROL | !tracker[e].acked) then
        if pipe[a].hit then
          error "demand write matches two live entries";
        endif;
        pipe[a].hit := true;
        pipe[a].hit_entry := e;
        pipe[a].hit_kind := tracker[e].kind;
        pipe[a].overwrite := false;
        if MUTANT = 3 then
          tracker[e].status := CLEAN;
        endif;

        switch tracker[e].phase
        case STAGING, REQUESTED:
          pipe[a].overwrite := MUTANT != 5;
        case SENT:
          if MUTANT = 1 then
            pipe[a].overwrite := true;
          elsif tracker[e].kind = COPY then
            tracker[e].rearm := true;
          endif;
        case WRITTEN:
          if tracker[e].kind = COPY then
            tracker[e].phase := FILLED;
          endif;
        else
        endswitch;
      endif;
    endfor;
  endif;
end;

-- DRAM BUS (ages WR_LAT and WR_LAT+1)
procedure BusBeat(a : age_t; b : beat_t);
var k : kind_t;
var v : value_t;
begin
  switch pipe[a].op
  case WR:
    memory[pipe[a].rank][pipe[a].line][b] := pipe[a].data;
    if pipe[a].overwrite then
      k := pipe[a].hit_kind;
      if MUTANT != 1
         & (!staging[k].valid | staging[k].owner != pipe[a].hit_entry) then
        error "staging overwrite for an entry that does not own the staging register";
      endif;
      staging[k].data[b] := pipe[a].data;
      staging[k].poison[b] := false;
      staging[k].loaded[b] := true;
    endif;

  case SCRUB_WR, COPY_WR:
    if pipe[a].op = COPY_WR then k := COPY; else k := PATROL; endif;
    if !staging[k].valid | staging[k].owner != pipe[a].entry | !staging[k].loaded[b] then
      error "write data leaves from a staging register that does not hold its line";
    endif;
    if staging[k].poison[b]
       | (MUTANT = 4 & k = COPY & tracker[pipe[a].entry].status = UNCORRECTABLE) then
      v := POISON;
    else
      v := staging[k].data[b];
    endif;
    if v != pipe[a].expect then
      error "block write lands data other than the newest by descriptor order";
    endif;
    memory[pipe[a].rank][pipe[a].line][b] := v;

  case PATROL_RD, COPY_RD:
    if pipe[a].status = UNCORRECTABLE then
      pipe[a].sample[b] := GARBAGE;
    else
      if memory[F][pipe[a].line][b] != pipe[a].expect then
        error "read sees DRAM out of descriptor order";
      endif;
      pipe[a].sample[b] := memory[F][pipe[a].line][b];
    endif;

  else
  endswitch;
end;

-- WRITE DATA HAS LEFT (age WR_LAT+1)
procedure WriteLeft(a : age_t);
var e : entry_t;
begin
  if pipe[a].op = SCRUB_WR then
    ClearStaging(PATROL);
    tracker[pipe[a].entry].phase := WRITTEN;
  elsif pipe[a].op = COPY_WR then
    e := pipe[a].entry;
    ClearStaging(COPY);
    if tracker[e].rearm then
      tracker[e].phase := FILLED;
      tracker[e].rearm := false;
    else
      tracker[e].phase := WRITTEN;
    endif;
    if !tracker[e].done_sent then
      tracker[e].done_sent := true;
      tracker[e].done_request := true;
    endif;
  endif;
end;

-- FILL AND REDIRECT (ages RL+F_OFF and RL+F_OFF+1)
procedure SlotBeat(a : age_t; b : beat_t; var busy : busy_t);
var e : entry_t;
begin
  if pipe[a].op = PATROL_RD | pipe[a].op = COPY_RD then
    e := pipe[a].entry;
    Access(busy, Macro(tracker[e].kind, b));
    tracker[e].slot[b] := pipe[a].sample[b];
    if b = 1 then
      if tracker[e].phase != READ_WAIT then
        error "fill for an entry that is not waiting for one";
      endif;
      tracker[e].status := pipe[a].status;
      tracker[e].phase := FILLED;
    endif;
  elsif pipe[a].op = WR & pipe[a].hit then
    e := pipe[a].hit_entry;
    Access(busy, Macro(pipe[a].hit_kind, b));
    tracker[e].slot[b] := pipe[a].data;
    if b = 1 & MUTANT != 3 then
      tracker[e].status := CLEAN;
    endif;
  endif;
end;

-- DRAIN INTO THE STAGING REGISTER
procedure Drain(k : kind_t; var busy : busy_t);
var e : entry_t;
var found : boolean;
var m : macro_t;
begin
  found := false;
  if staging[k].valid then
    e := staging[k].owner;
    found := tracker[e].phase = STAGING;
  else
    for x : entry_t do
      if !found & tracker[x].valid & tracker[x].kind = k & tracker[x].phase = FILLED
         & (k = COPY | tracker[x].status = CORRECTED)
         & (MUTANT = 2 | !RedirectWaiting(x)) then
        found := true;
        e := x;
      endif;
    endfor;
  endif;
  if !found then
    return;
  endif;
  if MUTANT != 2 & RedirectWaiting(e) then
    return;
  endif;

  if !staging[k].valid then
    staging[k].valid := true;
    staging[k].owner := e;
    for b : beat_t do
      staging[k].loaded[b] := false;
    endfor;
  endif;
  for b : beat_t do
    m := Macro(k, b);
    if !staging[k].loaded[b] & (!busy[m] | (MUTANT = 6 & k = COPY)) then
      Access(busy, m);
      staging[k].data[b] := tracker[e].slot[b];
      staging[k].poison[b] := k = COPY & tracker[e].status = UNCORRECTABLE & MUTANT != 4;
      staging[k].loaded[b] := true;
    endif;
  endfor;

  if staging[k].loaded[0] & staging[k].loaded[1] then
    tracker[e].phase := REQUESTED;
    tracker[e].write_request := true;
  else
    tracker[e].phase := STAGING;
  endif;
end;

-- FRONT END TAKES RETIRED
procedure TakeRetired(l : line_t);
var v : value_t;
begin
  retired_request[l] := false;
  if !held[l] | ack_due[l] then
    error "RETIRED for a line that is not held after its ACK";
  endif;
  held[l] := false;
  if copy_lost[l] then v := POISON; else v := newest[l]; endif;
  for b : beat_t do
    if memory[S][l][b] != v then
      error "line released on the spare without its newest data";
    endif;
  endfor;
end;

-- ONE CORE EDGE
procedure Edge(action : action_t; l : line_t; e : entry_t; st : status_t;
               alloc : alloc_t; pl : line_t);
var busy : busy_t;
var a : age_t;
var x : entry_t;
var found : boolean;
var v : value_t;
begin
  for m : macro_t do
    busy[m] := false;
  endfor;

  -- The front end takes RETIRED at the next edge. Only the message model
  -- delays it, because the line has no live entry by then.
  for r : line_t do
    if retired_request[r] then
      TakeRetired(r);
    endif;
  endfor;

  -- AGE THE PIPELINE
  for i : 1..DEPTH - 1 do
    a := DEPTH - i;
    pipe[a] := pipe[a - 1];
  endfor;
  ClearDescriptor(0);

  -- PORT REGISTER AND HIT
  if pipe[2].valid then
    PortStage(2);
  endif;

  -- BUS BEATS AND WRITE DATA LEAVING
  for b : beat_t do
    if pipe[WR_LAT + b].valid then
      BusBeat(WR_LAT + b, b);
    endif;
  endfor;
  if pipe[WR_LAT + 1].valid then
    WriteLeft(WR_LAT + 1);
  endif;

  -- FILLS AND REDIRECTS
  for b : beat_t do
    if pipe[RL + F_OFF + b].valid then
      SlotBeat(RL + F_OFF + b, b, busy);
    endif;
  endfor;

  -- PATROL RETIRE
  -- A clean line, an uncorrectable one and one made clean by a redirect get
  -- no writeback. No entry retires while a redirect into it is waiting.
  for y : entry_t do
    if tracker[y].valid & tracker[y].kind = PATROL & !RedirectWaiting(y)
       & ((tracker[y].phase = FILLED & tracker[y].status != CORRECTED)
          | tracker[y].phase = WRITTEN) then
      FreeEntry(y);
    endif;
  endfor;

  -- DRAINS
  Drain(COPY, busy);
  Drain(PATROL, busy);

  -- COPY RETIRE
  for y : entry_t do
    if tracker[y].valid & tracker[y].kind = COPY & tracker[y].acked
       & tracker[y].phase = WRITTEN & !RedirectWaiting(y) then
      retired_request[tracker[y].line] := true;
      FreeEntry(y);
    endif;
  endfor;

  -- ALLOCATION
  if alloc != NO_ALLOC then
    found := false;
    for y : entry_t do
      if !found & !tracker[y].valid then
        found := true;
        x := y;
      endif;
    endfor;
    if found then
      tracker[x].valid := true;
      tracker[x].phase := READ_WAIT;
      tracker[x].rearm := false;
      tracker[x].read_request := true;
      tracker[x].write_request := false;
      tracker[x].done_request := false;
      if alloc = COPY_ALLOC then
        tracker[x].kind := COPY;
        tracker[x].line := copy_next;
        tracker[x].done_sent := false;
        tracker[x].acked := false;
        copy_next := copy_next + 1;
      else
        tracker[x].kind := PATROL;
        tracker[x].line := pl;
        patrol_count := patrol_count + 1;
      endif;
    endif;
  endif;

  -- DESCRIPTOR SAMPLED AT THIS EDGE
  switch action
  case DEMAND_WRITE:
    newest[l] := newest[l] + 1;
    write_count := write_count + 1;
    pipe[0].valid := true;
    pipe[0].op := WR;
    pipe[0].line := l;
    pipe[0].rank := route[l];
    pipe[0].data := newest[l];
    pipe[0].hit := false;
    pipe[0].overwrite := false;
    contents[route[l]][l] := newest[l];
    lost[route[l]][l] := false;
    if route[l] = F then
      copy_lost[l] := false;
    endif;

  case ANSWER_READ:
    tracker[e].read_request := false;
    pipe[0].valid := true;
    if tracker[e].kind = COPY then pipe[0].op := COPY_RD; else pipe[0].op := PATROL_RD; endif;
    pipe[0].line := tracker[e].line;
    pipe[0].rank := F;
    pipe[0].entry := e;
    pipe[0].status := st;
    pipe[0].expect := contents[F][tracker[e].line];
    if st != CLEAN & !lost[F][tracker[e].line] then
      fault_count := fault_count + 1;
    endif;
    if st = UNCORRECTABLE then
      lost[F][tracker[e].line] := true;
    endif;
    if tracker[e].kind = COPY then
      copy_lost[tracker[e].line] := st = UNCORRECTABLE;
    endif;

  case ANSWER_WRITE:
    if tracker[e].phase != REQUESTED then
      error "write descriptor for an entry that did not request one";
    endif;
    tracker[e].write_request := false;
    tracker[e].phase := SENT;
    pipe[0].valid := true;
    pipe[0].line := tracker[e].line;
    pipe[0].entry := e;
    if tracker[e].kind = COPY then
      v := CopyExpect(tracker[e].line);
      pipe[0].op := COPY_WR;
      pipe[0].rank := S;
      pipe[0].expect := v;
      contents[S][tracker[e].line] := v;
      lost[S][tracker[e].line] := lost[F][tracker[e].line];
    else
      pipe[0].op := SCRUB_WR;
      pipe[0].rank := F;
      pipe[0].expect := contents[F][tracker[e].line];
    endif;

  case SEND_ACK:
    ack_due[l] := false;
    pipe[0].valid := true;
    pipe[0].op := ACK;
    pipe[0].line := l;
    pipe[0].entry := ack_entry[l];

  case TAKE_DONE:
    tracker[e].done_request := false;
    if route[tracker[e].line] != F | held[tracker[e].line] then
      error "COPY_DONE for a line that is already moved";
    endif;
    route[tracker[e].line] := S;
    held[tracker[e].line] := true;
    ack_due[tracker[e].line] := true;
    ack_entry[tracker[e].line] := e;

  else
  endswitch;
end;

-- START
startstate
begin
  assert RL + F_OFF >= WR_LAT "a read must not fill before its DRAM beat";
  for a : age_t do
    ClearDescriptor(a);
  endfor;
  for e : entry_t do
    undefine tracker[e];
    tracker[e].valid := false;
  endfor;
  ClearStaging(COPY);
  ClearStaging(PATROL);
  copy_next := 0;
  patrol_count := 0;
  for l : line_t do
    for b : beat_t do
      memory[F][l][b] := 0;
      memory[S][l][b] := GARBAGE;
    endfor;
    contents[F][l] := 0;
    contents[S][l] := GARBAGE;
    lost[F][l] := false;
    lost[S][l] := false;
    copy_lost[l] := false;
    route[l] := F;
    held[l] := false;
    ack_due[l] := false;
    undefine ack_entry[l];
    retired_request[l] := false;
    newest[l] := 0;
  endfor;
  write_count := 0;
  fault_count := 0;
  finished_mark := false;
end;

-- EDGE RULES
-- Every edge the front end does at most one thing, and the patrol or the copy
-- may allocate. A descriptor needs the previous edge to be free of one.
function AllocationMay(alloc : alloc_t; pl : line_t) : boolean;
begin
  switch alloc
  case NO_ALLOC:
    return pl = 0;
  case COPY_ALLOC:
    return pl = 0 & copy_next < LINE_COUNT & FreeEntryExists() & !LineLive(copy_next);
  case PATROL_ALLOC:
    return patrol_count < PATROL_LIMIT & FreeEntryExists() & !LineLive(pl);
  endswitch;
  return false;
end;

ruleset alloc : alloc_t; pl : line_t do
  rule "front end idle"
    AllocationMay(alloc, pl)
  ==>
  begin
    Edge(IDLE, 0, 0, CLEAN, alloc, pl);
  end;

  ruleset l : line_t do
    rule "demand write descriptor"
      !pipe[0].valid & !held[l] & write_count < WRITE_LIMIT & newest[l] < MAX_VERSION
      & AllocationMay(alloc, pl)
    ==>
    begin
      Edge(DEMAND_WRITE, l, 0, CLEAN, alloc, pl);
    end;

    rule "ACK descriptor"
      !pipe[0].valid & ack_due[l] & AllocationMay(alloc, pl)
    ==>
    begin
      Edge(SEND_ACK, l, 0, CLEAN, alloc, pl);
    end;
  endruleset;

  ruleset e : entry_t do
    ruleset st : status_t do
      rule "read descriptor"
        !pipe[0].valid & tracker[e].valid & tracker[e].read_request
        & (lost[F][tracker[e].line] -> st = UNCORRECTABLE)
        & ((st != CLEAN & !lost[F][tracker[e].line]) -> fault_count < FAULT_LIMIT)
        & AllocationMay(alloc, pl)
      ==>
      begin
        Edge(ANSWER_READ, 0, e, st, alloc, pl);
      end;
    endruleset;

    rule "write descriptor"
      !pipe[0].valid & tracker[e].valid & tracker[e].write_request
      & AllocationMay(alloc, pl)
    ==>
    begin
      Edge(ANSWER_WRITE, 0, e, CLEAN, alloc, pl);
    end;

    rule "front end takes COPY_DONE"
      tracker[e].valid & tracker[e].done_request & AllocationMay(alloc, pl)
    ==>
    begin
      Edge(TAKE_DONE, 0, e, CLEAN, alloc, pl);
    end;
  endruleset;
endruleset;

-- CHECKS
invariant "ownership: no two live entries on one line"
  forall a : entry_t do forall b : entry_t do
    (a != b & tracker[a].valid & tracker[b].valid) -> tracker[a].line != tracker[b].line
  endforall endforall;

invariant "ownership: a staging register belongs to a live entry of its kind"
  forall k : kind_t do
    staging[k].valid
    -> (tracker[staging[k].owner].valid & tracker[staging[k].owner].kind = k)
  endforall;

-- Every action uses up a bounded count or a pending request, and idle edges
-- age the pipeline, so the only cycles are idle self-loops. A state with no
-- other move is reported as a deadlock unless it is this finished state.
function Finished() : boolean;
begin
  return copy_next = LINE_COUNT
         & (forall l : line_t do route[l] = S & !held[l] endforall)
         & (forall x : entry_t do !tracker[x].valid endforall)
         & (forall a : age_t do !pipe[a].valid endforall);
end;

rule "finished"
  Finished()
==>
begin
  finished_mark := !finished_mark;
end;
