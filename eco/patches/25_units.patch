Unit testbenches of release 1.1

diff -ruN '--exclude=build' a/tests/units/run_core.sh b/tests/units/run_core.sh
--- a/tests/units/run_core.sh	2026-12-24 15:41:01.479263040 +0000
+++ b/tests/units/run_core.sh	2026-12-24 15:41:59.252720868 +0000
@@ -105,10 +105,10 @@
 }
 
 for test in basic stream stream_random_ready stream_tight snoop_routes snoop_between_beats snoop_copyback_race snoop_r1_wait snoop_held \
-            link_reset answer_reset agent_reset errors limits same_line full random random_reset random_long; do
+            link_reset answer_reset keep_acks agent_reset errors limits same_line full random random_reset random_long; do
   bench tb_agent_core "$test" "$seed" $core
 done
-for test in stream stream_tight full link_reset answer_reset random_reset; do
+for test in stream stream_tight full link_reset answer_reset keep_acks random_reset; do
   bench tb_agent_core_48 "$test" "$seed" $core "$units/tb_agent_core_48.sv"
 done
 for test in full random; do
@@ -153,8 +153,10 @@
   's/    hit_parked   = |(snoop_hit .*/    hit_parked = 1'"'"'b0;/'
 control no_table_match snoop_copyback_race ra_snoop_resolver \
   's/r1_hit\[s\] *= r1_valid \&\& r1_copyback \&\& !slot_matched\[s\]/r1_hit[s] = 1'"'"'b0 \&\& !slot_matched[s]/'
+# The answer decision of release 1.1 continues on a second line, which
+# waits for the kept answers' compare, so the change keeps that line.
 control no_front_hold snoop_held ra_snoop_resolver \
-  's/    to_held       = live_answer \&\& !data_answer \&\& !head_matched \&\& front_before;/    to_held = 1'"'"'b0;/; s/    to_resp       = live_answer \&\& !data_answer \&\& !head_matched \&\& !front_before;/    to_resp = live_answer \&\& !data_answer \&\& !head_matched;/'
+  's/    to_held       = live_answer \&\& !data_answer \&\& !head_matched \&\& front_before;/    to_held = 1'"'"'b0;/; s/    to_resp       = live_answer \&\& !data_answer \&\& !head_matched \&\& !front_before \&\&$/    to_resp = live_answer \&\& !data_answer \&\& !head_matched \&\&/'
 control hold_for_every_request snoop_held ra_snoop_resolver \
   's/(r1_valid \&\& r1_copyback \&\& (r1_address == head_address) \&\& handed_before(r1_seq, head_seq))/(r1_valid \&\& handed_before(r1_seq, head_seq))/'
 
@@ -176,5 +178,14 @@
 control ready_at_cap limits ra_fabric_port \
   's/    .enable    (startup_done \&\& request_open \&\& request_room),/    .enable    (startup_done \&\& request_open),/'
 
+# Kept answers' acknowledgements: counted as home errors although applied,
+# never released, and released without their copy-back credit
+control applied_counted keep_acks ra_tracker \
+  's/ \&\& !(ack0_message \&\& s1_applied0))/)/; s/ \&\& !s1_applied1;/;/'
+control release_ignored keep_acks ra_snoop_resolver \
+  's/      keep_release\[k\] = keep_ack_rise\[k\] \&\&/      keep_release[k] = 1'"'"'b0 \&\&/'
+control credit_kept keep_acks ra_tracker \
+  's/ + 8'"'"'(keep_released);/;/'
+
 echo "$passed passed, $failed failed"
 [ "$failed" -eq 0 ]
diff -ruN '--exclude=build' a/tests/units/run_link.sh b/tests/units/run_link.sh
--- a/tests/units/run_link.sh	2026-12-24 15:41:01.479369149 +0000
+++ b/tests/units/run_link.sh	2026-12-24 15:41:59.252835163 +0000
@@ -128,5 +128,49 @@
     "$root/rtl/ra_rx_queue.sv" > "$build/run/queue_no_prefix_count.sv"
 control no_prefix_count "$build/run/queue_no_prefix_count.sv"
 
