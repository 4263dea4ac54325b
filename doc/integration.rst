Vervain-RA integration notes
============================

Vervain-RA is a hardened block, ``vervain_ra``, that joins the cluster L2 to one die-to-die link. The compute die carries four instances, one for each link to the memory die. The L2 abuts the block's west edge, the link PHY connects to its east edge, and the register port, clocks, resets and test pins enter from the north. What the block does at its pins is specified in *Vervain-RA interface*, and its structure in *Vervain-RA design plan*. These notes give what you need to place and connect the block, and how to rebuild its views.

These notes describe release 1.2, which keeps the die, the core outline and the pins of release 1.0. Release 1.2 is laid out anew, and these notes give no figure of its layout yet. Unless a figure names another run, layout figures come from the layout of release 1.0 (commit 40e15b0), which ``make layout`` built in a clean clone of that commit, with the RTL of commit 22ddb5e (its final DEF, floorplan log, scan stitching report, insertion report and cells check). That layout places 83,778 standard cells, taps, fill and decap left out, and its cells, taps and macros take 19,419 um². The figures that follow from placement, the clock tree and routing (cell count, utilization, IR drop, clock insertion, the OCC capture times) will change with the layout of release 1.2, while the outline, the pin stretches and layers and the supply straps stay.

Release 1.2 and the home agent
------------------------------

The keep-line fix is part of the design of release 1.2, in its RTL and its layout. It removes a deadlock of release 1.0 after a link reset, in which kept snoop answers waited for CopyBackAcks that stood in the receive queue behind a snoop (bench run keep_full). ``make handoff-views`` writes the views of release 1.2 into ``build/handoff``.

The fix relies on a rule of the home agent on the memory die, which release 1.1 introduced and release 1.2 keeps. The home's owner must accept it before the blocks are used. The home sends any message other than the CopyBackAck of a resent CopyBack with a tag from 124 to 127 only while it holds at least two receive-queue slot credits (*Vervain-RA interface*, section Home rules). A home that spends every slot on snoops while it owes such an acknowledgement hangs the agent after a link reset, with release 1.0 as with release 1.2. Two agent-side fixes were model-checked against such a home, the early acknowledgement of kept answers alone and together with copy-back credits left to kept answers, and both deadlock. That no other change of the agent alone avoids the hang is an argument, not a model run: slot credits serve every message kind, and a keep line is freed only by its acknowledgement. *Vervain-RA interface*, section Why the home keeps a slot credit, gives the runs and the argument step by step with what it assumes.

Outline
-------

The outline is frozen with the RTL. The derivation is in *Vervain-RA design plan*, section Outline.

============  =====================================================================
Item          Value
============  =====================================================================
die           139.32 x 208.98 um (29,115 um²), origin at its south-west corner
core          135.00 x 202.50 um at (2.16, 3.24) um, 750 rows of 2,500 sites
placed cells  83,778 standard cells, without taps, fill and decap
macros        18 SRAMs, 6,540.9 um²
utilization   61.4% at the floorplan (synthesized cells and macros over the core)
============  =====================================================================

Place every instance in R0, MX, MY or R180. A turn by 90 degrees would put the pins and the supply straps across the preferred directions of their layers. If you mirror an instance about its vertical axis (MY), the fabric pins face east, so the L2 must then sit on that side.

Layers and keep-outs
~~~~~~~~~~~~~~~~~~~~

The block uses every metal layer from M1 to M9 over its whole outline.

=====  =====================================================================
Layer  Use inside the block
=====  =====================================================================
M1     cell pins and supply rails
M2     signals and supply rails
M3     signals
M4     signals, pins on the west and east edges, SRAM pins and obstructions
M5     signals, pins on the north edge, supply straps
M6     signals, pins on the west and east edges, supply straps
M7     signals, pins on the north edge, supply straps under the M9 straps
M8     supply mesh, east to west
M9     supply mesh, north to south, which carries the block's supply pins
=====  =====================================================================

