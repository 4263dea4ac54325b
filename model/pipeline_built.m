-- Built snoop pipeline model

const
  LINES: 2;
  TAGS: 2;
  READ_CREDITS: 1;
  COPYBACK_CREDITS: 1;
  QUEUE_SLOTS: 2;
  TABLE_DEPTH: 2;
  FIFO_DEPTH: 2;

  -- The home may send a snoop between the two beats of a ReadData, which
  -- breaks its rule and which the agent counts and parks.
  BREAK_BEAT_RULE: false;

  -- While S0 waits at a snoop for a table entry, a snoop parked between the
  -- beats of its read goes on toward the L2 without waiting for beat 1.
  RELEASE_ON_STOP: true;

  -- The L2 hands over copy-backs
  COPYBACKS: true;

  STALLS: 3;
  IDLE_CHECK: true;
  HOLD_READ_DATA_CHECK: true;
  HOME_BURST: true;
  HOME_CHOICES: 1 + 3 * TAGS + 2 * LINES;

type
  Line: 0..LINES-1;
  Tag: 0..TAGS-1;
  Slot: 0..TABLE_DEPTH-1;
  Op: enum { ReadShared, ReadUnique, CopyBack };
  Cache: enum { I, S, U, D };

  Request: record
    op: Op;
    line: Line;
  end;

  -- Kept: acknowledged, its buffer line held for a snoop answer
  EntryState: enum { Free, Reading, ReadDone, CopyingBack, Kept };
  Entry: record
    state: EntryState;
    line: Line;
    unique: boolean;
    beat0: boolean;
    beats: 0..2;
  end;

  Issue: record
    valid: boolean;
    op: Op;
    line: Line;
    tag: Tag;
    beat1: boolean;
  end;

  QueueKind: enum { QueueAck, QueueSnoop, QueueReadDone };
  QueueWord: record
    kind: QueueKind;
    tag: Tag;
    line: Line;
    inv: boolean;
    unique: boolean;
  end;

  Route: enum { Present, Park, Buffer, Wait };
  Stage: record
    valid: boolean;
    line: Line;
    inv: boolean;
    route: Route;
    tag: Tag;
    between: boolean;
  end;

  -- Outstanding-snoop table entry
  SlotState: enum { Empty, Parked, Queued, Port, AtL2, Answered, Held, Buffered, WaitR1 };
  TableEntry: record
    state: SlotState;
    line: Line;
    inv: boolean;
    tag: Tag;
    matched: boolean;
    between: boolean;
    early: boolean;
    before: 0..3;
    data: boolean;
  end;

  ReturnPhase: enum { ReturnTag, ReturnBeat0, ReturnBeat1 };

  MsgKind: enum { MsgRead, MsgSnoopResp };
  MsgWord: record
    kind: MsgKind;
    tag: Tag;
    line: Line;
    unique: boolean;
  end;

  DataKind: enum { DataCopyBack, DataSnoopResp };
  DataWord: record
    kind: DataKind;
    tag: Tag;
    line: Line;
    complete: boolean;
  end;

  HomeReadState: enum { HomeIdle, HomeWaiting, HomeGranted };
  HomeRead: record
    state: HomeReadState;
    line: Line;
    unique: boolean;
  end;

  L2Line: record
    state: Cache;
    reading: boolean;
  end;

  State: record
    -- L2 and fab_req
    l2: array [Line] of L2Line;
    offered: boolean;
    offer: Request;

    -- request pipeline
    skid: array [0..1] of Request;
    skid_count: 0..2;
    r1_valid: boolean;
    r1: Request;
    r2: Issue;
    entry: array [Tag] of Entry;
    read_credits: 0..READ_CREDITS;
    copyback_credits: 0..COPYBACK_CREDITS;

    -- receive pipeline
    queue: array [0..QUEUE_SLOTS-1] of QueueWord;
    queue_count: 0..QUEUE_SLOTS;
    s1: array [0..1] of QueueWord;
    s1_count: 0..2;
    s2: Stage;
    stop_seen: boolean;
    table: array [Slot] of TableEntry;
    present: array [Slot] of Slot;
    present_count: 0..TABLE_DEPTH;
    port_valid: boolean;
    port_slot: Slot;
    skid_valid: boolean;
    skid_slot: Slot;
    accept: array [Slot] of Slot;
    accept_count: 0..TABLE_DEPTH;
    sr_pending: boolean;
    sr_line: Line;
    returning: array [0..TAGS-1] of Tag;
    return_count: 0..TAGS;
    return_phase: ReturnPhase;

    -- transmit crossings
    msg: array [0..FIFO_DEPTH-1] of MsgWord;
    msg_count: 0..FIFO_DEPTH;
    data: array [0..FIFO_DEPTH-1] of DataWord;
    data_count: 0..FIFO_DEPTH;

    -- home
    home_read: array [Tag] of HomeRead;
    ack_owed: array [Tag] of boolean;
    ack_line: array [Tag] of Line;
    home_snoop: array [Line] of boolean;
    home_between: array [Line] of boolean;
    credits: 0..QUEUE_SLOTS;

    -- copy-backs handed over whose header has not reached the home
    copybacks_out: array [Line] of 0..2;

    -- 0 running, 1 no new work, 2 no new work and fab_rdat_ready low
    drain: 0..2;

    -- a parked snoop was released in the cycle in which S2's snoop went
    -- straight to the port, so the later snoop leaves first
    crossed: boolean;
  end;

