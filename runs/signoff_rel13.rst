.. ----------------------------------------------------------------------------
.. signoff_rel13.rst -- make signoff of revision 1.3 from a clean checkout
.. ----------------------------------------------------------------------------

==============================================
rel13: make signoff of revision 1.3
==============================================

1 Run
=====

``make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` ran in a fresh
clone of commit 2258673 with an empty build folder and an empty home folder,
under sign-off command 1.6d. It rebuilt release 1.0 from synthesis to GDS and
found its DEF identical to run rel12's (``make release-digest``), applied the
ECOs of revisions 1.1 and 1.2, built revision 1.3 from the sources with the
three patches, and built the GDS, the picture and the views from the 1.3 final
database. It ran the clock and register-file reports, the own checks, the
floorplan check and views-check, and then the sign-off of
``signoff/koheru_ptu_1v3.toml``.

The run's ``make`` was stopped 2 h 34 min in, by a command given here to stop a
second run that had started beside it, while the sign-off command was running.
The sign-off command itself ran on to its end and wrote its report, which this
record quotes. The run's exit status and ``runs/signoff.csv`` rows are
therefore not a run's own, and the sign-off's verdict is read from its report.

2 Report lines
==============

The builds and the project's own checks printed the lines below (shortened).

::

    build/flow/final/koheru_ptu.def: OK
    Note: [SEQ-011] module koheru_ptu: 563 clock gates for 11145 bits, of which 0 keep a multiplexer
    clock: 563 inferred gates made 860 leaf gates, 297 of them copies, at most 24 registers within 30.0 um each
    clock: 8 SRAM clock pins held back, 8 of them behind a gate
    timing routed       ss setup wns_ps     22.3  tns_ps        0.0  failing      0
    timing routed       ff hold  wns_ps     10.2  tns_ps        0.0  failing      0
    clock-report: 2 stages, limits judged on route_detail, 0 failed
    CHECK scan-shift PASS 16 chains, 16094 flops, 2080 shifts
    CHECK four-state PASS 16 outputs (42 bits) over 400 cycles known (build/v13/src/rtl/)
    CHECK vt-share PASS 20.4% SLVT (19098 of 93406 cells; LVT 17400, RVT 56908; limit 32%)
    CHECK utilization PASS 54.2% (target 54%, limit 55%)
    CHECK macro-drc PASS M4.S.2 0, M4.W.5 0; left out 368 and 0 markers of the macros' own shapes
    own-checks: 5 passed, 0 failed
    floorplan_check: FAIL chains: chain 3 from scan_in[3] stops at net u_tone_buf._2551_ after 447 flops

The clock report of the routed block gave the figures below at SS, and listed
the enable slack of each of the 885 gates beside it, the least +112.3 ps (the
lane gate) and +124.2 ps for an inferred gate.

::

    clk   ss  insertion_ps          312.7    350.0  pass
    clk   ss  skew_ps                36.2     80.0  pass
    clk   ss  port_spread_ps         27.0     40.0  pass
    aclk  ss  insertion_ps          314.7    350.0  pass
    aclk  ss  skew_ps                 1.9     80.0  pass
    gates ss  enable_slack_ps       112.3      0.0  pass, 885 gates

The sign-off command's report gave the verdict and figures below. The run's
build folder was on the machine's cache and was lost when the machine was
replaced; the figures were read from its report during the session that ran
it.

* Verdict SIGNOFF FAIL for ``koheru_ptu_1v3``, from one check: goals failed on
  ``leakage_power_mw`` at 1.3618 mW against the goal of 1.328 mW.
* drc open on the pending row of the 38 M4.S.2 markers alone, the same
  markers of the kit's SRAM abstract as in runs rel11 and rel12.
* The other 30 checks passed, among them lock, design, bench (16 of 16),
  coverage, mutants, gatesim (24 of 24), rtl, equivalence, frozen (4 of 4),
  slack (36 of 36 items), clocks, electrical, ir, lvs and power.

==============================  =================  ==============
Figure                          rel13              Specification
==============================  =================  ==============
power on the workload at TT     52.87 mW           goal 70 mW
leakage at TT                   1.362 mW           goal 1.328 mW
setup slack, func, SS           +15.5 ps           >= 0
hold slack, func, FF            +7.7 ps            >= 0
hold slack, func, SS / TT       +35.2 / +23.9      >= 0
setup slack, shift              +7.47 ns           >= 0
static IR drop                  1.146% (8.0 mV)    3%
placed cells                    93,406
synthesized cells               78,536
tone latency                    33 cycles          36
die area                        79,197.6 um2
==============================  =================  ==============

3 Diagnosis and fixes
=====================

The floorplan check failed on a scan chain that its tracer could not follow.
A timing repair had put a clock inverter cell (``CKINVDCx20_ASAP7_75t_L``) on
chain 3, and the tracer passed only buffers, inverters and hold cells. The scan
shift simulation of the same netlist passed all 16 chains, so the chains were
whole. The tracer now passes clock inverter cells too (commit f3d2c2f), and the
rel13 layout then passes the routed floorplan check, with 16 chains of 1,005
to 1,006 flops.

The leakage goal failed by 34 uW. The tree builder had sized 860 leaf clock
gates into SLVT, each leaking about 100 nW at TT against about 10 nW in LVT
(``runs/power_1v3.rst``, section 5). Commit 0807de6 keeps the clock gates out
of SLVT in the respin's sizing. Trial respin-t6 rebuilt the layout with it and
gave a flow estimate of 1.20 mW at TT, with setup +20.0 ps and hold +11.3 ps
(FF) in the flow.

Run rel13c, a whole ``make signoff`` of commit f3d2c2f with both fixes, passed
its own checks (SLVT 11.6%) and was stopped with the machine while its sign-off
command ran, so it gave no verdict. Run rel13d repeats it.
