Runs
====

Every figure is from the slow corner (SS) of the flow's own timing, with scan flops, clock gates, 5% OCV and the clock uncertainty in, unless the row says otherwise. The SRAM views are typical only, so every figure that rests on them is an estimate. Rows up to "timing fixes" stop at the trial tree, so their overflow is that of a trial global route. Routed rows give the router's own marker count as DRC, and hold at SS and FF.

=======================  =======  ==============  =====================  ================  ==================  ================  =======  ===================  ===========  ===========  ===========
Run                      Commit   Stage reached   WNS agent / link (ps)  TNS (ps)          Hold (ps)           Overflow          DRC      Cells                Cell area    Macro area   Utilization
                                                                                                                                                                 (um2)        (um2)
=======================  =======  ==============  =====================  ================  ==================  ================  =======  ===================  ===========  ===========  ===========
first synthesis, 128     42d0d5c  trial tree      -95.2 at repair        -6,264 at repair  +25.1               not read          not run  93,501 synthesized   13,059       not read     not read
first synthesis, 48      56fa74b  trial tree      -94.5 / -26.2 repair,  -261 repair,      -11.5 cts           3 tracks (trial)  not run  70,600 synthesized   9,825        not read     not read
                                                  -120.1 / -43.5 cts     -992 cts
timing fixes             3168660  trial tree      +11.4 / +47.6 repair,  0 repair,         -14.4 cts           not read          not run  70,344 synthesized   9,827        not read     not read
                                                  -1.2 / +30.8 cts       -5.7 cts
first route              6a1dc10  routed, GDS     +44.6 / +38.3          0                 +21.0 SS, +6.4 FF   0                 4        81,030 placed        not read     not read     not read
first full pass          594b4aa  routed, GDS,    +33.6 / +58.9          0                 +26.4 SS, +4.3 FF   0                 19       84,979 placed        not read     not read     not read
                                  whole sign-off
pin band, scan_in delay  db57d66  routed, GDS     +54.8 worst            0                 +25.3 SS, +3.3 FF   0                 0        84,727 placed        not read     not read     not read
read-return guard, link  ba51dc3  routed, GDS     +25.6 worst (flow),    0                 +2.6 worst (flow),  0                 0        86,845 placed        13,040       6,541        71.6%
ports, scan_en leaves                             +39.3 sign-off                           +3.7 sign-off
snoop resolver fix,      b546de4  routed, GDS,    +45.3 worst (flow),    0                 +24.0 SS, +7.0 FF   0                 0        83,778 placed        12,733       6,541        71.0%
frozen outline                    whole sign-off  +57.4 sign-off                           (flow), +3.5
                                                                                           sign-off
ECO 1 (release 1.1       31d8e60  routed, GDS     -268.8 worst (flow),   -681,614          +26.1 SS, +3.0 FF   not read          1,831    94,234 placed        not read     6,541        75%
candidate)                                        -250.3 sign-off                          (flow)
ECO 2 (release 1.1       0fd06a3  routed, GDS,    -15.9 worst (flow),    -346              +24.7 SS, +3.4 FF   not read          0        86,119 placed        12,969       6,541        71.9%
candidate)                        whole sign-off  -1.5 sign-off                            (flow), -0.47
                                                                                           sign-off
ECO 3 (release 1.1)      2f42414  routed, GDS,    +0.05 worst (flow),    0                 +23.3 SS, +5.5 FF   not read          0        86,445 placed        13,026       6,541        72.1%
                                  whole sign-off  +10.4 sign-off                           (flow), +1.16
                                  (clean clone)                                            sign-off
release 1.2              2feeb70  routed, GDS,    +5.8 worst (flow),     0                 +14.8 SS, +1.1 FF   0                 0        85,906 placed        12,757       6,541        71.1%
                                  whole sign-off  +13.6 sign-off                           (flow), +5.8
                                  (clean clone)                                            sign-off
=======================  =======  ==============  =====================  ================  ==================  ================  =======  ===================  ===========  ===========  ===========

The layout of the row of commit b546de4 is the flow at that commit on the RTL of commit 22ddb5e, which CI and ``make layout`` rebuild, and commits 40e15b0 and fa32bf2 give the same layout. Its sign-off figures come from the whole run of runs/second_full_pass.rst, and the whole run with the record (commit 40e15b0) and the release run (commit fa32bf2) repeat them with SIGNOFF PASS (runs/release.rst). The row of commit ba51dc3 has sign-off figures from the slack and electrical checks alone. Cells count standard cells without taps, fill and decap. Cell area, macro area and utilization are those of the sign-off placement check from commit b546de4 on. The row of commit ba51dc3 gives its recorded 19,581 um2 less the macros, over the same core. The rows before it recorded cells and macros together only, 18,716, 19,341 and 19,424 um2 for the three routed rows, against a core that the floorplan still derived from each netlist.

The row of release 1.2 is the whole flow on the RTL of its freeze, in the 1.0 outline and pins, from ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of its commit (release12_layout.rst). The ECO rows start from the 1.0 database and are described in eco1.rst, eco2.rst and eco3.rst; ECO 2's cell area and utilization are those of the project's cell check, and ECO 3's those of the sign-off placement check of ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of its commit. Records of the runs that decided something: tracker_size.rst, placed_timing.rst, first_full_pass.rst, snoop_parking.rst, mutant_26.rst, second_full_pass.rst, release.rst, mutants_90_98.rst, occ_capture_unknowns.rst, eco1.rst, eco2.rst, eco3.rst, pins.rst, ack_dropped.rst, mutants_release_1_2.rst, release12_layout.rst, speed_grades.rst.