Route no parent signal over the block. The LEF abstract closes every layer from M1 to M9 over the outline, apart from the pins. The parent's supply connects to the M9 straps only. Pins keep 3 um clear of each die corner, and the south edge has no pins. The core stands 2.16 um inside the west and east edges and 3.24 um inside the south and north edges.

Pins
----

Release 1.2 keeps every pin of release 1.0 exactly, with its name, layer and rectangle, so it drops in where release 1.0 sits. The floorplan places each pin from the pin table ``flow/settings/pins.tsv``, taken from the routed layout of release 1.0, the floorplan check holds the placed layout to the table, and ``make lef-check`` compares the hand-off abstract's size and pins with it (or with a 1.0 abstract given as ``LEF_REFERENCE``).

Each pin sits on the die edge. The table gives each interface's stretch of edge, measured from the south-west corner, and the layers of its pins. Within a stretch the bits stand in the order that the pin placer of release 1.0 gave them to shorten the wires to the port registers, so bits are not in index order and a bus can interleave with its valid and ready pins. Take each pin's exact place from the LEF abstract or the final DEF, and place the L2 and the PHY pins to match. The port names and widths are those of *Vervain-RA interface*, section Ports.

=====  ===================================  =====  ====================  ====================  ==============
Edge   Interface                            Pins   Stretch (um)          Pins placed (um)      Layers
=====  ===================================  =====  ====================  ====================  ==============
west   fab_wdat                             259    y 3.0 to 90.8         y 17.3 to 56.3        M4 162, M6 97
west   fab_req                              66     y 91.9 to 103.0       y 99.4 to 103.0       M4 38, M6 28
west   fab_snp                              66     y 103.0 to 114.1      y 107.1 to 114.0      M4 38, M6 28
west   fab_srsp                             275    y 114.1 to 160.4      y 114.1 to 160.2      M4 156, M6 119
west   fab_rdat                             271    y 160.4 to 206.0      y 160.4 to 175.2      M4 155, M6 116
east   lnk_rx                               321    y 3.0 to 138.8        y 3.0 to 138.0        M4 204, M6 117
east   lnk_tx                               322    y 139.9 to 206.0      y 139.9 to 157.5      M4 184, M6 138
north  reg_* and cfg_rst_n                  76     x 51.5 to 62.8        x 54.9 to 62.7        M5 43, M7 33
north  agent_rst_n                          1                            x 62.84               M5
north  agent_clk, scan_clk, cfg_clk,        4                            x 68.89, 74.89,       M5
       link_clk                                                          80.89, 86.89
north  link_rst_n                           1                            x 92.99               M5
north  test_mode, scan_en, scan_in,         66     x 93.1 to 104.3       x 93.1 to 104.3       M5 42, M7 24
       scan_out
=====  ===================================  =====  ====================  ====================  ==============

The fab_rdat and fab_srsp pins stand north of the copy-back SRAM block, because M6 is the only layer on which a net crosses an SRAM stack from west to east, and only fab_wdat crosses that block (*Vervain-RA design plan*, section Crossing the SRAM stacks). The four clock pins are fixed 6 um apart in the middle of the north edge, each over the OCC or clock switch at the root of its tree. scan_clk stands between agent_clk and cfg_clk because it forks to all three roots.

Supplies and IR drop
--------------------

The supply pins are VDD and VSS, each a set of M9 straps 1.6 um wide that run the height of the core, from y = 3.23 to 205.75 um. The straps of each net are 10.8 um apart.

=====  ======  ==============================================
Net    Straps  Centres (x, um)
=====  ======  ==============================================
VDD    12      8.56, 19.36, and every 10.8 um up to 127.36
VSS    13      3.16, 13.96, and every 10.8 um up to 132.76
=====  ======  ==============================================

