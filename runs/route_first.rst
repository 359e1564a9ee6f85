.. ----------------------------------------------------------------------------
.. route_first.rst -- first pass from the tree to the GDS
.. ----------------------------------------------------------------------------

=================================================
route-first: first pass from the tree to the GDS
=================================================

1 Run
=====

The new stages ran on a copy of the placement of the one-lane netlist before
the RTL timing fixes (placed WNS -178.8 ps at SS), with 8 threads: the tree,
global routing with repair, detailed routing, fill, the final netlists and the
GDS merge. It checked that every stage runs to its end and how far timing moves
between them.

2 Result
========

The flow's timing summaries at each stage are given below (ps).

==================  ===========  ===========  ==========  ==========
Stage               SS setup     SS TNS       SS hold     FF hold
==================  ===========  ===========  ==========  ==========
tree, repaired      -138.2       -48,988      +18.6       +2.1
global route        -161.0       -50,149      -10.5       -24.6
global, repaired    -104.4       -24,222      +22.1       +7.1
detailed route      -90.9        -18,417      +14.9       +4.0
==================  ===========  ===========  ==========  ==========

Global routing left no edge without a free track: 201 edges were over the
capacity that the 25% layer adjustment leaves, all of them with tracks to
spare. The router left no violation, and the technology LEF has no antenna
rule to break. Fill took 1,213,079 filler cells and covers every row. The GDS
holds 251 cell layouts from the kit and the SRAM as its LEF abstract.

Each stage took about a minute (detailed routing two), and the GDS merge
3 min 42 s.

3 Decision
==========

The worst routed paths run from aclk's configuration registers into the IQ
corrector's multipliers and through the vectoring CORDIC, which are RTL paths.
The flow keeps its order: repair at global routing, where it gained most, and
none after detailed routing. A check step of the router that the flow first
used is a tool's own command and was left out; the router's violation report is
counted instead.
