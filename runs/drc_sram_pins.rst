.. ----------------------------------------------------------------------------
.. drc_sram_pins.rst -- the M4 markers at the SRAM pin edges
.. ----------------------------------------------------------------------------

==============================================
drc-sram-pins: the M4 markers at the SRAM pins
==============================================

1 Cause
=======

The 38 DRC markers of so-freeze (36 of M4.S.2 and 2 of M4.W.5) lie between
shapes of the SRAM's LEF abstract alone. fakeram7_2048x39 has its 92 signal
pins as 24 x 24 nm M4 squares in one column at x 0 to 0.024 of its west edge,
and its VDD and VSS straps on M4 from x 0.048 to 20.282, 96 nm tall on a
0.384 um pitch. Of the pins, 23 sit on the track of a strap (rd_out and wd_in
bits 0, 3, 8, 11, 16, 19, 24, 27, 32 and 35, and addr_in bits 0, 3 and 8), so
the pin and the strap end face each other 24 nm apart against the 40 nm of
M4.S.2. Every pin is also 24 nm wide against the 44 nm of M4.W.5. A routed wire
on the pin hides the width marker, and the one pin without a wire is left with
it.

The kit has no layout of the SRAM, so the GDS stage keeps its LEF abstract,
with the pins and straps on the pin datatype (40/251). The deck reads M4 on
40/0 alone and finds nothing on the abstract as streamed. The sign-off counts
pin shapes as metal, and its window layouts hold the SRAM's pins and straps on
40/0. The markers are in both orientations (the west edges of the N macros
u_sram_b0_c1_p1 and u_sram_b1_c1_p0 among them), and only six of the eight
macros show them because the deck ran on 161 of the die's 805 windows.

2 Runs
======

Three steps were run with ``runs/drc_sram_pins.py`` (run drc-sram-pins).

* The flow's KLayout deck for ASAP7 (``asap7.lydrc`` of the flow's platform)
  ran in batch mode on four small layouts that each hold one fakeram7_2048x39
  and nothing else. They were read from a DEF with the DEF reader and the
  technology's layer map, as the GDS stage reads the block. The macro was
  placed N (R0) and FN (MY), and each layout was checked as streamed and with
  the pin datatype moved to 40/0.
* Every so-freeze marker of the two rules was laid over the SRAM shapes and the
  block's M4 of the final GDS in ``build/flow/final``, the routed block of
  commit 9519a50 with the floorplan and SRAM placement of so-freeze. Around each
  marker both rules ran again, once on all M4 and once on the SRAM shapes alone.
* The SRAM signal pins that no block M4 shape touches were listed, and their
  nets were looked up in the final DEF.

The deck found the markers below on the abstract alone.

====================================  ==========================  =================  ========
Layout                                M4.S.2                      M4.W.5             M4.S.3
====================================  ==========================  =================  ========
one macro R0, as streamed             0                           0                  0
one macro R0, pins on 40/0            46 (the 23 facing pairs)    184 (all 92 pins)  83
one macro MY, as streamed             0                           0                  0
one macro MY, pins on 40/0            46 (the 23 facing pairs)    184 (all 92 pins)  83
====================================  ==========================  =================  ========

Each marker edge is counted as the deck counts it, so a pin-strap pair gives
two markers. M4.S.3 is a class that the stock blocks break as well, and the
sign-off does not judge it.

3 Markers on the layout
=======================

All 19 marker groups of so-freeze (18 pin-strap pairs and one pin) stand in the
final layout at the same coordinates, and all 19 stay when only the SRAM's own
shapes are checked. No marker involves a block wire. Where a pin is routed, the
wire covers the pin and ends flush with its inner edge, the one that faces the
strap, so the gap to the strap is the abstract's own 24 nm. The three classes are given below, each with one example.

====================  ===============================  ===============================  ===============================
Shape                 M4.S.2, FN macro                 M4.S.2, N macro                  M4.W.5, lone pin
====================  ===============================  ===============================  ===============================
macro, orientation    u_sram_b1_c0_p1, FN              u_sram_b0_c1_p1, N               u_sram_b1_c0_p1, FN
SRAM pin              rd_out[35]                       rd_out[0]                        rd_out[38]
pin (um)              x 254.882-254.906,               x 159.624-159.648,               x 254.882-254.906,
                      y 124.272-124.296                y 62.112-62.136                  y 129.600-129.624
strap (um)            VSS, x 234.624-254.858,          VSS, x 159.672-179.906,          none on the track
                      y 124.272-124.368                y 62.064-62.160
block M4 (um)         x 254.882-257.555                x 159.397-159.648                none (net without a load)
marker edges x (um)   254.858 and 254.882              159.648 and 159.672              254.882 and 254.906
====================  ===============================  ===============================  ===============================

The markers of each macro are listed in the next table. The y figure is the
bottom of the pin.

================  ====  =======================  ========================================================
Macro             Ori.  Marker edges x (um)      Pins (y in um)
================  ====  =======================  ========================================================
u_sram_b0_c0_p0   FN    96.908, 96.932           addr_in[0] (202.656), addr_in[3] (207.984)
u_sram_b0_c0_p1   FN    149.558, 149.582         rd_out[0] (62.112), rd_out[3] (67.440),
                                                 wd_in[27] (180.336), wd_in[32] (189.216)
