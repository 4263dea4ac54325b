Vervain-RA design plan
======================

Vervain-RA joins the cluster L2 of the accelerator compute die to one die-to-die link toward the home agent on the memory die. The L2 hands reads and copy-backs to the fabric port on the west edge. The agent keeps one tracker entry for each outstanding transaction, sends requests and copy-back data to the home as 320-bit flits on the east edge, resolves the home's snoops against its entries, and returns read data and snoops to the L2. What you see at the pins is specified in *Vervain-RA interface*. This plan gives the structure behind the pins, the clocks, resets and test modes, and the floorplan, and derives the sizes and margins that the implementation uses. It describes release 1.2, whose design holds the keep-line fix (see `Link reset recovery`_) and is laid out anew in the outline and with the pins of release 1.0. Layout figures in this plan come from the layouts that they name, none of them yet of release 1.2.

The block is hardened as one level, ``vervain_ra``. Synthesis keeps the unit hierarchy for reports and debug. The size parameter is ``TRACKER_ENTRIES``. The entry index is also the request's tag, its read-data line and its copy-back slot, so one free list serves all three, and because each buffer holds 128 lines, of which the copy-back buffer keeps four for snoop answers, this implementation accepts ``TRACKER_ENTRIES`` from 48 to 124. Its value is 48, the lowest that the requirements accept. At that size the block places about 84,000 cells, more than the specification's 82,000, because of the link side and its crossings (see `Tracker size`_).

Units
-----

Each unit is one SystemVerilog module under ``rtl/``. SRAMs, clock gates, clock switches and synchronizers sit behind wrappers.

===================  ==================  ======================  ===================================================================
Unit                 Module              Clock                   Contents
===================  ==================  ======================  ===================================================================
fabric port          ra_fabric_port      agent                   port registers and skid buffers of the five channels, request sequence count
request tracker      ra_tracker          agent                   entry addresses and states in flops, associative lookup, free list, two tracker SRAMs
copy-back buffer     ra_copyback_buffer  agent                   128 line slots in eight SRAMs, the top four for snoop answers
snoop resolver       ra_snoop_resolver   agent                   snoop routing, answers from the copy-back buffer, parking, outstanding-snoop table
read return          ra_read_return      agent                   read-done order, tracker SRAM read, fab_rdat beats
read-data buffer     ra_read_buffer      link write, agent read  128 lines in eight two-clock SRAMs
message FIFO         ra_async_fifo       agent to link           80-bit slots, 8 deep, Gray pointers
data FIFO            ra_async_fifo       agent to link           320-bit data flits, 8 deep, Gray pointers
link transmit        ra_link_tx          link                    session start, slot packing, data flits, credit returns
link receive         ra_link_rx          link                    flit decode, read-data writes, queue pushes
receive queue        ra_rx_queue         link write, agent read  64 messages in four banks, up to two pops per agent cycle
register port        ra_reg_port         cfg, agent and link     registers, request/acknowledge handshake, crossings
OCC                  ra_occ              agent_clk or link_clk   clock gates, capture counter
clock switch         ra_clock_switch     cfg_clk and scan_clk    register-port clock
reset synchronizer   ra_reset_sync       each domain             asynchronous assertion, synchronized release
===================  ==================  ======================  ===================================================================

Request pipeline
----------------

Requests pass three stages of the agent clock in the order of their fab_req transfers.

=====  ==========================================================================================================
Stage  Work
=====  ==========================================================================================================
R0     The fabric port register, which is the head of the request skid buffer. Compare the line address with every entry.
R1     Take the line match kept from R0, take the free-entry candidate, and check the tracker cap, the session and the request's credit. A copy-back is also compared with the outstanding-snoop table.
R2     Write the entry and its tracker SRAM word. Write a read's message into the message FIFO, or a copy-back's first data flit into the data FIFO.
=====  ==========================================================================================================

A request whose line matches a valid entry, or the request in R2, waits in R1 until that entry retires, so the home never holds two requests to one line. R2's entry is written only at the end of R2, so the line compare and the free-entry pick both include it, which the pipeline model showed to be needed. A request also waits in R1 while the session is closed or while its credit count is zero, and after a link reset while a snoop of its line from the old session is still at the L2 or a kept answer of its line waits for its CopyBackAck. Requests behind it wait with it.

The line compare runs in R0, while the request is the head of the request skid buffer, and R1 loads the match vector with the request. With the compare in R1 the 46-bit compare over every entry took about 520 ps of the 952 ps cycle ahead of the allocation decision and everything behind it (see the run record *Placed timing at 48 entries*). While the request waits in R1 its match bits are kept, and an entry written in that time takes its bit from a compare with R2. In the first R1 cycle the R2 term comes from a registered compare of the head with R1. The number of entry comparators is unchanged. An assertion holds the kept result equal to a direct compare.

fab_req_ready is a register. It is high while the entries in use and the request in R1 number fewer than TRACKER_CAP (or TRACKER_ENTRIES, if that is smaller), which bounds the entries in use at the next edge, so ready is low whenever the tracker is full or at its cap. Requests in the skid buffer are not counted. They wait in R1 as for a credit, so up to three requests can be taken after the tracker fills. Counting them as well kept three entries idle at full rate.

The free list keeps one candidate entry in a register, the lowest free entry other than the entry that R2 writes, and replaces it only when R1 takes it. The request word goes into either tracker SRAM. R2 writes it in its first cycle into the SRAM that the read return is not reading in that cycle, and the entry keeps a bank bit that names that SRAM. The read return and the resend after a link reset read the word back from the SRAM that the bit names. An allocation write and a completion read therefore never meet in one SRAM, and an allocation never waits for a completion.

The first form of the pick offered one even and one odd entry, let entry parity select the SRAM, and took the candidate whose SRAM the read return would not read. At full rate the free entries drifted to one parity, R1 waited whenever they all lay in the SRAM being read, and the workload run of the testbench measured 2.157 agent cycles per line toward the home and 2.158 toward the L2, against the specification's 2.0 (bench check of the sign-off command, RTL of commit 1218979). With the bank bit (commit e72b568), the agent-core unit test stream_tight, whose round trip keeps 46 of the 48 entries in use, saw R1 wait in no cycle and moved a line every 2.000 agent cycles in both directions, where the first form waited 75 cycles in 800 and gave 2.219. The top-level workload run has not yet been repeated on this RTL.

Read and copy-back credits are counted in the agent domain. The counters load READ_CREDITS and COPYBACK_CREDITS when a session opens. A read takes its credit in R1 and gets it back with its read-done, and a copy-back gets its credit back with its CopyBackAck. Because the credit is taken before anything enters a transmit FIFO, no FIFO head waits for a credit, and a snoop answer does not queue behind a blocked request.

A copy-back is sent write-through. It also needs its beat 0 in the write-data register before it leaves R1. In R2 the header and beat 0 go from that register into the data FIFO as one data flit, while beat 0 is written into copy-back SRAMs 0 to 3. Beat 1 follows in the next cycles into the data FIFO and SRAMs 4 to 7. The header enters the data FIFO at the end of R2, which gives the copy-back latency stated in *Vervain-RA interface*, section Latency. The copy-back buffer is read only to answer snoops and to resend after a link reset.

At full rate one read and one copy-back are allocated every two agent cycles, which is one entry per cycle. An entry is held from allocation to retirement, so by Little's law the tracker keeps full rate while that round trip stays under TRACKER_ENTRIES agent cycles.

The link carries one flit per link cycle, 2.67 flits in each line time of two agent cycles (1.904 ns / 0.714 ns). Toward the home a copy-back takes two flits and a read a quarter of a slot flit, which leaves about 0.4 flit per line time for snoop answers and credit returns. Toward the agent ReadData takes two flits and a CopyBackAck a quarter, which leaves the same for snoops.

Receive pipeline
----------------

