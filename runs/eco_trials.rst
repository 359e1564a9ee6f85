.. ----------------------------------------------------------------------------
.. eco_trials.rst -- first runs of the revision 1.1 ECO
.. ----------------------------------------------------------------------------

=============================================
eco-1 to eco-4: the ECO on release 1.0
=============================================

1 Runs
======

Each run applied the revision 1.1 RTL patch (configuration copies and the IQ
commit) to the release 1.0 database of run release, with ``make eco
BUILD=build/eco`` at 8 threads, and was judged by partial sign-off runs of the
configuration koheru_ptu_1v1. The netlist edits were the same in all four.

::

    eco_diff: 216 registers added, 341 cone cells, 154 clones, 322 inverters reused, 887 load pins moved

The added registers are the 184 clk copies and the 32 aclk flops of the IQ
commit. Their enable cones were copied from the synthesis of the patched RTL.
The loads of each AXI4-Lite register in the IQ corrector and the loop were
moved to its copy, through 154 inverters cloned where one inverter of the
release served both the registers' read-back and the datapath. 322 inverters
of the new cones were taken from those already on the registers' outputs.

2 eco-1
=======

The edit stage placed every new cell with the 1.0 cells fixed, stitched the
216 flops into the 16 chains and rerouted 1,713 nets with no router
violation. Partial sign-off runs on the result gave the lines below.

::

    FAIL  frozen       6 of 7 items passed, 423 s
            fail listed: 1 frozen.except names that match no change: FILLER_*
    PASS  structure    7 of 7 items passed, 107 s
    PASS  equiv        6 of 6 items passed, 480 s
    PASS  electrical   13 of 13 items passed, 1552 s
    FAIL  slack        32 of 36 items passed, 1554 s
            fail hold/func/FF: -0.003732 ns (at least 0), u_sample_path.copy_nco_limit[5]$_DFFE_PP_/QN
                 to u_sample_path.copy_sfo_ki[10]$_DFFE_PP_/SI; 18 of 32575 endpoints miss, by 0.03908 ns in all

The frozen figures were 1,183 cells added, 0 removed, 0 resized, 0 moved and
1,934 nets rerouted. Fill does not count as a start cell, so the ``FILLER_*``
entry of ``frozen.except`` was removed. Every hold miss lay on a scan link
that the ECO made (a new flop's scan input, or the input of the flop after
it), at FF and TT in both modes. The repair had aimed for 10 ps on placement
estimates, and sign-off found these links up to 14 ps worse.

The own checks passed on the eco-1 layout: clock report (clk 325.7 ps
insertion, 31.2 ps skew, 27.3 ps port spread at SS; aclk 336.1, 10.9 and
10.9 ps), register-file report (W0 +307.8, W1 +266.5, R0 +96.7, R1 +90.1 ps),
scan shift (16 chains, 16,083 flops), four-state reset on the patched RTL,
SLVT 20.9%, utilization 54.4% and macro-drc. The floorplan check failed on
the final DEF at 96.3%, since it counted fill, and was given a routed mode
that leaves fill out (commit 5c119e8).

3 Fix
=====

The hold margin of the edit stage's repair was raised from 10 to 25 ps, and
every unchanged net of the release is held from the repair, so that buffers
go only onto the nets that the change touched and no path of release 1.0 is
repaired again.

4 eco-2
=======

The routed estimate of the flow after the change is below, against eco-1.

==============  ======  ======
Flow estimate   eco-1   eco-2
==============  ======  ======
SS setup (ps)   +13.4   +10.6
SS hold (ps)    +17.7   +23.1
FF hold (ps)    +5.2    +7.9
Nets rerouted   1,713   1,811
==============  ======  ======

Partial sign-off on eco-2 (``--only slack,frozen``) gave the lines below.

::

    PASS  frozen       7 of 7 items passed, 385 s
    FAIL  slack        ...
            fail hold/func/FF: -0.002479 ns (at least 0), u_sample_path.copy_cfo_kp[9]$_DFFE_PP_/QN
                 to u_csr.cfg_lsq_phase_gain[5]$_SDFFE_PP0P_/SI; 1 of 32575 endpoints miss
    figures: period_ns=0.83333 setup_slack_ns=0.03034 hold_slack_ns=-0.002479

The one miss was the scan link from a new flop into a flop of the release,
which the repair could not buffer, since every cell of the release is held
from it. Setup came out at +30.3 ps, against +9.4 ps in run release, whose
worst path (``u_csr.cfg_iq_gain1[9]`` into the IQ multiplier) no longer
exists: the multiplier reads the copies beside it.

5 eco-3 and eco-4
=================

eco-3 put a buffer on each scan link from a new flop into a flop of the
release, which the repair may size. views-check on its views then failed the
SPEF of every scenario::

    FAIL  spef_func_ss: koheru_ptu.spef read with 1 warnings ([WARNING STA-3499] ...: 216 net(s)
          that the design names otherwise are found by their pins, as
          eco_u_csr_cfg_iq_commit_gain0[0]_qn (eco_u_csr_cfg_iq_commit_gain0\[0\]_qn). OpenSTA passes them by.)

The new flops' output nets had taken brackets from the register names, which
the SPEF reader took for bus bits. The slack of eco-2 therefore rested on
those 216 nets without their parasitics. eco-4 gives new nets plain names
(commit 01c62a0) and is otherwise eco-3.

A partial run on eco-4 (p5: ``--only slack,frozen,parasitics``) passed slack
at every corner and mode and failed the parasitics check.

::

    PASS  frozen       7 of 7 items passed, 366 s
    PASS  slack        36 of 36 items passed, 1386 s
    figures: period_ns=0.83333 setup_slack_ns=0.030448 hold_slack_ns=0.006531
    FAIL  parasitics   0 of 3 items passed, 1384 s
            fail SS: 626 of 106140 loaded nets have no or partial parasitics (unrouted or open?):
                 _0557_, clknet_leaf_0_aclk_tap_csr_net, clknet_leaf_0_clk_tap_south_4_net, ...

Every such net reached a new flop. The database names each register of
release 1.0 with its brackets escaped (``farrow_step\[29\]$_SDFFE_PP1P_``), as
the netlist reader stored the escaped Verilog name, while the edits had
created the new flops with bare brackets (``copy_iq_phase0[11]$_DFFE_PP_``).
The DEF readers of the sign-off took those for bus bits, so the new flops'
pins did not match their nets. The edits now give new and moved instances the
database's escaped names (commit 5ea3dcd), and slack, which passed on eco-4,
is judged again in the whole run.

6 Figures
=========

The table below gives the figures of the partial runs. The frozen figures
are those of the sign-off's frozen check, and slack is the sign-off's.

===================  =======  =======  =======
Figure               eco-1    eco-2    eco-4
===================  =======  =======  =======
cells added          1,183    1,322    1,358
cells removed        0        0        0
cells resized        0        0        0
cells moved          0        0        0
nets rerouted        1,934    2,042    2,078
setup slack (ps)     +30.5    +30.3    +30.4
hold slack (ps)      -3.7     -2.5     +6.5
frozen check         fail     pass     pass
===================  =======  =======  =======

A last partial run on the layout with the escaped names (eco-5, ``--only
parasitics``) passed 3 of 3 items. The whole run rel11 then ran on that
layout (``runs/signoff_rel11.rst``).
