First full pass
===============

The whole sign-off command ran once on the first routed layout, the flow of commit 594b4aa on the RTL of commit 3fab67a, with ``signoff run signoff/vervain_ra.toml -D flow=build/lead_snap -j 4`` on a copy of that layout. It ran for over 95 minutes on four cores. The checks that had reported when this record was written are below. sdc, constrained, exceptions, clocks, levels, goals, faults and record had not yet reported, so they are not judged here.

=============  ==========  =========================================================
Check          Result      Miss
=============  ==========  =========================================================
lock           pass
size           pass        73,057 synthesized cells against the 164,000 ceiling
design         pass
structure      5 of 6      10 input bits never read
placement      pass
grid           pass
lvs            6 of 7      one M5 short between two read-data nets
crossings      18 of 18
equiv          pass
power, ir      pass
coverage       pass
electrical     28 of 28
parasitics     pass
slack          60 of 63    hold in shift, scan_in[16] to its first SI pin
corners        pass
macros         pass
rtl            5 of 6      480 registers of the read return's order queue
routing        3 of 10     24 router markers at the eastern read-data SRAM stack
bench          pass
drc            3 of 5      M5.S.2 (8) and V4.S.1-2-3 (2) at the same pins
gatesim        0 of 24     every run, at the first link_clk edge
mutants        1 of 2      25 of 30 caught over all modules
=============  ==========  =========================================================

Some lines from the report::

    FAIL  routing      3 of 10 items passed
            fail rules/Lef58EolKeepOut/M5: 15 ... _0760_ and _0762_ at 122.064 117.796 um ...
    FAIL  slack        60 of 63 items passed
            fail hold/shift/FF: -0.015161 ns (at least 0), scan_in[16] to
            u_agent_core/u_read_return/order[15][8]$_DFFE_PP_/SI; 15 of 52786 endpoints miss
    FAIL  rtl          5 of 6 items passed
            fail registers: 480 of 17138 registers' next states differ from the RTL:
            u_agent_core.u_read_return.order[0][0], ...
    FAIL  gatesim      0 of 24 items passed
            fail synth/test=workload: fails from seed1, ones: ... ERROR at 0.457 ns: the agent
            sent ReadUnique before SessionAck

Causes and fixes
----------------

The router markers, the short and the deck's spacing faults all sit at x = 122.08 um, where the M4 pins of the eastern read-data stack end 2 nm short of the nearest M5 track. Every pin dropped its via on that one track, and the stubs of neighbouring pins broke the end-of-line rules. The flow now keeps M5 and V4 out of a 0.48 um band in front of such macro edges (commit 89876e7), and the router leaves those pins on M4. The layout of commit ba51dc3 routes with no router marker, and its lvs check finds no short.

Hold in shift missed because a port's hold in that mode counts from the mean scan_clk arrival over the three trees, while the repair after the tree uses the functional constraints, where scan_in has no hold check. The flow now puts four delay cells after each scan_in port (commit 22eb928) and one after each lnk_rx_flit port (commit ba51dc3), which missed by 3.2 ps after the first fix. The same commits give the scan_en tree BUFx12f upper levels and BUFx8 leaves, after its slew reached 0.47 ns and then 0.30 ns. On the layout of commit ba51dc3 the slack and electrical checks pass every item.

The register check failed on every register of the read return's order queue. Its tail pointer has more codes than the queue has words, and a write at an unreachable pointer value was dropped by synthesis but placed in another word by the check. Commit e2832e0 writes only at a pointer inside the queue.

The input bits never read are bits 15 to 10 of fab_srsp_hdr and bits 63 to 60 of lnk_rx_flit, which the interface specification leaves zero or unused. They are now listed under ``[[allow]]`` with their reasons.

Every gate-level run failed at 0.457 ns because the testbench judged lnk_tx_valid on the first link_clk edge, before reset had acted on a random start state. The testbench is being changed to judge each domain only after its reset. The mutants figure rose to 29 of 30 over all modules and 14 of 20 in control logic after the test-mode testbench and the random run's seed 5 were added (``--only bench,coverage,mutants``, commit of the sign-off configuration after 6988286).

=================  ====================  ==========================
Item               First full pass       Layout of commit ba51dc3
=================  ====================  ==========================
router markers     24 (sign-off)         0 (routing check), lvs clean
hold in shift      -15.2 ps at FF        passes (slack check)
slew               passes                passes (electrical check)
setup WNS          passes                +39.3 ps (slack check)
hold WNS           fails in shift        +3.7 ps (slack check)
mutants            25 of 30              29 of 30, control 14 of 20
=================  ====================  ==========================

Not yet done: a whole sign-off run on the layout of commit ba51dc3, so its drc, rtl, gatesim, power and ir results are not known.
