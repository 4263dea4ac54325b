Functional ECO
==============

A functional ECO changes the logic of a released routed database without
laying it out anew. You write the change as RTL patches in ``eco/patches``,
and the ECO scripts change only the logic that the patches change. Every
other cell stays where it stands, the clock tree and the scan chains stay as
they are, and only the changed nets are routed again. The ECO's own routed
timing repair and the final stage of the release flow then run on the
result.

The ECO flow starts from the released database of release 1.2
(``build/flow/final/vervain_ra.odb``, built by ``make layout``). It last ran
on the database of release 1.0, where it made release 1.1 (``Results``
below). It has not run on the database of release 1.2.

Method
------

The patched RTL is synthesized with the script and settings of the release.
Synthesis does not keep gate or net names from one run to the next, and it
restructures logic far from a change. The released database also differs
from its own synthesized netlist: its flops are scan flops, its clock tree,
repair buffers and resized cells were added in layout, and the routed
repair may have rebuilt some logic. The patched synthesis is therefore
compared by function with the released database itself, and registers are
paired by name, without the suffix that synthesis adds for the kind of
flop. A scan flop counts as its plain twin.

How the changed logic is found
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/eco_table.tcl`` writes a connection table of the released database
and of the patched netlist: every cell with its kind and place, every pin
with its net, every port, and the function of each logic cell from the cell
library. ``scripts/eco_diff.py`` reads both tables.

A pin can change when logic drives it: the data and enable pins of every
register and clock gate, the inputs of every SRAM and every output port
other than the scan outputs. The script expresses the net on each such pin
as a function of register outputs, SRAM outputs and input ports, in both
designs, and sorts the pins in three steps:

#. A pin whose logic has the same structure in both is unchanged. Drive
   strength, threshold flavour, buffers and double inversions are ignored
   in this comparison.
#. Both are simulated on 4,096 random patterns of the shared inputs and
   512 patterns in which all register bits of one index (``[5]`` of every
   address, tag or data register) hold the same value, so that compares
   between registers also come true. A pin whose values differ has
   changed.
#. The rest are proved. All of them go into one miter, which the logic
   optimizer (``yosys-abc``, ``fraig``) reduces by SAT sweeping. An output
   that it leaves at constant 0 is a proof. The SMT solver (``z3``) then
   tries each remaining pin for at most 2 s. A pin without a proof counts
   as changed, which costs a larger change but never a wrong one.

Registers that only the patched netlist holds are new, and those that only
the database holds are removed. A new port, a new or removed SRAM, a
register that changes its kind and a changed clock pin stop the script,
because the ECO does not handle them.

How the change is made
~~~~~~~~~~~~~~~~~~~~~~

A pin that differs only in rare cases, which random patterns miss, is
shown to differ by the solver. Its counterexamples, up to 200, are added to
the simulation patterns, so that the later steps tell such functions apart.

The script then looks for database nets to drive anew. A changed write
or select condition reaches every bit of a storage array, and driving the
condition anew changes one net where copying the mux of every bit would
add thousands of cells. Three searches run in turn, each on the pins that
the ones before leave wrong in simulation:

#. A net in the fan-in of many changed pins that alone can give every pin
   behind it its new function. The net is simulated at 0 and at 1; where
   neither value gives the right pins, it is no candidate, and otherwise the
   patterns give its required values, which a net of the patched netlist
   (or its inverse) must match.
#. A net whose values differ from those of a patched net only on the
   solver's patterns (a twin).
#. A net near the pins still wrong whose values come closest to those of a
   patched net near the same pins, within one eighth of the patterns.

A net is taken when driving it from its patched net mends changed pins in
simulation and leaves every other pin behind it right. All pins behind the
nets taken are then proved at once in one miter, with each net taking its
patched function. A changed pin that the proof shows right needs no copy,
and any other pin behind the nets gets one.

The script next looks for gates. Where the changed pins now depend on a
port or register output that they did not depend on before (``test_mode``,
for example), it tries to put one gate in front of a database net, starting
nearest the registers and SRAMs: the net ANDed or ORed with that input or
its inverse. A gate is kept where simulation shows that it mends changed
pins and spoils no other pin. The pins behind the gates are then proved,
and a pin that fails the proof is copied as below. A change at the inputs
of a unit, such as SRAM read data held at zero in test mode, so stays one
gate a bit at its source.

Every other changed pin gets a copy of its cone from the patched netlist,
down to nets whose function the database already holds and that no gate
or net driven anew changes: register and SRAM outputs, ports, and nets of
equal structure. A net that is equal only in simulation is taken once the
miter proves it. A patched net that no pattern sets, or none clears (the
tag compare of one tracker entry, for example), is compared on 65,536 more
random patterns. The copy is repeated, with the next database net of equal
values or a copy of a net that two database nets failed, until every taken
net is proved. The source of each net driven anew is built the same way. Logic shared by several changed pins is copied once. Copied cells
keep their masters and take the name of their unit with ``eco_`` and a
number. The script writes the change list
``build/eco/flow/diff/changes.tsv``.

