ECO 3: timing-driven regrouping and repair on global routes
===========================================================

ECO 2 (runs/eco2.rst) routed clean and was proved equal to the patched
RTL, but missed setup at SS (-1.5 ps at sign-off on a database that could
not be rebuilt exactly, -29.3 ps in the flow on the fixed-hash rebuild of
commit 4386dfc) and hold at FF by 0.47 ps at one SRAM pin. ECO 3 keeps the
comparison of commit 4386dfc and its change list, and changes only the
layout stages of the change and the routed repair (``flow/eco_change.tcl``,
``flow/eco_rebalance.tcl``, ``flow/eco_swap.tcl``, ``flow/eco_repair.tcl``;
*Functional ECO*, section How the change is made).

The failing case before the fix
-------------------------------

Release 1.0 deadlocks in bench run keep_full with a home that keeps its
rules: after a link reset four answers with data take the four keep lines
and wait for the CopyBackAcks of their resends, the L2's next answer with
data waits for a keep line, eight snoops fill the outstanding-snoop table,
and the acknowledgements stand in the receive queue behind a ninth snoop.
The patch (``eco/patches``; *Vervain-RA interface*, section Kept answers)
makes a kept answer's CopyBackAck take effect at link receive, outside the
receive queue, decides a kept-line replacement when the answer is taken,
and leaves the last copy-back credit to kept answers. It adds 44 registers
and removes 8.

Cause of the setup miss
-----------------------

On the fixed-hash rebuild all 726 endpoints that missed setup at SS in the
flow started at the snoop resolver's ``accept_head`` registers, and 531 of
them ended at the snoop-response buffer's entries. Each path runs through
about 480 ps of kept logic (the head slot's tag, selected by
``accept_head``) into the copied compare of that tag with the keep lines,
and then through the copied slot-state and acceptance logic. Three causes
were read from the paths:

* The copied compare ANDed its twelve bits in a chain (AND4, AND5, AND3)
  with the latest bit at the first gate, since the synthesis that made it
  knew no arrival times.
* New loads sat on small buffers at the ends of kept buffer trees, for
  example a BUFx2 driving seven loads with a 47 ps slew, where the buffer's
  own input is a BUFx12.
* The repair of the new logic timed placement estimates, which read 37 ps
  more slack than the routed wires (+8.2 ps estimated, -28.9 ps routed),
  and it started 529 ps from its target, which it took as out of reach and
  so took fewer steps. The routed repair then worsened setup (-28.9 to
  -30.8 ps, total -3,030 to -6,731 ps in its first round), since it may
  change only new cells and its buffers slowed paths that share their
  nets.

Runs
----

All runs used the 1.0 database that ``make layout`` rebuilt in the working
build (its DEF equals that of the 1.0 release build byte for byte) and the
change list of commit 4386dfc, pinned to cores 8 to 14 at eight threads.
Each row adds one change to the row above. "Flow" is the flow's own timing
on the extracted routed wires (``final/slack.rpt``).

===========================================  =========  ========  =======  ========  ==========================
Layout stages                                Setup SS   Hold FF   Cells    Kept      Result
                                             (flow)     (flow)    added    resized
===========================================  =========  ========  =======  ========  ==========================
ECO 2 rebuild (commit 4386dfc)               -29.28     +3.54     3,720    206       route clean, equivalent
regrouping, repair on global routes, no      -17.31     +4.07     3,350    148       route clean
routed setup repair
and the repair called again from where it    -17.89     +1.58     3,545    75        sign-off (slack, goals,
ended                                                                                frozen): setup -4.41 ps,
                                                                                     hold +0.68 ps
and swaps of new cells and kept end flops    -7.00      +1.51     3,545    252       route clean
and moves ahead of buffers, judged at the    -45.85     +4.21     3,545    174       worse: 78 moves slowed
new cell's output only                                                               the buffers' other loads
judged at the worse of both outputs          +0.05      +5.51     3,545    303       route clean, equivalent;
(commit 3a6b2b8)                                                                     sign-off: setup +10.4 ps,
                                                                                     hold +1.16 ps
===========================================  =========  ========  =======  ========  ==========================

The moves ahead of buffers that were judged at the new cell's output
alone were kept where that output gained, but the buffer's driver then carried the new load too, and
78 such moves took setup from -23.3 to -77.7 ps before the swaps. Judged at
the worse of both outputs, two moves were kept. No run put a hold buffer at
an SRAM pin: none on a changed net lay under the 6 ps margin.

The sign-off runs in the table are ``signoff run
signoff/vervain_ra_eco1.toml --only slack,goals,frozen`` on copies of the
working build's ECO database; the flow read setup 14 ps and 10 ps more
pessimistic than sign-off on the two databases.

Before and after
----------------

The change list is that of ECO 2's fixed-hash rebuild: 44 registers
added, 8 removed, nets of the changed write and select conditions driven
anew, the rest copied. ``scripts/eco_compare.py`` on the clean run's final
database::

    cells before      83796
    cells after       86463
    cells added       3545 (1210 buffer, 2291 logic, 44 sequential)
    cells removed     878 (3 buffer, 867 logic, 8 sequential)
    cells moved       0
    cells resized     303

