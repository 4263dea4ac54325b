Release 1.0 pins in the 1.2 layout
==================================

Release 1.2 is laid out anew from synthesis in the 1.0 outline, and chip integration drops it in where release 1.0 sits, so every pin must keep its 1.0 name, layer, position and size. Until commit 874ec1c the floorplan placed the four clock pins at points derived from the macro positions and the other pins with the pin placer, which orders them by the netlist within each interface's stretch of edge. A new netlist therefore moves pins.

The flow of commit ce3ac7a, run with ``make FLOW_CPUS=12-13 FLOW_THREADS=2 cts`` on the present RTL, shows this. Its trial tree's layout has 792 of the 1,728 signal and clock pins away from their 1.0 rectangles (335 west, 315 east, 142 north), and the floorplan check of commit e701371 fails on it with ``pins/table: 792 pins off the table``. All four clock pins moved 0.096 um east. The new netlist has 4.4 um2 more fabric-port logic, which widens the derived west channel from 31.57 to 31.67 um, so the copy-back block and the western tracker SRAM snap two sites (0.108 um) east, and the clock pins follow the gap between the tracker SRAMs.

Pin table
---------

Release 1.0 was rebuilt from a clean checkout of commit fa32bf2 with ``make FLOW_CPUS=12-13 FLOW_THREADS=2 layout`` and ``make FLOW_CPUS=12-13 FLOW_THREADS=2 handoff``. Its routed DEF and its LEF abstract are byte for byte those of the earlier build of the same layout from commit 80b8134 (sha256 beginning 98545fd7661f for the DEF and 49c62d1cbe4a for the LEF). The pins of its floorplan DEF equal those of its routed DEF, so no later stage moved a pin.

``make pin-table PIN_DEF=<checkout of fa32bf2>/build/flow/final/vervain_ra.def`` runs ``scripts/pin_table.py``, which writes ``flow/settings/pins.tsv`` with one row a pin (name, direction, edge, layer and rectangle in DEF units) and a header that names the script, the commit and the DEF's hash. Supply pins are left out, because the power grid makes them. Each of the 1,728 rows has the same direction, layer and rectangle as its pin in the 1.0 abstract (a one-off comparison, not a make target).

========  =====  =====  =====
Edge      Layer  Pins   Total
========  =====  =====  =====
west      M4     549    937
west      M6     388
north     M5     91     148
north     M7     57
east      M4     388    643
east      M6     255
========  =====  =====  =====

The floorplan now reads the table, stops when a port has no row or a row has no port or the directions differ, and writes each pin's shape into the database with FIRM status, which DEF writes as FIXED. It does not call place_pin, which on the floorplan of this branch turned the 69-unit M6 rectangle of fab_rdat_data[100] into a 70-unit one (the M5 clock pin kept its shape). With the row of scan_en taken out and a row for a port that the netlist lacks, it stopped with two mismatches and wrote no checkpoint. The regions of the clock roots are centred on the clock pins of the table (68.892 um for agent_clk), where release 1.0 used the requested point (68.91 um), so each region edge can differ by one site from 1.0.

Checks
------

The floorplan check holds each placed pin to the table (``pins/table``), beside the checks of edges and layers. ``make floorplan-check-bad`` also runs it on the trial tree's layout with fab_req_valid moved one M6 track north through ``tests/cases/floorplan_pin_moved/move_pin.tcl``. ``make lef-check LEF_REFERENCE=... LEF_CHECKED=...`` compares two abstracts, and ``make lef-check-bad`` runs the seven-pin abstracts of ``tests/cases/lef_bad``.

===================================  =================================================  ======================================
Run (commit 5fb6cbb unless given)    Input                                              Result
===================================  =================================================  ======================================
floorplan-check                      trial tree of this branch                          pass, 32 items, 0 failed
floorplan-check-bad, moved pin       the same layout, fab_req_valid one M6 track north  fails, 32 items, 1 failed (pins/table)
floorplan-check-bad, old bad layout  tests/cases/floorplan_bad                          fails, 33 items, 26 failed
check_floorplan.tcl                  routed DEF of fa32bf2                              pass, 32 items, 0 failed
check_floorplan.tcl                  trial tree of ce3ac7a                              fails on pins/table alone, 792 pins
lef-check                            1.0 abstract against itself                        pass, 1,730 pins, 0 differences
lef-check                            1.0 abstract with one pin moved one M6 track       fails, 1 difference
lef-check                            trial tree abstract of this branch                 pass, 1,730 pins, 0 differences
lef-check-bad                        moved pin, other changes                           fails, 1 and 5 differences as meant
===================================  =================================================  ======================================

The trial tree's abstract was written with the hand-off's abstract options from the cts database by a script outside the repository. It has the 1.0 outline, signal pins and M9 supply pins. Its obstructions differ, since the comparison leaves them out.

Trial tree
----------

Placement and the trial tree finished on this branch. The figures below are the flow's own at SS with placement parasitics, from each stage log and cts.rpt. ce3ac7a and this branch ran the same synthesized netlist, so they differ only in the pins.

=========================  ============  ============  ==========  =========  ===========
Layout                     WNS agent     WNS link      TNS (ps)    Hold (ps)  Pins off
                           (ps)          (ps)                                 1.0
=========================  ============  ============  ==========  =========  ===========
1.0, commit fa32bf2        -50.10        -29.19        -227.09     -13.56     0
1.2 RTL, pins by netlist   -103.84       +31.33        -702.48     -14.57     792
(ce3ac7a)
1.2 RTL, 1.0 pins          -67.21        +32.59        -629.72     -11.96     0
(this branch)
=========================  ============  ============  ==========  =========  ===========

The worst agent_clk path of this branch runs into the FABRIC_ERRORS counter (``u_reg_port/fabric_errors[30]``), away from the pins. On 1.0 the same stage missed by 50.10 ps and the clock-tree repair closed it (+36.36 ps). In ``make FLOW_CPUS=12-13 FLOW_THREADS=2 reports`` the trial tree's insertion in shift is 303.6 ps worst (agent tree, 76.4 ps under the 380 ps of the specification), and the trial global route ends without overflow.

Not run: the stages after the trial tree, the hand-off views of 1.2, the sign-off of 1.2 and the early checks. ``lef-check-bad`` is not in the CI step list. The copy-back block and the western tracker SRAM still follow the netlist, 0.108 um east of 1.0, which the abstract does not show.
