-- Tracker pipeline model

const
  LINES: 1;
  TAGS: 2;
  READ_CREDITS: 1;
  COPYBACK_CREDITS: 1;
  QUEUE_SLOTS: 2;
  TABLE_DEPTH: 2;
  FIFO_DEPTH: 2;

  -- Rules under test. Each variant in the Makefile flips one of them.
  -- HOLD_RULE 0: R1 compares with snoops not yet at the L2, nothing held
  -- HOLD_RULE 1: answer held until every earlier request has passed R1
  -- HOLD_RULE 2: answer held while a copy-back of its line waits before R2
  HOLD_RULE: 2;
  R1_SEES_R2: true;
  R1_HIT_TO_L2: true;
  PARK_IN_S1: true;
  REPLACE_FROM_BUFFER: true;
  STALLS: 3;
  IDLE_CHECK: true;
  HOLD_READ_DATA_CHECK: true;
  HOME_BURST: true;
  HOME_CHOICES: 1 + 3 * TAGS + 2 * LINES;

type
  Line: 0..LINES-1;
  Tag: 0..TAGS-1;
  Op: enum { ReadShared, ReadUnique, CopyBack };
  Cache: enum { I, S, U, D };

  Request: record
    op: Op;
    line: Line;
  end;

  EntryState: enum { Free, Reading, ReadDone, Releasing, CopyingBack };
  Entry: record
    state: EntryState;
    line: Line;
    unique: boolean;
    beats: 0..2;
    parked: boolean;
    parked_inv: boolean;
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

  Action: enum { ToL2, FromBuffer, FromR1, Send, Park };
  Resolve: record
    valid: boolean;
    line: Line;
    inv: boolean;
    action: Action;
    tag: Tag;
    hit: boolean;
  end;

  -- Outstanding-snoop table: the fab_snp register, snoops at the L2, answers
  TableState: enum { InS3, AtL2, Answered };
  TableEntry: record
    state: TableState;
    line: Line;
    inv: boolean;
    before: 0..3;
    hit: boolean;
    hit_tag: Tag;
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
    s2: Resolve;
    table: array [0..TABLE_DEPTH-1] of TableEntry;
    table_count: 0..TABLE_DEPTH;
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
    credits: 0..QUEUE_SLOTS;

    -- copy-backs handed over whose header has not reached the home
    copybacks_out: array [Line] of 0..2;

    -- 0 running, 1 no new work, 2 no new work and fab_rdat_ready low
    drain: 0..2;
  end;

var
  p: State;

-- Queries on the state at the start of the cycle

function LineInTracker(var n: State; l: Line): boolean;
begin
  return exists t: Tag do n.entry[t].state != Free & n.entry[t].line = l end;
end;

function FreeTag(var n: State): Tag;
var found: boolean;
    pick: Tag;
begin
  found := false;
  for t: Tag do
    if !found & n.entry[t].state = Free & !(R1_SEES_R2 & n.r2.valid & n.r2.tag = t) then
      found := true;
      pick := t;
    end;
  end;
  return pick;
end;

function HasFreeTag(var n: State): boolean;
begin
  return exists t: Tag do
    n.entry[t].state = Free & !(R1_SEES_R2 & n.r2.valid & n.r2.tag = t)
  end;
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

function HitPending(var n: State; e: TableEntry): boolean;
begin
  return e.hit & REPLACE_FROM_BUFFER
    & ((n.entry[e.hit_tag].state = CopyingBack & n.entry[e.hit_tag].line = e.line)
       | (n.r2.valid & n.r2.tag = e.hit_tag & n.r2.op = CopyBack & n.r2.line = e.line));
end;

function BeatsWritten(var n: State; t: Tag): boolean;
begin
  return n.entry[t].state = CopyingBack & n.entry[t].beats = 2;
end;

