Unknown bits in the OCC capture runs
====================================

In every OCC capture run of the netlist simulations on the layout of commit 40e15b0, the release candidate, 2,128 of the 142,848 unloaded scan_out bits were unknown, in the run with scan_in held and in the run with scan_in toggled alike. They lay on chains 0 to 8 and 13 of OCC A. An unknown bit compares equal only to an unknown bit, so the comparison of the two runs, which is the testbench assertion for the hold false path from scan_in in capture mode, could not see those bits. The first run of the comparison, at commit 202ce84 on an earlier layout, had none.

The scripts did not cause the difference. Between commits 202ce84 and 40e15b0 they differ only in the bad set (``git diff 202ce84 40e15b0 -- scripts tests/cases``), and the run was repeated with the scripts of release 1.0 (commit 27a3809) on copies of the release netlist and chain list::

    taskset -c 14 scripts/occ_capture.sh vervain_ra.v chains.tsv OUT
    unload: 4464 samples of scan_out recorded, 2128 bits unknown
    unload: 4464 samples of scan_out compared with the held run, 0 differ, 2128 bits unknown; 128 scan_in words in capture
    occ_capture: PASS

Trace
-----

Each sample of the unload shows one flop per chain, the flop at position N-1-S of a chain of N flops before shift S. The 2,128 bits map to the same 266 flops in each of the 8 captures, because scan_in is held at 0 through every load and unload, so each capture starts from the same state.

=========================================  =====  ======
Flops                                      Count  Chains
=========================================  =====  ======
``u_data_fifo/storage[5][319:64]``           256  0 to 8
``u_agent_core/u_read_return/a_tid[9:0]``     10  13
=========================================  =====  ======

These are the data part of entry 5 of the transmit data FIFO and the transaction ID that stage A of the read return takes from the tracker. The same run with a few probes added (an include beside the testbench, not kept) printed the state at the two OCC A pulses of capture 0, 13.132 and 14.084 ns after the scan_en fall at 5,850 ns::

    5863.132 ns pair_state=010 a_valid=1 a_first=1 a_tid_valid=0 a_bank=0 write_pointer=1101
    5863.132 ns word0 ce1 we0 addr 15 memx 64   line0 ce1 we0 addr 111 memx 64
    5864.084 ns pair_state=011 a_valid=1 a_first=0 a_tid_valid=0 a_bank=0 write_pointer=1101

With scan_in held, the chain order of this layout loads a state in which the copy-back buffer is in PAIR_FWD1 with a buffer pair waiting, and stage A holds a read in its first cycle. The first capture pulse therefore starts two SRAM reads: copy-back SRAMs 0 to 3 at line 111 for the buffer pair, and tracker word SRAM 0 at address 15 for stage A. The second pulse takes their read data. PAIR_BUF0 pushes the flit ``{group_read[0], pair_header}`` into FIFO entry 5, so bits 64 to 319 of that entry become unknown and the header stays known, and stage A loads a_tid from the word.

Both words are unknown because no part of the sequence writes them with a known value. The SRAMs are not on the chains, and their memories start unknown. During the first load the chains fill from an unknown state, so the SRAM enables, write enables and addresses are unknown at most shift edges, and the model of each SRAM spoils every word after a write to an unknown address. Of the 558 shifts of the first load, 210 to 403 gave such a write at each of the four SRAMs that were traced. The SRAMs also stay enabled through every shift, where the shifting state writes them. On silicon the words hold their power-up content or whatever the shifts wrote, which a tester cannot know either.

The layout of commit 202ce84 stitches the chains in another order, so the same held scan_in loads another state. There the copy-back buffer is in PAIR_CB1 and stage A is empty at the first pulse, and its reads start only at the second pulse, whose data no capture takes. The unknowns depend on the pattern, not on the scripts.

Cause
-----

The source is in the design: in capture a scan flop can take the read data of an SRAM word whose content no pattern sets, and a tester would see that unknown. The simulation's start state does not make them. The load itself writes the SRAMs at addresses that depend on the state it shifts out, so no start state that a tester sets makes the words known.

Fix
---

The OCC run now runs the sequence three times (commit f274a65):

1. scan_in held, the SRAMs as the sequence leaves them. Its unknown unload bits are listed with their capture, shift, chain, position and flop in ``unknown_bits.tsv`` of the run's folder, and counted by register.
2. scan_in held, with every word and read port of the 18 SRAMs set to a known value just before each capture. It must unload no unknown bit, and must agree with the first run on every bit that the first run knows. A bit that stays unknown here has a source other than an SRAM and fails the run.
3. scan_in toggled, with the SRAM words set as in the second run. It must unload exactly what the second run did.

