diff -Naur a/model/Makefile b/model/Makefile
--- a/model/Makefile
+++ b/model/Makefile
@@ -28,15 +28,21 @@
 BUILT_RUNS := \
   built_one_line built_two_lines built_between built_park_full
 
-.PHONY: all message pipeline built summary clean
+KEEP_RUNS := \
+  message_keep_full message_keep_fix_a message_keep_fix_a_ack_slot \
+  message_keep_fix_ab message_keep_fix_ab_acks_first message_keep_fix_ab_ack_slot \
+  message_keep_agent_reset message_keep_two_resets message_keep_resets
+
+.PHONY: all message pipeline built keep summary clean
 .NOTPARALLEL:
 
-all: message pipeline built
+all: message pipeline built keep
 	@$(MAKE) --no-print-directory summary
 
 message: $(MESSAGE_RUNS)
 pipeline: $(PIPELINE_RUNS)
 built: $(BUILT_RUNS)
+keep: $(KEEP_RUNS)
 
 # Message model: two lines without link resets, one line with two resets
 $(eval $(call run,message_collide,message.m pass LINK_RESETS=0))
@@ -76,10 +82,29 @@
 $(eval $(call run,built_between,pipeline_built.m pass TABLE_DEPTH=1 STALLS=0 COPYBACKS=false BREAK_BEAT_RULE=true))
 $(eval $(call run,built_park_full,pipeline_built.m "fail:deadlock" TABLE_DEPTH=1 STALLS=0 COPYBACKS=false BREAK_BEAT_RULE=true RELEASE_ON_STOP=false))
 
+# Keep lines after a link reset: two lines with one keep line, one table
+# entry, one tag and one place in front of R1, under the rules of release 1.0
+# and with each part of the change (EARLY_KEPT_ACK is fix A,
+# KEPT_ANSWERS_FIRST fix B, HOME_ACK_SLOT the home rule H-ack). Repeated
+# link resets and the agent reset are checked with one line, and with two
+# lines without the second requester's writes.
+KEEP_SIZE := LINES=2 TAGS=1 REQUEST_DEPTH=1 QUEUE_SLOTS=2 KEEP_LINES=1 SNOOP_TABLE=1 CLEAN_DROPS=false
+FIX_A := EARLY_KEPT_ACK=true
+FIX_AB := EARLY_KEPT_ACK=true KEPT_ANSWERS_FIRST=true
+$(eval $(call run,message_keep_full,message.m "fail:deadlock" $(KEEP_SIZE)))
+$(eval $(call run,message_keep_fix_a,message.m "fail:deadlock" $(KEEP_SIZE) $(FIX_A)))
+$(eval $(call run,message_keep_fix_a_ack_slot,message.m "fail:deadlock" $(KEEP_SIZE) $(FIX_A) HOME_ACK_SLOT=true))
+$(eval $(call run,message_keep_fix_ab,message.m "fail:deadlock" $(KEEP_SIZE) $(FIX_AB)))
+$(eval $(call run,message_keep_fix_ab_acks_first,message.m "fail:deadlock" $(KEEP_SIZE) $(FIX_AB) HOME_ACKS_FIRST=true))
+$(eval $(call run,message_keep_fix_ab_ack_slot,message.m pass $(KEEP_SIZE) $(FIX_AB) HOME_ACK_SLOT=true))
+$(eval $(call run,message_keep_agent_reset,message.m pass $(KEEP_SIZE) AGENT_RESETS=1 REQUESTER_WRITES=false $(FIX_AB) HOME_ACK_SLOT=true))
+$(eval $(call run,message_keep_two_resets,message.m pass $(KEEP_SIZE) LINK_RESETS=2 REQUESTER_WRITES=false $(FIX_AB) HOME_ACK_SLOT=true))
+$(eval $(call run,message_keep_resets,message.m pass LINES=1 QUEUE_SLOTS=2 KEEP_LINES=1 SNOOP_TABLE=1 LINK_RESETS=3 AGENT_RESETS=1 $(FIX_AB) HOME_ACK_SLOT=true))
+
 # Results of every run; a run that did not finish counts as failed
 summary:
 	@printf '%-28s %-5s %10s %8s  %s\n' run result states seconds outcome
