-- Link message model

const
  LINES: 2;
  TAGS: 2;
  READ_CREDITS: 1;
  COPYBACK_CREDITS: 1;
  QUEUE_SLOTS: 2;
  REQUEST_DEPTH: 2;
  TX_DEPTH: 6;
  LINK_RESETS: 1;
  AGENT_RESETS: 0;
  KEEP_LINES: 0;
  SNOOP_TABLE: 0;
  REQUESTER_WRITES: true;
  CLEAN_DROPS: true;
  ANSWERS: (LINK_RESETS + 1) * LINES;

  -- Rules under test. Each variant in the Makefile flips one of them.
  SNOOP_AFTER_LAST_BEAT: true;
  RESEND_SURVIVES_SNOOP: true;
  KEEP_DATA_ANSWERS: true;
  GUARD_EVERY_COPYBACK: true;
  HOLD_BY_LINE: true;
  REPLACE_ONLY_PENDING: true;
  WAIT_FOR_OLD_ANSWERS: true;

  -- Changes for keep lines that wait behind snoops, off in release 1.0
  EARLY_KEPT_ACK: false;
  KEPT_ANSWERS_FIRST: false;
  HOME_ACK_SLOT: false;
  HOME_ACKS_FIRST: false;

type
  Line: scalarset(LINES);
  Tag: scalarset(TAGS);
  Value: enum { Fresh, Stale };
  Cache: enum { I, S, U, D };
  Op: enum { ReadShared, ReadUnique, CopyBack };
  Grant: enum { GrantShared, GrantUnique, GrantError };

  -- Fabric request channel (port register and skid buffer)
  Request: record
    op: Op;
    line: Line;
    data: Value;
  end;

  -- Tracker entry, with its read-data line and copy-back buffer line
  EntryState: enum { Free, Reading, ReadDone, CopyingBack };
  Entry: record
    state: EntryState;
    line: Line;
    unique: boolean;
    beat0: boolean;
    grant: Grant;
    data: Value;
    resend: boolean;
    cancelled: boolean;
    parked: boolean;
    parked_inv: boolean;
  end;

  -- Receive-queue word
  QueueKind: enum { QueueAck, QueueSnoop, QueueReadDone };
  QueueWord: record
    kind: QueueKind;
    tag: Tag;
    retained: boolean;
    early: boolean;
    line: Line;
    inv: boolean;
    grant: Grant;
  end;

  -- Snoop on its way to the L2
  SnoopOut: record
    line: Line;
    inv: boolean;
    hit: boolean;
    hit_tag: Tag;
  end;

  -- L2 answer held in the outstanding-snoop table
  Answer: record
    line: Line;
    data: boolean;
    value: Value;
    keep: boolean;
    hit: boolean;
    hit_tag: Tag;
    before: 0..REQUEST_DEPTH;
    old: boolean;
  end;

  -- Message toward the home
  TxKind: enum { TxRead, TxCopyBack, TxSnoopResp, TxSnoopRespData, TxCredit, TxSessionStart };
  TxWord: record
    kind: TxKind;
    tag: Tag;
    line: Line;
    unique: boolean;
    data: Value;
    resend: boolean;
    retained: boolean;
    keep: boolean;
    from_l2: boolean;
    count: 0..QUEUE_SLOTS;
  end;

  L2Line: record
    state: Cache;
    data: Value;
    reading: boolean;
    evicting: boolean;
  end;

  Retained: record
    valid: boolean;
    sent: boolean;
    data: Value;
  end;

  HomeReadState: enum { HomeIdle, HomeWaiting, HomeGranted };
  HomeRead: record
    state: HomeReadState;
    line: Line;
    unique: boolean;
    beat0_sent: boolean;
    data: Value;
    grant: Grant;
  end;

  Owner: enum { NoOwner, OwnerA, OwnerB };
  Want: enum { NoWant, WantShared, WantUnique };
  SnoopState: enum { NoSnoop, SnoopToSend, SnoopSent };
  HomeLine: record
    owner: Owner;
    a_sharer: boolean;
    b_sharer: boolean;
    memory: Value;
    b_want: Want;
    snoop: SnoopState;
    snoop_inv: boolean;
  end;

  Requester: record
    state: Cache;
    data: Value;
  end;

  Session: enum { SessionOpen, SessionStarting };

var
  -- L2 of this agent
  l2: array [Line] of L2Line;

  -- agent
  request: array [0..REQUEST_DEPTH-1] of Request;
  request_count: 0..REQUEST_DEPTH;
  entry: array [Tag] of Entry;
  read_return: array [0..TAGS-1] of Tag;
  return_count: 0..TAGS;
  queue: array [0..QUEUE_SLOTS-1] of QueueWord;
  queue_count: 0..QUEUE_SLOTS;
  snoop_out: array [0..LINES-1] of SnoopOut;
  snoop_out_count: 0..LINES;
  answer: array [0..ANSWERS-1] of Answer;
  answer_count: 0..ANSWERS;
  retained: array [Line] of Retained;
  read_credits: 0..READ_CREDITS;
  copyback_credits: 0..COPYBACK_CREDITS;
  freed_slots: 0..QUEUE_SLOTS;
  session: Session;
  resets_left: 0..LINK_RESETS;
  agent_resets_left: 0..AGENT_RESETS;
  home_errors: boolean;
  draining: boolean;

  -- link toward the home
  tx: array [0..TX_DEPTH-1] of TxWord;
  tx_count: 0..TX_DEPTH;

  -- home and the second requester
  home_line: array [Line] of HomeLine;
  home_read: array [Tag] of HomeRead;
  ack_owed: array [Tag] of boolean;
  ack_line: array [Tag] of Line;
  ack_owed_retained: array [Line] of boolean;
  home_credits: 0..QUEUE_SLOTS;
  link_up: boolean;
  requester: array [Line] of Requester;

