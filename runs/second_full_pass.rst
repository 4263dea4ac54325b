Second full pass
================

The whole sign-off command ran three times on the frozen outline in this round, each time from a clean clone with ``make signoff`` (layout to GDS at eight threads on CPUs 0-7, then ``signoff run signoff/vervain_ra.toml -D flow=build/flow -j 4``).

Runs
----

==============================  =========================  ==================================================
Layout of commit                Ended                      Outcome
==============================  =========================  ==================================================
646c29d (RTL e2832e0)           stopped after 2 minutes    rtl, structure, crossings and equiv could not read
                                                           the layout's Verilog
a4eaa66 (RTL e2832e0)           stopped after 27 minutes   every check that reported passed, apart from the
                                                           rtl check's stale open-item row; stopped because the
                                                           RTL changed (commit 22ddb5e)
b546de4 (RTL 22ddb5e)           whole run, 90 minutes      SIGNOFF FAIL: design, gatesim, drc, record
==============================  =========================  ==================================================

The first run stopped at once::

    ERROR rtl          0 of 1 items passed, 30 s
            error run: yosys exited with 1: .../layout/final.v:97202: ERROR: Cannot add cell
            `\lnk_rx_flit_0_delay_0' because a signal with the same name was already created

Each delay cell after a scan_in or lnk_rx_flit port had an instance and an output net of one name. Commit a4eaa66 names the nets PORT_delayed_N. The layout was otherwise unchanged, and the flow's own netlist checks had not seen the clash because they read the flow's own Verilog.

On the layout of commit a4eaa66 the rtl check's register comparison passed, the order-queue fault of the first full pass being gone, and the check failed only on its open-item row. The run was stopped when the snoop resolver changed (runs/snoop_parking.rst).

The whole run on the layout of commit b546de4 reported every check. Its four misses were all in the project's files, none in the layout:

* design: ``bench/runs: 13 runs (at most 12)``. The two new bench tests had each been given a run of their own. Commit 3aaa2e3 chains them onto the latency and reset_sweep runs, which keeps every test and makes twelve runs.
* gatesim and drc: ``nothing fails under the pending row``. Every gate-level run passes on the synthesized and the final netlist, and the deck finds no marker outside the classes that stock blocks break, so commit f26a372 removes both rows.
* record: ``runs/signoff.csv has no row for vervain_ra``. A whole run with ``--record`` writes it (see the release record).

Figures
-------

=============================  =========================  ======================================
Item                           First full pass (594b4aa)  Layout of commit b546de4
=============================  =========================  ======================================
setup slack, worst mode        passes                     +57.4 ps (func and capture, SS)
hold slack, worst mode         -15.2 ps (shift, FF)       +3.5 ps (shift, FF)
router markers (routing)       24                         0 (5 of 5 items)
lvs                            one short                  7 of 7
drc markers judged             10                         0 (50,233 in stock classes)
rtl                            480 registers differ       6 of 6
gatesim                        0 of 24                    every run passes (26 of 27 items,
                                                          the miss being the stale row)
mutants, all and control       25 of 30                   30 of 30, 14 of 20 (26 of 30 and 14
                                                          of 20 by the design's own bench)
coverage, lines and branches   passes                     98.9% and 96.3%
static IR drop, VDD and VSS    passes                     1.34% and 1.40% (9.4 and 9.8 mV)
power, workload at TT          not read                   163 mW
sdc, constrained, exceptions,  not reported               32, 26, 3 and 27 items pass
clocks                                                    (50 exceptions over 3,902 endpoints)
goals                          not reported               7 of 7, die 29,115 um2, aspect 1.50
faults                         not reported               2 of 2
placed cells, cell area        84,979                     83,778, 12,733 um2, utilization 71.0%
=============================  =========================  ======================================

The constraint checks (sdc, constrained, exceptions, clocks) reported last, 90 minutes into the run, after about 70 minutes of auditing with one mode on each of three cores. That is why the first full pass had not reported them when its record was written. Timing and power rest on typical-only SRAM views and are estimates. The deck ran on 59 of the die's 294 windows, which the command draws.