u_sram_b0_c1_p1   N     159.648, 159.672         rd_out[0] (62.112), rd_out[3] (67.440)
u_sram_b1_c0_p0   FN    202.208, 202.232         rd_out[0] (62.112), rd_out[3] (67.440)
u_sram_b1_c1_p0   N     212.298, 212.322         rd_out[0] (62.112), rd_out[3] (67.440), rd_out[27]
                                                 (110.064), rd_out[32] (118.944), wd_in[35] (194.544)
u_sram_b1_c0_p1   FN    254.858, 254.882         rd_out[0] (62.112), rd_out[3] (67.440), rd_out[35]
                                                 (124.272)
u_sram_b1_c0_p1   FN    254.882, 254.906         rd_out[38] (129.600), M4.W.5
================  ====  =======================  ========================================================

One SRAM pin of each macro has no wire: rd_out[38], whose net in the
DEF holds the pin alone (``u_tone_buf.u_sram_*._0092_``). These are the eight
pins below, all at y 129.600 to 129.624.

================  ====  ====================
Macro             Ori.  rd_out[38], x (um)
================  ====  ====================
u_sram_b0_c0_p0   FN    96.932-96.956
u_sram_b0_c0_p1   FN    149.582-149.606
u_sram_b0_c1_p0   N     106.974-106.998
u_sram_b0_c1_p1   N     159.624-159.648
u_sram_b1_c0_p0   FN    202.232-202.256
u_sram_b1_c0_p1   FN    254.882-254.906
u_sram_b1_c1_p0   N     212.274-212.298
u_sram_b1_c1_p1   N     264.924-264.948
================  ====  ====================

.. image:: drc_sram_pins.png
   :width: 720

The picture shows rd_out[35] of u_sram_b1_c0_p1 on the final layout, with the
VSS strap, the routed wire and the so-freeze marker between them.

4 Stand-in check
================

``make macro-drc`` checks the two rules on the whole die while the sign-off
item stays open. It codes them as the deck does (space 40 nm and width 44 nm,
projection metric, vertical marker edges) on every M4 shape of the GDS, on
40/0 and 40/251, wires, vias and cells of the block and the SRAM abstracts
alike. It leaves out a spacing pair whose edges both break the rule among the
SRAM shapes alone, and a width pair on an SRAM shape that no block shape
touches. It fails on any other marker and on a layout that it cannot read, that
holds no SRAM or that has no M4 inside or outside the SRAMs. Its rule code gives
the same marker edges as the deck on the abstract layouts above and in all 161
window reports of so-freeze.

The run on the final GDS printed the line below. It took 33.9 s, and 54.4 s in
a second run on a loaded machine, with 1.2 GB of memory.

::

    CHECK macro-drc PASS M4.S.2 0, M4.W.5 0; left out 368 and 16 markers of the macros'
    own shapes; 339996 block and 4208 macro M4 shapes, 8 macros in
    build/flow/final/koheru_ptu.gds, 33.9 s

The 368 markers are the 23 pairs of each of the eight macros and the 16 are
the eight rd_out[38] pins. A copy of the final GDS with one block wire 24 nm
from the end of a VDD strap of u_sram_b0_c1_p1 failed, as shown below (55 s).

::

    CHECK macro-drc FAIL M4.S.2 2 at (159.648, 62.448), (159.672, 62.448), M4.W.5 0; ...

``make macro-drc-selftest`` passed on its seven cases. Six are small layouts
made at run time from the kit's abstract, with one macro in each orientation,
and the seventh is a missing file. The bad ones hold a wire 24 nm from a strap
end, a wire past a pin's edge 14 nm from the strap, a 24 nm wide stub, no SRAM
and M4 on a wrong layer. The good one holds routed pins and a wire that carries
its net name between two 40 nm via pads, which fails if the shapes are not
merged.

5 Conclusion and fix
====================

The M4.S.2 markers lie between shapes of the kit's SRAM abstract alone, and
the block cannot change them without editing the kit's macro or hiding its
metal from the check. The item stays open in ``signoff/pending`` as a fault of
the check, and ``make macro-drc`` stands in for it on the whole die.

The M4.W.5 markers are the unloaded rd_out[38] pins, and the block can mend
them. Since commit 5ab364e the routing stage gives each SRAM output without a
load a 96 nm M4 stub on its own track, out of the macro and ending on the
24 nm grid, before detailed routing. A first stub of 48 nm passed the width
but broke the router's minimum area of 0.002 um2 on all eight pins. On the
rebuilt block (run l4) the router reported no violation, and the stand-in
check printed the line below, with no lone pin left out.

::

    CHECK macro-drc PASS M4.S.2 0, M4.W.5 0; left out 368 and 0 markers of the
    macros' own shapes; 332793 block and 4208 macro M4 shapes, 8 macros in
    .../l4/flow/final/koheru_ptu.gds, 37.6 s

6 Unchecked
===========

The sign-off's drc was not run again in this record; the closing run of
``make signoff`` judges both rules on the rebuilt block. Whether the stock blocks hold this macro was
not looked at. The final layout is of commit 9519a50, not of c5ef9fd, so its
wires differ from so-freeze, though every marker stands on the same shapes.
The stand-in check covers M4.S.2 and M4.W.5 alone, and M4.S.3, which the
abstract also breaks, is left to the sign-off.
