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
attributes        [63:58]     [63:60] home slice, [59:58] request hints, sent unchanged
================  ==========  ====================================================================

A read is one request transfer. Its response is two beats on fab_rdat, beat 0 (bytes 0 to 31 of the line) first, with fab_rdat_last on beat 1 and the same tid and resp on both. A read that ends in error also gives two beats, with resp 2 and data zero.

A copy-back is one request transfer and two beats on fab_wdat, beat 0 first and fab_wdat_last on beat 1. The two channels are independent, so the beats can come before, with or after the request, but the beats of one copy-back follow the beats of the copy-back before it. A copy-back has no response on the fabric. The agent owns the line from the transfer of its second beat, and the L2 can reuse the tid from then on.

A request with the reserved opcode is accepted, dropped and counted in FABRIC_ERRORS. A write beat with no copy-back to carry it waits, and it is never dropped.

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

The L2 answers each snoop from the state that the line had just before the edge of the snoop's fab_snp transfer. A copy-back whose fab_req transfer takes place on that same edge, or later, counts as handed over after the snoop, so the L2 still answers with the dirty line's data. A copy-back transferred on an earlier edge counts as handed over before the snoop, and the L2 answers without data. The L2 must keep to this rule even when it has raised fab_req_valid for the copy-back and is waiting for fab_req_ready.

The L2 answers every snoop that it has accepted without waiting for one of its own requests to complete or for another snoop. The agent takes the answers as they come, and fab_srsp_ready never waits for a request to get a tracker entry or a credit. An answer with data goes on toward lnk_tx only while fewer than four keep lines are in use (see `Kept answers`_). While all four are, the agent still takes one more answer, both transfers, into its input buffer, where it waits for a line, and fab_srsp_ready then stays low. At most 8 snoops are outstanding between the agent's snoop lookup and the L2's answers, and while 8 are, fab_snp_valid stays low.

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
reg_write   1      in         1 write, 0 read, held with reg_req
reg_addr    8      in         byte address of a 32-bit register
reg_wdata   32     in         write data, held with reg_req
reg_rdata   32     out        read data, valid while reg_ack is high
==========  =====  =========  =================================================

The handshake has four phases. You raise reg_req with reg_write, reg_addr and reg_wdata. The agent raises reg_ack when the access is done, and holds it until you lower reg_req. It then lowers reg_ack, and you may raise reg_req again after that. An access takes at most 16 cfg_clk cycles from reg_req to reg_ack.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

===========  =====  =========  ============================================================
Port         Width  Direction  Meaning
===========  =====  =========  ============================================================
agent_clk    1      in         1.05 GHz, through OCC A
link_clk     1      in         1.40 GHz, through OCC B, asynchronous to agent_clk
scan_clk     1      in         100 MHz, test only
cfg_clk      1      in         100 MHz, asynchronous to all
agent_rst_n  1      in         agent domain reset, active low, asynchronous
link_rst_n   1      in         link domain reset, active low, asynchronous
cfg_rst_n    1      in         register-port reset, active low, asynchronous
test_mode    1      in         1 in scan shift and capture, static during test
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
0x18     READ_ERRORS       RC       0           reads ended with an error response by a link reset
0x1C     FABRIC_ERRORS     RC       0           requests with the reserved opcode, and unexpected snoop responses
0x20     LINK_ERRORS       RC       0           received flits with a message dropped by link receive
=======  ================  =======  ==========  ===================================================================

A value out of range is stored as the nearest limit, so a write of 0 stores 1. The credit limits take effect when the link session next opens. The tracker cap applies to new allocations within 8 agent cycles of reg_ack. It never frees an entry that is in use (see `Tracker and credits`_).

The register port keeps working while the agent or the link domain is in reset. HOME_ERRORS, READ_ERRORS and FABRIC_ERRORS read zero while agent_rst_n is asserted, and LINK_ERRORS reads zero while agent_rst_n or link_rst_n is asserted. STATUS bit 16 is 1 while either of these two resets is asserted and for 2 agent cycles after both are released.

Link protocol
-------------

