-- Hazard lookup pipeline, lclk cycle model

const
  REQUESTS: 5;
  ENTRIES: 3;
  QUEUE_PLACES: 3;
  ISSUE_PLACES: 4;
  CMD_PLACES: 2;
  DRAIN_PLACES: 2;
  FLIT_REQUESTS: 3;
  FLIT_WRITES: 2;

type
  Line: scalarset(2);
  Entry: 0..ENTRIES-1;
  EntryOrNone: 0..ENTRIES;
  Version: 0..REQUESTS;
  RequestId: 1..REQUESTS;
  EntryState: enum { FREE, OPEN, ISSUED };
  Kind: enum { RD, LINE, CMP };
  Choice: enum { NONE, READ, WRITE, LASTWRITE };
  Mask: array [Entry] of boolean;

  TableEntry: record
    state: EntryState;
    closed: boolean;
    line: Line;
    owner: RequestId;
    newest: RequestId;
    flit: boolean;
    pending: 0..2;
    row: Version;
  end;

  Header: record
    valid: boolean;
    write: boolean;
    last: boolean;
    line: Line;
    id: RequestId;
    expect: Version;
  end;

  WriteData: record
    valid: boolean;
    entry: Entry;
    id: RequestId;
    owner: RequestId;
  end;

  Command: record
    kind: Kind;
    entry: Entry;
    line: Line;
    id: RequestId;
    owner: RequestId;
    expect: Version;
  end;

  WaitingRead: record
    line: Line;
    id: RequestId;
    expect: Version;
    mask: Mask;
  end;

var
  -- Flit source
  requests: 0..REQUESTS;
  flit: boolean;
  flitRequests: 0..FLIT_REQUESTS;
  flitWrites: 0..FLIT_WRITES;
  flitLastSeen: boolean;
  latest: array [Line] of Version;

  -- Extractor window and staging registers
  window: boolean;
  header: array [0..1] of Header;
  windowData: WriteData;
  laterData: WriteData;
  stage: WriteData;

  -- Hazard tracker
  table: array [Entry] of TableEntry;
  waitQueue: array [0..QUEUE_PLACES-1] of WaitingRead;
  waitCount: 0..QUEUE_PLACES;
  issueList: array [0..ISSUE_PLACES-1] of Command;
  issueCount: 0..ISSUE_PLACES;

  -- Crossings and memory side
  cmdFifo: array [0..CMD_PLACES-1] of Command;
  cmdCount: 0..CMD_PLACES;
  drainFifo: array [0..DRAIN_PLACES-1] of Entry;
  drainCount: 0..DRAIN_PLACES;
  drainHot: EntryOrNone;
  memory: array [Line] of Version;
  lastLineWrite: array [Line] of Version;
  done: array [RequestId] of boolean;

procedure ClearEntry(e: Entry);
begin
  table[e].state := FREE;
  undefine table[e].closed;
  undefine table[e].line;
  undefine table[e].owner;
  undefine table[e].newest;
  undefine table[e].flit;
  undefine table[e].pending;
  undefine table[e].row;
end;

procedure ClearHeader(i: 0..1);
begin
  undefine header[i];
  header[i].valid := false;
end;

procedure ClearData(var d: WriteData);
begin
  undefine d;
  d.valid := false;
end;

procedure Reset();
begin
  requests := 0;
  flit := false;
  flitRequests := 0;
  flitWrites := 0;
  flitLastSeen := false;
  for l: Line do
    latest[l] := 0;
    memory[l] := 0;
    lastLineWrite[l] := 0;
  end;
  window := false;
  ClearHeader(0);
  ClearHeader(1);
  ClearData(windowData);
  ClearData(laterData);
  ClearData(stage);
  for e: Entry do
    ClearEntry(e);
  end;
  undefine waitQueue;
  waitCount := 0;
  undefine issueList;
  issueCount := 0;
  undefine cmdFifo;
  cmdCount := 0;
  undefine drainFifo;
  drainCount := 0;
  drainHot := ENTRIES;
  for r: RequestId do
    done[r] := false;
  end;
end;

-- Header choices

function IsWrite(c: Choice): boolean;
begin
  return c = WRITE | c = LASTWRITE;
end;

function IsLast(c: Choice): boolean;
begin
  return c = LASTWRITE;
end;

