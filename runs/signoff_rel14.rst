.. ----------------------------------------------------------------------------
.. signoff_rel14.rst -- release run of revision 1.4
.. ----------------------------------------------------------------------------

======================================
rel14: make signoff of revision 1.4
======================================

1 Run
=====

``make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` ran in a
fresh clone of commit f7baf4a (tag v1.4) with an empty build folder and an
empty home folder, under sign-off command 1.6d, in 5,791 s. It rebuilt release
1.0 from synthesis to GDS and found its DEF identical to run rel12's (``make
release-digest``: ``build/flow/final/koheru_ptu.def: OK``), applied the ECOs of
revisions 1.1 and 1.2, built revision 1.4 from the sources with the four
patches in ``build/v14``, and built its GDS, picture and views. It then ran the
clock and register-file reports, the own checks, the floorplan check,
views-check and the whole sign-off of ``signoff/koheru_ptu_1v4.toml``.

The sign-off gave **SIGNOFF OPEN** for koheru_ptu_1v4 with 28 checks passed,
drc open on the pending M4.S.2 row alone, and every goal met. ``make`` exited
with status 2, because views-check failed 6 of its 49 items (section 4). Every
other own script passed.

2 Sign-off
==========

The sign-off command printed the lines below (times left out).

::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed
    PASS  placement    4 of 4 items passed
    PASS  crossings    2 of 2 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  frozen       4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    PASS  macros       7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  routing      6 of 6 items passed
    OPEN  drc          3 of 4 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN koheru_ptu_1v4 (not signed off): 28 passed; open: drc; not applicable: antenna, rebuilt, levels, faults, record

The main figures of the report are given below against rel13d, the release
run of revision 1.3.

================================  ==============  ==============
Figure                            rel13d          rel14
================================  ==============  ==============
power on the workload at TT       51.39 mW        51.25 mW
leakage at TT                     1.218 mW        1.243 mW
setup slack, func, SS             +27.8 ps        +17.4 ps
hold slack, func, FF              +10.6 ps        +11.5 ps
hold slack, func, SS              +34.4 ps        +37.2 ps
setup slack, shift, SS            +7.43 ns        +7.44 ns
static IR drop, VDD               1.56%           1.27%
placed cells                      93,133          93,388
synthesized cells                 78,536          79,034
registers                         --              16,126
SLVT share (own check)            11.6%           14.2%
latency, drain, sample input      33, 8,192, 800  33, 8,192, 800
================================  ==============  ==============

The goals check read 51.255 mW against 70 mW, 1.2426 mW of leakage against
1.328 mW, a latency of 33 cycles against 36, no drain excess, 800 sample beats
a 1,000 cycles and a die of 79,198 um2. The worst setup path at SS, TT and FF
runs from ``m_det_tready`` into ``u_det_out.count[3]`` (+17.4, +126.1 and
+185.6 ps), as in rel13d. Mutants caught 27 of 30 with 2 proved equivalent
(90%) and 20 of 20 control mutants with 3 proved equivalent. The three
survivors are those of rel13d: the second term of ``room_flip``, the Farrow's
bit 5 of ``h3_low`` and the vector CORDIC's fold flag. Coverage was 96.98% of
lines and 96.45% of branches. The frozen check against the revision 1.2 final
DEF found 0 changes of ports, pins, pin order and outline.

The drc check ran its deck on 161 of the die's 805 windows and found 38 M4.S.2
markers. A check run here on the report's marker list and the final DEF found
every one of the 38 inside an SRAM's outline and within 0.2 um of its pin edge,
the shapes that the pending row names. ``make macro-drc`` passed on the whole
die.

3 Own checks and reports
========================

The builds and the own checks printed the lines below (shortened).

::

    build/flow/final/koheru_ptu.def: OK
    Note: [SEQ-011] module koheru_ptu: 564 clock gates for 11162 bits, of which 0 keep a multiplexer
    clock: 564 inferred gates made 804 leaf gates, 240 of them copies, at most 24 registers within 30.0 um each
    timing repaired     ss setup wns_ps      5.6  tns_ps        0.0  failing      0   (global route)
    timing routed       ss setup wns_ps     13.5  tns_ps        0.0  failing      0
    timing routed       ff hold  wns_ps     12.1  tns_ps        0.0  failing      0
    clock-report: 2 stages, limits judged on route_detail, 0 failed
    CHECK scan-shift PASS 16 chains, 16126 flops, 2084 shifts
    CHECK four-state PASS 16 outputs (42 bits) over 400 cycles known
    CHECK vt-share PASS 14.2% SLVT (13266 of 93388 cells; LVT 21682, RVT 58440; limit 32%)
    CHECK utilization PASS 54.1% (target 54%, limit 55%)
    CHECK macro-drc PASS M4.S.2 0, M4.W.5 0; left out 368 and 0 markers of the macros' own shapes
    own-checks: 5 passed, 0 failed
    floorplan_check: chains: 16, 1007 to 1008 flops, 16126 flops in all
    floorplan_check: PASS
    views-check: FAIL, see build/views-scratch/check/views_check.log

The clock report of the routed block gave the figures below at SS. It counts
insertion and skew through the clock gates to the registers behind them.

::

    clk   ss  insertion_ps          317.1    350.0  pass
    clk   ss  skew_ps                41.4     80.0  pass
    clk   ss  port_spread_ps         20.9     40.0  pass
    aclk  ss  insertion_ps          322.0    350.0  pass
    aclk  ss  skew_ps                 2.0     80.0  pass
    gates ss  enable_slack_ps        78.4      0.0  pass, 829 gates

The report of the tree stage, which is printed for information and not judged,
read -22.1 ps of enable slack with wires estimated on M5, and the routed block
met it. The enable slack of every gate stands in ``runs/gate_enables_rel14.rpt``.
The least is +78.4 ps (``u_sample_path.u_loop.clockgate$_12``), a tenth of the
gates have less than +177.8 ps and the median is +348.9 ps. Of the 829 gates,
232 drive fewer than 8 registers and 66 drive one. The register-file ports had
+286.7 (W0), +302.3 (W1), +95.9 (R0) and +93.6 ps (R1) at SS.

``runs/gate_loads.py`` on the final DEF, run after the run, found the 804
inferred gates driving 11,162 registers and nothing else, at most 24 on one
gate, and the wrapper's 25 gates driving the 8 SRAMs and 17 subtrees.

The layout of this run is the one of run trial-v14b: its routed DEF was
compared byte for byte with the trial's and is identical.

4 View check
============

views-check passed 43 of its 49 items. The six failures are timing_*, the
comparison of each scenario's timing model with the flat block. The ports
beyond the tolerance of 2.0 ps (model slack less flat slack, ps) are given
below. A negative difference is a pessimistic model.

=======  =============================================================================
Mode     Ports beyond 2.0 ps
=======  =============================================================================
func     ss: m_det_tready/max +3.4, s_axil_wstrb[0]/min -5.7, s_axil_wstrb[2]/min -5.4;
         tt: s_axil_wstrb[0]/min -3.6; ff: s_axil_wstrb[0]/min -2.6
shift    ss: 12 ports, s_axil_awvalid/min -8.3, s_axil_wvalid/min -8.2, s_axil_awaddr/max
         -6.6 to -7.4, m_det_tready/max +3.4 and others; tt: s_axil_awvalid/min -5.5,
         s_axil_wvalid/min -5.4, s_axil_wstrb[0]/min -3.6; ff: s_axil_awvalid/min -2.4,
         s_axil_wvalid/min -2.3, s_axil_wstrb[0]/min -2.6
=======  =============================================================================

The cause at ``m_det_tready`` is the one found in rel13d: the model writer
leaves out the full adders' arcs from CON to SN. One more test was run by hand
on the rel14 views (run views-nod). With every ``set_timing_derate`` line taken
out of the constraints of the shift SS model and of its hand-off constraints,
the comparison gave the same picture, -8.83 ps at ``s_axil_awvalid/min`` and
12 ports beyond 2.0 ps, so the derates are not the cause. The flat worst hold
path of ``s_axil_awvalid`` in shift mode ends at the D pin of
``u_csr.address_held``. The cause at the AXI4-Lite ports is still not known, and
the tolerance was not changed.

5 Runs before the release run
=============================

Each fault of revision 1.3 has a run of the testbench. With the bench of
revision 1.4 on the revision 1.3 RTL (run tb-on-1v3), the six entries that
hold the new runs failed and the other six passed. The first failure of each
was the following.

::

    fail run/test=minus40,pairing_a: [195168] ERROR packet output 8704 never left, 20000 cycles after symbol 1 completed at edge 175168
    fail run/test=exit3,pairing_b: [242585] ERROR pairing_b fft_out.hex line 17438: got 006d3caa, expected 006cfcaa
    fail run/test=late,pairing_c: [310652] ERROR packet output 8704 never left, 20000 cycles after symbol 1 completed at edge 290652
    fail run/test=tone_order,bank_busy: [154712] ERROR symbol 3 went on at edge 154712 while 6174 entries of symbol 1 were still to leave bank 1
    fail run/test=restart,pilot_edge: [233692] ERROR detector entry 16384 (lane 0): got chain 0 index 0 data ffe5004c, expected chain 0 index 0 data ffe4004c
    fail run/test=axi,capture_edge,param_writes,wait_bound: [235929] ERROR m_fft_tvalid did not come back within 131135 edges of the last event at edge 104794

On revision 1.3 pairing_b does not hang at output (1 + D) L. Its updates go to
the wrong packet, which the run sees in the FFT-bound stream. On the revision
1.4 sources all twelve entries passed, with coverage and mutants as in rel14
(run fn-1v4), and the gate simulation passed 24 of 24 on the trial layout's
netlists in 1,315 s (run gs-1v4).

After the run, the run pilot_tlast joined the bench (commit 6b5a16b) for a
fit requested at ``tlast`` one beat after the symbol's last pilot. On the
revision 1.3 RTL its entry failed in pilot_tlast (run tb-on-1v3b)::

    fail run/test=restart,pilot_tlast,pilot_edge: [233685] ERROR detector entry 16384 (lane 0): got chain 0 index 0 data ffe7004d, expected chain 0 index 0 data ffe7004c

On the revision 1.4 sources all twelve entries passed, with the coverage and
mutants of rel14 (run fn-1v4b). It changes no RTL, and rel14's gate simulation
did not run it.

The first draft of the restart hold decoded the bank state in front of the
write queues' push. Its path from ``current_bank`` reached the clock gate
enables of the queues, and global routing missed setup by 204 ps after repair
(run trial-v14a), with datapaths elsewhere losing up to 83 ps as repair spent
itself there. The second draft holds the restart beat in a register and
issues it again, which leaves the push logic of revision 1.3.

====================  ==============  ==============
Figure                trial-v14a      trial-v14b
====================  ==============  ==============
setup at SS, GR       -204.0 ps       +5.6 ps
hold at FF, GR        +4.0 ps         +20.0 ps
setup at SS, routed   not routed      +13.5 ps
hold at FF, routed    not routed      +12.1 ps
====================  ==============  ==============

6 What was not run
==================

* ``make views-check-selftest`` is not part of ``make signoff``. Run on the
  rel14 views after the run (run vcst-rel14, 73 s), it passed 7 of 7: every bad
  input failed, the FF model read as the SS one +319.7 ps off and a budget of
  ``m_fft_tready`` made 470 ps later with a port slack of -366.0 ps.
* ``make clock-pair-report``, which ``make signoff`` does not run, was run on
  the rel14 views after the run for the integration notes.
* ``make signoff-1.3``, ``make signoff-1.2``, ``make signoff-1.1`` and ``make
  signoff-1.0`` were not run with the scripts of revision 1.4. The builds of
  release 1.0 and of both ECOs were rebuilt in this run, and the release 1.0
  DEF was identical to rel12's.
* The sign-off's drc deck ran on 161 of 805 windows, as in every run.