A flit is 320 bits. A slot flit carries four 80-bit messages, slot n in bits [80n+79:80n]. A data flit carries a 64-bit header in bits [63:0] and a 256-bit beat in bits [319:64]. The type field is bits [3:0] of slot 0 and of the header, so the type code alone tells the two kinds apart. Codes 0xA to 0xC are data flits and all others slot flits. A slot of type 0 is empty, and empty slots can stand anywhere in a slot flit.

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

Unused bits are zero when sent and ignored when received. A CopyBack and a SnoopRespData are two data flits, beat 0 and then beat 1, with nothing between them in the same direction. A ReadData is two data flits, beat 0 and beat 1, which may have other flits between them. A ReadData with granted state 2, or the unused state 3, ends its read with resp 2 and data zero, and is not counted in READ_ERRORS.

The tag of a read or of a copy-back from the L2 is its tracker entry, from 0 to TRACKER_ENTRIES - 1, and the line of a read is its read-data buffer line, which equals the tag in this implementation. A CopyBack that carries a kept snoop answer after a link reset (see `Link reset`_) has a tag from 124 to 127, above every tracker entry, since this implementation allows at most 124 entries. A tag is in use from the request until the home's ReadData beat 1 or CopyBackAck for it. The agent sends no request with a tag that is in use.

Every flit transferred on lnk_tx is taken to reach the home, also when link_rst_n is asserted right after the transfer. The agent relies on this when it decides which snoop answers to keep across a link reset.

Sessions
~~~~~~~~

A link session starts when the link domain leaves reset. The agent sends SessionStart and sends nothing else until the home answers SessionAck. On SessionStart the home drops every transaction of this link from the earlier session (reads, copy-backs, partial copy-backs, snoop answers and credit counts) and keeps its directory. It answers SessionAck when no message of the old session can still be sent.

After SessionAck the agent grants the home the 64 receive-queue slots by CreditReturn messages and opens the fabric request channel. It then sends again each copy-back that was pending at the reset, and each kept snoop answer, as a CopyBack with resend set. The home, once it holds slot credits, sends again in the new session every snoop to this agent whose answer it had not received. A flit received before SessionAck, other than SessionAck itself, is dropped and counted in LINK_ERRORS.

Flow control
~~~~~~~~~~~~

Toward the agent, every message that enters the receive queue uses one slot that the agent has granted. CopyBackAck, Snoop and the read-done of each ReadData (carried by its beat 1) enter the queue, so the home must hold a credit for each of them before it sends it. Beat 0 of ReadData needs no credit, because the read reserved its buffer line. The agent returns slots by CreditReturn as the queue drains, each freed slot in the next slot flit that link transmit sends, which waits at most 7 link cycles behind data flits while lnk_tx_ready is high, and it never grants more than 64 slots in all. The queue holds 64 messages, so a credit loop (from the pop that frees a slot, through its CreditReturn and the home, until the message that the home sends on that credit can be popped) of up to 64 agent cycles sustains one message every agent cycle.

Toward the home, a read takes one read credit and a copy-back one copy-back credit when its tracker entry is allocated, before anything enters a transmit FIFO. A resent copy-back and a kept snoop answer each take a copy-back credit when they are sent in the new session. Kept answers come first for these credits. While a kept answer waits to be sent or for its CopyBackAck, or a snoop of the old session is still at the L2 (from its lookup until its answer is taken, one still valid on fab_snp included), a copy-back, new or resent, does not take the last copy-back credit. The credit comes back when the read's beat 1 arrives or when the CopyBackAck arrives, and for a kept answer when its CopyBackAck takes effect. Credits start at the limits in READ_CREDITS and COPYBACK_CREDITS when a session opens. A request without a credit waits in the request pipeline, not in a FIFO. SnoopResp and SnoopRespData use no credit, because the home reserves room for each snoop's answer when it sends the snoop, so a snoop answer never waits behind a request.

Home rules
~~~~~~~~~~

The agent relies on these rules of the home. Where the agent can see a breach, it counts it and drops the message, except for the snoop between ReadData beats below (see `Unexpected messages`_).

