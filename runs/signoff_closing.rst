.. ----------------------------------------------------------------------------
.. signoff_closing.rst -- make signoff from a clean checkout of 55ed9be
.. ----------------------------------------------------------------------------

==============================================
closing: make signoff from a clean checkout
==============================================

1 Run
=====

``make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` ran in a fresh
clone of commit 55ed9be with an empty build folder. It rebuilt the block from
synthesis to GDS, wrote the picture and the hand-off views, ran the clock and
register-file reports, the project's own checks, the floorplan check and
views-check, and then the whole sign-off command. It took 9,355 s (2 h 36 min)
and exited 2. ``runs/signoff.csv`` and ``doc/layout.png`` come from it. The run
before it, closing-1 on 0fe1200, was stopped after electrical failed
(``runs/closure_rounds.rst``).

2 Report lines
==============

The project's own checks printed the lines below (shortened).

::

    clock-report: 2 stages, limits judged on route_detail, 0 failed
    CHECK scan-shift PASS 16 chains, 15867 flops, 2052 shifts
    CHECK four-state PASS 16 outputs (42 bits) over 400 cycles known
    CHECK vt-share PASS 11.8% SLVT (11558 of 98148 cells; limit 32%)
    CHECK utilization PASS 54.0% (target 54%, limit 55%)
    CHECK macro-drc PASS M4.S.2 0, M4.W.5 0; left out 368 and 0 markers of the macros' own shapes
    own-checks: 5 passed, 0 failed
    floorplan_check: PASS
    views-check: 37 passed, 0 failed

The sign-off command ended as below.

::

    FAIL  ir           1 of 2 items passed, 6176 s
            fail drop/VDD: 3.0011 % (at most 3), 21 mV at clk_sram_5 (157.68, 226.53)
    OPEN  drc          3 of 4 items passed, 8343 s
            rule/M4.S.2: 38 of 'Min. horizontal spacing between M4 : 40nm' ... (pending, tool:)
    PASS  mutants      2 of 2 items passed (27 of 30, 20 of 20)
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    SIGNOFF FAIL koheru_ptu (not signed off): 26 passed; failed: ir; open: drc;
            not applicable: frozen, antenna, rebuilt, levels, faults, record

3 Figures
=========

The main figures of the run are given below.

=================================  ==================  ==================
Figure                             so-freeze           closing
=================================  ==================  ==================
setup slack, worst (SS)            +29.4 ps            +17.7 ps
hold slack, worst (FF)             +7.8 ps             +4.8 ps
clock latency, worst               305.3 ps            315.6 ps
clock skew                         28.6 ps             27.9 ps
port-register skew                 13.6 ps             10.1 ps
IR drop, VDD                       2.96%               3.0011%
power (workload, TT)               89.7 mW             92.5 mW
utilization                        53.7%               54.0%
placed cells                       97,312              98,148
synthesized cells                  89,209              88,945
DRC markers judged                 38 (2 rules)        38 (M4.S.2, pending)
electrical                         fail                pass
=================================  ==================  ==================

4 Diagnosis
===========

The worst VDD drop lies at the north end of the channel between
u_sram_b0_c0_p1 and u_sram_b0_c1_p1, among the SRAM clock buffers
(``clk_sram_5``) and the register clock pads there. The channels have no M7
strap, since M7 runs at a 21.6 um pitch and the channel is 10 um wide, and
over the SRAM row M6 runs sparse at the same pitch to leave room for the
wires that cross the row. The last sparse M6 pair lies about 9 um below the
channel's north end, so those cells hang on thin M5 straps. The drop there
was 21.0 mV against about 10 mV 10 um lower, and the other three channels
read 16.9, 18.0 and 9.2 mV at their north ends. so-freeze had the same spot at
2.96%; the clock buffers added since then raised it past the limit.

5 Fix and what was not run
==========================

Commit 0090353 adds one M6 supply pair along the north edge of the row, on the
dense straps' grid. ``flow/ir_estimate.tcl`` compares grids under one uniform
activity with ideal sources on the M9 straps. It is not the sign-off's drop.
At the north end of the b0 parity-1 channel it fell from 30.6 mV (the closing
block) to 24.3 mV (run l6), and at the other channels from 22.6, 24.2 and 12.4
to 18.4, 20.6 and 11.2 mV. The l6 block routed with no violation, SS setup
+1.9 ps and FF hold +7.9 ps in the flow's own figures.

A partial sign-off run on the l6 block (l6-partial, ``signoff run ... --only
power,ir,slack,electrical -j 4``, 50 min) passed all four checks and printed
the lines below.

::

    PASS  electrical   13 of 13 items passed, 1807 s
    PASS  slack        36 of 36 items passed, 1809 s
    PASS  power        4 of 4 items passed, 1964 s
    PASS  ir           2 of 2 items passed, 2787 s
            drop/VDD: 2.7501 % (at most 3), 19.3 mV at clk_sram_5 (157.68, 226.53)
            drop/VSS: 1.8679 % (at most 3), 13.1 mV at clk_sram_3 (256.824, 226.8)
    figures: power_mw=91.159 setup_slack_ns=0.009351 hold_slack_ns=0.006531

The worst VDD spot stayed where it was and fell from 21.0 to 19.3 mV. VSS fell
from 18.6 to 13.1 mV. A second partial run on the same block (l6-drc,
``--only drc,grid,lvs -j 6``, 46 min) printed the lines below.

::

    PASS  grid         7 of 7 items passed, 422 s
    PASS  lvs          7 of 7 items passed, 644 s
    OPEN  drc          3 of 4 items passed, 2747 s
            fail rule/M4.S.2: 38 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]

No whole sign-off run has been made on this block, so gatesim, mutants, rtl,
equiv, clocks and the other checks stand unconfirmed on it.