The first run thus gives the bits that a tester must mask and why, and the comparison sees all 142,848 bits. Setting the words is a device of the simulation and no state that a tester sets.

The RTL is unchanged. Where the unknowns are not to reach the scan flops at all, ``eco/patches/15_capture_x.patch`` (commit 274a2b7, kept since commit 4ec2f5e as ``eco/proposed/capture_x.patch`` and not applied) holds the read data of the copy-back SRAMs, the tracker's word SRAMs and the read-data buffer at zero while test_mode is high. It passes test_mode from the top into the agent core, the tracker and the copy-back buffer. With test_mode low it changes nothing. Masking at the tester is recommended instead, because the SRAM read paths cannot be tested either way, while the patch adds gates on the read data of 18 SRAMs, on agent_clk paths of the released layout, and takes a port through modules that the ECO's functional change also edits.

Results
-------

The before column is the run of ``scripts/occ_capture.sh`` at commit 27a3809, and the after column the whole set at commit 6339136 (the run of commit f274a65 with one more bad input)::

    FLOW_DIR=/var/cache/vervain/release_build/flow SIMS_DIR=OUT taskset -c 14 scripts/netlist_sims.sh

Both ran on copies of the final netlist, database, parasitics and chain list of the layout of commit 40e15b0.

==============================  ========================  ==================================
Figure, zero-delay OCC run      Before (commit 27a3809)   After (commit 6339136)
==============================  ========================  ==================================
unloaded bits                   142,848                   142,848
unknown, held run               2,128 in 266 flops        2,128 in 266 flops, listed
unknown, held run, SRAMs set    not run                   0
unknown, toggled run            2,128                     0
bits the comparison sees        140,720                   142,848
toggled run against held run    0 differ                  0 differ
result                          pass                      pass
==============================  ========================  ==================================

The zero-delay run's own lines::

    unload_unknowns: 2128 of 142848 unloaded bits unknown with the SRAMs as the sequence leaves them, in 266 flops, ...
    unload_unknowns:   256 flops u_data_fifo/storage[*][*]
    unload_unknowns:   10 flops u_agent_core/u_read_return/a_tid[*]
    unload_unknowns: PASS, all 142848 bits known with every SRAM word set
    unload: 4464 samples of scan_out compared with the held run, 0 differ, 0 bits unknown; 128 scan_in words in capture
    occ_capture: PASS

All eight runs of the set passed. The SS and FF OCC runs gave the same 2,128 unknown bits in the same flops (the three lists are identical), none with the SRAM words set, and 0 of 142,848 bits differing. Their timing-check rows were 2 in each of the three SS runs and 5 in each of the three FF runs, the counts of release 1.0. CPU 14 was shared with other runs, so the set's time (29 minutes) says nothing of its time on a free CPU. Each OCC run now simulates three times in place of two.

Bad inputs, written from a copy of the same database with ``scripts/netlist_sims.sh --bad NETLIST CHAINS DATABASE`` and the scripts of commit f274a65 (two of their comments aside), and for the new edit by hand:

=============================  ===================================================================
Edit                           Outcome
=============================  ===================================================================
``scan_enable_tied_high.tcl``  fails as before, the toggled run differs from the held run in
                               captures 1, 2, 3 and 5 on chain 7
``capture_d_undriven.tcl``     fails, 8 bits (one flop, ``u_data_fifo/storage[3][180]``, in each
                               capture) stay unknown with every SRAM word set. The run of commit
                               27a3809 passes this netlist with 2,136 unknown bits.
=============================  ===================================================================

The other three bad netlists failed their checks as before, and the bad set passed (5 passed, 0 failed). The check that every bit the first run knows is unchanged with the SRAM words set was seen to fail on a copy of the second run's record with one known bit inverted (capture 0, shift 10, chain 0).

The patch was checked on copies of the sources outside the repository. It applies with no fuzz after ``eco/patches/10_rtl.patch``. A lint of the design in Verilator gave the same 21 warnings with and without it, on release 1.0 and after the ECO's RTL patch. With both ECO patches applied to the sources of commit b5d88a7, every run of ``tests/run_bench.sh`` passed (14 of 14, keep_full and the test-mode run scan among them, tx_line_cycles and rx_line_cycles 2.0 in workload). On release 1.0 with this patch alone, workload and scan passed.

Not checked
-----------