-- FIFO helpers

procedure TxPush(word: TxWord);
begin
  assert tx_count < TX_DEPTH "transmit overflow";
  tx[tx_count] := word;
  tx_count := tx_count + 1;
end;

procedure TxPop();
begin
  for i: 0..TX_DEPTH-1 do
    if i + 1 < tx_count then tx[i] := tx[i+1]; end;
  end;
  tx_count := tx_count - 1;
  undefine tx[tx_count];
end;

procedure QueuePush(word: QueueWord);
begin
  assert queue_count < QUEUE_SLOTS "receive queue overflow";
  queue[queue_count] := word;
  queue_count := queue_count + 1;
end;

procedure QueuePop();
begin
  for i: 0..QUEUE_SLOTS-1 do
    if i + 1 < queue_count then queue[i] := queue[i+1]; end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure RequestPop();
begin
  for i: 0..REQUEST_DEPTH-1 do
    if i + 1 < request_count then request[i] := request[i+1]; end;
  end;
  request_count := request_count - 1;
  undefine request[request_count];
end;

procedure ReturnPush(t: Tag);
begin
  assert return_count < TAGS "read return overflow";
  read_return[return_count] := t;
  return_count := return_count + 1;
end;

procedure ReturnPop();
begin
  for i: 0..TAGS-1 do
    if i + 1 < return_count then read_return[i] := read_return[i+1]; end;
  end;
  return_count := return_count - 1;
  undefine read_return[return_count];
end;

procedure SnoopOutPush(l: Line; inv: boolean);
begin
  assert snoop_out_count < LINES "snoop output overflow";
  snoop_out[snoop_out_count].line := l;
  snoop_out[snoop_out_count].inv := inv;
  snoop_out[snoop_out_count].hit := false;
  undefine snoop_out[snoop_out_count].hit_tag;
  snoop_out_count := snoop_out_count + 1;
end;

procedure SnoopOutPop();
begin
  for i: 0..LINES-1 do
    if i + 1 < snoop_out_count then snoop_out[i] := snoop_out[i+1]; end;
  end;
  snoop_out_count := snoop_out_count - 1;
  undefine snoop_out[snoop_out_count];
end;

procedure AnswerRemove(n: 0..ANSWERS-1);
begin
  for i: 0..ANSWERS-1 do
    if i >= n & i + 1 < answer_count then answer[i] := answer[i+1]; end;
  end;
  answer_count := answer_count - 1;
  undefine answer[answer_count];
end;

procedure FreeEntry(t: Tag);
begin
  undefine entry[t];
  entry[t].state := Free;
end;

-- Message builders

procedure SendRead(t: Tag; l: Line; unique: boolean);
var word: TxWord;
begin
  undefine word;
  word.kind := TxRead;
  word.tag := t;
  word.line := l;
  word.unique := unique;
  TxPush(word);
end;

procedure SendCopyBack(t: Tag; l: Line; v: Value; resend: boolean);
var word: TxWord;
begin
  undefine word;
  word.kind := TxCopyBack;
  word.tag := t;
  word.line := l;
  word.data := v;
  word.resend := resend;
  word.retained := false;
  TxPush(word);
end;

procedure SendRetained(l: Line; v: Value);
var word: TxWord;
begin
  undefine word;
  word.kind := TxCopyBack;
  word.line := l;
  word.data := v;
  word.resend := true;
  word.retained := true;
  TxPush(word);
end;

procedure SendAnswer(l: Line; has_data: boolean; v: Value; keep: boolean; from_l2: boolean);
var word: TxWord;
begin
  undefine word;
  word.line := l;
  word.keep := keep;
  if has_data then
    word.kind := TxSnoopRespData;
    word.data := v;
    word.from_l2 := from_l2;
  else
    word.kind := TxSnoopResp;
  end;
  TxPush(word);
end;

procedure SendCredit(n: 0..QUEUE_SLOTS);
var word: TxWord;
begin
  undefine word;
  word.kind := TxCredit;
  word.count := n;
  TxPush(word);
end;

procedure SendSessionStart();
var word: TxWord;
begin
  undefine word;
  word.kind := TxSessionStart;
  TxPush(word);
end;

-- Queries

function LineActive(l: Line): boolean;
begin
  return (exists t: Tag do entry[t].state != Free & entry[t].line = l end)
         | (WAIT_FOR_OLD_ANSWERS
            & exists i: 0..ANSWERS-1 do i < answer_count & answer[i].old & answer[i].line = l end)
         | retained[l].valid;
end;

function SnoopOutstanding(l: Line): boolean;
begin
  return (exists i: 0..LINES-1 do i < snoop_out_count & snoop_out[i].line = l end)
         | (exists i: 0..ANSWERS-1 do i < answer_count & !answer[i].old & answer[i].line = l end)
         | (exists t: Tag do entry[t].state != Free & entry[t].parked & entry[t].line = l end);
end;

