// Snoop resolver

module ra_snoop_resolver
  import ra_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 128,
  parameter int SEQ_W           = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       live,
  input  logic                       link_down,

  // S1 snoop from the tracker
  input  logic                       s1_snoop,
  input  logic [ADDR_W-1:0]          s1_address,
  input  logic                       s1_invalidate,
  input  logic [SNP_ID_W-1:0]        s1_snoop_id,
  input  logic [1:0]                 s1_route,
  input  logic [LINE_W-1:0]          s1_tag,
  output logic                       s1_duplicate,
  output logic                       snoop_room,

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
  input  logic [TRACKER_ENTRIES-1:0] read_done_entries,

  // Snoop port (S3)
  output logic                       offer_valid,
  output logic [63:0]                offer_data,
  output logic [2:0]                 offer_slot,
  input  logic                       offer_taken,
  input  logic                       accepted,
  input  logic [2:0]                 accepted_slot,
  input  logic [SEQ_W-1:0]           req_count_next,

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
  output logic [HDR_W-1:0]           fwd_header,
  input  logic                       fwd_taken0,
  input  logic                       fwd_taken1,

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

  // S2 register
  logic              s2_valid;
  logic              s2_duplicate;
  logic [1:0]        s2_route;
  logic [ADDR_W-1:0] s2_address;
  logic              s2_invalidate;
  logic [7:0]        s2_id;
  logic [LINE_W-1:0] s2_tag;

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
  logic [SLOTS-1:0] release_hit;
  logic             release_any;
  logic [2:0]       release_slot;
  logic             s2_released;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      release_hit[s] = retire_valid && (slot_state[s] == SLOT_PARKED) && (slot_tag[s] == retire_tag);
    end
    release_any  = |release_hit;
    release_slot = first_slot(release_hit);
    s2_released  = s2_valid && (s2_route == ROUTE_PARK) && retire_valid && (s2_tag == retire_tag);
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
  logic             forwarding;
  logic [2:0]       forward_slot;
  logic             answering;
  logic             unexpected;
  logic             drop_answer;
  logic             drop_done;
  logic             live_answer;
  logic             data_answer;
  logic             answer_shared;
  logic             id_mismatch;
  logic             head_matched;
  logic             front_before;
  logic             to_buffer;
  logic             to_held;
  logic             to_resp;
  logic             resp_done;
  logic             accept_pop;
  logic [ADDR_W-1:0] head_address;
  logic [SEQ_W-1:0]  head_seq;

  always_comb begin
    head_address  = slot_address[head];
    head_seq      = slot_seq[head];
    answering     = srsp_head_valid && !forwarding;
    unexpected    = answering && accept_empty;
    drop_answer   = answering && !accept_empty && (slot_state[head] == SLOT_DROP);
    drop_done     = drop_answer && srsp_head_last;
    live_answer   = answering && !accept_empty && (slot_state[head] == SLOT_ACCEPTED);
    data_answer   = srsp_head_hdr[SRSP_DATA_BIT];
    answer_shared = !slot_invalidate[head] && srsp_head_hdr[SRSP_SHARE_BIT];
    id_mismatch   = srsp_head_hdr[SRSP_ID_LSB +: 8] != slot_id[head];
    head_matched  = slot_matched[head];
    front_before  = (r1_valid && r1_copyback && (r1_address == head_address) && handed_before(r1_seq, head_seq)) ||
                    (req_head_valid && (req_head_data[REQ_OP_LSB +: 2] == OP_COPY_BACK) &&
                     (req_head_data[REQ_ADDR_LSB +: ADDR_W] == head_address) && handed_before(req_head_seq, head_seq)) ||
                    (req_next_valid && (req_next_data[REQ_OP_LSB +: 2] == OP_COPY_BACK) &&
                     (req_next_data[REQ_ADDR_LSB +: ADDR_W] == head_address) && handed_before(req_next_seq, head_seq));
    to_buffer     = live_answer && !data_answer && head_matched;
    to_held       = live_answer && !data_answer && !head_matched && front_before;
    to_resp       = live_answer && !data_answer && !head_matched && !front_before;
    fwd_valid     = live_answer && data_answer && srsp_next_valid;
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
    end else if (resp_done) begin
      sr_pending <= 1'b1;
    end else if (sr_taken) begin
      sr_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (resp_done) begin
      sr_id     <= slot_id[head];
      sr_shared <= answer_shared;
    end
  end

  // Count each answer once, when it is taken
  always_comb begin
    resp_done    = to_resp && (!sr_pending || sr_taken);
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
    s2_push = s2_valid && (s2_state == SLOT_QUEUED);
  end

  // Update the table
  // A link reset keeps only the snoop valid on fab_snp and those at the L2,
  // whose answers are then taken and dropped, and an answer being read.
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
          if (drop_done || resp_done) begin
            state_next = SLOT_FREE;
          end
          if (to_buffer) begin
            state_next = SLOT_BUFFER;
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
        if (!accept_empty && (head == 3'(s)) && (to_buffer || to_held)) begin
          slot_shared[s] <= answer_shared;
        end
      end
      if (accepted && (accepted_slot == 3'(s))) begin
        slot_seq[s] <= req_count_next;
      end
    end

    // A parked snoop waits only on a read whose read-done was taken
    assert property (@(posedge clk) disable iff (!rst_n)
      slot_state[s] == SLOT_PARKED |-> read_done_entries[slot_tag[s]]);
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
  assert property (@(posedge clk) disable iff (!rst_n) s2_valid |-> slot_free[s2_slot]);
  assert property (@(posedge clk) disable iff (!rst_n) present_count <= 4'(SLOTS) && accept_count <= 4'(SLOTS));
  assert property (@(posedge clk) disable iff (!rst_n)
    accepted |-> (slot_state[accepted_slot] == SLOT_PRESENTED) || (slot_state[accepted_slot] == SLOT_DROP));
  assert property (@(posedge clk) disable iff (!rst_n)
    !accept_empty |-> (slot_state[head] == SLOT_ACCEPTED) || (slot_state[head] == SLOT_DROP));
  assert property (@(posedge clk) disable iff (!rst_n) !(release_valid && $isunknown(release_tag)));

endmodule