-	@status=0; for run in $(MESSAGE_RUNS) $(PIPELINE_RUNS) $(BUILT_RUNS); do \
+	@status=0; for run in $(MESSAGE_RUNS) $(PIPELINE_RUNS) $(BUILT_RUNS) $(KEEP_RUNS); do \
 	  if [ -f $(BUILD)/$$run.result ]; then \
 	    IFS='	' read -r name result states seconds outcome < $(BUILD)/$$run.result; \
 	  else \
diff -Naur a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -25,8 +25,9 @@
 the verifier and its log into ``build/model/``. The C is compiled with
 ``-O2 -mcx16``. ``THREADS`` (default 8) sets the verifier's threads and
 ``LIMIT`` (default 300 s) the time limit of each check. You can run one
-configuration by name, for example ``make -C model pipeline_two_lines``, and
-the built model's runs alone with ``make -C model built``.
+configuration by name, for example ``make -C model pipeline_two_lines``, the
+built model's runs alone with ``make -C model built``, and the keep-line runs
+with ``make -C model keep``.
 
 A run that should pass fails on any error, on a cover that is not reached, on
 the time limit and on a verifier that does not build. A variant run removes
@@ -62,32 +63,33 @@
 Data are tracked as fresh or stale. A write makes every other copy of the
 line stale (memory, caches, messages, buffer lines, kept answers).
 
-========================  ======================================================
-Property                  Check
-========================  ======================================================
-never two owners          no line is unique or dirty in both caches
-no sharer beside an owner no line is unique or dirty in one cache and valid in
-                          the other
-newest value kept         some copy of every line is fresh
-reads                     every read, by the L2 or the second requester, returns
-                          a fresh line
-unexpected messages       every message that its receiver does not expect is an
-                          assertion (for example CopyBackAck for an entry that
-                          is not a pending copy-back, a second snoop for a line,
-                          a read and a copy-back of one line open at the home)
-order                     the home never holds two requests of ours for one line
-deadlock                  at any point, when the L2 and the second requester
-                          stop starting work, every transaction completes and
-                          the model reaches an idle state
-========================  ======================================================
+=========================  ======================================================
+Property                   Check
+=========================  ======================================================
+never two owners           no line is unique or dirty in both caches
+no sharer beside an owner  no line is unique or dirty in one cache and valid in
+                           the other
+newest value kept          some copy of every line is fresh
+reads                      every read, by the L2 or the second requester, returns
+                           a fresh line
+unexpected messages        every message that its receiver does not expect is an
+                           assertion (for example CopyBackAck for an entry that
+                           is not a pending copy-back, a second snoop for a line,
+                           a read and a copy-back of one line open at the home)
+order                      the home never holds two requests of ours for one line
+deadlock                   at any point, when the L2 and the second requester
+                           stop starting work, every transaction completes and
+                           the model reaches an idle state
+=========================  ======================================================
 
 The run ``message_collide`` has two lines, two tags, one read credit, one
 copy-back credit, two receive-queue slots and no link reset.
 ``message_reset`` has one line and up to two link resets. The model leaves
 out:
 
-* link resets with two lines (about 113 million states with one reset and
-  one receive-queue slot, 14 minutes on four threads),
+* link resets with two lines, except in the keep-line runs below (about 113
+  million states with one reset and one receive-queue slot, 14 minutes on
+  four threads),
 * data values beyond fresh and stale, the second beat of a CopyBack or
   SnoopRespData (each is one message, and the home drops a partial one
   as if it had not arrived), and the link delay (a message the home sends is
@@ -96,7 +98,8 @@
   drops their effect at SessionStart),
 * the second requester's own protocol (the home serves it in one step, except
   for the snoop to this agent),
-* the tracker cap, registers, error counters and the agent reset.
+* the tracker cap, registers and error counters, and the agent reset except
+  in the keep-line runs.
 
 Pipeline model
 --------------
@@ -239,42 +242,184 @@
                     must deadlock
 ==================  ==========================================================
 