* It sends a Snoop for a line only after beat 1 of every ReadData for that line that it has already started. A snoop sent before beat 0 of a read that the home has already granted would be taken as ordered before the read and could leave two owners. The agent cannot see that breach, because nothing of the read has arrived yet. It does see a snoop that arrives between the two beats of a ReadData of its line, counts it in HOME_ERRORS, and orders it after the read.
* It does not serve a read of a line from this agent while its own snoop of that line to this agent is outstanding. It holds the read until the snoop's answer has arrived.
* It has at most one snoop for a line outstanding at this agent in a session.
* It sends CopyBackAck once for each CopyBack, and ReadData once for each read, with the tag and line of that request.
* It writes memory from a CopyBack, resent or not, only if its directory names this agent as owner of the line when the CopyBack arrives, and it acknowledges every CopyBack either way. A CopyBack can reach the home after the line has moved to another owner, when the L2 had raised fab_req_valid for it before a snoop took the line.
* It writes memory from every SnoopRespData.
* It keeps a slot credit for the acknowledgement of a kept answer. It sends any message other than the CopyBackAck of a resent CopyBack with a tag from 124 to 127 only while it holds at least two slot credits. This rule is new in release 1.1, and the home's owner must accept it (see `Kept answers`_). A home that keeps the last credit for every CopyBackAck is not enough, because a copy-back's acknowledgement, which takes effect in queue order, could then take it.
* After SessionStart it sends again every snoop to this agent that it had sent in the old session and whose answer it had not received.

Ordering
--------

Requests are taken in the order of their fab_req transfers. Requests to one line reach the home in that order, and the home never holds two requests of this agent for one line. Within a session the home receives reads in their fab_req order among reads, and copy-backs in their fab_req order among copy-backs, because each kind has its own transmit FIFO. A read and a copy-back to different lines can reach the home in either order. The copy-backs and kept answers that are sent again after a link reset can reach the home in any order. The CopyBackAck of a kept answer takes effect when link receive takes it, ahead of the messages in front of it in the receive queue (see `Kept answers`_). Every other message takes effect in queue order.

Snoops reach fab_snp in the order in which the home sent them, except that a parked snoop (see `Snoops that meet a read`_) can be passed by later snoops to other lines. A snoop that the agent answers itself from the copy-back buffer never reaches fab_snp. Answers to snoops of different lines can reach the home in another order than the L2 gave them. Answers without data travel through the message FIFO and answers with data through the data FIFO, which link transmit serves in either order, and an answer held for a copy-back (see `Snoops that meet a copy-back`_) can be passed by later answers.

Read data reaches fab_rdat in the order in which the ReadData beat 1 messages arrive, so reads to different lines can complete out of order.

The tables below give the outcome wherever two transfers can meet on one line or one resource. Where a table says that the order is free, a testbench must accept either outcome.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two requests to one line
     - The second waits in the request pipeline, with every request behind it, until the entry of the first retires. The home receives them in fab_req order and never holds both at once.
   * - A copy-back and a read to one line
     - As for two requests. A read that follows a copy-back reaches the home after that copy-back's CopyBackAck has arrived. A copy-back that follows a read reaches the home after the read's beat 1 has been transferred on fab_rdat.
   * - A request and a kept snoop answer of its line, after a link reset
     - The request waits until the CopyBackAck of the kept answer has arrived.
   * - A request and a snoop of its line from the old session that is still at the L2, after a link reset
     - The request waits until the L2's answer to that snoop has been taken at fab_srsp.
   * - A copy-back request and its write beats
     - The copy-back is not sent before its beat 0 has been transferred on fab_wdat. Requests behind it wait with it.

