The bench at two speed grades
=============================

The part gets a second speed grade, agent_clk at 0.868 ns and link_clk at 0.651 ns (1.152 GHz and 1.536 GHz), in the same 4:3 ratio as the 0.952 ns and 0.714 ns of release 1.2. The testbench took only the agent period from the run and kept the link at 0.714 ns, so it could not judge the faster grade. Both benches and the netlist simulations now take both periods from the run, and the bench stops on a pair that it cannot judge. Nothing in rtl/, constraints/ or flow/ changed, and the RTL and the layout of release 1.2 stand as they are.

Check counts
------------

To show that the change leaves what the bench checks at the slower grade alone, commit 10f9ef5 first made every run print the number of checks that it makes (tb/README.rst, section Running the bench), with the link still fixed. The runs of that commit at 0.952 ns give the "before" counts and ``+trace`` logs. Commit bf6145f then took the link period from ``+link_period_ns``, derived the figures that stand for cycles from the periods and added the check of the pair. Its runs at 0.952/0.714 made the same number of checks, and each ``+trace`` log equals the one before line for line, apart from the simulator's closing lines (the source line of ``$finish`` and the run time). The same holds without ``+link_period_ns``, where the link runs at its default of 0.714 ns. At the faster grade the counts are higher, because the 40 ns resets, the 10 ns clocks and the scan pulses last more agent and link cycles there, so the monitors judge more edges.

The counts come from ``tests/run_bench.sh`` at commit 10f9ef5 (before) and from ``make bench-grades`` at commit dc55c15 (after, both grades, on a clean build). ``make bench-grades`` at commit 9451cb5, whose benches compile without optimization, gave the same counts, and the ``+trace`` logs of its benches equal those of commit bf6145f at both grades. The trace logs come from each built bench, run once for each line of ``tb/runs.txt``, ``tb/test_runs.txt`` and ``tb/open_runs.txt`` as ``build/tb/obj/bench +verilator+seed+1 PLUSARGS +period_ns=0.952 +trace`` (with ``+link_period_ns=0.714`` added for the bench of commit bf6145f, and once more without it), and alike for the test-mode bench.

=========================================================  =======  ===========  ===========
Run                                                        Before   0.952/0.714  0.868/0.651
=========================================================  =======  ===========  ===========
workload                                                   89,072   89,072       89,348
latency, park_full                                         19,761   19,761       20,104
snoop_sweep                                                52,598   52,598       52,994
snoop_read, kept_in_transmit, kept_snoop                   67,859   67,859       68,828
rx_queue, transmit_full                                    55,342   55,342       55,980
reset (+verilator+rand+reset+2)                            53,634   53,634       55,508
reset_sweep, old_snoops, keep_reset, keep_ack_slots        109,781  109,781      112,511
registers, counter_clear, keep_agent_reset, test_clocks    186,641  186,641      200,817
home_errors, keep_full, keep_slots, keep_ack_dropped       69,506   69,506       73,456
credits, read_after_copyback, keep_mixed                   103,583  103,583      104,676
random (seed 1)                                            65,116   65,116       67,375
random (seed 5, stalls)                                    62,387   62,387       63,409
scan (test-mode bench)                                     659      659          659
keep_starved (open run, fails)                             27,696   27,696       27,709
=========================================================  =======  ===========  ===========

Figures at both grades
----------------------

Every run of ``tb/runs.txt`` and ``tb/test_runs.txt`` passed at both grades on the RTL of release 1.2 (``make bench-grades`` at commits dc55c15 and 9451cb5, 13 passed, 0 failed at each). The open run keep_starved failed at both, as signoff/pending lists, with the same error: its wait for every snoop to be answered ran out after 3,000 agent cycles (at 3,117 ns and at 2,853 ns).

======================================================  ===================  ===================
Figure                                                  0.952 and 0.714 ns   0.868 and 0.651 ns
======================================================  ===================  ===================
tx_line_cycles, rx_line_cycles (at most 2.0)            2.0000, 2.0000       2.0000, 2.0000
copyback_latency_cycles, snoop_latency_cycles (5)       3, 2                 3, 2
read return and snoop return the workload measured      12,871 and 7,159 ps  11,727 and 6,519 ps
read round trip in the window, mean and most            46.0, 46             46.0, 46
copy-back round trip in the window, mean and most       44.2, 45.0           44.2, 45.0
slots back after a burst of 32 acknowledgements (26)    18 agent cycles      19 agent cycles
copy-back taken after an entry is freed, tracker full   17 agent cycles      17 agent cycles
shift pulses to reg_ack and to SessionStart             3 and 3              3 and 3
======================================================  ===================  ===================

The read return is 13.5 agent cycles and the snoop return 7.5 at each grade. The figures come from the ``+trace`` runs above, whose counts and verdicts equal those of ``make bench-grades``.

Pairs that the bench refuses
----------------------------

``make bench-grades-bad`` runs the workload and the test-mode run at two pairs, and must see both runs fail with the reason. The step passed at commits dc55c15 and 9451cb5:

==============  ========================================================================================
Pair (ns)       First error of each run
==============  ========================================================================================
0.952, 0.700    bench: the link period of 700 ps is not three quarters of the agent period of 952 ps,
                so the clocks are not 4:3
0.800, 0.600    bench: with the link clock 100 ps late, a rising link edge meets an agent edge 400 ps
                into every 2400 ps pattern of the clocks (agent 800 ps, link 600 ps)
==============  ========================================================================================

Each run then prints ``CHECKS 0`` and ``BENCH FAIL``. The OCC netlist run stopped at once on 0.952/0.700 (``agent_clk 952 ps and link_clk 700 ps are not 4:3``), and the reset run on an agent period of 1 ps.

