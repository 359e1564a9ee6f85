.. ----------------------------------------------------------------------------
.. trial_netlist.rst -- first placements and the choice of lane count
.. ----------------------------------------------------------------------------

==========================================
Trial netlist: placement and lane count
==========================================

1 Runs
======

The first full-size runs went from synthesis through detailed placement at the
SS corner with 5% OCV, 25 ps setup uncertainty and ideal clocks. The table below
gives their figures, from ``build/flow/synth/cell_counts.rpt``,
``build/flow/place_detail/cell_counts.rpt`` and ``setup_summary.rpt``.

==============  ===========  ================  ============  ==========  ==========
Run             TONE_LANES   Synthesized cells  Placed cells  WNS (ps)    TNS (ps)
==============  ===========  ================  ============  ==========  ==========
trial-2lanes    2            99,380            104,829       +16.8       0
trial-1lane     1            87,963            93,454        -127.8      -22,492
==============  ===========  ================  ============  ==========  ==========

2 Lane count
============

The plan sets TONE_LANES to the value whose placed cell count comes nearest
52,000. Each lane costs about 11,000 placed cells (its sine and cosine CORDIC
about 5,500 and its phase and multiply about 4,800), so one lane gives 93,454,
two give 104,829 and three would give about 116,000. TONE_LANES is therefore 1,
and a tracked symbol drains in 8,192 cycles, well inside the FFT's 16,320-cycle
symbol.

The block is about 1.8 times the planned size at one lane. By unit at two
lanes, the sample path took 31,970 cells (Farrow 12,311, NCO 7,408, loop 6,344),
the tone path 38,313 (write queues about 8,200), the estimator 27,073 (vectoring
CORDIC 9,964, least-squares unit 9,129, register file 7,974) and the
configuration registers 1,378. The write queues were added by the second review
(case S4) and are not in the plan's estimate. The locked cell budget (104,000,
with synthesis allowed 1.5 times that) holds.

3 Timing
========

At two lanes the placed design met setup. The worst paths after placement repair
were the aclk-to-clk path from the IQ phase register into the corrector
(+16.8 ps), the corrector's sums, the vectoring CORDIC stages and the
least-squares gain products.

At one lane the same flow missed by 127.8 ps. The outline was still the one
derived from the two-lane synthesis (353.6 x 235.7 um), so cells spread further.
The worst groups were the tone buffer's written-tone frontier (queue counts to
``frontier``, -128 ps), the Farrow's tap read and third-order sum (-99 ps), the
least-squares gain products (-93 ps) and the loop's partial products (-83 ps).
These are logic depth in the RTL, and are being split into more stages; the
outline is re-derived for one lane.

4 Register-file ports
=====================

The register-file port report (``register_file_ports.rpt``, no timing exception
on these paths) gave the slacks below at one lane.

====  ===========================================  ==========
Port  Paths                                        Slack (ps)
====  ===========================================  ==========
W0    write data and enables into the entries      +329.6
W1    write data and enables into the entries      +265.8
R0    read address register to operand register    +65.3
R1    read address register to operand register    +57.6
====  ===========================================  ==========