-- A flit that has a write not marked last must still have room for its last
-- write, within FLIT_REQUESTS requests and FLIT_WRITES writes.
function FlitAllows(c: Choice; count: 0..FLIT_REQUESTS; writes: 0..FLIT_WRITES;
                    lastSeen: boolean; used: 0..REQUESTS): boolean;
begin
  if c = NONE then
    return true;
  end;
  if used = REQUESTS | count = FLIT_REQUESTS then
    return false;
  end;
  if IsWrite(c) then
    return !lastSeen
           & (IsLast(c) | (writes + 2 <= FLIT_WRITES & count + 2 <= FLIT_REQUESTS & used + 2 <= REQUESTS));
  elsif writes > 0 & !lastSeen then
    return count + 2 <= FLIT_REQUESTS & used + 2 <= REQUESTS;
  end;
  return true;
end;

procedure Generate(c: Choice; line: Line; i: 0..1);
begin
  requests := requests + 1;
  flitRequests := flitRequests + 1;
  header[i].valid := true;
  header[i].write := IsWrite(c);
  header[i].last := IsLast(c);
  header[i].line := line;
  header[i].id := requests;
  if IsWrite(c) then
    flitWrites := flitWrites + 1;
    if IsLast(c) then
      flitLastSeen := true;
    end;
    latest[line] := requests;
  else
    header[i].expect := latest[line];
  end;
end;

-- Registered table and queue state

function FreeCount(): 0..ENTRIES;
var
  n: 0..ENTRIES;
begin
  n := 0;
  for e: Entry do
    if table[e].state = FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function FirstFree(): EntryOrNone;
begin
  for e: Entry do
    if table[e].state = FREE then
      return e;
    end;
  end;
  return ENTRIES;
end;

function MergeTarget(line: Line): EntryOrNone;
begin
  for e: Entry do
    if table[e].state = OPEN & !table[e].closed & table[e].line = line then
      return e;
    end;
  end;
  return ENTRIES;
end;

-- The entry popped from the drain FIFO in the previous cycle no longer hits,
-- although it is freed only at the end of this cycle.
function Hit(e: Entry; line: Line; drained: EntryOrNone): boolean;
begin
  return table[e].state != FREE & table[e].line = line & e != drained;
end;

function LineHits(line: Line; drained: EntryOrNone): boolean;
begin
  return exists e: Entry do Hit(e, line, drained) endexists;
end;

function ReadWaiting(line: Line): boolean;
begin
  return exists i: 0..QUEUE_PLACES-1 do i < waitCount & waitQueue[i].line = line endexists;
end;

-- Count the headers taken
function TakeCount(): 0..2;
begin
  if !window | !header[0].valid then
    return 0;
  end;
  if FreeCount() = 0 | QUEUE_PLACES - waitCount < 2 | ISSUE_PLACES - issueCount < 2 then
    return 0;
  end;
  if header[0].write & ReadWaiting(header[0].line) then
    return 0;
  end;
  if !header[1].valid then
    return 1;
  end;

  -- Hold a write behind a read of its line, whether or not the read waits
  if header[1].write
     & (ReadWaiting(header[1].line) | (!header[0].write & header[0].line = header[1].line)) then
    return 1;
  end;
  return 2;
end;

-- Write data still to come after this cycle
function DataLater(taken: 0..2): boolean;
begin
  if !window then
    return laterData.valid;
  end;
  return (taken >= 1 & header[0].write) | (taken = 2 & header[1].write);
end;

function ChoicesAllowed(drain: boolean; first: Choice; firstLine: Line; second: Choice; secondLine: Line;
                        newFlit: boolean; pause: boolean): boolean;
var
  taken: 0..2;
  count: 0..FLIT_REQUESTS;
  writes: 0..FLIT_WRITES;
  lastSeen: boolean;
  used: 0..REQUESTS;
  later: boolean;
