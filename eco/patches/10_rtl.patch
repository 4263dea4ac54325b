diff --git a/rtl/ra_agent_core.sv b/rtl/ra_agent_core.sv
index 0974985..562c07a 100644
--- a/rtl/ra_agent_core.sv
+++ b/rtl/ra_agent_core.sv
@@ -53,6 +53,7 @@ module ra_agent_core
   output logic [FLIT_W-1:0] data_push_data,
   input  logic [3:0]        data_pairs_sent,
   input  logic [TRACKER_ENTRIES-1:0] read_beat0_toggle,
+  input  logic [3:0]        keep_ack_level,
 
   // Receive queue
   input  logic [1:0]        rxq_head_valid,
@@ -187,12 +188,10 @@ module ra_agent_core
   logic              keep_start;
   logic              keep_done;
   logic              keep_pending;
-  logic [1:0]        keep_acked;
+  logic [2:0]        keep_released;
   logic              pair_pushed;
   logic              copyback_credit_ok;
-  logic [1:0]        ack_valid;
   logic [TAG_W-1:0]  ack_tag0;
-  logic [TAG_W-1:0]  ack_tag1;
   logic              line_hold_any;
   logic              r1_line_held;
 
@@ -301,6 +300,7 @@ module ra_agent_core
     .rxq_head_valid       (rxq_head_valid),
     .rxq_head_data0       (rxq_head_data0[QMSG_ADDR_LSB+ADDR_W-1:0]),
     .rxq_head_data1       (rxq_head_data1[QMSG_TAG_LSB+TAG_W-1:0]),
+    .rxq_head_applied     ({rxq_head_data1[QMSG_APPLIED_BIT], rxq_head_data0[QMSG_APPLIED_BIT]}),
     .rxq_pop_count        (rxq_pop_count),
     .read_beat0_toggle    (read_beat0_toggle),
     .snoop_room           (snoop_room),
@@ -355,10 +355,8 @@ module ra_agent_core
     .tracker_tid1         (tracker_tid1),
     .retire_valid         (rdat_sent),
     .retire_tag           (rdat_sent_tag),
-    .ack_valid            (ack_valid),
     .ack_tag0             (ack_tag0),
-    .ack_tag1             (ack_tag1),
-    .keep_acked           (keep_acked),
+    .keep_released        (keep_released),
     .keep_start           (keep_start),
     .keep_pending         (keep_pending),
     .copyback_credit_ok   (copyback_credit_ok),
@@ -440,10 +438,9 @@ module ra_agent_core
     .credit_ok         (copyback_credit_ok),
     .pair_pushed       (pair_pushed),
     .pairs_sent        (data_pairs_sent),
-    .ack_valid         (ack_valid),
     .ack_tag0          (ack_tag0),
-    .ack_tag1          (ack_tag1),
-    .keep_acked        (keep_acked),
+    .keep_ack_level    (keep_ack_level),
+    .keep_released     (keep_released),
     .keep_pending      (keep_pending),
     .line_hold_any     (line_hold_any),
     .r1_line_held      (r1_line_held),
diff --git a/rtl/ra_link_rx.sv b/rtl/ra_link_rx.sv
index d6daded..8c6cf36 100644
--- a/rtl/ra_link_rx.sv
+++ b/rtl/ra_link_rx.sv
@@ -28,7 +28,13 @@ module ra_link_rx
   output logic                   link_error,
 
   // ReadData beat 0 arrivals, one toggle for each line
-  output logic [BUFFER_LINES-1:0] beat0_toggle
+  output logic [BUFFER_LINES-1:0] beat0_toggle,
+
+  // Kept answers: resent headers from link transmit, queue drops, and one
+  // level for each line that rises with the line's CopyBackAck
+  input  logic [3:0]             keep_sent,
+  input  logic                   queue_dropped,
+  output logic [3:0]             keep_ack_level
 );
 
   localparam int SLOTS = FLIT_W / SLOT_W;
@@ -132,6 +138,59 @@ module ra_link_rx
     end
   end
 
