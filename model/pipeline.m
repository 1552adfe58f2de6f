const
  -- The full product of both tables does not fit the run time, so the model
  -- runs twice. With CREDIT_ONLY the west port and the connection state are
  -- replaced by a source of headers. Without it R2T issue is off and the
  -- credit side only passes sweep steps and stalls.
  CREDIT_ONLY: true;

  CONNECTIONS: 2;
  TAGS: 2;
  EPOCHS: 2;                -- one teardown, so old and current
  CREDIT_LENGTH: 2;
  WRITE_DEPTH: 4;           -- credit write-back queue
  LOOKUP_PUSH: true;        -- S1 sees the write-back pushed in its read cycle
  STATE_WRITE_DEPTH: 1;     -- connection-state write-back register
  STATE_HISTORY_DEPTH: 2;   -- connection-state writes kept
  MAX_HISTORY: 2;
  TRACKER_ENTRIES: 2;
  PAGES: 4;
  PDU_BEATS: 2;
  WAIT_LIMIT: 8;            -- cycles before a request holds the west port
  SLOT_WAIT: 12;            -- longest wait for S0 that the model allows
  PORT_WAIT: 11;            -- longest wait for the connection-state port
  WAIT_BOUND: 13;
  SEQUENCES: 2;

type
  Connection: 0..CONNECTIONS-1;
  Tag: 0..TAGS-1;
  Epoch: 0..EPOCHS-1;
  Remaining: 0..CREDIT_LENGTH;
  Wait: 0..WAIT_BOUND;
  Sequence: 0..SEQUENCES-1;
  PageCount: 0..PAGES;
  BeatCount: 0..PDU_BEATS;
  TagCount: 0..TAGS;

  Credit: record
    valid: boolean;
    conn: Connection;
    epoch: Epoch;
    remaining: Remaining;
  end;

  -- an open PDU holds one staging page
  ParseState: record
    open: boolean;
    epoch: Epoch;
  end;

  BeatKind: enum { NoBeat, DataBeat, TeardownBeat };

  Beat: record
    kind: BeatKind;
    conn: Connection;
    first: boolean;
    last: boolean;
    header: boolean;
    tag: Tag;
    data: ParseState;       -- connection-state read, from RD on
  end;

  StateCopy: record
    valid: boolean;
    conn: Connection;
    state: ParseState;
  end;

  OpKind: enum { NoOp, Admit, Issue, Sweep, Walk };

  Op: record
    kind: OpKind;
    tag: Tag;
    conn: Connection;
    epoch: Epoch;
    seq: Sequence;
    same: boolean;          -- on the entry of the operation before it, so no read
    pushed: boolean;        -- a write-back was pushed in the cycle of its read
    data: Credit;           -- read at S0, the entry as found from S1 on
  end;

  CreditCopy: record
    valid: boolean;
    tag: Tag;
    entry: Credit;
  end;

  TrackerEntry: record
    conn: Connection;
    epoch: Epoch;
    drop: boolean;
  end;

  Request: record
    pending: boolean;
    tag: Tag;
    conn: Connection;
    wait: Wait;
  end;

  TeardownPhase: enum { Quiet, Active, Done };
  OpProgress: enum { Waiting, Entered, Inside, Ended };

  Teardown: record
    phase: TeardownPhase;
    conn: Connection;
    oldEpoch: Epoch;
    next: TagCount;         -- next sweep step to select
    sweepWait: Wait;
    op: OpProgress;
    opWait: 0..WAIT_LIMIT;
  end;

  WestKind: enum { Idle, First, Middle, Last };

  Source: enum { Nowhere, FromForward, FromQueue, FromPush, FromHistory, FromRead, FromLive };

  -- what happened in one cycle, for the cover checks
  Seen: record
    creditSource: Source;
    sweepSource: Source;
    afterIssue: boolean;
    admitted: boolean;
    oldHeader: boolean;
    sweepCleared: boolean;
    sweepKept: boolean;
    stalled: boolean;
    stateSource: Source;
    openPduEnded: boolean;
    releaseCut: boolean;
    trackerFull: boolean;
    configServed: boolean;
  end;