var
  p: State;

-- Queries on the state at the start of the cycle

function LineInTracker(var n: State; l: Line): boolean;
begin
  return exists t: Tag do
    n.entry[t].state != Free & n.entry[t].state != Kept & n.entry[t].line = l
  end;
end;

function FreeTag(var n: State): Tag;
var found: boolean;
    pick: Tag;
begin
  found := false;
  for t: Tag do
    if !found & n.entry[t].state = Free & !(n.r2.valid & n.r2.tag = t) then
      found := true;
      pick := t;
    end;
  end;
  return pick;
end;

function HasFreeTag(var n: State): boolean;
begin
  return exists t: Tag do n.entry[t].state = Free & !(n.r2.valid & n.r2.tag = t) end;
end;

-- Request k positions behind R1 (0 is R1 itself)
function Waiting(var n: State; k: 0..2; var op: Op; var l: Line): boolean;
begin
  if n.r1_valid then
    if k = 0 then op := n.r1.op; l := n.r1.line; return true; end;
    if k - 1 < n.skid_count then op := n.skid[k-1].op; l := n.skid[k-1].line; return true; end;
    return false;
  else
    if k < n.skid_count then op := n.skid[k].op; l := n.skid[k].line; return true; end;
    return false;
  end;
end;

function CopyBackWaiting(var n: State; before: 0..3; l: Line): boolean;
var op: Op;
    wl: Line;
begin
  for k: 0..2 do
    if k < before then
      if Waiting(n, k, op, wl) then
        if op = CopyBack & wl = l then return true; end;
      end;
    end;
  end;
  return false;
end;

function FreeSlots(var n: State): 0..TABLE_DEPTH;
var count: 0..TABLE_DEPTH;
begin
  count := 0;
  for s: Slot do
    if n.table[s].state = Empty then count := count + 1; end;
  end;
  return count;
end;

function FirstFree(var n: State): Slot;
var found: boolean;
    pick: Slot;
begin
  found := false;
  pick := 0;
  for s: Slot do
    if !found & n.table[s].state = Empty then found := true; pick := s; end;
  end;
  return pick;
end;

-- S0 pops a snoop only while the table has an entry for it beside the
-- snoops in S1 and S2
function SnoopRoom(var n: State): boolean;
var s1_snoop: 0..1;
    s2_snoop: 0..1;
begin
  s1_snoop := (n.s1_count > 0 & n.s1[0].kind = QueueSnoop) ? 1 : 0;
  s2_snoop := n.s2.valid ? 1 : 0;
  return FreeSlots(n) > s1_snoop + s2_snoop;
end;

function SnoopStopped(var n: State): boolean;
begin
  return n.queue_count > 0 & n.queue[0].kind = QueueSnoop & !SnoopRoom(n);
end;

-- A buffered answer reads its line once both beats are written
function Answerable(var n: State; s: Slot): boolean;
begin
  return n.table[s].state = Buffered
    & ((n.entry[n.table[s].tag].state = CopyingBack & n.entry[n.table[s].tag].beats = 2)
       | n.entry[n.table[s].tag].state = Kept);
end;

function SlotHolds(var n: State; t: Tag): boolean;
begin
  return exists s: Slot do
    n.table[s].state != Empty & (n.table[s].state = Buffered | n.table[s].matched)
    & n.table[s].tag = t
  end;
end;

function HomeOpen(var n: State; l: Line): boolean;
begin
  return (exists t: Tag do n.home_read[t].state != HomeIdle & n.home_read[t].line = l end)
    | (exists t: Tag do n.ack_owed[t] & n.ack_line[t] = l end);
end;

-- Home actions: 0 none, 1 ReadData beat 0, 2 beat 1, 3 CopyBackAck, 4 Snoop
function HomeCan(var n: State; kind: 0..4; t: Tag; l: Line; inv: boolean): boolean;
begin
  switch kind
  case 0: return true;
  case 1: return n.home_read[t].state = HomeWaiting & !n.home_snoop[n.home_read[t].line];
  case 2: return n.home_read[t].state = HomeGranted & n.credits > 0;
  case 3: return n.ack_owed[t] & n.credits > 0;
  case 4:
    return !n.home_snoop[l] & n.credits > 0 & n.drain = 0
      & (BREAK_BEAT_RULE
         | !exists u: Tag do n.home_read[u].state = HomeGranted & n.home_read[u].line = l end);
  end;
  return false;
end;

function HomeHasWork(var n: State): boolean;
begin
  return exists l: Line do
    exists t: Tag do HomeCan(n, 1, t, l, false) | HomeCan(n, 2, t, l, false) | HomeCan(n, 3, t, l, false) end
  end;
end;

function Idle(var n: State): boolean;
begin
  return !n.offered & n.skid_count = 0 & !n.r1_valid & !n.r2.valid
    & n.queue_count = 0 & n.s1_count = 0 & !n.s2.valid & FreeSlots(n) = TABLE_DEPTH
    & !n.port_valid & !n.skid_valid & !n.sr_pending
    & n.return_count = 0 & n.msg_count = 0 & n.data_count = 0
    & (forall t: Tag do
         n.entry[t].state = Free & n.home_read[t].state = HomeIdle & !n.ack_owed[t]
       end)
    & (forall l: Line do !n.home_snoop[l] & !n.l2[l].reading end);