Messages from the home leave the receive queue in order and pass four stages of the agent clock.

=====  ==========================================================================================================
Stage  Work
=====  ==========================================================================================================
S0     Pop one message, or two where the second is a CopyBackAck and neither is a Snoop.
S1     A Snoop compares its address with every entry and with the requests in R1 and R2, reduces the hits and updates the entry state. A read-done marks its entry and starts the read return. A CopyBackAck retires its entry and returns its credit.
S2     Route the snoop by the S1 result (see the table below).
S3     The fab_snp port register.
=====  ==========================================================================================================

S1 is the block's critical cycle. The snoop address fans out to every entry, each entry compares 46 bits, and the hit reduction and the entry update finish in the same agent cycle, because a copy-back allocated or acknowledged in that cycle must see the snoop. No logic stands between the S1 register and the compare. A Snoop never shares S1 with another message's update, so each message sees the effect of all earlier ones.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - S1 result
     - S2 action
   * - hit on a copy-back in an entry or in R2
     - Answer from the copy-back buffer with SnoopRespData, state invalid, once the copy-back's beats are written. The copy-back is not cancelled. It keeps its entry until its CopyBackAck and is sent again after a link reset.
   * - hit on a copy-back that waits in R1
     - If R1 allocates it in this cycle, S1 takes the entry that R1 picks and the snoop is answered as above. Otherwise the snoop passes to the L2, and R1 records the match in the outstanding-snoop table when the copy-back passes.
   * - hit on a read without data, on a read in R1 or R2, or a miss
     - Pass to the L2.
   * - hit on a read after its read-done, before its beat 1 has left fab_rdat
     - Park in the entry. S1 writes the park with its own update, and a read whose beat 1 is transferred on fab_rdat in the S1 cycle counts as retired, so that snoop passes to the L2 instead.
   * - hit on a read whose ReadData beat 0 has arrived and beat 1 has not
     - Count in HOME_ERRORS, since the home rules forbid this snoop, and park in the entry as above, so that the snoop is ordered after the read.
   * - a second snoop of a line that has a snoop of the current session outstanding
     - Drop it and count it in HOME_ERRORS.

A snoop that hits a copy-back waiting in R1 does not wait in S2 for the allocation. R1 can be waiting for a copy-back credit whose CopyBackAck stands in the receive queue behind the next snoop, and the pipeline model found that waiting in S2 deadlocks then. Parking from S2 instead of S1 lost the snoop when beat 1 left in between, which the model also found.

A snoop that passes to the L2 reaches fab_snp in S3, which gives the snoop latency stated in *Vervain-RA interface*, section Latency.

Outstanding snoops
~~~~~~~~~~~~~~~~~~

The snoop resolver keeps each snoop from S2 until the L2's answer to it has been taken, and each parked snoop until it goes on, in an outstanding-snoop table of eight entries. S0 pops a snoop only while the table has room for it beside the snoops in S1 and S2, so no snoop waits in S2 for the table, and fab_snp_valid is low while no snoop is ready for it. Each table entry records the request sequence number (the fabric port's count of fab_req transfers, counting a transfer on the same edge) at its snoop's fab_snp transfer.

R1 compares each copy-back with each table entry whose snoop the L2 has not yet accepted, or accepted on the edge of the copy-back's fab_req transfer or later. Those are the snoops that the copy-back may have been handed over before. A match records the copy-back's sequence number while it waits in R1, and its entry when R2 writes it, so the late allocation decision reaches no table register. Comparing only with snoops that the L2 had not accepted, with nothing held, let the home serve stale memory in the pipeline model.

The L2 answers a snoop from the line's state just before the edge of its fab_snp transfer, so for a copy-back transferred on the same edge it answers with the data. The compare above still records such a copy-back. That costs nothing, because only answers without data are held or replaced.

The fabric port takes the L2's answers as they come, and the resolver handles each in one of these ways.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Answer
     - Handling
   * - With data
     - Forward as SnoopRespData, two data flits through the data FIFO, and write the beats into a keep line until the answer has left (see `Link reset recovery`_).
   * - Without data, to a snoop with a recorded copy-back that is still pending
     - Replace by SnoopRespData from the copy-back buffer, once the copy-back's beats are written.
   * - Without data, while a copy-back of the snoop's line that was handed over before the snoop's fab_snp transfer is still in R0, the skid buffer or R1
     - Hold in the table until that copy-back has passed R1 and its match is recorded, then replace as above.
   * - Without data, to a snoop with a recorded copy-back whose CopyBackAck has arrived
     - Forward as SnoopResp. The home has the line, and the buffer line may already be in use again.
   * - Without data, to a snoop of a line with a kept answer (see `Link reset recovery`_)
     - Replace by SnoopRespData with the kept line.
   * - Any other answer without data
     - Forward as SnoopResp, a slot through the message FIFO.

Only an answer whose own line has a copy-back in front of R1 is held, so answers to other lines go on and can reach the home out of the L2's order. Holding each answer until every earlier request had passed R1, the first fix of review case R2-1, deadlocked in both models when one of those requests waited for a credit or an entry that a read of the held snoop's line would free. The replacement is needed by the implementation and not only by the home. A SnoopRespData from the buffer follows the CopyBack in the data FIFO, while a SnoopResp in the message FIFO could reach the link first, because link transmit takes the two FIFOs in either order.

The SnoopResp request to the message FIFO comes from a register, so that the answer decision, which compares the head snoop with the front of the request pipeline, stays out of R1's timing.

Parking
~~~~~~~

A parked snoop leaves the receive pipeline, so read data and acknowledgements behind it are not blocked. The home allows at most one snoop per line at this agent, so an entry holds at most one parked snoop. After the read's beat 1 has been taken at fab_rdat, the parked snoop enters the queue toward fab_snp ahead of the snoop in S2, and the entry then retires. A snoop that hits a read whose data has not arrived is never parked, because the home ordered that snoop first and may hold the read's data until the snoop is answered.

A parked snoop holds its table entry. With eight parked snoops, S0 stops at the next snoop in the receive queue until a read's beat 1 leaves fab_rdat, and the messages behind that snoop wait too.

An answer from the buffer reads the line once its beats are written and then waits for the data FIFO, so the copy-back's CopyBackAck may retire the entry meanwhile. The entry's buffer line is kept until the answer has read it. The data FIFO's write port serves a read of the buffer (an answer, or a resend after a link reset) first, then a forwarded answer, then the copy-back in R2. An answer never enters ahead of the flits of its own copy-back, because it waits until they have been written. The message FIFO's write port serves a SnoopResp ahead of R2's read message. The pipeline model checked the opposite priority at both ports (R2 first), and the built order has not been model-checked.

Read return
-----------

A read-done in S1 starts the read return. The tracker SRAM word gives the transaction ID, and the read-data buffer is then read beat 0 and beat 1 into the fab_rdat register in two agent cycles, with resp taken from the granted state. Reads return in the order of their read-done messages. After beat 1's transfer the entry retires, or its parked snoop goes to S2 first.

Link transmit
-------------

Link transmit opens each session. When the link domain leaves reset it sends SessionStart and nothing else until link receive reports SessionAck. It then grants the home the 64 receive-queue slots by CreditReturn and raises session_open, which reaches the agent side through a synchronizer.

In a session it sends two kinds of flit.

* Data flits come from the data FIFO and have priority. The agent side writes them in pairs, and a pair (the two flits of one CopyBack or SnoopRespData) is popped only when both flits are present, so the two go out back to back.
* Slot flits are packed in a staging register of four slots, which takes at most one message per link cycle from the message FIFO. A CreditReturn with the count of slots freed since the last return rides in a free slot. A slot flit is sent when no data pair is ready and the staging register holds a message or a credit return is due.

The flit is held on lnk_tx_flit until lnk_tx_ready is high. While the link domain is in reset lnk_tx_valid is low.

Link receive
------------