-- Keep lines hold the L2's answers with data until they leave link
-- transmit, and kept answers until their CopyBackAck.
function KeepLineFree(): boolean;
var used: 0..LINES + TX_DEPTH;
begin
  if KEEP_LINES = 0 then return true; end;
  used := 0;
  for l: Line do
    if retained[l].valid then used := used + 1; end;
  end;
  for i: 0..TX_DEPTH-1 do
    if i < tx_count & tx[i].kind = TxSnoopRespData & tx[i].from_l2 then used := used + 1; end;
  end;
  return used < KEEP_LINES;
end;

-- A kept answer may still arise or is waiting to be sent or acknowledged.
function KeptPending(): boolean;
begin
  return (exists l: Line do retained[l].valid end)
         | (exists i: 0..ANSWERS-1 do i < answer_count & answer[i].old end);
end;

function TrackerCopyBackCredit(): boolean;
begin
  if KEPT_ANSWERS_FIRST & KeptPending() then
    return copyback_credits > 1;
  end;
  return copyback_credits > 0;
end;

function HomeOwesAck(): boolean;
begin
  return (exists t: Tag do ack_owed[t] end) | (exists l: Line do ack_owed_retained[l] end);
end;

-- Slot credits that the home may spend on a snoop or a read-done
function HomeMaySpend(): boolean;
begin
  if HOME_ACKS_FIRST & HomeOwesAck() then return false; end;
  if HOME_ACK_SLOT then return home_credits > 1; end;
  return home_credits > 0;
end;

function TxHasCredit(): boolean;
begin
  return exists i: 0..TX_DEPTH-1 do i < tx_count & tx[i].kind = TxCredit end;
end;

-- A copy-back of the answer's line that was handed over before the
-- snoop's fab_snp transfer and has no entry yet holds the answer.
function AnswerHeld(n: 0..ANSWERS-1): boolean;
begin
  if answer[n].old then return false; end;
  if HOLD_BY_LINE then
    return exists k: 0..REQUEST_DEPTH-1 do
      k < answer[n].before & request[k].op = CopyBack & request[k].line = answer[n].line
    end;
  else
    return answer[n].before > 0;
  end;
end;

-- The outstanding-snoop table holds every snoop from S1 until the L2's
-- answer to it is taken and forwarded, and every parked snoop. Answers held
-- for a copy-back in front of R1 are left out of the count. The RTL holds at
-- most three, well below its eight entries, and one held answer would fill a
-- table of one entry by itself.
function TableRoom(): boolean;
var used: 0..LINES + ANSWERS + TAGS;
begin
  if SNOOP_TABLE = 0 then return true; end;
  used := snoop_out_count;
  for i: 0..ANSWERS-1 do
    if i < answer_count & !AnswerHeld(i) then used := used + 1; end;
  end;
  for t: Tag do
    if entry[t].state != Free & entry[t].state != CopyingBack & entry[t].parked then used := used + 1; end;
  end;
  return used < SNOOP_TABLE;
end;

-- Newest value bookkeeping. A write makes every other copy of the line stale.

procedure MakeStale(l: Line);
begin
  home_line[l].memory := Stale;
  if requester[l].state != I then requester[l].data := Stale; end;
  if l2[l].state != I | l2[l].evicting then l2[l].data := Stale; end;
  for t: Tag do
    if entry[t].state != Free & entry[t].line = l & !isundefined(entry[t].data) then
      entry[t].data := Stale;
    end;
    if home_read[t].state = HomeGranted & home_read[t].line = l then
      home_read[t].data := Stale;
    end;
  end;
  for i: 0..TX_DEPTH-1 do
    if i < tx_count & (tx[i].kind = TxCopyBack | tx[i].kind = TxSnoopRespData) & tx[i].line = l then
      tx[i].data := Stale;
    end;
  end;
  for i: 0..ANSWERS-1 do
    if i < answer_count & answer[i].data & answer[i].line = l then
      answer[i].value := Stale;
    end;
  end;
  for k: 0..REQUEST_DEPTH-1 do
    if k < request_count & request[k].op = CopyBack & request[k].line = l then
      request[k].data := Stale;
    end;
  end;
  if retained[l].valid then retained[l].data := Stale; end;
end;

function FreshCopy(l: Line): boolean;
begin
  return home_line[l].memory = Fresh
    | (requester[l].state != I & requester[l].data = Fresh)
    | ((l2[l].state != I | l2[l].evicting) & l2[l].data = Fresh)
    | (exists t: Tag do
         entry[t].state != Free & entry[t].line = l & !isundefined(entry[t].data) & entry[t].data = Fresh
       end)
    | (exists t: Tag do
         home_read[t].state = HomeGranted & home_read[t].line = l & home_read[t].data = Fresh
       end)
    | (exists i: 0..TX_DEPTH-1 do
         i < tx_count & (tx[i].kind = TxCopyBack | tx[i].kind = TxSnoopRespData)
         & tx[i].line = l & tx[i].data = Fresh
       end)
    | (exists i: 0..ANSWERS-1 do
         i < answer_count & answer[i].data & answer[i].line = l & answer[i].value = Fresh
       end)
    | (exists k: 0..REQUEST_DEPTH-1 do
         k < request_count & request[k].op = CopyBack & request[k].line = l & request[k].data = Fresh
       end)
    | (retained[l].valid & retained[l].data = Fresh);
end;

-- Home grants to the second requester

procedure GrantRequester(l: Line);
begin
  alias h: home_line[l] do
    assert h.memory = Fresh "second requester reads a stale line";
    if h.b_want = WantShared then
      requester[l].state := S;
      h.b_sharer := true;
      if h.owner = OwnerB then h.owner := NoOwner; end;
    else
      requester[l].state := U;
      h.owner := OwnerB;
      h.a_sharer := false;
      h.b_sharer := false;
    end;
    requester[l].data := h.memory;
    h.b_want := NoWant;
    h.snoop := NoSnoop;
    undefine h.snoop_inv;
  end;
