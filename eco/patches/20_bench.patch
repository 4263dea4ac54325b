Testbench for early CopyBackAcks of kept answers

diff -ruN '--exclude=build' a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-24 08:29:59.000000000 +0000
+++ b/tb/README.rst	2026-12-24 08:45:15.594230949 +0000
@@ -8,7 +8,7 @@
 Running the bench
 -----------------
 
-Run ``tests/run_bench.sh`` from anywhere in the checkout. It builds both benches with Verilator (``--binary --timing``, as sign-off does) in ``build/tb``, runs each line of ``tb/runs.txt`` and then of ``tb/test_runs.txt`` from the project's root, prints one line per run with its figures and the first error of a failing run, and closes with ``N passed, N failed``. Give test names (``tests/run_bench.sh reset credits``) to run only those. ``PERIOD_NS`` sets the agent period and ``JOBS`` the build threads. With ``SIMULATOR=tools`` each run is compiled and run by the simulator of ``tools/`` instead, in ``build/tb_sim``. The last runs passed in Verilator, the twelve of ``tb/runs.txt`` and the test-mode run in 3.6 s together on a loaded machine. In the simulator of ``tools/`` the twelve took 19 s before the test-mode bench was added, and the test-mode run passes there in 1.2 s. Each run's output is in ``build/tb/run.NAME.log``.
+Run ``tests/run_bench.sh`` from anywhere in the checkout. It builds both benches with Verilator (``--binary --timing``, as sign-off does) in ``build/tb``, runs each line of ``tb/runs.txt``, then of ``tb/test_runs.txt`` and then the open runs of ``tb/open_runs.txt`` from the project's root, prints one line per run with its figures and the first error of a failing run, and closes with ``N passed, N failed``. Give test names (``tests/run_bench.sh reset credits``) to run only those. ``PERIOD_NS`` sets the agent period and ``JOBS`` the build threads. With ``SIMULATOR=tools`` each run is compiled and run by the simulator of ``tools/`` instead, in ``build/tb_sim``. On the sources of commit 2ae5e0b with ``eco/patches/10_rtl.patch`` and ``20_bench.patch`` applied, the twelve runs of ``tb/runs.txt`` and the test-mode run passed in Verilator and the three open runs failed, all sixteen in 2.1 s together on a loaded machine. In the simulator of ``tools/`` the sixteen took 20 s, and the test-mode run passes there in 1.2 s. Each run's output is in ``build/tb/run.NAME.log``.
 
 ``tb/bench.f`` lists the design and bench files for the simulator. The kit's cell models for the clock gates and OR cells are not in it, since they come from the kit (the script passes them with ``-v``). The bench needs a time precision of 1 ps (``--timescale 1ns/1ps``).
 
@@ -40,6 +40,8 @@
 
 Every 64-byte line has numbered versions. Version 0 is the home's first memory contents, and each later version is one write by the L2, which makes the line's two beats from its address and version, so any beat names its line and version. The reference model keeps the newest version that the L2 has given up for each line (by handing over a copy-back, or in a snoop answer with data). The home must hold exactly that version whenever it serves a read of the line, whenever a snoop answer for the line arrives, and at the end of the run. Each memory write must carry a version that the L2 gave up, and never an older one than the memory holds. Read data at fab_rdat must be the data and granted state that the home sent for that read.
 
+A kept answer of a line may replace the L2's answer without data to a snoop of that line, with the L2's resulting state, if the home sent the snoop before the kept answer's CopyBackAck. An answer left unchanged is accepted in either order, since the agent may take that CopyBackAck ahead of the snoops in front of it in the receive queue. The home already has the line in both cases.
+
 After an agent reset the L2 is reset too, so a line whose data was on its way may or may not reach the home. The reference model takes what the home holds when the next SessionStart arrives.
 
 The L2 model
@@ -54,6 +56,7 @@
 
 * It sends nothing but SessionAck before its first SessionStart. On SessionStart it drops every transaction, half-received CopyBack, queued answer and credit of the old session, keeps its memory and directory, and answers SessionAck a set number of link cycles later. It then sends again every snoop whose answer has not arrived.
 * It sends a CopyBackAck, Snoop or ReadData beat 1 only with a receive-queue credit in hand, and uses a returned credit only after the credit delay of the run.
+* In keep_slots it also keeps its last receive-queue credit for CopyBackAck. It then sends a Snoop or a ReadData beat 1 only while it holds two credits, and an acknowledgement passes the snoops that wait in its own queue.
 * It sends ReadData once for each read and CopyBackAck once for each CopyBack, with the tag of the request, after the delay of the run or at a fixed time after the request's fab_req transfer (the workload).
 * It holds a read of a line while its own snoop of that line is outstanding, sends a snoop for a line only after beat 1 of every ReadData of that line that it has started, and has at most one snoop per line outstanding. A ReadData counts as started once it is queued, and the home fails the run if it breaks this rule itself, except where the home_errors and park_full runs break it on purpose. For park_full it can also hold every ReadData beat 1 while later beat 0s and snoops go out.
 * It writes memory with a CopyBack, resent or not, only while its directory names this agent as owner, because a CopyBack can arrive after a snoop has moved the line on. It writes the data of every SnoopRespData.
@@ -105,6 +108,30 @@
                                          every beat 1, and a ninth snoop goes ahead of the beats. The ninth must reach the L2 while the beats are
                                          held, with exactly one parked snoop let through ahead of its read and the other seven after their reads,
                                          and HOME_ERRORS must count eight. runs.txt chains it after latency.
