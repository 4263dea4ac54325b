Vervain-RA constraints
======================

Vervain-RA is timed in three modes, each with its own constraint file in ``constraints/``: func.sdc for functional operation, shift.sdc for scan shift and capture.sdc for at-speed capture. Each file sources common.tcl beside it, which sets the input drive, the design rules, the on-chip variation and the procedure that places a port budget. The modes and clocks are those of *Vervain-RA design plan*, section Clocks and modes, and the pins those of *Vervain-RA interface*.

Setting up a mode
-----------------

Read one mode's file after the design is linked. common.tcl sources the SDC procedures of the sign-off command (``/opt/signoff/sdc.tcl``), whose ``at_mean_arrival`` gives each port budget its reference, so that file must be present. Before the clock tree is built the clocks are ideal and each budget counts from the clock itself. Once the tree is built, set ``clock_tree_built`` to 1 in the global namespace and read the file again. The clocks are then propagated, and each budget counts from the mean arrival of its clock at the block's registers.

The scan ports carry no constraint until the chains are stitched after the first global placement, because before that scan_in drives nothing and scan_out is tied low. Each file tests for stitched scan_in nets and adds their bounds only then, so that no constraint names an empty set.

Clocks
------

Every clock is created on its pin and reaches its flops by propagation through an OCC or the register-port clock switch. No file creates a generated clock or a clock group.

==========  ========  =================  ==================  ===========================================  ============
Clock       Period    Setup uncertainty  Hold uncertainty    Source                                       Modes
==========  ========  =================  ==================  ===========================================  ============
agent_clk   952 ps    29 ps              8 ps                compute-die PLL, through OCC A               all three
link_clk    714 ps    21 ps              8 ps                die-to-die PHY PLL, through OCC B            all three
cfg_clk     10 ns     300 ps             8 ps                package management controller, through the   func
                                                             clock switch
scan_clk    10 ns     300 ps             8 ps                test controller, through both OCCs and the   shift,
                                                             clock switch                                 capture
==========  ========  =================  ==================  ===========================================  ============

The periods and uncertainties are the specification's. In shift, agent_clk and link_clk are defined only for the OCCs' own flops, which count the capture wait in their PLL clock, because every other flop is on scan_clk. In capture, scan_clk reaches only the register-port domain through the clock switch, since scan_en low closes the scan-side gate of each OCC.

Case settings
-------------

=======  ====================================================  ==========================================================
Mode     Held                                                  Effect
=======  ====================================================  ==========================================================
func     test_mode 0, scan_en 0, scan_clk 0                    Each OCC passes its PLL clock, the register port runs on
                                                               cfg_clk, and no scan_clk reaches a flop.
shift    test_mode 1, cfg_clk 0, and 0 on the output (GCLK)    Every flop but the OCCs' own is on scan_clk, and scan_en
         of each OCC's PLL-side gate,                          is timed against it like any data input.
         ``u_occ_agent/u_pll_gate/u_icg/GCLK`` and
         ``u_occ_link/u_pll_gate/u_icg/GCLK``
capture  test_mode 1, scan_en 0, cfg_clk 0                     Each OCC passes its PLL pulses, and the register port
                                                               runs on scan_clk.
=======  ====================================================  ==========================================================

scan_en is free in shift. The case setting on the two gate outputs stands for the OCC's own logic. The enable of each PLL-side gate comes from the OCC's capture flop, which stays low while scan_en is high, and the timer cannot derive that from a case setting on a port. Without the setting agent_clk and link_clk would reach every flop beside scan_clk.

Port budgets
------------

Each budget is the time outside the block, set as the maximum input or output delay, with 0 as the minimum. ``set_port_budget`` in common.tcl sets both against the mean clock arrival at the registers.

========================================  ========  ==========  =================  ========================  =========
Ports                                     Mode      Clock       Budget (the        Specification             Load
                                                                constraints)                                 (fF)
========================================  ========  ==========  =================  ========================  =========
fab_*                                     func,     agent_clk   380 ps             fabric 380 ps             3
                                          capture
lnk_*                                     func,     link_clk    320 ps             link 320 ps               5
                                          capture
