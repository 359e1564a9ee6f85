.. ----------------------------------------------------------------------------
.. integration.rst -- Koheru-PTU views and rules for the parent design
.. ----------------------------------------------------------------------------

=======================
Koheru-PTU integration
=======================

1 Design
========

Koheru-PTU is delivered as one hard block, top module ``koheru_ptu``, on ASAP7
with a single supply and two clocks. Its behaviour is given in the *Koheru-PTU
block specification* and its ports and registers in the *Koheru-PTU interface*.
This document gives what the parent design receives and the rules it must keep.

2 Views
=======

The views of the block and the place where the build keeps each are given below.
``make views`` writes the LEF, Liberty, SPEF, netlist and SDC copies into
``build/flow/views/``, and ``make views-check`` reads them back.

================  ==============================================  =============================================
View              Make target or path in the build                Content
================  ==============================================  =============================================
GDS               ``make gds``, ``build/flow/final/``             cells from the kit's layouts, SRAMs as their
                                                                  LEF abstract (the kit ships no SRAM layout)
Final DEF         ``make final``, ``build/flow/final/``           routed and filled
LEF abstract      ``make views``, ``koheru_ptu.lef``              signal pins on M4 and M5, VDD and VSS on M9,
                                                                  obstructions on M1 to M8 over the die
Liberty           ``make views``, ``koheru_ptu_ss.lib``,          one per corner, each written with only that
                  ``_tt.lib``, ``_ff.lib``                        corner loaded, from the func constraints
                                                                  without the driving cell
SPEF              ``make views``, ``koheru_ptu.spef``             routed parasitics of the one RC corner
Netlist           ``make views``, ``koheru_ptu.v``                final netlist, with scan stitched
SDC, func mode    ``flow/sdc/koheru_ptu_func.sdc``                in the repository, copied with the views
SDC, shift mode   ``flow/sdc/koheru_ptu_shift.sdc``               in the repository, copied with the views
Scan chains       ``make scan_stitch``, ``scan_chains.rpt``       order and length of the 16 chains
================  ==============================================  =============================================

The timing models keep the 5% derate and the SRAM's 10% derate inside their
arcs, so the parent does not derate them again. Their clock-to-output is
measured from the clock port and holds the clock insertion delay (about 300 ps
at SS). With the driving cell taken out, the FF model shows hold of -0.4 ps on
an input path into ``u_sample_path.u_smp_in.pulse``, so the parent's driver
must give that margin, as ``BUFx4_ASAP7_75t_R`` does in the block's own
constraints. There is no timing model for shift mode.

The final GDS and DEF are named by the sign-off configuration of the block. The
SDC files take the port budgets from the mean clock arrival through a procedure
of the sign-off tool, which they source, so they are read where that tool is
installed.

3 Instantiation
===============

3.1 Parameter
-------------

The layout is built with TONE_LANES = 1, its default. Another lane count changes
the width of the ``m_det_`` ports and needs a layout of its own.

3.2 Clocks
----------

clk (1.2 GHz) and aclk (600 MHz) must come from one source, with aclk rising on
every other rising edge of clk. The block times every path between them as a
single-cycle path of clk, so the parent must deliver both edge-aligned to the
clock pins at the south-east corner. The block contains no synchronizer.

3.3 Resets
----------

``rst_n`` and ``aresetn`` are synchronous and active low, each sampled by its own
clock and registered once inside the block. Either can be asserted alone, with
the outcome given in section 2.3 of the specification.

3.4 Scan
--------

Full scan uses 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]``, stitched
by location after placement. In shift mode ``scan_en`` is 1 and both clocks run
at 100 MHz. In func mode ``scan_en`` must be held at 0.

4 Power
=======

The block has one supply pair, VDD and VSS, with no power domain. Its pins are
the vertical M9 straps of its grid, which cover the whole core, and the parent
grid must connect to them. The grid and the IR-drop limit are given in section
11.4 of the specification. The block uses M1 to M7 for its own signals and M8 and
M9 for its grid across the whole core, so it leaves no layer for the parent's
wires over it.

5 Pins
======

The stream ports to and from the FFT sit on the west edge, the detector port on
the east edge, and the AXI4-Lite, sideband, reset and scan ports on the south
edge, with both clocks at the south-east corner. No pin is on the north edge.
The order, layers and spacing are given in section 10.5 of the specification.

6 Timing
========

The block was closed to the conditions of section 11.1 of the specification and
the port budgets of its section 11.2. The figures of the whole sign-off run
stand in the README's table of targets and in ``runs/signoff_freeze.rst``.

The neighbours must meet the following rules.

* A budget is measured from the mean clock arrival at the block's registers, so
  the parent's clock tree must balance the neighbours' registers to that
  arrival, including the block's own insertion delay.
* A neighbour that drives an input must launch it on a clock edge and have it at
  the pin no later than the input budget after that edge. The pin must not
  change before the edge, since every minimum delay is 0.
* A neighbour that captures an output receives the data at the pin at least the
  output budget before the next clock edge, and the data does not change before
  the edge.
* Every input must be driven at least as strongly as BUFx4_ASAP7_75t_R, and every
  output must see a load of no more than 10 fF.

7 SRAM model
============

The kit provides fakeram7_2048x39 as a LEF abstract, a Liberty for the typical
corner alone (0.7 V, 25 °C) and a Verilog model, with no layout. The block's GDS
therefore cannot contain the layout of its eight SRAMs. The typical Liberty is
used at every corner with a derate of 10% instead of 5%, and each figure that
rests on it is an estimate.

8 Estimates
===========

The figures below are estimates and will remain so until the reason given is
removed.

================================  =============================================================
Figure                            Reason
================================  =============================================================
Timing of paths at SRAM pins      typical-only SRAM Liberty, derated by 10%
SRAM power and IR drop            3 mW assumed for each SRAM
Every timing figure so far        ideal clocks and estimated wires, with no routing or SPEF
Cell count and area               before the clock tree, hold repair and routing
================================  =============================================================
