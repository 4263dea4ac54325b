A CopyBackAck dropped for want of a slot
========================================

A kept answer waits for the CopyBackAck of its resend, and link receive frees its keep line, tag and copy-back credit when it takes that acknowledgement. *Vervain-RA interface*, section Kept answers, adds that a CopyBackAck which link receive drops for want of a receive-queue slot acknowledges nothing, and that its kept answer then waits for the next link reset. A second CopyBackAck for the same resend acknowledges nothing either, and is counted once in HOME_ERRORS when it leaves the queue. Both messages break the home rules, so no run had sent them. A probe had found that link receive kept the line waiting after the drop and applied the second acknowledgement.

The checks
----------

Bench run ``keep_ack_dropped`` (chained after keep_slots in ``tb/runs.txt``) sets COPYBACK_CREDITS to 2 and keeps one answer with data across a link reset, with the CopyBackAck of its resend held at the home. The L2 then holds fab_snp_ready low while the home snoops 96 lines that the L2 does not hold, until the home has held no slot credit for 100 agent cycles, so the receive queue holds 64 messages. The home sends the kept answer's CopyBackAck alone in a slot flit without a credit. Once the queue has drained, it sends the CopyBackAck of the same resend again within the slot rule. The expected values come from the specification alone:

==========================================================  =========================================================  ===========================
Check                                                       Expected                                                   Section
==========================================================  =========================================================  ===========================
LINK_ERRORS after the first CopyBackAck                     1 (one flit with a dropped message)                        Unexpected messages
HOME_ERRORS after the first                                 unchanged                                                  Unexpected messages
HOME_ERRORS after the second                                one more                                                   Kept answers
snoop of the kept line, which the L2 no longer holds        answered as SnoopRespData with the kept data               Snoops that meet snoops
copy-back of another line, COPYBACK_CREDITS 2               not sent while the kept answer holds a credit, since the   Flow control
                                                            one left is the last
next link reset                                             the kept answer sent again, under the same tag             Kept answers, link_rst_n
the copy-back and a read of the kept line                   at the home only after that resend's CopyBackAck           Requests that meet
==========================================================  =========================================================  ===========================

``tests/units/tb_link_rx.sv`` adds the same case at link receive: after an acknowledgement that the full queue drops, a second one for the same resend must stay unmarked in its queue word and raise no level, and after a link reset and a new resend an acknowledgement applies again. ``tests/units/run_link.sh`` gains the control waiting_after_drop, which removes the RTL's end of the wait after a drop.

Results
-------

============================================  ====================================  ====================================
Run                                           RTL of commit ce3ac7a                 RTL of the merge, commit fe42cec
============================================  ====================================  ====================================
bench, home_errors,keep_full,keep_slots,      fail, 9 errors                        pass, 996 checks
keep_ack_dropped
unit bench tb_link_rx                         6 passed, 1 failed (57 errors)        7 passed
tests/units/run_link.sh                       not run                               97 passed, 0 failed, the new control
                                                                                    caught
============================================  ====================================  ====================================

The first errors of the failing bench run::

    ERROR at 5723.000 ns: HOME_ERRORS after a second CopyBackAck for a resend whose first was dropped is 0 (0x0), expected 1 (0x1)
    ERROR at 5797.204 ns: keep ack dropped: a snoop of the kept line was answered without data after the second CopyBackAck, so the keep line was freed
    ERROR at 6082.804 ns: keep ack dropped: a copy-back took a copy-back credit under COPYBACK_CREDITS 2 after the second CopyBackAck, so the kept answer's credit was freed
    ERROR at 6082.804 ns: keep ack dropped: a read of the kept line reached the home after the second CopyBackAck
    ERROR at 6893.908 ns: keep ack dropped: the kept answer was not sent again after the next link reset

The LINK_ERRORS check passed on both RTL versions, so the drop itself was counted as before. The failing bench was built from a working copy in which keep_mixed had lost the line that holds its copy-back's acknowledgement, which made that run fail as well. keep_ack_dropped was as committed, and keep_mixed passes with the line restored. The unit bench failed on the committed bench with ``ra_link_rx.sv`` of commit ce3ac7a and the other units of the merge::

    error at 609042 ps: keep_ack_level 0010, expected 0000
    error at 610244 ps: queue word 098807f96f2b17d6, expected 098807f96f2b07d6

On the merge, ``tests/run_bench.sh`` passed the twelve runs of ``tb/runs.txt`` and the test-mode run, and the open run keep_starved failed as before. ``tests/units/run_infra.sh`` and ``run_core.sh`` passed 36 and 50 checks.

``tb/runs.txt`` had gained the keep runs at commit 89b4d9f, but ``design.json``, from which the sign-off command takes its runs, still listed the eight runs of release 1.0 without them. ``scripts/update_design_files.tcl`` now writes the twelve lines of ``tb/runs.txt`` into it.

Not checked
-----------

The drop was tried with one kept answer and its CopyBackAck alone in its flit. A drop that takes other messages of the same flit with it, several kept answers, a drop after which an agent reset follows, and the protocol models (which do not model a full receive queue) were not tried. *Vervain-RA design plan* has a push that overflows the queue fire an assertion in simulation, and the RTL holds none, so this run passes with the push dropped and counted.
