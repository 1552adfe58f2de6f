const
  CONNECTIONS: 2;
  TAGS: 2;
  EPOCHS: 4;             -- 2-bit wrap in place of the 4-bit epoch
  COMMAND_IDS: 2;
  TRANSFER_LENGTH: 2;
  LAST_OFFSET: 2;
  TRACKER_ENTRIES: 2;
  PDU_BEATS: 2;
  ATOMIC_SWEEP: true;    -- false splits a sweep step into a read and a later clear

type
  Connection: scalarset(CONNECTIONS);
  Tag: scalarset(TAGS);
  Epoch: 0..EPOCHS-1;
  CommandId: 0..COMMAND_IDS-1;
  Offset: 0..LAST_OFFSET;
  Length: 0..TRANSFER_LENGTH;
  Slot: scalarset(TRACKER_ENTRIES);
  BeatCount: 0..PDU_BEATS;

  CreditEntry: record
    valid: boolean;
    conn: Connection;
    epoch: Epoch;
    command: CommandId;
    expected: Offset;
    remaining: Length;
  end;

  IssueEntry: record
    full: boolean;
    conn: Connection;
    tag: Tag;
    command: CommandId;
    offset: Offset;
    epoch: Epoch;
    stale: boolean;      -- reference: its connection was torn down after it was accepted
  end;

  SweepStep: enum { Pending, Matched, Done };

  Teardown: record
    busy: boolean;
    conn: Connection;
    step: array[Tag] of SweepStep;
  end;

  TrackerEntry: record
    full: boolean;
    conn: Connection;
    epoch: Epoch;
    drop: boolean;
    stale: boolean;      -- reference: epoch advanced after admission
    fenced: boolean;     -- reference: teardown event raised after that advance
  end;

  Release: record
    active: boolean;
    slot: Slot;
    beats: BeatCount;
  end;

  MessageKind: enum { Empty, TeardownRequest, EnableRequest, TeardownEvent };

  Message: record
    kind: MessageKind;
    conn: Connection;
  end;

  FirmwareView: enum { Up, Closing, Down };

  -- reference for each tag: the R2T as the transmit path issued it
  Transfer: record
    outstanding: boolean;
    written: boolean;
    conn: Connection;
    command: CommandId;
    next: Offset;
    remaining: Length;
  end;

var
  epoch: array[Connection] of Epoch;
  enabled: array[Connection] of boolean;
  credit: array[Tag] of CreditEntry;
  issue: IssueEntry;
  teardown: Teardown;
  tracker: array[Slot] of TrackerEntry;
  release: Release;
  toCore: Message;
  toFirmware: Message;
  firmware: array[Connection] of FirmwareView;
  transfer: array[Tag] of Transfer;

-- HELPERS

procedure ClearCredit(t: Tag);
begin
  credit[t].valid := false;
  undefine credit[t].conn;
  undefine credit[t].epoch;
  undefine credit[t].command;
  undefine credit[t].expected;
  undefine credit[t].remaining;
end;

procedure ClearIssue();
begin
  undefine issue;
  issue.full := false;
end;

procedure ClearTransfer(t: Tag);
begin
  undefine transfer[t];
  transfer[t].outstanding := false;
end;

procedure ClearSlot(s: Slot);
begin
  undefine tracker[s];
  tracker[s].full := false;
end;

procedure ClearRelease();
begin
  undefine release;
  release.active := false;
end;

procedure ClearMessage(var m: Message);
begin
  undefine m;
  m.kind := Empty;
end;

function NextEpoch(e: Epoch): Epoch;
begin
  if e = EPOCHS - 1 then
    return 0;
  end;
  return e + 1;
end;

function TrackerHasRoom(): boolean;
begin
  return exists s: Slot do !tracker[s].full end;
end;

function OldReleaseActive(c: Connection): boolean;
begin
  return release.active
       & tracker[release.slot].conn = c
       & tracker[release.slot].epoch != epoch[c];
end;

-- START

startstate "reset"
begin
  for c: Connection do
    epoch[c] := 0;
    enabled[c] := true;
    firmware[c] := Up;
  end;
  for t: Tag do
    ClearCredit(t);
    ClearTransfer(t);
  end;
  for s: Slot do
    ClearSlot(s);
  end;
  ClearIssue();
  undefine teardown;
  teardown.busy := false;
  ClearRelease();
  ClearMessage(toCore);
  ClearMessage(toFirmware);
