.. ----------------------------------------------------------------------------
.. cts_stock.rst -- stock clock tree on the one-lane placement
.. ----------------------------------------------------------------------------

==========================================
cts-stock: stock clock tree as a reference
==========================================

1 Run
=====

The tree builder was run on the placed one-lane design with its own trunk and
clustering, SLVT buffers, the clock wires estimated on M5 and a skew limit of
40 ps. The SRAM clock pins were taken off before the build and put back on the
clock port net after it, as a first look. Nothing was routed.

2 Result
========

The tree met its skew limit but was deep and late, and the SRAMs were left on an
unbuffered port net. The figures are given below (SS, placement estimates).

=============================  =================  ==================
Figure                         Stock tree         Target
=============================  =================  ==================
clk insertion, registers       405 to 467 ps      at most 350 ps
clk skew by the builder        66.4 ps            at most 80 ps
levels                         9 to 10            --
clock buffers                  434 (clk), 16      --
SRAM clock pins                1,988 to 2,446 ps  with the registers
=============================  =================  ==================

The builder gave its own latency as 313.7 to 380.0 ps, and named the gated
registers as the cause of most of its skew: it reached the gates 129.4 ps before
the last register.

3 Decision
==========

The trunk is built by the flow, from the south-east pin along the south band,
and the builder only clusters each region locally. The SRAM pins are hung on
leaf nets of the register tree after the build (cts-sram).
