Mutants and coverage of release 1.2
===================================

The sign-off command's function checks ran on the RTL of release 1.2, the merge commit fe42cec, with the bench of commit 66558a3::

    taskset -c 10-11 signoff run signoff/vervain_ra.toml --only bench,coverage,mutants --out build/function -j 2

The bench passed 18 of 18 items (the twelve runs, dut, four clocks and the reset) and coverage passed. The mutants check passed its two items, 29 of 30 over all modules and 20 of 20 in control logic, but the check's own notes gave the figures that bind at a release, where the test-mode bench does not count::

    note: all: 83.3% by the design's own bench alone, which is what binds at a release
    note: survivor 10 (all): rtl/ra_regfile_128x64.sv:26: u_read_buffer.g_macro[1].u_regfile.read_enable stuck at 1 in 'read_enable && !scan_en', in the logic of u_read_buffer.g_macro[1].u_regfile.read_data
    note: control: 100.0% by the design's own bench alone, which is what binds at a release

The release bar over all modules is 85%, 26 of 30, so the design's own bench missed it by one mutant. The RTL changes of release 1.2 added expressions to the draw (the scan_en gates of the SRAM enables), which moved it from the draw of release 1.1, where the own bench caught 26.

The misses
----------

==========  ==========================================================  ==============================
Mutant      Change                                                      Caught by
==========  ==========================================================  ==============================
10          a read-data register file's read enable held high           neither bench
13          first stage of the link OCC's scan_en synchronizer          test-mode bench only
            inverted
20          reset of the register port's link-side request              test-mode bench only
            synchronizer inverted
21          link OCC passes scan_clk whenever test_mode is high         test-mode bench only
24          cfg_clk gate of the register-port clock switch held open    test-mode bench only
==========  ==========================================================  ==============================

Every run of the design's own bench, rerun by hand from the check's mutated build with each of these five mutants on, passed.

Mutant 10 makes one of the eight register files of the read-data buffer read in every cycle with scan_en low. The read return issues a read of a beat and takes ``buffer_data`` only in the next cycle (``in_flight``), and the fabric port loads fab_rdat_data only with a beat that it takes, so a read whose data no stage takes reaches no output. This comes from reading the RTL. It was not proved, and the check did not set the mutant aside, although its rule covers reads that no output uses.

The other four act only with test_mode high, which the design's own bench held low. The new run test_clocks of that bench (chained after keep_agent_reset in ``tb/runs.txt``) enters test mode under reset, checks that the register port waits for scan_clk while cfg_clk runs, counts the link domain's edges to SessionStart in shift, and then places a capture one edge before it, so that a capture pulse too many or too few, or a scan_clk pulse taken in capture, moves SessionStart. Hand-made copies of mutants 24, 21 and 13 (the last applied to every three-stage OCC synchronizer) each fail the run in the simulator of ``tools/``, and the unchanged RTL passes there.

Results
-------

The same command with ``--out build/function2`` on the bench with test_clocks passed the bench (18 of 18 items), coverage and mutants. test_clocks caught mutants 13, 21 and 24. Mutant 20 is still caught by the test-mode bench alone, and mutant 10 survives::

    note: all: 93.3% by the design's own bench alone, which is what binds at a release
    note: control: 100.0% by the design's own bench alone, which is what binds at a release

==================================  ==============================  ==============================
Figure                              Bench of commit 66558a3         With test_clocks
==================================  ==============================  ==============================
bench items                         18 of 18                        18 of 18
lines, all benches                  99.3% (1,602 of 1,613)          99.3% (1,602 of 1,613)
branches, all benches               97.7% (639 of 654)              97.7% (639 of 654)
lines, own bench                    98.9%                           99.3%
branches, own bench                 96.9%                           97.6%
mutants, all benches                29 of 30                        29 of 30
control mutants, all benches        20 of 20                        20 of 20
mutants, own bench                  25 of 30 (83.3%), under 85%     28 of 30 (93.3%)
control mutants, own bench          20 of 20                        20 of 20
check time (bench, coverage,        405 s, 407 s, 704 s             482 s, 484 s, 738 s
mutants)
==================================  ==============================  ==============================

Mutant 16 (over all modules) and mutant 105 (control) were proved equivalent and mutant 22 was set aside by the check's rule, and each was redrawn. The second run shared the two cores with the protocol models, so its times are longer. No run was made with ``--release``, which would also judge the checks that these runs left out.

Not checked
-----------

Mutant 10 stays a survivor, and no test was written for it, since by the reading above no output shows it. test_clocks checks the clocks only through lnk_tx and the register port, and the agent domain's capture pulses only through the unchanged tests of the test-mode bench.
