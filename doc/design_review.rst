Vervain-RA design review
========================

The plan was reviewed before design work by working concrete cases through it: ordinary traffic at full rate, limits, errors and mode changes, and the budgets recomputed from the kit's files. Each row below gives a failing case that the review showed, its severity, the fix that the plan and *Vervain-RA interface* now carry or the reason for none, and the test or run that must show it closed. When you change the architecture, the change gets the same review and its cases are added here.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - At full rate a read line and a copy-back arrive every two agent cycles. fab_rdat had to carry two read beats and the copy-back's completion in those two cycles, so the block moved one line every three cycles (22.4 GB/s). The single receive-queue pop was also fully used.
     - serious
     - A copy-back has no fabric response, and the agent owns the line from the handshake of its second write beat. The queue pops a second message in a cycle when it is a CopyBackAck and neither message is a snoop.
     - Bench run workload, with tx_line_cycles and rx_line_cycles at most 2.0 while both directions run at full rate. It measured 2.157 and 2.158 at commit 1218979, a miss caused by the tracker SRAM pick, which commit e72b568 replaced. The run has not been repeated since.
   * - DR-2
     - One receive-queue write pointer could move by four in a link cycle. From 3 to 6 its Gray code changes three bits, so the agent side could sample a value that was never written and pop a stale slot, such as an old CopyBackAck for a reused tag.
     - serious
     - Each of the four banks has its own Gray write pointer. A bank takes at most one write per link cycle, so its pointer steps by one.
     - Assertion that each bank pointer moves by at most one per cycle, bench run rx_queue (every valid-slot pattern at full pop rate), and the sign-off crossings check.
   * - DR-3
     - The L2 sends ReadUnique A. The home serves another requester on A first, snoops this agent and holds the read until the snoop is answered. The snoop was parked until the read retired, which needed the home's data, so both agents hung.
     - serious
     - A snoop that hits a read without data passes to the L2 at once. Only a snoop that finds read-done already arrived is parked, until the read's beat 1 has left fab_rdat.
     - Message model run message_collide (deadlock check), and bench run snoop_read with the snoop before and after read-done.
   * - DR-4
     - A dirty copy-back of A is accepted in cycle 9 and sits in R1 in cycle 10 while an invalidating snoop to A is in S1. S1 compared only with the entries and R2, so it missed, the L2 answered without data and the home used stale memory. A copy-back in the skid buffer, or handed over while the snoop waited at fab_snp, failed the same way.
     - serious
     - The fabric handshakes order a snoop and a copy-back of one line. S1 compares with the entries, R1 and R2, and R1 compares each copy-back with the snoops that have passed S1. A match is answered from the copy-back buffer. R2-1 widens the R1 compare.
     - Pipeline model runs pipeline_one_line and pipeline_two_lines, and bench run snoop_sweep (the copy-back handshake from four cycles before to four cycles after the snoop, also with fab_snp_ready held low).
   * - DR-5
     - With 32 queue slots all granted and fab_snp_ready low, the home filled the queue and then sent ReadData, whose read-done had no slot. Link receive has no ready, so the read was lost. Acknowledgements alone take half a slot per cycle, so 32 slots could not serve a credit loop over 64 cycles.
     - serious
     - Every queue message, read-done included, uses a granted slot. The queue holds 64 messages, and the plan states the longest credit loop that it serves at full rate.
     - Bench run rx_queue (a credit loop of over 64 agent cycles with fab_snp_ready stalls, no message lost), and the figures of bench run workload.
   * - DR-6
     - An entry is held for the link round trip plus about 14 agent cycles, so a 120-cycle round trip needed 134 entries at full rate.
     - minor
     - The throughput condition counts the home round trip from allocation to retirement.
     - Bench run workload, with the round trip, counted that way, held under TRACKER_ENTRIES.
   * - DR-7
     - The OCC's scan-side enable came through a synchronizer on scan_clk, which is stopped after the last shift, so the PLL-side gate never opened and no capture pulse came. On unload the first two scan_clk edges only moved the synchronizer, so each chain shifted two bits short, and a synchronizer that powered up at 1 stopped agent_clk.
     - serious
     - The scan-side gate takes test_mode and scan_en directly. In test mode the PLL-side gate opens only for the two-pulse counter after the synchronized fall of scan_en. The OCC flops reset asynchronously to an open PLL side in functional mode.
     - OCC load-capture-unload simulation on the netlist (two pulses per OCC at the functional period, no runt pulse, exact shift counts), and the scan shift simulation through every chain.
   * - DR-8
     - With 40 reads outstanding, an agent reset freed every tag and line. A read in the next cycle took tag 0 and line 0, and the home's ReadData for the old tag 0 reached the L2 as good data.
     - serious
     - An agent reset also holds the link domain in reset and so ends the link session. The home drops every transaction of the link, and credits restart from their limits. R2-5 adds the session handshake that makes this hold.
     - Bench runs reset (the agent reset alone in mid-traffic and a read in the first cycle after it, checked by the reference model) and reset_sweep.
   * - DR-9
     - A link reset in the cycle after a copy-back's first data flit cleared the data FIFO, and the copy-back ended with an error, so the L2's evicted line was lost.
     - serious
     - Pending copy-backs keep their entries and buffer lines through a link reset and are sent again when it ends. Outstanding reads end with an error response, and the home drops partial copy-backs.
     - Bench runs reset and reset_sweep, with a link reset while copy-backs stand in every stage, comparing the home model's memory with the reference model.
   * - DR-10
     - Capture mode defines scan_clk and not cfg_clk, so crossing constraints written for cfg_clk matched nothing, and paths from scan_clk to agent_clk were timed as synchronous with edges 8 ps apart.
     - minor
     - The capture constraints bound scan_clk against each PLL clock with the same maximum delay and hold false path as the other crossings.
     - The early sign-off check and the full timing run in capture mode.
   * - DR-11
     - The insertion split of 60, 40 and 280 ps had no margin. At SS the OCC cells take about 47 ps, a 100 um trunk about 51 ps and a tree for about 60,000 cells about 300 ps, about 400 ps before the clock-gate level. In shift mode a scan_clk trunk of 135 um or more gave 415 to 465 ps.
     - serious
     - The split comes from a trial tree at SS in the first placement, with LVT or SLVT clock buffers on M6 and M7 under a non-default rule and the clock-gate level counted in the tree. The scan_clk pin sits between the PLL pins and forks with matched branches.
     - The project's insertion script on the trial tree and on each routed layout, in each mode.
   * - DR-12
     - In shift mode scan_clk is one domain, but the register-port tree reached its flops at about 150 ps and the agent tree at about 400 ps, 250 ps of skew against the 60 ps allowed.
     - serious
     - A matched scan_clk fork feeds the three switches, and the OCC B and register-port trees are padded to the agent tree's arrival.
     - The project's skew script for scan_clk in shift mode at SS and FF.
   * - DR-13
     - The macros block M1 to M4 and M5 and M7 run north to south, so only M6 crosses a stack from west to east. The copy-back block has about 1,100 free M6 tracks against 782 crossing nets, or 1,057 with fab_srsp.
     - minor
     - M6 is the named crossing layer with a track budget, and the fab_rdat and fab_srsp pins stand north of the copy-back block, which leaves 512 crossing nets.
     - The floorplan check in CI (pin sides and layers) and the congestion map of the first placement.
   * - DR-14
     - About 50 ps of hold at each macro input takes about five buffers, some 6,900 for the 18 macros, and shift hold adds about 4,100. The plan had 12,000 cells for the whole tree, hold and repair.
     - minor
     - The tree, hold and repair budget is 16,000 cells, and wmask_in of the read-data SRAMs is tied high.
     - The cell count by class of the first routed layout, in its run record.