var
  -- WEST SIDE
  segmentOpen: boolean;
  segmentConn: Connection;
  hostPosition: array[Connection] of BeatCount;
  inStage: Beat;
  readStage: Beat;
  parseStage: Beat;
  capture: Op;
  recentHeaders: 0..2;

  -- CONNECTION STATE
  stateMemory: array[Connection] of ParseState;
  live: StateCopy;
  stateQueue: array[0..STATE_WRITE_DEPTH-1] of StateCopy;
  stateHistory: array[0..MAX_HISTORY-1] of StateCopy;
  epoch: array[Connection] of Epoch;
  enabled: array[Connection] of boolean;
  config: Request;

  -- CREDIT TABLE
  s1: Op;
  s2: Op;
  lastValid: boolean;
  lastTag: Tag;             -- entry of the last operation to leave S0
  forward: CreditCopy;      -- entry register: the entry as the last operation at S2 left it
  writeQueue: array[0..WRITE_DEPTH-1] of CreditCopy;
  creditMemory: array[Tag] of Credit;
  walkNext: TagCount;
  issue: Request;
  teardown: Teardown;

  -- TRACKER AND RELEASE
  tracker: array[0..TRACKER_ENTRIES-1] of TrackerEntry;
  trackerCount: 0..TRACKER_ENTRIES;
  releasing: boolean;
  releaseBeats: BeatCount;
  freePages: PageCount;

  -- REFERENCE
  nextSeq: Sequence;
  nextDecision: Sequence;
  refState: array[Connection] of ParseState;
  refCredit: array[Tag] of Credit;
  issued: array[Tag] of boolean;
  fenced: boolean;          -- teardown event raised

-- CLEARING

procedure ClearBeat(var b: Beat);
begin
  undefine b;
  b.kind := NoBeat;
end;

procedure ClearOp(var o: Op);
begin
  undefine o;
  o.kind := NoOp;
end;

procedure ClearCredit(var e: Credit);
begin
  undefine e;
  e.valid := false;
end;

procedure ClearCreditCopy(var e: CreditCopy);
begin
  undefine e;
  e.valid := false;
end;

procedure ClearStateCopy(var e: StateCopy);
begin
  undefine e;
  e.valid := false;
end;

procedure CloseState(var s: ParseState);
begin
  undefine s;
  s.open := false;
end;

procedure ClearRequest(var r: Request);
begin
  undefine r;
  r.pending := false;
end;

function Wrap(s: Sequence): Sequence;
begin
  if s = SEQUENCES - 1 then
    return 0;
  end;
  return s + 1;
end;

function Bump(w: Wait): Wait;
begin
  if w = WAIT_BOUND then
    return w;
  end;
  return w + 1;
end;

-- An R2T reads too, for the overwrite count. A walk step writes a blank entry.
function Reads(k: OpKind): boolean;
begin
  return k = Admit | k = Sweep | k = Issue;
end;

function InFlight(): 0..2;
var n: 0..2;
begin
  n := 0;
  if s1.kind != NoOp then n := n + 1; end;
  if s2.kind != NoOp then n := n + 1; end;
  return n;
end;

-- QUEUES