+  // Accept the CopyBackAck of each resent kept answer once
+  // A kept answer waits from the edge on which its resent header left link
+  // transmit. The first CopyBackAck of its tag after that edge is marked
+  // applied in its queue word and raises the line's level for the agent,
+  // which releases the line whatever stands ahead of the message in the
+  // queue. The level waits two cycles for the queue's overflow flag, so a
+  // message that the queue drops raises nothing. Any other CopyBackAck with
+  // tag 124 to 127 stays unmarked, and the agent counts it as a home error.
+  localparam int KEEPS     = 4;
+  localparam int KEEP_BASE = BUFFER_LINES - KEEPS;
+
+  logic [KEEPS-1:0] keep_waiting;
+  logic [KEEPS-1:0] keep_claim;
+  logic [KEEPS-1:0] keep_claimed;
+  logic [KEEPS-1:0] keep_queued;
+  logic [SLOTS-1:0] slot_applied;
+
+  always_comb begin
+    keep_claim = '0;
+    for (int n = 0; n < SLOTS; n++) begin
+      slot_applied[n] = 1'b0;
+      for (int k = 0; k < KEEPS; k++) begin
+        if (slot_push[n] && (slot_type[n] == MSG_COPY_BACK_ACK) &&
+            (flit[SLOT_W*n + SLOT_TAG_LSB +: TAG_W] == TAG_W'(KEEP_BASE + k)) &&
+            keep_waiting[k] && !keep_claim[k] && !keep_claimed[k] && !keep_queued[k]) begin
+          slot_applied[n] = 1'b1;
+          keep_claim[k]   = 1'b1;
+        end
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      keep_waiting   <= '0;
+      keep_claimed   <= '0;
+      keep_queued    <= '0;
+      keep_ack_level <= '0;
+    end else begin
+      keep_claimed <= keep_claim;
+      keep_queued  <= keep_claimed;
+      for (int k = 0; k < KEEPS; k++) begin
+        if (keep_sent[k]) begin
+          keep_waiting[k]   <= 1'b1;
+          keep_ack_level[k] <= 1'b0;
+        end else if (keep_queued[k] && !queue_dropped) begin
+          keep_waiting[k]   <= 1'b0;
+          keep_ack_level[k] <= 1'b1;
+        end
+      end
+    end
+  end
+
   // Build queue words
   logic [QMSG_W-1:0] read_done;
   logic [QMSG_W-1:0] slot_word [SLOTS];
@@ -143,6 +202,9 @@ module ra_link_rx
     read_done[QMSG_KIND_LSB +: 2]            = read_state;
     for (int n = 0; n < SLOTS; n++) begin
       slot_word[n] = {4'b0, flit[SLOT_W*n +: QMSG_W-4]};
+      if (slot_type[n] == MSG_COPY_BACK_ACK) begin
+        slot_word[n][QMSG_APPLIED_BIT] = slot_applied[n];
+      end
     end
   end
 
diff --git a/rtl/ra_link_tx.sv b/rtl/ra_link_tx.sv
index e97093d..28d168c 100644
--- a/rtl/ra_link_tx.sv
+++ b/rtl/ra_link_tx.sv
@@ -25,6 +25,9 @@ module ra_link_tx
   // Data pairs whose second flit the PHY has taken, as a Gray count
   output logic [3:0]        pairs_sent_gray,
 
+  // Kept answers whose resent header the PHY has taken
+  output logic [3:0]        keep_sent,
+
   // Link pins
   output logic              lnk_tx_valid,
   input  logic              lnk_tx_ready,
@@ -284,4 +287,25 @@ module ra_link_tx
     end
   end
 
+  // Report each resent kept answer whose header has left
+  // Link receive accepts a kept answer's CopyBackAck only from then on. Tags
+  // 124 to 127 are used by kept answers alone, so the tag and the beat
+  // identify the header.
+  logic keep_header_sent;
+
+  always_comb begin
+    keep_header_sent = lnk_tx_valid && lnk_tx_ready && (lnk_tx_flit[HDR_TYPE_LSB +: 4] == MSG_COPY_BACK) &&
+                       !lnk_tx_flit[HDR_BEAT_BIT] && (lnk_tx_flit[HDR_TAG_LSB + 2 +: TAG_W - 2] == (TAG_W - 2)'((BUFFER_LINES - 4) >> 2));
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      keep_sent <= '0;
+    end else begin
+      for (int k = 0; k < 4; k++) begin
+        keep_sent[k] <= keep_header_sent && (lnk_tx_flit[HDR_TAG_LSB +: 2] == 2'(k));
+      end
+    end
+  end
+
 endmodule
diff --git a/rtl/ra_pkg.sv b/rtl/ra_pkg.sv
index e10eeef..220b0b5 100644
--- a/rtl/ra_pkg.sv
+++ b/rtl/ra_pkg.sv
@@ -91,6 +91,10 @@ package ra_pkg;
   localparam int QMSG_KIND_LSB = 12;
   localparam int QMSG_ADDR_LSB = 14;
 
+  // A CopyBackAck has no kind, and link receive marks in that field's low
+  // bit an acknowledgement that it has already passed to the agent
+  localparam int QMSG_APPLIED_BIT = QMSG_KIND_LSB;
+
   function automatic logic is_data_type(input logic [3:0] kind);
     return (kind == MSG_COPY_BACK) || (kind == MSG_SNOOP_RESP_DATA) || (kind == MSG_READ_DATA);
   endfunction
diff --git a/rtl/ra_snoop_resolver.sv b/rtl/ra_snoop_resolver.sv
index 545a9ca..c29d5f8 100644
--- a/rtl/ra_snoop_resolver.sv
+++ b/rtl/ra_snoop_resolver.sv
@@ -88,10 +88,9 @@ module ra_snoop_resolver
   input  logic                       credit_ok,
   input  logic                       pair_pushed,
   input  logic [3:0]                 pairs_sent,
-  input  logic [1:0]                 ack_valid,
   input  logic [TAG_W-1:0]           ack_tag0,
-  input  logic [TAG_W-1:0]           ack_tag1,
-  output logic [1:0]                 keep_acked,
+  input  logic [3:0]                 keep_ack_level,
+  output logic [2:0]                 keep_released,
   output logic                       keep_pending,
 
   // Lines that a request must wait for
@@ -225,8 +224,6 @@ module ra_snoop_resolver
   logic [7:0]        s2_id;
   logic [LINE_W-1:0] s2_tag;
   logic              s2_between;
-  logic              s2_keep_hit;
-  logic [LINE_W-1:0] s2_keep_line;
 
   // Find duplicate snoops
   // A snoop of the old session that waits for its answer to be dropped does
@@ -264,22 +261,8 @@ module ra_snoop_resolver
     end
   end
 
-  // Find a kept answer of the snoop's line
-  // Such a snoop goes to the L2, and its answer without data is replaced by
-  // the kept line.
-  logic [KEEPS-1:0] s1_keep_hit;
-
-  always_comb begin
-    for (int k = 0; k < KEEPS; k++) begin
-      s1_keep_hit[k] = ((keep_state[k] == KEEP_HELD) || (keep_state[k] == KEEP_SENDING) ||
-                        (keep_state[k] == KEEP_RESENT)) && (keep_address[k] == s1_address);
-    end
-  end
-
   always_ff @(posedge clk) begin
     if (s1_snoop) begin
-      s2_keep_hit   <= |s1_keep_hit;
-      s2_keep_line  <= LINE_W'(KEEP_BASE) + LINE_W'(first_keep(s1_keep_hit));
       s2_route      <= s1_route;
       s2_address    <= s1_address;
       s2_invalidate <= s1_invalidate;
@@ -408,6 +391,10 @@ module ra_snoop_resolver
   // is held until that copy-back has reached R1, and then replaced from the
   // copy-back buffer. Only a copy-back of the same line still in the skid
   // buffer or in R1 holds it, so the answer never waits for a read's credit.
+  // Otherwise an answer without data to a snoop of a line whose kept answer
+  // still waits to be sent or acknowledged on the edge of the transfer is
+  // replaced by the kept line, and it holds that line until both beats are
+  // read.
   logic             forwarding;
   logic [2:0]       forward_slot;
   logic             answering;
@@ -420,11 +407,19 @@ module ra_snoop_resolver
   logic             answer_shared;
   logic             id_mismatch;
   logic             head_matched;
+  logic [KEEPS-1:0] head_keep_hit;
+  logic [KEEPS-1:0] keep_waiting;
+  logic             head_kept;
+  logic             to_keep;
+  logic [KEEPS-1:0] keep_claim;
+  logic             head_compared;
+  logic [KEEPS-1:0] head_keep_match;
   logic             front_before;
   logic             to_buffer;
   logic             to_held;
   logic             to_resp;
   logic             resp_done;
+  logic             resp_sent;
   logic             accept_pop;
   logic [ADDR_W-1:0] head_address;
   logic [SEQ_W-1:0]  head_seq;
@@ -442,6 +437,12 @@ module ra_snoop_resolver
     answer_shared = !slot_invalidate[head] && srsp_head_hdr[SRSP_SHARE_BIT];
     id_mismatch   = srsp_head_hdr[SRSP_ID_LSB +: 8] != slot_id[head];
     head_matched  = slot_matched[head];
+    for (int k = 0; k < KEEPS; k++) begin
+      keep_waiting[k]  = (keep_state[k] == KEEP_HELD) || (keep_state[k] == KEEP_SENDING) ||
+                         (keep_state[k] == KEEP_RESENT);
+      head_keep_hit[k] = keep_waiting[k] && head_compared && head_keep_match[k];
+    end
+    head_kept     = |head_keep_hit;
     front_before  = (r1_valid && r1_copyback && (r1_address == head_address) && handed_before(r1_seq, head_seq)) ||
                     (req_head_valid && (req_head_data[REQ_OP_LSB +: 2] == OP_COPY_BACK) &&
                      (req_head_data[REQ_ADDR_LSB +: ADDR_W] == head_address) && handed_before(req_head_seq, head_seq)) ||
@@ -449,12 +450,32 @@ module ra_snoop_resolver
                      (req_next_data[REQ_ADDR_LSB +: ADDR_W] == head_address) && handed_before(req_next_seq, head_seq));
     to_buffer     = live_answer && !data_answer && head_matched;
     to_held       = live_answer && !data_answer && !head_matched && front_before;
-    to_resp       = live_answer && !data_answer && !head_matched && !front_before;
+    to_resp       = live_answer && !data_answer && !head_matched && !front_before &&
+                    (head_compared || !(|keep_waiting));
     fwd_valid     = (live_answer || drop_head) && data_answer && srsp_next_valid && keep_room;
     fwd_suppress  = drop_head;
     fwd_line      = LINE_W'(KEEP_BASE) + LINE_W'(keep_pick);
   end
 
+  // Compare the head snoop's line with the kept answers a cycle ahead
+  // The registered result keeps the compare out of the answer decision. It
+  // holds while the head stays, and a kept line takes a new address only
+  // when it is reused, while it does not wait. While a kept answer waits,
+  // an answer without data to a new head therefore waits a cycle.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      head_compared <= 1'b0;
+    end else begin
+      head_compared <= !accept_empty && !accept_pop;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int k = 0; k < KEEPS; k++) begin
+      head_keep_match[k] <= keep_address[k] == head_address;
+    end
+  end
+
   // Hand SnoopResp to the message FIFO from a register
   // The answer decision compares the head snoop with the front of the
   // request pipeline, and R2's read message waits on the SnoopResp request,
@@ -466,7 +487,7 @@ module ra_snoop_resolver
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       sr_pending <= 1'b0;
-    end else if (resp_done) begin
+    end else if (resp_sent) begin
       sr_pending <= 1'b1;
     end else if (sr_taken) begin
       sr_pending <= 1'b0;
@@ -474,7 +495,7 @@ module ra_snoop_resolver
   end
 
   always_ff @(posedge clk) begin
-    if (resp_done) begin
+    if (resp_sent) begin
       sr_id     <= slot_id[head];
       sr_shared <= answer_shared;
     end
@@ -483,6 +504,9 @@ module ra_snoop_resolver
   // Count each answer once, when it is taken
   always_comb begin
     resp_done    = to_resp && (!sr_pending || sr_taken);
+    to_keep      = resp_done && head_kept;
+    resp_sent    = resp_done && !head_kept;
+    keep_claim   = to_keep ? (KEEPS'(1) << first_keep(head_keep_hit)) : '0;
     srsp_pop     = unexpected || drop_answer || to_buffer || to_held || resp_done;
     accept_pop   = drop_done || to_buffer || to_held || resp_done || fwd_taken0;
     fabric_error = (unexpected && srsp_head_last) || ((to_buffer || to_held || resp_done || fwd_taken0) && id_mismatch);
@@ -563,8 +587,6 @@ module ra_snoop_resolver
   logic [1:0]       send_pick;
   logic [1:0]       send_keep;
   logic             send_abort;
-  logic [1:0]       ack0_keep;
-  logic [1:0]       ack1_keep;
 
   always_comb begin
     pairs_left = pairs_sent ^ (pairs_sent >> 1) ^ (pairs_sent >> 2) ^ (pairs_sent >> 3);
@@ -589,12 +611,33 @@ module ra_snoop_resolver
     keep_header[HDR_RESEND_BIT]         = 1'b1;
     keep_header[HDR_TAG_LSB +: TAG_W]   = TAG_W'(keep_line);
     keep_header[HDR_ADDR_LSB +: ADDR_W] = keep_address[send_pick];
-    ack0_keep     = 2'(ack_tag0 - TAG_W'(KEEP_BASE));
-    ack1_keep     = 2'(ack_tag1 - TAG_W'(KEEP_BASE));
-    keep_acked[0] = ack_valid[0] && (ack_tag0 >= TAG_W'(KEEP_BASE)) && (ack_tag0 < TAG_W'(BUFFER_LINES)) &&
-                    (keep_state[ack0_keep] == KEEP_RESENT);
-    keep_acked[1] = ack_valid[1] && (ack_tag1 >= TAG_W'(KEEP_BASE)) && (ack_tag1 < TAG_W'(BUFFER_LINES)) &&
-                    (keep_state[ack1_keep] == KEEP_RESENT) && !(keep_acked[0] && (ack0_keep == ack1_keep));
+  end
+
+  // Release kept answers on their acknowledgements
+  // Link receive raises a line's level when it takes the CopyBackAck of the
+  // line's resend. Only a rise seen while the line waits for that
+  // acknowledgement acts. A fall, from a link reset or a new resend, never
+  // acts, so a link reset cannot pass for an acknowledgement. The rise is
+  // registered before it reaches the line state and the credit count.
+  logic [KEEPS-1:0] keep_ack_last;
+  logic [KEEPS-1:0] keep_ack_rise;
+  logic [KEEPS-1:0] keep_release;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || !xrst_n) begin
+      keep_ack_last <= '0;
+      keep_ack_rise <= '0;
+    end else begin
+      keep_ack_last <= keep_ack_level;
+      keep_ack_rise <= keep_ack_level & ~keep_ack_last;
+    end
+  end
+
+  always_comb begin
+    for (int k = 0; k < KEEPS; k++) begin
+      keep_release[k] = keep_ack_rise[k] && (keep_state[k] == KEEP_RESENT) && !link_down;
+    end
+    keep_released = 3'(keep_release[0]) + 3'(keep_release[1]) + 3'(keep_release[2]) + 3'(keep_release[3]);
   end
 
   always_ff @(posedge clk) begin
