Runs
====

Every figure is from the slow corner (SS) of the flow's own timing, with scan flops, clock gates, 5% OCV and the clock uncertainty in, unless the row says otherwise. The SRAM views are typical only, so every figure that rests on them is an estimate. No run has reached global or detailed routing, so overflow is that of a trial global route after the trial tree, and no DRC count exists yet.

=======================  ========  ===============  =====================  ================  ==========  ===================  =========  ==========================
Run                      Commit    Stage reached    WNS agent / link (ps)  TNS (ps)          Hold (ps)   Overflow (trial GR)  DRC        Synthesized cells, area
=======================  ========  ===============  =====================  ================  ==========  ===================  =========  ==========================
first synthesis, 128     42d0d5c   trial tree       -95.2 at repair        -6,264 at repair  +25.1       not read             not run    93,501 cells, 13,059 um2
first synthesis, 48      56fa74b   trial tree       -94.5 / -26.2 repair,  -261 repair,      -11.5 cts   3 tracks             not run    70,600 cells, 9,825 um2
                                                    -120.1 / -43.5 cts     -992 cts
timing fixes             3168660   trial tree       +11.4 / +47.6 repair,  0 repair,         -14.4 cts   not read             not run    70,344 cells, 9,827 um2
                                                    -1.2 / +30.8 cts       -5.7 cts
=======================  ========  ===============  =====================  ================  ==========  ===================  =========  ==========================

Records of the runs that decided something: tracker_size.rst, placed_timing.rst.