+Keep lines after a link reset
+-----------------------------
+
+The message model can also bound the keep lines and the outstanding-snoop
+table, so that it reaches the hang of the bench run keep_full. Each bound is
+off (0) unless a run sets it, and the rules of the change to it are off in
+release 1.0.
+
+==================  ==========================================================
+Constant            Model
+==================  ==========================================================
+KEEP_LINES          An answer with the L2's data holds a keep line while it is
+                    on its way to the home. After a link reset a kept answer
+                    holds its line until its CopyBackAck is taken. The L2's
+                    next answer with data waits while every line is in use,
+                    and so do the answers behind it.
+SNOOP_TABLE         Snoops on their way to the L2, answers not yet taken and
+                    parked snoops hold table entries. A snoop at the head of
+                    the receive queue waits while the table is full, and the
+                    queue waits with it.
+AGENT_RESETS        An agent reset clears the agent, the L2 and the link side
+                    and starts a new session. The L2's dirty lines are lost
+                    with it, so memory becomes the newest value of a line
+                    that has no fresh copy left.
+EARLY_KEPT_ACK      Fix A. Link receive takes the CopyBackAck of a kept
+                    answer at once, which frees the keep line and returns the
+                    copy-back credit. Its copy in the receive queue then only
+                    returns the slot.
+KEPT_ANSWERS_FIRST  Fix B. While a kept answer waits to be sent or
+                    acknowledged, or an answer to a snoop of the old session
+                    is still at the L2, a tracker copy-back, new or resent,
+                    does not take the last copy-back credit.
+HOME_ACK_SLOT       Home rule H-ack. The home sends a snoop or a ReadData
+                    beat 1 only while it holds at least two slot credits.
+HOME_ACKS_FIRST     A home that sends every CopyBackAck that it owes before
+                    any snoop or beat 1, which the 1.0 home rules allow.
+==================  ==========================================================
+
+Answers held for a copy-back in front of R1 are left out of the table count.
+The RTL holds at most three of them in eight entries, while a single held
+answer fills a table of one entry. Counted, they deadlock the model on a case
+that the RTL cannot reach, as a run that counted them showed.
+
+The keep line and the table fill together at two lines, one keep line and
+one table entry. At one line the L2 has no dirty line left while its only
+answer with data is kept. The two-line runs also have one tag, one place in
+front of R1, one read and one copy-back credit, two receive-queue slots and
+one link reset, and the L2 and the second requester do not drop clean lines
+silently (``CLEAN_DROPS``). Repeated link resets and the agent reset are
+checked in ``message_keep_resets`` at one line, and at two lines without the
+second requester's writes in ``message_keep_agent_reset`` (one link reset and
+one agent reset) and ``message_keep_two_resets`` (two link resets).
+``message_keep_resets`` does not reach the cover of an answer that waits for
+a keep line, which needs two lines.
+
+=================================  =========================================
+Run                                Rules
+=================================  =========================================
+message_keep_full                  release 1.0; must deadlock
+message_keep_fix_a                 fix A; must deadlock
+message_keep_fix_a_ack_slot        fix A and H-ack; must deadlock
+message_keep_fix_ab                fix A and B; must deadlock
+message_keep_fix_ab_acks_first     fix A and B, a home that sends its
+                                   CopyBackAcks first; must deadlock
+message_keep_fix_ab_ack_slot       fix A and B and H-ack; must pass
+message_keep_agent_reset           as above with an agent reset
+message_keep_two_resets            as above with two link resets
+message_keep_resets                as above at one line, three link resets
+                                   and an agent reset
+=================================  =========================================
+
+With the 1.0 rules the answer with data of line 1 is kept across the link
+reset and sent again. The old session's snoop of line 0 is still at the L2,
+and its answer with data waits for the keep line and fills the table. The
+home sends the snoop of line 0 again and then the CopyBackAck of the kept
+answer, and the snoop at the head of the queue waits for a table entry. That
+is the keep_full hang at its smallest size. The answer to a snoop of the new
+session can take the place of the old one, and other runs ended in that
+form.
+
+With fix A and B the home spends both slot credits on the two snoops that it
+sends again after SessionAck, while the answer with data to the old
+session's snoop of line 0 waits for the keep line of line 1. It then owes
+the kept answer's CopyBackAck and has no credit for it, and the queue holds
+only snoops, so fix A has nothing to act on. A home that sends the
+CopyBackAcks that it owes first does the same, since it can spend its
+credits before it takes the kept answer's CopyBack. The 1.0 home rules allow
+both homes.
+
+With fix A and H-ack but without B, the L2 answers a snoop of line 1 with
+data while it has raised fab_req_valid for a copy-back of that line. The
+answer waits for the keep line, which the kept answer of line 0 holds until
+it is sent. The copy-back then takes the only copy-back credit, the home
+sends the snoop of line 0 again and the copy-back's CopyBackAck, and the ack
+waits in the queue behind the snoop while the kept answer waits for the
+credit.
+
+With fix A alone the model can end in either of the last two deadlocks, and
+its threads decide which one it reports. The kept trace has the second.
+
+With fix A and B and H-ack every check passes. Decisions 16 to 18 below give
+the rules that follow.
+
+The model leaves out, beyond what the message model leaves out:
+
+* the race between the two paths of a kept answer's CopyBackAck. The model
+  takes the early effect in the step in which the home sends the ack, so the
+  queued copy always comes second. In the proposed logic the toggle and the
+  queued copy cross on separate paths, and either can reach the agent
+  first. If the queued copy comes first, it must count as the
+  acknowledgement and the toggle that follows must have no effect.
+  Otherwise a late toggle can free a keep line that was freed and then
+  taken by another kept answer, before that answer's own CopyBackAck.
+* the clean drops in every two-line run, and the second requester's writes
+  in the two-line runs with an agent reset or two link resets. Each was
+  checked once on two threads with the rules of
+  ``message_keep_fix_ab_ack_slot`` and passed, too close to the time limit
+  for a standing run. With the clean drops and the writes and one link
+  reset the check took 290 s and 24,547,982 states. With the writes and
+  without the clean drops it took 244 s and 20,099,746 states after an
+  added agent reset, and 287 s and 21,471,952 states with two link resets.
+* two lines with two link resets and an agent reset together. That check,
+  with the clean drops and without the writes, was stopped after 281 s on
+  two threads, with 22 million states explored and 1.2 million still queued.
+* more than one keep line, table entry or tag, and the keep lines' own tags
+  (a kept answer is named by its line).
+* the two transmit FIFOs. Every message toward the home takes one path in
+  order, so the model cannot show an answer in the message FIFO passing a
+  kept answer's resend in the data FIFO.
+
 Results
 -------
 
 Run on this machine with 8 threads; the time is the check alone, the
 compile takes 10 to 20 s more.
 