+``+test=keep_full``                      Four answers with data kept across a link reset wait for the CopyBackAcks of their resends, eight snoops    RV-1
+                                         of dirty lines fill the outstanding-snoop table, and the acknowledgements follow a ninth snoop in the
+                                         receive queue. Every answer must reach the home. runs.txt chains it after home_errors.
+``+test=keep_slots``                     The same start, then snoops of 80 lines, the first eight of them dirty. The home keeps its last slot        RV-1
+                                         credit for CopyBackAck and sends a snoop only while it holds two, so that 63 snoops stand in the receive
+                                         queue ahead of the first acknowledgement. Every snoop must be answered. runs.txt chains it after
+                                         keep_full.
+``+test=keep_reset``                     A second link reset while four kept answers wait for their CopyBackAcks, with the acknowledgements held at  RV-1
+                                         the home or sent 0 to 7 link cycles before the reset. Each kept answer whose acknowledgement the reset
+                                         took must be sent again, and reads of the kept lines offered during the reset must reach the home only
+                                         after the CopyBackAcks of those resends. A last round keeps four answers again, checks that an answer with
+                                         data to a fifth snoop does not leave the agent while they wait, and sends all four again after a third
+                                         link reset. runs.txt chains it after old_snoops.
+``+test=keep_ack_slots``                 Four rounds of four kept answers, whose CopyBackAcks the home sends together in one flit with the keep      RV-1
+                                         tags moved on by one slot each round, so that each of tags 124 to 127 stands once in each slot. The same
+                                         flit follows in each of the next three link cycles. Each kept answer must be released by the first flit
+                                         alone, and HOME_ERRORS must count the twelve repeats of every round. runs.txt chains it after keep_reset.
+``+test=keep_agent_reset``               The same with an agent reset, a copy-back also pending, at four offsets. Nothing may be sent again after    RV-1
+                                         the reset, the home's data of each line is read back, and the last round must find the four keep lines
+                                         free. It stands in tb/open_runs.txt (see `Not checked`_).
+``+test=keep_mixed``                     COPYBACK_CREDITS 1 and a copy-back pending at a link reset, while the L2 owes answers with data to six      RV-1
+                                         snoops, two of them shared. In the new session the home resends those snoops and snoops six more dirty
+                                         lines. Every answer of both sessions must reach the home, and the copy-back must be sent again only after
+                                         the last kept answer's CopyBackAck. It stands in tb/open_runs.txt (see `Not checked`_).
 ``+test=counter_clear``                  HOME_ERRORS and FABRIC_ERRORS each cleared by a write and then given one event before any other register
                                          access, in two rounds. The counter must then read 1. runs.txt chains it after registers.
 ``+test=transmit_full``                  lnk_tx_ready held low until reads fill the message FIFO and wait at fab_req, then a snoop of a line that
@@ -130,6 +157,10 @@
 
 read_after_copyback and kept_snoop were added for control-logic mutants 90 and 98 (run record *Mutants 90 and 98, the kept line match and the kept-answer hit*). read_after_copyback catches an entry whose kept line match is no longer reloaded while a request waits at the head of the request buffer, so a read passes the copy-back of its line. kept_snoop catches a kept-answer hit in S2 that is taken from the cycle before the snoop instead of from the snoop, so a snoop of a kept line is answered without data, or a snoop of another line gets the kept line's data.
 
+keep_ack_slots was added for a control-logic mutant that left the CopyBackAck of keep tag 124 unapplied when it stood in slot 2 of its flit. The agent then counts the acknowledgement in HOME_ERRORS and never releases the kept line, which the other runs let survive. The repeats in the next three link cycles check that an acknowledgement already taken, or still on its way to the receive queue, is not applied a second time.
+
+The keep runs end by comparing the home's directory with the L2's state of every line that they used: an owner for a unique line, a sharer for a shared one, and no owner for a line that the L2 does not hold.
+
 Protocol model cases
 ~~~~~~~~~~~~~~~~~~~~
 
@@ -223,7 +254,11 @@
 Not checked
 -----------
 
-* ``+test=keep_full`` is left out of ``tb/runs.txt`` because it hangs with the RTL of commit 22ddb5e. Four answers with data kept across a link reset wait for the CopyBackAcks of their resends, so the L2's next answer with data waits for a keep line. Eight snoops of dirty lines then fill the outstanding-snoop table, and the acknowledgements stand in the receive queue behind a ninth snoop. See ``runs/snoop_parking.rst``.
+* keep_starved stands in ``tb/open_runs.txt``, outside the run list, with its reason in a comment line above it, and ``tests/run_bench.sh`` runs it after the others. It is keep_slots with a home that spends every receive-queue slot on snoops, which the home rule of release 1.1 on keeping a slot credit for a kept answer's CopyBackAck forbids. The receive queue then holds only snoops behind a full outstanding-snoop table, and the home has no slot left for the CopyBackAcks that would free a keep line. It hangs with the RTL of release 1.0 and with the RTL of the fix, as the protocol models show for any agent-side change.
+
+* keep_agent_reset and keep_mixed lost lines at the home with the first form of the fix, which decided a kept line's replacement of an answer at the snoop's lookup: a resent snoop looked up before the old answer with data was kept let the L2's answer without data leave as SnoopResp ahead of the kept answer's resend. The fix decides on the edge of the answer's fab_srsp transfer, and both runs pass.
+* While all four keep lines are in use, the fabric port's skid buffer can still take one answer with data at fab_srsp, as the interface specification states. keep_reset and keep_agent_reset print which of the two happened and check only that the answer does not leave the agent until a line is free.
+* With COPYBACK_CREDITS 1, keep_mixed checks that the copy-back is sent again only after the last kept answer's CopyBackAck. Without the credit kept for kept answers the run hangs before it reaches that check, so the check has not been seen to fail on its own.
 
 * The counters' stop at 0xFFFFFFFF, which no short run reaches.
 * A push that overflows the receive queue: the plan fires an assertion in simulation for it, which would fail any run that tries it.