Review of the fixed plan
------------------------

The plan with the fixes above was reviewed again in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R2-1
     - With the tracker full, a copy-back waited in the fabric port register or the skid buffer. R1 compared copy-backs only with snoops that the L2 had not yet accepted, so a snoop accepted in the meantime missed the copy-back and the home used stale data.
     - serious
     - An outstanding-snoop table keeps each snoop until its L2 answer is taken, and R1 compares each copy-back with it. An answer without data is held only while a copy-back of its own line, handed over before the snoop's fab_snp transfer, has not yet passed R1, and it is then replaced by the line from the copy-back buffer. The first form of this fix held every answer until all earlier requests had passed R1, which deadlocked (M-5).
     - Pipeline model runs pipeline_one_line and pipeline_two_lines, their variant pipeline_earlier_rule (the compare against snoops not yet accepted, with nothing held, which serves stale data), and bench run snoop_sweep with the tracker full.
   * - R2-2
     - Requests without credit stood at the heads of the shared transmit FIFOs and held back the snoop responses behind them, so the link deadlocked.
     - serious
     - Read and copy-back credits are taken at allocation in the agent domain, so no FIFO head waits for a credit. The home reserves room for each snoop's answer when it sends the snoop.
     - Message model run message_collide (deadlock check), and bench run credits with a read credit limit of 1.
   * - R2-3
     - A snoop sent between the two beats of ReadData was taken as ordered before the read, which gave the line two owners.
     - serious
     - A home rule makes a snoop for a line follow the last beat of every earlier grant of that line. The agent counts a snoop that arrives between the two beats in HOME_ERRORS and orders it after the read. A snoop before beat 0 of a granted read cannot be seen, so that part of the rule binds the home alone.
     - Message model run message_collide with ReadData as two messages, its variant message_no_last_beat_rule (two owners without the rule), the bench's home model, which keeps the rule in every run, and bench run home_errors (a snoop between the beats). The RTL counts and parks that snoop from commit 3fab67a.
   * - R2-4
     - At-speed capture pulses could reach flops before scan_en had fallen there, and no mode timed that path.
     - serious
     - Each OCC waits at least 10 ns of its PLL clock after the synchronized fall (11 agent or 15 link cycles) before it opens its gate, and shift-mode timing holds scan_en to within that wait.
     - OCC simulation, and the shift-mode timing run.
   * - R2-5
     - The home was not told of an agent reset, so responses of the old session could reach reused tags.
     - serious
     - A session handshake (SessionStart, SessionAck) is added. After an agent or link reset no fabric request is accepted until the home confirms that it has dropped the old session.
     - Bench runs reset and reset_sweep.
   * - R2-6
     - Recovery from a link reset could overwrite newer data with an old copy-back, and it lost dirty snoop data.
     - serious
     - Resent copy-backs carry a resend bit, and the home writes any copy-back only if its directory names this agent as owner (M-4). A snoop answer with data that a link reset catches in the L2 or in the transmit path is kept with a buffer line of its own and sent in the new session as a resent copy-back (M-2).
     - Bench run reset (copy-backs and dirty snoop data in flight at a link reset). It failed on the open part at commit 1218979. The RTL keeps such answers from commit 78918a4.

