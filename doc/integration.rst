.. ----------------------------------------------------------------------------
.. integration.rst -- Koheru-PTU views and rules for the parent design
.. ----------------------------------------------------------------------------

=======================
Koheru-PTU integration
=======================

1 Design
========

Koheru-PTU is delivered as one hard block, top module ``koheru_ptu``, on ASAP7
with one supply pair and two clocks. Its behaviour is given in the *Koheru-PTU
block specification* and its ports and registers in the *Koheru-PTU interface*.
This document gives the views of the block and the rules that the parent
design must keep.

These notes describe revision 1.5. It has the ports and registers of revision
1.3 and its clock gating of the SRAMs and of most register groups
(specification, section 11.5). It keeps the four mends of revision 1.4
(specification, sections 6.3, 6.4, 7.2 and 7.3) and mends one more fault. The
pilots of a symbol that follows a reference symbol at once now read the pilot
register file only after the reference's writes (specification, sections 6.3
and 7.2).

Revision 1.5 is a respin from synthesis, as revisions 1.3 and 1.4 are, and not
an ECO. The whole block is synthesized, placed and routed again by the release
flow with the settings of ``flow/settings/revision_1v5`` (*Koheru-PTU
revisions*, sections 8.1 and 8.2). These are the settings of revision 1.3 with
one addition: the clock tree stage joins the test enable of each leaf clock
gate to the nearest scan enable leaf. Like revisions 1.3 and 1.4, it keeps the
abstract of revision 1.2: the outline, the signal pins with their layers,
shapes and order, and the M9 supply straps. The pins are placed from the
revision 1.2 final DEF, and the straps come unchanged from the grid script of
revision 1.2. The clock tree, the scan chains, the hand-off figures and the
timing models are new. The frozen check of run rel15b against the revision 1.2
final DEF, which compares the ports, pins, pin order and outline but not the
straps, passed 4 of 4 items.

Synthesis inferred 564 clock gates for 11,162 register bits, and the clock
tree stage cut them into 830 leaf gates of at most 24 registers within 30 um,
266 of them copies. With the 25 gates of the clock-gate wrappers, the clock
report judged 855 gates. The SRAMs are clocked by the gates of their
wrappers, the registers at the ports get no gate, and aclk has none. The test
enable of every gate is ``scan_en`` (section 7). In run rel15b the clock tree
stage joined the test enables of 777 leaf gates to their nearest scan enable
leaf, each at most 41.3 um from it.

The figures come from run rel15b, the build of commit 4620161 from a fresh
clone by ``make signoff``, which rebuilt release 1.0 and the ECOs of revisions
1.1 and 1.2 and built revision 1.5 from synthesis. The views were built from
the final database of revision 1.5. ``make views-check`` with the port-slack
comparison of section 2.4 ran on them within ``make signoff`` and passed 43 of
49 items, failing the model comparison of each scenario at a few ports
(section 2.5). ``make clock-pair-report`` (run cpr-rel15) and ``make
views-check-selftest`` (run vcst-rel15), which ``make signoff`` does not run,
were run on the same views after the run. The IR drop, the power and the
block's own worst hold slack are figures of the sign-off of run rel15b. The
other figures name their run.

2 Views
=======

2.1 Files
---------

``make views`` writes the views below into the ``views/`` folder of the build
that ``BUILD`` names, from its final database. In run rel15b, ``make signoff``
wrote those of revision 1.5 into ``build/v15/views/``, 16 files in all, and
``make views-check`` reads them back (section 2.5). The layout is built with
TONE_LANES = 1. Another lane count changes the width of the ``m_det_`` ports
and needs a layout of its own.

====================================  =====================================================================
File                                  Content
====================================  =====================================================================
``koheru_ptu.gds``                    layout, cells from the kit's layouts, SRAMs as their LEF abstract
``koheru_ptu.lef``                    abstract: outline, pins, supply straps and obstructions
``koheru_ptu.v``                      final netlist with the scan chains stitched, without fill and taps
``koheru_ptu.spef``                   routed parasitics, for every corner
``koheru_ptu_MODE_CORNER.lib``        timing model of one mode (func, shift) at one corner (ss, tt, ff)
``koheru_ptu_MODE_CORNER.sdc``        constraints of one mode at one corner, in plain SDC
====================================  =====================================================================

