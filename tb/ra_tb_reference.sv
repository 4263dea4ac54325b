// Testbench reference model

package ra_tb_reference;
  import ra_tb_pkg::*;

  // Line versions
  int unsigned created[addr_t];
  int unsigned released[addr_t];
  int unsigned home_version[addr_t];
  bit          uncertain[addr_t];

  // Requests in the order of their fab_req transfers
  typedef struct {
    logic [1:0]  opcode;
    addr_t       addr;
    logic [9:0]  tid;
    logic [5:0]  attributes;
    int unsigned version;
    longint      time_ps;
    int          cycle;
    int          epoch;
    int          tag;
    int          acked_session;
    longint      acked_ps;
    bit          kept;
    bit          optional;
    int          snoop;
    bit          at_home;
    bit          done;
    bit          may_skip;
  } request_t;

  request_t requests[$];
  int       home_cursor = 0;
  int       skipped[$];
  int       epoch = 0;
  int       last_reset_cycle = -100;
  bit       last_reset_link = 0;
  longint   last_reset_ps = -100000;
  int       line_open[addr_t];
  int       tag_holder[int];
  int       in_use = 0;
  int       cap = MAX_ENTRIES;
  longint   cap_from_ps = 0;
  longint   link_period_ps = 714;

  // Reads as the home served them
  typedef struct {
    int         index;
    beat_t      beat0;
    beat_t      beat1;
    logic [1:0] state;
  } served_t;

  served_t served[addr_t];

  // Snoops in the order the home sent them
  localparam int ANSWER_NONE = -1;
  localparam int ANSWER_CLEAN = 0;
  localparam int ANSWER_KEEP = 1;
  localparam int ANSWER_DATA = 2;

  typedef struct {
    int     tag;
    addr_t  addr;
    bit     invalidate;
    int     session;
    bit     exempt;
    bit     delivered;
    bit     answered;
    bit     dropped;
    bit     dead;
    bit     cut;
    int     kept;
    int     l2_answer;
    longint sent_ps;
  } snoop_t;

  snoop_t snoops[$];
  int     open_snoops[$];
  int     session = 0;

  // Counter expectations
  int expected_home_errors   = 0;
  int expected_read_errors   = 0;
  int expected_fabric_errors = 0;
  int expected_link_errors   = 0;
  bit link_errors_exact      = 1;

  // Versions
  function automatic int unsigned version_released(addr_t addr);
    return released.exists(addr) ? released[addr] : 0;
  endfunction

  function automatic int unsigned version_at_home(addr_t addr);
    return home_version.exists(addr) ? home_version[addr] : 0;
  endfunction

  function automatic int unsigned new_version(addr_t addr);
    int unsigned version;
    version = created.exists(addr) ? created[addr] + 1 : 1;
    created[addr] = version;
    return version;
  endfunction

  function automatic void release_line(addr_t addr, int unsigned version);
    if (version > version_released(addr))
      released[addr] = version;
  endfunction

  function automatic int find_version(addr_t addr, beat_t beat0, beat_t beat1);
    int newest;
    newest = created.exists(addr) ? int'(created[addr]) : 0;
    for (int version = newest; version >= 0; version--)
      if (line_beat(addr, version, 0) == beat0 && line_beat(addr, version, 1) == beat1)
        return version;
    return -1;
  endfunction

  // Record a memory write of the home model and judge its data
  function automatic void memory_written(addr_t addr, beat_t beat0, beat_t beat1, string source);
    int version;
    version = find_version(addr, beat0, beat1);
    if (counted(version < 0)) begin
      fail($sformatf("%s of line 0x%0h carries data that the L2 never held", source, addr));
      return;
    end
    if (!uncertain.exists(addr)) begin
      if (counted(version < int'(version_at_home(addr))))
        fail($sformatf("%s of line 0x%0h writes version %0d over the newer version %0d", source, addr, version, version_at_home(addr)));
      else if (counted(version > int'(version_released(addr))))
        fail($sformatf("%s of line 0x%0h carries version %0d, which the L2 has not given up", source, addr, version));
    end
    home_version[addr] = version;
  endfunction

  // The home must hold the newest version that the L2 gave up
  function automatic void check_current(addr_t addr, string when);
    if (uncertain.exists(addr))
      return;
    if (counted(version_at_home(addr) != version_released(addr)))
      fail($sformatf("line 0x%0h: the home holds version %0d %s, but the L2 gave up version %0d",
                     addr, version_at_home(addr), when, version_released(addr)));
  endfunction

  // A copy-back whose CopyBackAck a link reset may have cut off is pending
  // in the agent until its resend is acknowledged, and answers a snoop from
  // its buffer line
  function automatic bit copy_back_may_be_pending(addr_t addr);
    for (int index = requests.size() - 1; index >= 0; index--)
      if (requests[index].opcode == OP_COPY_BACK && requests[index].addr == addr && !requests[index].kept &&
          (!requests[index].done ||
           (requests[index].acked_session >= 0 && requests[index].acked_session < session && requests[index].epoch < epoch)))
        return 1;
    return 0;
  endfunction

  // Snoops
  function automatic int snoop_sent(int tag, addr_t addr, bit invalidate);
    snoop_t snoop;
    snoop.tag        = tag;
    snoop.addr       = addr;
    snoop.invalidate = invalidate;
    snoop.session    = session;
    snoop.exempt     = (line_open.exists(addr) && line_open[addr] > 0) || copy_back_may_be_pending(addr);
    snoop.delivered  = 0;
    snoop.answered   = 0;
    snoop.dropped    = 0;
    snoop.dead       = 0;
    snoop.cut        = 0;
    snoop.kept       = -1;
    snoop.l2_answer  = ANSWER_NONE;
    snoop.sent_ps    = now_ps();
    snoops.push_back(snoop);
    open_snoops.push_back(snoops.size() - 1);
    return snoops.size() - 1;
  endfunction

  // A copy-back handed over while a snoop to its line is on its way can
  // answer that snoop inside the agent, so the snoop may never reach the L2.
  function automatic void copy_back_meets_snoops(addr_t addr);
    foreach (open_snoops[k]) begin
      int index = open_snoops[k];
      if (snoops[index].addr == addr && !snoops[index].delivered && !snoops[index].answered)
        snoops[index].exempt = 1;
    end
  endfunction

  function automatic int snoop_delivered(logic [7:0] tag, addr_t addr, bit invalidate);
    int found = -1;
    int position = -1;
    foreach (open_snoops[k]) begin
      int index = open_snoops[k];
      if (snoops[index].tag == tag && !snoops[index].delivered && !snoops[index].answered) begin
        found = index;
        position = k;
        break;
      end
    end
    if (counted(found < 0)) begin
      fail($sformatf("the L2 got snoop tag %0d of line 0x%0h, which the home has not sent or which already reached the L2", tag, addr));
      return -1;
    end
    if (counted(snoops[found].dead))
      fail($sformatf("snoop tag %0d of line 0x%0h from before a link reset reached fab_snp after it", tag, addr));
    if (counted(snoops[found].addr != addr || snoops[found].invalidate != invalidate))
      fail($sformatf("the L2 got snoop tag %0d as line 0x%0h invalidate %0d, the home sent line 0x%0h invalidate %0d",
                     tag, addr, invalidate, snoops[found].addr, snoops[found].invalidate));
    for (int k = 0; k < position; k++) begin
      int index = open_snoops[k];
      if (counted(snoops[index].session == snoops[found].session && !snoops[index].delivered && !snoops[index].answered &&
                  !snoops[index].dropped && !snoops[index].exempt))
        fail($sformatf("snoop of line 0x%0h reached fab_snp before the earlier snoop of line 0x%0h", addr, snoops[index].addr));
    end
    snoops[found].delivered = 1;
    if (snoops[found].dropped)
      open_snoops.delete(position);
    return found;
  endfunction

  // An answer with data that a link reset cuts off is kept by the agent and
  // sent in the new session as a resent CopyBack, under a tag outside the
  // tracker's
  function automatic void keep_answer(int index, int request_epoch);
    request_t request;
    if (snoops[index].kept >= 0)
      return;
    request.opcode        = OP_COPY_BACK;
    request.addr          = snoops[index].addr;
    request.tid           = '0;
    request.attributes    = '0;
    request.version       = version_released(snoops[index].addr);
    request.time_ps       = now_ps();
    request.cycle         = 0;
    request.epoch         = request_epoch;
    request.tag           = -1;
    request.acked_session = -1;
    request.acked_ps      = -1;
    request.kept          = 1;
    request.optional      = 0;
    request.snoop         = index;
    request.at_home       = 0;
    request.done          = 0;
    request.may_skip      = 1;
    requests.push_back(request);
    snoops[index].kept = requests.size() - 1;
  endfunction

  function automatic void snoop_l2_answer(int index, int answer);
    if (index < 0)
      return;
    snoops[index].l2_answer = answer;
    if (answer == ANSWER_DATA && snoops[index].cut && !snoops[index].answered)
      keep_answer(index, epoch - 1);
  endfunction

  function automatic bit kept_pending(addr_t addr);
    foreach (requests[index])
      if (requests[index].kept && requests[index].addr == addr && !requests[index].done && !requests[index].optional)
        return 1;
    return 0;
  endfunction

  // A kept answer of the line may replace the L2's answer without data to a
  // snoop that the home sent before the kept answer's CopyBackAck. The agent
  // may also take that CopyBackAck ahead of the snoop and leave the answer
  // unchanged.
  function automatic bit kept_unacked(addr_t addr, longint sent_ps);
    foreach (requests[index])
      if (requests[index].kept && requests[index].addr == addr &&
          (!requests[index].done || requests[index].acked_ps > sent_ps))
        return 1;
    return 0;
  endfunction

  // Judge the answer that reached the home
  function automatic void snoop_answered(int index, bit with_data, logic [1:0] state);
    snoop_t snoop;
    string name;
    snoop = snoops[index];
    name = $sformatf("%s snoop of line 0x%0h", choose(snoop.invalidate, "invalidating", "shared"), snoop.addr);
    if (counted(snoop.invalidate && state != 2'd0))
      fail($sformatf("answer to the %s gives state %0d, not invalid", name, state));
    if (snoop.delivered) begin
      if (counted(snoop.l2_answer == ANSWER_NONE))
        fail($sformatf("answer to the %s reached the home before the L2 answered it", name));
      else if (counted(snoop.l2_answer == ANSWER_DATA && !with_data))
        fail($sformatf("the L2 answered the %s with data, but the home got SnoopResp", name));
      else if (counted(snoop.l2_answer == ANSWER_DATA && state != (snoop.invalidate ? 2'd0 : 2'd1)))
        fail($sformatf("the L2 answered the %s with data, the home got state %0d", name, state));
      else if (counted(snoop.l2_answer == ANSWER_KEEP && !with_data && state != 2'd1))
        fail($sformatf("the L2 kept a shared copy after the %s, the home got state %0d", name, state));
      else if (counted(snoop.l2_answer == ANSWER_CLEAN && !with_data && state != 2'd0))
        fail($sformatf("the L2 kept no copy after the %s, the home got state %0d", name, state));
      else if (counted(snoop.l2_answer == ANSWER_KEEP && with_data && !kept_unacked(snoop.addr, snoop.sent_ps)))
        fail($sformatf("the L2 kept a shared copy after the %s, which no kept answer of its line could replace, but the home got SnoopRespData", name));
      else if (counted(snoop.l2_answer == ANSWER_KEEP && with_data && state != 2'd1))
        fail($sformatf("the L2 kept a shared copy after the %s, the kept line replaced its answer with state %0d", name, state));
      else if (counted(snoop.l2_answer == ANSWER_CLEAN && with_data && state != 2'd0))
        fail($sformatf("SnoopRespData from the copy-back buffer for the %s gives state %0d, not invalid", name, state));
    end else begin
      if (counted(!with_data))
        fail($sformatf("the %s was answered without data, but it never reached the L2", name));
      else if (counted(state != 2'd0))
        fail($sformatf("SnoopRespData from the copy-back buffer for the %s gives state %0d, not invalid", name, state));
    end
    // A kept answer whose SnoopRespData got through before the reset may
    // still be sent again
    if (snoop.kept >= 0 && with_data)
      requests[snoop.kept].optional = 1;
    snoops[index].answered = 1;
    foreach (open_snoops[k])
      if (open_snoops[k] == index) begin
        open_snoops.delete(k);
        break;
      end
  endfunction

  // Requests
  function automatic int request_handed_over(logic [1:0] opcode, addr_t addr, logic [9:0] tid, logic [5:0] attributes,
                                             int unsigned version, int cycle);
    request_t request;
    request.opcode      = opcode;
    request.addr        = addr;
    request.tid         = tid;
    request.attributes  = attributes;
    request.version     = version;
    request.time_ps     = now_ps();
    request.cycle       = cycle;
    request.epoch       = epoch;
    request.tag            = -1;
    request.acked_session  = -1;
    request.acked_ps       = -1;
    request.kept           = 0;
    request.optional       = 0;
    request.snoop          = -1;
    request.at_home     = 0;
    request.done        = opcode == OP_RESERVED;
    request.may_skip    = 0;
    requests.push_back(request);
    if (opcode != OP_RESERVED)
      line_open[addr] = line_open.exists(addr) ? line_open[addr] + 1 : 1;
    if (opcode == OP_COPY_BACK)
      copy_back_meets_snoops(addr);
    return requests.size() - 1;
  endfunction

  function automatic string request_name(int index);
    case (requests[index].opcode)
      OP_READ_SHARED: return $sformatf("ReadShared of line 0x%0h", requests[index].addr);
      OP_READ_UNIQUE: return $sformatf("ReadUnique of line 0x%0h", requests[index].addr);
      OP_COPY_BACK:   return $sformatf("%s of line 0x%0h", choose(requests[index].kept, "kept snoop answer", "CopyBack"), requests[index].addr);
      default:        return $sformatf("reserved request of line 0x%0h", requests[index].addr);
    endcase
  endfunction

  function automatic bit request_matches(int index, logic [1:0] opcode, addr_t addr);
    return !requests[index].kept && requests[index].opcode == opcode && requests[index].addr == addr && !requests[index].at_home && !requests[index].done;
  endfunction

  function automatic bit passable(int index);
    return requests[index].opcode == OP_RESERVED || requests[index].kept || requests[index].at_home || requests[index].done ||
           requests[index].may_skip;
  endfunction

  // Reads and copy-backs have their own transmit FIFOs, so each keeps the
  // fab_req order of its own kind, and requests to one line keep theirs.
  function automatic bit must_precede(int earlier, int later);
    return (requests[earlier].opcode == OP_COPY_BACK) == (requests[later].opcode == OP_COPY_BACK) ||
           requests[earlier].addr == requests[later].addr;
  endfunction

  function automatic void take_tag(int index, int tag);
    if (requests[index].kept) begin
      if (counted(tag < entries))
        fail($sformatf("a kept snoop answer of line 0x%0h was resent with tag %0d, inside the %0d tracker entries",
                       requests[index].addr, tag, entries));
    end else if (counted(tag >= entries)) begin
      fail($sformatf("%s uses tag %0d, outside the %0d tracker entries", request_name(index), tag, entries));
      return;
    end
    if (counted(requests[index].tag >= 0 && requests[index].tag != tag)) begin
      fail($sformatf("%s was resent with tag %0d, not its entry %0d", request_name(index), tag, requests[index].tag));
      if (tag_holder.exists(requests[index].tag) && tag_holder[requests[index].tag] == index)
        tag_holder.delete(requests[index].tag);
    end
    if (counted(tag_holder.exists(tag) && tag_holder[tag] != index))
      fail($sformatf("%s reuses tag %0d while %s still holds it", request_name(index), tag, request_name(tag_holder[tag])));
    tag_holder[tag] = index;
    requests[index].tag = tag;
  endfunction

  // Match a request that reached the home with its fab_req transfer
  function automatic int home_request(logic [1:0] opcode, addr_t addr, logic [5:0] attributes, bit has_attributes,
                                      bit resend, int tag);
    int found = -1;
    string name;
    name = $sformatf("%s of line 0x%0h", choose(opcode == OP_COPY_BACK, "CopyBack", choose(opcode == OP_READ_UNIQUE, "ReadUnique", "ReadShared")), addr);
    if (resend) begin
      for (int index = requests.size() - 1; index >= 0; index--)
        if (requests[index].opcode == OP_COPY_BACK && requests[index].addr == addr && requests[index].epoch < epoch &&
            (!requests[index].done || (requests[index].acked_session >= 0 && requests[index].acked_session < session))) begin
          found = index;
          break;
        end
      if (counted(found < 0)) begin
        fail($sformatf("the home got a resent %s, which was not pending at a link reset", name));
        return -1;
      end
      if (requests[found].done) begin
        requests[found].done = 0;
        if (!requests[found].kept)
          line_open[addr] = line_open.exists(addr) ? line_open[addr] + 1 : 1;
        if (requests[found].at_home && !requests[found].kept)
          in_use++;
      end
    end else begin
      foreach (skipped[k])
        if (request_matches(skipped[k], opcode, addr)) begin
          found = skipped[k];
          skipped.delete(k);
          break;
        end
      if (found >= 0) begin
        foreach (skipped[k])
          if (counted(skipped[k] < found && !passable(skipped[k]) && must_precede(skipped[k], found)))
            fail($sformatf("%s reached the home before the earlier %s", name, request_name(skipped[k])));
      end else begin
        for (int index = home_cursor; index < requests.size(); index++)
          if (request_matches(index, opcode, addr)) begin
            found = index;
            break;
          end
        if (counted(found < 0)) begin
          // A flit still valid on the first link edge after an agent reset
          // belongs to requests that the reset dropped
          if (now_ps() - last_reset_ps <= 3 * link_period_ps)
            for (int index = requests.size() - 1; index >= 0; index--)
              if (requests[index].opcode == opcode && requests[index].addr == addr && requests[index].done && !requests[index].at_home)
                return -1;
          fail($sformatf("the home got %s, which the L2 has not handed over or which was already sent", name));
          return -1;
        end
        foreach (skipped[k])
          if (counted(!passable(skipped[k]) && must_precede(skipped[k], found)))
            fail($sformatf("%s reached the home before the earlier %s", name, request_name(skipped[k])));
        for (int index = home_cursor; index < found; index++) begin
          if (counted(!passable(index) && must_precede(index, found)))
            fail($sformatf("%s reached the home before the earlier %s", name, request_name(index)));
          else if (!requests[index].at_home && !requests[index].done && !requests[index].kept && requests[index].opcode != OP_RESERVED)
            skipped.push_back(index);
        end
        home_cursor = found + 1;
      end
    end
    // A request waits while a kept answer of its line is pending
    if (counted(!resend && kept_pending(addr)))
      fail($sformatf("%s reached the home before the CopyBackAck of the kept snoop answer of its line", name));
    if (counted(has_attributes && requests[found].attributes != attributes))
      fail($sformatf("%s carries attributes 0x%0h, the L2 gave 0x%0h", name, attributes, requests[found].attributes));
    if (requests[found].kept) begin
      requests[found].at_home = 1;
    end else if (!requests[found].at_home) begin
      if (counted(requests[found].time_ps >= cap_from_ps && in_use >= cap))
        fail($sformatf("%s was allocated while %0d entries were in use, with TRACKER_CAP at %0d", name, in_use, cap));
      requests[found].at_home = 1;
      in_use++;
    end
    take_tag(found, tag);
    return found;
  endfunction

  // Requests taken at fab_req that have not reached the home
  function automatic int waiting_requests();
    int count = 0;
    int first = home_cursor;
    foreach (skipped[k])
      if (skipped[k] < first)
        first = skipped[k];
    for (int index = first; index < requests.size(); index++)
      if (!requests[index].at_home && !requests[index].done && !requests[index].kept && requests[index].opcode != OP_RESERVED)
        count++;
    return count;
  endfunction

  function automatic void request_finished(int index);
    addr_t addr;
    if (index < 0 || requests[index].done)
      return;
    addr = requests[index].addr;
    requests[index].done = 1;
    if (requests[index].kept) begin
      if (requests[index].tag >= 0 && tag_holder.exists(requests[index].tag) && tag_holder[requests[index].tag] == index)
        tag_holder.delete(requests[index].tag);
      return;
    end
    if (requests[index].at_home)
      in_use--;
    if (line_open.exists(addr)) begin
      line_open[addr]--;
      if (line_open[addr] <= 0)
        line_open.delete(addr);
    end
    if (requests[index].tag >= 0 && tag_holder.exists(requests[index].tag) && tag_holder[requests[index].tag] == index)
      tag_holder.delete(requests[index].tag);
  endfunction

  // The ack may be lost in a link reset that the home has not seen yet, so
  // a copy-back acknowledged in an earlier session may come again.
  function automatic void copy_back_acked(int index);
    if (index < 0)
      return;
    requests[index].acked_session = session;
    requests[index].acked_ps = now_ps();
    request_finished(index);
  endfunction

  function automatic void read_served(addr_t addr, int index, beat_t beat0, beat_t beat1, logic [1:0] state);
    served_t entry;
    entry.index = index;
    entry.beat0 = beat0;
    entry.beat1 = beat1;
    entry.state = state;
    served[addr] = entry;
  endfunction

  // Resets
  function automatic void mark_skippable();
    for (int index = home_cursor; index < requests.size(); index++)
      if (!requests[index].at_home && !requests[index].done)
        requests[index].may_skip = 1;
  endfunction

  function automatic void link_reset();
    foreach (open_snoops[k]) begin
      int index = open_snoops[k];
      if (!snoops[index].answered) begin
        snoops[index].cut = 1;
        if (snoops[index].l2_answer == ANSWER_DATA)
          keep_answer(index, epoch);
      end
    end
    epoch++;
    mark_skippable();
  endfunction

  // After a link reset no snoop of the old session may reach the L2, but
  // the one valid on fab_snp, which the L2 reports on the second edge
  int shown_snoop = -1;

  function automatic void old_snoops_end(int shown_tag);
    shown_snoop = -1;
    foreach (open_snoops[k]) begin
      int index = open_snoops[k];
      if (!snoops[index].delivered && !snoops[index].answered && snoops[index].session == session) begin
        if (snoops[index].tag == shown_tag)
          shown_snoop = index;
        else
          snoops[index].dead = 1;
      end
    end
  endfunction

  // The L2 is reset with the agent, so everything it handed over is gone,
  // and a line whose data was on its way may or may not have reached the home.
  function automatic void agent_reset();
    epoch++;
    mark_skippable();
    foreach (released[addr])
      if (version_at_home(addr) != released[addr])
        uncertain[addr] = 1;
    for (int index = 0; index < requests.size(); index++)
      if (!requests[index].done)
        request_finished(index);
    tag_holder.delete();
    line_open.delete();
    in_use = 0;
    open_snoops.delete();
  endfunction

  // At SessionStart the home has all that the old session will ever deliver
  function automatic void session_started();
    session++;
    foreach (uncertain[addr])
      released[addr] = version_at_home(addr);
    uncertain.delete();
    for (int k = open_snoops.size() - 1; k >= 0; k--) begin
      int index = open_snoops[k];
      snoops[index].dropped = 1;
      if (index != shown_snoop)
        snoops[index].dead = 1;
      if (snoops[index].delivered)
        open_snoops.delete(k);
    end
    shown_snoop = -1;
  endfunction

  // End of run
  function automatic void final_check();
    foreach (released[addr])
      check_current(addr, "at the end of the run");
    foreach (home_version[addr])
      if (counted(!released.exists(addr)))
        fail($sformatf("line 0x%0h: the home holds version %0d that the L2 never gave up", addr, home_version[addr]));
    for (int index = 0; index < requests.size(); index++)
      if (counted(!requests[index].done && !(requests[index].kept && requests[index].optional))) begin
        fail($sformatf("%s never finished", request_name(index)));
        break;
      end
    foreach (open_snoops[k]) begin
      int index = open_snoops[k];
      if (counted(!snoops[index].dropped && !snoops[index].answered)) begin
        fail($sformatf("snoop of line 0x%0h was never answered", snoops[index].addr));
        break;
      end
    end
  endfunction

endpackage
