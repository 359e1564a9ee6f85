.. ----------------------------------------------------------------------------
.. respin_trials.rst -- trial runs of the revision 1.3 respin
.. ----------------------------------------------------------------------------

=====================================================
Revision 1.3 trials: gates, tree, pins and power
=====================================================

1 Trial t1: SRAM gates and the enables of revision 1.2
======================================================

The first trial ran the respin flow on the revision 1.2 sources with the SRAM
clock gates alone in the third patch. Synthesis turned every enable of 8 bits
and more into gates, with no register left out, and inferred 517 gates over
9,479 bits (73,173 cells against 88,953 of the release, because the enable
multiplexers went). The tree stage was run several times on the same placement
while its gate handling was written, and each run was read before the next.

=========  ==============================================================  ================================================
Tree run   Seen                                                            Change that followed
=========  ==============================================================  ================================================
cts-a      latest branch 367 ps, a queue gate's registers 74 and 286 um    leaf clusters cut by place and by a 30 um
           apart, its far register at 457 ps                               diameter as well as by count
cts-b      SRAM pins 505 to 528 ps behind an x1 gate, 184 ps through it    SRAM gates take a strong cell, stand at the pin
                                                                           and replace the SRAM's leaf buffer
cts-c      channel regions of 20 direct sinks joined a neighbour, and      regions counted by the registers behind their
           the joined channel branch came 40 ps after the rest             gates; SRAM buffers no longer climb 4 levels
cts-d      clk 293 to 334 ps at SS, SRAM pins within 10 ps of their        kept
           wrappers, setup -93 ps after the tree's repair
=========  ==============================================================  ================================================

Setup after the tree was -93 ps at SS, on Farrow, NCO and lane datapaths
between registers that now hang under different gates and so share less of
the tree. The repair after global routing took it to +18.9 ps, and detailed
routing left +25.5 ps setup and +20.7 ps (SS) and +4.1 ps (FF) hold with no
router violation. The tree builder sizes the inferred gates by their load,
mostly to ICGx8DC in SLVT. The sign-off's power check of the trial's final
layout (``--only power``) gave 58.46 mW against rel12's 91.55 mW: the SRAMs'
Liberty power fell from 26.92 to 3.55 mW, and the flops from 21.40 to
11.25 mW, while the clock network rose from 12.16 to 13.46 mW with 888 gates.
Leakage was 1.278 mW.

2 Trial t2: the revision 1.3 enables
====================================

The second trial took the third patch with the new enables of the
specification's clock gating section and the list of port registers that get
no gate. Synthesis inferred 563 gates over 11,145 bits, and the tree stage cut
them into 812 leaf gates. Routed, setup was +15.4 ps and hold +24.7 ps (SS)
and +6.9 ps (FF) with the hold aim raised to 15 ps after the tree and 20 ps
after global routing. The power check gave 51.24 mW, with the flops at
6.66 mW and the clock network at 12.42 mW, and leakage at 1.272 mW.

The least hold margin at FF sat on SRAM data pins, whose gated clock reached
the pin 4 to 9 ps ahead of the wrapper's registers. With the SRAM lead raised
from 10 to 20 ps (trial t3), FF hold rose to +9.7 ps and SS setup fell to
+9.3 ps.

3 Trial t3: partial sign-off
============================

A partial sign-off of trial t3 (size, structure, placement, equiv, crossings,
grid, macros, frozen and the timing checks) passed every check it finished but
one. The frozen check failed on 295 pin shapes and 261 pin-order changes
against the revision 1.2 final DEF: the floorplan stage places pins by
interface with the netlist's connections, and the respin's netlist differs.
The respin now takes every signal pin from a file of place_pin commands that
``flow/pins_from_def.py`` writes from the revision 1.2 final DEF of run rel12,
and its floorplan gives the same 384 pin shapes, placement states and order as
that DEF.