Link receive registers each flit at the pin and decodes its type from bits [3:0]. Before SessionAck it drops all flits but SessionAck. In a slot flit each CopyBackAck and Snoop slot is pushed into the receive queue as one 64-bit word (the slot's bits [63:0]), SessionAck goes to link transmit, and empty slots are skipped. Each ReadData beat is written into the read-data buffer at the line named by its tag, beat 0 into SRAMs 0 to 3 and beat 1 into SRAMs 4 to 7. With beat 1 link receive pushes a read-done word, which carries the ReadData type, the tag and the granted state. It keeps the expected beat of each read-data line and drops a ReadData beat out of that order or with a tag of 128 or more. A slot of an unknown type is dropped alone, and the other slots of its flit are taken. Each flit in which link receive drops a message counts once in LINK_ERRORS.

Receive queue
-------------

The receive queue is built as the banked multi-push FIFO of *The multi-push FIFO* (FIFO Series, Part 4), section Micro-architecture: offsets and storage, with its write side on the link clock and its read side on the agent clock. Its four lanes take any pattern of valid slots, lane 0 the oldest. A prefix count of the valid lanes gives each lane its offset, and the lanes are rotated by the write pointer into four banks of 16 entries of 64 bits, slot k in bank k mod 4. Four consecutive slots always fall in four different banks, so each bank takes at most one write per link cycle and has its own Gray write pointer, which steps by one and is synchronized to the agent clock. The agent side sees the head entry and the next one and pops none, one or two. Each bank's read pointer is Gray-coded and synchronized back to the link clock, where link transmit counts the freed slots for CreditReturn. The home's credits guarantee space, so a push that would overflow is an error. It is dropped and counted in LINK_ERRORS, which bench run keep_ack_dropped checks after a home breaks the rule once. The RTL holds no assertion on it.

Depth and the credit loop
~~~~~~~~~~~~~~~~~~~~~~~~~

At full rate in both directions the queue receives one read-done and one CopyBackAck every two agent cycles, which is one queue message per agent cycle before any snoop. A slot is out of use from the pop that frees it, through its CreditReturn and the home, until the message sent on it can be popped. By Little's law 64 slots sustain one message per agent cycle over a credit loop of up to 64 agent cycles (60.9 ns). The block's own share of the loop at full rate is about 10 agent cycles.

======================================================  ========  ======
Part of the loop inside the block                       Cycles    ns
======================================================  ========  ======
read pointer update after the pop                       1 agent   0.95
synchronizer into the link clock                        2 link    1.43
freed-slot count                                        1 link    0.71
wait behind one data pair                               2 link    1.43
transmit output register                                1 link    0.71
receive input register and queue write                  2 link    1.43
synchronizer into the agent clock                       3 agent   2.86
total                                                             9.52
======================================================  ========  ======

That leaves about 51 ns (54 agent cycles) for the PHYs, the die-to-die wires and the home, from lnk_tx_valid of the CreditReturn to the lnk_rx edge of a message sent on that credit. A longer loop loses no message. It lowers the rate to 64 messages per loop. The rate also falls while snoop data and copy-backs together ask more of the transmit link than it carries, because slot flits then wait behind more data pairs.

An earlier plan had 32 slots. At one message per agent cycle they sustain a loop of only 30.5 ns, which leaves about 21 ns outside the block, and because a read-done then took no slot, a full queue with fab_snp_ready low had no room for the read-done of an arriving ReadData, whose read was lost. Every queue message, read-done included, now uses a granted slot.

Register port
-------------

The register port runs on the register-port clock and holds the registers of *Vervain-RA interface*, section Registers. One module holds its cfg-side, agent-side and link-side parts. An access to an agent-side or link-side register toggles a request flag, which crosses through a two-flop synchronizer, and the far side answers by toggling an acknowledge flag back. A write to READ_CREDITS, COPYBACK_CREDITS or TRACKER_CAP updates the cfg-side register when the access starts and is sent to the agent side in the same way, and every agent-side access copies all three. The values are settled before the request toggles, so the agent side takes them directly. STATUS and the HOME_ERRORS, READ_ERRORS and FABRIC_ERRORS counters sit in the agent-side part, where error pulses from the core increment them, and LINK_ERRORS sits in the link-side part. A read takes a snapshot of one of them, and a write to a counter clears it, keeping an error pulse of the same cycle.

The crossings of the register port are reset by the register-port reset alone, through its own synchronized copy in each clock (see `Resets`_). An access therefore completes while the agent or link domain is in reset. The agent-side copies of READ_CREDITS, COPYBACK_CREDITS and TRACKER_CAP are kept through an agent reset, as the registers are, and return to their reset values together with the registers at a register-port reset. Each error counter is cleared by the reset of the domain it sits in. reg_ack is gated by the synchronized register-port reset, so it falls as soon as cfg_rst_n falls.

Memories
--------

==================  ==================  =====  ======================  =============================================================================
Memory              Macro               Count  Clocks                  Organisation
==================  ==================  =====  ======================  =============================================================================
tracker words       fakeram_256x64      2      agent                   One 64-bit word per entry (transaction ID, attributes, opcode), in the SRAM that the entry's bank bit names, at the entry index.
copy-back buffer    fakeram7_128x64     8      agent                   One line across all eight at its slot's address, beat 0 in SRAMs 0 to 3 and beat 1 in SRAMs 4 to 7.
read-data buffer    fakeregfile_128x64  8      link write, agent read  The same beat split. Beats are written whole, so wmask_in is tied high.
==================  ==================  =====  ======================  =============================================================================

The kit ships no model of fakeram7_128x64, and its fakeregfile_128x64 model has other ports than the LEF, so the project models both with the LEF's pins. The Liberty views of all three macros are typical only, and every timing figure that rests on them is an estimate. They give a hold constraint of 50 ps on every input and 218 ps from clock to read data.

Clocks and modes
----------------

==========  =======  ========================================  ===================================================
Clock       Period   Source                                    Reaches
==========  =======  ========================================  ===================================================
agent_clk   952 ps   compute-die PLL                           agent domain through OCC A (u_occ_agent)
link_clk    714 ps   die-to-die PHY PLL                        link domain through OCC B (u_occ_link)
scan_clk    10 ns    test controller                           all three trees through both OCCs and the clock switch
cfg_clk     10 ns    package management controller             register-port domain through the clock switch
==========  =======  ========================================  ===================================================

The constraints create clocks on these four ports only. The OCCs and the switch pass them by propagation, with no generated clocks, so insertion delay is measured from the port through the OCC to the flops, on one tree in every mode.

OCCs and the clock switch
~~~~~~~~~~~~~~~~~~~~~~~~~

Each OCC joins two library clock gates with an OR cell. The scan-side gate passes scan_clk while test_mode and scan_en are both high. Its enable needs no synchronizer, because the tester stops scan_clk low whenever scan_en changes. The PLL-side gate passes the PLL clock while test_mode is low, through a synchronizer in the PLL clock, which makes it the switch between functional and test operation.

In test mode the PLL-side gate opens only for capture. Three flops in the PLL clock synchronize the fall of scan_en. A counter then waits WAIT_CYCLES PLL cycles, opens the gate for exactly two pulses, and keeps it closed until scan_en has risen and fallen again. WAIT_CYCLES is the smallest count that covers 10 ns, which is 11 for OCC A (10.5 ns) and 15 for OCC B (10.7 ns).

The OCC flops are off the scan chains. They take an asynchronous reset from their domain's reset pin that leaves the PLL-side gate open in functional mode, so the clock runs during reset, and a synchronizer that powers up at 1 must not stop the clock. The gates of the OCCs and of the clock switch tie their test enable low, since they are the test structure. Any functional clock gate takes scan_en on its test enable.

The register-port clock switch (u_cfg_clock_switch) has the same two gates and OR cell. It passes scan_clk while test_mode is high and cfg_clk while it is low. test_mode changes only while the clocks are stopped or the resets asserted, so the switch needs no synchronizer.

Modes
~~~~~

=======  =======================  ==============================================  =======================================================================
Mode     Constraints              Clocks                                          Case analysis
=======  =======================  ==============================================  =======================================================================
func     constraints/func.sdc     agent_clk, link_clk, cfg_clk                    test_mode 0, scan_en 0
shift    constraints/shift.sdc    scan_clk, with agent_clk and link_clk for the   test_mode 1, the PLL-side gate output of each OCC 0, scan_en timed
                                  OCC flops                                       against scan_clk
capture  constraints/capture.sdc  agent_clk, link_clk, scan_clk                   test_mode 1, scan_en 0, which closes the scan-side gate of each OCC
=======  =======================  ==============================================  =======================================================================

In func each domain runs on its own clock. In shift every flop but the OCCs' own is on scan_clk, which is one domain across the OCC A, OCC B and register-port trees. In capture each OCC gives its two PLL pulses at the functional period, and scan_clk reaches only the register-port domain, whose flops take a slow capture pulse.

Paths between different clocks are crossings in func (agent_clk, link_clk and cfg_clk) and in capture (agent_clk, link_clk and scan_clk), and capture does not test them at speed. Each is bounded by ``set_max_delay -ignore_clock_latency`` of the faster clock's period with ``set_false_path -hold``, and never by clock groups. Each such constraint carries its reason in the constraint file. In shift the paths between the three trees are timed for setup and hold like any others, and the skew of scan_clk across all three trees is held within the specification's 60 ps.

Shift timing also bounds scan_en. With the specification's 5 ns input delay, the path from the scan_en pin to each scan flop and clock gate may take at most 10 ns less 5 ns and the 0.3 ns uncertainty, which is 4.7 ns. That is under half of the OCCs' wait after the synchronized fall, so every flop sees scan_en low before the first capture pulse. scan_en also enters the synchronizer of each OCC, and that path is bounded as a crossing into the PLL clock.

Clock tree and insertion
~~~~~~~~~~~~~~~~~~~~~~~~

The specification allows 380 ps from each clock port through its OCC or switch to the flops, in every mode and on one tree, and 60 ps of skew within each domain. The gate and OR cell of an OCC take about 50 ps at SS, which leaves about 330 ps for the wire from the pin, the trunk and the tree with its clock-gate level. The four clock pins stand in the middle of the north edge, 6 um apart, in the order agent_clk, scan_clk, cfg_clk and link_clk from west to east. Each OCC and the register-port switch is placed in a small region just inside the edge under its own clock pin, so the scan_clk pin lies within 12 um of all three and forks to them over short branches of matched delay. Clock buffers are LVT or SLVT and route on M6 and M7 under a non-default rule of double width and spacing. The agent tree is the largest, and the OCC B and register-port trees are padded to its arrival, so that scan_clk meets the skew limit across all three trees in shift.

The split of the 380 ps between pin wire, OCC, trunk and tree comes from a trial tree at SS in the first placement. Its figures go into `Clock insertion split`_.

Resets
------

Each reset pin is asserted asynchronously and released through ``ra_reset_sync``, two flops in the target clock with an asynchronous reset, off the scan chains. The raw pins reach only these synchronizers and the OCC flops. All other flops have a synchronous reset or none, because the kit's scan flops have no asynchronous reset.

================  =====  ==============================  ===================================================================
Output            Clock  Asserted while                  Resets
================  =====  ==============================  ===================================================================
agent_rst_sync_n  agent  agent_rst_n is low              fabric port, tracker, snoop resolver, buffer control, read return,
                                                         and the HOME_ERRORS, READ_ERRORS and FABRIC_ERRORS counters
agent_xrst_n      agent  agent_rst_n or link_rst_n is    agent side of each agent-link crossing, the session state as the
                         low                             agent side sees it
link_rst_sync_n   link   agent_rst_n or link_rst_n is    link transmit and receive, link side of each agent-link crossing,
                         low                             LINK_ERRORS
cfg_rst_sync_n    cfg    cfg_rst_n is low                register file and the cfg side of the register crossings
agent_cfg_rst_n   agent  cfg_rst_n is low                agent side of the register crossings and the agent-side copies of
                                                         the credit limits and the tracker cap
link_cfg_rst_n    link   cfg_rst_n is low                link side of the register crossing
================  =====  ==============================  ===================================================================

A reset of the agent or link domain resets both sides of each agent-link crossing, through a synchronized copy in the other domain. An agent reset also holds the link domain in reset, which ends the link session. The register crossings follow the register-port reset alone, so that the register port keeps answering while the agent or link domain is in reset and the agent-side configuration survives an agent reset. Those crossings need no reset from the agent or link side, because their agent and link clocks run through every reset. While a domain is in reset its ports accept nothing, as *Vervain-RA interface*, section Resets, states.

Each synchronizer drives its output low as soon as its input falls and keeps it low until the second edge of its clock after the input rises. Each synchronous reset therefore sees at least two edges of its clock, and both sides of a crossing enter reset together, whatever the pulse length. The OCCs reopen their PLL-side gates at assertion, so the agent and link clocks reach their flops within two PLL cycles. The minimum length of 40 ns in *Vervain-RA interface*, section Resets, is four periods of the slowest clock (cfg_clk), 42 of agent_clk and 56 of link_clk. It lies far above the pulse width that the reset flops need, and the testbench uses exactly this length for its shortest resets.

Scan and test
-------------

Scan flops replace the flops after the floorplan, and the chains are stitched by location after the first global placement. There are 32 chains from scan_in[n] to scan_out[n]. Each chain stays within one clock tree (OCC A, OCC B or the register-port tree), so no chain needs a lockup latch. Chains are shared out among the trees by their flop counts and balanced within each tree, and no chain ends on the first stage of a synchronizer. The reset synchronizers and the OCC flops are not on the chains. The scan ports stand in the RTL with their outputs tied low, and the sign-off configuration lists them as inserted.

scan_en has a buffer tree from its north pin to the test enable of each scan flop and functional clock gate. Shift timing bounds it as described in `Modes`_.

A test pattern runs in this order.

1. test_mode rises while the clocks are stopped or the resets are asserted.
2. With scan_en high, each scan_clk pulse shifts each chain by one bit.
3. The tester stops scan_clk low and lowers scan_en.
4. Each OCC synchronizes the fall, waits at least 10 ns of its PLL clock, and passes two PLL pulses. The register-port domain takes one scan_clk pulse.
5. scan_en rises and the chains are unloaded while the next pattern shifts in.

SRAMs under test
~~~~~~~~~~~~~~~~

The 18 SRAMs are not on the chains. Their words hold what the last functional run, the power-up or a capture left in them, which a tester cannot know, so two rules keep that content out of the patterns. With test_mode and scan_en low, both rules pass every enable and every read word unchanged.

While scan_en is high, no SRAM is enabled. Each wrapper gates the enables at the macro pins with scan_en: ce_in and we_in of the tracker and copy-back SRAMs, and both ports of the read-data SRAMs, wen_in on the link side and ren_in on the agent side. A shift therefore neither writes nor reads any SRAM, whatever state passes through the chains.

While test_mode is high, the read data of every SRAM reaches the logic as zero. The zero is applied in the first logic behind the macros: the multiplexer that puts copy-back words into data flits, the beat multiplexer of the read-data buffer, and the tracker's word outputs, from which the read return takes the transaction ID and the resend takes the line address. A capture thus loads zero into every flop that would take SRAM read data, and the unload holds no bit that depends on SRAM content. In capture, with scan_en low, the SRAMs are still written and read as the loaded state directs.

Both rules take the test pins directly, not the synchronized copies in the OCCs. In shift every domain runs on scan_clk, so the link-side write port and the agent-side read port of each read-data SRAM see the same scan_en. The tester changes scan_en only with scan_clk stopped, shift timing brings it to every SRAM pin within 4.7 ns (see `Modes`_), and each OCC waits at least 10 ns after the fall before its first capture pulse, so every port sees scan_en settled at each edge that it takes. The synchronized copies are cleared by their domain's reset and follow scan_en three PLL cycles late, so they would leave the SRAMs enabled in a shift given while a reset is asserted. test_mode is static under test. The gates hold no state, so they need no reset and act during a reset as well.

The read data is held at zero rather than bypassed. A bypass that returned each SRAM's last write data in test mode would also test the logic behind the SRAMs at speed, but it needs a 64-bit register and a multiplexer for every SRAM, about 1,150 flops and 1,150 multiplexers for the 18 SRAMs, and puts a multiplexer on every read path. The layout of this release is built from synthesis in the outline of release 1.0, which the release 1.1 layout had filled to 72.1% (runs table, row ECO 3) with little setup margin left at SS, so neither the area nor the extra stage is affordable. The zero costs almost nothing, because it folds into multiplexers that are already there. In the synthesis of commit c410783 (``make synth``) the 512 read bits of the copy-back SRAMs and the 512 of the read-data SRAMs are taken by 256 cells each, as at commit ce3ac7a, the tracker's 20 transaction-ID bits gain one AND gate each, and each of the 36 enable pins gains one AND gate in its wrapper. The whole netlist went from 74,198 to 74,464 cells, a difference within the spread that changes elsewhere give (74,727 cells at commit 1d9428e, which changes link receive alone). The paths from the SRAMs into the logic, and the SRAMs themselves, are therefore not tested by scan. They need a memory test of their own, which this block does not have.

Floorplan
---------

The figure shows the core at about 3 um per character across and 8 um per line, with north at the top. The north pins stand between the two tracker SRAMs.

::

      north edge: register port, clocks, resets, test (M5, M7)
   +-------+-----+----------------------+-----+----+
   |       |     |                      |     |    |
   |req    |TRK  |                      | TRK |    |
   |       |     |                      |     |    |
   |snp    |     |                      |     |lnk |
   |       +-----+                      +-----+tx  |
   |                                               |
   |srsp          tracker entries,                 |
   |              request and                      |
   |              receive pipelines,               |
   |              snoop resolver,       +--+--+    |
   |              read return           |  |  |    |
   |rdat                                |  |  |    |
   |                                    |  |  |    |
   |                                    |  |  |    |
   |                                    |  |  |    |
   |       +-----+----+                 |  |  |    |
   |       |     |    |                 |  |  |    |
   |       |     |    |                 |RD|RD|lnk |
   |       |     |    |                 |  |  |rx  |
   |       |     |    |data FIFO,       |  |  |    |
   |wdat   |CB   |CB  |copy-back        |  |  |RXQ |
   |       |     |    |reads            |  |  |    |
   |       |     |    |                 |  |  |    |
   |       |     |    |                 |  |  |    |
   |       |     |    |                 |  |  |    |
   |       |     |    |                 |  |  |    |
   +-------+-----+----+-----------------+--+--+----+
   west edge: fabric (M4, M6)              east edge: link (M4, M6)

The floorplan script computes every size in this section from the synthesized netlist and the kit's LEF views, by the rules given here, and places the macros and pins by query. The figures below come from the floorplan stage on the frozen RTL (commit e2832e0, 48 entries), run by ``make layout`` with the flow of commit 646c29d, and its log.

Outline
~~~~~~~

The core holds the synthesized standard cells of the frozen RTL, 10,313.1 um² (73,984 cells), and the 18 macros.

==================  ==============  ==========  =====  ==========
Macro               Size (um)       Area (um²)  Count  Total (um²)
==================  ==============  ==========  =====  ==========
fakeram_256x64      16.72 x 42.0    702.2       2      1,404.5
fakeram7_128x64     16.72 x 21.6    361.2       8      2,889.2
fakeregfile_128x64  8.36 x 33.6     280.9       8      2,247.2
all macros                                      18     6,540.9
==================  ==============  ==========  =====  ==========

At the specification's starting utilization of 62% the core needs (10,313.1 + 6,540.9) / 0.62 = 27,184 um². Its west and east edges are 1.5 times its width w, so 1.5 w² = 27,184 and w = 134.6 um. The width is rounded up to whole groups of ten sites (0.54 um), because 1.5 times ten sites is exactly three rows, which gives a core of 135.00 um (2,500 sites) by 202.50 um (750 rows), 27,338 um², at 61.7% utilization. The cells fill 50% of the 20,797 um² beside the macros. The die adds 2.16 um on the west and east and 3.24 um on the south and north, in the same proportion, so it measures 139.32 by 208.98 um (29,115 um²).

The outline is frozen with the RTL. The floorplan settings hold it as ``frozen_core_sites`` (2,500) and ``frozen_core_rows`` (750). The floorplan stage still derives the outline from each netlist by the rule above and prints it, and then builds the frozen one, and the floorplan check fails when the die or the core leaves the frozen outline.

The synthesis of the timing-fixes run at 48 entries (commit 3168660) gave 9,827 um² of cells and a core of 132.84 by 199.26 um. The changes up to the freeze added about 490 um² of cells, and the core grew by four groups of ten sites. An earlier estimate of 12,600 um² of cells, from the budget of 82,000 cells at 128 entries, gave a core of 143.64 by 215.46 um. The design at 48 entries is smaller, because the tracker is (see `Tracker size`_).

Macros
~~~~~~

The signal pins of all three macros are on M4 along their west side in orientation R0, and MY turns them east. The macros block M1 to M4. A row beside a macro that is shorter than 14 um gets no tap cell, so each gap between a macro and the core edge or another macro is either closed or at least 14 um plus the 1.08 um row keep-out on each side. Taps stand every 25 um, inside the sign-off's 30 um.

=====================  ==========================================================================================
Group                  Place and arrangement
=====================  ==========================================================================================
copy-back buffer (CB)  South-west, flush with the south edge, two stacks of four back to back. The western stack (SRAMs 0 to 3, R0) faces the write-data registers at the fabric pins, and the eastern stack (SRAMs 4 to 7, MY) faces the data FIFO.
read-data buffer (RD)  South-east, flush with the south edge, two stacks of four back to back. The eastern stack (MY) faces link receive, whose clock is faster, and the western stack (R0) faces the read return.
tracker SRAMs (TRK)    Flush with the north edge at the two ends of the tracker area, the western one (MY) over the copy-back block and the eastern one (R0) over the read-data block, so their pins face each other across the tracker entries and the channels stay straight.
=====================  ==========================================================================================

Each macro is snapped to the site grid horizontally and to the M4 pitch vertically, so its pins lie on M4 tracks.

The channel in front of a stack's pins holds the hold buffers of its inputs and the logic of its side at half density at most. Its width is (5 × inputs × 0.073 um² + unit area) / (0.5 × stack height), where 0.073 um² is the area of a BUFx2, and it is never narrower than 15.08 um (14 um and the keep-out). The inputs tied to a constant take no hold buffers and are not counted.

=========================================  ========================  =======  ===================================
Channel                                    Stack                     Inputs   Width
=========================================  ========================  =======  ===================================
west of the copy-back block                western CB stack, 87.55   292      (106.4 + 1,281.6) / 43.78 = 31.71
(fabric port, 8,890 cells, 1,281.6 um²)    um tall with its gaps              um, 31.75 um on the site grid
east of the read-data block                eastern RD stack, 135.55  320      (116.6 + 412.4) / 67.78 = 7.8 um,
(link receive, 2,743 cells, 412.4 um²)     um tall with its gaps              so the floor of 15.08 um
=========================================  ========================  =======  ===================================

The fabric port came out 48% over its budget of 6,000 cells, so the west channel is 9.5 um wider than the 22.2 um that the budget gives. The gap between the copy-back and read-data blocks is 38.00 um, the gap between the tracker SRAMs 54.72 um, and the gaps between the south blocks and the tracker SRAMs 72.94 um (west) and 24.94 um (east), all above the minimum.

Pins
~~~~

Release 1.2 keeps every pin of release 1.0: its name, layer, position and size. The floorplan places each signal and clock pin, fixed, from the pin table ``flow/settings/pins.tsv``, which ``scripts/pin_table.py`` wrote from the routed DEF of release 1.0 (commit fa32bf2), and stops on a port without a row or a row without a port. The sections, layers and clock positions below are those that the pin placer gave release 1.0, and the table keeps them. A port added or removed therefore needs a new table and a new place at the parent.

Each fabric and link port has its register at its pin. Pins stand in data-flow order in their section, alternating between the two layers of their edge, at least two tracks apart, and 3 um clear of the die corners. The sections follow from the macro positions above. Port counts are those of *Vervain-RA interface*, section Ports. The free tracks leave out those under the supply straps, which take 12 of every 84.4 M6 tracks, 8 of every 112.5 M5 tracks and 10 of every 84.4 M7 tracks.

=====  =================================  ===============================  ======  ======  =====  =============  =========  =======
Edge   Section                            Ports                            Length  Layers  Pins   Free tracks    Tracks     Mean
                                                                           (um)                                  per pin    spacing
                                                                                                                            (um)
=====  =================================  ===============================  ======  ======  =====  =============  =========  =======
west   north of the copy-back block       fab_req, fab_snp, fab_srsp,      114.1   M4, M6  678    2,377 + 1,529  5.8        0.17
                                          fab_rdat (south to north)
west   beside the copy-back block         fab_wdat                         87.8    M4, M6  259    1,829 + 1,177  11.6       0.34
east   north of the read-data block       lnk_tx                           66.1    M4, M6  322    1,377 + 886    7.0        0.21
east   beside the read-data block         lnk_rx                           135.8   M4, M6  321    2,829 + 1,820  14.5       0.42
north  west of the clock pins             register port, cfg_rst_n,        11.3    M5, M7  77     218 + 155      4.8        0.15
                                          agent_rst_n
north  clock pins                         agent_clk, scan_clk, cfg_clk,    18.0    M5      4      fixed 6 um
                                          link_clk                                                apart
north  east of the clock pins             link_rst_n, test                 11.3    M5, M7  67     218 + 155      5.6        0.17
=====  =================================  ===============================  ======  ======  =====  =============  =========  =======

Track pitches are those of the ASAP7 technology LEF, 0.048 um on M4 and M5 and 0.064 um on M6 and M7. The north edge between the tracker SRAMs is 52.6 um long. The four clock pins are placed first, in its middle, in the order agent_clk, scan_clk, cfg_clk and link_clk from west to east, with 6 um clear on each side, and the other north pins share the two stretches beside them. In the densest stretch, west of the clock pins, a layer carries one pin every 0.29 um, which is every sixth M5 track or about every fifth M7 track, twice the two-track minimum or more. Within each section the pin placer of release 1.0 ordered the pins to shorten their wires, so the bits of a bus do not stand in index order (*Vervain-RA integration notes*, section Pins, gives the placed stretches).

Crossing the SRAM stacks
~~~~~~~~~~~~~~~~~~~~~~~~

The macros block M1 to M4, and M5 and M7 run north to south, so M6 is the only layer on which a net crosses a stack from west to east. Two groups of nets must cross the copy-back block. The 256 write-data nets run from the fab_wdat register past the western stack to the eastern stack and the data FIFO, and the 256 read-data nets of the western stack run east to the data FIFO. The read-data block is crossed by the 264 write-data, address and enable nets of its western stack and the 256 read-data nets of its eastern stack.

===================  ==========  ==========  =============  ==========  ============  =========
Block                Height      M6 tracks   Under straps   Free        Crossing      Share of
                     (um)                                               nets          free
===================  ==========  ==========  =============  ==========  ============  =========
copy-back buffer     87.55       1,368       195            1,173       512           44%
read-data buffer     135.55      2,118       301            1,817       520           29%
===================  ==========  ==========  =============  ==========  ============  =========

If fab_rdat and fab_srsp had their pins beside the copy-back block, their 546 nets would also cross it and use 90% of its free M6 tracks, so their pins stand north of it. The widest crossing is the 33.4 um of the copy-back block, and each path over a stack must fit in one cycle.

Power grid and IR drop
----------------------

=====  ==========  =====================================================================================
Layer  Direction   Supply wires
=====  ==========  =====================================================================================
M1     along rows  rails on each row boundary at the cells' own 0.018 um width
M2     along rows  rails over the M1 rails
M5     vertical    VDD and VSS pair, 0.12 um wide and 0.072 um apart, every 5.4 um. Over each macro its own pairs every 2.16 um join the macro's M4 rails
M6     horizontal  VDD and VSS pair, 0.288 um wide and 0.096 um apart, every 5.4 um
M7     vertical    0.544 um straps under the M9 straps, which carry the vias from M6 to M8, since both run east to west
M8     horizontal  VDD and VSS pair, 1.6 um wide and 3.8 um apart, every 10.8 um
M9     vertical    VDD and VSS pair, 1.6 um wide and 3.8 um apart, every 10.8 um, which hold the block's supply pins
=====  ==========  =====================================================================================

The M6 strap pitch is set by the crossing budget above, and it leaves 86% of the M6 tracks to signals.

This plan takes the compute die's bump sites over the block as a 40 um grid with VDD and VSS alternating along both axes, so each net has a bump every 56.6 um on the diagonal. The grid is placed with one column and one row through the centre of the copy-back block, which is a VDD site. With the frozen outline that gives four columns and six rows inside the die (the northern row 1.3 um north of the core), twelve bumps on each net, one per 2,278 um² of core. The read-data block's centre lies 28.1 um from the nearest VDD bump and 23.3 um from the nearest VSS bump. Each bump sits on the nearest M9 strap of its net, at most 5.4 um away. The bumps land on the block's own M9, so no other on-die grid lies between them and the rails. The specification's 3% is 21 mV of the 0.7 V typical supply on each rail.

The sign-off configuration names no feed points, so the sign-off IR check feeds each net along the whole of its M9 pins. Its figure is the drop from the M9 straps down to the cells. The drop along M9 between the bumps is not in it, and it counts toward the parent's share of the 3% (*Vervain-RA integration notes*, section Supplies and IR drop). If you place the block on another bump pitch or offset at chip level, run the IR analysis again with those points.

The IR analysis adds the specification's 2.0 mW to each 128x64 macro and 3.0 mW to each 256x64 macro, 38 mW in all (54 mA at 0.7 V), and takes the cells' power from the workload run on the final netlist. The copy-back block draws 22.9 mA, mostly through the VDD point at its centre, and the read-data block draws 22.9 mA through the points around it, before the cells. The first full pass (the whole sign-off run on the layout of commit 594b4aa) ran the power and IR checks, and both passed, but its record keeps no figure. The whole sign-off run on the layout of commit 40e15b0 (release 1.0) gives a static drop of 1.34% (9.4 mV) on VDD and 1.40% (9.8 mV) on VSS.

Cell budget
-----------

The plan budgeted the cells at the planned 128 entries. The second column gives the first synthesis at the 48 entries that were then chosen (run *first synthesis, 48* at commit 56fa74b, units report of the synthesis stage). The third gives the synthesis of the frozen RTL (commit e2832e0) in the layout of commit 646c29d, and the cells that the layout adds (86,845 placed cells less 73,984 synthesized, the same count as the layout of commit ba51dc3). The fourth gives the same for the layout of commit 40e15b0 (release 1.0), whose RTL carries the snoop resolver change of commit 22ddb5e (units report of its synthesis stage, and 83,778 placed cells less 72,546 synthesized). Synthesis of the changed RTL also came out smaller in units that the change does not touch, such as the receive queue, so the two columns differ by more than the change.

==============================================  ==============  =================  ===================  ===================
Part                                            Planned at 128  First synthesis,   Frozen RTL, 48       Release 1.0,
                                                                48 (56fa74b)       (e2832e0)            48 (40e15b0)
==============================================  ==============  =================  ===================  ===================
request tracker                                 36,000          15,216             15,859               15,197
fabric port                                     6,000           9,086              8,890                8,814
link transmit and receive with the crossings    20,000          34,526             35,052               34,783
snoop resolver                                  4,000           6,287              7,948                7,819
buffer control and read return                  5,000           3,644              4,402                4,155
register port                                   2,000           1,413              1,411                1,339
clocks, resets and glue logic                                   428                422                  439
synthesized                                     73,000          70,600             73,984               72,546
clock tree, hold and repair                     16,000          not measured       12,861               11,232
placed                                          89,000          78,725 before      86,845               83,778
                                                                hold repair
==============================================  ==============  =================  ===================  ===================

The link side came out far over its budget. The receive queue (15,411 cells in the frozen RTL, its 64 entries in flops) and the data FIFO (10,405) are the largest parts of it. The link side's row counts link transmit and receive, the receive queue, both transmit FIFOs and the synchronizers of the session state, the sent-pair count and the beat-0 toggles. The read-data buffer's control is counted with the buffers.

Tracker size
~~~~~~~~~~~~

The first synthesis at the planned 128 entries gave 93,501 cells, of which the tracker took 36,387 and the link side with its crossings about 34,300. Synthesis at 80 and at 48 entries gave 78,362 and 70,600 cells, so between 80 and 48 entries the design lost about 240 synthesized cells an entry. Placement at 48 entries, with scan flops, port buffers, repair buffers, the scan_en tree and the trial clock tree, gave 78,725 placed cells before hold repair (run record *Tracker size from the first synthesis*). 48 entries is the lowest value that the requirements accept, and TRACKER_ENTRIES is 48.

The plan's figure of 82,000 placed cells does not hold at 48 entries. The layout of commit 40e15b0 (release 1.0) places 83,778 cells, taps, fill and decap left out, 2.2% over. The routed layouts of the frozen RTL (commits ba51dc3 and 646c29d) placed 86,845, 5.9% over. The planned size is therefore about 84,000 placed cells at 48 entries. The link side and its crossings set it, not the tracker. The RTL with the keep-line fix (commit 89b4d9f, file for file the ECO's patched copy) synthesizes to 74,180 cells against release 1.0's 72,546 (figure synth_cells of the two configurations in runs/signoff.csv, from the clean sign-off run of commit 2f42414), so the layout of release 1.2 is expected to place about 1,600 cells more. Its count will be known once that layout is built.