begin
  if (drain & drainCount = 0)
     | (first = NONE & second != NONE & !(window & header[1].valid)) then
    return false;
  end;
  taken := TakeCount();

  -- Stalled window stays
  if window & header[0].valid & taken = 0 then
    return first = NONE & second = NONE & !newFlit & !pause;
  end;

  -- Restart a partly taken window at its second header
  if window & taken = 1 & header[1].valid then
    if first != NONE | newFlit | pause then
      return false;
    end;
    if header[1].write then
      return second = NONE;
    end;
    return FlitAllows(second, flitRequests, flitWrites, flitLastSeen, requests);
  end;

  -- Next window, or a pause in the beats
  later := DataLater(taken);
  if pause then
    return first = NONE & second = NONE & !newFlit;
  end;
  if first = NONE then
    return later & second = NONE & !newFlit;
  end;
  if newFlit then
    if later | flitRequests = 0 | (flitWrites > 0 & !flitLastSeen) then
      return false;
    end;
    count := 0;
    writes := 0;
    lastSeen := false;
  else
    count := flitRequests;
    writes := flitWrites;
    lastSeen := flitLastSeen;
  end;
  used := requests;
  if !FlitAllows(first, count, writes, lastSeen, used) then
    return false;
  end;
  if second = NONE then
    return true;
  end;
  used := used + 1;
  count := count + 1;
  if IsWrite(first) then
    writes := writes + 1;
    lastSeen := lastSeen | IsLast(first);
  end;
  return FlitAllows(second, count, writes, lastSeen, used);
end;

procedure AppendIssue(kind: Kind; entry: Entry; line: Line; id: RequestId; owner: RequestId; expect: Version);
begin
  assert issueCount < ISSUE_PLACES "issue list overflow";
  issueList[issueCount].kind := kind;
  issueList[issueCount].line := line;
  issueList[issueCount].id := id;
  if kind = RD then
    issueList[issueCount].expect := expect;
  else
    issueList[issueCount].entry := entry;
  end;
  if kind = CMP then
    issueList[issueCount].owner := owner;
  end;
  issueCount := issueCount + 1;
end;

-- Lookup of one header, seeing the outcome of the header before it
procedure LookUp(h: Header; drained: EntryOrNone);
var
  target: EntryOrNone;
  hits: Mask;
begin
  if h.write then
    target := MergeTarget(h.line);
    if target = ENTRIES then
      target := FirstFree();
      assert target < ENTRIES "no free entry for an allocation";
      table[target].state := OPEN;
      table[target].closed := false;
      table[target].line := h.line;
      table[target].owner := h.id;
      table[target].flit := flit;
      table[target].pending := 0;
      table[target].row := 0;
      AppendIssue(LINE, target, h.line, h.id, h.id, 0);
    else
      if table[target].flit != flit then
        error "merge into an entry of an earlier flit";
      end;
      AppendIssue(CMP, target, h.line, h.id, table[target].owner, 0);
    end;
    table[target].newest := h.id;
    table[target].pending := table[target].pending + 1;
    if h.last then
      for e: Entry do
        if table[e].state = OPEN then
          table[e].closed := true;
        end;
      end;
    end;
    laterData.valid := true;
    laterData.entry := target;
    laterData.id := h.id;
    laterData.owner := table[target].owner;
  elsif LineHits(h.line, drained) then
    assert waitCount < QUEUE_PLACES "wait queue overflow";
    for e: Entry do
      hits[e] := Hit(e, h.line, drained);
      if hits[e] & table[e].state = OPEN then
        table[e].closed := true;
      end;
    end;
    waitQueue[waitCount].line := h.line;
    waitQueue[waitCount].id := h.id;
    waitQueue[waitCount].expect := h.expect;
    waitQueue[waitCount].mask := hits;
    waitCount := waitCount + 1;
  else
    AppendIssue(RD, 0, h.line, h.id, h.id, h.expect);
  end;
end;

procedure PushCommand(c: Command);
begin
  assert cmdCount < CMD_PLACES "command FIFO overflow";
  cmdFifo[cmdCount] := c;
  cmdCount := cmdCount + 1;
end;

procedure MarkDone(id: RequestId);
begin
  if done[id] then
    error "request gave a second command";
  end;
  done[id] := true;
end;

startstate "reset"
begin
  Reset();
end;

-- One lclk cycle

procedure Cycle(drain: boolean; first: Choice; firstLine: Line; second: Choice; secondLine: Line;
                newFlit: boolean; pause: boolean);
var
  drained: EntryOrNone;
  taken: 0..2;
  ready: 0..QUEUE_PLACES;
  headComplete: boolean;
  headEntry: Entry;
  consumed: boolean;
  second1: Header;
  read: Command;
