.. ----------------------------------------------------------------------------
.. cts_sram.rst -- SRAM clock pins on the register tree
.. ----------------------------------------------------------------------------

=========================
cts-sram: SRAM clock pins
=========================

1 Cause
=======

The SRAM clock pins were first put on the nearest leaf net of their channel
whose arrival lay within 20 ps of the mean. Two SRAMs landed on each of four
leaf nets. The clock pin of fakeram7_2048x39 loads 25 fF, about as much as the
45 registers of a leaf, so those leaves and their registers came 30 ps late and
set the insertion delay of the whole clock (366.2 ps against 338.1 ps).

2 Fix
=====

Each SRAM clock pin now gets a leaf buffer of its own (BUFx24, SLVT) beside the
pin, fed from the net that feeds the nearest leaf buffer of its channel. The
SRAM is then clocked one leaf level down, like its wrapper registers.

The table below gives the figures at SS (placement estimates, new session).

==========================  ======================  ======================
Figure                      On shared leaf nets     Own leaf buffers
==========================  ======================  ======================
register latency, max       366.2 ps                338.1 ps
SRAM clock pins             on those leaves         337.1 to 343.5 ps
==========================  ======================  ======================

3 Unchecked
===========

Hold into the SRAM pins was repaired by the flow at both corners with a margin,
but the SRAM view is typical only, so the figures rest on the 10% derate of the
specification.