The kit has one set of extraction rules, so the one SPEF serves every corner.
The sign-off timer extracts its own parasitics with the same rules.

2.2 Scenarios
-------------

A scenario is a mode and a corner. Each has its own model and its own
constraints, and the parent uses the pair of the scenario that it times. The
corners are those of the kit's Liberty, listed below.

======  ==========  ===========  ===================================================
Corner  Supply      Temperature  Use
======  ==========  ===========  ===================================================
ss      0.63 V      100 °C       setup and hold
tt      0.70 V      25 °C        typical timing, the corner of the power figures
ff      0.77 V      0 °C         hold
======  ==========  ===========  ===================================================

In func mode ``scan_en`` is held at 0, and in shift mode at 1 with both clocks
at 100 MHz (section 7).

2.3 Timing models
-----------------

Each model is written in a session that holds only its own corner. With
several corners loaded, the fast model would take the slow clock-to-output.
The constraints that a model is written from have no driving cell, so that no
driver of the block's own constraints is counted into the arcs. The parent's
drivers apply at the top.

A model contains the setup and hold of every input against its clock pin, the
clock-to-output of every output, the insertion delay of each clock tree
(``min_clock_tree_path`` and ``max_clock_tree_path``) and the capacitance of
every input. That capacitance lumps the net from the pin to the first cells,
which is up to 11.4 fF on the west edge (``s_smp_tdata[22]``) and 10.7 fF at
``scan_en`` (FF models of run rel15b).

The delay arcs of a model are nominal. The parent applies its own on-chip
variation to them as to any cell, and its own clock uncertainty to the
checks. With the 5% derates and the uncertainties of the block's
constraints, a model gives the same port timing as the flat block within the
tolerance of section 2.5 at every port but 3. At those the models of run
rel15b are up to 5.7 ps pessimistic and, at ``m_det_tready``, up to 4.9 ps
optimistic (section 2.5).

The constant outputs ``s_axil_bresp`` and ``s_axil_rresp`` have no timing
group, as every AXI4-Lite response is OKAY. Each model is written with
``scan_en`` free and so has arcs from it, although both modes hold it
constant (section 7.3). With it held, the model writer timed some shift-mode
AXI4-Lite inputs up to 11.6 ps slower than the flat block.

2.4 Constraints
---------------

The block's own constraints count every port budget from the mean arrival of
the port's clock at the block's registers (specification, section 11.2),
through a procedure of the sign-off tool. The hand-off files state that
arrival as a number of their corner, set once at the head of each clock's
section (``clk_arrival``, ``aclk_arrival``), and add it to every input delay
and take it from every output delay. They hold the clocks, uncertainties,
derates, the driving cell and load of the specification, the mode's case
analysis and the budgets, and read in any SDC timer. The mean arrivals that
the hand-off files of run rel15b set are given below.

======  ===============  ================  =======
Corner  clk mean (ps)    aclk mean (ps)    Run
======  ===============  ================  =======
ss      303.7            324.8             rel15b
tt      236.9            244.8             rel15b
ff      201.9            200.7             rel15b
======  ===============  ================  =======

The sign-off timer takes the arrival at one reference register near the mean,
whose clock path it derates early and late like any other, and credits with
the common path where it shares one with the launching register. Timed with
the hand-off files, the port slacks of the block differ from those under its
own constraints by -23.64 to +23.95 ps at SS, -16.67 to +17.56 ps at TT and
-13.02 to +15.69 ps at FF (views-check of run rel15b, 754 port slacks a
scenario, the same range in both modes). The worst port slack that a parent
sees with the hand-off files alone, drivers included, is +34.2 ps of setup at
SS (``m_det_tready``) and +26.4 ps of hold at FF (``s_tone_tdata[45]``), run
rel15b. views-check fails a negative one. The hand-off files keep the mean, as
the specification defines the budgets from it.

2.5 View check
--------------

``make views-check`` reads every view in fresh sessions with the kit alone, as
the parent will, and ``make views-check-selftest`` shows each part of it
failing on a bad input. The parts are the following.

* The abstract's pins, with their layers and shapes, match the routed DEF, and
  its size matches the die. Every signal pin lies on an edge, VDD and VSS lie
  on M9 alone, and M1 to M8 are blocked over the whole die.
