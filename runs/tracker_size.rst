Tracker size from the first synthesis
=====================================

The first synthesis of the whole design at the planned 128 entries gave 93,501 cells (commit 42d0d5c, units.rpt of the synthesis stage). The tracker held 36,387 of them, the link side with its crossings about 34,300 (receive queue 15,487, data FIFO 10,379), the fabric port 8,673 and the snoop resolver 6,005. The plan budgets 89,000 placed cells in all, so the link side and the fabric port are over their budgets by about 14,000 and 2,700 cells.

Synthesis at other sizes gave:

=========  =================  =============
Entries    Synthesized cells  Tracker cells
=========  =================  =============
128        93,501             36,387
80         78,362             23,223
48         70,600             15,216
=========  =================  =============

Placement with scan, port buffers, repair buffers, the scan_en tree and the trial tree gave 78,725 placed cells at 48 entries (commit 56fa74b, utilization report of the trial tree), about 11% over synthesis, before hold repair, for which the plan reserves about 7,000 buffers. So 48 entries, the lowest value that the requirements accept, comes nearest the 82,000 placed cells of the specification, and the default of TRACKER_ENTRIES is 48. A smaller link side (the receive queue in flops is the largest piece) would let the tracker grow again.
