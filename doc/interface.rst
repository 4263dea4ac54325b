Vervain-RA interface
====================

Vervain-RA is the request agent between the cluster L2 and one die-to-die link to the memory die's home agent. You see it as five valid/ready channels on the west edge (the fabric port, clocked by agent_clk), a flit interface on the east edge (the link, clocked by link_clk), a register port on cfg_clk, and the clock, reset and test pins on the north edge. This document states what is seen at those pins. The plan gives the structure behind them.

A transfer on a valid/ready channel takes place on a rising edge of its clock where both valid and ready are high. Once valid is high, the sender holds valid and the data until the transfer. Ready may rise and fall at any time.

Ports
-----

Fabric port (agent_clk)
~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  =========  ===========================================================
Port               Width  Direction  Meaning
=================  =====  =========  ===========================================================
fab_req_valid      1      in         request valid
fab_req_ready      1      out        request accepted
fab_req_data       64     in         request word (see the request table)
fab_wdat_valid     1      in         copy-back write beat valid
fab_wdat_ready     1      out        write beat accepted
fab_wdat_data      256    in         write beat
fab_wdat_last      1      in         high on the second beat of a line
fab_rdat_valid     1      out        read-data beat valid
fab_rdat_ready     1      in         read-data beat accepted
fab_rdat_data      256    out        read-data beat
fab_rdat_tid       10     out        transaction ID of the read
fab_rdat_resp      2      out        0 shared, 1 unique, 2 error
fab_rdat_last      1      out        high on the second beat
fab_snp_valid      1      out        snoop valid
fab_snp_ready      1      in         snoop accepted by the L2
fab_snp_data       64     out        snoop word (see the snoop table)
fab_srsp_valid     1      in         snoop-response transfer valid
fab_srsp_ready     1      out        snoop-response transfer accepted
fab_srsp_data      256    in         snoop-response data beat
fab_srsp_hdr       16     in         snoop-response header (see the table)
fab_srsp_last      1      in         high on the last transfer of a response
=================  =====  =========  ===========================================================

================  ==========  ====================================================================
Request field     Bits        Meaning
================  ==========  ====================================================================
address           [45:0]      64-byte line address
opcode            [47:46]     0 ReadShared, 1 ReadUnique, 2 CopyBack, 3 reserved
tid               [57:48]     transaction ID, returned on fab_rdat_tid
attributes        [63:58]     [63:60] home slice, [59:58] request hints; sent to the home unchanged
================  ==========  ====================================================================

A read is one request transfer. Its response is two beats on fab_rdat, beat 0 (bytes 0 to 31 of the line) first, with fab_rdat_last on beat 1 and the same tid and resp on both. A read that ends in error also gives two beats, with resp 2 and data zero.

A copy-back is one request transfer and two beats on fab_wdat, beat 0 first and fab_wdat_last on beat 1. The two channels are independent, so the beats can come before, with or after the request, but the beats of one copy-back follow the beats of the copy-back before it. A copy-back has no response on the fabric. The agent owns the line from the transfer of its second beat, and the L2 can reuse the tid from then on.

A request with the reserved opcode is accepted, dropped and counted in FABRIC_ERRORS. A write beat with no copy-back to carry it waits; it is never dropped.

==============  =============  ==================================================================
Snoop field     Bits           Meaning
==============  =============  ==================================================================
address         [45:0]         line address
invalidate      [46]           0 shared snoop (L2 keeps a clean copy), 1 invalidating snoop
snoop ID        [55:48]        the home's snoop tag, to be echoed in the response
(zero)          [47], [63:56]
==============  =============  ==================================================================

====================  =======  ==============================================================
Snoop-response field  Bits     Meaning
====================  =======  ==============================================================
snoop ID              [7:0]    as sent on fab_snp_data[55:48]
data                  [8]      1 if the response carries the line (two transfers)
keep shared           [9]      1 if the L2 keeps a shared copy (shared snoops only)
(zero)                [15:10]
====================  =======  ==============================================================

The L2 answers snoops in the order in which it accepted them. A response without data is one transfer with fab_srsp_last high. A response with data is two transfers, beat 0 first, with the header repeated and fab_srsp_last on beat 1. The L2 gives data only for a dirty line. After an answer to an invalidating snoop the L2 holds no copy, and after an answer with data to a shared snoop its copy is clean.

Link (link_clk)
~~~~~~~~~~~~~~~

=============  =====  =========  ==================================================
Port           Width  Direction  Meaning
=============  =====  =========  ==================================================
lnk_tx_valid   1      out        flit valid toward the home
lnk_tx_ready   1      in         flit taken by the PHY
lnk_tx_flit    320    out        flit
lnk_rx_valid   1      in         flit valid from the home
lnk_rx_flit    320    in         flit
=============  =====  =========  ==================================================

