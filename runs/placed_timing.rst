Placed timing at 48 entries
===========================

The first placement at 48 entries (commit 56fa74b) missed agent_clk by 94.5 ps after repair and 120.1 ps after the trial tree, and link_clk by 26.2 and 43.5 ps. The worst paths were:

* fab_rdat_ready, with its 380 ps input delay, through about ten gates of the read-data output buffer's shift logic (a select of fanout 27) into the buffer's first entry.
* fab_rdat_data outputs, from an output register placed about 90 um from its pins.
* lnk_tx_valid, which synthesis had hung on a leaf of the 320-bit flit enable tree.
* After the first two were mended, the tracker's R1 line compare (46 bits over 48 entries, about 520 ps) ahead of the allocation decision.

Three RTL changes followed: the read-data output stage became an output register and two skid entries that never shift (commit 308d02e), link transmit's valid and skid flags got their own logic with the ready in the last gate (5ae4cd0), and the line compare moved to the cycle in which the request waits at the head of the request buffer, with R1 keeping the match vector (3168660).

==========  =========  ==================  ==================
Stage       Clock      Before WNS / TNS    After WNS / TNS
==========  =========  ==================  ==================
repair      agent_clk  -94.5 / -235.1      +11.4 / 0
repair      link_clk   -26.2 / -26.2       +47.6 / 0
trial tree  agent_clk  -120.1 / -610       -1.2 / -5.7
trial tree  link_clk   -43.5 / -728        +30.8 / 0
==========  =========  ==================  ==================

The targets are -48 ps for agent_clk and -36 ps for link_clk, so both are met at placement. Still open: the worst path after the tree runs through the snoop-response skid buffer (-1.2 ps), fab_snp_ready reaches the outstanding-snoop table through about 14 gates instead of a register, and the placer leaves port registers away from their pins (lnk_tx_flit registers at a mean x of 97 um against pins at 137 um), which wants placement regions. Hold after the tree is -14.4 ps, before any hold repair. The before-tree TNS per clock was split by a script outside the repository and is approximate.
