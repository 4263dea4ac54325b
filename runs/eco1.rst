ECO 1: the keep-line deadlock
=============================

Release 1.0 hangs after a link reset when four kept snoop answers wait for CopyBackAcks that stand in the receive queue behind a snoop, and that snoop waits for an outstanding-snoop table entry that only the L2's next answer with data can free, which waits for a keep line. Release 1.1 removes the hang by a change to the RTL, applied as a functional ECO on the routed database of release 1.0. The ECO's first run gives a netlist that is proved equal to the patched RTL, but it copies far more logic than its bounds allow, and its layout misses setup and leaves router violations. Release 1.1 is therefore not signed off.

Failing case before
-------------------

* Bench run keep_full times out on the RTL of commit 22ddb5e after 1000 agent cycles, with 14 answers left at the L2 (signoff/pending, row bench_keep_full).
* The message model with keep lines, a one-entry snoop table and two receive-queue slots finds the same deadlock under the 1.0 rules (run message_keep_full, 5.57 million states to the error in 57 s, trace tests/cases/model_message_keep_full.txt).

The patch
---------

The change is in ``eco/patches/10_rtl.patch`` (commit 21eeab1), after one review round (rows EC-1 to EC-5 of the design review):

* Link transmit marks a keep line as waiting when the header of its resent CopyBack leaves lnk_tx. Link receive takes a CopyBackAck of a waiting keep line at once: it raises the line's level toward the agent clock and marks the message's queue entry as already applied.
* The agent synchronizes each level and releases the keep line, its tag and its copy-back credit on a rising edge, within 8 agent cycles of the lnk_rx edge, whatever stands ahead of the message in the receive queue. The queued copy then only frees its slot.
* The replacement of an L2 answer without data by a kept line is decided when the agent takes the answer, not at the snoop's lookup.
* Copy-backs leave the last copy-back credit to kept answers while kept answers can still arise or wait.

The bench patch (``20_bench.patch``) moves keep_full into the run list and adds keep_reset, keep_agent_reset, keep_mixed, keep_slots and keep_ack_slots. Every run of the patched list passes, with the workload figures of release 1.0 (2.0 agent cycles per line each way, copy-back latency 3, snoop latency 2). keep_starved, whose home spends every slot on snoops, still hangs. The interface specification now forbids that home by a new home rule, which the protocol models show to be needed (``30_model.patch``, runs message_keep_fix_ab and message_keep_fix_ab_ack_slot).

The ECO run
-----------

``make eco-layout FLOW_CPUS=8-14 FLOW_THREADS=7`` ran at commit 31d8e60 in the working build, on the 1.0 routed database that ``make layout`` rebuilt there at 05:47 UTC (its DEF equals that of the release build). The comparison (``scripts/eco_diff.py``) found 44 new registers, 8 removed ones and 4,709 changed pins of kept registers, SRAMs and ports. The change stage then placed, swept and routed::

    cells added        13017
    cells removed      10978
    cells moved        0
    new scan flops     44
    nets rerouted      27881
    Pass 1 left 128 violations
    Pass 2 left 55 violations
    Pass 3 left 0 violations
    Chains traced: 32 chains, 17143 scan flops

The routed timing repair of release 1.0 (``flow/eco.tcl``, two rounds) and its final stage followed::

    before the repair
    corner SS setup_wns -1343.56 setup_tns -3025802.56 hold_wns -29.85 hold_tns -7476.97
    corner FF setup_wns -274.44 setup_tns -52244.00 hold_wns -27.39 hold_tns -13445.91
    final
    corner SS setup_wns -268.83 setup_tns -681613.44 hold_wns 26.08 hold_tns 0.00
    corner FF setup_wns 181.17 setup_tns 0.00 hold_wns 3.04 hold_tns 0.00
    router_violations 1831
    unrouted_nets 0

``make eco-equivalence-check`` proved the final netlist equal to the patched RTL in 18 s. The picture ``eco1_routed_layout.png`` shows the change stage's routed layout.

================================  ==============  ==============  ======================
Figure                            Release 1.0     ECO 1           Bound set before
================================  ==============  ==============  ======================
changed pins                      none            4,709           400
cells added (with repair)         none            21,416          2,540
cells removed                     none            10,978          1,510
kept cells moved, resized         none            0 and 0         0 and 100
nets rerouted by the change       none            27,881          5,000
placed cells                      83,796          94,234
design area, utilization          19,419 um2,     20,501 um2,
                                  71%             75%
setup WNS at SS (flow)            +45.26 ps       -268.83 ps      0
hold WNS at SS and FF (flow)      +23.95, +6.99   +26.08, +3.04   0
router violations                 0               1,831           0
equivalence with its RTL          pass            pass (18 s)
================================  ==============  ==============  ======================

Cause
-----

Most changed pins are data and enable pins of storage (2,560 in the data FIFO, 771 and 534 in the fabric port's write-data and snoop-response buffers), whose function changes only where a changed acceptance or select condition reaches every entry. The database shares that logic differently from the patched synthesis, so the comparison copies the mux of every bit instead of driving the few changed enables anew, and the copies, 13,017 cells near the crowded area east of centre, cost 1.3 ns of setup before the repair. The repair of release 1.0 buffered the copied high-fanout nets (3,908 buffers in its first round), which brought setup to -269 ps, and its detailed route then left 1,831 violations. *Functional ECO* (doc/eco.rst) gives the method and the searches for the enable roots that failed their proof.

The same patched RTL through the whole 1.0 flow
-----------------------------------------------

To see whether the miss lies in the patch or in the ECO, ``make layout FLOW_DIR=build/eco/relayout`` with the patched RTL ran the 1.0 flow from synthesis in about four minutes. It keeps the frozen outline and pins, but places and builds the tree anew, so it is no ECO::

    corner SS setup_wns 35.12 setup_tns 0.00 hold_wns 21.60 hold_tns 0.00
    corner FF setup_wns 197.29 setup_tns 0.00 hold_wns 8.09 hold_tns 0.00
    router_violations 0
    unrouted_nets 0

Its design area is 19,389 um2 at 71%. The patch itself therefore closes in the 1.0 flow, and the ECO's misses come from the size of the copied change.

Not run
-------

No whole sign-off run judged the ECO database or the re-layout, so IR drop, the sign-off DRC deck, power, the constraint audits and the record are not measured for release 1.1. The ECO's own checks beyond equivalence and the layout gate (scan shift, OCC capture, reset, clock insertion, cells, views) did not run on it. The unit testbenches did not run on the patched copy, whose agent-core unit bench leaves the patch's new ports unconnected. The sign-off checks named in the README ran on the ECO database and on the re-layout: on the re-layout, pins and pin order differ from release 1.0 (the flow places pins anew for the new netlist), a clock leaf drives 33 loads against 32, and hold in shift at FF misses by 3.8 ps at a link input, so it is no candidate as it stands.