end;

-- TRANSMIT PATH

-- Every R2T starts at offset 0. The expected offset still steps through 0
-- and 1, which is enough to tell a duplicate from the next PDU.
ruleset c: Connection; t: Tag; k: CommandId do
  rule "R2T accepted"
    firmware[c] = Up & !transfer[t].outstanding & !issue.full
  ==>
  begin
    issue.full := true;
    issue.conn := c;
    issue.tag := t;
    issue.command := k;
    issue.offset := 0;
    issue.epoch := epoch[c];
    issue.stale := false;

    transfer[t].outstanding := true;
    transfer[t].written := false;
    transfer[t].conn := c;
    transfer[t].command := k;
    transfer[t].next := 0;
    transfer[t].remaining := TRANSFER_LENGTH;
  end;
end;

rule "R2T written"
  issue.full
==>
var t: Tag;
begin
  t := issue.tag;
  cover "tag reissued to another connection before the sweep reaches it"
    teardown.busy & teardown.step[t] = Pending & issue.conn != teardown.conn
    & credit[t].valid & credit[t].conn = teardown.conn;
  credit[t].valid := true;
  credit[t].conn := issue.conn;
  credit[t].epoch := issue.epoch;
  credit[t].command := issue.command;
  credit[t].expected := issue.offset;
  credit[t].remaining := TRANSFER_LENGTH;
  if !issue.stale then
    transfer[t].written := true;
  end;
  ClearIssue();
end;

-- H2C DATA

ruleset c: Connection; t: Tag; k: CommandId; o: Offset; l: 1..TRANSFER_LENGTH do
  rule "H2C data"
    TrackerHasRoom() & o + l <= LAST_OFFSET + 1
  ==>
  var
    admit: boolean;
    expect: boolean;
    placed: boolean;
  begin
    admit := enabled[c]
           & credit[t].valid
           & credit[t].conn = c
           & credit[t].epoch = epoch[c]
           & credit[t].command = k
           & credit[t].expected = o
           & l <= credit[t].remaining;
    expect := enabled[c]
            & transfer[t].outstanding
            & transfer[t].written
            & transfer[t].conn = c
            & transfer[t].command = k
            & transfer[t].next = o
            & l <= transfer[t].remaining;
    assert !admit | expect "data admitted without a live credit";
    assert admit | !expect "live credit refused";
    cover "late data refused on a credit of an old epoch"
      credit[t].valid & credit[t].conn = c & credit[t].epoch != epoch[c];
    cover "duplicate data refused"
      !admit & credit[t].valid & credit[t].conn = c & credit[t].command = k
      & o < credit[t].expected;

    if admit then
      assert o = transfer[t].next "admitted offsets not contiguous";
      credit[t].expected := o + l;
      credit[t].remaining := credit[t].remaining - l;
      if credit[t].remaining = 0 then
        ClearCredit(t);
      end;

      transfer[t].next := o + l;
      transfer[t].remaining := transfer[t].remaining - l;
      if transfer[t].remaining = 0 then
        ClearTransfer(t);
      end;

      placed := false;
      for s: Slot do
        if !placed & !tracker[s].full then
          tracker[s].full := true;
          tracker[s].conn := c;
          tracker[s].epoch := epoch[c];
          tracker[s].drop := false;
          tracker[s].stale := false;
          tracker[s].fenced := false;
          placed := true;
        end;
      end;
    end;
  end;
end;

-- FIRMWARE

ruleset c: Connection do
  rule "firmware tears down"
    firmware[c] = Up
    & !(exists d: Connection do firmware[d] = Closing end)
    & toCore.kind = Empty
  ==>
  begin
    toCore.kind := TeardownRequest;
    toCore.conn := c;
    firmware[c] := Closing;
  end;

  rule "firmware enables"
    firmware[c] = Down & toCore.kind = Empty
  ==>
  begin
    toCore.kind := EnableRequest;
    toCore.conn := c;
    firmware[c] := Up;
  end;
end;

rule "firmware takes event"
  toFirmware.kind != Empty
==>
begin
  switch toFirmware.kind
  case TeardownEvent:
    if firmware[toFirmware.conn] != Closing then
      error "teardown event not expected";
    end;
    firmware[toFirmware.conn] := Down;
  else
    error "unexpected message to firmware";
  end;
  ClearMessage(toFirmware);
