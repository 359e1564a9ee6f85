.. ----------------------------------------------------------------------------
.. revisions.rst -- Koheru-PTU closure, ECOs and revision hand-offs
.. ----------------------------------------------------------------------------

====================
Koheru-PTU revisions
====================

1 Design
========

Release 1.0 was built from synthesis to GDS on the RTL frozen at commit
c5ef9fd and the changes of closure. Each later revision is an ECO on the
routed database of the one before. Its RTL change is a patch in ``eco/`` (RTL,
model, testbench and model tests) that is applied to a copy of the release
sources, while the release 1.0 RTL and flow scripts stay as they are. The
ECO stages are scripts of their own.

Revision 1.1 defined when a configuration write takes effect. Revision 1.2
changes how the next packet's start ends the loop of the packet before it.
Revision 1.3 has the function of revision 1.2 and gates its clocks to save
power. It is a respin from synthesis, not an ECO, because gating changes the
clock tree and most registers, and it keeps the outline, pins, pin order and
power grid of revision 1.2. Revision 1.4 mends four faults of the 1.3
function and revision 1.5 one fault of the 1.4 function, and each is built
from synthesis in the same way. Each revision rests on one whole sign-off run
from a clean checkout, and only the sign-off command's verdict SIGNOFF PASS
means signed off. Section 9 lists the open items and known weaknesses.

2 Builds and checks
===================

2.1 Continuous integration
--------------------------

``make ci`` runs the function checks of release 1.0 and of revision 1.2
(lock, design and bench) on their sources, the revision 1.5 sources (``make
respin5-src``) with their model tests, the tests of the ECO's netlist
comparison and of the power breakdown, the Farrow carry test (``make
farrow-carry``) and the function checks (lock, design, bench, coverage and
mutants), the flow of revision 1.5 through scan stitching, the equivalence
proof of that netlist against the 1.5 RTL, the floorplan and scan checks with
their self-tests, the project's own checks on revision 1.5, and the early
sign-off run of ``koheru_ptu_1v5`` on the stitched DEF, and ends with a line
``N passed, N failed``. The coverage and mutants of the earlier revisions, the
model tests of release 1.0 and revisions 1.1, 1.3 and 1.4, and the function
checks of revisions 1.1, 1.3 and 1.4 ran in their sign-off runs (release,
rel11, rel12, rel13d and rel14), and their RTL, model and testbenches no
longer change. In run ci15, a fresh clone of commit a53f6b4 with an empty
home folder, on a machine shared with run rel15, ``.ci/run`` took 1,155 s and
passed 12 of 12 steps.

The Farrow carry test drives ``ptu_farrow`` alone with vectors from the model
at the two rounding residues where bit 5 of ``h3_low`` reaches bit 16
(``tests/cases/farrow_carry/README.rst``). It fails on the Farrow mutant that
the sign-off's mutants check leaves alive, which the locked testbench cannot
kill.

2.2 Sign-off build
------------------

``make signoff`` builds revision 1.5 from a clean checkout (``make
signoff-1.5``). It rebuilds the release 1.0 database from synthesis to GDS
and holds its DEF to the digest of run rel12 (``make release-digest``),
applies the ECOs of revisions 1.1 and 1.2 as ``make signoff-1.2`` does, so
that the frozen check of revision 1.5 has the revision 1.2 final DEF to
compare with, and then builds revision 1.5 in ``build/v15`` from a copy of
the sources with the five patches applied in order. That build is the
release flow stage by stage, with the settings of
``flow/settings/revision_1v5`` read after the release's (section 8.2). It
builds the GDS, the picture and the hand-off views from the 1.5 final
database, runs the clock and register-file reports, the project's own checks,
the floorplan check and views-check on that layout, and the whole sign-off of
``signoff/koheru_ptu_1v5.toml`` (``SIGNOFF_FLAGS=--record`` renews
``runs/signoff.csv``). ``make signoff-1.4`` and ``make signoff-1.3`` build
revisions 1.4 and 1.3 in the same way in ``build/v14`` and ``build/v13``
with the settings of ``flow/settings/revision_1v3``, and ``make
signoff-1.2``, ``make signoff-1.1`` and ``make signoff-1.0`` run the
configurations of the earlier revisions on their own builds.

3 Release 1.0
=============

3.1 RTL freeze and closure
--------------------------

The RTL was frozen at commit c5ef9fd, and the outline was sized then from the
routed area (specification, section 10.1). Closure changed the RTL and the flow
after the freeze. None of the changes was metal-only, and the flow rebuilds the
block from synthesis to GDS in about ten minutes, so each change passed through
the whole flow rather than an ECO on the routed database. The routed block was
left with no router violation and no timing miss, so no ECO stage was needed.

The closure changes are listed below.

=========  ======================================================================
Commit     Change and reason
=========  ======================================================================
9519a50    Every switching port buffered and scan enable leaves of 16 loads
           (so-freeze failed on 99 unbuffered ports and 35 scan enable slews).
5a717fe    Port buffers and port nets held from repair, which had removed the
           buffer of ``s_tone_tdata[12]`` (run so4-partial).
c951c20    RTL: a tracked symbol whose 64th pilot came before an order error is
           kept and gives its update, and UPDATE_DELAY 0 is stored as 1 (runs
           corner_fit and update_delay0 failed before).
5ab364e    Scan enable tree held from repair, which had rebuffered it to 0.48 ns
           slews. Unloaded SRAM outputs stubbed on M4 (M4.W.5).
55ed9be    Scan enable trunk at fanout 8 (run closing-1 failed slew on two trunk
           pins at 0.322 ns).
0090353    M6 supply pair along the north edge of the SRAM row (run closing
           failed ir at 3.0011%).
=========  ======================================================================

3.2 Hand-off
------------