and its final timing and route summary (``final/slack.rpt``,
``final/route.rpt``)::

    corner SS setup_wns 0.05 setup_tns 0.00 hold_wns 23.27 hold_tns 0.00
    corner FF setup_wns 194.42 setup_tns 0.00 hold_wns 5.51 hold_tns 0.00
    router_violations 0
    unrouted_nets 0

================================  ============  ===================  ===================
Figure (sign-off, clean run)      Bound         Release 1.0          Release 1.1 (ECO 3)
================================  ============  ===================  ===================
setup WNS at SS, every mode       0             +57.4 ps             +10.4 ps
hold WNS, every mode and corner   0             +3.5 ps              +1.16 ps (shift, FF)
static IR drop, worst rail        3%            1.40%                1.41% (9.8 mV)
DRC judged markers, LVS           0, pass       0, 7 of 7            0, 7 of 7
power                                           163.0 mW             163.3 mW
placed cells                                    83,778               86,445
utilization (own cell check)                    71.0%                72.1%
SLVT share (own cell check)       32%           6.2%                 9.1%
cells added                       2,540                              3,545, miss
cells removed                     1,510                              878
kept cells moved                  0                                  0
kept cells resized                100                                303, miss
nets rerouted (goals check)       5,000                              9,628, miss
================================  ============  ===================  ===================

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
2f42414 with build/ linked to an empty cache folder, at eight threads on
cores 0 to 7 for the layouts. It rebuilt the 1.0 layout, whose DEF equals
the release build's, and the ECO, whose flow figures equal those of the
working build above, then ran both whole sign-off runs side by side (cores
0 to 7 and 8 to 14; at most 31,541 MiB of memory in use, sampled every
30 s) and the project's
own checks on both. It ended with exit 0 in 2 hours 16 minutes::

    signoff: release 1.0: SIGNOFF PASS vervain_ra: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    signoff: ECO 1: SIGNOFF OPEN vervain_ra-eco1 (not signed off): 28 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, record

From the ECO run's log::

    PASS  frozen       6 of 6 items passed, 309 s
    PASS  equiv        6 of 6 items passed, 596 s
    PASS  bench        18 of 18 items passed, 1130 s
    PASS  electrical   28 of 28 items passed, 1202 s
    PASS  slack        63 of 63 items passed, 1205 s
    PASS  routing      5 of 5 items passed, 1520 s
    PASS  ir           2 of 2 items passed, 2013 s
    PASS  rtl          6 of 6 items passed, 2034 s
    PASS  gatesim      24 of 24 items passed, 2285 s
    PASS  drc          3 of 3 items passed, 2446 s
    PASS  mutants      2 of 2 items passed, 2654 s
    OPEN  goals        17 of 20 items passed, 0 s
            fail cells_added: 3545 (at most 2540) [open: ...]
            fail cells_resized: 303 (at most 100) [open: ...]
            fail nets_rerouted: 9628 (at most 5000) [open: ...]

The lock check was not applicable in that run. The run wrote the ECO's 22 rows of
runs/signoff.csv (commit 4f70230) and left the 1.0 rows unchanged. The own
checks passed on the ECO's database: the layout gate, equivalence with the
patched RTL, clock insertion 290.8 ps and scan_clk skew 45.0 ps (shift,
SS), SLVT 9.1%, the scan shift through 32 chains, the OCC capture runs, the
reset simulation and the read-back of the hand-off views. The OCC capture
runs unload 144,384 bits on the ECO's database, of which 80 bits in 10
flops are unknown with the SRAMs as the sequence leaves them, and all
144,384 are known with every SRAM word set. On the 1.0 database the same
runs unload 142,848 bits, 2,128 of them unknown before the SRAM words are
set::

    unload_unknowns: 80 of 144384 unloaded bits unknown with the SRAMs as the sequence leaves them, in 10 flops, ...
    unload_unknowns: PASS, all 144384 bits known with every SRAM word set

The ECO's unload is longer because its 36 more scan flops (17,143 against
17,107 in the chain tables of the two runs) lengthen the chains.

Release runs
------------

``make release`` ran on the same build from a clone of commit 4f70230,
which holds the record, in 1 hour 45 minutes::

    signoff: release 1.0: SIGNOFF PASS vervain_ra: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff: ECO 1: SIGNOFF FAIL vervain_ra-eco1 (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, levels

The ECO's lock and record checks passed (record 24 of 24), and the release
bars fail only the goals, whose three rows may not stay open at a release.
Release 1.0 passes the release bars again on the rebuilt layout.

What limits it
--------------

Setup and hold close; the three change bounds do not. Three ECOs missed
them (cells added 21,416, 3,201 and 3,545; kept cells resized 0 with
setup at -250 ps, 368 and 303; nets rerouted 27,881, 8,939 and 9,628).
The copies of the re-pointed pins and net sources are about 1,660 cells and
the repair of the new logic adds about 1,200 buffers; 303 kept cells, most
of them the snoop-response buffer's per-bit muxes at the ends of the
failing paths, take the faster threshold because the released cells may
not otherwise be resized or moved; and the incremental global route
reroutes the nets around its overflow as well as the changed ones. Closing
them would take a change that computes the kept-line compare away from the
``accept_head`` path, which is an RTL change with its own verification,
not a layout setting. They stay open with these figures, and release 1.1
goes on from this database.