* The GDS has the one top cell ``koheru_ptu``, whose extent is the abstract's.
* For each scenario, the netlist links with no warning, the SPEF annotates
  every net that has a load, and the constraints read with no warning and
  leave no port or endpoint unconstrained.
* For each scenario, the model is timed in a probe that holds only the block,
  and the worst setup and hold slack of every port is compared with the flat
  block's, both under the scenario's constraints without the driving cell.
* For each scenario, the flat block is timed under the whole hand-off files,
  drivers included, and a negative port slack fails. Its port slacks are also
  compared with those under the block's own constraints (section 2.4).

Both sides of the comparison see the same transitions and loads. The
transitions at the ports are 0 and fall on the first index of the model's
tables, while the output load of 10 fF falls between two load points of every
output table, and every value is written to 0.01 ps. The tolerance is 2 ps.

In run rel15 the check passed 43 of its 49 items and failed the model
comparison of every scenario, at the three ports below. Each figure is the
model's slack less the flat block's, in ps, so a negative one is pessimistic
(the parent sees less slack than the block has) and a positive one
optimistic.

========================  =====  =======  =======  =======  ========  ========  ========
Port                      Check  func ss  func tt  func ff  shift ss  shift tt  shift ff
========================  =====  =======  =======  =======  ========  ========  ========
``m_det_tready``          setup  +3.06    +4.85    +3.99    +3.06     +4.85     +3.99
``s_axil_wstrb[0]``       hold   -4.25    -0.21    0.00     -4.25     -0.21     0.00
``s_axil_wstrb[2]``       hold   -5.68    -2.48    -0.76    -5.68     -2.48     -0.76
========================  =====  =======  =======  =======  ========  ========  ========

Every other port is within 0.84 ps (``s_axil_awaddr[10]``, setup at SS). The
pessimistic differences take slack that the block has and hide no failure.
The optimistic one is at ``m_det_tready``, whose model setup slack is up to
4.9 ps more than the flat block's, at TT. At SS the flat slack under the
hand-off files is +34.2 ps in func mode. A parent that times these ports with
the models must allow 5 ps at ``m_det_tready`` or time the block flat.

Both differences arise inside the model writer of the layout tool: the
sessions that write the models time these paths as the flat block does. At
``m_det_tready`` the flat worst path runs through a chain of the kit's
full-adder cells (FAx1), whose SN output is timed from their CON output, an
output-to-output arc, and the writer leaves that arc out. Timed flat with it
disabled, the port's setup slack equalled the model's within 0.03 ps (views of
run rel13d). At ``s_axil_wstrb[0]`` and ``s_axil_wstrb[2]`` the flat hold
path runs through an AND3 into the B2 input of an AO32 and on to a
configuration register. In the writing session the model's hold constraint
was 5.97 ps above that path's without derates, and the gap went away only
when the arc of the AND3 or the AO32's B2 arc was cut. No input to the writer
closed it (run views-diag15). With ``scan_en`` held by case analysis the
writer was also pessimistic by up to 11.6 ps at shift-mode AXI4-Lite inputs,
which the flat block times the same either way, so the models are written
with it free (section 2.3). The open timer's model writer, tried as a stand-in
on two scenarios of the revision 1.3 block, was far worse, up to 186 ps
optimistic with 619 and 581 port slacks beyond the tolerance, so the views
keep the layout tool's models.

``make views-check-selftest`` ran on the views of run rel15b after the run
(run vcst-rel15), and 7 of 7 bad inputs failed. The FF model read as the SS
one was 313.6 ps off (``s_axil_wready``), and a budget of ``m_fft_tready``
made 470 ps later gave a port slack of -381.17 ps. On views of the block
built before run closing, the func model at SS timed without the derates was
21 to 31 ps off at every output.

3 Outline and pins
==================

3.1 Outline
-----------

The die is 344.682 um wide and 229.770 um high, with its origin at the
south-west corner. The core lies 1.62 um inside the east and west edges and
1.08 um inside the north and south edges (specification, section 10.1). The
SRAM row stands against the north edge of the core.

3.2 Pin map
-----------

Every signal pin is a rectangle of 0.024 um by 0.084 um on the die edge, with
its long side across the edge. The pins lie in the groups below, with the span
of each group along its edge, counted from the south-west corner, as the
abstract of run rel15b gives them. No pin is on the north edge.

