Early CopyBackAcks of kept answers, and a copy-back credit kept for them

--- a/rtl/ra_agent_core.sv
+++ b/rtl/ra_agent_core.sv
@@ -53,6 +53,7 @@
   output logic [FLIT_W-1:0] data_push_data,
   input  logic [3:0]        data_pairs_sent,
   input  logic [TRACKER_ENTRIES-1:0] read_beat0_toggle,
+  input  logic [3:0]        keep_ack_toggle,
 
   // Receive queue
   input  logic [1:0]        rxq_head_valid,
@@ -188,6 +189,8 @@
   logic              keep_done;
   logic              keep_pending;
   logic [1:0]        keep_acked;
+  logic [1:0]        keep_acked_early;
+  logic              keep_released;
   logic              pair_pushed;
   logic              copyback_credit_ok;
   logic [1:0]        ack_valid;
@@ -359,6 +362,8 @@
     .ack_tag0             (ack_tag0),
     .ack_tag1             (ack_tag1),
     .keep_acked           (keep_acked),
+    .keep_acked_early     (keep_acked_early),
+    .keep_released        (keep_released),
     .keep_start           (keep_start),
     .keep_pending         (keep_pending),
     .copyback_credit_ok   (copyback_credit_ok),
@@ -444,6 +449,9 @@
     .ack_tag0          (ack_tag0),
     .ack_tag1          (ack_tag1),
     .keep_acked        (keep_acked),
+    .keep_acked_early  (keep_acked_early),
+    .keep_released     (keep_released),
+    .keep_ack_toggle   (keep_ack_toggle),
     .keep_pending      (keep_pending),
     .line_hold_any     (line_hold_any),
     .r1_line_held      (r1_line_held),
--- a/rtl/ra_link_rx.sv
+++ b/rtl/ra_link_rx.sv
@@ -28,7 +28,10 @@
   output logic                   link_error,
 
   // ReadData beat 0 arrivals, one toggle for each line
-  output logic [BUFFER_LINES-1:0] beat0_toggle
+  output logic [BUFFER_LINES-1:0] beat0_toggle,
+
+  // CopyBackAck arrivals of kept answers, one toggle for each keep line
+  output logic [3:0]             ack_toggle
 );
 
   localparam int SLOTS = FLIT_W / SLOT_W;
@@ -132,6 +135,34 @@
     end
   end
 
