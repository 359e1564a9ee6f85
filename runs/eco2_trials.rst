.. ----------------------------------------------------------------------------
.. eco2_trials.rst -- runs of the revision 1.2 ECO
.. ----------------------------------------------------------------------------

=====================================================
eco2-dry and after: the ECO of changed logic on 1.1
=====================================================

1 eco2-dry: the netlist comparison alone
========================================

The comparison ran on the final netlist of revision 1.1 (the build of run
rel11) and the synthesis of the sources patched with both revision patches,
with ``make eco2-edits BUILD=build/eco2`` at commit 576796b, in 5 min 10 s
with the synthesis. No layout stage ran. Its summary line is given below.

::

    eco_diff: 94 registers changed, 1 added, 20 internal nets re-driven, 69 cells added, 14 cells removed, 41 pins moved

Simulation proposed equal nets, and the solver proved 24,702 of them equal in
4,952 calls and told 539 apart, with none left open. The changed registers
all lie in the loop: ``raw_phase`` and ``raw_slope`` (64), ``arrivals`` and
``applied`` (24), ``check``, ``frozen``, ``loop_ready``, ``raw_valid``,
``status_late_estimate`` and ``waiting``. The added register is
``cut_owed``. 109 nets of the layout keep their driver and take the new
function through inputs that are fed anew, the enable muxes of ``raw_phase``
and ``raw_slope`` among them, and 20 nets lose loads to new logic, the largest
the input shared by the 12 muxes of ``applied``. The 69 cells are 48 gates of
the new function, 20 inverters and the flop. The 14 removed gates are those
that only the replaced logic used.

A first version of the comparison, with random simulation alone, found only
``frozen`` changed: the other registers change only when about 25 register
bits line up, which random patterns do not reach. Structural matching paired
about a tenth of the cells, since repair had rebuilt much of the synthesized
logic. The proofs are what find the 94 registers.

The ECO's goals of ``signoff/koheru_ptu_1v2.toml`` were set from this run and
committed before the first layout run of the ECO: at most 150 cells added, 20
removed, 0 moved, 0 resized and 400 nets rerouted.

2 eco2-1: a name of the earlier ECO
===================================

The first layout run (``make eco2 BUILD=build/eco2`` at commit 8e8feba, 8
threads) placed the 69 cells with every cell of revision 1.1 fixed and
removed the 14 gates, then stopped while it stitched the new flop:

::

    FLOW-FATAL: cannot create instance eco_scan_link_0

The scan link buffer into a held flop was named by the count of stitched
flops, which starts at 0 in each ECO, and revision 1.1 already holds
``eco_scan_link_0``. The edit stage now numbers new links past the highest
number that the layout holds (commit 02bc64a).

3 eco2-2: the layout of revision 1.2
====================================

The same make command at commit 02bc64a rebuilt the revision 1.1 ECO first,
since its edit script had changed, and the rebuilt 1.1 DEF was identical to
that of run rel11. The 1.2 stages took 4 min 57 s in all. The lines of the
edit stage are given below.

::

    eco: 69 cells added, 41 load pins moved
    eco: 14 dead cells removed
    eco: 0 cells of the layout moved after placement
    eco: 1 new flops stitched into 16 chains of at most 1006 flops
    eco: 103745 unchanged nets held from repair
    eco: 0 cells of the layout moved after repair
    eco: 163 nets with changed pins lose their wires

The placement estimate before repair missed setup at SS by 214.6 ps on 92
endpoints, where the new gates drove the re-driven nets of the loop's intake
enables at their first size. Repair of the changed nets, with the cells of
revision 1.1 held, added 10 cells and brought the global-route estimate to
+7.0 ps. Hold was repaired with a 25 ps margin at SS and FF in functional and
shift mode, and the estimates after global routing were +23.2 and +8.4 ps in
both modes. The flow's routed summary equals that of revision 1.1, so the
worst paths lie outside the change.

============================  ================  ================
Figure (flow's own, routed)   revision 1.1      revision 1.2
============================  ================  ================
setup at SS                   +11.0 ps          +11.0 ps
hold at SS                    +23.1 ps          +23.1 ps
setup at FF                   +188.2 ps         +188.1 ps
hold at FF                    +7.9 ps           +7.9 ps
============================  ================  ================

A count from the two final DEFs, with fill left out, gave 79 cells added (67
of the edit list's 69, since repair remapped two new gates, 10 cells of setup
repair, one hold buffer and the scan link buffer), 14 removed and none of
revision 1.1 moved or resized, inside the goals. 31 fillers changed size where new cells took their place.
The equivalence check of the project (``make equivalence`` on the 1.2 final
netlist against the 1.2 RTL, run eco2-equiv) passed in 93 s:

::

    Verdict: EQUIVALENT (exit 0)

No partial sign-off ran on this layout. The release run rel12 is its
sign-off.

4 Sign-off
==========

Run rel12 rebuilt the same ECO from a clean checkout of commit 48bcc8e and
signed it off (``runs/signoff_rel12.rst``): frozen 7 of 7 items against the
revision 1.1 database, 79 cells added, 14 removed, 0 moved or resized and 193
nets rerouted, every goal met, and SIGNOFF OPEN with drc open on the pending
row alone.