The specification allows a static drop of 3% on each rail, 21 mV of the 0.7 V typical supply, and the drops of the block and of the parent add. The sign-off IR check feeds each net over its M9 pins along their whole length, so its figure is the block's own drop from its M9 straps to its cells. It takes the workload's power with the specification's 2.0 mW for each 128x64 SRAM and 3.0 mW for each 256x64 SRAM. The parent may add the rest of the 3%, from its bumps to the block's M9 straps, on each rail.

=====================================  ===========================  ============================================
Figure                                 Value                        Run
=====================================  ===========================  ============================================
block's static IR drop, VDD            1.34% (9.4 mV)               whole sign-off run on the layout of commit
                                                                    40e15b0 (release 1.0), IR check
block's static IR drop, VSS            1.40% (9.8 mV)               as above
parent's share of the 3%, VDD          1.66% (11.6 mV)              3% less the block's figure
parent's share of the 3%, VSS          1.60% (11.2 mV)              3% less the block's figure
=====================================  ===========================  ============================================

The worst VDD drop is at a clock leaf buffer near (123.9, 30.5) um, beside the read-data block, and the worst VSS drop at a read-data SRAM (u_read_buffer/g_macro[6], at (117.9, 87.8) um).

*Vervain-RA design plan*, section Power grid and IR drop, derives the current of the SRAM blocks and a bump plan for a 40 um bump grid. If your bumps land on the block's M9 with no grid of the parent between them, the parent's share holds the drop in the bump connections and along the block's M9 straps between the bumps, which the sign-off figure leaves out.

Clocks and OCCs
---------------

Every clock enters through its own pin, and the block generates no clock. The constraints create the clocks on these pins only and propagate them through the OCCs and the clock switch.

==========  =============================  ========  ===================================  ================================
Clock       Source                         Period    Root inside the block                Insertion at SS, min to max
                                                                                          (mean)
==========  =============================  ========  ===================================  ================================
agent_clk   compute-die PLL                952 ps    OCC A (u_occ_agent)                  217.1 to 255.5 ps (224.7), func
link_clk    die-to-die PHY PLL             714 ps    OCC B (u_occ_link)                   211.6 to 229.7 ps (217.9), func
cfg_clk     package management controller  10 ns     clock switch (u_cfg_clock_switch)    105.6 to 107.1 ps (106.5), func
scan_clk    test controller                10 ns     both OCCs and the clock switch       245.5 to 290.3 ps over the three
                                                                                          trees, shift
==========  =============================  ========  ===================================  ================================

The insertion figures are arrivals at the register and SRAM clock pins from the clock pin, from the insertion report of the final layout. At FF the means are 146.3 ps (agent_clk) and 141.9 ps (link_clk). The block's timing models carry these delays, so balance the L2's and the PHY's clocks against the models and not against the clock pins.

What an OCC expects of its PLL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The PLL runs whenever its domain's reset is asserted, also at power-up. The OCC flops are cleared asynchronously by that reset pin, which opens the PLL side in functional mode, so the clock reaches the domain during the reset.
* In functional mode (test_mode low) the OCC passes every PLL pulse unchanged, so the domain sees the PLL's own high and low times.
* Under test the PLL keeps running at its functional period, never faster. The OCC arms for a capture only on PLL edges that see scan_en high, through three synchronizer stages and an arm flop, so at least four PLL edges must pass after scan_en rises and before it falls. The OCC times its wait in PLL cycles (11 for OCC A and 15 for OCC B, 10.5 and 10.7 ns at the specified periods), and a faster PLL would shorten the wait below the 10 ns that scan_en is allowed to settle. The two capture pulses are PLL pulses at the PLL's own period.

What the test controller must do
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan-side gate of each OCC takes test_mode and scan_en without a synchronizer, and the register-port clock switch takes test_mode the same way. The test controller must therefore stop scan_clk low whenever scan_en changes, and change test_mode only while every clock is stopped or while all three resets are asserted. scan_clk runs at 10 ns or slower. In test mode the PLL side of each OCC stays closed during a reset too, so the reset synchronizers of the agent and link domains release only on scan_clk pulses given with scan_en high.