Receive has no ready. The home may only send what its credits allow (see Flow control).

Register port (cfg_clk)
~~~~~~~~~~~~~~~~~~~~~~~

==========  =====  =========  =================================================
Port        Width  Direction  Meaning
==========  =====  =========  =================================================
reg_req     1      in         access request, held until reg_ack
reg_ack     1      out        access done
reg_write   1      in         1 write, 0 read; held with reg_req
reg_addr    8      in         byte address of a 32-bit register
reg_wdata   32     in         write data; held with reg_req
reg_rdata   32     out        read data, valid while reg_ack is high
==========  =====  =========  =================================================

The handshake has four phases. You raise reg_req with reg_write, reg_addr and reg_wdata. The agent raises reg_ack when the access is done, and holds it until you lower reg_req. It then lowers reg_ack, and you may raise reg_req again after that. An access takes at most 16 cfg_clk cycles from reg_req to reg_ack.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

===========  =====  =========  ============================================================
Port         Width  Direction  Meaning
===========  =====  =========  ============================================================
agent_clk    1      in         1.05 GHz, through OCC A
link_clk     1      in         1.40 GHz, through OCC B; asynchronous to agent_clk
scan_clk     1      in         100 MHz, test only
cfg_clk      1      in         100 MHz; asynchronous to all
agent_rst_n  1      in         agent domain reset, active low, asynchronous
link_rst_n   1      in         link domain reset, active low, asynchronous
cfg_rst_n    1      in         register-port reset, active low, asynchronous
test_mode    1      in         1 in scan shift and capture; static during test
scan_en      1      in         1 during shift
scan_in      32     in         scan chain inputs
scan_out     32     out        scan chain outputs
===========  =====  =========  ============================================================

Registers
---------

Every register is 32 bits wide. A read of an unlisted address gives zero and a write to it is ignored. The error counters stop at 0xFFFFFFFF, and a write to a counter clears it.

=======  ================  =======  ==========  ===================================================================
Address  Name              Access   Reset       Meaning
=======  ================  =======  ==========  ===================================================================
0x00     ID                RO       0x56520001  block identifier and version
0x04     READ_CREDITS      RW       64          reads that may be outstanding at the home, 1 to 128
0x08     COPYBACK_CREDITS  RW       64          copy-backs that may be outstanding at the home, 1 to 128
0x0C     TRACKER_CAP       RW       entries     entries that new allocations may use, 1 to TRACKER_ENTRIES
0x10     STATUS            RO       0           [0] session open, [15:8] entries in use, [16] link in reset
0x14     HOME_ERRORS       RC       0           unexpected messages from the home, dropped
0x18     READ_ERRORS       RC       0           reads ended with an error response
0x1C     FABRIC_ERRORS     RC       0           requests with the reserved opcode, and unexpected snoop responses
0x20     LINK_ERRORS       RC       0           received flits with a message dropped by link receive
=======  ================  =======  ==========  ===================================================================

A value out of range is stored as the nearest limit. The credit limits take effect when the link session next opens. The tracker cap applies to new allocations within 8 agent cycles of reg_ack and never frees an entry that is in use: while more entries are in use than the cap, no request is accepted until enough have retired.

Link protocol
-------------

A flit is 320 bits. A slot flit carries four 80-bit messages, slot n in bits [80n+79:80n]. A data flit carries a 64-bit header in bits [63:0] and a 256-bit beat in bits [319:64]. The type field is bits [3:0] of slot 0 and of the header, so the type code alone tells the two kinds apart: codes 0xA to 0xC are data flits and all others slot flits. A slot of type 0 is empty, and empty slots can stand anywhere in a slot flit.

========  ===================  ==========  =======================================================
Type      Message              Direction   Fields
========  ===================  ==========  =======================================================
0x1       ReadShared           to home     tag [11:4], address [59:14], line [66:60], attributes [73:68]
0x2       ReadUnique           to home     as ReadShared
0x3       SnoopResp            to home     snoop tag [11:4], resulting state [13:12] (0 invalid, 1 shared)
0x4       CreditReturn         to home     count [10:4], 1 to 64 receive-queue slots
0x5       SessionStart         to home     none
0x6       CopyBackAck          from home   tag [11:4]
0x7       Snoop                from home   snoop tag [11:4], kind [13:12] (0 shared, 1 invalidating), address [59:14]
0x8       SessionAck           from home   none
0xA       CopyBack             to home     header: beat [4], resend [5], tag [13:6], address [61:16]
0xB       SnoopRespData        to home     header: beat [4], snoop tag [13:6], resulting state [15:14], address [61:16]
0xC       ReadData             from home   header: beat [4], tag [13:6], granted state [15:14] (0 shared, 1 unique, 2 error)
========  ===================  ==========  =======================================================

