.. ----------------------------------------------------------------------------
.. signoff_release.rst -- make signoff from a clean checkout of 5f0dfa8
.. ----------------------------------------------------------------------------

==============================================
release: make signoff from a clean checkout
==============================================

1 Run
=====

``make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` ran in a fresh
clone of commit 5f0dfa8 with an empty build folder, under sign-off command
1.6d. It rebuilt the block from synthesis to GDS, wrote the picture and the
hand-off views, ran the clock and register-file reports, the project's own
checks, the floorplan check and views-check, and then the whole sign-off
command. It took 8,020 s (2 h 14 min) and exited 0. ``runs/signoff.csv`` and
``doc/layout.png`` come from it. The block is that of run l6 (commit 0090353,
the M6 supply pair along the SRAM row), since no flow input changed after it.

2 Report lines
==============

The project's own checks printed the lines below (shortened).

::

    clock-report: 2 stages, limits judged on route_detail, 0 failed
    CHECK scan-shift PASS 16 chains, 15867 flops, 2052 shifts
    CHECK four-state PASS 16 outputs (42 bits) over 400 cycles known
    CHECK vt-share PASS 21.1% SLVT (20943 of 99098 cells; LVT 17606, RVT 60549; limit 32%)
    CHECK utilization PASS 54.2% (target 54%, limit 55%)
    CHECK macro-drc PASS M4.S.2 0, M4.W.5 0; left out 368 and 0 markers of the macros' own shapes
    own-checks: 5 passed, 0 failed
    floorplan_check: PASS
    views-check: 37 passed, 0 failed

The sign-off command ended as below.

::

    PASS  ir           2 of 2 items passed, 3503 s
            drop/VDD: 2.7501 % (at most 3), 19.3 mV at clk_sram_5 (157.68, 226.53)
            drop/VSS: 1.8679 % (at most 3), 13.1 mV at clk_sram_3 (256.824, 226.8)
    PASS  slack        36 of 36 items passed, 3609 s
    OPEN  drc          3 of 4 items passed, 7157 s
            fail rule/M4.S.2: 38 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
    PASS  mutants      2 of 2 items passed, 7277 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN koheru_ptu (not signed off): 27 passed; open: drc; not applicable: frozen,
            antenna, rebuilt, levels, faults, record

3 Figures
=========

The main figures of the run are set against run closing below.

=================================  ==================  ==================
Figure                             closing (55ed9be)   release (5f0dfa8)
=================================  ==================  ==================
verdict                            FAIL (ir)           OPEN (drc, tool:)
setup slack, worst (SS)            +17.7 ps            +9.4 ps
hold slack, worst (FF)             +4.8 ps             +6.5 ps
hold slack, worst (SS)             +24.8 ps            +23.1 ps
clk insertion, latest (SS)         313.3 ps            318.8 ps
clk skew (SS)                      28.8 ps             24.4 ps
clk port-register spread (SS)      20.7 ps             17.1 ps
IR drop, VDD                       3.0011%             2.7501%
IR drop, VSS                       2.66%               1.8679%
power (workload, TT)               92.5 mW             91.2 mW
SLVT share                         11.8%               21.1%
utilization                        54.0%               54.2%
placed cells                       98,148              99,098
synthesized cells                  88,945              88,945
DRC markers judged                 38 (M4.S.2)         38 (M4.S.2)
mutants                            27/30, 20/20        27/30, 20/20
coverage (lines, branches)         96.7%, --           96.7%, 95.2%
registers proved (rtl check)       14,202 of 15,867    14,269 of 15,920
=================================  ==================  ==================

The register-file report read W0 +307.8, W1 +266.6, R0 +98.4 and R1 +90.1 ps
at SS on the routed block (``register_file_ports.rpt``), with no exception on
those paths. The rtl check rests 1,651 of
48,203 compare points on 64 random runs of 20,000 cycles, with no difference.

4 Diagnosis
===========

The M6 pair of commit 0090353 took the VDD drop at the SRAM clock buffers from
21.0 to 19.3 mV and VSS from 18.6 to 13.1 mV, as the partial run l6-partial
had shown. The pair takes tracks over the SRAM row, so more of its crossing
wires went to M7 and timing repair swapped more cells to SLVT (11.8% to 21.1%)
to hold setup. The worst setup path is now from aclk to clk
(``u_csr.cfg_iq_gain1[9]`` to ``u_iqc.g_chain[1].gain_high[19]``), at +9.4 ps in
the sign-off timer and +1.9 ps in the flow's own. The worst FF hold path ends
at an SRAM enable register, +6.5 ps.

The drc check still counts the 38 M4.S.2 markers between shapes of the kit's
SRAM abstract alone (``runs/drc_sram_pins.rst``), so the 'tool:' row of
``signoff/pending`` stays. ``make macro-drc`` passed on the whole die.

5 Open and not run
==================

* drc stays OPEN on the pending M4.S.2 row. The block is not signed off, since
  only SIGNOFF PASS is.
* The mutants check left three survivors: ``ptu_tone_buf.sv`` line 868 (the
  second term of ``room_flip``), ``ptu_sram_2048x39.sv`` line 59 (an SRAM read
  capture while idle) and ``ptu_cordic_vec.sv`` line 84 (the fold flag at an
  in-phase input of exactly 0). The draw differs from run closing's.
* The port slacks of the hand-off constraints were not compared with the
  sign-off's on this block. ``make views-check-selftest`` (6 of 6 bad inputs
  fail) and ``make clock-pair-report`` were run on the views of this run after
  it ended, in a separate scratch folder.
