ECO 2: driving changed conditions anew
======================================

ECO 1 (runs/eco1.rst) copied the mux of every storage bit whose write
condition the patch changes, 13,017 cells in all, and its layout missed
setup at SS by 250 ps with 1,831 router violations. ECO 2 applies the same
patches of ``eco/patches`` to the same 1.0 routed database, with a
comparison that drives the changed conditions anew and a layout stage that
repairs the new logic before it is routed. The final netlist is proved
equal to the patched RTL, and the layout routes clean with no electrical
miss, but setup at SS still misses by 15.9 ps and the change exceeds three
of the bounds set before ECO 1. Release 1.1 is therefore not signed off.

Cause and fix
-------------

A changed acceptance or select condition reaches every bit behind it.
``scripts/eco_diff.py`` now looks for database nets that a patched net can
drive anew (*Functional ECO*, section How the change is made): a net that
alone gives every pin behind it its new function, a twin that differs only
on the solver's patterns, or the closest net near pins still wrong. All
pins behind those nets are proved in one miter with each net taking its
patched function. On the tables of ECO 1::

    eco_diff: 72 database nets to drive anew (4 alone, 30 by twins, 38 nearest) leave 6 of 4709 changed pins wrong in simulation
    eco_diff: the nets driven anew mend 4594 changed pins by proof, and 0 other pins behind them fail
    eco_diff: 1660 cells copied or added as gates, 44 registers added, 8 removed, 0 gates, 72 nets driven anew, 115 pins re-pointed

The data FIFO's write condition, for example, is one net driven anew where
ECO 1 copied 2,560 muxes. Patterns in which register bits of one index hold
equal values, and 65,536 wider random patterns, let the copies reuse the
tracker's tag and address compares, which random patterns never make true.
Without them the home-error count alone copied 2,584 cells of compare logic.

The copies come from a synthesis that never saw their places, and the
routed repair of release 1.0 may not size a locked cell, so it left setup
at -153.8 ps on the first layout of this change. The change stage now
repairs setup on the new logic before routing, with every released cell
and scan net marked do-not-touch, and then swaps kept cells of the worst
paths to a faster threshold of the same footprint. An ECO routed repair
(``flow/eco_repair.tcl``) replaces that of release 1.0: it changes no
released cell and pads no end that already meets hold, where the 1.0
repair added about 650 hold buffers to ends that met hold by less than
2 ps.

Runs
----

All runs used the database that ``make layout`` rebuilt in the working
build, whose DEF equals that of the 1.0 release build byte for byte. The
attempts below differ only in the layout stages. The last one is commit
0fd06a3 with the comparison of commit 0315117.

==========================================  ============  ==============  ========  =======================
Layout stages                               Setup SS      Cells added,    Resized   Result
                                            (flow, ps)    removed
==========================================  ============  ==============  ========  =======================
ECO 1, copies, 1.0 routed repair            -268.8        21,416, 10,978  0         1,831 router violations
redriven change, 1.0 routed repair          -72.0         2,336, 443      0         route clean
(1.0 repair held every cell, no pre-route
repair)
same, pre-route repair of new logic,        -19.3         3,529, 443      41        route clean
more area per period, 1.0 repair
same, 90 kept threshold swaps, ECO repair   -29.2         2,649, 443      90        route clean
same, 400 kept threshold swaps              -19.2         2,641, 443      267       route clean,
                                                                                    not equivalent
re-pointed pins restored (final)            -15.9         3,201, 878      368       route clean,
                                                                                    equivalent
==========================================  ============  ==============  ========  =======================

The runs before the last wrote a change list without its re-pointed pins,
a fault of the comparison script that a report line had moved out of its
loop. The equivalence check of the fifth run found it (``NOT-EQUIVALENT``
at reg_rdata), a simulation of the change list on the database showed 22
register inputs differing, and commit 0315117 mends it. The figures of
those runs stand for the layout method only, and their cell counts lack
the copies of the 115 re-pointed pins.

Final database, against the bounds set before ECO 1::

    cells added       3201 (1227 buffer, 1930 logic, 44 sequential)
    cells removed     878 (3 buffer, 867 logic, 8 sequential)
    cells moved       0
    cells resized     368
    nets rerouted      5498
    Pass 1 left 0 violations
    Chains traced: 32 chains, 17143 scan flops
    corner SS setup_wns -15.88 setup_tns -346.07 hold_wns 24.65 hold_tns 0.00
    corner FF setup_wns 189.60 setup_tns 0.00 hold_wns 3.43 hold_tns 0.00
    router_violations 0
    unrouted_nets 0

=================================  ============  ============  ============
Figure                             Bound         ECO 1         ECO 2
=================================  ============  ============  ============
cells added (with repair)          2,540         21,416        3,201
cells removed                      1,510         10,978        878
kept cells moved                   0             0             0
kept cells resized                 100           0             368
nets rerouted by the change        5,000         27,881        5,498
router violations, unrouted nets   0             1,831, 0      0, 0
setup WNS at SS (flow)             0             -268.8 ps     -15.9 ps
hold WNS at SS and FF (flow)       0             +26.1, +3.0   +24.7, +3.4
equivalence with the patched RTL   pass          pass (18 s)   pass (21 s)
=================================  ============  ============  ============

