Layout of release 1.2
=====================

Release 1.2 is the RTL with the keep-line fix, the test-mode bound of the SRAMs and the repeated-CopyBackAck rule, laid out anew by the whole flow from synthesis in the outline of release 1.0 and with its pins. The flow is that of release 1.0 with the changes below, each made for a cause read from a report of a 1.2 layout.

Pins
----

The flow of release 1.0 placed the pins by the netlist within each group's stretch of an edge. On the 1.2 netlist it moved 792 of the 1,728 pins, the four clock pins among them (runs/pins.rst). The floorplan now places every pin from the pin table ``flow/settings/pins.tsv``, which ``scripts/pin_table.py`` wrote from the routed DEF of a build of commit fa32bf2. ``make lef-check`` on the hand-off abstract of the working layout of commit 7b4b12b found it equal to the 1.0 pin table (1,728 signal pins) and, with ``LEF_REFERENCE`` set to the abstract that ``make layout handoff`` built from commit fa32bf2, equal to that abstract (size 139.32 by 208.98 um, 1,730 pins, 0 differences). ``make floorplan-check-bad`` shows that the floorplan check fails on a layout with one pin (fab_req_valid) moved by one M6 track.

Clock leaf over its fanout limit
--------------------------------

The sign-off electrical check of the first 1.2 layout (the RTL of commit 89b4d9f with the flow of release 1.0, ``signoff run --only slack,electrical``) failed fanout in every mode and corner::

    fail fanout/func/SS: 1 pins over; worst clkbuf_3_5__f__0001_/Y 33 (at most 32)

The tree builder had filled that net with 32 leaf buffers, as the constraints' fanout limit allows. The clock tree stage then gave the clock pin of a read-data SRAM its own leaf buffer on the tree net nearest the pin, which was that full net. The stage now takes the nearest tree net with fewer than 32 loads (``clock_net_loads`` in ``flow/settings/cts.tcl``). After the change the electrical check passed 28 of 28 items.

Hold in shift at the link inputs
--------------------------------

The same run failed hold in shift at FF::

    fail hold/shift/FF: -0.003765 ns (at least 0), lnk_rx_flit[137] to u_link_rx/flit[137]$_DFF_P_/D; 89 of 52924 endpoints miss, by 0.1722 ns in all

In shift the port budget counts from the mean scan_clk arrival over the three trees. The path report puts that reference at 151.6 ps, in the agent tree, and the clock of u_link_rx/flit[137] at 185.8 ps, behind the scan_clk padding of the link switch, so the path from the pin needs about 48 ps at FF with the uncertainty and the hold time. The functional constraints, which the repair sees, ask much less. The flow of release 1.0 chains one delay cell behind each lnk_rx_flit pin for this, which 1.0 needed for a 3.2 ps miss. Two cells left 6 endpoints short by 2.1 ps, because the functional repair then dropped the hold buffer that it had put on the same paths. Four cells, as on the scan_in ports, gave a pass (63 of 63 slack items, setup +49.1 ps, hold +2.6 ps, on the layout of the fixed flow before the RTL of commit c410783 was merged).

Congestion near (114, 55) um
----------------------------

``make congestion-map`` routes the clock-repaired placement globally, with the flow's track shares and without the extra iterations, and reports each gcell's load by direction. Over a macro the router counts the blocked M2 to M4 as used, so the load of M5 to M7 across the macro tells how much room is left above it. The window of 20 by 20 um around (114, 55) lies over read-data register files 1 and 5. Its horizontal M5 to M7 load is the load of M6, the only free horizontal layer there.

The nets that cross the read-data block between y = 41 and 89 um on M6 were counted from the routed DEF. In release 1.0 there are 493, of which 127 join cells of the receive queue on both sides of the block. The placer puts most of its entries west of the block, near the agent side that reads them, and about 500 of its 3,828 entry flops and their read-mux terms east, near link receive, which writes them. In the first 1.2 layout, with pins placed by the netlist, there are 534 (286 of the receive queue). That is the cause that the map shows.

Three changes of the floorplan were tried on the first 1.2 netlist, each measured at the clock-repaired placement and kept only if it lowered the load over the block:

#. A channel of 8.064 um across the middle of both read-data stacks, between register files 1 and 2 and between 5 and 6, so that the crossing nets could use M2 and M4 there. The channel was open to placement.
#. The receive queue held west of the read-data block by a region as tall as the block, at 60% density, so that only its write data would cross.
#. The channel of the first attempt kept free of logic by a soft placement blockage.

=====================================  ======================  ====================================
Layout                                 Window, M6 load         Tiles over the read-data block
                                       (mean of its tiles)     with M6 load of 90% or more
=====================================  ======================  ====================================
release 1.0 (commit 80b8134, the DEF   0.800                   85 of 434
of fa32bf2)
1.2, pins by the netlist               0.861                   93 of 434
1.2, channel (1)                       0.741                   111 of 434
1.2, receive queue region (2)          1.189                   416 of 434
1.2, channel free of logic (3)         0.772                   113 of 434
1.2, 1.0 pins (commit 7b4b12b)         0.658                   37 of 434
=====================================  ======================  ====================================

The channels lowered the window itself but moved the load to the rest of the block, and the region put every entry's write data over the block on M6 at once (8.8% of the die over full in that route, against 0.00% otherwise). None is kept. Placing the pins from the 1.0 table lowered the load in the window and over the whole block, although why it did was not traced further, and the routed 1.2 layout has 424 crossing nets between y = 41 and 89 um (146 of the receive queue). The first routes of the flow's own global route reported 12,965 tracks short on 7,179 gcell edges for release 1.0 and 14,167 on 5,992 edges for commit 7b4b12b, and both routes ended without overflow. The attempts' floorplan scripts are not kept. The ECO flow still places new cells outside the window (``eco_crowded_box`` in ``flow/settings/eco_change.tcl``).