Unused bits are zero when sent and ignored when received. The tag of a request is its tracker entry, and the line of a read is its read-data buffer line, which equals the tag in this implementation. A CopyBack and a SnoopRespData are two data flits, beat 0 and then beat 1, with nothing between them in the same direction. A ReadData is two data flits, beat 0 and beat 1, which may have other flits between them.

Sessions
~~~~~~~~

A link session starts when the link domain leaves reset. The agent sends SessionStart and sends nothing else until the home answers SessionAck. On SessionStart the home drops every transaction of this link from the earlier session (reads, copy-backs, partial copy-backs and credit counts), keeps its directory, and answers SessionAck when no response of the old session can still be sent. The agent then grants the home the 64 receive-queue slots by CreditReturn messages, and opens the fabric request channel. A flit received before SessionAck, other than SessionAck itself, is dropped and counted in LINK_ERRORS.

Flow control
~~~~~~~~~~~~

Toward the agent, every message that enters the receive queue uses one slot that the agent has granted. CopyBackAck, Snoop and the read-done of each ReadData (carried by its beat 1) enter the queue, so the home must hold a credit for each of them before it sends it. Beat 0 of ReadData needs no credit, because the read reserved its buffer line. The agent returns slots by CreditReturn as the queue drains. The queue holds 64 messages, so a credit loop (from the pop that frees a slot, through its CreditReturn and the home, until the message that the home sends on that credit can be popped) of up to 64 agent cycles sustains one message every agent cycle.

Toward the home, a read takes one read credit and a copy-back one copy-back credit when its tracker entry is allocated, before anything enters a transmit FIFO. The credit comes back when the read's beat 1 arrives or when the CopyBackAck arrives. Credits start at the limits in READ_CREDITS and COPYBACK_CREDITS when a session opens. A request without a credit waits in the request pipeline, not in a FIFO. SnoopResp and SnoopRespData use no credit: the home reserves room for each snoop's answer when it sends the snoop, so a snoop answer never waits behind a request.

Home rules
~~~~~~~~~~

The home must keep these rules. A breach is dropped and counted in HOME_ERRORS where the agent can see it.

* It sends a Snoop for a line only after the beat 1 of every ReadData for that line that it has already started. The agent cannot see a breach of this rule, because beat 0 leaves no trace in the receive queue. A snoop between the beats would be taken as ordered before the read and could leave two owners, which the protocol model shows.
* It sends CopyBackAck once for each CopyBack, and ReadData once for each read, with the tag and line of that request.
* A CopyBack with resend set is a copy-back sent again after a link reset. The home acknowledges it and writes memory only if its directory still names this agent as owner of the line.
* A SnoopRespData and a CopyBack of one line carry the same data. The home may write either.
* It has at most one snoop for a line outstanding at this agent.

Ordering
--------

Requests are taken in the order of their fab_req transfers. Requests to one line reach the home in that order. Reads and copy-backs travel in separate transmit FIFOs, so a read and a copy-back to different lines can reach the home in either order. Snoops reach fab_snp in the order in which the home sent them, except that a parked snoop (see below) can be passed by later snoops to other lines. Read data reaches fab_rdat in the order in which the read-done messages arrive, so reads to different lines can complete out of order.

The outcome for each case where requests meet on one line or resource:

========================================================  ===================================================================================
Case                                                      Outcome
========================================================  ===================================================================================
two requests to one line                                  the second waits in the request pipeline until the entry of the first retires, so the home sees them in order
a copy-back and a read to one line                        as above, in fab_req order
snoop hits a copy-back in an entry, R1 or R2              the agent answers the home with SnoopRespData from the copy-back buffer, state invalid; the snoop does not reach the L2. An invalidating snoop also cancels the copy-back's resend after a link reset
snoop, copy-back handed over before the snoop's fab_snp   the L2's answer is held until that copy-back has an entry, and an answer without data is replaced by SnoopRespData with the buffered line
snoop, copy-back handed over after the snoop's fab_snp    the L2 answered with its own data or state; the copy-back is sent as usual
snoop hits a read whose data has not arrived              the home ordered the snoop first, so it passes to the L2 at once; the read completes later with the granted state
snoop hits a read whose read-done has arrived             the snoop is parked in the entry and passes to the L2 after the read's beat 1 has left fab_rdat
snoop hits a request not yet sent to the home             the home ordered the snoop first, so it passes to the L2
tag reuse                                                 an entry is reused only after it retires: a read after its beat 1 leaves fab_rdat (and its parked snoop, if any, has passed on), a copy-back after its CopyBackAck
read-data line reuse                                      as tag reuse, since line and tag are equal
read credits at zero                                      reads wait in the request pipeline; later copy-backs wait behind them
read credits at their limit                               a read takes a credit at allocation; the count never exceeds the limit
tracker full or at its cap                                fab_req_ready stays low
tracker cap lowered while entries are in use              entries in use finish; no allocation until fewer than the cap are in use
========================================================  ===================================================================================