function StateQueueCount(): 0..STATE_WRITE_DEPTH;
var n: 0..STATE_WRITE_DEPTH;
begin
  n := 0;
  for i: 0..STATE_WRITE_DEPTH-1 do
    if stateQueue[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function WriteQueueCount(): 0..WRITE_DEPTH;
var n: 0..WRITE_DEPTH;
begin
  n := 0;
  for i: 0..WRITE_DEPTH-1 do
    if writeQueue[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure PushState(c: Connection; s: ParseState);
var n: 0..STATE_WRITE_DEPTH;
begin
  n := StateQueueCount();
  assert n < STATE_WRITE_DEPTH "connection-state write-back overflow";
  stateQueue[n].valid := true;
  stateQueue[n].conn := c;
  stateQueue[n].state := s;
end;

procedure PopState(var head: StateCopy);
begin
  head := stateQueue[0];
  for i: 0..STATE_WRITE_DEPTH-1 do
    if i < STATE_WRITE_DEPTH-1 then
      stateQueue[i] := stateQueue[i+1];
    end;
  end;
  ClearStateCopy(stateQueue[STATE_WRITE_DEPTH-1]);
end;

procedure RecordState(e: StateCopy);
begin
  for i := MAX_HISTORY-1 to 1 by -1 do
    if i < STATE_HISTORY_DEPTH then
      stateHistory[i] := stateHistory[i-1];
    end;
  end;
  if STATE_HISTORY_DEPTH > 0 then
    stateHistory[0] := e;
  end;
end;

procedure PushWrite(t: Tag; e: Credit);
var n: 0..WRITE_DEPTH;
begin
  n := WriteQueueCount();
  assert n < WRITE_DEPTH "credit write-back overflow";
  writeQueue[n].valid := true;
  writeQueue[n].tag := t;
  writeQueue[n].entry := e;
end;

procedure PopWrite(var head: CreditCopy);
begin
  head := writeQueue[0];
  for i: 0..WRITE_DEPTH-1 do
    if i < WRITE_DEPTH-1 then
      writeQueue[i] := writeQueue[i+1];
    end;
  end;
  ClearCreditCopy(writeQueue[WRITE_DEPTH-1]);
end;

-- COHERENT VIEWS

-- live parse state, write-back queue newest first, history newest first,
-- then the word read at the segment start
function StateView(c: Connection; read: ParseState): ParseState;
begin
  if live.valid & live.conn = c then
    return live.state;
  end;
  for i := STATE_WRITE_DEPTH-1 to 0 by -1 do
    if stateQueue[i].valid & stateQueue[i].conn = c then
      return stateQueue[i].state;
    end;
  end;
  for i := 0 to MAX_HISTORY-1 do
    if stateHistory[i].valid & stateHistory[i].conn = c then
      return stateHistory[i].state;
    end;
  end;
  return read;
end;

-- The queue is searched newest first. The newest entry is left out when it
-- was pushed in the read's cycle and the lookup misses that push.
function Newest(i: 0..WRITE_DEPTH-1): boolean;
begin
  if !writeQueue[i].valid then
    return false;
  end;
  if i = WRITE_DEPTH-1 then
    return true;
  end;
  return !writeQueue[i+1].valid;
end;

function Searched(i: 0..WRITE_DEPTH-1; o: Op): boolean;
begin
  if !writeQueue[i].valid then
    return false;
  end;
  return LOOKUP_PUSH | !o.pushed | !Newest(i);
end;

function CreditView(o: Op): Credit;
begin
  for i := WRITE_DEPTH-1 to 0 by -1 do
    if Searched(i, o) & writeQueue[i].tag = o.tag then
      return writeQueue[i].entry;
    end;
  end;
  return o.data;
end;

function CreditSource(o: Op): Source;
var newest: 0..WRITE_DEPTH;
begin
  newest := WRITE_DEPTH;
  for i := 0 to WRITE_DEPTH-1 do
    if Searched(i, o) & writeQueue[i].tag = o.tag then
      newest := i;
    end;
  end;
  if newest = WRITE_DEPTH then
    return FromRead;
  end;
  if o.pushed & Newest(newest) then
    return FromPush;
  end;
  return FromQueue;
end;

function StateSource(c: Connection): Source;
begin
  if live.valid & live.conn = c then
    return FromLive;
  end;
  if exists i: 0..STATE_WRITE_DEPTH-1 do stateQueue[i].valid & stateQueue[i].conn = c end then
    return FromQueue;
  end;
  if exists i: 0..MAX_HISTORY-1 do stateHistory[i].valid & stateHistory[i].conn = c end then
    return FromHistory;
  end;
  return FromRead;
end;

function StateIntact(c: Connection): boolean;
var newest: ParseState;
begin
  newest := stateMemory[c];
  for i := 0 to STATE_WRITE_DEPTH-1 do
    if stateQueue[i].valid & stateQueue[i].conn = c then
      newest := stateQueue[i].state;
    end;
  end;
  if live.valid & live.conn = c then
    newest := live.state;
  end;
  return newest = refState[c];
end;

function CreditIntact(t: Tag): boolean;
var newest: Credit;
begin
  newest := creditMemory[t];
  for i := 0 to WRITE_DEPTH-1 do
    if writeQueue[i].valid & writeQueue[i].tag = t then
      newest := writeQueue[i].entry;
    end;
  end;
  return newest = refCredit[t];
end;

function OldReleaseActive(c: Connection): boolean;
begin
  return releasing
       & tracker[0].conn = c
       & tracker[0].epoch != epoch[c];
end;

function TagFree(t: Tag): boolean;
begin
  return (!refCredit[t].valid | refCredit[t].epoch != epoch[refCredit[t].conn])
       & !(s1.kind = Issue & s1.tag = t)
       & !(s2.kind = Issue & s2.tag = t);
end;

-- CREDIT PIPELINE

-- S2 update, S1 lookup, S0 selection with the read or a write-back on the
-- port, then the push of the S2 result
procedure CreditCycle(blocked: boolean; var taken: boolean; var seen: Seen);
var
  view: Credit;
  product: Credit;
  produced: boolean;
  pass: boolean;
  head: CreditCopy;
  selected: Op;
begin
  -- S2 update and decision, from the entry that S1 found. S3 only registers
  -- the decision, so the order is checked here.
  produced := false;
  undefine product;
  if s2.kind != NoOp then
    view := s2.data;
    switch s2.kind
    case Admit:
      assert s2.seq = nextDecision "decision out of header order";
      nextDecision := Wrap(nextDecision);
      seen.oldHeader := s2.epoch != epoch[s2.conn];
      pass := view.valid
            & view.conn = s2.conn
            & view.epoch = epoch[s2.conn]
            & view.remaining > 0;
      if pass then
        assert view.epoch = s2.epoch "PDU admitted against a credit of another epoch";
        seen.admitted := true;
        product := view;
        product.remaining := view.remaining - 1;
        if product.remaining = 0 then
          ClearCredit(product);
          issued[s2.tag] := false;
        end;
        produced := true;
      end;
    case Issue:
      product.valid := true;
      product.conn := s2.conn;
      product.epoch := s2.epoch;
      product.remaining := CREDIT_LENGTH;
      issued[s2.tag] := true;
      produced := true;
    case Sweep:
      if view.valid & view.conn = s2.conn & view.epoch != epoch[s2.conn] then
        ClearCredit(product);
        issued[s2.tag] := false;
        produced := true;
        seen.sweepCleared := true;
      elsif view.valid then
        seen.sweepKept := true;
      end;
    case Walk:
      assert !issued[s2.tag] "walk erased an issued credit";
      ClearCredit(product);
      produced := true;
    else
    end;
    forward.valid := true;
    forward.tag := s2.tag;
    if produced then
      refCredit[s2.tag] := product;
      forward.entry := product;
    else
      forward.entry := view;
    end;
  end;

  -- S1: the entry register when the operation ahead was on the same entry,
  -- else the read merged with the write-back queue as it stands
  if s1.kind = Admit | s1.kind = Sweep | s1.kind = Issue then
    if s1.same then
      assert forward.valid & forward.tag = s1.tag "forwarding register holds another entry";
      view := forward.entry;
      if s1.kind = Admit then
        seen.creditSource := FromForward;
        seen.afterIssue := s2.kind = Issue;
      end;
      if s1.kind = Sweep then
        seen.sweepSource := FromForward;
      end;
    else
      view := CreditView(s1);
      if s1.kind = Admit then
        seen.creditSource := CreditSource(s1);
      end;
      if s1.kind = Sweep then
        seen.sweepSource := CreditSource(s1);
      end;
    end;
    switch s1.kind
    case Admit:
      assert view = refCredit[s1.tag] "admission compared a stale credit entry";
    case Sweep:
      assert view = refCredit[s1.tag] "sweep compared a stale credit entry";
    else
      assert view = refCredit[s1.tag] "R2T found a stale credit entry";
    end;
    s1.data := view;
  end;
  if s1.kind != NoOp then
    undefine s1.same;
    undefine s1.pushed;
  end;

  -- S0: header first, then the walk, then the older of a sweep step and an
  -- R2T. A fixed order would hold R2T issue off for a whole sweep.
  ClearOp(selected);
  taken := false;
  if !blocked then
    if capture.kind = Admit then
      selected := capture;
      ClearOp(capture);
      if !CREDIT_ONLY then
        -- admission is checked in the other run
        ClearOp(selected);
      end;
    elsif walkNext < TAGS then
      selected.kind := Walk;
      selected.tag := walkNext;
      walkNext := walkNext + 1;
    elsif teardown.phase = Active & teardown.next < TAGS
          & !(issue.pending & issue.wait > teardown.sweepWait) then
      selected.kind := Sweep;
      selected.tag := teardown.next;
      selected.conn := teardown.conn;
      teardown.next := teardown.next + 1;
      teardown.sweepWait := 0;
      taken := true;
    elsif issue.pending then
      selected.kind := Issue;
      selected.tag := issue.tag;
      selected.conn := issue.conn;
      selected.epoch := epoch[issue.conn];
      ClearRequest(issue);
    end;
  end;

  -- port: the selected operation reads the macro at once, and a write-back
  -- leaves the queue only in a cycle without a read
  if selected.kind != NoOp then
    selected.same := selected.kind != Walk & lastValid & lastTag = selected.tag;
    lastValid := true;
    lastTag := selected.tag;
  end;
  if Reads(selected.kind) & !selected.same then
    selected.data := creditMemory[selected.tag];
    selected.pushed := produced;
  else
    if WriteQueueCount() > 0 then
      PopWrite(head);
      creditMemory[head.tag] := head.entry;
    end;
    if selected.kind != NoOp then
      undefine selected.data;
      selected.pushed := false;
    end;
  end;
  if produced then
    PushWrite(s2.tag, product);
  end;

  s2 := s1;
  s1 := selected;
end;

-- RELEASE

procedure PopTracker();
begin
  tracker[0] := tracker[1];
  undefine tracker[TRACKER_ENTRIES-1];
  trackerCount := trackerCount - 1;
  freePages := freePages + 1;
end;

procedure ReleaseCycle(dmaReady: boolean; var seen: Seen);
begin
  if trackerCount = 0 then
    return;
  end;
  if !releasing then
    if tracker[0].drop | tracker[0].epoch != epoch[tracker[0].conn] then
      PopTracker();
    else
      releasing := true;
      releaseBeats := 0;
    end;
  elsif dmaReady then
    if tracker[0].epoch != epoch[tracker[0].conn] then
      -- cut: this beat goes out marked last and aborted
      releaseBeats := PDU_BEATS;
      seen.releaseCut := true;
    else
      assert !(fenced & tracker[0].conn = teardown.conn & tracker[0].epoch = teardown.oldEpoch)
        "host memory written after the teardown event";
      releaseBeats := releaseBeats + 1;
    end;
    if releaseBeats = PDU_BEATS then
      PopTracker();
      releasing := false;
      undefine releaseBeats;
    end;
  end;
end;

-- WEST PORT AND CONNECTION STATE

procedure ParseCycle(west: WestKind; newConn: Connection; newTag: Tag;
                     blocked: boolean; hold: boolean; var seen: Seen);
var
  c: Connection;
  current: ParseState;
  updated: ParseState;
  endsPdu: boolean;
  startsPdu: boolean;
  freeze: boolean;
  stateHead: StateCopy;
  readWord: ParseState;
  header: Op;
  westBeat: Beat;
begin
  -- state of the segment at the parse stage
  endsPdu := false;
  startsPdu := false;
  undefine current;
  if parseStage.kind != NoBeat then
    c := parseStage.conn;
    if parseStage.first then
      current := StateView(c, parseStage.data);
      seen.stateSource := StateSource(c);
      assert current = refState[c] "segment starts from a stale connection state";
    else
      assert live.valid & live.conn = c "live state lost inside a segment";
      current := live.state;
    end;
    if parseStage.kind = TeardownBeat then
      endsPdu := parseStage.first & current.open;
    elsif enabled[c] then
      endsPdu := current.open;
      startsPdu := !current.open;
    end;
  end;
  freeze := (capture.kind = Admit & blocked)
          | (endsPdu & trackerCount = TRACKER_ENTRIES);
  seen.trackerFull := endsPdu & trackerCount = TRACKER_ENTRIES;

  -- port: a read at the segment start goes first
  undefine readWord;
  if !freeze & inStage.kind != NoBeat & inStage.first then
    readWord := stateMemory[inStage.conn];
  elsif StateQueueCount() > 0 then
    PopState(stateHead);
    stateMemory[stateHead.conn] := stateHead.state;
    RecordState(stateHead);
  elsif config.pending then
    seen.configServed := config.wait >= WAIT_LIMIT;
    ClearRequest(config);
  end;

  if freeze then
    return;
  end;

  -- parse
  if parseStage.kind != NoBeat then
    updated := current;
    if startsPdu then
      assert parseStage.header "payload beat parsed as a header";
      assert freePages > 0 "no staging page";
      freePages := freePages - 1;
      updated.open := true;
      updated.epoch := epoch[c];
      header.kind := Admit;
      header.tag := parseStage.tag;
      header.conn := c;
      header.epoch := epoch[c];
      undefine header.seq;
      undefine header.data;
      capture := header;
    elsif endsPdu then
      tracker[trackerCount].conn := c;
      tracker[trackerCount].epoch := current.epoch;
      tracker[trackerCount].drop := current.epoch != epoch[c];
      seen.openPduEnded := parseStage.kind = TeardownBeat;
      trackerCount := trackerCount + 1;
      CloseState(updated);
    end;
    if parseStage.kind = TeardownBeat & parseStage.last then
      teardown.op := Ended;
    end;
    refState[c] := updated;
    live.valid := true;
    live.conn := c;
    live.state := updated;
    if parseStage.last then
      PushState(c, updated);
    end;
  end;

  parseStage := readStage;
  readStage := inStage;
  if readStage.kind != NoBeat & readStage.first then
    readStage.data := readWord;
  end;

  -- west port, or the teardown op between segments
  ClearBeat(westBeat);
  if walkNext < TAGS then
  elsif teardown.phase = Active & teardown.op = Entered then
    -- The teardown op takes two beats like the shortest segment, so the
    -- connection-state port still sees one read and one write per two cycles.
    westBeat.kind := TeardownBeat;
    westBeat.conn := teardown.conn;
    westBeat.first := false;
    westBeat.last := true;
    westBeat.header := false;
    teardown.op := Inside;
  elsif teardown.phase = Active & teardown.op = Waiting & !segmentOpen & !hold
        & (west = Idle | teardown.opWait = WAIT_LIMIT) then
    westBeat.kind := TeardownBeat;
    westBeat.conn := teardown.conn;
    westBeat.first := true;
    westBeat.last := false;
    westBeat.header := false;
    teardown.op := Entered;
  elsif !hold & west != Idle then
    if west = First then
      c := newConn;
    else
      c := segmentConn;
    end;
    westBeat.kind := DataBeat;
    westBeat.conn := c;
    westBeat.first := west = First;
    westBeat.last := west = Last;
    westBeat.header := hostPosition[c] = 0;
    if westBeat.header then
      westBeat.tag := newTag;
    end;
    hostPosition[c] := (hostPosition[c] + 1) % PDU_BEATS;
    segmentOpen := west != Last;
    if segmentOpen then
      segmentConn := c;
    else
      undefine segmentConn;
    end;
  end;
  inStage := westBeat;

  -- A history entry only matters to a read issued before it was written.
  -- With no such read in flight it is dropped to keep the state small.
  if !((readStage.kind != NoBeat & readStage.first)
       | (parseStage.kind != NoBeat & parseStage.first)) then
    for i: 0..MAX_HISTORY-1 do
      ClearStateCopy(stateHistory[i]);
    end;
  end;
end;

-- Headers are placed straight into S0. The west stages only delay them,
-- and since a segment holds at least two beats and a PDU two, at most two
-- come in a row.
procedure HeaderCycle(west: WestKind; newConn: Connection; newTag: Tag; hold: boolean);
var header: Op;
begin
  if capture.kind = Admit then
    recentHeaders := 0;
    return;
  end;
  if walkNext = TAGS & !hold & west = First & enabled[newConn] then
    header.kind := Admit;
    header.tag := newTag;
    header.conn := newConn;
    header.epoch := epoch[newConn];
    header.seq := nextSeq;
    undefine header.data;
    nextSeq := Wrap(nextSeq);
    capture := header;
    recentHeaders := recentHeaders + 1;
  else
    recentHeaders := 0;
  end;
end;

-- CYCLE

procedure Clock(west: WestKind; newConn: Connection; newTag: Tag;
                dmaReady: boolean; busy: boolean);
var
  blocked: boolean;
  hold: boolean;
  taken: boolean;
  seen: Seen;
begin
  seen.creditSource := Nowhere;
  seen.sweepSource := Nowhere;
  seen.afterIssue := false;
  seen.stateSource := Nowhere;
  seen.stalled := false;
  seen.admitted := false;
  seen.oldHeader := false;
  seen.sweepCleared := false;
  seen.sweepKept := false;
  seen.openPduEnded := false;
  seen.releaseCut := false;
  seen.trackerFull := false;
  seen.configServed := false;

  -- S0 counts the ops in S1 and S2 as well as the queued entries, because
  -- each of them can still add an entry while reads hold the port.
  blocked := WriteQueueCount() + InFlight() >= WRITE_DEPTH | busy;
  -- A request that has waited out the limit holds the west port until it is
  -- served. One held cycle is not enough, because the write-back register
  -- takes the slot that it frees.
  hold := (issue.pending & issue.wait >= WAIT_LIMIT)
        | (config.pending & config.wait >= WAIT_LIMIT)
        | (teardown.phase = Active & teardown.next < TAGS & teardown.sweepWait >= WAIT_LIMIT);

  -- S0 takes the header captured last cycle before the parse stage
  -- captures the next one
  seen.stalled := blocked & !busy & capture.kind = Admit;
  ReleaseCycle(dmaReady, seen);
  CreditCycle(blocked, taken, seen);
  if CREDIT_ONLY then
    HeaderCycle(west, newConn, newTag, hold);
  else
    ParseCycle(west, newConn, newTag, blocked, hold, seen);
  end;

  -- teardown event
  if teardown.phase = Active then
    if teardown.next < TAGS & !taken then
      teardown.sweepWait := Bump(teardown.sweepWait);
      assert !CREDIT_ONLY | teardown.sweepWait <= SLOT_WAIT "sweep step starved";
    end;
    if teardown.op = Waiting & teardown.opWait < WAIT_LIMIT then
      teardown.opWait := teardown.opWait + 1;
    end;
    if teardown.next = TAGS
       & teardown.op = Ended
       & s1.kind != Sweep & s2.kind != Sweep
       & !OldReleaseActive(teardown.conn) then
      fenced := true;
      teardown.phase := Done;
      undefine teardown.next;
      undefine teardown.sweepWait;
      undefine teardown.op;
      undefine teardown.opWait;
    end;
  end;

  -- scenarios that each run must reach
  cover "headers in consecutive cycles on one tag"
    !CREDIT_ONLY | seen.creditSource = FromForward & seen.admitted;
  cover "header takes the entry from the write-back queue"
    !CREDIT_ONLY | seen.creditSource = FromQueue & seen.admitted;
  cover "header takes the entry pushed in the cycle of its read"
    !CREDIT_ONLY | seen.creditSource = FromPush;
  cover "header on the tag of the R2T in the cycle before it"
    !CREDIT_ONLY | seen.afterIssue;
  cover "sweep step takes the entry from the write-back queue or its push"
    !CREDIT_ONLY | seen.sweepSource = FromQueue | seen.sweepSource = FromPush;
  cover "sweep step takes the entry from the forwarding register"
    !CREDIT_ONLY | seen.sweepSource = FromForward;
  cover "header of the old epoch decided after the advance"
    !CREDIT_ONLY | seen.oldHeader;
  cover "sweep clears an old credit"
    !CREDIT_ONLY | seen.sweepCleared;
  cover "sweep keeps a credit of another connection or of the new epoch"
    !CREDIT_ONLY | seen.sweepKept;
  cover "S0 stalled by write-backs"
    !CREDIT_ONLY | seen.stalled;
  cover "segment takes its state from the live registers"
    CREDIT_ONLY | seen.stateSource = FromLive;
  cover "segment takes its state from the history"
    CREDIT_ONLY | seen.stateSource = FromHistory;
  cover "teardown op ends an open PDU"
    CREDIT_ONLY | seen.openPduEnded;
  cover "release cut by the epoch advance"
    CREDIT_ONLY | seen.releaseCut;
  cover "parse stage waits for a tracker entry"
    CREDIT_ONLY | seen.trackerFull;
  cover "configuration access after holding the west port"
    CREDIT_ONLY | seen.configServed;

  -- waits
  if issue.pending then
    issue.wait := Bump(issue.wait);
    assert issue.wait <= SLOT_WAIT "R2T issue starved";
  end;
  if config.pending then
    config.wait := Bump(config.wait);
    assert config.wait <= PORT_WAIT "configuration access starved";
  end;
end;

-- START

ruleset first: 0..8; second: 0..8 do
  startstate "after core reset"
  var stale: array[Tag] of 0..8;
  begin
    stale[0] := first;
    stale[1] := second;
    for t: Tag do
      if stale[t] = 0 then
        ClearCredit(creditMemory[t]);
      else
        creditMemory[t].valid := true;
        creditMemory[t].conn := (stale[t] - 1) / 4;
        creditMemory[t].epoch := ((stale[t] - 1) / 2) % 2;
        creditMemory[t].remaining := (stale[t] - 1) % 2 + 1;
      end;
      refCredit[t] := creditMemory[t];
      issued[t] := false;
    end;
    walkNext := 0;

    segmentOpen := false;
    undefine segmentConn;
    for c: Connection do
      hostPosition[c] := 0;
      CloseState(stateMemory[c]);
      CloseState(refState[c]);
      epoch[c] := 0;
      enabled[c] := true;
    end;
    ClearBeat(inStage);
    ClearBeat(readStage);
    ClearBeat(parseStage);
    ClearOp(capture);
    recentHeaders := 0;
    ClearStateCopy(live);
    for i: 0..STATE_WRITE_DEPTH-1 do
      ClearStateCopy(stateQueue[i]);
    end;
    for i: 0..MAX_HISTORY-1 do
      ClearStateCopy(stateHistory[i]);
    end;

    ClearOp(s1);
    ClearOp(s2);
    lastValid := false;
    undefine lastTag;
    ClearCreditCopy(forward);
    for i: 0..WRITE_DEPTH-1 do
      ClearCreditCopy(writeQueue[i]);
    end;

    ClearRequest(issue);
    ClearRequest(config);
    undefine teardown;
    teardown.phase := Quiet;
    fenced := false;

    undefine tracker;
    trackerCount := 0;
    releasing := false;
    undefine releaseBeats;
    freePages := PAGES;
    nextSeq := 0;
    nextDecision := 0;
  end;
end;

-- CLOCK

ruleset west: WestKind; newConn: Connection; newTag: Tag; dmaReady: boolean; busy: boolean do
  rule "clock"
    (CREDIT_ONLY
     -> (west = Idle | west = First)
        & (west = First -> recentHeaders < 2 & enabled[newConn])
        & dmaReady & !busy)
    & (!CREDIT_ONLY
       -> (west = First -> !segmentOpen)
          & (west = Middle | west = Last -> segmentOpen)
          & newTag = 0
          & (!releasing -> dmaReady)
          & (capture.kind != Admit -> !busy))
    & (west != First -> newConn = 0 & newTag = 0)
  ==>
  begin
    Clock(west, newConn, newTag, dmaReady, busy);
  end;
end;

-- REQUESTS BETWEEN CYCLES

-- The transmit path reuses a tag once its transfer has ended or its
-- connection has been torn down.
ruleset t: Tag; c: Connection do
  rule "R2T offered"
    CREDIT_ONLY & !issue.pending & walkNext = TAGS
    & !(teardown.phase = Active & teardown.conn = c)
    & TagFree(t)
  ==>
  begin
    issue.pending := true;
    issue.tag := t;
    issue.conn := c;
    issue.wait := 0;
  end;
end;

rule "teardown requested"
  teardown.phase = Quiet & walkNext = TAGS
  & !(issue.pending & issue.conn = 0)
==>
begin
  teardown.phase := Active;
  teardown.conn := 0;
  teardown.oldEpoch := epoch[0];
  teardown.next := 0;
  teardown.sweepWait := 0;
  teardown.opWait := 0;
  if CREDIT_ONLY then
    teardown.op := Ended;
  else
    teardown.op := Waiting;
  end;
  epoch[0] := epoch[0] + 1;
  enabled[0] := false;
  for i: 0..TRACKER_ENTRIES-1 do
    if i < trackerCount & tracker[i].conn = 0 then
      tracker[i].drop := true;
    end;
  end;
end;

rule "configuration write"
  !CREDIT_ONLY & !config.pending & walkNext = TAGS
==>
begin
  config.pending := true;
  config.wait := 0;
end;

-- PROPERTIES

invariant "no lost connection-state update"
  forall c: Connection do StateIntact(c) end;

invariant "no lost credit update"
  forall t: Tag do CreditIntact(t) end;

invariant "every page has one owner"
  freePages + trackerCount
  + (refState[0].open ? 1 : 0) + (refState[1].open ? 1 : 0) = PAGES;