* In the frozen RTL's synthesis (73,984 cells) the tracker takes 15,859 cells, 21%, and the link side with its crossings 35,052, 47%. The receive queue alone (15,411 cells) is about as large as the tracker.
* The link side is 15,052 cells over its budget of 20,000 in the frozen RTL's synthesis and 14,783 over in release 1.0's, many times the 1,778 placed cells by which the release 1.0 layout exceeds 82,000. The fabric port (8,890 against 6,000) and the snoop resolver (7,948 against 4,000) are over their budgets too, by 6,838 cells together in the frozen RTL, less than half of the link side's excess. The tracker at 48 entries takes 20,141 cells less than its budget at 128, and that saving is already spent.
* The release 1.0 layout adds 11,232 cells to its synthesized netlist (15%), and the layouts of the frozen RTL added 12,861 (17%), both inside the 16,000 planned for tree, hold and repair.
* At about 240 synthesized cells an entry and 1.15 placed cells for each synthesized cell, 82,000 placed cells would need about 7 entries fewer, 41, which is below the accepted range. This estimate takes the cost of an entry from the first synthesis and the ratio from the release 1.0 layout.

The depth of the receive queue follows from the credit loop (`Depth and the credit loop`_), and the data FIFO carries whole 320-bit flits, so the function fixes the link side's size. Nothing is cut from the function to reach 82,000, and nothing is added to fill a budget. A smaller link side would let the tracker grow again.