-===========================  ==========  ======  =======================================
-Run                          States      Time    Result
-===========================  ==========  ======  =======================================
-message_collide              15,981,120  61 s    pass
-message_reset                   185,196  1 s     pass
-message_no_last_beat_rule        25,036  2 s     never two owners
-message_cancel_resend            16,474  0 s     newest value lost
-message_drop_answers             13,501  0 s     newest value lost
-message_read_before_kept         59,953  0 s     read and copy-back of one line at the home
-message_guard_resend_only         4,816  0 s     newest value lost
-message_hold_in_order           424,658  1 s     deadlock
-message_replace_retired          10,091  0 s     answer read from a reused buffer line
-pipeline_one_line                 4,104  0 s     pass
-pipeline_two_lines            2,872,534  167 s   pass
-pipeline_two_lines_read_held  2,805,762  162 s   pass
-pipeline_earlier_rule             1,551  0 s     home serves stale data
-pipeline_park_in_s2                 686  0 s     parked snoop lost
-pipeline_no_replace               1,283  0 s     home serves stale data
-pipeline_hold_every_request      27,618  1 s     deadlock
-pipeline_r1_blind_to_r2         360,718  14 s    double allocation
-pipeline_r1_hit_waits         3,046,714  141 s   deadlock
-built_one_line                    7,749  1 s     pass
-built_two_lines               1,276,650  126 s   pass
-built_between                 1,343,091  126 s   pass
-built_park_full                  67,951  4 s     deadlock
-===========================  ==========  ======  =======================================
+==============================  ==========  ======  =======================================
+Run                             States      Time    Result
+==============================  ==========  ======  =======================================
+message_collide                 15,981,120  61 s    pass
+message_reset                      185,196  1 s     pass
+message_no_last_beat_rule           25,036  2 s     never two owners
+message_cancel_resend               16,474  0 s     newest value lost
+message_drop_answers                13,501  0 s     newest value lost
+message_read_before_kept            59,953  0 s     read and copy-back of one line at the home
+message_guard_resend_only            4,816  0 s     newest value lost
+message_hold_in_order              424,658  1 s     deadlock
+message_replace_retired             10,091  0 s     answer read from a reused buffer line
+pipeline_one_line                    4,104  0 s     pass
+pipeline_two_lines               2,872,534  167 s   pass
+pipeline_two_lines_read_held     2,805,762  162 s   pass
+pipeline_earlier_rule                1,551  0 s     home serves stale data
+pipeline_park_in_s2                    686  0 s     parked snoop lost
+pipeline_no_replace                  1,283  0 s     home serves stale data
+pipeline_hold_every_request         27,618  1 s     deadlock
+pipeline_r1_blind_to_r2            360,718  14 s    double allocation
+pipeline_r1_hit_waits            3,046,714  141 s   deadlock
+built_one_line                       7,749  1 s     pass
+built_two_lines                  1,276,650  126 s   pass
+built_between                    1,343,091  126 s   pass
+built_park_full                     67,951  4 s     deadlock
+message_keep_full                5,570,377  57 s    deadlock
+message_keep_fix_a               4,215,497  44 s    deadlock
+message_keep_fix_a_ack_slot      5,698,855  63 s    deadlock
+message_keep_fix_ab              7,552,291  81 s    deadlock
+message_keep_fix_ab_acks_first   8,941,258  98 s    deadlock
+message_keep_fix_ab_ack_slot     9,599,382  104 s   pass
+message_keep_agent_reset        15,735,428  177 s   pass
+message_keep_two_resets         16,444,924  188 s   pass
+message_keep_resets                369,420  4 s     pass
+==============================  ==========  ======  =======================================
 
 The state counts of failing runs are those explored up to the first error,
 and vary from run to run. The built runs used 3 threads, with the built
 model of commit eaa90c9, which holds the fix of commit 22ddb5e.