``flow/eco_change.tcl`` applies the list to the released database:

#. It removes the fill and starts an incremental global route.
#. It adds the copied cells, gates and new registers and connects them. It
   moves the loads of each gated net to its gate and those of each net
   driven anew to its new source, and moves each changed pin to its copy.
#. A new register becomes a scan flop by the rule of the 1.0 scan swap
   (DFFHQN to SDFH, except in the clock controllers and reset flops).
#. It places each new cell at the centre of the cells and ports that it
   connects to, leaving out nets of more than 16 pins, such as enables,
   while other connections place it. A cell whose centre lies in the
   crowded global-route area near (114, 55) um is put at the nearest edge
   of that area instead (``flow/settings/eco_change.tcl``).
#. Each new register takes the clock leaf net of the nearest kept register
   whose clock has the same logic and whose leaf drives fewer than 32
   loads, the fanout limit of the clock buffers, so the tree gains one sink
   a register and no buffer.
#. Each new scan flop is stitched into the chain of the nearest kept scan
   flop of that clock, just ahead of it, and takes that flop's scan_en net.
   The chain stays in its clock tree, and no chain comes to end on a new
   synchronizer stage.
#. A removed register is first taken off its chain, joining its successor's
   scan input to its own scan input net, and then deleted.
#. Cells whose outputs lost their last load are swept, starting from the
   drivers of the changed nets.
#. Logic that a removed register still drives gets a tie cell at that
   net. The comparison proved every kept pin with the register's output
   left free, so the value of the tie changes none of them.
#. Detailed placement legalizes the new cells while every other cell is
   locked.
#. Chains of new AND gates, or of new OR gates, are regrouped so that
   their late inputs enter last (``flow/eco_rebalance.tcl``). The copies
   come from a synthesis that knew no arrival times, so a compare can take
   its latest bit at the first gate of an AND chain. Where a new gate
   drives only an input of an AND group of the next new gate (AND, NAND,
   an AND group of an AO or AOI cell; for OR gates the OR groups of OR,
   NOR, OA and OAI cells), the late input of the first gate and the
   earliest input of that group trade places, which keeps the function.
   A trade is kept only where the worst path through the second gate
   gains. Wires are estimated from placement for this step.
#. An input of a new cell on a path under the margin, joined to a net
   behind a buffer of the released layout, moves to the buffer's input net
   where the worse of the new cell's output and the buffer's driver gains
   and the pin keeps at least 15 ps of hold slack at the fast corner. A
   new load on a small buffer at the end of a kept buffer tree otherwise
   slows both the new path and the kept ones.
#. The changed nets are routed globally, so that the repair below times
   every net on a global route: in ECO 2 the estimate from placement read
   up to 37 ps more slack than the routed wires.
#. Setup is repaired on the new logic, on the global routes, with a
   margin of 20 ps. Every kept cell and every scan net is marked
   do-not-touch for this step, because locking alone lets the repair
   resize and remove kept cells, and the repair may only size, buffer and
   swap the threshold of new cells and rebuild their logic (the tool's own
   options are in tools/). A repair that starts far from its target takes
   fewer steps, so it is called again from where it ended, up to three
   calls, while a call gains.
#. Regrouping and the moves ahead of buffers run again on the repaired
   logic.
#. Where setup still misses, cells of the worst path take the fastest
   threshold of the same footprint, the slowest stage first, new and kept
   cells alike, up to 400 kept cells; where no stage of the path can be
   swapped, its end flop, if kept, takes the faster threshold for its
   shorter setup time. Such a swap moves nothing and keeps every wire
   valid.
#. The wires of every changed net are removed, and the global and detailed
   router route them again, with up to three router calls.
#. The chains are traced from each scan_in port to its scan_out port,
   through any hold buffers, into ``build/eco/flow/scan_stitch/chains.tsv``.
   The netlist simulations read the chains from there, and the trace fails
   when a chain breaks or a scan flop is left off the chains.

