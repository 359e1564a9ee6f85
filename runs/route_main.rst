.. ----------------------------------------------------------------------------
.. route_main.rst -- main passes on the pipelined tone buffer
.. ----------------------------------------------------------------------------

=====================================================
route-main: main passes on the pipelined tone buffer
=====================================================

1 Runs
======

The flow ran from synthesis to the GDS on the RTL with the pipelined tone-buffer
frontier, the one-lane outline (345.492 x 230.310 um core) and scan flops free to
be sized after the swap. Five passes differ after the tree, as listed below.

======  ===================================================================
Pass    Change against the pass before
======  ===================================================================
1       no setup margin at global routing, 10 ps of hold margin
2       10 ps of setup margin at global routing
3       15 ps of hold margin at global routing
4       SRAM clock pins 10 ps ahead of their wrapper's registers
5       10 ps of hold margin at global routing again
======  ===================================================================

2 Timing
========

The flow's timing summaries are given below, in ps. The tree rows are those of
passes 4 and 5, and differ from the earlier passes' by under 1 ps. Detailed
placement ended at +25.5 ps with no failing endpoint, and FF setup stayed above
+137 ps throughout.

==============================  =========  =========  =========  =========
Stage                           SS setup   SS TNS     SS hold    FF hold
==============================  =========  =========  =========  =========
tree, before repair             -16.1      -152.0     -61.1      -38.8
tree, repaired                  +2.4       0          +22.1      +10.0
global route (passes 4, 5)      -8.2       -34.1      +3.2       -11.4
global, repaired (pass 5)       +20.2      0          +21.5      +10.0
routed, pass 1                  -1.7       -1.7       +21.1      +6.4
routed, pass 2                  +10.6      0          +22.9      +5.3
routed, pass 3                  +12.5      0          +30.4      +4.3
routed, pass 4                  +7.0       0          +30.4      +8.3
routed, pass 5                  +6.9       0          +22.1      +9.0
==============================  =========  =========  =========  =========

The one path that failed in pass 1 ran from aclk's IQ gain register into the IQ
corrector's multiplier, through two hold buffers, and lost 7 ps from the
global-route estimate to extraction::

    Startpoint: u_csr.cfg_iq_gain0[11]$_SDFFE_PP0P_ (clocked by aclk)
    Endpoint: u_sample_path.u_iqc.g_chain[0].gain_high[18]$_DFF_P_ (clocked by clk)
                                  -1.7   slack (VIOLATED)

A setup margin of 10 ps at global routing cured it. Paths between aclk and clk
carry the full on-chip variation of both trees, because the two trees share no
cell, and they remain the worst setup paths.

The worst FF hold was into the data pins of an SRAM, whose clock arrived 19 ps
after that of its wrapper's register at FF. A larger hold margin at global
routing did not help (pass 3), since the skew appears only after extraction::

    Startpoint: u_tone_buf.u_sram_b0_c1_p1.write_data_q[16]$_DFFE_PP_
    Endpoint: u_tone_buf.u_sram_b0_c1_p1.u_macro
      clkbuf_leaf_0_clk_tap_channel_1/Y    182.4  (wrapper register)
      clk_sram_5/Y                         219.8  (SRAM)
                                    4.3   slack (MET)

Pass 4 moves each SRAM's leaf buffer up the tree and pads it back, so that the
SRAM is clocked 2 to 15 ps ahead of its wrapper's registers, which lifted the
worst FF hold to +8.3 ps. With that, the hold margin at global routing went
back to 10 ps in pass 5, which ended at +9.0 ps with 404 fewer hold buffers
(3,269 in all, 1,153 of them from the tree stage).

3 Routing and clocks
====================

Global routing left no edge without a free track (32 edges over the capacity
that the 25% adjustment leaves, all with tracks to spare), and the router left
no violation. The technology LEF has no antenna rule, so the antenna check found
nothing. The clock report of pass 5 is given below, after the tree (placement
estimates, clock wires on M5) and after routing (extracted).

==========================  ==========  ==========  ==========  ==========  =======
Figure                      tree, SS    tree, FF    routed, SS  routed, FF  limit
==========================  ==========  ==========  ==========  ==========  =======
clk insertion delay         340.7 ps    239.8 ps    308.3 ps    211.9 ps    350 ps
clk skew                    30.6 ps     34.7 ps     30.7 ps     23.1 ps     80 ps
clk port registers, spread  14.1 ps     13.4 ps     22.0 ps     8.3 ps      40 ps
clk port registers, offset  7.4 ps      6.9 ps      14.3 ps     4.6 ps      41.6 ps
aclk insertion delay        312.5 ps    197.4 ps    303.7 ps    190.7 ps    350 ps
aclk skew                   1.8 ps      2.1 ps      2.5 ps      2.5 ps      80 ps
==========================  ==========  ==========  ==========  ==========  =======

aclk's mean arrival after routing is 302.2 ps at SS against clk's 293.3 ps.

4 Size, checks and run time
===========================

In pass 5 the block holds 93,891 cells after placement, 95,974 after the tree
and 98,091 after routing, with 14,582.7 um² of standard cells (fill and taps
aside) and 21.8% of them SLVT. Utilization is 52.8%. Fill took 1,203,555 filler
cells. The routed netlist was proved equivalent to the RTL with scan_en held at
0, and its 16 scan chains shifted in simulation. With 8 threads on a shared
machine the tree took 87 s, global routing with repair 39 s, detailed routing
with extraction 27 s, fill and the final netlists 10 s, and the GDS merge about
4 min.

5 Unchecked
===========

Sign-off was not run. The GDS was read back for its top cell, cell count and
layers only.
