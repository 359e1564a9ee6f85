.. ----------------------------------------------------------------------------
.. signoff_rel13d.rst -- release run of revision 1.3
.. ----------------------------------------------------------------------------

==========================================
rel13d: make signoff of revision 1.3
==========================================

1 Run
=====

``make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` ran in a
fresh clone of commit f3d2c2f (tag v1.3) with an empty build folder and an
empty home folder, under sign-off command 1.6d, in 9,527 s. It rebuilt release
1.0 from synthesis to GDS and found its DEF identical to run rel12's (``make
release-digest``: ``build/flow/final/koheru_ptu.def: OK``), applied the ECOs of
revisions 1.1 and 1.2, built revision 1.3 from the sources with the three
patches in ``build/v13``, and built its GDS, picture and views. It then ran the
clock and register-file reports, the own checks, the floorplan check,
views-check and the whole sign-off of ``signoff/koheru_ptu_1v3.toml``.

The sign-off gave **SIGNOFF OPEN** for koheru_ptu_1v3 with 28 checks passed,
drc open on the pending M4.S.2 row alone, and the goals on power and leakage
met. ``make`` exited with status 2, because views-check failed (section 4).
Every other own script passed.

Run rel13c, of the same commit, had passed its own checks when the machine was
stopped, and gave no verdict. Run rel13d repeats it.

2 Sign-off
==========

The sign-off command printed the lines below (times left out).

::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  crossings    2 of 2 items passed
    PASS  bench        16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       4 of 4 items passed
    PASS  coverage     3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  grid         7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  macros       7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  routing      6 of 6 items passed
    OPEN  drc          3 of 4 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN koheru_ptu_1v3 (not signed off): 28 passed; open: drc; not applicable: antenna, rebuilt, levels, faults, record

The main figures of the report are given below against rel13, the first whole
run of revision 1.3, and rel12, the release run of revision 1.2.

================================  ==============  ==============  ==============
Figure                            rel12           rel13           rel13d
================================  ==============  ==============  ==============
power on the workload at TT       91.55 mW        52.87 mW        51.39 mW
leakage at TT                     1.328 mW        1.362 mW        1.218 mW
setup slack, func, SS             +17.2 ps        +15.5 ps        +27.8 ps
hold slack, func, FF              +6.5 ps         +7.7 ps         +10.6 ps
hold slack, func, SS              +23.1 ps        +35.2 ps        +34.4 ps
setup slack, shift, SS            +7.38 ns        +7.47 ns        +7.43 ns
static IR drop, VDD               2.75%           1.146%          1.56%
placed cells                      100,521         93,406          93,133
synthesized cells                 89,085          78,536          78,536
SLVT share (own check)            20.9%           20.4%           11.6%
================================  ==============  ==============  ==============

The goals check read 51.39 mW against 70 mW and 1.2184 mW of leakage against
1.328 mW. Mutants caught 27 of 30 with 2 proved equivalent (90%) and 20 of 20
control mutants with 3 proved equivalent. Coverage was 96.9% of lines and 96.3%
of branches. The frozen check against the revision 1.2 final DEF found 0
changes of ports, pins, pin order and outline. The worst setup paths at SS and
TT end in the detector output (``m_det_tready`` into ``output_valid`` and
``count[3]``), and the worst hold path at FF is an SRAM write-data input.

The drc check ran its deck on 161 of the die's 805 windows, and found 42
M4.S.2 markers, against 38 in rel13. A script run here on the report's marker
list found every one of the 42 inside an SRAM's outline and within 0.2 um of
its pin edge, the shapes that the pending row names. The number follows the
windows that the deck draws. ``make macro-drc`` passed on the whole die.

3 Own checks and reports
========================

The builds and the own checks printed the lines below (shortened).

::

    build/flow/final/koheru_ptu.def: OK
    Note: [SEQ-011] module koheru_ptu: 563 clock gates for 11145 bits, of which 0 keep a multiplexer
    clock: 563 inferred gates made 865 leaf gates, 302 of them copies, at most 24 registers within 30.0 um each
    timing routed       ss setup wns_ps     20.0  tns_ps        0.0  failing      0
    timing routed       ff hold  wns_ps     11.3  tns_ps        0.0  failing      0
    clock-report: 2 stages, limits judged on route_detail, 0 failed
    CHECK scan-shift PASS 16 chains, 16094 flops, 2080 shifts
    CHECK four-state PASS 16 outputs (42 bits) over 400 cycles known
    CHECK vt-share PASS 11.6% SLVT (10782 of 93133 cells; LVT 23343, RVT 59008; limit 32%)
    CHECK utilization PASS 54.1% (target 54%, limit 55%)
    CHECK macro-drc PASS M4.S.2 0, M4.W.5 0; left out 368 and 0 markers of the macros' own shapes
    own-checks: 5 passed, 0 failed
    floorplan_check: chains: 16, 1005 to 1006 flops, 16094 flops in all
    floorplan_check: PASS
    views-check: FAIL, see build/views-scratch/check/views_check.log

The clock report of the routed block gave the figures below at SS. It counts
insertion and skew through the clock gates to the registers behind them.

::

    clk   ss  insertion_ps          327.3    350.0  pass
    clk   ss  skew_ps                37.0     80.0  pass
    clk   ss  port_spread_ps         30.8     40.0  pass
    aclk  ss  insertion_ps          325.2    350.0  pass
    aclk  ss  skew_ps                 3.0     80.0  pass
    gates ss  enable_slack_ps        94.4      0.0  pass, 890 gates

The report of the tree stage, which is printed for information and not judged,
read 354.4 ps of clk insertion at SS with wires estimated on M5. The enable
slack of every gate stands in ``runs/gate_enables_rel13d.rpt``. The least is
+94.4 ps (``u_sample_path.u_loop.clockgate$_11``), a tenth of the gates have
less than +171.8 ps and the median is +334.1 ps. The enable duty of every gate
on the workload stands in ``runs/gate_duty_rel13d.tsv`` (section 5). The
register-file ports had +317.9 (W0), +231.7 (W1), +108.6 (R0) and +112.1 ps
(R1) at SS.

``runs/gate_loads.py`` on the final DEF, run after the run, found the 865
inferred gates driving 11,145 registers and nothing else, at most 24 on one
gate, and the wrapper's 25 gates driving the 8 SRAMs and 17 subtrees.

``make clock-pair-report BUILD=build/v13``, which ``make signoff`` does not
run, gave the allowed offset d of aclk against clk from -153.1 to +31.6 ps at
SS and from -51.6 to +13.5 ps at FF.

4 View check
============

views-check passed 43 of its 49 items. The six failures are timing_*, the
comparison of each scenario's timing model with the flat block, where a few
ports differ by more than the tolerance of 2.0 ps. The differences (model slack
less flat slack, ps) are given below. Every other port slack agreed within
0.98 ps.

=======  =============================================================================
Mode     Ports beyond 2.0 ps
=======  =============================================================================
func     ss: s_axil_wstrb[2]/min -5.7; tt: m_det_tready/max +3.5; ff: m_det_tready/max +3.1
shift    ss: s_axil_awvalid/min -8.6, s_axil_awaddr[4]/max -6.6, s_axil_wstrb[2]/min -5.7,
         s_axil_awaddr[2]/max -4.0, s_axil_awaddr[5]/min -3.3; tt: s_axil_awvalid/min -5.4,
         s_axil_awaddr[4]/max -4.1, m_det_tready/max +3.5; ff: s_axil_awvalid/min -3.7,
         s_axil_awaddr[4]/max -2.9, m_det_tready/max +3.1
=======  =============================================================================

A negative difference is a pessimistic model. Only ``m_det_tready`` setup is
optimistic, by up to 3.5 ps at TT and FF, where its flat slack under the
hand-off files is +148.6 ps (TT) and +201.2 ps (FF).

The following was run by hand on the rel13d views to find the cause.

* A session that writes a model, with the same database, SPEF and
  constraints, times these paths as the flat block does. For
  ``s_axil_awvalid`` in shift mode at SS both gave the same path into
  ``u_csr.data_held`` with +112.6 ps of hold, and for ``m_det_tready`` at TT
  both gave +149.3 ps of setup into ``count[3]``. The difference therefore
  arises inside the layout tool's model writer.
* Written from constraints without ``set_case_analysis``, the shift model at
  SS had the flat block's hold constraint for ``s_axil_awvalid`` (202.95 ps
  against 211.58 ps with it). At TT in func mode the case analysis made no
  difference.
* The flat worst path of ``m_det_tready`` runs through a chain of the kit's
  full adders, whose SN output is timed from their CON output. The timer warns
  at every read of the kit's Liberty that such a timing group starts at an
  output pin. With the arcs from CON to SN disabled, the flat setup slack of
  ``m_det_tready`` at TT (OpenSTA, hand-off constraints without drivers) was
  +152.74 ps for a falling and +153.93 ps for a rising input, against the
  model's +152.77 and +153.93 ps. The model writer therefore leaves those arcs
  out. The AXI4-Lite paths pass no full adder.
* The open timer's model writer, tried as a stand-in on func TT and shift SS,
  gave models that differed by up to 186 ps at 619 and 581 port slacks, so the
  layout tool's models stay.

The cause at the AXI4-Lite ports is not known, and the tolerance was not
changed. views-check stays failing on revision 1.3, and the integration notes
state the differences (*Koheru-PTU integration*, section 2.5).

5 Power
=======

The power check gave 51.39 mW on the workload at TT, 44% below rel12's
91.55 mW. By group it was 12.51 mW of clock, 6.67 mW of sequential, 4.66 mW of
combinational and 27.55 mW of macro power, of which 1.218 mW is leakage. The
breakdown by unit, with flops, gates, gated share and enable duty, is the
output of ``checks/power_breakdown.py`` on the run's files, and is set beside
rel12 and rel13 in ``runs/power_1v3.rst``, section 6. Of the 890 gates, 280
drive fewer than 8 registers and 75 drive one, where the clusters of one enable
were cut by place.

6 What was not run
==================

* ``make views-check-selftest`` is not part of ``make signoff``. Run on the
  rel13d views after the run, it passed 7 of 7: every bad input failed, the FF
  model read as the SS one 330.7 ps off and a budget of ``m_fft_tready`` made
  470 ps later with a port slack of -357.8 ps.
* ``make signoff-1.2``, ``make signoff-1.1`` and ``make signoff-1.0`` were not
  run with the scripts of revision 1.3. The builds that they use (release 1.0
  and both ECOs) were rebuilt in this run, and the release 1.0 DEF was identical
  to rel12's.
* The sign-off's drc deck ran on 161 of 805 windows, as in every run.