The routed timing repair (``flow/eco_repair.tcl``) then runs on the
extracted wires, in up to two rounds of repair and reroute, while hold
misses or while an SRAM input on a changed net has less than 6 ps of hold
slack at the fast corner. Like the change stage, it marks every released
cell and scan net do-not-touch, so it sizes and buffers only new logic,
and its hold margin lies just under zero, so it pads no end that already
meets hold. It no longer repairs setup: on the ECO 2 rebuild its first
round took setup at SS from -28.9 to -30.8 ps and the total from -3,030 to
-6,731 ps, since it may change only new cells and its buffers slowed paths
that share their nets. An SRAM input on a changed net under the 6 ps margin
gets one hold buffer, since sign-off read such a pin 3.9 ps below the
flow's timing in ECO 2. Where setup still misses, cells of the worst paths
take a faster threshold as in the change stage. The routed repair of
release 1.0 (``flow/eco.tcl``), which ECO 1 used, pads every end within
2 ps of hold and adds about 650 buffers to a layout that already met hold.
The final stage (``flow/final.tcl``) of
release 1.0 then runs in ``build/eco/flow``, and the GDS is merged as for
release 1.0. ``scripts/eco_compare.py`` counts the
cells added, removed, moved and resized between the released database and
the final one.

The final proof is the equivalence of the final netlist with the patched
RTL (``make eco-equivalence-check``). A fault of the comparison or the copy
shows there.

Bounds
------

Set the bounds of an ECO from its patch and from the method before its first
run, and write them into its sign-off configuration as goals. A result
outside them is a fault to explain. The bounds below were set for the
keep-line patch of release 1.1 on the 1.0 database. They show what the
method gives on a change of a few dozen registers.

=================================  ============  ===========================================
Quantity                           Bound         Reason
=================================  ============  ===========================================
new registers                      20 to 40      The patch adds 24 flops: 4 acknowledgement
                                                 toggles in link receive, 8 synchronizer
                                                 stages and 12 in the snoop resolver.
removed registers                  at most 10    The patch removes no register that it
                                                 names.
changed pins of kept registers,    at most 400   The changed next-state logic lies in the
SRAMs and ports                                  snoop resolver, the tracker's copy-back
                                                 credits and link receive.
cells copied by the change         at most       About 1.8% of the 83,778 placed cells.
                                   1,500
cells swept by the change          at most       Logic that drove only the changed pins.
                                   1,500
nets rerouted by the change        at most       About three nets a new cell.
                                   5,000
kept cells moved                   0             Every kept cell is locked while the new
                                                 ones are legalized, in the change and in
                                                 the routed repair.
kept cells resized                 at most 100   Only the routed repair resizes.
buffers added by the routed        at most       The repair pads every endpoint that meets
repair                             1,000         hold by less than its 2 ps margin, several
                                                 hundred at FF.
router violations, unrouted nets   0             As for release 1.0.
setup and hold slack, SS and FF    0 or more     In the functional mode, the one that the
                                                 flow times.
=================================  ============  ===========================================

Running
-------

Put the patches into ``eco/patches`` (for ``patch -p1`` from the project's
root, applied in name order) and build the ECO after the release layout::

    make layout
    make eco-layout

``make eco-layout`` runs the patched synthesis (``make eco-synth``) where
needed, and then the stages below. Each stage runs again only when the
content of one of its inputs changes. Every output lies in
``build/eco/flow``.

=====================  =====================================  ========================================
Stage                  Script                                 Outputs
=====================  =====================================  ========================================
tables                 ``flow/eco_table.tcl``                 ``diff/database.tsv``,
                                                              ``diff/patched.tsv``
comparison             ``scripts/eco_diff.py``                ``diff/changes.tsv``, ``diff/eco_diff.log``
change                 ``flow/eco_change.tcl``                ``route/vervain_ra.odb``, ``route.rpt``,
                                                              ``eco_change.rpt``,
                                                              ``scan_stitch/chains.tsv``
routed repair          ``flow/eco_repair.tcl``                ``eco/vervain_ra.odb``, ``slack.rpt``
final                  ``flow/final.tcl``                     ``final/vervain_ra.{odb,def,v}``,
                                                              ``route.rpt``, ``slack.rpt``
GDS and picture        ``flow/gds_merge.py``,                 ``final/vervain_ra.gds``,
                       ``flow/picture.tcl``                   ``route/vervain_ra.png``
cell count             ``scripts/eco_compare.py``             ``final/eco_compare.rpt``
=====================  =====================================  ========================================

An ECO is signed off with a configuration of its own in ``signoff/``, with
the locked limits, a ``[frozen]`` table that names the released DEF and
what must stay, and the ECO's bounds as goals. Set ``ECO_NAME`` to its name
for the own checks (``make eco-layout-check ECO_NAME=...``). The
configuration of release 1.1, ``signoff/vervain_ra_eco1.toml`` at commit
4f70230, is an example.

The comparison needs ``yosys-abc`` and ``z3`` on the path, and stops when
either is missing. You can run the first stages alone with
``make eco-diff`` and ``make eco-change``.

Results
-------

These are the runs of the flow on the database of release 1.0, for release
1.1 (commits 96d355a to 3a6b2b8). The patches of release 1.1 left
``eco/patches`` when the mainline took the fix into its RTL for release
1.2, and release 1.1 rebuilds from commit 4f70230.