end;

-- With read data held, S0 may stop only at a snoop that finds every table
-- entry parked on a read whose read-done has been taken
function StoppedByReadData(var n: State): boolean;
begin
  return n.s1_count = 0 & !n.s2.valid & SnoopStopped(n)
    & forall s: Slot do
        n.table[s].state = Parked & n.entry[n.table[s].tag].state = ReadDone
      end;
end;

startstate "idle"
begin
  undefine p;
  for l: Line do
    p.l2[l].state := I;
    p.l2[l].reading := false;
    p.home_snoop[l] := false;
    p.home_between[l] := false;
    p.copybacks_out[l] := 0;
  end;
  p.offered := false;
  p.skid_count := 0;
  p.r1_valid := false;
  p.r2.valid := false;
  for t: Tag do
    p.entry[t].state := Free;
    p.home_read[t].state := HomeIdle;
    p.ack_owed[t] := false;
  end;
  p.read_credits := READ_CREDITS;
  p.copyback_credits := COPYBACK_CREDITS;
  p.queue_count := 0;
  p.s1_count := 0;
  p.s2.valid := false;
  p.stop_seen := false;
  for s: Slot do
    p.table[s].state := Empty;
  end;
  p.present_count := 0;
  p.port_valid := false;
  p.skid_valid := false;
  p.accept_count := 0;
  p.sr_pending := false;
  p.return_count := 0;
  p.return_phase := ReturnTag;
  p.msg_count := 0;
  p.data_count := 0;
  p.credits := QUEUE_SLOTS;
  p.drain := 0;
  p.crossed := false;
end;

-- Helpers on the next state

procedure MsgPop();
begin
  for i: 0..FIFO_DEPTH-1 do
    if i + 1 < p.msg_count then p.msg[i] := p.msg[i+1]; end;
  end;
  p.msg_count := p.msg_count - 1;
  undefine p.msg[p.msg_count];
end;

procedure MsgPush(kind: MsgKind; t: Tag; l: Line; unique: boolean);
begin
  assert p.msg_count < FIFO_DEPTH "message FIFO overflow";
  undefine p.msg[p.msg_count];
  p.msg[p.msg_count].kind := kind;
  p.msg[p.msg_count].line := l;
  if kind = MsgRead then
    p.msg[p.msg_count].tag := t;
    p.msg[p.msg_count].unique := unique;
  end;
  p.msg_count := p.msg_count + 1;
end;

procedure DataPop();
begin
  for i: 0..FIFO_DEPTH-1 do
    if i + 1 < p.data_count then p.data[i] := p.data[i+1]; end;
  end;
  p.data_count := p.data_count - 1;
  undefine p.data[p.data_count];
end;

procedure DataPush(kind: DataKind; t: Tag; l: Line; complete: boolean);
begin
  assert p.data_count < FIFO_DEPTH "data FIFO overflow";
  undefine p.data[p.data_count];
  p.data[p.data_count].kind := kind;
  p.data[p.data_count].line := l;
  p.data[p.data_count].complete := complete;
  if kind = DataCopyBack then p.data[p.data_count].tag := t; end;
  p.data_count := p.data_count + 1;
end;

procedure SkidPop();
begin
  if p.skid_count > 1 then p.skid[0] := p.skid[1]; end;
  p.skid_count := p.skid_count - 1;
  undefine p.skid[p.skid_count];
end;

procedure QueuePop();
begin
  for i: 0..QUEUE_SLOTS-1 do
    if i + 1 < p.queue_count then p.queue[i] := p.queue[i+1]; end;
  end;
  p.queue_count := p.queue_count - 1;
  undefine p.queue[p.queue_count];
end;

procedure QueuePush(kind: QueueKind; t: Tag; l: Line; inv: boolean; unique: boolean);
begin
  assert p.queue_count < QUEUE_SLOTS "receive queue overflow";
  undefine p.queue[p.queue_count];
  p.queue[p.queue_count].kind := kind;
  if kind = QueueSnoop then
    p.queue[p.queue_count].line := l;
    p.queue[p.queue_count].inv := inv;
  else
    p.queue[p.queue_count].tag := t;
    if kind = QueueReadDone then p.queue[p.queue_count].unique := unique; end;
  end;
  p.queue_count := p.queue_count + 1;
end;

procedure PresentPush(s: Slot);
begin
  assert p.present_count < TABLE_DEPTH "present queue overflow";
  p.present[p.present_count] := s;
  p.present_count := p.present_count + 1;
end;

procedure PresentPop();
begin
  for i: 0..TABLE_DEPTH-1 do
    if i + 1 < p.present_count then p.present[i] := p.present[i+1]; end;
  end;
  p.present_count := p.present_count - 1;
  undefine p.present[p.present_count];
end;

procedure AcceptPush(s: Slot);
begin
  assert p.accept_count < TABLE_DEPTH "accept order overflow";
  p.accept[p.accept_count] := s;
  p.accept_count := p.accept_count + 1;
end;

procedure AcceptPop();
begin
  for i: 0..TABLE_DEPTH-1 do
    if i + 1 < p.accept_count then p.accept[i] := p.accept[i+1]; end;
  end;
  p.accept_count := p.accept_count - 1;
  undefine p.accept[p.accept_count];
end;

procedure SlotFree(s: Slot);
begin
  undefine p.table[s];
  p.table[s].state := Empty;