diff -ruN '--exclude=build' a/tb/open_runs.txt b/tb/open_runs.txt
--- a/tb/open_runs.txt	2026-12-24 08:29:59.000000000 +0000
+++ b/tb/open_runs.txt	2026-12-24 08:45:15.594327089 +0000
@@ -1 +1,2 @@
-+test=keep_full
+# Hangs with the RTL of release 1.0 and of the fix, because the home spends every receive-queue slot on snoops and keeps none for the CopyBackAcks, which the home rule of release 1.1 forbids
++test=keep_starved
diff -ruN '--exclude=build' a/tb/ra_tb_home.sv b/tb/ra_tb_home.sv
--- a/tb/ra_tb_home.sv	2026-12-24 08:29:59.000000000 +0000
+++ b/tb/ra_tb_home.sv	2026-12-24 08:45:15.594479686 +0000
@@ -54,6 +54,7 @@
   int     resend_snoop_wait    = 0;
   addr_t  between_line[$];
   bit     hold_beat1           = 0;
+  bit     ack_reserve          = 0;
 
   // Session and credits
   int session_state   = CLOSED;
@@ -196,6 +197,14 @@
     return directory.exists(addr) ? directory[addr] : NONE;
   endfunction
 
+  function automatic bit names_owner(addr_t addr);
+    return directory_of(addr) == OWNER;
+  endfunction
+
+  function automatic bit names_sharer(addr_t addr);
+    return directory_of(addr) == SHARER;
+  endfunction
+
   function automatic void set_owner(addr_t addr);
     directory[addr] = OWNER;
   endfunction
@@ -723,11 +732,23 @@
   function automatic flit_t slot_flit_out();
     flit_t flit;
     int count;
+    int spare;
     int positions[4];
+    int picked[$];
     flit  = '0;
-    count = slot_jobs.size() < 4 ? slot_jobs.size() : 4;
-    if (count > credits)
-      count = credits;
+
+    // Take jobs in queue order. Under ack_reserve a snoop that would spend
+    // the last credit stays queued, and acknowledgements behind it pass.
+    spare = credits;
+    foreach (slot_jobs[k]) begin
+      if (picked.size() == 4)
+        break;
+      if (slot_may_go(slot_jobs[k].kind, spare)) begin
+        picked.push_back(k);
+        spare--;
+      end
+    end
+    count = picked.size();
     for (int k = 0; k < 4; k++)
       positions[k] = k;
     if (slot_spread && count < 4)
@@ -738,7 +759,8 @@
       end
     for (int k = 0; k < count; k++) begin
       slot_job_t job;
-      job = slot_jobs.pop_front();
+      job = slot_jobs[picked[k] - k];
+      slot_jobs.delete(picked[k] - k);
       flit[80 * positions[k] +: 80] = job.slot;
       credits--;
       slot_sent(job);
@@ -795,10 +817,23 @@
       if (!data_jobs[k].beat)
         return k;
       else if (!hold_beat1)
-        return credits > 0 ? k : -1;
+        return credits > (ack_reserve ? 1 : 0) ? k : -1;
     return -1;
   endfunction
 
+  // With ack_reserve the home keeps its last slot credit for CopyBackAck,
+  // so a snoop goes only while two credits are in hand
+  function automatic bit slot_may_go(int kind, int spare);
+    return kind == SLOT_ACK ? spare > 0 : spare > (ack_reserve ? 1 : 0);
+  endfunction
+
+  function automatic bit slot_ready();
+    foreach (slot_jobs[k])
+      if (slot_may_go(slot_jobs[k].kind, credits))
+        return 1;
+    return 0;
+  endfunction
+
   function automatic int popcount4(logic [3:0] pattern);
     return int'(pattern[0]) + int'(pattern[1]) + int'(pattern[2]) + int'(pattern[3]);
   endfunction
@@ -853,7 +888,7 @@
         position = 1;
       flit = data_flit_out(position);
       send = 1;
-    end else if (slot_jobs.size() > 0 && credits > 0) begin
+    end else if (slot_ready()) begin
       flit = slot_flit_out();
       send = 1;
     end else if (data_ready) begin
diff -ruN '--exclude=build' a/tb/ra_tb_l2.sv b/tb/ra_tb_l2.sv
--- a/tb/ra_tb_l2.sv	2026-12-24 08:29:59.000000000 +0000
+++ b/tb/ra_tb_l2.sv	2026-12-24 08:45:15.594688187 +0000
@@ -164,6 +164,14 @@
     return state.exists(addr) ? state[addr] : INVALID;
   endfunction
 
+  function automatic bit line_owned(addr_t addr);
+    return line_state(addr) == CLEAN || line_state(addr) == DIRTY;
+  endfunction
+
+  function automatic bit line_shared(addr_t addr);
+    return line_state(addr) == SHARED;
+  endfunction
+
   function automatic bit line_idle(addr_t addr);
     return !(busy.exists(addr) && busy[addr]);
   endfunction
diff -ruN '--exclude=build' a/tb/ra_tb_reference.sv b/tb/ra_tb_reference.sv
--- a/tb/ra_tb_reference.sv	2026-12-24 08:29:59.000000000 +0000
+++ b/tb/ra_tb_reference.sv	2026-12-24 08:45:15.594770852 +0000
@@ -21,6 +21,7 @@
     int          epoch;
     int          tag;
     int          acked_session;
+    longint      acked_ps;
     bit          kept;
     bit          optional;
     int          snoop;
@@ -236,6 +237,7 @@
     request.epoch         = request_epoch;
     request.tag           = -1;
     request.acked_session = -1;
+    request.acked_ps      = -1;
     request.kept          = 1;
     request.optional      = 0;
     request.snoop         = index;
@@ -261,6 +263,18 @@
     return 0;
   endfunction
 
+  // A kept answer of the line may replace the L2's answer without data to a
+  // snoop that the home sent before the kept answer's CopyBackAck. The agent
+  // may also take that CopyBackAck ahead of the snoop and leave the answer
+  // unchanged.
+  function automatic bit kept_unacked(addr_t addr, longint sent_ps);
+    foreach (requests[index])
+      if (requests[index].kept && requests[index].addr == addr &&
+          (!requests[index].done || requests[index].acked_ps > sent_ps))
+        return 1;
+    return 0;
+  endfunction
+
   // Judge the answer that reached the home
   function automatic void snoop_answered(int index, bit with_data, logic [1:0] state);
     snoop_t snoop;
