Mutants 90 and 98, the kept line match and the kept-answer hit
==============================================================

The sign-off command's mutants check (``--only mutants``) caught 18 of 20 control-logic mutants and 30 of 30 over all modules on the sources of commit 2a4c376. Mutants 90 and 98 survived every run::

    90,control,survived,,"rtl/ra_tracker.sv:520: u_agent_core.u_tracker.r1_advance stuck at 0 as the condition of
      'r1_match[e] <= head_match[e];', in the logic of u_agent_core.u_tracker.r1_match"
    98,control,survived,,"rtl/ra_snoop_resolver.sv:280: u_agent_core.u_snoop_resolver.s1_snoop inverted as the condition
      of 'if (s1_snoop) begin', in the logic of u_agent_core.u_snoop_resolver.s2_keep_hit"

The check's own proof attempt for each ended without a result, so neither was replaced. Both change an output, as the runs below show, so no proof of the mutated RTL against the RTL applies and none was run.

Mutant 90, the R1 line match
----------------------------

R1 keeps one match bit per tracker entry, loaded from the compare of every entry with the head of the request buffer whenever R1 advances, and from the compare with R2 in the cycle that R2 writes the entry. The mutant removes the reload from the head for one entry. The check mutates the RTL after Yosys has unrolled the loop, and in its netlist the stuck condition drives bit 30 alone, so entry 30 keeps the bit that R2 wrote when the entry was allocated. If another line stood at the head or in R1 at that time, the bit stays 0, and a later read of the copy-back's own line is allocated while the copy-back still holds entry 30. *Vervain-RA interface*, section Ordering, has the home never hold two requests of this agent for one line, so the mutant changes the read's flit on lnk_tx.

Catching it takes a copy-back in entry 30, another request right behind it, and then a request of the copy-back's line before its CopyBackAck. The other runs pass with the mutant on. Whether any of them reads a line while its copy-back holds entry 30 was not looked at.

The new run ``read_after_copyback`` holds the CopyBackAck of a copy-back, has a read or a copy-back of another line taken at fab_req in the next cycle, and then reads the copied-back line, which must not reach the home within 40 agent cycles. The acknowledgement is then sent and the read must finish. Copy-backs whose acknowledgements stay held fill one more entry in each of 48 rounds, so the copied-back line takes every entry in turn, and the run fails unless all 48 were taken. In the last round every entry is in use, so the request behind waits in R1 until one of those copy-backs is acknowledged.

Mutant 98, the kept-answer hit in S2
------------------------------------

A snoop of a line whose answer with data is kept across a link reset (held, being resent, or resent and not yet acknowledged) goes to the L2, and an answer without data is replaced by SnoopRespData with the kept line (*Vervain-RA interface*, section Snoops that meet snoops). The resolver registers that hit into S2 with the snoop. The mutant loads the register in every cycle without a snoop in S1 and holds it while a snoop is there, so a snoop in S2 carries the hit of whatever address S1 held in the last cycle without a snoop, which is usually the address of the message before it.

In kept_in_transmit the last snoop before the link reset is one whose answer is kept, and the home's resent snoops are all of kept lines, so the stale hit happens to be right. This explanation comes from reading the run and the RTL and was not traced in a simulation.

The new run ``kept_snoop`` sets COPYBACK_CREDITS to 1 and holds two SnoopRespData in link transmit (lnk_tx_ready low) at a link reset, with the CopyBackAcks of their resends held. One kept answer is resent under the only credit and the other stays unsent. The home first snoops a line that the L2 does not hold, which must be answered without data, and resends its snoops of the two kept lines 200 link cycles after SessionAck. The L2 answers these without data, and each must reach the home as SnoopRespData with the kept line. The acknowledgements are then sent, and the second kept answer is resent. This is the sequence that keep_full was written for, cut to two kept answers and a single snoop of another line, so it does not fill the outstanding-snoop table and runs on the RTL of commit 22ddb5e.

With the mutant the snoop of the other line gets the kept line's data, and the answer to the unsent kept line arrives without data while the home does not yet hold the L2's version. The reference model fails both, and the run's own checks fail as well.