Snoops that meet a copy-back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rows follow a copy-back of line A from the L2's fab_req_valid to the home's CopyBackAck, against a snoop of A. The L2's side of each case is the rule under `Fabric port (agent_clk)`_.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Copy-back of A when the snoop of A meets it
     - Outcome
   * - fab_req_valid is high, and the fab_req transfer takes place on the edge of the snoop's fab_snp transfer or later
     - The copy-back counts as handed over after the snoop. The L2 answers with the data, and the agent sends it as SnoopRespData. The copy-back is then sent as usual, and the home acknowledges it and writes memory from it only if its directory still names this agent as owner.
   * - Transferred at fab_req before the snoop left the receive crossing, and not yet given a tracker entry
     - If the copy-back gets its entry in the cycle in which the snoop is looked up, the agent answers the snoop itself, as in the next row but one. Otherwise the snoop passes to the L2 and the next row applies. Which of the two happens depends on the cycle, and the order is free.
   * - Transferred at fab_req before the snoop's fab_snp transfer
     - The L2 answers without data. The agent holds that answer until the copy-back has its tracker entry and both of its beats are in the copy-back buffer, and then sends SnoopRespData with the buffered line and the resulting state that the L2 gave. If the copy-back's CopyBackAck arrives first, the home already has the line and the answer goes unchanged as SnoopResp. The home receives the CopyBack before the answer in either case. Only this one answer is held.
   * - Holding a tracker entry, from allocation until its CopyBackAck is taken from the receive queue
     - The snoop does not reach fab_snp. Once both beats are in the copy-back buffer, the agent sends SnoopRespData with the buffered line and resulting state invalid. It follows both flits of the CopyBack on the link, except for a copy-back that waits to be sent again after a link reset. The snoop does not cancel the copy-back, which keeps its entry until its CopyBackAck and is sent again after a link reset.
   * - Retired, because its CopyBackAck was taken from the receive queue before the snoop
     - The snoop passes to the L2, which answers without data, and the home receives SnoopResp.

A snoop and the CopyBackAck of a copy-back from the L2 never take effect in the same agent cycle, so the order in which the home sent them decides between the last two rows.

Snoops that meet a read
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Read of A when the snoop of A meets it
     - Outcome
   * - Taken at fab_req and not yet sent to the home
     - The home ordered the snoop first, so it passes to the L2. The read is sent as usual.
   * - Sent to the home, and its ReadData beat 1 has not arrived
     - The snoop passes to the L2 at once, because the home may hold the read until the snoop is answered. The read completes later with the granted state.
   * - ReadData beat 1 has arrived, and beat 1 has not yet been transferred on fab_rdat
     - The snoop is parked. It reaches fab_snp only after the edge of the beat 1 transfer, never on the same edge. Messages behind it in the receive queue are not held up, and later snoops to other lines can pass it. A parked snoop has no latency bound, because it waits for fab_rdat_ready. The order between a released snoop and snoops of other lines is free.
   * - ReadData beat 0 has arrived, and beat 1 has not
     - The home rules exclude this case. The agent counts the snoop in HOME_ERRORS and parks it as in the row above, so it normally reaches fab_snp only after beat 1 has been transferred on fab_rdat. Such a park waits for beat 1 in the receive queue, so while the queue stops at a snoop for want of an outstanding-snoop table entry, the agent lets one of these snoops go on to fab_snp ahead of its read, one at a time. The L2 then answers it from the line's state before the read, and the home's view of that line may be wrong after this home error.
   * - Granted by the home, and its ReadData beat 0 has not arrived
     - The home rules exclude this case too, but the agent cannot tell it from the second row and passes the snoop to the L2.

Snoops that meet snoops
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A second snoop of a line while a snoop of that line from the same session is outstanding at this agent
     - The second is dropped and counted in HOME_ERRORS.
   * - A snoop of the new session while a snoop of its line from the old session is still at the L2, after a link reset
     - Both reach the L2, which answers them in order. The old answer is treated as `Link reset`_ describes, and the new one as usual.
   * - A snoop of a line with a kept answer
     - The snoop passes to the L2. The agent decides when it takes the L2's answer from its input buffer, on the edge of the fab_srsp transfer or a few agent cycles later. If a kept answer of that line still waits then to be sent or for its CopyBackAck, an answer without data is replaced by SnoopRespData with the kept line, which keeps its keep line until both beats have been read. Otherwise the answer goes unchanged as SnoopResp. A kept answer's CopyBackAck can take effect before snoops that the home sent ahead of it, so the order is free, and the home has the line in both cases. An answer with data goes unchanged.