==========================================  =====  =====  ======  =====================
Pins                                        Edge   Layer  Count   Span (um)
==========================================  =====  =====  ======  =====================
``s_smp_``                                  west   M4     27      y 186.444 to 188.940
``m_fft_``                                  west   M4     32      y 139.692 to 142.668
``s_tone_``                                 west   M4     93      y 57.228 to 139.596
``m_det_``                                  east   M4     52      y 101.964 to 106.860
``s_axil_``                                 south  M5     106     x 181.644 to 227.148
``aresetn``                                 south  M5     1       x 265.452
``sb_``                                     south  M5     37      x 272.652 to 294.444
``rst_n``                                   south  M5     1       x 298.860
``scan_en``, ``scan_in``, ``scan_out``      south  M5     33      x 299.724 to 328.620
``aclk``                                    south  M5     1       x 335.676
``clk``                                     south  M5     1       x 336.684
==========================================  =====  =====  ======  =====================

Pins within a group stand on the 0.096 um track pitch or a multiple of it.
The abstract keeps the pins of revision 1.2. The respin places every signal
pin where the revision 1.2 final DEF has it, and each of the 384 signal pins
of the rel15b abstract has the layer and rectangle of that DEF, which run
rel15b rebuilt.

4 Clocks
========

4.1 Clock pins
--------------

clk (833.33 ps) and aclk (1666.66 ps) must come from one source, with aclk
rising on every other rising edge of clk. The block times every path between
them as a single-cycle path of clk with both pins at the same arrival, and it
contains no synchronizer. Let d be the arrival of aclk at its pin less that of
clk at its pin. A later aclk takes from the setup slack of the paths from aclk
to clk and from the hold slack of those from clk to aclk, and an earlier one
from the other two. ``make clock-pair-report`` times the four from the
hand-off views at SS and FF, and gives the range below (run cpr-rel15 on the
views of run rel15b).

======  ==========================  ==========================  ================
Corner  aclk to clk (setup, hold)   clk to aclk (setup, hold)   d allowed (ps)
======  ==========================  ==========================  ================
ss      +379.8 ps, +149.8 ps        +424.6 ps, +40.4 ps         -149.8 to +40.4
ff      +609.2 ps, +50.3 ps         +607.1 ps, +17.4 ps         -50.3 to +17.4
======  ==========================  ==========================  ================

The parent must therefore keep d between -50.3 ps and +17.4 ps. In release
1.0 the upper end was +1.9 ps, set by the path from the AXI4-Lite register
``cfg_iq_gain1`` into the IQ multiplier. Since revision 1.1 the multiplier
reads the clk copies beside it. The worst setup path from aclk into clk at SS
now ends at the data input of ``u_csr.status[1]`` and has +379.8 ps to spare.
The upper end is therefore set by the hold of the paths from clk into aclk at
FF, the worst of which ends at the scan input of
``u_csr.cfg_lsq_slope_gain[4]``. The lower end is set by the hold of the paths
from aclk into clk at FF, at ``u_sample_path.copy_iq_phase1[8]``.

4.2 Insertion delay
-------------------

The insertion delay of each tree, from its pin to the register clock pins, is
given below. The clk tree runs through the clock gates, and the insertion and
skew are counted through them to the registers and SRAM clock pins behind them
(15,758 registers and 8 SRAM pins on clk, 369 registers on aclk). The tree
figures come from the clock report of the routed block of revision 1.5, with
the 5% derates and the drivers of the block's constraints. The model figures
are the nominal range of the model's clock tree arcs at a clock transition
of 0.

========================================  ========  ========  ========  ============
Figure                                    SS (ps)   TT (ps)   FF (ps)   Run
========================================  ========  ========  ========  ============
clk insertion, latest register            321.5     --        219.2     rel15b
clk skew                                  36.6      --        29.4      rel15b
clk port-register spread                  32.7      --        25.7      rel15b
aclk insertion, latest register           325.7     --        202.3     rel15b
aclk skew                                 1.9       --        2.9       rel15b
aclk port-register spread                 1.9       --        2.9       rel15b
clk model insertion, earliest to latest   268.5     211.6     181.2     rel15b
                                          to 320.3  to 253.0  to 220.1
aclk model insertion, earliest to latest  307.8     233.5     192.3     rel15b
                                          to 322.8  to 244.3  to 201.0