``capture_d_undriven.tcl`` is not in the bad set of ``scripts/netlist_sims.sh``, so only the run above has seen the new check fail. The second and third runs set the SRAM words, so they check the flops behind the SRAMs only with values that a tester cannot set. The patch was not synthesized, laid out or run as a netlist, so its cost in cells and timing and its effect on the unknown bits are not measured. The bench runs with test_mode low, apart from scan, which checks clocks and outputs in test mode and not the SRAM read data. Other patterns may capture other SRAM reads, and the list of the first run covers only this one.

Release 1.2, 25 December 2026
-----------------------------

Release 1.2 removes the source of these bits in the RTL, with two changes merged at commit fe42cec. Every SRAM enable and write enable is gated with scan_en at the macro pins, so a shift neither writes nor reads any of the 18 SRAMs. The read data of every SRAM reaches the logic as zero while test_mode is high, so a capture takes no SRAM word. In capture the SRAMs are still enabled from a state that the load set, but what they return does not reach a flop.

Change to the run
~~~~~~~~~~~~~~~~~

With nothing unknown left to explain, the run drops the SRAM fill. It now runs the sequence twice, with scan_in held and with scan_in toggled while scan_en is low, and the toggled run must unload exactly what the held run did, which is still the testbench assertion for the hold false path from scan_in in capture. ``scripts/unload_unknowns.py`` reads both unload records and fails on any unknown bit. For each run it prints the count, and for each register that holds an unknown bit its bits, flops, chains and captures, and it lists every bit with its run, capture, shift, chain, position and flop in ``unknown_bits.tsv``. There is no list of bits to mask.

Setting the SRAM words was kept only while a tester had to mask SRAM data, so that the comparison could see the bits behind it. No reason to keep it was found. It would also hide a new path from an SRAM to a scan flop, which the run must now report as unknown.

Results
~~~~~~~

The layout was built in this working copy from commit fe42cec with ``make FLOW_CPUS=10-11 FLOW_THREADS=2 layout``. It routed with no router marker and no unrouted net, and the flow's own reports gave setup +27.0 ps and hold +5.18 ps. ``make FLOW_CPUS=10-11 netlist-sims`` then ran the eight netlist runs with the scripts of the commit that brings this section, and all passed::

    unload: 4472 samples of scan_out compared with the held run, 0 differ, 0 bits unknown; 128 scan_in words in capture
    unload_unknowns: held run: 0 of 143104 unloaded bits unknown
    unload_unknowns: toggled run: 0 of 143104 unloaded bits unknown
    unload_unknowns: PASS, every unloaded bit known in 2 runs
    occ_capture: PASS

==============================  =============================  ================================
Figure, zero-delay OCC run      Release 1.0 layout, commit     Release 1.2 layout, commit
                                6339136 scripts                fe42cec
==============================  =============================  ================================
unloaded bits                   142,848                        143,104
unknown, held run               2,128 in 266 flops, listed     0
                                for masking
unknown, toggled run            0 (SRAM words set)             0
SRAM words set in simulation    yes, before each capture       no
bits the comparison sees        142,848                        143,104
toggled run against held run    0 differ                       0 differ
result                          pass                           pass
==============================  =============================  ================================

The SS and FF OCC runs gave the same: 0 unknown bits in either run and 0 of 4,472 samples differing. Their timing-check rows were 4 in each SS run (setup and hold at the first stage of OCC A's scan_en synchronizer) and 1 in each FF run (hold at the register-port reset synchronizer), not judged, as before. The scan shift and reset runs passed as well (*Netlist simulations*, section Results).

``make FLOW_CPUS=10-11 netlist-sims-bad`` passed all six bad netlists. ``scan_enable_tied_high.tcl`` still fails the comparison, with chain 7 differing in captures 1, 2, 3 and 5. ``capture_d_undriven.tcl`` fails the new check with 8 unknown bits in each run, one flop in each capture::

    unload_unknowns: held run: 8 of 143104 unloaded bits unknown
    unload_unknowns:   8 bits in 1 flops u_rx_queue/read_pointer[*][*], chains 3, captures 0 to 7

Not checked
~~~~~~~~~~~

The run still loads one pattern, scan_in held at zero, and the toggled run compares with it, so other patterns were not run. With the read data at zero in test mode, the SRAMs' read paths cannot be tested by scan, and no run checks that an SRAM returns its data in capture. The RTL change was not run in the top-level bench's test-mode run beyond its clock and output checks. The release 1.1 scheme was not run on this layout, so the table's left column is the record above, not a run on the same layout.