Release 1.0 is commit 5f0dfa8, tagged ``v1.0``. It rests on run release, one
``make signoff`` from a clean checkout of that commit with an empty build
folder (8,020 s, ``runs/signoff_release.rst``), whose verdict was SIGNOFF OPEN.
27 checks passed, and ``drc`` was open on the one row of ``signoff/pending``.
Only SIGNOFF PASS is signed off, so release 1.0 is a hand-off with one open
item and not a signed-off block. The sign-off command's release bars
(``signoff run --release``) allow nothing open and were not run.

The release holds the items below, from run release. The *Koheru-PTU
integration* notes give the figures of the latest revision.

=================================  ================================================================
Item                               State in run release
=================================  ================================================================
timing, setup and hold             every corner and mode met, worst +9.4 ps setup (SS), +6.5 ps
                                   hold (FF)
clocks, port budgets, exceptions   pass
electrical, placement, routing     pass, no router violation
IR drop and power                  2.75% (VDD), 1.87% (VSS), 91.2 mW at TT
LVS, grid, equivalence, rtl        pass
testbench and gate simulation      pass, the final routed netlist included (exit3)
coverage and mutants               96.7% lines, 95.2% branches, 27/30 and 20/20
goals                              latency 33 cycles, die 79,197.6 um2, drain and input rate met
own checks and views-check         every one passes, views-check 37 of 37
drc                                **open**, M4.S.2 between shapes of the kit's SRAM abstract
                                   (``signoff/pending``, a fault of the check), ``make macro-drc``
                                   stands in and passes
=================================  ================================================================

What stays open in release 1.0 is the following.

* The pending ``drc`` row above.
* The known limits of section 12 of the specification: the resampler's EVM
  floor, the NCO limit at -40 ppm, register-file bit 15, the IQ coefficient
  change on an undefined sample pair, and the preset window of SFO_RATIO and
  NCO_LIMIT, the last two resolved in revision 1.1. The limit of
  UPDATE_DELAY 0 is resolved.

4 Revision 1.1
==============

4.1 ECO on release 1.0
----------------------

Revision 1.1 was made after the freeze as an ECO on the routed database of
release 1.0. The change is the patch ``eco/revision_1v1.patch``, which ``make
eco-src`` applies to a copy. The ECO stages are described below.

* ``flow/eco_diff.py`` compares the netlist of release 1.0 with the synthesis
  of the patched RTL. It copies the fan-in cones of the 216 added registers
  (184 clk copies and 32 aclk flops of the IQ commit), and moves the loads of
  each AXI4-Lite register in the IQ corrector and the loop to its copy, found
  by the registers that each load reaches in the new netlist. An inverter that
  served both sides is cloned, and inverters already on a register's output
  serve the new cones.
* ``flow/eco_edit.tcl`` reads the 1.0 final database, takes the fill out,
  adds the cells and connections, sweeps dead gates, places the new cells with
  every cell of release 1.0 fixed, joins each new flop to the nearest leaf net
  of its clock and of the scan enable tree, stitches the new flops into the
  nearest chains with the chain lengths kept within one flop, repairs only the
  nets that the change touched, lays the fill again where no new cell stands,
  and reroutes globally the nets whose pins changed.
* ``flow/eco_route.tcl`` routes those nets in detail, and ``flow/finish.tcl``
  fills the gaps and writes the final database, DEF and netlists.

The ECO's sign-off configuration includes the locked limits unchanged, names
the patched synthesis as ``files.synth``, holds a ``[frozen]`` table against
the 1.0 final DEF (ports, pins, pin order, outline, placement and clock tree
kept, with the new copy and commit registers listed as new clock sinks) and
goals of its own on cells added, removed, resized and moved and on nets
rerouted. The runs that decided the ECO's scripts are in
``runs/eco_trials.rst``.

4.2 Hand-off
------------

Revision 1.1 is commit 5ea3dcd, tagged ``v1.1``. It rests on run rel11, one
``make signoff`` from a clean checkout of that commit with an empty build
folder (8,002 s, ``runs/signoff_rel11.rst``), whose verdict for the
configuration ``koheru_ptu_1v1`` was SIGNOFF OPEN. 28 checks passed, and
``drc`` was open on the configuration's row of ``signoff/pending``. Only
SIGNOFF PASS is signed off, so revision 1.1 is a hand-off with one open item
and not a signed-off block. The release bars (``signoff run --release``) allow
nothing open and were not run. The commits after 5ea3dcd change documents,
checks and CI alone (the port-slack comparison of views-check, the CI steps
of revision 1.1, records), and no whole sign-off has been run on them.

The release holds the items below, and ``make signoff`` builds its hand-off
views from the ECO's final database.

=================================  ================================================================
Item                               State in run rel11
=================================  ================================================================
function                           configuration writes take effect at the capture edge C_K, the
                                   IQ1 write commits both chains (specification, section 8.3)
ECO against release 1.0            frozen check passes, 1,358 cells added, 0 removed, resized or
                                   moved, 2,078 nets rerouted, every ECO goal met
timing, setup and hold             every corner and mode met with the same constraints and no new
                                   exception, worst +17.2 ps setup (SS), +6.5 ps hold (FF)
clocks, port budgets, exceptions   pass, with the 216 new sinks
electrical, placement, routing     pass, no router violation
IR drop and power                  2.75% (VDD), 1.87% (VSS), 91.5 mW at TT
LVS, grid, equivalence, rtl        pass, equivalence against the patched synthesis
testbench and gate simulation      pass, the final routed netlist included (exit3)
coverage and mutants               96.7% lines, 95.6% branches, 27/30 and 20/20
goals                              latency 33 cycles, die 79,198 um2, drain and input rate met
own checks and views-check         every one passes, views-check 43 of 43 (49 of 49 with the
                                   port-slack comparison, run on the views afterwards)