Tracker and credits
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Tracker full, or at TRACKER_CAP
     - From the edge after the entries in use reach TRACKER_CAP, fab_req_ready is low. Requests taken before then that find no entry wait in the request pipeline, at most three of them, and get entries in fab_req order as entries retire. fab_req_ready is also low while those three places are full.
   * - TRACKER_CAP lowered below the entries in use
     - Every entry in use completes as usual. fab_req_ready stays low until the entries in use have fallen below the new cap.
   * - TRACKER_CAP raised
     - New allocations may use the new cap within 8 agent cycles of reg_ack.
   * - Read credits at zero
     - Reads wait in the request pipeline, and every later request waits behind them. Snoop answers do not wait.
   * - Copy-back credits at zero
     - Copy-backs wait in the same way. A copy-back or kept answer that is to be sent again after a link reset also waits for a credit. While kept answers can still arise or wait, copy-backs leave the last credit to them, so with COPYBACK_CREDITS at 1 a copy-back waits until every snoop of the old session has been answered and every kept answer acknowledged, and every request behind it waits too.
   * - Read or copy-back credits at their limit
     - A credit is taken at allocation and returned by the read's beat 1 or the CopyBackAck, so the count never exceeds the limit. A message that would return a credit beyond it names no pending request, and is dropped and counted in HOME_ERRORS.
   * - READ_CREDITS or COPYBACK_CREDITS written during a session
     - The new limit applies from the next session. If it is then below the number of copy-backs to be sent again, the rest wait for the CopyBackAcks of the first ones.
   * - Receive-queue slots at zero
     - The home must not send a queued message. One that arrives without a slot is dropped and counted in LINK_ERRORS.
   * - Receive-queue slots at their limit
     - The agent never grants more than 64 slots in all, counting those that the home holds and those in use in the queue.
   * - Tag and line reuse
     - An entry, and with it its tag and read-data line, is reused only after it retires. A read retires when its beat 1 has been transferred on fab_rdat and its parked snoop, if any, has gone on toward the L2. A copy-back retires with its CopyBackAck, and its buffer line is reused only after every snoop answer that reads the line has read it. A copy-back's entry may also stay unused after its CopyBackAck until the L2 has answered a snoop recorded against it. The tag and line of a kept answer are reused after its CopyBackAck has taken effect and every answer that reads the line has read it.

Unexpected messages
~~~~~~~~~~~~~~~~~~~

Each unexpected message is dropped without changing any entry, and the messages beside it in the same flit are taken as usual.

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - Message
     - Counted in
   * - CopyBackAck whose tag names no pending copy-back or kept answer, or a copy-back whose flits have not yet entered the transmit crossing, or a kept answer whose header link transmit has not yet transferred on lnk_tx
     - HOME_ERRORS
   * - ReadData beat 1 whose tag names no read waiting for its data
     - HOME_ERRORS
   * - Snoop of a line while a snoop of that line from the same session is outstanding at this agent
     - HOME_ERRORS
   * - Snoop between the two ReadData beats of its line (parked, not dropped)
     - HOME_ERRORS
   * - Any flit other than SessionAck before SessionAck, and a second SessionAck
     - LINK_ERRORS
   * - A slot or data flit of a type that travels only toward the home, or a slot of an unknown type
     - LINK_ERRORS
   * - ReadData out of beat order for its line (beat 1 without beat 0, or beat 0 twice), or with a tag of 128 or more
     - LINK_ERRORS
   * - A queued message for which the receive queue has no slot
     - LINK_ERRORS

LINK_ERRORS counts one for each flit in which link receive dropped a message, however many it dropped. HOME_ERRORS counts one for each dropped message.

Latency
-------

Without contention, a copy-back's header enters the link crossing 3 agent cycles after its request is in the fabric port register (the specification allows 5), and a snoop reaches fab_snp 4 agent cycles after it leaves the receive crossing (the specification allows 5).

