.. ----------------------------------------------------------------------------
.. signoff_rel12.rst -- make signoff of revision 1.2 from a clean checkout
.. ----------------------------------------------------------------------------

==============================================
rel12: make signoff of revision 1.2
==============================================

1 Run
=====

``make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` ran in a fresh
clone of commit 48bcc8e with an empty build folder and an empty home folder,
under sign-off command 1.6d. It rebuilt release 1.0 from synthesis to GDS,
applied the revision 1.1 patch to a copy of the sources and ran that ECO on the
1.0 database, applied both patches to a second copy, synthesized it, compared
it with the 1.1 netlist and ran the revision 1.2 ECO on the 1.1 database. It
built the GDS, the picture and the hand-off views from the 1.2 final database,
ran the clock and register-file reports, the project's own checks, the
floorplan check and views-check on that layout, and then the whole sign-off of
``signoff/koheru_ptu_1v2.toml``. It took 10,350 s (2 h 53 min) and exited 0.
``runs/signoff.csv`` (rows of koheru_ptu_1v2) and ``doc/layout.png`` come from
it. The local CI run of the same commit (ci-1v2) and ``make
views-check-selftest`` on the run's views ran beside it.

The clone stood in a folder with no locked limits beside it, so the ``lock``
check read N/A. The lock check of the same configuration passed in the
repository's own folder (run lock-1v2, 1 of 1).

2 Report lines
==============

The ECO stages of revision 1.2 printed the lines below. The revision 1.1 ECO
before them printed the lines of run rel11.

::

    eco_diff: 94 registers changed, 1 added, 20 internal nets re-driven, 69 cells added, 14 cells removed, 41 pins moved
    eco: 69 cells added, 41 load pins moved
    eco: 14 dead cells removed
    eco: 0 cells of the layout moved after placement
    eco: 1 new flops stitched into 16 chains of at most 1006 flops
    eco: 103745 unchanged nets held from repair
    eco: 0 cells of the layout moved after repair
    eco: 1130522 fillers laid again, 285 gave way to new cells
    eco: 163 nets with changed pins lose their wires

The project's own checks printed the lines below (shortened).

::

    clock-report: 1 stages, limits judged on route_detail, 0 failed
    CHECK scan-shift PASS 16 chains, 16084 flops, 2080 shifts
    CHECK four-state PASS 16 outputs (42 bits) over 400 cycles known (build/eco2/src/rtl/)
    CHECK vt-share PASS 20.9% SLVT (21007 of 100521 cells; LVT 17705, RVT 61809; limit 32%)
    CHECK utilization PASS 54.4% (target 54%, limit 55%)
    CHECK macro-drc PASS M4.S.2 0, M4.W.5 0; left out 368 and 0 markers of the macros' own shapes
    own-checks: 5 passed, 0 failed
    floorplan_check: PASS
    views-check: 49 passed, 0 failed

The sign-off command ended as below.

::

    PASS  frozen       7 of 7 items passed, 769 s
            note: placement: frozen.except allows 14 changes
            note: clock_tree: frozen.except allows 1 changes
    PASS  equiv        6 of 6 items passed, 1027 s
    PASS  slack        36 of 36 items passed, 3995 s
    PASS  rtl          7 of 7 items passed, 4912 s
            note: not a full proof: 1670 of 48801 compare points rest on 20000 random cycles
    PASS  gatesim      24 of 24 items passed, 4988 s
    PASS  ir           2 of 2 items passed, 5797 s
            drop/VDD: 2.7501 % (at most 3), 19.3 mV at clk_sram_5 (157.68, 226.53)
            drop/VSS: 1.8679 % (at most 3), 13.1 mV at clk_sram_3 (256.824, 226.8)
    PASS  routing      6 of 6 items passed, 6927 s
    PASS  mutants      2 of 2 items passed, 7872 s
    OPEN  drc          3 of 4 items passed, 7927 s
            fail rule/M4.S.2: 38 of 'Min. horizontal spacing between M4 : 40nm' at (149.58, 67.45) ... [open: tool: ...]
            note: the deck ran on 161 of the die's 805 windows; --seed draws others
            note: 76111 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  goals        9 of 9 items passed, 0 s
    N/A   lock         (no locked limits beside the clone's folder, nothing compared)
    figures: ... synth_cells=89085 die_area_um2=79198 core_area_um2=77716 cell_area_um2=14862 power_mw=91.548
    SIGNOFF OPEN koheru_ptu_1v2 (not signed off): 27 passed; open: drc; not applicable: lock, antenna,
            rebuilt, levels, faults, record

Every other check passed: design, bench, coverage, size, structure,
crossings, placement, macros, grid, power, lvs, corners, parasitics, clocks,
electrical, sdc, constrained and exceptions. The goals check passed all nine
goals: the four of the specification (latency 33 cycles, drain excess 0, 800
beats a 1,000 cycles, die 79,198 um2) and the ECO's five (79 cells added
against 150, 14 removed against 20, 0 resized, 0 moved, 193 nets rerouted
against 400). The bench and gate simulation ran the pulse_sweep step on the
RTL and on the synthesized and final netlists.

3 Figures
=========

The main figures of the run are set against run rel11 below.

=================================  ==================  ==================
Figure                             rel11 (5ea3dcd)     rel12 (48bcc8e)
=================================  ==================  ==================
verdict                            OPEN (drc, tool:)   OPEN (drc, tool:)
setup slack, worst (SS)            +17.2 ps            +17.2 ps
hold slack, worst (FF)             +6.5 ps             +6.5 ps
hold slack, worst (SS)             +23.1 ps            +23.1 ps
clk insertion, latest (SS)         326.5 ps            326.5 ps
clk skew (SS)                      32.0 ps             32.0 ps
clk port-register spread (SS)      28.0 ps             28.0 ps
aclk insertion, latest (SS)        336.0 ps            336.0 ps
aclk skew (SS)                     10.7 ps             10.7 ps
IR drop, VDD                       2.75%               2.75%
IR drop, VSS                       1.87%               1.87%
power (workload, TT)               91.5 mW             91.5 mW
SLVT share                         20.9%               20.9%
utilization                        54.4%               54.4%
placed cells                       100,456             100,521
scan flops                         16,083              16,084
frozen: cells added                1,358               79
frozen: cells removed, moved       0, 0                14, 0
frozen: nets rerouted              2,078               193
DRC markers judged                 38 (M4.S.2)         38 (M4.S.2)
mutants                            27/30, 20/20        27/30, 20/20
coverage (lines, branches)         96.7%, 95.6%        96.8%, 95.6%
registers proved (rtl check)       14,409 of 16,083    14,414 of 16,084
run time                           8,002 s             10,350 s
=================================  ==================  ==================

The register-file report read W0 +307.8, W1 +266.6, R0 +98.4 and R1 +90.1 ps
at SS, the same as in run rel11, since the ECO touched no register-file path.
The run took 2,348 s longer than rel11, mostly in the checks that share the
machine: the local CI run and a views-check self-test ran beside it, the
mutants and drc checks ended last (7,872 and 7,927 s into the sign-off), and
the bench and gate simulation carry the longer status_race entry.

4 Diagnosis
===========

The ECO left timing where revision 1.1 had it. The worst setup path at SS
still runs from ``u_sample_path.copy_iq_phase0[10]`` into the IQ multiplier,
at +17.2 ps, and the worst hold path at FF still ends at an SRAM enable
register at +6.5 ps. Neither touches the loop. The clock figures of the flow's
report are those of rel11 to 0.1 ps, with the new flop on a leaf of the clk
tree.

5 Open and not run
==================

* drc stays OPEN on the pending M4.S.2 row of this configuration, with the
  markers between shapes of the kit's SRAM abstract, as in run drc-retry on
  the 1.1 layout: the ECO changed no cell, pin or wire of the SRAMs. ``make
  macro-drc`` passed on the whole die. The block is not signed off, since only
  SIGNOFF PASS is.
* The release bars (``--release``) were not run.
* The run's ``lock`` check read N/A in the clone's folder (section 1).