end;

-- Link reset of the agent

procedure LinkReset();
var word: TxWord;
begin
  -- keep data answers that have not reached the home
  for i: 0..TX_DEPTH-1 do
    if i < tx_count & tx[i].kind = TxSnoopRespData & tx[i].from_l2 & KEEP_DATA_ANSWERS then
      assert !retained[tx[i].line].valid "second retained answer for a line";
      retained[tx[i].line].valid := true;
      retained[tx[i].line].sent := false;
      retained[tx[i].line].data := tx[i].data;
    end;
  end;
  for i: 0..TX_DEPTH-1 do undefine tx[i]; end;
  tx_count := 0;

  -- receive queue and snoops not yet at the L2
  for i: 0..QUEUE_SLOTS-1 do undefine queue[i]; end;
  queue_count := 0;
  for i: 0..LINES-1 do undefine snoop_out[i]; end;
  snoop_out_count := 0;
  for i: 0..ANSWERS-1 do
    if i < answer_count then answer[i].old := true; end;
  end;

  -- reads end, copy-backs wait for the new session
  for t: Tag do
    if entry[t].state = Reading then
      entry[t].state := ReadDone;
      entry[t].grant := GrantError;
      entry[t].parked := false;
      undefine entry[t].parked_inv;
      ReturnPush(t);
    elsif entry[t].state = ReadDone then
      entry[t].parked := false;
      undefine entry[t].parked_inv;
    elsif entry[t].state = CopyingBack then
      if entry[t].cancelled then
        FreeEntry(t);
      else
        entry[t].resend := true;
      end;
    end;
  end;
  for l: Line do
    if retained[l].valid then retained[l].sent := false; end;
  end;

  read_credits := READ_CREDITS;
  copyback_credits := COPYBACK_CREDITS;
  freed_slots := 0;
  session := SessionStarting;
  link_up := false;
  SendSessionStart();
end;

-- Agent reset, with the L2 and the link domain. The L2's dirty lines are
-- lost with it, so memory becomes the newest value of a line that has no
-- fresh copy left.
procedure AgentReset();
begin
  for l: Line do
    undefine l2[l];
    l2[l].state := I;
    l2[l].reading := false;
    l2[l].evicting := false;
    undefine retained[l];
    retained[l].valid := false;
  end;
  for t: Tag do FreeEntry(t); end;
  undefine request;
  request_count := 0;
  undefine read_return;
  return_count := 0;
  undefine queue;
  queue_count := 0;
  undefine snoop_out;
  snoop_out_count := 0;
  undefine answer;
  answer_count := 0;
  undefine tx;
  tx_count := 0;
  for l: Line do
    if !FreshCopy(l) then home_line[l].memory := Fresh; end;
  end;

  read_credits := READ_CREDITS;
  copyback_credits := COPYBACK_CREDITS;
  freed_slots := 0;
  session := SessionStarting;
  link_up := false;
  SendSessionStart();
end;

startstate "idle"
begin
  undefine l2;
  undefine request;
  undefine entry;
  undefine read_return;
  undefine queue;
  undefine snoop_out;
  undefine answer;
  undefine retained;
  undefine tx;
  undefine home_line;
  undefine home_read;
  undefine requester;
  for l: Line do
    l2[l].state := I;
    l2[l].reading := false;
    l2[l].evicting := false;
    retained[l].valid := false;
    home_line[l].owner := NoOwner;
    home_line[l].a_sharer := false;
    home_line[l].b_sharer := false;
    home_line[l].memory := Fresh;
    home_line[l].b_want := NoWant;
    home_line[l].snoop := NoSnoop;
    ack_owed_retained[l] := false;
    requester[l].state := I;
  end;
  for t: Tag do
    entry[t].state := Free;
    home_read[t].state := HomeIdle;
    ack_owed[t] := false;
    undefine ack_line[t];
  end;
  request_count := 0;
  return_count := 0;
  queue_count := 0;
  snoop_out_count := 0;
  answer_count := 0;
  tx_count := 0;
  read_credits := READ_CREDITS;
  copyback_credits := COPYBACK_CREDITS;
  freed_slots := 0;
  session := SessionOpen;
  resets_left := LINK_RESETS;
  agent_resets_left := AGENT_RESETS;
  home_errors := false;
  draining := false;
  home_credits := QUEUE_SLOTS;
  link_up := true;
end;

-- L2 of this agent