+  // Toggle a keep line's bit with each CopyBackAck of its tag
+  // The agent takes these ahead of the receive queue, so an acknowledgement
+  // queued behind a waiting snoop still frees its kept answer. Two of one
+  // line in a flit cancel, and both then act only from the queue.
+  localparam int KEEP_BASE = BUFFER_LINES - 4;
+
+  logic [3:0] ack_flip;
+
+  always_comb begin
+    ack_flip = '0;
+    for (int n = 0; n < SLOTS; n++) begin
+      for (int k = 0; k < 4; k++) begin
+        if (slot_push[n] && (slot_type[n] == MSG_COPY_BACK_ACK) &&
+            (flit[SLOT_W*n + SLOT_TAG_LSB +: TAG_W] == TAG_W'(KEEP_BASE + k))) begin
+          ack_flip[k] = !ack_flip[k];
+        end
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      ack_toggle <= '0;
+    end else begin
+      ack_toggle <= ack_toggle ^ ack_flip;
+    end
+  end
+
   // Build queue words
   logic [QMSG_W-1:0] read_done;
   logic [QMSG_W-1:0] slot_word [SLOTS];
--- a/rtl/ra_snoop_resolver.sv
+++ b/rtl/ra_snoop_resolver.sv
@@ -92,6 +92,9 @@
   input  logic [TAG_W-1:0]           ack_tag0,
   input  logic [TAG_W-1:0]           ack_tag1,
   output logic [1:0]                 keep_acked,
+  output logic [1:0]                 keep_acked_early,
+  output logic                       keep_released,
+  input  logic [3:0]                 keep_ack_toggle,
   output logic                       keep_pending,
 
   // Lines that a request must wait for
@@ -565,13 +568,24 @@
   logic             send_abort;
   logic [1:0]       ack0_keep;
   logic [1:0]       ack1_keep;
+  logic             ack0_kept;
+  logic             ack1_kept;
+  logic [KEEPS-1:0] keep_ack_expect;
+  logic [KEEPS-1:0] keep_ack_owed;
+  logic [KEEPS-1:0] keep_release;
+  logic [KEEPS-1:0] keep_ack_seen;
+  logic [KEEPS-1:0] keep_ack_ready;
+  logic [KEEPS-1:0] keep_ack_take;
+  logic [KEEPS-1:0] keep_ack_paid;
+  logic             keep_release_go;
 
   always_comb begin
     pairs_left = pairs_sent ^ (pairs_sent >> 1) ^ (pairs_sent >> 2) ^ (pairs_sent >> 3);
     for (int k = 0; k < KEEPS; k++) begin
       keep_free[k]       = keep_state[k] == KEEP_FREE;
       keep_held[k]       = keep_state[k] == KEEP_HELD;
-      keep_referenced[k] = 1'b0;
+      // A snoop in S2 that found the line is not yet in the table
+      keep_referenced[k] = s2_valid && s2_keep_hit && (s2_keep_line == LINE_W'(KEEP_BASE + k));
       for (int t = 0; t < SLOTS; t++) begin
         if ((slot_state[t] != SLOT_FREE) && slot_matched[t] && (slot_tag[t] == LINE_W'(KEEP_BASE + k))) begin
           keep_referenced[k] = 1'b1;
@@ -591,12 +605,51 @@
     keep_header[HDR_ADDR_LSB +: ADDR_W] = keep_address[send_pick];
     ack0_keep     = 2'(ack_tag0 - TAG_W'(KEEP_BASE));
     ack1_keep     = 2'(ack_tag1 - TAG_W'(KEEP_BASE));
-    keep_acked[0] = ack_valid[0] && (ack_tag0 >= TAG_W'(KEEP_BASE)) && (ack_tag0 < TAG_W'(BUFFER_LINES)) &&
-                    (keep_state[ack0_keep] == KEEP_RESENT);
-    keep_acked[1] = ack_valid[1] && (ack_tag1 >= TAG_W'(KEEP_BASE)) && (ack_tag1 < TAG_W'(BUFFER_LINES)) &&
+    ack0_kept     = ack_valid[0] && (ack_tag0 >= TAG_W'(KEEP_BASE)) && (ack_tag0 < TAG_W'(BUFFER_LINES));
+    ack1_kept     = ack_valid[1] && (ack_tag1 >= TAG_W'(KEEP_BASE)) && (ack_tag1 < TAG_W'(BUFFER_LINES));
+    keep_acked_early[0] = ack0_kept && keep_ack_owed[ack0_keep];
+    keep_acked_early[1] = ack1_kept && keep_ack_owed[ack1_keep] && !(keep_acked_early[0] && (ack0_keep == ack1_keep));
+    keep_acked[0] = ack0_kept && !keep_ack_owed[ack0_keep] && (keep_state[ack0_keep] == KEEP_RESENT);
+    keep_acked[1] = ack1_kept && !keep_acked_early[1] && !keep_release[ack1_keep] &&
                     (keep_state[ack1_keep] == KEEP_RESENT) && !(keep_acked[0] && (ack0_keep == ack1_keep));
   end
 
+  // Take kept answers' CopyBackAcks ahead of the receive queue
+  // A toggle that differs from its copy releases its line in a later cycle
+  // through keep_release, and marks the line owed until the queued copy of
+  // that CopyBackAck is taken, which then has no effect. A toggle is dropped
+  // if its line is not waiting for a CopyBackAck, is still owed, or is
+  // acknowledged from the queue in this cycle, and its queued copy then acts
+  // as in order, so a CopyBackAck that names no resent line is counted once.
+  always_comb begin
+    keep_ack_seen = keep_ack_toggle ^ keep_ack_expect;
+    for (int k = 0; k < KEEPS; k++) begin
+      keep_ack_ready[k] = keep_ack_seen[k] && (keep_state[k] == KEEP_RESENT) && !keep_ack_owed[k] &&
+                          !(keep_acked[0] && (ack0_keep == 2'(k))) && !(keep_acked[1] && (ack1_keep == 2'(k)));
+      keep_ack_paid[k]  = (keep_acked_early[0] && (ack0_keep == 2'(k))) || (keep_acked_early[1] && (ack1_keep == 2'(k)));
+    end
+    keep_ack_take = '0;
+    if (keep_release == '0) begin
+      keep_ack_take = keep_ack_ready & (KEEPS'(1) << first_keep(keep_ack_ready));
+    end
+    // Hold the release while S1 has a snoop, so that a snoop and a
+    // CopyBackAck never take effect in the same cycle
+    keep_release_go = (keep_release != '0) && !s1_snoop;
+    keep_released   = keep_release_go;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || !xrst_n) begin
+      keep_ack_expect <= '0;
+      keep_ack_owed   <= '0;
+      keep_release    <= '0;
+    end else begin
+      keep_ack_expect <= keep_ack_expect ^ (keep_ack_seen & ~(keep_ack_ready & ~keep_ack_take));
+      keep_ack_owed   <= (keep_ack_owed & ~keep_ack_paid) | keep_ack_take;
+      keep_release    <= keep_release_go ? '0 : (keep_release | keep_ack_take);
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n || !xrst_n) begin
       pairs_pushed <= '0;
@@ -663,7 +716,8 @@
         KEEP_RESENT: begin
           if (link_down) begin
             state_next = KEEP_HELD;
-          end else if ((keep_acked[0] && (ack0_keep == 2'(k))) || (keep_acked[1] && (ack1_keep == 2'(k)))) begin
+          end else if ((keep_acked[0] && (ack0_keep == 2'(k))) || (keep_acked[1] && (ack1_keep == 2'(k))) ||
+                       (keep_release_go && keep_release[k])) begin
             state_next = keep_referenced[k] ? KEEP_DONE : KEEP_FREE;
           end
         end
@@ -901,5 +955,10 @@
   assert property (@(posedge clk) disable iff (!rst_n)
     !accept_empty |-> (slot_state[head] == SLOT_ACCEPTED) || (slot_state[head] == SLOT_DROP));
   assert property (@(posedge clk) disable iff (!rst_n) !(release_valid && $isunknown(release_tag)));
+  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(keep_release) && ((keep_release & ~keep_ack_owed) == '0));
+
+  for (genvar k = 0; k < KEEPS; k++) begin : g_keep_check
+    assert property (@(posedge clk) disable iff (!rst_n) keep_release[k] |-> keep_state[k] == KEEP_RESENT);
+  end
 
 endmodule
--- a/rtl/ra_tracker.sv
+++ b/rtl/ra_tracker.sv
@@ -103,6 +103,8 @@
   output logic [TAG_W-1:0]           ack_tag0,
   output logic [TAG_W-1:0]           ack_tag1,
   input  logic [1:0]                 keep_acked,
+  input  logic [1:0]                 keep_acked_early,
+  input  logic                       keep_released,
   input  logic                       keep_start,
   input  logic                       keep_pending,
   output logic                       copyback_credit_ok,
@@ -398,9 +400,9 @@
   logic error1;
 
   always_comb begin
-    error0 = (s1_valid0 && !s1_is_snoop && !read_done_taken && !ack0_taken && !keep_acked[0]) ||
+    error0 = (s1_valid0 && !s1_is_snoop && !read_done_taken && !ack0_taken && !keep_acked[0] && !keep_acked_early[0]) ||
              (snoop_update && hit_between);
-    error1 = ack1_message && !ack1_taken && !keep_acked[1];
+    error1 = ack1_message && !ack1_taken && !keep_acked[1] && !keep_acked_early[1];
     home_errors = {error0 && error1, error0 ^ error1};
   end
 
@@ -425,10 +427,19 @@
     end else begin
       read_credits     <= read_credits - 8'(r1_alloc && !r1_copyback) + 8'(read_done_taken);
       copyback_credits <= copyback_credits - 8'(r1_alloc && r1_copyback) - 8'(resend_take) - 8'(keep_start) +
-                          8'(ack0_taken) + 8'(ack1_taken) + 8'(keep_acked[0]) + 8'(keep_acked[1]);
+                          8'(ack0_taken) + 8'(ack1_taken) + 8'(keep_acked[0]) + 8'(keep_acked[1]) + 8'(keep_released);
     end
   end
 
+  // Leave the last copy-back credit to kept answers
+  // While a kept answer waits to be sent or acknowledged, or a snoop of the
+  // old session is still at the L2, a new or resent copy-back whose
+  // CopyBackAck waits in order in the receive queue could otherwise hold the
+  // only credit that a kept answer needs.
+  logic copyback_spare;
+
+  assign copyback_spare = line_hold_any ? (copyback_credits > 8'd1) : (copyback_credits != '0);
+
   // Free-entry candidate
   // The candidate is kept in a register and replaced only when it is taken.
   // The next one is found among free entries other than the candidate and
@@ -560,7 +571,7 @@
     entry_busy   = (|(entry_valid & r1_match)) || (r2_new && r1_after_r2_line);
     line_busy    = entry_busy || r1_held;
     alloc_tag    = candidate;
-    credit_ok    = r1_copyback ? ((copyback_credits != '0) && !keep_pending) : (read_credits != '0);
+    credit_ok    = r1_copyback ? (copyback_spare && !keep_pending) : (read_credits != '0);
     r2_done      = r2_valid && (r2_copyback ? cb_taken : read_msg_taken);
     r2_free      = !r2_valid || r2_done;
     r1_ready     = r1_valid && !r1_reserved && settled && !resend_pending &&
@@ -710,7 +721,7 @@
   always_comb begin
     resend_sram_free = !(r2_new && (r2_bank == resend_bank)) && !(rr_read && (rr_read_bank == resend_bank));
     resend_take      = rsd_start;
-    rsd_valid        = (resend_state == RESEND_WAIT) && live && (copyback_credits != '0);
+    rsd_valid        = (resend_state == RESEND_WAIT) && live && copyback_spare;
     copyback_credit_ok = copyback_credits != '0;
     rsd_header                               = '0;
     rsd_header[HDR_TYPE_LSB +: 4]            = MSG_COPY_BACK;
--- a/rtl/vervain_ra.sv
+++ b/rtl/vervain_ra.sv
@@ -121,6 +121,8 @@
   logic [3:0] pairs_sent;
   logic [BUFFER_LINES-1:0]    link_beat0_toggle;
   logic [TRACKER_ENTRIES-1:0] beat0_toggle;
+  logic [3:0] link_keep_ack_toggle;
+  logic [3:0] keep_ack_toggle;
   logic [2:0] link_home_errors;
   logic       link_type_error;
   logic       link_error;
@@ -242,6 +244,7 @@
     .data_push_data        (data_push_data),
     .data_pairs_sent       (pairs_sent),
     .read_beat0_toggle     (beat0_toggle),
+    .keep_ack_toggle       (keep_ack_toggle),
     .rxq_head_valid        (rxq_head_valid),
     .rxq_head_data0        (rxq_head_data[0]),
     .rxq_head_data1        (rxq_head_data[1]),
@@ -283,6 +286,18 @@
     .q     (beat0_toggle)
   );
 
+  // Kept answers' CopyBackAck toggles into the agent clock, each bit on its
+  // own
+  ra_sync #(
+    .STAGES (2),
+    .WIDTH  (4)
+  ) u_keep_ack_sync (
+    .clk   (agent_domain_clk),
+    .rst_n (agent_xrst_n),
+    .d     (link_keep_ack_toggle),
+    .q     (keep_ack_toggle)
+  );
+
   // Sent data pairs into the agent clock, as a Gray count
   ra_sync #(
     .STAGES (2),
@@ -391,7 +406,8 @@
     .buffer_data   (rdbuf_write_data),
     .home_errors   (link_home_errors),
     .link_error    (link_type_error),
-    .beat0_toggle  (link_beat0_toggle)
+    .beat0_toggle  (link_beat0_toggle),
+    .ack_toggle    (link_keep_ack_toggle)
   );
 
   // Count each received flit that lost a message