+The keep-line runs used 2 threads on two cores (``make -C model THREADS=2
+keep``), on the model of release 1.0 with the model patch of the ECO
+applied.
 
 Decisions for the specification
 -------------------------------
@@ -358,6 +503,31 @@
     forwarded answer; the message FIFO's to R2, then a forwarded answer.
 15. The outstanding-snoop table takes a snoop when it moves from S2 into S3.
     While the table is full, S2 holds its snoop and fab_snp_valid stays low.
+16. The CopyBackAck of a kept answer takes effect when link receive takes it,
+    whatever stands ahead of it in the receive queue (fix A). With the 1.0
+    rules it waits behind a snoop that waits for a table entry, while the
+    table waits for the keep line that the ack frees (``message_keep_full``).
+17. While a kept answer may still arise or waits to be sent or acknowledged,
+    a tracker copy-back does not take the last copy-back credit (fix B).
+    Without it a copy-back takes the credit that an unsent kept answer needs,
+    and its own CopyBackAck waits in the queue behind the snoop
+    (``message_keep_fix_a_ack_slot``).
+18. The home sends a snoop or a ReadData beat 1 only while it holds at least
+    two slot credits (H-ack), so that a slot is always left for a
+    CopyBackAck. This is a new home rule. Without it the home can spend every
+    credit on snoops while it owes a kept answer's CopyBackAck, or before it
+    takes that answer's CopyBack, and is then left with no credit for the ack
+    (``message_keep_fix_ab``, ``message_keep_fix_ab_acks_first``). No rule of the agent with bounded
+    keep lines and a bounded table removes this case. Once the home holds no
+    credit, only a pop can return one. The snoop at the head needs a table
+    entry, the table is held by snoops whose answers wait in the L2's order
+    for a keep line, and a keep line comes back only with a CopyBackAck.
+    Freeing a keep line as soon as its resend has left link transmit does not
+    help, because the next kept answer needs a copy-back credit to be sent,
+    and that credit also comes back only with a CopyBackAck. The home can
+    snoop as many lines as it likes, so a larger table, more keep lines or
+    slots held back by the agent only move the point at which the queue
+    fills. This argument comes from the traces and was not modelled further.
 
 The home in the pipeline model serves a read of a line only while no snoop of
 that line is outstanding, and the L2 answers from its state at the fab_snp
@@ -450,6 +620,26 @@
   parked snoop let through ahead of its read, and every read and snoop to
   complete (bench run park_full).
 
+``message_keep_full``
+  The bench run keep_full. Expect every kept answer's CopyBackAck to free its
+  keep line while the snoop ahead of it waits for a table entry, and every
+  snoop and answer to complete.
+
+``message_keep_fix_ab``
+  Home model assertion: no Snoop or ReadData beat 1 while the home holds
+  fewer than two slot credits. Agent test: after a link reset with an answer
+  with data kept, let the home send every snoop that it sends again before it
+  takes the kept answer's CopyBack. Expect the CopyBackAck to be sent on the
+  credit that the home kept, and every snoop to complete.
+
+``message_keep_fix_a_ack_slot``
+  COPYBACK_CREDITS = 1. Keep an answer with data of line A across a link
+  reset. In the new session the L2 raises fab_req_valid for a copy-back of
+  line B and answers a snoop of B with data before it hands the copy-back
+  over. The home then sends the snoop of A again and the copy-back's
+  CopyBackAck. Expect the kept answer of A to be sent first and every
+  transaction to complete.
+
 Parked snoop (checked, no fault found)
   A snoop parked on a read of A with fab_rdat_ready held low for a long time,
   while the home sends CopyBackAcks and read-dones of other lines. Expect
