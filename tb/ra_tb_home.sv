// Testbench home agent model

module ra_tb_home
  import ra_tb_pkg::*;
(
  input  logic         clk,
  input  logic         settled,
  input  logic         lnk_tx_valid,
  output logic         lnk_tx_ready,
  input  logic [319:0] lnk_tx_flit,
  output logic         lnk_rx_valid,
  output logic [319:0] lnk_rx_flit,
  output logic         session_open
);

  // Directory states of this agent
  localparam int NONE   = 0;
  localparam int SHARER = 1;
  localparam int OWNER  = 2;

  // Session states
  localparam int CLOSED   = 0;
  localparam int STARTING = 1;
  localparam int OPEN     = 2;

  // Queued slot kinds
  localparam int SLOT_ACK   = 0;
  localparam int SLOT_SNOOP = 1;

  // Settings
  longint period_ps            = 714;
  int     next_read_limit      = 64;
  int     next_copy_back_limit = 64;
  int     delay_min            = 4;
  int     delay_max            = 4;
  bit     hold_reads           = 0;
  bit     hold_acks            = 0;
  int     ready_percent        = 100;
  int     credit_delay         = 0;
  int     session_ack_delay    = 4;
  int     unique_percent       = 0;
  bit     error_next           = 0;
  longint read_offset_ps       = -1;
  longint ack_offset_ps        = -1;
  int     pack_cycles          = 6;
  int     snoop_percent        = 0;
  int     invalidate_percent   = 50;
  addr_t  snoop_pool[$];
  bit     slot_spread          = 0;
  bit     interleave           = 0;
  bit     serve_random         = 0;
  bit     hold_ack_line[addr_t];
  bit     resend_snoops        = 1;
  int     resend_snoop_wait    = 0;
  addr_t  between_line[$];
  bit     hold_beat1           = 0;
  bit     ack_reserve          = 0;

  // Session and credits
  int session_state   = CLOSED;
  int sessions        = 0;
  int ack_cycle       = 0;
  int link_cycle      = 0;
  int read_limit      = 64;
  int copy_back_limit = 64;
  int credits         = 0;
  typedef struct {
    int count;
    int usable;
  } grant_t;
  grant_t grants[$];

  // Transactions by tag
  typedef struct {
    bit         active;
    bit         is_read;
    logic [1:0] opcode;
    addr_t      addr;
    int         index;
    longint     due_ps;
    logic [1:0] grant;
    beat_t      beat0;
    beat_t      beat1;
  } transaction_t;

  transaction_t transactions[MAX_ENTRIES];
  int read_wait[$];
  int ack_wait[$];
  int reads_out = 0;
  int copy_backs_out = 0;
  int line_tag[addr_t];
  int read_release = 0;
  int ack_release = 0;

  // The first flit of a data pair
  bit    pair_open = 0;
  flit_t pair_first = '0;

  // Outgoing
  typedef struct {
    int tag;
    bit beat;
  } data_job_t;

  typedef struct {
    slot_t slot;
    int    tag;
    int    kind;
    int    since;
  } slot_job_t;

  typedef struct {
    flit_t  flit;
    int     cost;
    longint not_before_ps;
  } raw_job_t;

  typedef struct {
    logic [3:0] pattern;
    logic [3:0] snoops;
    addr_t      lines[4];
  } pattern_job_t;

  data_job_t    data_jobs[$];
  slot_job_t    slot_jobs[$];
  raw_job_t     raw_jobs[$];
  pattern_job_t pattern_jobs[$];
  int           half_read[addr_t];
  bit           ready_now = 1;

  // Snoops
  typedef struct {
    bit    active;
    addr_t addr;
    bit    invalidate;
    int    index;
  } snoop_entry_t;

  typedef struct {
    addr_t addr;
    bit    invalidate;
    int    not_before;
  } snoop_request_t;

  snoop_entry_t   snoop_table[SNOOP_TAGS];
  int             snoop_on_line[addr_t];
  snoop_request_t snoop_requests[$];
  int             next_snoop_tag = 0;

  // Memory and directory
  beat_t memory0[addr_t];
  beat_t memory1[addr_t];
  int    directory[addr_t];

  // Tallies and times
  int     flits_in = 0;
  int     flits_out = 0;
  int     reads_in = 0;
  int     copy_backs_in = 0;
  int     resends_in = 0;
  int     answers_in = 0;
  int     acks_out = 0;
  int     snoops_out = 0;
  int     read_data_out = 0;
  int     resent_line[addr_t];
  longint open_ps = 0;
  longint last_beat0_ps = 0;
  longint last_snoop_ps = 0;
  longint beat1_ps[addr_t];
  bit     ack_trips_on = 0;
  longint ack_trips_ps[$];
  longint answer_in_ps[addr_t];
  bit     answer_had_data[addr_t];
  longint copy_back_in_ps[addr_t];
  longint ack_out_ps[addr_t];
  bit     copy_back_written[addr_t];
  addr_t  between_due[$];
  bit     breaking_rule = 0;

  assign session_open = session_state == OPEN;

  initial begin
    lnk_tx_ready = 1;
    lnk_rx_valid = 0;
    lnk_rx_flit  = '0;
    for (int tag = 0; tag < MAX_ENTRIES; tag++)
      transactions[tag].active = 0;
    for (int tag = 0; tag < SNOOP_TAGS; tag++)
      snoop_table[tag].active = 0;
  end

  always @(negedge clk)
    link_cycle++;

  // Queries and requests of the tests
  function automatic int directory_of(addr_t addr);
    return directory.exists(addr) ? directory[addr] : NONE;
  endfunction

  function automatic bit names_owner(addr_t addr);
    return directory_of(addr) == OWNER;
  endfunction

  function automatic bit names_sharer(addr_t addr);
    return directory_of(addr) == SHARER;
  endfunction

  function automatic void set_owner(addr_t addr);
    directory[addr] = OWNER;
  endfunction

  function automatic int tag_of_line(addr_t addr);
    return line_tag.exists(addr) ? line_tag[addr] : -1;
  endfunction

  function automatic bit snoop_pending(addr_t addr);
    if (snoop_on_line.exists(addr))
      return 1;
    foreach (snoop_requests[k])
      if (snoop_requests[k].addr == addr)
        return 1;
    return 0;
  endfunction

  function automatic int snoops_active();
    int count = snoop_requests.size();
    for (int tag = 0; tag < SNOOP_TAGS; tag++)
      count += snoop_table[tag].active;
    return count;
  endfunction

  function automatic bit quiet();
    return reads_out == 0 && copy_backs_out == 0 && data_jobs.size() == 0 && slot_jobs.size() == 0 &&
           raw_jobs.size() == 0 && pattern_jobs.size() == 0 && snoops_active() == 0 && !pair_open;
  endfunction

  // Slots granted to the home, in hand or still in their credit delay
  function automatic int slots_held();
    int held = credits;
    foreach (grants[k])
      held += grants[k].count;
    return held;
  endfunction

  function automatic void send_snoop(addr_t addr, bit invalidate, int not_before = 0);
    snoop_requests.push_back('{addr, invalidate, not_before});
  endfunction

  // A flit outside the home rules, sent from the first link edge at or after not_before_ps
  function automatic void inject(flit_t flit, int cost = 0, longint not_before_ps = 0);
    raw_jobs.push_back('{flit, cost, not_before_ps});
  endfunction

  // One slot flit with messages in the slots of pattern, snoops where the
  // snoops bit is set and acknowledgements of held copy-backs elsewhere
  function automatic void send_pattern(logic [3:0] pattern, logic [3:0] snoops, addr_t lines[4]);
    pattern_job_t job;
    job.pattern = pattern;
    job.snoops  = snoops;
    job.lines   = lines;
    pattern_jobs.push_back(job);
  endfunction

  function automatic void release_reads(int count);
    read_release += count;
  endfunction

  // Take a held acknowledgement out of the queue for a test to send itself
  function automatic slot_t ack_now(int tag);
    foreach (ack_wait[k])
      if (ack_wait[k] == tag) begin
        ack_wait.delete(k);
        break;
      end
    slot_sent('{copy_back_ack_slot(tag), tag, SLOT_ACK, link_cycle});
    return copy_back_ack_slot(tag);
  endfunction

  function automatic void release_acks(int count);
    ack_release += count;
  endfunction

  // Memory
  function automatic beat_t memory(addr_t addr, bit beat);
    if (beat)
      return memory1.exists(addr) ? memory1[addr] : line_beat(addr, 0, 1);
    return memory0.exists(addr) ? memory0[addr] : line_beat(addr, 0, 0);
  endfunction

  function automatic void write_memory(addr_t addr, beat_t beat0, beat_t beat1, string source);
    ra_tb_reference::memory_written(addr, beat0, beat1, source);
    memory0[addr] = beat0;
    memory1[addr] = beat1;
  endfunction

  function automatic longint due_time(int index, longint offset_ps);
    if (offset_ps >= 0 && index >= 0)
      return ra_tb_reference::requests[index].time_ps + offset_ps;
    return now_ps() + longint'($urandom_range(delay_min, delay_max)) * period_ps;
  endfunction

  // Session start drops every transaction of the old session, and queues
  // again each snoop whose answer has not arrived
  function automatic void start_session();
    sessions++;
    session_state = STARTING;
    ack_cycle     = link_cycle + session_ack_delay;
    if (resend_snoops)
      for (int tag = 0; tag < SNOOP_TAGS; tag++)
        if (snoop_table[tag].active)
          snoop_requests.push_back('{snoop_table[tag].addr, snoop_table[tag].invalidate, ack_cycle + resend_snoop_wait});
    for (int tag = 0; tag < MAX_ENTRIES; tag++)
      transactions[tag].active = 0;
    for (int tag = 0; tag < SNOOP_TAGS; tag++)
      snoop_table[tag].active = 0;
    read_wait.delete();
    ack_wait.delete();
    data_jobs.delete();
    slot_jobs.delete();
    pattern_jobs.delete();
    line_tag.delete();
    half_read.delete();
    snoop_on_line.delete();
    grants.delete();
    reads_out       = 0;
    copy_backs_out  = 0;
    pair_open       = 0;
    credits         = 0;
    read_limit      = next_read_limit;
    copy_back_limit = next_copy_back_limit;
    ra_tb_reference::session_started();
  endfunction

  function automatic bit tag_usable(int tag, string name, addr_t addr, bit resend = 0);
    // A resent CopyBack may carry a kept snoop answer under a tag above the tracker's
    if (counted(tag >= (resend ? MAX_ENTRIES : entries))) begin
      fail($sformatf("%s uses tag %0d, outside the %0d tracker entries", name, tag, entries));
      return 0;
    end
    if (counted(transactions[tag].active)) begin
      fail($sformatf("%s uses tag %0d, which line 0x%0h still holds at the home", name, tag, transactions[tag].addr));
      return 0;
    end
    if (counted(line_tag.exists(addr)))
      fail($sformatf("%s reached the home while tag %0d of the same line is outstanding", name, line_tag[addr]));
    return 1;
  endfunction

  // Received messages
  function automatic void read_request(slot_t slot);
    int tag;
    addr_t addr;
    int index;
    logic [1:0] opcode;
    string name;
    tag    = slot[11:4];
    addr   = slot[59:14];
    opcode = slot[3:0] == MSG_READ_UNIQUE ? OP_READ_UNIQUE : OP_READ_SHARED;
    name   = $sformatf("%s of line 0x%0h", type_name(slot[3:0]), addr);
    reads_in++;
    if (counted(slot[13:12] != 0 || slot[67] != 0 || slot[79:74] != 0))
      fail($sformatf("%s has unused bits set", name));
    if (counted(slot[66:60] != tag[6:0] || tag >= 128))
      fail($sformatf("%s names read-data line %0d with tag %0d", name, slot[66:60], tag));
    if (!tag_usable(tag, name, addr))
      return;
    if (counted(reads_out >= read_limit))
      fail($sformatf("%s makes %0d reads outstanding at the home, over READ_CREDITS %0d", name, reads_out + 1, read_limit));
    index = ra_tb_reference::home_request(opcode, addr, slot[73:68], 1, 0, tag);
    transactions[tag] = '{1'b1, 1'b1, opcode, addr, index, due_time(index, read_offset_ps), 2'd0, '0, '0};
    line_tag[addr] = tag;
    reads_out++;
    read_wait.push_back(tag);
  endfunction

  function automatic void copy_back(flit_t first, flit_t second);
    bit resend;
    int tag;
    addr_t addr;
    int index;
    string name;
    resend = first[5];
    tag    = first[13:6];
    addr   = first[61:16];
    name   = $sformatf("%sCopyBack of line 0x%0h", choose(resend, "resent ", ""), addr);
    copy_backs_in++;
    if (counted(first[15:14] != 0 || first[63:62] != 0))
      fail($sformatf("%s has unused header bits set", name));
    if (!tag_usable(tag, name, addr, resend))
      return;
    if (counted(copy_backs_out >= copy_back_limit))
      fail($sformatf("%s makes %0d copy-backs outstanding at the home, over COPYBACK_CREDITS %0d", name, copy_backs_out + 1, copy_back_limit));
    if (resend) begin
      resends_in++;
      resent_line[addr] = resent_line.exists(addr) ? resent_line[addr] + 1 : 1;
    end
    index = ra_tb_reference::home_request(OP_COPY_BACK, addr, '0, 0, resend, tag);
    if (index >= 0) begin
      int unsigned line_version;
      line_version = ra_tb_reference::requests[index].version;
      if (counted(first[319:64] != line_beat(addr, line_version, 0) || second[319:64] != line_beat(addr, line_version, 1)))
        fail($sformatf("%s does not carry the L2's version %0d", name, line_version));
    end
    // A CopyBack that reaches the home after a snoop took the line must not
    // write, since the line may have moved on
    copy_back_in_ps[addr] = now_ps();
    copy_back_written[addr] = directory_of(addr) == OWNER;
    if (directory_of(addr) == OWNER) begin
      write_memory(addr, first[319:64], second[319:64], name);
      directory[addr] = NONE;
    end
    transactions[tag] = '{1'b1, 1'b0, OP_COPY_BACK, addr, index, due_time(index, ack_offset_ps), 2'd0, '0, '0};
    line_tag[addr] = tag;
    copy_backs_out++;
    ack_wait.push_back(tag);
  endfunction

  function automatic void settle_snoop(int tag, logic [1:0] state);
    addr_t addr;
    addr = snoop_table[tag].addr;
    if (state == 2'd0)
      directory[addr] = NONE;
    else
      directory[addr] = SHARER;
    ra_tb_reference::check_current(addr, "when the snoop answer arrives");
    snoop_table[tag].active = 0;
    snoop_on_line.delete(addr);
  endfunction

  function automatic void snoop_response(slot_t slot);
    int tag;
    logic [1:0] state;
    tag   = slot[11:4];
    state = slot[13:12];
    answers_in++;
    if (counted(slot[79:14] != 0))
      fail($sformatf("SnoopResp for snoop tag %0d has unused bits set", tag));
    if (counted(!snoop_table[tag].active)) begin
      fail($sformatf("SnoopResp for snoop tag %0d, which is not outstanding", tag));
      return;
    end
    if (counted(state > 2'd1))
      fail($sformatf("SnoopResp for snoop tag %0d gives state %0d", tag, state));
    ra_tb_reference::snoop_answered(snoop_table[tag].index, 0, state);
    answer_in_ps[snoop_table[tag].addr] = now_ps();
    answer_had_data[snoop_table[tag].addr] = 0;
    settle_snoop(tag, state);
  endfunction

  function automatic void snoop_response_data(flit_t first, flit_t second);
    int tag;
    logic [1:0] state;
    addr_t addr;
    tag   = first[13:6];
    state = first[15:14];
    addr  = first[61:16];
    answers_in++;
    if (counted(first[5] || first[63:62] != 0))
      fail($sformatf("SnoopRespData of line 0x%0h has unused header bits set", addr));
    if (counted(!snoop_table[tag].active)) begin
      fail($sformatf("SnoopRespData for snoop tag %0d of line 0x%0h, which is not outstanding", tag, addr));
      return;
    end
    if (counted(addr != snoop_table[tag].addr))
      fail($sformatf("SnoopRespData for snoop tag %0d names line 0x%0h, the snoop was for 0x%0h", tag, addr, snoop_table[tag].addr));
    if (counted(state > 2'd1))
      fail($sformatf("SnoopRespData for snoop tag %0d gives state %0d", tag, state));
    write_memory(snoop_table[tag].addr, first[319:64], second[319:64], $sformatf("SnoopRespData of line 0x%0h", addr));
    ra_tb_reference::snoop_answered(snoop_table[tag].index, 1, state);
    answer_in_ps[addr] = now_ps();
    answer_had_data[addr] = 1;
    settle_snoop(tag, state);
  endfunction

  function automatic void credit_return(slot_t slot);
    int count;
    int held;
    count = slot[10:4];
    if (counted(slot[79:11] != 0))
      fail("CreditReturn has unused bits set");
    if (counted(count < 1 || count > QUEUE_SLOTS))
      fail($sformatf("CreditReturn of %0d slots", count));
    grants.push_back('{count, link_cycle + credit_delay});
    held = credits;
    foreach (grants[k])
      held += grants[k].count;
    if (counted(held > QUEUE_SLOTS))
      fail($sformatf("the agent has granted %0d receive-queue slots that the home holds, more than %0d", held, QUEUE_SLOTS));
  endfunction

  function automatic string flit_text(flit_t flit);
    string text;
    if (is_data_type(flit[3:0]))
      return $sformatf("%s beat %0d tag %0d%s line 0x%0h", type_name(flit[3:0]), flit[4], flit[13:6],
                       choose(flit[5], " resend", ""), flit[61:16]);
    text = "slots";
    for (int index = 0; index < 4; index++) begin
      slot_t slot;
      slot = flit_slot(flit, index);
      if (slot[3:0] == MSG_EMPTY)
        text = {text, " -"};
      else if (slot[3:0] == MSG_CREDIT_RETURN)
        text = {text, $sformatf(" CreditReturn(%0d)", slot[10:4])};
      else if (slot[3:0] == MSG_SESSION_START || slot[3:0] == MSG_SESSION_ACK)
        text = {text, " ", type_name(slot[3:0])};
      else
        text = {text, $sformatf(" %s(tag %0d line 0x%0h)", type_name(slot[3:0]), slot[11:4], slot[59:14])};
    end
    return text;
  endfunction

  function automatic string describe();
    return $sformatf("home: session state %0d, %0d credits, %0d reads and %0d copy-backs outstanding, %0d reads and %0d acknowledgements waiting, %0d data and %0d slot jobs, %0d snoops active, pair open %0d",
                     session_state, credits, reads_out, copy_backs_out, read_wait.size(), ack_wait.size(), data_jobs.size(), slot_jobs.size(), snoops_active(), pair_open);
  endfunction

  function automatic void receive(flit_t flit);
    logic [3:0] kind;
    kind = flit[3:0];
    flits_in++;
    note($sformatf("lnk_tx    %s", flit_text(flit)));
    if (pair_open) begin
      pair_open = 0;
      // SessionStart after a first beat is a reset that cut the pair, and the home drops it
      if (kind == MSG_SESSION_START)
        note($sformatf("%s beat 0 of tag %0d dropped by SessionStart", type_name(pair_first[3:0]), pair_first[13:6]));
      else if (holds(kind == pair_first[3:0] && flit[4] && flit[63:5] == pair_first[63:5])) begin
        if (kind == MSG_COPY_BACK)
          copy_back(pair_first, flit);
        else
          snoop_response_data(pair_first, flit);
        return;
      end
      else
        fail($sformatf("%s beat 0 of tag %0d is followed by %s, not by its beat 1", type_name(pair_first[3:0]), pair_first[13:6], type_name(kind)));
    end
    if (counted(session_state != OPEN && !(kind == MSG_SESSION_START))) begin
      fail($sformatf("the agent sent %s before SessionAck", type_name(kind)));
      return;
    end
    if (is_data_type(kind)) begin
      if (counted(kind == MSG_READ_DATA))
        fail("the agent sent ReadData");
      else if (counted(flit[4]))
        fail($sformatf("%s beat 1 of tag %0d without its beat 0", type_name(kind), flit[13:6]));
      else begin
        pair_open  = 1;
        pair_first = flit;
      end
      return;
    end
    for (int index = 0; index < 4; index++) begin
      slot_t slot;
      slot = flit_slot(flit, index);
      // The slot's type is a check of its own, failed by the default arm
      check_count++;
      case (slot[3:0])
        MSG_EMPTY:
          if (counted(slot != '0))
            fail($sformatf("empty slot %0d has bits set", index));
        MSG_SESSION_START: begin
          if (counted(index != 0 || slot[79:4] != 0 || flit[319:80] != 0))
            fail("SessionStart does not stand alone in slot 0");
          start_session();
        end
        MSG_READ_SHARED, MSG_READ_UNIQUE:
          read_request(slot);
        MSG_SNOOP_RESP:
          snoop_response(slot);
        MSG_CREDIT_RETURN:
          credit_return(slot);
        default:
          fail($sformatf("the agent sent %s in slot %0d", type_name(slot[3:0]), index));
      endcase
    end
  endfunction

  // Due work
  function automatic void serve(int tag);
    addr_t addr;
    logic [1:0] grant;
    addr  = transactions[tag].addr;
    grant = transactions[tag].opcode == OP_READ_UNIQUE || $urandom_range(99) < unique_percent ? RESP_UNIQUE : RESP_SHARED;
    ra_tb_reference::check_current(addr, "when it serves a read");
    transactions[tag].beat0 = memory(addr, 0);
    transactions[tag].beat1 = memory(addr, 1);
    if (error_next) begin
      error_next = 0;
      grant = RESP_ERROR;
      transactions[tag].beat0 = '0;
      transactions[tag].beat1 = '0;
    end
    transactions[tag].grant = grant;
    directory[addr] = grant == RESP_UNIQUE ? OWNER : grant == RESP_SHARED ? SHARER : NONE;
    ra_tb_reference::read_served(addr, transactions[tag].index, transactions[tag].beat0, transactions[tag].beat1, grant);
    // A ReadData counts as started once it is queued, since a snoop queued
    // after it could otherwise reach the link between its beats
    half_read[addr] = half_read.exists(addr) ? half_read[addr] + 1 : 1;
    data_jobs.push_back('{tag, 1'b0});
    data_jobs.push_back('{tag, 1'b1});
  endfunction

  function automatic void serve_reads();
    longint now;
    now = now_ps();
    if (serve_random && read_wait.size() > 1 && (!hold_reads || read_release > 0))
      read_wait.shuffle();
    for (int k = 0; k < read_wait.size(); k++) begin
      int tag;
      tag = read_wait[k];
      if (hold_reads && read_release == 0)
        break;
      if (transactions[tag].due_ps > now || snoop_on_line.exists(transactions[tag].addr))
        continue;
      if (hold_reads)
        read_release--;
      serve(tag);
      read_wait.delete(k);
      k--;
    end
  endfunction

  function automatic void queue_acks();
    longint now;
    now = now_ps();
    for (int k = 0; k < ack_wait.size(); k++) begin
      int tag;
      tag = ack_wait[k];
      if (hold_acks && ack_release == 0)
        break;
      if (transactions[tag].due_ps > now || hold_ack_line.exists(transactions[tag].addr))
        continue;
      if (hold_acks)
        ack_release--;
      slot_jobs.push_back('{copy_back_ack_slot(tag), tag, SLOT_ACK, link_cycle});
      ack_wait.delete(k);
      k--;
    end
  endfunction

  function automatic int allocate_snoop_tag();
    for (int step = 0; step < SNOOP_TAGS; step++) begin
      int tag;
      tag = (next_snoop_tag + step) % SNOOP_TAGS;
      if (!snoop_table[tag].active) begin
        next_snoop_tag = tag + 1;
        return tag;
      end
    end
    return -1;
  endfunction

  // The home has at most one snoop per line at this agent and sends it
  // only after beat 1 of every ReadData of the line that it has started.
  function automatic void queue_snoops();
    if (snoop_percent > 0 && snoop_pool.size() > 0 && $urandom_range(999) < snoop_percent * 10) begin
      addr_t addr;
      addr = snoop_pool[$urandom_range(snoop_pool.size() - 1)];
      if (!snoop_pending(addr))
        send_snoop(addr, $urandom_range(99) < invalidate_percent);
    end
    for (int k = 0; k < snoop_requests.size(); k++) begin
      addr_t addr;
      int tag;
      addr = snoop_requests[k].addr;
      if (snoop_requests[k].not_before > link_cycle || snoop_on_line.exists(addr) || half_read.exists(addr))
        continue;
      tag = allocate_snoop_tag();
      if (tag < 0)
        break;
      snoop_table[tag] = '{1'b1, addr, snoop_requests[k].invalidate, -1};
      snoop_on_line[addr] = tag;
      slot_jobs.push_back('{snoop_slot(tag, snoop_requests[k].invalidate, addr), tag, SLOT_SNOOP, link_cycle});
      snoop_requests.delete(k);
      k--;
    end
  endfunction

  // Bookkeeping when a queued slot leaves
  function automatic void slot_sent(slot_job_t job);
    case (job.kind)
      SLOT_ACK: begin
        int tag;
        tag = job.tag;
        acks_out++;
        copy_backs_out--;
        ack_out_ps[transactions[tag].addr] = now_ps();
        if (ack_trips_on && transactions[tag].index >= 0)
          ack_trips_ps.push_back(now_ps() - ra_tb_reference::requests[transactions[tag].index].time_ps);
        transactions[tag].active = 0;
        line_tag.delete(transactions[tag].addr);
        ra_tb_reference::copy_back_acked(transactions[tag].index);
      end
      default: begin
        if (counted(half_read.exists(snoop_table[job.tag].addr) && !breaking_rule))
          fail($sformatf("home model: snoop of line 0x%0h sent between the beats of its ReadData", snoop_table[job.tag].addr));
        snoops_out++;
        last_snoop_ps = now_ps();
        snoop_table[job.tag].index = ra_tb_reference::snoop_sent(job.tag, snoop_table[job.tag].addr, snoop_table[job.tag].invalidate);
      end
    endcase
  endfunction

  function automatic flit_t data_flit_out(int position);
    data_job_t job;
    int tag;
    addr_t addr;
    job  = data_jobs[position];
    tag  = job.tag;
    addr = transactions[tag].addr;
    data_jobs.delete(position);
    if (!job.beat) begin
      last_beat0_ps = now_ps();
      foreach (between_line[k])
        if (between_line[k] == addr) begin
          between_due.push_back(addr);
          between_line.delete(k);
          break;
        end
      return read_data_flit(tag, 0, transactions[tag].grant, transactions[tag].beat0);
    end
    credits--;
    read_data_out++;
    beat1_ps[addr] = now_ps();
    half_read[addr]--;
    if (half_read[addr] <= 0)
      half_read.delete(addr);
    reads_out--;
    transactions[tag].active = 0;
    line_tag.delete(addr);
    return read_data_flit(tag, 1, transactions[tag].grant, transactions[tag].beat1);
  endfunction

  function automatic flit_t slot_flit_out();
    flit_t flit;
    int count;
    int spare;
    int positions[4];
    int picked[$];
    flit  = '0;

    // Take jobs in queue order. Under ack_reserve a snoop that would spend
    // the last credit stays queued, and acknowledgements behind it pass.
    spare = credits;
    foreach (slot_jobs[k]) begin
      if (picked.size() == 4)
        break;
      if (slot_may_go(slot_jobs[k].kind, spare)) begin
        picked.push_back(k);
        spare--;
      end
    end
    count = picked.size();
    for (int k = 0; k < 4; k++)
      positions[k] = k;
    if (slot_spread && count < 4)
      for (int k = 0; k < count; k++) begin
        int low;
        low = k == 0 ? 0 : positions[k - 1] + 1;
        positions[k] = $urandom_range(low, 4 - count + k);
      end
    for (int k = 0; k < count; k++) begin
      slot_job_t job;
      job = slot_jobs[picked[k] - k];
      slot_jobs.delete(picked[k] - k);
      flit[80 * positions[k] +: 80] = job.slot;
      credits--;
      slot_sent(job);
    end
    return flit;
  endfunction

  function automatic flit_t pattern_flit_out();
    pattern_job_t job;
    flit_t flit;
    job  = pattern_jobs.pop_front();
    flit = '0;
    for (int k = 0; k < 4; k++) begin
      if (!job.pattern[k])
        continue;
      credits--;
      if (job.snoops[k]) begin
        int tag;
        tag = allocate_snoop_tag();
        snoop_table[tag] = '{1'b1, job.lines[k], 1'b1, -1};
        snoop_on_line[job.lines[k]] = tag;
        flit[80 * k +: 80] = snoop_slot(tag, 1, job.lines[k]);
        slot_sent('{snoop_slot(tag, 1, job.lines[k]), tag, SLOT_SNOOP, link_cycle});
      end else begin
        int tag;
        tag = ack_wait.pop_front();
        flit[80 * k +: 80] = copy_back_ack_slot(tag);
        slot_sent('{copy_back_ack_slot(tag), tag, SLOT_ACK, link_cycle});
      end
    end
    return flit;
  endfunction

  // A snoop that breaks the home rule on purpose, between the beats of a ReadData
  function automatic flit_t between_flit_out();
    addr_t addr;
    int tag;
    slot_job_t job;
    addr = between_due.pop_front();
    tag  = allocate_snoop_tag();
    snoop_table[tag] = '{1'b1, addr, 1'b1, -1};
    snoop_on_line[addr] = tag;
    job = '{snoop_slot(tag, 1, addr), tag, SLOT_SNOOP, link_cycle};
    credits--;
    breaking_rule = 1;
    slot_sent(job);
    breaking_rule = 0;
    return slot_flit(job.slot);
  endfunction

  // Pick the first data job that may go, passing held beat 1 jobs
  function automatic int data_position();
    foreach (data_jobs[k])
      if (!data_jobs[k].beat)
        return k;
      else if (!hold_beat1)
        return credits > (ack_reserve ? 1 : 0) ? k : -1;
    return -1;
  endfunction

  // With ack_reserve the home keeps its last slot credit for CopyBackAck,
  // so a snoop goes only while two credits are in hand
  function automatic bit slot_may_go(int kind, int spare);
    return kind == SLOT_ACK ? spare > 0 : spare > (ack_reserve ? 1 : 0);
  endfunction

  function automatic bit slot_ready();
    foreach (slot_jobs[k])
      if (slot_may_go(slot_jobs[k].kind, credits))
        return 1;
    return 0;
  endfunction

  function automatic int popcount4(logic [3:0] pattern);
    return int'(pattern[0]) + int'(pattern[1]) + int'(pattern[2]) + int'(pattern[3]);
  endfunction

  // Pick the flit for the next link cycle
  function automatic void transmit(output flit_t flit, output bit send);
    bit slots_first;
    bit data_ready;
    int data_first;
    flit = '0;
    send = 0;
    while (grants.size() > 0 && grants[0].usable <= link_cycle) begin
      credits += grants[0].count;
      void'(grants.pop_front());
    end
    if (session_state == OPEN) begin
      serve_reads();
      queue_acks();
      queue_snoops();
    end
    data_first = data_position();
    data_ready = data_first >= 0;
    slots_first = slot_jobs.size() >= 4 || (slot_jobs.size() > 0 && link_cycle - slot_jobs[0].since >= pack_cycles) ||
                  (interleave && $urandom_range(3) == 0);
    if (session_state == STARTING && link_cycle >= ack_cycle) begin
      // Move SessionAck through the four slots from one session to the next
      flit = '0;
      flit[80 * (sessions % 4) +: 80] = session_ack_slot();
      session_state = OPEN;
      open_ps = now_ps();
      send = 1;
    end else if (raw_jobs.size() > 0 && credits >= raw_jobs[0].cost && raw_jobs[0].not_before_ps <= now_ps()) begin
      raw_job_t job;
      job = raw_jobs.pop_front();
      credits -= job.cost;
      flit = job.flit;
      send = 1;
    end else if (session_state != OPEN) begin
      send = 0;
    end else if (between_due.size() > 0 && credits > 0) begin
      flit = between_flit_out();
      send = 1;
    end else if (pattern_jobs.size() > 0) begin
      if (credits >= popcount4(pattern_jobs[0].pattern)) begin
        flit = pattern_flit_out();
        send = 1;
      end
    end else if (data_ready && !slots_first) begin
      int position;
      position = data_first;
      if (interleave && data_first == 0 && data_jobs.size() > 2 && data_jobs[0].beat && !data_jobs[1].beat && $urandom_range(4) == 0)
        position = 1;
      flit = data_flit_out(position);
      send = 1;
    end else if (slot_ready()) begin
      flit = slot_flit_out();
      send = 1;
    end else if (data_ready) begin
      flit = data_flit_out(data_first);
      send = 1;
    end
    if (send)
      flits_out++;
  endfunction

  always @(posedge clk) begin
    flit_t flit;
    bit send;
    if (settled && lnk_tx_valid && ready_now)
      receive(lnk_tx_flit);
    ready_now = ready_percent >= 100 || $urandom_range(99) < ready_percent;
    lnk_tx_ready <= ready_now;
    transmit(flit, send);
    if (send)
      note($sformatf("lnk_rx    %s", flit_text(flit)));
    lnk_rx_valid <= send;
    lnk_rx_flit  <= flit;
  end

endmodule
