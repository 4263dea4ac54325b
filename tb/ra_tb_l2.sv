// Testbench L2 model

module ra_tb_l2
  import ra_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  output logic         fab_req_valid,
  input  logic         fab_req_ready,
  output logic [63:0]  fab_req_data,

  output logic         fab_wdat_valid,
  input  logic         fab_wdat_ready,
  output logic [255:0] fab_wdat_data,
  output logic         fab_wdat_last,

  input  logic         fab_rdat_valid,
  output logic         fab_rdat_ready,
  input  logic [255:0] fab_rdat_data,
  input  logic [9:0]   fab_rdat_tid,
  input  logic [1:0]   fab_rdat_resp,
  input  logic         fab_rdat_last,

  input  logic         fab_snp_valid,
  output logic         fab_snp_ready,
  input  logic [63:0]  fab_snp_data,

  output logic         fab_srsp_valid,
  input  logic         fab_srsp_ready,
  output logic [255:0] fab_srsp_data,
  output logic [15:0]  fab_srsp_hdr,
  output logic         fab_srsp_last
);

  // Line states
  localparam int INVALID = 0;
  localparam int SHARED  = 1;
  localparam int CLEAN   = 2;
  localparam int DIRTY   = 3;

  // Settings
  int rdat_ready_percent = 100;
  bit rdat_hold          = 0;
  int rdat_hold_until    = 0;
  int rdat_gap           = 0;
  bit answer_hold        = 0;
  int snp_ready_percent  = 100;
  int snp_hold_until     = 0;
  int answer_delay_min   = 0;
  int answer_delay_max   = 0;
  int dirty_percent      = 100;

  // Lines
  int          state[addr_t];
  int unsigned version[addr_t];
  bit          busy[addr_t];

  // Channels
  typedef struct {
    logic [63:0] word;
    int          not_before;
    int unsigned version;
  } request_item_t;

  typedef struct {
    beat_t data;
    bit    last;
    int    not_before;
    int    tid;
  } beat_item_t;

  typedef struct {
    logic [15:0] header;
    beat_t       data;
    bit          last;
    int          not_before;
  } answer_item_t;

  typedef struct {
    addr_t      addr;
    logic [1:0] opcode;
    int         index;
    int         epoch;
    int         cycle;
  } read_t;

  request_item_t request_queue[$];
  beat_item_t    write_queue[$];
  answer_item_t  answer_queue[$];
  read_t         reads[int];
  int            tid_parts[int];
  int            next_tid = 0;
  bit            request_shown = 0;
  bit            write_shown = 0;
  bit            answer_shown = 0;
  bit            rdat_ready_now = 0;
  bit            snp_ready_now = 0;

  // Beat pairing and output stability
  bit          rdat_open = 0;
  logic [9:0]  rdat_tid = '0;
  logic [1:0]  rdat_resp = '0;
  bit          rdat_waiting = 0;
  logic [268:0] rdat_held = '0;
  bit          snp_waiting = 0;
  logic [63:0] snp_held = '0;
  bit          was_reset = 1;
  bit          in_reset = 0;

  // Times of the latest events per line, in agent cycles
  int request_cycle[addr_t];
  int snoop_cycle[addr_t];
  int read_done_cycle[addr_t];
  bit answered_with_data[addr_t];

  // Tallies
  int     cycle = 0;
  int     requests_made = 0;
  int     reads_done = 0;
  int     error_responses = 0;
  int     copy_backs_handed = 0;
  int     snoops_seen = 0;
  int     answers_given = 0;
  longint last_read_done_ps = 0;
  longint last_snoop_ps = 0;
  longint last_answer_ps = 0;
  longint round_trip_sum = 0;
  int     round_trip_count = 0;
  int     round_trip_max = 0;
  bit     round_trip_on = 0;

  // Generators
  bit    workload_on = 0;
  addr_t workload_read_base;
  addr_t workload_copy_base;
  int    workload_lines = 0;
  int    workload_reads = 0;
  int    workload_copies = 0;
  bit    random_on = 0;
  addr_t pool[$];
  int    random_percent = 40;
  int    reserved_percent = 0;

  initial begin
    fab_req_valid  = 0;
    fab_req_data   = '0;
    fab_wdat_valid = 0;
    fab_wdat_data  = '0;
    fab_wdat_last  = 0;
    fab_rdat_ready = 0;
    fab_snp_ready  = 0;
    fab_srsp_valid = 0;
    fab_srsp_data  = '0;
    fab_srsp_hdr   = '0;
    fab_srsp_last  = 0;
  end

  always @(negedge clk)
    cycle++;

  // Line queries
  function automatic int line_state(addr_t addr);
    return state.exists(addr) ? state[addr] : INVALID;
  endfunction

  function automatic bit line_owned(addr_t addr);
    return line_state(addr) == CLEAN || line_state(addr) == DIRTY;
  endfunction

  function automatic bit line_shared(addr_t addr);
    return line_state(addr) == SHARED;
  endfunction

  function automatic bit line_idle(addr_t addr);
    return !(busy.exists(addr) && busy[addr]);
  endfunction

  function automatic bit idle();
    return request_queue.size() == 0 && write_queue.size() == 0 && answer_queue.size() == 0 && reads.size() == 0 &&
           tid_parts.size() == 0 && !rdat_open;
  endfunction

  function automatic int allocate_tid();
    for (int step = 0; step < 1024; step++) begin
      int tid = (next_tid + step) % 1024;
      if (!tid_parts.exists(tid) && !reads.exists(tid)) begin
        next_tid = tid + 1;
        return tid;
      end
    end
    return -1;
  endfunction

  // Requests of the tests
  function automatic bit read(addr_t addr, bit exclusive, int not_before = 0);
    int tid;
    read_t entry;
    if (!line_idle(addr) || line_state(addr) != INVALID)
      return 0;
    tid = allocate_tid();
    if (tid < 0)
      return 0;
    entry.addr   = addr;
    entry.opcode = exclusive ? OP_READ_UNIQUE : OP_READ_SHARED;
    entry.index  = -1;
    entry.epoch  = 0;
    entry.cycle  = 0;
    reads[tid]   = entry;
    busy[addr]   = 1;
    request_queue.push_back('{request_word(entry.opcode, addr, tid[9:0], 6'($urandom_range(63))), not_before, 0});
    requests_made++;
    return 1;
  endfunction

  // The L2 commits to the copy-back now. Its request and its beats follow
  // on their own channels from the cycles given.
  function automatic bit copy_back(addr_t addr, int request_at = 0, int beats_at = 0);
    int tid;
    int unsigned line_version;
    if (!line_idle(addr) || line_state(addr) != DIRTY)
      return 0;
    tid = allocate_tid();
    if (tid < 0)
      return 0;
    line_version   = version[addr];
    tid_parts[tid] = 2;
    busy[addr]     = 1;
    request_queue.push_back('{request_word(OP_COPY_BACK, addr, tid[9:0], 6'($urandom_range(63))), request_at, line_version});
    write_queue.push_back('{line_beat(addr, line_version, 0), 1'b0, beats_at, tid});
    write_queue.push_back('{line_beat(addr, line_version, 1), 1'b1, beats_at, tid});
    requests_made++;
    return 1;
  endfunction

  function automatic void reserved_request(addr_t addr, int not_before = 0);
    request_queue.push_back('{request_word(OP_RESERVED, addr, 10'h3FF, 6'h3F), not_before, 0});
  endfunction

  // An answer with no snoop outstanding; the test sends it only while none is
  function automatic void stray_answer(int not_before = 0);
    answer_queue.push_back('{16'h005A, '0, 1'b1, not_before});
  endfunction

  function automatic bit make_dirty(addr_t addr);
    if (!line_idle(addr) || line_state(addr) == SHARED)
      return 0;
    state[addr]   = DIRTY;
    version[addr] = ra_tb_reference::new_version(addr);
    return 1;
  endfunction

  function automatic void drop_line(addr_t addr);
    if (line_idle(addr) && (line_state(addr) == SHARED || line_state(addr) == CLEAN))
      state[addr] = INVALID;
  endfunction

  // Channel events
  function automatic void request_taken(request_item_t item);
    logic [1:0] opcode;
    addr_t addr;
    int tid;
    int index;
    opcode = item.word[47:46];
    addr   = item.word[45:0];
    tid    = item.word[57:48];
    index  = ra_tb_reference::request_handed_over(opcode, addr, tid[9:0], item.word[63:58], item.version, cycle);
    note($sformatf("fab_req   %s line 0x%0h tid %0d", choose(opcode == OP_COPY_BACK, "copy-back", choose(opcode == OP_RESERVED, "reserved", "read")), addr, tid));
    request_cycle[addr] = cycle;
    case (opcode)
      OP_READ_SHARED, OP_READ_UNIQUE: begin
        reads[tid].index = index;
        reads[tid].epoch = ra_tb_reference::epoch;
        reads[tid].cycle = cycle;
      end
      OP_COPY_BACK: begin
        state[addr] = INVALID;
        busy[addr]  = 0;
        ra_tb_reference::release_line(addr, item.version);
        copy_backs_handed++;
        tid_parts[tid]--;
        if (tid_parts[tid] == 0)
          tid_parts.delete(tid);
      end
      default:
        ra_tb_reference::expected_fabric_errors++;
    endcase
  endfunction

  function automatic void beat_taken(beat_item_t beat);
    if (beat.last && tid_parts.exists(beat.tid)) begin
      tid_parts[beat.tid]--;
      if (tid_parts[beat.tid] == 0)
        tid_parts.delete(beat.tid);
    end
  endfunction

  function automatic void read_finished(int tid, logic [1:0] resp, beat_t beat0, beat_t beat1);
    read_t entry;
    addr_t addr;
    int found;
    entry = reads[tid];
    addr  = entry.addr;
    reads.delete(tid);
    busy[addr] = 0;
    reads_done++;
    read_done_cycle[addr] = cycle;
    last_read_done_ps = now_ps();
    if (round_trip_on) begin
      round_trip_sum += cycle - entry.cycle;
      round_trip_count++;
      if (cycle - entry.cycle > round_trip_max)
        round_trip_max = cycle - entry.cycle;
    end
    ra_tb_reference::request_finished(entry.index);
    case (resp)
      RESP_SHARED: begin
        state[addr] = SHARED;
        found = ra_tb_reference::find_version(addr, beat0, beat1);
        version[addr] = found < 0 ? 0 : found;
      end
      RESP_UNIQUE: begin
        found = ra_tb_reference::find_version(addr, beat0, beat1);
        version[addr] = found < 0 ? 0 : found;
        state[addr] = CLEAN;
        if ($urandom_range(99) < dirty_percent) begin
          state[addr]   = DIRTY;
          version[addr] = ra_tb_reference::new_version(addr);
        end
      end
      default:
        state[addr] = INVALID;
    endcase
  endfunction

  // Judge a read-data beat against the reference model
  function automatic void read_beat(beat_t data, logic [9:0] tid, logic [1:0] resp, bit last);
    read_t entry;
    bit home_error;
    string name;
    if (counted(!reads.exists(tid) || reads[tid].index < 0)) begin
      fail($sformatf("fab_rdat beat for tid %0d, which has no read outstanding", tid));
      return;
    end
    entry = reads[tid];
    name  = $sformatf("read of line 0x%0h (tid %0d)", entry.addr, tid);
    note($sformatf("fab_rdat  line 0x%0h tid %0d resp %0d last %0d", entry.addr, tid, resp, last));
    if (!rdat_open) begin
      if (counted(last)) begin
        fail($sformatf("%s: fab_rdat_last is high on the first beat", name));
        return;
      end
      rdat_open = 1;
      rdat_tid  = tid;
      rdat_resp = resp;
    end else begin
      if (counted(tid != rdat_tid)) begin
        fail($sformatf("%s: beat follows beat 0 of tid %0d", name, rdat_tid));
        rdat_open = 0;
        return;
      end
      if (counted(!last))
        fail($sformatf("%s: fab_rdat_last is low on the second beat", name));
      if (counted(resp != rdat_resp))
        fail($sformatf("%s: resp %0d on beat 1 differs from %0d on beat 0", name, resp, rdat_resp));
    end
    home_error = ra_tb_reference::served.exists(entry.addr) && ra_tb_reference::served[entry.addr].index == entry.index &&
                 ra_tb_reference::served[entry.addr].state == RESP_ERROR;
    if (resp == RESP_ERROR) begin
      if (counted(data != '0))
        fail($sformatf("%s: error response carries data", name));
      // A request taken on the first edge after a reset began may still end with an error
      if (counted(!home_error && entry.epoch == ra_tb_reference::epoch && entry.cycle - ra_tb_reference::last_reset_cycle > 1))
        fail($sformatf("%s ended with an error response, but no reset came after it and the home granted no error", name));
    end else if (counted(resp > RESP_ERROR)) begin
      fail($sformatf("%s: fab_rdat_resp is %0d", name, resp));
    end else if (counted(!ra_tb_reference::served.exists(entry.addr) || ra_tb_reference::served[entry.addr].index != entry.index)) begin
      fail($sformatf("%s: data reached fab_rdat before the home sent it", name));
    end else begin
      if (counted(resp != ra_tb_reference::served[entry.addr].state))
        fail($sformatf("%s: resp %0d, the home granted state %0d", name, resp, ra_tb_reference::served[entry.addr].state));
      if (counted(data != (rdat_open && !last ? ra_tb_reference::served[entry.addr].beat0 : ra_tb_reference::served[entry.addr].beat1)))
        fail($sformatf("%s: beat %0d data differs from the home's ReadData", name, last));
    end
    if (last) begin
      rdat_open = 0;
      if (resp == RESP_ERROR && !home_error) begin
        error_responses++;
        ra_tb_reference::expected_read_errors++;
      end
      read_finished(tid, resp, resp == RESP_ERROR || !ra_tb_reference::served.exists(entry.addr) ? '0 : ra_tb_reference::served[entry.addr].beat0,
                    resp == RESP_ERROR || !ra_tb_reference::served.exists(entry.addr) ? '0 : ra_tb_reference::served[entry.addr].beat1);
    end
  endfunction

  // Answer a snoop from the line state at the fab_snp transfer
  function automatic void snoop_taken(logic [63:0] word);
    addr_t addr;
    bit invalidate;
    logic [7:0] tag;
    int index;
    int line;
    int delay;
    bit keep;
    logic [15:0] header;
    addr       = word[45:0];
    invalidate = word[46];
    tag        = word[55:48];
    snoops_seen++;
    last_snoop_ps = now_ps();
    snoop_cycle[addr] = cycle;
    note($sformatf("fab_snp   line 0x%0h tag %0d invalidate %0d, L2 line state %0d", addr, tag, invalidate, line_state(addr)));
    if (counted(word[47] || word[63:56] != 0))
      fail($sformatf("snoop word 0x%0h has reserved bits set", word));
    index = ra_tb_reference::snoop_delivered(tag, addr, invalidate);
    line  = line_state(addr);
    delay = $urandom_range(answer_delay_min, answer_delay_max);
    answered_with_data[addr] = line == DIRTY;
    if (line == DIRTY) begin
      header = {6'd0, !invalidate, 1'b1, tag};
      ra_tb_reference::release_line(addr, version[addr]);
      ra_tb_reference::snoop_l2_answer(index, ra_tb_reference::ANSWER_DATA);
      answer_queue.push_back('{header, line_beat(addr, version[addr], 0), 1'b0, cycle + delay});
      answer_queue.push_back('{header, line_beat(addr, version[addr], 1), 1'b1, cycle + delay});
    end else begin
      keep   = !invalidate && line != INVALID;
      header = {6'd0, keep, 1'b0, tag};
      ra_tb_reference::snoop_l2_answer(index, keep ? ra_tb_reference::ANSWER_KEEP : ra_tb_reference::ANSWER_CLEAN);
      answer_queue.push_back('{header, '0, 1'b1, cycle + delay});
    end
    if (invalidate)
      state[addr] = INVALID;
    else if (line != INVALID)
      state[addr] = SHARED;
  endfunction

  function automatic string describe();
    return $sformatf("L2: %0d requests and %0d write beats queued, %0d reads outstanding, %0d answers queued, request shown %0d, beat shown %0d, answer shown %0d",
                     request_queue.size(), write_queue.size(), reads.size(), answer_queue.size(), request_shown, write_shown, answer_shown);
  endfunction

  // The L2 is reset with the agent
  function automatic void reset_l2();
    request_queue.delete();
    write_queue.delete();
    answer_queue.delete();
    reads.delete();
    tid_parts.delete();
    state.delete();
    version.delete();
    busy.delete();
    request_shown = 0;
    write_shown   = 0;
    answer_shown  = 0;
    rdat_open     = 0;
    rdat_waiting  = 0;
    snp_waiting   = 0;
    workload_on   = 0;
  endfunction

  // Generators
  function automatic void run_workload();
    while (request_queue.size() < 3 && (workload_reads < workload_lines || workload_copies < workload_lines)) begin
      if (workload_reads <= workload_copies && workload_reads < workload_lines) begin
        void'(read(workload_read_base + workload_reads, workload_reads % 2));
        workload_reads++;
      end else begin
        void'(copy_back(workload_copy_base + workload_copies, 0, 0));
        workload_copies++;
      end
    end
  endfunction

  function automatic void run_random();
    addr_t addr;
    int choice;
    if (pool.size() == 0 || request_queue.size() >= 4 || $urandom_range(99) >= random_percent)
      return;
    addr   = pool[$urandom_range(pool.size() - 1)];
    choice = $urandom_range(99);
    if ($urandom_range(999) < reserved_percent * 10) begin
      reserved_request(addr, cycle);
      return;
    end
    if (!line_idle(addr))
      return;
    case (line_state(addr))
      INVALID: void'(read(addr, choice < 50, cycle + $urandom_range(0, 2)));
      SHARED:  if (choice < 40) state[addr] = INVALID;
      CLEAN:   if (choice < 50) void'(make_dirty(addr)); else if (choice < 70) state[addr] = INVALID;
      DIRTY: begin
        if (choice < 55)
          void'(copy_back(addr, cycle + $urandom_range(0, 3), cycle + $urandom_range(0, 3)));
        else if (choice < 75)
          void'(make_dirty(addr));
      end
      default: ;
    endcase
  endfunction

  // Channels, once per agent cycle
  always @(posedge clk) begin
    if (!rst_n) begin
      // Flush once as the reset begins, so that a test can queue an access
      // for the first cycle after the release.
      if (!in_reset)
        reset_l2();
      in_reset  = 1;
      was_reset = 1;
      fab_req_valid  <= 0;
      fab_wdat_valid <= 0;
      fab_srsp_valid <= 0;
      fab_rdat_ready <= 0;
      fab_snp_ready  <= 0;
      rdat_ready_now = 0;
      snp_ready_now  = 0;
    end else begin
      in_reset = 0;

      // Outputs of the agent must hold until their transfer
      if (counted(rdat_waiting && !was_reset && (!fab_rdat_valid || {fab_rdat_data, fab_rdat_tid, fab_rdat_resp, fab_rdat_last} != rdat_held)))
        fail("fab_rdat changed before its transfer");
      if (counted(snp_waiting && !was_reset && (!fab_snp_valid || fab_snp_data != snp_held)))
        fail("fab_snp changed before its transfer");
      rdat_waiting = fab_rdat_valid && !rdat_ready_now;
      rdat_held    = {fab_rdat_data, fab_rdat_tid, fab_rdat_resp, fab_rdat_last};
      snp_waiting  = fab_snp_valid && !snp_ready_now;
      snp_held     = fab_snp_data;
      was_reset    = 0;

      // Old snoops end with a link reset, but the one on fab_snp
      if (cycle == ra_tb_reference::last_reset_cycle + 2 && ra_tb_reference::last_reset_link)
        ra_tb_reference::old_snoops_end(fab_snp_valid ? int'(fab_snp_data[55:48]) : -1);

      // Transfers at this edge. A snoop goes first, since a copy-back taken
      // on the edge of the snoop's transfer counts as handed over after it.
      if (fab_snp_valid && snp_ready_now)
        snoop_taken(fab_snp_data);
      if (request_shown && fab_req_ready) begin
        request_item_t item;
        item = request_queue.pop_front();
        request_shown = 0;
        request_taken(item);
      end
      if (write_shown && fab_wdat_ready) begin
        beat_item_t beat;
        beat = write_queue.pop_front();
        write_shown = 0;
        beat_taken(beat);
      end
      if (fab_rdat_valid && rdat_ready_now) begin
        read_beat(fab_rdat_data, fab_rdat_tid, fab_rdat_resp, fab_rdat_last);
        if (!fab_rdat_last && rdat_gap > 0)
          rdat_hold_until = cycle + rdat_gap;
      end
      if (answer_shown && fab_srsp_ready) begin
        answer_item_t answer;
        answer = answer_queue.pop_front();
        answer_shown = 0;
        note($sformatf("fab_srsp  tag %0d data %0d keep %0d last %0d", answer.header[7:0], answer.header[8], answer.header[9], answer.last));
        if (answer.last) begin
          answers_given++;
          last_answer_ps = now_ps();
        end
      end

      // New work
      if (workload_on)
        run_workload();
      if (random_on)
        run_random();

      // Drive the next cycle
      if (!request_shown && request_queue.size() > 0 && request_queue[0].not_before <= cycle)
        request_shown = 1;
      fab_req_valid <= request_shown;
      if (request_shown)
        fab_req_data <= request_queue[0].word;

      if (!write_shown && write_queue.size() > 0 && write_queue[0].not_before <= cycle)
        write_shown = 1;
      fab_wdat_valid <= write_shown;
      if (write_shown) begin
        fab_wdat_data <= write_queue[0].data;
        fab_wdat_last <= write_queue[0].last;
      end

      if (!answer_shown && !answer_hold && answer_queue.size() > 0 && answer_queue[0].not_before <= cycle)
        answer_shown = 1;
      fab_srsp_valid <= answer_shown;
      if (answer_shown) begin
        fab_srsp_hdr  <= answer_queue[0].header;
        fab_srsp_data <= answer_queue[0].data;
        fab_srsp_last <= answer_queue[0].last;
      end

      rdat_ready_now = !rdat_hold && cycle >= rdat_hold_until && (rdat_ready_percent >= 100 || $urandom_range(99) < rdat_ready_percent);
      snp_ready_now  = cycle >= snp_hold_until && (snp_ready_percent >= 100 || $urandom_range(99) < snp_ready_percent);
      fab_rdat_ready <= rdat_ready_now;
      fab_snp_ready  <= snp_ready_now;
    end
  end

endmodule