+# Show that the link benches fail on broken kept-answer logic
+# Each control runs one bench on a copy of one unit with one rule broken.
+unit_control() {
+  label=$1
+  top=$2
+  unit=$3
+  change=$4
+  shift 4
+  broken=$build/run/control_$label.sv
+  log=$build/run/control_$label.log
+  sed -e "$change" "$root/rtl/$unit.sv" > "$broken"
+  if cmp -s "$broken" "$root/rtl/$unit.sv"; then
+    fail "control $label changed nothing"
+    return
+  fi
+  files=""
+  for file in "$@"; do
+    case "$file" in
+      */$unit.sv) files="$files $broken" ;;
+      *) files="$files $file" ;;
+    esac
+  done
+  echo "run control $label"
+  if "$root/tools/sim_unit.sh" -o "$build/run/control_$label" -t "$top" -s "$seed" $files > "$log" 2>&1 &&
+     grep -q "^$top: [0-9]* passed, 0 failed" "$log"; then
+    fail "control $label was not caught"
+  else
+    pass "control $label caught"
+  fi
+}
+
+rx_files="$pkg $sync $macro $regfile $root/rtl/ra_rx_queue.sv $root/rtl/ra_read_buffer.sv $root/rtl/ra_link_rx.sv $units/tb_link_rx.sv"
+tx_files="$pkg $sync $fifo $root/rtl/ra_link_tx.sv $units/tb_link_tx.sv"
+unit_control applied_before_resend tb_link_rx ra_link_rx \
+  's/            keep_waiting\[k\] \&\& !keep_claim\[k\]/            !keep_claim[k]/' $rx_files
+unit_control applied_twice tb_link_rx ra_link_rx \
+  's/ \&\& !keep_claim\[k\] \&\& !keep_claimed\[k\] \&\& !keep_queued\[k\]) begin/) begin/' $rx_files
+unit_control level_on_drop tb_link_rx ra_link_rx \
+  's/end else if (keep_queued\[k\] \&\& !queue_dropped) begin/end else if (keep_queued[k]) begin/' $rx_files
+unit_control report_beat1 tb_link_tx ra_link_tx \
+  's/                       !lnk_tx_flit\[HDR_BEAT_BIT\] \&\&/                       lnk_tx_flit[HDR_BEAT_BIT] \&\&/' $tx_files
+unit_control report_held tb_link_tx ra_link_tx \
+  's/keep_header_sent = lnk_tx_valid \&\& lnk_tx_ready \&\&/keep_header_sent = lnk_tx_valid \&\&/' $tx_files
+
 echo "$passed passed, $failed failed"
 [ "$failed" -eq 0 ]
diff -ruN '--exclude=build' a/tests/units/tb_agent_core.sv b/tests/units/tb_agent_core.sv
--- a/tests/units/tb_agent_core.sv	2026-12-24 15:41:01.479692676 +0000
+++ b/tests/units/tb_agent_core.sv	2026-12-24 15:41:59.252888102 +0000
@@ -52,6 +52,7 @@
   logic [FLIT_W-1:0] data_push_data;
   logic [3:0]        data_pairs_sent;
   logic [ENTRIES-1:0] beat0_toggle = '0;
+  logic [3:0]        keep_ack_level = '0;
   logic [1:0]        rxq_head_valid;
   logic [63:0]       rxq_head_data0;
   logic [63:0]       rxq_head_data1;
@@ -106,6 +107,7 @@
     .data_push_data        (data_push_data),
     .data_pairs_sent       (data_pairs_sent),
     .read_beat0_toggle     (beat0_toggle),
+    .keep_ack_level        (keep_ack_level),
     .rxq_head_valid        (rxq_head_valid),
     .rxq_head_data0        (rxq_head_data0),
     .rxq_head_data1        (rxq_head_data1),
@@ -687,6 +689,7 @@
           if (copybacks.exists(address)) begin
             copybacks[address].tag = flit[HDR_TAG_LSB +: 8];
           end
+          resend_left(flit[HDR_TAG_LSB +: 8]);
         end
       end else begin
         logic [ADDR_W-1:0] address;
@@ -754,6 +757,81 @@
     end
   end
 
+  // Link receive: kept answers' acknowledgements
+  // A kept answer waits from the edge on which the home takes its resent
+  // header. The first CopyBackAck of its tag that enters the receive queue
+  // after that is marked applied in its queue word, and raises the line's
+  // level keep_ack_delay cycles later, as link receive and the level's
+  // synchronizer would. A link reset lowers every level.
+  localparam int KEEP_BASE = BUFFER_LINES - 4;
+
+  bit [3:0] keep_waiting = '0;
+  int       keep_rise [4] = '{-1, -1, -1, -1};
+  int       keep_ack_delay = 3;
+  int       keep_acks_applied = 0;
+
+  function automatic void resend_left(input logic [7:0] tag);
+    int keep;
+    keep = int'(tag) - KEEP_BASE;
+    if ((keep >= 0) && (keep < 4)) begin
+      keep_waiting[keep]   = 1'b1;
+      keep_rise[keep]      = -1;
+      keep_ack_level[keep] <= 1'b0;
+    end
+  endfunction
+
+  function automatic logic [63:0] link_receive(input logic [63:0] word);
+    int keep;
+    keep = int'(word[QMSG_TAG_LSB +: 8]) - KEEP_BASE;
+    if ((word[QMSG_TYPE_LSB +: 4] == MSG_COPY_BACK_ACK) && (keep >= 0) && (keep < 4) && keep_waiting[keep]) begin
+      word[QMSG_APPLIED_BIT] = 1'b1;
+      keep_waiting[keep]     = 1'b0;
+      keep_rise[keep]        = cycle + (random_delay ? $urandom_range(keep_ack_delay) : keep_ack_delay);
+      keep_acks_applied++;
+    end
+    return word;
+  endfunction
+
+  always @(posedge clk) begin
+    if (!xrst_n) begin
+      keep_waiting   = '0;
+      keep_rise      = '{-1, -1, -1, -1};
+      keep_ack_level <= '0;
+    end else begin
+      for (int k = 0; k < 4; k++) begin
+        if ((keep_rise[k] >= 0) && (keep_rise[k] <= cycle)) begin
+          keep_ack_level[k] <= 1'b1;
+          keep_rise[k]      = -1;
+        end
+      end
+    end
+  end
+
+  // Check that a rise frees its kept line within 2 edges
+  // 8 agent cycles from the lnk_rx edge, less 3 link cycles in link receive
+  // and up to 3 agent edges in the level's synchronizer, leave the core 2.
+  logic [3:0] keep_level_seen = '0;
+  int         keep_release_due [4] = '{-1, -1, -1, -1};
+  int         keep_releases_timed = 0;
+
+  always @(posedge clk) begin
+    for (int k = 0; k < 4; k++) begin
+      if ((keep_release_due[k] == cycle) && xrst_n) begin
+        if (dut.u_snoop_resolver.keep_state[k] == dut.u_snoop_resolver.KEEP_RESENT) begin
+          fail_check($sformatf("kept line %0d still waits 2 cycles after its acknowledgement level rose", KEEP_BASE + k));
+        end else begin
+          keep_releases_timed++;
+        end
+        keep_release_due[k] = -1;
+      end
+      if (keep_ack_level[k] && !keep_level_seen[k] &&
+          (dut.u_snoop_resolver.keep_state[k] == dut.u_snoop_resolver.KEEP_RESENT)) begin
+        keep_release_due[k] = cycle + 2;
+      end
+    end
+    keep_level_seen = keep_ack_level;
+  end
+
   // Receive queue: pops first, then the home's messages that are due
   int  snoop_pushed [int];
   int  read_dones_popped = 0;