function AnswerHeld(var n: State; e: TableEntry): boolean;
begin
  if HOLD_RULE = 1 & e.before > 0 then return true; end;
  if HOLD_RULE = 2 & !e.data & CopyBackWaiting(n, e.before, e.line) then return true; end;
  if !e.data & HitPending(n, e) & !BeatsWritten(n, e.hit_tag) then return true; end;
  return false;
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
      & !exists u: Tag do n.home_read[u].state = HomeGranted & n.home_read[u].line = l end;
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
    & n.queue_count = 0 & n.s1_count = 0 & !n.s2.valid & n.table_count = 0
    & n.return_count = 0 & n.msg_count = 0 & n.data_count = 0
    & (forall t: Tag do
         n.entry[t].state = Free & n.home_read[t].state = HomeIdle & !n.ack_owed[t]
       end)
    & (forall l: Line do !n.home_snoop[l] & !n.l2[l].reading end);
end;

startstate "idle"
begin
  undefine p;
  for l: Line do
    p.l2[l].state := I;
    p.l2[l].reading := false;
    p.home_snoop[l] := false;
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
  p.table_count := 0;
  p.return_count := 0;
  p.return_phase := ReturnTag;
  p.msg_count := 0;
  p.data_count := 0;
  p.credits := QUEUE_SLOTS;
  p.drain := 0;
end;

-- FIFO helpers on the next state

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

procedure TableRemove(k: 0..TABLE_DEPTH-1);
begin
  for i: 0..TABLE_DEPTH-1 do
    if i >= k & i + 1 < p.table_count then p.table[i] := p.table[i+1]; end;
  end;
  p.table_count := p.table_count - 1;
  undefine p.table[p.table_count];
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

-- Inputs of a cycle
function InS3Valid(): boolean;
begin
  return exists i: 0..TABLE_DEPTH-1 do i < p.table_count & p.table[i].state = InS3 end;
end;

function AtL2Valid(): boolean;
begin
  return exists i: 0..TABLE_DEPTH-1 do i < p.table_count & p.table[i].state = AtL2 end;
end;

function OfferLegal(request: 1..3; l: Line): boolean;
begin
  if p.drain != 0 | (p.offered & p.skid_count = 2) | p.l2[l].reading then return false; end;
  if p.offered & p.offer.line = l then return false; end;
  switch request
  case 1: return p.l2[l].state = I;
  case 2: return p.l2[l].state = I | p.l2[l].state = S;
  case 3: return p.l2[l].state = D;
  end;
  return false;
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

-- One agent cycle. The parameters are the inputs of the cycle: a new
-- fab_req offer (op and line), at most one stall (1 fab_snp_ready low,
-- 2 fab_rdat_ready low, 3 copy-back write data late at R1, none with
-- STALLS at 0), the L2's next answer on fab_srsp, the link taking from the
-- message or data FIFO, and one home message, or two where the second is
-- a CopyBackAck. Inputs without effect take one value, so that equal
-- successors are not generated twice.
ruleset request: 0..3*LINES; stall: 0..STALLS; answer_now: boolean; home_take: 0..2;
        home: 0..HOME_CHOICES-1; burst: boolean do