reg_*                                     func      cfg_clk     5 ns               register port 5 ns        5
reg_*                                     capture   scan_clk    5 ns               register port 5 ns        5
fab_*, lnk_*, reg_*, scan_in, scan_out,   shift     scan_clk    5 ns               register port and scan    5
scan_en                                                                            5 ns
scan_in, scan_out                         func,     none        5 ns maximum       scan 5 ns                 5
                                          capture               delay, see below
========================================  ========  ==========  =================  ========================  =========

Every input is driven by a BUFx4_ASAP7_75t_R, the specification's driver. The loads are the specification's, 3 fF on the fabric outputs and 5 fF on every other output.

Design rules and derates
------------------------

common.tcl sets these for every mode.

==============================================  ===========================================================
Setting                                         Reason
==============================================  ===========================================================
``set_driving_cell`` BUFx4_ASAP7_75t_R on       the abutting logic's driver, as the specification gives it
every input
``set_max_transition 250``                      the block's own slew limit for every net
``set_max_fanout 32``                           the block's own fanout limit
``set_timing_derate`` 0.95 early and 1.05       the specification's 5% on-chip variation, on cells and nets
late
``set_timing_derate`` 0.90 early and 1.10       the three SRAMs have a typical view only, which every corner
late on the SRAM cells                          reads with this wider derate
==============================================  ===========================================================

Exceptions
----------

Every exception carries its reason in a comment beside it in the constraint file. The table gives each one, the paths that it covers, and whether those paths start and end in one clock. No multicycle path is set in any mode.

A crossing between two clocks is bounded by ``set_max_delay -ignore_clock_latency`` of the faster clock's period together with ``set_false_path -hold``, and never by a clock group or a full false path. The bound keeps each crossing within one cycle of its receiving synchronizer. The reset pins and the scan ports outside shift are launched by no clock, and they take the same pair of constraints.