end;

procedure ReturnPop();
begin
  for i: 0..TAGS-1 do
    if i + 1 < p.return_count then p.returning[i] := p.returning[i+1]; end;
  end;
  p.return_count := p.return_count - 1;
  undefine p.returning[p.return_count];
end;

procedure FreeEntry(t: Tag);
begin
  undefine p.entry[t];
  p.entry[t].state := Free;
end;

-- A kept buffer line is freed once no snoop answer reads it any more
procedure FreeKept(t: Tag);
begin
  if p.entry[t].state = Kept & !SlotHolds(p, t) then FreeEntry(t); end;
end;

-- Inputs of a cycle
function OfferLegal(request: 1..3; l: Line): boolean;
begin
  if p.drain != 0 | (p.offered & p.skid_count = 2) | p.l2[l].reading then return false; end;
  if p.offered & p.offer.line = l then return false; end;
  switch request
  case 1: return p.l2[l].state = I;
  case 2: return p.l2[l].state = I | p.l2[l].state = S;
  case 3: return COPYBACKS & p.l2[l].state = D;
  end;
  return false;
end;

function AtL2Valid(): boolean;
begin
  return exists s: Slot do p.table[s].state = AtL2 end;
end;

-- Home choice k: 0 none, then beat 0, beat 1 and CopyBackAck for each
-- tag, then a shared and an invalidating snoop for each line
function HomeKind(k: 0..HOME_CHOICES-1): 0..4;
begin
  if k = 0 then return 0; end;
  if k <= 3 * TAGS then return 1 + (k - 1) / TAGS; end;
  return 4;
end;

function HomeTag(k: 0..HOME_CHOICES-1): Tag;
begin
  if k = 0 | k > 3 * TAGS then return 0; end;
  return (k - 1) % TAGS;
end;

function HomeLine(k: 0..HOME_CHOICES-1): Line;
begin
  if k <= 3 * TAGS then return 0; end;
  return (k - 1 - 3 * TAGS) / 2;
end;

-- Tag of a second CopyBackAck in the cycle of home choice k, or TAGS for none
function BurstAck(k: 0..HOME_CHOICES-1): 0..TAGS;
var needed: 0..2;
begin
  needed := k = 0 ? 1 : 2;
  if p.credits < needed then return TAGS; end;
  for t: Tag do
    if p.ack_owed[t] & !(HomeKind(k) = 3 & HomeTag(k) = t) then return t; end;
  end;
  return TAGS;
end;

-- One agent cycle, with the inputs of the pipeline model: a new fab_req
-- offer, at most one stall (1 fab_snp_ready low, 2 fab_rdat_ready low, 3
-- copy-back write data late at R1), the L2's next answer, the link taking
-- from the message or data FIFO, and one home message, or two where the
-- second is a CopyBackAck.
ruleset request: 0..3*LINES; stall: 0..STALLS; answer_now: boolean; home_take: 0..2;
        home: 0..HOME_CHOICES-1; burst: boolean do
rule "cycle"
  (stall != 0 -> p.drain = 0)
  & (stall = 1 -> p.port_valid)
  & (stall = 2 -> (p.return_count > 0 & p.return_phase != ReturnTag))
  & (stall = 3 -> (p.r1_valid & p.r1.op = CopyBack))
  & (home_take = 1 -> p.msg_count > 0)
  & (home_take = 2 -> (p.data_count > 0 & p.data[0].complete))
  & ((home_take = 0 & p.drain != 0) -> !(p.msg_count > 0 | (p.data_count > 0 & p.data[0].complete)))
  & (answer_now -> AtL2Valid())
  & ((!answer_now & p.drain != 0) -> !AtL2Valid())
  & (request > 0 -> OfferLegal((request - 1) % 3 + 1, (request - 1) / 3))
  & HomeCan(p, HomeKind(home), HomeTag(home), HomeLine(home), home > 3 * TAGS & (home - 1 - 3 * TAGS) % 2 = 1)
  & ((home = 0 & p.drain != 0) -> !HomeHasWork(p))
  & (burst -> (HOME_BURST & BurstAck(home) != TAGS))
==>
var
  rl: Line;
  snoop_ready: boolean;
  read_ready: boolean;
  beat_late: boolean;
  home_kind: 0..4;
  ht: Tag;
  hl: Line;
  hinv: boolean;
  burst_tag: Tag;
  n: State;
  word: QueueWord;
  r2_free: boolean;
  pass: boolean;
  tag: Tag;
  msg_port: boolean;
  data_port: boolean;
  retired: boolean;
  retired_tag: Tag;
  released: boolean;
  released_slot: Slot;
  early: boolean;
  answer_slot: Slot;
  answering: boolean;
  head: Slot;
  forward: boolean;
  transfer: boolean;
  offer: boolean;
  offer_from_queue: boolean;
  offer_slot: Slot;
  taken: boolean;
  s2_slot: Slot;
  s2_state: SlotState;
  s2_matched: boolean;
  route: Route;
  target: Tag;
  between: boolean;
  found: boolean;
  popped: 0..2;
  done_tag: Tag;
  done_taken: boolean;
  l: Line;