drc                                **open**, M4.S.2 between shapes of the kit's SRAM abstract
                                   (``signoff/pending``, a fault of the check), ``make macro-drc``
                                   stands in and passes
=================================  ================================================================

What stays open in revision 1.1 is the following.

* The pending ``drc`` row above.
* The known limits of section 12 of the specification: the resampler's EVM
  floor, the NCO limit at -40 ppm, register-file bit 15, and an earlier
  packet's update due within one output of the next packet's start (12.7).
* The open items and known weaknesses of section 9.

5 Revision 1.2
==============

5.1 Change
----------

Revision 1.2 changes how the next packet's start ends the loop of the packet
before it. The ``sb_pkt_start`` pulse cuts the earlier packet as a tone order
error does, so that the updates of symbols completed at or before the pulse's
clk edge are awaited and applied and later ones are discarded (specification,
sections 6.4 and 7.3). Which updates are applied then follows from the order
of input events alone, which resolves the one case in which the block and the
model disagreed (known limit 12.7).

What revision 1.2 closes is the following.

* Known limit 12.7. The pulse_sweep run places the completion of the earlier
  packet's symbol from 80 edges before to 5 edges after the pulse, on a 64th
  pilot and on ``tlast``, with ``m_fft_tready`` free and held low, and every
  output is bit-exact with the model on the revision 1.2 RTL (run fn-1v2) and
  on the final netlist (run rel12). The same run fails on the revision 1.1 RTL
  at packet output 600 of eight packets, among them the case that found the
  limit (the 64th pilot at E_K + 1, with ``m_fft_tready`` held low).
* The ECO of changed logic. The netlist comparison proves which registers and
  nets changed function and re-drives only those nets (section 5.2). The
  frozen check and every ECO goal pass against the revision 1.1 database (run
  rel12).

5.2 ECO on revision 1.1
-----------------------

Revision 1.2 is a second patch, ``eco/revision_1v2.patch``, applied after the
first, and a second ECO on the routed database of revision 1.1. Its RTL change
reaches the loop's existing freeze and skip logic through a few gates and one
new flop, and it changes the function of existing logic as well as adding
cells, so its netlist comparison works on changed logic rather than on added
registers. The stages are described below.

* ``flow/eco_diff.py --changed`` simulates both netlists and proves equal nets
  with a SAT solver, level by level, so that every net of the new synthesis is
  either proven equal (or complementary) to a net of the layout or known to
  differ. Walking back from each register, macro input and port whose
  function changed, it keeps a layout cell where the new inputs fed to it give
  the new function, and builds new logic only for the nets whose own function
  changed, from the new synthesis back to proven nets. The cells that only the
  replaced logic used are swept. Before it writes the edits it checks every
  register, macro input and port of the edited netlist against the new one,
  and it fails on a case it cannot decide (``tests/test_eco_diff.py`` shows the
  check failing on two bad edit lists).
* ``flow/eco_edit.tcl`` is the stage of revision 1.1, which now also checks its
  removed cells against the edit list, numbers scan links past the earlier
  ECO's, and repairs hold on the changed nets at SS and FF in both functional
  and shift mode.

Its configuration, ``signoff/koheru_ptu_1v2.toml``, holds a ``[frozen]``
table against the 1.1 final DEF, with the new flop and the 14 swept gates
under ``except``, and goals that were set from the comparison's dry run
before the first layout run (``runs/eco2_trials.rst``).

5.3 Hand-off
------------

Revision 1.2 is commit 48bcc8e, tagged ``v1.2``. It rests on run rel12, one
``make signoff`` from a clean checkout of that commit with an empty build
folder (2 h 53 min, ``runs/signoff_rel12.rst``), whose verdict for the
configuration ``koheru_ptu_1v2`` was SIGNOFF OPEN. The run rebuilt release
1.0, applied the ECOs of revisions 1.1 and 1.2 in turn and passed 27 checks,
among them timing at every corner and mode, IR drop, LVS, gate simulation, the
function checks, the frozen check against the revision 1.1 database and every
ECO goal, and every one of the project's own checks. Only SIGNOFF PASS is
signed off, so revision 1.2 is a hand-off with one open item and not a
signed-off block. The release bars (``signoff run --release``) allow nothing
open and were not run. The run's clone had no locked limits beside it, so its
``lock`` check read N/A. The same configuration's lock check passed in the
repository's own folder (run lock-1v2). The commits after 48bcc8e hold the
records of the run alone.

The release holds the items below, and ``make signoff`` builds its hand-off
views from the 1.2 final database.

=================================  ================================================================
Item                               State in run rel12
=================================  ================================================================
function                           the next packet's pulse cuts the earlier packet as an order
                                   error does (specification, sections 6.4 and 7.3)
ECO against revision 1.1           frozen check passes, 79 cells added, 14 removed,
                                   0 resized or moved, 193 nets rerouted, every ECO goal met
timing, setup and hold             every corner and mode met with the same constraints and no new
                                   exception, worst +17.2 ps setup (SS), +6.5 ps hold (FF)
clocks, port budgets, exceptions   pass, with the new sink
electrical, placement, routing     pass, no router violation
IR drop and power                  2.75% (VDD), 1.87% (VSS), 91.5 mW at TT
LVS, grid, equivalence, rtl        pass, equivalence against the patched synthesis
testbench and gate simulation      pass, pulse_sweep included, and the final routed netlist
                                   (exit3)
coverage and mutants               96.8% lines, 95.6% branches, 27/30 and 20/20
goals                              latency 33 cycles, die 79,198 um2, drain and input rate met
own checks and views-check         every one passes, views-check 49 of 49, its self-test 7 of 7
drc                                **open**, M4.S.2 between shapes of the kit's SRAM abstract
                                   (``signoff/pending``, a fault of the check), ``make macro-drc``
                                   stands in and passes
=================================  ================================================================

What stays open in revision 1.2 is the following.