Results
-------

The two runs were added to ``tb/runs.txt`` as ``+test=credits,read_after_copyback`` and ``+test=snoop_read,kept_in_transmit,kept_snoop`` (commit aacf589), so the bench keeps twelve runs. Each new run starts with a power-up, whose agent reset clears the error counters, so it also clears the expected counts that an earlier test of the run left.

A bench built by Verilator from the check's mutated netlist, with the two tests as commit aacf589 has them but without the counter clear, gave:

============================  ==================  ==================  ==================
Test                          no mutant           mutant 90           mutant 98
============================  ==================  ==================  ==================
read_after_copyback           pass, 0.36 s        fail, 37 errors     pass
kept_snoop                    pass, 0.11 s        pass                fail, 7 errors
============================  ==================  ==================  ==================

The first errors of each failing run::

    mutant 90:
    ERROR at 3286.285 ns: ReadShared of line 0x2a00005b0111 reached the home while tag 30 of the same line is outstanding
    ERROR at 3316.292 ns: read after copy-back: the read of line 0x2a00005b0111 reached the home before the CopyBackAck of its copy-back in entry 30
    mutant 98:
    ERROR at 345.319 ns: SnoopRespData of line 0x2a0000030009 of line 0x2a0000030009 carries data that the L2 never held
    ERROR at 346.052 ns: kept snoop: the snoop of line 0x2a0000030009, which the L2 does not hold, was answered with data
    ERROR at 475.267 ns: line 0x2a0000020006: the home holds version 0 when the snoop answer arrives, but the L2 gave up version 1
    ERROR at 475.524 ns: kept snoop: the resent snoop of line 0x2a0000010003, whose kept answer was resent and not acknowledged, was answered without data

In that build the chained run credits,read_after_copyback failed with no mutant on, with READ_ERRORS expected at 24 from the credits test, which led to the counter clear. With it, both chained runs pass on the RTL in the simulator of ``tools/``.

The mutants check was then run on commit 2ae5e0b (``signoff run signoff/vervain_ra.toml --only mutants -j 2``, 658 s). The command cannot select single mutants, so it ran the whole draw. Every run passed with no mutant on, and it gave::

    PASS  mutants      2 of 2 items passed, 658 s
    90,control,caught,"test=credits,read_after_copyback", ...
    98,control,caught,"test=snoop_read,kept_in_transmit,kept_snoop", ...

=====================================  ====================  ====================
Figure                                 Commit 2a4c376        Commit 2ae5e0b
=====================================  ====================  ====================
mutants caught, all modules            30 of 30              30 of 30
mutants caught, control logic          18 of 20              20 of 20
design's own bench alone, all modules  86.7%                 86.7%
design's own bench alone, control      90.0%                 100.0%
mutant 90                              survived              caught, read_after_copyback
mutant 98                              survived              caught, kept_snoop
=====================================  ====================  ====================

The figures of commit 2a4c376 come from the same check on its sources. The counts are those that the commit records, and the percentages come from that run's report. Each check also proved one mutant of each draw equivalent and replaced it (mutants 15 and 106, both in the read return), which is the check's own proof and was not repeated here.

``tests/run_bench.sh`` on the bench sources of commit 2ae5e0b (Verilator) passed all twelve runs of ``tb/runs.txt`` and the test-mode run, 1.9 s together, and keep_full failed as before (``13 passed, 1 failed``)::

    PASS test=snoop_read,kept_in_transmit,kept_snoop    0.1 s
    PASS test=credits,read_after_copyback            0.2 s
    FAIL test=keep_full                              0.0 s
         ERROR at 1234.268 ns: timed out after 1000 agent cycles waiting for every snoop answered once the acknowledgements of the resent lines are sent

Not covered
-----------

kept_snoop reaches a kept answer that is held and one that is resent and not yet acknowledged, but not one in the short state while its CopyBack is being sent. read_after_copyback reads the copied-back line only after the request behind the copy-back has finished, so R1 always holds the read alone. keep_full still hangs on the RTL of commit 22ddb5e and stays out of ``tb/runs.txt``.
