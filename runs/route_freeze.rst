.. ----------------------------------------------------------------------------
.. route_freeze.rst -- the block on the outline sized at RTL freeze
.. ----------------------------------------------------------------------------

=============================================
route-freeze: the outline sized at RTL freeze
=============================================

1 Cause
=======

The first routed passes used a core of 345.4 x 230.3 um, sized from the
synthesized cell area times 1.3. Routed, the block used 52.8% of that core
(``make utilization`` on route-main-5) against the 54% target, because the
growth from synthesis to routing was 1.20 and not 1.3.

2 Fix
=====

``make outline-freeze`` sized the core again from the routed database: cells and
taps 14,894.3 um2 (fill and decap left out) and macros 27,095.8 um2 at 54% give
77,759.5 um2, a core of 341.5 x 227.7 um at 1.5 to 1. The flow then ran again
from the floorplan with 8 threads in 9 min 39 s.

3 Result
========

The figures before and after are given below. Timing is the flow's own report
after extraction (``build/flow/route_detail/timing_summary.rpt``); the clock
figures come from ``build/flow/route_detail/clock_report.rpt``.

==================================  =================  =================
Figure                              route-main-5       route-freeze
==================================  =================  =================
core (um)                           345.4 x 230.3      341.5 x 227.7
utilization (cells, taps, macros)   52.8%              53.7%
SS setup WNS (ps)                   +6.9               +21.9
SS hold WNS (ps)                    +22.1              +24.9
FF hold WNS (ps)                    +9.0               +9.0
clk insertion at SS (ps)            308.3              302.8
clk skew at SS (ps)                 30.7               26.3
clk port-register spread (ps)       22.0               19.7
aclk insertion at SS (ps)           303.7              306.7
router violations                   0                  0
SLVT share                          21.8%              12.1%
==================================  =================  =================

Detailed placement on the new core ended at -162.2 ps, on one path from the
tone buffer's ``stage_store`` register to ``ready_q`` and the write queue
entries, a fanout that placement repair legalized away from its loads. Repair
after the tree brought the whole design to +27.3 ps at global routing, and
detailed routing kept it. The path is sensitive to placement and is watched in
later runs.