* The pending ``drc`` row above.
* The known limits of section 12 of the specification: the resampler's EVM
  floor, the NCO limit at -40 ppm and register-file bit 15. Limit 12.7 is
  resolved.
* ``make signoff-1.1`` and ``make signoff-1.0`` were not run again with the
  scripts of revision 1.2. The revision 1.1 layout that those scripts rebuild
  was identical to that of run rel11 in trial eco2-2.
* The open items and known weaknesses of section 9.

6 Revision 1.3
==============

6.1 Change
----------

Revision 1.3 gates the clocks of revision 1.2 to save power, with the
function of revision 1.2 (specification, section 11.5). The eight SRAMs are
clocked through the wrapper gate by the registered enable that drives their
``ce_in``, and the RTL gives plain register enables to the pipeline and
operand registers of the Farrow, the NCO, the IQ corrector, the vectoring
CORDIC, the least-squares unit, the register-file operands, the loop's
products and the tone-buffer datapath, which synthesis turns into clock gates
together with the enables that revision 1.2 already had. Groups under 8 bits
get no enable, and the registers at the ports get no gate. The locked
testbench of revision 1.2 passes on the 1.3 RTL, and a throwaway comparison
that was not kept found every output port equal to revision 1.2's in every
cycle of its twelve entries.

The power of revision 1.2 was measured first, from the files of run rel12,
and the goals on power and leakage were committed before the first layout run
(``runs/power_1v3.rst``). The SRAMs' clock pins drew 25.9 mW at an enable duty
of 9.5%, the largest share that a design change could reach.

6.2 Respin on the release flow
------------------------------

Revision 1.3 is a third patch, ``eco/revision_1v3.patch``, applied after the
two before it to a copy of the sources in ``build/v13/src``. That copy is
built by the release flow, stage by stage, with ``FLOW_REVISION`` naming the
folder ``flow/settings/revision_1v3``, whose files each stage reads after the
release's file of the same name. These settings turn on clock gating in
synthesis, place every signal pin from ``pins.tcl`` (written by
``flow/pins_from_def.py`` from the revision 1.2 final DEF), cut the inferred
gates into leaf clusters of at most 24 registers within 30 um before the
tree is built, lead the SRAM pins by 20 ps and raise the hold aim. The scan
swap moves every gate's test enable to ``scan_en``. Without
``FLOW_REVISION`` the same scripts rebuild the release 1.0 DEF identical to
run rel12's, which ``make release-digest`` checks in every ``make signoff``.
The trials that set these are in ``runs/respin_trials.rst``.

6.3 Hand-off
------------

Revision 1.3 is commit f3d2c2f, tagged ``v1.3``. It rests on run rel13d, one
``make signoff`` from a clean checkout of that commit with an empty build
folder (2 h 39 min, ``runs/signoff_rel13d.rst``), whose verdict for the
configuration ``koheru_ptu_1v3`` was SIGNOFF OPEN. The run rebuilt release 1.0
and found its DEF identical to run rel12's, applied the ECOs of revisions 1.1
and 1.2, built revision 1.3 and passed 28 checks, among them timing at every
corner and mode, IR drop, LVS, gate simulation, the function checks, the
frozen check against the revision 1.2 final DEF and every goal. Every own
check, the floorplan check and the clock report passed, and views-check failed
on 6 of its 49 items. Only SIGNOFF PASS is signed off, so revision 1.3 is a
hand-off with open items and not a signed-off block. The release bars
(``signoff run --release``) allow nothing open and were not run. The commits
after f3d2c2f hold the records of the run and of the runs before it, and the
gate load query of ``runs/``.

The first whole run of revision 1.3, rel13 (commit 2258673), failed the goal
on leakage with 1.362 mW, because the tree builder had sized 860 leaf gates
into SLVT. Commit 0807de6 keeps the gates out of SLVT, and commit f3d2c2f lets
the floorplan check follow a scan chain through a clock inverter
(``runs/signoff_rel13.rst``). Run rel13c of f3d2c2f was stopped with the
machine before its verdict.

The release holds the items below, and ``make signoff`` builds its hand-off
views from the 1.3 final database.

=================================  ================================================================
Item                               State in run rel13d
=================================  ================================================================
function                           that of revision 1.2, with clock gating (specification,
                                   section 11.5)
respin against revision 1.2        frozen check passes: ports, pins, pin order and outline unchanged
timing, setup and hold             every corner and mode met with the same constraints and no new
                                   exception, worst +27.8 ps setup (SS), +10.6 ps hold (FF)
clocks and clock gates             pass; 890 gates, least enable slack +94.4 ps at SS; clk
                                   insertion 327.3 ps and skew 37.0 ps at SS, through the gates
electrical, placement, routing     pass, no router violation
IR drop and power                  1.56% (VDD), 1.23% (VSS), 51.39 mW at TT, leakage 1.218 mW
LVS, grid, equivalence, rtl        pass, equivalence against the 1.3 synthesis with its gates
testbench and gate simulation      the locked bench of revision 1.2 passes, 16 of 16, and the
                                   synthesized and final netlists pass, 24 of 24 (exit3 included)
coverage and mutants               96.9% lines, 96.3% branches, 27/30 and 20/20
goals                              power 51.39 of 70 mW, leakage 1.218 of 1.328 mW, latency 33
                                   cycles, die 79,198 um2, drain and input rate met
own checks                         every one passes; SLVT 11.6%, utilization 54.1%, scan shift
                                   through 16 chains
views-check                        **fails** 6 of 49 items: the models differ from the flat block
                                   by up to 8.6 ps at six ports (*Koheru-PTU integration*,
                                   section 2.5)
drc                                **open**, 42 M4.S.2 markers at the SRAM pin edges
                                   (``signoff/pending``, a fault of the check), ``make macro-drc``
                                   stands in and passes