A pattern runs as follows. The times come from the load-capture-unload simulation of the netlist (guide *Netlist simulations*, section OCC capture) and from the OCC's RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 46 50

   * - Step
     - Action
     - Timing
   * - 1
     - Raise test_mode with the clocks stopped or the resets asserted, then release the resets.
     - The PLLs keep running.
   * - 2
     - Load: raise scan_en with scan_clk low, then give one scan_clk pulse for each bit of the longest chain.
     - 558 pulses load the longest chain. scan_en has 5 ns outside the block, and shift timing holds its path inside to 4.7 ns.
   * - 3
     - Stop scan_clk low and lower scan_en.
     - The testbench waits about 20 ns after the last shift pulse.
   * - 4
     - Each OCC synchronizes the fall, waits, and passes exactly two PLL pulses one period apart.
     - The first pulse comes 13 to 14 PLL cycles after the fall reaches the OCC, one cycle later if its first synchronizer stage settles late. The simulation of the release 1.0 netlist measured 12.3 to 13.3 ns from the scan_en fall. Both OCCs have finished within 16 ns of the fall at the OCC.
   * - 5
     - Give one scan_clk pulse with scan_en still low. It reaches only the register-port domain, whose flops take a slow capture.
     - The testbenches give it 40 ns after the fall, once both OCCs have finished, so that no cross-domain path is captured together with a PLL pulse.
   * - 6
     - Unload: raise scan_en with scan_clk low and shift out while the next pattern shifts in.
     - The testbench raises scan_en 30 ns after the register-port pulse. The first scan_clk edge already shifts every chain.

An OCC gives no more pulses until scan_en has risen and fallen again, and scan_en rising before the pulses cancels them. To leave test mode, assert the resets, lower scan_en and test_mode, and keep the PLLs running, so that each domain resets on its functional clock.

Resets
------

agent_rst_n, link_rst_n and cfg_rst_n are active low and asserted asynchronously, and the block releases each through its own synchronizers. Hold each one for at least 40 ns, alone or overlapping the others, with every clock running. *Vervain-RA interface*, section Resets, states what a reset of one domain alone does at the pins. In short, an agent reset also resets the link domain and ends the link session, a link reset ends the session while the agent domain keeps its copy-backs and ends outstanding reads with an error response, and a register-port reset restores the registers without clearing the error counters. While a domain is in reset its ports accept nothing.

The reset pins reach the synchronizers and the OCC flops only. The constraints bound each reset pin to one link period inside the block and take no removal check at the pin, so you can drive them from any clock or from none.

Scan chains
-----------

The 32 chains run from scan_in[n] to scan_out[n]. Each chain stays within one clock tree, so no chain has a lockup latch, and the flops of the OCCs and the reset synchronizers are on no chain. The scan flops have only an inverted output, so a chain with an odd number of flops inverts from scan_in to scan_out.

=========  ============================  ======  =============  ===================
Chains     Tree                          Chains  Flops each     Inverting chains
=========  ============================  ======  =============  ===================
0 to 18    OCC A (agent_clk)             19      557 or 558     the 14 of 557
19 to 30   OCC B (link_clk)              12      537 or 538     the 7 of 537
31         register-port clock switch    1       70             none
=========  ============================  ======  =============  ===================

That is 17,107 scan flops (scan stitching report). scan_en drives every scan flop and functional clock gate through a buffer tree of five levels. In shift mode scan_en is timed against scan_clk with 5 ns outside the block, and it also reaches each OCC's synchronizer, which shift mode bounds to its 10 ns wait. The chain list that the scan stitching writes (``build/flow/scan_stitch/chains.tsv``) names every flop of each chain by its instance and position, and your patterns are built from it.

Boundary timing
---------------

Each interface keeps a budget outside the block, counted from the mean arrival of its clock at the block's registers, and the block is signed off with these budgets, drivers and loads in every mode.

=========================  ==================  ==========  ==========  =======================  ======
Ports                      Clock               Outside,    Outside,    Driver                   Load
                                               max         min                                  (fF)