Worst paths
-----------

The whole sign-off run of ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 2feeb70 timed every mode at SS, TT and FF with extracted wires and 5% OCV. Its worst path of each mode, from the slack check's own lines:

::

    setup/func/SS     0.01359 ns, u_agent_core/u_snoop_resolver/accept_head[2]$_SDFF_PP0_/QN to u_agent_core/u_fabric_port/u_srsp_buffer/entry[0][220]$_DFFE_PP_/D
    hold/func/FF      0.006668 ns, u_agent_core/u_tracker/s1_address[44]$_DFFE_PP_/QN to u_agent_core/u_tracker/g_entry[19].stored_address[8]$_DFF_P_/SI
    setup/shift/SS    0.30986 ns, u_occ_link/capture_reset_flop$_DFFE_PN0P_/QN to u_occ_link/u_pll_gate/u_icg/ENA
    hold/shift/FF     0.005818 ns, fab_srsp_data[14] to u_agent_core/u_fabric_port/u_srsp_buffer/entry[0][14]$_DFFE_PP_/D
    setup/capture/SS  0.01359 ns, u_agent_core/u_snoop_resolver/accept_head[2]$_SDFF_PP0_/QN to u_agent_core/u_fabric_port/u_srsp_buffer/entry[0][220]$_DFFE_PP_/D
    hold/capture/FF   0.006668 ns, u_agent_core/u_tracker/s1_address[44]$_DFFE_PP_/QN to u_agent_core/u_tracker/g_entry[19].stored_address[8]$_DFF_P_/SI

The setup path of func and capture runs from the snoop resolver's accept_head, which the keep-line fix added, through the kept-line compare into the snoop-response buffer, the path that limited the ECOs of release 1.1. In the flow's own report it meets by 5.77 ps at SS, and its endpoint carries a hold buffer (hold17162, BUFx2, 30.2 ps) that the hold repair put there for another path into the same pin. The hold paths of func and capture end at a scan input (SI) of a tracker entry, and that of shift at a fabric input, each with its margin of the flow's hold repair.

Release 1.0 and release 1.2
---------------------------

=====================================  ===========================  ===========================
Figure                                 Release 1.0                  Release 1.2
=====================================  ===========================  ===========================
setup, SS, sign-off                    +57.4 ps                     +13.6 ps
hold, sign-off                         +3.5 ps (shift, FF)          +5.8 ps (shift, FF)
setup and hold in the flow, SS and FF  +45.3 ps, +7.0 ps            +5.77 ps, +1.06 ps
synthesized cells                      72,546                       74,446
placed cells                           83,778                       85,906
cell area, utilization                 12,733 um2, 71.0%            12,757 um2, 71.1%
wire length                            733,316 um                   713,278 um
power, workload                        163.0 mW                     162.0 mW
IR drop, VDD and VSS                   1.34%, 1.40%                 1.62%, 1.49%
clock insertion, worst                 290.3 ps                     275.0 ps
scan_clk skew over the trees           44.8 ps                      41.2 ps
SLVT share                             6.2%                         5.1%
mutants by the design's own bench      26 of 30                     28 of 30
line and branch coverage, own bench    98.9%, 96.5% (both benches)  99.3%, 97.6%
OCC capture bits compared              142,848 with SRAM words set  143,104, none unknown
=====================================  ===========================  ===========================

Release 1.0's figures are those of its record (runs/release.rst, runs/signoff.csv at commit fa32bf2).

What failed or went unchecked
-----------------------------

* The first clean-clone run, of commit 3f6c870, failed the sign-off gate simulation of the routed netlist in run test_clocks, whose passes count on the functional state holding in shift. Commit 2feeb70 leaves those passes out on a netlist with stitched chains, so they are judged on RTL and the synthesized netlist only, and the scan shift and OCC capture simulations judge the clocks of the routed netlist.
* Mutant 10 (a read-data register file that reads in every cycle) survives every bench. No output was seen to change with it, which was not proved.
* The setup margin of the flow is 5.77 ps at SS. The sign-off figure is +13.6 ps.
* The ECO flow has not run on this database.

RTL freeze
----------

The RTL of release 1.2 is frozen at commit b723c84, which merged the repeated-CopyBackAck rule, the SRAM shift block and the test-mode read-data bound onto the keep-line fix. ``git diff b723c84 2feeb70 -- rtl/`` is empty, so the clean run judged the frozen RTL. Changes after the freeze were to the bench (bench runs keep_ack_dropped and test_clocks), the netlist simulations, the flow and the documents.

Protocol models
---------------

``taskset -c 8-14 make -k model`` at commit 5cb481d (8 threads for each run, on seven cores that the release run shared) gave the expected verdict in all 31 runs, each within its 300 s limit. The longest were pipeline_two_lines (163 s), pipeline_two_lines_read_held (155 s) and pipeline_r1_hit_waits (125 s). The keep-line runs: message_keep_full, message_keep_fix_a, message_keep_fix_a_ack_slot, message_keep_fix_ab and message_keep_fix_ab_acks_first deadlock as expected (12 to 25 s), and message_keep_fix_ab_ack_slot, message_keep_agent_reset, message_keep_two_resets and message_keep_resets pass (2 to 59 s). An earlier run at two threads for each run exceeded the limit in those three pipeline runs.