rule "cycle"
  (stall != 0 -> p.drain = 0)
  & (stall = 1 -> InS3Valid())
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
  e: TableEntry;
  f: TableEntry;
  r2_free: boolean;
  pass: boolean;
  tag: Tag;
  msg_port: boolean;
  data_port: boolean;
  s2_free: boolean;
  s2_taken: boolean;
  s2_hit: boolean;
  s2_hit_tag: Tag;
  s3_free: boolean;
  s3_index: 0..TABLE_DEPTH-1;
  s3_valid: boolean;
  retired: boolean;
  retired_tag: Tag;
  s1_free: boolean;
  forward: boolean;
  forward_index: 0..TABLE_DEPTH-1;
  action: Action;
  target: Tag;
  found: boolean;
  popped: 0..2;
  push_table: boolean;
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
  s2_hit := false;
  s2_taken := false;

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
        assert n.copybacks_out[w.line] = 0 "home serves stale data";
        p.home_snoop[w.line] := false;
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
      end;
    end;
    DataPop();
  end;

  -- R2 writes the entry and the transmit FIFO
  r2_free := !n.r2.valid;
  if n.r2.valid then
    alias r: n.r2 do
      if r.op != CopyBack then
        if p.msg_count < FIFO_DEPTH then
          assert n.entry[r.tag].state = Free "double allocation";
          MsgPush(MsgRead, r.tag, r.line, r.op = ReadUnique);
          msg_port := true;
          p.entry[r.tag].state := Reading;
          p.entry[r.tag].line := r.line;
          p.entry[r.tag].unique := r.op = ReadUnique;
          p.entry[r.tag].parked := false;
          r2_free := true;
        end;
      elsif !r.beat1 then
        if p.data_count < FIFO_DEPTH then
          assert n.entry[r.tag].state = Free "double allocation";
          DataPush(DataCopyBack, r.tag, r.line, false);
          data_port := true;
          p.entry[r.tag].state := CopyingBack;
          p.entry[r.tag].line := r.line;
          p.entry[r.tag].beats := 1;
          p.entry[r.tag].parked := false;
          p.r2.beat1 := true;
        end;
      else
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
        & !(R1_SEES_R2 & n.r2.valid & n.r2.line = r.line)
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

        -- compare the copy-back with snoops whose answer is not yet taken
        if r.op = CopyBack then
          if n.s2.valid & n.s2.action = ToL2 & n.s2.line = r.line then
            s2_hit := true;
            s2_hit_tag := tag;
          end;
          for i: 0..TABLE_DEPTH-1 do
            if i < n.table_count & n.table[i].line = r.line
               & (n.table[i].state = InS3 | (HOLD_RULE > 0 & n.table[i].before > 0)) then
              p.table[i].hit := true;
              p.table[i].hit_tag := tag;
            end;
          end;
        end;
        for i: 0..TABLE_DEPTH-1 do
          if i < n.table_count & n.table[i].state != InS3 & n.table[i].before > 0 then
            p.table[i].before := p.table[i].before - 1;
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

  -- read return: tracker SRAM, beat 0, beat 1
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
          if n.entry[h].parked then
            p.entry[h].state := Releasing;
          else
            FreeEntry(h);
          end;
          retired := true;
          retired_tag := h;
          ReturnPop();
          p.return_phase := ReturnTag;
        end;
      end;
    end;
  end;

  -- S3: fab_snp transfer, the L2 answers from its state at this edge
  s3_valid := false;
  for i: 0..TABLE_DEPTH-1 do
    if i < n.table_count & n.table[i].state = InS3 then
      s3_valid := true;
      s3_index := i;
    end;
  end;
  s3_free := !s3_valid;
  if s3_valid & snoop_ready then
    l := n.table[s3_index].line;
    assert !(retired & n.entry[retired_tag].line = l) "snoop and read data of one line at one edge";
    p.table[s3_index].state := AtL2;
    p.table[s3_index].data := n.l2[l].state = D;
    p.table[s3_index].before := n.skid_count + (n.r1_valid ? 1 : 0) - (pass ? 1 : 0);
    if n.table[s3_index].inv | n.l2[l].state = I then
      p.l2[l].state := I;
    else
      p.l2[l].state := S;
    end;
    s3_free := true;
  end;

  -- fab_srsp: the L2 answers its oldest snoop
  if answer_now then
    found := false;
    for i: 0..TABLE_DEPTH-1 do
      if !found & i < n.table_count & n.table[i].state = AtL2 then
        found := true;
        p.table[i].state := Answered;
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

  -- S2: toward the L2, from the copy-back buffer, or park
  s2_free := !n.s2.valid;
  push_table := false;
  if n.s2.valid then
    alias s: n.s2 do
      switch s.action
      case ToL2:
        if s3_free & n.table_count < TABLE_DEPTH then
          push_table := true;
          undefine e;
          e.state := InS3;
          e.line := s.line;
          e.inv := s.inv;
          e.hit := s.hit | s2_hit;
          if s2_hit then
            e.hit_tag := s2_hit_tag;
          elsif s.hit then
            e.hit_tag := s.tag;
          end;
          s2_free := true;
        elsif s2_hit then
          p.s2.hit := true;
          p.s2.tag := s2_hit_tag;
        end;
      case FromBuffer:
        assert (n.entry[s.tag].state = CopyingBack & n.entry[s.tag].line = s.line)
               | (n.r2.valid & n.r2.tag = s.tag & n.r2.op = CopyBack & n.r2.line = s.line)
          "answer from a reused buffer line";
        if n.entry[s.tag].state = CopyingBack & n.entry[s.tag].beats = 2 then
          if !data_port & p.data_count < FIFO_DEPTH then
            DataPush(DataSnoopResp, 0, s.line, true);
            data_port := true;
            s2_free := true;
          else
            p.s2.action := Send;
          end;
        end;
      case Send:
        if !data_port & p.data_count < FIFO_DEPTH then
          DataPush(DataSnoopResp, 0, s.line, true);
          data_port := true;
          s2_free := true;
        end;
      case FromR1:
        if pass & n.r1.op = CopyBack & n.r1.line = s.line then
          p.s2.action := FromBuffer;
          p.s2.tag := tag;
        end;
      case Park:
        assert n.entry[s.tag].state = ReadDone & n.entry[s.tag].line = s.line
               & !(retired & retired_tag = s.tag) "parked snoop lost";
        p.entry[s.tag].parked := true;
        p.entry[s.tag].parked_inv := s.inv;
        s2_free := true;
      end;
    end;
  end;
  if n.s2.valid & s2_free then
    undefine p.s2;
    p.s2.valid := false;
  end;

  -- answers leave in order, or past a held one with HOLD_RULE 2
  forward := false;
  found := false;
  for i: 0..TABLE_DEPTH-1 do
    if !found & i < n.table_count & n.table[i].state = Answered then
      if !AnswerHeld(n, n.table[i]) then
        found := true;
        forward_index := i;
      elsif HOLD_RULE != 2 then
        found := true;
      end;
    end;
  end;
  if found & !isundefined(forward_index) then
    f := n.table[forward_index];
    if f.data | HitPending(n, f) then
      if !data_port & p.data_count < FIFO_DEPTH then
        DataPush(DataSnoopResp, 0, f.line, true);
        data_port := true;
        forward := true;
      end;
    else
      if !msg_port & p.msg_count < FIFO_DEPTH then
        MsgPush(MsgSnoopResp, 0, f.line, false);
        msg_port := true;
        forward := true;
      end;
    end;
  end;

  -- a parked snoop whose read has left goes back to S2 first
  if s2_free then
    for t: Tag do
      if !s2_taken & n.entry[t].state = Releasing then
        s2_taken := true;
        p.s2.valid := true;
        p.s2.line := n.entry[t].line;
        p.s2.inv := n.entry[t].parked_inv;
        p.s2.action := ToL2;
        p.s2.hit := false;
        FreeEntry(t);
      end;
    end;
  end;

  -- S1: one-cycle lookup and entry update
  s1_free := true;
  for k: 0..1 do
    if k < n.s1_count then
      word := n.s1[k];
      switch word.kind
      case QueueAck:
        assert n.entry[word.tag].state = CopyingBack "unexpected CopyBackAck";
        FreeEntry(word.tag);
        assert p.copyback_credits < COPYBACK_CREDITS "copy-back credit above its limit";
        p.copyback_credits := p.copyback_credits + 1;
        for i: 0..TABLE_DEPTH-1 do
          if i < n.table_count & p.table[i].hit & p.table[i].hit_tag = word.tag then
            p.table[i].hit := false;
            undefine p.table[i].hit_tag;
          end;
        end;
        if push_table & e.hit & e.hit_tag = word.tag then
          e.hit := false;
          undefine e.hit_tag;
        end;
        if p.s2.valid & p.s2.action = ToL2 & p.s2.hit & p.s2.tag = word.tag then
          p.s2.hit := false;
          undefine p.s2.tag;
        end;

      case QueueReadDone:
        assert n.entry[word.tag].state = Reading "unexpected read-done";
        p.entry[word.tag].state := ReadDone;
        assert p.return_count < TAGS "read return overflow";
        p.returning[p.return_count] := word.tag;
        p.return_count := p.return_count + 1;
        assert p.read_credits < READ_CREDITS "read credit above its limit";
        p.read_credits := p.read_credits + 1;

      case QueueSnoop:
        l := word.line;
        assert !((n.s2.valid & n.s2.line = l)
                 | (exists i: 0..TABLE_DEPTH-1 do i < n.table_count & n.table[i].line = l end)
                 | (exists t: Tag do n.entry[t].state != Free & n.entry[t].parked & n.entry[t].line = l end))
          "second snoop for a line";

        -- reduce the hits, youngest copy-back first
        action := ToL2;
        undefine target;
        if n.r1_valid & n.r1.op = CopyBack & n.r1.line = l then
          if pass then
            action := FromBuffer;
            target := tag;
          elsif !R1_HIT_TO_L2 then
            action := FromR1;
          end;
        elsif n.r2.valid & n.r2.op = CopyBack & n.r2.line = l then
          action := FromBuffer;
          target := n.r2.tag;
        else
          for t: Tag do
            if n.entry[t].state != Free & n.entry[t].line = l then
              switch n.entry[t].state
              case CopyingBack:
                action := FromBuffer;
                target := t;
              case ReadDone:
                if !(PARK_IN_S1 & retired & retired_tag = t) then
                  action := Park;
                  target := t;
                end;
              case Releasing:
                assert false "snoop behind a parked snoop of its line";
              else
              end;
            end;
          end;
        end;

        if action = Park & PARK_IN_S1 then
          p.entry[target].parked := true;
          p.entry[target].parked_inv := word.inv;
        elsif s2_free & !s2_taken then
          s2_taken := true;
          p.s2.valid := true;
          p.s2.line := l;
          p.s2.inv := word.inv;
          p.s2.action := action;
          p.s2.hit := false;
          if !isundefined(target) then p.s2.tag := target; end;
        else
          s1_free := false;
        end;
      end;
    end;
  end;

  -- S0: pop one message, or two when the second is a CopyBackAck and neither is a snoop
  if s1_free then
    popped := 0;
    undefine p.s1;
    if n.queue_count > 0 then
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
  end;

  -- home sends one message
  switch home_kind
  case 1:
    p.home_read[ht].state := HomeGranted;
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
  end;
  if burst then
    QueuePush(QueueAck, burst_tag, hl, false, false);
    p.credits := p.credits - 1;
    p.ack_owed[burst_tag] := false;
    undefine p.ack_line[burst_tag];
  end;

  -- table: forwarded answer out, new fab_snp register in
  if forward then TableRemove(forward_index); end;
  if push_table then
    p.table[p.table_count] := e;
    p.table_count := p.table_count + 1;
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
  (p.drain = 1 & Idle(p)) | (p.drain = 2 & p.queue_count = 0 & p.s1_count = 0)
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

