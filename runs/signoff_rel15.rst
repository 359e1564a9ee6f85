.. ----------------------------------------------------------------------------
.. signoff_rel15.rst -- release run of revision 1.5
.. ----------------------------------------------------------------------------

======================================
rel15: make signoff of revision 1.5
======================================

1 Run
=====

``make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` ran in a
fresh clone of commit 4620161 (tag v1.5) with an empty build folder and an
empty home folder, under sign-off command 1.6d, in 9,944 s. It rebuilt release
1.0 from synthesis to GDS and found its DEF identical to run rel12's (``make
release-digest``: ``build/flow/final/koheru_ptu.def: OK``), applied the ECOs of
revisions 1.1 and 1.2, built revision 1.5 from the sources with the five
patches in ``build/v15``, and built its GDS, picture and views. It then ran the
clock and register-file reports, the own checks, the floorplan check,
views-check and the whole sign-off of ``signoff/koheru_ptu_1v5.toml``.

The sign-off gave **SIGNOFF OPEN** for koheru_ptu_1v5 with 28 checks passed,
drc open on the pending M4.S.2 row alone, and every goal met. ``make`` exited
with status 2, because views-check failed 6 of its 49 items (section 4). Every
other own script passed. The final DEF of revision 1.5 was identical to that
of run trial-v15b.

The machine of run rel15 was replaced after the run, and its build folder was
lost with it. Its figures in ``runs/signoff.csv``, its layout picture and the
figures of this record that were taken before were kept. Run rel15b repeated
the same command on the same commit in a fresh clone with an empty build folder
and an empty home folder, in 5,232 s. It gave the same final DEF, the same sign-off lines and the same
figures as rel15, apart from the record check (section 2). The figures of this record that
name rel15b were read from its reports.

2 Sign-off
==========

The sign-off command printed the lines below in run rel15b (times left out).
Run rel15 printed the same lines but the last two. Its record line read
``N/A record 17 figures were written to runs/signoff.csv, not compared`` and
its verdict ``SIGNOFF OPEN koheru_ptu_1v5 (not signed off): 28 passed; open:
drc; not applicable: antenna, rebuilt, levels, faults, record``. Run rel15b
ran without ``--record`` on commit 4620161, which holds no row of
``koheru_ptu_1v5`` in ``runs/signoff.csv``, because the rows of rel15 were
committed after it. Its record check therefore ended in an error. The 17
figures that rel15b printed equal the rows that rel15 wrote, to the digits
that rel15b printed.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed
    PASS  placement    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  frozen       4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    2 of 2 items passed
    PASS  macros       7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  ir           2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  routing      6 of 6 items passed
    OPEN  drc          3 of 4 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL koheru_ptu_1v5 (not signed off): 28 passed; failed: record; open: drc; not applicable: antenna, rebuilt, levels, faults

The main figures of the report are given below against rel14, the release
run of revision 1.4.

================================  ==============  ==============
Figure                            rel14           rel15
================================  ==============  ==============
power on the workload at TT       51.25 mW        51.66 mW
leakage at TT                     1.243 mW        1.209 mW
setup slack, func, SS             +17.4 ps        +10.6 ps
hold slack, func, FF              +11.5 ps        +3.3 ps
hold slack, func, SS              +37.2 ps        +38.0 ps
setup slack, shift, SS            +7.44 ns        +7.47 ns
static IR drop, VDD               1.27%           1.62%
placed cells                      93,388          94,616
synthesized cells                 79,034          79,492
registers                         16,126          16,127
SLVT share (own check)            14.2%           10.5%
latency, drain, sample input      33, 8,192, 800  33, 8,192, 800
================================  ==============  ==============

The goals check read 51.659 mW against 70 mW, 1.2089 mW of leakage against
1.328 mW, a latency of 33 cycles against 36, no drain excess, 800 sample beats
a 1,000 cycles and a die of 79,198 um2 (run rel15b). The worst setup path at
SS, TT and FF runs from ``m_det_tready`` into ``u_det_out.count[3]`` (+10.6,
+121.0 and +178.7 ps), as in rel14. Mutants caught 27 of 30 with 2 proved
equivalent (90%) and 20 of 20 control mutants with 3 proved equivalent. The
three survivors are those of rel14: the second term of ``room_flip``, the
Farrow's bit 5 of ``h3_low`` and the vector CORDIC's fold flag. Coverage was
97.00% of lines and 96.46% of branches. The frozen check against the revision
1.2 final DEF found 0 changes of ports, pins, pin order and outline.

The worst hold path at FF runs from ``u_sram_b0_c1_p0.address_q[10]`` into an
address input of its SRAM (+3.3 ps). The SRAM's hold figure comes from the
kit's typical-only Liberty, and the path met hold in every corner and mode.

The drc check ran its deck on 161 of the die's 805 windows and found 42 M4.S.2
markers, the first at (149.56, 67.45), at an SRAM pin edge, the shapes that the
pending row names. ``make macro-drc`` passed on the whole die.

3 Own checks and reports
========================

The builds and the own checks printed the lines below in run rel15b
(shortened).

::

    build/flow/final/koheru_ptu.def: OK
    Note: [SEQ-011] module koheru_ptu: 564 clock gates for 11162 bits, of which 0 keep a multiplexer
    clock: 564 inferred gates made 830 leaf gates, 266 of them copies, at most 24 registers within 30.0 um each
    clock: 777 leaf gates joined the nearest scan enable leaf, at most 41.3 um away, 0 buffers left without a load removed
    timing repaired     ss setup wns_ps     10.4  tns_ps        0.0  failing      0   (global route)
    timing routed       ss setup wns_ps     13.6  tns_ps        0.0  failing      0
    timing routed       ff hold  wns_ps      3.1  tns_ps        0.0  failing      0
    clock-report: 2 stages, limits judged on route_detail, 0 failed
    CHECK scan-shift PASS 16 chains, 16127 flops, 2084 shifts
    CHECK four-state PASS 16 outputs (42 bits) over 400 cycles known
    CHECK vt-share PASS 10.5% SLVT (9946 of 94616 cells; LVT 22563, RVT 62107; limit 32%)
    CHECK utilization PASS 54.2% (target 54%, limit 55%)
    CHECK macro-drc PASS M4.S.2 0, M4.W.5 0; left out 368 and 0 markers of the macros' own shapes
    own-checks: 5 passed, 0 failed
    floorplan_check: chains: 16, 1007 to 1008 flops, 16127 flops in all
    floorplan_check: PASS
    views-check: FAIL, see build/views-scratch/check/views_check.log

The clock report of the routed block gave the figures below at SS. It counts
insertion and skew through the clock gates to the registers behind them.

::

    clk   ss  insertion_ps          321.5    350.0  pass
    clk   ss  skew_ps                36.6     80.0  pass
    clk   ss  port_spread_ps         32.7     40.0  pass
    aclk  ss  insertion_ps          325.7    350.0  pass
    aclk  ss  skew_ps                 1.9     80.0  pass
    gates ss  enable_slack_ps        82.7      0.0  pass, 855 gates

The report of the tree stage, which is printed for information and not judged,
read +2.6 ps of enable slack with wires estimated on M5, and the routed block
had +82.7 ps. The enable slack of every gate stands in
``runs/gate_enables_rel15.rpt``. The least is +82.7 ps
(``u_sample_path.u_loop.clockgate$_23``), a tenth of the gates have less than
+169.6 ps and the median is +339.2 ps. Of the 855 gates, 270 drive fewer than
8 registers and 81 drive one. The register-file ports had +232.7 (W0), +310.4
(W1), +94.2 (R0) and +90.5 ps (R1) at SS. At FF the clk tree gave 219.2 ps of
insertion, 29.4 ps of skew and 25.7 ps of spread.

``runs/gate_loads.py`` on the final DEF, run after run rel15b, found the 830
inferred gates driving 11,162 registers and nothing else, at most 24 on one
gate, and the wrapper's 25 gates driving the 8 SRAMs and 17 subtrees.

The final DEF of rel15b has the SHA-256 digest 36d2309d4fd3..., as that of
rel15 and of run trial-v15b.

4 View check
============

views-check passed 43 of its 49 items. The six failures are timing_*, the
comparison of each scenario's timing model with the flat block. The ports
beyond the tolerance of 2.0 ps (model slack less flat slack, ps) are given
below. A negative difference is a pessimistic model.

=======  =============================================================================
Mode     Ports beyond 2.0 ps
=======  =============================================================================
func     ss: m_det_tready/max +3.1, s_axil_wstrb[0]/min -4.3, s_axil_wstrb[2]/min -5.7;
         tt: m_det_tready/max +4.9, s_axil_wstrb[2]/min -2.5; ff: m_det_tready/max +4.0
shift    the same ports and figures as func
=======  =============================================================================

Revision 1.5 writes each model with ``scan_en`` free, as section 2.3 of
*Koheru-PTU integration* gives, and its models therefore carry arcs from
``scan_en``. Written with the case analysis on ``scan_en``, the first 1.5
views had put up to 15 ports beyond the tolerance in shift mode at SS, up to
-11.58 ps at AXI4-Lite inputs, which the flat block times the same with and
without the case analysis (run views-diag15). The 12 shift-mode ports of rel14
are gone.

The cause at ``m_det_tready`` is the one found in rel13d: the model writer
leaves out the full adders' arcs from CON to SN. At ``s_axil_wstrb[0]`` and
``s_axil_wstrb[2]`` the flat hold path runs through an AND3 into the B2 input of
an AO32. In the session that wrote the func SS model of trial-v15a the hold
constraint of the model was 5.97 ps above that session's own path without
derates, and the gap went away only when the arc of the AND3 or the AO32's B2
arc was cut. No input to the writer closed it (run views-diag15). The
tolerance was not changed.

5 Runs before the release run
=============================

The test of the fault, the run ref_write of the testbench, joins the entry
``restart,pilot_tlast,pilot_edge``. A reference symbol with pilots on its last
two beats (indices 4094 and 4095) is followed at once by a tracked symbol with
pilots on its first two, at one beat a cycle, after a first reference that
leaves known older angles in the entries. On the revision 1.4 RTL (run
tb-on-1v4) the entry failed in ref_write: index 0 of the tracked symbol was
accepted 1 cycle after the reference's last pilot, 8,191 detector entries and
3,801 FFT-bound beats differed, and entry (0, chain 0) left as I = -4935,
Q = -856 against -4965, -661. The other eleven entries passed. On the
revision 1.5 sources all twelve entries passed (run tb-1v5, 103 s), with
index 0 accepted 3 cycles after the reference's last pilot and every entry
and beat equal to the model's. The function checks gave 97.00% of lines,
96.46% of branches, and mutants 27/30 and 20/20 with the three known
survivors (run fn-1v5).

The first 1.5 layout (run trial-v15a) met timing in the flow, +12.8 ps setup
at SS and +3.8 ps hold at FF after routing, and the sign-off's timing groups
passed on it, but its electrical check failed. The test enables of 8 clock
gates of ``u_tone_buf.g_queue[4]`` had a slew of up to 401.7 ps against the
limit of 320 ps at SS, and 6 failed at TT. They hung on one leaf net of the
scan enable tree with 40 loads over 221 x 168 um, because the clock tree
stage copies a gate by place and each copy kept the test enable net of the
first gate of its enable. ``repair_design`` at global route with ``scan_en``
free (run trial-v15-repair, not committed) inserted 11 buffers in 8 nets but
could not touch that tree, which the scan stage keeps from repair, and the
slew rose to 426.8 ps.

The revision 1.5 settings set the clock tree stage to join the test enable of
each leaf gate to the nearest scan enable leaf that drives a register (777
gates, at most 41.3 um away), and to remove buffers that are left with no load
(run trial-v15b). The flow then gave +13.6 ps setup at SS and +3.1 ps hold at
FF after routing, with one trunk input at 309.2 ps, 95% of the slew limit, and
the sign-off's electrical, slack, corners and parasitics checks passed.
Revision 1.4 rebuilt from the clock tree stage with the flag off gave its
earlier DEF.

====================  ==============  ==============
Figure                trial-v15a      trial-v15b
====================  ==============  ==============
setup at SS, routed   +12.8 ps        +13.6 ps
hold at FF, routed    +3.8 ps         +3.1 ps
electrical            fails, 8 pins   passes, 13/13
====================  ==============  ==============

6 What was not run
==================

* ``make views-check-selftest`` is not part of ``make signoff``. Run on the
  rel15b views after the run (run vcst-rel15), each of its 7 bad inputs made
  the check fail.
* ``make clock-pair-report``, which ``make signoff`` does not run, was run on
  the rel15b views after the run for the integration notes (run cpr-rel15),
  and both corners ended with status 0.
* ``make signoff-1.4``, ``make signoff-1.3``, ``make signoff-1.2``, ``make
  signoff-1.1`` and ``make signoff-1.0`` were not run with the scripts of
  revision 1.5. The builds of release 1.0 and of both ECOs were rebuilt in
  this run, and the release 1.0 DEF was identical to rel12's. Revision 1.4
  was rebuilt from its clock tree stage with the 1.5 scripts and gave its
  earlier DEF (run trial-v15b).
* The sign-off's drc deck ran on 161 of 805 windows, as in every run.
