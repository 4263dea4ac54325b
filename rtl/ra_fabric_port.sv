// Fabric port

module ra_fabric_port
  import ra_pkg::*;
#(
  parameter int SEQ_W = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              request_open,
  input  logic              link_down,
  input  logic [7:0]        entries_committed,
  input  logic [7:0]        entry_limit,

  // Requests
  input  logic              fab_req_valid,
  output logic              fab_req_ready,
  input  logic [63:0]       fab_req_data,

  // Write data
  input  logic              fab_wdat_valid,
  output logic              fab_wdat_ready,
  input  logic [BEAT_W-1:0] fab_wdat_data,
  input  logic              fab_wdat_last,

  // Read data
  output logic              fab_rdat_valid,
  input  logic              fab_rdat_ready,
  output logic [BEAT_W-1:0] fab_rdat_data,
  output logic [TID_W-1:0]  fab_rdat_tid,
  output logic [1:0]        fab_rdat_resp,
  output logic              fab_rdat_last,

  // Snoops
  output logic              fab_snp_valid,
  input  logic              fab_snp_ready,
  output logic [63:0]       fab_snp_data,

  // Snoop responses
  input  logic              fab_srsp_valid,
  output logic              fab_srsp_ready,
  input  logic [BEAT_W-1:0] fab_srsp_data,
  input  logic [15:0]       fab_srsp_hdr,
  input  logic              fab_srsp_last,

  // Requests toward R1
  output logic              req_head_valid,
  output logic [63:0]       req_head_data,
  output logic [SEQ_W-1:0]  req_head_seq,
  output logic              req_next_valid,
  output logic [REQ_OP_LSB+1:0] req_next_data,
  output logic [SEQ_W-1:0]  req_next_seq,
  input  logic              req_pop,

  // Write data toward the copy-back buffer
  output logic              wdat_line_ready,
  output logic [BEAT_W-1:0] wdat_head,
  input  logic              wdat_pop,

  // Snoop responses toward the resolver
  output logic              srsp_head_valid,
  output logic [BEAT_W-1:0] srsp_head_data,
  output logic [15:0]       srsp_head_hdr,
  output logic              srsp_head_last,
  output logic              srsp_next_valid,
  input  logic              srsp_pop,

  // Read data from the read return
  input  logic              rdat_push,
  input  logic [BEAT_W-1:0] rdat_push_data,
  input  logic [TID_W-1:0]  rdat_push_tid,
  input  logic [1:0]        rdat_push_resp,
  input  logic              rdat_push_last,
  input  logic [LINE_W-1:0] rdat_push_tag,
  output logic [1:0]        rdat_count,
  output logic              rdat_sent,
  output logic [LINE_W-1:0] rdat_sent_tag,

  // Snoops from the resolver
  input  logic              snp_offer_valid,
  input  logic [63:0]       snp_offer_data,
  input  logic [2:0]        snp_offer_slot,
  output logic              snp_offer_taken,
  output logic              snp_accepted,
  output logic [2:0]        snp_accepted_slot,
  output logic [SEQ_W-1:0]  snp_accepted_seq,
  output logic              snp_skid_valid,
  output logic [2:0]        snp_skid_slot
);

  localparam int REQ_W  = 64 + SEQ_W;
  localparam int WDAT_W = BEAT_W + 1;
  localparam int SRSP_W = BEAT_W + 16 + 1;
  localparam int RDAT_W = LINE_W + 1 + 2 + TID_W + BEAT_W;

  // Hold every ready low for four cycles after reset
  logic [2:0] settle_count;
  logic       startup_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!startup_done) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  assign startup_done = settle_count == 3'd4;

  // Count request transfers
  logic             req_transfer;
  logic [SEQ_W-1:0] req_count;
  logic [SEQ_W-1:0] req_count_next;

  assign req_transfer   = fab_req_valid && fab_req_ready;
  assign req_count_next = req_count + SEQ_W'(req_transfer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_count <= '0;
    end else begin
      req_count <= req_count_next;
    end
  end

  // Take requests while the tracker is below its limit
  // The entries in use and the request in R1 bound the entries in use at the
  // next edge, so the registered ready is low whenever the tracker is full or
  // at its cap. Requests in the skid buffer wait in R1 as for a credit.
  logic [1:0]       req_occupied;
  logic [REQ_W-1:0] req_head_entry;
  logic [REQ_W-1:0] req_next_entry;
  logic             request_room;

  assign request_room = entries_committed < entry_limit;

  ra_skid_buffer #(
    .WIDTH (REQ_W),
    .DEPTH (2)
  ) u_req_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (startup_done && request_open && request_room),
    .in_valid  (fab_req_valid),
    .in_ready  (fab_req_ready),
    .in_data   ({req_count, fab_req_data}),
    .occupied  (req_occupied),
    .head_data (req_head_entry),
    .next_data (req_next_entry),
    .out_pop   (req_pop)
  );

  assign req_head_valid = req_occupied[0];
  assign req_head_data  = req_head_entry[63:0];
  assign req_head_seq   = req_head_entry[REQ_W-1:64];
  assign req_next_valid = req_occupied[1];
  assign req_next_data  = req_next_entry[REQ_OP_LSB+1:0];
  assign req_next_seq   = req_next_entry[REQ_W-1:64];

  // Write-data buffer
  // Three entries let a copy-back take both of its beats at the head while
  // the next line streams in at one beat per cycle.
  logic [2:0]        wdat_occupied;
  logic [WDAT_W-1:0] wdat_head_entry;
  logic [WDAT_W-1:0] wdat_next_entry;

  ra_skid_buffer #(
    .WIDTH (WDAT_W),
    .DEPTH (3)
  ) u_wdat_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (startup_done),
    .in_valid  (fab_wdat_valid),
    .in_ready  (fab_wdat_ready),
    .in_data   ({fab_wdat_last, fab_wdat_data}),
    .occupied  (wdat_occupied),
    .head_data (wdat_head_entry),
    .next_data (wdat_next_entry),
    .out_pop   (wdat_pop)
  );

  assign wdat_head       = wdat_head_entry[BEAT_W-1:0];
  assign wdat_line_ready = wdat_occupied[1] && !wdat_head_entry[BEAT_W] && wdat_next_entry[BEAT_W];

  // Snoop-response skid buffer
  logic [1:0]        srsp_occupied;
  logic [SRSP_W-1:0] srsp_head_entry;
  logic [SRSP_W-1:0] srsp_next_entry;

  ra_skid_buffer #(
    .WIDTH (SRSP_W),
    .DEPTH (2)
  ) u_srsp_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (startup_done),
    .in_valid  (fab_srsp_valid),
    .in_ready  (fab_srsp_ready),
    .in_data   ({fab_srsp_last, fab_srsp_hdr, fab_srsp_data}),
    .occupied  (srsp_occupied),
    .head_data (srsp_head_entry),
    .next_data (srsp_next_entry),
    .out_pop   (srsp_pop)
  );

  assign srsp_head_valid = srsp_occupied[0];
  assign srsp_head_data  = srsp_head_entry[BEAT_W-1:0];
  assign srsp_head_hdr   = srsp_head_entry[BEAT_W +: 16];
  assign srsp_head_last  = srsp_head_entry[SRSP_W-1];
  assign srsp_next_valid = srsp_occupied[1];

  // Read-data output register and skid entries
  // fab_rdat_ready reaches only the load enable of the output register and
  // the skid pointers. Each beat is written into the skid entry at the write
  // pointer whatever the pins do, and is kept there only when it cannot go
  // straight to the output register. The read return counts the occupancy
  // and its own read in flight, so two skid entries keep one beat per cycle.
  localparam int RDAT_SKID = 2;

  logic [RDAT_W-1:0] rdat_skid [RDAT_SKID];
  logic [RDAT_W-1:0] rdat_output;
  logic [RDAT_W-1:0] rdat_push_entry;
  logic              rdat_write_index;
  logic              rdat_read_index;
  logic [1:0]        rdat_skid_count;
  logic              rdat_skid_held;
  logic              rdat_pop;
  logic              rdat_output_free;
  logic              rdat_output_load;
  logic              rdat_skid_take;
  logic              rdat_skid_keep;
  logic [1:0]        rdat_count_free;
  logic [1:0]        rdat_count_stalled;

  always_comb begin
    rdat_push_entry  = {rdat_push_tag, rdat_push_last, rdat_push_resp, rdat_push_tid, rdat_push_data};
    rdat_skid_held   = rdat_skid_count != 2'd0;
    rdat_pop         = fab_rdat_valid && fab_rdat_ready;
    rdat_output_free = fab_rdat_ready || !fab_rdat_valid;
    rdat_output_load = rdat_output_free && (rdat_skid_held || rdat_push);
    rdat_skid_take   = rdat_output_free && rdat_skid_held;
    rdat_skid_keep   = rdat_push && (rdat_skid_held || !rdat_output_free);
  end

  // Count the skid entries for either state of the pins, so that the ready
  // only selects between the two counts
  always_comb begin
    rdat_count_free    = rdat_skid_held ? rdat_skid_count + 2'(rdat_push) - 2'd1 : 2'd0;
    rdat_count_stalled = rdat_skid_count + 2'(rdat_push);
  end

  // Track the output valid and the skid pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_rdat_valid   <= 1'b0;
      rdat_write_index <= 1'b0;
      rdat_read_index  <= 1'b0;
      rdat_skid_count  <= '0;
    end else begin
      if (rdat_output_free) begin
        fab_rdat_valid <= rdat_skid_held || rdat_push;
      end
      if (rdat_skid_keep) begin
        rdat_write_index <= !rdat_write_index;
      end
      if (rdat_skid_take) begin
        rdat_read_index <= !rdat_read_index;
      end
      rdat_skid_count <= rdat_output_free ? rdat_count_free : rdat_count_stalled;
    end
  end

  // Write each beat into the free skid entry
  for (genvar i = 0; i < RDAT_SKID; i++) begin : g_rdat_skid
    always_ff @(posedge clk) begin
      if (rdat_push && (rdat_write_index == 1'(i))) begin
        rdat_skid[i] <= rdat_push_entry;
      end
    end
  end

  // Load the output register from the oldest skid entry, or else from the push
  always_ff @(posedge clk) begin
    if (rdat_output_load) begin
      rdat_output <= rdat_skid_held ? rdat_skid[rdat_read_index] : rdat_push_entry;
    end
  end

  assign fab_rdat_data = rdat_output[BEAT_W-1:0];
  assign fab_rdat_tid  = rdat_output[BEAT_W +: TID_W];
  assign fab_rdat_resp = rdat_output[BEAT_W + TID_W +: 2];
  assign fab_rdat_last = rdat_output[BEAT_W + TID_W + 2];
  assign rdat_count    = 2'(fab_rdat_valid) + rdat_skid_count;

  // Report each beat 1 that left the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdat_sent <= 1'b0;
    end else begin
      rdat_sent <= rdat_pop && fab_rdat_last;
    end
  end

  always_ff @(posedge clk) begin
    rdat_sent_tag <= rdat_output[RDAT_W-1 -: LINE_W];
  end

  // Snoop port register (S3) and skid entry
  // fab_snp_ready reaches only the load enable of the port register and the
  // valid and skid flags. A snoop is taken from the resolver while the skid
  // entry is empty and waits there while the port is stalled. The resolver
  // sees each transfer one cycle later, with the request count of its edge.
  // A link reset drops a snoop in the skid entry, which never reached the L2.
  logic [2:0]  snp_slot;
  logic [63:0] snp_skid_data;
  logic        snp_skid_take;
  logic        snp_port_free;

  assign snp_offer_taken = startup_done && snp_offer_valid && !snp_skid_valid;
  assign snp_skid_take   = snp_skid_valid && !link_down;
  assign snp_port_free   = fab_snp_ready || !fab_snp_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_snp_valid  <= 1'b0;
      snp_skid_valid <= 1'b0;
      snp_accepted   <= 1'b0;
    end else begin
      fab_snp_valid  <= snp_skid_take || snp_offer_taken || (fab_snp_valid && !fab_snp_ready);
      snp_skid_valid <= fab_snp_valid && !fab_snp_ready && (snp_skid_take || snp_offer_taken);
      snp_accepted   <= fab_snp_valid && fab_snp_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (snp_port_free) begin
      fab_snp_data <= snp_skid_valid ? snp_skid_data : snp_offer_data;
      snp_slot     <= snp_skid_valid ? snp_skid_slot : snp_offer_slot;
    end
    if (!snp_skid_valid) begin
      snp_skid_data <= snp_offer_data;
      snp_skid_slot <= snp_offer_slot;
    end
    snp_accepted_slot <= snp_slot;
    snp_accepted_seq  <= req_count_next;
  end

  // Check the buffers' users
  assert property (@(posedge clk) disable iff (!rst_n) rdat_push |-> (rdat_count != 2'd3));
  assert property (@(posedge clk) disable iff (!rst_n) rdat_skid_held |-> fab_rdat_valid);
  assert property (@(posedge clk) disable iff (!rst_n) fab_rdat_valid && !fab_rdat_ready |=> fab_rdat_valid && $stable(rdat_output));
  assert property (@(posedge clk) disable iff (!rst_n) wdat_pop |-> wdat_occupied[0]);
  assert property (@(posedge clk) disable iff (!rst_n) srsp_pop |-> srsp_occupied[0]);
  assert property (@(posedge clk) disable iff (!rst_n) req_pop |-> req_occupied[0]);
  assert property (@(posedge clk) disable iff (!rst_n) fab_snp_valid && !fab_snp_ready |=> fab_snp_valid && $stable(fab_snp_data));

endmodule
