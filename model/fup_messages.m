-- Hazard protocol, message model

const
  REQUESTS: 6;
  ENTRIES: 3;
  QUEUE_PLACES: 2;
  ISSUE_PLACES: 4;
  STAGE_PLACES: 2;
  CMD_PLACES: 2;
  DRAIN_PLACES: 2;
  FLIT_REQUESTS: 3;
  FLIT_WRITES: 2;

type
  Line: 0..1;
  Entry: 0..ENTRIES-1;
  Version: 0..REQUESTS;
  RequestId: 1..REQUESTS;
  EntryState: enum { FREE, OPEN, ISSUED };
  Kind: enum { RD, LINE, CMP };
  Mask: array [Entry] of boolean;

  TableEntry: record
    state: EntryState;
    closed: boolean;
    line: Line;
    owner: RequestId;
    newest: RequestId;
    flit: boolean;
    pending: 0..FLIT_WRITES;
    row: Version;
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

  StageWrite: record
    entry: Entry;
    id: RequestId;
    owner: RequestId;
  end;

var
  requests: 0..REQUESTS;
  flit: boolean;
  flitRequests: 0..FLIT_REQUESTS;
  flitWrites: 0..FLIT_WRITES;
  flitLastSeen: boolean;
  latest: array [Line] of Version;

  table: array [Entry] of TableEntry;
  waitQueue: array [0..QUEUE_PLACES-1] of WaitingRead;
  waitCount: 0..QUEUE_PLACES;
  issueList: array [0..ISSUE_PLACES-1] of Command;
  issueCount: 0..ISSUE_PLACES;
  stageQueue: array [0..STAGE_PLACES-1] of StageWrite;
  stageCount: 0..STAGE_PLACES;
  cmdFifo: array [0..CMD_PLACES-1] of Command;
  cmdCount: 0..CMD_PLACES;
  drainFifo: array [0..DRAIN_PLACES-1] of Entry;
  drainCount: 0..DRAIN_PLACES;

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
  for e: Entry do
    ClearEntry(e);
  end;
  undefine waitQueue;
  waitCount := 0;
  undefine issueList;
  issueCount := 0;
  undefine stageQueue;
  stageCount := 0;
  undefine cmdFifo;
  cmdCount := 0;
  undefine drainFifo;
  drainCount := 0;
  for r: RequestId do
    done[r] := false;
  end;
end;

function MergeTarget(line: Line): 0..ENTRIES;
begin
  for e: Entry do
    if table[e].state = OPEN & !table[e].closed & table[e].line = line then
      return e;
    end;
  end;
  return ENTRIES;
end;

function FirstFree(): 0..ENTRIES;
begin
  for e: Entry do
    if table[e].state = FREE then
      return e;
    end;
  end;
  return ENTRIES;
end;

function LineHits(line: Line): boolean;
begin
  return exists e: Entry do table[e].state != FREE & table[e].line = line endexists;
end;

function ReadWaiting(line: Line): boolean;
begin
  return exists i: 0..QUEUE_PLACES-1 do i < waitCount & waitQueue[i].line = line endexists;
end;

procedure AppendIssue(kind: Kind; entry: Entry; line: Line; id: RequestId; owner: RequestId; expect: Version);
begin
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

-- Extractor and lookup, one request at a time

function FlitAllows(write: boolean; newFlit: boolean; last: boolean): boolean;
var
  count: 0..FLIT_REQUESTS;
  writes: 0..FLIT_WRITES;
  lastSeen: boolean;
begin
  if requests = REQUESTS | (!write & last) then
    return false;
  end;
  if newFlit then
    if flitRequests = 0 | (flitWrites > 0 & !flitLastSeen) then
      return false;
    end;
    count := 0;
    writes := 0;
    lastSeen := false;
  else
    if flitRequests = FLIT_REQUESTS then
      return false;
    end;
    count := flitRequests;
    writes := flitWrites;
    lastSeen := flitLastSeen;
  end;

  -- Leave room for the flit's last write
  if write then
    return !lastSeen
           & (last | (writes + 2 <= FLIT_WRITES & count + 2 <= FLIT_REQUESTS & requests + 2 <= REQUESTS));
  elsif writes > 0 & !lastSeen then
    return count + 2 <= FLIT_REQUESTS & requests + 2 <= REQUESTS;
  else
    return true;
  end;
end;

function HazardAllows(write: boolean; line: Line): boolean;
begin
  if write then
    return !ReadWaiting(line) & stageCount < STAGE_PLACES & issueCount < ISSUE_PLACES
           & (MergeTarget(line) < ENTRIES | FirstFree() < ENTRIES);
  elsif LineHits(line) then
    return waitCount < QUEUE_PLACES;
  else
    return issueCount < ISSUE_PLACES;
  end;
end;