At the pins you see these latencies with the link side's fixed share added, which a testbench takes off again:

* Copy-back: the fabric port register loads on the edge of the fab_req transfer. The link side takes at most 4 link_clk cycles from the crossing's write to lnk_tx_valid of the header (two synchronizer stages, the pop and the output register), with lnk_tx_ready high and no other flit waiting. The figure is the time from the fab_req transfer edge to the lnk_tx_valid edge of the header, less 4 link cycles, divided by the agent period and rounded up.
* Snoop: the link side takes 2 link_clk cycles from the lnk_rx edge that samples the Snoop flit to the queue write, and the agent side's synchronizer takes up to 3 agent cycles to show it. The figure is the time from that lnk_rx edge to the fab_snp_valid edge, less 2 link cycles, divided by the agent period, rounded up, less 3.

Throughput is one 64-byte line every two agent cycles in each direction at once, while the home round trip, counted from allocation to retirement, stays under TRACKER_ENTRIES agent cycles.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in its own clock. Every clock must run while its reset is asserted. Each reset must stay asserted for at least 40 ns, which covers 4 cycles of cfg_clk and more than 32 cycles of agent_clk and link_clk, enough to clear every pipeline and every crossing that it touches. The same length holds when two or three resets overlap, in any order. Where an agent reset overlaps a link reset, the outcome is that of the agent reset.

When a reset pin falls, the registered outputs of its domain clear on the first rising edge of the domain's clock. A ready or valid that was high before the reset can therefore still be high when sampled on that edge, and it is low from the second edge on. A transfer on that first edge still counts for the side that receives it. Data that the agent sends on it has been sent, and data that the agent takes on it is lost with the rest of the domain's state.

agent_rst_n
~~~~~~~~~~~

An agent reset clears the agent domain (tracker, fabric port, snoop and copy-back state) and the HOME_ERRORS, READ_ERRORS and FABRIC_ERRORS counters. It also holds the link domain in reset, with every effect of a link reset on the link side, so the link session ends, LINK_ERRORS is cleared, and no response to an old tag reaches a new entry. The L2 is taken to be reset with it, since its outstanding requests are dropped. The registers keep their values, and the agent uses them again after the reset. While agent_rst_n is asserted, and on the first four rising edges of agent_clk after it rises, every fabric ready and valid is sampled low. fab_req_ready then stays low until the new session opens.

link_rst_n
~~~~~~~~~~

.. _Link reset:

A link reset clears the link domain, the link side of every crossing and LINK_ERRORS, and ends the session. While link_rst_n is asserted, lnk_tx_valid is low, received flits are dropped without being counted, and no slots are granted to the home. The agent domain keeps running, and what the L2 sees is this:

* fab_req_ready falls within three rising edges of agent_clk after link_rst_n falls, and stays low until the next SessionAck has reached the agent side. A request taken before it falls waits for the new session if it has not yet been given a tracker entry.
* Every read whose ReadData beat 1 the agent has not taken from the receive queue ends with one error response (two beats, resp 2) and is counted in READ_ERRORS. The other reads complete with their data. A read whose beat 1 arrived just before the reset, and a read taken at fab_req in the three edges after the reset falls, can end either way, and the order is free.
* Each copy-back that has a tracker entry keeps it, with its buffer line, and is sent again with resend set once the new session opens, whatever snoop has hit it. It retires only with its CopyBackAck.
* No snoop of the old session reaches fab_snp after the reset, except one already valid on fab_snp, which stays valid until the L2 takes it. Parked snoops and snoops that have not reached the L2 are dropped, and the home sends them again in the new session.
* The L2's answer to each snoop of the old session is taken at fab_srsp as usual. An answer without data is dropped. An answer with data is kept with a copy-back buffer line of its own and sent in the new session as a CopyBack with resend set, with a tag from 124 to 127 and a copy-back credit. Its CopyBackAck frees the line, the tag and the credit, as `Kept answers`_ describes.
* An answer with data from the L2 that has not wholly left lnk_tx when link_rst_n falls is kept in the same way. One whose two flits have both left lnk_tx can also be kept and sent again, and the order is free, because the home writes the second copy only while it still names this agent as owner. An answer that the agent gave from the copy-back buffer is dropped, since its copy-back is sent again.
* A request to a line waits while a snoop of that line from the old session is still at the L2, or while a kept answer of that line waits for its CopyBackAck.