begin
  n := p;
  if request > 0 then rl := (request - 1) / 3; end;
  snoop_ready := stall != 1;
  read_ready := stall != 2 & p.drain != 2;
  beat_late := stall = 3;
  home_kind := HomeKind(home);
  ht := HomeTag(home);
  hl := HomeLine(home);
  hinv := home > 3 * TAGS & (home - 1 - 3 * TAGS) % 2 = 1;
  if burst then burst_tag := BurstAck(home); end;
  msg_port := false;
  data_port := false;
  done_taken := false;

  -- home takes one message from the link
  if home_take = 1 then
    alias w: n.msg[0] do
      if w.kind = MsgRead then
        assert !HomeOpen(n, w.line) "two requests of one line at the home";
        assert n.home_read[w.tag].state = HomeIdle "read on a busy tag";
        p.home_read[w.tag].state := HomeWaiting;
        p.home_read[w.tag].line := w.line;
        p.home_read[w.tag].unique := w.unique;
      else
        assert n.home_snoop[w.line] "unexpected SnoopResp";
        assert n.copybacks_out[w.line] = 0 | n.home_between[w.line] "home serves stale data";
        p.home_snoop[w.line] := false;
        p.home_between[w.line] := false;
      end;
    end;
    MsgPop();
  elsif home_take = 2 then
    alias w: n.data[0] do
      if w.kind = DataCopyBack then
        assert !HomeOpen(n, w.line) "two requests of one line at the home";
        p.ack_owed[w.tag] := true;
        p.ack_line[w.tag] := w.line;
        p.copybacks_out[w.line] := p.copybacks_out[w.line] - 1;
      else
        assert n.home_snoop[w.line] "unexpected SnoopRespData";
        p.home_snoop[w.line] := false;
        p.home_between[w.line] := false;
      end;
    end;
    DataPop();
  end;

  -- message FIFO: the SnoopResp register first
  if n.sr_pending & p.msg_count < FIFO_DEPTH then
    MsgPush(MsgSnoopResp, 0, n.sr_line, false);
    msg_port := true;
    p.sr_pending := false;
    undefine p.sr_line;
  end;

  -- data FIFO: an answer from the buffer first
  found := false;
  for s: Slot do
    if !found & Answerable(n, s) then
      found := true;
      answer_slot := s;
    end;
  end;
  if found & p.data_count < FIFO_DEPTH then
    DataPush(DataSnoopResp, 0, n.table[answer_slot].line, true);
    data_port := true;
    SlotFree(answer_slot);
    FreeKept(n.table[answer_slot].tag);
  end;

  -- data FIFO: then the L2's answer with data, taken in answer order
  answering := n.accept_count > 0;
  if answering then
    head := n.accept[0];
    answering := n.table[head].state = Answered;
  end;
  forward := false;
  if answering & n.table[head].data then
    if !data_port & p.data_count < FIFO_DEPTH then
      DataPush(DataSnoopResp, 0, n.table[head].line, true);
      data_port := true;
      forward := true;
      SlotFree(head);
      if n.table[head].matched then FreeKept(n.table[head].tag); end;
      AcceptPop();
    end;
  elsif answering then
    -- an answer without data
    if n.table[head].matched then
      p.table[head].state := Buffered;
      AcceptPop();
    elsif CopyBackWaiting(n, n.table[head].before, n.table[head].line) then
      p.table[head].state := Held;
      AcceptPop();
    elsif !p.sr_pending then
      p.sr_pending := true;
      p.sr_line := n.table[head].line;
      SlotFree(head);
      AcceptPop();
    end;
  end;

  -- R2 writes the entry and the transmit FIFO
  r2_free := !n.r2.valid;
  if n.r2.valid then
    alias r: n.r2 do
      if r.op != CopyBack then
        if !msg_port & p.msg_count < FIFO_DEPTH then
          assert n.entry[r.tag].state = Free "double allocation";
          MsgPush(MsgRead, r.tag, r.line, r.op = ReadUnique);
          msg_port := true;
          p.entry[r.tag].state := Reading;
          p.entry[r.tag].line := r.line;
          p.entry[r.tag].unique := r.op = ReadUnique;
          p.entry[r.tag].beat0 := false;
          r2_free := true;
        end;
      elsif !r.beat1 then
        if !data_port & p.data_count < FIFO_DEPTH then
          assert n.entry[r.tag].state = Free "double allocation";
          DataPush(DataCopyBack, r.tag, r.line, false);
          data_port := true;
          p.entry[r.tag].state := CopyingBack;
          p.entry[r.tag].line := r.line;
          p.entry[r.tag].beats := 1;
          p.r2.beat1 := true;
        end;
      elsif !data_port then
        for i: 0..FIFO_DEPTH-1 do
          if i < p.data_count & p.data[i].kind = DataCopyBack & p.data[i].tag = r.tag then
            p.data[i].complete := true;
          end;
        end;
        data_port := true;
        p.entry[r.tag].beats := 2;
        r2_free := true;
      end;
    end;
  end;

  -- R1 looks up the line, picks an entry and takes a credit
  pass := false;
  if n.r1_valid & r2_free & !beat_late then
    alias r: n.r1 do
      pass := !LineInTracker(n, r.line)
        & !(n.r2.valid & n.r2.line = r.line)
        & HasFreeTag(n)
        & (r.op = CopyBack -> n.copyback_credits > 0)
        & (r.op != CopyBack -> n.read_credits > 0);
      if pass then
        tag := FreeTag(n);
        if r.op = CopyBack then
          p.copyback_credits := p.copyback_credits - 1;
        else
          p.read_credits := p.read_credits - 1;
        end;
        p.r2.valid := true;
        p.r2.op := r.op;
        p.r2.line := r.line;
        p.r2.tag := tag;
        p.r2.beat1 := false;

        -- record the copy-back against snoops whose answer it may replace
        if r.op = CopyBack then
          for s: Slot do
            -- an answer taken in this cycle and held goes to the buffer at once
            if n.table[s].state != Empty & !n.table[s].matched & n.table[s].line = r.line
               & (n.table[s].state = Queued | n.table[s].state = Port | n.table[s].state = WaitR1
                  | ((n.table[s].state = AtL2 | n.table[s].state = Answered | n.table[s].state = Held)
                     & n.table[s].before > 0))
               & p.table[s].state != Empty then
              p.table[s].matched := true;
              p.table[s].tag := tag;
              if p.table[s].state = WaitR1 | p.table[s].state = Held then
                p.table[s].state := Buffered;
              end;
            end;
          end;
        end;
        for s: Slot do
          if (n.table[s].state = AtL2 | n.table[s].state = Answered | n.table[s].state = Held)
             & n.table[s].before > 0 & p.table[s].state != Empty then
            p.table[s].before := p.table[s].before - 1;
          end;
        end;
      end;
    end;
  end;
  if n.r2.valid & r2_free & !pass then
    undefine p.r2;
    p.r2.valid := false;
  end;
  if !n.r1_valid | pass then
    if n.skid_count > 0 then
      p.r1_valid := true;
      p.r1 := n.skid[0];
      SkidPop();
    else
      p.r1_valid := false;
      undefine p.r1;
    end;
  end;

  -- read return: tracker SRAM, beat 0, beat 1; the entry retires at beat 1
  retired := false;
  if n.return_count > 0 then
    alias h: n.returning[0] do
      switch n.return_phase
      case ReturnTag:
        p.return_phase := ReturnBeat0;
      case ReturnBeat0:
        if read_ready then p.return_phase := ReturnBeat1; end;
      case ReturnBeat1:
        if read_ready then
          l := n.entry[h].line;
          assert n.l2[l].reading "read data for a line the L2 is not reading";
          p.l2[l].reading := false;
          p.l2[l].state := n.entry[h].unique ? D : S;
          FreeEntry(h);
          retired := true;
          retired_tag := h;
          ReturnPop();
          p.return_phase := ReturnTag;
        end;
      end;
    end;
  end;

  -- release a parked snoop whose read has retired, or one parked between
  -- beats while S0 waits for a table entry
  released := false;
  for s: Slot do
    if !released & retired & n.table[s].state = Parked & n.table[s].tag = retired_tag then
      released := true;
      released_slot := s;
    end;
  end;
  early := false;
  if RELEASE_ON_STOP & !released & n.stop_seen & !SnoopRoom(n)
     & !exists s: Slot do n.table[s].state != Empty & n.table[s].state != Parked & n.table[s].between end then
    for s: Slot do
      if !released & n.table[s].state = Parked & n.table[s].between then
        released := true;
        early := true;
        released_slot := s;
      end;
    end;
  end;
  if released then
    p.table[released_slot].state := Queued;
    p.table[released_slot].early := early;
    PresentPush(released_slot);
  end;

  -- fab_snp transfer; the L2 answers from its state at this edge
  transfer := n.port_valid & snoop_ready;
  if transfer then
    head := n.port_slot;
    l := n.table[head].line;
    assert !(retired & n.entry[retired_tag].line = l & !n.table[head].early)
      "snoop and read data of one line at one edge";
    p.table[head].state := AtL2;
    p.table[head].data := n.l2[l].state = D;
    p.table[head].before := n.skid_count + (n.r1_valid ? 1 : 0) - (pass ? 1 : 0);

    -- a snoop released early meets the read's beat 1 as a snoop before it
    if retired & n.entry[retired_tag].line = l then
    elsif n.table[head].inv | n.l2[l].state = I then
      p.l2[l].state := I;
    else
      p.l2[l].state := S;
    end;
    AcceptPush(head);
  end;

  -- fab_srsp: the L2 answers its oldest snoop
  if answer_now then
    found := false;
    for i: Slot do
      if !found & i < n.accept_count then
        if n.table[n.accept[i]].state = AtL2 then
          found := true;
          p.table[n.accept[i]].state := Answered;
        end;
      end;
    end;
  end;

  -- fab_req transfer and the next request
  if n.offered & n.skid_count < 2 then
    p.skid[p.skid_count] := n.offer;
    p.skid_count := p.skid_count + 1;
    if n.offer.op = CopyBack then
      p.l2[n.offer.line].state := I;
      p.copybacks_out[n.offer.line] := p.copybacks_out[n.offer.line] + 1;
    end;
    p.offered := false;
    undefine p.offer;
  end;
  if request > 0 then
    p.offered := true;
    p.offer.line := rl;
    switch (request - 1) % 3
    case 0: p.offer.op := ReadShared;
    case 1: p.offer.op := ReadUnique;
    case 2: p.offer.op := CopyBack;
    end;
    if p.offer.op != CopyBack then p.l2[rl].reading := true; end;
  end;

  -- S1: one-cycle lookup and entry update
  for k: 0..1 do
    if k < n.s1_count then
      word := n.s1[k];
      switch word.kind
      case QueueAck:
        assert n.entry[word.tag].state = CopyingBack "unexpected CopyBackAck";
        if SlotHolds(p, word.tag) | (n.s2.valid & n.s2.route = Buffer & n.s2.tag = word.tag) then
          p.entry[word.tag].state := Kept;
        else
          FreeEntry(word.tag);
        end;
        assert p.copyback_credits < COPYBACK_CREDITS "copy-back credit above its limit";
        p.copyback_credits := p.copyback_credits + 1;

      case QueueReadDone:
        assert n.entry[word.tag].state = Reading "unexpected read-done";
        p.entry[word.tag].state := ReadDone;
        done_taken := true;
        done_tag := word.tag;
        assert p.return_count < TAGS "read return overflow";
        p.returning[p.return_count] := word.tag;
        p.return_count := p.return_count + 1;
        assert p.read_credits < READ_CREDITS "read credit above its limit";
        p.read_credits := p.read_credits + 1;

      case QueueSnoop:
        l := word.line;
        assert !((n.s2.valid & n.s2.line = l)
                 | (exists s: Slot do n.table[s].state != Empty & n.table[s].line = l end))
          "second snoop for a line";

        -- route by the lookup, as S1 of the tracker
        route := Present;
        between := false;
        undefine target;
        for t: Tag do
          if n.entry[t].state != Free & n.entry[t].state != Kept & n.entry[t].line = l then
            switch n.entry[t].state
            case CopyingBack:
              route := Buffer;
              target := t;
            case ReadDone:
              if !(retired & retired_tag = t) then
                route := Park;
                target := t;
              end;
            case Reading:
              if n.entry[t].beat0 then
                route := Park;
                target := t;
                between := true;
              end;
            else
            end;
          end;
        end;
        if route = Present & n.r2.valid & n.r2.op = CopyBack & n.r2.line = l & !n.r2.beat1 then
          route := Buffer;
          target := n.r2.tag;
        end;
        if route = Present & n.r1_valid & n.r1.op = CopyBack & n.r1.line = l then
          if pass then
            route := Buffer;
            target := tag;
          else
            route := Wait;
          end;
        end;
        p.s2.valid := true;
        p.s2.line := l;
        p.s2.inv := word.inv;
        p.s2.route := route;
        p.s2.between := between;
        if !isundefined(target) then p.s2.tag := target; else undefine p.s2.tag; end;
      end;
    end;
  end;
  if !(n.s1_count > 0 & n.s1[0].kind = QueueSnoop) then
    undefine p.s2;
    p.s2.valid := false;
  end;

  -- a read-done clears the between mark of its parked snoop
  if done_taken then
    for s: Slot do
      if n.table[s].state != Empty & n.table[s].between & n.table[s].tag = done_tag then
        p.table[s].between := false;
      end;
    end;
  end;

  -- snoop port: present queue first, else S2 directly
  offer_from_queue := n.present_count > 0;
  offer := offer_from_queue | (n.s2.valid & n.s2.route = Present);
  taken := offer & !n.skid_valid;
  s2_slot := FirstFree(n);
  if offer_from_queue then
    offer_slot := n.present[0];
  else
    offer_slot := s2_slot;
  end;
  if taken then
    if offer_from_queue then
      p.table[offer_slot].state := Port;
      PresentPop();
    end;
  end;
  if n.skid_valid then
    if !n.port_valid | transfer then
      p.port_valid := true;
      p.port_slot := n.skid_slot;
      p.skid_valid := false;
      undefine p.skid_slot;
    end;
  elsif taken then
    if !n.port_valid | transfer then
      p.port_valid := true;
      p.port_slot := offer_slot;
    else
      p.skid_valid := true;
      p.skid_slot := offer_slot;
    end;
  elsif transfer then
    p.port_valid := false;
    undefine p.port_slot;
  end;

  p.crossed := released & taken & !offer_from_queue;

  -- S2 writes its snoop into the first free table entry
  if n.s2.valid then
    s2_matched := false;
    switch n.s2.route
    case Park:
      s2_state := (retired & retired_tag = n.s2.tag) ? Queued : Parked;
    case Buffer:
      s2_state := Buffered;
    case Wait:
      s2_state := WaitR1;
    else
      s2_state := (taken & !offer_from_queue) ? Port : Queued;
    end;
    if (n.s2.route = Present | n.s2.route = Wait) & pass & n.r1.op = CopyBack & n.r1.line = n.s2.line then
      s2_matched := true;
      if n.s2.route = Wait then s2_state := Buffered; end;
    end;
    assert n.table[s2_slot].state = Empty "S2 finds no table entry";
    undefine p.table[s2_slot];
    p.table[s2_slot].state := s2_state;
    p.table[s2_slot].line := n.s2.line;
    p.table[s2_slot].inv := n.s2.inv;
    p.table[s2_slot].matched := s2_matched;
    p.table[s2_slot].between := n.s2.between & !(done_taken & done_tag = n.s2.tag);
    p.table[s2_slot].early := false;
    p.table[s2_slot].before := 0;
    p.table[s2_slot].data := false;
    if s2_matched then
      p.table[s2_slot].tag := tag;
    elsif n.s2.route != Present & n.s2.route != Wait then
      p.table[s2_slot].tag := n.s2.tag;
    end;
    if s2_state = Queued then PresentPush(s2_slot); end;
  end;

  -- S0: pop one message, or two when the second is a CopyBackAck and neither is a snoop
  popped := 0;
  undefine p.s1;
  if n.queue_count > 0 & (n.queue[0].kind != QueueSnoop | SnoopRoom(n)) then
    p.s1[0] := n.queue[0];
    popped := 1;
    if n.queue_count > 1 & n.queue[0].kind != QueueSnoop & n.queue[1].kind = QueueAck then
      p.s1[1] := n.queue[1];
      popped := 2;
    end;
  end;
  p.s1_count := popped;
  for i: 1..2 do
    if i <= popped then QueuePop(); end;
  end;
  p.credits := p.credits + popped;
  p.stop_seen := SnoopStopped(n);

  -- home sends one message
  switch home_kind
  case 1:
    p.home_read[ht].state := HomeGranted;
    p.entry[ht].beat0 := true;
  case 2:
    QueuePush(QueueReadDone, ht, hl, false, n.home_read[ht].unique);
    p.credits := p.credits - 1;
    undefine p.home_read[ht];
    p.home_read[ht].state := HomeIdle;
  case 3:
    QueuePush(QueueAck, ht, hl, false, false);
    p.credits := p.credits - 1;
    p.ack_owed[ht] := false;
    undefine p.ack_line[ht];
  case 4:
    QueuePush(QueueSnoop, ht, hl, hinv, false);
    p.credits := p.credits - 1;
    p.home_snoop[hl] := true;
    p.home_between[hl] := exists u: Tag do n.home_read[u].state = HomeGranted & n.home_read[u].line = hl end;
  end;
  if burst then
    QueuePush(QueueAck, burst_tag, hl, false, false);
    p.credits := p.credits - 1;
    p.ack_owed[burst_tag] := false;
    undefine p.ack_line[burst_tag];
  end;