begin
  drained := drainHot;
  taken := TakeCount();
  if drain & table[drainFifo[0]].state != ISSUED then
    error "drain for an entry that is not ISSUED";
  end;

  -- Pick the command FIFO write from registered state
  ready := QUEUE_PLACES;
  for i: 0..QUEUE_PLACES-1 do
    if ready = QUEUE_PLACES & i < waitCount
       & forall e: Entry do !waitQueue[i].mask[e] endforall then
      ready := i;
    end;
  end;
  headComplete := false;
  if issueCount > 0 then
    if issueList[0].kind = LINE then
      headEntry := issueList[0].entry;
      headComplete := table[headEntry].state = OPEN & table[headEntry].closed
                      & table[headEntry].pending = 0;
    else
      headComplete := true;
    end;
  end;

  -- Stage the data registered last cycle
  if stage.valid then
    if table[stage.entry].state != OPEN then
      error "data staged into a row that is not OPEN";
    end;
    if table[stage.entry].owner != stage.owner then
      error "data staged into a row owned by another line write";
    end;
    if table[stage.entry].pending = 0 then
      error "staged data for an entry with no pending write";
    end;
    table[stage.entry].row := stage.id;
    table[stage.entry].pending := table[stage.entry].pending - 1;
  end;

  -- Look up the taken headers
  if taken >= 1 then
    LookUp(header[0], drained);
  end;
  if taken = 2 then
    LookUp(header[1], drained);
  end;

  -- Release a waiting read ahead of the issue list head
  if cmdCount < CMD_PLACES then
    if ready < QUEUE_PLACES then
      undefine read;
      read.kind := RD;
      read.line := waitQueue[ready].line;
      read.id := waitQueue[ready].id;
      read.expect := waitQueue[ready].expect;
      PushCommand(read);
      for j: 0..QUEUE_PLACES-2 do
        if j >= ready & j + 1 < waitCount then
          waitQueue[j] := waitQueue[j + 1];
        end;
      end;
      undefine waitQueue[waitCount - 1];
      waitCount := waitCount - 1;
    elsif headComplete then
      if issueList[0].kind = LINE then
        if table[headEntry].state != OPEN | table[headEntry].owner != issueList[0].id then
          error "line write released for an entry it does not own";
        end;
        table[headEntry].state := ISSUED;
      end;
      PushCommand(issueList[0]);
      for i: 0..ISSUE_PLACES-2 do
        if i + 1 < issueCount then
          issueList[i] := issueList[i + 1];
        end;
      end;
      undefine issueList[issueCount - 1];
      issueCount := issueCount - 1;
    end;
  end;

  -- Free the entry popped last cycle
  if drained < ENTRIES then
    ClearEntry(drained);
    for i: 0..QUEUE_PLACES-1 do
      if i < waitCount then
        waitQueue[i].mask[drained] := false;
      end;
    end;
  end;

  -- Pop the drain FIFO into the drain register
  if drain then
    drainHot := drainFifo[0];
    for i: 0..DRAIN_PLACES-2 do
      if i + 1 < drainCount then
        drainFifo[i] := drainFifo[i + 1];
      end;
    end;
    undefine drainFifo[drainCount - 1];
    drainCount := drainCount - 1;
  else
    drainHot := ENTRIES;
  end;

  -- Load the staging register
  consumed := window & (!header[0].valid | taken >= 1);
  if consumed & windowData.valid then
    stage := windowData;
  else
    ClearData(stage);
  end;
  if consumed then
    ClearData(windowData);
  end;

  -- Advance the window
  if window & header[0].valid & taken = 0 then
    -- Keep a stalled window
  elsif window & taken = 1 & header[1].valid then
    second1 := header[1];
    header[0] := second1;
    ClearHeader(1);
    if second != NONE then
      Generate(second, secondLine, 1);
    end;
  elsif pause then
    window := false;
    ClearHeader(0);
    ClearHeader(1);
  else
    window := true;
    ClearHeader(0);
    ClearHeader(1);
    if laterData.valid then
      windowData := laterData;
      ClearData(laterData);
    end;
    if newFlit then
      flit := !flit;
      flitRequests := 0;
      flitWrites := 0;
      flitLastSeen := false;
    end;
    if first != NONE then
      Generate(first, firstLine, 0);
    end;
    if second != NONE then
      Generate(second, secondLine, 1);
    end;
  end;
end;