-- Scenarios that the run must reach

cover "snoop parked on a read"
  exists t: Tag do p.entry[t].state = ReadDone & p.entry[t].parked end;

cover "parked snoop waits for S2"
  exists t: Tag do p.entry[t].state = Releasing end;

cover "answer held for a copy-back before R2"
  exists i: 0..TABLE_DEPTH-1 do
    i < p.table_count & p.table[i].state = Answered & !p.table[i].data
    & CopyBackWaiting(p, p.table[i].before, p.table[i].line)
  end;

cover "answer to be replaced from the buffer"
  exists i: 0..TABLE_DEPTH-1 do
    i < p.table_count & p.table[i].state = Answered & !p.table[i].data & HitPending(p, p.table[i])
  end;

cover "snoop answered from a copy-back in R2"
  p.s2.valid & p.s2.action = FromBuffer & p.r2.valid & p.r2.tag = p.s2.tag;

cover "snoop answered from a copy-back entry"
  p.s2.valid & p.s2.action = FromBuffer & p.entry[p.s2.tag].state = CopyingBack;

cover "copy-back in R1 while its snoop is in S1"
  p.s1_count = 1 & p.s1[0].kind = QueueSnoop & p.r1_valid & p.r1.op = CopyBack
  & p.r1.line = p.s1[0].line;

cover "answer and copy-back in different FIFOs"
  p.msg_count > 0 & p.data_count > 0;

-- These need two lines, and the first two also a second home message.

cover "two messages popped in one cycle"
  (LINES > 1 & HOME_BURST) -> p.s1_count = 2;

cover "receive queue full"
  (LINES > 1 & HOME_BURST) -> p.queue_count = QUEUE_SLOTS;

cover "read waits for a credit"
  LINES > 1 -> (p.r1_valid & p.r1.op != CopyBack & p.read_credits = 0);

cover "copy-back waits for a credit"
  LINES > 1 -> (p.r1_valid & p.r1.op = CopyBack & p.copyback_credits = 0);