end;
end;

rule "stop new work"
  p.drain = 0 & IDLE_CHECK
==>
begin
  p.drain := 1;
end;

rule "stop new work and hold read data"
  p.drain = 0 & HOLD_READ_DATA_CHECK
==>
begin
  p.drain := 2;
end;

-- The drained goals. A drained state whose only successor is itself is a deadlock.
rule "resume"
  (p.drain = 1 & Idle(p))
  | (p.drain = 2 & ((p.queue_count = 0 & p.s1_count = 0) | StoppedByReadData(p)))
==>
begin
  p.drain := 0;
end;

function Holding(var n: State; st: EntryState): 0..TAGS;
var count: 0..TAGS;
begin
  count := 0;
  for t: Tag do
    if n.entry[t].state = st then count := count + 1; end;
  end;
  return count;
end;

invariant "read credits within limits"
  p.read_credits + (p.r2.valid & p.r2.op != CopyBack ? 1 : 0) + Holding(p, Reading)
  = READ_CREDITS;

invariant "copy-back credits within limits"
  p.copyback_credits + (p.r2.valid & p.r2.op = CopyBack & !p.r2.beat1 ? 1 : 0) + Holding(p, CopyingBack)
  = COPYBACK_CREDITS;

invariant "slot credits within limits"
  p.credits + p.queue_count = QUEUE_SLOTS;

