Release candidate
=================

The release candidate is the layout of commit 40e15b0 (RTL of commit 22ddb5e, flow of commit a4eaa66), which commit b546de4 also builds. It was judged from a clean clone in three steps, and its release run at commit fa32bf2 gives SIGNOFF PASS with the release bars.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Outcome
   * - ``make signoff SIGNOFF_FLAGS="--release --record"`` (commit 40e15b0)
     - Layout to GDS, then ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``. The project's own checks that follow all passed.
   * - ``signoff run signoff/vervain_ra.toml -D flow=build/flow -j 4 --record`` on that layout
     - SIGNOFF PASS, 29 checks passed and 5 not applicable, in 89 minutes. It wrote runs/signoff.csv (commit fa32bf2).
   * - ``make release`` on that layout (commit fa32bf2)
     - SIGNOFF PASS with the release bars, 30 checks passed (record 20 of 20 figures within 2% of runs/signoff.csv) and 4 not applicable, in 93 minutes at five jobs. This is release 1.0.

A release run compares its figures with runs/signoff.csv and refuses to write it, so the record now comes from a whole run of its own. ``make signoff SIGNOFF_FLAGS=--record`` does that, and ``make release`` judges the same layout with the release bars afterwards.

Whole run with the record
-------------------------

The report's summary::

    PASS  slack        63 of 63 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 59 of the die's 294 windows; --seed draws others
    PASS  sdc          32 of 32 items passed, 5335 s
    PASS  goals        7 of 7 items passed
    PASS  faults       2 of 2 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: bench_tx_line_cycles=2 bench_rx_line_cycles=2 bench_copyback_latency_cycles=3
    bench_snoop_latency_cycles=2 synth_cells=72546 die_area_um2=29115 core_area_um2=27338
    cell_area_um2=12733 wire_length_um=7.3332e+05 power_mw=162.95 period_ns=0.952
    setup_slack_ns=0.057386 hold_slack_ns=0.00352 timed_endpoints=1.2641e+05 exceptions=50
    excepted_endpoints=3902 max_delays_ns=16.666 die_aspect=1.5
    SIGNOFF PASS vervain_ra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every figure equals that of the whole run on the layout of commit b546de4 (runs/second_full_pass.rst). Not applicable: frozen (no ECO), antenna (the kit has no antenna rules), rebuilt (no committed view), levels (one level) and record (written).

The project's own checks in the same clone: layout gate 6 items, 0 failed; equivalence of the final netlist with the RTL proved in 15 s; clock insertion and skew pass in every mode at SS and FF (worst insertion 290.3 ps and scan_clk skew over the three trees 44.8 ps, both in shift at SS); SLVT share 6.2%; the eight netlist runs pass; the hand-off views' read-back passes 19 of 19 items.

Release run
-----------

The report's last lines::

    PASS  mutants      2 of 2 items passed, 1802 s
    PASS  sdc          32 of 32 items passed, 5414 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       2 of 2 items passed, 156 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS vervain_ra: 30 passed; not applicable: frozen, antenna, rebuilt, levels

At a release the test-mode bench does not count for mutants and coverage. The design's own bench caught 26 of 30 mutants over all modules and 14 of 20 in control logic, and reached 98.6% of lines and 96.0% of branches, which meets each bar.

Open and weak points
--------------------

* Bench test keep_full hangs on this RTL and stays out of the sign-off command's run list (tb/open_runs.txt, signoff/pending row bench_keep_full, runs/snoop_parking.rst).
* Six control-logic mutants survived this run (90, 92, 95, 98, 104 and 107), within the bar of 14 of 20. Commit 2a4c376 adds tests that catch 92, 95, 104 and 107 (18 of 20 by ``--only design,bench,coverage,mutants``); 90 and 98 still survive.
* In the OCC capture runs on this layout, 2,128 unloaded bits on the OCC A chains 0 to 8 and 13 are unknown in the four-state simulation, so the comparison of the scan_in-toggled capture with the held one does not see those bits. The earlier layout of the same bench had none. The cause is not yet known.
* Timing and power rest on typical-only SRAM views, and the SRAMs have no layout in the GDS.
