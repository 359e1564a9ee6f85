.. ----------------------------------------------------------------------------
.. place_scan_sizing.rst -- scan flops sized by placement repair
.. ----------------------------------------------------------------------------

=====================================================
place-scan-sizing: scan flops sized by repair
=====================================================

1 Cause
=======

The kit settings bar every scan flop so that synthesis maps to plain flops,
and the placement stage passed that list to repair unchanged. After the scan
swap every register is an SDFH flop, almost all of them x1, so repair could not
size a single register and buffered around weak ones instead. The worst placed
path before the RTL fixes began at an SDFHx1 driving 14.4 fF with a slew of
231 ps.

2 Fix
=====

From detailed placement on, repair takes the kit's list without the scan flops,
and with the negative-edge scan flops (SDFL) still barred. The tree and routing
stages use the same list.

The table below compares detailed placement of the same stitched netlist
(pipelined tone buffer) with and without the change (SS, ideal clocks).

==========================  ================  ================
Figure                      Scan flops fixed  Scan flops sized
==========================  ================  ================
worst setup slack           +8.7 ps           +25.5 ps
failing endpoints           0                 0
design area (with SRAMs)    41,310 um²        41,309 um²
==========================  ================  ================

3 Unchecked
===========

The effect was measured at placement alone. The routed figures of route-main
include it.