ruleset l: Line do

  rule "L2 sends ReadShared"
    !draining & l2[l].state = I & !l2[l].reading & !l2[l].evicting & request_count < REQUEST_DEPTH
  ==>
  begin
    request[request_count].op := ReadShared;
    request[request_count].line := l;
    request_count := request_count + 1;
    l2[l].reading := true;
  end;

  rule "L2 sends ReadUnique"
    !draining & (l2[l].state = I | l2[l].state = S) & !l2[l].reading & !l2[l].evicting
    & request_count < REQUEST_DEPTH
  ==>
  begin
    request[request_count].op := ReadUnique;
    request[request_count].line := l;
    request_count := request_count + 1;
    l2[l].reading := true;
  end;

  -- Raising fab_req_valid commits the L2 to the copy-back.
  rule "L2 starts a copy-back"
    !draining & l2[l].state = D & !l2[l].reading & !l2[l].evicting
  ==>
  begin
    l2[l].evicting := true;
  end;

  rule "L2 hands over the copy-back"
    l2[l].evicting & request_count < REQUEST_DEPTH
  ==>
  begin
    request[request_count].op := CopyBack;
    request[request_count].line := l;
    request[request_count].data := l2[l].data;
    request_count := request_count + 1;
    l2[l].evicting := false;
    l2[l].state := I;
    undefine l2[l].data;
  end;

  rule "L2 writes"
    !draining & (l2[l].state = U | l2[l].state = D) & !l2[l].evicting
  ==>
  begin
    MakeStale(l);
    l2[l].state := D;
    l2[l].data := Fresh;
  end;

  rule "L2 drops a clean line"
    !draining & CLEAN_DROPS & (l2[l].state = S | l2[l].state = U) & !l2[l].evicting
  ==>
  begin
    l2[l].state := I;
    undefine l2[l].data;
  end;

end;

-- The L2 takes a snoop and queues its answer at the fab_snp transfer.
rule "L2 takes a snoop"
  snoop_out_count > 0
==>
var
  l: Line;
  a: Answer;
begin
  l := snoop_out[0].line;
  undefine a;
  a.line := l;
  a.data := l2[l].state = D;
  if a.data then a.value := l2[l].data; end;
  if snoop_out[0].inv | l2[l].state = I then
    a.keep := false;
    l2[l].state := I;
    if !l2[l].evicting then undefine l2[l].data; end;
  else
    a.keep := true;
    l2[l].state := S;
  end;
  a.hit := snoop_out[0].hit;
  if a.hit then a.hit_tag := snoop_out[0].hit_tag; end;
  a.before := request_count;
  a.old := false;
  assert answer_count < ANSWERS "answer table overflow";
  answer[answer_count] := a;
  answer_count := answer_count + 1;
  SnoopOutPop();
end;

rule "L2 takes read data"
  return_count > 0
==>
var
  t: Tag;
  l: Line;
begin
  t := read_return[0];
  l := entry[t].line;
  assert l2[l].reading "read data for a line the L2 is not reading";
  l2[l].reading := false;
  if entry[t].grant != GrantError then
    assert entry[t].data = Fresh "L2 reads a stale line";
    l2[l].data := entry[t].data;
    if entry[t].grant = GrantUnique then
      l2[l].state := U;
    else
      l2[l].state := S;
    end;
  end;
  if entry[t].parked then
    SnoopOutPush(l, entry[t].parked_inv);
  end;
  FreeEntry(t);
  ReturnPop();
end;

-- Agent request side

ruleset t: Tag do
  rule "agent allocates"
    request_count > 0 & session = SessionOpen & entry[t].state = Free
    & !LineActive(request[0].line)
    & (request[0].op = CopyBack -> TrackerCopyBackCredit())
    & (request[0].op != CopyBack -> read_credits > 0)
  ==>
  var
    l: Line;
  begin
    l := request[0].line;
    entry[t].line := l;
    entry[t].parked := false;
    if request[0].op = CopyBack then
      entry[t].state := CopyingBack;
      entry[t].data := request[0].data;
      entry[t].resend := false;
      entry[t].cancelled := false;
      copyback_credits := copyback_credits - 1;
      SendCopyBack(t, l, request[0].data, false);

      -- R1 compare against snoops not yet answered
      for i: 0..LINES-1 do
        if i < snoop_out_count & snoop_out[i].line = l then
          snoop_out[i].hit := true;
          snoop_out[i].hit_tag := t;
        end;
      end;
      for i: 0..ANSWERS-1 do
        if i < answer_count & !answer[i].old & answer[i].line = l & answer[i].before > 0 then
          answer[i].hit := true;
          answer[i].hit_tag := t;
        end;
      end;
    else
      entry[t].state := Reading;
      entry[t].unique := request[0].op = ReadUnique;
      entry[t].beat0 := false;
      read_credits := read_credits - 1;
      SendRead(t, l, entry[t].unique);
    end;
    for i: 0..ANSWERS-1 do
      if i < answer_count & answer[i].before > 0 then
        answer[i].before := answer[i].before - 1;
      end;
    end;
    RequestPop();
  end;

  rule "agent resends a copy-back"
    entry[t].state = CopyingBack & entry[t].resend & session = SessionOpen & TrackerCopyBackCredit()
  ==>
  begin
    entry[t].resend := false;
    copyback_credits := copyback_credits - 1;
    SendCopyBack(t, entry[t].line, entry[t].data, true);
  end;
end;

ruleset l: Line do
  rule "agent resends a kept answer"
    retained[l].valid & !retained[l].sent & session = SessionOpen & copyback_credits > 0
  ==>
  begin
    retained[l].sent := true;
    copyback_credits := copyback_credits - 1;
    SendRetained(l, retained[l].data);
  end;
end;

-- Agent receive side (S1)

rule "agent takes a queue message"
  queue_count > 0 & (queue[0].kind = QueueSnoop -> TableRoom())
==>
var
  word: QueueWord;
  found: boolean;
  hit: Tag;