diff -Naur a/model/message.m b/model/message.m
--- a/model/message.m
+++ b/model/message.m
@@ -9,6 +9,11 @@
   REQUEST_DEPTH: 2;
   TX_DEPTH: 6;
   LINK_RESETS: 1;
+  AGENT_RESETS: 0;
+  KEEP_LINES: 0;
+  SNOOP_TABLE: 0;
+  REQUESTER_WRITES: true;
+  CLEAN_DROPS: true;
   ANSWERS: (LINK_RESETS + 1) * LINES;
 
   -- Rules under test. Each variant in the Makefile flips one of them.
@@ -20,6 +25,12 @@
   REPLACE_ONLY_PENDING: true;
   WAIT_FOR_OLD_ANSWERS: true;
 
+  -- Changes for keep lines that wait behind snoops, off in release 1.0
+  EARLY_KEPT_ACK: false;
+  KEPT_ANSWERS_FIRST: false;
+  HOME_ACK_SLOT: false;
+  HOME_ACKS_FIRST: false;
+
 type
   Line: scalarset(LINES);
   Tag: scalarset(TAGS);
@@ -56,6 +67,7 @@
     kind: QueueKind;
     tag: Tag;
     retained: boolean;
+    early: boolean;
     line: Line;
     inv: boolean;
     grant: Grant;
@@ -161,6 +173,7 @@
   freed_slots: 0..QUEUE_SLOTS;
   session: Session;
   resets_left: 0..LINK_RESETS;
+  agent_resets_left: 0..AGENT_RESETS;
   home_errors: boolean;
   draining: boolean;
 
@@ -359,6 +372,50 @@
          | (exists t: Tag do entry[t].state != Free & entry[t].parked & entry[t].line = l end);
 end;
 
+-- Keep lines hold the L2's answers with data until they leave link
+-- transmit, and kept answers until their CopyBackAck.
+function KeepLineFree(): boolean;
+var used: 0..LINES + TX_DEPTH;
+begin
+  if KEEP_LINES = 0 then return true; end;
+  used := 0;
+  for l: Line do
+    if retained[l].valid then used := used + 1; end;
+  end;
+  for i: 0..TX_DEPTH-1 do
+    if i < tx_count & tx[i].kind = TxSnoopRespData & tx[i].from_l2 then used := used + 1; end;
+  end;
+  return used < KEEP_LINES;
+end;
+
+-- A kept answer may still arise or is waiting to be sent or acknowledged.
+function KeptPending(): boolean;
+begin
+  return (exists l: Line do retained[l].valid end)
+         | (exists i: 0..ANSWERS-1 do i < answer_count & answer[i].old end);
+end;
+
+function TrackerCopyBackCredit(): boolean;
+begin
+  if KEPT_ANSWERS_FIRST & KeptPending() then
+    return copyback_credits > 1;
+  end;
+  return copyback_credits > 0;
+end;
+
+function HomeOwesAck(): boolean;
+begin
+  return (exists t: Tag do ack_owed[t] end) | (exists l: Line do ack_owed_retained[l] end);
+end;
+
+-- Slot credits that the home may spend on a snoop or a read-done
+function HomeMaySpend(): boolean;
+begin
+  if HOME_ACKS_FIRST & HomeOwesAck() then return false; end;
+  if HOME_ACK_SLOT then return home_credits > 1; end;
+  return home_credits > 0;
+end;
+
 function TxHasCredit(): boolean;
 begin
   return exists i: 0..TX_DEPTH-1 do i < tx_count & tx[i].kind = TxCredit end;
@@ -378,6 +435,25 @@
   end;
 end;
 