=========================  ==================  ==========  ==========  =======================  ======
fab_* (the L2)             agent_clk           380 ps      0           BUFx4_ASAP7_75t_R        3
lnk_* (the PHY)            link_clk            320 ps      0           BUFx4_ASAP7_75t_R        5
reg_*                      cfg_clk (scan_clk   5 ns        0           BUFx4_ASAP7_75t_R        5
                           in capture)
fab_*, lnk_*, reg_*,       scan_clk, in shift  5 ns        0           BUFx4_ASAP7_75t_R        5
scan_in, scan_out,
scan_en
=========================  ==================  ==========  ==========  =======================  ======

An input budget of 380 ps means that the L2 must present each fab_* input at the pin within 380 ps of the agent_clk edge as the block's registers see it, and hold it until that edge. An output budget of 380 ps leaves the L2 380 ps of each cycle for its wire and its own register. The same holds for the PHY with 320 ps of each link_clk cycle. Each input is driven by a BUFx4 and each output sees the load in the table. If your L2 or PHY drives harder or loads less, the block has more margin. A weaker driver, a longer wire or a larger load needs the block's timing to be run again.

lnk_rx has no ready, so the PHY must deliver every flit that the home sends within its credits. The credit loop leaves about 51 ns for the PHYs, the die-to-die wires and the home at full rate (*Vervain-RA design plan*, section Depth and the credit loop). The block also relies on every flit taken on lnk_tx reaching the home, also when link_rst_n falls right after the transfer (*Vervain-RA interface*, section Link protocol).

Estimates
---------

These figures rest on views that the kit does not give in full.

* Every timing figure that includes an SRAM, the block's timing models among them. The kit's Liberty views of fakeram_256x64, fakeram7_128x64 and fakeregfile_128x64 are typical only, so the constraints read them at every corner with a 10% derate on their delays.
* Power and IR drop. The SRAMs draw the specification's fixed 2.0 mW or 3.0 mW each, not a figure from their views.
* DRC and LVS inside the SRAM outlines, and the SRAMs in the merged GDS. The kit ships no layout of these SRAMs, so the GDS holds them as empty cells with their pins from the LEF, and sign-off sees them through their LEF views alone. Your chip-level GDS must take the SRAM layouts from wherever the real memories come from.

Rebuilding the views
--------------------

Every view is built from the committed files and the installed tools. build/ may be a link to a cache folder.

==========================  ======================================================================
Command                     Result
==========================  ======================================================================
``make layout``             synthesis, floorplan, grid, scan, placement, clock tree, routing and the
                            final stage into build/flow, with the merged GDS
``make handoff-views``      the hand-off views, from the final stage of the flow folder (build/flow,
                            or ``FLOW_DIR``) into the handoff folder beside it (``HANDOFF_DIR``).
                            It builds no layout stage itself, so run ``make layout`` first. As
                            with the flow's stages, each view is rebuilt only when the content of
                            its inputs changes.
``make views-check``        reads every hand-off view back in the open tools, and fails on a view
                            that does not load or does not agree with the others
``make views-check-bad``    runs the same read-back on the broken views in tests/cases/views_bad,
                            and passes only when exactly 14 of its 17 items fail
``make signoff``            the layout from a clean checkout, the whole sign-off and the project's
                            own checks, outside CI (about 36 GB)
==========================  ======================================================================

Hand-off views
~~~~~~~~~~~~~~

``make handoff-views`` writes these files of ``vervain_ra`` into build/handoff.

==============================================  ======================================================================
File                                            Contents
==============================================  ======================================================================
vervain_ra.odb, vervain_ra.def                  copies of the final stage's database and DEF
vervain_ra.gds                                  a copy of the merged GDS that the flow's GDS step writes, with the 18
                                                SRAM cells empty
