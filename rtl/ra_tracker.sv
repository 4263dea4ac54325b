// Request tracker

module ra_tracker
  import ra_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 128,
  parameter int SEQ_W           = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       xrst_n,
  input  logic                       session_open,
  input  logic                       scan_en,
  input  logic                       test_mode,

  // Link session as the core sees it
  output logic                       live,
  output logic                       link_down,
  output logic                       settled,

  // Configuration and status
  input  logic [7:0]                 cfg_read_credits,
  input  logic [7:0]                 cfg_copyback_credits,
  input  logic [7:0]                 cfg_tracker_cap,
  output logic [7:0]                 entries_in_use,
  output logic [7:0]                 entries_committed,
  output logic [7:0]                 entry_limit,

  // Receive queue (S0)
  input  logic [1:0]                 rxq_head_valid,
  input  logic [QMSG_ADDR_LSB+ADDR_W-1:0] rxq_head_data0,
  input  logic [QMSG_TAG_LSB+TAG_W-1:0]   rxq_head_data1,
  input  logic [1:0]                 rxq_head_applied,
  output logic [1:0]                 rxq_pop_count,
  input  logic [TRACKER_ENTRIES-1:0] read_beat0_toggle,

  // S1 snoop toward the resolver
  input  logic                       snoop_room,
  input  logic                       s1_duplicate,
  output logic                       snoop_waiting,
  output logic                       s1_snoop,
  output logic [ADDR_W-1:0]          s1_address,
  output logic                       s1_invalidate,
  output logic [SNP_ID_W-1:0]        s1_snoop_id,
  output logic [1:0]                 s1_route,
  output logic [LINE_W-1:0]          s1_tag,
  output logic                       s1_between,
  output logic                       read_done,

  // R1 toward the resolver
  output logic                       r1_valid,
  output logic                       r1_copyback,
  output logic [ADDR_W-1:0]          r1_address,
  output logic [SEQ_W-1:0]           r1_seq,
  input  logic                       r1_snoop_match,
  output logic                       r2_copyback_new,
  output logic [SEQ_W-1:0]           r2_seq,

  // Requests from the fabric port (R0)
  input  logic                       req_head_valid,
  input  logic [63:0]                req_head_data,
  input  logic [SEQ_W-1:0]           req_head_seq,
  output logic                       req_pop,
  input  logic                       wdat_line_ready,

  // R2 read message
  output logic                       read_msg_valid,
  output logic                       read_msg_suppress,
  output logic [SLOT_W-1:0]          read_msg_data,
  input  logic                       read_msg_taken,

  // R2 copy-back
  output logic                       cb_valid,
  output logic                       cb_suppress,
  output logic [HDR_W-1:0]           cb_header,
  output logic [LINE_W-1:0]          cb_line,
  input  logic                       cb_taken,
  output logic                       r2_cb_pending,
  output logic [LINE_W-1:0]          r2_line,
  input  logic                       cb1_pending,
  input  logic [LINE_W-1:0]          cb1_line,

  // Resend after a link reset
  output logic                       rsd_valid,
  output logic [HDR_W-1:0]           rsd_header,
  output logic [LINE_W-1:0]          rsd_line,
  input  logic                       rsd_start,
  input  logic                       rsd_done,

  // Read return
  output logic                       rr_push,
  output logic [LINE_W-1:0]          rr_push_tag,
  output logic [1:0]                 rr_push_state,
  output logic                       rr_push_bank,
  input  logic                       rr_read,
  input  logic                       rr_read_bank,
  input  logic [LINE_W-1:0]          rr_read_tag,
  output logic [TID_W-1:0]           tracker_tid0,
  output logic [TID_W-1:0]           tracker_tid1,
  input  logic                       retire_valid,
  input  logic [LINE_W-1:0]          retire_tag,

  // Kept answers in the resolver
  output logic [TAG_W-1:0]           ack_tag0,
  input  logic [2:0]                 keep_released,
  input  logic                       keep_start,
  input  logic                       keep_pending,
  output logic                       copyback_credit_ok,
  input  logic                       line_hold_any,
  input  logic                       r1_line_held,

  // Buffer-line holds from the resolver
  input  logic                       release_valid,
  input  logic [LINE_W-1:0]          release_tag,
  output logic [TRACKER_ENTRIES-1:0] park_entries,

  // Error events
  output logic [1:0]                 home_errors,
  output logic                       read_error,
  output logic                       fabric_error
);

  localparam int E = TRACKER_ENTRIES;

  // S1 routes
  localparam logic [1:0] ROUTE_PRESENT = 2'd0;
  localparam logic [1:0] ROUTE_PARK    = 2'd1;
  localparam logic [1:0] ROUTE_BUFFER  = 2'd2;
  localparam logic [1:0] ROUTE_WAIT    = 2'd3;

  // Resend steps
  typedef enum logic [2:0] {
    RESEND_IDLE,
    RESEND_READ,
    RESEND_WORD,
    RESEND_WAIT,
    RESEND_RUN
  } resend_state_e;

  // Lowest set bit as a one-hot vector
  function automatic logic [E-1:0] lowest(input logic [E-1:0] vector);
    logic [E-1:0] below;
    below = vector << 1;
    for (int step = 1; step < E; step = step * 2) begin
      below = below | (below << step);
    end
    return vector & ~below;
  endfunction

  // Index of a one-hot vector
  function automatic logic [LINE_W-1:0] index_of(input logic [E-1:0] onehot);
    logic [LINE_W-1:0] index;
    index = '0;
    for (int e = 0; e < E; e++) begin
      if (onehot[e]) begin
        index = index | LINE_W'(e);
      end
    end
    return index;
  endfunction

  // One-hot vector of an index
  function automatic logic [E-1:0] decode(input logic [LINE_W-1:0] index);
    logic [E-1:0] onehot;
    for (int e = 0; e < E; e++) begin
      onehot[e] = index == LINE_W'(e);
    end
    return onehot;
  endfunction

  // Entry state
  // valid: the entry is in use. copyback: a copy-back, else a read. done: a
  // read's read-done was taken. flag: a read ends in error, or a copy-back is
  // sent again, after a link reset.
  // hold: the buffer line is kept for a snoop answer, also after retirement.
  // bank: the tracker SRAM that holds the entry's request word.
  logic [E-1:0]      entry_valid;
  logic [E-1:0]      entry_copyback;
  logic [E-1:0]      entry_bank;
  logic [E-1:0]      entry_done;
  logic [E-1:0]      entry_flag;
  logic [E-1:0]      entry_hold;
  logic [ADDR_W-1:0] entry_address [E];

  // Link session
  logic live_previous;
  logic live_rise;

  always_ff @(posedge clk) begin
    if (!rst_n || !xrst_n) begin
      live <= 1'b0;
    end else begin
      live <= session_open;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_previous <= 1'b0;
    end else begin
      live_previous <= live;
    end
  end

  assign link_down = live_previous && !live;
  assign live_rise = live && !live_previous;
  assign settled   = live && live_previous;

  // S0: pop one message, or a CopyBackAck behind a message that is not a snoop
  logic head0_snoop;
  logic pop_first;
  logic pop_second;

  always_comb begin
    head0_snoop   = rxq_head_data0[QMSG_TYPE_LSB +: 4] == MSG_SNOOP;
    pop_first     = live && rxq_head_valid[0] && (!head0_snoop || snoop_room);
    pop_second    = pop_first && !head0_snoop && rxq_head_valid[1] &&
                    (rxq_head_data1[QMSG_TYPE_LSB +: 4] == MSG_COPY_BACK_ACK);
    rxq_pop_count = pop_second ? 2'd2 : {1'b0, pop_first};
    snoop_waiting = live && rxq_head_valid[0] && head0_snoop;
  end

  // S1 registers
  logic              s1_valid0;
  logic              s1_valid1;
  logic [3:0]        s1_type0;
  logic [TAG_W-1:0]  s1_tag0;
  logic [TAG_W-1:0]  s1_tag1;
  logic [1:0]        s1_kind0;
  logic              s1_applied0;
  logic              s1_applied1;

  always_ff @(posedge clk) begin
    if (!rst_n || !xrst_n) begin
      s1_valid0 <= 1'b0;
      s1_valid1 <= 1'b0;
    end else begin
      s1_valid0 <= pop_first;
      s1_valid1 <= pop_second;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_first) begin
      s1_type0   <= rxq_head_data0[QMSG_TYPE_LSB +: 4];
      s1_tag0    <= rxq_head_data0[QMSG_TAG_LSB +: TAG_W];
      s1_kind0   <= rxq_head_data0[QMSG_KIND_LSB +: 2];
      s1_address <= rxq_head_data0[QMSG_ADDR_LSB +: ADDR_W];
      s1_applied0 <= rxq_head_applied[0];
    end
    if (pop_second) begin
      s1_tag1 <= rxq_head_data1[QMSG_TAG_LSB +: TAG_W];
      s1_applied1 <= rxq_head_applied[1];
    end
  end

  // R1 and R2 registers
  logic                  r1_reserved;
  logic [63:0]           r1_word;
  logic                  r2_valid;
  logic                  r2_new;
  logic [63:0]           r2_word;
  logic [LINE_W-1:0]     r2_tag;
  logic                  r2_bank;
  logic                  r2_copyback;
  logic                  r2_hold;
  logic                  r2_stale;
  logic [ADDR_W-1:0]     r2_address;

  assign r1_address  = r1_word[REQ_ADDR_LSB +: ADDR_W];
  assign r1_copyback = r1_word[REQ_OP_LSB +: 2] == OP_COPY_BACK;
  assign r1_reserved = r1_word[REQ_OP_LSB +: 2] == OP_RESERVED;
  assign r2_address  = r2_word[REQ_ADDR_LSB +: ADDR_W];

  // Reads between their two ReadData beats
  // Each read-done taken in S1 flips its line's expected toggle, so a line
  // whose beat 0 toggle differs has a beat 0 whose read-done is still behind
  // in the queue. The toggle crosses faster than the queue, so it is seen by
  // any snoop that arrived after beat 0.
  logic [E-1:0] beat0_expect;
  logic [E-1:0] between_beats;
  logic [E-1:0] beat0_taken;

  assign between_beats = read_beat0_toggle ^ beat0_expect;

  always_ff @(posedge clk) begin
    if (!rst_n || !xrst_n) begin
      beat0_expect <= '0;
    end else begin
      beat0_expect <= beat0_expect ^ beat0_taken;
    end
  end

  // S1: compare the snoop with every entry, R1 and R2
  // The address register feeds the comparators directly. R2 is compared only
  // in its first cycle, before its entry is written.
  logic [E-1:0]      snoop_hit;
  logic              s1_is_snoop;
  logic              hit_r2;
  logic              hit_r1;
  logic              hit_entry;
  logic              hit_copyback;
  logic              hit_parked;
  logic              hit_between;
  logic [LINE_W-1:0] hit_tag;
  logic [E-1:0]      retiring;
  logic              r1_alloc;
  logic [LINE_W-1:0] alloc_tag;

  always_comb begin
    for (int e = 0; e < E; e++) begin
      snoop_hit[e] = entry_valid[e] && (entry_address[e] == s1_address);
    end
    s1_is_snoop  = s1_valid0 && (s1_type0 == MSG_SNOOP);
    hit_r2       = r2_new && (r2_address == s1_address);
    hit_r1       = r1_valid && !r1_reserved && (r1_address == s1_address);
    hit_entry    = (|snoop_hit) || hit_r2;
    hit_copyback = (|(snoop_hit & entry_copyback)) || (hit_r2 && r2_copyback);
    hit_parked   = |(snoop_hit & ~entry_copyback & ((entry_done & ~retiring) | (~entry_done & between_beats)));
    hit_between  = |(snoop_hit & ~entry_copyback & ~entry_done & between_beats);
    hit_tag      = index_of(snoop_hit) | (hit_r2 ? r2_tag : '0);
  end

  // S1: route the snoop
  always_comb begin
    s1_snoop      = s1_is_snoop;
    s1_between    = hit_between;
    s1_invalidate = s1_kind0[0];
    s1_snoop_id   = s1_tag0;
    s1_tag        = hit_tag;
    if (hit_copyback) begin
      s1_route = ROUTE_BUFFER;
    end else if (hit_parked) begin
      s1_route = ROUTE_PARK;
    end else if (!hit_entry && hit_r1 && r1_copyback) begin
      s1_route = r1_alloc ? ROUTE_BUFFER : ROUTE_WAIT;
      s1_tag   = alloc_tag;
    end else begin
      s1_route = ROUTE_PRESENT;
    end
  end

  // S1: entry updates of a snoop
  logic         snoop_update;
  logic [E-1:0] hold_set;
  logic         r2_hold_merge;
  logic         r1_hold_init;

  always_comb begin
    snoop_update    = s1_is_snoop && !s1_duplicate;
    hold_set        = snoop_update ? (snoop_hit & entry_copyback) : '0;
    r2_hold_merge   = snoop_update && hit_r2 && r2_copyback;
    r1_hold_init    = r1_copyback && ((snoop_update && hit_r1 && !hit_entry) || r1_snoop_match);
  end

  // S1: read-done and CopyBackAck
  // Each check looks at its own entry, so no multiplexer of entry state is
  // needed. A second CopyBackAck for the same entry in one cycle is an error.
  logic         read_done_message;
  logic         ack0_message;
  logic         ack1_message;
  logic         unsent0;
  logic         unsent1;
  logic [E-1:0] tag0_hit;
  logic [E-1:0] tag1_hit;
  logic [E-1:0] read_done_set;
  logic [E-1:0] ack0_retire;
  logic [E-1:0] ack1_retire;
  logic         read_done_taken;
  logic         ack0_taken;
  logic         ack1_taken;

  always_comb begin
    read_done_message = s1_valid0 && (s1_type0 == MSG_READ_DATA);
    ack0_message      = s1_valid0 && (s1_type0 == MSG_COPY_BACK_ACK);
    ack1_message      = s1_valid1;
    unsent0           = (r2_valid && r2_copyback && ({1'b0, r2_tag} == s1_tag0)) ||
                        (cb1_pending && ({1'b0, cb1_line} == s1_tag0));
    unsent1           = (r2_valid && r2_copyback && ({1'b0, r2_tag} == s1_tag1)) ||
                        (cb1_pending && ({1'b0, cb1_line} == s1_tag1));
    for (int e = 0; e < E; e++) begin
      tag0_hit[e] = s1_tag0 == TAG_W'(e);
      tag1_hit[e] = s1_tag1 == TAG_W'(e);
    end
    beat0_taken     = read_done_message ? tag0_hit[E-1:0] : '0;
    read_done_set   = read_done_message ? (tag0_hit & entry_valid & ~entry_copyback & ~entry_done & ~entry_flag) : '0;
    ack0_retire     = (ack0_message && !unsent0) ? (tag0_hit & entry_valid & entry_copyback & ~entry_flag) : '0;
    ack1_retire     = (ack1_message && !unsent1) ? (tag1_hit & entry_valid & entry_copyback & ~entry_flag & ~ack0_retire) : '0;
    read_done_taken = |read_done_set;
    read_done       = read_done_taken;
    ack0_taken      = |ack0_retire;
    ack1_taken      = |ack1_retire;
    ack_tag0        = s1_tag0;
  end

  // Count unexpected messages
  // A duplicate snoop is counted by the resolver, and a snoop between the
  // beats of a read here, which also parks it. A kept answer's CopyBackAck
  // that link receive marked applied has already released its line, so its
  // queued copy only frees its slot.
  logic error0;
  logic error1;

  always_comb begin
    error0 = (s1_valid0 && !s1_is_snoop && !read_done_taken && !ack0_taken && !(ack0_message && s1_applied0)) ||
             (snoop_update && hit_between);
    error1 = ack1_message && !ack1_taken && !s1_applied1;
    home_errors = {error0 && error1, error0 ^ error1};
  end

  // Credits
  logic [7:0] read_credits;
  logic [7:0] copyback_credits;
  logic [7:0] read_limit;
  logic [7:0] copyback_limit;
  logic       resend_take;

  always_ff @(posedge clk) begin
    if (!rst_n || !xrst_n) begin
      read_credits     <= '0;
      copyback_credits <= '0;
      read_limit       <= '0;
      copyback_limit   <= '0;
    end else if (live_rise) begin
      read_credits     <= cfg_read_credits;
      copyback_credits <= cfg_copyback_credits;
      read_limit       <= cfg_read_credits;
      copyback_limit   <= cfg_copyback_credits;
    end else begin
      read_credits     <= read_credits - 8'(r1_alloc && !r1_copyback) + 8'(read_done_taken);
      copyback_credits <= copyback_credits - 8'(r1_alloc && r1_copyback) - 8'(resend_take) - 8'(keep_start) +
                          8'(ack0_taken) + 8'(ack1_taken) + 8'(keep_released);
    end
  end

  // Leave the last copy-back credit to kept answers
  // While a kept answer waits to be sent or acknowledged, or a snoop of the
  // old session is still at the L2, a new or resent copy-back takes a credit
  // only if another remains. Its CopyBackAck comes through the receive queue
  // in order and could otherwise hold the only credit that a kept answer
  // needs. The condition is registered, and it can only rise at a link
  // reset, while no copy-back is allocated or resent.
  logic copyback_reserve;
  logic copyback_spare;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copyback_reserve <= 1'b0;
    end else begin
      copyback_reserve <= line_hold_any;
    end
  end

  assign copyback_spare = copyback_reserve ? (copyback_credits > 8'd1) : (copyback_credits != '0);

  // Free-entry candidate
  // The candidate is kept in a register and replaced only when it is taken.
  // The next one is found among free entries other than the candidate and
  // the entry that R2 writes now.
  logic              candidate_valid;
  logic [LINE_W-1:0] candidate;
  logic [E-1:0]      free_entries;
  logic [E-1:0]      next_free;

  always_comb begin
    free_entries = ~entry_valid & ~entry_hold;
    if (candidate_valid) begin
      free_entries = free_entries & ~decode(candidate);
    end
    if (r2_new) begin
      free_entries = free_entries & ~decode(r2_tag);
    end
    next_free = lowest(free_entries);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else if (!candidate_valid || r1_alloc) begin
      candidate_valid <= |next_free;
    end
  end

  always_ff @(posedge clk) begin
    if (!candidate_valid || r1_alloc) begin
      candidate <= index_of(next_free);
    end
  end

  // Count entries in use
  logic [7:0]        in_use;
  logic              resend_pending;
  logic [E-1:0]      service_first;
  logic              service_held;
  logic [LINE_W-1:0] service_tag;
  logic              service_copyback;
  logic              service_bank;
  logic              service_act;
  logic [2:0]        retire_count;

  assign entries_in_use    = in_use;
  assign entries_committed = in_use + 8'(r1_valid);
  assign entry_limit       = (cfg_tracker_cap > 8'(E)) ? 8'(E) : cfg_tracker_cap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_use         <= '0;
      resend_pending <= 1'b0;
    end else begin
      in_use         <= in_use + 8'(r1_alloc) - 8'(retire_count);
      resend_pending <= |(entry_valid & entry_copyback & entry_flag);
    end
  end

  // R1 line match, kept in registers
  // A request is compared with every entry while it is the head of the
  // request buffer, and R1 keeps the result, so that no entry compare stands
  // in front of the allocation. An entry written while the request is in R1
  // takes its bit from the compare with R2, and an entry that is not valid
  // is masked where the bits are used.
  logic [ADDR_W-1:0] head_address;
  logic [E-1:0]      head_match;
  logic [E-1:0]      r1_match;
  logic              r2_match_head;
  logic              r2_match_r1;
  logic              r1_after_r2_line;
  logic              r1_advance;
  logic [E-1:0]      r2_write;

  always_comb begin
    head_address = req_head_data[REQ_ADDR_LSB +: ADDR_W];
    for (int e = 0; e < E; e++) begin
      head_match[e] = entry_address[e] == head_address;
    end
    r2_match_head = r2_address == head_address;
    r2_match_r1   = r2_address == r1_address;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < E; e++) begin
      if (r2_write[e]) begin
        r1_match[e] <= r1_advance ? r2_match_head : r2_match_r1;
      end else if (r1_advance) begin
        r1_match[e] <= head_match[e];
      end
    end
  end

  // Note whether the head has the line of R1's request. After an allocation
  // the head is in R1 and that request is in R2, whose entry is not yet written.
  always_ff @(posedge clk) begin
    r1_after_r2_line <= head_address == r1_address;
  end

  // R1: look up, pick an entry, check cap, session and credit
  logic         entry_busy;
  logic         line_busy;
  logic         credit_ok;
  logic         r2_done;
  logic         r2_free;
  logic         r1_ready;
  logic         r1_drop;

  // Take the resolver's hold on R1's line from a register
  // The compare with R1 is a cycle old, so a request waits in its first R1
  // cycle while the resolver holds any line.
  logic r1_fresh;
  logic r1_held_last;
  logic r1_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_fresh     <= 1'b1;
      r1_held_last <= 1'b0;
    end else begin
      r1_fresh     <= r1_advance;
      r1_held_last <= r1_line_held;
    end
  end

  assign r1_held = r1_fresh ? line_hold_any : r1_held_last;

  always_comb begin
    entry_busy   = (|(entry_valid & r1_match)) || (r2_new && r1_after_r2_line);
    line_busy    = entry_busy || r1_held;
    alloc_tag    = candidate;
    credit_ok    = r1_copyback ? (copyback_spare && !keep_pending) : (read_credits != '0);
    r2_done      = r2_valid && (r2_copyback ? cb_taken : read_msg_taken);
    r2_free      = !r2_valid || r2_done;
    r1_ready     = r1_valid && !r1_reserved && settled && !resend_pending &&
                   (in_use < cfg_tracker_cap) && credit_ok && candidate_valid && r2_free;
    r1_alloc     = r1_ready && !line_busy;
    r1_drop      = r1_valid && r1_reserved;
    r1_advance   = !r1_valid || r1_alloc || r1_drop;
    req_pop      = r1_advance && req_head_valid;
    fabric_error = r1_drop;
  end


  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
    end else if (r1_advance) begin
      r1_valid <= req_head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (r1_advance) begin
      r1_word <= req_head_data;
      r1_seq  <= req_head_seq;
    end
  end

  // R2: the allocated request
  // Its data registers load whenever R2 is free, so only the valid bit waits
  // for the late allocation decision.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r2_valid <= 1'b0;
      r2_new   <= 1'b0;
      r2_stale <= 1'b0;
    end else begin
      r2_new <= r1_alloc;
      if (r1_alloc) begin
        r2_valid <= 1'b1;
        r2_stale <= 1'b0;
      end else begin
        r2_valid <= r2_valid && !r2_done;
        r2_stale <= r2_stale || link_down;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (r2_free) begin
      r2_word     <= r1_word;
      r2_seq      <= r1_seq;
      r2_tag      <= alloc_tag;
      r2_copyback <= r1_copyback;
      r2_hold     <= r1_hold_init;
    end
  end

  // R2: read message and copy-back header
  always_comb begin
    read_msg_valid                                  = r2_valid && !r2_copyback;
    read_msg_suppress                               = r2_stale || !live;
    read_msg_data                                   = '0;
    read_msg_data[SLOT_TYPE_LSB +: 4]               = (r2_word[REQ_OP_LSB +: 2] == OP_READ_SHARED) ? MSG_READ_SHARED : MSG_READ_UNIQUE;
    read_msg_data[SLOT_TAG_LSB +: TAG_W]            = {1'b0, r2_tag};
    read_msg_data[SLOT_ADDR_LSB +: ADDR_W]          = r2_address;
    read_msg_data[SLOT_LINE_LSB +: LINE_W]          = r2_tag;
    read_msg_data[SLOT_ATTR_LSB +: ATTR_W]          = r2_word[REQ_ATTR_LSB +: ATTR_W];
    cb_valid                                        = r2_valid && r2_copyback && wdat_line_ready;
    cb_suppress                                     = r2_stale || !live;
    cb_header                                       = '0;
    cb_header[HDR_TYPE_LSB +: 4]                    = MSG_COPY_BACK;
    cb_header[HDR_TAG_LSB +: TAG_W]                 = {1'b0, r2_tag};
    cb_header[HDR_ADDR_LSB +: ADDR_W]               = r2_address;
    cb_line                                         = r2_tag;
    r2_cb_pending                                   = r2_valid && r2_copyback;
    r2_copyback_new                                 = r2_new && r2_copyback;
    r2_line                                         = r2_tag;
  end

  // Service after a link reset
  // Flagged entries are taken one per cycle: a read ends with an error
  // response, and a copy-back is sent again once the session is open, whatever
  // snoop has hit it. Entries still being written are skipped.
  // The pick is registered and acts in the next cycle, so the 128-wide
  // priority pick stays out of the entry updates. A picked entry keeps its
  // kind until it acts, and it is left out of the next pick.
  resend_state_e     resend_state;
  logic [LINE_W-1:0] resend_tag;
  logic              resend_bank;
  logic [ADDR_W-1:0] resend_address;
  logic              resend_abort;
  logic [E-1:0]      write_busy;
  logic [E-1:0]      service_vector;
  logic              resend_ok;
  logic              service_load;

  always_comb begin
    write_busy = '0;
    if (r2_valid && r2_copyback) begin
      write_busy = write_busy | decode(r2_tag);
    end
    if (cb1_pending) begin
      write_busy = write_busy | decode(cb1_line);
    end
    service_act  = service_held && (service_copyback || !read_done_message);
    service_load = !service_held || service_act;
    resend_ok    = settled && (resend_state == RESEND_IDLE) && !(service_act && service_copyback);
    for (int e = 0; e < E; e++) begin
      service_vector[e] = entry_valid[e] && entry_flag[e] &&
                          (entry_copyback[e] ? (resend_ok && !write_busy[e]) : !entry_done[e]);
    end
    if (service_held) begin
      service_vector = service_vector & ~decode(service_tag);
    end
    service_first = lowest(service_vector);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      service_held <= 1'b0;
    end else if (service_load) begin
      service_held <= |service_vector;
    end
  end

  always_ff @(posedge clk) begin
    if (service_load) begin
      service_tag       <= index_of(service_first);
      service_copyback  <= |(service_first & entry_copyback);
      service_bank      <= |(service_first & entry_bank);
    end
  end

  // Read-return pushes
  always_comb begin
    rr_push       = read_done_taken || (service_act && !service_copyback);
    rr_push_tag   = read_done_taken ? s1_tag0[LINE_W-1:0] : service_tag;
    rr_push_state = read_done_taken ? s1_kind0 : STATE_ERROR;
    rr_push_bank  = read_done_taken ? |(read_done_set & entry_bank) : service_bank;
    read_error    = service_act && !service_copyback;
  end

  // Resend sequence
  logic        resend_sram_free;
  logic [63:0] word_read [2];

  always_comb begin
    resend_sram_free = !(r2_new && (r2_bank == resend_bank)) && !(rr_read && (rr_read_bank == resend_bank));
    resend_take      = rsd_start;
    rsd_valid        = (resend_state == RESEND_WAIT) && live && copyback_spare;
    copyback_credit_ok = copyback_credits != '0;
    rsd_header                               = '0;
    rsd_header[HDR_TYPE_LSB +: 4]            = MSG_COPY_BACK;
    rsd_header[HDR_RESEND_BIT]               = 1'b1;
    rsd_header[HDR_TAG_LSB +: TAG_W]         = {1'b0, resend_tag};
    rsd_header[HDR_ADDR_LSB +: ADDR_W]       = resend_address;
    rsd_line                                 = resend_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resend_state <= RESEND_IDLE;
      resend_abort <= 1'b0;
    end else begin
      case (resend_state)
        RESEND_IDLE: begin
          resend_abort <= 1'b0;
          if (service_act && service_copyback) begin
            resend_state <= RESEND_READ;
          end
        end
        RESEND_READ: begin
          if (link_down) begin
            resend_state <= RESEND_IDLE;
          end else if (resend_sram_free) begin
            resend_state <= RESEND_WORD;
          end
        end
        RESEND_WORD: begin
          resend_state <= link_down ? RESEND_IDLE : RESEND_WAIT;
        end
        RESEND_WAIT: begin
          if (link_down) begin
            resend_state <= RESEND_IDLE;
          end else if (rsd_start) begin
            resend_state <= RESEND_RUN;
          end
        end
        default: begin
          if (link_down) begin
            resend_abort <= 1'b1;
          end
          if (rsd_done) begin
            resend_state <= RESEND_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((resend_state == RESEND_IDLE) && service_act) begin
      resend_tag  <= service_tag;
      resend_bank <= service_bank;
    end
    if (resend_state == RESEND_WORD) begin
      resend_address <= word_read[resend_bank][REQ_ADDR_LSB +: ADDR_W];
    end
  end

  // Retirements in this cycle
  logic [E-1:0] return_retire;
  logic [E-1:0] service_error;
  logic [E-1:0] resend_clear;
  logic [E-1:0] hold_release;

  always_comb begin
    retiring       = retire_valid ? decode(retire_tag) : '0;
    return_retire  = retiring;
    service_error  = (service_act && !service_copyback) ? decode(service_tag) : '0;
    resend_clear   = ((resend_state == RESEND_RUN) && rsd_done && !resend_abort && !link_down) ? decode(resend_tag) : '0;
    hold_release   = release_valid ? decode(release_tag) : '0;
    r2_write       = r2_new ? decode(r2_tag) : '0;
    retire_count   = 3'(ack0_taken) + 3'(ack1_taken) + 3'(retire_valid);
  end

  // Update every entry
  // An allocation writes the whole state. Otherwise retirements, marks and
  // holds apply, and a link reset then flags each copy-back and each read
  // without read-done and drops every hold.
  for (genvar e = 0; e < E; e++) begin : g_entry
    logic valid_next;
    logic done_next;
    logic flag_next;
    logic hold_next;

    always_comb begin
      valid_next = entry_valid[e] && !ack0_retire[e] && !ack1_retire[e] && !return_retire[e];
      done_next  = entry_done[e] || read_done_set[e] || service_error[e];
      flag_next  = entry_flag[e] && valid_next && !service_error[e] && !resend_clear[e];
      hold_next  = (entry_hold[e] || hold_set[e]) && !hold_release[e];
      if (link_down) begin
        flag_next = valid_next && (entry_copyback[e] || !done_next);
        hold_next = 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
        entry_done[e]  <= 1'b0;
        entry_flag[e]  <= 1'b0;
        entry_hold[e]  <= 1'b0;
      end else if (r2_write[e]) begin
        entry_valid[e] <= 1'b1;
        entry_done[e]  <= 1'b0;
        entry_flag[e]  <= link_down;
        entry_hold[e]  <= (r2_hold || r2_hold_merge) && !link_down;
      end else begin
        entry_valid[e] <= valid_next;
        entry_done[e]  <= done_next;
        entry_flag[e]  <= flag_next;
        entry_hold[e]  <= hold_next;
      end
    end

    // Load the address through a clock gate
    // The gate replaces a load multiplexer in front of each of the 47 flops,
    // which is about a sixth of the tracker's cells.
    logic              entry_clk;
    logic              stored_copyback;
    logic              stored_bank;
    logic [ADDR_W-1:0] stored_address;

    ra_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (r2_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_copyback <= r2_copyback;
      stored_bank     <= r2_bank;
      stored_address  <= r2_address;
    end

    assign entry_copyback[e] = stored_copyback;
    assign entry_bank[e]     = stored_bank;
    assign entry_address[e]  = stored_address;
  end

  assign park_entries = entry_valid & ~entry_copyback & (entry_done | between_beats);

  // Tracker SRAMs
  // R2 writes the request word in its first cycle into whichever SRAM the
  // read return is not reading, and the entry keeps that choice, so an
  // allocation never waits for a completion. The entry index is the address.
  // The read return and the resend read the word back.
  logic [1:0]  word_write;
  logic [1:0]  word_return;
  logic [1:0]  word_resend;
  logic [7:0]  word_address [2];
  logic [63:0] word_output [2];

  assign r2_bank = rr_read && !rr_read_bank;

  for (genvar k = 0; k < 2; k++) begin : g_word
    always_comb begin
      word_write[k]  = r2_new && (r2_bank == k[0]);
      word_return[k] = rr_read && (rr_read_bank == k[0]);
      word_resend[k] = (resend_state == RESEND_READ) && resend_sram_free && (resend_bank == k[0]);
      if (word_write[k]) begin
        word_address[k] = {1'b0, r2_tag};
      end else if (word_return[k]) begin
        word_address[k] = {1'b0, rr_read_tag};
      end else begin
        word_address[k] = {1'b0, resend_tag};
      end
    end

    ra_sram_256x64 u_word (
      .clk        (clk),
      .enable     (word_write[k] || word_return[k] || word_resend[k]),
      .write      (word_write[k]),
      .address    (word_address[k]),
      .write_data (r2_word),
      .read_data  (word_output[k]),
      .scan_en    (scan_en)
    );

    // Hold the read data at zero in test mode. A capture can read a word
    // that no pattern wrote, whose content a tester cannot know.
    assign word_read[k] = test_mode ? '0 : word_output[k];

    assert property (@(posedge clk) disable iff (!rst_n) !(word_write[k] && word_return[k]));
  end

  assign tracker_tid0 = word_read[0][REQ_TID_LSB +: TID_W];
  assign tracker_tid1 = word_read[1][REQ_TID_LSB +: TID_W];

  // Check the invariants
  // Each line has at most one entry, an entry is never allocated twice, the
  // kept line match equals a direct compare, and the credit counts stay
  // within the limits taken at the session start.
  logic line_busy_direct;

  always_comb begin
    line_busy_direct = r2_new && (r2_address == r1_address);
    for (int e = 0; e < E; e++) begin
      line_busy_direct = line_busy_direct || (entry_valid[e] && (entry_address[e] == r1_address));
    end
  end

  for (genvar e = 0; e < E; e++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
      r2_new && entry_valid[e] |-> entry_address[e] != r2_address);
    assert property (@(posedge clk) disable iff (!rst_n)
      r2_write[e] |-> !entry_valid[e] && !entry_hold[e]);
    assert property (@(posedge clk) disable iff (!rst_n)
      return_retire[e] |-> entry_valid[e] && !entry_copyback[e] && entry_done[e]);
    assert property (@(posedge clk) disable iff (!rst_n)
      hold_set[e] |-> entry_valid[e] && entry_copyback[e]);
  end

  assert property (@(posedge clk) disable iff (!rst_n) read_credits <= read_limit);
  assert property (@(posedge clk) disable iff (!rst_n) copyback_credits <= copyback_limit);
  assert property (@(posedge clk) disable iff (!rst_n) r1_alloc |-> !line_busy && credit_ok);
  assert property (@(posedge clk) disable iff (!rst_n) r1_valid |-> entry_busy == line_busy_direct);
  assert property (@(posedge clk) disable iff (!rst_n) resend_take |-> copyback_credits != '0);
  assert property (@(posedge clk) disable iff (!rst_n) keep_start |-> copyback_credits != '0);
  assert property (@(posedge clk) disable iff (!rst_n) in_use <= 8'(E));
  assert property (@(posedge clk) disable iff (!rst_n) s1_valid1 |-> s1_valid0 && (s1_type0 != MSG_SNOOP));

  initial begin
    assert (E >= 48 && E <= BUFFER_LINES);
  end

endmodule