With 48 entries the throughput of one line every two agent cycles in each direction holds while the home round trip, counted from allocation to retirement, stays under 48 agent cycles (45.7 ns).

About 50 ps of hold must be fixed at each timed macro input, which takes about five delay buffers of about 10 ps at the fast corner.

==================  =====  ===========================================================  ======
Macro               Count  Timed inputs each                                            Inputs
==================  =====  ===========================================================  ======
fakeram_256x64      2      74 (8 address, 64 data, chip enable, write enable)           148
fakeram7_128x64     8      73 (7 address, 64 data, chip enable, write enable)           584
fakeregfile_128x64  8      80 (7 read and 7 write address, 64 data, two enables)        640
all macros          18                                                                  1,372
==================  =====  ===========================================================  ======

The macro inputs need about 6,900 hold buffers. Tying wmask_in high keeps 512 more inputs, about 2,600 buffers, out of this count. Hold in shift mode, where scan_clk spans three trees and the chains join neighbouring flops over short paths, adds an estimated 4,100. That is 11,000 of the 16,000 cells planned for tree, hold and repair, and leaves about 5,000 for the clock tree and repair.

Link reset recovery
-------------------

A link reset ends the session and resets the link side of each crossing, while the agent domain keeps running with session_open low.

* fab_req_ready stays low until the next session opens. A request that has no entry yet waits in R1.
* Each read without read-done ends with one error response, counted in READ_ERRORS, and retires. Reads whose read-done has arrived complete from the buffer.
* Each pending copy-back keeps its entry and buffer line. When the new session opens it is read from the copy-back buffer and sent again with resend set, and it takes a copy-back credit again. A snoop that hit it never cancels this resend, and the entry retires only with its CopyBackAck.
* Snoops in S1 and S2 and parked snoops are dropped, since the home sends them again. A snoop already valid in S3 stays valid until the L2 takes it, because valid may not fall before the transfer.
* The L2's answers to snoops of the old session are taken as they come. An answer without data is dropped. An answer with data is kept and sent in the new session as a CopyBack with resend set, with a copy-back credit. Its CopyBackAck frees the line and the tag. An answer with data from the L2 that has not wholly left link transmit is kept in the same way. An answer from the copy-back buffer is dropped, since its copy-back is sent again.
* A request waits in R1 while a snoop of its line from the old session is still at the L2, or while a kept answer of its line is pending.
* Pushes into the transmit FIFOs are dropped while their agent side is in reset.