========================================  ========  ========  ========  ============

The parent's tree must clock the registers of the block's neighbours at the
arrival of the block's clock pin plus the mean arrival of section 2.4, because
every port budget counts from that mean. Any difference comes out of the
neighbours' side of the budget. The block's port registers lie within 40 ps
of one another (specification, section 11.3), so a neighbour balanced to the
mean sees at most that spread.

5 Port timing
=============

The port budgets are those of section 11.2 of the specification, and the
hand-off constraints hold them. Every minimum delay is 0, so an input must
not change before the block's mean arrival, and a neighbour that captures an
output may need no hold time past that arrival. Every input must be driven at
least as strongly as BUFx4_ASAP7_75t_R, and every output sees at most 10 fF.

With the driver taken out and every minimum input delay at 0 from the
sign-off's reference, no input has a negative hold slack at any corner. The
smallest is +0.9 ps at FF and +19.9 ps at SS, both from ``s_tone_tdata[45]``
into a ``bank_data`` register of the tone buffer (run rel15b). No input
therefore needs the parent to hold it past the block's mean arrival. The
reports stand in ``build/views-scratch/input_hold_MODE_CORNER.rpt``.

5.1 Hold margin at the parent
-----------------------------

The block has little hold margin of its own. Its worst hold slack at FF, with
the block timed alone by the sign-off command, is +3.3 ps, from
``u_tone_buf.u_sram_b0_c1_p0.address_q[10]`` into an address input of its
SRAM (run rel15b). Flat timing of a parent with the block's netlist and
SPEF may read hold inside the block a few picoseconds worse than the block
alone, and a difference of 4 to 6 ps was seen on another design on this kit.
The parent must therefore time hold flat at FF with the block's netlist and
SPEF. A path that misses must be mended on the parent's side of the port, or a
block with more hold margin must be asked for.

5.2 Order of the FFT streams
----------------------------

The FFT between ``m_fft_`` and ``s_tone_`` must keep the rules of the tone
interface (specification, section 6.1). It must also return a packet's
reference symbol only after that packet's output 0 has left ``m_fft_``, and
return no reference symbol for a packet once output 0 of a later packet has
left, as after a false detection that the real packet follows. It must return
at most one reference symbol for each packet, apart from a beat with index 0
and the start mark that breaks the order inside a symbol (specification,
section 6.4). A reference symbol that comes otherwise is taken as that of the
packet whose output 0 left last, or of none (specification, section 7.3).

6 Resets
========

Both resets are synchronous and active low, and each is registered once in its
own clock domain before it fans out. Each can be asserted alone, with the
outcome below (specification, section 2.3).

===========  =====  =====================================================================
Reset        Clock  Outcome when asserted alone
===========  =====  =====================================================================
``rst_n``    clk    stream ports stop accepting and offering, datapaths, tone buffer,
                    estimator, loop and status bits are cleared, SRAM contents, the
                    pilot register file and the configuration registers are kept, the
                    packet configuration copies follow the registers, and AXI4-Lite
                    continues
``aresetn``  aclk   AXI4-Lite ports stop accepting, every configuration register and the
                    committed IQ set return to their reset values, the running packet
                    keeps its copied configuration, and the next packet's capture takes
                    the reset values
===========  =====  =====================================================================

The reset registers run on an ungated clock, and a reset takes effect only
while its own clock runs: one edge registers it and the next clears the
logic behind it.

7 Scan
======

7.1 Chains
----------

Full scan uses 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]``, stitched
by location after placement. Revision 1.5 is stitched anew, and its chains
hold 16,127 scan flops in all, which mix clk and aclk flops. The lengths are
given below, from the stitching report of run rel15b.

=======================  ======  =========
Chains                   Flops   Inverting
=======================  ======  =========
0                        1007    yes
all others               1008    no
=======================  ======  =========

Every scan flop gives its scan input inverted at QN, and the chain links QN
to the next scan input through buffers alone, so a chain of odd length
inverts. The stitching report (``scan_chains.rpt``) gives the length and the
first and last flop of each chain, and the netlist gives the order.

7.2 Protocol
------------