Trial change
~~~~~~~~~~~~

The whole flow was first run on a trial change of the same kind, which is
not kept in the repository: 17 new flops (four snoop toggles in link
receive, a two-flop synchronizer of four bits into the agent clock and five
flops in the snoop resolver), a changed reset term of the present queue's
ten flops and one error count input removed. The stages ran by hand with
the scripts of commit 96d355a on the 1.0 database.

================================  ==============  ==============
Figure                            Release 1.0     Trial ECO
================================  ==============  ==============
changed pins of kept registers    none            11
cells copied, new flops           none            79, 17
cells swept by the change         none            16
kept cells moved or resized       none            0 and 0
buffers of the routed repair      none            about 690
nets rerouted by the change       none            181
router violations, unrouted nets  0 and 0         0 and 0
setup WNS at SS                   +45.26 ps       +44.79 ps
hold WNS at FF                    +6.99 ps        +9.36 ps
scan flops on the 32 chains       17,107          17,124
equivalence with its RTL          pass            pass (20 s)
================================  ==============  ==============

Before the routed repair the new link receive toggles missed setup at SS by
193 ps, because detailed placement moved some of their logic up to 13 um
from a full area. One round of the repair of release 1.0 mended that, and
also padded several hundred endpoints that met hold by less than its 2 ps
margin, which accounts for most of its buffers.

Patch of release 1.1
~~~~~~~~~~~~~~~~~~~~

``make eco-layout`` on the patches of commit 21eeab1 (scratch build folders,
1.0 database of the release build) gave this comparison:

=====================================  =========  ============
Figure                                 Bound      Result
=====================================  =========  ============
new registers                          20 to 40   44
removed registers                      10         8
changed pins of kept registers, SRAMs  400        4,709
and ports
cells copied or added as gates         1,500      12,980
gates in front of database nets                   6
=====================================  =========  ============

The patch misses the bounds by far. Most changed pins are data and enable
pins of storage: 2,560 in the data FIFO, 771 and 534 in the fabric port's
write-data and snoop-response buffers, 184 in the kept addresses. Their
function differs only in rare cases, which random patterns do not show,
where a changed acceptance or select condition reaches every entry. The
released database shares that logic differently from the patched netlist,
so the script of that run copied the mux of every bit (about 2.7 cells a
pin) instead of driving the few changed enables anew. A first search by
near twins, in a script that was not kept, was proved wrong on 774 of 775
pins. The searches of ECO 2 check each candidate in simulation against
every pin behind it before the proof.

The layout of the patch is not finished. The change stage failed twice on
it (a removed flop's scan_en net marked do-not-touch, and removed flops
among the clock references), both mended in the script. An earlier run of
the same size, which placed new cells by all their nets, failed the
incremental global route with congestion (GRT-0232, 25,150 nets). With the
placement by small nets (script of commit 83c9f60) the change placed 13,024
new cells, swept 10,977, and the incremental global route of 27,881 nets
passed after an overflow of 2,341. The detailed route then stayed between
about 100 and 150 violations over its iterations, and the run was stopped
before it ended. Setup, hold, routing, equivalence and the netlist
simulations of the patch are therefore open.

Driving conditions anew (ECO 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the searches for nets to drive anew, ``make eco-layout`` at commit
0fd06a3 on the same patches drives 72 database nets anew, which mend 4,594
changed pins by proof, re-points 115 pins and copies 1,660 cells. The
final database adds 3,201 cells, removes 878, resizes 368 kept cells to a
faster threshold, moves none and reroutes 5,498 nets. It routes with no
violation, and its final netlist is proved equal to the patched RTL. Setup
at SS misses by 15.9 ps in the flow's timing and by 1.5 ps in the sign-off
slack check, which also finds hold at FF short by 0.47 ps at one SRAM pin.
runs/eco2.rst gives the runs, the misses against the bounds above and
what limits the timing.

Regrouping and repair on global routes (ECO 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the steps above (commit 3a6b2b8) on the change list of ECO 2's
fixed-hash rebuild, ``make eco-layout`` gives setup at SS of +0.05 ps and
hold at FF of +5.51 ps in the flow's timing, routes with no violation, and
its final netlist is proved equal to the patched RTL. It adds 3,545 cells,
removes 878, moves none, resizes 303 kept cells to a faster threshold and
reroutes 9,628 nets by the sign-off goals check. The whole sign-off run of
``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
2f42414 gives SIGNOFF OPEN: every check passes (setup +10.4 ps, hold
+1.16 ps) but the goals of three bounds above, which three ECOs have
missed. runs/eco3.rst gives the runs, the causes that they were built
against, and the sign-off figures.