begin
  word := queue[0];
  QueuePop();
  freed_slots := freed_slots + 1;

  switch word.kind
  case QueueAck:
    if word.retained & word.early then
      -- skip, link receive has taken it
    elsif word.retained then
      assert retained[word.line].valid & retained[word.line].sent "unexpected CopyBackAck";
      undefine retained[word.line];
      retained[word.line].valid := false;
    else
      assert entry[word.tag].state = CopyingBack & !entry[word.tag].resend "unexpected CopyBackAck";
      if REPLACE_ONLY_PENDING then
        for i: 0..ANSWERS-1 do
          if i < answer_count & answer[i].hit & answer[i].hit_tag = word.tag then
            answer[i].hit := false;
            undefine answer[i].hit_tag;
          end;
        end;
        for i: 0..LINES-1 do
          if i < snoop_out_count & snoop_out[i].hit & snoop_out[i].hit_tag = word.tag then
            snoop_out[i].hit := false;
            undefine snoop_out[i].hit_tag;
          end;
        end;
      end;
      FreeEntry(word.tag);
    end;
    if !(word.retained & word.early) then
      copyback_credits := copyback_credits + 1;
    end;

  case QueueReadDone:
    assert entry[word.tag].state = Reading & entry[word.tag].beat0 "unexpected read-done";
    entry[word.tag].state := ReadDone;
    entry[word.tag].grant := word.grant;
    ReturnPush(word.tag);
    read_credits := read_credits + 1;

  case QueueSnoop:
    assert !SnoopOutstanding(word.line) "second snoop for a line";
    found := false;
    for t: Tag do
      if entry[t].state != Free & entry[t].line = word.line then
        found := true;
        hit := t;
      end;
    end;
    if !found then
      SnoopOutPush(word.line, word.inv);
    else
      alias e: entry[hit] do
        switch e.state
        case CopyingBack:
          SendAnswer(word.line, true, e.data, false, false);
          if word.inv & !RESEND_SURVIVES_SNOOP then e.cancelled := true; end;
        case Reading:
          if e.beat0 then
            -- snoop between the beats: counted and ordered after the read
            home_errors := true;
            e.parked := true;
            e.parked_inv := word.inv;
          else
            SnoopOutPush(word.line, word.inv);
          end;
        case ReadDone:
          e.parked := true;
          e.parked_inv := word.inv;
        end;
      end;
    end;
  end;
end;

-- Answers from the L2 leave in order unless held. With HOLD_BY_LINE an
-- answer may pass one that is held for a copy-back of another line.
ruleset n: 0..ANSWERS-1 do
  rule "agent forwards an answer"
    n < answer_count & !AnswerHeld(n)
    & (!answer[n].old -> session = SessionOpen)
    & (!HOLD_BY_LINE -> n = 0)
    & (HOLD_BY_LINE -> forall k: 0..ANSWERS-1 do k < n -> AnswerHeld(k) end)
    & (answer[n].data -> KeepLineFree())
  ==>
  var
    a: Answer;
  begin
    a := answer[n];
    AnswerRemove(n);
    if a.old then
      if a.data & KEEP_DATA_ANSWERS then
        assert !retained[a.line].valid "second retained answer for a line";
        retained[a.line].valid := true;
        retained[a.line].sent := false;
        retained[a.line].data := a.value;
      end;
    elsif a.data then
      SendAnswer(a.line, true, a.value, a.keep, true);
    elsif a.hit then
      assert entry[a.hit_tag].state = CopyingBack & entry[a.hit_tag].line = a.line
        "answer replaced from a buffer line that was reused";
      SendAnswer(a.line, true, entry[a.hit_tag].data, a.keep, false);
    elsif retained[a.line].valid then
      SendAnswer(a.line, true, retained[a.line].data, a.keep, false);
    else
      SendAnswer(a.line, false, Fresh, a.keep, false);
    end;
  end;
end;

rule "agent returns credits"
  freed_slots > 0 & session = SessionOpen & !TxHasCredit()
==>
begin
  SendCredit(freed_slots);
  freed_slots := 0;
end;

rule "link reset"
  !draining & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  LinkReset();
end;

rule "agent reset"
  !draining & agent_resets_left > 0
==>
begin
  agent_resets_left := agent_resets_left - 1;
  AgentReset();
end;

-- Home receive

rule "home takes a message"
  tx_count > 0
==>
var
  word: TxWord;
  write: boolean;
begin
  word := tx[0];
  TxPop();
  switch word.kind
  case TxRead:
    assert home_read[word.tag].state = HomeIdle "read on a busy tag";
    assert !exists t: Tag do home_read[t].state != HomeIdle & home_read[t].line = word.line end
      "two reads of one line at the home";
    assert !exists t: Tag do ack_owed[t] & ack_line[t] = word.line end
      "read of a line whose copy-back is not acknowledged";
    home_read[word.tag].state := HomeWaiting;
    home_read[word.tag].line := word.line;
    home_read[word.tag].unique := word.unique;

  case TxCopyBack:
    assert !exists t: Tag do home_read[t].state != HomeIdle & home_read[t].line = word.line end
      "copy-back and read of one line at the home";
    alias h: home_line[word.line] do
      if word.resend | GUARD_EVERY_COPYBACK then
        write := h.owner = OwnerA;
      else
        write := true;
      end;
      if write then
        h.memory := word.data;
      end;
      if h.owner = OwnerA then
        h.owner := NoOwner;
        h.a_sharer := false;
      end;
    end;
    if word.retained then
      assert !ack_owed_retained[word.line] "second copy-back of a kept answer";
      ack_owed_retained[word.line] := true;
    else
      assert !ack_owed[word.tag] "copy-back on a busy tag";
      ack_owed[word.tag] := true;
      ack_line[word.tag] := word.line;
    end;

  case TxSnoopResp, TxSnoopRespData:
    alias h: home_line[word.line] do
      assert h.snoop = SnoopSent "unexpected snoop response";
      if word.kind = TxSnoopRespData then
        h.memory := word.data;
      end;
      if h.owner = OwnerA then h.owner := NoOwner; end;
      h.a_sharer := word.keep;
      assert !(h.snoop_inv & word.keep) "agent keeps a copy after an invalidating snoop";
      GrantRequester(word.line);
    end;

  case TxCredit:
    assert home_credits + word.count <= QUEUE_SLOTS "credit return beyond the queue";
    home_credits := home_credits + word.count;

  case TxSessionStart:
    for t: Tag do
      undefine home_read[t];
      home_read[t].state := HomeIdle;
      ack_owed[t] := false;
      undefine ack_line[t];
    end;
    for l: Line do
      ack_owed_retained[l] := false;
      if home_line[l].snoop = SnoopSent then home_line[l].snoop := SnoopToSend; end;
    end;
    home_credits := 0;
    link_up := true;

    -- SessionAck opens the session, and the agent grants its slots
    assert session = SessionStarting "unexpected SessionAck";
    session := SessionOpen;
    SendCredit(QUEUE_SLOTS);
  end;