-- Keep the window, start a data-only window, or restart without a new header
-- These rules fire once for each line, which no header uses, because a
-- scalarset has no constant to pass instead.
ruleset drain: boolean; line: Line do
  rule "lclk, no new header"
    ChoicesAllowed(drain, NONE, line, NONE, line, false, false)
  ==>
  begin
    Cycle(drain, NONE, line, NONE, line, false, false);
  end;

  rule "lclk, pause"
    ChoicesAllowed(drain, NONE, line, NONE, line, false, true)
  ==>
  begin
    Cycle(drain, NONE, line, NONE, line, false, true);
  end;
end;

-- Restart a partly taken window with a new second header
ruleset drain: boolean; second: Choice; line: Line do
  rule "lclk, restart with a second header"
    second != NONE & ChoicesAllowed(drain, NONE, line, second, line, false, false)
  ==>
  begin
    Cycle(drain, NONE, line, second, line, false, false);
  end;
end;

-- Start a window of one header
ruleset drain: boolean; first: Choice; line: Line; newFlit: boolean do
  rule "lclk, one header"
    first != NONE & ChoicesAllowed(drain, first, line, NONE, line, newFlit, false)
  ==>
  begin
    Cycle(drain, first, line, NONE, line, newFlit, false);
  end;
end;

-- Start a window of a read and a second header
ruleset drain: boolean; second: Choice; firstLine: Line; secondLine: Line; newFlit: boolean do
  rule "lclk, two headers"
    second != NONE & ChoicesAllowed(drain, READ, firstLine, second, secondLine, newFlit, false)
  ==>
  begin
    Cycle(drain, READ, firstLine, second, secondLine, newFlit, false);
  end;
end;

-- Memory side, asynchronous to lclk

rule "send command"
  cmdCount > 0 & (cmdFifo[0].kind != LINE | drainCount < DRAIN_PLACES)
==>
var
  c: Command;
begin
  c := cmdFifo[0];
  for i: 0..CMD_PLACES-2 do
    if i + 1 < cmdCount then
      cmdFifo[i] := cmdFifo[i + 1];
    end;
  end;
  undefine cmdFifo[cmdCount - 1];
  cmdCount := cmdCount - 1;

  switch c.kind
  case RD:
    if memory[c.line] != c.expect then
      error "read does not see exactly the writes before it";
    end;
    MarkDone(c.id);
  case LINE:
    if table[c.entry].state != ISSUED then
      error "line write for an entry that is not ISSUED";
    end;
    if table[c.entry].row != table[c.entry].newest then
      error "line write sent before all its data was staged";
    end;
    if lastLineWrite[c.line] >= c.id then
      error "line writes of one line out of request order";
    end;
    memory[c.line] := table[c.entry].row;
    lastLineWrite[c.line] := c.id;
    MarkDone(c.id);
    drainFifo[drainCount] := c.entry;
    drainCount := drainCount + 1;
  case CMP:
    if !done[c.owner] then
      error "CMP sent before its line write";
    end;
    MarkDone(c.id);
  end;
end;

-- Start the next run once every request has its command

rule "restart"
  requests = REQUESTS & !window & !laterData.valid & !stage.valid
  & issueCount = 0 & waitCount = 0 & cmdCount = 0 & drainCount = 0 & drainHot = ENTRIES
  & forall e: Entry do table[e].state = FREE endforall
==>
begin
  for r: RequestId do
    if !done[r] then
      error "request finished without a command";
    end;
  end;
  Reset();
end;

-- Properties

invariant "one mergeable entry per line"
  forall e: Entry do
    forall f: Entry do
      (e != f & table[e].state = OPEN & table[f].state = OPEN
       & !table[e].closed & !table[f].closed)
      -> table[e].line != table[f].line
    endforall
  endforall;

invariant "mergeable entries belong to the current flit"
  forall e: Entry do
    (table[e].state = OPEN & !table[e].closed) -> table[e].flit = flit
  endforall;

invariant "issued entries are complete"
  forall e: Entry do
    table[e].state = ISSUED -> (table[e].closed & table[e].pending = 0)
  endforall;

invariant "wait masks name pending entries"
  forall i: 0..QUEUE_PLACES-1 do
    i < waitCount ->
      forall e: Entry do
        waitQueue[i].mask[e] -> table[e].state != FREE
      endforall
  endforall;

liveness "every request gets its command"
  requests = REQUESTS & forall r: RequestId do done[r] endforall;