Netlist simulations
-------------------

The eight netlist runs passed at both grades on copies of the routed netlist, database, parasitics and chain list of the release 1.2 clean-clone build, and the six bad netlists each failed their check at both grades. tests/netlist/README.rst, section Release 1.2 at both speed grades, has the figures. At the faster grade the OCC load-capture-unload run pulses OCC A at 0.868 ns and OCC B at 0.651 ns, the first pulse 11.2 to 11.8 ns after the scan_en fall, and compares every one of the 143,104 unload bits with none unknown.

The sign-off command's bench and gate simulation
------------------------------------------------

The sign-off command gives every run the first clock's period as ``+period_ns`` and nothing else, so its own runs keep the link at 0.714 ns. ``make gatesim-grade2`` writes a copy of the design description with agent_clk at 0.868 ns, link_clk at 0.651 ns and ``+link_period_ns=0.651`` on every run (``scripts/speed_grade.py``), and runs the command's bench and gatesim checks with it. At commit c03cdd3, on the synthesized and routed netlists of the release 1.2 clean-clone build (``make gatesim-grade2 FLOW_DIR=`` that build's flow folder, six CPUs), it gave::

    PASS  bench        18 of 18 items passed, 107 s
    PASS  gatesim      24 of 24 items passed, 276 s
    figures: bench_tx_line_cycles=2 bench_rx_line_cycles=2 bench_copyback_latency_cycles=3 bench_snoop_latency_cycles=2

The bench check found both periods applied (``clock/agent_clk``: "the runs applied 0.868 ns", ``clock/link_clk``: "the runs applied 0.651 ns"), and each of the twelve runs passed on both netlists from three random starts and from all ones. The workload run on the routed netlist made 89,348 checks, as on the RTL.

CI steps
--------

On CPUs 0 to 5 with ``CHECK_JOBS=4``, from a build folder without the benches, ``make bench-grades`` took 759 s at commit dc55c15, nearly all of it the build of the two benches at -O1, where the main bench's largest generated file compiled for about 11 minutes. Commit 9451cb5 compiles them without optimization, and the same step took 104 s, with every run of one grade taking 12 s together instead of 3 s. ``make bench-grades-bad`` took 1 s on that build at both commits. The function lane of ``make ci`` took about 400 s before (unit tests 24 s, sign-off function checks 375 s, reStructuredText checks 2 s, in the dry run of commit 86af462), so it now takes about 510 s, less than the 614 s of the whole dry run, which the layout lane and the checks after it set. The whole of ``make ci`` was not run.

Mutant 10
---------

Mutant 10 of the release 1.2 draw holds the read enable of register file 1 of the read-data buffer high with scan_en low, and no run of either bench fails with it. It breaks only the register files' word rule, that a read of a word must not overlap link receive's write of it. A module bound to each register file checks that rule (*Vervain-RA top-level testbench*, section Register file word check), but the sign-off command's design check refuses a ``bind`` in the design's bench, so the check runs as a project step. A proof by k-induction shows that the mutant changes no output of the block (*Proof of mutant 10*). All of these ran at commit c37fd08 or later, on six cores:

================================  =========================================================================
Command                           Result
================================  =========================================================================
``make regfile-check``            13 runs pass at each grade, check counts as without the check (26 s)
``make regfile-check-bad``        both random runs fail on the copy of mutant 10 with the check's message,
                                  for example ``word 3 written on the wclk edge at 1093.591 ns inside the
                                  cycle of its read on the rclk edge at 1093.372 ns`` (74 s)
``make mutant10-proof``           structure check passes, ``successful proof by k-induction``, depth 3
                                  (73 s and 78 s)
``make mutant10-proof-bad``       the proof fails on a read return that pushes each beat a cycle late
                                  (assertion fails at step 8), and the cone check on a data bit in
                                  beat_last (691 output bits instead of 64) (64 s and 66 s)
================================  =========================================================================

The sign-off command reads none of these. In the whole run below its mutants check still reports::

    note: survivor 10 (all): rtl/ra_regfile_128x64.sv:26: u_read_buffer.g_macro[1].u_regfile.read_enable stuck at 1 in 'read_enable && !scan_en', ...
    all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
    note: all: 93.3% by the design's own bench alone, which is what binds at a release
    control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

Whole sign-off with the bench of both grades
--------------------------------------------

``make signoff`` in a clean clone of commit 62a7966, with build/ linked to an empty cache folder (layout on eight threads, sign-off on CPUs 6 to 14 with eight jobs), rebuilt the layout of release 1.2, with a final DEF equal byte for byte to that of the release 1.2 clean-clone build, and gave::

    PASS  bench        18 of 18 items passed, 580 s
    PASS  gatesim      24 of 24 items passed, 1003 s
    PASS  faults       2 of 2 items passed, 116 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS vervain_ra: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Setup at SS is +13.6 ps, hold +5.8 ps, IR drop 1.62% and coverage 99.3% of lines and 97.7% of branches, as in release 1.2, and every figure of the record matched runs/signoff.csv. The project's own checks that the target runs all passed, the hand-off abstract with 0 differences from the 1.0 pin table.

Not run, and open
-----------------

* Static timing at 0.868/0.651. The release 1.2 layout was closed at 0.952/0.714 alone, and the timed netlist runs of the faster grade are not a timing check.
* At 0.868/0.651 the nearest link and agent edges are 9 ps apart, against 19 ps at 0.952/0.714. Every simulation of the bench has zero delay, so this does not matter there.