invariant "parked snoop on a read entry"
  forall s: Slot do
    p.table[s].state = Parked
      -> ((p.entry[p.table[s].tag].state = ReadDone
           | (p.entry[p.table[s].tag].state = Reading & p.entry[p.table[s].tag].beat0)))
  end;

-- Scenarios that the run must reach

cover "snoop parked on a read"
  exists s: Slot do p.table[s].state = Parked end;

cover "snoop answered from a copy-back entry"
  COPYBACKS -> (exists s: Slot do p.table[s].state = Buffered end);

cover "answer held for a copy-back before R2"
  COPYBACKS -> (exists s: Slot do p.table[s].state = Held end);

cover "snoop waits for a copy-back in R1"
  COPYBACKS -> (exists s: Slot do p.table[s].state = WaitR1 end);

cover "answer and copy-back in different FIFOs"
  COPYBACKS -> (p.msg_count > 0 & p.data_count > 0);

-- These need a snoop between beats, or two lines

cover "snoop parked between beats"
  BREAK_BEAT_RULE -> exists s: Slot do p.table[s].state = Parked & p.table[s].between end;

cover "snoop parked between beats released by a stop"
  (BREAK_BEAT_RULE & RELEASE_ON_STOP & LINES > TABLE_DEPTH)
    -> exists s: Slot do p.table[s].state != Empty & p.table[s].early end;

cover "S0 waits at a snoop for a table entry"
  LINES > TABLE_DEPTH -> SnoopStopped(p);

cover "released snoop passed by the snoop from S2"
  (LINES > 1 & TABLE_DEPTH > 1) -> p.crossed;

cover "snoop in the port skid entry"
  (LINES > 1 & TABLE_DEPTH > 1 & STALLS > 0) -> p.skid_valid;

cover "SnoopResp waits in its register"
  LINES > 1 -> (p.sr_pending & p.msg_count = FIFO_DEPTH);

cover "two messages popped in one cycle"
  (LINES > 1 & HOME_BURST & COPYBACKS) -> p.s1_count = 2;

cover "read waits for a credit"
  LINES > 1 -> (p.r1_valid & p.r1.op != CopyBack & p.read_credits = 0);
