.. ----------------------------------------------------------------------------
.. cts_fences.rst -- local trees kept out of the fences
.. ----------------------------------------------------------------------------

======================================
cts-fences: local trees and the fences
======================================

1 Cause
=======

The first designed tree ran a chain of trunk buffers along the south band and
built the local trees under one tap for each region. Two kinds of region came
out far apart from the rest. The leaf buffers of channel 1 were put at x = 74 um
in the west strip, 80 um from their registers, and those of the register-file
gates on the edge of the register-file fence. The tree builder keeps new cells
out of every region, whatever its type, so it found room only past the next
macro. Making the regions suggested did not change that.

A walk of the tree of channel 1 read as below (instance, cell, place in um,
loads and the span of the loads in x)::

    clkbuf_1_0__f_clk_tap_channel_1 BUFx12f_ASAP7_75t_SL at 74.3 209.5 loads 3
      clkbuf_leaf_0_clk_tap_channel_1 BUFx24_ASAP7_75t_SL at 73.9 195.8 loads 24 box x 150.7-151.2

That tree spread its registers over 73 to 165 ps, a skew of 92 ps, with a slew
of 135 ps at the farthest register.

2 Fix
=====

The regions and their groups are taken down for the build and rebuilt after
it, with the same boxes, types and members. New clock cells inside a box then
join its group before legalization. The channels are 9 to 10% full, so the leaf
buffers fit there.

The table below compares the latest local trees (SS, placement estimates).

==================================  ==============  ==============
Local tree                          Regions kept    Regions lifted
==================================  ==============  ==============
channel 1, skew                     92.0 ps         2.4 ps
register-file gates, latency        92 to 146 ps    70 to 100 ps
all regions, spread of the means    227 to 372 ps   234 to 331 ps
==================================  ==============  ==============

3 Unchecked
===========

The register-file gate trees still take three levels for 120 registers. Moving
their gates to the centres of their registers made the tree later (cts-arms).
