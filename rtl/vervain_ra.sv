// Vervain-RA request agent

module vervain_ra #(
  parameter int TRACKER_ENTRIES = 48
) (
  // Clocks and resets
  input  logic         agent_clk,
  input  logic         link_clk,
  input  logic         scan_clk,
  input  logic         cfg_clk,
  input  logic         agent_rst_n,
  input  logic         link_rst_n,
  input  logic         cfg_rst_n,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,

  // Fabric requests
  input  logic         fab_req_valid,
  output logic         fab_req_ready,
  input  logic [63:0]  fab_req_data,

  // Fabric write data
  input  logic         fab_wdat_valid,
  output logic         fab_wdat_ready,
  input  logic [255:0] fab_wdat_data,
  input  logic         fab_wdat_last,

  // Fabric read data
  output logic         fab_rdat_valid,
  input  logic         fab_rdat_ready,
  output logic [255:0] fab_rdat_data,
  output logic [9:0]   fab_rdat_tid,
  output logic [1:0]   fab_rdat_resp,
  output logic         fab_rdat_last,

  // Fabric snoops
  output logic         fab_snp_valid,
  input  logic         fab_snp_ready,
  output logic [63:0]  fab_snp_data,

  // Fabric snoop responses
  input  logic         fab_srsp_valid,
  output logic         fab_srsp_ready,
  input  logic [255:0] fab_srsp_data,
  input  logic [15:0]  fab_srsp_hdr,
  input  logic         fab_srsp_last,

  // Link transmit
  output logic         lnk_tx_valid,
  input  logic         lnk_tx_ready,
  output logic [319:0] lnk_tx_flit,

  // Link receive
  input  logic         lnk_rx_valid,
  input  logic [319:0] lnk_rx_flit,

  // Register port
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata
);

  import ra_pkg::*;

  logic agent_domain_clk;
  logic link_domain_clk;
  logic cfg_domain_clk;

  logic agent_rst_sync_n;
  logic agent_xrst_n;
  logic agent_cfg_rst_n;
  logic link_rst_sync_n;
  logic link_cfg_rst_n;
  logic cfg_rst_sync_n;
  logic session_reset_n;

  logic              msg_push_valid;
  logic              msg_push_ready;
  logic [SLOT_W-1:0] msg_push_data;
  logic              msg_pop_valid;
  logic              msg_pop_ready;
  logic [SLOT_W-1:0] msg_pop_data;
  logic              msg_pop_pair_valid;

  logic              data_push_valid;
  logic              data_push_ready;
  logic [FLIT_W-1:0] data_push_data;
  logic              data_pop_valid;
  logic              data_pop_ready;
  logic [FLIT_W-1:0] data_pop_data;
  logic              data_pop_pair_valid;

  logic [3:0]             rxq_push_valid;
  logic [3:0][QMSG_W-1:0] rxq_push_data;
  logic                   rxq_overflow;
  logic [2:0]             rxq_release_count;
  logic [1:0]             rxq_head_valid;
  logic [1:0][QMSG_W-1:0] rxq_head_data;
  logic [1:0]             rxq_pop_count;

  logic              rdbuf_write;
  logic [LINE_W-1:0] rdbuf_write_line;
  logic              rdbuf_write_beat;
  logic [BEAT_W-1:0] rdbuf_write_data;
  logic              rdbuf_ren;
  logic [LINE_W-1:0] rdbuf_line;
  logic              rdbuf_beat;
  logic [BEAT_W-1:0] rdbuf_rdata;

  logic       session_acked;
  logic       link_session_open;
  logic       session_open;
  logic [3:0] link_pairs_sent;
  logic [3:0] pairs_sent;
  logic [BUFFER_LINES-1:0]    link_beat0_toggle;
  logic [TRACKER_ENTRIES-1:0] beat0_toggle;
  logic [3:0] keep_sent;
  logic [3:0] link_keep_ack_level;
  logic [3:0] keep_ack_level;
  logic [2:0] link_home_errors;
  logic       link_type_error;
  logic       link_error;

  logic [7:0] cfg_read_credits;
  logic [7:0] cfg_copyback_credits;
  logic [7:0] cfg_tracker_cap;
  logic       status_session_open;
  logic [7:0] status_entries_in_use;
  logic       home_error;
  logic       read_error;
  logic       fabric_error;

  // Clock controllers
  ra_occ #(
    .WAIT_CYCLES (11)
  ) u_occ_agent (
    .pll_clk   (agent_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .rst_n     (agent_rst_n),
    .clk_out   (agent_domain_clk)
  );

  ra_occ #(
    .WAIT_CYCLES (15)
  ) u_occ_link (
    .pll_clk   (link_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .rst_n     (link_rst_n),
    .clk_out   (link_domain_clk)
  );

  ra_clock_switch u_cfg_clock_switch (
    .cfg_clk   (cfg_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (cfg_domain_clk)
  );

  // Reset synchronizers. An agent reset also holds the link domain and
  // both sides of the agent-link crossings in reset, so it ends the session.
  assign session_reset_n = agent_rst_n & link_rst_n;

  ra_reset_sync u_agent_reset (
    .clk        (agent_domain_clk),
    .rst_n      (agent_rst_n),
    .rst_sync_n (agent_rst_sync_n)
  );

  ra_reset_sync u_agent_crossing_reset (
    .clk        (agent_domain_clk),
    .rst_n      (session_reset_n),
    .rst_sync_n (agent_xrst_n)
  );

  ra_reset_sync u_agent_cfg_reset (
    .clk        (agent_domain_clk),
    .rst_n      (cfg_rst_n),
    .rst_sync_n (agent_cfg_rst_n)
  );

  ra_reset_sync u_link_reset (
    .clk        (link_domain_clk),
    .rst_n      (session_reset_n),
    .rst_sync_n (link_rst_sync_n)
  );

  ra_reset_sync u_link_cfg_reset (
    .clk        (link_domain_clk),
    .rst_n      (cfg_rst_n),
    .rst_sync_n (link_cfg_rst_n)
  );

  ra_reset_sync u_cfg_reset (
    .clk        (cfg_domain_clk),
    .rst_n      (cfg_rst_n),
    .rst_sync_n (cfg_rst_sync_n)
  );

  // Agent domain
  ra_agent_core #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_agent_core (
    .clk                   (agent_domain_clk),
    .agent_rst_sync_n      (agent_rst_sync_n),
    .agent_xrst_n          (agent_xrst_n),
    .session_open          (session_open),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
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
    .data_pairs_sent       (pairs_sent),
    .read_beat0_toggle     (beat0_toggle),
    .keep_ack_level        (keep_ack_level),
    .rxq_head_valid        (rxq_head_valid),
    .rxq_head_data0        (rxq_head_data[0]),
    .rxq_head_data1        (rxq_head_data[1]),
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

  // Session state into the agent clock
  ra_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_session_sync (
    .clk   (agent_domain_clk),
    .rst_n (agent_xrst_n),
    .d     (link_session_open),
    .q     (session_open)
  );

  // Beat 0 toggles of the tracker's lines into the agent clock, each bit
  // on its own
  ra_sync #(
    .STAGES (2),
    .WIDTH  (TRACKER_ENTRIES)
  ) u_beat0_sync (
    .clk   (agent_domain_clk),
    .rst_n (agent_xrst_n),
    .d     (link_beat0_toggle[TRACKER_ENTRIES-1:0]),
    .q     (beat0_toggle)
  );

  // Kept answers' acknowledgement levels into the agent clock, each bit on
  // its own
  ra_sync #(
    .STAGES (2),
    .WIDTH  (4)
  ) u_keep_ack_sync (
    .clk   (agent_domain_clk),
    .rst_n (agent_xrst_n),
    .d     (link_keep_ack_level),
    .q     (keep_ack_level)
  );

  // Sent data pairs into the agent clock, as a Gray count
  ra_sync #(
    .STAGES (2),
    .WIDTH  (4)
  ) u_pairs_sent_sync (
    .clk   (agent_domain_clk),
    .rst_n (agent_xrst_n),
    .d     (link_pairs_sent),
    .q     (pairs_sent)
  );

  // Transmit crossings
  ra_async_fifo #(
    .WIDTH (SLOT_W),
    .DEPTH (8)
  ) u_msg_fifo (
    .push_clk       (agent_domain_clk),
    .push_rst_n     (agent_xrst_n),
    .push_valid     (msg_push_valid),
    .push_ready     (msg_push_ready),
    .push_data      (msg_push_data),
    .pop_clk        (link_domain_clk),
    .pop_rst_n      (link_rst_sync_n),
    .pop_valid      (msg_pop_valid),
    .pop_ready      (msg_pop_ready),
    .pop_data       (msg_pop_data),
    .pop_pair_valid (msg_pop_pair_valid)
  );

  ra_async_fifo #(
    .WIDTH (FLIT_W),
    .DEPTH (8)
  ) u_data_fifo (
    .push_clk       (agent_domain_clk),
    .push_rst_n     (agent_xrst_n),
    .push_valid     (data_push_valid),
    .push_ready     (data_push_ready),
    .push_data      (data_push_data),
    .pop_clk        (link_domain_clk),
    .pop_rst_n      (link_rst_sync_n),
    .pop_valid      (data_pop_valid),
    .pop_ready      (data_pop_ready),
    .pop_data       (data_pop_data),
    .pop_pair_valid (data_pop_pair_valid)
  );

  // Receive crossing
  ra_rx_queue u_rx_queue (
    .push_clk      (link_domain_clk),
    .push_rst_n    (link_rst_sync_n),
    .push_valid    (rxq_push_valid),
    .push_data     (rxq_push_data),
    .push_overflow (rxq_overflow),
    .release_count (rxq_release_count),
    .pop_clk       (agent_domain_clk),
    .pop_rst_n     (agent_xrst_n),
    .head_valid    (rxq_head_valid),
    .head_data     (rxq_head_data),
    .pop_count     (rxq_pop_count)
  );

  ra_read_buffer u_read_buffer (
    .write_clk    (link_domain_clk),
    .write_enable (rdbuf_write),
    .write_line   (rdbuf_write_line),
    .write_beat   (rdbuf_write_beat),
    .write_data   (rdbuf_write_data),
    .read_clk     (agent_domain_clk),
    .read_enable  (rdbuf_ren),
    .read_line    (rdbuf_line),
    .read_beat    (rdbuf_beat),
    .read_data    (rdbuf_rdata),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

  // Link domain
  ra_link_tx u_link_tx (
    .clk             (link_domain_clk),
    .rst_n           (link_rst_sync_n),
    .message_valid   (msg_pop_valid),
    .message_ready   (msg_pop_ready),
    .message_data    (msg_pop_data),
    .data_valid      (data_pop_valid),
    .data_pair_valid (data_pop_pair_valid),
    .data_ready      (data_pop_ready),
    .data_flit       (data_pop_data),
    .session_acked   (session_acked),
    .release_count   (rxq_release_count),
    .session_open    (link_session_open),
    .pairs_sent_gray (link_pairs_sent),
    .keep_sent       (keep_sent),
    .lnk_tx_valid    (lnk_tx_valid),
    .lnk_tx_ready    (lnk_tx_ready),
    .lnk_tx_flit     (lnk_tx_flit)
  );

  ra_link_rx u_link_rx (
    .clk           (link_domain_clk),
    .rst_n         (link_rst_sync_n),
    .lnk_rx_valid  (lnk_rx_valid),
    .lnk_rx_flit   (lnk_rx_flit),
    .session_acked (session_acked),
    .queue_valid   (rxq_push_valid),
    .queue_data    (rxq_push_data),
    .buffer_write  (rdbuf_write),
    .buffer_line   (rdbuf_write_line),
    .buffer_beat   (rdbuf_write_beat),
    .buffer_data   (rdbuf_write_data),
    .home_errors   (link_home_errors),
    .link_error    (link_type_error),
    .beat0_toggle  (link_beat0_toggle),
    .keep_sent     (keep_sent),
    .queue_dropped (rxq_overflow),
    .keep_ack_level (link_keep_ack_level)
  );

  // Count each received flit that lost a message
  assign link_error = link_type_error || (link_home_errors != 3'd0) || rxq_overflow;

  // Register port
  ra_reg_port #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_reg_port (
    .cfg_clk               (cfg_domain_clk),
    .cfg_rst_n             (cfg_rst_sync_n),
    .reg_req               (reg_req),
    .reg_ack               (reg_ack),
    .reg_write             (reg_write),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_rdata             (reg_rdata),
    .agent_clk             (agent_domain_clk),
    .agent_rst_n           (agent_rst_sync_n),
    .agent_cfg_rst_n       (agent_cfg_rst_n),
    .cfg_read_credits      (cfg_read_credits),
    .cfg_copyback_credits  (cfg_copyback_credits),
    .cfg_tracker_cap       (cfg_tracker_cap),
    .status_session_open   (status_session_open),
    .status_link_reset     (!agent_xrst_n),
    .status_entries_in_use (status_entries_in_use),
    .home_error            (home_error),
    .read_error            (read_error),
    .fabric_error          (fabric_error),
    .link_clk              (link_domain_clk),
    .link_rst_n            (link_rst_sync_n),
    .link_cfg_rst_n        (link_cfg_rst_n),
    .link_error            (link_error)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