ruleset write: boolean; line: Line; newFlit: boolean; last: boolean do
  rule "lookup"
    FlitAllows(write, newFlit, last) & HazardAllows(write, line)
  ==>
  var
    id: RequestId;
    target: 0..ENTRIES;
    hits: Mask;
  begin
    if newFlit then
      flit := !flit;
      flitRequests := 0;
      flitWrites := 0;
      flitLastSeen := false;
    end;
    target := MergeTarget(line);

    requests := requests + 1;
    id := requests;
    flitRequests := flitRequests + 1;

    if write then
      -- Merge or allocate
      flitWrites := flitWrites + 1;
      if target = ENTRIES then
        target := FirstFree();
        table[target].state := OPEN;
        table[target].closed := false;
        table[target].line := line;
        table[target].owner := id;
        table[target].flit := flit;
        table[target].pending := 0;
        table[target].row := 0;
        AppendIssue(LINE, target, line, id, id, 0);
      else
        if table[target].flit != flit then
          error "merge into an entry of an earlier flit";
        end;
        AppendIssue(CMP, target, line, id, table[target].owner, 0);
      end;
      table[target].newest := id;
      table[target].pending := table[target].pending + 1;
      latest[line] := id;

      -- Send the data to the staging writer
      stageQueue[stageCount].entry := target;
      stageQueue[stageCount].id := id;
      stageQueue[stageCount].owner := table[target].owner;
      stageCount := stageCount + 1;

      -- Close the flit's entries
      if last then
        flitLastSeen := true;
        for e: Entry do
          if table[e].state = OPEN then
            table[e].closed := true;
          end;
        end;
      end;
    else
      if LineHits(line) then
        -- Wait behind every pending entry of the line
        for e: Entry do
          hits[e] := table[e].state != FREE & table[e].line = line;
          if hits[e] & table[e].state = OPEN then
            table[e].closed := true;
          end;
        end;
        waitQueue[waitCount].line := line;
        waitQueue[waitCount].id := id;
        waitQueue[waitCount].expect := latest[line];
        waitQueue[waitCount].mask := hits;
        waitCount := waitCount + 1;
      else
        AppendIssue(RD, 0, line, id, id, latest[line]);
      end;
    end;
  end;
end;

-- Staging writer

rule "stage data"
  stageCount > 0
==>
var
  head: StageWrite;
begin
  head := stageQueue[0];
  if table[head.entry].state != OPEN then
    error "data staged into a row that is not OPEN";
  end;
  if table[head.entry].owner != head.owner then
    error "data staged into a row owned by another line write";
  end;
  if table[head.entry].pending = 0 then
    error "staged data for an entry with no pending write";
  end;
  table[head.entry].row := head.id;
  table[head.entry].pending := table[head.entry].pending - 1;

  for i: 0..STAGE_PLACES-2 do
    if i + 1 < stageCount then
      stageQueue[i] := stageQueue[i + 1];
    end;
  end;
  undefine stageQueue[stageCount - 1];
  stageCount := stageCount - 1;
end;

-- Issue list release

rule "release issue list head"
  issueCount > 0 & cmdCount < CMD_PLACES
  & (issueList[0].kind != LINE
     | (table[issueList[0].entry].state = OPEN
        & table[issueList[0].entry].closed
        & table[issueList[0].entry].pending = 0))
==>
begin
  if issueList[0].kind = LINE then
    if table[issueList[0].entry].owner != issueList[0].id then
      error "line write released for an entry it does not own";
    end;
    table[issueList[0].entry].state := ISSUED;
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

-- Wait queue release

ruleset i: 0..QUEUE_PLACES-1 do
  rule "release waiting read"
    i < waitCount & cmdCount < CMD_PLACES
    & forall e: Entry do !waitQueue[i].mask[e] endforall
  ==>
  var
    c: Command;
  begin
    undefine c;
    c.kind := RD;
    c.line := waitQueue[i].line;
    c.id := waitQueue[i].id;
    c.expect := waitQueue[i].expect;
    PushCommand(c);

    for j: 0..QUEUE_PLACES-2 do
      if j >= i & j + 1 < waitCount then
        waitQueue[j] := waitQueue[j + 1];
      end;
    end;
    undefine waitQueue[waitCount - 1];
    waitCount := waitCount - 1;
  end;
end;

-- Burst builder and memory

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

-- Drain return

rule "drain entry"
  drainCount > 0
==>
var
  e: Entry;
begin
  e := drainFifo[0];
  for i: 0..DRAIN_PLACES-2 do
    if i + 1 < drainCount then
      drainFifo[i] := drainFifo[i + 1];
    end;
  end;
  undefine drainFifo[drainCount - 1];
  drainCount := drainCount - 1;

  if table[e].state != ISSUED then
    error "drain for an entry that is not ISSUED";
  end;
  ClearEntry(e);
  for i: 0..QUEUE_PLACES-1 do
    if i < waitCount then
      waitQueue[i].mask[e] := false;
    end;
  end;
end;

-- Start the next run once every request has its command

rule "restart"
  requests = REQUESTS & issueCount = 0 & waitCount = 0 & stageCount = 0
  & cmdCount = 0 & drainCount = 0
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
  forall l: Line do
    forall e: Entry do
      forall f: Entry do
        (e != f & table[e].state = OPEN & table[f].state = OPEN
         & !table[e].closed & !table[f].closed)
        -> (table[e].line != l | table[f].line != l)
      endforall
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