A pattern is loaded and unloaded in shift mode, with ``scan_en`` at 1 and both
clocks at 100 MHz from one source, edge-aligned. 1,008 shift cycles load or
unload every chain. The test enable of every clock gate is ``scan_en``, so
every flop and SRAM is clocked in every shift cycle. Capture is a func-mode
cycle with ``scan_en`` at 0. The tester's delays are those of the shift-mode
constraints, 2.0 ns of the 10 ns period on every port, from the mean arrival
of the port's clock.

7.3 Scan enable
---------------

Both modes hold ``scan_en`` by case analysis, and the models carry its arcs
for a parent that times it as data. Timed in shift mode as data, it reaches
the scan flops after the delays below, with the slack of a switch between shift edges under the 2.0 ns budget
(run rel15b).

======  ================  ===============  ==============
Corner  Delay (ps)        Setup slack      Hold slack
======  ================  ===============  ==============
ss      274.2 to 336.2    7549.7 ps        190.6 ps
tt      199.4 to 250.8    7656.6 ps        145.4 ps
ff      157.2 to 201.5    7713.5 ps        115.4 ps
======  ================  ===============  ==============

8 Power
=======

8.1 Grid connection
-------------------

The block has one supply pair, VDD and VSS, and no power domain. Its pins are
the vertical M9 straps of its grid (specification, section 11.4), which run
over the whole core. The parent's grid must connect to them with M9 straps
that overlap them, and the parent routes no wire over the block below M9,
because M1 to M8 are blocked. The straps of the abstract of run rel15b are
given below, with x counted from the die's west edge. They are those of
revision 1.2.

=====  ======  =========  ========  =========================  =====================
Net    Straps  Width      Pitch     Strap k (k = 0 to 15)      Extent
=====  ======  =========  ========  =========================  =====================
VSS    16      1.6 um     21.6 um   x 11.62 + 21.6 k           y 1.071 to 228.699 um
VDD    16      1.6 um     21.6 um   x 14.22 + 21.6 k           y 1.071 to 228.699 um
=====  ======  =========  ========  =========================  =====================

Each VSS strap has its VDD strap 1.0 um to its east. The first pair is offset
by half a pitch (10.8 um) from the core's west edge.

8.2 IR drop
-----------

The static drop within the block was 1.62% of the supply on VDD (11.37 mV at
``clkbuf_leaf_2_clk_tap_channel_1_net`` (155.412, 76.41)) and 1.37% on VSS
(9.56 mV at ``clkbuf_leaf_4_clk_tap_channel_3_net`` (257.256, 86.94)), run
rel15b. The sign-off fed each
rail ideally over its 16 M9 straps, against the limit of 3% of section 11.4 of
the specification. The drop in the parent's grid up to the straps adds to it,
and only what the worse rail leaves below 3% (1.38% in run rel15b) is available
for it. The parent must feed the straps along their length, or the block's
share must be set again at the parent's level.

8.3 Power
---------

The block drew 51.66 mW on the testbench's workload at TT (run rel15b), about
74 mA from VDD at 0.70 V. The figure counts 3 mW for each SRAM, which is an
estimate (section 9).

9 SRAM model and estimates
==========================

The kit provides fakeram7_2048x39 as a LEF abstract, a Liberty for the typical
corner alone (0.7 V, 25 °C) and a Verilog model, with no layout. The block's
GDS therefore holds the SRAMs as their abstract, DRC and LVS do not see inside
them, and the typical Liberty serves every corner with a derate of 10% in
place of 5%.

The figures below are estimates and remain so until the reason given is
removed.

====================================  ==================================================
Figure                                Reason
====================================  ==================================================
Timing of paths at SRAM pins          typical-only SRAM Liberty, derated by 10%
SRAM power and the IR drop            3 mW assumed for each SRAM
Power of the block                    SRAM power assumed, workload of the testbench
====================================  ==================================================

10 What the views do not contain
================================

The views leave out the following.

* The SRAMs' layout, which the kit does not ship.
* Power tables and leakage in the timing models. Power is given in
  section 8.3 only.
* Antenna values in the abstract. ASAP7 has no antenna rules.
* Any timing of ``s_axil_bresp`` and ``s_axil_rresp``, which are constant.
* A parasitic corner of its own for SS, TT or FF, since the kit has one set
  of extraction rules.
* Any power intent file, since the block has one supply and no domain.
* The routed DEF, which stays in ``build/v15/final/`` and which the view check
  reads for the pins.
