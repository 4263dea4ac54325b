Snoop parking with a full table
===============================

The outstanding-snoop table has eight entries. It holds every snoop from S2 until the L2's answer has been taken, and every parked snoop until it goes on toward fab_snp. S0 pops a snoop only while the table has an entry for it beside the snoops in S1 and S2, so with eight entries in use the receive queue stops at its next snoop, and the messages behind that snoop wait too. A snoop parked after its read-done waits only for fab_rdat_ready, so that stop ends once the L2 takes the read data. A snoop that the home sends between the two ReadData beats of its line breaks the home rules. The agent counts it in HOME_ERRORS and parks it on the read, and that park waits for the read-done, which is the read's beat 1 in the receive queue.

Failing run
-----------

Bench run park_full (commit 7d1bb55, RTL of commit e2832e0) issues eight ReadShared. The home sends beat 0 of each read and then a snoop of its line, holds every beat 1, sends a ninth snoop of another line and then releases the eight beat 1s. The eight parked snoops fill the table, S0 stops at the ninth snoop, and the eight read-dones that would release the parks stand behind it::

  [162.3 ns] park full: eight snoops parked between beats, the ninth waiting in the receive queue
  ERROR at 733.516 ns: timed out after 600 agent cycles waiting for the eight reads and the ninth snoop once the beats behind it are sent
    home: session state 2, 55 credits, 0 reads and 0 copy-backs outstanding, ... 9 snoops active
  BENCH FAIL: 1 errors in test park_full

The built pipeline model (``model/pipeline_built.m``) finds the same cycle with one table entry and two lines. Its run built_park_full is kept as the variant without the fix, and its counterexample is in ``tests/cases/model_built_park_full.txt``. At full size the cycle needs at least five such snoops at once. From reading the RTL, at most three table entries can wait for the copy-backs in R1 and the skid buffer, and the other kinds of entry drain without the receive queue while no kept answer of a link reset is pending.

Fix
---

The snoop resolver marks a table entry whose snoop was parked between the beats of its read, and clears the mark when that read's read-done is taken in S1. The tracker passes the S0 wait (a snoop at the head of the receive queue) to the resolver, which registers it together with the lack of room. While S0 waits in this way and no read retires in the cycle, the resolver releases one marked parked snoop into the queue toward fab_snp, as a retiring read would. It releases the next only after the first has left the table or its read-done has been taken. The released snoop reaches the L2 before its read's beat 1, so the L2 answers it from its state before the read, as it does for a snoop that the home sends ahead of beat 0. The entry that its answer frees lets S0 take the waiting snoop, and the read-dones behind it release the other parks as usual.

=====================================  ==================================  ==================================
Run                                    RTL of commit e2832e0               RTL of commit 22ddb5e
=====================================  ==================================  ==================================
bench park_full                        hangs, wait timed out at 733 ns     passes, one snoop released early
built pipeline model, one table entry  deadlock, 67,951 states             pass, 1,343,091 states
                                       (built_park_full)                   (built_between)
the bench's 13 other tests, alone      not rerun                           pass
=====================================  ==================================  ==================================

The model runs are those of commit eaa90c9, where the constant RELEASE_ON_STOP stands for the two RTL commits. The bench figures are from the bench of commit 7d1bb55 on the RTL of commit e2832e0, and of commit 7c0dd6a on the RTL of commit 22ddb5e, each test run alone in Verilator. The bench of commit aed0c0c, where park_full runs after latency, fails the same way on the RTL of commit e2832e0::

  ERROR at 1715.028 ns: timed out after 200 agent cycles waiting for the ninth snoop at the L2 while every beat 1 is held

At commit aed0c0c ``tests/run_bench.sh`` passes all twelve runs of ``tb/runs.txt`` and the test-mode run (1.2 s together), and ``signoff run signoff/vervain_ra.toml --only design,bench`` passes design (14 of 14) and bench (18 of 18). Both gave the same results again at commit 6e46d8d, after keep_full was added (the runs 1.9 s together).

Not checked
-----------

The fix has not been through synthesis, equivalence, layout or sign-off. The interface specification's row for a snoop between the beats still says that such a snoop always reaches fab_snp after beat 1, and the design plan's Parking section still says that S0 stops with eight parked snoops. Both need the exception above. The models check the release with one table entry only, and leave link resets out.

The same stop hangs the link after a link reset, with a home that keeps its rules. Bench test keep_full (commit 0417d53, not in ``tb/runs.txt``) lets a link reset cut off four answers with data. The agent keeps them in its four keep lines and resends them as CopyBacks, and the home holds their CopyBackAcks while it snoops eight other dirty lines and then a ninth line. The L2's first answer with data waits at fab_srsp for a keep line, the eight snoops fill the table, S0 stops at the ninth snoop, and the four acknowledgements stand behind it::

  ERROR at 1234.268 ns: timed out after 1000 agent cycles waiting for every snoop answered once the acknowledgements of the resent lines are sent
    L2: ... 14 answers queued, ... answer shown 1
    home: session state 2, 59 credits, ... 9 snoops active

This is not fixed. Every fix found changes *Vervain-RA interface*, either the rule that an answer with data waits for a keep line or the home's freedom to hold the acknowledgement of a resent CopyBack while it sends more snoops.
