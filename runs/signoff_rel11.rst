.. ----------------------------------------------------------------------------
.. signoff_rel11.rst -- make signoff of revision 1.1 from a clean checkout
.. ----------------------------------------------------------------------------

==============================================
rel11: make signoff of revision 1.1
==============================================

1 Run
=====

``make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` ran in a fresh
clone of commit 5ea3dcd with an empty build folder and an empty home folder,
under sign-off command 1.6d. It rebuilt release 1.0 from synthesis to GDS,
applied the patch of ``eco/`` to a copy of the sources, synthesized it, ran the
ECO stages on the 1.0 final database, built the GDS, the picture and the
hand-off views from the ECO's final database, ran the clock and register-file
reports, the project's own checks, the floorplan check and views-check on the
ECO's layout, and then the whole sign-off of ``signoff/koheru_ptu_1v1.toml``.
It took 8,002 s and exited 0. ``runs/signoff.csv`` (rows of
koheru_ptu_1v1) and ``doc/layout.png`` come from it.

2 Report lines
==============

The ECO stages printed the lines below.

::

    eco_diff: 216 registers added, 341 cone cells, 154 clones, 322 inverters reused, 887 load pins moved
    eco: 711 cells added, 887 load pins moved
    eco: 0 dead cells removed
    eco: 0 cells of the layout moved after placement
    eco: 216 new flops stitched into 16 chains of at most 1006 flops
    eco: 102066 unchanged nets held from repair
    eco: 0 cells of the layout moved after repair
    eco: 1130238 fillers laid again, 6289 gave way to new cells
    eco: 1847 nets with changed pins lose their wires

The project's own checks printed the lines below (shortened).

::

    clock-report: 1 stages, limits judged on route_detail, 0 failed
    CHECK scan-shift PASS 16 chains, 16083 flops, 2080 shifts
    CHECK four-state PASS 16 outputs (42 bits) over 400 cycles known (build/eco/src/rtl/)
    CHECK vt-share PASS 20.9% SLVT (20975 of 100456 cells; LVT 17695, RVT 61786; limit 32%)
    CHECK utilization PASS 54.4% (target 54%, limit 55%)
    CHECK macro-drc PASS M4.S.2 0, M4.W.5 0; left out 368 and 0 markers of the macros' own shapes
    own-checks: 5 passed, 0 failed
    floorplan_check: PASS
    views-check: 43 passed, 0 failed

The sign-off command ended as below.

::

    PASS  frozen       7 of 7 items passed, 639 s
            note: clock_tree: frozen.except allows 216 changes
    PASS  equiv        6 of 6 items passed, 783 s
    PASS  slack        36 of 36 items passed, 2860 s
    PASS  rtl          7 of 7 items passed, 3289 s
    PASS  gatesim      24 of 24 items passed, 4495 s
    PASS  ir           2 of 2 items passed, 4566 s
            drop/VDD: 2.7501 % (at most 3), 19.3 mV at clk_sram_5 (157.68, 226.53)
            drop/VSS: 1.8679 % (at most 3), 13.1 mV at clk_sram_3 (256.824, 226.8)
    PASS  routing      6 of 6 items passed, 5968 s
    OPEN  drc          3 of 4 items passed, 6931 s
            fail rule/M4.S.2: 38 of 'Min. horizontal spacing between M4 : 40nm' at (149.58, 67.45) ... [open: tool: ...]
            note: the deck ran on 161 of the die's 805 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 6948 s
    PASS  goals        9 of 9 items passed, 0 s
    figures: ... setup_slack_ns=0.017163 hold_slack_ns=0.006531 timed_endpoints=65424 exceptions=2 excepted_endpoints=0
    SIGNOFF OPEN koheru_ptu_1v1 (not signed off): 28 passed; open: drc; not applicable: antenna,
            rebuilt, levels, faults, record

Every other check passed: lock, design, bench, coverage, size, structure,
crossings, placement, macros, grid, power, lvs, corners, parasitics, clocks,
electrical, sdc, constrained and exceptions. The goals check passed all nine
goals: the four of the specification (latency 33 cycles, drain excess 0,
800 beats a 1,000 cycles, die 79,198 um2) and the ECO's five (1,358 cells added
against 1,500, 0 removed, 0 resized, 0 moved, 2,078 nets rerouted against
3,000).

3 Figures
=========

The main figures of the run are set against run release below.

=================================  ==================  ==================
Figure                             release (5f0dfa8)   rel11 (5ea3dcd)
=================================  ==================  ==================
verdict                            OPEN (drc, tool:)   OPEN (drc, tool:)
setup slack, worst (SS)            +9.4 ps             +17.2 ps
hold slack, worst (FF)             +6.5 ps             +6.5 ps
hold slack, worst (SS)             +23.1 ps            +23.1 ps
clk insertion, latest (SS)         318.8 ps            326.5 ps
clk skew (SS)                      24.4 ps             32.0 ps
clk port-register spread (SS)      17.1 ps             28.0 ps
aclk insertion, latest (SS)        327.4 ps            336.0 ps
aclk skew (SS)                     2.6 ps              10.7 ps
IR drop, VDD                       2.7501%             2.75%
IR drop, VSS                       1.8679%             1.87%
power (workload, TT)               91.2 mW             91.5 mW
SLVT share                         21.1%               20.9%
utilization                        54.2%               54.4%
placed cells                       99,098              100,456
scan flops                         15,867              16,083
frozen: cells added                --                  1,358
frozen: cells removed, moved       --                  0, 0
frozen: nets rerouted              --                  2,078
DRC markers judged                 38 (M4.S.2)         38 (M4.S.2)
mutants                            27/30, 20/20        27/30, 20/20
coverage (lines, branches)         96.7%, 95.2%        96.7%, 95.6%
registers proved (rtl check)       14,269 of 15,920    14,409 of 16,083
=================================  ==================  ==================

The register-file report read W0 +307.8, W1 +266.6, R0 +98.4 and R1 +90.1 ps
at SS on the ECO's routed block, the same as in run release, since the ECO
touched no register-file path.

4 Diagnosis
===========

The worst setup path of release 1.0, from the AXI4-Lite register
``u_csr.cfg_iq_gain1[9]`` into the IQ multiplier at +9.4 ps, is gone: no path
from ``cfg_iq_gain1`` is among the reported setup paths at SS. The multiplier
now reads the clk copies, which the ECO placed beside it, and the worst setup
path at SS runs from ``u_sample_path.copy_iq_phase0[10]`` into
``u_iqc.g_chain[0].phase_high[20]``, at +17.2 ps. That is 13 ps less than the
partial run on eco-4 read, whose 216 copy nets had no parasitics
(``runs/eco_trials.rst``). The worst hold path at FF still ends at an SRAM
enable register, +6.5 ps, which the ECO did not touch.

The clock trees took the 216 new sinks at the nearest leaf nets. That raised
the latest clk insertion at SS from 318.8 to 326.5 ps, clk skew from 24.4 to
32.0 ps and port-register spread from 17.1 to 28.0 ps, and the aclk skew from
2.6 to 10.7 ps, all within the specification's limits (350, 80 and 40 ps).

5 Open and not run
==================

* drc stays OPEN on the pending M4.S.2 row of this configuration, with the
  same 38 markers between shapes of the kit's SRAM abstract as in run release:
  the ECO changed no cell, pin or wire of the SRAMs. ``make macro-drc``
  passed on the whole die. The block is not signed off, since only SIGNOFF
  PASS is.
* The mutants check left the three survivors of run release
  (``ptu_tone_buf.sv`` line 868, ``ptu_sram_2048x39.sv`` line 59 and
  ``ptu_cordic_vec.sv`` line 84, each shown equivalent at the ports in
  ``runs/mutant_tests.rst``). Survivor 17 of the partial run fn-1v1, bit 15
  of the SFO_KI copy, was killed by the changed ``param_writes`` run.
* The rtl check rests 1,674 of 48,798 compare points on 64 random runs of
  20,000 cycles, with no difference.
* views-check with the port-slack comparison, views-check-selftest (7 of 7)
  and ``make clock-pair-report`` were run on the views of this run after it
  ended, with the checks of commit d90b593. The release 1.0 configuration
  was not run again.