vervain_ra.lef                                  the abstract, written by ``write_abstract_lef -bloat_occupied_layers``:
                                                the outline of 139.32 x 208.98 um, every signal pin on its edge and
                                                layer as placed (M4 to M7), VDD and VSS on the M9 mesh straps, and an
                                                obstruction over the whole outline on M1 to M9 and the
                                                threshold-voltage layers
vervain_ra.v                                    the scan-inserted netlist of the final stage without fill and tap
                                                cells, which the equivalence check reads
vervain_ra_pg.v                                 the same netlist written with ``-include_pwr_gnd``, with VDD and VSS
                                                ports and the supply pins of every cell
vervain_ra.spef                                 the parasitics of the final layout, extracted by the router with the
                                                kit's rules (rcx_patterns.rules) and the flow's via resistances
vervain_ra_ss.lib, vervain_ra_ff.lib            timing models of the functional mode at SS (0.63 V, 100 C) for setup
                                                and FF (0.77 V, 0 C) for hold, written by ``write_timing_model``
vervain_ra_func.sdc, vervain_ra_shift.sdc,      each mode's sign-off constraints as the timer holds them after the
vervain_ra_capture.sdc                          clock tree, written by ``write_sdc``
manifest.txt                                    each file with its SHA-256, the commit and the flow run
==============================================  ======================================================================

The database is in the router's own format, which OpenROAD can't read, so pass the layout to OpenROAD as the DEF. The GDS is not complete for mask work, because the kit ships no layout for the macros. ASAP7 has one set of extraction rules, which sign-off reads at SS, TT and FF, so the one SPEF serves every corner.

Each timing model is written in a session that holds its own corner alone, because with both corners loaded the FF model gets the SS clock-to-output. Both are written from the SPEF and from the functional constraints with the ``set_driving_cell`` lines taken out, so that the clock port's driver is not counted into every arc. Put your own drivers in front of each input pin, since the models count none. The models hold setup and hold arcs from the fab_* inputs to agent_clk, the lnk_* inputs to link_clk and the reg_* inputs to cfg_clk, clock-to-output arcs from the same clocks to each interface's outputs, and those three pins as clock pins with their tree delays. The reset pins and scan_in have setup arcs alone, because the functional constraints take them out of hold, and scan_out has clock-to-output arcs. scan_en, test_mode and scan_clk are held by case analysis in this mode and have no arcs, and neither have the ten input bits that the logic never reads. Time the test modes with the block's own SDC and netlist.

In the SDC files the clocks are propagated, and each port budget is referred to a register whose clock arrival is near the mean at both SS and FF. Times are in ps and capacitances in fF, as in the kit's Liberty. The reason for each exception stands in the project's constraint files and in *Vervain-RA constraints*, not in these files.

The manifest names the commit (``git rev-parse HEAD``, with ``-dirty`` where the work tree differs from it) and the flow run, which is the flow folder, the date of its final database and the hash of the final stage's inputs.

Note these limits of the views.

* The timing models are estimates. The SRAM macros have a typical view only, which every corner reads with a 10% derate, and both the header of each Liberty file and the manifest say so.
* ``write_timing_model`` leaves out path exceptions that have -through or -to points, so a model can be tighter than the block.
* The router extracts the SPEF, while sign-off extracts the layout again in OpenROAD from the DEF with the same rules. On an earlier layout (final-stage inputs ad5098df, built at about commit 2504285), the router's SPEF gave 134.8 pF of net capacitance against OpenROAD's 124.2 pF on the same nets, 8.5% more, and the median net 10% more. The models, and the parent's timing with this SPEF, are therefore somewhat pessimistic against the block's sign-off.

``make views-check`` checks that the manifest's hashes hold, that the LEF and the DEF agree on outline, pins and pin shapes, that both netlists link at SS and FF, that the SPEF annotates every loaded net, that each mode's SDC reads on the netlist, and that each model loads with the netlist's ports, the functional clocks as clock pins and an arc at every port that reaches a cell and is not held. It judges nothing that the sign-off command judges. On the views of the layout of commit 40e15b0 (release 1.0) it passed all 19 items.