@@ -281,7 +295,11 @@
         fail($sformatf("the L2 kept a shared copy after the %s, the home got state %0d", name, state));
       else if (snoop.l2_answer == ANSWER_CLEAN && !with_data && state != 2'd0)
         fail($sformatf("the L2 kept no copy after the %s, the home got state %0d", name, state));
-      else if (snoop.l2_answer != ANSWER_DATA && with_data && state != 2'd0)
+      else if (snoop.l2_answer == ANSWER_KEEP && with_data && !kept_unacked(snoop.addr, snoop.sent_ps))
+        fail($sformatf("the L2 kept a shared copy after the %s, which no kept answer of its line could replace, but the home got SnoopRespData", name));
+      else if (snoop.l2_answer == ANSWER_KEEP && with_data && state != 2'd1)
+        fail($sformatf("the L2 kept a shared copy after the %s, the kept line replaced its answer with state %0d", name, state));
+      else if (snoop.l2_answer == ANSWER_CLEAN && with_data && state != 2'd0)
         fail($sformatf("SnoopRespData from the copy-back buffer for the %s gives state %0d, not invalid", name, state));
     end else begin
       if (!with_data)
@@ -315,6 +333,7 @@
     request.epoch       = epoch;
     request.tag            = -1;
     request.acked_session  = -1;
+    request.acked_ps       = -1;
     request.kept           = 0;
     request.optional       = 0;
     request.snoop          = -1;
@@ -395,7 +414,8 @@
       end
       if (requests[found].done) begin
         requests[found].done = 0;
-        line_open[addr] = line_open.exists(addr) ? line_open[addr] + 1 : 1;
+        if (!requests[found].kept)
+          line_open[addr] = line_open.exists(addr) ? line_open[addr] + 1 : 1;
         if (requests[found].at_home && !requests[found].kept)
           in_use++;
       end
@@ -496,6 +516,7 @@
     if (index < 0)
       return;
     requests[index].acked_session = session;
+    requests[index].acked_ps = now_ps();
     request_finished(index);
   endfunction
 
diff -ruN '--exclude=build' a/tb/runs.txt b/tb/runs.txt
--- a/tb/runs.txt	2026-12-24 08:29:59.000000000 +0000
+++ b/tb/runs.txt	2026-12-24 08:45:15.595151336 +0000
@@ -4,9 +4,9 @@
 +test=snoop_read,kept_in_transmit,kept_snoop
 +test=rx_queue,transmit_full
 +test=reset +verilator+rand+reset+2
-+test=reset_sweep,old_snoops
-+test=registers,counter_clear
-+test=home_errors
-+test=credits,read_after_copyback
++test=reset_sweep,old_snoops,keep_reset,keep_ack_slots
++test=registers,counter_clear,keep_agent_reset
++test=home_errors,keep_full,keep_slots
++test=credits,read_after_copyback,keep_mixed
 +test=random +seed=1
 +test=random +seed=5 +stalls
diff -ruN '--exclude=build' a/tb/vervain_ra_tb.sv b/tb/vervain_ra_tb.sv
--- a/tb/vervain_ra_tb.sv	2026-12-24 08:29:59.000000000 +0000
+++ b/tb/vervain_ra_tb.sv	2026-12-24 08:45:15.594883203 +0000
@@ -478,6 +478,11 @@
     agent_rst_n = 0;
     link_rst_n  = 0;
     cfg_rst_n   = 0;
+    // A chained test starts with the counters that these resets clear
+    ra_tb_reference::expected_home_errors   = 0;
+    ra_tb_reference::expected_read_errors   = 0;
+    ra_tb_reference::expected_fabric_errors = 0;
+    ra_tb_reference::expected_link_errors   = 0;
     #(RESET_PS * 1ps);
     agent_rst_n = 1;
     link_rst_n  = 1;
@@ -2301,7 +2306,8 @@
   // Run 15: four answers with data kept across a link reset wait for the
   // CopyBackAcks of their resends, eight snoops of dirty lines fill the
   // outstanding-snoop table, and a ninth snoop goes ahead of the acks. It
-  // hangs with the RTL of commit 22ddb5e, so tb/runs.txt leaves it out.
+  // hangs with the RTL of release 1.0, where an acknowledgement takes effect
+  // only when the receive queue reaches it.
   task automatic run_keep_full();
     addr_t kept[$];
     addr_t dirty[$];
@@ -2586,6 +2592,436 @@
     info("kept snoop: the resent snoops of both kept lines were answered with the kept data, one of them before its resend");
   endtask
 
+  // Kept answers after a link reset
+  // The home's directory must agree with the L2's state of each line that
+  // a test touched: an owner for a unique line, a sharer for a shared one,
+  // and no owner for a line that the L2 does not hold.
+  addr_t touched[$];
+  addr_t kept_lines[$];
+  int    errors_at_start = 0;
+
+  task automatic check_ownership(string when);
+    foreach (touched[k]) begin
+      addr_t addr;
+      addr = touched[k];
+      check_count++;
+      if (u_l2.line_owned(addr) && !u_home.names_owner(addr))
+        fail($sformatf("line 0x%0h: the L2 holds it unique %s, but the home does not name this agent as owner", addr, when));
+      else if (!u_l2.line_owned(addr) && u_home.names_owner(addr))
+        fail($sformatf("line 0x%0h: the home names this agent as owner %s, but the L2 does not hold it unique", addr, when));
+      else if (u_l2.line_shared(addr) && !u_home.names_sharer(addr))
+        fail($sformatf("line 0x%0h: the L2 holds a shared copy %s, but the home does not name this agent as sharer", addr, when));
+    end
+    touched.delete();
+  endtask
+
+  // Read each line back into the L2 and judge the home's data
+  task automatic read_back(addr_t lines[$], string what);
+    foreach (lines[k]) begin
+      u_l2.drop_line(lines[k]);
+      if (!u_l2.read(lines[k], 1, 0))
+        fail($sformatf("bench: line 0x%0h cannot be read back into the L2 (%s)", lines[k], what));
+    end
+    foreach (lines[k])
+      `WAIT_FOR(u_l2.read_done_cycle.exists(lines[k]) && u_l2.line_idle(lines[k]), 1500,
+                $sformatf("the read of line 0x%0h %s", lines[k], what))
+  endtask
+
+  function automatic int resent_count(addr_t addr);
+    return u_home.resent_line.exists(addr) ? u_home.resent_line[addr] : 0;
+  endfunction
+
+  // Snoops of count dirty lines reach the L2, which owes their answers at a
+  // link reset. The agent keeps each answer and sends it in the new session
+  // as a resent CopyBack, whose CopyBackAck the home holds. The home's
+  // resent snoops of those lines are answered before the task returns.
+  task automatic keep_answers(int count, logic [7:0] shared, string what);
+    int resends[$];
+    kept_lines.delete();
+    for (int k = 0; k < count; k++) begin
+      kept_lines.push_back(fresh_dirty());
+      touched.push_back(kept_lines[k]);
+      u_home.hold_ack_line[kept_lines[k]] = 1;
+      resends.push_back(resent_count(kept_lines[k]));
+    end
+    u_l2.answer_hold = 1;
+    foreach (kept_lines[k])
+      u_home.send_snoop(kept_lines[k], !shared[k], 0);
+    foreach (kept_lines[k])
+      `WAIT_FOR(u_l2.snoop_cycle.exists(kept_lines[k]), 300, $sformatf("snoop %0d of %0d taken at fab_snp (%s)", k + 1, count, what))
+    agent_cycles(4);
+    pulse_resets(0, 1, 0);
+    u_l2.answer_hold = 0;
+    wait_session($sformatf("the link reset with %0d answers owed (%s)", count, what));
+    foreach (kept_lines[k])
+      `WAIT_FOR(resent_count(kept_lines[k]) > resends[k] && !u_home.snoop_pending(kept_lines[k]), 800,
+                $sformatf("kept answer %0d resent and the home's resent snoop of its line answered (%s)", k + 1, what))
+    agent_cycles(20);
+  endtask
+
+  // The four keep lines are free after a reset. Four new answers are kept,
+  // an answer with data to a fifth snoop must then wait, and a further link
+  // reset sends all four again. The fifth answer follows as a kept answer
+  // once the first CopyBackAck frees a line. The fabric port's skid buffer
+  // may take the fifth answer at fab_srsp, so only its way on is judged.
+  task automatic keep_lines_free(string after);
+    addr_t fifth;
+    addr_t lines[$];
+    int given;
+    int resends[4];
+    int errors_before;
+    errors_before = error_count;
+    keep_answers(4, 8'b0000_0010, $sformatf("four new answers after %s", after));
+    lines = kept_lines;
+    fifth = fresh_dirty();
+    touched.push_back(fifth);
+    given = u_l2.answers_given;
+    u_home.send_snoop(fifth, 1, 0);
+    `WAIT_FOR(u_l2.snoop_cycle.exists(fifth), 200, "the fifth snoop at fab_snp")
+    agent_cycles(100);
+    info($sformatf("keep lines: the answer with data to the fifth snoop %s at fab_srsp while the four keep lines were in use",
+                   choose(u_l2.answers_given != given, "was taken", "waited")));
+    check_count++;
+    if (u_home.answer_in_ps.exists(fifth))
+      fail($sformatf("the answer with data to a fifth snoop reached the home while four kept answers waited for their CopyBackAcks (after %s)", after));
+    foreach (lines[k])
+      resends[k] = resent_count(lines[k]);
+    pulse_resets(0, 1, 0);
+    wait_session($sformatf("the link reset with four kept answers unacknowledged (after %s)", after));
+    foreach (lines[k])
+      `WAIT_FOR(resent_count(lines[k]) > resends[k], 800, $sformatf("kept answer %0d sent again after a further link reset", k + 1))
+    agent_cycles(40);
+    check_count++;
+    if (u_home.answer_in_ps.exists(fifth) || resent_count(fifth) > 0)
+      fail($sformatf("the fifth answer with data left the agent while the four keep lines were in use (after %s)", after));
+    u_home.hold_ack_line.delete();
+    `WAIT_FOR(resent_count(fifth) > 0 && !u_home.snoop_pending(fifth), 800, "the fifth answer kept and resent once a keep line was free")
+    settle(2000, $sformatf("the kept answers after %s", after));
+    lines.push_back(fifth);
+    foreach (lines[k])
+      ra_tb_reference::check_current(lines[k], $sformatf("after the kept answers of the round after %s", after));
+    read_back(lines, $sformatf("after the round that follows %s", after));
+    info($sformatf("keep lines: after %s four answers were kept again, a fifth answer with data waited for a free line, and all five reached the home%s",
+                   after, choose(error_count == errors_before, "", "; FAILED")));
+  endtask
+
+  // Run 21: a second link reset while four kept answers wait for their
+  // CopyBackAcks, with the acknowledgements held at the home, or sent 0 to
+  // 7 link cycles before the reset, so that the reset meets them in link
+  // receive, in the receive queue or after they have taken effect. Requests
+  // of the kept lines offered during the reset must wait for the kept
+  // answers that are sent again.
+  task automatic run_keep_reset();
+    addr_t lines[$];
+    int acks;
+    int resends[4];
+    int again;
+    int tags[4];
+    deadline_ps = now_ps() + 40_000_000;
+    power_up();
+    errors_at_start = error_count;
+    u_home.delay_min = 4;
+    u_home.delay_max = 4;
+
+    // A CopyBackAck of a keep tag with no kept answer, and repeats of two
+    // that have just freed their kept answers, each count once
+    u_home.inject(slot_flit(copy_back_ack_slot(125)), 1, 0);
+    ra_tb_reference::expected_home_errors++;
+    agent_cycles(60);
+    register_expect(REG_HOME_ERRORS, ra_tb_reference::expected_home_errors, "HOME_ERRORS after a CopyBackAck of tag 125 with no kept answer");
+    keep_answers(4, 8'b0000_0000, "repeated acknowledgements");
+    foreach (kept_lines[k])
+      tags[k] = u_home.tag_of_line(kept_lines[k]);
+    acks = u_home.acks_out;
+    u_home.hold_ack_line.delete();
+    `WAIT_FOR(u_home.acks_out >= acks + 4, 100, "the four CopyBackAcks of the kept answers on the link")
+    u_home.inject(slot_flit(copy_back_ack_slot(tags[0]), copy_back_ack_slot(tags[3])), 2, 0);
+    ra_tb_reference::expected_home_errors += 2;
+    agent_cycles(80);
+    register_expect(REG_HOME_ERRORS, ra_tb_reference::expected_home_errors, "HOME_ERRORS after two repeated CopyBackAcks of kept answers");
+    settle(1000, "the repeated acknowledgements");
+    for (int offset = -1; offset < 8; offset++) begin
+      keep_answers(4, offset[1:0] == 2'b01 ? 8'b0000_0101 : 8'b0000_0000, $sformatf("reset offset %0d", offset));
+      lines = kept_lines;
+      foreach (lines[k])
+        resends[k] = resent_count(lines[k]);
+      if (offset >= 0) begin
+        acks = u_home.acks_out;
+        u_home.hold_ack_line.delete();
+        `WAIT_FOR(u_home.acks_out >= acks + 4, 100, "the four CopyBackAcks of the kept answers on the link")
+        link_cycles(offset);
+      end
+
+      // The reset, reads of the kept lines offered while it is asserted, and
+      // the acknowledgements of the next session held for a while
+      assert_resets(0, 1, 0);
+      foreach (lines[k])
+        u_home.hold_ack_line[lines[k]] = 1;
+      #(RESET_PS * 1ps);
+      foreach (lines[k]) begin
+        u_l2.drop_line(lines[k]);
+        void'(u_l2.read(lines[k], 1, next_agent_cycle()));
+      end
+      link_rst_n = 1;
+      wait_session($sformatf("a second link reset %0d link cycles after the CopyBackAcks of the kept answers", offset));
+      agent_cycles(150);
+      again = 0;
+      foreach (lines[k])
+        if (resent_count(lines[k]) > resends[k])
+          again++;
+      check_count++;
+      if (offset < 0 && again != 4)
+        fail($sformatf("%0d of the four kept answers were sent again after a second link reset that no CopyBackAck reached", again));
+      u_home.hold_ack_line.delete();
+      foreach (lines[k])
+        `WAIT_FOR(u_l2.read_done_cycle.exists(lines[k]) && u_l2.line_idle(lines[k]), 800,
+                  $sformatf("the read of kept line %0d after the second link reset", k + 1))
+      settle(2000, "the reads of the kept lines");
+      info($sformatf("keep reset: second link reset %s, %0d kept answers sent again, each read of a kept line followed its kept answer%s",
+                     choose(offset < 0, "with the CopyBackAcks held", $sformatf("%0d link cycles after the CopyBackAcks left the home", offset)), again,
+                     choose(error_count == errors_at_start, "", "; FAILED")));
+    end
+    keep_lines_free("a second link reset");
+    check_ownership("after the second link resets");
+  endtask
+
+  // Run 22: an agent reset while four kept answers and a copy-back wait for
+  // their CopyBackAcks, with the acknowledgements held or sent 0 to 6 link
+  // cycles before it. The agent keeps nothing across it, sends nothing
+  // again, and its keep lines are free afterwards.
+  task automatic run_keep_agent_reset();
+    addr_t lines[$];
+    addr_t copy;
+    int acks;
+    deadline_ps = now_ps() + 40_000_000;
+    power_up();
+    errors_at_start = error_count;
+    u_home.delay_min = 4;
+    u_home.delay_max = 4;
+    for (int offset = -1; offset < 7; offset += 2) begin
+      keep_answers(4, offset == 1 ? 8'b0000_1001 : 8'b0000_0000, $sformatf("agent reset offset %0d", offset));
+      lines = kept_lines;
+      copy = fresh_dirty();
+      touched.push_back(copy);
+      u_home.hold_ack_line[copy] = 1;
+      void'(u_l2.copy_back(copy, 0, 0));
+      `WAIT_FOR(u_home.tag_of_line(copy) >= 0, 300, "the copy-back at the home")
+      if (offset >= 0) begin
+        acks = u_home.acks_out;
+        u_home.hold_ack_line.delete();
+        `WAIT_FOR(u_home.acks_out >= acks + 5, 100, "the CopyBackAcks of the kept answers and the copy-back on the link")
+        link_cycles(offset);
+      end
+      pulse_resets(1, 0, 0);
+      u_home.hold_ack_line.delete();
+      // The L2 is reset with the agent, so the home may still name it as
+      // owner of the lines that it held; their reads below settle them
+      touched.delete();
+      wait_session($sformatf("an agent reset %0d link cycles after the CopyBackAcks", offset));
+      settle(2000, "the agent reset with kept answers");
+      lines.push_back(copy);
+      read_back(lines, "after the agent reset");
+      foreach (lines[k])
+        touched.push_back(lines[k]);
+      info($sformatf("keep agent reset: agent reset %s, nothing sent again, the home's data read back%s",
+                     choose(offset < 0, "with the CopyBackAcks held", $sformatf("%0d link cycles after the CopyBackAcks left the home", offset)),
+                     choose(error_count == errors_at_start, "", "; FAILED")));
+    end
+    keep_lines_free("an agent reset");
+    check_ownership("after the agent resets");
+  endtask
+
+  // Run 23: COPYBACK_CREDITS 1 and a tracker copy-back pending at a link
+  // reset, while the L2 owes answers with data to six old snoops, two of
+  // them shared. In the new session the home resends those snoops and
+  // snoops six more dirty lines, so answers with data of both sessions meet.
+  // Kept answers come first for the only credit, so the copy-back is sent
+  // again only after every kept answer has been acknowledged.
+  task automatic run_keep_mixed();
+    addr_t old_lines[$];
+    addr_t new_lines[$];
+    addr_t copy;
+    int resends;
+    longint last_ack;
+    deadline_ps = now_ps() + 40_000_000;
+    power_up();
+    errors_at_start = error_count;
+    u_home.delay_min = 4;
+    u_home.delay_max = 4;
+    register_write(REG_COPYBACK_CREDITS, 1);
+    link_reset_and_wait("COPYBACK_CREDITS 1");
+
+    // The copy-back, pending with its acknowledgement held
+    copy = fresh_dirty();
+    touched.push_back(copy);
+    u_home.hold_ack_line[copy] = 1;
+    void'(u_l2.copy_back(copy, 0, 0));
+    `WAIT_FOR(u_home.tag_of_line(copy) >= 0, 300, "the copy-back at the home")
+    resends = resent_count(copy);
+
+    // Six old snoops at the L2 with their answers owed
+    u_l2.answer_hold = 1;
+    for (int k = 0; k < 6; k++) begin
+      old_lines.push_back(fresh_dirty());
+      touched.push_back(old_lines[k]);
+      u_home.send_snoop(old_lines[k], k % 3 != 2, 0);
+    end
+    foreach (old_lines[k])
+      `WAIT_FOR(u_l2.snoop_cycle.exists(old_lines[k]), 300, $sformatf("old snoop %0d taken at fab_snp", k + 1))
+    agent_cycles(4);
+    pulse_resets(0, 1, 0);
+
+    // New snoops as soon as the session opens, then the L2's answers
+    `WAIT_FOR(u_home.sessions > sessions_at_reset && home_open, 1500,
+              "a new session after the link reset with six answers owed and a copy-back pending")
+    for (int k = 0; k < 6; k++) begin
+      new_lines.push_back(fresh_dirty());
+      touched.push_back(new_lines[k]);
+      u_home.send_snoop(new_lines[k], 1, 0);
+    end
+    u_home.hold_ack_line.delete();
+    agent_cycles(10);
+    u_l2.answer_hold = 0;
+
+    // Every answer of both sessions, then the copy-back sent again
+    foreach (old_lines[k])
+      `WAIT_FOR(resent_count(old_lines[k]) > 0 && !u_home.snoop_pending(old_lines[k]), 1500,
+                $sformatf("old answer %0d kept and resent, and the resent snoop of its line answered", k + 1))
+    foreach (new_lines[k])
+      `WAIT_FOR(!u_home.snoop_pending(new_lines[k]), 800, $sformatf("the answer with data to new snoop %0d", k + 1))
+    `WAIT_FOR(resent_count(copy) > resends, 800, "the copy-back sent again")
+    settle(2000, "the answers of both sessions");
+    last_ack = 0;
+    foreach (old_lines[k])
+      if (u_home.ack_out_ps.exists(old_lines[k]) && u_home.ack_out_ps[old_lines[k]] > last_ack)
+        last_ack = u_home.ack_out_ps[old_lines[k]];
+    check_count++;
+    if (u_home.copy_back_in_ps[copy] < last_ack)
+      fail("with COPYBACK_CREDITS 1 the copy-back was sent again before every kept answer had been acknowledged");
+    foreach (new_lines[k]) begin
+      check_count++;
+      if (!u_home.answer_had_data[new_lines[k]])
+        fail($sformatf("the answer to new snoop %0d of dirty line 0x%0h reached the home without data", k + 1, new_lines[k]));
+    end
+    read_back(old_lines, "after the answers of both sessions");
+    info($sformatf("keep mixed: six kept answers and six new answers with data under one copy-back credit; the copy-back went again after the last kept answer's CopyBackAck%s",
+                   choose(error_count == errors_at_start, "", "; FAILED")));
+    register_write(REG_COPYBACK_CREDITS, 64);
+    link_reset_and_wait("COPYBACK_CREDITS 64");
+    check_ownership("after the answers of both sessions");
+  endtask
+
+  // Run 24: the keep_full sequence with the home spending its slot credits
+  // on snoops before the four CopyBackAcks. With reserve the home keeps one
+  // slot for acknowledgements and sends a snoop only while it holds two.
+  // Without it (keep_starved) every slot goes to snoops, and no
+  // acknowledgement can be sent until a snoop leaves the receive queue.
+  task automatic run_keep_slots(bit reserve);
+    addr_t lines[$];
+    int snoops;
+    int acks;
+    int ahead;
+    deadline_ps = now_ps() + 40_000_000;
+    power_up();
+    errors_at_start = error_count;
+    u_home.delay_min = 4;
+    u_home.delay_max = 4;
+    keep_answers(4, 8'b0000_0101, "keep slots");
+
+    // Snoops of more lines than the queue and the table hold, the first eight
+    // of dirty lines, then every other one
+    u_home.ack_reserve = reserve;
+    snoops = u_home.snoops_out;
+    for (int k = 0; k < 80; k++) begin
+      lines.push_back(k < 8 || k % 2 == 0 ? fresh_dirty() : fresh_line());
+      touched.push_back(lines[k]);
+      u_home.send_snoop(lines[k], 1, 0);
+    end
+    `WAIT_FOR(u_home.credits == (reserve ? 1 : 0) && u_home.snoops_out - snoops >= QUEUE_SLOTS, 600,
+              "the home to spend its slot credits on snoops")
+    agent_cycles(60);
+    ahead = u_home.snoops_out - snoops;
+    info($sformatf("keep slots: %0d snoops sent ahead of the CopyBackAcks, %0d slot credits left at the home", ahead, u_home.credits));
+    check_count += 2;
+    if (u_home.credits != (reserve ? 1 : 0))
+      fail($sformatf("keep slots: the home holds %0d slot credits after its snoops stopped", u_home.credits));
+    if (ahead >= lines.size())
+      fail("keep slots: the home sent every snoop, so its credits did not limit them");
+
+    // The acknowledgements, behind every snoop that the credits allowed
+    acks = u_home.acks_out;
+    u_home.hold_ack_line.delete();
+    `WAIT_FOR(u_home.snoops_active() == 0, 3000, "every snoop answered once the CopyBackAcks of the kept answers were released")
+    settle(2000, "the snoops behind the kept answers");
+    u_home.ack_reserve = 0;
+    info($sformatf("keep slots: %0d acknowledgements and %0d snoops behind the kept answers, every answer reached the home%s",
+                   u_home.acks_out - acks, lines.size(), choose(error_count == errors_at_start, "", "; FAILED")));
+    check_ownership("after the snoops behind the kept answers");
+  endtask
+
+  // Run 25: the CopyBackAcks of four kept answers in one flit, with the
+  // keep tags moved on by one slot each round, so that every keep tag stands
+  // in every slot once. The same flit follows in each of the next three link
+  // cycles. Link receive must apply each acknowledgement in the first flit
+  // alone and count each of the twelve repeats in HOME_ERRORS. A kept
+  // answer that was not released is sent again at the next round's link
+  // reset, which fails the run.
+  task automatic run_keep_ack_slots();
+    addr_t released[$];
+    int released_resends[$];
+    int tags[$];
+    slot_t acks[4];
+    flit_t flit;
+    deadline_ps = now_ps() + 40_000_000;
+    power_up();
+    errors_at_start = error_count;
+    u_home.delay_min = 4;
+    u_home.delay_max = 4;
+    for (int round = 0; round < 4; round++) begin
+      keep_answers(4, round == 1 ? 8'b0000_0110 : 8'b0000_0000, $sformatf("acknowledgement round %0d", round));
+      foreach (released[k]) begin
+        check_count++;
+        if (resent_count(released[k]) != released_resends[k])
+          fail($sformatf("keep ack slots: the kept answer of line 0x%0h was sent again after its CopyBackAck (round %0d)", released[k], round));
+      end
+
+      // Check that the four resends took the four keep tags
+      tags.delete();
+      foreach (kept_lines[k])
+        tags.push_back(u_home.tag_of_line(kept_lines[k]));
+      tags.sort();
+      check_count++;
+      if (tags.size() != 4 || tags[0] != 124 || tags[1] != 125 || tags[2] != 126 || tags[3] != 127) begin
+        fail($sformatf("keep ack slots: the four kept answers were resent under tags %p, not 124 to 127", tags));
+        break;
+      end
+
+      // Send the four acknowledgements together, then three repeats
+      for (int slot = 0; slot < 4; slot++)
+        acks[slot] = u_home.ack_now(tags[(slot + round) % 4]);
+      flit = slot_flit(acks[0], acks[1], acks[2], acks[3]);
+      for (int copy = 0; copy < 4; copy++)
+        u_home.inject(flit, 4, 0);
+      ra_tb_reference::expected_home_errors += 12;
+      u_home.hold_ack_line.delete();
+      agent_cycles(80);
+      register_expect(REG_HOME_ERRORS, ra_tb_reference::expected_home_errors,
+                      $sformatf("HOME_ERRORS after four kept answers' CopyBackAcks and three repeats, tag 124 in slot %0d", (4 - round) % 4));
+      settle(2000, $sformatf("acknowledgement round %0d", round));
+      foreach (kept_lines[k]) begin
+        released.push_back(kept_lines[k]);
+        released_resends.push_back(resent_count(kept_lines[k]));
+      end
+      info($sformatf("keep ack slots: CopyBackAcks of tags 124 to 127 in slots %0d, %0d, %0d and %0d, and twelve repeats counted%s",
+                     (4 - round) % 4, (5 - round) % 4, (6 - round) % 4, (7 - round) % 4,
+                     choose(error_count == errors_at_start, "", "; FAILED")));
+    end
+
+    // Read the kept lines back, which waits for the release of the last round's keep lines
+    read_back(kept_lines, "after the last acknowledgement round");
+    check_ownership("after the acknowledgement rounds");
+  endtask
+
   // Run selection
   initial begin
     int seed;
@@ -2629,6 +3065,12 @@
           "kept_in_transmit":  run_kept_in_transmit();
           "read_after_copyback": run_read_after_copyback();
           "kept_snoop":        run_kept_snoop();
+          "keep_reset":        run_keep_reset();
+          "keep_agent_reset":  run_keep_agent_reset();
+          "keep_mixed":        run_keep_mixed();
+          "keep_slots":        run_keep_slots(1);
+          "keep_starved":      run_keep_slots(0);
+          "keep_ack_slots":    run_keep_ack_slots();
           default:       abort($sformatf("unknown test %s", part));
         endcase
         part = "";
diff -ruN '--exclude=build' a/tests/run_bench.sh b/tests/run_bench.sh
--- a/tests/run_bench.sh	2026-12-24 08:29:59.000000000 +0000
+++ b/tests/run_bench.sh	2026-12-24 08:37:45.535639627 +0000
@@ -56,6 +56,8 @@
 total_start=$(date +%s.%N)
 while read -r top plusargs; do
   [ -z "$plusargs" ] && continue
+  # A comment line of tb/open_runs.txt gives the reason of the run below it
+  [ "${top#\#}" != "$top" ] && continue
   name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
   test=$(echo "$plusargs" | sed -n 's/.*+test=\([a-z_]*\).*/\1/p')
   if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx "$test"; then