@@ -663,8 +706,8 @@ module ra_snoop_resolver
         KEEP_RESENT: begin
           if (link_down) begin
             state_next = KEEP_HELD;
-          end else if ((keep_acked[0] && (ack0_keep == 2'(k))) || (keep_acked[1] && (ack1_keep == 2'(k)))) begin
-            state_next = keep_referenced[k] ? KEEP_DONE : KEEP_FREE;
+          end else if (keep_release[k]) begin
+            state_next = (keep_referenced[k] || keep_claim[k]) ? KEEP_DONE : KEEP_FREE;
           end
         end
         default: begin
@@ -717,7 +760,6 @@ module ra_snoop_resolver
   // Route the snoop in S2
   slot_state_e s2_state;
   logic        s2_push;
-  logic        s2_keep_present;
 
   always_comb begin
     case (s2_route)
@@ -727,7 +769,6 @@ module ra_snoop_resolver
       default:      s2_state = s2_bypass ? SLOT_PRESENTED : SLOT_QUEUED;
     endcase
     s2_push         = s2_valid && (s2_state == SLOT_QUEUED);
-    s2_keep_present = s2_keep_hit && (s2_route == ROUTE_PRESENT) && !s2_match_apply;
   end
 
   // Update the table
@@ -745,7 +786,7 @@ module ra_snoop_resolver
       matched_next = slot_matched[s];
       if (written) begin
         state_next   = s2_state;