The home writes memory from any CopyBack, resent or not, only if its directory names this agent as owner of the line, so an old copy-back cannot overwrite newer data. That also makes every resend safe, which is why a snoop no longer cancels one. The message model found both faults of the earlier rules. With only resent copy-backs checked by the home, a copy-back whose fab_req_valid was high when the L2 answered a snoop with data reached the home after the line had moved on. With a cancelled resend, an invalidating snoop's SnoopRespData lost in the link reset took the last copy of the line with it.

Review case R2-6 left dirty snoop data in the transmit path unprotected at a link reset. The kept answers close it, and they need no new message from the home, because a kept answer travels as a copy-back and is acknowledged as one. The rule assumes that the PHY delivers every flit that link transmit has handed to it.

Every answer with the L2's data is written, as it goes to the data FIFO, into one of four copy-back buffer lines above the tracker's (lines 124 to 127), and its tag is the line. Link transmit counts the data pairs taken at lnk_tx, and the count, synchronized to the agent clock, shows when the answer has left, which frees the line. An answer with data waits at fab_srsp while all four lines are in use. A link reset keeps the lines whose answers have not left, and those written afterwards for snoops of the old session, until each has been sent as a CopyBack and acknowledged. A snoop of a kept line goes to the L2, and its answer without data is replaced by the kept line. The RTL carries these rules from commit 78918a4, which limits TRACKER_ENTRIES to 124.