Faults found by the protocol models
-----------------------------------

The two Murphi models were run against the fixed plan before the tracker and snoop RTL was written (guide *Protocol models*). Each row is a fault that a model run showed, named by the variant run that removes the rule and fails. The failing case is that run's first counterexample, which is kept with the project's test inputs. Every fix stands in *Vervain-RA interface* and *Vervain-RA design plan*.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M-1
     - The L2 copies back dirty line A. After the CopyBack has entered the transmit crossing, an invalidating snoop of A hits the entry, is answered from the buffer, and cancels the resend. A link reset then loses the SnoopRespData, and the cancelled copy-back was the last copy of the line.
     - serious
     - A snoop never cancels a resend. The entry retires only with its CopyBackAck, and the owner rule of M-4 makes every resend safe.
     - Message model run message_cancel_resend, and bench run reset (copy-backs hit by a shared and by an invalidating snoop across a link reset). The RTL keeps the resend from commit 78918a4.
   * - M-2
     - The L2 holds A dirty and answers an invalidating snoop of A with its data. A link reset comes while the answer is in the transmit path, or before the L2 has answered, and the agent drops the answer, so the newest data of A is lost. This is the open part of R2-6.
     - serious
     - Such an answer is kept with a buffer line of its own and sent in the new session as a CopyBack with resend set, with a copy-back credit and a tag outside the tracker's. Its CopyBackAck frees it.
     - Message model run message_drop_answers, and bench run reset (dirty snoop data in flight at a link reset). The RTL keeps such answers from commit 78918a4.
   * - M-3
     - As in M-2, the answer is kept, and a ReadShared of A is handed over as soon as fab_req_ready rises after the reset. The read reaches the home before the kept answer, so the home holds a read and a copy-back of one line.
     - serious
     - A request waits in R1 while a snoop of its line from the old session is still at the L2 or a kept answer of its line is pending.
     - Message model run message_read_before_kept, and bench run reset (a ReadShared of the line offered in the first cycle after the reset).
   * - M-4
     - The L2 raises fab_req_valid for a copy-back of dirty line A while fab_req_ready is low, answers an invalidating snoop of A with its data, and the copy-back is then taken. The CopyBack reaches the home after the line has moved to another requester, who has written it back, and overwrites the newer data, because the home checked only resent copy-backs against its directory.
     - serious
     - The home writes memory from any CopyBack only while its directory names this agent as owner of the line.
     - Message model run message_guard_resend_only, and bench run snoop_sweep (the L2 answers with data while its copy-back waits at fab_req), with the home model writing any CopyBack only while the agent owns the line.
   * - M-5
     - READ_CREDITS is 1. A ReadShared of A holds the credit, and the home snoops A before serving it. A ReadShared of B, handed over before the snoop's fab_snp transfer, waits for the credit, and the snoop's answer, held until every earlier request had passed R1, never reaches the home, so both reads hang.
     - serious
     - An answer is held only while a copy-back of its own line is still in front of R1 (the fix of R2-1). Other answers go on.
     - Message model run message_hold_in_order, pipeline model run pipeline_hold_every_request, and bench run credits (READ_CREDITS 1 with snoop answers passing the waiting requests).
   * - M-6
     - An answer without data is held for a copy-back of A, whose CopyBackAck then arrives. A new copy-back of B takes the freed buffer line, and the replacement sends B's data as A's.
     - serious
     - A held answer is replaced from the buffer only while the recorded copy-back is pending. After its CopyBackAck the answer goes unchanged.
     - Message model run message_replace_retired, and bench run snoop_sweep. The RTL keeps the acknowledged copy-back's entry until the L2 answers, so that run sees only an answer for a retired copy-back.
   * - M-7
     - Without the replacement, the SnoopResp of a held answer goes through the message FIFO and reaches the link ahead of the CopyBack, which waits in the data FIFO behind lnk_tx_ready, so the home serves stale memory.
     - serious
     - The held answer is replaced by SnoopRespData from the buffer, which follows the CopyBack in the data FIFO.
     - Pipeline model run pipeline_no_replace, and bench run snoop_sweep with lnk_tx_ready low in 60% of link cycles.
   * - M-8
     - A snoop of A finds the read of A after its read-done and is parked by S2. The read's beat 1 leaves fab_rdat between the snoop's S1 and S2 cycles, so the snoop is parked on a retired entry and lost.
     - serious
     - S1 writes the park with its own update, and treats a read whose beat 1 is transferred in the S1 cycle as retired.
     - Pipeline model run pipeline_park_in_s2, and bench run snoop_read (beat 1 leaving fab_rdat 0 to 3 cycles after beat 0, at 7 offsets around the snoop's S1).
   * - M-9
     - A read of A and a copy-back of B are handed over in consecutive cycles. R1's line compare and free-entry pick did not see R2, whose entry is written only at the end of R2, so both took the same entry.
     - serious
     - R1's compare and pick include the request in R2.
     - Pipeline model run pipeline_r1_blind_to_r2, bench run credits (the last two free entries taken in consecutive cycles), and the bench's home model, which fails a run on a tag that is still in use.
   * - M-10
     - COPYBACK_CREDITS is 1 and a copy-back of A is pending. A copy-back of B waits in R1 for the credit. A snoop of B waits in S2 for R1, and the CopyBackAck of A that would free the credit stands in the receive queue behind a snoop of A, so the pipeline hangs.
     - serious
     - A snoop that finds a copy-back waiting in R1 passes to the L2, and R1 records the match when the copy-back passes. If R1 allocates the copy-back in the snoop's S1 cycle, the snoop is answered from the buffer.
     - Pipeline model run pipeline_r1_hit_waits, and bench run credits (COPYBACK_CREDITS 1).

Review of the frozen design
---------------------------

The frozen RTL, its routed layout, the runs and CI were reviewed in the same way once the layout routed. Rows RV-8 to RV-12 come from the review for release 1.2, which also covered the documents.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - RV-1
     - A snoop that the home sends between the two beats of a ReadData is parked until the read's beat 1 has left fab_rdat, and it holds an entry of the outstanding-snoop table while its read-done still stands in the receive queue. Eight such snoops filled the table, S0 stopped at a ninth snoop sent ahead of their beat 1s, and no read-done behind it could be taken, so the receive queue and the link hung (bench run park_full on the RTL of commit e2832e0). The RTL's snoop priorities (answers ahead of requests at both transmit FIFOs, a released park ahead of the snoop in S2) and its parking had not been model-checked.
     - minor
     - While S0 waits at a snoop for a table entry, the snoop resolver lets one snoop parked between beats at a time go on toward the L2 ahead of its read (commit 22ddb5e), and the L2 answers it from its state before the read, as for a snoop sent ahead of beat 0. It takes at least five snoops that break the home rules at once, since at most three table entries wait for requests in front of R1. The built pipeline model holds the RTL's priorities and parking and finds no other deadlock with one and two table entries (copy-backs with one line only). The interface specification states the early release (commit 3c56e1f). The same stop still hangs after a link reset whose four kept answers wait for their CopyBackAcks behind a ninth snoop (bench test keep_full, listed in signoff/pending for release 1.0), which needed an interface decision. The keep-line fix of rows EC-1 to EC-5 removes it, as an ECO in release 1.1 and in the design of release 1.2.
     - Bench run park_full, which hung before the fix and passes after it. Built pipeline model runs built_one_line, built_two_lines and built_between, and the variant built_park_full, which deadlocks without the release (runs/snoop_parking.rst).
   * - RV-2
     - The sign-off command's mutants check left mutant 26 alive in every run. It inverts one bit of the dropped-snoop state in the old-snoop line hold of place 2 of the outstanding-snoop table, so a read of the line of an old-session snoop in that place can reach the home while the L2 still owes the snoop's answer (the case of M-3). The reset run's case held a single old snoop, which always takes place 0, so a hold lost in places 1 to 7 showed in no run.
     - minor
     - No RTL change, since the mutant changes an output and the bench was short of a test. Bench run old_snoops resets the link with one to eight snoops at the L2 and then reads the newest one's line, so the hold of every place is tried.
     - Bench run old_snoops, which fails on mutant 26 and on a hold lost in any of the eight places. The mutants check catches 30 of 30 over all modules at commit bbdfd2c (runs/mutant_26.rst).
   * - RV-3
     - The plan sized the block at about 82,000 placed cells. At TRACKER_ENTRIES 48, the lowest value accepted, the routed layout of commit ba51dc3 places 86,845 cells, 5.9% over, so no accepted size meets the plan's figure.
     - minor
     - The planned size is corrected to about 84,000 placed cells at 48 entries, with its reason (83,778 in the release candidate's layout, commit 40e15b0, after the snoop resolver change). The link side and its crossings take 35,052 of the frozen RTL's 73,984 synthesized cells, 15,052 over their budget, while the tracker is already at its smallest accepted size. The function is neither padded nor cut (*Vervain-RA design plan*, section Tracker size).
     - The placed cells of each routed layout in the runs table (86,845 at commits ba51dc3 and 646c29d), and the synthesis units report of the frozen RTL.
   * - RV-4
     - CI took about 45 to 50 minutes against the aim of 30, because its steps ran one after another although most of them do not depend on each other.
     - minor
     - Independent CI steps run side by side at pinned thread counts: the function checks beside the layout, and once the layout is built, the early constraint check beside the other layout checks (commit 43d0b24). No step is dropped, and each still reports its result.
     - A dry run of .ci/run from a clean clone of commit 7b579da, with an empty HOME: 18 steps passed in 766 s (12.8 minutes), while a whole sign-off run used the same machine.
   * - RV-5
     - The runs table's area column gave one figure per run (19,581 um² for the layout of commit ba51dc3) without saying what it counts. It was the flow's design area, which counts the macros with the cells, so it could not be compared with the synthesized cell area or the utilization target.
     - minor
     - The runs table gives cell area, macro area and core utilization in separate columns, as the sign-off placement check reports them (cells without fill, decap and taps, the macros, and cells, taps and macros over the core).
     - The runs table, for each run that reaches placement.
   * - RV-6
     - In every OCC capture run on the layout of commit 40e15b0, 2,128 unloaded bits (266 flops on chains 0 to 8 and 13 of OCC A, in each of the 8 captures) were unknown in both the held and the toggled run, so the unload comparison could not see them. With scan_in held, that layout's chain order loads a state in which the first capture pulse starts reads of copy-back SRAMs 0 to 3 and of tracker word SRAM 0, and the second pulse takes their data into the data part of FIFO entry 5 and into a_tid of the read return. No pattern writes those words, and the load writes the SRAMs at unknown addresses, so a tester cannot know the captured values either. The run at commit 202ce84, on an earlier layout, loaded a state whose reads start on the second pulse, and showed none.
     - minor
     - The RTL is unchanged, and a tester must mask the scan cells that capture SRAM read data. The OCC run lists each unknown unload bit with its flop, runs the held sequence again with every SRAM word and read port set before each capture, fails on any bit that stays unknown or changes there, and compares the toggled run with that run, so it sees every bit (commit f274a65). A patch that holds the SRAMs' read data at zero in test mode (eco/patches/15_capture_x.patch, commit 274a2b7, kept as eco/proposed/capture_x.patch since commit 4ec2f5e) is the alternative to masking. It was not applied to release 1.1. Release 1.2 holds the read data of every SRAM at zero in test mode and disables every SRAM while scan_en is high (commits 706be35 and c410783, *Vervain-RA design plan*, section SRAMs under test), and the OCC run now compares every unload bit and fails on any unknown bit, with no mask list (commit 9fb2483).
     - The OCC capture run on the netlist of commit 40e15b0 (2,128 bits unknown in 266 flops, all known with the SRAM words set, 142,848 bits compared), and its bad inputs scan_enable_tied_high and capture_d_undriven, which fail (run record *Unknown bits in the OCC capture runs*). For release 1.2, the netlist simulations of the layout of commit fe42cec: 0 of 143,104 unload bits unknown at zero delay, SS and FF, held and toggled runs equal.
   * - RV-7
     - The sign-off command's mutants check left control-logic mutant 90 alive. It stops one tracker entry's R1 line-match bit (entry 30 in the check's netlist) from being reloaded from the head of the request buffer, so the bit keeps the compare made when R2 wrote the entry. A read of the line of a copy-back in that entry, written while another line stood at the head, is then allocated before the CopyBackAck, and the home holds two requests of the agent for one line. None of the earlier runs failed with the mutant on.
     - minor
     - No RTL change, since the mutant changes an output and the bench was short of a test. Bench run read_after_copyback reads a copied-back line while its CopyBackAck is held, with another request taken right behind the copy-back, and the copy-back takes each of the 48 entries in turn.
     - Bench run read_after_copyback, which fails on mutant 90 (the read reached the home while tag 30 was outstanding). The mutants check catches 20 of 20 in control logic at commit 2ae5e0b (run record *Mutants 90 and 98, the kept line match and the kept-answer hit*).
   * - RV-7
     - The mutants check left control-logic mutant 98 alive. It loads the kept-answer hit of S2 in every cycle without a snoop in S1 and holds it while a snoop is there, so a snoop takes the hit of the address that S1 held before it. After a link reset a snoop of a kept line can then be answered without data while its kept answer still waits for a copy-back credit, and a snoop of another line can get the kept line's data. Read from the run, every snoop after the reset in kept_in_transmit is of a kept line, with a kept line last in S1, and keep_full, which was written for such snoops, hangs on the release RTL.
     - minor
     - No RTL change, for the same reason. Bench run kept_snoop keeps two answers across a link reset with COPYBACK_CREDITS 1 and the acknowledgements held, so one stays unsent, snoops a line that the L2 does not hold, and then has the home resend its snoops of both kept lines, which must be answered with the kept data.
     - Bench run kept_snoop, which fails on mutant 98 in the reference model and in its own checks. The mutants check at commit 2ae5e0b, as for mutant 90.
   * - RV-8
     - README.rst and the run record *Tracker size from the first synthesis* did not parse as reStructuredText. docutils reported unexpected indentation and a malformed table in the README's tables of targets, and text in a column margin in the record's table of sizes, so those tables did not render. No check parsed the pages.
     - minor
     - ``make rst-check`` parses every tracked .rst file with docutils at report level warning, and fails on any message with its file, line and text. The record's table has a wider column. README.rst is rewritten for release 1.2, and its messages stay until then.
     - ``make rst-check``, which at the commit of this row fails on README.rst alone (8 messages), and ``make rst-check-bad``, which must see it fail on a page with four faults.
   * - RV-9
     - README.rst and the ECO 3 record named the folder beside the checkout that holds the locked limits, where the lock check of the clean sign-off run was not applicable. The repository must build and read without that folder.
     - minor
     - The ECO 3 record says only that the lock check was not applicable in that run. README.rst is rewritten for release 1.2.
     - A search of every tracked file for the folder's name, which at the commit of this row finds it in README.rst alone.
   * - RV-10
     - The integration notes, the interface specification, row EC-4 and the open list stated that no change of the agent alone avoids the keep_starved hang. The protocol models checked two agent-side fixes, fix A alone and fixes A and B, and both deadlock against a home that spends every slot credit on snoops. The rest was an argument from the traces, and the home's owner is asked to accept a rule on its strength.
     - minor
     - Each document says what was run and that the rest is an argument. *Vervain-RA interface*, section Why the home keeps a slot credit, gives the model runs and writes the argument out step by step from the specification's own rules, with what it assumes.
     - Message model runs message_keep_fix_a, message_keep_fix_ab and message_keep_fix_ab_acks_first (deadlock) and message_keep_fix_ab_ack_slot (pass), guide *Protocol models*. No run checks the argument itself.
   * - RV-11
     - The ECO 3 record said that the OCC capture runs on the ECO's database compared all 142,848 bits. That is the figure of the 1.0 database. The ECO's chains hold 36 more scan flops, and the clean ``make signoff`` of commit 2f42414 unloaded 144,384 bits on the ECO's database.
     - minor
     - The record gives 144,384 bits for the ECO's database and 142,848 for the 1.0 database, and the peak memory as sampled. Its other figures were checked against the console log of the same run where the log gives them.
     - The console log of the clean ``make signoff SIGNOFF_FLAGS=--record`` of commit 2f42414 (``unload_unknowns: PASS, all 144384 bits known with every SRAM word set`` on the ECO's database).
   * - RV-12
     - A kept answer's CopyBackAck that link receive drops for want of a receive-queue slot acknowledges nothing, and the specification has the kept answer wait for the next link reset. A second CopyBackAck of the same tag then raised the keep line's acknowledgement level in link receive of release 1.1, and so acknowledged the kept answer, as a probe run of the link receive unit testbench showed. Both messages break the home rules (slot credits, one CopyBackAck for each CopyBack).
     - minor
     - Link receive ignores the repeated CopyBackAck after a dropped one, as the specification requires. It acknowledges nothing and is counted in HOME_ERRORS, and the kept answer waits for the next link reset.
     - Bench run repeat_after_drop, added with the fix. It is not in the run list at the commit of this row, which records no result of it.
   * - RV-13
     - The sign-off command's mutants check left mutant 10 of release 1.2 alive in both benches. It holds the read enable of register file 1 of the read-data buffer (beat 0, word 1) high while scan_en is low, so the register file reads the line of the last read in every agent cycle. When a new read takes that line, link receive writes its beat 0 inside one of these reads, which breaks the rule of a two-clock register file that a read must not overlap the write of its word. The data of these reads is never taken, because the read return passes a beat to the fabric port only in the cycle after its own read.
     - minor
     - No RTL change. The word rule is checked at the pins of every register file by a module bound to each of them (*Vervain-RA top-level testbench*, section Register file word check), which the design's own bench cannot hold, because the sign-off command's design check fails a bind there. A proof by k-induction shows that the mutant changes no output of the block, under the interface's rule that scan_en is high only in test mode (*Proof of mutant 10*).
     - ``make regfile-check`` passes every run at both speed grades on the release 1.2 RTL, and ``make regfile-check-bad`` sees the check fail on the hand-made copy of the mutant. ``make mutant10-proof`` passes (successful proof by k-induction, depth 3) and ``make mutant10-proof-bad`` sees it fail on two bad inputs. The sign-off command's mutants check still counts mutant 10 as a survivor, since it reads neither.


Review of ECO 1
---------------

The change that removes the keep-line deadlock of bench run keep_full (release 1.1 as an ECO, release 1.2 in its design) was reviewed before its RTL was written, from the requirements, the interface specification and the proposed change alone, by working the keep_full sequence, repeated link resets, an agent reset, full throughput, a credit-starved home and low copy-back credits through it. The first proposal took a kept answer's CopyBackAck ahead of the receive queue through a toggle per keep line, and let copy-backs leave the last copy-back credit to kept answers. The rows give what the review showed and what the change now does.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - EC-1
     - In the keep_full sequence the home sends again the snoops of the four kept lines, and their lookups recorded hits on the keep lines. Released early, a keep line was taken by the L2's next answer with data, and the answer to the resent snoop of L1 would have carried L5's data, which the home writes to memory. Held until that answer had read it, the line was not free for the answer to S5, and the L2 never reached the resent snoop, so the agent hung as in release 1.0.
     - serious
     - The replacement of an answer without data by a kept line is decided on the edge of the answer's fab_srsp transfer, and the replaced answer holds the keep line until both beats have been read. The lookup records no kept-line hit.
     - Bench runs keep_agent_reset and keep_mixed, which lost lines at the home with the first form of the fix and pass with the patch of commit 21eeab1, and keep_full, which hangs with release 1.0 and passes.
   * - EC-2
     - A keep line released early was reused by a later kept answer with the same tag, and the first acknowledgement's queued copy, still behind snoops, then released the second one. The home still held that CopyBack, the credit came back twice, and the real acknowledgement was counted in HOME_ERRORS. With an empty queue the queued copy and the toggle could also act on one edge.
     - serious
     - Link receive decides which acknowledgement counts. Link transmit marks a keep line as waiting when its resent header leaves lnk_tx, link receive signals only an acknowledgement of a waiting line and marks its queue entry as already applied, and the agent side frees keep lines only from that signal. A marked entry only frees its slot, and an unmarked one with a tag from 124 to 127 is counted in HOME_ERRORS.
     - Bench run keep_reset, which also sends repeated and unexpected CopyBackAcks of tags 124 to 127 and checks that each is counted once in HOME_ERRORS, and keep_full. An assertion in the RTL that a free keep line is never read by an answer.
   * - EC-3
     - A link reset cleared the link side's toggles at once and the agent side's copies a few cycles later through another synchronizer, so on an edge in between a keep line that had not been sent looked acknowledged. Its data was lost, and the home kept stale memory.
     - serious
     - Each keep line crosses as a level that the resent header clears and the acknowledgement sets, and the agent side acts only on a rising edge of it while the line waits for its acknowledgement. The link reset's clear is a falling edge and never acts.
     - Bench runs keep_reset and keep_agent_reset, which send the acknowledgements 0 to 7 link cycles before the link reset and at four offsets of the agent reset.
   * - EC-4
     - A home that spends every slot credit on snoops while it owes the acknowledgements of kept answers can send none of them. The receive queue holds only snoops, its head waits for a table entry, and the agent hangs. The message model deadlocks against such a home with fix A alone and with fixes A and B. That no other agent-side change avoids it is argued, not model-checked, from the interface's own rules: slot credits serve every message kind, and a keep line is freed only by an acknowledgement (*Vervain-RA interface*, section Why the home keeps a slot credit, with the argument's assumptions). A rule that keeps one credit for any CopyBackAck is not enough, because a copy-back's acknowledgement, which takes effect in queue order, can take it.
     - serious
     - A home rule, which the home's owner must accept: the home sends any message other than the CopyBackAck of a resent CopyBack with a tag from 124 to 127 only while it holds at least two slot credits. The agent returns a single freed slot by CreditReturn without waiting for more.
     - Message model runs message_keep_fix_a and message_keep_fix_ab (deadlock with fix A, and with fixes A and B, and a free home) and message_keep_fix_ab_ack_slot, message_keep_agent_reset, message_keep_two_resets and message_keep_resets (pass with the home keeping a slot credit), each under make eco-model. The model, at one tag and one credit, lets the home keep its last credit for any CopyBackAck, a weaker rule that allows more home behaviour, so its pass covers the rule as stated at that size. Bench run keep_slots passes with 63 snoops queued ahead of the acknowledgements, and keep_starved, whose home breaks the rule, hangs and stays in the open runs.
   * - EC-5
     - The proposed text covered a snoop and an acknowledgement that are both in the receive queue, but not a snoop already at the L2, and it kept the sentence that a snoop and a CopyBackAck never take effect in one agent cycle, which no longer holds for kept answers. It did not say that reads behind a copy-back held for a kept answer's credit wait with it.
     - minor
     - The interface specification states when the agent decides on the replacement, the latency of the early acknowledgement, the late acknowledgement before a link reset as order free, the credit rule with the requests behind it, and the home rule (section Kept answers).
     - The interface specification at the commit of release 1.1.