Unexpected messages from the home are dropped. The agent domain counts in HOME_ERRORS a CopyBackAck for an entry that is not a pending copy-back, a read-done for an entry that is not a pending read, and a Snoop while a snoop to the same line is already outstanding at this agent. Link receive counts in LINK_ERRORS each flit in which it dropped a message: a message before SessionAck, a second SessionAck, a message of a type that travels only toward the home, an unknown type, and a message for which the receive queue had no slot.

Latency
-------

Without contention, a copy-back's header enters the link crossing 3 agent cycles after its request is in the fabric port register (the specification allows 5), and a snoop reaches fab_snp 4 agent cycles after it leaves the receive crossing (the specification allows 5).

At the pins you see these latencies with the link side's fixed share added, which a testbench takes off again:

* Copy-back: the fabric port register loads on the edge of the fab_req transfer. The link side takes at most 4 link_clk cycles from the crossing's write to lnk_tx_valid of the header (two synchronizer stages, the pop and the output register), with lnk_tx_ready high and no other flit waiting. The figure is the time from the fab_req transfer edge to the lnk_tx_valid edge of the header, less 4 link cycles, divided by the agent period and rounded up.
* Snoop: the link side takes 2 link_clk cycles from the lnk_rx edge that samples the Snoop flit to the queue write, and the agent side's synchronizer takes up to 3 agent cycles to show it. The figure is the time from that lnk_rx edge to the fab_snp_valid edge, less 2 link cycles, divided by the agent period, rounded up, less 3.

Throughput is one 64-byte line every two agent cycles in each direction at once, while the home round trip, counted from allocation to retirement, stays under TRACKER_ENTRIES agent cycles.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in its own clock. Every clock must run while its reset is asserted. Each reset must stay asserted for at least 40 ns, which covers 4 cycles of cfg_clk and more than 32 cycles of agent_clk and link_clk, enough to clear every pipeline and every crossing that it touches.

agent_rst_n
  Clears the agent domain: tracker, fabric port, snoop and copy-back state. It also holds the link domain in reset, so the link session ends and no response to an old tag reaches a new entry. The L2 is taken to be reset with it, since its outstanding requests are dropped. Register values are kept. While it is asserted and for 4 agent cycles after its release, every fabric ready and valid is low.

link_rst_n
  Clears the link domain and the link side of every crossing, and ends the session. The agent domain keeps running: fab_req_ready is low until the next SessionAck, every outstanding read whose read-done the agent has not yet taken from the receive queue ends with one error response (two beats, resp 2) counted in READ_ERRORS, the other reads complete with their data, and each pending copy-back keeps its entry and buffer line and is sent again, with resend set, once the new session opens. No snoop of the old session reaches the L2 after the reset, except one already valid on fab_snp, which stays valid until the L2 takes it. The answer of each snoop at the L2 is taken and dropped, since the home dropped that snoop. A read whose beat 1 arrived before the reset can therefore end either way. While link_rst_n is asserted, lnk_tx_valid is low and received flits are dropped.

cfg_rst_n
  Sets every register to its reset value and sends these values to the agent domain. The error counters are not cleared. HOME_ERRORS, READ_ERRORS and FABRIC_ERRORS sit in the agent domain and are cleared by agent_rst_n, and LINK_ERRORS sits in the link domain and is cleared by its reset. While it is asserted, reg_ack is low and no access is taken.

Test
----

With test_mode high the block is under scan. test_mode is changed only while every clock is stopped or while all resets are asserted. In shift (scan_en high) every flop but the OCC's own is clocked by scan_clk, and each of the 32 chains runs from scan_in[n] to scan_out[n]. The tester stops scan_clk low whenever scan_en changes. After scan_en falls, each OCC waits at least 10 ns of its own PLL clock and then passes exactly two pulses of that clock; it passes no more until scan_en has risen and fallen again. scan_en must reach every flop and clock gate within 10 ns of its fall. With test_mode low, scan_en must be low, scan_out is undefined and the OCCs pass their PLL clocks.