+-- The outstanding-snoop table holds every snoop from S1 until the L2's
+-- answer to it is taken and forwarded, and every parked snoop. Answers held
+-- for a copy-back in front of R1 are left out of the count. The RTL holds at
+-- most three, well below its eight entries, and one held answer would fill a
+-- table of one entry by itself.
+function TableRoom(): boolean;
+var used: 0..LINES + ANSWERS + TAGS;
+begin
+  if SNOOP_TABLE = 0 then return true; end;
+  used := snoop_out_count;
+  for i: 0..ANSWERS-1 do
+    if i < answer_count & !AnswerHeld(i) then used := used + 1; end;
+  end;
+  for t: Tag do
+    if entry[t].state != Free & entry[t].state != CopyingBack & entry[t].parked then used := used + 1; end;
+  end;
+  return used < SNOOP_TABLE;
+end;
+
 -- Newest value bookkeeping. A write makes every other copy of the line stale.
 
 procedure MakeStale(l: Line);
@@ -515,6 +591,44 @@
   SendSessionStart();
 end;
 
+-- Agent reset, with the L2 and the link domain. The L2's dirty lines are
+-- lost with it, so memory becomes the newest value of a line that has no
+-- fresh copy left.
+procedure AgentReset();
+begin
+  for l: Line do
+    undefine l2[l];
+    l2[l].state := I;
+    l2[l].reading := false;
+    l2[l].evicting := false;
+    undefine retained[l];
+    retained[l].valid := false;
+  end;
+  for t: Tag do FreeEntry(t); end;
+  undefine request;
+  request_count := 0;
+  undefine read_return;
+  return_count := 0;
+  undefine queue;
+  queue_count := 0;
+  undefine snoop_out;
+  snoop_out_count := 0;
+  undefine answer;
+  answer_count := 0;
+  undefine tx;
+  tx_count := 0;
+  for l: Line do
+    if !FreshCopy(l) then home_line[l].memory := Fresh; end;
+  end;
+
+  read_credits := READ_CREDITS;
+  copyback_credits := COPYBACK_CREDITS;
+  freed_slots := 0;
+  session := SessionStarting;
+  link_up := false;
+  SendSessionStart();
+end;
+
 startstate "idle"
 begin
   undefine l2;
@@ -560,6 +674,7 @@
   freed_slots := 0;
   session := SessionOpen;
   resets_left := LINK_RESETS;
+  agent_resets_left := AGENT_RESETS;
   home_errors := false;
   draining := false;
   home_credits := QUEUE_SLOTS;
@@ -622,7 +737,7 @@
   end;
 
   rule "L2 drops a clean line"
-    !draining & (l2[l].state = S | l2[l].state = U) & !l2[l].evicting
+    !draining & CLEAN_DROPS & (l2[l].state = S | l2[l].state = U) & !l2[l].evicting
   ==>
   begin
     l2[l].state := I;
@@ -695,7 +810,7 @@
   rule "agent allocates"
     request_count > 0 & session = SessionOpen & entry[t].state = Free
     & !LineActive(request[0].line)
-    & (request[0].op = CopyBack -> copyback_credits > 0)
+    & (request[0].op = CopyBack -> TrackerCopyBackCredit())
     & (request[0].op != CopyBack -> read_credits > 0)
   ==>
   var
@@ -741,7 +856,7 @@
   end;
 
   rule "agent resends a copy-back"
-    entry[t].state = CopyingBack & entry[t].resend & session = SessionOpen & copyback_credits > 0
+    entry[t].state = CopyingBack & entry[t].resend & session = SessionOpen & TrackerCopyBackCredit()
   ==>
   begin
     entry[t].resend := false;
@@ -764,7 +879,7 @@
 -- Agent receive side (S1)
 
 rule "agent takes a queue message"
-  queue_count > 0
+  queue_count > 0 & (queue[0].kind = QueueSnoop -> TableRoom())
 ==>
 var
   word: QueueWord;
@@ -777,7 +892,9 @@
 
   switch word.kind
   case QueueAck:
-    if word.retained then
+    if word.retained & word.early then
+      -- skip, link receive has taken it
+    elsif word.retained then
       assert retained[word.line].valid & retained[word.line].sent "unexpected CopyBackAck";
       undefine retained[word.line];
       retained[word.line].valid := false;
@@ -799,7 +916,9 @@
       end;
       FreeEntry(word.tag);
     end;
-    copyback_credits := copyback_credits + 1;
+    if !(word.retained & word.early) then
+      copyback_credits := copyback_credits + 1;
+    end;
 
   case QueueReadDone:
     assert entry[word.tag].state = Reading & entry[word.tag].beat0 "unexpected read-done";