end;

-- TEARDOWN

-- A teardown waits for the issue queue to drop the connection's R2Ts. An R2T
-- written after the sweep passed its tag would keep the old epoch until wrap.
rule "core takes request"
  toCore.kind != Empty
  & !(toCore.kind = TeardownRequest & issue.full & issue.conn = toCore.conn)
==>
var c: Connection;
begin
  c := toCore.conn;
  switch toCore.kind
  case TeardownRequest:
    if teardown.busy | !enabled[c] then
      error "teardown request not expected";
    end;
    epoch[c] := NextEpoch(epoch[c]);
    enabled[c] := false;
    teardown.busy := true;
    teardown.conn := c;
    for t: Tag do
      teardown.step[t] := Pending;
      if transfer[t].outstanding & transfer[t].conn = c then
        ClearTransfer(t);
      end;
    end;
    if issue.full & issue.conn = c then
      issue.stale := true;
    end;

    -- Mark the tracker too. The epoch compare at release alone lets an entry
    -- that waits through a full wrap of the epoch go out as current.
    for s: Slot do
      if tracker[s].full & tracker[s].conn = c then
        tracker[s].drop := true;
        tracker[s].stale := true;
      end;
    end;
  case EnableRequest:
    if enabled[c] | (teardown.busy & teardown.conn = c) then
      error "enable not expected";
    end;
    enabled[c] := true;
  else
    error "unexpected message to core";
  end;
  ClearMessage(toCore);
end;

ruleset t: Tag do
  rule "sweep step"
    teardown.busy & teardown.step[t] = Pending
  ==>
  var
    c: Connection;
    match: boolean;
  begin
    c := teardown.conn;
    match := credit[t].valid & credit[t].conn = c & credit[t].epoch != epoch[c];
    if ATOMIC_SWEEP then
      if match then
        ClearCredit(t);
      end;
      teardown.step[t] := Done;
    elsif match then
      teardown.step[t] := Matched;
    else
      teardown.step[t] := Done;
    end;
  end;

  rule "sweep clear"
    teardown.busy & teardown.step[t] = Matched
  ==>
  begin
    ClearCredit(t);
    teardown.step[t] := Done;
  end;
end;

rule "teardown event"
  teardown.busy
  & (forall t: Tag do teardown.step[t] = Done end)
  & !OldReleaseActive(teardown.conn)
  & toFirmware.kind = Empty
==>
var c: Connection;
begin
  c := teardown.conn;
  for s: Slot do
    if tracker[s].full & tracker[s].conn = c & tracker[s].stale then
      tracker[s].fenced := true;
    end;
  end;
  toFirmware.kind := TeardownEvent;
  toFirmware.conn := c;
  undefine teardown;
  teardown.busy := false;
end;

-- RELEASE

ruleset s: Slot do
  rule "release starts"
    tracker[s].full & !release.active
  ==>
  begin
    if tracker[s].drop | tracker[s].epoch != epoch[tracker[s].conn] then
      cover "old-epoch PDU dropped at release" true;
      ClearSlot(s);
    else
      assert !tracker[s].stale "old-epoch PDU starts release";
      release.active := true;
      release.slot := s;
      release.beats := 0;
    end;
  end;
end;

rule "release beat"
  release.active
==>
var s: Slot;
begin
  s := release.slot;
  if tracker[s].epoch != epoch[tracker[s].conn] then
    -- beat goes out marked last and aborted, so host memory is not written
    cover "release cut by the epoch advance" true;
    ClearSlot(s);
    ClearRelease();
  else
    assert !tracker[s].fenced "host memory written after teardown event";
    release.beats := release.beats + 1;
    if release.beats = PDU_BEATS then
      ClearSlot(s);
      ClearRelease();
    end;
  end;
end;

-- PROPERTIES

invariant "credit only for its own connection"
  forall t: Tag do
    transfer[t].outstanding & transfer[t].written
    -> credit[t].valid & credit[t].conn = transfer[t].conn
  end;

invariant "one teardown at a time"
  teardown.busy -> firmware[teardown.conn] = Closing;

liveness "returns to quiet"
  !teardown.busy
  & !issue.full
  & !release.active
  & toCore.kind = Empty
  & toFirmware.kind = Empty
  & (forall s: Slot do !tracker[s].full end);