=================================  ================================================================

What stays open in revision 1.3 is the following.

* The pending ``drc`` row above.
* views-check on the timing models (section 9).
* ``make signoff-1.2``, ``make signoff-1.1`` and ``make signoff-1.0`` were not
  run with the scripts of revision 1.3. Their builds were rebuilt by run rel13d,
  with the release 1.0 DEF identical to run rel12's.
* The open items and known weaknesses of section 9.

7 Revision 1.4
==============

7.1 Change
----------

Revision 1.4 mends four faults of the revision 1.3 function that directed
simulation at the ports found, on input that the specification allows. It adds
no feature. The rules that it follows are in the specification, sections 6.3,
6.4, 7.2 and 7.3, and the FFT's part in the integration notes, section 5.2.

=====================================  =============================================================
Fault of revision 1.3                  Mend in revision 1.4
=====================================  =============================================================
a beat with index 0 that opens a       the tone buffer accepts the beat, holds it in its input
symbol inside another one was written  register and issues it again once the bank has drained, with
at once into a bank that a kept        ``s_tone_tready`` at 0 meanwhile
symbol was still draining
tone packets were paired with          each tone packet is tagged at its start mark with the count of
packets by count, so one missing or    outputs 0 that had left ``m_fft_``, and only a packet without a
extra tone packet stopped every        tone packet owns it; the loop takes updates, order errors and
later packet                           wait-bound events with its own tag alone
a wait for an update that never came   a packet that has no event for 131,071 edges is cut as by a
(``sb_nsym`` 0 or too large) held the  pulse of ``sb_pkt_start``, so every wait ends
stream for good
a pilot within 7 cycles of the         outside a symbol ``s_tone_tready`` waits for a fit under way,
previous 64th pilot was predicted      so the next symbol opens after the estimate is written
with the estimate from before its fit
=====================================  =============================================================

The patch ``eco/revision_1v4.patch`` holds the RTL, the model's pairing rule
and bound, seven new runs of the testbench and their cases. Each new run joins
an existing entry of the bench, which keeps twelve. On the revision 1.3 RTL
the six entries that hold them fail and the other six pass (runs tb-on-1v3
and tb-on-1v3b, ``runs/signoff_rel14.rst``), and on the revision 1.4 sources
all twelve pass. The seventh run, pilot_tlast, was added after run rel14 and
covers a fit requested at ``tlast`` one beat after the symbol's last pilot
(commit 6b5a16b, run fn-1v4b). The RTL is unchanged by it.

7.2 Respin on the release flow
------------------------------

Revision 1.4 is a fourth patch, applied after the three before it to a copy of
the sources in ``build/v14/src``, and it is built by the release flow with the
settings of ``flow/settings/revision_1v3``, as revision 1.3 is (section 6.2).
Its pins therefore come from the same file of pin placements, and its abstract
is that of revision 1.2. ``make signoff-1.3`` still builds revision 1.3 in
``build/v13``.

7.3 Hand-off
------------

Revision 1.4 is commit f7baf4a, tagged ``v1.4``. It rests on run rel14, one
``make signoff`` from a clean checkout of that commit with an empty build
folder (1 h 37 min, ``runs/signoff_rel14.rst``), whose verdict for the
configuration ``koheru_ptu_1v4`` was SIGNOFF OPEN. The run rebuilt release 1.0
and found its DEF identical to run rel12's, applied the ECOs of revisions 1.1
and 1.2, built revision 1.4 and passed 28 checks, among them timing at every
corner and mode, IR drop, LVS, gate simulation, the function checks, the
frozen check against the revision 1.2 final DEF and every goal. Every own
check, the floorplan check and the clock report passed, and views-check failed
on 6 of its 49 items. Only SIGNOFF PASS is signed off, so revision 1.4 is a
hand-off with open items and not a signed-off block. The release bars
(``signoff run --release``) allow nothing open and were not run. The commits
after f7baf4a hold the records of the run.

The release holds the items below, and ``make signoff`` builds its hand-off
views from the 1.4 final database.

=================================  ================================================================
Item                               State in run rel14
=================================  ================================================================
function                           that of revision 1.3 with four faults mended (section 7.1)
respin against revision 1.2        frozen check passes: ports, pins, pin order and outline unchanged
timing, setup and hold             every corner and mode met with the same constraints and no new
                                   exception, worst +17.4 ps setup (SS), +11.5 ps hold (FF)
clocks and clock gates             pass; 829 gates, least enable slack +78.4 ps at SS; clk
                                   insertion 317.1 ps and skew 41.4 ps at SS, through the gates
electrical, placement, routing     pass, no router violation
IR drop and power                  1.27% (VDD), 1.17% (VSS), 51.25 mW at TT, leakage 1.243 mW
LVS, grid, equivalence, rtl        pass, equivalence against the 1.4 synthesis with its gates
testbench and gate simulation      the bench of revision 1.4 passes, 16 of 16, and the
                                   synthesized and final netlists pass, 24 of 24
coverage and mutants               97.0% lines, 96.4% branches, 27/30 and 20/20
goals                              power 51.25 of 70 mW, leakage 1.243 of 1.328 mW, latency 33
                                   cycles, die 79,198 um2, drain and input rate met
own checks                         every one passes; SLVT 14.2%, utilization 54.1%, scan shift
                                   through 16 chains
views-check                        **fails** 6 of 49 items: the models differ from the flat block
                                   by up to 8.3 ps at 1 to 12 ports a scenario (*Koheru-PTU
                                   integration*, section 2.5)
drc                                **open**, 38 M4.S.2 markers at the SRAM pin edges
                                   (``signoff/pending``, a fault of the check), ``make macro-drc``
                                   stands in and passes
=================================  ================================================================

What stays open in revision 1.4 is the following.