end;

-- Home send

ruleset t: Tag do

  rule "home grants a read"
    home_read[t].state = HomeWaiting & home_line[home_read[t].line].snoop = NoSnoop & link_up
  ==>
  var
    l: Line;
  begin
    l := home_read[t].line;
    alias h: home_line[l] do
      if h.owner = OwnerB then
        if requester[l].state = D then h.memory := requester[l].data; end;
        if home_read[t].unique | requester[l].state = I then
          requester[l].state := I;
          undefine requester[l].data;
          h.b_sharer := false;
        else
          requester[l].state := S;
          h.b_sharer := true;
        end;
        h.owner := NoOwner;
      elsif home_read[t].unique & h.b_sharer then
        requester[l].state := I;
        undefine requester[l].data;
        h.b_sharer := false;
      end;
      if home_read[t].unique then
        h.owner := OwnerA;
        h.a_sharer := false;
        home_read[t].grant := GrantUnique;
      else
        if h.owner = OwnerA then h.owner := NoOwner; end;
        h.a_sharer := true;
        home_read[t].grant := GrantShared;
      end;
      home_read[t].data := h.memory;
    end;
    home_read[t].state := HomeGranted;
    home_read[t].beat0_sent := false;
  end;

  rule "home sends ReadData beat 0"
    home_read[t].state = HomeGranted & !home_read[t].beat0_sent & link_up
  ==>
  begin
    assert entry[t].state = Reading & entry[t].line = home_read[t].line & !entry[t].beat0
      "unexpected ReadData beat 0";
    entry[t].beat0 := true;
    entry[t].data := home_read[t].data;
    home_read[t].beat0_sent := true;
  end;

  rule "home sends ReadData beat 1"
    home_read[t].state = HomeGranted & home_read[t].beat0_sent & HomeMaySpend() & link_up
  ==>
  var
    word: QueueWord;
  begin
    entry[t].data := home_read[t].data;
    undefine word;
    word.kind := QueueReadDone;
    word.tag := t;
    word.grant := home_read[t].grant;
    QueuePush(word);
    home_credits := home_credits - 1;
    undefine home_read[t];
    home_read[t].state := HomeIdle;
  end;

  rule "home sends CopyBackAck"
    ack_owed[t] & home_credits > 0 & link_up
  ==>
  var
    word: QueueWord;
  begin
    undefine word;
    word.kind := QueueAck;
    word.tag := t;
    word.retained := false;
    word.early := false;
    QueuePush(word);
    home_credits := home_credits - 1;
    ack_owed[t] := false;
    undefine ack_line[t];
  end;

end;

ruleset l: Line do

  rule "home acknowledges a kept answer"
    ack_owed_retained[l] & home_credits > 0 & link_up
  ==>
  var
    word: QueueWord;
  begin
    undefine word;
    word.kind := QueueAck;
    word.retained := true;
    word.line := l;
    word.early := EARLY_KEPT_ACK;
    QueuePush(word);

    -- free the keep line at link receive, whatever stands ahead in the queue
    if EARLY_KEPT_ACK then
      assert retained[l].valid & retained[l].sent "unexpected CopyBackAck";
      undefine retained[l];
      retained[l].valid := false;
      copyback_credits := copyback_credits + 1;
    end;
    home_credits := home_credits - 1;
    ack_owed_retained[l] := false;
  end;

  rule "home sends a snoop"
    home_line[l].snoop = SnoopToSend & HomeMaySpend() & link_up
    & (SNOOP_AFTER_LAST_BEAT ->
         !exists t: Tag do home_read[t].state = HomeGranted & home_read[t].line = l end)
  ==>
  var
    word: QueueWord;
  begin
    undefine word;
    word.kind := QueueSnoop;
    word.line := l;
    word.inv := home_line[l].snoop_inv;
    QueuePush(word);
    home_credits := home_credits - 1;
    home_line[l].snoop := SnoopSent;
  end;

  -- Second requester, served by the home in one step except for snoops to this agent

  rule "requester asks for a shared copy"
    !draining & requester[l].state = I & home_line[l].b_want = NoWant
  ==>
  begin
    home_line[l].b_want := WantShared;
  end;

  rule "requester asks for a unique copy"
    !draining & (requester[l].state = I | requester[l].state = S) & home_line[l].b_want = NoWant
  ==>
  begin
    home_line[l].b_want := WantUnique;
  end;

  rule "home serves the requester"
    home_line[l].b_want != NoWant & home_line[l].snoop = NoSnoop
  ==>
  begin
    alias h: home_line[l] do
      if h.b_want = WantShared & h.owner = OwnerA then
        h.snoop := SnoopToSend;
        h.snoop_inv := false;
      elsif h.b_want = WantUnique & (h.owner = OwnerA | h.a_sharer) then
        h.snoop := SnoopToSend;
        h.snoop_inv := true;
      else
        GrantRequester(l);
      end;
    end;
  end;

  rule "requester writes"
    !draining & REQUESTER_WRITES & (requester[l].state = U | requester[l].state = D) & home_line[l].b_want = NoWant
  ==>
  begin
    MakeStale(l);
    requester[l].state := D;
    requester[l].data := Fresh;
  end;

  rule "requester evicts"
    !draining & REQUESTER_WRITES & requester[l].state = D & home_line[l].b_want = NoWant
  ==>
  begin
    home_line[l].memory := requester[l].data;
    if home_line[l].owner = OwnerB then home_line[l].owner := NoOwner; end;
    home_line[l].b_sharer := false;
    requester[l].state := I;
    undefine requester[l].data;
  end;

  rule "requester drops a clean line"
    !draining & CLEAN_DROPS & (requester[l].state = S | requester[l].state = U) & home_line[l].b_want = NoWant
  ==>
  begin
    requester[l].state := I;
    undefine requester[l].data;
  end;