@@ -780,7 +858,7 @@
         home_events[i].beat0 = 1'b1;
       end
       if (home_events[i].due <= cycle) begin
-        rxq.push_back(home_events[i].word);
+        rxq.push_back(link_receive(home_events[i].word));
         if (home_events[i].word[QMSG_TYPE_LSB +: 4] == MSG_SNOOP) begin
           snoop_pushed[int'(home_events[i].word[QMSG_TAG_LSB +: 8])] = cycle + 1;
         end
@@ -847,6 +925,9 @@
     given.delete();
     data_line.delete();
     pending_valid = 1'b0;
+    keep_waiting  = '0;
+    keep_rise     = '{-1, -1, -1, -1};
+    keep_acks_applied = 0;
   endtask
 
   task automatic start(input int read_credits = 64, input int copyback_credits = 64, input int cap = ENTRIES);
@@ -1545,6 +1626,108 @@
     finish_test("answer_reset");
   endtask
 
+  // Acknowledgements of kept answers ahead of a blocked receive queue
+  // Two answers kept across a link reset take both copy-back credits. Their
+  // CopyBackAcks stand behind a ninth snoop while the L2 holds eight, and
+  // still free the kept lines and the credits, so a read of a kept line and
+  // a copy-back behind it leave before the queue moves. An acknowledgement
+  // of an unused keep tag and a second one of a resend count once each in
+  // HOME_ERRORS when they leave the queue, and the applied ones not at all.
+  task automatic test_keep_acks();
+    logic [ADDR_W-1:0] lost;
+    logic [ADDR_W-1:0] late;
+    logic [ADDR_W-1:0] evicted;
+    logic [7:0]        unused;
+    $display("kept answers' acknowledgements ahead of a blocked receive queue");
+    start(64, 2);
+    home_acks = 1'b0;
+
+    // Keep two answers across a link reset
+    data_delay = 30;
+    lost = random_address();
+    make_dirty(lost);
+    inject_snoop(91, 1'b1, lost);
+    wait_cycles(15);
+    l2_answer_delay = 40;
+    late = random_address();
+    make_dirty(late);
+    inject_snoop(92, 1'b0, late);
+    wait_cycles(10);
+    link_reset_pulse(42);
+    data_delay      = 0;
+    l2_answer_delay = 3;
+    wait_cycles(60);
+    if (!given.exists(lost) || (given[lost].resent != 1) || !given.exists(late) || (given[late].resent != 1)) begin
+      fail_check("kept answers not sent again once");
+    end
+
+    // Acknowledge a keep tag that no kept answer uses
+    unused = 8'(KEEP_BASE);
+    while ((unused == given[lost].tag) || (unused == given[late].tag)) begin
+      unused++;
+    end
+    schedule(1, ack_word(unused));
+    wait_cycles(20);
+    if (home_errors_seen != 1) begin
+      fail_check($sformatf("%0d home errors after an acknowledgement of unused keep tag %0d, expected 1",
+                           home_errors_seen, unused));
+    end
+
+    // Fill the snoop table, so that a ninth snoop waits at the queue head
+    snp_hold = 1;
+    for (int n = 0; n < 9; n++) begin
+      inject_snoop(110 + n, 1'b0, random_address());
+    end
+    wait_cycles(30);
+    if ((rxq.size() != 1) || (rxq[0] != snoop_word(8'd118, 1'b0, rxq[0][QMSG_ADDR_LSB +: ADDR_W]))) begin
+      fail_check("the ninth snoop does not wait at the queue head");
+    end
+    send_read(late, OP_READ_SHARED, 93);
+    evicted = random_address();
+    send_copyback(evicted, 94);
+    wait_cycles(20);
+    if (read_msg_cycle.exists(93) || (copybacks[evicted].sent != 0)) begin
+      fail_check("read or copy-back sent while the kept answers held the line and the credits");
+    end
+
+    // Acknowledge both resends, and the first one twice
+    keep_releases_timed = 0;
+    schedule(1, ack_word(given[lost].tag));
+    schedule(1, ack_word(given[late].tag));
+    schedule(2, ack_word(given[lost].tag));
+    wait_cycles(40);
+    if ((rxq.size() < 4) || (rxq[0][QMSG_TYPE_LSB +: 4] != MSG_SNOOP) || (rxq[0][QMSG_TAG_LSB +: 8] != 8'd118)) begin
+      fail_check("the receive queue moved before the L2 took a snoop");
+    end
+    if (keep_releases_timed != 2) begin
+      fail_check($sformatf("%0d kept lines freed within 2 cycles of their level, expected 2", keep_releases_timed));
+    end
+    if (!read_msg_cycle.exists(93)) begin
+      fail_check("read of a kept line waited for the receive queue");
+    end
+    if (copybacks[evicted].sent != 1) begin
+      fail_check("copy-back waited for a credit whose acknowledgement stood in the receive queue");
+    end
+
+    // Let the L2 take its snoops, and the queue drain
+    snp_hold  = 0;
+    home_acks = 1'b1;
+    schedule(1, ack_word(copybacks[evicted].tag));
+    drain();
+    for (int n = 0; n < 9; n++) begin
+      expect_answer(110 + n, 1'b0, STATE_INVALID, '0, '0);
+    end
+    if ((given[lost].resent != 1) || (given[late].resent != 1)) begin
+      fail_check("a kept answer was sent again after its acknowledgement");
+    end
+    if (home_errors_seen != 2) begin
+      fail_check($sformatf("%0d home errors, expected 2 for the unused keep tag and the repeat", home_errors_seen));
+    end
+    $display("  kept answers with tags %0d and %0d freed ahead of %0d queued messages, %0d home errors",
+             given[lost].tag, given[late].tag, 3, home_errors_seen);
+    finish_test("keep_acks");
+  endtask
+
   // Agent reset in mid-traffic, and a read in the first cycle after it
   task automatic test_agent_reset();
     int first_ready;
@@ -1890,7 +2073,8 @@
     if (status_entries_in_use != 0) begin
       fail_check($sformatf("%0d entries still in use", status_entries_in_use));
     end
-    $display("  %0d reads (%0d ended in error), %0d copy-backs, %0d snoops", reads_completed, read_errors_seen, tx_lines, snoops_sent);
+    $display("  %0d reads (%0d ended in error), %0d copy-backs, %0d snoops, %0d kept answers acknowledged", reads_completed,
+             read_errors_seen, tx_lines, snoops_sent, keep_acks_applied);
     rdat_mode    = 0;
     msg_mode     = 0;
     data_mode    = 0;
@@ -1951,6 +2135,7 @@
       "snoop_held":          test_snoop_held();
       "link_reset":          test_link_reset();
       "answer_reset":        test_answer_reset();
+      "keep_acks":           test_keep_acks();
       "agent_reset":         test_agent_reset();
       "errors":              test_errors();
       "limits":              test_limits();
diff -ruN '--exclude=build' a/tests/units/tb_link_rx.sv b/tests/units/tb_link_rx.sv
--- a/tests/units/tb_link_rx.sv	2026-12-24 15:41:01.480107884 +0000
+++ b/tests/units/tb_link_rx.sv	2026-12-24 15:41:59.253472538 +0000
@@ -41,6 +41,8 @@
   logic [LINE_W-1:0]      read_line;
   logic                   read_beat;
   logic [BEAT_W-1:0]      read_data;
+  logic [3:0]             keep_sent;
+  logic [3:0]             keep_ack_level;
 
   ra_link_rx u_rx (
     .clk           (link_clk),
@@ -56,7 +58,10 @@
     .buffer_data   (buffer_data),
     .home_errors   (home_errors),
     .link_error    (link_error),
-    .beat0_toggle  (beat0_toggle)
+    .beat0_toggle  (beat0_toggle),
+    .keep_sent     (keep_sent),
+    .queue_dropped (push_overflow),
+    .keep_ack_level (keep_ack_level)
   );
 
   // Check that each beat 0 written flips its line's toggle, and nothing else
@@ -140,8 +145,23 @@
     return slot;
   endfunction
 
+  // Bit 12 of a CopyBackAck's word no longer copies the slot. Link receive
+  // puts its applied mark there, since the message leaves the bit unused,
+  // and the agent side sets the expected mark when it compares the word.
   function automatic logic [QMSG_W-1:0] queue_word(input logic [SLOT_W-1:0] slot);
-    return {4'b0, slot[QMSG_W-5:0]};
+    logic [QMSG_W-1:0] word;
+    word = {4'b0, slot[QMSG_W-5:0]};
+    if (slot[SLOT_TYPE_LSB +: 4] == MSG_COPY_BACK_ACK) begin
+      word[QMSG_APPLIED_BIT] = 1'b0;
+    end
+    return word;
+  endfunction
+
+  function automatic logic [SLOT_W-1:0] keep_ack_slot(input int keep);
+    logic [SLOT_W-1:0] slot;
+    slot = slot_message(MSG_COPY_BACK_ACK);
+    slot[SLOT_TAG_LSB +: TAG_W] = TAG_W'(KEEP_BASE + keep);
+    return slot;
   endfunction
 
   function automatic logic [FLIT_W-1:0] read_data_flit(input logic [TAG_W-1:0] tag, input logic beat,
@@ -184,6 +204,98 @@
   int                link_error_total;
   int                pushes_seen;
   bit                traffic_on;
+  bit                overflow_allowed;
+  bit                popping = 1'b1;
+  int                keep_percent;
+
+  // Kept answers: link transmit's header reports and the expected marks
+  // A kept answer waits from the edge that samples its keep_sent bit. The
+  // first CopyBackAck of its tag sampled at lnk_rx from that edge on is
+  // marked applied, and its level rises 3 link cycles after the sampling
+  // edge, unless the queue dropped the flit. A new report lowers the level.
+  localparam int KEEP_BASE = BUFFER_LINES - 4;
+
+  logic [3:0] keep_next = '0;
+  logic [3:0] keep_waiting;
+  logic [3:0] level_expected;
+  int         level_rise [4];
+  int         link_cycle;
+  bit         applied_marks [$];
+  int         keep_applied;
+  int         keep_refused;
+  int         keep_rise_delay;
+  int         overflows;
+
+  always @(posedge link_clk) begin
+    logic              sampled_valid;
+    logic [FLIT_W-1:0] sampled_flit;
+    sampled_valid = lnk_rx_valid;
+    sampled_flit  = lnk_rx_flit;
+    link_cycle++;
+    if (!link_rst_n) begin
+      keep_waiting   = '0;
+      level_expected = '0;
+      level_rise     = '{-1, -1, -1, -1};
+      applied_marks.delete();
+    end else begin
+      for (int k = 0; k < 4; k++) begin
+        if (level_rise[k] == link_cycle) begin
+          level_expected[k] = level_expected[k] || !push_overflow;
+          level_rise[k]     = -1;
+        end
+        if (keep_sent[k]) begin
+          keep_waiting[k]   = 1'b1;
+          level_expected[k] = 1'b0;
+          level_rise[k]     = -1;
+        end
+      end
+      if (push_overflow) begin
+        overflows++;
+      end
+      #1;
+      if (sampled_valid && session_acked && !is_data_type(sampled_flit[3:0])) begin
+        for (int n = 0; n < 4; n++) begin
+          logic [SLOT_W-1:0] slot;
+          int                keep;
+          bit                mark;
+          slot = sampled_flit[SLOT_W*n +: SLOT_W];
+          keep = int'(slot[SLOT_TAG_LSB +: TAG_W]) - KEEP_BASE;
+          mark = 1'b0;
+          if (slot[SLOT_TYPE_LSB +: 4] == MSG_COPY_BACK_ACK) begin
+            if ((keep >= 0) && (keep < 4)) begin
+              if (keep_waiting[keep]) begin
+                mark               = 1'b1;
+                keep_waiting[keep] = 1'b0;
+                level_rise[keep]   = link_cycle + 3;
+                keep_applied++;
+              end else begin
+                keep_refused++;
+              end
+            end
+            applied_marks.push_back(mark);
+          end
+        end
+      end
+
+      // Report a random resend while no acknowledgement of its line is on its
+      // way to the level, as a kept answer is resent at most once a session
+      if (traffic_on && (keep_percent != 0) && ($urandom_range(59, 0) == 0)) begin
+        int keep;
+        keep = $urandom_range(3, 0);
+        if (level_rise[keep] < 0) begin
+          keep_next[keep] = 1'b1;
+        end
+      end
+    end
+  end
+
+  always @(negedge link_clk) begin
+    keep_sent <= keep_next;
+    keep_next = '0;
+    if (link_rst_n && (keep_ack_level !== level_expected)) begin
+      error($sformatf("keep_ack_level %b, expected %b", keep_ack_level, level_expected));
+    end
+  end
 
   // Send flits from the list, one per link cycle
   always @(negedge link_clk) begin
@@ -202,7 +314,7 @@
       link_error_total += int'(link_error);
       credits          += int'(release_count);
       pushes_seen      += int'(queue_valid[0]) + int'(queue_valid[1]) + int'(queue_valid[2]) + int'(queue_valid[3]);
-      if (push_overflow) begin
+      if (push_overflow && !overflow_allowed) begin
         error("queue overflow");
       end
     end
@@ -220,7 +332,11 @@
         for (int n = 0; n < 4; n++) begin
           int pick;
           pick = $urandom_range(2, 0);
-          if (pick != 0) begin
+          if (pick == 1 && $urandom_range(99, 0) < keep_percent) begin
+            flit[SLOT_W*n +: SLOT_W] = keep_ack_slot($urandom_range(3, 0));
+            expected.push_back(queue_word(flit[SLOT_W*n +: SLOT_W]));
+            credits--;
+          end else if (pick != 0) begin
             flit[SLOT_W*n +: SLOT_W] = slot_message(pick == 1 ? MSG_COPY_BACK_ACK : MSG_SNOOP);
             expected.push_back(queue_word(flit[SLOT_W*n +: SLOT_W]));
             credits--;
@@ -276,13 +392,20 @@
         reads_left--;
         check_read = 1;
       end else begin
-        visible = head_valid[1] ? 2 : (head_valid[0] ? 1 : 0);
+        visible = !popping ? 0 : head_valid[1] ? 2 : (head_valid[0] ? 1 : 0);
         take = 0;
         for (int k = 0; k < visible; k++) begin
           if (take == k && reads_left == 0) begin
             if (expected.size() == 0) begin
               error($sformatf("queue word %h never sent", head_data[k]));
             end else begin
+              if (expected[0][QMSG_TYPE_LSB +: 4] == MSG_COPY_BACK_ACK) begin
+                if (applied_marks.size() == 0) begin
+                  error("CopyBackAck in the queue that link receive never took");
+                end else begin
+                  expected[0][QMSG_APPLIED_BIT] = applied_marks.pop_front();
+                end
+              end
               if (head_data[k] !== expected[0]) begin
                 error($sformatf("queue word %h, expected %h", head_data[k], expected[0]));
               end
@@ -312,6 +435,12 @@
       line_phase[line] = 0;
     end
     credits          = 0;
+    keep_next        = '0;
+    keep_applied     = 0;
+    keep_refused     = 0;
+    overflows        = 0;
+    overflow_allowed = 0;
+    popping          = 1;
     home_error_total = 0;
     link_error_total = 0;
     pushes_seen      = 0;
@@ -338,6 +467,35 @@
     end
   endtask
 
+  // Report resends from link transmit and let the report settle
+  task automatic report_resend(input logic [3:0] keeps);
+    @(posedge link_clk);
+    #1;
+    keep_next = keeps;
+    repeat (3) @(posedge link_clk);
+  endtask
+
+  // Send one flit and measure when the first level rises after its sampling edge
+  task automatic send_timed(input logic [FLIT_W-1:0] flit);
+    logic [3:0] levels_before;
+    int         sampled;
+    levels_before = keep_ack_level;
+    @(posedge link_clk);
+    #1;
+    flit_todo.push_back(flit);
+    @(posedge link_clk);
+    #1;
+    sampled = link_cycle;
+    keep_rise_delay = -1;
+    for (int n = 0; n < 10; n++) begin
+      @(posedge link_clk);
+      #2;
+      if ((keep_rise_delay < 0) && ((keep_ack_level & ~levels_before) != 0)) begin
+        keep_rise_delay = link_cycle - sampled;
+      end
+    end
+  endtask
+
   logic [FLIT_W-1:0] flit;
   logic [BEAT_W-1:0] beat;
   int                write_before;
@@ -472,13 +630,134 @@
     end
     finish_phase("queue written 2 link cycles after the sampling edge");
 
+    // Kept answers' acknowledgements
+    $display("CopyBackAcks of kept answers");
+    reset_all();
+    send({{(FLIT_W-4){1'b0}}, MSG_SESSION_ACK});
+    credits = RXQ_DEPTH;
+
+    // Before its resend is reported an acknowledgement applies nothing
+    flit = '0;
+    flit[SLOT_W*0 +: SLOT_W] = keep_ack_slot(0);
+    expected.push_back(queue_word(flit[SLOT_W*0 +: SLOT_W]));
+    send(flit);
+    if (keep_applied != 0 || keep_ack_level != 4'b0000) begin
+      error("acknowledgement applied before the resend was reported");
+    end
+
+    // The first of two in one flit applies, the second and another tag do not
+    report_resend(4'b0001);
+    flit = '0;
+    flit[SLOT_W*1 +: SLOT_W] = keep_ack_slot(0);
+    flit[SLOT_W*2 +: SLOT_W] = keep_ack_slot(1);
+    flit[SLOT_W*3 +: SLOT_W] = keep_ack_slot(0);
+    for (int n = 1; n < 4; n++) begin
+      expected.push_back(queue_word(flit[SLOT_W*n +: SLOT_W]));
+    end
+    send_timed(flit);
+    $display("  level of keep tag 124 rose %0d link cycles after the sampling edge", keep_rise_delay);
+    if (keep_rise_delay != 3) begin
+      error($sformatf("level rose %0d link cycles after the sampling edge, expected 3", keep_rise_delay));
+    end
+    if (keep_applied != 1 || keep_ack_level != 4'b0001) begin
+      error("the first acknowledgement of keep tag 124 was not applied alone");
+    end
+
+    // A new resend lowers the level until its own acknowledgement
+    report_resend(4'b0001);
+    if (keep_ack_level != 4'b0000) begin
+      error("level of keep tag 124 still high after a new resend");
+    end
+    flit = '0;
+    flit[SLOT_W*2 +: SLOT_W] = keep_ack_slot(0);
+    expected.push_back(queue_word(flit[SLOT_W*2 +: SLOT_W]));
+    send(flit);
+    if (keep_applied != 2 || keep_ack_level != 4'b0001) begin
+      error("acknowledgement of the second resend of keep tag 124 not applied");
+    end
+
+    // Sampled on the edge that takes the report it applies, one edge before not
+    @(posedge link_clk);
+    #1;
+    flit = '0;
+    flit[SLOT_W*0 +: SLOT_W] = keep_ack_slot(2);
+    expected.push_back(queue_word(flit[SLOT_W*0 +: SLOT_W]));
+    flit_todo.push_back(flit);
+    keep_next = 4'b0100;
+    wait (flit_todo.size() == 0);
+    repeat (6) @(posedge link_clk);
+    @(posedge link_clk);
+    #1;
+    flit = '0;
+    flit[SLOT_W*3 +: SLOT_W] = keep_ack_slot(3);
+    expected.push_back(queue_word(flit[SLOT_W*3 +: SLOT_W]));
+    flit_todo.push_back(flit);
+    @(negedge link_clk);
+    #1;
+    keep_next = 4'b1000;
+    repeat (8) @(posedge link_clk);
+    if (keep_applied != 3 || keep_ack_level != 4'b0101) begin
+      error($sformatf("levels %b after acknowledgements on and before the report's edge, expected 0101", keep_ack_level));
+    end
+
+    // A link reset lowers every level and forgets every report
+    repeat (20) @(posedge agent_clk);
+    reset_all();
+    if (keep_ack_level != 4'b0000) begin
+      error("levels high after a link reset");
+    end
+    send({{(FLIT_W-4){1'b0}}, MSG_SESSION_ACK});
+    credits = RXQ_DEPTH;
+    flit = '0;
+    flit[SLOT_W*0 +: SLOT_W] = keep_ack_slot(0);
+    flit[SLOT_W*1 +: SLOT_W] = keep_ack_slot(2);
+    for (int n = 0; n < 2; n++) begin
+      expected.push_back(queue_word(flit[SLOT_W*n +: SLOT_W]));
+    end
+    send(flit);
+    if (keep_applied != 0) begin
+      error("acknowledgement applied to a resend reported before the link reset");
+    end
+
+    // An acknowledgement that the full queue drops raises nothing
+    repeat (40) @(posedge agent_clk);
+    popping          = 0;
+    overflow_allowed = 1;
+    for (int f = 0; f < RXQ_DEPTH / 4; f++) begin
+      flit = '0;
+      for (int n = 0; n < 4; n++) begin
+        flit[SLOT_W*n +: SLOT_W] = slot_message(MSG_SNOOP);
+        expected.push_back(queue_word(flit[SLOT_W*n +: SLOT_W]));
+      end
+      flit_todo.push_back(flit);
+    end
+    wait (flit_todo.size() == 0);
+    repeat (6) @(posedge link_clk);
+    report_resend(4'b0010);
+    flit = '0;
+    flit[SLOT_W*0 +: SLOT_W] = keep_ack_slot(1);
+    send(flit);
+    if (overflows == 0) begin
+      error("the queue did not drop the acknowledgement");
+    end
+    if (keep_ack_level != 4'b0000) begin
+      error("level raised by an acknowledgement that the queue dropped");
+    end
+    popping = 1;
+    repeat (200) @(posedge agent_clk);
+    if (expected.size() != 0) begin
+      error($sformatf("%0d queue words not seen", expected.size()));
+    end
+    finish_phase("kept answers' CopyBackAcks applied once after the resend, marked in the queue, level after 3 link cycles");
+
     // Random traffic within credits
     $display("random CopyBackAck, Snoop and ReadData traffic");
     for (int round = 0; round < 3; round++) begin
       reset_all();
       send({{(FLIT_W-4){1'b0}}, MSG_SESSION_ACK});
-      credits    = RXQ_DEPTH;
-      traffic_on = 1;
+      credits      = RXQ_DEPTH;
+      keep_percent = 25;
+      traffic_on   = 1;
       repeat (6000) @(posedge link_clk);
       traffic_on = 0;
       repeat (400) @(posedge agent_clk);
@@ -491,8 +770,17 @@
       if (credits != RXQ_DEPTH) begin
         error($sformatf("credits %0d after drain", credits));
       end
-      finish_phase($sformatf("random traffic round %0d: %0d queue words, %0d lines read back", round, pushes_seen, lines_checked));
+      if (applied_marks.size() != 0) begin
+        error($sformatf("%0d CopyBackAcks taken but never seen in the queue", applied_marks.size()));
+      end
+      if (keep_applied == 0 || keep_refused == 0) begin
+        error($sformatf("%0d kept answers' acknowledgements applied and %0d refused, expected some of each",
+                        keep_applied, keep_refused));
+      end
+      finish_phase($sformatf("random traffic round %0d: %0d queue words, %0d lines read back, %0d of %0d keep-tag acknowledgements applied",
+                             round, pushes_seen, lines_checked, keep_applied, keep_applied + keep_refused));
     end
+    keep_percent = 0;
 
     $display("tb_link_rx: %0d passed, %0d failed", passed, failed);
     $finish;
diff -ruN '--exclude=build' a/tests/units/tb_link_tx.sv b/tests/units/tb_link_tx.sv
--- a/tests/units/tb_link_tx.sv	2026-12-24 15:41:01.480185741 +0000
+++ b/tests/units/tb_link_tx.sv	2026-12-24 15:41:59.253107984 +0000
@@ -92,7 +92,8 @@
     .lnk_tx_valid    (lnk_tx_valid),
     .lnk_tx_ready    (lnk_tx_ready),
     .lnk_tx_flit     (lnk_tx_flit),
-    .pairs_sent_gray (pairs_sent_gray)
+    .pairs_sent_gray (pairs_sent_gray),
+    .keep_sent       (keep_sent)
   );
 
   // Check the count of pairs that left the pins
@@ -121,6 +122,34 @@
     pairs_gray_before = pairs_sent_gray;
   end
 
+  // Check the reports of kept answers' resent headers
+  // keep_sent[k] is high for exactly the cycle after the edge on which the
+  // pins passed beat 0 of a CopyBack with tag 124 + k, and low otherwise.
+  localparam int KEEP_BASE = BUFFER_LINES - 4;
+
+  logic [3:0] keep_sent;
+  logic [3:0] keep_sent_expected = '0;
+  int         keep_reports [4];
+  int         keep_headers_held;
+
+  always @(posedge link_clk) begin
+    logic [TAG_W-1:0] tag;
+    if (link_rst_n && (keep_sent !== keep_sent_expected)) begin
+      error($sformatf("keep_sent %b, expected %b", keep_sent, keep_sent_expected));
+    end
+    keep_sent_expected = '0;
+    tag = lnk_tx_flit[HDR_TAG_LSB +: TAG_W];
+    if (link_rst_n && lnk_tx_valid && (lnk_tx_flit[3:0] == MSG_COPY_BACK) && !lnk_tx_flit[HDR_BEAT_BIT] &&
+        (int'(tag) >= KEEP_BASE) && (int'(tag) < BUFFER_LINES)) begin
+      if (lnk_tx_ready) begin
+        keep_sent_expected[int'(tag) - KEEP_BASE] = 1'b1;
+        keep_reports[int'(tag) - KEEP_BASE]++;
+      end else begin
+        keep_headers_held++;
+      end
+    end
+  end
+
   // Stop a run that hangs
   initial begin
     #(400_000_000);
@@ -182,6 +211,20 @@
     sequence_number++;
   endtask
 
+  task automatic add_pair_as(input logic [3:0] kind, input logic [TAG_W-1:0] tag, input logic resend);
+    logic [FLIT_W-1:0] flit;
+    for (int beat = 0; beat < 2; beat++) begin
+      for (int word = 0; word < FLIT_W / 32; word++) begin
+        flit[32*word +: 32] = $urandom;
+      end
+      flit[HDR_TYPE_LSB +: 4]    = kind;
+      flit[HDR_BEAT_BIT]         = 1'(beat);
+      flit[HDR_RESEND_BIT]       = resend;
+      flit[HDR_TAG_LSB +: TAG_W] = tag;
+      data_todo.push_back(flit);
+    end
+  endtask
+
   always @(negedge agent_clk) begin
     message_push_valid <= agent_rst_n && (message_todo.size() != 0);
     data_push_valid    <= agent_rst_n && (data_todo.size() != 0);
@@ -350,6 +393,8 @@
     released_total   = 0;
     max_message_wait = 0;
     second_expected  = 0;
+    keep_reports     = '{0, 0, 0, 0};
+    keep_headers_held = 0;
     held_valid       = 0;
     @(posedge agent_clk);
     agent_rst_n = 1'b1;
@@ -583,6 +628,36 @@
     finish_phase($sformatf("workload sustained with credit returns, lnk_tx_ready high %0d%%", variant ? 95 : 100));
     end
 
+    // Kept answers' resent headers
+    // Only beat 0 of a CopyBack with tag 124 to 127 is reported, once, on
+    // the edge after the pins pass it, and not while lnk_tx_ready holds it.
+    $display("reports of kept answers' resent headers");
+    reset_all();
+    open_session();
+    add_pair_as(MSG_COPY_BACK, 8'(KEEP_BASE), 1'b1);
+    add_pair_as(MSG_SNOOP_RESP_DATA, 8'(KEEP_BASE + 1), 1'b0);
+    add_pair_as(MSG_COPY_BACK, 8'(KEEP_BASE - 1), 1'b1);
+    add_pair_as(MSG_COPY_BACK, 8'(BUFFER_LINES), 1'b1);
+    add_pair_as(MSG_COPY_BACK, 8'(KEEP_BASE + 2), 1'b1);
+    wait_idle();
+    ready_percent = 0;
+    add_pair_as(MSG_COPY_BACK, 8'(KEEP_BASE + 3), 1'b1);
+    repeat (40) @(posedge link_clk);
+    if (keep_reports[3] != 0) begin
+      error("header of keep tag 127 reported while lnk_tx_ready held it");
+    end
+    if (keep_headers_held == 0) begin
+      error("header of keep tag 127 was never held at the pins");
+    end
+    ready_percent = 100;
+    wait_idle();
+    $display("  reports by keep tag %0d %0d %0d %0d, header held %0d cycles", keep_reports[0], keep_reports[1],
+             keep_reports[2], keep_reports[3], keep_headers_held);
+    if (keep_reports != '{1, 0, 1, 1}) begin
+      error("expected one report each for keep tags 124, 126 and 127, and none for 125");
+    end
+    finish_phase("kept answers' resent headers reported once, on the edge after they leave");
+
     $display("tb_link_tx: %0d passed, %0d failed", passed, failed);
     $finish;
   end