In release 1.2 the acknowledgement of a kept answer does not wait in the receive queue. Link transmit reports each resent kept answer whose header the PHY has taken, and from that edge link receive waits for a CopyBackAck of that tag. Tags 124 to 127 belong to kept answers alone, so the tag names the line. The first such CopyBackAck after the edge is marked as applied in its queue word and raises a level for its keep line. The level waits two link cycles for the queue's overflow flag, so an acknowledgement that the full queue drops raises nothing. It crosses to the agent clock through its own synchronizer, and the agent side frees the line, its tag and its copy-back credit on a rising edge while the line waits, whatever stands ahead of the message in the queue. The resent header clears the level, and so does a link reset, which the agent side therefore never takes for an acknowledgement. When the marked word leaves the queue it only frees its slot. An unmarked CopyBackAck with a tag from 124 to 127 is counted in HOME_ERRORS, and so is a repeated one after a dropped acknowledgement, whose kept answer waits for the next link reset.

Two more rules go with it. While a kept answer waits to be sent or acknowledged, or a snoop of the old session is still at the L2, a tracker copy-back, new or resent, does not take the last copy-back credit. The replacement of an answer without data by a kept line is decided on the edge of the answer's fab_srsp transfer, the lookup records no kept-line hit, and the replaced answer holds its keep line until both beats have been read. Release 1.0 took the acknowledgements in queue order and hung in bench run keep_full (*Vervain-RA design review*, rows RV-1 and EC-1 to EC-5). The agent also relies on the home keeping a slot credit for these acknowledgements, a rule that the home's owner must accept (*Vervain-RA interface*, section Why the home keeps a slot credit).

