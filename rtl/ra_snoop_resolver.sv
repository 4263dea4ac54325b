// Snoop resolver

module ra_snoop_resolver
  import ra_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 128,
  parameter int SEQ_W           = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       xrst_n,
  input  logic                       live,
  input  logic                       link_down,
  input  logic                       settled,

  // S1 snoop from the tracker
  input  logic                       s1_snoop,
  input  logic [ADDR_W-1:0]          s1_address,
  input  logic                       s1_invalidate,
  input  logic [SNP_ID_W-1:0]        s1_snoop_id,
  input  logic [1:0]                 s1_route,
  input  logic [LINE_W-1:0]          s1_tag,
  output logic                       s1_duplicate,
  output logic                       snoop_room,
  input  logic                       snoop_waiting,
  input  logic                       s1_between,
  input  logic                       read_done,

  // R1 copy-back lookup
  input  logic                       r1_valid,
  input  logic                       r1_copyback,
  input  logic [ADDR_W-1:0]          r1_address,
  input  logic [SEQ_W-1:0]           r1_seq,
  output logic                       r1_snoop_match,
  input  logic                       r2_copyback_new,
  input  logic [SEQ_W-1:0]           r2_seq,

  // Requests not yet past R1
  input  logic                       req_head_valid,
  input  logic [REQ_OP_LSB+1:0]       req_head_data,
  input  logic [SEQ_W-1:0]           req_head_seq,
  input  logic                       req_next_valid,
  input  logic [REQ_OP_LSB+1:0]       req_next_data,
  input  logic [SEQ_W-1:0]           req_next_seq,

  // Read retirements
  input  logic                       retire_valid,
  input  logic [LINE_W-1:0]          retire_tag,
  input  logic [TRACKER_ENTRIES-1:0] park_entries,

  // Snoop port (S3)
  output logic                       offer_valid,
  output logic [63:0]                offer_data,
  output logic [2:0]                 offer_slot,
  input  logic                       offer_taken,
  input  logic                       accepted,
  input  logic [2:0]                 accepted_slot,
  input  logic [SEQ_W-1:0]           accepted_seq,
  input  logic                       skid_valid,
  input  logic [2:0]                 skid_slot,

  // Snoop responses from the L2
  input  logic                       srsp_head_valid,
  input  logic [15:0]                srsp_head_hdr,
  input  logic                       srsp_head_last,
  input  logic                       srsp_next_valid,
  output logic                       srsp_pop,

  // SnoopResp toward the message FIFO
  output logic                       sr_valid,
  output logic [SLOT_W-1:0]          sr_data,
  input  logic                       sr_taken,

  // SnoopRespData with the L2's data
  output logic                       fwd_valid,
  output logic                       fwd_suppress,
  output logic [HDR_W-1:0]           fwd_header,
  output logic [LINE_W-1:0]          fwd_line,
  input  logic                       fwd_taken0,
  input  logic                       fwd_taken1,

  // Kept answers sent again as CopyBack
  output logic                       keep_valid,
  output logic [HDR_W-1:0]           keep_header,
  output logic [LINE_W-1:0]          keep_line,
  input  logic                       keep_start,
  input  logic                       keep_done,
  input  logic                       credit_ok,
  input  logic                       pair_pushed,
  input  logic [3:0]                 pairs_sent,
  input  logic [TAG_W-1:0]           ack_tag0,
  input  logic [3:0]                 keep_ack_level,
  output logic [2:0]                 keep_released,
  output logic                       keep_pending,

  // Lines that a request must wait for
  output logic                       line_hold_any,
  output logic                       r1_line_held,

  // SnoopRespData from the copy-back buffer
  output logic                       ans_valid,
  output logic [HDR_W-1:0]           ans_header,
  output logic [LINE_W-1:0]          ans_line,
  input  logic                       ans_start,
  input  logic                       ans_done,
  input  logic                       r2_cb_pending,
  input  logic [LINE_W-1:0]          r2_line,
  input  logic                       cb1_pending,
  input  logic [LINE_W-1:0]          cb1_line,

  // Buffer-line holds
  output logic                       release_valid,
  output logic [LINE_W-1:0]          release_tag,

  // Error events
  output logic                       home_error,
  output logic                       fabric_error
);

  localparam int SLOTS = 8;

  // Kept answers, each with a copy-back buffer line and a tag above the
  // tracker's
  localparam int KEEPS     = 4;
  localparam int KEEP_BASE = BUFFER_LINES - KEEPS;

  // S1 routes
  localparam logic [1:0] ROUTE_PRESENT = 2'd0;
  localparam logic [1:0] ROUTE_PARK    = 2'd1;
  localparam logic [1:0] ROUTE_BUFFER  = 2'd2;
  localparam logic [1:0] ROUTE_WAIT    = 2'd3;

  // Table entry states
  typedef enum logic [3:0] {
    SLOT_FREE,
    SLOT_PARKED,
    SLOT_QUEUED,
    SLOT_PRESENTED,
    SLOT_ACCEPTED,
    SLOT_HELD,
    SLOT_BUFFER,
    SLOT_ANSWER,
    SLOT_WAIT,
    SLOT_DROP
  } slot_state_e;

  // Request handed over before a snoop's fab_snp transfer
  // seq is the request's place in the fab_req order and count the number of
  // transfers up to that snoop's transfer. Requests that were handed over
  // before lie at most three places back, so a short count suffices.
  function automatic logic handed_before(input logic [SEQ_W-1:0] seq, input logic [SEQ_W-1:0] count);
    logic [SEQ_W-1:0] distance;
    distance = count - seq;
    return (distance != '0) && (distance <= SEQ_W'(1 << (SEQ_W - 1)));
  endfunction

  // Lowest set bit of a slot vector
  function automatic logic [2:0] first_slot(input logic [SLOTS-1:0] vector);
    logic [2:0] index;
    index = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (vector[s]) begin
        index = 3'(s);
      end
    end
    return index;
  endfunction

  // Lowest set bit of a kept-answer vector
  function automatic logic [1:0] first_keep(input logic [KEEPS-1:0] vector);
    logic [1:0] index;
    index = '0;
    for (int k = KEEPS - 1; k >= 0; k--) begin
      if (vector[k]) begin
        index = 2'(k);
      end
    end
    return index;
  endfunction

  // Outstanding-snoop table
  slot_state_e       slot_state [SLOTS];
  logic [ADDR_W-1:0] slot_address [SLOTS];
  logic [7:0]        slot_id [SLOTS];
  logic [LINE_W-1:0] slot_tag [SLOTS];
  logic [SEQ_W-1:0]  slot_seq [SLOTS];
  logic [SLOTS-1:0]  slot_invalidate;
  logic [SLOTS-1:0]  slot_matched;
  logic [SLOTS-1:0]  slot_tag_valid;
  logic [SEQ_W-1:0]  slot_match_seq [SLOTS];
  logic [SLOTS-1:0]  slot_shared;
  logic [SLOTS-1:0]  slot_between;

  // Kept answer states
  // WRITING: the L2's beats are being written into the line. LEAVING: the
  // answer is in the transmit path. HELD: kept through a link reset, to be
  // sent as a CopyBack. SENDING and RESENT: that CopyBack is being sent, and
  // waits for its CopyBackAck. DONE: acknowledged, while a snoop answer still
  // reads the line.
  typedef enum logic [2:0] {
    KEEP_FREE,
    KEEP_WRITING,
    KEEP_LEAVING,
    KEEP_HELD,
    KEEP_SENDING,
    KEEP_RESENT,
    KEEP_DONE
  } keep_state_e;

  keep_state_e       keep_state [KEEPS];
  logic [ADDR_W-1:0] keep_address [KEEPS];
  logic [3:0]        keep_pair [KEEPS];
  logic [KEEPS-1:0]  keep_free;
  logic              keep_room;
  logic [1:0]        keep_pick;
  logic [1:0]        forward_keep;

  // S2 register
  logic              s2_valid;
  logic              s2_duplicate;
  logic [1:0]        s2_route;
  logic [ADDR_W-1:0] s2_address;
  logic              s2_invalidate;
  logic [7:0]        s2_id;
  logic [LINE_W-1:0] s2_tag;
  logic              s2_between;

  // Find duplicate snoops
  // A snoop of the old session that waits for its answer to be dropped does
  // not count.
  logic [SLOTS-1:0] slot_in_use;
  logic [SLOTS-1:0] slot_free;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_free[s]   = slot_state[s] == SLOT_FREE;
      slot_in_use[s] = !slot_free[s] && (slot_state[s] != SLOT_DROP) && (slot_address[s] == s1_address);
    end
    s1_duplicate = (|slot_in_use) || (s2_valid && (s2_address == s1_address));
  end

  // Keep room for every snoop in S1 and S2
  logic [3:0] free_count;

  always_comb begin
    free_count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      free_count = free_count + 4'(slot_free[s]);
    end
    snoop_room = free_count > (4'(s1_snoop) + 4'(s2_valid));
  end

  // Load S2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid     <= 1'b0;
      s2_duplicate <= 1'b0;
    end else begin
      s2_valid     <= s1_snoop && !s1_duplicate && live;
      s2_duplicate <= s1_snoop && s1_duplicate;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_snoop) begin
      s2_route      <= s1_route;
      s2_address    <= s1_address;
      s2_invalidate <= s1_invalidate;
      s2_id         <= s1_snoop_id;
      s2_tag        <= s1_tag;
      s2_between    <= s1_between;
    end
  end

  assign home_error = s2_duplicate;

  // Present queue
  // Snoops wait here in order for the fab_snp register. A released parked
  // snoop goes in ahead of the snoop in S2.
  logic [2:0] present_entry [SLOTS];
  logic [2:0] present_head;
  logic [2:0] present_tail;
  logic [3:0] present_count;
  logic       present_empty;

  assign present_empty = present_count == '0;

  // Release parked snoops when their read retires
  // A snoop parked between the beats of its read waits for a read-done that
  // can stand in the receive queue behind a snoop that S0 holds for want of
  // a table entry, so with the table full the queue would stop for good.
  // While S0 holds a snoop, one such snoop at a time goes on toward the L2
  // without waiting for its read.
  logic [SLOTS-1:0] retire_hit;
  logic [SLOTS-1:0] between_parked;
  logic [SLOTS-1:0] between_out;
  logic             stop_seen;
  logic             early_release;
  logic [SLOTS-1:0] release_hit;
  logic             release_any;
  logic [2:0]       release_slot;
  logic             s2_released;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop_seen <= 1'b0;
    end else begin
      stop_seen <= snoop_waiting && !snoop_room;
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      retire_hit[s]     = retire_valid && (slot_state[s] == SLOT_PARKED) && (slot_tag[s] == retire_tag);
      between_parked[s] = slot_between[s] && (slot_state[s] == SLOT_PARKED);
      between_out[s]    = slot_between[s] && (slot_state[s] != SLOT_PARKED) && (slot_state[s] != SLOT_FREE);
    end
    early_release = stop_seen && !snoop_room && !(|retire_hit) && !(|between_out) && (|between_parked);
    release_hit   = early_release ? (SLOTS'(1) << first_slot(between_parked)) : retire_hit;
    release_any   = |release_hit;
    release_slot  = first_slot(release_hit);
    s2_released   = s2_valid && (s2_route == ROUTE_PARK) && retire_valid && (s2_tag == retire_tag);
  end

  // Offer the next snoop to the fab_snp register
  logic [2:0] s2_slot;
  logic [2:0] queue_slot;
  logic       s2_present;
  logic       offer_from_queue;
  logic       queue_taken;
  logic       s2_bypass;

  always_comb begin
    s2_slot          = first_slot(slot_free);
    queue_slot       = present_entry[present_head];
    s2_present       = s2_valid && (s2_route == ROUTE_PRESENT);
    offer_from_queue = !present_empty;
    offer_valid      = live && (offer_from_queue || s2_present);
    offer_slot       = offer_from_queue ? queue_slot : s2_slot;
    if (offer_from_queue) begin
      offer_data = {8'b0, slot_id[queue_slot], 1'b0, slot_invalidate[queue_slot], slot_address[queue_slot]};
    end else begin
      offer_data = {8'b0, s2_id, 1'b0, s2_invalidate, s2_address};
    end
  end

  assign queue_taken = offer_taken && offer_from_queue;
  assign s2_bypass   = offer_taken && !offer_from_queue;

  // Compare the copy-back in R1 with the table
  // Snoops not yet accepted by the L2 match any copy-back, and accepted ones
  // only a copy-back handed over before their fab_snp transfer. The match is
  // recorded with the copy-back's sequence number while it waits in R1, and
  // its entry is taken when R2 writes that request, so the late allocation
  // decision reaches no table register.
  logic [SLOTS-1:0] r1_hit;
  logic [SLOTS-1:0] r1_waiting;
  logic             s2_r1_hit;
  logic [SLOTS-1:0] match_apply;
  logic             s2_match_apply;
  logic [SLOTS-1:0] tag_capture;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      r1_hit[s]      = r1_valid && r1_copyback && !slot_matched[s] && (slot_address[s] == r1_address) &&
                       ((slot_state[s] == SLOT_QUEUED) || (slot_state[s] == SLOT_PRESENTED) || (slot_state[s] == SLOT_WAIT) ||
                        (((slot_state[s] == SLOT_ACCEPTED) || (slot_state[s] == SLOT_HELD)) && handed_before(r1_seq, slot_seq[s])));
      r1_waiting[s]  = r1_valid && r1_copyback && slot_matched[s] && !slot_tag_valid[s] && (slot_match_seq[s] == r1_seq);
      tag_capture[s] = r2_copyback_new && slot_matched[s] && !slot_tag_valid[s] && (slot_match_seq[s] == r2_seq);
    end
    s2_r1_hit      = s2_valid && ((s2_route == ROUTE_PRESENT) || (s2_route == ROUTE_WAIT)) &&
                     r1_valid && r1_copyback && (s2_address == r1_address);
    r1_snoop_match = (|r1_hit) || (|r1_waiting) || s2_r1_hit;
    match_apply    = r1_hit;
    s2_match_apply = s2_r1_hit;
  end

  // Order of accepted snoops, for the L2's answers
  logic [2:0] accept_entry [SLOTS];
  logic [2:0] accept_head;
  logic [2:0] accept_tail;
  logic [3:0] accept_count;
  logic       accept_empty;
  logic [2:0] head;

  assign accept_empty = accept_count == '0;
  assign head         = accept_entry[accept_head];

  // Take the L2's answers in order
  // An answer without data to a snoop that a copy-back was handed over before
  // is held until that copy-back has reached R1, and then replaced from the
  // copy-back buffer. Only a copy-back of the same line still in the skid
  // buffer or in R1 holds it, so the answer never waits for a read's credit.
  // Otherwise an answer without data to a snoop of a line whose kept answer
  // still waits to be sent or acknowledged on the edge of the transfer is
  // replaced by the kept line, and it holds that line until both beats are
  // read.
  logic             forwarding;
  logic [2:0]       forward_slot;
  logic             answering;
  logic             unexpected;
  logic             drop_answer;
  logic             drop_done;
  logic             drop_head;
  logic             live_answer;
  logic             data_answer;
  logic             answer_shared;
  logic             id_mismatch;
  logic             head_matched;
  logic [KEEPS-1:0] head_keep_hit;
  logic [KEEPS-1:0] keep_waiting;
  logic             head_kept;
  logic             to_keep;
  logic [KEEPS-1:0] keep_claim;
  logic             head_compared;
  logic [KEEPS-1:0] head_keep_match;
  logic             front_before;
  logic             to_buffer;
  logic             to_held;
  logic             to_resp;
  logic             resp_done;
  logic             resp_sent;
  logic             accept_pop;
  logic [ADDR_W-1:0] head_address;
  logic [SEQ_W-1:0]  head_seq;

  always_comb begin
    head_address  = slot_address[head];
    head_seq      = slot_seq[head];
    answering     = srsp_head_valid && !forwarding;
    unexpected    = answering && accept_empty;
    data_answer   = srsp_head_hdr[SRSP_DATA_BIT];
    drop_head     = answering && !accept_empty && (slot_state[head] == SLOT_DROP);
    drop_answer   = drop_head && !data_answer;
    drop_done     = drop_answer && srsp_head_last;
    live_answer   = answering && !accept_empty && (slot_state[head] == SLOT_ACCEPTED);
    answer_shared = !slot_invalidate[head] && srsp_head_hdr[SRSP_SHARE_BIT];
    id_mismatch   = srsp_head_hdr[SRSP_ID_LSB +: 8] != slot_id[head];
    head_matched  = slot_matched[head];
    for (int k = 0; k < KEEPS; k++) begin
      keep_waiting[k]  = (keep_state[k] == KEEP_HELD) || (keep_state[k] == KEEP_SENDING) ||
                         (keep_state[k] == KEEP_RESENT);
      head_keep_hit[k] = keep_waiting[k] && head_compared && head_keep_match[k];
    end
    head_kept     = |head_keep_hit;
    front_before  = (r1_valid && r1_copyback && (r1_address == head_address) && handed_before(r1_seq, head_seq)) ||
                    (req_head_valid && (req_head_data[REQ_OP_LSB +: 2] == OP_COPY_BACK) &&
                     (req_head_data[REQ_ADDR_LSB +: ADDR_W] == head_address) && handed_before(req_head_seq, head_seq)) ||
                    (req_next_valid && (req_next_data[REQ_OP_LSB +: 2] == OP_COPY_BACK) &&
                     (req_next_data[REQ_ADDR_LSB +: ADDR_W] == head_address) && handed_before(req_next_seq, head_seq));
    to_buffer     = live_answer && !data_answer && head_matched;
    to_held       = live_answer && !data_answer && !head_matched && front_before;
    to_resp       = live_answer && !data_answer && !head_matched && !front_before &&
                    (head_compared || !(|keep_waiting));
    fwd_valid     = (live_answer || drop_head) && data_answer && srsp_next_valid && keep_room;
    fwd_suppress  = drop_head;
    fwd_line      = LINE_W'(KEEP_BASE) + LINE_W'(keep_pick);
  end

  // Compare the head snoop's line with the kept answers a cycle ahead
  // The registered result keeps the compare out of the answer decision. It
  // holds while the head stays, and a kept line takes a new address only
  // when it is reused, while it does not wait. While a kept answer waits,
  // an answer without data to a new head therefore waits a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_compared <= 1'b0;
    end else begin
      head_compared <= !accept_empty && !accept_pop;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < KEEPS; k++) begin
      head_keep_match[k] <= keep_address[k] == head_address;
    end
  end

  // Hand SnoopResp to the message FIFO from a register
  // The answer decision compares the head snoop with the front of the
  // request pipeline, and R2's read message waits on the SnoopResp request,
  // so the request comes from a register to keep that decision out of R1.
  logic             sr_pending;
  logic [7:0]       sr_id;
  logic             sr_shared;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sr_pending <= 1'b0;
    end else if (resp_sent) begin
      sr_pending <= 1'b1;
    end else if (sr_taken) begin
      sr_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (resp_sent) begin
      sr_id     <= slot_id[head];
      sr_shared <= answer_shared;
    end
  end

  // Count each answer once, when it is taken
  always_comb begin
    resp_done    = to_resp && (!sr_pending || sr_taken);
    to_keep      = resp_done && head_kept;
    resp_sent    = resp_done && !head_kept;
    keep_claim   = to_keep ? (KEEPS'(1) << first_keep(head_keep_hit)) : '0;
    srsp_pop     = unexpected || drop_answer || to_buffer || to_held || resp_done;
    accept_pop   = drop_done || to_buffer || to_held || resp_done || fwd_taken0;
    fabric_error = (unexpected && srsp_head_last) || ((to_buffer || to_held || resp_done || fwd_taken0) && id_mismatch);
  end

  always_comb begin
    sr_valid                               = sr_pending;
    sr_data                                = '0;
    sr_data[SLOT_TYPE_LSB +: 4]            = MSG_SNOOP_RESP;
    sr_data[SLOT_TAG_LSB +: SNP_ID_W]      = sr_id;
    sr_data[SLOT_KIND_LSB +: 2]            = sr_shared ? STATE_KEEP_SHARED : STATE_INVALID;
    fwd_header                             = '0;
    fwd_header[HDR_TYPE_LSB +: 4]          = MSG_SNOOP_RESP_DATA;
    fwd_header[HDR_TAG_LSB +: SNP_ID_W]    = slot_id[head];
    fwd_header[HDR_STATE_LSB +: 2]         = answer_shared ? STATE_KEEP_SHARED : STATE_INVALID;
    fwd_header[HDR_ADDR_LSB +: ADDR_W]     = head_address;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forwarding <= 1'b0;
    end else if (fwd_taken0) begin
      forwarding <= 1'b1;
    end else if (fwd_taken1) begin
      forwarding <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fwd_taken0) begin
      forward_slot <= head;
    end
  end

  // Answer from the copy-back buffer once the copy-back's beats are written
  logic [SLOTS-1:0] answerable;
  logic [2:0]       answer_pick;
  logic [2:0]       answer_slot;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      answerable[s] = (slot_state[s] == SLOT_BUFFER) && slot_tag_valid[s] &&
                      !(r2_cb_pending && (r2_line == slot_tag[s])) &&
                      !(cb1_pending && (cb1_line == slot_tag[s]));
    end
    answer_pick                        = first_slot(answerable);
    ans_valid                          = live && (|answerable);
    ans_line                           = slot_tag[answer_pick];
    ans_header                         = '0;
    ans_header[HDR_TYPE_LSB +: 4]      = MSG_SNOOP_RESP_DATA;
    ans_header[HDR_TAG_LSB +: SNP_ID_W] = slot_id[answer_pick];
    ans_header[HDR_STATE_LSB +: 2]     = slot_shared[answer_pick] ? STATE_KEEP_SHARED : STATE_INVALID;
    ans_header[HDR_ADDR_LSB +: ADDR_W] = slot_address[answer_pick];
  end

  always_ff @(posedge clk) begin
    if (ans_start) begin
      answer_slot <= answer_pick;
    end
  end

  // Let the tracker reuse a line once its answer has read it
  always_comb begin
    release_valid = ans_done || (fwd_taken1 && slot_matched[forward_slot]);
    release_tag   = ans_done ? slot_tag[answer_slot] : slot_tag[forward_slot];
  end

  // Keep each answer with the L2's data
  // The beats are written into the kept line as they go to the data FIFO,
  // and the line is kept until the pair count from link transmit shows that
  // the answer has left. A link reset keeps it until it has been sent again
  // as a CopyBack with resend set and acknowledged. An answer to a snoop of
  // the old session is written in the same way without being sent.
  logic [3:0]       pairs_pushed;
  logic [3:0]       pairs_left;
  logic [KEEPS-1:0] keep_referenced;
  logic [KEEPS-1:0] keep_held;
  logic [1:0]       send_pick;
  logic [1:0]       send_keep;
  logic             send_abort;

  always_comb begin
    pairs_left = pairs_sent ^ (pairs_sent >> 1) ^ (pairs_sent >> 2) ^ (pairs_sent >> 3);
    for (int k = 0; k < KEEPS; k++) begin
      keep_free[k]       = keep_state[k] == KEEP_FREE;
      keep_held[k]       = keep_state[k] == KEEP_HELD;
      keep_referenced[k] = 1'b0;
      for (int t = 0; t < SLOTS; t++) begin
        if ((slot_state[t] != SLOT_FREE) && slot_matched[t] && (slot_tag[t] == LINE_W'(KEEP_BASE + k))) begin
          keep_referenced[k] = 1'b1;
        end
      end
    end
    keep_room  = |keep_free;
    keep_pick  = first_keep(keep_free);
    send_pick  = first_keep(keep_held);
    keep_pending = |keep_held;
    keep_valid   = settled && credit_ok && keep_pending;
    keep_line  = LINE_W'(KEEP_BASE) + LINE_W'(send_pick);
    keep_header                         = '0;
    keep_header[HDR_TYPE_LSB +: 4]      = MSG_COPY_BACK;
    keep_header[HDR_RESEND_BIT]         = 1'b1;
    keep_header[HDR_TAG_LSB +: TAG_W]   = TAG_W'(keep_line);
    keep_header[HDR_ADDR_LSB +: ADDR_W] = keep_address[send_pick];
  end

  // Release kept answers on their acknowledgements
  // Link receive raises a line's level when it takes the CopyBackAck of the
  // line's resend. Only a rise seen while the line waits for that
  // acknowledgement acts. A fall, from a link reset or a new resend, never
  // acts, so a link reset cannot pass for an acknowledgement. The rise is
  // registered before it reaches the line state and the credit count.
  logic [KEEPS-1:0] keep_ack_last;
  logic [KEEPS-1:0] keep_ack_rise;
  logic [KEEPS-1:0] keep_release;

  always_ff @(posedge clk) begin
    if (!rst_n || !xrst_n) begin
      keep_ack_last <= '0;
      keep_ack_rise <= '0;
    end else begin
      keep_ack_last <= keep_ack_level;
      keep_ack_rise <= keep_ack_level & ~keep_ack_last;
    end
  end

  always_comb begin
    for (int k = 0; k < KEEPS; k++) begin
      keep_release[k] = keep_ack_rise[k] && (keep_state[k] == KEEP_RESENT) && !link_down;
    end
    keep_released = 3'(keep_release[0]) + 3'(keep_release[1]) + 3'(keep_release[2]) + 3'(keep_release[3]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !xrst_n) begin
      pairs_pushed <= '0;
    end else if (pair_pushed) begin
      pairs_pushed <= pairs_pushed + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fwd_taken0) begin
      forward_keep <= keep_pick;
    end
    if (keep_start) begin
      send_keep <= send_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_abort <= 1'b0;
    end else if (keep_start) begin
      send_abort <= 1'b0;
    end else if (link_down) begin
      send_abort <= 1'b1;
    end
  end

  for (genvar k = 0; k < KEEPS; k++) begin : g_keep
    keep_state_e state_next;
    logic        pair_left;

    // The pair has left when the count has reached it, at most 8 pairs on
    always_comb begin
      pair_left  = 4'(pairs_left - keep_pair[k]) < 4'd8;
      state_next = keep_state[k];
      case (keep_state[k])
        KEEP_FREE: begin
          if (fwd_taken0 && (keep_pick == 2'(k))) begin
            state_next = KEEP_WRITING;
          end
        end
        KEEP_WRITING: begin
          if (fwd_taken1 && (forward_keep == 2'(k))) begin
            state_next = pair_pushed ? KEEP_LEAVING : KEEP_HELD;
          end
        end
        KEEP_LEAVING: begin
          if (link_down) begin
            state_next = KEEP_HELD;
          end else if (xrst_n && pair_left) begin
            state_next = KEEP_FREE;
          end
        end
        KEEP_HELD: begin
          if (keep_start && (send_pick == 2'(k))) begin
            state_next = KEEP_SENDING;
          end
        end
        KEEP_SENDING: begin
          if (keep_done && (send_keep == 2'(k))) begin
            state_next = (send_abort || link_down) ? KEEP_HELD : KEEP_RESENT;
          end
        end
        KEEP_RESENT: begin
          if (link_down) begin
            state_next = KEEP_HELD;
          end else if (keep_release[k]) begin
            state_next = (keep_referenced[k] || keep_claim[k]) ? KEEP_DONE : KEEP_FREE;
          end
        end
        default: begin
          if (!keep_referenced[k]) begin
            state_next = KEEP_FREE;
          end
        end
      endcase
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        keep_state[k] <= KEEP_FREE;
      end else begin
        keep_state[k] <= state_next;
      end
    end

    always_ff @(posedge clk) begin
      if (fwd_taken0 && (keep_pick == 2'(k))) begin
        keep_address[k] <= head_address;
      end
      if (fwd_taken1 && (forward_keep == 2'(k))) begin
        keep_pair[k] <= pairs_pushed + 4'd1;
      end
    end
  end

  // Hold requests of a line with a kept answer or an old snoop at the L2
  // The tracker registers the compare with R1, and in a request's first R1
  // cycle it waits while any such line exists. Both arise only from a link
  // reset.
  always_comb begin
    line_hold_any = 1'b0;
    r1_line_held  = 1'b0;
    for (int k = 0; k < KEEPS; k++) begin
      if ((keep_state[k] == KEEP_HELD) || (keep_state[k] == KEEP_SENDING) || (keep_state[k] == KEEP_RESENT)) begin
        line_hold_any = 1'b1;
        r1_line_held  = r1_line_held || (keep_address[k] == r1_address);
      end
    end
    for (int t = 0; t < SLOTS; t++) begin
      if (slot_state[t] == SLOT_DROP) begin
        line_hold_any = 1'b1;
        r1_line_held  = r1_line_held || (slot_address[t] == r1_address);
      end
    end
  end

  // Route the snoop in S2
  slot_state_e s2_state;
  logic        s2_push;

  always_comb begin
    case (s2_route)
      ROUTE_PARK:   s2_state = s2_released ? SLOT_QUEUED : SLOT_PARKED;
      ROUTE_BUFFER: s2_state = SLOT_BUFFER;
      ROUTE_WAIT:   s2_state = s2_match_apply ? SLOT_BUFFER : SLOT_WAIT;
      default:      s2_state = s2_bypass ? SLOT_PRESENTED : SLOT_QUEUED;
    endcase
    s2_push         = s2_valid && (s2_state == SLOT_QUEUED);
  end

  // Update the table
  // A link reset keeps only the snoop valid on fab_snp and those at the L2,
  // whose answers are then taken, and an answer being read. The port drops a
  // snoop waiting in its skid entry.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    slot_state_e state_next;
    logic        matched_next;
    logic        written;

    always_comb begin
      written      = s2_valid && (s2_slot == 3'(s));
      state_next   = slot_state[s];
      matched_next = slot_matched[s];
      if (written) begin
        state_next   = s2_state;
        matched_next = s2_match_apply;
      end else begin
        if (release_hit[s]) begin
          state_next = SLOT_QUEUED;
        end
        if (queue_taken && (queue_slot == 3'(s))) begin
          state_next = SLOT_PRESENTED;
        end
        if (accepted && (accepted_slot == 3'(s)) && (slot_state[s] == SLOT_PRESENTED)) begin
          state_next = SLOT_ACCEPTED;
        end
        if (match_apply[s]) begin
          matched_next = 1'b1;
          if ((slot_state[s] == SLOT_WAIT) || (slot_state[s] == SLOT_HELD)) begin
            state_next = SLOT_BUFFER;
          end
        end
        if (!accept_empty && (head == 3'(s))) begin
          if (drop_done || resp_sent) begin
            state_next = SLOT_FREE;
          end
          if (to_buffer) begin
            state_next = SLOT_BUFFER;
          end
          if (to_keep) begin
            state_next   = SLOT_BUFFER;
            matched_next = 1'b1;
          end
          if (to_held) begin
            state_next = match_apply[s] ? SLOT_BUFFER : SLOT_HELD;
          end
        end
        if (fwd_taken1 && (forward_slot == 3'(s))) begin
          state_next = SLOT_FREE;
        end
        if (ans_start && (answer_pick == 3'(s))) begin
          state_next = SLOT_ANSWER;
        end
        if (ans_done && (answer_slot == 3'(s))) begin
          state_next = SLOT_FREE;
        end
      end
      if (link_down) begin
        matched_next = 1'b0;
        case (state_next)
          SLOT_PRESENTED, SLOT_ACCEPTED, SLOT_DROP: state_next = SLOT_DROP;
          SLOT_ANSWER:                              state_next = SLOT_ANSWER;
          default:                                  state_next = SLOT_FREE;
        endcase
        if (skid_valid && (skid_slot == 3'(s))) begin
          state_next = SLOT_FREE;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_state[s]   <= SLOT_FREE;
        slot_matched[s] <= 1'b0;
      end else begin
        slot_state[s]   <= state_next;
        slot_matched[s] <= matched_next;
      end
    end

    always_ff @(posedge clk) begin
      if (written) begin
        slot_address[s]    <= s2_address;
        slot_id[s]         <= s2_id;
        slot_invalidate[s] <= s2_invalidate;
        slot_shared[s]     <= 1'b0;
        slot_between[s]    <= s2_between && (s2_route == ROUTE_PARK) && !(read_done && (ack_tag0 == TAG_W'(s2_tag)));
        slot_tag[s]        <= s2_tag;
        slot_tag_valid[s]  <= !s2_match_apply;
        slot_match_seq[s]  <= r1_seq;
      end else begin
        if (match_apply[s]) begin
          slot_tag_valid[s] <= 1'b0;
          slot_match_seq[s] <= r1_seq;
        end
        if (tag_capture[s]) begin
          slot_tag[s]       <= r2_line;
          slot_tag_valid[s] <= 1'b1;
        end
        if (!accept_empty && (head == 3'(s)) && to_keep) begin
          slot_tag[s]       <= LINE_W'(KEEP_BASE) + LINE_W'(first_keep(head_keep_hit));
          slot_tag_valid[s] <= 1'b1;
        end
        if (!accept_empty && (head == 3'(s)) && (to_buffer || to_held || to_keep)) begin
          slot_shared[s] <= answer_shared;
        end
        if (read_done && (ack_tag0 == TAG_W'(slot_tag[s]))) begin
          slot_between[s] <= 1'b0;
        end
      end
      if (accepted && (accepted_slot == 3'(s))) begin
        slot_seq[s] <= accepted_seq;
      end
    end

    // A parked snoop waits only on a read whose data has started to arrive
    assert property (@(posedge clk) disable iff (!rst_n)
      slot_state[s] == SLOT_PARKED |-> park_entries[slot_tag[s]]);
  end

  // Advance the present queue, releases ahead of S2
  logic [1:0] present_pushes;

  always_comb begin
    present_pushes = 2'(release_any) + 2'(s2_push);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || link_down) begin
      present_head  <= '0;
      present_tail  <= '0;
      present_count <= '0;
    end else begin
      present_head  <= present_head + 3'(queue_taken);
      present_tail  <= present_tail + 3'(present_pushes);
      present_count <= present_count + 4'(present_pushes) - 4'(queue_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (release_any) begin
      present_entry[present_tail] <= release_slot;
    end
    if (s2_push) begin
      present_entry[present_tail + 3'(release_any)] <= s2_slot;
    end
  end

  // Advance the accept order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_head  <= '0;
      accept_tail  <= '0;
      accept_count <= '0;
    end else begin
      accept_head  <= accept_head + 3'(accept_pop);
      accept_tail  <= accept_tail + 3'(accepted);
      accept_count <= accept_count + 4'(accepted) - 4'(accept_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (accepted) begin
      accept_entry[accept_tail] <= accepted_slot;
    end
  end

  // Check the table
  initial begin
    assert (TRACKER_ENTRIES <= KEEP_BASE);
  end

  assert property (@(posedge clk) disable iff (!rst_n) s2_valid |-> slot_free[s2_slot]);
  assert property (@(posedge clk) disable iff (!rst_n) present_count <= 4'(SLOTS) && accept_count <= 4'(SLOTS));
  assert property (@(posedge clk) disable iff (!rst_n)
    accepted |-> (slot_state[accepted_slot] == SLOT_PRESENTED) || (slot_state[accepted_slot] == SLOT_DROP));
  assert property (@(posedge clk) disable iff (!rst_n)
    !accept_empty |-> (slot_state[head] == SLOT_ACCEPTED) || (slot_state[head] == SLOT_DROP));
  assert property (@(posedge clk) disable iff (!rst_n) !(release_valid && $isunknown(release_tag)));

  // A kept line is free only once no answer still has to read it
  for (genvar k = 0; k < KEEPS; k++) begin : g_keep_check
    assert property (@(posedge clk) disable iff (!rst_n) keep_free[k] |-> !keep_referenced[k]);
  end

endmodule
