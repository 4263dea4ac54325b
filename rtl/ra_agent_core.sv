// Agent core

module ra_agent_core
  import ra_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 128
) (
  input  logic              clk,
  input  logic              agent_rst_sync_n,
  input  logic              agent_xrst_n,
  input  logic              session_open,
  input  logic              scan_en,
  input  logic              test_mode = 1'b0,

  // Fabric requests
  input  logic              fab_req_valid,
  output logic              fab_req_ready,
  input  logic [63:0]       fab_req_data,

  // Fabric write data
  input  logic              fab_wdat_valid,
  output logic              fab_wdat_ready,
  input  logic [BEAT_W-1:0] fab_wdat_data,
  input  logic              fab_wdat_last,

  // Fabric read data
  output logic              fab_rdat_valid,
  input  logic              fab_rdat_ready,
  output logic [BEAT_W-1:0] fab_rdat_data,
  output logic [TID_W-1:0]  fab_rdat_tid,
  output logic [1:0]        fab_rdat_resp,
  output logic              fab_rdat_last,

  // Fabric snoops
  output logic              fab_snp_valid,
  input  logic              fab_snp_ready,
  output logic [63:0]       fab_snp_data,

  // Fabric snoop responses
  input  logic              fab_srsp_valid,
  output logic              fab_srsp_ready,
  input  logic [BEAT_W-1:0] fab_srsp_data,
  input  logic [15:0]       fab_srsp_hdr,
  input  logic              fab_srsp_last,

  // Message FIFO
  output logic              msg_push_valid,
  input  logic              msg_push_ready,
  output logic [SLOT_W-1:0] msg_push_data,

  // Data FIFO
  output logic              data_push_valid,
  input  logic              data_push_ready,
  output logic [FLIT_W-1:0] data_push_data,
  input  logic [3:0]        data_pairs_sent,
  input  logic [TRACKER_ENTRIES-1:0] read_beat0_toggle,
  input  logic [3:0]        keep_ack_level,

  // Receive queue
  input  logic [1:0]        rxq_head_valid,
  input  logic [QMSG_W-1:0] rxq_head_data0,
  input  logic [QMSG_W-1:0] rxq_head_data1,
  output logic [1:0]        rxq_pop_count,

  // Read-data buffer
  output logic              rdbuf_ren,
  output logic [LINE_W-1:0] rdbuf_line,
  output logic              rdbuf_beat,
  input  logic [BEAT_W-1:0] rdbuf_rdata,

  // Register port
  input  logic [7:0]        cfg_read_credits,
  input  logic [7:0]        cfg_copyback_credits,
  input  logic [7:0]        cfg_tracker_cap,
  output logic              status_session_open,
  output logic [7:0]        status_entries_in_use,
  output logic              home_error,
  output logic              read_error,
  output logic              fabric_error
);

  localparam int SEQ_W = 4;

  // Link session
  logic live;
  logic link_down;
  logic settled;

  // Fabric port interface
  logic [7:0]        entries_committed;
  logic [7:0]        entry_limit;
  logic              req_head_valid;
  logic [63:0]       req_head_data;
  logic [SEQ_W-1:0]  req_head_seq;
  logic              req_next_valid;
  logic [REQ_OP_LSB+1:0] req_next_data;
  logic [SEQ_W-1:0]  req_next_seq;
  logic              req_pop;
  logic [SEQ_W-1:0]  snp_accepted_seq;
  logic              snp_skid_valid;
  logic [2:0]        snp_skid_slot;
  logic              wdat_line_ready;
  logic [BEAT_W-1:0] wdat_head;
  logic              wdat_pop;
  logic              srsp_head_valid;
  logic [BEAT_W-1:0] srsp_head_data;
  logic [15:0]       srsp_head_hdr;
  logic              srsp_head_last;
  logic              srsp_next_valid;
  logic              srsp_pop;
  logic              resolver_srsp_pop;
  logic              rdat_push;
  logic [BEAT_W-1:0] rdat_push_data;
  logic [TID_W-1:0]  rdat_push_tid;
  logic [1:0]        rdat_push_resp;
  logic              rdat_push_last;
  logic [LINE_W-1:0] rdat_push_tag;
  logic [1:0]        rdat_count;
  logic              rdat_sent;
  logic [LINE_W-1:0] rdat_sent_tag;
  logic              snp_offer_valid;
  logic [63:0]       snp_offer_data;
  logic [2:0]        snp_offer_slot;
  logic              snp_offer_taken;
  logic              snp_accepted;
  logic [2:0]        snp_accepted_slot;

  // Tracker and resolver interface
  logic                       snoop_room;
  logic                       s1_duplicate;
  logic                       snoop_waiting;
  logic                       s1_between;
  logic                       read_done;
  logic                       s1_snoop;
  logic [ADDR_W-1:0]          s1_address;
  logic                       s1_invalidate;
  logic [SNP_ID_W-1:0]        s1_snoop_id;
  logic [1:0]                 s1_route;
  logic [LINE_W-1:0]          s1_tag;
  logic                       r1_valid;
  logic                       r1_copyback;
  logic [ADDR_W-1:0]          r1_address;
  logic [SEQ_W-1:0]           r1_seq;
  logic                       r1_snoop_match;
  logic                       r2_copyback_new;
  logic [SEQ_W-1:0]           r2_seq;
  logic                       release_valid;
  logic [LINE_W-1:0]          release_tag;
  logic [TRACKER_ENTRIES-1:0] park_entries;

  // Transmit sources
  logic              read_msg_valid;
  logic              read_msg_suppress;
  logic [SLOT_W-1:0] read_msg_data;
  logic              read_msg_taken;
  logic              sr_valid;
  logic [SLOT_W-1:0] sr_data;
  logic              sr_taken;
  logic              cb_valid;
  logic              cb_suppress;
  logic [HDR_W-1:0]  cb_header;
  logic [LINE_W-1:0] cb_line;
  logic              cb_taken;
  logic              r2_cb_pending;
  logic [LINE_W-1:0] r2_line;
  logic              cb1_pending;
  logic [LINE_W-1:0] cb1_line;
  logic              fwd_valid;
  logic              fwd_suppress;
  logic [HDR_W-1:0]  fwd_header;
  logic [LINE_W-1:0] fwd_line;
  logic              fwd_taken0;
  logic              fwd_taken1;
  logic              ans_valid;
  logic [HDR_W-1:0]  ans_header;
  logic [LINE_W-1:0] ans_line;
  logic              ans_start;
  logic              ans_done;
  logic              rsd_valid;
  logic [HDR_W-1:0]  rsd_header;
  logic [LINE_W-1:0] rsd_line;
  logic              rsd_start;
  logic              rsd_done;

  // Kept answers
  logic              keep_valid;
  logic [HDR_W-1:0]  keep_header;
  logic [LINE_W-1:0] keep_line;
  logic              keep_start;
  logic              keep_done;
  logic              keep_pending;
  logic [2:0]        keep_released;
  logic              pair_pushed;
  logic              copyback_credit_ok;
  logic [TAG_W-1:0]  ack_tag0;
  logic              line_hold_any;
  logic              r1_line_held;

  // Read return interface
  logic              rr_push;
  logic [LINE_W-1:0] rr_push_tag;
  logic [1:0]        rr_push_state;
  logic              rr_push_bank;
  logic              rr_read;
  logic              rr_read_bank;
  logic [LINE_W-1:0] rr_read_tag;
  logic [TID_W-1:0] tracker_tid0;
  logic [TID_W-1:0] tracker_tid1;

  // Error events
  logic [1:0] tracker_home_errors;
  logic       resolver_home_error;
  logic       tracker_read_error;
  logic       tracker_fabric_error;
  logic       resolver_fabric_error;

  ra_fabric_port #(
    .SEQ_W (SEQ_W)
  ) u_fabric_port (
    .clk               (clk),
    .rst_n             (agent_rst_sync_n),
    .request_open      (live),
    .link_down         (link_down),
    .entries_committed (entries_committed),
    .entry_limit       (entry_limit),
    .fab_req_valid     (fab_req_valid),
    .fab_req_ready     (fab_req_ready),
    .fab_req_data      (fab_req_data),
    .fab_wdat_valid    (fab_wdat_valid),
    .fab_wdat_ready    (fab_wdat_ready),
    .fab_wdat_data     (fab_wdat_data),
    .fab_wdat_last     (fab_wdat_last),
    .fab_rdat_valid    (fab_rdat_valid),
    .fab_rdat_ready    (fab_rdat_ready),
    .fab_rdat_data     (fab_rdat_data),
    .fab_rdat_tid      (fab_rdat_tid),
    .fab_rdat_resp     (fab_rdat_resp),
    .fab_rdat_last     (fab_rdat_last),
    .fab_snp_valid     (fab_snp_valid),
    .fab_snp_ready     (fab_snp_ready),
    .fab_snp_data      (fab_snp_data),
    .fab_srsp_valid    (fab_srsp_valid),
    .fab_srsp_ready    (fab_srsp_ready),
    .fab_srsp_data     (fab_srsp_data),
    .fab_srsp_hdr      (fab_srsp_hdr),
    .fab_srsp_last     (fab_srsp_last),
    .req_head_valid    (req_head_valid),
    .req_head_data     (req_head_data),
    .req_head_seq      (req_head_seq),
    .req_next_valid    (req_next_valid),
    .req_next_data     (req_next_data),
    .req_next_seq      (req_next_seq),
    .req_pop           (req_pop),
    .wdat_line_ready   (wdat_line_ready),
    .wdat_head         (wdat_head),
    .wdat_pop          (wdat_pop),
    .srsp_head_valid   (srsp_head_valid),
    .srsp_head_data    (srsp_head_data),
    .srsp_head_hdr     (srsp_head_hdr),
    .srsp_head_last    (srsp_head_last),
    .srsp_next_valid   (srsp_next_valid),
    .srsp_pop          (srsp_pop),
    .rdat_push         (rdat_push),
    .rdat_push_data    (rdat_push_data),
    .rdat_push_tid     (rdat_push_tid),
    .rdat_push_resp    (rdat_push_resp),
    .rdat_push_last    (rdat_push_last),
    .rdat_push_tag     (rdat_push_tag),
    .rdat_count        (rdat_count),
    .rdat_sent         (rdat_sent),
    .rdat_sent_tag     (rdat_sent_tag),
    .snp_offer_valid   (snp_offer_valid),
    .snp_offer_data    (snp_offer_data),
    .snp_offer_slot    (snp_offer_slot),
    .snp_offer_taken   (snp_offer_taken),
    .snp_accepted      (snp_accepted),
    .snp_accepted_slot (snp_accepted_slot),
    .snp_accepted_seq  (snp_accepted_seq),
    .snp_skid_valid    (snp_skid_valid),
    .snp_skid_slot     (snp_skid_slot)
  );

  ra_tracker #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES),
    .SEQ_W           (SEQ_W)
  ) u_tracker (
    .clk                  (clk),
    .rst_n                (agent_rst_sync_n),
    .xrst_n               (agent_xrst_n),
    .session_open         (session_open),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .live                 (live),
    .link_down            (link_down),
    .settled              (settled),
    .cfg_read_credits     (cfg_read_credits),
    .cfg_copyback_credits (cfg_copyback_credits),
    .cfg_tracker_cap      (cfg_tracker_cap),
    .entries_in_use       (status_entries_in_use),
    .entries_committed    (entries_committed),
    .entry_limit          (entry_limit),
    .rxq_head_valid       (rxq_head_valid),
    .rxq_head_data0       (rxq_head_data0[QMSG_ADDR_LSB+ADDR_W-1:0]),
    .rxq_head_data1       (rxq_head_data1[QMSG_TAG_LSB+TAG_W-1:0]),
    .rxq_head_applied     ({rxq_head_data1[QMSG_APPLIED_BIT], rxq_head_data0[QMSG_APPLIED_BIT]}),
    .rxq_pop_count        (rxq_pop_count),
    .read_beat0_toggle    (read_beat0_toggle),
    .snoop_room           (snoop_room),
    .s1_duplicate         (s1_duplicate),
    .snoop_waiting        (snoop_waiting),
    .s1_snoop             (s1_snoop),
    .s1_address           (s1_address),
    .s1_invalidate        (s1_invalidate),
    .s1_snoop_id          (s1_snoop_id),
    .s1_route             (s1_route),
    .s1_tag               (s1_tag),
    .s1_between           (s1_between),
    .read_done            (read_done),
    .r1_valid             (r1_valid),
    .r1_copyback          (r1_copyback),
    .r1_address           (r1_address),
    .r1_seq               (r1_seq),
    .r1_snoop_match       (r1_snoop_match),
    .r2_copyback_new      (r2_copyback_new),
    .r2_seq               (r2_seq),
    .req_head_valid       (req_head_valid),
    .req_head_data        (req_head_data),
    .req_head_seq         (req_head_seq),
    .req_pop              (req_pop),
    .wdat_line_ready      (wdat_line_ready),
    .read_msg_valid       (read_msg_valid),
    .read_msg_suppress    (read_msg_suppress),
    .read_msg_data        (read_msg_data),
    .read_msg_taken       (read_msg_taken),
    .cb_valid             (cb_valid),
    .cb_suppress          (cb_suppress),
    .cb_header            (cb_header),
    .cb_line              (cb_line),
    .cb_taken             (cb_taken),
    .r2_cb_pending        (r2_cb_pending),
    .r2_line              (r2_line),
    .cb1_pending          (cb1_pending),
    .cb1_line             (cb1_line),
    .rsd_valid            (rsd_valid),
    .rsd_header           (rsd_header),
    .rsd_line             (rsd_line),
    .rsd_start            (rsd_start),
    .rsd_done             (rsd_done),
    .rr_push              (rr_push),
    .rr_push_tag          (rr_push_tag),
    .rr_push_state        (rr_push_state),
    .rr_push_bank         (rr_push_bank),
    .rr_read              (rr_read),
    .rr_read_bank         (rr_read_bank),
    .rr_read_tag          (rr_read_tag),
    .tracker_tid0         (tracker_tid0),
    .tracker_tid1         (tracker_tid1),
    .retire_valid         (rdat_sent),
    .retire_tag           (rdat_sent_tag),
    .ack_tag0             (ack_tag0),
    .keep_released        (keep_released),
    .keep_start           (keep_start),
    .keep_pending         (keep_pending),
    .copyback_credit_ok   (copyback_credit_ok),
    .line_hold_any        (line_hold_any),
    .r1_line_held         (r1_line_held),
    .release_valid        (release_valid),
    .release_tag          (release_tag),
    .park_entries         (park_entries),
    .home_errors          (tracker_home_errors),
    .read_error           (tracker_read_error),
    .fabric_error         (tracker_fabric_error)
  );

  ra_snoop_resolver #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES),
    .SEQ_W           (SEQ_W)
  ) u_snoop_resolver (
    .clk               (clk),
    .rst_n             (agent_rst_sync_n),
    .xrst_n            (agent_xrst_n),
    .live              (live),
    .link_down         (link_down),
    .settled           (settled),
    .s1_snoop          (s1_snoop),
    .s1_address        (s1_address),
    .s1_invalidate     (s1_invalidate),
    .s1_snoop_id       (s1_snoop_id),
    .s1_route          (s1_route),
    .s1_tag            (s1_tag),
    .s1_duplicate      (s1_duplicate),
    .snoop_room        (snoop_room),
    .snoop_waiting     (snoop_waiting),
    .s1_between        (s1_between),
    .read_done         (read_done),
    .r1_valid          (r1_valid),
    .r1_copyback       (r1_copyback),
    .r1_address        (r1_address),
    .r1_seq            (r1_seq),
    .r1_snoop_match    (r1_snoop_match),
    .r2_copyback_new   (r2_copyback_new),
    .r2_seq            (r2_seq),
    .req_head_valid    (req_head_valid),
    .req_head_data     (req_head_data[REQ_OP_LSB+1:0]),
    .req_head_seq      (req_head_seq),
    .req_next_valid    (req_next_valid),
    .req_next_data     (req_next_data),
    .req_next_seq      (req_next_seq),
    .retire_valid      (rdat_sent),
    .retire_tag        (rdat_sent_tag),
    .park_entries      (park_entries),
    .offer_valid       (snp_offer_valid),
    .offer_data        (snp_offer_data),
    .offer_slot        (snp_offer_slot),
    .offer_taken       (snp_offer_taken),
    .accepted          (snp_accepted),
    .accepted_slot     (snp_accepted_slot),
    .accepted_seq      (snp_accepted_seq),
    .skid_valid        (snp_skid_valid),
    .skid_slot         (snp_skid_slot),
    .srsp_head_valid   (srsp_head_valid),
    .srsp_head_hdr     (srsp_head_hdr),
    .srsp_head_last    (srsp_head_last),
    .srsp_next_valid   (srsp_next_valid),
    .srsp_pop          (resolver_srsp_pop),
    .sr_valid          (sr_valid),
    .sr_data           (sr_data),
    .sr_taken          (sr_taken),
    .fwd_valid         (fwd_valid),
    .fwd_suppress      (fwd_suppress),
    .fwd_header        (fwd_header),
    .fwd_line          (fwd_line),
    .fwd_taken0        (fwd_taken0),
    .fwd_taken1        (fwd_taken1),
    .keep_valid        (keep_valid),
    .keep_header       (keep_header),
    .keep_line         (keep_line),
    .keep_start        (keep_start),
    .keep_done         (keep_done),
    .credit_ok         (copyback_credit_ok),
    .pair_pushed       (pair_pushed),
    .pairs_sent        (data_pairs_sent),
    .ack_tag0          (ack_tag0),
    .keep_ack_level    (keep_ack_level),
    .keep_released     (keep_released),
    .keep_pending      (keep_pending),
    .line_hold_any     (line_hold_any),
    .r1_line_held      (r1_line_held),
    .ans_valid         (ans_valid),
    .ans_header        (ans_header),
    .ans_line          (ans_line),
    .ans_start         (ans_start),
    .ans_done          (ans_done),
    .r2_cb_pending     (r2_cb_pending),
    .r2_line           (r2_line),
    .cb1_pending       (cb1_pending),
    .cb1_line          (cb1_line),
    .release_valid     (release_valid),
    .release_tag       (release_tag),
    .home_error        (resolver_home_error),
    .fabric_error      (resolver_fabric_error)
  );

  ra_copyback_buffer u_copyback_buffer (
    .clk            (clk),
    .rst_n          (agent_rst_sync_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .live           (live),
    .push_valid     (data_push_valid),
    .push_ready     (data_push_ready),
    .push_data      (data_push_data),
    .cb_valid       (cb_valid),
    .cb_suppress    (cb_suppress),
    .cb_header      (cb_header),
    .cb_line        (cb_line),
    .cb_taken       (cb_taken),
    .wdat_head      (wdat_head),
    .wdat_pop       (wdat_pop),
    .cb1_pending    (cb1_pending),
    .cb1_line       (cb1_line),
    .fwd_valid      (fwd_valid),
    .fwd_suppress   (fwd_suppress),
    .fwd_header     (fwd_header),
    .fwd_line       (fwd_line),
    .srsp_head_data (srsp_head_data),
    .fwd_taken0     (fwd_taken0),
    .fwd_taken1     (fwd_taken1),
    .ans_valid      (ans_valid),
    .ans_header     (ans_header),
    .ans_line       (ans_line),
    .ans_start      (ans_start),
    .ans_done       (ans_done),
    .rsd_valid      (rsd_valid),
    .rsd_header     (rsd_header),
    .rsd_line       (rsd_line),
    .rsd_start      (rsd_start),
    .rsd_done       (rsd_done),
    .keep_valid     (keep_valid),
    .keep_header    (keep_header),
    .keep_line      (keep_line),
    .keep_start     (keep_start),
    .keep_done      (keep_done),
    .pair_pushed    (pair_pushed)
  );

  ra_read_return #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_read_return (
    .clk              (clk),
    .rst_n            (agent_rst_sync_n),
    .push             (rr_push),
    .push_tag         (rr_push_tag),
    .push_state       (rr_push_state),
    .push_bank        (rr_push_bank),
    .read             (rr_read),
    .read_bank        (rr_read_bank),
    .read_tag         (rr_read_tag),
    .word_tid0        (tracker_tid0),
    .word_tid1        (tracker_tid1),
    .buffer_read      (rdbuf_ren),
    .buffer_line      (rdbuf_line),
    .buffer_beat      (rdbuf_beat),
    .buffer_data      (rdbuf_rdata),
    .beat_push        (rdat_push),
    .beat_data        (rdat_push_data),
    .beat_tid         (rdat_push_tid),
    .beat_resp        (rdat_push_resp),
    .beat_last        (rdat_push_last),
    .beat_tag         (rdat_push_tag),
    .rdat_count       (rdat_count)
  );

  // Take snoop-response transfers
  // The resolver takes answers without data itself, and the copy-back buffer
  // takes each beat of an answer with data as it writes the beat.
  assign srsp_pop = resolver_srsp_pop || fwd_taken0 || fwd_taken1;

  // Share the message FIFO
  // SnoopResp goes ahead of read requests. While the session is down or the
  // read is older than the last link reset, the push is dropped.
  logic sr_go;
  logic read_go;

  always_comb begin
    sr_go          = sr_valid;
    read_go        = read_msg_valid && !sr_valid;
    msg_push_valid = (sr_go && live) || (read_go && !read_msg_suppress);
    msg_push_data  = sr_go ? sr_data : read_msg_data;
    sr_taken       = sr_go && (msg_push_ready || !live);
    read_msg_taken = read_go && (msg_push_ready || read_msg_suppress);
  end

  // Report errors as one pulse per event
  // Up to three home errors can arise in one cycle, so events wait in a
  // small count that saturates.
  logic [3:0] home_pending;
  logic [2:0] fabric_pending;
  logic [2:0] home_new;
  logic [1:0] fabric_new;

  always_comb begin
    home_new   = 3'(tracker_home_errors) + 3'(resolver_home_error);
    fabric_new = 2'(tracker_fabric_error) + 2'(resolver_fabric_error);
  end

  always_ff @(posedge clk) begin
    if (!agent_rst_sync_n) begin
      home_pending   <= '0;
      fabric_pending <= '0;
      read_error     <= 1'b0;
    end else begin
      if ((5'(home_pending) + 5'(home_new)) > 5'd15) begin
        home_pending <= 4'd15;
      end else begin
        home_pending <= home_pending + 4'(home_new) - 4'(home_pending != '0);
      end
      if ((4'(fabric_pending) + 4'(fabric_new)) > 4'd7) begin
        fabric_pending <= 3'd7;
      end else begin
        fabric_pending <= fabric_pending + 3'(fabric_new) - 3'(fabric_pending != '0);
      end
      read_error <= tracker_read_error;
    end
  end

  assign home_error          = home_pending != '0;
  assign fabric_error        = fabric_pending != '0;
  assign status_session_open = live;

endmodule