* The pending ``drc`` row above.
* views-check on the timing models (section 9).
* ``make signoff-1.3``, ``make signoff-1.2``, ``make signoff-1.1`` and ``make
  signoff-1.0`` were not run with the scripts of revision 1.4. Their builds
  other than revision 1.3 were rebuilt by run rel14, with the release 1.0 DEF
  identical to run rel12's.
* The open items and known weaknesses of section 9.

8 Revision 1.5
==============

8.1 Change
----------

Revision 1.5 mends one fault of the revision 1.4 function that directed
simulation at the ports found, on input that the specification allows. It adds
no feature. The rule that it follows is in the specification, sections 6.3 and
7.2.

=====================================  =============================================================
Fault of revision 1.4                  Mend in revision 1.5
=====================================  =============================================================
a pilot of a tracked symbol accepted   outside a symbol ``s_tone_tready`` stays 0 for two cycles
1 or 2 cycles after the reference's    after the clk edge that accepts a pilot of a reference
pilot of the same number read the      symbol, so the next symbol's pilots read the register file
register file entry from before the    after the reference's writes
reference's write
=====================================  =============================================================

The register file is the one state that a symbol's pilot pipeline writes and
the next symbol's pilots read that nothing held apart. The estimate is held
apart by the fit hold of revision 1.4, and the packet parameters and the sums
of the fit move with the start of a symbol through the same pipeline stages as
its pilots. With the pilot set of section 7.1 of the specification the last
pilot of a reference symbol comes 44 beats before the next index 0, so the
hold never stops a stream.

The patch ``eco/revision_1v5.patch`` holds the RTL, a new run of the
testbench, ref_write, and the generator of its case. The run joins the entry
``restart,pilot_tlast,pilot_edge``, so the bench keeps twelve entries. It
fails on the revision 1.4 RTL (run tb-on-1v4) and passes on revision 1.5 with
every other entry (run tb-1v5).

8.2 Respin on the release flow
------------------------------

Revision 1.5 is a fifth patch, applied after the four before it to a copy of
the sources in ``build/v15/src``, and it is built by the release flow with the
settings of ``flow/settings/revision_1v5``. Those read the settings of
revision 1.3 and set one more: the clock tree stage joins the test enable of
each leaf clock gate to the scan enable leaf nearest to it. The tree stage
copies gates by place, and each copy used to keep the test enable net of the
first gate of its enable. In the first 1.5 layout one such net spanned
221 x 168 um with 40 loads, and the sign-off's slew limit failed at 8 test
enable pins (run trial-v15a, ``runs/signoff_rel15.rst``). Revisions 1.3 and 1.4
keep their settings, and revision 1.4 rebuilt with the new clock tree script
gave its earlier DEF. The pins come from the same file of pin placements as
those of revisions 1.3 and 1.4, and the abstract is that of revision 1.2.

8.3 Hand-off
------------

Revision 1.5 is commit 4620161, tagged ``v1.5``. It rests on run rel15, one
``make signoff`` from a clean checkout of that commit with an empty build
folder (2 h 46 min, ``runs/signoff_rel15.rst``), whose verdict for the
configuration ``koheru_ptu_1v5`` was SIGNOFF OPEN. The run rebuilt release 1.0
and found its DEF identical to run rel12's, applied the ECOs of revisions 1.1
and 1.2, built revision 1.5 and passed 28 checks, among them timing at every
corner and mode, IR drop, LVS, gate simulation with the run ref_write, the
function checks, the frozen check against the revision 1.2 final DEF and every
goal. Every own check, the floorplan check and the clock report passed, and
views-check failed on 6 of its 49 items. Only SIGNOFF PASS is signed off, so
revision 1.5 is a hand-off with open items and not a signed-off block. The
release bars (``signoff run --release``) allow nothing open and were not run.
The commits after 4620161 hold the records of the run. The build folder of
rel15 was lost with its machine, and run rel15b repeated the run on the same
commit for the reports that its record had not kept.

The release holds the items below, and ``make signoff`` builds its hand-off
views from the 1.5 final database.

=================================  ================================================================
Item                               State in run rel15
=================================  ================================================================
function                           that of revision 1.4 with one fault mended (section 8.1)
respin against revision 1.2        frozen check passes: ports, pins, pin order and outline unchanged
timing, setup and hold             every corner and mode met with the same constraints and no new
                                   exception, worst +10.6 ps setup (SS), +3.3 ps hold (FF)
clocks and clock gates             pass; 855 gates, least enable slack +82.7 ps at SS; clk
                                   insertion 321.5 ps and skew 36.6 ps at SS, through the gates
electrical, placement, routing     pass, no router violation
IR drop and power                  1.62% (VDD), 1.37% (VSS), 51.66 mW at TT, leakage 1.209 mW
LVS, grid, equivalence, rtl        pass, equivalence against the 1.5 synthesis with its gates
testbench and gate simulation      the bench of revision 1.5 passes, 16 of 16, and the
                                   synthesized and final netlists pass, 24 of 24, with
                                   pilot_tlast and ref_write
coverage and mutants               97.0% lines, 96.5% branches, 27/30 and 20/20
goals                              power 51.66 of 70 mW, leakage 1.209 of 1.328 mW, latency 33
                                   cycles, die 79,198 um2, drain and input rate met
own checks                         every one passes; SLVT 10.5%, utilization 54.2%, scan shift
                                   through 16 chains
views-check                        **fails** 6 of 49 items: the models differ from the flat block
                                   by up to 5.7 ps at 1 to 3 ports a scenario (*Koheru-PTU
                                   integration*, section 2.5)
drc                                **open**, 42 M4.S.2 markers at the SRAM pin edges
                                   (``signoff/pending``, a fault of the check), ``make macro-drc``
                                   stands in and passes
=================================  ================================================================

What stays open in revision 1.5 is the following.