end;

-- Properties

invariant "never two owners"
  forall l: Line do
    !((l2[l].state = U | l2[l].state = D) & (requester[l].state = U | requester[l].state = D))
  end;

invariant "no sharer beside an owner"
  forall l: Line do
    ((l2[l].state = U | l2[l].state = D) -> requester[l].state = I)
    & ((requester[l].state = U | requester[l].state = D) -> l2[l].state = I)
  end;

invariant "newest value kept"
  forall l: Line do FreshCopy(l) end;

invariant "home rules kept"
  SNOOP_AFTER_LAST_BEAT -> !home_errors;

-- Stopping new work must always lead to an idle state, so the checker runs
-- with stuck-state detection and an idle state keeps one rule enabled.
function Idle(): boolean;
begin
  return
  request_count = 0 & return_count = 0 & queue_count = 0 & snoop_out_count = 0
  & answer_count = 0 & tx_count = 0 & session = SessionOpen
  & (forall t: Tag do entry[t].state = Free & home_read[t].state = HomeIdle & !ack_owed[t] end)
  & (forall l: Line do
       !retained[l].valid & !l2[l].reading & !l2[l].evicting
       & home_line[l].b_want = NoWant & home_line[l].snoop = NoSnoop
     end);
end;

rule "stop new work"
  !draining
==>
begin
  draining := true;
end;

rule "idle"
  draining & Idle()
==>
begin
end;

-- Scenarios that the run must reach

cover "snoop parked on a read"
  exists t: Tag do entry[t].state != Free & entry[t].state != CopyingBack & entry[t].parked end;

cover "snoop answered from a copy-back entry"
  exists i: 0..TX_DEPTH-1 do i < tx_count & tx[i].kind = TxSnoopRespData & !tx[i].from_l2 end;

cover "answer held for a copy-back"
  exists n: 0..ANSWERS-1 do n < answer_count & AnswerHeld(n) end;

cover "answer to be replaced from the buffer"
  exists n: 0..ANSWERS-1 do n < answer_count & answer[n].hit & !answer[n].data end;

cover "snoop passes a read that waits at the home"
  exists i: 0..LINES-1 do
    i < snoop_out_count & exists t: Tag do
      entry[t].state = Reading & entry[t].line = snoop_out[i].line & home_read[t].state = HomeWaiting
    end
  end;

cover "copy-back sent after the L2 answered with data"
  exists i: 0..TX_DEPTH-1 do
    i < tx_count & tx[i].kind = TxCopyBack & !tx[i].resend
    & home_line[tx[i].line].owner != OwnerA
  end;

-- These need link resets.

cover "read ended by a link reset"
  LINK_RESETS > 0 -> exists t: Tag do entry[t].state = ReadDone & entry[t].grant = GrantError end;

cover "copy-back sent again"
  LINK_RESETS > 0 -> exists i: 0..TX_DEPTH-1 do i < tx_count & tx[i].kind = TxCopyBack & tx[i].resend end;

cover "kept answer sent again"
  LINK_RESETS > 0 -> exists l: Line do retained[l].valid & retained[l].sent end;

cover "old answer taken after the reset"
  LINK_RESETS > 0 -> exists n: 0..ANSWERS-1 do n < answer_count & answer[n].old & session = SessionOpen end;

-- These need the bounds on keep lines and the outstanding-snoop table.

cover "answer with data waits for a keep line"
  KEEP_LINES > 0 & LINES > 1 -> exists n: 0..ANSWERS-1 do n < answer_count & answer[n].data end & !KeepLineFree();

cover "snoop waits for a table entry"
  SNOOP_TABLE > 0 -> queue_count > 0 & queue[0].kind = QueueSnoop & !TableRoom();

cover "kept answer acknowledged at link receive"
  EARLY_KEPT_ACK -> exists i: 0..QUEUE_SLOTS-1 do i < queue_count & queue[i].kind = QueueAck & queue[i].early end;

cover "kept answer after an agent reset"
  AGENT_RESETS > 0 -> agent_resets_left = 0 & exists l: Line do retained[l].valid end;