Errors
------

==============================================================================  ==================  ==============
Condition                                                                       Found in            Counter
==============================================================================  ==================  ==============
request with the reserved opcode (accepted and dropped)                         fabric port         FABRIC_ERRORS
fab_srsp transfer with no outstanding snoop                                     snoop resolver      FABRIC_ERRORS
CopyBackAck or read-done for a tag that does not expect it                      S1                  HOME_ERRORS
second snoop of a line with a snoop of the current session outstanding          snoop resolver      HOME_ERRORS
snoop of a read between its ReadData beats                                      S1                  HOME_ERRORS
flit received before SessionAck, other than SessionAck                          link receive        LINK_ERRORS
slot or data flit of a type that travels only toward the home                   link receive        LINK_ERRORS
slot with an unknown message type (dropped alone)                               link receive        LINK_ERRORS
ReadData beat out of order for its line, or with a tag of 128 or more           link receive        LINK_ERRORS
push that would overflow the receive queue                                      receive queue       LINK_ERRORS
read ended with an error response by a link reset                               read return         READ_ERRORS
==============================================================================  ==================  ==============

A snoop that the home sends before beat 0 of a read that it has granted cannot be seen by the agent. A snoop between the two beats of a ReadData of its line is counted and parked (see `Receive pipeline`_). S1 can tell this case only from a mark of beat 0 that link receive passes to the agent side, because beat 0 enters no queue. Link receive flips a bit of the line with every beat 0 that it takes, and these bits reach the agent clock through their own synchronizers, faster than the receive queue. S1 flips its expected bit of the line with each read-done, so a bit that differs marks a read between its beats (commit 3fab67a). A read that the home grants with an error state ends with resp 2 and is not counted.

Protocol models
---------------

The coherence and link protocol was model-checked in Murphi before the tracker and snoop RTL was written, at the smallest size at which requests collide. The message model exchanges messages between the agent with its L2 and the home with one other requester. A message that a state does not expect is an error, and ReadData is two messages, so a snoop can fall between its beats. The pipeline model follows R0 to R2 and S0 to S3 cycle by cycle, with the tracker, the outstanding-snoop table and the fabric handshakes, and only the stalls and bypasses that this plan states. Both check single ownership, data, order and deadlock.

Every passing run and every variant gave the expected result. The guide *Protocol models* lists the runs, their state counts and times, what each model leaves out, and the directed test that each counterexample became. The rules that the models decided stand in *Vervain-RA interface* and in the sections of this plan above. The link reset is checked only in the message model, with one line, and with two lines in the runs of the keep lines. The pipeline model runs with the session open.

Figures from the first runs
---------------------------

Each figure comes from the run named beside it. The runs table and its records give the details. Timing and area rest on typical-only SRAM views and are estimates.

========================================  ============================================  =========================================
Figure                                    Run                                           Value
========================================  ============================================  =========================================
TRACKER_ENTRIES                           first synthesis, 48 (commit 56fa74b)          48
standard-cell area                        synthesis of the frozen RTL (commit e2832e0)  10,313.1 um², 73,984 cells
                                          in the layout of commit 646c29d
core and die outline                      floorplan of the layout of commit 646c29d     core 135.00 x 202.50 um, die 139.32 x
                                                                                        208.98 um
west and east channel widths              floorplan of the layout of commit 646c29d     31.75 um and 15.08 um
cells by unit                             first synthesis, 48 (commit 56fa74b), the     see `Cell budget`_
                                          frozen RTL (commit e2832e0) and release 1.0
                                          (commit 40e15b0)
placed cells before hold repair           first synthesis, 48 (commit 56fa74b)          78,725
placed cells                              layout of commit 40e15b0 (release 1.0)        83,778
cells, clock tree, hold and repair        layout of commit 40e15b0 (release 1.0)        11,232 (placed less 72,546 synthesized)
hold buffers at macro inputs              routed layout                                 not yet counted
chains per tree and longest chain         scan stitching of the layout of commit        19, 12 and 1 chains, 558 flops
                                          40e15b0 (release 1.0)
static IR drop, VDD and VSS               whole sign-off run on the layout of commit    1.34% (9.4 mV) and 1.40% (9.8 mV)
                                          40e15b0 (release 1.0)
========================================  ============================================  =========================================

Clock insertion split
~~~~~~~~~~~~~~~~~~~~~

The trial tree at commit 56fa74b gave a worst insertion of 297 ps against the specification's 380 ps, in shift mode at SS with placement parasitics. The insertion report of the layout of commit 40e15b0 (release 1.0) gives the split below, at SS with extracted wires and the late derate. The entry is the latest arrival at the input of the OCC or switch at the root, so the pin wire and the trunk. The exit adds the root's cells, in shift also the padding of the scan_clk branches. The last columns give the arrival at the register and SRAM clock pins below the root.

=========  =====  =====================  ======  ======  ================  ======
Clock      Mode   Root                   Entry   Exit    Arrival, min to   Margin
                                         (ps)    (ps)    max (ps)          (ps)
=========  =====  =====================  ======  ======  ================  ======
agent_clk  func   u_occ_agent            27.5    65.1    217.1 to 255.5    124.5
link_clk   func   u_occ_link             28.6    66.3    211.6 to 229.7    150.3
cfg_clk    func   u_cfg_clock_switch     27.2    60.4    105.6 to 107.1    272.9
scan_clk   shift  u_occ_agent            23.8    99.9    251.9 to 290.3    89.7
scan_clk   shift  u_occ_link             24.0    100.2   245.5 to 263.7    116.3
scan_clk   shift  u_cfg_clock_switch     23.9    226.1   271.4 to 273.0    107.0
=========  =====  =====================  ======  ======  ================  ======

The gate and OR cell of an OCC take about 38 ps at SS in functional mode, less than the 50 ps that the plan allowed. The worst insertion is 290.3 ps, on scan_clk through OCC A in shift, 89.7 ps inside the specification's 380 ps. On the routed layout of commit 646c29d it was 296.5 ps, through OCC B.