.. _Kept answers:

Kept answers
~~~~~~~~~~~~

The agent has four keep lines, copy-back buffer lines 124 to 127, and each gives its number as the tag of a kept answer. An answer with data from the L2 takes a keep line while it is on its way to lnk_tx, an answer without data that is replaced by a kept line takes that line until both beats have been read, and a link reset keeps an answer in its line as described above. In the new session each kept answer is sent as a CopyBack with resend set, once it has a copy-back credit.

A kept answer waits for its CopyBackAck from the lnk_tx edge that transfers its header. A CopyBackAck with its tag that link receive takes after that edge acknowledges it. Within 8 agent cycles of the lnk_rx edge that samples the message, the kept answer's line, tag and copy-back credit are free, whatever stands ahead of the message in the receive queue. The message still takes a receive-queue slot, and when it leaves the queue in order it only frees its slot. A CopyBackAck with a tag from 124 to 127 that link receive takes at any other time, or a second one for the same resend, acknowledges nothing, and it is counted once in HOME_ERRORS when it leaves the queue. One that link receive drops for want of a slot acknowledges nothing either, and its kept answer then waits for the next link reset.

A snoop that waits at the head of the receive queue for an outstanding-snoop table entry therefore never holds up the keep lines. The L2's answers, which wait for keep lines, resume once the home has sent the acknowledgements, and the table drains. In release 1.0 the acknowledgements were taken in queue order, so four kept answers could wait for CopyBackAcks that stood behind such a snoop, while the table could only drain through the L2's next answer with data, which waited for a keep line.

The home's rule on keeping a slot credit for these acknowledgements (see `Home rules`_) closes the last gap. A home that spent every slot on snoops while it owed acknowledgements could send none of them, so the queue would never drain. No rule of the agent alone prevents that, because slot credits serve every message kind and a keep line is freed only by an acknowledgement.

An acknowledgement sampled at lnk_rx less than 10 ns before link_rst_n falls may or may not take effect. If it does not, the kept answer is sent again in the next session, and the home writes the second copy only while it names this agent as owner, so the order is free. Kept answers that still wait at a second link reset, sent or not, are kept again and sent again in the session after it. An agent reset clears the keep lines with the rest of the agent domain.

cfg_rst_n
~~~~~~~~~

A register-port reset sets every register to its reset value, and the agent domain takes these values at once. The credit limits then apply from the next session, and the tracker cap within 8 agent cycles. The error counters are not cleared, since they sit in the agent and link domains and are cleared by those resets. reg_ack falls as soon as cfg_rst_n falls, without waiting for a clock edge, and no access is taken while it is asserted. A write under way when cfg_rst_n falls is lost. If you still hold reg_req when cfg_rst_n rises, the access is taken again from its start.

Test
----

With test_mode high the block is under scan. test_mode is changed only while every clock is stopped or while all resets are asserted. In shift (scan_en high) every flop but the OCC's own is clocked by scan_clk, and each of the 32 chains runs from scan_in[n] to scan_out[n]. The tester stops scan_clk low whenever scan_en changes. After scan_en falls, each OCC waits at least 10 ns of its own PLL clock and then passes exactly two pulses of that clock. It passes no more until scan_en has risen and fallen again. scan_en must reach every flop, clock gate and SRAM within 10 ns of its fall. With test_mode low, scan_en must be low, scan_out is undefined and the OCCs pass their PLL clocks.

The SRAMs are not on the chains. While scan_en is high, no SRAM is written or read on either port, so a shift leaves every SRAM word as it was. While test_mode is high, every SRAM read gives zero to the logic behind it, so no unloaded bit depends on SRAM content. A capture still writes the SRAMs as the loaded state directs, so their content after a test is not defined.