@@ -851,6 +970,7 @@
     & (!answer[n].old -> session = SessionOpen)
     & (!HOLD_BY_LINE -> n = 0)
     & (HOLD_BY_LINE -> forall k: 0..ANSWERS-1 do k < n -> AnswerHeld(k) end)
+    & (answer[n].data -> KeepLineFree())
   ==>
   var
     a: Answer;
@@ -894,6 +1014,14 @@
   LinkReset();
 end;
 
+rule "agent reset"
+  !draining & agent_resets_left > 0
+==>
+begin
+  agent_resets_left := agent_resets_left - 1;
+  AgentReset();
+end;
+
 -- Home receive
 
 rule "home takes a message"
@@ -1034,7 +1162,7 @@
   end;
 
   rule "home sends ReadData beat 1"
-    home_read[t].state = HomeGranted & home_read[t].beat0_sent & home_credits > 0 & link_up
+    home_read[t].state = HomeGranted & home_read[t].beat0_sent & HomeMaySpend() & link_up
   ==>
   var
     word: QueueWord;
@@ -1060,6 +1188,7 @@
     word.kind := QueueAck;
     word.tag := t;
     word.retained := false;
+    word.early := false;
     QueuePush(word);
     home_credits := home_credits - 1;
     ack_owed[t] := false;
@@ -1080,13 +1209,22 @@
     word.kind := QueueAck;
     word.retained := true;
     word.line := l;
+    word.early := EARLY_KEPT_ACK;
     QueuePush(word);
+
+    -- free the keep line at link receive, whatever stands ahead in the queue
+    if EARLY_KEPT_ACK then
+      assert retained[l].valid & retained[l].sent "unexpected CopyBackAck";
+      undefine retained[l];
+      retained[l].valid := false;
+      copyback_credits := copyback_credits + 1;
+    end;
     home_credits := home_credits - 1;
     ack_owed_retained[l] := false;
   end;
 
   rule "home sends a snoop"
-    home_line[l].snoop = SnoopToSend & home_credits > 0 & link_up
+    home_line[l].snoop = SnoopToSend & HomeMaySpend() & link_up
     & (SNOOP_AFTER_LAST_BEAT ->
          !exists t: Tag do home_read[t].state = HomeGranted & home_read[t].line = l end)
   ==>
@@ -1136,7 +1274,7 @@
   end;
 
   rule "requester writes"
-    !draining & (requester[l].state = U | requester[l].state = D) & home_line[l].b_want = NoWant
+    !draining & REQUESTER_WRITES & (requester[l].state = U | requester[l].state = D) & home_line[l].b_want = NoWant
   ==>
   begin
     MakeStale(l);
@@ -1145,7 +1283,7 @@
   end;
 
   rule "requester evicts"
-    !draining & requester[l].state = D & home_line[l].b_want = NoWant
+    !draining & REQUESTER_WRITES & requester[l].state = D & home_line[l].b_want = NoWant
   ==>
   begin
     home_line[l].memory := requester[l].data;
@@ -1156,7 +1294,7 @@
   end;
 
   rule "requester drops a clean line"
-    !draining & (requester[l].state = S | requester[l].state = U) & home_line[l].b_want = NoWant
+    !draining & CLEAN_DROPS & (requester[l].state = S | requester[l].state = U) & home_line[l].b_want = NoWant
   ==>
   begin
     requester[l].state := I;
@@ -1251,3 +1389,17 @@
 
 cover "old answer taken after the reset"
   LINK_RESETS > 0 -> exists n: 0..ANSWERS-1 do n < answer_count & answer[n].old & session = SessionOpen end;
+
+-- These need the bounds on keep lines and the outstanding-snoop table.
+
+cover "answer with data waits for a keep line"
+  KEEP_LINES > 0 & LINES > 1 -> exists n: 0..ANSWERS-1 do n < answer_count & answer[n].data end & !KeepLineFree();
+
+cover "snoop waits for a table entry"
+  SNOOP_TABLE > 0 -> queue_count > 0 & queue[0].kind = QueueSnoop & !TableRoom();
+
+cover "kept answer acknowledged at link receive"
+  EARLY_KEPT_ACK -> exists i: 0..QUEUE_SLOTS-1 do i < queue_count & queue[i].kind = QueueAck & queue[i].early end;
+
+cover "kept answer after an agent reset"
+  AGENT_RESETS > 0 -> agent_resets_left = 0 & exists l: Line do retained[l].valid end;