-        matched_next = s2_match_apply || s2_keep_present;
+        matched_next = s2_match_apply;
       end else begin
         if (release_hit[s]) begin
           state_next = SLOT_QUEUED;
@@ -763,12 +804,16 @@ module ra_snoop_resolver
           end
         end
         if (!accept_empty && (head == 3'(s))) begin
-          if (drop_done || resp_done) begin
+          if (drop_done || resp_sent) begin
             state_next = SLOT_FREE;
           end
           if (to_buffer) begin
             state_next = SLOT_BUFFER;
           end
+          if (to_keep) begin
+            state_next   = SLOT_BUFFER;
+            matched_next = 1'b1;
+          end
           if (to_held) begin
             state_next = match_apply[s] ? SLOT_BUFFER : SLOT_HELD;
           end
@@ -813,7 +858,7 @@ module ra_snoop_resolver
         slot_invalidate[s] <= s2_invalidate;
         slot_shared[s]     <= 1'b0;
         slot_between[s]    <= s2_between && (s2_route == ROUTE_PARK) && !(read_done && (ack_tag0 == TAG_W'(s2_tag)));
-        slot_tag[s]        <= s2_keep_present ? s2_keep_line : s2_tag;
+        slot_tag[s]        <= s2_tag;
         slot_tag_valid[s]  <= !s2_match_apply;
         slot_match_seq[s]  <= r1_seq;
       end else begin
@@ -825,7 +870,11 @@ module ra_snoop_resolver
           slot_tag[s]       <= r2_line;
           slot_tag_valid[s] <= 1'b1;
         end
-        if (!accept_empty && (head == 3'(s)) && (to_buffer || to_held)) begin
+        if (!accept_empty && (head == 3'(s)) && to_keep) begin
+          slot_tag[s]       <= LINE_W'(KEEP_BASE) + LINE_W'(first_keep(head_keep_hit));
+          slot_tag_valid[s] <= 1'b1;
+        end
+        if (!accept_empty && (head == 3'(s)) && (to_buffer || to_held || to_keep)) begin
           slot_shared[s] <= answer_shared;
         end
         if (read_done && (ack_tag0 == TAG_W'(slot_tag[s]))) begin
@@ -902,4 +951,9 @@ module ra_snoop_resolver
     !accept_empty |-> (slot_state[head] == SLOT_ACCEPTED) || (slot_state[head] == SLOT_DROP));
   assert property (@(posedge clk) disable iff (!rst_n) !(release_valid && $isunknown(release_tag)));
 
+  // A kept line is free only once no answer still has to read it
+  for (genvar k = 0; k < KEEPS; k++) begin : g_keep_check
+    assert property (@(posedge clk) disable iff (!rst_n) keep_free[k] |-> !keep_referenced[k]);
+  end
+
 endmodule
diff --git a/rtl/ra_tracker.sv b/rtl/ra_tracker.sv
index c80efb8..cf522b4 100644
--- a/rtl/ra_tracker.sv
+++ b/rtl/ra_tracker.sv
@@ -29,6 +29,7 @@ module ra_tracker
   input  logic [1:0]                 rxq_head_valid,
   input  logic [QMSG_ADDR_LSB+ADDR_W-1:0] rxq_head_data0,
   input  logic [QMSG_TAG_LSB+TAG_W-1:0]   rxq_head_data1,
+  input  logic [1:0]                 rxq_head_applied,
   output logic [1:0]                 rxq_pop_count,
   input  logic [TRACKER_ENTRIES-1:0] read_beat0_toggle,
 
@@ -99,10 +100,8 @@ module ra_tracker
   input  logic [LINE_W-1:0]          retire_tag,
 
   // Kept answers in the resolver
-  output logic [1:0]                 ack_valid,
   output logic [TAG_W-1:0]           ack_tag0,
-  output logic [TAG_W-1:0]           ack_tag1,
-  input  logic [1:0]                 keep_acked,
+  input  logic [2:0]                 keep_released,
   input  logic                       keep_start,
   input  logic                       keep_pending,
   output logic                       copyback_credit_ok,
@@ -227,6 +226,8 @@ module ra_tracker
   logic [TAG_W-1:0]  s1_tag0;
   logic [TAG_W-1:0]  s1_tag1;
   logic [1:0]        s1_kind0;
+  logic              s1_applied0;
+  logic              s1_applied1;
 
   always_ff @(posedge clk) begin
     if (!rst_n || !xrst_n) begin
@@ -244,9 +245,11 @@ module ra_tracker
       s1_tag0    <= rxq_head_data0[QMSG_TAG_LSB +: TAG_W];
       s1_kind0   <= rxq_head_data0[QMSG_KIND_LSB +: 2];
       s1_address <= rxq_head_data0[QMSG_ADDR_LSB +: ADDR_W];
+      s1_applied0 <= rxq_head_applied[0];
     end
     if (pop_second) begin
       s1_tag1 <= rxq_head_data1[QMSG_TAG_LSB +: TAG_W];
+      s1_applied1 <= rxq_head_applied[1];
     end
   end
 
@@ -386,21 +389,21 @@ module ra_tracker
     read_done       = read_done_taken;
     ack0_taken      = |ack0_retire;
     ack1_taken      = |ack1_retire;
-    ack_valid       = {ack1_message, ack0_message};
     ack_tag0        = s1_tag0;
-    ack_tag1        = s1_tag1;
   end
 
   // Count unexpected messages
   // A duplicate snoop is counted by the resolver, and a snoop between the
-  // beats of a read here, which also parks it.
+  // beats of a read here, which also parks it. A kept answer's CopyBackAck
+  // that link receive marked applied has already released its line, so its
+  // queued copy only frees its slot.
   logic error0;
   logic error1;
 
   always_comb begin
-    error0 = (s1_valid0 && !s1_is_snoop && !read_done_taken && !ack0_taken && !keep_acked[0]) ||
+    error0 = (s1_valid0 && !s1_is_snoop && !read_done_taken && !ack0_taken && !(ack0_message && s1_applied0)) ||
              (snoop_update && hit_between);
-    error1 = ack1_message && !ack1_taken && !keep_acked[1];
+    error1 = ack1_message && !ack1_taken && !s1_applied1;
     home_errors = {error0 && error1, error0 ^ error1};
   end
 
@@ -425,10 +428,30 @@ module ra_tracker
     end else begin
       read_credits     <= read_credits - 8'(r1_alloc && !r1_copyback) + 8'(read_done_taken);
       copyback_credits <= copyback_credits - 8'(r1_alloc && r1_copyback) - 8'(resend_take) - 8'(keep_start) +
-                          8'(ack0_taken) + 8'(ack1_taken) + 8'(keep_acked[0]) + 8'(keep_acked[1]);
+                          8'(ack0_taken) + 8'(ack1_taken) + 8'(keep_released);
     end
   end
 
+  // Leave the last copy-back credit to kept answers
+  // While a kept answer waits to be sent or acknowledged, or a snoop of the
+  // old session is still at the L2, a new or resent copy-back takes a credit
+  // only if another remains. Its CopyBackAck comes through the receive queue
+  // in order and could otherwise hold the only credit that a kept answer
+  // needs. The condition is registered, and it can only rise at a link
+  // reset, while no copy-back is allocated or resent.
+  logic copyback_reserve;
+  logic copyback_spare;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      copyback_reserve <= 1'b0;
+    end else begin
+      copyback_reserve <= line_hold_any;
+    end
+  end
+
+  assign copyback_spare = copyback_reserve ? (copyback_credits > 8'd1) : (copyback_credits != '0);
+
   // Free-entry candidate
   // The candidate is kept in a register and replaced only when it is taken.
   // The next one is found among free entries other than the candidate and
@@ -560,7 +583,7 @@ module ra_tracker
     entry_busy   = (|(entry_valid & r1_match)) || (r2_new && r1_after_r2_line);
     line_busy    = entry_busy || r1_held;
     alloc_tag    = candidate;
-    credit_ok    = r1_copyback ? ((copyback_credits != '0) && !keep_pending) : (read_credits != '0);
+    credit_ok    = r1_copyback ? (copyback_spare && !keep_pending) : (read_credits != '0);
     r2_done      = r2_valid && (r2_copyback ? cb_taken : read_msg_taken);
     r2_free      = !r2_valid || r2_done;
     r1_ready     = r1_valid && !r1_reserved && settled && !resend_pending &&
@@ -710,7 +733,7 @@ module ra_tracker
   always_comb begin
     resend_sram_free = !(r2_new && (r2_bank == resend_bank)) && !(rr_read && (rr_read_bank == resend_bank));
     resend_take      = rsd_start;
-    rsd_valid        = (resend_state == RESEND_WAIT) && live && (copyback_credits != '0);
+    rsd_valid        = (resend_state == RESEND_WAIT) && live && copyback_spare;
     copyback_credit_ok = copyback_credits != '0;
     rsd_header                               = '0;
     rsd_header[HDR_TYPE_LSB +: 4]            = MSG_COPY_BACK;
diff --git a/rtl/vervain_ra.sv b/rtl/vervain_ra.sv
index 56e8422..5c5e5da 100644
--- a/rtl/vervain_ra.sv
+++ b/rtl/vervain_ra.sv
@@ -121,6 +121,9 @@ module vervain_ra #(
   logic [3:0] pairs_sent;
   logic [BUFFER_LINES-1:0]    link_beat0_toggle;
   logic [TRACKER_ENTRIES-1:0] beat0_toggle;
+  logic [3:0] keep_sent;
+  logic [3:0] link_keep_ack_level;
+  logic [3:0] keep_ack_level;
   logic [2:0] link_home_errors;
   logic       link_type_error;
   logic       link_error;
@@ -242,6 +245,7 @@ module vervain_ra #(
     .data_push_data        (data_push_data),
     .data_pairs_sent       (pairs_sent),
     .read_beat0_toggle     (beat0_toggle),
+    .keep_ack_level        (keep_ack_level),
     .rxq_head_valid        (rxq_head_valid),
     .rxq_head_data0        (rxq_head_data[0]),
     .rxq_head_data1        (rxq_head_data[1]),
@@ -283,6 +287,18 @@ module vervain_ra #(
     .q     (beat0_toggle)
   );
 
+  // Kept answers' acknowledgement levels into the agent clock, each bit on
+  // its own
+  ra_sync #(
+    .STAGES (2),
+    .WIDTH  (4)
+  ) u_keep_ack_sync (
+    .clk   (agent_domain_clk),
+    .rst_n (agent_xrst_n),
+    .d     (link_keep_ack_level),
+    .q     (keep_ack_level)
+  );
+
   // Sent data pairs into the agent clock, as a Gray count
   ra_sync #(
     .STAGES (2),
@@ -372,6 +388,7 @@ module vervain_ra #(
     .release_count   (rxq_release_count),
     .session_open    (link_session_open),
     .pairs_sent_gray (link_pairs_sent),
+    .keep_sent       (keep_sent),
     .lnk_tx_valid    (lnk_tx_valid),
     .lnk_tx_ready    (lnk_tx_ready),
     .lnk_tx_flit     (lnk_tx_flit)
@@ -391,7 +408,10 @@ module vervain_ra #(
     .buffer_data   (rdbuf_write_data),
     .home_errors   (link_home_errors),
     .link_error    (link_type_error),
-    .beat0_toggle  (link_beat0_toggle)
+    .beat0_toggle  (link_beat0_toggle),
+    .keep_sent     (keep_sent),
+    .queue_dropped (rxq_overflow),
+    .keep_ack_level (link_keep_ack_level)
   );
 
   // Count each received flit that lost a message