.. list-table::
   :header-rows: 1
   :widths: 10 22 20 22 8 18

   * - Modes
     - Constraint
     - Paths
     - Reason
     - Inside one clock
     - Proof or testbench assertion
   * - func, shift, capture
     - ``set_max_delay -ignore_clock_latency 714`` from agent_rst_n, link_rst_n and cfg_rst_n
     - the reset pins to the asynchronous clears of the reset synchronizers and the OCC flops
     - Every reset pin reaches a synchronizer on the link clock, so each is bounded to one link period. In shift the synchronizers run on scan_clk, and the same bound is tighter than they need.
     - no, no clock launches them
     - Not needed for the rule. The release is checked by the sign-off crossings check (reset scheme) and by the reset runs of the testbench and the four-state reset run on the netlist at the 40 ns minimum.
   * - func, shift, capture
     - ``set_false_path -hold`` from the three reset pins
     - as above
     - The resets are released through synchronizers, so removal is not checked at their pins.
     - no, no clock launches them
     - As above.
   * - func, capture
     - ``set_max_delay -ignore_clock_latency 5000`` from scan_in
     - scan_in to the scan input of the first flop of each chain
     - scan_in feeds only scan inputs, which scan_en low deselects, so it is bounded to the tester's budget.
     - no, no clock launches them
     - Not needed for the rule. See the next row.
   * - func, capture
     - ``set_false_path -hold`` from scan_in
     - as above
     - scan_in is not sampled outside shift, so it takes no hold check.
     - no, no clock launches them. The paths end on flops of every domain.
     - In func, the equivalence check of the final netlist against the RTL, with scan_en and test_mode held at 0, proves that scan_in changes no register. In capture (test_mode 1, scan_en 0), the load-capture-unload simulation of the netlist (guide *Netlist simulations*, section OCC capture) runs twice, and its unload comparison asserts that a run which toggles every scan_in port while scan_en is low, through both pulses of each OCC, unloads exactly the state of a run with scan_in held. It fails on a netlist with one scan flop's SE pin tied high.
   * - func, capture
     - ``set_max_delay -ignore_clock_latency 5000`` to scan_out
     - the last flop of each chain to scan_out
     - scan_out is undefined outside shift and is bounded to the tester's budget only so that no output is left open.
     - no, no clock captures them
     - Not needed. This bound removes no check.
   * - func, capture
     - ``set_max_delay -ignore_clock_latency 714`` from agent_clk to link_clk
     - the write pointers and words of the message and data FIFOs, the receive queue's read pointers, and the reset copy
     - Agent to link passes the transmit FIFOs' Gray pointers and words and the reset copy.
     - no
     - Not needed for the rule. The sign-off crossings check judges each synchronizer and qualified word that the sign-off configuration lists, and assertions in the FIFO and the receive queue hold every Gray pointer to one step per clock.
   * - func, capture
     - ``set_max_delay -ignore_clock_latency 714`` from link_clk to agent_clk
     - the FIFOs' read pointers, the receive queue's write pointers and entries, the session state, the count of data pairs sent, the beat-0 toggles and the error counts
     - Link to agent passes the receive queue's bank pointers, read-done qualified SRAM data and error counts.
     - no
     - As above.
   * - func, capture
     - ``set_false_path -hold`` between agent_clk and link_clk, each way
     - as in the two rows above
     - Each direction is synchronized, so it takes no hold check.
     - no
     - As above.
   * - func
     - ``set_max_delay -ignore_clock_latency 952`` between cfg_clk and agent_clk, each way, with ``set_false_path -hold`` each way
     - the register port's request and acknowledge toggles, register values and read snapshots
     - Register values reach the agent domain as static words behind a synchronized request, and status and error counts return behind a synchronized acknowledge, so neither direction takes a hold check.
     - no
     - Not needed for the rule. The sign-off crossings check judges the toggles and qualified words.
   * - func
     - ``set_max_delay -ignore_clock_latency 714`` between cfg_clk and link_clk, each way, with ``set_false_path -hold`` each way
     - the credit limits, the link-side request and acknowledge toggles and LINK_ERRORS snapshots
     - Credit limits reach the link domain as static words, taken when the link reset ends, and link error counts return behind a synchronized acknowledge.
     - no
     - As above.
   * - capture
     - ``set_max_delay -ignore_clock_latency 952`` between scan_clk and agent_clk, each way, with ``set_false_path -hold`` each way
     - the register port on scan_clk and the agent domain, as in func
     - The register port on scan_clk writes the agent domain behind a synchronized request, and reads return behind a synchronized acknowledge.
     - no
     - As above. These crossings are not captured at speed.
   * - capture
     - ``set_max_delay -ignore_clock_latency 714`` between scan_clk and link_clk, each way, with ``set_false_path -hold`` each way
     - the register port on scan_clk and the link domain, as in func
     - As between cfg_clk and link_clk in func.
     - no
     - As above.
   * - shift
     - ``set_max_delay -ignore_clock_latency 10000`` from scan_clk to agent_clk and to link_clk
     - scan_en into the first stage of each OCC's three-flop synchronizer
     - scan_en enters each OCC through a synchronizer on its PLL clock and must arrive within 10 ns of its fall.
     - no
     - Not needed for the rule. The OCC unit test and the load-capture-unload simulation of the netlist (guide *Netlist simulations*, section OCC capture) check that the first capture pulse comes at least 10 ns after the scan_en fall.
   * - shift
     - ``set_false_path -hold`` from scan_clk to agent_clk and to link_clk
     - as above
     - Each OCC's trigger is synchronized, so it takes no hold check.
     - no
     - As above.

The case settings are exceptions as well, and each has its reason beside it in its file. The one that removes paths inside a mode is the 0 on the PLL-side gate outputs in shift. The OCC unit test (tests/units/tb_ra_occ.sv) fails whenever an OCC passes its PLL clock and scan_clk at once, and counts exactly one pulse at each OCC output for each scan_clk pulse of a shift. The load-capture-unload simulation of the netlist makes the same count at each OCC output and at a flop of each tree.

No exception in the three files covers a path that starts and ends in one clock, so none needs a proof of its own under the rule for such paths. The hold false path from scan_in in capture mode rests on the scan flops' own multiplexer, which scan_en low holds on the functional input, and the unload comparison of the load-capture-unload simulation asserts that scan_in is unread there.