* The pending ``drc`` row above.
* views-check on the timing models (section 9).
* ``make signoff-1.4``, ``make signoff-1.3``, ``make signoff-1.2``, ``make
  signoff-1.1`` and ``make signoff-1.0`` were not run with the scripts of
  revision 1.5. Their builds other than revisions 1.3 and 1.4 were rebuilt by
  run rel15, with the release 1.0 DEF identical to run rel12's, and revision
  1.4 rebuilt from its clock tree stage with the 1.5 scripts gave its earlier
  DEF (run trial-v15b).
* The open items and known weaknesses of section 9.

9 Open items and known weaknesses
=================================

The open items and known weaknesses are listed below. Each stands also in
``signoff/pending``, the specification's known limits (section 12),
``tb/README.rst`` or the run records.

* The static IR drop of 1.62% (run rel15) leaves 1.38% of the supply to the
  parent's grid up to the M9 straps (*Koheru-PTU integration*, section 8.2).
* The worst hold slack at FF is +3.3 ps (run rel15), from an SRAM wrapper's
  address register into an address input of its SRAM, whose hold figure rests
  on the kit's typical-only Liberty. Flat timing at a parent can read hold
  inside a block a few picoseconds worse than the block alone, so the parent
  must time hold flat (*Koheru-PTU integration*, section 5.1).
* With the driver taken out and every minimum input delay at 0, the smallest
  input hold slack at FF is +0.9 ps, at ``s_tone_tdata[45]`` (views of run
  rel15b, *Koheru-PTU integration*, section 5), against +7.5 ps in rel14.
* The sign-off's ``drc`` counts M4.S.2 markers between two shapes of the kit's
  SRAM abstract alone, a signal pin 24 nm from the end of a supply strap on one
  track, 23 pins in each macro. The block cannot change them without editing
  the kit's macro or hiding its metal, so the item stays in
  ``signoff/pending`` as a fault of the check. It was tried again on the
  revision 1.1 layout (run drc-retry, the same 38 markers), on the revision
  1.2 layout in run rel12, on the revision 1.3 layout in run rel13d, where
  the deck's windows held 42 markers, on the revision 1.4 layout in run
  rel14, where they held 38, and on the revision 1.5 layout in run rel15,
  where they held 42, every one at an SRAM pin edge. The project's own
  check ``make macro-drc`` stands in for it. It applies M4.S.2 and M4.W.5 to every M4 shape of the die and leaves
  out only pairs of the abstract's own shapes (``runs/drc_sram_pins.rst``).
  The drc check judges 161 of the die's 805 windows, which it draws.
* The block has about 1.8 times the planned 52,000 cells, inside the locked
  budget.
* The cubic Farrow that the requirements prescribe leaves an EVM floor of
  about -14 dB on a 320 MHz signal sampled at 480 Msps.
* The mutants check left the three survivors of run release, each of which
  changes no output of the one-lane block (``runs/mutant_tests.rst``): the
  vector CORDIC's fold flag at an in-phase input of exactly 0
  (``ptu_cordic_vec.sv`` line 84), the second term of ``room_flip``
  (``ptu_tone_buf.sv``), since no write queue holds more than one entry below
  three lanes, and an SRAM read capture while idle (``ptu_sram_2048x39.sv``
  line 59). Each passed the whole bench when applied by hand. On the revision
  1.3 RTL (runs fn-1v3 and rel13d) the sign-off proved 2 of the 30 drawn
  mutants equivalent (an SRAM wrapper's ``enable_q`` held at 1, and a bit of
  the loop's ``applied`` count) and 3 of the control mutants (among them
  ``pilot_stage[7]`` held at 1, a new enable). Three survived: the term of
  ``room_flip`` and the CORDIC's fold flag at an in-phase input of 0
  (``ptu_cordic_vec.sv`` line 88) as before, and a Farrow mutant that inverts
  bit 5 of ``h3_low`` under ``stage_load[3]`` (``ptu_farrow.sv`` line 244),
  which changes an output only at two residues of h3 mu where bit 5 reaches
  bit 16. The Farrow survivor was not proved equivalent. The locked testbench
  cannot take a better test, so the Farrow carry test of CI (section 2.1)
  kills it outside the bench, and the sign-off still counts it as a survivor.
  The revision 1.4 and 1.5 RTL left the same three survivors, with 2 and 3
  mutants proved equivalent (runs fn-1v4, rel14, fn-1v5 and rel15).
* The pulse_sweep run places every pulse one edge before E_K, and each packet
  has one tracked symbol, so a pulse several pairs before pair K, and two owed
  updates of which the second is still in its fit at the pulse, are not run.
  Offsets -79 to -4, -2, +3 and +4 at a 64th pilot and -1 and +2 at ``tlast``
  are not run. With ``m_fft_tready`` held low the outputs at the update points
  are formed after both events only because the stream stops 13 outputs ahead,
  more than the block forms into its output queue, which the ports do not show
  (11 to 15 serve), and LATE_ESTIMATE is not checked in that mode. A packet cut
  from its start is covered by the model tests alone (``tb/README.rst``).
* Where output 0 of the next packet takes the place of an owed update's output,
  output 0 waits until that update has been computed and sets LATE_ESTIMATE,
  and the update is then discarded. The outputs are right, but the hold is one
  that the rule does not need (specification, section 7.3). A fit of another
  packet that is under way at the pulse also holds the cut, up to 17 edges,
  without delaying any wait.
* corner_fit places an order error at one offset after the 64th pilot. The
  model's drain start rests on figures of the block that the specification does
  not give (``model/README.rst``), and a detector that stalls is not run with
  that decision.
* The covers of design review cases E2 and E4 fail on the 1.0 RTL only
  through the live IQ writes of their runs, and the writes at E_K and E_K - 1
  of ``capture_edge`` pass on the 1.0 RTL by chance of timing. Boundary edges
  are run on IQ1 and SFO_RATIO alone, and the testbench pulses the clk reset
  once after it programs the registers (``tb/README.rst``).
