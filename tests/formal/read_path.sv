// Read path of the agent, for the mutant 10 proof

// Joins the read-data buffer, the read return and the fabric port as
// vervain_ra and ra_agent_core do, on one clock and one reset. Every other
// pin of the three units is a port here.

module read_path
  import ra_pkg::*;
#(
  parameter bit COPY = 1'b0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,

  // Register file words, shared by both copies
  input  logic [7:0][63:0]       read_word,
  input  logic [7:0][63:0]       unknown_word_0,
  input  logic [7:0][63:0]       unknown_word_1,

  // Read-data buffer, link side
  input  logic                   write_enable,
  input  logic [LINE_W-1:0]      write_line,
  input  logic                   write_beat,
  input  logic [BEAT_W-1:0]      write_data,

  // Read return, toward the tracker
  input  logic                   push,
  input  logic [LINE_W-1:0]      push_tag,
  input  logic [1:0]             push_state,
  input  logic                   push_bank,
  output logic                   read,
  output logic                   read_bank,
  output logic [LINE_W-1:0]      read_tag,
  input  logic [TID_W-1:0]       word_tid0,
  input  logic [TID_W-1:0]       word_tid1,
  output logic                   buffer_read,
  output logic [LINE_W-1:0]      buffer_line,
  output logic                   buffer_beat,
  output logic                   beat_push,
  output logic [TID_W-1:0]       beat_tid,
  output logic [1:0]             beat_resp,
  output logic                   beat_last,
  output logic [LINE_W-1:0]      beat_tag,

  // Fabric port
  input  logic                   request_open,
  input  logic                   link_down,
  input  logic [7:0]             entries_committed,
  input  logic [7:0]             entry_limit,
  input  logic                   fab_req_valid,
  output logic                   fab_req_ready,
  input  logic [63:0]            fab_req_data,
  input  logic                   fab_wdat_valid,
  output logic                   fab_wdat_ready,
  input  logic [BEAT_W-1:0]      fab_wdat_data,
  input  logic                   fab_wdat_last,
  output logic                   fab_rdat_valid,
  input  logic                   fab_rdat_ready,
  output logic [BEAT_W-1:0]      fab_rdat_data,
  output logic [TID_W-1:0]       fab_rdat_tid,
  output logic [1:0]             fab_rdat_resp,
  output logic                   fab_rdat_last,
  output logic                   fab_snp_valid,
  input  logic                   fab_snp_ready,
  output logic [63:0]            fab_snp_data,
  input  logic                   fab_srsp_valid,
  output logic                   fab_srsp_ready,
  input  logic [BEAT_W-1:0]      fab_srsp_data,
  input  logic [15:0]            fab_srsp_hdr,
  input  logic                   fab_srsp_last,
  output logic                   req_head_valid,
  output logic [63:0]            req_head_data,
  output logic [3:0]             req_head_seq,
  output logic                   req_next_valid,
  output logic [REQ_OP_LSB+1:0]  req_next_data,
  output logic [3:0]             req_next_seq,
  input  logic                   req_pop,
  output logic                   wdat_line_ready,
  output logic [BEAT_W-1:0]      wdat_head,
  input  logic                   wdat_pop,
  output logic                   srsp_head_valid,
  output logic [BEAT_W-1:0]      srsp_head_data,
  output logic [15:0]            srsp_head_hdr,
  output logic                   srsp_head_last,
  output logic                   srsp_next_valid,
  input  logic                   srsp_pop,
  output logic [1:0]             rdat_count,
  output logic                   rdat_sent,
  output logic [LINE_W-1:0]      rdat_sent_tag,
  input  logic                   snp_offer_valid,
  input  logic [63:0]            snp_offer_data,
  input  logic [2:0]             snp_offer_slot,
  output logic                   snp_offer_taken,
  output logic                   snp_accepted,
  output logic [2:0]             snp_accepted_slot,
  output logic [3:0]             snp_accepted_seq,
  output logic                   snp_skid_valid,
  output logic [2:0]             snp_skid_slot
);

  logic [BEAT_W-1:0] buffer_data;
  logic [BEAT_W-1:0] beat_data;

  ra_read_buffer u_read_buffer (
    .write_clk    (clk),
    .write_enable (write_enable),
    .write_line   (write_line),
    .write_beat   (write_beat),
    .write_data   (write_data),
    .read_clk     (clk),
    .read_enable  (buffer_read),
    .read_line    (buffer_line),
    .read_beat    (buffer_beat),
    .read_data    (buffer_data),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

  // Drive the stand-ins' words, the unknown one from this copy's own port
  for (genvar m = 0; m < 8; m++) begin : g_word
    assign u_read_buffer.g_macro[m].u_regfile.u_macro.read_word    = read_word[m];
    assign u_read_buffer.g_macro[m].u_regfile.u_macro.unknown_word = COPY ? unknown_word_1[m] : unknown_word_0[m];
  end

  ra_read_return #(
    .TRACKER_ENTRIES (48)
  ) u_read_return (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (push),
    .push_tag    (push_tag),
    .push_state  (push_state),
    .push_bank   (push_bank),
    .read        (read),
    .read_bank   (read_bank),
    .read_tag    (read_tag),
    .word_tid0   (word_tid0),
    .word_tid1   (word_tid1),
    .buffer_read (buffer_read),
    .buffer_line (buffer_line),
    .buffer_beat (buffer_beat),
    .buffer_data (buffer_data),
    .beat_push   (beat_push),
    .beat_data   (beat_data),
    .beat_tid    (beat_tid),
    .beat_resp   (beat_resp),
    .beat_last   (beat_last),
    .beat_tag    (beat_tag),
    .rdat_count  (rdat_count)
  );

  ra_fabric_port #(
    .SEQ_W (4)
  ) u_fabric_port (
    .clk               (clk),
    .rst_n             (rst_n),
    .request_open      (request_open),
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
    .rdat_push         (beat_push),
    .rdat_push_data    (beat_data),
    .rdat_push_tid     (beat_tid),
    .rdat_push_resp    (beat_resp),
    .rdat_push_last    (beat_last),
    .rdat_push_tag     (beat_tag),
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

  // Keep the reads of edges with scan_en high out of functional mode
  // With scan_en high no register file reads, and the model then gives an
  // unknown word in the original as well. The rule sits in a module of its
  // own, because the RTL is read without its assertions.
  read_path_scan_rule u_scan_rule (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode)
  );

endmodule
