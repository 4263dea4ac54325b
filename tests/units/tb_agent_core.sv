// Agent core unit test

`timescale 1ps/1ps

module tb_agent_core;
  import ra_pkg::*;

  parameter int ENTRIES = 124;

  localparam int HALF = 476;

  // Clock and cycle count
  logic clk = 1'b0;
  int   cycle = 0;

  always #(HALF) clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Device under test
  logic              rst_n;
  logic              xrst_n;
  logic              session_open;
  logic              fab_req_valid;
  logic              fab_req_ready;
  logic [63:0]       fab_req_data;
  logic              fab_wdat_valid;
  logic              fab_wdat_ready;
  logic [BEAT_W-1:0] fab_wdat_data;
  logic              fab_wdat_last;
  logic              fab_rdat_valid;
  logic              fab_rdat_ready;
  logic [BEAT_W-1:0] fab_rdat_data;
  logic [TID_W-1:0]  fab_rdat_tid;
  logic [1:0]        fab_rdat_resp;
  logic              fab_rdat_last;
  logic              fab_snp_valid;
  logic              fab_snp_ready;
  logic [63:0]       fab_snp_data;
  logic              fab_srsp_valid;
  logic              fab_srsp_ready;
  logic [BEAT_W-1:0] fab_srsp_data;
  logic [15:0]       fab_srsp_hdr;
  logic              fab_srsp_last;
  logic              msg_push_valid;
  logic              msg_push_ready;
  logic [SLOT_W-1:0] msg_push_data;
  logic              data_push_valid;
  logic              data_push_ready;
  logic [FLIT_W-1:0] data_push_data;
  logic [3:0]        data_pairs_sent;
  logic [ENTRIES-1:0] beat0_toggle = '0;
  logic [3:0]        keep_ack_level = '0;
  logic [1:0]        rxq_head_valid;
  logic [63:0]       rxq_head_data0;
  logic [63:0]       rxq_head_data1;
  logic [1:0]        rxq_pop_count;
  logic              rdbuf_ren;
  logic [LINE_W-1:0] rdbuf_line;
  logic              rdbuf_beat;
  logic [BEAT_W-1:0] rdbuf_rdata;
  logic [7:0]        cfg_read_credits;
  logic [7:0]        cfg_copyback_credits;
  logic [7:0]        cfg_tracker_cap;
  logic              status_session_open;
  logic [7:0]        status_entries_in_use;
  logic              home_error;
  logic              read_error;
  logic              fabric_error;

  ra_agent_core #(
    .TRACKER_ENTRIES (ENTRIES)
  ) dut (
    .clk                   (clk),
    .agent_rst_sync_n      (rst_n),
    .agent_xrst_n          (xrst_n),
    .session_open          (session_open),
    .scan_en               (1'b0),
    .fab_req_valid         (fab_req_valid),
    .fab_req_ready         (fab_req_ready),
    .fab_req_data          (fab_req_data),
    .fab_wdat_valid        (fab_wdat_valid),
    .fab_wdat_ready        (fab_wdat_ready),
    .fab_wdat_data         (fab_wdat_data),
    .fab_wdat_last         (fab_wdat_last),
    .fab_rdat_valid        (fab_rdat_valid),
    .fab_rdat_ready        (fab_rdat_ready),
    .fab_rdat_data         (fab_rdat_data),
    .fab_rdat_tid          (fab_rdat_tid),
    .fab_rdat_resp         (fab_rdat_resp),
    .fab_rdat_last         (fab_rdat_last),
    .fab_snp_valid         (fab_snp_valid),
    .fab_snp_ready         (fab_snp_ready),
    .fab_snp_data          (fab_snp_data),
    .fab_srsp_valid        (fab_srsp_valid),
    .fab_srsp_ready        (fab_srsp_ready),
    .fab_srsp_data         (fab_srsp_data),
    .fab_srsp_hdr          (fab_srsp_hdr),
    .fab_srsp_last         (fab_srsp_last),
    .msg_push_valid        (msg_push_valid),
    .msg_push_ready        (msg_push_ready),
    .msg_push_data         (msg_push_data),
    .data_push_valid       (data_push_valid),
    .data_push_ready       (data_push_ready),
    .data_push_data        (data_push_data),
    .data_pairs_sent       (data_pairs_sent),
    .read_beat0_toggle     (beat0_toggle),
    .keep_ack_level        (keep_ack_level),
    .rxq_head_valid        (rxq_head_valid),
    .rxq_head_data0        (rxq_head_data0),
    .rxq_head_data1        (rxq_head_data1),
    .rxq_pop_count         (rxq_pop_count),
    .rdbuf_ren             (rdbuf_ren),
    .rdbuf_line            (rdbuf_line),
    .rdbuf_beat            (rdbuf_beat),
    .rdbuf_rdata           (rdbuf_rdata),
    .cfg_read_credits      (cfg_read_credits),
    .cfg_copyback_credits  (cfg_copyback_credits),
    .cfg_tracker_cap       (cfg_tracker_cap),
    .status_session_open   (status_session_open),
    .status_entries_in_use (status_entries_in_use),
    .home_error            (home_error),
    .read_error            (read_error),
    .fabric_error          (fabric_error)
  );

  // Sample the combinational outputs half a cycle before each edge, so that
  // the models never race the gated clocks of the tracker entries
  logic              s_msg_valid;
  logic [SLOT_W-1:0] s_msg_data;
  logic              s_data_valid;
  logic [FLIT_W-1:0] s_data_data;
  logic [1:0]        s_pop_count;
  logic              s_rdbuf_ren;
  logic [LINE_W-1:0] s_rdbuf_line;
  logic              s_rdbuf_beat;

  always @(negedge clk) begin
    #1;
    s_msg_valid  = msg_push_valid && msg_push_ready;
    s_msg_data   = msg_push_data;
    s_data_valid = data_push_valid && data_push_ready;
    s_data_data  = data_push_data;
    s_pop_count  = rxq_pop_count;
    s_rdbuf_ren  = rdbuf_ren;
    s_rdbuf_line = rdbuf_line;
    s_rdbuf_beat = rdbuf_beat;
  end

  int random_delay = 0;

  // Results
  int    passed = 0;
  int    failed = 0;
  int    errors = 0;
  string test_name;

  function automatic void fail_check(input string text);
    errors++;
    if (errors <= 12) begin
      $display("  error at cycle %0d: %s", cycle, text);
    end
  endfunction

  task automatic finish_test(input string name);
    if (errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors);
    end
    errors = 0;
  endtask

  // Random data
  function automatic logic [BEAT_W-1:0] random_beat();
    logic [BEAT_W-1:0] beat;
    for (int w = 0; w < BEAT_W / 32; w++) begin
      beat[32*w +: 32] = $urandom();
    end
    return beat;
  endfunction

  function automatic logic [ADDR_W-1:0] random_address();
    return {14'($urandom()), 32'($urandom())};
  endfunction

  // Message words
  function automatic logic [63:0] request_word(input logic [1:0] op, input logic [ADDR_W-1:0] address,
                                               input logic [TID_W-1:0] tid, input logic [5:0] attributes);
    return {attributes, tid, op, address};
  endfunction

  function automatic logic [63:0] snoop_word(input logic [7:0] id, input logic invalidate, input logic [ADDR_W-1:0] address);
    logic [63:0] word;
    word = '0;
    word[QMSG_TYPE_LSB +: 4]       = MSG_SNOOP;
    word[QMSG_TAG_LSB +: 8]        = id;
    word[QMSG_KIND_LSB +: 2]       = {1'b0, invalidate};
    word[QMSG_ADDR_LSB +: ADDR_W]  = address;
    return word;
  endfunction

  function automatic logic [63:0] read_done_word(input logic [7:0] tag, input logic [1:0] state);
    logic [63:0] word;
    word = '0;
    word[QMSG_TYPE_LSB +: 4] = MSG_READ_DATA;
    word[QMSG_TAG_LSB +: 8]  = tag;
    word[QMSG_KIND_LSB +: 2] = state;
    return word;
  endfunction

  function automatic logic [63:0] ack_word(input logic [7:0] tag);
    logic [63:0] word;
    word = '0;
    word[QMSG_TYPE_LSB +: 4] = MSG_COPY_BACK_ACK;
    word[QMSG_TAG_LSB +: 8]  = tag;
    return word;
  endfunction

  // ---------------------------------------------------------------------------
  // L2 model: requests and write data
  // ---------------------------------------------------------------------------

  logic [63:0]        req_queue [$];
  logic [BEAT_W:0]    wdat_queue [$];
  int                 req_hold = 0;
  int                 requests_sent = 0;

  // Dirty lines held by the L2, and lines it holds clean
  logic [BEAT_W-1:0]  l2_beat0 [logic [ADDR_W-1:0]];
  logic [BEAT_W-1:0]  l2_beat1 [logic [ADDR_W-1:0]];
  bit                 l2_dirty [logic [ADDR_W-1:0]];
  bit                 l2_clean [logic [ADDR_W-1:0]];

  // Copy-backs expected on the link, by address
  typedef struct {
    logic [BEAT_W-1:0] beat0;
    logic [BEAT_W-1:0] beat1;
    int                handed;
    int                sent;
    int                resent;
    int                header_cycle;
    logic [7:0]        tag;
    bit                owed;
  } copyback_t;

  copyback_t copybacks [logic [ADDR_W-1:0]];

  // Reads expected at fab_rdat, by transaction ID
  typedef struct {
    logic [ADDR_W-1:0] address;
    logic [1:0]        op;
    logic [BEAT_W-1:0] beat0;
    logic [BEAT_W-1:0] beat1;
    logic [1:0]        resp;
    bit                answered;
    int                beats;
    int                done_cycle;
  } read_t;

  read_t reads [int];
  int    reads_completed = 0;
  int    read_errors_seen = 0;

  always @(posedge clk) begin
    if (fab_req_valid && fab_req_ready) begin
      logic [ADDR_W-1:0] address;
      logic [1:0]        op;
      address = fab_req_data[REQ_ADDR_LSB +: ADDR_W];
      op      = fab_req_data[REQ_OP_LSB +: 2];
      requests_sent++;
      if (op == OP_COPY_BACK) begin
        if (copybacks.exists(address)) begin
          copybacks[address].handed = cycle;
          copybacks[address].owed   = l2_dirty.exists(address) && l2_dirty[address];
        end
        l2_dirty[address] = 1'b0;
        l2_clean[address] = 1'b0;
      end
      void'(req_queue.pop_front());
    end
    if (fab_wdat_valid && fab_wdat_ready) begin
      void'(wdat_queue.pop_front());
    end
  end

  always @(negedge clk) begin
    fab_req_valid <= (req_queue.size() > 0) && (req_hold == 0);
    if (req_queue.size() > 0) begin
      fab_req_data <= req_queue[0];
    end
    fab_wdat_valid <= wdat_queue.size() > 0;
    if (wdat_queue.size() > 0) begin
      {fab_wdat_last, fab_wdat_data} <= wdat_queue[0];
    end
  end

  task automatic send_read(input logic [ADDR_W-1:0] address, input logic [1:0] op, input int tid);
    read_t read;
    read.address  = address;
    read.op       = op;
    read.answered = 1'b0;
    read.beats    = 0;
    read.resp     = (op == OP_READ_UNIQUE) ? RESP_UNIQUE : RESP_SHARED;
    reads[tid]    = read;
    req_queue.push_back(request_word(op, address, TID_W'(tid), 6'($urandom())));
  endtask

  task automatic send_copyback(input logic [ADDR_W-1:0] address, input int tid);
    copyback_t copyback;
    copyback.beat0  = random_beat();
    copyback.beat1  = random_beat();
    copyback.handed = -1;
    copyback.sent   = 0;
    copyback.resent = 0;
    copybacks[address] = copyback;
    req_queue.push_back(request_word(OP_COPY_BACK, address, TID_W'(tid), 6'($urandom())));
    wdat_queue.push_back({1'b0, copyback.beat0});
    wdat_queue.push_back({1'b1, copyback.beat1});
  endtask

  // Make a line dirty in the L2, as after a ReadUnique and a store
  task automatic make_dirty(input logic [ADDR_W-1:0] address);
    l2_beat0[address] = random_beat();
    l2_beat1[address] = random_beat();
    l2_dirty[address]   = 1'b1;
    l2_clean[address]   = 1'b0;
  endtask

  // Evict a dirty line: the copy-back carries the L2's data
  task automatic evict(input logic [ADDR_W-1:0] address, input int tid);
    copyback_t copyback;
    copyback.beat0  = l2_beat0[address];
    copyback.beat1  = l2_beat1[address];
    copyback.handed = -1;
    copyback.sent   = 0;
    copyback.resent = 0;
    copybacks[address] = copyback;
    req_queue.push_back(request_word(OP_COPY_BACK, address, TID_W'(tid), 6'($urandom())));
    wdat_queue.push_back({1'b0, copyback.beat0});
    wdat_queue.push_back({1'b1, copyback.beat1});
  endtask

  // ---------------------------------------------------------------------------
  // L2 model: read data
  // ---------------------------------------------------------------------------

  int rdat_mode = 0;

  always @(negedge clk) begin
    case (rdat_mode)
      0:       fab_rdat_ready <= 1'b1;
      1:       fab_rdat_ready <= ($urandom_range(3) != 0);
      default: fab_rdat_ready <= 1'b0;
    endcase
  end

  int rdat_last_cycle = -1;

  always @(posedge clk) begin
    if (fab_rdat_valid && fab_rdat_ready) begin
      int tid;
      tid = int'(fab_rdat_tid);
      if (!reads.exists(tid)) begin
        fail_check($sformatf("read data for unknown tid %0d", tid));
      end else begin
        if (fab_rdat_resp == RESP_ERROR) begin
          if (fab_rdat_data != '0) begin
            fail_check($sformatf("error response for tid %0d has data", tid));
          end
        end else begin
          if (!reads[tid].answered) begin
            fail_check($sformatf("read data for tid %0d before the home answered", tid));
          end
          if (fab_rdat_resp != reads[tid].resp) begin
            fail_check($sformatf("tid %0d resp %0d, expected %0d", tid, fab_rdat_resp, reads[tid].resp));
          end
          if (fab_rdat_data != (reads[tid].beats == 0 ? reads[tid].beat0 : reads[tid].beat1)) begin
            fail_check($sformatf("tid %0d beat %0d data differs", tid, reads[tid].beats));
          end
        end
        if (fab_rdat_last != (reads[tid].beats == 1)) begin
          fail_check($sformatf("tid %0d last flag wrong on beat %0d", tid, reads[tid].beats));
        end
        reads[tid].beats++;
        if (reads[tid].beats == 2) begin
          reads_completed++;
          reads[tid].done_cycle = cycle;
          if (fab_rdat_resp == RESP_ERROR) begin
            read_errors_seen++;
          end
          if ((fab_rdat_resp != RESP_ERROR) && (reads[tid].op == OP_READ_UNIQUE)) begin
            l2_beat0[reads[tid].address] = random_beat();
            l2_beat1[reads[tid].address] = random_beat();
            l2_dirty[reads[tid].address]   = 1'b1;
          end else if (fab_rdat_resp != RESP_ERROR) begin
            l2_clean[reads[tid].address] = 1'b1;
          end
          reads.delete(tid);
        end
        rdat_last_cycle = cycle;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // L2 model: snoops and snoop responses
  // ---------------------------------------------------------------------------

  int snp_mode = 0;
  int snp_hold = 0;
  int same_edge = 0;
  int l2_answer_delay = 3;

  typedef struct {
    logic [ADDR_W-1:0] address;
    logic              invalidate;
    int                cycle;
  } snoop_seen_t;

  snoop_seen_t snoops_at_l2 [int];
  int          snoop_first_valid [int];

  typedef struct {
    logic [15:0]       hdr;
    logic [BEAT_W-1:0] data;
    logic              last;
    int                due;
  } srsp_t;

  srsp_t srsp_queue [$];

  // Lines that the L2 gave up in an answer with data
  typedef struct {
    logic [BEAT_W-1:0] beat0;
    logic [BEAT_W-1:0] beat1;
    int                resent;
    int                resent_cycle;
    logic [7:0]        tag;
  } given_t;

  given_t given [logic [ADDR_W-1:0]];

  always @(negedge clk) begin
    case (snp_mode)
      0:       fab_snp_ready <= (snp_hold == 0);
      1:       fab_snp_ready <= (snp_hold == 0) && ($urandom_range(2) != 0);
      default: fab_snp_ready <= 1'b0;
    endcase
    if (fab_snp_valid && !snoop_first_valid.exists(int'(fab_snp_data[SNP_ID_LSB +: 8]))) begin
      snoop_first_valid[int'(fab_snp_data[SNP_ID_LSB +: 8])] = cycle;
    end
  end

  always @(posedge clk) begin
    if (fab_snp_valid && fab_snp_ready) begin
      snoop_seen_t seen;
      srsp_t       transfer;
      logic [ADDR_W-1:0] address;
      int          id;
      address         = fab_snp_data[SNP_ADDR_LSB +: ADDR_W];
      id              = int'(fab_snp_data[SNP_ID_LSB +: 8]);
      seen.address    = address;
      seen.invalidate = fab_snp_data[SNP_INV_BIT];
      seen.cycle      = cycle;
      snoops_at_l2[id] = seen;
      transfer.hdr      = '0;
      transfer.hdr[7:0] = 8'(id);
      transfer.due      = cycle + l2_answer_delay;
      // The L2 answers from the line's state before this edge, so a copy-back
      // handed over on the same edge counts as after the snoop. The request
      // monitor above has already cleared the line, so take it back.
      if (fab_req_valid && fab_req_ready && (fab_req_data[REQ_OP_LSB +: 2] == OP_COPY_BACK) &&
          (fab_req_data[REQ_ADDR_LSB +: ADDR_W] == address) && copybacks.exists(address) && copybacks[address].owed) begin
        l2_dirty[address] = 1'b1;
        same_edge++;
      end
      if (l2_dirty.exists(address) && l2_dirty[address]) begin
        transfer.hdr[SRSP_DATA_BIT]  = 1'b1;
        transfer.hdr[SRSP_SHARE_BIT] = !seen.invalidate;
        given[address].beat0  = l2_beat0[address];
        given[address].beat1  = l2_beat1[address];
        given[address].resent = 0;
        transfer.data = l2_beat0[address];
        transfer.last = 1'b0;
        srsp_queue.push_back(transfer);
        transfer.data = l2_beat1[address];
        transfer.last = 1'b1;
        srsp_queue.push_back(transfer);
        l2_dirty[address] = 1'b0;
        l2_clean[address] = !seen.invalidate;
      end else begin
        transfer.hdr[SRSP_SHARE_BIT] = l2_clean.exists(address) && l2_clean[address] && !seen.invalidate;
        transfer.data = '0;
        transfer.last = 1'b1;
        srsp_queue.push_back(transfer);
        if (seen.invalidate) begin
          l2_clean[address] = 1'b0;
        end
      end
    end
    if (fab_srsp_valid && fab_srsp_ready) begin
      void'(srsp_queue.pop_front());
    end
  end

  always @(negedge clk) begin
    fab_srsp_valid <= (srsp_queue.size() > 0) && (srsp_queue[0].due <= cycle);
    if (srsp_queue.size() > 0) begin
      fab_srsp_hdr  <= srsp_queue[0].hdr;
      fab_srsp_data <= srsp_queue[0].data;
      fab_srsp_last <= srsp_queue[0].last;
    end
  end

  // ---------------------------------------------------------------------------
  // Home model
  // ---------------------------------------------------------------------------

  int msg_mode = 0;
  int data_mode = 0;
  int home_delay = 12;
  bit home_acks = 1'b1;

  // The FIFOs' agent side is in reset with the link, so ready falls at once
  logic msg_ready_draw;
  logic data_ready_draw;

  always @(negedge clk) begin
    msg_ready_draw  <= (msg_mode == 0) || ($urandom_range(3) != 0);
    data_ready_draw <= (data_mode == 0) || ($urandom_range(3) != 0);
  end

  assign msg_push_ready  = xrst_n && msg_ready_draw;
  assign data_push_ready = xrst_n && data_ready_draw;


  typedef struct {
    int          due;
    logic [63:0] word;
    bit          beat0;
  } home_event_t;

  // Flip beat 0 toggles beat0_lead cycles before the read-done enters the
  // queue, as link receive does when beat 0 arrives
  int beat0_lead = 2;

  always @(posedge clk) begin
    if (!xrst_n) begin
      beat0_toggle <= '0;
    end
  end

  home_event_t home_events [$];
  logic [63:0] rxq [$];

  // Answers to snoops, by snoop ID
  typedef struct {
    bit                with_data;
    logic [1:0]        state;
    logic [ADDR_W-1:0] address;
    logic [BEAT_W-1:0] beat0;
    logic [BEAT_W-1:0] beat1;
    int                count;
  } answer_t;

  answer_t answers [int];

  // Statistics
  int tx_lines = 0;
  int rx_lines = 0;
  int tx_first = -1;
  int tx_last = -1;
  int rx_first = -1;
  int rx_last = -1;

  logic [FLIT_W-1:0] pending_flit;
  bit                pending_valid = 1'b0;

  // Data flits on their way to the home, lost at a link reset
  typedef struct {
    int                due;
    logic [FLIT_W-1:0] flit;
  } data_flit_t;

  data_flit_t data_line [$];
  int         data_delay = 0;
  int         pairs_delivered = 0;
  logic [3:0] pairs_gray [2];

  always @(negedge xrst_n) begin
    pending_valid = 1'b0;
    data_line.delete();
  end

  always @(posedge clk) begin
    if (!xrst_n) begin
      pairs_delivered = 0;
      pairs_gray[0] <= '0;
      pairs_gray[1] <= '0;
    end else begin
      pairs_gray[0] <= 4'(pairs_delivered) ^ (4'(pairs_delivered) >> 1);
      pairs_gray[1] <= pairs_gray[0];
    end
  end

  assign data_pairs_sent = pairs_gray[1];

  task automatic schedule(input int delay, input logic [63:0] word, input bit exact = 1'b0);
    home_event_t event_entry;
    event_entry.due  = cycle + delay + ((random_delay && !exact) ? $urandom_range(40) : 0);
    event_entry.word  = word;
    event_entry.beat0 = 1'b0;
    home_events.push_back(event_entry);
  endtask

  logic [BEAT_W-1:0] rdbuf_mem [BUFFER_LINES][2];

  always @(posedge clk) begin
    if (s_msg_valid) begin
      logic [3:0] kind;
      kind = s_msg_data[SLOT_TYPE_LSB +: 4];
      if ((kind == MSG_READ_SHARED) || (kind == MSG_READ_UNIQUE)) begin
        logic [ADDR_W-1:0] address;
        logic [7:0]        tag;
        int                tid;
        bit                found;
        address = s_msg_data[SLOT_ADDR_LSB +: ADDR_W];
        tag     = s_msg_data[SLOT_TAG_LSB +: 8];
        if (s_msg_data[SLOT_LINE_LSB +: LINE_W] != tag[LINE_W-1:0]) begin
          fail_check("read message line differs from its tag");
        end
        found = 1'b0;
        foreach (reads[t]) begin
          if (!found && (reads[t].address == address) && !reads[t].answered) begin
            tid   = t;
            found = 1'b1;
          end
        end
        if (!found) begin
          fail_check($sformatf("read message for unexpected address %h", address));
        end else begin
          reads[tid].beat0    = random_beat();
          reads[tid].beat1    = random_beat();
          reads[tid].answered = 1'b1;
          rdbuf_mem[tag[LINE_W-1:0]][0] = reads[tid].beat0;
          rdbuf_mem[tag[LINE_W-1:0]][1] = reads[tid].beat1;
          schedule(home_delay, read_done_word(tag, (kind == MSG_READ_UNIQUE) ? STATE_UNIQUE : STATE_SHARED));
        end
      end else if (kind == MSG_SNOOP_RESP) begin
        int id;
        id = int'(s_msg_data[SLOT_TAG_LSB +: 8]);
        if (!answers.exists(id)) begin
          answer_t answer;
          answer.count = 0;
          answers[id]  = answer;
        end
        answers[id].with_data = 1'b0;
        answers[id].state     = s_msg_data[SLOT_KIND_LSB +: 2];
        answers[id].count++;
      end else begin
        fail_check($sformatf("unexpected message type %0d", kind));
      end
    end
    if (s_data_valid) begin
      data_line.push_back('{cycle + data_delay, s_data_data});
    end
    while ((data_line.size() > 0) && (data_line[0].due <= cycle)) begin
      logic [FLIT_W-1:0] flit;
      logic [3:0]        kind;
      flit = data_line.pop_front().flit;
      kind = flit[HDR_TYPE_LSB +: 4];
      if (!pending_valid) begin
        if (flit[HDR_BEAT_BIT] != 1'b0) begin
          fail_check("data flit pair starts with beat 1");
        end
        pending_flit  = flit;
        pending_valid = 1'b1;
        if (kind == MSG_COPY_BACK) begin
          logic [ADDR_W-1:0] address;
          address = flit[HDR_ADDR_LSB +: ADDR_W];
          if (copybacks.exists(address) && !flit[HDR_RESEND_BIT]) begin
            copybacks[address].header_cycle = cycle;
          end
          if (copybacks.exists(address)) begin
            copybacks[address].tag = flit[HDR_TAG_LSB +: 8];
          end
          resend_left(flit[HDR_TAG_LSB +: 8]);
        end
      end else begin
        logic [ADDR_W-1:0] address;
        pending_valid = 1'b0;
        pairs_delivered++;
        address       = pending_flit[HDR_ADDR_LSB +: ADDR_W];
        if ((flit[HDR_BEAT_BIT] != 1'b1) ||
            (flit[HDR_W-1:0] != (pending_flit[HDR_W-1:0] | (64'd1 << HDR_BEAT_BIT)))) begin
          fail_check("second flit of a pair has another header");
        end
        if (kind == MSG_COPY_BACK) begin
          if (int'(pending_flit[HDR_TAG_LSB +: 8]) >= ENTRIES) begin
            // A kept snoop answer, sent again with a tag above the tracker's
            if (!pending_flit[HDR_RESEND_BIT] || !given.exists(address)) begin
              fail_check($sformatf("CopyBack of %h with tag %0d is no kept answer", address, pending_flit[HDR_TAG_LSB +: 8]));
            end else if ((pending_flit[FLIT_W-1:HDR_W] != given[address].beat0) ||
                         (flit[FLIT_W-1:HDR_W] != given[address].beat1)) begin
              fail_check($sformatf("kept answer of %h carries other data", address));
            end
            given[address].resent++;
            given[address].resent_cycle = cycle;
            given[address].tag          = pending_flit[HDR_TAG_LSB +: 8];
            if (home_acks) begin
              schedule(home_delay, ack_word(pending_flit[HDR_TAG_LSB +: 8]));
            end
          end else if (!copybacks.exists(address)) begin
            fail_check($sformatf("copy-back of unexpected address %h", address));
          end else begin
            if ((pending_flit[FLIT_W-1:HDR_W] != copybacks[address].beat0) ||
                (flit[FLIT_W-1:HDR_W] != copybacks[address].beat1)) begin
              fail_check($sformatf("copy-back data of %h differs", address));
            end
            if (pending_flit[HDR_RESEND_BIT]) begin
              copybacks[address].resent++;
            end else begin
              copybacks[address].sent++;
            end
            if (home_acks) begin
              schedule(home_delay, ack_word(pending_flit[HDR_TAG_LSB +: 8]));
            end
          end
          tx_lines++;
          if (tx_first < 0) begin
            tx_first = cycle;
          end
          tx_last = cycle;
        end else if (kind == MSG_SNOOP_RESP_DATA) begin
          int id;
          id = int'(pending_flit[HDR_TAG_LSB +: 8]);
          if (!answers.exists(id)) begin
            answer_t answer;
            answer.count = 0;
            answers[id]  = answer;
          end
          answers[id].with_data = 1'b1;
          answers[id].state     = pending_flit[HDR_STATE_LSB +: 2];
          answers[id].address   = address;
          answers[id].beat0     = pending_flit[FLIT_W-1:HDR_W];
          answers[id].beat1     = flit[FLIT_W-1:HDR_W];
          answers[id].count++;
        end else begin
          fail_check($sformatf("unexpected data flit type %0d", kind));
        end
      end
    end
  end

  // Link receive: kept answers' acknowledgements
  // A kept answer waits from the edge on which the home takes its resent
  // header. The first CopyBackAck of its tag that enters the receive queue
  // after that is marked applied in its queue word, and raises the line's
  // level keep_ack_delay cycles later, as link receive and the level's
  // synchronizer would. A link reset lowers every level.
  localparam int KEEP_BASE = BUFFER_LINES - 4;

  bit [3:0] keep_waiting = '0;
  int       keep_rise [4] = '{-1, -1, -1, -1};
  int       keep_ack_delay = 3;
  int       keep_acks_applied = 0;

  function automatic void resend_left(input logic [7:0] tag);
    int keep;
    keep = int'(tag) - KEEP_BASE;
    if ((keep >= 0) && (keep < 4)) begin
      keep_waiting[keep]   = 1'b1;
      keep_rise[keep]      = -1;
      keep_ack_level[keep] <= 1'b0;
    end
  endfunction

  function automatic logic [63:0] link_receive(input logic [63:0] word);
    int keep;
    keep = int'(word[QMSG_TAG_LSB +: 8]) - KEEP_BASE;
    if ((word[QMSG_TYPE_LSB +: 4] == MSG_COPY_BACK_ACK) && (keep >= 0) && (keep < 4) && keep_waiting[keep]) begin
      word[QMSG_APPLIED_BIT] = 1'b1;
      keep_waiting[keep]     = 1'b0;
      keep_rise[keep]        = cycle + (random_delay ? $urandom_range(keep_ack_delay) : keep_ack_delay);
      keep_acks_applied++;
    end
    return word;
  endfunction

  always @(posedge clk) begin
    if (!xrst_n) begin
      keep_waiting   = '0;
      keep_rise      = '{-1, -1, -1, -1};
      keep_ack_level <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if ((keep_rise[k] >= 0) && (keep_rise[k] <= cycle)) begin
          keep_ack_level[k] <= 1'b1;
          keep_rise[k]      = -1;
        end
      end
    end
  end

  // Check that a rise frees its kept line within 2 edges
  // 8 agent cycles from the lnk_rx edge, less 3 link cycles in link receive
  // and up to 3 agent edges in the level's synchronizer, leave the core 2.
  logic [3:0] keep_level_seen = '0;
  int         keep_release_due [4] = '{-1, -1, -1, -1};
  int         keep_releases_timed = 0;

  always @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if ((keep_release_due[k] == cycle) && xrst_n) begin
        if (dut.u_snoop_resolver.keep_state[k] == dut.u_snoop_resolver.KEEP_RESENT) begin
          fail_check($sformatf("kept line %0d still waits 2 cycles after its acknowledgement level rose", KEEP_BASE + k));
        end else begin
          keep_releases_timed++;
        end
        keep_release_due[k] = -1;
      end
      if (keep_ack_level[k] && !keep_level_seen[k] &&
          (dut.u_snoop_resolver.keep_state[k] == dut.u_snoop_resolver.KEEP_RESENT)) begin
        keep_release_due[k] = cycle + 2;
      end
    end
    keep_level_seen = keep_ack_level;
  end

  // Receive queue: pops first, then the home's messages that are due
  int  snoop_pushed [int];
  int  read_dones_popped = 0;

  always @(posedge clk) begin
    for (int n = 0; n < int'(s_pop_count); n++) begin
      logic [63:0] word;
      word = rxq.pop_front();
      if (word[QMSG_TYPE_LSB +: 4] == MSG_READ_DATA) begin
        read_dones_popped++;
        rx_lines++;
        if (rx_first < 0) begin
          rx_first = cycle;
        end
        rx_last = cycle;
      end
    end
    for (int i = 0; i < home_events.size(); i++) begin
      if ((home_events[i].word[QMSG_TYPE_LSB +: 4] == MSG_READ_DATA) && !home_events[i].beat0 &&
          (home_events[i].due - beat0_lead <= cycle)) begin
        if (int'(home_events[i].word[QMSG_TAG_LSB +: 8]) < ENTRIES) begin
          beat0_toggle[home_events[i].word[QMSG_TAG_LSB +: 8]] <= !beat0_toggle[home_events[i].word[QMSG_TAG_LSB +: 8]];
        end
        home_events[i].beat0 = 1'b1;
      end
      if (home_events[i].due <= cycle) begin
        rxq.push_back(link_receive(home_events[i].word));
        if (home_events[i].word[QMSG_TYPE_LSB +: 4] == MSG_SNOOP) begin
          snoop_pushed[int'(home_events[i].word[QMSG_TAG_LSB +: 8])] = cycle + 1;
        end
        home_events.delete(i);
        i--;
      end
    end
    if (rxq.size() > RXQ_DEPTH) begin
      fail_check("receive queue overflow in the model");
    end
    rxq_head_valid <= {rxq.size() > 1, rxq.size() > 0};
    rxq_head_data0 <= (rxq.size() > 0) ? rxq[0] : 64'bx;
    rxq_head_data1 <= (rxq.size() > 1) ? rxq[1] : 64'bx;
  end

  task automatic inject_snoop(input int id, input logic invalidate, input logic [ADDR_W-1:0] address);
    schedule(0, snoop_word(8'(id), invalidate, address), 1'b1);
  endtask

  // Read-data buffer
  always @(posedge clk) begin
    if (s_rdbuf_ren) begin
      rdbuf_rdata <= rdbuf_mem[s_rdbuf_line][s_rdbuf_beat];
    end else begin
      rdbuf_rdata <= 'x;
    end
  end

  // Error pulses
  int home_errors_seen = 0;
  int read_error_pulses = 0;
  int fabric_errors_seen = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      home_errors_seen   <= home_errors_seen + int'(home_error);
      read_error_pulses  <= read_error_pulses + int'(read_error);
      fabric_errors_seen <= fabric_errors_seen + int'(fabric_error);
    end
  end

  // ---------------------------------------------------------------------------
  // Sequences
  // ---------------------------------------------------------------------------

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic clear_models();
    req_queue.delete();
    wdat_queue.delete();
    srsp_queue.delete();
    home_events.delete();
    rxq.delete();
    reads.delete();
    copybacks.delete();
    answers.delete();
    snoops_at_l2.delete();
    snoop_first_valid.delete();
    snoop_pushed.delete();
    l2_dirty.delete();
    l2_clean.delete();
    given.delete();
    data_line.delete();
    pending_valid = 1'b0;
    keep_waiting  = '0;
    keep_rise     = '{-1, -1, -1, -1};
    keep_acks_applied = 0;
  endtask

  task automatic start(input int read_credits = 64, input int copyback_credits = 64, input int cap = ENTRIES);
    rst_n                = 1'b0;
    xrst_n               = 1'b0;
    session_open         = 1'b0;
    cfg_read_credits     = 8'(read_credits);
    cfg_copyback_credits = 8'(copyback_credits);
    cfg_tracker_cap      = 8'(cap);
    clear_models();
    wait_cycles(8);
    @(negedge clk);
    rst_n  = 1'b1;
    xrst_n = 1'b1;
    wait_cycles(6);
    @(negedge clk);
    session_open = 1'b1;
    wait_cycles(3);
  endtask

  // Wait until every read has returned and every copy-back has its answer
  task automatic drain(input int limit = 4000);
    int waited;
    int quiet;
    waited = 0;
    quiet  = 0;
    while ((quiet < 30) && (waited < limit)) begin
      @(posedge clk);
      waited++;
      if ((reads.size() > 0) || (req_queue.size() > 0) || (wdat_queue.size() > 0) || (home_events.size() > 0) ||
          (rxq.size() > 0) || (srsp_queue.size() > 0) || (status_entries_in_use != 0) || fab_snp_valid ||
          data_push_valid || msg_push_valid) begin
        quiet = 0;
      end else begin
        quiet++;
      end
    end
    if (waited >= limit) begin
      fail_check($sformatf("not idle after %0d cycles: %0d reads, %0d requests, %0d entries in use",
                           limit, reads.size(), req_queue.size(), status_entries_in_use));
    end
  endtask

  function automatic void expect_answer(input int id, input bit with_data, input logic [1:0] state,
                                        input logic [BEAT_W-1:0] beat0, input logic [BEAT_W-1:0] beat1);
    if (!answers.exists(id)) begin
      fail_check($sformatf("snoop %0d has no answer", id));
    end else begin
      if (answers[id].count != 1) begin
        fail_check($sformatf("snoop %0d answered %0d times", id, answers[id].count));
      end
      if (answers[id].with_data != with_data) begin
        fail_check($sformatf("snoop %0d answered %s data", id, answers[id].with_data ? "with" : "without"));
      end
      if (answers[id].state != state) begin
        fail_check($sformatf("snoop %0d answered state %0d, expected %0d", id, answers[id].state, state));
      end
      if (with_data && ((answers[id].beat0 != beat0) || (answers[id].beat1 != beat1))) begin
        fail_check($sformatf("snoop %0d answered with other data", id));
      end
    end
  endfunction

  // Reads and copy-backs, with the copy-back header latency
  task automatic test_basic();
    logic [ADDR_W-1:0] address;
    $display("basic reads and copy-backs");
    start();
    for (int n = 0; n < 6; n++) begin
      send_read(random_address(), (n % 2 == 0) ? OP_READ_SHARED : OP_READ_UNIQUE, 10 + n);
    end
    wait_cycles(40);
    address = random_address();
    send_copyback(address, 30);
    wait_cycles(30);
    if (copybacks[address].header_cycle - copybacks[address].handed != 3) begin
      fail_check($sformatf("copy-back header %0d cycles after the request transfer, expected 3",
                           copybacks[address].header_cycle - copybacks[address].handed));
    end
    $display("  copy-back header %0d cycles after the fab_req transfer",
             copybacks[address].header_cycle - copybacks[address].handed);
    for (int n = 0; n < 6; n++) begin
      send_copyback(random_address(), 40 + n);
      send_read(random_address(), OP_READ_SHARED, 50 + n);
    end
    drain();
    foreach (copybacks[a]) begin
      if (copybacks[a].sent != 1) begin
        fail_check($sformatf("copy-back %h sent %0d times", a, copybacks[a].sent));
      end
    end
    if (reads_completed != 12) begin
      fail_check($sformatf("%0d reads completed, expected 12", reads_completed));
    end
    finish_test("basic");
  endtask

  // Full rate in both directions
  task automatic test_stream(input int lines, input int random_ready);
    $display("stream of %0d reads and %0d copy-backs%s", lines, lines, random_ready ? " with random ready" : "");
    start();
    home_delay = ENTRIES / 4;
    rdat_mode  = random_ready ? 1 : 0;
    msg_mode   = random_ready;
    data_mode  = random_ready;
    snp_mode   = random_ready;
    reads_completed = 0;
    tx_lines = 0;
    rx_lines = 0;
    tx_first = -1;
    rx_first = -1;
    for (int n = 0; n < lines; n++) begin
      send_read(random_address(), (n % 3 == 0) ? OP_READ_UNIQUE : OP_READ_SHARED, n);
      send_copyback(random_address(), 512 + n);
    end
    drain(20 * lines + 2000);
    if (reads_completed != lines) begin
      fail_check($sformatf("%0d reads completed, expected %0d", reads_completed, lines));
    end
    foreach (copybacks[a]) begin
      if (copybacks[a].sent != 1) begin
        fail_check($sformatf("copy-back %h sent %0d times", a, copybacks[a].sent));
      end
    end
    if (!random_ready) begin
      real tx_rate;
      real rx_rate;
      tx_rate = real'(tx_last - tx_first) / real'(tx_lines - 1);
      rx_rate = real'(rx_last - rx_first) / real'(rx_lines - 1);
      $display("  %0d copy-backs at %0.3f cycles per line, %0d read-dones at %0.3f cycles per line",
               tx_lines, tx_rate, rx_lines, rx_rate);
      if ((tx_rate > 2.0) || (rx_rate > 2.0)) begin
        fail_check("throughput below one line every two cycles");
      end
    end
    home_delay = 12;
    rdat_mode  = 0;
    msg_mode   = 0;
    data_mode  = 0;
    snp_mode   = 0;
    finish_test(random_ready ? "stream_random_ready" : "stream");
  endtask

  // Full rate with the round trip just under the entry count
  // R1 must never wait while an entry is free, whichever tracker SRAM the
  // read return is reading.
  bit count_waits = 1'b0;
  int r1_waits = 0;
  int most_in_use = 0;

  always @(negedge clk) begin
    #1;
    if (count_waits) begin
      if (dut.u_tracker.r1_valid && !dut.u_tracker.r1_alloc && dut.u_tracker.credit_ok &&
          !dut.u_tracker.line_busy && (int'(dut.u_tracker.in_use) + 2 < ENTRIES)) begin
        r1_waits++;
      end
      if (int'(status_entries_in_use) > most_in_use) begin
        most_in_use = int'(status_entries_in_use);
      end
    end
  end

  task automatic test_stream_tight(input int delay);
    real tx_rate;
    real rx_rate;
    $display("stream at a round trip near %0d entries", ENTRIES);
    start();
    home_delay = delay;
    reads_completed = 0;
    tx_lines = 0;
    rx_lines = 0;
    tx_first = -1;
    rx_first = -1;
    r1_waits = 0;
    most_in_use = 0;
    for (int n = 0; n < 600; n++) begin
      send_read(random_address(), (n % 3 == 0) ? OP_READ_UNIQUE : OP_READ_SHARED, n);
      send_copyback(random_address(), 640 + n);
    end
    wait_cycles(100);
    count_waits = 1'b1;
    wait_cycles(800);
    count_waits = 1'b0;
    drain(20000);
    tx_rate = real'(tx_last - tx_first) / real'(tx_lines - 1);
    rx_rate = real'(rx_last - rx_first) / real'(rx_lines - 1);
    $display("  %0d entries in use at most, R1 waited %0d cycles with an entry free, %0.3f and %0.3f cycles per line",
             most_in_use, r1_waits, tx_rate, rx_rate);
    if (r1_waits != 0) begin
      fail_check($sformatf("R1 waited %0d cycles while an entry was free", r1_waits));
    end
    if ((tx_rate > 2.0) || (rx_rate > 2.0)) begin
      fail_check("throughput below one line every two cycles");
    end
    if (reads_completed != 600) begin
      fail_check($sformatf("%0d reads completed, expected 600", reads_completed));
    end
    home_delay = 12;
    finish_test("stream_tight");
  endtask

  // Snoop routes: miss, copy-back entry, pending read, parked read
  task automatic test_snoop_routes();
    logic [ADDR_W-1:0] address;
    int                latency;
    $display("snoop routes");
    start();

    // A miss passes to the L2 in four cycles
    address = random_address();
    make_dirty(address);
    inject_snoop(1, 1'b1, address);
    wait_cycles(30);
    latency = snoop_first_valid.exists(1) ? snoop_first_valid[1] - snoop_pushed[1] + 1 : -1;
    $display("  miss: fab_snp valid in cycle %0d counting S0 as 1", latency);
    if (latency != 4) begin
      fail_check($sformatf("snoop reached fab_snp in %0d cycles, expected 4", latency));
    end
    expect_answer(1, 1'b1, STATE_INVALID, l2_beat0[address], l2_beat1[address]);

    // A miss on a clean line gives SnoopResp with the L2's state
    address = random_address();
    l2_clean[address] = 1'b1;
    inject_snoop(2, 1'b0, address);
    wait_cycles(30);
    expect_answer(2, 1'b0, STATE_KEEP_SHARED, '0, '0);

    // A copy-back in an entry answers from the buffer, without the L2
    home_acks = 1'b0;
    address = random_address();
    make_dirty(address);
    evict(address, 70);
    wait_cycles(20);
    inject_snoop(3, 1'b1, address);
    wait_cycles(30);
    if (snoops_at_l2.exists(3)) begin
      fail_check("snoop on a copy-back entry reached the L2");
    end
    expect_answer(3, 1'b1, STATE_INVALID, copybacks[address].beat0, copybacks[address].beat1);
    home_acks = 1'b1;
    schedule(1, ack_word(copybacks[address].tag));
    wait_cycles(2);

    // A read without its data passes to the L2 at once
    address = random_address();
    home_delay = 60;
    send_read(address, OP_READ_UNIQUE, 80);
    wait_cycles(20);
    inject_snoop(4, 1'b1, address);
    wait_cycles(20);
    if (!snoops_at_l2.exists(4)) begin
      fail_check("snoop on a read without data did not reach the L2");
    end
    home_delay = 12;
    drain();

    // A read with its read-done is parked until beat 1 has left
    address = random_address();
    rdat_mode = 2;
    send_read(address, OP_READ_SHARED, 81);
    wait_cycles(40);
    inject_snoop(5, 1'b1, address);
    wait_cycles(30);
    if (snoops_at_l2.exists(5) || snoop_first_valid.exists(5)) begin
      fail_check("parked snoop reached fab_snp before the read data left");
    end
    rdat_mode = 0;
    wait_cycles(30);
    if (!snoops_at_l2.exists(5)) begin
      fail_check("parked snoop did not pass to the L2 after the read data");
    end else if (snoops_at_l2[5].cycle <= rdat_last_cycle) begin
      fail_check("parked snoop reached the L2 before beat 1");
    end
    drain();
    finish_test("snoop_routes");
  endtask

  // A snoop between the two ReadData beats of its line
  // The home breaks its rule: the snoop is counted and parked until beat 1
  // has left fab_rdat. A snoop of a read whose beat 0 has not arrived still
  // passes to the L2 at once, without an error.
  task automatic test_snoop_between_beats();
    logic [ADDR_W-1:0] address;
    logic [ADDR_W-1:0] early;
    $display("snoop between the two ReadData beats");
    start();
    home_delay = 60;
    beat0_lead = 30;
    address = random_address();
    send_read(address, OP_READ_SHARED, 95);
    wait_cycles(45);
    inject_snoop(96, 1'b1, address);
    wait_cycles(12);
    if (snoop_first_valid.exists(96)) begin
      fail_check("snoop between the beats reached fab_snp before beat 1");
    end
    if (home_errors_seen != 1) begin
      fail_check($sformatf("%0d home errors for a snoop between the beats, expected 1", home_errors_seen));
    end
    wait_cycles(40);
    if (!snoops_at_l2.exists(96)) begin
      fail_check("snoop between the beats never reached the L2");
    end else if (snoops_at_l2[96].cycle <= rdat_last_cycle) begin
      fail_check("snoop between the beats reached the L2 before beat 1 left fab_rdat");
    end else begin
      $display("  snoop between the beats counted and taken by the L2 %0d cycles after beat 1",
               snoops_at_l2[96].cycle - rdat_last_cycle);
    end
    drain();

    early = random_address();
    send_read(early, OP_READ_UNIQUE, 97);
    wait_cycles(15);
    inject_snoop(98, 1'b1, early);
    wait_cycles(15);
    if (!snoops_at_l2.exists(98)) begin
      fail_check("snoop of a read before its beat 0 did not pass to the L2");
    end
    drain();
    if (home_errors_seen != 1) begin
      fail_check($sformatf("%0d home errors in all, expected 1", home_errors_seen));
    end
    home_delay = 12;
    beat0_lead = 2;
    finish_test("snoop_between_beats");
  endtask

  // A copy-back handed over before or after a snoop's fab_snp transfer
  // The snoop waits valid on fab_snp while the L2 evicts the line, and the
  // L2 takes it some cycles before or after the copy-back's transfer. The
  // home must get the line with the answer in every case.
  task automatic test_snoop_copyback_race();
    $display("copy-back handed over around the snoop's fab_snp transfer");
    start();
    same_edge = 0;
    for (int offset = -6; offset <= 6; offset++) begin
      logic [ADDR_W-1:0] address;
      int                id;
      int                distance;
      logic [1:0]        state;
      id      = 20 + offset + 6;
      address = random_address();
      make_dirty(address);
      snp_hold = 1;
      inject_snoop(id, 1'b0, address);
      wait_cycles(10);
      if (offset < 0) begin
        evict(address, 100 + id);
        wait_cycles(-offset);
        snp_hold = 0;
      end else begin
        snp_hold = 0;
        wait_cycles(offset);
        evict(address, 100 + id);
      end
      wait_cycles(40);
      distance = copybacks[address].handed - snoops_at_l2[id].cycle;
      state    = (distance < 0) ? STATE_INVALID : STATE_KEEP_SHARED;
      $display("  copy-back transfer %0d cycles %s the snoop's, answer %s data, state %0d", (distance < 0) ? -distance : distance,
               (distance < 0) ? "before" : "at or after", answers.exists(id) && answers[id].with_data ? "with" : "without",
               answers.exists(id) ? answers[id].state : 2'd3);
      expect_answer(id, 1'b1, state, copybacks[address].beat0, copybacks[address].beat1);
      if (copybacks[address].sent != 1) begin
        fail_check($sformatf("copy-back sent %0d times", copybacks[address].sent));
      end
      drain();
    end
    $display("  %0d copy-backs handed over on the edge of the snoop's fab_snp transfer", same_edge);
    if (same_edge == 0) begin
      fail_check("no copy-back was handed over on the edge of the snoop's transfer");
    end
    finish_test("snoop_copyback_race");
  endtask

  // An answer without data held until the copy-back in front of R1 has an
  // entry, and an answer that does not wait for a read stuck in R1
  task automatic test_snoop_held();
    logic [ADDR_W-1:0] first;
    logic [ADDR_W-1:0] line;
    logic [ADDR_W-1:0] other;
    $display("answers held for a copy-back in front of R1, and not for a read");
    start(1, 1);

    // The copy-back waits in the skid buffer behind a read without a credit
    home_acks  = 1'b0;
    home_delay = 120;
    first = random_address();
    line  = random_address();
    make_dirty(line);
    send_copyback(first, 1);
    send_read(random_address(), OP_READ_SHARED, 2);
    send_read(random_address(), OP_READ_SHARED, 3);
    wait_cycles(20);
    snp_hold = 1;
    inject_snoop(50, 1'b1, line);
    wait_cycles(10);
    evict(line, 4);
    wait_cycles(10);
    snp_hold = 0;
    wait_cycles(30);
    if (!snoops_at_l2.exists(50)) begin
      fail_check("snoop did not reach the L2");
    end
    if (answers.exists(50)) begin
      fail_check("answer without data sent while its copy-back waited in front of R1");
    end
    wait_cycles(120);
    if (answers.exists(50)) begin
      fail_check("answer sent before its copy-back had an entry");
    end
    home_acks = 1'b1;
    schedule(1, ack_word(copybacks[first].tag));
    drain();
    expect_answer(50, 1'b1, STATE_INVALID, copybacks[line].beat0, copybacks[line].beat1);

    // The only read credit is out, and the home keeps that read's data
    // until the snoop on its line is answered
    home_delay = 400;
    line  = random_address();
    other = random_address();
    send_read(line, OP_READ_UNIQUE, 5);
    wait_cycles(10);
    send_read(other, OP_READ_SHARED, 6);
    wait_cycles(10);
    inject_snoop(51, 1'b1, line);
    wait_cycles(40);
    expect_answer(51, 1'b0, STATE_INVALID, '0, '0);
    home_delay = 12;
    drain();
    finish_test("snoop_held");
  endtask

  // A snoop on a copy-back that waits in R1 for a credit
  task automatic test_snoop_r1_wait();
    logic [ADDR_W-1:0] first;
    logic [ADDR_W-1:0] second;
    $display("snoop on a copy-back waiting in R1");
    start(64, 1);
    home_acks = 1'b0;
    first  = random_address();
    second = random_address();
    make_dirty(second);
    send_copyback(first, 1);
    wait_cycles(20);
    evict(second, 2);
    wait_cycles(20);
    inject_snoop(40, 1'b1, second);
    wait_cycles(30);
    if (snoops_at_l2.exists(40)) begin
      fail_check("snoop on a copy-back in R1 reached the L2");
    end
    if (answers.exists(40)) begin
      fail_check("snoop answered before its copy-back had an entry");
    end
    home_acks = 1'b1;
    schedule(1, ack_word(copybacks[first].tag));
    drain();
    expect_answer(40, 1'b1, STATE_INVALID, copybacks[second].beat0, copybacks[second].beat1);
    if (copybacks[second].sent != 1) begin
      fail_check("copy-back in R1 was not sent");
    end
    finish_test("snoop_r1_wait");
  endtask

  // Link-down checks: nothing enters the transmit FIFOs and no request is taken
  bit link_checks = 1'b0;
  int home_reads = 0;
  int read_limit_seen = 0;
  int read_msg_cycle [int];

  always @(posedge clk) begin
    if (link_checks) begin
      if (s_msg_valid || s_data_valid) begin
        fail_check("transmit push while the link is down");
      end
      if (fab_req_valid && fab_req_ready) begin
        fail_check("request taken while the link is down");
      end
    end
  end

  // Reads outstanding at the home and the tracker cap
  int cap_last;
  int in_use_last;

  always @(posedge clk) begin
    if (s_msg_valid &&
        ((s_msg_data[SLOT_TYPE_LSB +: 4] == MSG_READ_SHARED) || (s_msg_data[SLOT_TYPE_LSB +: 4] == MSG_READ_UNIQUE))) begin
      home_reads++;
      foreach (reads[t]) begin
        if ((reads[t].address == s_msg_data[SLOT_ADDR_LSB +: ADDR_W]) && !read_msg_cycle.exists(t)) begin
          read_msg_cycle[t] = cycle;
        end
      end
    end
    if (home_reads - read_dones_popped > read_limit_seen) begin
      read_limit_seen = home_reads - read_dones_popped;
    end
    if (rst_n && (in_use_last >= cap_last) && (int'(status_entries_in_use) > in_use_last)) begin
      fail_check($sformatf("allocation with %0d entries in use at a cap of %0d", in_use_last, cap_last));
    end
    if (rst_n && (in_use_last >= cap_last) && (int'(status_entries_in_use) >= cap_last) && fab_req_valid && fab_req_ready) begin
      fail_check($sformatf("request taken with %0d entries in use at a cap of %0d", status_entries_in_use, cap_last));
    end
    cap_last    = int'(cfg_tracker_cap);
    in_use_last = int'(status_entries_in_use);
  end

  // Link reset in mid-traffic
  task automatic test_link_reset();
    logic [ADDR_W-1:0] pending [3];
    logic [ADDR_W-1:0] snooped;
    logic [ADDR_W-1:0] held;
    int                before_errors;
    $display("link reset with reads, copy-backs and a snoop in flight");
    start();
    home_acks = 1'b0;
    rdat_mode = 2;
    for (int n = 0; n < 4; n++) begin
      send_read(random_address(), OP_READ_SHARED, 200 + n);
    end
    wait_cycles(40);
    home_delay = 2000;
    for (int n = 0; n < 4; n++) begin
      send_read(random_address(), OP_READ_UNIQUE, 210 + n);
    end
    for (int n = 0; n < 3; n++) begin
      pending[n] = random_address();
      send_copyback(pending[n], 220 + n);
    end
    snooped = random_address();
    make_dirty(snooped);
    evict(snooped, 230);
    wait_cycles(20);
    inject_snoop(70, 1'b1, snooped);
    held = random_address();
    snp_hold = 1;
    inject_snoop(71, 1'b1, held);
    inject_snoop(72, 1'b1, random_address());
    wait_cycles(30);
    expect_answer(70, 1'b1, STATE_INVALID, copybacks[snooped].beat0, copybacks[snooped].beat1);
    if (!fab_snp_valid) begin
      fail_check("held snoop not valid on fab_snp");
    end

    // Reset the link side; the home drops the session
    @(negedge clk);
    xrst_n = 1'b0;
    wait_cycles(3);
    @(negedge clk);
    session_open = 1'b0;
    home_events.delete();
    rxq.delete();
    wait_cycles(2);
    link_checks = 1'b1;
    send_read(random_address(), OP_READ_SHARED, 240);
    for (int n = 0; n < 45; n++) begin
      @(posedge clk);
      if (!fab_snp_valid) begin
        fail_check("snoop valid on fab_snp fell before its transfer");
      end
    end
    @(negedge clk);
    xrst_n = 1'b1;
    wait_cycles(12);
    @(negedge clk);
    link_checks  = 1'b0;
    session_open = 1'b1;
    home_delay   = 12;
    home_acks    = 1'b1;
    rdat_mode    = 0;
    wait_cycles(4);
    snp_hold = 0;
    drain();
    if (answers.exists(71)) begin
      fail_check("answer of a snoop from the old session reached the home");
    end
    if (snoop_first_valid.exists(72)) begin
      fail_check("snoop waiting behind the held one reached fab_snp after the link reset");
    end

    // Every table entry is free again: eight snoops reach the L2 at once
    l2_answer_delay = 60;
    for (int n = 0; n < 8; n++) begin
      inject_snoop(100 + n, 1'b0, random_address());
    end
    wait_cycles(30);
    for (int n = 0; n < 8; n++) begin
      if (!snoops_at_l2.exists(100 + n)) begin
        fail_check($sformatf("snoop %0d of eight not at the L2 while the others wait for answers", n));
      end
    end
    l2_answer_delay = 3;
    drain();
    if (read_errors_seen != 4) begin
      fail_check($sformatf("%0d reads ended in error, expected 4", read_errors_seen));
    end
    if (read_error_pulses != 4) begin
      fail_check($sformatf("%0d read-error events, expected 4", read_error_pulses));
    end
    if (reads_completed != 9) begin
      fail_check($sformatf("%0d reads completed, expected 9", reads_completed));
    end
    for (int n = 0; n < 3; n++) begin
      if ((copybacks[pending[n]].sent != 1) || (copybacks[pending[n]].resent != 1)) begin
        fail_check($sformatf("copy-back %0d sent %0d and resent %0d times", n, copybacks[pending[n]].sent,
                             copybacks[pending[n]].resent));
      end
    end
    if (copybacks[snooped].resent != 1) begin
      fail_check($sformatf("copy-back hit by an invalidating snoop resent %0d times, expected once",
                           copybacks[snooped].resent));
    end
    $display("  4 reads ended in error, 4 copy-backs resent, one of them after an invalidating snoop");
    finish_test("link_reset");
  endtask

  // Answers with data kept across a link reset
  // One answer leaves before the reset and is not sent again. One is still
  // on its way to the home, and one is given by the L2 after the reset. Both
  // come back as CopyBacks with resend set and a tag above the tracker's, a
  // read of one of their lines waits for its CopyBackAck, and the home's
  // second snoop of the other line is answered with the kept data.
  task automatic test_answer_reset();
    logic [ADDR_W-1:0] left;
    logic [ADDR_W-1:0] lost;
    logic [ADDR_W-1:0] late;
    int                acked;
    $display("answers with data kept across a link reset");
    start();
    home_acks = 1'b0;

    left = random_address();
    make_dirty(left);
    inject_snoop(90, 1'b1, left);
    wait_cycles(40);
    expect_answer(90, 1'b1, STATE_INVALID, given[left].beat0, given[left].beat1);

    data_delay = 30;
    lost = random_address();
    make_dirty(lost);
    inject_snoop(91, 1'b1, lost);
    wait_cycles(15);
    l2_answer_delay = 40;
    late = random_address();
    make_dirty(late);
    inject_snoop(92, 1'b0, late);
    wait_cycles(10);
    if (!snoops_at_l2.exists(92)) begin
      fail_check("second snoop not at the L2 before the reset");
    end
    link_reset_pulse(42);
    data_delay      = 0;
    l2_answer_delay = 3;
    send_read(late, OP_READ_SHARED, 93);
    wait_cycles(60);
    if (answers.exists(91) || answers.exists(92)) begin
      fail_check("an answer of the old session reached the home as an answer");
    end
    if (!given.exists(lost) || (given[lost].resent != 1)) begin
      fail_check("answer lost in the link reset not sent again once");
    end
    if (!given.exists(late) || (given[late].resent != 1)) begin
      fail_check("answer given after the link reset not sent again once");
    end
    if (given[left].resent != 0) begin
      fail_check("answer that had left before the reset sent again");
    end
    if (read_msg_cycle.exists(93)) begin
      fail_check("read sent before the kept answer of its line was acknowledged");
    end

    // The home snoops the lost line again and gets the kept data
    inject_snoop(94, 1'b1, lost);
    wait_cycles(30);
    if (!snoops_at_l2.exists(94)) begin
      fail_check("snoop of a kept line did not reach the L2");
    end
    expect_answer(94, 1'b1, STATE_INVALID, given[lost].beat0, given[lost].beat1);

    // Acknowledge both kept answers; the read then goes
    home_acks = 1'b1;
    acked     = cycle;
    schedule(1, ack_word(given[lost].tag));
    schedule(1, ack_word(given[late].tag));
    drain();
    if (!read_msg_cycle.exists(93) || (read_msg_cycle[93] <= acked)) begin
      fail_check("read of a kept line not sent after the CopyBackAck");
    end
    if (home_errors_seen != 0) begin
      fail_check($sformatf("%0d home errors", home_errors_seen));
    end
    $display("  kept answers sent again with tags %0d and %0d, read sent %0d cycles after their acknowledgement",
             given[lost].tag, given[late].tag, read_msg_cycle.exists(93) ? read_msg_cycle[93] - acked : -1);
    finish_test("answer_reset");
  endtask

  // Acknowledgements of kept answers ahead of a blocked receive queue
  // Two answers kept across a link reset take both copy-back credits. Their
  // CopyBackAcks stand behind a ninth snoop while the L2 holds eight, and
  // still free the kept lines and the credits, so a read of a kept line and
  // a copy-back behind it leave before the queue moves. An acknowledgement
  // of an unused keep tag and a second one of a resend count once each in
  // HOME_ERRORS when they leave the queue, and the applied ones not at all.
  task automatic test_keep_acks();
    logic [ADDR_W-1:0] lost;
    logic [ADDR_W-1:0] late;
    logic [ADDR_W-1:0] evicted;
    logic [7:0]        unused;
    $display("kept answers' acknowledgements ahead of a blocked receive queue");
    start(64, 2);
    home_acks = 1'b0;

    // Keep two answers across a link reset
    data_delay = 30;
    lost = random_address();
    make_dirty(lost);
    inject_snoop(91, 1'b1, lost);
    wait_cycles(15);
    l2_answer_delay = 40;
    late = random_address();
    make_dirty(late);
    inject_snoop(92, 1'b0, late);
    wait_cycles(10);
    link_reset_pulse(42);
    data_delay      = 0;
    l2_answer_delay = 3;
    wait_cycles(60);
    if (!given.exists(lost) || (given[lost].resent != 1) || !given.exists(late) || (given[late].resent != 1)) begin
      fail_check("kept answers not sent again once");
    end

    // Acknowledge a keep tag that no kept answer uses
    unused = 8'(KEEP_BASE);
    while ((unused == given[lost].tag) || (unused == given[late].tag)) begin
      unused++;
    end
    schedule(1, ack_word(unused));
    wait_cycles(20);
    if (home_errors_seen != 1) begin
      fail_check($sformatf("%0d home errors after an acknowledgement of unused keep tag %0d, expected 1",
                           home_errors_seen, unused));
    end

    // Fill the snoop table, so that a ninth snoop waits at the queue head
    snp_hold = 1;
    for (int n = 0; n < 9; n++) begin
      inject_snoop(110 + n, 1'b0, random_address());
    end
    wait_cycles(30);
    if ((rxq.size() != 1) || (rxq[0] != snoop_word(8'd118, 1'b0, rxq[0][QMSG_ADDR_LSB +: ADDR_W]))) begin
      fail_check("the ninth snoop does not wait at the queue head");
    end
    send_read(late, OP_READ_SHARED, 93);
    evicted = random_address();
    send_copyback(evicted, 94);
    wait_cycles(20);
    if (read_msg_cycle.exists(93) || (copybacks[evicted].sent != 0)) begin
      fail_check("read or copy-back sent while the kept answers held the line and the credits");
    end

    // Acknowledge both resends, and the first one twice
    keep_releases_timed = 0;
    schedule(1, ack_word(given[lost].tag));
    schedule(1, ack_word(given[late].tag));
    schedule(2, ack_word(given[lost].tag));
    wait_cycles(40);
    if ((rxq.size() < 4) || (rxq[0][QMSG_TYPE_LSB +: 4] != MSG_SNOOP) || (rxq[0][QMSG_TAG_LSB +: 8] != 8'd118)) begin
      fail_check("the receive queue moved before the L2 took a snoop");
    end
    if (keep_releases_timed != 2) begin
      fail_check($sformatf("%0d kept lines freed within 2 cycles of their level, expected 2", keep_releases_timed));
    end
    if (!read_msg_cycle.exists(93)) begin
      fail_check("read of a kept line waited for the receive queue");
    end
    if (copybacks[evicted].sent != 1) begin
      fail_check("copy-back waited for a credit whose acknowledgement stood in the receive queue");
    end

    // Let the L2 take its snoops, and the queue drain
    snp_hold  = 0;
    home_acks = 1'b1;
    schedule(1, ack_word(copybacks[evicted].tag));
    drain();
    for (int n = 0; n < 9; n++) begin
      expect_answer(110 + n, 1'b0, STATE_INVALID, '0, '0);
    end
    if ((given[lost].resent != 1) || (given[late].resent != 1)) begin
      fail_check("a kept answer was sent again after its acknowledgement");
    end
    if (home_errors_seen != 2) begin
      fail_check($sformatf("%0d home errors, expected 2 for the unused keep tag and the repeat", home_errors_seen));
    end
    $display("  kept answers with tags %0d and %0d freed ahead of %0d queued messages, %0d home errors",
             given[lost].tag, given[late].tag, 3, home_errors_seen);
    finish_test("keep_acks");
  endtask

  // Agent reset in mid-traffic, and a read in the first cycle after it
  task automatic test_agent_reset();
    int first_ready;
    $display("agent reset in mid-traffic");
    start();
    for (int n = 0; n < 8; n++) begin
      send_read(random_address(), OP_READ_SHARED, 300 + n);
      send_copyback(random_address(), 320 + n);
    end
    wait_cycles(12);
    @(negedge clk);
    rst_n        = 1'b0;
    xrst_n       = 1'b0;
    session_open = 1'b0;
    clear_models();
    for (int n = 0; n < 42; n++) begin
      @(posedge clk);
      if (n > 1 && (fab_req_ready || fab_wdat_ready || fab_srsp_ready || fab_rdat_valid || fab_snp_valid)) begin
        fail_check("a fabric ready or valid is high in reset");
      end
    end
    @(negedge clk);
    rst_n  = 1'b1;
    xrst_n = 1'b1;
    send_read(random_address(), OP_READ_UNIQUE, 340);
    send_copyback(random_address(), 341);
    first_ready = -1;
    for (int n = 0; n < 40; n++) begin
      @(posedge clk);
      if ((n < 4) && (fab_req_ready || fab_wdat_ready || fab_srsp_ready || fab_rdat_valid || fab_snp_valid)) begin
        fail_check("a fabric ready or valid is high within 4 cycles of the reset");
      end
      if ((first_ready < 0) && fab_wdat_ready) begin
        first_ready = n;
      end
      if (n == 6) begin
        session_open = 1'b1;
      end
    end
    $display("  write-data ready rose %0d cycles after the reset", first_ready);
    drain();
    if (reads_completed != 1) begin
      fail_check($sformatf("%0d reads completed after the reset, expected 1", reads_completed));
    end
    foreach (copybacks[a]) begin
      if (copybacks[a].sent != 1) begin
        fail_check("copy-back after the reset not sent once");
      end
    end
    finish_test("agent_reset");
  endtask

  // Errors: reserved opcode, unexpected home messages and snoop responses
  task automatic test_errors();
    logic [ADDR_W-1:0] address;
    srsp_t             stray;
    $display("error counting");
    start();
    req_queue.push_back(request_word(OP_RESERVED, random_address(), 10'd5, 6'd0));
    schedule(0, ack_word(8'd5));
    schedule(4, ack_word(8'd6));
    schedule(4, ack_word(8'd7));
    schedule(8, read_done_word(8'd9, STATE_SHARED));
    schedule(9, read_done_word(8'd200, STATE_SHARED));
    wait_cycles(20);
    address = random_address();
    snp_hold = 1;
    inject_snoop(60, 1'b1, address);
    wait_cycles(10);
    inject_snoop(61, 1'b1, address);
    wait_cycles(10);
    snp_hold = 0;
    wait_cycles(20);
    stray.hdr  = 16'd99;
    stray.data = '0;
    stray.last = 1'b1;
    stray.due  = cycle;
    srsp_queue.push_back(stray);
    drain();
    if (fabric_errors_seen != 2) begin
      fail_check($sformatf("%0d fabric errors, expected 2", fabric_errors_seen));
    end
    if (home_errors_seen != 6) begin
      fail_check($sformatf("%0d home errors, expected 6", home_errors_seen));
    end
    if (answers.exists(61) || snoops_at_l2.exists(61)) begin
      fail_check("duplicate snoop was not dropped");
    end
    expect_answer(60, 1'b0, STATE_INVALID, '0, '0);
    $display("  %0d fabric errors, %0d home errors", fabric_errors_seen, home_errors_seen);
    finish_test("errors");
  endtask

  // Credits and the tracker cap
  task automatic test_limits();
    int taken;
    $display("read credits and the tracker cap");

    // No request is taken while the entries in use reach the cap
    start(64, 64, 4);
    home_delay = 200;
    for (int n = 0; n < 4; n++) begin
      send_read(random_address(), OP_READ_SHARED, 380 + n);
    end
    wait_cycles(30);
    taken = requests_sent;
    send_read(random_address(), OP_READ_SHARED, 390);
    wait_cycles(30);
    if (requests_sent != taken) begin
      fail_check($sformatf("request taken with %0d entries in use at a cap of 4", status_entries_in_use));
    end
    drain();

    start(2, 64, 4);
    reads_completed   = 0;
    home_reads        = 0;
    read_dones_popped = 0;
    read_limit_seen   = 0;
    home_delay = 30;
    for (int n = 0; n < 10; n++) begin
      send_read(random_address(), OP_READ_SHARED, 400 + n);
      send_copyback(random_address(), 420 + n);
    end
    drain();
    $display("  at most %0d reads at the home with 2 credits", read_limit_seen);
    if (read_limit_seen > 2) begin
      fail_check("more reads at the home than read credits");
    end
    if (reads_completed != 10) begin
      fail_check($sformatf("%0d reads completed, expected 10", reads_completed));
    end

    // Lower the cap while entries are in use
    cfg_tracker_cap = 8'(ENTRIES);
    home_delay = 200;
    for (int n = 0; n < 20; n++) begin
      send_read(random_address(), OP_READ_SHARED, 440 + n);
    end
    wait_cycles(40);
    cfg_tracker_cap = 8'd4;
    for (int n = 0; n < 6; n++) begin
      send_read(random_address(), OP_READ_SHARED, 470 + n);
    end
    drain();
    home_delay = 12;
    finish_test("limits");
  endtask

  // Requests to one line wait for the entry before them
  task automatic test_same_line();
    logic [ADDR_W-1:0] address;
    int                first_done;
    $display("requests to one line");
    start();
    address = random_address();
    rdat_mode = 2;
    send_read(address, OP_READ_UNIQUE, 500);
    wait_cycles(30);
    send_read(address, OP_READ_SHARED, 501);
    wait_cycles(30);
    if (read_msg_cycle.exists(501)) begin
      fail_check("second read to a line sent while the first was in use");
    end
    rdat_mode = 0;
    drain();
    if (!read_msg_cycle.exists(501)) begin
      fail_check("second read to a line never sent");
    end

    address = random_address();
    home_acks = 1'b0;
    send_copyback(address, 502);
    wait_cycles(20);
    send_read(address, OP_READ_SHARED, 503);
    wait_cycles(40);
    if (read_msg_cycle.exists(503)) begin
      fail_check("read sent while a copy-back of its line waited for its acknowledgement");
    end
    home_acks = 1'b1;
    schedule(1, ack_word(copybacks[address].tag));
    drain();
    if (!read_msg_cycle.exists(503)) begin
      fail_check("read behind a copy-back never sent");
    end
    finish_test("same_line");
  endtask

  // Random traffic on a few lines
  // The L2 reads lines it lacks, stores into unique lines and evicts dirty
  // ones, while the home snoops at most one snoop per line at a time. Every
  // answer to a line that is dirty on the agent's side must carry its data.

  task automatic link_reset_pulse(input int length);
    @(negedge clk);
    xrst_n = 1'b0;
    wait_cycles(2);
    @(negedge clk);
    session_open = 1'b0;
    home_events.delete();
    rxq.delete();
    wait_cycles(length);
    @(negedge clk);
    xrst_n = 1'b1;
    wait_cycles(10);
    @(negedge clk);
    session_open = 1'b1;
  endtask

  task automatic test_random(input string name, input int operations, input bit with_resets);
    localparam int LINES = 12;
    logic [ADDR_W-1:0] pool [LINES];
    bit                line_busy [LINES];
    int                read_tid [LINES];
    int                snoop_line [int];
    logic [BEAT_W-1:0] must_beat0 [int];
    logic [BEAT_W-1:0] must_beat1 [int];
    bit                must_data [int];
    int                next_tid;
    int                next_snoop;
    int                snoops_sent;
    int                snoop_cycle [int];
    int                last_reset;
    $display("random traffic, %0d operations on %0d lines%s", operations, LINES, with_resets ? ", two link resets" : "");
    last_reset = -1;
    start(16, 16, ENTRIES);
    rdat_mode    = 1;
    msg_mode     = 1;
    data_mode    = 1;
    snp_mode     = 1;
    random_delay = 1;
    for (int i = 0; i < LINES; i++) begin
      pool[i]      = random_address();
      line_busy[i] = 1'b0;
      read_tid[i]  = -1;
    end
    next_tid    = 600;
    next_snoop  = 0;
    snoops_sent = 0;
    for (int op = 0; op < operations; op++) begin
      int line;
      line = $urandom_range(LINES - 1);
      if (with_resets && ((op == operations / 3) || (op == 2 * operations / 3))) begin
        link_reset_pulse(42);
        last_reset = cycle;
      end

      // Hold fab_snp for a while, so that the snoop table fills
      if (op == operations / 2) begin
        snp_hold = 1;
      end
      if (op == operations / 2 + 150) begin
        snp_hold = 0;
      end

      // Mark lines whose read or copy-back has finished
      for (int i = 0; i < LINES; i++) begin
        if ((read_tid[i] >= 0) && !reads.exists(read_tid[i])) begin
          read_tid[i]  = -1;
          line_busy[i] = 1'b0;
        end
        if (line_busy[i] && (read_tid[i] < 0) && copybacks.exists(pool[i]) && (copybacks[pool[i]].handed >= 0)) begin
          line_busy[i] = 1'b0;
        end
      end

      case ($urandom_range(3))
        0, 1: begin
          if (!line_busy[line]) begin
            if (l2_dirty.exists(pool[line]) && l2_dirty[pool[line]]) begin
              evict(pool[line], next_tid);
              line_busy[line] = 1'b1;
            end else if (!(l2_clean.exists(pool[line]) && l2_clean[pool[line]])) begin
              logic [1:0] op_code;
              op_code = ($urandom_range(1) == 0) ? OP_READ_UNIQUE : OP_READ_SHARED;
              send_read(pool[line], op_code, next_tid);
              read_tid[line]  = next_tid;
              line_busy[line] = 1'b1;
            end else begin
              l2_clean[pool[line]] = 1'b0;
            end
            next_tid = (next_tid + 1) % 1024;
          end
        end
        default: begin
          bit outstanding;
          outstanding = 1'b0;
          foreach (snoop_line[id]) begin
            if ((snoop_line[id] == line) && !answers.exists(id)) begin
              outstanding = 1'b1;
            end
          end
          if (!outstanding) begin
            int id;
            id = next_snoop;
            next_snoop = (next_snoop + 1) % 256;
            answers.delete(id);
            snoop_line[id] = line;
            must_data[id]  = 1'b0;
            if (l2_dirty.exists(pool[line]) && l2_dirty[pool[line]]) begin
              must_data[id]  = 1'b1;
              must_beat0[id] = l2_beat0[pool[line]];
              must_beat1[id] = l2_beat1[pool[line]];
            end else if (copybacks.exists(pool[line]) && copybacks[pool[line]].owed &&
                         (copybacks[pool[line]].handed >= 0) &&
                         (copybacks[pool[line]].sent + copybacks[pool[line]].resent == 0)) begin
              must_data[id]  = 1'b1;
              must_beat0[id] = copybacks[pool[line]].beat0;
              must_beat1[id] = copybacks[pool[line]].beat1;
            end
            snoop_cycle[id] = cycle;
            inject_snoop(id, $urandom_range(1), pool[line]);
            snoops_sent++;
          end
        end
      endcase

      wait_cycles($urandom_range(3));
    end
    drain(20000);
    foreach (snoop_line[id]) begin
      if (!answers.exists(id)) begin
        if (snoop_cycle[id] > last_reset) begin
          fail_check($sformatf("snoop %0d has no answer", id));
        end
      end else if (snoop_cycle[id] > last_reset) begin
        if (answers[id].count != 1) begin
          fail_check($sformatf("snoop %0d answered %0d times", id, answers[id].count));
        end
        if (must_data[id] && !answers[id].with_data) begin
          fail_check($sformatf("snoop %0d on a dirty line answered without data", id));
        end
        if (must_data[id] && answers[id].with_data &&
            ((answers[id].beat0 != must_beat0[id]) || (answers[id].beat1 != must_beat1[id]))) begin
          fail_check($sformatf("snoop %0d answered with other data", id));
        end
      end
    end
    foreach (copybacks[a]) begin
      if (!with_resets && (copybacks[a].handed >= 0) && (copybacks[a].sent != 1)) begin
        fail_check($sformatf("copy-back %h sent %0d times", a, copybacks[a].sent));
      end
    end
    if (status_entries_in_use != 0) begin
      fail_check($sformatf("%0d entries still in use", status_entries_in_use));
    end
    $display("  %0d reads (%0d ended in error), %0d copy-backs, %0d snoops, %0d kept answers acknowledged", reads_completed,
             read_errors_seen, tx_lines, snoops_sent, keep_acks_applied);
    rdat_mode    = 0;
    msg_mode     = 0;
    data_mode    = 0;
    snp_mode     = 0;
    random_delay = 0;
    finish_test(name);
  endtask

  // Fill every entry, then drain
  task automatic test_full();
    int most;
    $display("tracker full with %0d entries", ENTRIES);
    start(128, 128, ENTRIES);
    home_delay = 6 * ENTRIES;
    for (int n = 0; n < ENTRIES + 16; n++) begin
      if (n % 2 == 0) begin
        send_read(random_address(), OP_READ_SHARED, n);
      end else begin
        send_copyback(random_address(), n);
      end
    end
    most = 0;
    for (int n = 0; n < 4 * ENTRIES; n++) begin
      @(posedge clk);
      if (int'(status_entries_in_use) > most) begin
        most = int'(status_entries_in_use);
      end
    end
    $display("  %0d entries in use at most, %0d requests waiting", most, req_queue.size());
    if (most != ENTRIES) begin
      fail_check($sformatf("%0d entries in use at most, expected %0d", most, ENTRIES));
    end
    if (fab_req_ready) begin
      fail_check("request ready high with every entry in use");
    end
    drain(40 * ENTRIES);
    home_delay = 12;
    finish_test("full");
  endtask

  initial begin
    string test;
    rst_n        = 1'b0;
    xrst_n       = 1'b0;
    session_open = 1'b0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "basic";
    end
    case (test)
      "basic":               test_basic();
      "stream":              test_stream(300, 0);
      "stream_random_ready": test_stream(120, 1);
      "stream_tight":        test_stream_tight(ENTRIES - 10);
      "snoop_routes":        test_snoop_routes();
      "snoop_between_beats": test_snoop_between_beats();
      "snoop_copyback_race": test_snoop_copyback_race();
      "snoop_r1_wait":       test_snoop_r1_wait();
      "snoop_held":          test_snoop_held();
      "link_reset":          test_link_reset();
      "answer_reset":        test_answer_reset();
      "keep_acks":           test_keep_acks();
      "agent_reset":         test_agent_reset();
      "errors":              test_errors();
      "limits":              test_limits();
      "same_line":           test_same_line();
      "random":              test_random("random", 1500, 1'b0);
      "random_reset":        test_random("random_reset", 1500, 1'b1);
      "random_long":         test_random("random_long", 6000, 1'b1);
      "full":                test_full();
      default: begin
        $display("unknown test %s", test);
        failed++;
      end
    endcase
    $display("tb_agent_core: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Watchdog
  initial begin
    #(200 * 1000 * 1000);
    $display("FAIL watchdog");
    $display("tb_agent_core: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