What limits it
--------------

The worst paths start at the snoop resolver's accept registers and end at
its slot states and the tracker's copy-back credits. They pass kept logic
for about 500 ps, then the copied or redriven logic, and in some cases kept
logic again. Every cell on the worst path is at the fastest threshold
after the swaps, and the released cells may not be resized or moved, so
neither repair has a move left. In the whole 1.0 flow the same RTL meets
setup by 35 ps (runs/eco1.rst), because synthesis and placement shape those
paths together. Closing the ECO would take copies that start at the
registers instead of reusing late kept nets, at the cost of more cells, or
kept cells sized and moved, beyond the bounds of the ECO.

Three attempts at the ECO's timing (ECO 1, the redriven change with the
1.0 repair, and the redriven change with the repair of the new logic and
threshold swaps) have missed, so the setup target stays open with its best
figure, -15.9 ps, and release 1.1 goes on from this database.

Sign-off
--------

``signoff run signoff/vervain_ra_eco1.toml`` with every check ran on this
database at commit 0fd06a3, pinned to eight cores, in 80 minutes::

    FAIL  slack        58 of 63 items passed
            fail hold/func/FF: -0.00047 ns (at least 0), u_agent_core/u_copyback_buffer/pair_line[5]$_DFFE_PP_/QN to u_agent_core/u_copyback_buffer/g_macro[6].u_line/u_macro/addr_in[5]; 1 of 35699 endpoints miss
            fail setup/func/SS: -0.001514 ns (at least 0), u_agent_core/u_snoop_resolver/accept_entry[6][2]$_DFFE_PP_/QN to u_agent_core/u_snoop_resolver/slot_state[0][3]$_SDFF_PP0_/D; 4 of 35731 endpoints miss
    FAIL  goals        17 of 21 items passed
            fail cells_resized: 368 (at most 100)
            fail cells_added: 3201 (at most 2540)
            fail nets_rerouted: 8939 (at most 5000)
    SIGNOFF FAIL vervain_ra-eco1 (not signed off): 26 passed; failed: routing, slack, electrical, goals, record

Routing and electrical failed only on their open-list rows of ECO 1, which
this layout no longer fails, and goals on the row cells_removed, which it
now meets (878 against 1,510). The rows are updated. The record failed
because runs/signoff.csv has no row of this configuration, which a run with
``--record`` writes. Every other check passed: frozen (ports, pins, pin
order, outline, clock tree), equiv, rtl, lvs, drc (59 of 294 windows), ir
(1.34% on VDD), power (163.3 mW), bench (keep_full included), coverage
(99.1% lines, 96.9% branches), mutants, gatesim, crossings and the
constraint audits. The goals check counts 8,939 rerouted nets, where the
change stage reports 5,498, because it also counts the nets of the routed
repair and the final stage. Hold at that SRAM pin is +3.43 ps in the flow's
timing, which pads nothing that meets hold there.

The project's own checks on the ECO passed: ``make eco-layout-check``
(setup at SS listed), ``eco-equivalence-check`` (21 s), ``eco-clock-check``,
``eco-cell-check`` (SLVT 8.6%, utilization 71.9%), ``eco-netlist-sims``
(scan shift, OCC capture, reset), ``eco-handoff-views`` and
``eco-views-check``.

Reproducibility
---------------

The comparison visited sets of net names, whose order follows Python's
string hash, which changes from process to process. The database above
therefore cannot be rebuilt exactly. A clean CI dry run of commit 13c6421
(all 24 steps passed in 26 minutes, empty HOME) chose 68 nets to drive
anew and gave flow setup at SS of -4.2 ps, 3,195 cells added and 25 kept
cells resized. Commit 4386dfc fixes the hash, and two runs then wrote the
same change list. ``make eco-layout`` at that commit gives::

    corner SS setup_wns -29.28 setup_tns -9452.12 hold_wns 24.48 hold_tns 0.00
    corner FF setup_wns 190.15 setup_tns 0.00 hold_wns 3.54 hold_tns 0.00
    router_violations 0
    unrouted_nets 0
    cells added       3720 (1653 buffer, 2023 logic, 44 sequential)
    cells removed     878 (3 buffer, 867 logic, 8 sequential)
    cells moved       0
    cells resized     206

``make eco-layout-check`` and ``make eco-equivalence-check`` pass on this
rebuilt database (equivalence in 20 s); no sign-off run has judged it. The spread of the three variants
(-4.2 to -29.3 ps in the flow) shows that the choice of nets to drive
anew sets the timing, which the searches do not weigh.

Not run
-------

The clean-checkout ``make signoff`` with ``--record`` and the release runs
were not run on ECO 2. A hold buffer at the SRAM pin was not tried, since
any change of the database would have needed the whole run again. The
unit and bench checks of the patched copy do not depend on the layout and
were not rerun.
