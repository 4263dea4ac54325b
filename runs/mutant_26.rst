Mutant 26, the old-snoop line hold
==================================

The sign-off command's mutants check (``--only mutants``, commit 2504285) caught 29 of 30 mutants over all modules and 14 of 20 in control logic. The one survivor over all modules was mutant 26::

    survivor 26 (all): rtl/ra_snoop_resolver.sv:682: bit 2 of a constant inverted in
    'slot_state[t] == SLOT_DROP', in the logic of u_agent_core.u_snoop_resolver.line_hold_any
    (Yosys's $eq, pin B, bit 2 of 4)

The compare belongs to place 2 of the outstanding-snoop table. With bit 2 of SLOT_DROP (9) inverted it looks for state 13, which never occurs, so an old-session snoop in place 2 neither raises line_hold_any nor sets r1_line_held. A read of its line can then leave R1 while the L2 still owes the answer. *Vervain-RA interface*, section Link reset, has that read wait until the answer is taken at fab_srsp, so the mutant does change an output (the read's flit on lnk_tx), and no equivalence proof applies.

Cause
-----

The only case aimed at the hold, in the reset run, has a single snoop at the L2 when the link resets. The table writes each snoop into its lowest free place, so that snoop always sits in place 0, and a hold lost in places 1 to 7 shows in no run.

Fix
---

The new run ``old_snoops`` has eight rounds. In round N the home sends N snoops of fresh lines, the L2 takes them all and holds its answers, and the link resets. The home resends its snoops 80 link cycles after SessionAck, so that no new snoop of the line is in the agent when the read arrives. 6 agent cycles after the session opens the L2 offers a read of the newest snoop's line, which sits in place N-1, and 40 agent cycles later the home must not have it. The answers are then released and the read must finish. The run takes 0.06 s in Verilator and 0.7 s in the simulator of ``tools/``. The RTL is unchanged.

Results
-------

The mutant's own run, repeated from the check's command file with the new run, fails::

    ERROR at 552.636 ns: old snoops: a read reached the home while the L2 still owed its answer to old snoop 3 of 3, of the same line
    BENCH FAIL: 1 errors in test old_snoops

and passes with no mutant on. The mutants check again (``--only bench,mutants``, commit bbdfd2c) passed every bench run with no mutant on and gave:

=====================================  ====================  ====================
Figure                                 Commit 2504285        Commit bbdfd2c
=====================================  ====================  ====================
mutants caught, all modules            29 of 30              30 of 30
mutants caught, control logic          14 of 20              14 of 20
design's own bench alone, all modules  83.3% (25 of 30)      86.7% (26 of 30)
design's own bench alone, control      70.0%                 70.0%
mutant 26                              survived              caught, old_snoops
=====================================  ====================  ====================

At a release the bar counts the design's own bench alone, without the test-mode bench, and asks for 26 of 30 over all modules, which that bench now reaches.

The same check at commit 7c0dd6a, after the snoop resolver change of commit 22ddb5e, gave the same figures, with mutant 26 (now at line 710) caught by old_snoops.

A hold lost in each place in turn was also tried, in a copy of the snoop resolver outside the repository whose compare for one place a plusarg switches off:

===============  =============  =====================
Place switched   reset run      old_snoops run
===============  =============  =====================
none             pass           pass
0                fail           fail in round 1
1                pass           fail in round 2
2                pass           fail in round 3
3 to 7           not run        fail in round 4 to 8
===============  =============  =====================

Not covered
-----------

The six survivors in control logic (mutants 90, 92, 95, 98, 104 and 107) were not looked at here. The run reads only the newest snoop's line in each round, since a read of an older line would wait behind it in the request pipeline, and the hold of each place is reached only through the table's lowest-free-place order.