* The goals of the revision 1.1 ECO were written after its first trial. Those
  of revision 1.2 were set from the dry run eco2-dry and committed before its
  first layout run (commit 8e8feba).
* The ECO's netlist comparison rests on a SAT solver, about 4,900 calls a
  run, whose proofs are not kept. The equivalence check and the sign-off's
  equiv check prove the result. ``flow/eco_diff.py`` holds two readers of a
  netlist, one for each mode, that share their parsing (found by a duplicate
  search and not merged, so that the revision 1.1 edits stay the same). The
  new flop of revision 1.2 joins the nearest chain that has room, which need
  not be the nearest chain, and the ECO's route and finish stages report
  functional timing alone, which the sign-off times in both modes.
* The edit stage of the ECOs gained hold repair in shift mode with revision
  1.2, and so runs it for revision 1.1 as well. The 1.1 layout rebuilt with it
  is identical to that of run rel11 (trial eco2-2).
* The rtl check proved 14,500 of 16,102 registers' next states and rests the
  rest on random runs (run rel13d).
* views-check fails on the views of revisions 1.3, 1.4 and 1.5 (runs rel13d,
  rel14 and rel15). In each of its six timing comparisons of rel15 the models
  differ from the flat block by more than the 2 ps tolerance at 1 to 3 ports,
  up to 5.7 ps pessimistic at ``s_axil_wstrb[2]`` (hold) and 4.9 ps optimistic
  at ``m_det_tready``. The sessions that write the models time those paths as
  the flat block does, so the difference arises inside the model writer. At
  ``m_det_tready`` the writer leaves out the full adders' arcs from CON to SN,
  and at the write strobes it times an AND3 to AO32 stage 6 ps slower than its
  own session does, which no input to the writer closed (run views-diag15).
  The pessimism of up to 8.3 ps at shift-mode AXI4-Lite inputs in rel14 came
  from writing the models with the case analysis on ``scan_en``, and revision
  1.5 writes them with it free. The open timer's writer was worse by far
  (``runs/signoff_rel13d.rst``, section 4). ``make views-check-selftest`` is
  run on the views after each release run.
* Of the 855 clock gates of revision 1.5, 270 drive fewer than 8 registers and
  81 drive one, where the tree stage cut the registers of one enable into
  clusters by place. The minimum group width of the specification (section
  11.5) holds for each enable, not for each cluster.
* ``runs/gate_loads.py``, which shows that no inferred gate drives a buffer,
  is not part of ``make signoff``. It ran on the final DEF of run rel15b,
  which is that of rel15, after the run, and found the 830 inferred gates
  driving 11,162 registers and nothing else.
* A beat with index 0 that opens a symbol inside another one holds
  ``s_tone_tready`` at 0 for at least one cycle, also when the symbol it ends
  is discarded and its bank is free at once. The specification does not ask
  for that cycle.
* A packet whose ports show no event for 131,071 edges is cut as by a pulse
  (specification, section 7.3). A long stall of the FFT, or of the sample
  source, during a packet therefore ends the packet's tracking.
* The tone-packet tags of the RTL count outputs 0 in four bits, and the loop
  compares a tag when its update arrives, 17 edges or less after the fit
  request. The pairing is exact while fewer than 16 outputs 0 are formed in
  that time, which the pair rate of section 5.1 ensures. This rests on
  reasoning, not on a test.
* The runs of the four faults of revision 1.3 each run one case of their
  fault: bank_busy a restart without the start bit into a tone packet that
  belongs to no packet, pilot_edge and pilot_tlast a 64th pilot on the
  ``tlast`` beat and a fit requested at ``tlast`` one beat after the last
  pilot, wait_bound one bound after a 64th pilot with ``sb_nsym`` 0 (a
  ``sb_nsym`` larger than the symbols that come is not run), and the pairing
  runs one order of events each, without the case of a start mark at the edge
  of an output 0. Neither pilot run checks how long the index-0 beat is held.
  pilot_tlast joined the bench after run rel14, so the sign-off's gate
  simulation of rel14 did not run it, and that of rel15 did. The tones of these runs are those of a
  channel case, not computed from the run's own outputs (``tb/README.rst``).
* The run of the revision 1.4 fault, ref_write, runs one case: reference
  pilots on indices 4094 and 4095, tracked pilots on indices 0 and 1, one beat
  a cycle. A tracked pilot offered 2 cycles after the reference's, other pilot
  numbers, two or three lanes, and a tracked symbol that follows its reference after a stall of
  ``m_fft_tready`` are not run. The run checks that index 0 is not accepted
  before the third edge after the reference's last pilot, and not when the
  hold ends, so a hold longer than two cycles would still pass
  (``tb/README.rst``).
* The check block of ref_write in the testbench repeats that of pilot_edge,
  which a duplicate search on the patched sources found. It was kept apart so
  that the runs of the earlier revisions stay as they were.
* The reference model has no clk reset on its tone side. A caller starts a new
  one after a reset (``model/README.rst``).
* The revision 1.1 ECO joined its 216 flops to the nearest leaf nets of their
  trees, which raised the clk skew from 24.4 to 32.0 ps and the aclk skew from
  2.6 to 10.7 ps at SS (runs release and rel11), within the specification's
  limits.
* Section 9.1 of the specification names the west strip for the time-domain
  units, while the placer put most of their cells in the south band, as the
  floorplan picture of revision 1.2 shows. Only the channels and the register
  file are fenced.
* The coverage and mutants of release 1.0 and revision 1.1 no longer run in
  CI. Their records are runs release and rel11.
* The kit ships no SRAM layout, so DRC and LVS do not see inside the SRAMs, and
  figures at SRAM pins rest on a typical-only Liberty and are estimates.
